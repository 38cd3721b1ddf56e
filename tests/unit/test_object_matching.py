# Object queries against the timer

import pytest

from conftest import (CASES, UNIT, asap7_nldm, command_of, flatten_refs, fresh_dir, object_name,
                      run_sta, tcl_list)

HIER_PATTERNS = [
    "get_cells *",
    "get_cells -hierarchical *",
    "get_cells -hierarchical *sync*",
    "get_cells -hierarchical sync_reg",
    "get_cells -hierarchical u_b/sync*",
    "get_cells u_sync_wrap/*",
    "get_cells u_sync_wrap/u_b/*",
    "get_cells */u_b/*",
    "get_cells */*",
    "get_cells *sync*",
    "get_cells u_*/sync*",
    "get_cells -regexp {u_sync_wrap/u_b/sync.*}",
    "get_cells -regexp {sync.*}",
    "get_cells -hierarchical -regexp {sync.*}",
    "get_cells -hierarchical -regexp -nocase {.*SYNC.*}",
    "get_cells -hierarchical -nocase *SYNC*",
    "get_cells -hierarchical -filter {ref_name =~ DFF*} *",
    "get_pins -hierarchical sync1_reg*/D",
    "get_pins -hierarchical */D",
    "get_pins -hierarchical u_b/*",
    "get_pins -hierarchical *sync*/Q*",
    "get_pins u_sync_wrap/u_b/sync_reg/*",
    "get_pins u_sync_wrap/*",
    "get_pins sync1_reg*/D",
    "get_pins -hierarchical -regexp {sync1_reg.*/D}",
    "get_pins -hierarchical -filter {direction == output} *sync*/*",
    "get_nets *",
    "get_nets -hierarchical *",
    "get_nets -hierarchical s1*",
    "get_nets -hierarchical *sync*",
    "get_nets u_sync_wrap/*",
    "get_nets u_sync_wrap/u_b/s*",
    "get_ports *",
    "get_ports din*",
    "get_ports din",
    "get_ports {din[0]}",
    "get_ports {din[*]}",
    "get_ports -regexp {d.*}",
    "get_ports -regexp -nocase {DIN.*}",
    "get_pins -of_objects [get_cells -hierarchical sync_reg]",
    "get_pins -of_objects [get_cells u_sync_wrap]",
    "get_cells -of_objects [get_pins -hierarchical */D]",
    "get_cells -of_objects [get_nets u_sync_wrap/u_b/s1]",
    "get_nets -of_objects [get_pins u_sync_wrap/u_b/sync_reg/D]",
    "get_pins -of_objects [get_nets u_sync_wrap/u_b/s1_n]",
]

FLAT_PATTERNS = [
    "get_cells *",
    "get_cells {u_x.sync_q[0]$_DFF_P_}",
    r"get_cells {u_x.sync_q\[0\]$_DFF_P_}",
    "get_cells u_x.sync_q*",
    r"get_cells {u_x.sync_q\[*\]$_DFF_P_}",
    r"get_cells {gen_lane\[0\].u_icg}",
    "get_cells gen_lane*.u_icg",
    "get_cells -hierarchical *sync*",
    "get_cells -regexp -nocase {GEN_LANE.*}",
    r"get_cells -regexp {u_x\.sync_q\[[0-9]\].*}",
    "get_cells -filter {ref_name =~ ICG*} *",
    "get_pins gen_lane*/CLK",
    "get_pins {gen_lane[0].u_icg/*}",
    r"get_pins {gen_lane\[0\].u_icg/GCLK}",
    r"get_pins {u_x.sync_q\[1\]$_DFF_P_/D}",
    "get_pins -hierarchical */CLK",
    "get_pins -hierarchical {u_x.sync_q*/QN}",
    "get_pins -filter {direction == input} {gen_lane[1].u_icg/*}",
    "get_nets *sync*",
    r"get_nets {u_x.sync_q\[0\]}",
    "get_nets -hierarchical *gclk",
    "get_ports *",
    "get_ports en",
    "get_ports {en[1]}",
    "get_pins -of_objects [get_cells gen_lane*u_icg]",
    "get_nets -of_objects [get_pins {gen_lane[0].u_icg/GCLK}]",
    "get_cells -of_objects [get_pins */CLK]",
    "get_pins -of_objects [get_nets {gen_lane[0].gclk}]",
]

KINDS = {"get_cells": "cell", "get_pins": "pin", "get_nets": "net", "get_ports": "port"}

NETLISTS = {
    "hier": ("match_hier", HIER_PATTERNS),
    "flat": ("match_flat", FLAT_PATTERNS),
}


def matching_libs():
    return [str(asap7_nldm() / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"),
            str(asap7_nldm() / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")]


@pytest.fixture(scope="module")
def library(liberty_cache):
    from maypole.liberty import read_liberty
    return read_liberty(matching_libs(), cache_dir=liberty_cache)


@pytest.fixture(scope="module")
def designs(library):
    from maypole.netlist import read_verilog
    return {key: read_verilog([str(CASES / top / f"{top}.v")], top, library)
            for key, (top, _) in NETLISTS.items()}


@pytest.fixture(scope="module")
def timer_answers():
    outdir = fresh_dir("test_object_matching", "sta")
    answers = {}
    for key, (top, patterns) in NETLISTS.items():
        queries = outdir / f"{key}_queries.txt"
        queries.write_text("\n".join(patterns) + "\n")
        out = outdir / f"{key}_answers.tsv"
        run_sta(UNIT / "sta_query_dump.tcl", {
            "MP_LIBS": tcl_list(matching_libs()),
            "MP_NETLIST": tcl_list([CASES / top / f"{top}.v"]),
            "MP_TOP": top,
            "MP_QUERIES": str(queries),
            "MP_OUT": str(out),
        })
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
        assert all(value is not None for value in found.values()), f"sta skipped a query on {key}"
        answers[key] = found
    return answers


def maypole_objects(design, library, pattern, workdir):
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


KNOWN_MISSES = {}


def cases():
    for key, (_, patterns) in NETLISTS.items():
        for index, pattern in enumerate(patterns, start=1):
            reason = KNOWN_MISSES.get((key, index))
            marks = [pytest.mark.xfail(strict=True, reason=reason)] if reason else []
            yield pytest.param(key, index, pattern, id=f"{key}-{index:02d}", marks=marks)


@pytest.mark.parametrize("netlist, index, pattern", list(cases()))
def test_objects_equal_sta(designs, library, timer_answers, workdir, netlist, index, pattern):
    expected = timer_answers[netlist][index]
    found = maypole_objects(designs[netlist], library, pattern, workdir)
    assert found == expected, (f"{pattern}: missing {sorted(expected - found)}, "
                               f"extra {sorted(found - expected)}")


def test_hierarchical_match_takes_local_names(timer_answers):
    # The review case itself, as sta answers it
    answer = timer_answers["hier"][HIER_PATTERNS.index("get_cells -hierarchical *sync*") + 1]
    assert "u_sync_wrap" in answer
    assert "u_sync_wrap/u_b/sync_reg" in answer
    assert "u_sync_wrap/u_b/other" not in answer
    pins = timer_answers["hier"][HIER_PATTERNS.index("get_pins -hierarchical sync1_reg*/D") + 1]
    assert pins == {"sync1_reg_0/D", "u_sync_wrap/sync1_reg/D", "u_sync_wrap/u_b/sync1_reg_q/D"}
