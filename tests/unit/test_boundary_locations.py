# Where boundary findings point, untimed boundary ports, and unused waivers per mode

import json
import re

import pytest

from conftest import (CASES, at_line, case_inputs, findings_of, fresh_dir, line_of,
                      read_findings, run_maypole, shared_run)
from timer_probe import required_time, sta_sessions

CASE = CASES / "boundary_locations_asap7"
CONFIG = CASE / "config.toml"
WAIVER_CASE = CASES / "waiver_modes_ihp"
WAIVER_CONFIG = WAIVER_CASE / "config.toml"

MODES = ["clean", "stale_case", "other_case", "derivation", "io_pessimistic", "io_optimistic"]
PARENT_SDC = {
    "clean": ["parent_clocks.sdc", "parent_div.sdc", "parent_io.sdc", "parent_func.sdc"],
    "stale_case": ["parent_clocks.sdc", "parent_div.sdc", "parent_io.sdc",
                   "parent_stale_case.sdc"],
    "other_case": ["parent_clocks.sdc", "parent_div.sdc", "parent_io.sdc",
                   "parent_lowpower.sdc"],
    "derivation": ["parent_clocks.sdc", "parent_div_source.sdc", "parent_io.sdc",
                   "parent_func.sdc"],
}


def print_findings(found):
    for finding in found:
        print(f"  {finding['severity']} {finding['rule']} {finding['mode']} "
              f"{finding['file']}:{finding['line']} {finding['objects']} {finding['reason']} "
              f"waiver={finding['waiver']}")


def on_port(finding, port):
    return any(item == port or item.endswith("/" + port) for item in finding["objects"])


@pytest.fixture(scope="module")
def boundary():
    result, output = shared_run("boundary_locations_asap7", "check", CONFIG)
    assert result.returncode in (0, 1), result.stderr
    return read_findings(output)


@pytest.fixture(scope="module")
def parent_sta():
    """Timer answers on the wrapper with the block linked, one session per parent mode."""
    liberty = case_inputs(CONFIG, "clean")["liberty"]
    probes = {"lp_mode": "logic_value u_blk/u_clkmux_sel_n/A",
              "bus2_period": "slack -to [get_pins u_blk/r_slow/D]; "
                             "get_property [get_clocks clk_bus2] period",
              "wdata": "required -through [get_pins u_blk/wdata]",
              "dbg_en": "required -through [get_pins u_blk/dbg_en]"}
    sessions = [(mode, [CASE / name for name in files], probes)
                for mode, files in PARENT_SDC.items()]
    answers, _ = sta_sessions(liberty, [CASE / "block.v", CASE / "parent.v"], "loc_top",
                              sessions)
    return answers


# Case values

def test_sta_stale_pattern_holds_nothing(parent_sta):
    assert parent_sta["clean"]["lp_mode"] == "0"
    assert parent_sta["stale_case"]["lp_mode"] == "X", \
        "the parent's case value under the old instance path still holds the block pin"
    assert parent_sta["other_case"]["lp_mode"] == "1"


def test_stale_case_points_at_parent_line(boundary):
    name = CASE / "parent_stale_case.sdc"
    line = line_of(name, "set_case_analysis")
    found = [f for f in findings_of(boundary, "BND-CASE", "stale_case") if on_port(f, "lp_mode")]
    print_findings(found)
    assert found, "no BND-CASE where the parent's case value names nothing"
    assert all(f["severity"] == "error" for f in found)
    assert all(at_line(f, name, line) for f in found), \
        "BND-CASE does not point at the parent's stale case value"


def test_other_value_points_at_block_line(boundary):
    # The parent holds another value, so the finding stays at the block and names the parent
    block_line = line_of(CASE / "block_func.sdc", "set_case_analysis")
    parent_line = line_of(CASE / "parent_lowpower.sdc", "set_case_analysis")
    found = [f for f in findings_of(boundary, "BND-CASE", "other_case") if on_port(f, "lp_mode")]
    print_findings(found)
    assert found, "no BND-CASE where the parent holds lp_mode at 1"
    assert all(f["severity"] == "error" for f in found)
    assert all(at_line(f, CASE / "block_func.sdc", block_line) for f in found)
    named = re.compile(rf"parent_lowpower\.sdc(:| line |, line ){parent_line}\b")
    assert all(named.search(f["reason"]) for f in found), "the reason does not name the parent"


# Generated clock derivation

def test_sta_parent_derives_clk_bus2_from_its_own_clock(parent_sta):
    assert float(parent_sta["clean"]["bus2_period"]) == pytest.approx(8000, rel=1e-3)
    assert float(parent_sta["derivation"]["bus2_period"]) == pytest.approx(4000, rel=1e-3)


def test_unproven_parent_derivation_points_at_parent_line(boundary):
    name = CASE / "parent_div_source.sdc"
    line = line_of(name, "-name clk_bus2")
    found = findings_of(boundary, "BND-DERIVATION", "derivation")
    print_findings(found)
    assert any("clock:clk_bus2" in f["objects"] for f in found), "no BND-DERIVATION on clk_bus2"
    assert all(f["severity"] == "error" for f in found)
    assert all(at_line(f, name, line) for f in found), \
        "BND-DERIVATION does not point at the parent's definition"

    # The block's own derivation is proven
    block = [f for f in findings_of(boundary, mode="derivation")
             if f["rule"].startswith("CLK-DERIVATION")]
    assert not block, block


@pytest.mark.parametrize("rule", ["BND-CASE", "BND-DERIVATION", "BND-CLOCK"])
def test_clean_mode_silent(boundary, rule):
    found = findings_of(boundary, rule, "clean")
    print_findings(found)
    assert not found


# Block I/O delays on ports that the parent does not time

def test_sta_times_no_path_through_debug_enable(parent_sta):
    for mode in PARENT_SDC:
        assert required_time(parent_sta[mode]["dbg_en"]) is None, mode
        assert required_time(parent_sta[mode]["wdata"]) is not None, mode


@pytest.mark.parametrize("mode", MODES)
def test_untimed_port_is_information(boundary, mode):
    found = [f for f in findings_of(boundary, mode=mode)
             if f["rule"].startswith("BND-IO") and on_port(f, "dbg_en")]
    print_findings(found)
    assert found, f"no finding on dbg_en in {mode}"
    assert all(f["rule"] == "BND-IO-UNTIMED" and f["severity"] == "info" for f in found)


@pytest.mark.parametrize("mode, rule, severity, name, text", [
    ("io_pessimistic", "BND-IO-PESSIMISTIC", "warning", "block_io_800.sdc", "-max 800"),
    ("io_optimistic", "BND-IO-OPTIMISTIC", "error", "block_io_20.sdc", "-max 20"),
])
def test_timed_port_keeps_its_class(boundary, mode, rule, severity, name, text):
    line = line_of(CASE / name, text)
    found = [f for f in findings_of(boundary, mode=mode)
             if f["rule"].startswith("BND-IO") and on_port(f, "wdata")]
    print_findings(found)
    assert found and all(f["rule"] == rule and f["severity"] == severity for f in found)
    assert all(at_line(f, CASE / name, line) for f in found)


@pytest.fixture(scope="module")
def confirmation():
    workdir = fresh_dir("test_boundary_locations", "confirm")
    modes = ["io_pessimistic", "io_optimistic"]
    result = run_maypole("check", CONFIG, *[item for mode in modes for item in ("--mode", mode)],
                         cwd=workdir)
    assert result.returncode == 1, result.stderr
    report = read_findings(workdir / "maypole_out")
    confirmed = run_maypole("confirm", CONFIG, cwd=workdir)
    path = workdir / "maypole_out" / "confirm.json"
    assert path.is_file(), "confirm wrote no confirm.json"
    return report, confirmed, json.loads(path.read_text())


def test_confirm_leaves_untimed_ports_alone(confirmation):
    report, result, document = confirmation
    untimed = findings_of(report, "BND-IO-UNTIMED")
    others = [f for f in report["findings"]
              if f["rule"].startswith("BND-") and f["severity"] != "info"]
    assert untimed and len(others) == 2, others
    print(json.dumps(document["summary"]))
    assert document["summary"]["findings"] == len(others)
    assert not [item for item in document["results"] if item["rule"] == "BND-IO-UNTIMED"]
    assert not document["findings"], "confirm reported a check it could not run"


def test_confirm_confirms_the_timed_ports(confirmation):
    report, result, document = confirmation
    for item in document["results"]:
        print(item["rule"], item["mode"], item["confirmed"], item["problem"], item["changes"])
    assert all(item["confirmed"] for item in document["results"])
    assert result.returncode == 0


# Unused waivers, mode by mode

@pytest.fixture(scope="module")
def waiver_runs():
    runs = {}
    for name, args in (("all", []), ("two", ["--mode", "scan", "--mode", "func"])):
        result, output = shared_run(f"waiver_modes_ihp_{name}", "check", WAIVER_CONFIG, *args)
        assert result.returncode in (0, 1), result.stderr
        runs[name] = (result, read_findings(output))
    return runs


def unused(report, pattern):
    found = [f for f in findings_of(report, "WAIVER-UNUSED") if f["objects"] == [pattern]]
    print_findings(found)
    return found


def waiver_line(pattern):
    """Line of the [[waiver]] table whose pattern this is."""
    lines = WAIVER_CONFIG.read_text().splitlines()
    objects = line_of(WAIVER_CONFIG, f'objects = "{pattern}"')
    return max(number for number, text in enumerate(lines[:objects], start=1)
               if text.strip() == "[[waiver]]")


def test_waiver_covering_nothing_warned_in_each_mode(waiver_runs):
    result, report = waiver_runs["all"]
    found = unused(report, "u_mux/*")
    assert sorted(f["mode"] for f in found) == ["func", "scan", "test"]
    assert all(f["severity"] == "warning" for f in found)

    # The finding points at the waiver's own table
    line = waiver_line("u_mux/*")
    assert all(f["line"] == line and f["file"].endswith("config.toml") for f in found)
    assert result.returncode == 0


def test_waiver_with_modes_covering_nothing_warned_in_its_modes(waiver_runs):
    result, report = waiver_runs["all"]
    found = unused(report, "r_q/*")
    assert sorted(f["mode"] for f in found) == ["func", "test"]


def test_waiver_used_in_one_named_mode_warned_in_the_other(waiver_runs):
    result, report = waiver_runs["all"]
    assert all(f["waiver"] for f in findings_of(report, "CLK-MIXED"))
    found = unused(report, "u_mux/A0")
    assert [f["mode"] for f in found] == ["func"]
    assert "scan" in found[0]["reason"], "the reason does not name the mode where it is used"


@pytest.mark.parametrize("pattern", ["*", "u_mux/A*"])
def test_waiver_used_where_it_applies_gives_none(waiver_runs, pattern):
    result, report = waiver_runs["all"]
    assert not unused(report, pattern)


def test_unused_waivers_judged_in_checked_modes_only(waiver_runs):
    result, report = waiver_runs["two"]
    assert sorted(f["mode"] for f in unused(report, "u_mux/*")) == ["func", "scan"]
    assert [f["mode"] for f in unused(report, "r_q/*")] == ["func"]
    assert [f["mode"] for f in unused(report, "u_mux/A0")] == ["func"]
    assert not unused(report, "u_mux/A*")
