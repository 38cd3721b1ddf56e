# Clock-domain crossing rules

import csv
import importlib.util
import re
import shutil

import pytest

from conftest import (CASES, at_line, case_inputs, findings_of, fresh_dir, line_of, mentions,
                      names_exactly, read_findings, run_maypole, run_sta, shared_run, tcl_list)

SYNC = CASES / "sync_asap7"
SYNC_IHP = CASES / "sync_ihp"
LANES = CASES / "lane_clocks_asap7"
FIFO = CASES / "gray_fifo_asap7"

ASAP7_LIBERTY = [
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
]

CROSSING_RULES = ["XING-TIMED", "XING-NO-SYNC", "XING-SYNC-HOP", "XING-GRAY", "XING-HELD-DATA"]

# The proof of one pointer pair must stay within a second
PROOF_SECONDS = 1.0


def print_findings(found):
    for finding in found:
        print(f"  {finding['severity']} {finding['rule']} {finding['mode']} "
              f"{finding['file']}:{finding['line']} {finding['objects']} {finding['reason']}")


def checked(name, config):
    result, output = shared_run(name, "check", config)
    assert result.returncode in (0, 1), result.stderr
    return result, read_findings(output)


def errors_in(report, mode):
    return [f for f in findings_of(report, mode=mode) if f["severity"] == "error"]


# Synchronizer recognition

def test_review_O2_asap7_synchronizer_recognized():
    result, report = checked("sync_asap7_good", SYNC / "good.toml")
    for mode in ("group", "false_path"):
        found = findings_of(report, "XING-NO-SYNC", mode)
        print_findings(found)
        assert not found, f"the QN and inverter synchronizer was not recognized in mode {mode}"
        assert not errors_in(report, mode)


def test_review_O2_ihp_synchronizer_recognized():
    result, report = checked("sync_ihp_func", SYNC_IHP / "config.toml")
    print_findings(report["findings"])
    assert not findings_of(report, "XING-NO-SYNC")
    assert not errors_in(report, "func")
    assert result.returncode == 0


@pytest.mark.parametrize("rule", CROSSING_RULES)
def test_crossing_rules_silent_on_clean_synchronizers(rule):
    for name, config, mode in (("sync_asap7_good", SYNC / "good.toml", "group"),
                               ("sync_ihp_func", SYNC_IHP / "config.toml", "func")):
        result, report = checked(name, config)
        found = findings_of(report, rule, mode)
        print_findings(found)
        assert not found, f"{rule} on the clean synchronizer of {name}"


@pytest.mark.parametrize("kind", ["nand", "short"])
def test_review_O2_broken_synchronizer_is_an_error(kind):
    result, report = checked(f"sync_asap7_{kind}", SYNC / f"{kind}.toml")
    line = line_of(SYNC / "group.sdc", "set_clock_groups")
    found = findings_of(report, "XING-NO-SYNC", "group")
    print_findings(found)
    assert found, f"no XING-NO-SYNC for the {kind} synchronizer"
    assert all(f["severity"] == "error" for f in found)
    assert all(at_line(f, SYNC / "group.sdc", line) for f in found)
    assert any(mentions(f, "s1") or mentions(f, "r_src") for f in found)
    assert result.returncode == 1


def test_sync_hop_false_path_is_an_error():
    result, report = checked("sync_asap7_good", SYNC / "good.toml")
    line = line_of(SYNC / "hop.sdc", "set_false_path")
    found = findings_of(report, "XING-SYNC-HOP", "hop")
    print_findings(found)
    assert found, "no XING-SYNC-HOP for the false path between the stages"
    assert all(f["severity"] == "error" for f in found)
    assert all(at_line(f, SYNC / "hop.sdc", line) for f in found)
    assert any(mentions(f, "s2") for f in found)


@pytest.mark.parametrize("mode", ["group", "false_path"])
def test_sync_hop_silent_on_first_stage_waiver(mode):
    result, report = checked("sync_asap7_good", SYNC / "good.toml")
    found = findings_of(report, "XING-SYNC-HOP", mode)
    print_findings(found)
    assert not found


def test_held_data_names_its_synchronizer():
    result, report = checked("sync_asap7_held", SYNC / "held.toml")
    line = line_of(SYNC / "group.sdc", "set_clock_groups")
    found = [f for f in findings_of(report, "XING-HELD-DATA", "group")
             if names_exactly(f, "r_hold")]
    print_findings(findings_of(report, "XING-HELD-DATA"))
    assert found, "no XING-HELD-DATA on r_hold"
    assert all(f["severity"] == "warning" for f in found)
    assert all(at_line(f, SYNC / "group.sdc", line) for f in found)
    assert any(mentions(f, "s2") or mentions(f, "s1") for f in found), \
        "the finding does not name the synchronizer"


def test_held_data_without_synchronized_enable_is_an_error():
    result, report = checked("sync_asap7_held", SYNC / "held.toml")
    found = findings_of(report, "XING-NO-SYNC", "group")
    print_findings(found)
    assert any(names_exactly(f, "r_hold_bad") for f in found), "no XING-NO-SYNC on r_hold_bad"
    assert not any(names_exactly(f, "r_hold") for f in found), "r_hold is held data, not an error"
    assert not any(names_exactly(f, "r_hold_bad")
                   for f in findings_of(report, "XING-HELD-DATA", "group"))


# Crossings still timed

@pytest.fixture(scope="module")
def lanes():
    result, report = checked("lane_clocks_asap7", LANES / "config.toml")
    return report


def sta_clock_paths(mode, source, target, name):
    inputs = case_inputs(LANES / "config.toml", mode)
    result = run_sta(LANES / "clock_paths.tcl", {
        "MP_LIBS": tcl_list(inputs["liberty"]),
        "MP_NETLIST": tcl_list(inputs["netlist"]),
        "MP_TOP": inputs["top"],
        "MP_SDC": tcl_list(inputs["sdc"]),
        "MP_FROM": source,
        "MP_TO": target,
    })
    outdir = fresh_dir("test_crossing_rules", name)
    (outdir / "sta.log").write_text(result.stdout)
    paths = [line for line in result.stdout.splitlines()
             if line.startswith("clock_paths: ") and " -> " in line]
    print("\n".join(paths) or "sta: no paths")
    return paths


def test_review_L1_lane_clocks_left_out_of_group(lanes):
    line = line_of(LANES / "switch_missing.sdc", "set_clock_groups")
    found = findings_of(lanes, "XING-TIMED", "switch_missing")
    print_findings(found)
    assert found, "no XING-TIMED for clk_rbus to the lane clocks"
    assert all(f["severity"] == "error" for f in found)
    assert all(at_line(f, LANES / "switch_missing.sdc", line) for f in found)
    assert any("clock:clk_rbus" in f["objects"] and
               ("clock:lane_core" in f["objects"] or "clock:lane_div" in f["objects"])
               for f in found), "the uncovered clock pair is not named"

    # The timer must still time the crossing that the finding names
    paths = sta_clock_paths("switch_missing", "clk_rbus", "lane_core", "l1_timed")
    assert any("u_req_sync_s1/D" in path for path in paths)


@pytest.mark.parametrize("mode", ["lowpower", "switch"])
def test_review_L1_group_naming_lane_clocks_is_clean(lanes, mode):
    found = findings_of(lanes, "XING-TIMED", mode) + findings_of(lanes, "XING-NO-SYNC", mode)
    print_findings(found)
    assert not found


def test_review_L1_timer_agrees_group_covers_lane_clocks():
    assert not sta_clock_paths("switch", "clk_rbus", "lane_core", "l1_covered")


# Gray pointers

def fifo_module():
    spec = importlib.util.spec_from_file_location("gray_fifo", FIFO / "gray_fifo.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def write_config(outdir, top, netlist, outputs):
    liberty = ",\n           ".join(f'"{path}"' for path in ASAP7_LIBERTY)
    sdc = ", ".join(f'"{FIFO / name}"' for name in ("clocks.sdc", outputs))
    config = outdir / "config.toml"
    config.write_text(f'[design]\ntop = "{top}"\nnetlist = ["{netlist.name}"]\n'
                      f'liberty = [{liberty}]\n\n[[mode]]\nname = "func"\nsdc = [{sdc}]\n')
    return config


def check_fifo(name, depth, reset, code):
    outdir = fresh_dir("test_crossing_rules", name)
    netlist = outdir / "gray_fifo.v"
    fifo_module().write_fifo(netlist, depth, reset, code)
    config = write_config(outdir, "gray_fifo", netlist, "fifo_outputs.sdc")
    result = run_maypole("check", config, "--profile", "--out", outdir / "out")
    assert result.returncode in (0, 1), result.stderr
    return result, read_findings(outdir / "out"), outdir / "out"


def check_counter(name, code, reconverge):
    outdir = fresh_dir("test_crossing_rules", name)
    netlist = outdir / "bit_counter.v"
    fifo_module().write_bit_counter(netlist, "async", code, reconverge)
    config = write_config(outdir, "bit_counter", netlist, "counter_outputs.sdc")
    result = run_maypole("check", config, "--out", outdir / "out")
    assert result.returncode in (0, 1), result.stderr
    return result, read_findings(outdir / "out")


def crossing_seconds(output):
    """Time of the crossing stage from profile.txt."""
    path = output / "profile.txt"
    assert path.is_file(), "--profile wrote no profile.txt"
    with path.open() as handle:
        rows = [row for row in csv.reader(handle, delimiter="\t") if row]
    stages = [row for row in rows[1:] if "crossing" in row[0].lower()]
    assert stages, f"profile.txt has no crossing stage: {rows}"
    return float(stages[0][1])


def counterexample_shown(reason, width, prefix):
    """Two successive pointer values that differ in more than one bit, or the bits that do."""
    words = re.findall(rf"(?<![0-9A-Za-z_])[01]{{{width}}}(?![0-9A-Za-z_])", reason)
    pairs = [(int(a, 2), int(b, 2)) for a, b in zip(words, words[1:])]
    if not pairs:
        pairs = [(int(a), int(b)) for a, b in re.findall(r"\b(\d+)\s*(?:->|to)\s*(\d+)\b", reason)]
    bits = set(re.findall(rf"\b{prefix}\d+\b", reason))
    return any(bin(a ^ b).count("1") > 1 for a, b in pairs) or len(bits) > 1


@pytest.mark.parametrize("reset", ["async", "sync"])
@pytest.mark.parametrize("depth", [8, 16, 64])
def test_review_O5_gray_pointer_proven(depth, reset):
    result, report, output = check_fifo(f"gray_{depth}_{reset}", depth, reset, "gray")
    print_findings(report["findings"])
    assert not findings_of(report, "XING-GRAY"), f"{depth}-entry pointer not proven"
    assert not findings_of(report, "XING-NO-SYNC")
    assert result.returncode == 0

    seconds = crossing_seconds(output)
    print(f"crossing stage {seconds:.2f} s for {depth} entries, {reset} reset")
    assert seconds < PROOF_SECONDS


def test_review_O5_binary_pointer_caught():
    result, report, output = check_fifo("binary_16", 16, "async", "binary")
    line = line_of(FIFO / "clocks.sdc", "set_clock_groups")
    found = findings_of(report, "XING-GRAY", "func")
    print_findings(found)
    assert found, "binary write pointer passed the Gray proof"
    assert all(f["severity"] == "error" for f in found)
    assert all(at_line(f, FIFO / "clocks.sdc", line) for f in found)
    assert any(mentions(f, "wbin_") or mentions(f, "rq_wptr") for f in found)
    assert any(counterexample_shown(f["reason"], 5, "wbin_") for f in found), \
        "no counterexample of two bits changing on one write"


def test_review_R2_binary_bits_reconverge():
    result, report = check_counter("counter_binary", "binary", reconverge=True)
    found = findings_of(report, "XING-GRAY", "func")
    print_findings(report["findings"])
    assert found, "bit-by-bit synchronized binary counter passed"
    assert all(f["severity"] == "error" for f in found)
    assert any(mentions(f, "wbin_") or mentions(f, "rq_wptr") for f in found)
    assert any(counterexample_shown(f["reason"], 4, "wbin_") for f in found)
    assert not findings_of(report, "XING-NO-SYNC"), "each bit has a valid synchronizer"


def test_review_R2_bits_that_never_meet_are_not_grouped():
    result, report = check_counter("counter_independent", "binary", reconverge=False)
    print_findings(report["findings"])
    assert not findings_of(report, "XING-GRAY")
    assert not findings_of(report, "XING-NO-SYNC")


def test_gray_counter_bits_reconverge_proven():
    result, report = check_counter("counter_gray", "gray", reconverge=True)
    print_findings(report["findings"])
    assert not findings_of(report, "XING-GRAY")
    assert result.returncode == 0


# Gray proof per mode

POINTER_CASE = CASES / "pointer_modes_asap7"


def check_pointer_modes(order):
    workdir = fresh_dir("test_pointer_modes", "-".join(order))
    for name in ("pointer.v", "clocks.sdc", "gray.sdc", "binary.sdc"):
        shutil.copy(POINTER_CASE / name, workdir / name)
    text = (POINTER_CASE / "config.toml").read_text()
    head, *modes = text.split("[[mode]]")
    by_name = {block.split('"')[1]: block for block in modes}
    (workdir / "config.toml").write_text(head + "".join("[[mode]]" + by_name[name]
                                                        for name in order))
    result = run_maypole("check", workdir / "config.toml", "--out", workdir / "out", cwd=workdir)
    assert result.returncode in (0, 1), result.stderr
    return read_findings(workdir / "out")


# A proof made in one mode must not stand for another mode whose case value changes the cone
def test_binary_mode_fails_after_gray_mode_proved():
    report = check_pointer_modes(["gray", "binary"])
    assert not findings_of(report, "XING-GRAY", "gray")
    assert findings_of(report, "XING-GRAY", "binary")


def test_gray_mode_proves_after_binary_mode_failed():
    report = check_pointer_modes(["binary", "gray"])
    assert not findings_of(report, "XING-GRAY", "gray")
    assert findings_of(report, "XING-GRAY", "binary")


# Two clocks on one port that a group makes exclusive never exchange data

EXCLUSIVE_CASE = CASES / "exclusive_clocks_asap7"


def test_exclusive_clocks_on_one_port_are_no_crossing():
    workdir = fresh_dir("test_crossing_rules", "exclusive")
    for name in ("clk_a7.v", "base.sdc", "add_group.sdc", "config.toml"):
        shutil.copy(EXCLUSIVE_CASE / name, workdir / name)
    result = run_maypole("check", workdir / "config.toml", "--out", workdir / "out", cwd=workdir)
    assert result.returncode in (0, 1), result.stderr
    report = read_findings(workdir / "out")
    crossings = [finding for finding in report["findings"] if finding["rule"].startswith("XING")]
    assert not crossings, crossings
