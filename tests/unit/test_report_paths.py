# File names in reports, relative to the working folder and through links

import json
import os
import shutil
import subprocess
import sys

import pytest

from conftest import (CASES, ENTRY_POINT, TOOL_TIMEOUT, fresh_dir, read_findings, run_maypole,
                      tool_env)

CASE = CASES / "boundary_locations_asap7"
MODES = ["stale_case", "io_pessimistic"]

# SDC files that the findings of those modes must name
NAMED = {"parent_stale_case.sdc", "block_io_800.sdc"}


def layout(name):
    """A working folder holding a link to a copy of the case kept outside it, as build/ is."""
    root = fresh_dir("test_report_paths", name)
    store = root / "store"
    shutil.copytree(CASE, store)
    work = root / "work"
    work.mkdir()
    (work / "inputs").symlink_to(store, target_is_directory=True)
    return root, store, work


def mode_args():
    return [item for mode in MODES for item in ("--mode", mode)]


def run_in_shell_folder(folder, *args):
    """Run maypole from a folder the way a shell does, with PWD naming it through its link."""
    env = tool_env()
    env["PWD"] = str(folder)
    command = [sys.executable, "-c", ENTRY_POINT, *map(str, args)]
    print("run:", " ".join(command), "in", folder)
    result = subprocess.run(command, cwd=folder, env=env, capture_output=True, text=True,
                            timeout=TOOL_TIMEOUT)
    print(f"exit {result.returncode}\n--- stdout\n{result.stdout}\n--- stderr\n{result.stderr}")
    return result


def located(report):
    found = [f for f in report["findings"] if f["file"] is not None]
    for finding in found:
        print(f"  {finding['rule']} {finding['mode']} {finding['file']}:{finding['line']}")
    assert {os.path.basename(f["file"]) for f in found} >= NAMED, "a finding lost its file"
    return found


def record_key(item):
    return (item["rule"], item["mode"], item["line"], tuple(item["objects"]))


@pytest.fixture(scope="module")
def through_link():
    root, store, work = layout("through_link")
    result = run_maypole("check", "inputs/config.toml", *mode_args(), cwd=work)
    assert result.returncode == 1, result.stderr
    output = work / "maypole_out"
    return {"root": root, "store": store, "work": work, "output": output,
            "report": read_findings(output)}


# Files under the working folder, reached through a link

def test_findings_name_files_through_the_link(through_link):
    for finding in located(through_link["report"]):
        name = finding["file"]
        assert not os.path.isabs(name), f"{name} is not relative to the working folder"
        assert name.startswith("inputs" + os.sep), f"{name} is not named through the link"
        assert (through_link["work"] / name).is_file()


def test_report_text_agrees_with_findings(through_link):
    text = (through_link["output"] / "report.txt").read_text()
    for finding in located(through_link["report"]):
        assert f"{finding['file']}:{finding['line']}" in text, \
            f"report.txt does not name {finding['file']}:{finding['line']}"
    assert str(through_link["store"]) not in text, "report.txt names the link's target"


def test_boundary_records_name_files_as_findings_do(through_link):
    records = json.loads((through_link["output"] / "boundary.json").read_text())["records"]
    by_key = {record_key(record): record for record in records}
    boundary = [f for f in through_link["report"]["findings"] if f["rule"].startswith("BND-")]
    assert boundary
    for finding in boundary:
        record = by_key.get(record_key(finding))
        assert record is not None, f"no boundary record for {record_key(finding)}"
        assert record["file"] == finding["file"], (record["file"], finding["file"])


def test_confirm_matches_findings_to_records(through_link):
    work = through_link["work"]
    result = run_maypole("confirm", "inputs/config.toml", cwd=work)
    document = json.loads((work / "maypole_out" / "confirm.json").read_text())
    for item in document["results"]:
        print(item["rule"], item["mode"], item["file"], item["confirmed"], item["problem"])
    assert document["results"], "confirm found no boundary finding to re-time"
    assert not [item for item in document["results"] if item["problem"]]
    assert all(item["confirmed"] for item in document["results"])
    assert result.returncode == 0


# Files outside the working folder

def test_files_outside_the_working_folder_are_absolute():
    root, store, work = layout("outside")
    elsewhere = root / "elsewhere"
    elsewhere.mkdir()
    config = work / "inputs" / "config.toml"
    result = run_maypole("check", config, *mode_args(), "--out", elsewhere / "out", cwd=elsewhere)
    assert result.returncode == 1, result.stderr
    for finding in located(read_findings(elsewhere / "out")):
        name = finding["file"]
        assert os.path.isabs(name), f"{name} lies outside the working folder but is relative"
        assert name == str(work / "inputs" / os.path.basename(name)), \
            f"{name} is not named as the configuration names it"


# A working folder that the shell names through a link

def test_working_folder_named_through_a_link():
    root, store, work = layout("shell_folder")
    folder = work / "inputs"
    result = run_in_shell_folder(folder, "check", "config.toml", *mode_args(),
                                 "--out", root / "out")
    assert result.returncode == 1, result.stderr
    for finding in located(read_findings(root / "out")):
        assert finding["file"] == os.path.basename(finding["file"]), \
            f"{finding['file']} is not named relative to the working folder"
