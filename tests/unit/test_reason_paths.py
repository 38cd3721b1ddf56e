# File names inside reasons, boundary.json and the snapshot

import json
import os
import shutil
import subprocess
import sys

import pytest

from conftest import (CASES, ENTRY_POINT, TOOL_TIMEOUT, findings_of, fresh_dir, line_of,
                      read_findings, run_maypole, tool_env)

CASE = CASES / "reason_paths_asap7"
BOUNDARY_CASE = CASES / "boundary_locations_asap7"
BOUNDARY_MODES = ["--mode", "stale_case", "--mode", "io_pessimistic"]

CASE_LINE = line_of(CASE / "parked.sdc", "set_case_analysis")
GROUP_LINE = line_of(CASE / "group.sdc", "set_clock_groups")
RBUS_DELAY_LINE = line_of(CASE / "io.sdc", "-clock clk_rbus -max 900 [get_ports rbus_req]")


def layout(name, case):
    """A working folder holding a link to a copy of the case kept outside it, as build/ is."""
    root = fresh_dir("test_reason_paths", name)
    store = root / "store"
    shutil.copytree(case, store)
    work = root / "work"
    work.mkdir()
    (work / "inputs").symlink_to(store, target_is_directory=True)
    return root, store, work


def link_targets(store):
    return {str(store), os.path.realpath(store)}


def linked(name):
    return os.path.join("inputs", name)


def print_findings(found):
    for finding in found:
        print(f"  {finding['severity']} {finding['rule']} {finding['mode']} "
              f"{finding['file']}:{finding['line']} {finding['objects']}\n"
              f"      {finding['reason']}")


def untimed_lane(report):
    found = [f for f in findings_of(report, "MODE-UNTIMED", "parked")
             if "r_lane0/CLK" in f["objects"]]
    print_findings(found)
    assert len(found) == 1, "no single MODE-UNTIMED for r_lane0/CLK in parked"
    return found[0]


def unsynchronized_request(report, mode):
    found = [f for f in findings_of(report, "XING-NO-SYNC", mode) if "rbus_req" in f["objects"]]
    print_findings(found)
    assert len(found) == 1, f"no single XING-NO-SYNC for rbus_req in {mode}"
    return found[0]


def assert_in_report(output, finding):
    lines = (output / "report.txt").read_text().splitlines()
    assert any(line.strip() == finding["reason"] for line in lines), \
        f"report.txt does not give the reason as findings.json does: {finding['reason']}"
    assert any(line.strip().startswith(f"[{finding['severity']}] "
                                       f"{finding['file']}:{finding['line']} ")
               for line in lines), f"report.txt does not locate {finding['rule']} alike"


def run_in_shell_folder(folder, *args):
    """Run maypole from a folder the way a shell does, with PWD naming it through its links."""
    env = tool_env()
    env["PWD"] = str(folder)
    command = [sys.executable, "-c", ENTRY_POINT, *map(str, args)]
    print("run:", " ".join(command), "in", folder)
    result = subprocess.run(command, cwd=folder, env=env, capture_output=True, text=True,
                            timeout=TOOL_TIMEOUT)
    print(f"exit {result.returncode}\n--- stdout\n{result.stdout}\n--- stderr\n{result.stderr}")
    return result


@pytest.fixture(scope="module")
def drops():
    root, store, work = layout("drops", CASE)

    # Check the previous drop and this one from the working folder, through the link
    print("previous drop from", work)
    result = run_maypole("check", "inputs/previous.toml", "--out", "previous_out", cwd=work)
    assert result.returncode == 1, result.stderr
    print("this drop from", work)
    result = run_maypole("check", "inputs/config.toml", "--out", "out", cwd=work)
    assert result.returncode == 1, result.stderr

    # Check this drop again from another folder, against the previous snapshot
    elsewhere = root / "elsewhere"
    elsewhere.mkdir()
    print("this drop from", elsewhere, "with --previous")
    result = run_maypole("check", work / "inputs" / "config.toml", "--previous",
                         work / "previous_out", "--out", "out", cwd=elsewhere)
    assert result.returncode == 1, result.stderr
    return {"store": store, "work": work, "output": work / "out",
            "report": read_findings(work / "out"), "elsewhere": elsewhere / "out",
            "elsewhere_report": read_findings(elsewhere / "out")}


# Reasons through the link

def test_untimed_reason_names_the_case_value_through_the_link(drops):
    finding = untimed_lane(drops["report"])
    expected = f"{linked('parked.sdc')}:{CASE_LINE}"
    assert f"{finding['file']}:{finding['line']}" == expected
    assert f"because of the set_case_analysis at {expected}" in finding["reason"], \
        "the reason does not name the case value as the finding's location does"
    assert_in_report(drops["output"], finding)


@pytest.mark.parametrize("mode", ["func", "parked"])
def test_crossing_reason_names_the_waiver_through_the_link(drops, mode):
    finding = unsynchronized_request(drops["report"], mode)
    assert f"{finding['file']}:{finding['line']}" == f"{linked('io.sdc')}:{RBUS_DELAY_LINE}"
    assert f"the waiver at {linked('group.sdc')}:{GROUP_LINE} " in finding["reason"], \
        "the reason does not name the clock group through the link"
    assert_in_report(drops["output"], finding)


def test_no_reason_names_the_link_target(drops):
    text = (drops["output"] / "report.txt").read_text()
    for target in link_targets(drops["store"]):
        named = [f for f in drops["report"]["findings"] if target in f["reason"]]
        print_findings(named)
        assert not named, f"reasons name {target}"
        assert target not in text, f"report.txt names {target}"


# Reasons outside the working folder

def test_reasons_outside_the_working_folder_name_files_as_configured(drops):
    report = drops["elsewhere_report"]
    inputs = drops["work"] / "inputs"
    finding = untimed_lane(report)
    assert f"the set_case_analysis at {inputs / 'parked.sdc'}:{CASE_LINE}" in finding["reason"]
    finding = unsynchronized_request(report, "parked")
    assert f"the waiver at {inputs / 'group.sdc'}:{GROUP_LINE} " in finding["reason"]
    assert_in_report(drops["elsewhere"], finding)


# Snapshot rows

def snapshot_rows(output):
    snapshot = json.loads((output / "snapshot.json").read_text())
    rows = []
    for mode, entry in snapshot["modes"].items():
        rows += [(mode, "pattern", row[0], row[1]) for row in entry["patterns"]]
        rows += [(mode, "coverage", row["file"], row["line"]) for row in entry["coverage"] or []]
    assert any(kind == "coverage" for _, kind, _, _ in rows), "the snapshot traced no coverage"
    return snapshot, rows


def test_snapshot_rows_name_files_as_findings_do(drops):
    snapshot, rows = snapshot_rows(drops["output"])
    print(f"{len(rows)} snapshot rows, cwd {snapshot.get('cwd')}")
    for mode, kind, name, line in rows:
        assert name.startswith("inputs" + os.sep), f"{mode} {kind} row names {name}:{line}"
        assert (drops["work"] / name).is_file()
    finding = untimed_lane(drops["report"])
    assert ("parked", "pattern", finding["file"], finding["line"]) in rows, \
        "no pattern row names the case value as MODE-UNTIMED does"
    text = (drops["output"] / "snapshot.json").read_text()
    for target in link_targets(drops["store"]):
        assert target not in text, f"snapshot.json names {target}"


def test_snapshot_rows_outside_the_working_folder_are_absolute(drops):
    snapshot, rows = snapshot_rows(drops["elsewhere"])
    inputs = drops["work"] / "inputs"
    for mode, kind, name, line in rows:
        assert name == str(inputs / os.path.basename(name)), \
            f"{mode} {kind} row names {name}, not as the configuration does"


# A previous snapshot written from another working folder

def test_previous_snapshot_from_another_folder_maps(drops):
    report = drops["elsewhere_report"]
    checks = findings_of(report, "TOOL-CHECK")
    print_findings(checks)
    assert not checks, "a check could not run against the previous snapshot"

    # Every key point of this drop maps by name, and only r_lane1 is gone
    figures = json.loads((drops["elsewhere"] / "map.json").read_text())
    print("map:", figures["previous"], "->", figures["this"], figures["summary"])
    summary = figures["summary"]
    assert figures["previous"] == linked("reason_paths_prev.v")
    assert summary["by_name"] == summary["new"] == 12
    assert summary["removed"] == 1 and summary["added"] == 0
    assert summary["ambiguous_old"] == summary["ambiguous_new"] == 0
    assert [item["name"] for item in figures["unmapped"]] == ["r_lane1"]
    assert findings_of(report, "MAP-SUMMARY")


def test_previous_snapshot_from_another_folder_pairs_patterns(drops):
    report = drops["elsewhere_report"]
    lanes = drops["work"] / "inputs" / "lanes.sdc"
    found = findings_of(report, "SDC-SHRUNK", "func")
    print_findings(found)
    lines = [line_of(CASE / "lanes.sdc", "-setup"), line_of(CASE / "lanes.sdc", "-hold")]
    assert sorted((f["file"], f["line"]) for f in found) == [(str(lanes), line) for line in lines]
    assert all(f["objects"] == ["r_lane1"] for f in found)
    for rule in ("EXC-COVERAGE-CHANGED", "CLK-CHANGED", "MAP-ROLE"):
        assert not findings_of(report, rule), f"{rule} against an unchanged drop"


# boundary.json

@pytest.fixture(scope="module")
def boundary():
    root, store, work = layout("boundary", BOUNDARY_CASE)
    print("boundary case from", work)
    result = run_maypole("check", "inputs/config.toml", *BOUNDARY_MODES, cwd=work)
    assert result.returncode == 1, result.stderr
    output = work / "maypole_out"
    document = json.loads((output / "boundary.json").read_text())
    return {"store": store, "work": work, "output": output, "document": document}


def test_boundary_file_path_avoids_the_link_target(boundary):
    records = [record for record in boundary["document"]["records"] if record.get("file")]
    assert records, "boundary.json holds no record with a file"
    for record in records:
        path = record["file_path"]
        print(f"  {record['rule']} {record['mode']} {record['file']} {path}")
        for target in link_targets(boundary["store"]):
            assert target not in path, f"{path} is named through the link's target"
        assert path.endswith(os.sep + record["file"]), f"{path} does not end as {record['file']}"
        assert os.path.samefile(path, boundary["store"] / os.path.basename(record["file"]))


def test_boundary_reasons_avoid_the_link_target(boundary):
    text = (boundary["output"] / "boundary.json").read_text()
    for target in link_targets(boundary["store"]):
        assert target not in text, f"boundary.json names {target}"


# A working folder named through a link, with a link inside it

@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="where the shell names the working folder through a link (build/), "
                          "the configuration's folders are made absolute through the real "
                          "working folder, so a file under a link inside it is named by an "
                          "absolute path through the outer link's target")
def test_working_folder_through_the_build_link():
    root, store, work = layout("shell_folder", CASE)

    # Name the working folder through an outer link of its own, as build/ is in a checkout,
    # so that the case does not depend on whether the test folder itself lies behind one
    outer = root / "outer"
    outer.symlink_to(root, target_is_directory=True)
    work = outer / "work"
    result = run_in_shell_folder(work, "check", "inputs/config.toml", "--mode", "func",
                                 "--mode", "parked", "--out", "out")
    assert result.returncode == 1, result.stderr
    finding = untimed_lane(read_findings(work / "out"))
    expected = f"{linked('parked.sdc')}:{CASE_LINE}"
    assert f"{finding['file']}:{finding['line']}" == expected
    assert f"because of the set_case_analysis at {expected}" in finding["reason"]
