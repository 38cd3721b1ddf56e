# Drop comparison, renaming map and waiver rules

import re
import time

import pytest

from conftest import (CASES, at_line, findings_of, fresh_dir, line_of, mentions, names_exactly,
                      read_findings, run_maypole)

SYNC = CASES / "drop_sync_asap7"
EDITS = CASES / "drop_edits_asap7"
DEBUG = CASES / "drop_debug_asap7"

DROP_RULES = ["SDC-SHRUNK", "EXC-COVERAGE-CHANGED", "CLK-CHANGED", "MAP-ROLE", "MAP-UNMAPPED",
              "WAIVER-UNUSED", "TOOL-CHECK"]

# Registers of the debug case that revision B leaves as they were
UNCHANGED = ["r0", "r1", "r2", "r3", "r4", "r5", "r_side", "r_test"]


def print_findings(found):
    for finding in found:
        print(f"  {finding['severity']} {finding['rule']} {finding['mode']} "
              f"{finding['file']}:{finding['line']} {finding['objects']} {finding['reason']}")


def check(name, config, previous=None):
    output = fresh_dir("test_drop_rules", name) / "out"
    args = ["check", config, "--out", output]
    if previous is not None:
        args += ["--previous", previous]
    result = run_maypole(*args)
    assert result.returncode in (0, 1), result.stderr
    report = read_findings(output)
    print_findings(report["findings"])
    return result, report, output


def drops(case, name):
    """Revision A alone, A against itself, and B against A."""
    _, first, first_out = check(f"{name}_a", case / "rev_a.toml")
    again = check(f"{name}_a_again", case / "rev_a.toml", previous=first_out)
    second = check(f"{name}_b", case / "rev_b.toml", previous=first_out)
    return {"a": first, "a_out": first_out, "a_again": again[1], "a_again_result": again[0],
            "b": second[1], "b_out": second[2]}


def drop_findings(report):
    return [f for f in report["findings"] if f["rule"] in DROP_RULES]


# Renamed synchronizer stages

@pytest.fixture(scope="module")
def sync_drops():
    return drops(SYNC, "sync")


def test_review_L2_renamed_stage_keeps_false_path(sync_drops):
    line = line_of(SYNC / "false_path.sdc", "set_false_path")
    found = (findings_of(sync_drops["b"], "EXC-COVERAGE-CHANGED") +
             findings_of(sync_drops["b"], "XING-SYNC-HOP"))
    print_findings(found)
    assert found, "the false path onto the second stage passed"
    assert all(f["severity"] == "error" for f in found)
    assert all(at_line(f, SYNC / "false_path.sdc", line) for f in found)
    assert any(mentions(f, "sync_q") for f in found)


def test_renamed_stage_is_map_role(sync_drops):
    found = findings_of(sync_drops["b"], "MAP-ROLE")
    print_findings(found)
    assert found, "sync_q moved from the first to the second stage unreported"
    assert all(f["severity"] == "warning" for f in found)
    assert any(names_exactly(f, "sync_q") or mentions(f, "sync_q") for f in found)


def test_revision_a_is_clean(sync_drops):
    assert not [f for f in sync_drops["a"]["findings"] if f["severity"] == "error"]


def test_same_drop_is_silent(sync_drops):
    found = drop_findings(sync_drops["a_again"])
    print_findings(found)
    assert not found
    assert sync_drops["a_again_result"].returncode == 0


# Shrunk patterns, changed clocks and ambiguous points

@pytest.fixture(scope="module")
def edit_drops():
    return drops(EDITS, "edits")


def test_sdc_shrunk_says_what_lost_objects_became(edit_drops):
    line = line_of(EDITS / "config_regs.sdc", "set_false_path")
    found = findings_of(edit_drops["b"], "SDC-SHRUNK")
    print_findings(found)
    assert found, "cfg_q_* lost two of four registers unreported"
    assert all(f["severity"] == "warning" for f in found)
    assert all(at_line(f, EDITS / "config_regs.sdc", line) for f in found)
    assert any(mentions(f, "mode_q_0") and mentions(f, "mode_q_1") for f in found), \
        "the finding does not say what cfg_q_2 and cfg_q_3 became"


def test_exception_coverage_changed_by_swapped_names(edit_drops):
    line = line_of(EDITS / "status.sdc", "set_false_path")
    found = findings_of(edit_drops["b"], "EXC-COVERAGE-CHANGED")
    print_findings(found)
    assert found, "the false path to stat_q/D now covers the control input unreported"
    assert all(f["severity"] == "error" for f in found)
    assert all(at_line(f, EDITS / "status.sdc", line) for f in found)
    assert any(mentions(f, "stat_q") for f in found)


def test_swapped_names_are_map_role(edit_drops):
    found = findings_of(edit_drops["b"], "MAP-ROLE")
    print_findings(found)
    assert any(names_exactly(f, "stat_q") or names_exactly(f, "ctrl_q") for f in found)
    assert not any(mentions(f, "cfg_q_") or names_exactly(f, "r_x") for f in found)


def test_clock_change_on_mapped_register(edit_drops):
    found = findings_of(edit_drops["b"], "CLK-CHANGED")
    print_findings(found)
    assert any("r_x/CLK" in f["objects"] for f in found), "r_x moved to clk_div unreported"
    assert all(f["severity"] == "warning" for f in found)
    assert not any(names_exactly(f, "r_y") or names_exactly(f, "r_div") for f in found)


def test_ambiguous_pair_is_unmapped(edit_drops):
    found = findings_of(edit_drops["b"], "MAP-UNMAPPED")
    print_findings(found)
    assert found, "two renamed registers of identical structure were mapped anyway"
    assert all(f["severity"] == "info" for f in found)
    assert any(mentions(f, "pair_a") or mentions(f, "twin_0") for f in found)
    assert any(mentions(f, "pair_b") or mentions(f, "twin_1") for f in found)
    assert not any(mentions(f, "cfg_q_") or mentions(f, "r_x") for f in found)


def test_same_drop_with_edits_is_silent(edit_drops):
    found = drop_findings(edit_drops["a_again"])
    print_findings(found)
    assert not found


# Local additions

@pytest.fixture(scope="module")
def debug_drops():
    return drops(DEBUG, "debug")


def map_text(old, new):
    """Everything that maypole map printed or wrote for two output folders."""
    since = time.time() - 1
    result = run_maypole("map", old, new)
    assert result.returncode in (0, 1), result.stderr
    texts = [result.stdout]
    for folder in (old, new):
        texts += [path.read_text() for path in folder.rglob("*")
                  if path.is_file() and path.stat().st_mtime >= since and
                  path.suffix in (".json", ".txt", ".tsv")]
    return "\n".join(texts)


def map_pairs(text, known):
    """Pairs of known names that one line, record or entry of the map puts together."""
    pairs = set()
    for segment in re.split(r"[\n{}]", text):
        for part in [segment] + segment.split(","):
            tokens = [token.split("/")[0] for token in re.findall(r"[A-Za-z_][\w\[\]$./]*", part)]
            names = [token for token in tokens if token in known]
            if len(names) == 2:
                pairs.add(tuple(names))
    return pairs


def mapped_to(pairs, name):
    return {b for a, b in pairs if a == name} | {a for a, b in pairs if b == name}


def test_review_R6_unchanged_registers_map_by_name(debug_drops):
    text = map_text(debug_drops["a_out"], debug_drops["b_out"])
    print(text)
    pairs = map_pairs(text, set(UNCHANGED) | {"dbg_q"})
    for name in UNCHANGED:
        assert mapped_to(pairs, name) == {name}, f"{name} does not map to itself alone"
    assert not mapped_to(pairs, "dbg_q"), "the debug register took an old name"


def test_review_R6_far_register_keeps_its_waiver(debug_drops):
    report = debug_drops["b"]
    found = [f for f in findings_of(report, "CLK-UNCLOCKED", "func")
             if "r_test/CLK" in f["objects"]]
    print_findings(found)
    assert found and all(f["waiver"] for f in found), "r_test lost its waiver"
    waivers = [w for w in report["waivers"] if w["objects"] == "r_test/CLK"]
    assert waivers and any("r_test/CLK" in item for item in waivers[0]["covered"])
    assert not findings_of(report, "WAIVER-UNUSED")


def test_review_R6_debug_register_disturbs_no_mapping(debug_drops):
    found = [f for f in drop_findings(debug_drops["b"])
             if any(names_exactly(f, name) for name in UNCHANGED)]
    print_findings(found)
    assert not found
    assert not findings_of(debug_drops["b"], "CLK-CHANGED")


def test_waiver_unused_reported_for_stale_waiver(debug_drops):
    _, report, _ = check("debug_stale", DEBUG / "rev_b_stale.toml", previous=debug_drops["a_out"])
    found = findings_of(report, "WAIVER-UNUSED")
    assert found and all(f["severity"] == "warning" for f in found)
    assert any(mentions(f, "r_scan_old") for f in found)
    assert not any(mentions(f, "r_test") for f in found)


# The checker itself

def test_previous_without_snapshot_is_not_a_silent_pass():
    empty = fresh_dir("test_drop_rules", "empty_previous")
    output = empty.parent / "empty_previous_out"
    result = run_maypole("check", SYNC / "rev_a.toml", "--previous", empty, "--out", output)
    if result.returncode == 2:
        assert "snapshot" in result.stderr or str(empty) in result.stderr, result.stderr
        return
    assert result.returncode == 1, "a drop comparison without a snapshot passed"
    found = findings_of(read_findings(output), "TOOL-CHECK")
    print_findings(found)
    assert found and all(f["severity"] == "error" for f in found)


def test_tool_check_silent_on_ordinary_run(sync_drops):
    assert not findings_of(sync_drops["a"], "TOOL-CHECK")
