# Drop map, drop rules and waivers

from pathlib import Path

import pytest

from conftest import BUILD, CASES, asap7_signoff_libs, fresh_dir, read_findings, run_maypole
from maypole.clocks import ClockNetwork
from maypole.drops import compare_drops
from maypole.errors import InputError
from maypole.findings import Finding
from maypole.graph import TimingGraph
from maypole.liberty import read_liberty
from maypole.mapping import NAME, NORMALIZED, STRUCTURE, DropMap, normalize
from maypole.modes import GraphArcs, ModeState
from maypole.netlist import read_verilog
from maypole.reach import ModeInput
from maypole.sdc import evaluate_mode
from maypole.snapshot import read_snapshot, take_snapshot
from maypole.waivers import apply, reanchor, record

CASE = CASES / "mapping"
_LIBRARY = []


def library():
    if not _LIBRARY:
        _LIBRARY.append(read_liberty(asap7_signoff_libs(), cache_dir=BUILD / "liberty_cache"))
    return _LIBRARY[0]


def drop(label, netlist, top, sdc, mode="func"):
    """Snapshot of one small drop, written and read back as the next run would see it."""
    lib = library()
    design = read_verilog([CASE / netlist], top, lib)
    graph = TimingGraph(design, lib)
    arcs = GraphArcs(design, lib, graph)
    constraints = evaluate_mode(design, lib, mode, [CASE / sdc])
    state = ModeState(design, lib, graph, constraints, arcs=arcs, name=mode)
    network = ClockNetwork(state, None)
    snapshot = take_snapshot(design, lib, graph, [ModeInput(mode, constraints, state, network)])
    folder = fresh_dir("mapping", label)
    snapshot.write(folder / "snapshot.json")
    print(f"mapping test: {label}: {len(snapshot.keys)} key points")
    return read_snapshot(folder)


def how_of(drop_map, name):
    point = drop_map.old.keys.by_name[name]
    image = drop_map.forward.get(point)
    target = drop_map.new.keys.names[image] if image is not None else None
    return target, drop_map.how.get(point)


def rules(findings):
    """Rules of the findings, without the map's MAP-SUMMARY figures that every map gives."""
    return sorted(finding.rule for finding in findings if finding.rule != "MAP-SUMMARY")


# Names

@pytest.mark.parametrize("name, normal", [
    ("u_x.sync_q[0]$_DFF_P_", "u_x/sync_q_0_"),
    ("u_x/sync_q_reg[0]", "u_x/sync_q_0_"),
    ("u_x/sync_q_reg_0_", "u_x/sync_q_0_"),
    ("u_core.lane_en[3]$_DFFE_PN1P_", "u_core/lane_en_3_"),
    ("u_core.gen_capture[2].lres_q[7]$_SDFFCE_PN0P_", "u_core/gen_capture_2_/lres_q_7_"),
    ("u_x.q$_DFF_P_/D", "u_x/q/D"),
    ("a\\\\b", "ab"),
    ("u_regfile.q", "u_regfile/q"),
])
def test_normalize(name, normal):
    assert normalize(name) == normal


# R6: an added debug register

def _naive_signatures(keys, rounds=20):
    """Colour refinement of a whole drop with no anchors, as a pure signature match would do."""
    colours = [hash((kind, cls)) for kind, cls in zip(keys.kinds, keys.classes)]
    for _ in range(rounds):
        colours = [hash((colours[point],
                         tuple(sorted(colours[other] for other in keys.clock[point])),
                         tuple(sorted(colours[other] for other in keys.fanin[point])),
                         tuple(sorted(colours[other] for other in keys.fanout[point]))))
                   for point in range(len(keys))]
    return {name: colour for name, colour in zip(keys.names, colours)}


def test_debug_register_keeps_distant_name_matches():
    old = drop("chain_old", "chain_old.v", "chain", "chain.sdc")
    new = drop("chain_new", "chain_new.v", "chain", "chain.sdc")
    registers = [f"r{index}_q$_DFF_P_" for index in range(7)]

    # Show what a whole-drop signature match would lose
    old_naive = _naive_signatures(old.keys)
    new_naive = _naive_signatures(new.keys)
    lost = [name for name in registers if old_naive[name] != new_naive[name]]
    print(f"mapping test: whole-drop signatures differ on {len(lost)} of {len(registers)} "
          f"unchanged registers: {', '.join(lost)}")
    assert len(lost) == len(registers)

    drop_map = DropMap(old, new)
    for name in registers:
        assert how_of(drop_map, name) == (name, NAME)
    added = sorted(new.keys.names[point] for point in drop_map.added)
    print(f"mapping test: anchored map keeps {len(registers)} of {len(registers)}, "
          f"added {added}, role changes {len(drop_map.roles)}")
    assert added == ["dbg_out", "dbg_q$_DFF_P_"]
    assert not drop_map.roles and not drop_map.removed and not drop_map.ambiguous
    findings = drop_map.findings() + compare_drops(old, new, drop_map)
    assert rules(findings) == ["MAP-UNMAPPED"]
    assert findings[0].severity == "info"


# L2: a reused synchronizer name

def test_reused_name_is_a_role_change_and_moves_coverage():
    old = drop("sync_old", "sync_old.v", "sync_top", "sync.sdc")
    new = drop("sync_new", "sync_new.v", "sync_top", "sync.sdc")
    drop_map = DropMap(old, new)
    assert how_of(drop_map, "u_s.sync_q$_DFF_P_") == ("u_s.meta_q$_DFF_P_", STRUCTURE)
    assert how_of(drop_map, "u_s.sync2_q$_DFF_P_") == ("u_s.sync_q$_DFF_P_", STRUCTURE)
    assert how_of(drop_map, "src_q$_DFF_P_") == ("src_q$_DFF_P_", NAME)

    findings = drop_map.findings() + compare_drops(old, new, drop_map)
    for finding in findings:
        print(f"mapping test: {finding.rule} {finding.file}:{finding.line} {finding.objects} "
              f"{finding.reason}")
    assert rules(findings) == ["EXC-COVERAGE-CHANGED", "MAP-ROLE", "SDC-SHRUNK"]
    by_rule = {finding.rule: finding for finding in findings}

    role = by_rule["MAP-ROLE"]
    assert role.objects == ["u_s.sync_q$_DFF_P_"] and role.severity == "warning"
    assert "u_s.meta_q$_DFF_P_" in role.reason and "u_s.sync2_q$_DFF_P_" in role.reason

    coverage = by_rule["EXC-COVERAGE-CHANGED"]
    assert coverage.severity == "error"
    assert (Path(coverage.file).name, coverage.line) == ("sync.sdc", 11)
    assert coverage.objects == ["u_s.sync_q$_DFF_P_/D"]

    shrunk = by_rule["SDC-SHRUNK"]
    assert (Path(shrunk.file).name, shrunk.line) == ("sync.sdc", 14)
    assert shrunk.objects == ["u_s.sync_q$_DFF_P_/CLK"]
    assert "is now u_s.sync_q$_DFF_P_/CLK" in shrunk.reason


def test_same_drop_twice_gives_nothing():
    old = drop("sync_again_old", "sync_old.v", "sync_top", "sync.sdc")
    new = drop("sync_again_new", "sync_old.v", "sync_top", "sync.sdc")
    drop_map = DropMap(old, new)
    assert all(how == NAME for how in drop_map.how.values())
    assert len(drop_map.forward) == len(old.keys)
    assert rules(drop_map.findings() + compare_drops(old, new, drop_map)) == []


# CLK-CHANGED

def test_clock_change_on_mapped_pins():
    old = drop("chain_main", "chain_old.v", "chain", "chain.sdc")
    new = drop("chain_alt", "chain_old.v", "chain", "chain_alt.sdc")
    drop_map = DropMap(old, new)
    findings = compare_drops(old, new, drop_map)
    for finding in findings:
        print(f"mapping test: {finding.rule} {finding.reason}")
    assert rules(findings) == ["CLK-CHANGED"]
    changed = findings[0]
    assert changed.severity == "warning" and changed.mode == "func"
    assert changed.objects == sorted(f"r{index}_q$_DFF_P_/CLK" for index in range(7))
    assert "clk +" in changed.reason and "clk_alt +" in changed.reason


# Ambiguity, normalized names and hierarchy

def test_ambiguous_points_stay_unmapped():
    old = drop("pair_old", "pair_old.v", "pair", "pair.sdc")
    new = drop("pair_new", "pair_new.v", "pair", "pair.sdc")
    drop_map = DropMap(old, new)
    assert how_of(drop_map, "u_a.cnt_q[0]$_DFF_P_") == ("u_a/cnt_q_reg[0]", NORMALIZED)
    assert how_of(drop_map, "p_q$_DFF_P_") == (None, None)
    assert how_of(drop_map, "q_q$_DFF_P_") == (None, None)
    findings = drop_map.findings()
    assert rules(findings) == ["MAP-UNMAPPED"]
    assert sorted(findings[0].objects) == ["x_q$_DFF_P_", "y_q$_DFF_P_"]
    assert "p_q$_DFF_P_" in findings[0].reason and "q_q$_DFF_P_" in findings[0].reason


def test_renamed_hierarchy_follows_its_registers():
    old = drop("hier_old", "hier_old.v", "top", "pair.sdc")
    new = drop("hier_new", "hier_new.v", "top", "pair.sdc")
    drop_map = DropMap(old, new)
    assert how_of(drop_map, "u_a/r_q$_DFF_P_") == ("u_b/r_q$_DFF_P_", STRUCTURE)
    assert how_of(drop_map, "u_a") == ("u_b", STRUCTURE)
    assert how_of(drop_map, "u_c") == ("u_c", NAME)
    assert drop_map.map_name("u_a/u_inv/Y") == "u_b/u_inv/Y"
    assert drop_map.unmap_name("u_b/u_inv/Y") == "u_a/u_inv/Y"
    assert drop_map.map_name("u_a/r_q$_DFF_P_/CLK") == "u_b/r_q$_DFF_P_/CLK"


# Waivers

class _Waiver:
    def __init__(self, rule, objects, reason):
        self.rule = rule
        self.modes = None
        self.objects = objects
        self.reason = reason
        self.file = None
        self.line = None


def test_waivers_follow_renamed_logic():
    old = drop("waiver_old", "sync_old.v", "sync_top", "sync.sdc")
    new = drop("waiver_new", "sync_new.v", "sync_top", "sync.sdc")
    waivers = [_Waiver("XING-HELD-DATA", "u_s.sync2_q*", "held by the request"),
               _Waiver("XING-HELD-DATA", "u_s.sync_q*", "written for the first stage"),
               _Waiver("XING-HELD-DATA", "src_q*", "source register")]

    # First drop: the pattern names the second stage as written
    old_findings = [Finding("warning", "XING-HELD-DATA", "func", None, None,
                            ["u_s.sync2_q$_DFF_P_", "dst_q$_DFF_P_/D"], "held data")]
    anchored = reanchor(waivers)
    uses = apply(old_findings, anchored)
    record(old, anchored, uses)
    assert [len(use.covered) for use in uses] == [1, 0, 0]
    old.write(BUILD / "mapping" / "waiver_old" / "snapshot.json")
    old = read_snapshot(BUILD / "mapping" / "waiver_old")

    # Next drop: the second stage is now called sync_q, and src_q is gone from the finding
    drop_map = DropMap(old, new)
    new_findings = [Finding("warning", "XING-HELD-DATA", "func", None, None,
                            ["u_s.sync_q$_DFF_P_", "dst_q$_DFF_P_/D"], "held data")]
    uses = apply(new_findings, reanchor(waivers, old, drop_map))
    for use in uses:
        print(f"mapping test: waiver '{use.objects}': {use.covered} moved={use.moved}")
    for finding in new_findings[1:]:
        print(f"mapping test: {finding.rule} {finding.reason}")
    assert new_findings[0].waiver == "held by the request"
    assert uses[0].moved and "(was u_s.sync2_q$_DFF_P_)" in uses[0].covered[0]
    assert not uses[1].covered and not uses[2].covered
    unused = [finding for finding in new_findings if finding.rule == "WAIVER-UNUSED"]
    assert [finding.objects for finding in unused] == [["u_s.sync_q*"], ["src_q*"]]
    assert "now matches other logic" in unused[0].reason


# Inputs that cannot be compared

def test_mode_missing_from_previous_drop_is_a_tool_check():
    old = drop("mode_old", "sync_old.v", "sync_top", "sync.sdc", mode="func")
    new = drop("mode_new", "sync_old.v", "sync_top", "sync.sdc", mode="test")
    findings = compare_drops(old, new, DropMap(old, new))
    assert rules(findings) == ["TOOL-CHECK"]
    assert findings[0].severity == "error" and findings[0].mode == "test"


def test_missing_snapshot_is_an_input_error():
    folder = fresh_dir("mapping", "no_snapshot")
    with pytest.raises(InputError):
        read_snapshot(folder)
    (folder / "snapshot.json").write_text('{"format": "something else"}\n')
    with pytest.raises(InputError):
        read_snapshot(folder)


# Command line

def test_check_with_previous_and_map_command(workdir):
    old_out = workdir / "old"
    new_out = workdir / "new"
    result = run_maypole("check", CASE / "sync_old.toml", "--out", old_out)
    assert result.returncode in (0, 1) and (old_out / "snapshot.json").is_file()
    result = run_maypole("check", CASE / "sync_new.toml", "--out", new_out, "--previous", old_out)
    assert result.returncode == 1
    assert "map from mapping/sync_old.v" in result.stdout
    findings = read_findings(new_out)["findings"]
    coverage = [finding for finding in findings if finding["rule"] == "EXC-COVERAGE-CHANGED"]
    assert [(Path(finding["file"]).name, finding["line"]) for finding in coverage] \
        == [("sync.sdc", 11)]
    assert coverage[0]["objects"] == ["u_s.sync_q$_DFF_P_/D"]
    assert any(finding["rule"] == "MAP-ROLE" for finding in findings)
    assert (new_out / "snapshot.json").is_file()

    result = run_maypole("map", old_out, new_out, "--out", workdir / "map")
    assert result.returncode == 0
    assert "mapped by name 6, by normalized name 0, by structure 2" in result.stdout
    rows = (workdir / "map" / "map.tsv").read_text().splitlines()
    assert "u_s.sync_q$_DFF_P_\tu_s.meta_q$_DFF_P_\tstructure" in rows


def test_previous_without_snapshot_stops_the_run(workdir):
    result = run_maypole("check", CASE / "sync_new.toml", "--out", workdir / "out",
                         "--previous", workdir)
    assert result.returncode == 2
    assert "snapshot.json" in result.stderr
