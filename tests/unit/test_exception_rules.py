# Exception, case-value and clock-group rules

import pytest

from conftest import (CASES, at_line, case_inputs, findings_of, fresh_dir, line_of, mentions,
                      read_findings, run_sta, shared_run, tcl_list)

CASE = CASES / "exception_rules_asap7"
CONFIG = CASE / "config.toml"
LANES = CASES / "lane_clocks_asap7"
LANES_CONFIG = LANES / "config.toml"

EXCEPTION_RULES = ["SDC-NO-MATCH", "EXC-NO-PATH", "EXC-OVERRIDDEN", "EXC-MCP-NO-HOLD",
                   "EXC-UNKNOWN-CLOCK", "CASE-CONFLICT", "CASE-REDUNDANT", "DISABLE-NO-ARC"]

# Rule, bad mode, severity, SDC file, texts of the lines it may be reported at, and names of
# which the finding must mention one
BAD_MODES = [
    ("SDC-NO-MATCH", "no_match", "error", "false_path_list.sdc", ["r_gone*/D"], ["r_gone*/D"]),
    ("EXC-NO-PATH", "no_path", "error", "no_path.sdc", ["set_false_path"], ["r_np_a", "r_np_c"]),
    ("EXC-OVERRIDDEN", "overridden", "warning", "multicycle.sdc", ["-setup", "-hold"],
     ["r_mc_src", "r_mc_dst"]),
    ("EXC-MCP-NO-HOLD", "mcp_no_hold", "warning", "multicycle_setup.sdc", ["-setup"],
     ["r_mc_src", "r_mc_dst"]),
    ("EXC-UNKNOWN-CLOCK", "unknown_clock", "error", "unknown_clock.sdc", ["set_clock_groups"],
     ["clk_scan"]),
    ("CASE-CONFLICT", "case_conflict", "error", "case_conflict.sdc", ["set_case_analysis"],
     ["u_const/Y"]),
    ("CASE-REDUNDANT", "case_redundant", "info", "case_redundant.sdc", ["set_case_analysis"],
     ["u_const/Y"]),
    ("DISABLE-NO-ARC", "disable_no_arc", "error", "disable_no_arc.sdc", ["set_disable_timing"],
     ["r_spare"]),
]

# A clock that matches nothing is also a pattern that matches nothing
ALSO_ALLOWED = {("SDC-NO-MATCH", "unknown_clock")}


@pytest.fixture(scope="module")
def exceptions():
    result, output = shared_run("exception_rules_asap7", "check", CONFIG)
    assert result.returncode in (0, 1), result.stderr
    return read_findings(output)


@pytest.fixture(scope="module")
def lanes():
    result, output = shared_run("lane_clocks_asap7", "check", LANES_CONFIG)
    assert result.returncode in (0, 1), result.stderr
    return read_findings(output)


def print_findings(found):
    for finding in found:
        print(f"  {finding['severity']} {finding['rule']} {finding['mode']} "
              f"{finding['file']}:{finding['line']} {finding['objects']} {finding['reason']}")


# Each rule on its bad mode

@pytest.mark.parametrize("rule, mode, severity, name, texts, objects", BAD_MODES,
                         ids=[row[0] for row in BAD_MODES])
def test_rule_fires_in_bad_mode(exceptions, rule, mode, severity, name, texts, objects):
    print(f"{rule}: expected in mode {mode} at {name}")
    found = findings_of(exceptions, rule, mode)
    print_findings(found)
    assert found, f"no {rule} in mode {mode}"
    assert all(f["severity"] == severity for f in found)

    lines = {line_of(CASE / name, text) for text in texts}
    assert all(any(at_line(f, CASE / name, line) for line in lines) for f in found), \
        f"{rule} not at {name} lines {sorted(lines)}"
    assert all(any(mentions(f, text) for text in objects) for f in found), \
        f"{rule} names none of {objects}"


@pytest.mark.parametrize("rule", EXCEPTION_RULES)
def test_rule_silent_in_clean_mode(exceptions, rule):
    found = findings_of(exceptions, rule, "clean")
    print_findings(found)
    assert not found


def test_clean_mode_has_no_error(exceptions):
    errors = [f for f in findings_of(exceptions, mode="clean") if f["severity"] == "error"]
    print_findings(errors)
    assert not errors


def test_bad_rules_stay_in_their_modes(exceptions):
    # Each bad mode differs from the clean one in one file, so no other exception finding may appear
    expected = {(rule, mode) for rule, mode, *_ in BAD_MODES} | ALSO_ALLOWED
    stray = [f for f in exceptions["findings"]
             if f["rule"] in EXCEPTION_RULES and (f["rule"], f["mode"]) not in expected]
    print_findings(stray)
    assert not stray


def test_no_match_reported_for_the_empty_pattern_only(exceptions):
    found = findings_of(exceptions, "SDC-NO-MATCH", "no_match")
    print_findings(found)
    assert len(found) == 1
    assert not mentions(found[0], "r_fp_dst"), "the pattern that matches was reported too"


def test_overriding_false_path_not_reported(exceptions):
    line = line_of(CASE / "multicycle_false.sdc", "set_false_path")
    found = [f for f in findings_of(exceptions, mode="overridden")
             if f["rule"] in EXCEPTION_RULES and at_line(f, CASE / "multicycle_false.sdc", line)]
    print_findings(found)
    assert not found


def test_overridden_multicycle_names_setup_line(exceptions):
    setup = line_of(CASE / "multicycle.sdc", "-setup")
    found = findings_of(exceptions, "EXC-OVERRIDDEN", "overridden")
    assert any(at_line(f, CASE / "multicycle.sdc", setup) for f in found)


# Clock groups between clocks of one root

def test_review_R1_group_between_core_and_core_div(lanes):
    line = line_of(LANES / "lowpower_group.sdc", "set_clock_groups")
    found = findings_of(lanes, "GROUP-SAME-ROOT", "lowpower_group")
    print_findings(found)
    assert found, "no GROUP-SAME-ROOT for clk_core against clk_div"
    assert all(f["severity"] == "error" for f in found)
    assert all(at_line(f, LANES / "lowpower_group.sdc", line) for f in found)
    assert any("clock:clk_core" in f["objects"] and "clock:clk_div" in f["objects"] for f in found)


def test_review_R1_lane_clock_grouped_with_its_master(lanes):
    line = line_of(LANES / "switch_core_group.sdc", "set_clock_groups")
    found = findings_of(lanes, "GROUP-SAME-ROOT", "switch_core_group")
    print_findings(found)
    assert found, "no GROUP-SAME-ROOT for lane_core against clk_core"
    assert all(at_line(f, LANES / "switch_core_group.sdc", line) for f in found)
    assert any("clock:lane_core" in f["objects"] and "clock:clk_core" in f["objects"]
               for f in found)


def test_review_R1_mux_exclusive_pair_is_not_an_error(lanes):
    found = findings_of(lanes, "GROUP-SAME-ROOT", "switch")
    print_findings(found)
    assert not found


@pytest.mark.parametrize("mode", ["lowpower", "switch", "switch_missing"])
def test_group_same_root_silent(lanes, mode):
    found = findings_of(lanes, "GROUP-SAME-ROOT", mode)
    print_findings(found)
    assert not found


def test_review_R1_grouped_clocks_have_real_paths():
    # Without the group the timer must time core to lane and back, or the case shows nothing
    inputs = case_inputs(LANES_CONFIG, "lowpower")
    outdir = fresh_dir("test_exception_rules", "r1_paths")
    for source, target in (("clk_core", "clk_div"), ("clk_div", "clk_core")):
        result = run_sta(LANES / "clock_paths.tcl", {
            "MP_LIBS": tcl_list(inputs["liberty"]),
            "MP_NETLIST": tcl_list(inputs["netlist"]),
            "MP_TOP": inputs["top"],
            "MP_SDC": tcl_list(inputs["sdc"]),
            "MP_FROM": source,
            "MP_TO": target,
        })
        (outdir / f"{source}_{target}.log").write_text(result.stdout)
        summary = [line for line in result.stdout.splitlines() if " paths from " in line]
        print(summary)
        assert summary and not summary[-1].startswith("clock_paths: 0 "), \
            f"sta finds no path from {source} to {target}"


# Setup multicycles whose hold check a false path removes

MCP_HOLD = CASES / "mcp_hold_asap7"


@pytest.fixture(scope="module")
def mcp_hold():
    result, output = shared_run("mcp_hold_asap7", "check", MCP_HOLD / "config.toml")
    assert result.returncode in (0, 1), result.stderr
    return read_findings(output)


@pytest.mark.parametrize("mode", ["hold_false", "both_false"])
def test_mcp_no_hold_silent_when_hold_is_false_path(mcp_hold, mode):
    found = findings_of(mcp_hold, "EXC-MCP-NO-HOLD", mode)
    print_findings(found)
    assert not found


@pytest.mark.parametrize("mode", ["setup_false", "setup_only"])
def test_mcp_no_hold_fires_when_hold_is_still_timed(mcp_hold, mode):
    name = f"{mode}.sdc"
    line = line_of(MCP_HOLD / name, "set_multicycle_path")
    found = findings_of(mcp_hold, "EXC-MCP-NO-HOLD", mode)
    print_findings(found)
    assert len(found) == 1
    assert at_line(found[0], MCP_HOLD / name, line)


# Disable on a library cell

def test_disable_no_arc_counts_instances_only():
    config = CASES / "disable_count_asap7" / "config.toml"
    result, output = shared_run("disable_count_asap7", "check", config)
    assert result.returncode == 1, result.stderr
    found = findings_of(read_findings(output), "DISABLE-NO-ARC", "dis_lib_d_qn")
    print_findings(found)
    assert len(found) == 1
    reason = found[0]["reason"]
    assert "r_lo, r_hi, r_mux, r_tm and 2 more" in reason
    assert "DFFHQNx1_ASAP7_75t_R" in reason


@pytest.mark.parametrize("mode, count", [("hold_false", 0), ("both_false", 0),
                                         ("setup_false", 1), ("setup_only", 1)])
def test_mcp_hold_cases_against_sta(mode, count):
    # The rule must stay silent exactly where sta times no hold path from r_a to r_b
    inputs = case_inputs(MCP_HOLD / "config.toml", mode)
    result = run_sta(MCP_HOLD / "hold_paths.tcl", {
        "MP_LIBS": tcl_list(inputs["liberty"]),
        "MP_NETLIST": tcl_list(inputs["netlist"]),
        "MP_TOP": inputs["top"],
        "MP_SDC": tcl_list(inputs["sdc"]),
    })
    lines = [line for line in result.stdout.splitlines() if line.startswith("hold_paths:")]
    print("\n".join(lines))
    assert lines and lines[-1] == f"hold_paths: {count} hold paths"
