# Gray groups, synchronizer stages behind gates, and held-data enables

import pytest

from conftest import (CASES, at_line, findings_of, line_of, mentions, names_exactly,
                      read_findings, shared_run)
from timer_probe import required_time, sta_mode_sessions

CASE = CASES / "gray_groups_asap7"
GROUP_SDC = CASE / "group.sdc"
HOP_SDC = CASE / "hop.sdc"

CROSSING_RULES = ["XING-TIMED", "XING-NO-SYNC", "XING-SYNC-HOP", "XING-GRAY", "XING-HELD-DATA"]


def print_findings(found):
    for finding in found:
        print(f"  {finding['severity']} {finding['rule']} {finding['mode']} "
              f"{finding['file']}:{finding['line']} {finding['objects']} {finding['reason']} "
              f"waiver={finding['waiver']}")


def checked(name):
    result, output = shared_run(f"gray_groups_{name}", "check", CASE / f"{name}.toml")
    assert result.returncode in (0, 1), result.stderr
    report = read_findings(output)
    print_findings(report["findings"])
    return result, report


def about(finding, prefix):
    return (any(item.startswith(prefix) for item in finding["objects"])
            or prefix in finding["reason"])


def gray_on(report, sources):
    return [f for f in findings_of(report, "XING-GRAY", "group")
            if set(sources) <= set(f["objects"])]


# Which synchronized bits form a group

def test_gray_pointer_beside_a_flag_is_proven():
    result, report = checked("groups")
    found = [f for f in findings_of(report, "XING-GRAY") if about(f, "gp_")]
    assert not found, "the Gray pointer was grouped with the toggle flag it meets"


@pytest.mark.parametrize("flag", ["gp_flag", "bp_flag"])
def test_toggle_flag_is_a_single_bit_synchronizer(flag):
    result, report = checked("groups")
    found = [f for f in report["findings"] if f["rule"] in CROSSING_RULES and about(f, flag)]
    assert not found, f"{flag} reads only itself, yet a crossing rule names it"


def test_binary_pointer_caught_without_the_flag():
    result, report = checked("groups")
    line = line_of(GROUP_SDC, "set_clock_groups")
    found = gray_on(report, ["bp_b0", "bp_b1"])
    assert found, "the binary pointer passed the Gray proof"
    assert all(f["severity"] == "error" for f in found)
    assert all(at_line(f, GROUP_SDC, line) for f in found)
    assert not any(about(f, "bp_flag") for f in found), "the flag was put in the pointer's group"

    # The counterexample names both bits changing on one edge
    assert any("bp_b0" in f["reason"] and "bp_b1" in f["reason"] for f in found), \
        "no counterexample in the reason"
    assert result.returncode == 1


def test_bits_loaded_from_ports_stay_grouped():
    result, report = checked("groups")
    line = line_of(GROUP_SDC, "set_clock_groups")
    found = gray_on(report, ["ld_d0", "ld_d1"])
    assert found, "two bits loaded from ports that meet were not grouped"
    assert all(f["severity"] == "error" for f in found)
    assert all(at_line(f, GROUP_SDC, line) for f in found)
    assert any("ld_d0" in f["reason"] and "ld_d1" in f["reason"] for f in found)


def test_proof_past_its_bound_is_an_error():
    result, report = checked("bound")
    found = gray_on(report, ["gp_g0", "gp_g1"])
    assert found, "a Gray proof cut off by gray_max_transitions gave no finding"
    assert all(f["severity"] == "error" for f in found)
    assert any("gray_max_transitions" in f["reason"] for f in found)
    assert result.returncode == 1


# Registers behind the gates of one hop

@pytest.fixture(scope="module")
def sta_hops():
    probes = {"flag": "required -from [get_pins hf_s2/CLK] -to [get_pins hf_up/D]",
              "third": "required -from [get_pins rs_s2/CLK] -to [get_pins rs_s3/D]"}
    return sta_mode_sessions(CASE / "flag.toml", [("hop", None, probes)])[0]


@pytest.mark.parametrize("hop", ["flag", "third"])
def test_sta_gives_both_hops_two_cycles(sta_hops, hop):
    required = required_time(sta_hops[hop])
    assert required is not None and 2900 < required < 3000, \
        f"sta requires {required} ps on the {hop} hop, not two 1500 ps cycles"


def test_set_and_hold_flag_is_no_stage():
    result, report = checked("flag")
    found = [f for f in findings_of(report, "XING-SYNC-HOP", "hop") if about(f, "hf_")]
    assert not found, "hf_up, behind gates that force both constants, was taken as a stage"
    assert not [f for f in findings_of(report, "XING-NO-SYNC") if about(f, "hf_")]


def test_reset_gate_keeps_the_third_stage():
    result, report = checked("flag")
    line = line_of(HOP_SDC, "-setup 2 -from [get_pins rs_s2/CLK]")
    found = [f for f in findings_of(report, "XING-SYNC-HOP", "hop") if about(f, "rs_s3")]
    assert found, "the multicycle on the hop to rs_s3 behind a reset gate was not reported"
    assert all(f["severity"] == "error" for f in found)
    assert all(at_line(f, HOP_SDC, line) for f in found)


# Held data under a handshake

def test_held_word_credited_to_its_request():
    result, report = checked("held")
    line = line_of(GROUP_SDC, "set_clock_groups")
    found = [f for f in findings_of(report, "XING-HELD-DATA", "group")
             if mentions(f, "hd_hold0/D") or mentions(f, "hd_hold1/D")]
    assert found, "no XING-HELD-DATA on the held word"
    assert all(f["severity"] == "warning" for f in found)
    assert all(at_line(f, GROUP_SDC, line) for f in found)
    assert all(names_exactly(f, "hd_req_s2") for f in found), \
        "the held word is not credited to the request synchronizer"
    assert not any(names_exactly(f, "hd_up_s2") or names_exactly(f, "hd_up_en") for f in found)
    assert not findings_of(report, "XING-NO-SYNC")

    # The request toggle and the up flag each hold their own state, so they are no group
    assert not findings_of(report, "XING-GRAY")


def test_waiver_on_the_request_synchronizer_covers_it():
    result, report = checked("held")
    found = findings_of(report, "XING-HELD-DATA", "group")
    assert found and all(f["waiver"] for f in found), "the request synchronizer's waiver missed"
    assert not findings_of(report, "WAIVER-UNUSED")
    assert result.returncode == 0
