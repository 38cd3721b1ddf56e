# Clock-network rules, each on a bad mode and on the clean mode

import pytest

from conftest import (CASES, at_line, findings_of, fresh_dir, line_of, read_findings, run_maypole,
                      shared_run)

CASE = CASES / "clock_rules_asap7"
CONFIG = CASE / "config.toml"

CLOCK_RULES = ["CLK-MASTER", "CLK-SOURCE", "CLK-DERIVATION", "CLK-DERIVATION-UNPROVEN",
               "CLK-CHAIN-CYCLE", "CLK-RECONVERGE", "CLK-BOTH-SENSES", "CLK-MIXED",
               "CLK-UNRESOLVED", "CLK-UNCLOCKED", "CLK-LOOP"]

# Rule, bad mode, severity and an object that its findings must name
BAD_MODES = [
    ("CLK-MIXED", "mixed", "error", "u_mux"),
    ("CLK-MIXED", "mixed_generated_nogroup", "error", "u_mux"),
    ("CLK-RECONVERGE", "reconverge", "warning", "r_byp/CLK"),
    ("CLK-BOTH-SENSES", "both_senses", "error", "r_pol/CLK"),
    ("CLK-UNRESOLVED", "unresolved", "error", "r_m3/CLK"),
    ("CLK-UNCLOCKED", "unclocked", "warning", "r_c/CLK"),
    ("CLK-UNCLOCKED", "unclocked", "warning", "r_lp/CLK"),
    ("CLK-LOOP", "loop", "warning", "u_lp_"),
    ("CLK-MASTER", "master", "error", "div1_clk"),
    ("CLK-SOURCE", "source", "error", "div1_clk"),
    ("CLK-DERIVATION", "derivation", "error", "div1_clk"),
    ("CLK-CHAIN-CYCLE", "chain_cycle", "error", "div"),
]

# Rules tied to a create_generated_clock line: mode, file and the text on that line
SDC_LINES = {
    "CLK-MASTER": ("master", "dividers_master.sdc", ["-master_clock clk_b"]),
    "CLK-SOURCE": ("source", "dividers_source.sdc", ["[get_ports clk_b]"]),
    "CLK-DERIVATION": ("derivation", "dividers_derivation.sdc", ["-divide_by 3"]),
    "CLK-CHAIN-CYCLE": ("chain_cycle", "dividers_cycle.sdc", ["-name div1_clk", "-name div2_clk"]),
}

SILENT = [
    ("CLK-MIXED", "mixed_group"),
    ("CLK-MIXED", "mixed_generated"),
    ("CLK-MIXED", "clean"),
]


@pytest.fixture(scope="module")
def all_modes():
    result, output = shared_run("clock_rules", "check", CONFIG)
    assert result.returncode in (0, 1), result.stderr
    return {"result": result, "report": read_findings(output)}


def names_object(finding, text):
    return any(text in item for item in finding["objects"]) or text in finding["reason"]


@pytest.mark.parametrize("rule, mode, severity, named", BAD_MODES,
                         ids=[f"{mode}-{named}" for _, mode, _, named in BAD_MODES])
def test_rule_fires_on_bad_mode(all_modes, rule, mode, severity, named):
    found = findings_of(all_modes["report"], rule, mode)
    assert found, f"no {rule} in mode {mode}"
    assert all(f["severity"] == severity for f in found)
    assert any(names_object(f, named) for f in found), found


@pytest.mark.parametrize("rule", list(SDC_LINES))
def test_rule_reported_at_generated_clock_line(all_modes, rule):
    mode, name, texts = SDC_LINES[rule]
    lines = {line_of(CASE / name, text) for text in texts}
    found = findings_of(all_modes["report"], rule, mode)
    assert found
    assert all(any(at_line(f, CASE / name, line) for line in lines) for f in found), found


@pytest.mark.parametrize("rule", CLOCK_RULES)
def test_rule_silent_on_clean_mode(all_modes, rule):
    assert not findings_of(all_modes["report"], rule, "clean")


@pytest.mark.parametrize("rule, mode", SILENT, ids=[mode for _, mode in SILENT])
def test_mixed_clocks_covered(all_modes, rule, mode):
    assert not findings_of(all_modes["report"], rule, mode)


def test_reconverge_names_both_routes(all_modes):
    for finding in findings_of(all_modes["report"], "CLK-RECONVERGE", "reconverge"):
        assert "u_byp/A1" in finding["reason"] and "u_byp/B1" in finding["reason"], finding["reason"]


def test_bad_rules_stay_in_their_modes(all_modes):
    # Each bad mode differs from the clean one in one file, so no other clock error may appear.
    # A derivation cycle also leaves each source off its own target, and may leave a master unmet.
    expected = {(rule, mode) for rule, mode, _, _ in BAD_MODES}
    expected |= {("CLK-SOURCE", "chain_cycle"), ("CLK-MASTER", "chain_cycle")}
    for finding in all_modes["report"]["findings"]:
        if finding["rule"] in CLOCK_RULES and finding["severity"] == "error":
            assert (finding["rule"], finding["mode"]) in expected, finding


def test_findings_carry_location_and_reason(all_modes):
    modes = set(all_modes["report"]["modes"])
    for finding in all_modes["report"]["findings"]:
        if finding["rule"] not in CLOCK_RULES:
            continue
        assert finding["mode"] in modes
        assert isinstance(finding["reason"], str) and finding["reason"].strip()
        assert isinstance(finding["objects"], list) and finding["objects"]
        assert (finding["file"] is None) == (finding["line"] is None)
        if finding["file"] is not None:
            assert isinstance(finding["line"], int) and finding["line"] > 0


def test_errors_give_exit_status_1(all_modes):
    assert all_modes["result"].returncode == 1


def test_clean_mode_exit_status_0():
    outdir = fresh_dir("test_clock_rules", "clean")
    result = run_maypole("check", CONFIG, "--mode", "clean", "--out", outdir / "out")
    assert result.returncode == 0, result.stdout + result.stderr
    report = read_findings(outdir / "out")
    assert not [f for f in report["findings"] if f["severity"] == "error"]


def test_warnings_alone_give_exit_status_0():
    outdir = fresh_dir("test_clock_rules", "warnings")
    result = run_maypole("check", CONFIG, "--mode", "reconverge", "--mode", "unclocked",
                         "--mode", "loop", "--out", outdir / "out")
    assert result.returncode == 0, result.stdout + result.stderr
    report = read_findings(outdir / "out")
    assert {f["rule"] for f in report["findings"] if f["severity"] == "warning"} >= {
        "CLK-RECONVERGE", "CLK-UNCLOCKED", "CLK-LOOP"}


# Derivation that differs in edges only

@pytest.mark.parametrize("mode, clock, divider, declared", [
    ("gen_edges_fall", "div", "{1 3 5}", "{2 4 6}"),
    ("gen_chain", "div2", "{2 4 6}", "{1 3 5}"),
])
def test_derivation_reason_names_the_edges(mode, clock, divider, declared):
    case = CASES / "derivation_reason_asap7"
    result, output = shared_run("derivation_reason_asap7", "check", case / "config.toml")
    assert result.returncode == 1, result.stderr
    found = [f for f in findings_of(read_findings(output), "CLK-DERIVATION", mode)
             if f"clock:{clock}" in f["objects"]]
    for finding in found:
        print(f"  {finding['file']}:{finding['line']} {finding['reason']}")
    assert len(found) == 1
    reason = found[0]["reason"]
    assert divider in reason and declared in reason, reason
    assert reason.index(divider) < reason.index(declared), reason
