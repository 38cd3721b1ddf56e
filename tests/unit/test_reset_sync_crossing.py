# Crossings into asynchronous reset pins

import pytest

from conftest import (CASES, at_line, findings_of, line_of, names_exactly, read_findings,
                      shared_run)
from timer_probe import required_time, sta_mode_sessions

CASE = CASES / "reset_sync_ihp"
WAIVED = ["max_delay", "false_path"]
CROSSING_RULES = ["XING-TIMED", "XING-NO-SYNC", "XING-SYNC-HOP", "XING-GRAY", "XING-HELD-DATA"]

# Reset pins that rst_mem_n reaches, and reset pins timed only within clk_core
FOREIGN = {
    "two": ["rst_meta/RESET_B", "rst_out/RESET_B"],
    "one": ["rst_out/RESET_B"],
    "direct": ["rst_meta/RESET_B", "rst_out/RESET_B", "req_seen_q/RESET_B"],
    "last": ["rst_out/RESET_B"],
}
LOCAL = {
    "two": ["req_open_q/RESET_B"],
    "one": ["req_open_q/RESET_B"],
    "direct": ["req_open_q/RESET_B"],
    "last": ["rst_meta/RESET_B", "req_open_q/RESET_B"],
}
PORTS_SDC = {"direct": ["direct_ports.sdc"], "last": ["last_ports.sdc"]}


def print_findings(found):
    for finding in found:
        print(f"  {finding['severity']} {finding['rule']} {finding['mode']} "
              f"{finding['file']}:{finding['line']} {finding['objects']} {finding['reason']}")


def checked(variant):
    result, output = shared_run(f"reset_sync_ihp_{variant}", "check", CASE / f"{variant}.toml")
    assert result.returncode in (0, 1), result.stderr
    return result, read_findings(output)


def crossing_findings(report, mode):
    return [f for f in findings_of(report, mode=mode) if f["rule"] in CROSSING_RULES]


def exception_line(mode):
    text = "set_max_delay" if mode == "max_delay" else "set_false_path"
    return CASE / f"{mode}.sdc", line_of(CASE / f"{mode}.sdc", text)


def check_probe(delay, pin, start=""):
    """The check that sta reports at a pin, with the clock that launches the path."""
    return (f"sta::redirect_string_begin; "
            f"report_checks -path_delay {delay} {start} -to [get_pins {pin}]; "
            f"set text [sta::redirect_string_end]; "
            f"if {{[regexp {{clocked by (\\S+)\\).*library (\\S+) time}} $text -> launch kind]}} "
            f"{{list $kind $launch}} else {{list none}}")


FROM_RESET = "-from [get_ports rst_mem_n]"


def sta_checks(variant, sessions):
    """sta answers to the check probes of each (label, SDC files) session."""
    probes = {}
    for pin in FOREIGN[variant]:
        probes[f"max {pin}"] = check_probe("max", pin, FROM_RESET)
        probes[f"min {pin}"] = check_probe("min", pin, FROM_RESET)
    for pin in LOCAL[variant]:
        probes[f"max {pin} from reset"] = check_probe("max", pin, FROM_RESET)
        probes[f"max {pin}"] = check_probe("max", pin)
    # Every configuration has the max_delay mode, whose design the sessions share
    answers = sta_mode_sessions(CASE / f"{variant}.toml",
                                [("max_delay", [CASE / name for name in sdc], probes)
                                 for _, sdc in sessions])
    return dict(zip([label for label, _ in sessions], answers))


# Inputs are what they claim

@pytest.mark.parametrize("variant", sorted(FOREIGN))
def test_sta_times_recovery_from_the_memory_reset(variant):
    sdc = ["clocks.sdc"] + PORTS_SDC.get(variant, [])
    answers = sta_checks(variant, [("timed", sdc)])["timed"]
    for pin in FOREIGN[variant]:
        print(f"checking that sta times rst_mem_n into {pin}")
        assert answers[f"max {pin}"] == "recovery clk_mem", pin
        assert answers[f"min {pin}"] == "removal clk_mem", pin

    # Clear arcs are not timed through, so these pins see only core-launched paths
    for pin in LOCAL[variant]:
        print(f"checking that {pin} is timed within clk_core only")
        assert answers[f"max {pin} from reset"] == "none", pin
        assert answers[f"max {pin}"] == "recovery clk_core", pin


def test_sta_waivers_take_the_synchronizer_checks():
    answers = sta_checks("two", [("max_delay", ["clocks.sdc", "max_delay.sdc"]),
                                 ("false_path", ["clocks.sdc", "false_path.sdc"])])
    for pin in FOREIGN["two"]:
        print(f"checking the waivers of {pin}")
        assert answers["max_delay"][f"max {pin}"] == "recovery clk_mem", \
            f"the clock-level set_max_delay must keep the recovery check of {pin} bounded"
        assert answers["max_delay"][f"min {pin}"] == "none", \
            f"the hold false path must remove the removal check of {pin}"
        assert answers["false_path"][f"max {pin}"] == "none", pin
        assert answers["false_path"][f"min {pin}"] == "none", pin


# Two-stage reset synchronizer

@pytest.mark.parametrize("mode", WAIVED)
def test_waived_reset_synchronizer_is_clean(mode):
    result, report = checked("two")
    found = [f for f in findings_of(report, mode=mode)
             if f["rule"] in CROSSING_RULES or f["severity"] == "error"]
    print_findings(found)
    assert not found, f"the two-stage reset synchronizer gives findings in {mode}"


def test_timed_reset_crossing_is_reported():
    result, report = checked("two")
    found = findings_of(report, "XING-TIMED", "timed")
    print_findings(found)
    assert found, "no XING-TIMED for the recovery checks that sta times from clk_mem"
    assert all(f["severity"] == "error" for f in found)
    clock_lines = [line_of(CASE / "clocks.sdc", f"create_clock -name {clock}")
                   for clock in ("clk_core", "clk_mem")]
    assert all(any(at_line(f, CASE / "clocks.sdc", line) for line in clock_lines)
               for f in found), "XING-TIMED points at neither clock definition"
    assert any("clock:clk_mem" in f["objects"] and "clock:clk_core" in f["objects"]
               for f in found), "the clock pair is not named"
    named = {item for f in found for item in f["objects"]}
    for pin in FOREIGN["two"]:
        assert pin in named, f"XING-TIMED does not name {pin}"
    assert any("recovery" in f["reason"] and "removal" in f["reason"] for f in found), \
        "the reason does not give the recovery and removal checks left"
    assert not [f for f in crossing_findings(report, "timed") if f["rule"] != "XING-TIMED"]
    assert result.returncode == 1


@pytest.mark.xfail(strict=True, reason="the hops of a reset synchronizer are not judged, "
                   "because XING-SYNC-HOP looks only at data synchronizer chains")
def test_reset_synchronizer_hop_false_path_is_an_error():
    answers = sta_mode_sessions(CASE / "two.toml", [
        ("max_delay", None, {"hop": "required -from [get_pins rst_meta/CLK] "
                                    "-to [get_pins rst_out/D]"}),
        ("hop", None, {"hop": "required -from [get_pins rst_meta/CLK] "
                              "-to [get_pins rst_out/D]"})])
    assert required_time(answers[0]["hop"]) is not None, "sta does not time the hop"
    assert required_time(answers[1]["hop"]) is None, "the false path leaves the hop timed"

    result, report = checked("two")
    found = findings_of(report, "XING-SYNC-HOP", "hop")
    print_findings(found)
    assert found, "no XING-SYNC-HOP for the false path between the reset synchronizer stages"
    line = line_of(CASE / "hop.sdc", "set_false_path")
    assert all(f["severity"] == "error" and at_line(f, CASE / "hop.sdc", line) for f in found)
    assert any(names_exactly(f, "rst_out") for f in found)


# Reset crossings that land on no synchronizer

@pytest.mark.parametrize("mode", WAIVED)
def test_single_stage_reset_synchronizer_is_an_error(mode):
    result, report = checked("one")
    found = findings_of(report, "XING-NO-SYNC", mode)
    print_findings(crossing_findings(report, mode))
    assert found, f"no XING-NO-SYNC for the single-stage reset synchronizer in {mode}"
    assert all(f["severity"] == "error" for f in found)
    assert any("rst_out/RESET_B" in f["objects"] for f in found)
    assert result.returncode == 1


@pytest.mark.parametrize("mode", WAIVED)
def test_memory_reset_on_a_core_register_is_an_error(mode):
    result, report = checked("direct")
    found = findings_of(report, "XING-NO-SYNC", mode)
    print_findings(crossing_findings(report, mode))
    assert found, f"no XING-NO-SYNC for req_seen_q, which rst_mem_n clears directly, in {mode}"
    assert all(f["severity"] == "error" for f in found)
    assert any("req_seen_q/RESET_B" in f["objects"] for f in found)
    stages = [f for f in crossing_findings(report, mode)
              if any(names_exactly(f, stage) for stage in ("rst_meta", "rst_out"))]
    assert not stages, "the reset synchronizer beside req_seen_q is reported too"
    assert result.returncode == 1


@pytest.mark.xfail(strict=True, reason="a waived recovery crossing is accepted on any stage of "
                   "a reset synchronizer, even where the memory reset clears the last stage "
                   "alone and that stage releases with its input already high")
@pytest.mark.parametrize("mode", WAIVED)
def test_memory_reset_on_the_last_stage_alone_is_an_error(mode):
    result, report = checked("last")
    found = findings_of(report, "XING-NO-SYNC", mode)
    print_findings(crossing_findings(report, mode))
    assert found, f"no XING-NO-SYNC for rst_out, the only stage that rst_mem_n clears, in {mode}"
    assert all(f["severity"] == "error" for f in found)
    assert any("rst_out/RESET_B" in f["objects"] for f in found)


@pytest.mark.xfail(strict=True, reason="a crossing from an input port that lands on no "
                   "synchronizer is reported at the port's set_input_delay, not at the "
                   "exception that waives it")
@pytest.mark.parametrize("mode", WAIVED)
@pytest.mark.parametrize("variant, pin", [("one", "rst_out/RESET_B"),
                                          ("direct", "req_seen_q/RESET_B")])
def test_unsynchronized_reset_points_at_its_waiver(variant, pin, mode):
    result, report = checked(variant)
    found = [f for f in findings_of(report, "XING-NO-SYNC", mode) if pin in f["objects"]]
    print_findings(found)
    assert found, f"no XING-NO-SYNC naming {pin} in {mode}"
    path, line = exception_line(mode)
    assert all(at_line(f, path, line) for f in found), \
        f"XING-NO-SYNC on {pin} does not point at {path.name}:{line}"
