# Module net segments of a hierarchical database, against OpenROAD and sta

import os
import re
import shutil
import subprocess
from concurrent.futures import ThreadPoolExecutor

import pytest

from conftest import (CASES, at_line, findings_of, fresh_dir, ihp_stdcell_lib, line_of,
                      read_clock_table, read_findings, run_maypole)

NAME = "test_odb_segments_independent"
CASE = CASES / "odb_segments_independent_ihp"
TIMEOUT = 60

# Netlist, top and build edit of each database
DATABASES = {
    "twin": ("twin.v", "twin_top", "rename"),
    "root": ("root.v", "root_top", "buffer"),
}

# Mode SDC files read after each database's port clock
TWIN_MODES = {
    "clock_a": "twin_clock_a.sdc",
    "clock_b": "twin_clock_b.sdc",
    "clock_core": "twin_clock_core.sdc",
    "disable_a": "twin_disable_a.sdc",
    "disable_b": "twin_disable_b.sdc",
}
ROOT_MODES = {
    "clock_out": "root_clock_out.sdc",
    "disable_out": "root_disable_out.sdc",
}

# Clocks of every register clock pin in each mode
R_A = "u_core/u_twin/r_a/CLK"
R_B = "u_core/u_twin/r_b/CLK"
R_CORE = "u_core/r_core/CLK"
R_TOP = "r_top/CLK"
TWIN_EXPECTED = {
    "clock_a": {R_A: "pin_clk", R_B: "clk", R_CORE: "clk", R_TOP: "clk"},
    "clock_b": {R_A: "clk", R_B: "pin_clk", R_CORE: "clk", R_TOP: "clk"},
    "clock_core": {R_A: "pin_clk", R_B: "pin_clk", R_CORE: "pin_clk", R_TOP: "clk"},
    "disable_a": {R_A: "-", R_B: "clk", R_CORE: "clk", R_TOP: "clk"},
    "disable_b": {R_A: "clk", R_B: "-", R_CORE: "clk", R_TOP: "clk"},
}
R_LOCAL = "u_clock_root/r_local/CLK"
ROOT_EXPECTED = {
    "clock_out": {"r_lane0/CLK": "lane_clk", "r_lane1/CLK": "lane_clk", R_LOCAL: "-"},
    "disable_out": {"r_lane0/CLK": "-", "r_lane1/CLK": "-", R_LOCAL: "clk"},
}


def require(tool):
    path = shutil.which(tool)
    if path is None:
        pytest.fail(f"{tool} is not on PATH, so the test cannot run")
    return path


def run_tool(tool, script, env, folder):
    command = [require(tool), "-exit", "-no_init", "-no_splash", str(script)]
    try:
        result = subprocess.run(command, env=dict(os.environ, **env), cwd=folder,
                                capture_output=True, text=True, timeout=TIMEOUT,
                                stdin=subprocess.DEVNULL)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{tool} did not finish {script.name} within {TIMEOUT} s")
    if result.returncode != 0:
        pytest.fail(f"{tool} failed on {script.name}:\n{result.stdout}\n{result.stderr}")
    return result.stdout


def build_database(folder, name):
    netlist, top, edit = DATABASES[name]
    database = folder / f"{name}.odb"
    verilog = folder / f"{name}_hier.v"
    log = run_tool("openroad", CASE / "build_db.tcl",
                   {"SEG_NETLIST": str(CASE / netlist), "SEG_TOP": top, "SEG_EDIT": edit,
                    "SEG_DB": str(database), "SEG_VERILOG": str(verilog)}, folder)
    assert "build_db: hierarchy 1" in log, log
    print(f"odb segments: built {database.name} and {verilog.name}")
    return {"odb": database, "verilog": verilog, "top": top, "log": log}


def timer_dump(tool, design, sdc, out, paths=()):
    """Clocks per register clock pin, and (nets found, path or none) per net and endpoint."""
    env = {"SEG_LIBERTY": ihp_stdcell_lib(), "SEG_SDC": " ".join(str(path) for path in sdc),
           "SEG_OUT": str(out), "SEG_PATHS": " ".join(f"{{{net}}} {{{end}}}"
                                                     for net, end in paths)}
    if tool == "openroad":
        env["SEG_DB"] = str(design["odb"])
    else:
        env["SEG_NETLIST"] = " ".join(str(path) for path in design["netlist"])
        env["SEG_TOP"] = design["top"]
    run_tool(tool, CASE / "timer_dump.tcl", env, out.parent)
    clocks = {}
    found = {}
    for line in out.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "pin":
            clocks[fields[1]] = fields[2]
        else:
            found[(fields[1], fields[2])] = (int(fields[3]), fields[4])
    return clocks, found


def write_config(path, database, top, modes):
    lines = ["[design]", f'top = "{top}"', f'odb = "{database}"',
             f'liberty = ["{ihp_stdcell_lib()}"]']
    for mode, files in modes.items():
        listed = ", ".join(f'"{file}"' for file in files)
        lines += ["", "[[mode]]", f'name = "{mode}"', f"sdc = [{listed}]"]
    path.write_text("\n".join(lines) + "\n")
    return path


def run_checker(command, config, out, cache):
    with pytest.MonkeyPatch.context() as patch:
        patch.setenv("MAYPOLE_CACHE", str(cache))
        result = run_maypole(command, config, "--out", out)
    return result


def checker_clocks(out, mode):
    clocks = {}
    for pin, clock, _, _ in read_clock_table(out / "clocks" / f"{mode}.tsv"):
        clocks.setdefault(pin, []).append(clock)
    return {pin: " ".join(sorted(names)) for pin, names in clocks.items()}


def flattened_reason(report):
    flattened = findings_of(report, "INPUT-FLATTENED")
    assert len(flattened) == 1, flattened
    return flattened[0]["reason"]


@pytest.fixture(scope="module")
def databases():
    folder = fresh_dir(NAME, "databases")
    built = {name: build_database(folder, name) for name in DATABASES}
    for design in built.values():
        design["netlist"] = [design["verilog"]]
    built["cache"] = fresh_dir(NAME, "cache")
    return built


def mode_tables(databases, name, port_sdc, modes):
    """The checker's clocks in every mode, with OpenROAD's on the database and sta's on its
    hierarchical netlist."""
    folder = fresh_dir(NAME, name)
    design = databases[name]
    sdc = {mode: [CASE / port_sdc, CASE / file] for mode, file in modes.items()}
    config = write_config(folder / f"{name}.toml", design["odb"], design["top"], sdc)
    result = run_checker("clocks", config, folder / "out", databases["cache"])
    assert result.returncode == 0, result.stdout + result.stderr
    checker = {mode: checker_clocks(folder / "out", mode) for mode in modes}

    # Run both timers on every mode at once
    jobs = [(tool, mode) for mode in modes for tool in ("openroad", "sta")]
    with ThreadPoolExecutor(max_workers=4) as pool:
        dumps = pool.map(lambda job: timer_dump(job[0], design, sdc[job[1]],
                                                folder / f"{job[0]}_{job[1]}.tsv")[0], jobs)
        timers = dict(zip(jobs, dumps))
    print(f"odb segments: {name}: checker {checker}")
    return {"checker": checker, "timers": timers, "stdout": result.stdout}


@pytest.fixture(scope="module")
def twin(databases):
    return mode_tables(databases, "twin", "twin_port.sdc", TWIN_MODES)


@pytest.fixture(scope="module")
def root(databases):
    return mode_tables(databases, "root", "root_port.sdc", ROOT_MODES)


# Two module pins of one instance on one flat net

def test_twin_pins_share_one_flat_net(databases):
    log = databases["twin"]["log"]
    nets = set(re.findall(r"u_core/u_twin/r_[ab]/CLK on flat net (\S+)", log))
    print(f"odb segments: pair clock pins on flat nets {nets}")
    assert len(nets) == 1, log


@pytest.mark.parametrize("mode", sorted(TWIN_MODES))
def test_twin_clock_or_disable_reaches_its_own_loads(twin, mode):
    expected = TWIN_EXPECTED[mode]
    for tool in ("openroad", "sta"):
        print(f"odb segments: {mode}: {tool} {twin['timers'][tool, mode]}")
        assert twin["timers"][tool, mode] == expected, tool
    assert twin["checker"][mode] == expected


# Buffer placed in a module under a top-level name

def test_root_buffer_sits_in_the_clock_root(databases):
    log = databases["root"]["log"]
    assert "clkbuf_0_lane_clk placed in clock_root, driving u_clock_root/clk_out" in log, log
    netlist = databases["root"]["verilog"].read_text()
    assert re.search(r"module clock_root .*sg13g2_buf_4 clkbuf_0_lane_clk", netlist, re.S)


@pytest.mark.parametrize("mode", sorted(ROOT_MODES))
def test_root_pin_clock_or_disable_reaches_outside_loads(root, mode):
    expected = ROOT_EXPECTED[mode]
    for tool in ("openroad", "sta"):
        print(f"odb segments: {mode}: {tool} {root['timers'][tool, mode]}")
        assert root["timers"][tool, mode] == expected, tool
    assert root["checker"][mode] == expected


def test_root_buffer_is_counted(root):
    reason = root["stdout"].split("INPUT-FLATTENED: ", 1)[-1].splitlines()[0]
    print(f"odb segments: {reason}")
    assert re.search(r"\b1 leaf instances? that the flow added inside a module", reason)
    assert "placed in that module" in reason


# Module net renamed after no pin

def test_renamed_module_net_is_found_by_full_name(databases):
    log = databases["twin"]["log"]
    flat = re.search(r"module net u_core/mix_a on flat net (\S+)", log)
    assert flat and "mix_a" not in flat.group(1), log

    # Look the net up in both timers
    folder = fresh_dir(NAME, "renamed")
    sdc = [CASE / "twin_port.sdc", CASE / "twin_renamed_net.sdc"]
    paths = [("u_core/mix_a", "u_core/r_core/D"), ("u_core/mix_a", "r_top/D")]
    expected = {paths[0]: (1, "path"), paths[1]: (1, "none")}
    for tool in ("openroad", "sta"):
        _, found = timer_dump(tool, databases["twin"], sdc, folder / f"{tool}.tsv", paths)
        assert found == expected, tool

    # Check that the checker finds the same net and its one path
    config = write_config(folder / "renamed.toml", databases["twin"]["odb"], "twin_top",
                          {"func": sdc})
    result = run_checker("check", config, folder / "out", databases["cache"])
    assert result.returncode in (0, 1), result.stdout + result.stderr
    report = read_findings(folder / "out")
    assert findings_of(report, "SDC-NO-MATCH") == []
    no_path = findings_of(report, "EXC-NO-PATH")
    to_top = line_of(sdc[1], "[get_pins r_top/D]")
    assert len(no_path) == 1 and at_line(no_path[0], sdc[1], to_top), no_path


# Parent SDC naming a module pin inside the block

PARENT_MODES = {"pin_clock": "wrap_pin_clock.sdc", "pin_generated": "wrap_pin_generated.sdc"}
PARENT_CLOCKS = {"pin_clock": "pin_clk", "pin_generated": "pin_div"}


@pytest.fixture(scope="module")
def wrapped(databases):
    folder = fresh_dir(NAME, "parent")
    block = databases["twin"]
    config = write_config(folder / "parent.toml", block["odb"], "twin_top",
                          {"func": [CASE / "twin_port.sdc"]})
    lines = ["", "[parent]", 'top = "twin_wrap"', f'netlist = ["{CASE / "wrapper.v"}"]',
             'instance = "u_blk"']
    for mode, file in PARENT_MODES.items():
        lines += ["", "[[parent.mode]]", f'name = "{mode}"', 'block_mode = "func"',
                  f'sdc = ["{CASE / "wrap_port.sdc"}", "{CASE / file}"]']
    config.write_text(config.read_text() + "\n".join(lines) + "\n")
    result = run_checker("check", config, folder / "out", databases["cache"])
    report = read_findings(folder / "out") if result.returncode in (0, 1) else None
    if report:
        print("odb segments: parent run gives " + ", ".join(
            f"{f['rule']} at {f['file']}:{f['line']}" for f in report["findings"]))

    # Time the wrapper in sta with the block's hierarchical netlist
    design = {"netlist": [CASE / "wrapper.v", block["verilog"]], "top": "twin_wrap"}
    sta = {mode: timer_dump("sta", design, [CASE / "wrap_port.sdc", CASE / file],
                            folder / f"sta_{mode}.tsv")[0]
           for mode, file in PARENT_MODES.items()}
    return {"result": result, "report": report, "sta": sta}


def parent_report(wrapped):
    result = wrapped["result"]
    assert result.returncode in (0, 1), result.stdout + result.stderr
    return wrapped["report"]


def test_parent_sdc_naming_block_pin_is_read(wrapped):
    for mode, clock in PARENT_CLOCKS.items():
        assert wrapped["sta"][mode] == {f"u_blk/{R_A}": clock, f"u_blk/{R_B}": "clk",
                                        f"u_blk/{R_CORE}": "clk", f"u_blk/{R_TOP}": "clk"}
    report = parent_report(wrapped)
    assert findings_of(report, "SDC-NO-MATCH") == []
    assert "placed on the block's instance in the parent" in flattened_reason(report)


def test_parent_generated_clock_on_block_pin_fails_boundary_checks(wrapped):
    checks = findings_of(parent_report(wrapped), "TOOL-CHECK")
    assert any("pin_generated" in f["objects"] for f in checks), checks
    assert all(f["severity"] == "error" for f in checks)


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="a parent create_clock on a module pin inside the block gives no "
                   "TOOL-CHECK, although the specification's INPUT-FLATTENED row says that a "
                   "parent SDC naming one makes the boundary checks fail with it. sta on the "
                   "parent's flat netlist only warns that the pin is not found and keeps "
                   "pin_clk as a clock without a source")
def test_parent_clock_on_block_pin_fails_boundary_checks(wrapped):
    checks = findings_of(parent_report(wrapped), "TOOL-CHECK")
    assert any("pin_clock" in f["objects"] for f in checks), checks


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="BND-CLOCK says that pin_clk and pin_div, created on "
                   "u_blk/u_core/u_twin/clk_a, reach the block port u_blk/clk, where sta on "
                   "the hierarchical netlist clocks only u_blk/u_core/u_twin/r_a with them")
def test_parent_clock_inside_block_is_not_a_port_clock(wrapped):
    wrong = [f for f in findings_of(parent_report(wrapped), "BND-CLOCK")
             if {"clock:pin_clk", "clock:pin_div"} & set(f["objects"])]
    assert wrong == [], wrong
