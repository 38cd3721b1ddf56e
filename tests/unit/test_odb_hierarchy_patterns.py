# Patterns, constants and the cache on a database with a module hierarchy

import os
import re
import shutil
import subprocess

import pytest

from conftest import (CASES, UNIT, asap7_nldm, command_of, findings_of, flatten_refs,
                      fresh_dir, object_name, read_clock_table, read_findings, run_maypole,
                      run_sta, tcl_list)

CASE = CASES / "odb_patterns_asap7"
NAME = "test_odb_hierarchy_patterns"
OPENROAD_TIMEOUT = 60

# Netlist and top of each case, and the databases built from them
NETLISTS = {"lanes": ("lanes.v", "rtop"), "generate": ("generate.v", "btop"),
            "gate": ("gate.v", "ctop")}
DATABASES = {
    "lanes": ("lanes", True, ""),
    "lanes_flat": ("lanes", False, ""),
    "lanes_added": ("lanes", True, "u_lanes"),
    "generate": ("generate", True, ""),
    "gate": ("gate", True, ""),
}

LANES_PATTERNS = [
    "get_pins u_lanes/clk",
    "get_pins {u_lanes/d[0]}",
    "get_pins u_lanes/*",
    "get_cells u_lanes",
    "get_cells -hierarchical u_lanes",
    "get_cells *",
    "get_cells u_lanes/*",
    "get_cells -hierarchical *",
    "get_cells -hierarchical u_lanes/*",
    "get_cells -hierarchical *reg*",
    "get_cells -hierarchical r_reg",
    "get_cells -hierarchical {g_bit[0].r_reg}",
    "get_cells -hierarchical g_bit*",
    "get_cells u_lanes/u_sub/*",
    "get_cells {u_lanes/g_lane[0].u_icg}",
    r"get_cells {u_lanes/g_lane\[0\].u_icg}",
    "get_cells u_lanes/g_lane*",
    "get_cells {u_lanes/q_reg[0]}",
    "get_cells {u_lanes/q_reg[*]}",
    "get_cells u_*/q_reg*",
    "get_cells */q_reg*",
    "get_cells */*",
    "get_cells -hierarchical -regexp {u_lanes.*}",
    "get_cells -regexp {u_lanes/.*}",
    r"get_cells -hierarchical -regexp {.*\.r_reg}",
    "get_cells -hierarchical -filter {ref_name =~ DFF*} *",
    "get_cells -of_objects [get_pins u_lanes/u_sub/d]",
    "get_pins u_lanes/*/CLK",
    "get_pins -hierarchical */CLK",
    "get_pins -hierarchical {*/q_reg[0]/CLK}",
    "get_pins {u_lanes/u_sub/g_bit[0].r_reg/CLK}",
    "get_pins u_lanes/u_sub/*/CLK",
    "get_pins -hierarchical *r_reg/CLK",
    "get_pins -hierarchical *",
    "get_pins -hierarchical u_lanes/*",
    "get_pins -hierarchical u_sub/*",
    "get_pins -hierarchical *clk*",
    "get_pins -hierarchical {*/q[*]}",
    "get_pins -hierarchical -regexp {u_lanes/.*}",
    "get_pins u_lanes/thru_*",
    "get_pins {u_lanes/q[*]}",
    "get_pins u_lanes/u_sub/*",
    "get_pins u_lanes/unused_*",
    "get_pins -of_objects [get_cells u_lanes]",
    "get_pins -of_objects [get_cells -hierarchical u_sub]",
    "get_pins -of_objects [get_nets u_lanes/clk_gated]",
    "get_pins -of_objects [get_nets clk]",
    "get_pins -hierarchical -filter {direction == input} u_lanes/*",
    "get_pins -filter {direction == output} u_lanes/*",
    "get_nets u_lanes/clk_gated",
    "get_nets -hierarchical clk_gated",
    "get_nets -hierarchical *",
    "get_nets *",
    "get_nets u_lanes/*",
    "get_nets {u_lanes/d[0]}",
    "get_nets -of_objects [get_pins u_lanes/clk]",
    "get_nets -of_objects [get_pins u_lanes/u_sub/clk]",
]

GENERATE_PATTERNS = [
    "get_nets {u_lanes/foo[0]}",
    "get_nets u_lanes/foo[*]",
    r"get_nets {u_lanes/foo\[0\]}",
    "get_nets u_lanes/foo*",
    "get_nets -hierarchical foo*",
    "get_nets -hierarchical *foo*",
    "get_nets {u_lanes/bar[1]}",
    r"get_nets {u_lanes/bar\[1\]}",
    "get_nets u_lanes/bar*",
    "get_nets {g_lane[0].u_lane/*}",
    "get_nets -hierarchical *",
    "get_cells {u_lanes/u_inv[0]}",
    r"get_cells {u_lanes/u_inv\[0\]}",
    "get_cells u_lanes/u_inv[*]",
    "get_cells {u_lanes/mem[3][1]$_DFF_P_}",
    r"get_cells {u_lanes/mem\[3\]\[1\]$_DFF_P_}",
    "get_cells u_lanes/mem*",
    "get_cells {g_lane[0].u_lane/*}",
    r"get_cells {g_lane\[0\].u_lane/*}",
    "get_cells g_lane*",
    "get_cells -hierarchical {g_lane[0].u_lane*}",
    "get_cells -hierarchical {u_inv[*]}",
    "get_cells -hierarchical {*.u_r.q_reg*}",
    "get_cells clkbuf_*",
    "get_cells {clkbuf_0_u_lanes/*}",
    "get_cells {clkbuf_0_u_lanes/g_lane[0].clk}",
    "get_cells -hierarchical *lanes*",
    "get_cells -regexp {u_lanes/mem.*}",
    "get_cells -hierarchical -regexp {mem.*}",
    "get_cells -hierarchical *",
    "get_pins {g_lane[0].u_lane/g_x[2].u_r.q_reg[5]/CLK}",
    "get_pins {*/g_x[2].u_r.q_reg[5]/CLK}",
    "get_pins -hierarchical {g_x[2].u_r.q_reg[5]/CLK}",
    "get_pins -hierarchical {*q_reg[5]/CLK}",
    r"get_pins -hierarchical {*q_reg\[5\]/CLK}",
    "get_pins {clkbuf_0_u_lanes/g_lane[0].clk/A}",
    "get_pins clkbuf_0_u_lanes/g_lane*/A",
    "get_pins {g_lane[0].u_lane/*}",
    r"get_pins {g_lane\[0\].u_lane/clk}",
    "get_pins {g_lane[0].u_lane/d[*]}",
    "get_pins -hierarchical {g_lane[0].u_lane/*}",
    "get_pins -hierarchical {*/d[1]}",
    r"get_pins -hierarchical -regexp {g_lane\[0\]\.u_lane/.*}",
    "get_pins -of_objects [get_cells {g_lane[0].u_lane}]",
    "get_pins -of_objects [get_nets {g_lane[0].u_lane/foo[1]}]",
]

PATTERNS = {"lanes": LANES_PATTERNS, "generate": GENERATE_PATTERNS}

KINDS = {"get_cells": "cell", "get_pins": "pin", "get_nets": "net", "get_ports": "port"}

# Rows where the checker still differs from sta, each with its cause
UNUSED_PORT_NETS = ("an unconnected module port (u_lanes/unused_in) is listed as a net, which "
                    "sta leaves out")
FILTER_DIRECTION = ("-filter direction on a hierarchical pin follows the drivers of its net, not "
                    "the module port's direction, so a pass-through, tied or unconnected output "
                    "is taken for an input")
KNOWN_MISSES = {
    ("lanes", "get_nets -hierarchical *"): UNUSED_PORT_NETS,
    ("lanes", "get_nets u_lanes/*"): UNUSED_PORT_NETS,
    ("lanes", "get_pins -hierarchical -filter {direction == input} u_lanes/*"): FILTER_DIRECTION,
    ("lanes", "get_pins -filter {direction == output} u_lanes/*"): FILTER_DIRECTION,
}


def liberty():
    nldm = asap7_nldm()
    return [str(nldm / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"),
            str(nldm / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"),
            str(nldm / "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz")]


def require_openroad():
    path = shutil.which("openroad")
    if path is None:
        pytest.fail("openroad is not on PATH, so the database cannot be built or read")
    return path


def build_database(folder, name):
    case, hierarchy, added = DATABASES[name]
    database = folder / f"{name}.odb"
    env = dict(os.environ, MP_NETLIST=str(CASE / NETLISTS[case][0]), MP_TOP=NETLISTS[case][1],
               MP_HIER="1" if hierarchy else "0", MP_ADDED=added, MP_DB=str(database))
    command = [require_openroad(), "-exit", "-no_init", "-no_splash", str(CASE / "build_db.tcl")]
    try:
        result = subprocess.run(command, env=env, cwd=folder, capture_output=True, text=True,
                                timeout=OPENROAD_TIMEOUT)
    except subprocess.TimeoutExpired:
        pytest.fail(f"openroad did not build {database.name} within {OPENROAD_TIMEOUT} s")
    if result.returncode != 0 or not database.is_file():
        pytest.fail(f"openroad could not build {database.name}:\n{result.stdout}\n{result.stderr}")
    assert f"build_db: hierarchy {int(hierarchy)}" in result.stdout, result.stdout
    print(f"odb patterns: built {database.name}")
    return database


def write_config(path, name, database, modes):
    lines = ["[design]", f'top = "{NETLISTS[DATABASES[name][0]][1]}"', f'odb = "{database}"',
             "liberty = [" + ", ".join(f'"{file}"' for file in liberty()) + "]"]
    for mode, sdc in modes.items():
        lines += ["", "[[mode]]", f'name = "{mode}"', f'sdc = ["{CASE / sdc}"]']
    path.write_text("\n".join(lines) + "\n")
    return path


@pytest.fixture(scope="module")
def databases():
    folder = fresh_dir(NAME, "databases")
    built = {name: build_database(folder, name) for name in DATABASES}
    built["cache"] = fresh_dir(NAME, "cache")
    return built


@pytest.fixture(scope="module")
def library(liberty_cache):
    from maypole.liberty import read_liberty
    return read_liberty(liberty(), cache_dir=liberty_cache)


def read_database(database, library, cache):
    from maypole.netlist import read_odb, read_verilog
    netlist = read_odb(database, cache_dir=cache)
    return read_verilog(netlist, NETLISTS[DATABASES[database.stem][0]][1], library)


# Object sets against sta on the hierarchical netlist

@pytest.fixture(scope="module")
def designs(databases, library):
    return {case: read_database(databases[case], library, databases["cache"])
            for case in PATTERNS}


@pytest.fixture(scope="module")
def timer_answers():
    outdir = fresh_dir(NAME, "sta")
    answers = {}
    for case, patterns in PATTERNS.items():
        netlist, top = NETLISTS[case]
        queries = outdir / f"{case}_queries.txt"
        queries.write_text("\n".join(patterns) + "\n")
        out = outdir / f"{case}_answers.tsv"
        run_sta(UNIT / "sta_query_dump.tcl", {
            "MP_LIBS": tcl_list(liberty()), "MP_NETLIST": tcl_list([CASE / netlist]),
            "MP_TOP": top, "MP_QUERIES": str(queries), "MP_OUT": str(out)})
        found = {index: None for index in range(1, len(patterns) + 1)}
        for line in out.read_text().splitlines():
            index, tag, value = line.split("\t", 2)
            index = int(index)
            if tag == "error":
                pytest.fail(f"sta rejected {patterns[index - 1]!r}: {value}")
            if tag == "done":
                found[index] = set()
            else:
                found[index].add(value)
        assert all(value is not None for value in found.values()), f"sta skipped a query on {case}"
        answers[case] = found
        print(f"odb patterns: sta answered {len(patterns)} queries on {netlist}")
    return answers


def checker_objects(design, library, pattern, workdir):
    from maypole.sdc import evaluate_mode
    sdc = workdir / "query.sdc"
    sdc.write_text(f"set_false_path -through [{pattern}]\n")
    constraints = evaluate_mode(design, library, "query", [str(sdc)])
    kind = KINDS[pattern.split()[0]]
    names = set()
    for exception in constraints.exceptions:
        command = command_of(exception)
        assert command is not None, "exception without its command"
        if command.line != 1:
            continue
        through = getattr(exception, "through", None)
        refs = flatten_refs(through) if through is not None else [
            ref for found in command.patterns for ref in found.objects]
        names |= {name for ref_kind, name in (object_name(design, ref) for ref in refs)
                  if ref_kind == kind}
    return names


def pattern_cases():
    for case, patterns in PATTERNS.items():
        for index, pattern in enumerate(patterns, start=1):
            reason = KNOWN_MISSES.get((case, pattern))
            marks = []
            if reason:
                marks = [pytest.mark.xfail(strict=True, raises=AssertionError, reason=reason)]
            yield pytest.param(case, index, pattern, id=f"{case}-{index:02d}", marks=marks)


def test_known_misses_are_in_the_tables():
    for case, pattern in KNOWN_MISSES:
        assert pattern in PATTERNS[case], f"known miss {pattern!r} is not in the {case} table"


@pytest.mark.parametrize("case, index, pattern", list(pattern_cases()))
def test_objects_equal_sta_on_the_netlist(designs, library, timer_answers, workdir, case, index,
                                          pattern):
    expected = timer_answers[case][index]
    found = checker_objects(designs[case], library, pattern, workdir)
    assert found == expected, (f"{pattern}: missing {sorted(expected - found)}, "
                               f"extra {sorted(found - expected)}")


def test_module_pins_and_generate_names_are_found(timer_answers):
    # Pin what sta gives, so that an empty answer on both sides cannot pass the table
    lanes = timer_answers["lanes"]
    assert lanes[LANES_PATTERNS.index("get_pins u_lanes/*") + 1] == {
        "u_lanes/clk", "u_lanes/en", "u_lanes/d[0]", "u_lanes/d[1]", "u_lanes/q[0]",
        "u_lanes/q[1]", "u_lanes/thru_in", "u_lanes/thru_out", "u_lanes/tie_out",
        "u_lanes/unused_in", "u_lanes/unused_out"}
    assert lanes[LANES_PATTERNS.index("get_cells -hierarchical g_bit*") + 1] == {
        "u_lanes/u_sub/g_bit[0].r_reg"}
    assert lanes[LANES_PATTERNS.index("get_cells -hierarchical u_lanes") + 1] == {"u_lanes"}
    generate = timer_answers["generate"]
    assert generate[GENERATE_PATTERNS.index("get_pins {g_lane[0].u_lane/*}") + 1] == {
        "g_lane[0].u_lane/clk", "g_lane[0].u_lane/d[0]", "g_lane[0].u_lane/d[1]",
        "g_lane[0].u_lane/q[0]", "g_lane[0].u_lane/q[1]"}
    assert generate[GENERATE_PATTERNS.index("get_cells {clkbuf_0_u_lanes/*}") + 1] == {
        "clkbuf_0_u_lanes/g_lane[0].clk"}


# Constants tied inside a module

@pytest.fixture(scope="module")
def gate_compare(databases):
    out = fresh_dir(NAME, "gate")
    config = write_config(out / "gate.toml", "gate", databases["gate"], {"func": "gate.sdc"})
    with pytest.MonkeyPatch.context() as patch:
        patch.setenv("MAYPOLE_CACHE", str(databases["cache"]))
        result = run_maypole("timer-compare", config, "--out", out / "out")
    return {"result": result, "out": out / "out"}


def test_module_constants_reach_the_checker(databases, library):
    design = read_database(databases["gate"], library, databases["cache"])
    values = {}
    for pin in ("u_gate/u_and_b/B", "u_gate/u_or_c/B", "u_gate/u_and_b/A"):
        index = design.lookup_pin(pin)
        assert index is not None, f"{pin} is not in the design"
        values[pin] = design.net_const[int(design.pin_net[index])]
    print(f"odb patterns: constants {values}")
    assert values == {"u_gate/u_and_b/B": 0, "u_gate/u_or_c/B": 1, "u_gate/u_and_b/A": None}


def test_held_clock_gates_leave_registers_unclocked(gate_compare):
    result, out = gate_compare["result"], gate_compare["out"]
    assert result.returncode == 0, result.stdout + result.stderr
    rows = read_clock_table(out / "clocks" / "func.tsv")
    clocks = {pin: clock for pin, clock, _, _ in rows}
    assert clocks == {"r_b/CLK": "-", "r_c/CLK": "-"}

    # OpenROAD on the database itself
    dump = out / "timer_compare" / "openroad_func" / "sta_clocks.tsv"
    assert dump.is_file(), f"{dump} was not written"
    assert sorted(dump.read_text().splitlines()) == ["r_b/CLK\t-\t-", "r_c/CLK\t-\t-"]
    assert "mode func: no difference from sta or openroad" in result.stdout


# INPUT-FLATTENED

def check_findings(databases, name):
    out = fresh_dir(NAME, f"check_{name}")
    config = write_config(out / f"{name}.toml", name, databases[name],
                          {"func": "clocks.sdc", "lane": "lane_clock.sdc"})
    with pytest.MonkeyPatch.context() as patch:
        patch.setenv("MAYPOLE_CACHE", str(databases["cache"]))
        result = run_maypole("check", config, "--out", out / "out")
    assert result.returncode in (0, 1), result.stderr
    return findings_of(read_findings(out / "out"), "INPUT-FLATTENED")


def test_flattened_read_is_reported_once(databases):
    found = check_findings(databases, "lanes")
    assert len(found) == 1, found
    finding = found[0]
    assert finding["severity"] == "info"
    assert finding["mode"] is None
    named = re.match(r"The database (\S+) holds", finding["reason"])
    assert named and os.path.samefile(named.group(1), databases["lanes"]), finding["reason"]
    assert re.search(r"\b2 module instances\b", finding["reason"]), finding["reason"]
    assert "leaf instances" not in finding["reason"]


def test_flat_database_is_not_reported(databases):
    assert check_findings(databases, "lanes_flat") == []


def test_flattened_read_counts_cells_added_in_a_module(databases, library):
    found = check_findings(databases, "lanes_added")
    assert len(found) == 1, found
    assert re.search(r"\b1 leaf instances that the flow added inside a module\b",
                     found[0]["reason"]), found[0]["reason"]

    # The added cell keeps its own name but lies in its module
    design = read_database(databases["lanes_added"], library, databases["cache"])
    assert design.lookup_inst("clkbuf_added") is not None
    assert design.inst_parent[design.lookup_inst("clkbuf_added")] == "u_lanes"
    assert design.inst_parent[design.lookup_inst("u_lanes/q_reg[0]")] == "u_lanes"


# Timer comparison on the database

def test_timer_compare_names_sta_with_its_own_count(databases):
    out = fresh_dir(NAME, "compare_sta")
    config = write_config(out / "lanes.toml", "lanes", databases["lanes"],
                          {"lane": "lane_clock.sdc"})
    with pytest.MonkeyPatch.context() as patch:
        patch.setenv("MAYPOLE_CACHE", str(databases["cache"]))
        result = run_maypole("timer-compare", config, "--out", out / "out")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "mode lane: 3 pins differ from sta, 0 pins differ from openroad" in result.stdout
    diffs = out / "out" / "timer_compare"
    assert "4 register clock pins, 3 differ" in (diffs / "lane.diff").read_text()
    assert "4 register clock pins, 0 differ" in (diffs / "lane.openroad.diff").read_text()


def test_timer_compare_names_openroad_with_its_own_count(databases, capsys):
    # Read the database without its rebuilt hierarchy, so that the checker finds no
    # u_lanes/clk and its clocks follow sta on the flat netlist, not OpenROAD
    from maypole.cli import main
    out = fresh_dir(NAME, "compare_openroad")
    config = write_config(out / "lanes.toml", "lanes", databases["lanes"],
                          {"lane": "lane_clock.sdc"})
    with pytest.MonkeyPatch.context() as patch:
        patch.setenv("MAYPOLE_CACHE", str(databases["cache"]))
        patch.setattr("maypole.netlist._graft_hierarchy", lambda *args: None)
        status = main(["timer-compare", str(config), "--out", str(out / "out")])
    printed = capsys.readouterr()
    print(printed.out)
    assert status == 1, printed.err
    assert "mode lane: 0 pins differ from sta, 3 pins differ from openroad" in printed.out
    lines = [line for line in printed.out.splitlines() if line.startswith("  u_lanes/")]
    assert len(lines) == 3 and all("openroad: lclk+" in line for line in lines), lines
    diffs = out / "out" / "timer_compare"
    assert "4 register clock pins, 0 differ" in (diffs / "lane.diff").read_text()
    assert "4 register clock pins, 3 differ" in (diffs / "lane.openroad.diff").read_text()


# Database cache

def test_cache_entry_follows_scripts_and_openroad_version(databases, monkeypatch):
    import maypole.netlist as netlist
    cache = fresh_dir(NAME, "cache_key")
    database = databases["lanes"]
    first = netlist.read_odb(database, cache_dir=cache)[0]
    written = os.stat(first).st_mtime_ns
    again = netlist.read_odb(database, cache_dir=cache)[0]
    assert again == first and os.stat(again).st_mtime_ns == written

    # Change each script in turn
    entries = {"unchanged": first}
    for script in ("_ODB_SCRIPT", "_ODB_HIERARCHY_SCRIPT"):
        with monkeypatch.context() as patch:
            patch.setattr(netlist, script, getattr(netlist, script) + "\n# changed\n")
            entries[script] = netlist.read_odb(database, cache_dir=cache)[0]

    # Report another OpenROAD version through a wrapper that runs the real tool
    tools = fresh_dir(NAME, "openroad_wrapper")
    wrapper = tools / "openroad"
    wrapper.write_text("#!/bin/sh\n"
                       "if [ \"$1\" = \"-version\" ]; then echo 0.0-wrapped; exit 0; fi\n"
                       f"exec {require_openroad()} \"$@\"\n")
    wrapper.chmod(0o755)
    with monkeypatch.context() as patch:
        patch.setenv("PATH", os.pathsep.join([str(tools), os.environ["PATH"]]))
        entries["version"] = netlist.read_odb(database, cache_dir=cache)[0]

    folders = {name: os.path.dirname(path) for name, path in entries.items()}
    print(f"odb patterns: cache entries {folders}")
    assert len(set(folders.values())) == len(folders), folders
    assert all(os.path.isfile(os.path.join(folder, "hierarchy.tsv"))
               for folder in folders.values())
