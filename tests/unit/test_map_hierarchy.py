# Drop map across a renamed hierarchy

import json

import pytest

from conftest import CASES, findings_of, fresh_dir, read_findings, run_maypole

CASE = CASES / "map_hierarchy_asap7"

# Registers that revision C moves under an added wrapper or a renamed generate block
THROUGH_LEVELS = {
    "u_core_sync.meta_q$_DFF_P_": "u_cdc/u_core_sync/meta_q$_DFF_P_",
    "u_core_sync.sync_q$_DFF_P_": "u_cdc/u_core_sync/sync_q$_DFF_P_",
    "gen_lane[0].r$_DFF_P_": "u_lanes/g_lane[0].r$_DFF_P_",
    "gen_lane[0].acc_q$_DFF_P_": "u_lanes/g_lane[0].acc_q$_DFF_P_",
    "gen_lane[1].r$_DFF_P_": "u_lanes/g_lane[1].r$_DFF_P_",
    "gen_lane[1].acc_q$_DFF_P_": "u_lanes/g_lane[1].acc_q$_DFF_P_",
}

# Flag synchronizers whose names revision C swaps
TRADED = {
    "u_start_sync.meta_q$_DFF_P_": "u_cdc/u_stop_sync/meta_q$_DFF_P_",
    "u_start_sync.sync_q$_DFF_P_": "u_cdc/u_stop_sync/sync_q$_DFF_P_",
    "u_stop_sync.meta_q$_DFF_P_": "u_cdc/u_start_sync/meta_q$_DFF_P_",
    "u_stop_sync.sync_q$_DFF_P_": "u_cdc/u_start_sync/sync_q$_DFF_P_",
}
TRADED_LEVELS = {"u_cdc/u_start_sync", "u_cdc/u_stop_sync"}

UNCHANGED = ["r_req$_DFF_P_", "r_data$_DFF_P_", "r_start$_DFF_P_", "r_stop$_DFF_P_",
             "r_hold$_DFF_P_", "r_cfg$_DFF_P_", "r_run$_DFF_P_", "r_halt$_DFF_P_"]

# Figures of revision C against revision A, for each kind of key point of revision C
SUMMARY = {
    "registers": {"points": 18, "name": 8, "normalized": 6, "renamed_levels": 6,
                  "structure": 4, "ambiguous": 0, "no counterpart": 0},
    "ports": {"points": 14, "name": 14, "normalized": 0, "renamed_levels": 0,
              "structure": 0, "ambiguous": 0, "no counterpart": 0},
    "hierarchical instances": {"points": 5, "name": 0, "normalized": 1, "renamed_levels": 0,
                               "structure": 2, "ambiguous": 0, "no counterpart": 2},
}

# Waiver patterns, written in revision A's names, and the synchronizer each must follow
WAIVED = {"u_core_sync.sync_q*": "u_cdc/u_core_sync/sync_q$_DFF_P_",
          "u_start_sync.sync_q*": "u_cdc/u_stop_sync/sync_q$_DFF_P_"}


def print_findings(found):
    for finding in found:
        print(f"  {finding['severity']} {finding['rule']} {finding['mode']} {finding['objects']} "
              f"{finding['reason']} waiver={finding['waiver']}")


def check(name, config, previous=None):
    out = fresh_dir("test_map_hierarchy", name) / "out"
    args = ["check", CASE / config, "--out", out]
    if previous is not None:
        args += ["--previous", previous]
    result = run_maypole(*args)
    assert result.returncode in (0, 1), result.stderr
    report = read_findings(out)
    print_findings(report["findings"])
    return {"result": result, "report": report, "out": out}


def read_map(out):
    """map.tsv as old name -> (new name, how), and the new names that have no old one."""
    lines = (out / "map.tsv").read_text().splitlines()
    assert lines[0] == "old\tnew\thow"
    rows = {}
    added = []
    for line in lines[1:]:
        old, new, how = line.split("\t")
        if old == "-":
            added.append(new)
        else:
            rows[old] = (new, how)
    return rows, added


@pytest.fixture(scope="module")
def drops():
    first = check("rev_a", "rev_a.toml")
    second = check("rev_c", "rev_c.toml", previous=first["out"])
    rows, added = read_map(second["out"])
    second["map"] = rows
    second["added"] = added
    return {"a": first, "c": second}


def map_document(run):
    path = run["out"] / "map.json"
    assert path.is_file(), f"{path} was not written"
    return json.loads(path.read_text())


@pytest.fixture(scope="module")
def unrelated():
    first = check("unrelated_old", "unrelated_old.toml")
    second = check("unrelated_new", "unrelated_new.toml", previous=first["out"])
    rows, added = read_map(second["out"])
    return {"report": second["report"], "map": rows, "added": added}


# Key points

def test_every_previous_key_point_maps(drops):
    rows = drops["c"]["map"]
    missing = sorted(old for old, (new, _) in rows.items() if new == "-")
    print(f"map hierarchy: {len(rows)} key points of revision A, unmapped {missing}")
    assert len(rows) >= len(UNCHANGED) + len(THROUGH_LEVELS) + len(TRADED)
    assert not missing


def test_unchanged_names_map_by_name(drops):
    rows = drops["c"]["map"]
    for name in UNCHANGED:
        assert rows[name] == (name, "name"), name


def test_names_pass_added_wrapper_and_renamed_generate_block(drops):
    rows = drops["c"]["map"]
    for old, new in THROUGH_LEVELS.items():
        print(f"map hierarchy: {old} -> {rows[old]}")
        assert rows[old] == (new, "normalized"), old


def test_traded_synchronizers_map_by_structure(drops):
    rows = drops["c"]["map"]
    for old, new in TRADED.items():
        print(f"map hierarchy: {old} -> {rows[old]}")
        assert rows[old] == (new, "structure"), old


def test_traded_synchronizers_are_role_changes(drops):
    found = findings_of(drops["c"]["report"], "MAP-ROLE")
    named = {name for finding in found for name in finding["objects"]}
    assert found and all(finding["severity"] == "warning" for finding in found)
    assert TRADED_LEVELS <= named
    stray = [name for name in named
             if not any(name == level or name.startswith(level + "/") for level in TRADED_LEVELS)]
    assert not stray, f"MAP-ROLE on logic that kept its role: {stray}"


# Figures and causes

def test_summary_counts_by_kind(drops):
    figures = map_document(drops["c"])["summary"]
    print(f"map hierarchy: figures {json.dumps(figures['kinds'])}")
    assert figures["kinds"] == SUMMARY

    found = findings_of(drops["c"]["report"], "MAP-SUMMARY")
    assert len(found) == 1 and found[0]["severity"] == "info"
    for kind, entry in SUMMARY.items():
        assert f"{entry['points']} {kind} of this drop" in found[0]["reason"]


def test_added_wrappers_are_listed_with_their_cause(drops):
    assert sorted(drops["c"]["added"]) == ["u_cdc", "u_lanes"]
    causes = {entry["name"]: entry["cause"] for entry in map_document(drops["c"])["unmapped"]}
    print(f"map hierarchy: unmapped {causes}")
    assert set(causes) == {"u_cdc", "u_lanes"}
    assert all(cause.startswith("a level that the previous drop does not have")
               for cause in causes.values())
    found = findings_of(drops["c"]["report"], "MAP-UNMAPPED")
    assert [sorted(finding["objects"]) for finding in found] == [["u_cdc", "u_lanes"]]
    assert found[0]["severity"] == "info"


# Waivers

def waiver_entry(report, pattern):
    entries = [entry for entry in report["waivers"] if entry["objects"] == pattern]
    assert len(entries) == 1, f"expected one waiver for {pattern}, found {len(entries)}"
    return entries[0]


def test_waivers_in_old_names_follow_their_synchronizers(drops):
    report = drops["c"]["report"]
    held = findings_of(report, "XING-HELD-DATA", "func")
    assert len(held) == len(WAIVED)
    for pattern, synchronizer in WAIVED.items():
        entry = waiver_entry(report, pattern)
        print(f"map hierarchy: waiver {pattern}: covered {entry['covered']}, "
              f"moved {entry['moved']}, not covered {entry['not_covered']}")
        assert entry["moved"] is True
        assert any(synchronizer in item for item in entry["covered"])
        assert not entry["not_covered"]
        finding = [f for f in held if synchronizer in f["objects"]]
        assert len(finding) == 1 and finding[0]["waiver"] == entry["reason"]
    assert not findings_of(report, "WAIVER-UNUSED")


def test_waivers_did_not_move_in_the_first_drop(drops):
    for pattern in WAIVED:
        entry = waiver_entry(drops["a"]["report"], pattern)
        assert entry["moved"] is False and entry["covered"]


def test_renamed_drop_gives_no_error(drops):
    report = drops["c"]["report"]
    errors = [finding for finding in report["findings"] if finding["severity"] == "error"]
    print_findings(errors)
    assert not errors
    assert drops["c"]["result"].returncode == 0


# Unrelated register with the same leaf name

def test_unrelated_register_is_not_mapped_by_name(unrelated):
    rows = unrelated["map"]
    print(f"map hierarchy: u_stat.r -> {rows['u_stat.r$_DFF_P_']}, added {unrelated['added']}")
    assert rows["r_keep$_DFF_P_"] == ("r_keep$_DFF_P_", "name")
    assert rows["u_stat.r$_DFF_P_"] == ("-", "unmapped")
    assert rows["u_stat.sel_q$_DFF_P_"] == ("-", "unmapped")
    assert "u_dbg/r$_DFF_P_" in unrelated["added"]
