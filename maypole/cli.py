"""maypole command line"""

import argparse
import os
import sys
import time
import traceback
from pathlib import Path

from .errors import InputError
from .findings import (config_locations, exit_status, tool_check, write_findings_json,
                       write_report)
from .reach import ModeInput

STAGE_BUDGETS = {
    "netlist and Liberty": 60.0,
    "SDC evaluation and matching": 60.0,
    "constants, loops and clocks": 60.0,
    "exception objects, paths and overrides": 240.0,
    "crossings and Gray proofs": 60.0,
    "modes": 10.0,
    "snapshot and drop comparison": 30.0,
    "reports": 60.0,
}


class Profile:
    def __init__(self, enabled):
        self.enabled = enabled
        self.times = {}
        self.started = time.monotonic()

    def add(self, stage, seconds):
        self.times[stage] = self.times.get(stage, 0.0) + seconds

    def lines(self):
        lines = ["stage\tseconds\tbudget"]
        for stage, seconds in self.times.items():
            budget = STAGE_BUDGETS.get(stage)
            budget_text = f"{budget:.0f}" if budget is not None else "-"
            lines.append(f"{stage}\t{seconds:.1f}\t{budget_text}")
        lines.append(f"total\t{time.monotonic() - self.started:.1f}\t-")
        return lines


class Timed:
    def __init__(self, profile, stage):
        self.profile = profile
        self.stage = stage

    def __enter__(self):
        self.start = time.monotonic()
        return self

    def __exit__(self, *exc):
        self.profile.add(self.stage, time.monotonic() - self.start)
        return False


def _cache_dir():
    return Path(os.environ.get("MAYPOLE_CACHE", Path.home() / ".cache" / "maypole"))


def _say(text):
    print(f"maypole: {text}", flush=True)


class Run:
    """One loaded drop: configuration, Liberty, design and timing graph."""

    def __init__(self, config_path, profile):
        from .config import load_config
        from .graph import TimingGraph
        from .liberty import read_liberty
        from .netlist import read_odb, read_verilog

        self.profile = profile
        self.config = load_config(config_path)
        design_config = self.config.design
        with Timed(profile, "netlist and Liberty"):
            cache = _cache_dir()
            self.library = read_liberty(design_config.liberty, cache_dir=cache / "liberty")
            if design_config.odb:
                self.netlist = read_odb(design_config.odb, design_config.liberty,
                                        cache / "odb")
            else:
                self.netlist = list(design_config.netlist)
            self.design = read_verilog(self.netlist, design_config.top, self.library)
            self.graph = TimingGraph(self.design, self.library)
        _say(f"read {design_config.top}: {len(self.design.inst_name)} instances, "
             f"{len(self.design.pin_name)} pins")
        self.input_findings = self._flattened(design_config.odb)
        for finding in self.input_findings:
            _say(f"{finding.rule}: {finding.reason}")
        self._arcs = None

    def _flattened(self, database):
        from .findings import Finding
        modules = getattr(self.netlist[0], "module_instances", None) if database else None
        if not modules:
            return []
        renamed = getattr(self.design, "leaves_renamed", 0)
        reason = (f"The database {self.netlist[0].database} holds {len(modules)} module "
                  f"instances. It was read through its flat nets, and its module instances, "
                  f"hierarchical pins and module nets were taken from the database for object "
                  f"names, patterns and the two sides of each hierarchical pin. sta on the flat "
                  f"netlist finds no hierarchical pin, so where the SDC names one, "
                  f"timer-compare can find sta's clocks differ from the checker's and "
                  f"OpenROAD's.")
        if getattr(self.config, "parent", None):
            reason += (" The hierarchy was also placed on the block's instance in the parent, "
                       "so the parent SDC can name the block's hierarchical pins. sta times the "
                       "parent for the boundary checks on the flat netlist, so a parent SDC that "
                       "names one makes those checks fail with TOOL-CHECK.")
        if renamed:
            reason += (f" {renamed} leaf instances that the flow added inside a module under a "
                       f"name without the module's path are placed in that module and keep "
                       f"their flat names.")
        return [Finding("info", "INPUT-FLATTENED", None, None, None, [], reason)]

    def modes(self, wanted):
        modes = self.config.modes
        if wanted:
            names = [mode.name for mode in modes]
            for name in wanted:
                if name not in names:
                    raise InputError(f"mode {name} is not in the configuration",
                                     self.config.path)
            modes = [mode for mode in modes if mode.name in wanted]
        return modes

    def arcs(self):
        from .modes import GraphArcs
        if self._arcs is None:
            self._arcs = GraphArcs(self.design, self.library, self.graph)
        return self._arcs

    def constraints(self, mode):
        from .sdc import evaluate_mode
        with Timed(self.profile, "SDC evaluation and matching"):
            return evaluate_mode(self.design, self.library, mode.name, mode.sdc)

    def clock_network(self, mode, constraints):
        from .clocks import ClockNetwork
        from .modes import ModeState
        with Timed(self.profile, "constants, loops and clocks"):
            state = ModeState(self.design, self.library, self.graph, constraints,
                              arcs=self.arcs(), name=mode.name)
            return state, ClockNetwork(state, self.config.options)


def _clock_stage(run, mode, constraints, out_dir, findings):
    """Clock table and clock rules of one mode; a crash becomes a TOOL-CHECK finding."""
    from .clocks import ClockRules, write_clock_table
    try:
        state, network = run.clock_network(mode, constraints)
        rows = write_clock_table(out_dir / "clocks" / f"{mode.name}.tsv", network)
        with Timed(run.profile, "constants, loops and clocks"):
            findings.extend(ClockRules(network, mode.name, run.config.options).run())
        _say(f"mode {mode.name}: {rows} clock table rows, {len(state.loops)} loops")
        return network
    except InputError:
        raise
    except Exception as error:
        findings.append(tool_check(mode.name, "the clock network check",
                                   f"{type(error).__name__}: {error}"))
        traceback.print_exc(file=sys.stderr)
        return None


def _rule_stages(run, checked, findings):
    """Exception, crossing and mode rules over every mode whose clocks could be traced."""
    from .crossings import check_crossings
    from .exceptions import check_exceptions
    from .modecompare import compare_modes
    stages = (("exception objects, paths and overrides", check_exceptions),
              ("crossings and Gray proofs", check_crossings),
              ("modes", compare_modes))
    findings.extend(run.input_findings)
    for stage, check in stages:
        with Timed(run.profile, stage):
            found = check(run.design, run.library, run.graph, checked, run.config.options)
        findings.extend(found)
        _say(f"{stage}: {len(found)} findings")


def _drop_stage(run, checked, previous, out_dir, findings):
    """Snapshot of this drop and, given the previous one, the map and the drop rules."""
    from .drops import compare_drops
    from .mapping import build_map
    from .snapshot import take_snapshot
    from .waivers import reanchor

    current = take_snapshot(run.design, run.library, run.graph, checked, netlist=run.netlist,
                            config=str(run.config.path))
    _say(f"snapshot: {len(current.keys)} key points")
    if previous is None:
        return current, reanchor(run.config.waivers)

    drop_map = build_map(previous, current)
    drop_map.write_table(out_dir / "map.tsv")
    figures = drop_map.summary()
    _say(f"map from {previous.label}: {figures['by_name']} by name, "
         f"{figures['by_normalized_name']} by normalized name, {figures['by_structure']} by "
         f"structure, {figures['ambiguous_old']} ambiguous, {figures['removed']} removed, "
         f"{figures['added']} added, {figures['role_changes']} role changes")
    found = drop_map.findings() + compare_drops(previous, current, drop_map)
    findings.extend(found)
    _say(f"drop rules: {len(found)} findings")
    return current, reanchor(run.config.waivers, previous, drop_map)


def _boundary_stage(run, modes, checked, out_dir, findings):
    """Block against parent in each parent mode whose block mode was checked."""
    from .boundary import check_boundary
    if run.config.parent is None:
        return
    block_modes = {mode.name: (mode.constraints, mode.network) for mode in checked}
    with Timed(run.profile, "boundary"):
        try:
            found = check_boundary(run.config, run.library, run.design, run.netlist,
                                   block_modes, out_dir, wanted=[mode.name for mode in modes],
                                   say=_say)
        except InputError:
            raise
        except Exception as error:
            traceback.print_exc(file=sys.stderr)
            found = [tool_check(None, "the boundary checks", f"{type(error).__name__}: {error}")]
    findings.extend(found)
    _say(f"boundary: {len(found)} findings")


def command_check(args):
    from .snapshot import SNAPSHOT_FILE, read_snapshot
    from .waivers import apply as apply_anchored_waivers
    from .waivers import record as record_waivers

    profile = Profile(args.profile)
    out_dir = Path(args.out)
    previous = read_snapshot(args.previous) if args.previous else None
    out_dir.mkdir(parents=True, exist_ok=True)
    run = Run(args.config, profile)
    modes = run.modes(args.mode)
    findings = []

    checked = []
    for mode in modes:
        _say(f"mode {mode.name}: evaluating {len(mode.sdc)} SDC files")
        constraints = run.constraints(mode)
        network = _clock_stage(run, mode, constraints, out_dir, findings)
        if network is not None:
            checked.append(ModeInput(mode.name, constraints, network.mode, network))
        else:
            findings.append(tool_check(mode.name, "the exception, crossing and mode checks",
                                       "the clock network of this mode could not be traced"))
    _rule_stages(run, checked, findings)
    _boundary_stage(run, modes, checked, out_dir, findings)

    with Timed(profile, "snapshot and drop comparison"):
        current, waivers = _drop_stage(run, checked, previous, out_dir, findings)

    with Timed(profile, "reports"):
        uses = apply_anchored_waivers(findings, waivers, run.config.path,
                                      modes=[mode.name for mode in checked])
        record_waivers(current, waivers, uses)
        current.write(out_dir / SNAPSHOT_FILE)
        mode_names = [mode.name for mode in modes]
        locate = config_locations(run.config)
        write_findings_json(out_dir / "findings.json", run.config.path, mode_names, findings,
                            uses, locate)
        write_report(out_dir / "report.txt", run.config.path, mode_names, findings, uses, locate)
    if args.profile:
        (out_dir / "profile.txt").write_text("\n".join(profile.lines()) + "\n")
        print("\n".join(profile.lines()))
    status = exit_status(findings)
    _say(f"{len(findings)} findings written to {out_dir}, exit status {status}")
    return status


def command_clocks(args):
    profile = Profile(False)
    out_dir = Path(args.out)
    run = Run(args.config, profile)
    failed = False
    for mode in run.modes(args.mode):
        findings = []
        constraints = run.constraints(mode)
        if _clock_stage_table_only(run, mode, constraints, out_dir, findings) is None:
            failed = True
        for finding in findings:
            print(f"maypole: {finding.rule}: {finding.reason}", file=sys.stderr)
    return 1 if failed else 0


def _clock_stage_table_only(run, mode, constraints, out_dir, findings):
    from .clocks import write_clock_table
    try:
        state, network = run.clock_network(mode, constraints)
        rows = write_clock_table(out_dir / "clocks" / f"{mode.name}.tsv", network)
        _say(f"mode {mode.name}: {rows} clock table rows")
        return network
    except InputError:
        raise
    except Exception as error:
        findings.append(tool_check(mode.name, "the clock network",
                                   f"{type(error).__name__}: {error}"))
        traceback.print_exc(file=sys.stderr)
        return None


def command_timer_compare(args):
    from .timer import compare_modes, database_of, timer_hazards
    profile = Profile(False)
    out_dir = Path(args.out)
    run = Run(args.config, profile)
    jobs = []
    failed = False
    for mode in run.modes(args.mode):
        findings = []
        constraints = run.constraints(mode)
        network = _clock_stage_table_only(run, mode, constraints, out_dir, findings)
        if network is None:
            failed = True
            for finding in findings:
                print(f"maypole: {finding.rule}: {finding.reason}", file=sys.stderr)
            continue
        hazards = timer_hazards(constraints, run.design, run.library)
        jobs.append((mode.name, network.clock_sets(), run.config.design.liberty, run.netlist,
                     run.config.design.top, mode.sdc, hazards))
    timers = "sta and openroad" if database_of(run.netlist) else "sta"
    _say(f"running {timers} on {len(jobs)} modes")
    results = compare_modes(jobs, out_dir / "timer_compare")
    for mode, (lines, error) in sorted(results.items()):
        counts = lines.counts
        figures = ", ".join(f"{count} pins differ from {timer}"
                            for timer, count in counts.items())
        if error is not None:
            failed = True
            print(f"maypole: timer-compare {mode}: {error}", file=sys.stderr)
            if counts:
                _say(f"mode {mode}: {figures} before the comparison failed")
        elif lines:
            failed = True
            _say(f"mode {mode}: {figures}")
            for line in lines[:10]:
                print(f"  {line}")
        else:
            _say(f"mode {mode}: no difference from {' or '.join(counts)}")
    return 1 if failed else 0


def command_map(args):
    from .mapping import build_map
    from .snapshot import read_snapshot, snapshot_path
    old = read_snapshot(args.old)
    new = read_snapshot(args.new)
    drop_map = build_map(old, new)
    out_dir = Path(args.out) if args.out else snapshot_path(args.new).parent
    out_dir.mkdir(parents=True, exist_ok=True)
    drop_map.write_table(out_dir / "map.tsv")
    figures = drop_map.summary()
    _say(f"{figures['old']} key points in {old.label}, {figures['new']} in {new.label}")
    _say(f"mapped by name {figures['by_name']}, by normalized name "
         f"{figures['by_normalized_name']}, by structure {figures['by_structure']}")
    _say(f"unmapped: {figures['ambiguous_old']} ambiguous, {figures['removed']} removed, "
         f"{figures['added']} added; {figures['role_changes']} role changes")
    _say(f"registers mapped by name: {figures['registers_by_name']} of "
         f"{figures['registers']}")
    for finding in drop_map.findings():
        print(f"maypole: {finding.severity} {finding.rule}: {finding.reason}")
    _say(f"map written to {out_dir / 'map.tsv'}")
    return 0


def command_confirm(args):
    from .confirm import confirm_boundary
    return confirm_boundary(args.config, args.out, say=_say)


def build_parser():
    parser = argparse.ArgumentParser(prog="maypole",
                                     description="Constraint sign-off checker")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="every check in every mode")
    check.add_argument("config")
    check.add_argument("--mode", action="append", default=[])
    check.add_argument("--previous", default=None)
    check.add_argument("--out", default="maypole_out")
    check.add_argument("--profile", action="store_true")
    check.set_defaults(handler=command_check)

    clocks = commands.add_parser("clocks", help="the clock arrival table only")
    clocks.add_argument("config")
    clocks.add_argument("--mode", action="append", default=[])
    clocks.add_argument("--out", default="maypole_out")
    clocks.set_defaults(handler=command_clocks)

    mapping = commands.add_parser("map", help="the key-point map between two drops")
    mapping.add_argument("old")
    mapping.add_argument("new")
    mapping.add_argument("--out", default=None,
                         help="folder for map.tsv, by default the NEW output folder")
    mapping.set_defaults(handler=command_map)

    compare = commands.add_parser("timer-compare", help="compare clocks with sta")
    compare.add_argument("config")
    compare.add_argument("--mode", action="append", default=[])
    compare.add_argument("--out", default="maypole_out")
    compare.set_defaults(handler=command_timer_compare)
    confirm = commands.add_parser("confirm", help="re-time the parent for each boundary finding")
    confirm.add_argument("config")
    confirm.add_argument("--out", default="maypole_out")
    confirm.set_defaults(handler=command_confirm)
    return parser


def main(argv=None):
    args = build_parser().parse_args(argv)
    try:
        return args.handler(args)
    except InputError as error:
        print(f"maypole: error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
