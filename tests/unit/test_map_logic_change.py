# Drop map through a logic change and across symmetric structures

import json

import pytest

from conftest import CASES, findings_of, fresh_dir, line_of, read_findings, run_maypole

CASE = CASES / "map_logic_change_ihp"

# Request registers that revision B loads on every valid request, no longer under mem_req_ready
REQUESTS = [f"req_q[{index}]$_DFFE_PN0P_" for index in range(8)]

# Registers that revision B renames around them
REQUEST_RENAMED = {"pend_q$_DFF_PN0_": "req_pend_q$_DFF_PN0_",
                   "tgl_q$_DFF_PN0_": "issue_tgl_q$_DFF_PN0_"}

# Address queue entries, 8 of 4 bits, that revision B renames entry for entry
ENTRIES = {f"q_addr_q[{entry}][{bit}]$_DFFE_PN0P_": f"q_entry_addr_q[{entry}][{bit}]$_DFFE_PN0P_"
           for entry in range(8) for bit in range(4)}

# Synchronizer stage names that revision B moves one stage on, and the registers around them
STAGES = {"u_rsp_sync.sync_q$_DFF_PN0_": "u_rsp_sync.meta_q$_DFF_PN0_",
          "u_rsp_sync.sync2_q$_DFF_PN0_": "u_rsp_sync.sync_q$_DFF_PN0_"}
AROUND_STAGES = {"rsp_valid_q$_DFF_PN0_": "mem_rsp_valid_q$_DFF_PN0_",
                 "core_valid_q$_DFF_PN0_": "core_rsp_valid_q$_DFF_PN0_"}
AROUND_STAGES.update({f"core_rsp_q[{bit}]$_DFFE_PN0P_": f"core_rsp_data_q[{bit}]$_DFFE_PN0P_"
                      for bit in range(4)})

# Read buffer slots. Revision B trades the numbers of slots 0 and 1, and peek_q and spill_q
# show which is which, while slots 2 and 3 look alike
TRADED_SLOTS = {f"rd_buf_q[{slot}][{bit}]$_DFFE_PN0P_": f"rd_slot_q[{1 - slot}][{bit}]$_DFFE_PN0P_"
                for slot in (0, 1) for bit in range(2)}
SAME_SLOTS = {f"rd_buf_q[{slot}][{bit}]$_DFFE_PN0P_": f"rd_slot_q[{slot}][{bit}]$_DFFE_PN0P_"
              for slot in (2, 3) for bit in range(2)}


def print_findings(found):
    for finding in found:
        print(f"  {finding['severity']} {finding['rule']} {finding['mode']} {finding['line']} "
              f"{finding['objects'][:3]} {finding['reason'][:160]} waiver={finding['waiver']}")


def check(name, config, previous=None):
    out = fresh_dir("test_map_logic_change", name) / "out"
    args = ["check", CASE / config, "--out", out]
    if previous is not None:
        args += ["--previous", previous]
    result = run_maypole(*args)
    assert result.returncode in (0, 1), result.stderr
    report = read_findings(out)
    print_findings(report["findings"])
    return {"result": result, "report": report, "out": out}


def read_map(out):
    """map.tsv as old name -> (new name, how)."""
    lines = (out / "map.tsv").read_text().splitlines()
    assert lines[0] == "old\tnew\thow"
    rows = {}
    for line in lines[1:]:
        old, new, how = line.split("\t")
        if old != "-":
            rows[old] = (new, how)
    return rows


def drop_pair(case):
    print(f"map logic change: {case}, revision A then revision B against it")
    first = check(f"{case}_a", f"{case}_a.toml")
    second = check(f"{case}_b", f"{case}_b.toml", previous=first["out"])
    second["map"] = read_map(second["out"])
    return {"a": first, "b": second}


@pytest.fixture(scope="module")
def request_drops():
    return drop_pair("request")


@pytest.fixture(scope="module")
def queue_drops():
    return drop_pair("queue")


@pytest.fixture(scope="module")
def sync_drops():
    return drop_pair("sync")


@pytest.fixture(scope="module")
def swap_drops():
    return drop_pair("swap")


def assert_mapped(rows, expected, how):
    wrong = {old: rows.get(old) for old, new in expected.items() if rows.get(old) != (new, how)}
    assert not wrong, f"expected {how} matches, found {wrong}"


def map_figures(run):
    return json.loads((run["out"] / "map.json").read_text())["summary"]["kinds"]


def waiver_entry(report, pattern):
    entries = [entry for entry in report["waivers"] if entry["objects"] == pattern]
    assert len(entries) == 1, f"expected one waiver for {pattern}, found {len(entries)}"
    return entries[0]


def coverage_ends(run, line):
    """Endpoint pin names of the exception at a line of the mode's SDC, from the snapshot."""
    snapshot = json.loads((run["out"] / "snapshot.json").read_text())
    rows = [row for row in snapshot["modes"]["func"]["coverage"] if row["line"] == line]
    assert len(rows) == 1, f"expected one exception at line {line}, found {len(rows)}"
    return {snapshot["pins"][index] for index in rows[0]["ends"]}


# Local logic change

def test_request_registers_keep_their_names(request_drops):
    rows = request_drops["b"]["map"]
    for name in REQUESTS:
        print(f"map logic change: {name} -> {rows[name]}")
    assert_mapped(rows, {name: name for name in REQUESTS}, "name")
    assert_mapped(rows, REQUEST_RENAMED, "structure")

    report = request_drops["b"]["report"]
    roles = findings_of(report, "MAP-ROLE")
    print_findings(roles)
    assert not roles
    assert not findings_of(report, "MAP-UNMAPPED")
    figures = map_figures(request_drops["b"])["registers"]
    print(f"map logic change: request registers {figures}")
    assert (figures["name"], figures["structure"], figures["no counterpart"]) == (8, 2, 0)


def test_coverage_change_only_where_the_logic_moved(request_drops):
    sdc = CASE / "request.sdc"
    held = [line_of(sdc, "-setup 2 -from [get_ports {req_data[*]}]"),
            line_of(sdc, "-hold 1 -from [get_ports {req_data[*]}]")]
    ready = [line_of(sdc, "-setup 2 -from [get_ports mem_req_ready]"),
             line_of(sdc, "-hold 1 -from [get_ports mem_req_ready]")]

    # Show that the held-data multicycles cover the same request registers in both drops
    pins = {f"{name}/D" for name in REQUESTS}
    for line in held:
        for revision in ("a", "b"):
            assert coverage_ends(request_drops[revision], line) == pins, (revision, line)

    assert not findings_of(request_drops["a"]["report"], "EXC-COVERAGE-CHANGED")
    changed = findings_of(request_drops["b"]["report"], "EXC-COVERAGE-CHANGED")
    print_findings(changed)
    assert sorted(finding["line"] for finding in changed) == ready
    for finding in changed:
        assert finding["severity"] == "error" and finding["mode"] == "func"
        assert finding["objects"] == ["issue_tgl_q$_DFF_PN0_/D"]
        assert "issue_tgl_q$_DFF_PN0_/D (was tgl_q$_DFF_PN0_/D)" in finding["reason"]


# Symmetric structure

def test_queue_entries_pair_by_index(queue_drops):
    rows = queue_drops["b"]["map"]
    assert_mapped(rows, ENTRIES, "structure")
    report = queue_drops["b"]["report"]
    assert not findings_of(report, "MAP-UNMAPPED")
    assert not findings_of(report, "MAP-ROLE")
    figures = map_figures(queue_drops["b"])["registers"]
    print(f"map logic change: queue registers {figures}")
    assert figures == {"points": 36, "name": 4, "normalized": 0, "renamed_levels": 0,
                       "structure": 32, "ambiguous": 0, "no counterpart": 0}


def test_clock_pin_waiver_follows_renamed_entries(queue_drops):
    pattern = "q_addr_q*/CLK"
    first = waiver_entry(queue_drops["a"]["report"], pattern)
    assert first["moved"] is False and len(first["covered"]) == len(ENTRIES)

    report = queue_drops["b"]["report"]
    entry = waiver_entry(report, pattern)
    print(f"map logic change: waiver {pattern}: moved {entry['moved']}, "
          f"{len(entry['covered'])} covered, first {entry['covered'][:1]}, "
          f"not covered {entry['not_covered']}")
    assert entry["moved"] is True and not entry["not_covered"]
    expected = sorted(f"func: {new}/CLK (was {old}/CLK)" for old, new in ENTRIES.items())
    assert sorted(entry["covered"]) == expected

    reconverge = findings_of(report, "CLK-RECONVERGE", "func")
    assert len(reconverge) == len(ENTRIES)
    assert all(finding["waiver"] == entry["reason"] for finding in reconverge)
    assert not findings_of(report, "WAIVER-UNUSED")


# Synchronizer stages

def test_renamed_stages_are_role_changes(sync_drops):
    rows = sync_drops["b"]["map"]
    for old in STAGES:
        print(f"map logic change: {old} -> {rows[old]}")
    assert_mapped(rows, STAGES, "structure")
    assert_mapped(rows, AROUND_STAGES, "structure")

    roles = findings_of(sync_drops["b"]["report"], "MAP-ROLE")
    print_findings(roles)
    assert [finding["objects"] for finding in roles] == [["u_rsp_sync.sync_q$_DFF_PN0_"]]
    assert roles[0]["severity"] == "warning"
    assert "u_rsp_sync.meta_q$_DFF_PN0_" in roles[0]["reason"]
    assert "u_rsp_sync.sync2_q$_DFF_PN0_" in roles[0]["reason"]


def test_held_data_waiver_follows_second_stage(sync_drops):
    pattern = "u_rsp_sync.sync2_q*"
    first = waiver_entry(sync_drops["a"]["report"], pattern)
    assert first["moved"] is False and first["covered"]

    report = sync_drops["b"]["report"]
    entry = waiver_entry(report, pattern)
    print(f"map logic change: waiver {pattern}: covered {entry['covered']}, "
          f"moved {entry['moved']}, not covered {entry['not_covered']}")
    assert entry["moved"] is True and not entry["not_covered"]
    assert len(entry["covered"]) == 1
    assert "u_rsp_sync.sync_q$_DFF_PN0_ (was u_rsp_sync.sync2_q$_DFF_PN0_)" in entry["covered"][0]

    held = findings_of(report, "XING-HELD-DATA", "func")
    assert len(held) == 1
    assert "u_rsp_sync.sync_q$_DFF_PN0_" in held[0]["objects"]
    assert held[0]["waiver"] == entry["reason"]
    assert not findings_of(report, "WAIVER-UNUSED")
    assert sync_drops["b"]["result"].returncode == 0


# Indices that structure contradicts

def test_traded_slots_map_by_structure(swap_drops):
    rows = swap_drops["b"]["map"]
    for old in TRADED_SLOTS:
        print(f"map logic change: {old} -> {rows[old]}")
    assert_mapped(rows, TRADED_SLOTS, "structure")
    copies = [f"{name}[{bit}]$_DFF_PN0_" for name in ("peek_q", "spill_q") for bit in range(2)]
    assert_mapped(rows, {name: name for name in copies}, "name")


def test_alike_slots_pair_by_index(swap_drops):
    rows = swap_drops["b"]["map"]
    assert_mapped(rows, SAME_SLOTS, "structure")
    report = swap_drops["b"]["report"]
    assert not findings_of(report, "MAP-UNMAPPED")
    assert not findings_of(report, "MAP-ROLE")
