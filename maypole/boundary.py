"""Block against parent"""

import json
import math
import os
import subprocess
import sys
import traceback
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

from .clocks import ClockNetwork, ClockRules
from .errors import InputError
from .exceptions import KIND_TEXT, Points, unmatched_patterns
from .findings import Finding, config_locations, pattern_regex, tool_check
from .graph import TimingGraph
from .modes import UNKNOWN, GraphArcs, ModeState
from .netlist import read_verilog
from .reach import ModeInput, mode_view
from .sdc import evaluate_mode

STA_SCRIPT = Path(__file__).parent / "tcl" / "sta_boundary.tcl"
STA_TIMEOUT = 1800
STA_WORKERS = 3
RECORD_FILE = "boundary.json"
TIME_EPSILON = 1e-6
CLOCK_PROBE_PINS = 16
UNIT_STEP = 1000.0
LISTED = 6
CASE_COMMANDS = ("set_case_analysis", "set_logic_zero", "set_logic_one")


class TimerError(Exception):
    """The timer could not answer the boundary probes."""


def _listed(names, limit=LISTED):
    names = list(names)
    if len(names) <= limit:
        return ", ".join(names)
    return ", ".join(names[:limit]) + f" and {len(names) - limit} more"


def _ps(value):
    return f"{value * 1000:.1f} ps"


def _tcl_word(text):
    if any(character in text for character in "{}\\"):
        raise InputError(f"name {text} holds a brace or backslash, which the timer script "
                         "cannot quote")
    return "{" + text + "}"


# Timer runs

def run_sta(liberty, netlist, top, sdc, probes, work_dir, edits=None, sta="sta"):
    """Run the boundary script in a fresh timer process and return its parsed answers."""
    work_dir = Path(work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    probe_file = work_dir / "probes.tsv"
    probe_file.write_text("".join("\t".join(probe) + "\n" for probe in probes))
    out_file = work_dir / "answers.tsv"
    log_file = work_dir / "sta.log"
    if out_file.exists():
        out_file.unlink()
    edit_files = []
    if edits:
        edit_file = work_dir / "edits.tcl"
        edit_file.write_text("\n".join(edits) + "\n")
        edit_files.append(str(edit_file))
    env = dict(os.environ)
    env.update({"MP_LIBS": "\n".join(str(path) for path in liberty),
                "MP_NETLIST": "\n".join(str(path) for path in netlist),
                "MP_TOP": top,
                "MP_SDC": "\n".join(str(path) for path in sdc),
                "MP_EDITS": "\n".join(edit_files),
                "MP_PROBES": str(probe_file), "MP_OUT": str(out_file)})
    command = [sta, "-no_init", "-no_splash", "-exit", str(STA_SCRIPT)]
    try:
        with log_file.open("w") as log:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=STA_TIMEOUT)
    except FileNotFoundError as error:
        raise TimerError(f"cannot start {sta}: {error}") from error
    except subprocess.TimeoutExpired as error:
        raise TimerError(f"{sta} did not finish within {STA_TIMEOUT} s, see {log_file}") \
            from error
    text = out_file.read_text() if out_file.exists() else ""
    if result.returncode != 0 or not text.endswith("\n") or "\ndone\t" not in "\n" + text:
        tail = log_file.read_text(errors="replace").strip().splitlines()[-5:]
        raise TimerError(f"{sta} exited with status {result.returncode}, see {log_file}: "
                         + " | ".join(tail))
    return parse_answers(text, log_file)


@dataclass
class Answers:
    clocks: dict = field(default_factory=dict)
    tags: dict = field(default_factory=dict)
    paths: dict = field(default_factory=dict)
    slacks: dict = field(default_factory=dict)
    pin_clocks: dict = field(default_factory=dict)
    pulses: dict = field(default_factory=dict)

    def edge_time(self, clock, edge):
        entry = self.clocks.get(clock)
        if entry is None:
            return None
        wave = entry["waveform"]
        if len(wave) < 2:
            return None
        return wave[0] if edge == "rise" else wave[1]


def _number(text):
    return None if text == "-" else float(text)


def parse_answers(text, log_file):
    answers = Answers()
    missing = []
    for line in text.splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "clock":
            name, period, wave, generated, propagated = fields[1:6]
            answers.clocks[name] = {
                "period": float(period), "waveform": [float(value) for value in wave.split()],
                "generated": generated == "1", "propagated": propagated == "1",
                "sources": fields[6].split() if len(fields) > 6 else []}
        elif kind == "tag":
            probe, tag_kind, clock, edge, pin_rf, analysis, arrival, required = fields[1:9]
            answers.tags.setdefault(probe, []).append({
                "kind": tag_kind, "clock": clock, "edge": edge, "rf": pin_rf, "mm": analysis,
                "arrival": float(arrival), "required": _number(required)})
        elif kind == "path":
            probe, analysis = fields[1], fields[2]
            rf = None
            if analysis.startswith(("rise_", "fall_")):
                rf, analysis = analysis.split("_", 1)
            entry = None
            if fields[3] != "-":
                entry = {"slack": float(fields[3]), "start": fields[4], "end": fields[5],
                         "start_clock": fields[6], "end_clock": fields[7]}
            answers.paths.setdefault(probe, {})[(analysis, rf)] = entry
        elif kind == "slack":
            answers.slacks.setdefault(fields[1], {})[(fields[2], fields[3])] = (
                _number(fields[4]), _number(fields[5]))
        elif kind == "clocks":
            answers.pin_clocks.setdefault(fields[1], {})[fields[2]] = \
                fields[3] if len(fields) > 3 else ""
        elif kind == "pulse":
            answers.pulses.setdefault(fields[1], {})[(fields[2], fields[3])] = float(fields[4])
        elif kind == "missing":
            missing.append(fields[2])
    if missing:
        raise TimerError(f"the timer found no pin named {_listed(missing, 3)}, see {log_file}")
    return answers


# Parent design

class ParentDesign:
    """The wrapper netlist with the block linked under its instance."""

    def __init__(self, config, library, block_netlist):
        parent = config.parent
        self.config = config
        self.library = library
        self.netlist = list(parent.netlist) + list(block_netlist)
        self.top = parent.top
        self.instance = parent.instance
        self.prefix = parent.instance + "/"
        try:
            self.design = read_verilog(self.netlist, parent.top, library)
        except InputError as error:
            raise InputError(f"the parent does not link with the block: {error.message}",
                             error.file, error.line) from None
        module = self.design.hier_insts.get(parent.instance)
        if module is None:
            raise InputError(f"parent.instance {parent.instance} is not an instance of "
                             f"{parent.top}", config.path)
        if module != config.design.top:
            raise InputError(f"parent.instance {parent.instance} is a {module}, not a "
                             f"{config.design.top}", config.path)
        self.graph = TimingGraph(self.design, library)
        self.arcs = GraphArcs(self.design, library, self.graph)

    def inside(self, pin):
        return self.design.pin_name[pin].startswith(self.prefix)

    def port_sides(self, port):
        """(driver pins, pins inside the block, pins outside) on the net of a block port."""
        design = self.design
        net = design.hier_pins.get(self.prefix + port)
        if net is None or net < 0:
            return [], [], []
        pins = list(dict.fromkeys(list(design.net_drivers[net]) + list(design.net_loads[net])))
        inside = [pin for pin in pins if self.inside(pin)]
        outside = [pin for pin in pins if not self.inside(pin)]
        return list(design.net_drivers[net]), inside, outside

    def leaf(self, block_pin_name):
        return self.design.lookup_pin(self.prefix + block_pin_name)


@dataclass
class Side:
    """One mode of one side: its constraints, constants, clocks and data-path view."""
    name: str
    design: object
    constraints: object
    state: object
    network: object
    view: object
    waves: dict = field(default_factory=dict)
    derivations: dict | None = None

    def clock(self, name):
        return self.constraints.clocks.get(name)

    def verdict(self, name, options):
        """How a generated clock compares with its divider logic: proven, mismatch, ..."""
        return self.verdict_detail(name, options)[0]

    def verdict_detail(self, name, options):
        """(verdict, detail) of a generated clock, the detail saying why it is not proven."""
        if self.derivations is None:
            rules = ClockRules(self.network, self.name, options)
            rules.check_generated_clocks()
            self.derivations = {}
            for (clock, _), (kind, detail) in rules.derivations.items():
                if self.derivations.get(clock, (None, ""))[0] != "mismatch":
                    self.derivations[clock] = (kind, detail)
        return self.derivations.get(name, (None, ""))

    def chain(self, name):
        names = [name]
        while names[-1] in self.view.masters and self.view.masters[names[-1]] not in names:
            names.append(self.view.masters[names[-1]])
        return names

    def wave(self, name):
        """(period, [rise, fall]) of a clock, generated clocks derived along their chain."""
        if name in self.waves:
            return self.waves[name]
        self.waves[name] = None
        clock = self.clock(name)
        result = None
        if clock is not None:
            if clock.period is not None and clock.waveform:
                result = (clock.period, list(clock.waveform[:2]))
            elif clock.is_generated:
                master = clock.master or self.view.masters.get(name)
                master_wave = self.wave(master) if master else None
                if master_wave is not None:
                    stand_in = replace(self.clock(master), period=master_wave[0],
                                       waveform=list(master_wave[1]))
                    period, wave = clock.derive(stand_in)
                    result = (period, list(wave[:2]))
        self.waves[name] = result
        return result

    def wave_from(self, name, root, root_wave):
        """The waveform a clock would have if its chain started from root_wave at root."""
        if name == root:
            return root_wave
        clock = self.clock(name)
        master = (clock.master or self.view.masters.get(name)) if clock is not None else None
        if clock is None or not clock.is_generated or master is None:
            return None
        master_wave = self.wave_from(master, root, root_wave)
        if master_wave is None:
            return None
        stand_in = replace(self.clock(master), period=master_wave[0],
                           waveform=list(master_wave[1]))
        period, wave = clock.derive(stand_in)
        return (period, list(wave[:2]))

    def phase_step(self, name):
        """Shift by which a clock's phase is free: the master period of its nearest divider."""
        clock = self.clock(name)
        wave = self.wave(name)
        if wave is None:
            return None
        if clock is None or not clock.is_generated:
            return wave[0]
        master = clock.master or self.view.masters.get(name)
        dividing = bool(clock.edges) or (clock.divide_by or 1) > 1
        if master is None:
            return wave[0]
        if dividing:
            master_wave = self.wave(master)
            return master_wave[0] if master_wave else wave[0]
        return self.phase_step(master)

    def arrivals(self, pins):
        """Clock names and senses that reach any of the pins."""
        found = set()
        network = self.network
        for pin in pins:
            for clock, sense in network.arrivals.get(pin, ()):
                found.add((network.clock_names[clock], sense))
        return found

    def value(self, pin):
        value = self.state.value[pin]
        return None if value == UNKNOWN else int(value)


def make_side(name, design, library, graph, constraints, state=None, network=None, options=None,
              arcs=None):
    if state is None or network is None:
        state = ModeState(design, library, graph, constraints, arcs=arcs, name=name)
        network = ClockNetwork(state, options)
    view = mode_view(design, library, graph, ModeInput(name, constraints, state, network))
    return Side(name, design, constraints, state, network, view)


# Waveforms

def _inverted(period, wave):
    rise, fall = wave
    return [fall, rise + period]


def _pattern(period, wave):
    return sorted([(round((wave[0] % period) / period, 9) % 1.0, "r"),
                   (round((wave[1] % period) / period, 9) % 1.0, "f")])


def same_clock(block_wave, parent_wave, parent_sense, step, tolerance):
    """The block clock matches the parent clock at its pin, up to whole phase steps."""
    block_period, block_edges = block_wave
    parent_period, parent_edges = parent_wave
    if abs(block_period - parent_period) > tolerance + TIME_EPSILON:
        return False
    if parent_sense:
        parent_edges = _inverted(parent_period, parent_edges)
    steps = max(1, int(round(parent_period / step))) if step else 1
    for shift in range(steps):
        moved = [edge + shift * (step or 0.0) for edge in parent_edges]
        if _close_patterns(_pattern(block_period, block_edges), _pattern(parent_period, moved)):
            return True
    return False


def _close_patterns(first, second):
    if [kind for _, kind in first] != [kind for _, kind in second]:
        return False
    return all(min(abs(a - b), 1.0 - abs(a - b)) < 1e-6 for (a, _), (b, _) in zip(first, second))


def _ratio_text(ratio, root):
    if abs(ratio - 1.0) < 1e-6:
        return f"at the period of {root}"
    return f"at {ratio:g} times the period of {root}"


def _wave_text(wave, sense=0):
    if wave is None:
        return "an unknown waveform"
    period, edges = wave
    if sense:
        edges = _inverted(period, edges)
    text = f"period {_ps(period)}, edges {{{edges[0] * 1000:g} {edges[1] * 1000:g}}} ps"
    return text + (" inverted" if sense else "")


def unit_slip(unit_ns, block_value, parent_value):
    """The side whose value is the other's in the next smaller or larger time unit.

    In an SDC read in ns, a value written in ps comes out exactly 1000 times too large, and in
    one read in ps, a value written in ns comes out 1000 times too small.
    """
    if block_value is None or parent_value is None:
        return None
    if abs(block_value) < TIME_EPSILON or abs(parent_value) < TIME_EPSILON:
        return None
    if math.isclose(unit_ns, 1.0):
        larger = True
    elif math.isclose(unit_ns, 0.001):
        larger = False
    else:
        return None
    ratio = parent_value / block_value
    if math.isclose(ratio, UNIT_STEP, rel_tol=1e-6):
        return "parent" if larger else "block"
    if math.isclose(ratio, 1.0 / UNIT_STEP, rel_tol=1e-6):
        return "block" if larger else "parent"
    return None


def _slip_text(unit_ns):
    """(unit the value was written in, unit the timer reads) for a slip in this library."""
    return ("ps", "ns") if math.isclose(unit_ns, 1.0) else ("ns", "ps")


# The checks of one parent mode

class BoundaryMode:

    def __init__(self, checker, parent_mode, parent_side, block_side):
        self.checker = checker
        self.parent = checker.parent
        self.block_design = checker.block_design
        self.parent_mode = parent_mode
        self.mode = parent_mode.block_mode
        self.parent_side = parent_side
        self.block_side = block_side
        self.tolerance = checker.config.tolerance
        self.findings = []
        self.records = []
        self.clock_map = {}
        self.generated_map = {}
        self.excepted_ports = set()
        self.case_values = {}
        self.pending_cases = []
        self.work_dir = None
        self.pool = None

    def finding(self, severity, rule, command, objects, reason, record=None, location=None):
        file, line = (command.file, command.line) if command is not None else (None, None)
        if location is not None:
            file, line = location
        if self.parent_mode.name != self.mode:
            reason += f" (parent mode {self.parent_mode.name})"
        finding = Finding(severity, rule, self.mode, file, line, list(objects), reason)
        self.findings.append(finding)
        if record is not None:
            record.update({"rule": rule, "mode": self.mode, "parent_mode": self.parent_mode.name,
                           "file": file, "line": line, "objects": list(objects),
                           "reason": finding.reason})
            self.records.append(record)

    def where(self, command):
        if command is None or command.file is None:
            return "the netlist"
        return f"{self.checker.locate(command.file)}:{command.line}"

    def guarded(self, what, method):
        try:
            method()
        except InputError:
            raise
        except Exception as error:
            traceback.print_exc(file=sys.stderr)
            self.findings.append(tool_check(self.mode, what, f"{type(error).__name__}: {error}"))

    # Block ports and their pins in the parent

    def block_ports(self):
        design = self.block_design
        return sorted(design.ports.items(), key=lambda item: item[1])

    def clock_pins(self, block_pin):
        """Parent pins that carry what reaches a block clock source pin."""
        design = self.block_design
        name = design.pin_name[block_pin]
        if int(design.pin_inst[block_pin]) < 0:
            drivers, inside, _ = self.parent.port_sides(name)
            return inside or drivers
        pin = self.parent.leaf(name)
        return [] if pin is None else [pin]

    def block_clock_sources(self):
        """Block clocks by source pin, generated clocks apart."""
        sources = {}
        for name, clock in self.block_side.constraints.clocks.items():
            for pin in clock.source_pins:
                if isinstance(pin, (int, np.integer)):
                    sources.setdefault(int(pin), []).append(name)
        return sources

    # SDC-NO-MATCH in the parent's SDC

    def check_patterns(self):
        for file, line, text, reason in unmatched_patterns(self.parent_side.constraints):
            self.finding("error", "SDC-NO-MATCH", None, [text], f"the parent's {reason}",
                         location=(file, line))

    # BND-CLOCK

    def check_clocks(self):
        block = self.block_side
        parent = self.parent_side
        design = self.block_design
        tolerance = self.tolerance["period_ns"]
        sources = self.block_clock_sources()
        checked = set()

        for source, names in sorted(sources.items()):
            primary = [name for name in names if not block.clock(name).is_generated]
            if not primary:
                continue
            checked.add(source)
            pins = self.clock_pins(source)
            arriving = sorted(parent.arrivals(pins))
            source_name = design.pin_name[source]
            matched_parent = set()
            for name in primary:
                clock = block.clock(name)
                block_wave = block.wave(name)
                match = None
                for parent_clock, sense in arriving:
                    parent_wave = parent.wave(parent_clock)
                    step = parent.phase_step(parent_clock)
                    if block_wave and parent_wave and same_clock(block_wave, parent_wave, sense,
                                                                 step, tolerance):
                        match = (parent_clock, sense)
                        break
                if match is not None:
                    self.clock_map[name] = match
                    matched_parent.add(match)
                    continue
                if len(arriving) == 1:
                    self.clock_map[name] = arriving[0]
                self.report_clock(name, clock, source, source_name, arriving, pins)
            for parent_clock, sense in arriving:
                if (parent_clock, sense) in matched_parent:
                    continue
                if any(self.clock_map.get(name) == (parent_clock, sense) for name in primary):
                    continue
                self.report_extra_clock(source_name, parent_clock, sense, primary, pins)

        # Parent clocks reaching block inputs that carry no block clock
        for name, pin in self.block_ports():
            if pin in checked or design.port_dir[name] not in ("input", "inout"):
                continue
            drivers, inside, _ = self.parent.port_sides(name)
            arriving = sorted(parent.arrivals(inside or drivers))
            for parent_clock, sense in arriving:
                self.report_extra_clock(name, parent_clock, sense, [], inside or drivers)

    def descendants(self, clock_name):
        parent = self.parent_side
        return sorted(name for name in parent.constraints.clocks
                      if clock_name in parent.chain(name))

    def report_clock(self, name, clock, source, source_name, arriving, pins):
        block = self.block_side
        parent = self.parent_side
        if not self.times_registers(block, self.block_descendants(name)):
            return
        block_wave = block.wave(name)
        objects = [source_name, f"clock:{name}"]
        parent_names = self.parent_pin_names(pins)
        if not arriving:
            reason = (f"the block defines {name} ({_wave_text(block_wave)}) on {source_name}, "
                      f"but no parent clock reaches {self.parent.prefix + source_name} in this "
                      f"mode")
            record = {"kind": "clock", "direction": "change", "action": "new_clock",
                      "clock": name, "period": block_wave[0] if block_wave else None,
                      "waveform": block_wave[1] if block_wave else None,
                      "pins": parent_names, "endpoint_clocks": [name]}
            self.finding("error", "BND-CLOCK", clock.command, objects, reason, record)
            return
        parts = []
        for parent_clock, sense in arriving:
            parts.append(f"{parent_clock} ({_wave_text(parent.wave(parent_clock), sense)})")
        parent_clock, sense = arriving[0]
        parent_wave = parent.wave(parent_clock)
        direction = "change"
        judgement = "which differs in waveform or sense"
        if block_wave and parent_wave and abs(block_wave[0] - parent_wave[0]) > TIME_EPSILON:
            if block_wave[0] > parent_wave[0]:
                direction = "better"
                judgement = "so the block is signed off against a slower clock than it gets"
            else:
                direction = "worse"
                judgement = "so the block is signed off against a faster clock than it gets"
        reason = (f"the block defines {name} with {_wave_text(block_wave)} on {source_name}, "
                  f"but the parent delivers {_listed(parts)}, {judgement}")
        command = clock.command
        parent_clock_object = parent.clock(parent_clock)
        if parent_clock_object is not None and parent_clock_object.is_generated and \
                parent.verdict(parent_clock, self.checker.options) == "mismatch":
            command = parent_clock_object.command
            reason += (f". The parent's {parent_clock} disagrees with its own divider logic, so "
                       f"the parent's definition is the one to fix")
        elif block_wave and parent_wave:
            command, note = self.period_slip(clock, parent_clock, block_wave, parent_wave)
            reason += note
        if command is clock.command and parent_clock_object is not None and \
                parent_clock_object.command is not None:
            reason += (f". The parent defines {parent_clock} at "
                       f"{self.where(parent_clock_object.command)}")
        waveform = None
        if block_wave:
            waveform = block_wave[1] if not sense else _inverted(block_wave[0], block_wave[1])
        clocks = self.descendants(parent_clock)
        record = {"kind": "clock", "direction": direction, "action": "redefine",
                  "clock": parent_clock, "sources": self.parent_clock_sources(parent_clock),
                  "period": block_wave[0] if block_wave else None, "waveform": waveform,
                  "endpoint_clocks": clocks}
        # A pure phase shift leaves every path inside one clock alone, so it is put in place
        # as latency at the block's registers instead of on the parent's clock itself.
        if direction == "change" and block_wave and parent_wave:
            period = parent_wave[0]
            edges = _inverted(period, parent_wave[1]) if sense else parent_wave[1]
            rise = (block_wave[1][0] - edges[0]) % period
            fall = (block_wave[1][1] - edges[1]) % period
            drivers, _, _ = self.parent.port_sides(source_name) \
                if int(self.block_design.pin_inst[source]) < 0 else ([], [], [])
            if abs(rise - fall) < TIME_EPSILON:
                record.update(action="shift", pins=self.parent_pin_names(pins),
                              drivers=self.parent_pin_names(drivers), rise=rise, fall=fall)
        self.finding("error", "BND-CLOCK", command, objects, reason, record)

    def period_slip(self, clock, parent_clock, block_wave, parent_wave):
        """(command, note) where one side's period is the other's written in another unit."""
        parent = self.parent_side
        unit = self.checker.library.time_unit_ns
        slip = unit_slip(unit, block_wave[0], parent_wave[0])
        written, read = _slip_text(unit)
        lead = (f". The two periods differ by a factor of exactly {UNIT_STEP:g}, as a value "
                f"written in {written} does where the timer reads {read}")
        if slip == "block":
            return clock.command, f"{lead}, and the block's is the one so written"
        if slip == "parent":

            # Point at the clock whose -period sets the parent's chain, where the divider logic
            # proves every generated clock along it, so that no ratio can hold the factor
            chain = parent.chain(parent_clock)
            root = parent.clock(chain[-1])
            proven = all(parent.verdict(name, self.checker.options) == "proven"
                         for name in chain[:-1])
            if root is not None and not root.is_generated and root.command is not None \
                    and proven:
                return root.command, (f"{lead}, so the parent's {root.name} at "
                                      f"{self.where(root.command)} is the definition to fix")
        return clock.command, ""

    def report_extra_clock(self, port, parent_clock, sense, block_names, pins):
        parent = self.parent_side
        clock = parent.clock(parent_clock)
        objects = [port, f"clock:{parent_clock}"]
        if block_names:
            what = f"the block defines only {', '.join(block_names)} there"
        else:
            what = "the block defines no clock there"
        reason = (f"parent clock {parent_clock} ({_wave_text(parent.wave(parent_clock), sense)}) "
                  f"reaches {self.parent.prefix + port}, but {what}")
        record = {"kind": "clock", "direction": "change", "action": "stop",
                  "clock": parent_clock, "pins": self.parent_pin_names(pins),
                  "endpoint_clocks": self.descendants(parent_clock)}
        command = clock.command if clock is not None else None
        self.finding("error", "BND-CLOCK", command, objects, reason, record)

    def parent_pin_names(self, pins):
        return [self.parent.design.pin_name[pin] for pin in pins]

    def parent_clock_sources(self, clock_name):
        clock = self.parent_side.clock(clock_name)
        if clock is None:
            return []
        names = self.parent.design.pin_name
        return [names[int(pin)] for pin in clock.source_pins
                if isinstance(pin, (int, np.integer))]

    # BND-DERIVATION

    def check_derivation(self):
        block = self.block_side
        parent = self.parent_side
        design = self.block_design
        checked_targets = set()
        failed = set()
        generated = [(name, clock) for name, clock in block.constraints.clocks.items()
                     if clock.is_generated]
        for name, clock in sorted(generated, key=lambda item: (len(block.chain(item[0])),
                                                               item[0])):
            chain = block.chain(name)
            root = chain[-1]
            root_map = self.clock_map.get(root)
            block_wave = block.wave(name)
            root_wave = block.wave(root)
            for target in clock.source_pins:
                if not isinstance(target, (int, np.integer)):
                    continue
                target = int(target)
                target_name = design.pin_name[target]
                pins = self.clock_pins(target)
                checked_targets.update(pins)
                objects = [f"clock:{name}", target_name]

                # Skip a clock whose root the parent does not deliver, which BND-CLOCK reports
                if root_map is None:
                    continue
                parent_root = root_map[0]
                candidates = sorted(parent.arrivals(pins))
                matched = False
                for parent_clock, sense in candidates:
                    if parent_root not in parent.chain(parent_clock):
                        continue
                    if self.same_derivation(name, block_wave, root_wave, parent_clock, sense,
                                            parent_root):
                        matched = True
                        self.generated_map[name] = (parent_clock, sense)
                        break
                if matched:
                    continue
                failed.add(name)

                # Report only clocks that time something, and a clock under a failed master only
                # where its own step differs too, so that one defect gives one finding
                if not self.times_registers(block, self.block_descendants(name)):
                    continue
                if len(chain) > 1 and chain[1] in failed and self.same_step(name, chain[1],
                                                                            candidates):
                    continue
                self.report_derivation(name, clock, target_name, pins, candidates, parent_root,
                                       block_wave, root_wave, root, objects)

        # Parent generated clocks inside the block where the block has none
        for name, clock in sorted(parent.constraints.clocks.items()):
            if not clock.is_generated:
                continue
            for target in clock.source_pins:
                if not isinstance(target, (int, np.integer)) or not self.parent.inside(target):
                    continue
                if target in checked_targets:
                    continue
                block_pin = self.block_design.lookup_pin(
                    self.parent.design.pin_name[target][len(self.parent.prefix):])
                if block_pin is None:
                    continue
                self.compare_parent_generated(name, clock, target, block_pin)

    def block_descendants(self, clock_name):
        block = self.block_side
        return sorted(name for name in block.constraints.clocks
                      if clock_name in block.chain(name))

    def times_registers(self, side, clock_names):
        """Whether any of the clocks reaches a register clock pin in this mode."""
        network = side.network
        wanted = {network.clock_index[name] for name in clock_names
                  if name in network.clock_index}
        return any(clock in wanted for pin in network.register_clock_pins()
                   for clock, _ in network.arrivals.get(pin, ()))

    def same_step(self, name, master, candidates):
        """The block clock relates to its master as a parent clock there relates to its own."""
        block = self.block_side
        parent = self.parent_side
        block_wave, master_wave = block.wave(name), block.wave(master)
        if block_wave is None or master_wave is None:
            return False
        for parent_clock, _ in candidates:
            chain = parent.chain(parent_clock)
            if len(chain) < 2:
                continue
            parent_wave, parent_master = parent.wave(parent_clock), parent.wave(chain[1])
            if parent_wave and parent_master and abs(
                    block_wave[0] / master_wave[0] - parent_wave[0] / parent_master[0]) < 1e-6:
                return True
        return False

    def same_derivation(self, name, block_wave, root_wave, parent_clock, sense, parent_root):
        parent = self.parent_side
        parent_wave = parent.wave(parent_clock)
        parent_root_wave = parent.wave(parent_root)
        if None in (block_wave, root_wave, parent_wave, parent_root_wave):
            return False
        block_ratio = block_wave[0] / root_wave[0]
        parent_ratio = parent_wave[0] / parent_root_wave[0]
        if abs(block_ratio - parent_ratio) > 1e-6:
            return False
        root = self.block_side.chain(name)[-1]
        derived = self.block_side.wave_from(name, root, parent_root_wave)
        if derived is None:
            return False
        step = parent.phase_step(parent_clock)
        return same_clock(derived, parent_wave, sense, step, self.tolerance["period_ns"])

    def report_derivation(self, name, clock, target_name, pins, candidates, parent_root,
                          block_wave, root_wave, root, objects):
        parent = self.parent_side
        parent_target = self.parent.prefix + target_name
        block_ratio = block_wave[0] / root_wave[0] if block_wave and root_wave else None
        ratio_text = _ratio_text(block_ratio, root) if block_ratio else \
            f"from {root} at an unknown ratio"
        lead = (f"the block derives {name} on {target_name} {ratio_text} "
                f"({_wave_text(block_wave)})")
        chained = sorted(((clock_name, sense) for clock_name, sense in candidates
                          if parent_root in parent.chain(clock_name)),
                         key=lambda item: (item[0] != name, item))
        other = chained[0] if chained else (candidates[0] if candidates else None)
        direction = "change"
        if other is None:
            reason = (f"{lead}, but no parent clock reaches {parent_target} in this mode")
        else:
            parent_clock, sense = other
            parent_wave = parent.wave(parent_clock)
            root_wave_parent = parent.wave(parent_root)
            chain = " < ".join(parent.chain(parent_clock))
            if chained and parent_wave and root_wave_parent:
                parent_ratio = parent_wave[0] / root_wave_parent[0]
                if block_ratio and abs(block_ratio - parent_ratio) > 1e-6:
                    direction = "better" if block_ratio > parent_ratio else "worse"
                detail = _ratio_text(parent_ratio, parent_root)
            else:
                detail = f"from another root than {parent_root}"
            reason = (f"{lead}, but the parent gives {parent_clock} {detail} there "
                      f"({chain}, {_wave_text(parent_wave, sense)})")
        command = clock.command
        if other is not None:
            block_verdict = self.block_side.verdict(name, self.checker.options)
            parent_verdict, parent_detail = parent.verdict_detail(other[0], self.checker.options)
            parent_object = parent.clock(other[0])
            if parent_verdict == "mismatch" and block_verdict != "mismatch" \
                    and parent_object is not None:
                command = parent_object.command
                reason += (f". The divider logic agrees with the block, so the parent's "
                           f"{other[0]} is the definition to fix")
            elif parent_verdict == "unproven" and block_verdict == "proven" \
                    and parent_object is not None:
                command = parent_object.command
                reason += (f". The divider logic proves the block's {name} but not the "
                           f"parent's {other[0]} ({parent_detail}), so the parent's "
                           f"definition is the one to fix")
            elif block_verdict == "mismatch" and parent_verdict != "mismatch":
                reason += ". The divider logic agrees with the parent"
            elif block_verdict == "unproven" and parent_verdict == "proven":
                reason += f". The divider logic proves the parent's {other[0]} but not the block's"
        master = clock.master or self.block_side.view.masters.get(name)
        master_map = self.clock_map.get(master) or self.generated_map.get(master)
        record = {"kind": "derivation", "direction": direction, "action": "generated",
                  "clock": other[0] if other else name, "new": other is None,
                  "source": None if clock.source_pin is None
                  else self.parent.prefix + clock.source_pin if isinstance(clock.source_pin, str)
                  else self.parent.prefix + self.block_design.pin_name[int(clock.source_pin)],
                  "master": master_map[0] if master_map else master,
                  "divide_by": clock.divide_by, "multiply_by": clock.multiply_by,
                  "duty_cycle": clock.duty_cycle, "edges": clock.edges,
                  "edge_shift": clock.edge_shift, "invert": clock.invert,
                  "combinational": clock.combinational,
                  "targets": self.parent_pin_names(pins),
                  "endpoint_clocks": self.descendants(other[0]) if other else [name]}
        self.finding("error", "BND-DERIVATION", command, objects, reason, record)

    def compare_parent_generated(self, name, clock, target, block_pin):
        parent = self.parent_side
        block = self.block_side
        arriving = sorted(block.arrivals([block_pin]))
        parent_wave = parent.wave(name)
        chain = parent.chain(name)
        target_name = self.parent.design.pin_name[target]
        for block_clock, sense in arriving:
            block_chain = block.chain(block_clock)
            root_map = self.clock_map.get(block_chain[-1])
            if root_map is None or root_map[0] not in chain:
                continue
            block_wave = block.wave(block_clock)
            if block_wave is None or parent_wave is None:
                continue
            root_wave = block.wave(block_chain[-1])
            parent_root_wave = parent.wave(root_map[0])
            if root_wave and parent_root_wave and abs(
                    block_wave[0] / root_wave[0] - parent_wave[0] / parent_root_wave[0]) < 1e-6:
                derived = block.wave_from(block_clock, block_chain[-1], parent_root_wave)
                if derived is not None and same_clock(
                        (derived[0], _inverted(*derived) if sense else derived[1]), parent_wave,
                        0, parent.phase_step(name), self.tolerance["period_ns"]):
                    return
        block_text = _listed(f"{block_clock} ({_wave_text(block.wave(block_clock), sense)})"
                             for block_clock, sense in arriving) or "no clock"
        reason = (f"the parent generates {name} ({' < '.join(chain)}, "
                  f"{_wave_text(parent_wave)}) on {target_name}, where the block has "
                  f"{block_text} and no generated clock of its own")
        record = {"kind": "derivation", "direction": "change", "action": "stop",
                  "clock": name, "pins": [target_name],
                  "endpoint_clocks": self.descendants(name)}
        self.finding("error", "BND-DERIVATION", clock.command,
                     [f"clock:{name}", self.block_design.pin_name[block_pin]], reason, record)

    # BND-CASE

    def check_cases(self):
        block = self.block_side
        parent = self.parent_side
        design = self.block_design
        for items in (block.constraints.logic_values, block.constraints.case_values):
            for pin, value, command in items:
                if value not in (0, 1) or not isinstance(pin, (int, np.integer)):
                    continue
                pin = int(pin)
                name = design.pin_name[pin]
                if int(design.pin_inst[pin]) < 0:
                    drivers, inside, _ = self.parent.port_sides(name)
                    pins = inside or drivers
                else:
                    leaf = self.parent.leaf(name)
                    pins = [] if leaf is None else [leaf]
                if not pins:
                    continue
                values = {parent.value(parent_pin) for parent_pin in pins}
                parent_value = values.pop() if len(values) == 1 else None
                self.case_values[name] = (value, parent_value)
                if parent_value == value:
                    continue
                parent_command = None
                stale = None
                if parent_value is None:
                    reason = (f"{command.name} holds {name} at {value} in the block, but the "
                              f"parent leaves {self.parent.prefix + name} free in this mode, so "
                              f"the block drops timing that the parent has")
                    stale, pattern = self.stale_case(name)
                    if stale is not None:
                        reason += (f". The parent's {stale.name} at {self.where(stale)} names "
                                   f"'{pattern}', which matches nothing in the parent, so that "
                                   f"line is the one to fix")
                else:
                    source, parent_command = self.constant_source(pins[0])
                    reason = (f"{command.name} holds {name} at {value} in the block, but "
                              f"{source} holds {self.parent.prefix + name} at {parent_value} in "
                              f"the parent")
                record = {"kind": "case", "direction": "change", "value": value,
                          "pins": self.parent_pin_names(pins)}
                self.pending_cases.append((name, command, parent_command, stale, reason,
                                           record))

    def stale_case(self, name):
        """(command, pattern) of a parent case value that names the block pin by its own name
        under an instance path that matches nothing, such as the block's path before the
        wrapper was restructured."""
        parts = name.split("/")
        for command in self.parent_side.constraints.commands:
            if command.name not in CASE_COMMANDS:
                continue
            for pattern in command.patterns:
                words = pattern.text.split("/")
                if pattern.objects or len(words) <= len(parts):
                    continue
                if all(pattern_regex(word).match(part)
                       for word, part in zip(words[-len(parts):], parts)):
                    return command, pattern.text
        return None, None

    def finish_cases(self, modes):
        """Report case mismatches at the parent's line where the parent's own case value on
        the pin matches nothing, or where the parent holds a pin alike in two modes that the
        block tells apart and reads different SDC files in them.

        A parent that reads the same files in the finding's mode as in such another mode has
        one mode for both, so the finding stays at the block's line.
        """
        for name, command, parent_command, stale, reason, record in self.pending_cases:
            block_value, parent_value = self.case_values[name]
            shared = []
            apart = []
            for other in modes:
                if other is self or name not in other.case_values:
                    continue
                other_block, other_parent = other.case_values[name]
                if parent_command is None or other_parent != parent_value \
                        or other_block == block_value or other_block != other_parent:
                    continue
                if _same_files(self.parent_mode.sdc, other.parent_mode.sdc):
                    shared.append(other)
                else:
                    apart.append(other)
            location = command
            if stale is not None:
                location = stale
            elif shared:
                other = shared[0]
                reason += (f". The parent reads the same SDC files in mode "
                           f"{other.parent_mode.name}, where the block holds "
                           f"{other.case_values[name][0]}, so the parent has one mode for both "
                           f"and the block's value is the one to check")
            elif apart:
                other = apart[0]
                location = parent_command
                reason += (f". The parent also holds it at {parent_value} in mode "
                           f"{other.parent_mode.name}, where the block holds "
                           f"{other.case_values[name][0]}, so the parent's value is the one to "
                           f"fix")
            self.finding("error", "BND-CASE", location, [name], reason, record)

    def constant_source(self, pin):
        state = self.parent_side.state
        design = self.parent.design
        seen = set()
        stack = [pin]
        causes = []
        first = None
        while stack and len(seen) < 10000:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = state.value_source.get(current)
            if source is None:
                continue
            kind, what = source
            if kind == "net":
                stack.append(what)
            elif kind == "cell":
                stack.extend(other for other in design.inst_pins[what].values()
                             if design.pin_dir[other] == "input"
                             and state.value[other] != UNKNOWN)
            elif kind in ("case", "logic"):
                causes.append(f"{what.name} at {self.where(what)}")
                first = first or what
            elif kind == "tie":
                causes.append(f"tie cell {design.inst_name[what]}")
            elif kind == "netlist":
                causes.append(f"the constant net {design.net_name[what]}")
        causes = list(dict.fromkeys(causes))
        return (_listed(causes, 2) if causes else "the parent netlist"), first

    # BND-EXCEPTION

    def check_exceptions(self):
        parent = self.parent_side
        block = self.block_side
        design = self.block_design
        parent_cover = [(exception, covered_pins(parent.view, exception))
                        for exception in parent.constraints.exceptions]
        block_cover = [(exception, covered_pins(block.view, exception))
                       for exception in block.constraints.exceptions]
        if not any(mask is not None for _, mask in parent_cover + block_cover):
            return
        groups = {}
        for name, pin in self.block_ports():
            direction = design.port_dir[name]
            _, inside, outside = self.parent.port_sides(name)
            side_pins = inside if direction == "input" else outside
            if not side_pins:
                continue
            on_parent = [exception for exception, mask in parent_cover
                         if mask is not None and mask[side_pins].any()]
            on_block = [exception for exception, mask in block_cover
                        if mask is not None and mask[pin]]
            if any(exception.kind == "false" for exception in on_parent):
                self.excepted_ports.add(name)
            parent_keys = {exception_key(exception): exception for exception in on_parent}
            block_keys = {exception_key(exception): exception for exception in on_block}
            if set(parent_keys) == set(block_keys):
                continue
            only_parent = [parent_keys[key] for key in parent_keys if key not in block_keys]
            only_block = [block_keys[key] for key in block_keys if key not in parent_keys]
            key = (self.bus_of(name), tuple(id(exception) for exception in only_parent),
                   tuple(id(exception) for exception in only_block))
            groups.setdefault(key, (only_parent, only_block, []))[2].append(name)
        for only_parent, only_block, ports in groups.values():
            self.report_exception(sorted(ports, key=_bit_order), only_parent, only_block)

    def report_exception(self, ports, only_parent, only_block):
        hier = [self.parent.prefix + port for port in ports]
        parts = []
        for exception in only_parent:
            parts.append(f"the parent's {exception_text(exception)} at "
                         f"{self.where(exception.command)} "
                         f"covers paths through {_listed(hier)}")
        for exception in only_block:
            parts.append(f"the block's {exception_text(exception)} at "
                         f"{self.where(exception.command)} covers paths through "
                         f"{_listed(ports)}")
        missing = "the block has no matching exception" if not only_block else \
            "the parent has none like it" if not only_parent else "they differ"
        reason = ". ".join(part[0].upper() + part[1:] for part in parts) + f", and {missing}"
        command = only_block[0].command if only_block else only_parent[0].command
        if only_block and not only_parent:
            direction_text = "better"
        elif only_parent and not only_block:
            direction_text = "worse" if any(exception.kind == "false"
                                            for exception in only_parent) else "change"
        else:
            direction_text = "change"
        record = {"kind": "exception", "direction": direction_text, "pins": hier,
                  "add": [exception_tcl(exception, hier) for exception in only_block],
                  "remove": [exception_reset_tcl(exception, self.parent.design)
                             for exception in only_parent]}
        self.finding("error", "BND-EXCEPTION", command, ports, reason, record)

    # BND-IO-OPTIMISTIC and BND-IO-PESSIMISTIC

    def io_probes(self):
        """Timer probes: data tags at every block port and clock tags at every block clock."""
        design = self.block_design
        names = self.parent.design.pin_name
        probes = []
        for name, pin in self.block_ports():
            direction = design.port_dir[name]
            if direction not in ("input", "output"):
                continue
            _, inside, outside = self.parent.port_sides(name)
            side = inside if direction == "input" else outside
            if side:
                probes.append(["tags", f"io:{name}"] + [names[other] for other in side])
        for source, clocks in sorted(self.block_clock_sources().items()):
            pins = self.clock_pins(source)[:CLOCK_PROBE_PINS]
            if pins:
                probes.append(["tags", f"clk:{design.pin_name[source]}"]
                              + [names[other] for other in pins])
        return probes

    def check_io(self, answers):
        design = self.block_design
        block = self.block_side
        clock_sources = self.block_clock_sources()
        delays = {}
        for delay in block.constraints.io_delays:
            if isinstance(delay.port, (int, np.integer)):
                delays.setdefault(int(delay.port), []).append(delay)
        groups = {}
        other_clock = []
        for name, pin in self.block_ports():

            # Leave clock ports and constant pins to BND-CLOCK and BND-CASE
            direction = design.port_dir[name]
            if direction not in ("input", "output") or pin in clock_sources:
                continue
            if block.value(pin) is not None:
                continue
            drivers, inside, outside = self.parent.port_sides(name)
            side = inside if direction == "input" else outside
            if not side or any(self.parent_side.value(other) is not None for other in side):
                continue
            tags = [tag for tag in answers.tags.get(f"io:{name}", []) if tag["kind"] == "data"]
            for result in self.compare_port(name, direction, delays.get(pin, []), tags, answers,
                                            side, drivers):
                if result.get("problem") == "clock":
                    other_clock.append(result)
                    continue
                key = (self.bus_of(name), direction, result["rule"], result["mm"],
                       result.get("problem"))
                groups.setdefault(key, []).append(result)
        for result in self.retime_other_clock(other_clock):
            key = (self.bus_of(result["port"]), result["direction"], result["rule"], result["mm"],
                   result.get("problem"))
            groups.setdefault(key, []).append(result)

        # Report each bus once for each rule and analysis
        for key, results in sorted(groups.items(), key=lambda item: str(item[0])):
            self.report_io(sorted(results, key=lambda result: _bit_order(result["port"])))

    def retime_other_clock(self, results):
        """Class the budgets that name another clock or edge than the parent launches on.

        The block's delay is put in place in the parent as confirmation puts it, and the worst
        slack through the pin is compared before and after, so that the class and the margin
        are the timer's. A delay whose clock the parent lacks keeps the optimistic class.
        """
        from .confirm import Plan, delay_reached

        if not results:
            return []
        # Plan one cut for each port, whichever analyses it fails in
        kept = []
        plans = []
        by_port = {}
        for result in results:
            plan = by_port.get(result["port"])
            if plan is None:
                pin = {"port": result["port"], "hier": self.parent.prefix + result["port"],
                       "side": result["side"], "drivers": result["drivers"],
                       "direction": result["direction"], "mm": result["mm"], "rf": None,
                       "delays": result["delays"]}
                plan = by_port[result["port"]] = Plan(len(by_port), {"kind": "io",
                                                                      "pins": [pin]})
            if plan.problem:
                kept.append(result)
            else:
                plans.append((plan, result))
        if not plans:
            return kept
        unique = list({id(plan): plan for plan, _ in plans}.values())

        # Time the parent as it is and with every such delay in place, in the pool of the
        # other timer runs so that no more of them run at once
        config = self.checker.config
        folder = Path(self.work_dir) / f"sta_{self.parent_mode.name}_other_clock"
        before = self.pool.submit(run_sta, config.liberty, self.parent.netlist, self.parent.top,
                                  self.parent_mode.sdc,
                                  [probe for plan in unique for probe in plan.baseline],
                                  folder / "baseline")
        after = self.pool.submit(run_sta, config.liberty, self.parent.netlist, self.parent.top,
                                 self.parent_mode.sdc,
                                 [probe for plan in unique for probe in plan.variant],
                                 folder / "variant",
                                 edits=[edit for plan in unique for edit in plan.edits])
        try:
            before, after = before.result(), after.result()
        except TimerError as error:
            self.findings.append(tool_check(
                self.mode, "the re-timing of budgets on another clock", str(error),
                objects=sorted({result["port"] for _, result in plans})))
            return kept + [result for _, result in plans]

        tolerance = self.tolerance["io_delay_ns"]
        for plan, result in plans:
            analysis = result["mm"]
            probe = plan.probe("pin0")
            plan.record["pins"][0]["mm"] = analysis
            reached = delay_reached(plan, 0, after)
            changes = {}
            lost = []
            for rf in ("rise", "fall"):
                old = before.paths.get(probe, {}).get((analysis, rf))
                new = after.paths.get(probe, {}).get((analysis, rf))
                if old is None:
                    continue
                if new is None:
                    lost.append((rf, old))
                else:
                    changes[rf] = (new["slack"] - old["slack"], old, new)
            if lost and not reached:
                kept.append(result)
                continue
            found = dict(result, slacks=changes)
            if lost:
                rf, old = lost[0]
                found.update(rule="BND-IO-OPTIMISTIC", problem="clock untimed", rf=rf,
                             margin=None, untimed=old)
            elif any(change > tolerance for change, _, _ in changes.values()):
                rf = max(changes, key=lambda edge: changes[edge][0])
                found.update(rule="BND-IO-OPTIMISTIC", problem="clock value", rf=rf,
                             margin=changes[rf][0])
            elif changes and all(-change > tolerance for change, _, _ in changes.values()):
                rf = min(changes, key=lambda edge: -changes[edge][0])
                found.update(rule="BND-IO-PESSIMISTIC", problem="clock value",
                             rf=None if len(changes) == 2 else rf, margin=-changes[rf][0],
                             worst_rf=rf)
            else:
                continue
            kept.append(found)
        return kept

    def bus_of(self, name):
        for bus, members in self.block_design.port_bus.items():
            if name in members:
                return bus
        return name

    def expand_delays(self, delays):
        """Block delay values by (analysis, data edge): {(clock, clock_fall): (value, delay)}."""
        table = {(mm, rf): {} for mm in ("max", "min") for rf in ("rise", "fall")}
        for delay in delays:
            analyses = [mm for mm in ("max", "min") if getattr(delay, mm)]
            edges = ["rise", "fall"] if delay.rise_fall == "rise_fall" else [delay.rise_fall]
            for mm in analyses:
                for rf in edges:
                    entry = table[(mm, rf)]
                    if not delay.add:
                        entry.clear()
                    entry[(delay.clock, bool(delay.clock_fall))] = (delay.value, delay)
        return table

    def reference(self, block_clock, clock_fall, answers, analysis):
        """Parent clock, parent edge and clock arrival at the block's clock pin."""
        block = self.block_side
        mapping = self.clock_map.get(block_clock) or self.generated_map.get(block_clock)
        clock = block.clock(block_clock)
        if mapping is None or clock is None:
            return None
        parent_clock, sense = mapping
        block_edge = "fall" if clock_fall else "rise"
        parent_edge = block_edge if not sense else ("rise" if clock_fall else "fall")
        source = next((int(pin) for pin in clock.source_pins
                       if isinstance(pin, (int, np.integer))), None)
        arrival = None
        if not self.propagated(parent_clock, answers):
            edge_time = answers.edge_time(parent_clock, parent_edge)
            if edge_time is None:
                return None
            latency = self.ideal_latency(parent_clock, parent_edge, analysis)
            return parent_clock, parent_edge, edge_time + latency, source
        if source is not None:
            probe = f"clk:{self.block_design.pin_name[source]}"
            for tag in answers.tags.get(probe, []):
                if tag["kind"] == "clock" and tag["clock"] == parent_clock \
                        and tag["edge"] == parent_edge and tag["rf"] == block_edge \
                        and tag["mm"] == analysis:
                    arrival = tag["arrival"]
        if arrival is None:
            arrival = answers.edge_time(parent_clock, parent_edge)
        if arrival is None:
            return None
        return parent_clock, parent_edge, arrival, source

    def propagated(self, parent_clock, answers):
        entry = answers.clocks.get(parent_clock)
        return bool(entry and entry["propagated"])

    def ideal_latency(self, parent_clock, edge, analysis):
        """Source and network latency that the parent's SDC gives an ideal clock.

        The timer's clock tags at a pin carry the delays of the cells they passed even for an
        ideal clock, while its checks use the ideal edge, so the latency is taken from the SDC.
        """
        total = 0.0
        for kind in (True, False):
            found = None
            for latency in self.parent_side.constraints.latencies:
                if latency.pins or parent_clock not in latency.clocks or latency.source != kind:
                    continue
                if latency.rise_fall not in ("rise_fall", edge):
                    continue
                if latency.min_max not in ("min_max", analysis):
                    continue
                found = latency.value
            total += found or 0.0
        return total

    def launch_latency(self, parent_clock, edge, answers, analysis):
        """Clock arrival less edge time where a parent clock enters the block."""
        edge_time = answers.edge_time(parent_clock, edge)
        if edge_time is None:
            return 0.0
        if not self.propagated(parent_clock, answers):
            return self.ideal_latency(parent_clock, edge, analysis)
        for name, mapping in list(self.clock_map.items()) + list(self.generated_map.items()):
            if mapping[0] != parent_clock:
                continue
            clock = self.block_side.clock(name)
            for pin in clock.source_pins:
                if not isinstance(pin, (int, np.integer)):
                    continue
                probe = f"clk:{self.block_design.pin_name[int(pin)]}"
                for tag in answers.tags.get(probe, []):
                    if tag["kind"] == "clock" and tag["clock"] == parent_clock \
                            and tag["edge"] == edge and tag["mm"] == analysis:
                        return tag["arrival"] - edge_time
        return 0.0

    def compare_port(self, name, direction, delays, tags, answers, side, drivers):
        table = self.expand_delays(delays)
        tolerance = self.tolerance["io_delay_ns"]
        names = self.parent.design.pin_name
        results = []
        effective = [self.delay_record(delay, mm, rf, value)
                     for (mm, rf), entries in table.items()
                     for (value, delay) in entries.values()]
        base = {"port": name, "direction": direction, "side": [names[pin] for pin in side],
                "drivers": [names[pin] for pin in drivers], "delays": effective}
        for analysis in ("max", "min"):
            timed = [tag for tag in tags if tag["mm"] == analysis and tag["required"] is not None
                     and tag["clock"] != "unclocked"]
            block_entries = [table[(analysis, rf)] for rf in ("rise", "fall")]
            if not timed:
                if any(block_entries) and name not in self.excepted_ports:
                    results.append(dict(base, rule="BND-IO-UNTIMED", mm=analysis,
                                        problem="untimed", margin=None, rf=None))
                continue
            if not any(block_entries):
                clocks = sorted({tag["clock"] for tag in timed})
                results.append(dict(base, rule="BND-IO-OPTIMISTIC", mm=analysis,
                                    problem="no delay", margin=None, rf=timed[0]["rf"],
                                    parent_clocks=clocks))
                continue
            comparisons = []
            for tag in timed:
                entries = table[(analysis, tag["rf"])]
                compared = None
                for (block_clock, clock_fall), (value, delay) in entries.items():
                    if block_clock is None:
                        continue
                    if direction == "input":
                        compared = self.compare_input(tag, block_clock, clock_fall, value,
                                                      answers, analysis)
                    else:
                        compared = self.compare_output(tag, block_clock, clock_fall, value,
                                                       answers, analysis)
                    if compared is not None:
                        compared.update(command=delay.command, rf=tag["rf"])
                        break
                if compared is None:
                    comparisons.append({"problem": "clock", "tag": tag, "rf": tag["rf"],
                                        "command": next(iter(entries.values()))[1].command
                                        if entries else delays[0].command})
                else:
                    comparisons.append(compared)
            clock_problems = [item for item in comparisons if item.get("problem") == "clock"]
            if clock_problems:
                item = clock_problems[0]
                results.append(dict(base, rule="BND-IO-OPTIMISTIC", mm=analysis, problem="clock",
                                    margin=None, rf=item["rf"], command=item["command"],
                                    parent_clocks=sorted({entry["tag"]["clock"] + " "
                                                          + entry["tag"]["edge"]
                                                          for entry in clock_problems})))
                continue
            optimistic = [item for item in comparisons if item["optimism"] > tolerance]
            if optimistic:
                worst = max(optimistic, key=lambda item: item["optimism"])
                results.append(dict(base, rule="BND-IO-OPTIMISTIC", mm=analysis,
                                    problem="value", margin=worst["optimism"], **_values(worst)))
                continue
            if comparisons and all(-item["optimism"] > tolerance for item in comparisons):
                least = min(comparisons, key=lambda item: -item["optimism"])
                results.append(dict(base, rule="BND-IO-PESSIMISTIC", mm=analysis,
                                    problem="value", margin=-least["optimism"], **_values(least)))
        return results

    def compare_input(self, tag, block_clock, clock_fall, value, answers, analysis):
        """Optimism of a block input delay: how much later the parent's data really is.

        Data and clock arrivals are taken from the same analysis, because the timer removes
        the early and late spread of their common clock path as reconvergence pessimism.
        """
        reference = self.reference(block_clock, clock_fall, answers, analysis)
        if reference is None:
            return None
        parent_clock, parent_edge, arrival, _ = reference
        if tag["clock"] != parent_clock or tag["edge"] != parent_edge:
            return None
        equivalent = tag["arrival"] - arrival
        optimism = equivalent - value if analysis == "max" else value - equivalent
        return {"optimism": optimism, "block": value, "parent": equivalent,
                "clock": parent_clock, "edge": parent_edge, "block_clock": block_clock}

    def compare_output(self, tag, block_clock, clock_fall, value, answers, analysis):
        """Optimism of a block output delay against the requirement of the parent's capture."""
        mapping = self.clock_map.get(block_clock) or self.generated_map.get(block_clock)
        if mapping is None:
            return None
        capture_clock, sense = mapping
        block_edge = "fall" if clock_fall else "rise"
        capture_edge = block_edge if not sense else ("rise" if clock_fall else "fall")
        capture_time = answers.edge_time(capture_clock, capture_edge)
        launch_time = answers.edge_time(tag["clock"], tag["edge"])
        if capture_time is None or launch_time is None:
            return None
        period = answers.clocks[capture_clock]["period"]
        if period <= 0:
            return None
        steps = math.floor((launch_time - capture_time) / period + TIME_EPSILON) + 1
        setup_edge = capture_time + steps * period
        edge_time = setup_edge if analysis == "max" else setup_edge - period
        latency = self.launch_latency(tag["clock"], tag["edge"], answers, analysis)
        equivalent = edge_time - tag["required"] + latency
        optimism = equivalent - value if analysis == "max" else value - equivalent
        return {"optimism": optimism, "block": value, "parent": equivalent,
                "clock": capture_clock, "edge": capture_edge, "block_clock": block_clock,
                "launch": f"{tag['clock']} {tag['edge']}"}

    def delay_record(self, delay, analysis, edge, value):
        mapping = None
        if delay.clock is not None:
            mapping = self.clock_map.get(delay.clock) or self.generated_map.get(delay.clock)
        reference = None
        clock_fall = bool(delay.clock_fall)
        if mapping is not None:
            clock = self.block_side.clock(delay.clock)
            source = next((int(pin) for pin in clock.source_pins
                           if isinstance(pin, (int, np.integer))), None)
            if source is not None:
                pins = self.clock_pins(source)
                if pins:
                    reference = self.parent.design.pin_name[pins[0]]
            clock_fall = clock_fall != bool(mapping[1])
        return {"clock": mapping[0] if mapping else None, "block_clock": delay.clock,
                "block_clock_fall": bool(delay.clock_fall),
                "clock_fall": clock_fall, "min_max": analysis, "rise_fall": edge,
                "value": value, "reference": reference}

    def report_io(self, results):
        first = results[0]
        rule = first["rule"]
        analysis = first["mm"]
        direction = first["direction"]
        ports = [result["port"] for result in results]
        hier = [self.parent.prefix + port for port in ports]
        what = "input" if direction == "input" else "output"
        check = "setup" if analysis == "max" else "hold"
        command = first.get("command") or next(
            (delay.command for result in results for delay in self.block_delays(result["port"])),
            None)
        problem = first.get("problem")
        if problem == "untimed":
            reason = (f"the parent times no path through {_listed(hier)} in this mode "
                      f"({analysis} analysis), so the block's {what} delay there is not "
                      f"compared with the parent and bounds nothing at the boundary")
        elif problem == "no delay":
            reason = (f"the parent times {check} paths through {_listed(hier)} launched by "
                      f"{_listed(first['parent_clocks'])}, but the block has no -{analysis} "
                      f"{what} delay on {_listed(ports)}, so the block leaves them untimed")
        elif problem == "clock":
            reason = (f"the parent's {check} paths through {_listed(hier)} are launched by "
                      f"{_listed(first['parent_clocks'])}, which no -{analysis} {what} delay of "
                      f"the block on {_listed(ports)} names, so the block times them against "
                      f"another clock or edge")
        elif problem in ("clock untimed", "clock value"):
            named = sorted({f"{delay['block_clock']} "
                            f"{'fall' if delay['block_clock_fall'] else 'rise'}"
                            for result in results for delay in result["delays"]
                            if delay["min_max"] == analysis and delay["block_clock"]})
            lead = (f"the block's -{analysis} {what} delay on {_listed(ports)} is given against "
                    f"{_listed(named)}, while the parent's {check} paths through {_listed(hier)} "
                    f"are launched by {_listed(first['parent_clocks'])}")
            if problem == "clock untimed":
                old = first["untimed"]
                reason = (f"{lead}. With the block's delay in place the parent times no "
                          f"{check} path through the pin, where it had {_ps(old['slack'])} of "
                          f"slack to {old['end']}, so the block leaves those paths untimed")
            else:
                worst = max(results, key=lambda result: result["margin"]) \
                    if rule == "BND-IO-OPTIMISTIC" else \
                    min(results, key=lambda result: result["margin"])
                edge = worst["rf"] or worst["worst_rf"]
                _, old, new = worst["slacks"][edge]
                if rule == "BND-IO-OPTIMISTIC":
                    judgement = (f"optimistic by up to {_ps(worst['margin'])} and signs off "
                                 f"{check} paths that fail in the parent")
                else:
                    judgement = (f"pessimistic by at least {_ps(worst['margin'])}, which "
                                 f"naming the parent's launch clock and edge gives back to the "
                                 f"block's {check} timing")
                reason = (f"{lead}. With the block's delay in place, the worst {check} slack "
                          f"through {self.parent.prefix + worst['port']} ({edge} data) goes from "
                          f"{_ps(old['slack'])} to {_ps(new['slack'])}, so the block's budget "
                          f"is {judgement}")
        else:
            margins = [result["margin"] for result in results]
            block_values = sorted({round(result["block"], 6) for result in results})
            parent_values = [result["parent"] for result in results]
            quantity = ("data arrival less the clock arrival at the block's clock pin"
                        if direction == "input" else
                        "clock edge plus launch latency less the parent's required time")
            parent_text = _span(parent_values)
            block_text = ", ".join(_ps(value) for value in block_values)
            if rule == "BND-IO-OPTIMISTIC":
                judgement = (f"optimistic by up to {_ps(max(margins))}, so the block signs off "
                             f"{check} paths that fail in the parent")
            else:
                judgement = (f"pessimistic by about {_ps(min(margins))}, a margin the block "
                             f"owner can give back to the block's {check} timing")
            reason = (f"the block's -{analysis} {what} delay of {block_text} on "
                      f"{_listed(ports)} against {first['clock']} {first['edge']} is {judgement}. "
                      f"The parent gives {parent_text} ({quantity}, "
                      f"{first['rf']} data, worst of {len(results)} pin"
                      f"{'s' if len(results) > 1 else ''})")
        pins = []
        for result in results:
            pins.append({"port": result["port"], "hier": self.parent.prefix + result["port"],
                         "side": result["side"], "drivers": result["drivers"],
                         "direction": result["direction"],
                         "mm": result["mm"], "rf": result.get("rf"),
                         "delays": result["delays"]})
        record = {"kind": "io", "direction": "better" if rule == "BND-IO-OPTIMISTIC"
                  else "worse", "pins": pins}
        location = None
        if command is None:
            location = (None, None)
        elif problem != "untimed":
            command, note = self.io_side(results, command)
            reason += note
        # A port that the parent never times has no budget to compare, and no re-timing can show
        # a change there, so it is information rather than a mismatch
        severity = {"BND-IO-OPTIMISTIC": "error", "BND-IO-UNTIMED": "info"}.get(rule, "warning")
        self.finding(severity, rule, command, ports, reason, record, location)

    # Which side holds an I/O delay defect

    def io_side(self, results, command):
        """(command, note): the parent's delay where every port of a finding shows the parent's
        delay to hold the defect, else the block's command with what the block's side shows."""
        found = [self.io_fault(result) for result in results]
        if all(item is not None and item[0] == "parent" for item in found) and \
                len({id(item[1]) for item in found}) == 1:
            return found[0][1], found[0][2]
        for item in found:
            if item is not None and item[0] == "block":
                return command, item[2]
        lines = []
        for result in results:
            for delay in self.parent_delays(result):
                text = f"{delay.command.name} at {self.where(delay.command)}"
                if text not in lines:
                    lines.append(text)
        if lines:
            return command, f". The parent's value comes from the {_listed(lines, 2)}"
        return command, ""

    def io_fault(self, result):
        """(side, command, note) from a port's own delays, where they tell which side is wrong."""
        name = result["port"]
        direction = result["direction"]
        analysis = result["mm"]
        port = self.straight_port(name, direction)
        if port is None:
            return None
        parent_table = self.expand_delays(self.port_delays(port))
        block_table = self.expand_delays(self.block_delays(name))
        edges = [result["rf"]] if result.get("rf") else ["rise", "fall"]
        for rf in edges:
            parent_entries = parent_table[(analysis, rf)]
            block_entries = block_table[(analysis, rf)]
            if not parent_entries or not block_entries:
                continue
            found = self.divided_fault(name, direction, block_entries, parent_entries) or \
                self.value_slip(block_entries, parent_entries)
            if found is not None:
                return found
        return None

    def port_delays(self, port):
        return [delay for delay in self.parent_side.constraints.io_delays
                if isinstance(delay.port, (int, np.integer)) and int(delay.port) == port]

    def parent_delays(self, result):
        """The parent's delays that apply to a result at a straight-through port."""
        port = self.straight_port(result["port"], result["direction"])
        if port is None:
            return []
        table = self.expand_delays(self.port_delays(port))
        edges = [result["rf"]] if result.get("rf") else ["rise", "fall"]
        return [delay for rf in edges for _, delay in table[(result["mm"], rf)].values()]

    def straight_port(self, name, direction):
        """The parent port wired straight to a block port, with nothing else on its side."""
        drivers, _, outside = self.parent.port_sides(name)
        pins = drivers if direction == "input" else outside
        if len(pins) != 1 or int(self.parent.design.pin_inst[pins[0]]) >= 0:
            return None
        return int(pins[0])

    def divided_fault(self, name, direction, block_entries, parent_entries):
        """A port whose block registers are on a divided clock must be timed by the parent on
        that clock or a phase of it, so a parent delay on another clock holds the defect."""
        block = self.block_side
        parent = self.parent_side
        tolerance = self.tolerance["period_ns"]
        clocks = self.port_clocks(self.block_design.ports[name], direction)
        if len(clocks) != 1:
            return None
        divided = next(iter(clocks))
        if not self.divided(divided):
            return None
        image = self.generated_map.get(divided) or self.clock_map.get(divided)
        if image is None:
            return None

        # The block's own delay must name the port's clock or a phase of it
        step = block.phase_step(divided)
        for block_clock, _ in block_entries:
            if block_clock != divided and not _phase_of(block.wave(block_clock),
                                                        block.wave(divided), step, tolerance):
                return None

        step = parent.phase_step(image[0])
        wrong = [(clock, delay) for (clock, _), (_, delay) in parent_entries.items()
                 if clock != image[0] and not _phase_of(parent.wave(clock) if clock else None,
                                                        parent.wave(image[0]), step,
                                                        tolerance)]
        if len(wrong) != len(parent_entries):
            return None
        clock, delay = wrong[0]
        what = "registers that launch it" if direction == "output" else \
            "registers that capture it"
        note = (f". The block's {what} are on the divided clock {divided}, which the parent "
                f"delivers as {image[0]}, but the parent's {delay.command.name} at "
                f"{self.where(delay.command)} times {self.parent.prefix + name} against "
                f"{clock or 'no clock'}, neither that clock nor a phase of it, so the parent's "
                f"delay is the one to fix")
        return "parent", delay.command, note

    def value_slip(self, block_entries, parent_entries):
        """A delay on one side that is the other side's value written in another unit."""
        unit = self.checker.library.time_unit_ns
        written, read = _slip_text(unit)
        for block_value, block_delay in block_entries.values():
            for parent_value, parent_delay in parent_entries.values():
                slip = unit_slip(unit, block_value, parent_value)
                if slip is None:
                    continue
                lead = (f". The block's {_ps(block_value)} and the parent's {_ps(parent_value)} "
                        f"at {self.where(parent_delay.command)} differ by a factor of exactly "
                        f"{UNIT_STEP:g}, as a value written in {written} does where the timer "
                        f"reads {read}")
                if slip == "parent":
                    return "parent", parent_delay.command, \
                        f"{lead}, so the parent's delay is the one to fix"
                return "block", block_delay.command, \
                    f"{lead}, and the block's is the one so written"
        return None

    def port_clocks(self, pin, direction):
        """Clocks of the block registers where the paths of a port start or end."""
        view = self.block_side.view
        design = self.block_design
        clocks = set()
        if direction == "output":
            for start in view.starts_behind(view.backward([pin])):
                if int(design.pin_inst[start]) >= 0:
                    clocks |= view.start_clocks.get(start, set())
        else:
            reached = view.forward([pin]) & view.end_mask
            for end in np.nonzero(reached)[0].tolist():
                if view.end_kind.get(end) != "port":
                    clocks |= view.end_clocks.get(end, set())
        return clocks

    def divided(self, name):
        """Whether a block clock is generated at a longer period than its master's."""
        block = self.block_side
        clock = block.clock(name)
        if clock is None or not clock.is_generated:
            return False
        master = clock.master or block.view.masters.get(name)
        wave, master_wave = block.wave(name), block.wave(master) if master else None
        return bool(wave and master_wave and wave[0] > master_wave[0] + TIME_EPSILON)

    def block_delays(self, port):
        pin = self.block_design.ports.get(port)
        return [delay for delay in self.block_side.constraints.io_delays
                if isinstance(delay.port, (int, np.integer)) and int(delay.port) == pin]


def _phase_of(wave, reference, step, tolerance):
    """Whether a waveform is the reference's up to whole phase steps."""
    if wave is None or reference is None:
        return False
    return same_clock(wave, reference, 0, step, tolerance)


def _same_files(first, second):
    return [os.path.realpath(path) for path in first] == [os.path.realpath(path)
                                                           for path in second]


def _bit_order(name):
    base, _, index = name.partition("[")
    return (base, int(index.rstrip("]")) if index.rstrip("]").isdigit() else -1, name)


def _span(values):
    low, high = min(values), max(values)
    if abs(high - low) < 5e-5:
        return _ps(low)
    return f"{_ps(low)} to {_ps(high)}"


def _values(item):
    return {key: item[key] for key in ("block", "parent", "clock", "edge", "rf", "command")
            if key in item}


# Exceptions

def covered_pins(view, exception):
    """Pins on the timed paths of an exception, stage by stage, or None when it has none."""
    points = Points(view, exception)
    if points.has_from:
        starts = set(points.from_starts)
        for clock in points.from_clocks:
            starts |= set(view.launch_starts.get(clock, ()))
    else:
        starts = set()
        for pins in view.launch_starts.values():
            starts |= set(pins)
    if not starts:
        return None
    stages = [view.seeds_of(sorted(starts))]
    if not stages[0].size:
        return None
    reached = view.forward(stages[0])
    for mask in points.thru_masks:
        hits = reached & mask
        if not hits.any():
            return None
        stages.append(np.nonzero(hits)[0])
        reached = view.forward(stages[-1])
    ends = reached & (view.end_mask | (points.to_mask if points.path_delay else False))
    if points.has_to:
        selected = ends & points.to_mask
        for clock in points.to_clocks:
            mask = view.capture_masks.get(clock)
            if mask is not None:
                selected |= ends & mask
        ends = selected
    if not ends.any():
        return None
    covered = np.zeros(view.pin_count, dtype=bool)
    targets = np.nonzero(ends)[0]
    for seeds in reversed(stages):
        segment = view.forward(seeds) & view.backward(targets)
        covered |= segment
        on_segment = seeds[segment[seeds]]
        if not on_segment.size:
            return None
        targets = on_segment
    return covered


def exception_key(exception):
    value = None if exception.value is None else round(float(exception.value), 6)
    return (exception.kind, exception.min_max, value,
            exception.use_end_clock if exception.kind == "multicycle" else None)


def exception_text(exception):
    text = KIND_TEXT.get(exception.kind, exception.kind)
    if exception.kind == "multicycle":
        text += f" of {exception.value}"
    elif exception.value is not None:
        text += f" of {_ps(exception.value)}"
    if exception.min_max == "max":
        text += " (setup)"
    elif exception.min_max == "min" and exception.kind not in ("min_delay",):
        text += " (hold)"
    return text


def _exception_flags(exception):
    flags = []
    if exception.kind in ("false", "multicycle"):
        if exception.min_max == "max":
            flags.append("-setup")
        elif exception.min_max == "min":
            flags.append("-hold")
    if exception.kind == "multicycle":
        flags.append("-end" if exception.use_end_clock else "-start")
    return flags


def exception_tcl(exception, hier_pins):
    """The block's exception applied to the paths through its pins in the parent."""
    command = {"false": "set_false_path", "multicycle": "set_multicycle_path",
               "max_delay": "set_max_delay", "min_delay": "set_min_delay"}[exception.kind]
    words = [command] + _exception_flags(exception)
    words += ["-through", "[get_pins {" + " ".join(_tcl_word(pin) for pin in hier_pins) + "}]"]
    if exception.kind == "multicycle":
        words.append(str(int(exception.value)))
    elif exception.value is not None:
        words.append(f"[sta::time_sta_ui {exception.value * 1e-9}]")
    return " ".join(words)


def exception_reset_tcl(exception, design):
    """unset_path_exceptions naming the same objects as a parent exception."""
    words = ["unset_path_exceptions"]
    if exception.min_max == "max":
        words.append("-setup")
    elif exception.min_max == "min":
        words.append("-hold")

    def objects(refs, clocks):
        parts = []
        pins = [design.pin_name[int(ref.name)] for ref in refs
                if ref.kind in ("pin", "port") and isinstance(ref.name, (int, np.integer))]
        pins += [str(ref.name) for ref in refs
                 if ref.kind == "pin" and not isinstance(ref.name, (int, np.integer))]
        cells = [design.inst_name[int(ref.name)] if isinstance(ref.name, (int, np.integer))
                 else str(ref.name) for ref in refs if ref.kind == "cell"]
        nets = [design.net_name[int(ref.name)] if isinstance(ref.name, (int, np.integer))
                else str(ref.name) for ref in refs if ref.kind == "net"]
        if pins:
            parts.append("[concat " + " ".join(f"[sta::find_pin {_tcl_word(name)}]"
                                               for name in pins) + "]")
        if cells:
            parts.append("[get_cells {" + " ".join(_tcl_word(name) for name in cells) + "}]")
        if nets:
            parts.append("[get_nets {" + " ".join(_tcl_word(name) for name in nets) + "}]")
        if clocks:
            parts.append("[get_clocks {" + " ".join(_tcl_word(name) for name in clocks) + "}]")
        return "[concat " + " ".join(parts) + "]"

    if exception.from_objects or exception.from_clocks:
        words += ["-from", objects(exception.from_objects, exception.from_clocks)]
    for group in exception.throughs:
        words += ["-through", objects(group, [])]
    if exception.to_objects or exception.to_clocks:
        words += ["-to", objects(exception.to_objects, exception.to_clocks)]
    return " ".join(words)


# Entry point

class BoundaryChecker:

    def __init__(self, config, library, block_design, block_netlist, options=None):
        self.config = config
        self.library = library
        self.block_design = block_design
        self.block_netlist = list(block_netlist)
        self.options = options if options is not None else config.options
        self.parent = ParentDesign(config, library, self.block_netlist)
        self.locate = config_locations(config)

    def run(self, block_modes, work_dir, wanted=None, say=print):
        """Findings and confirmation records of every parent mode whose block mode is wanted.

        block_modes maps a block mode name to (constraints, network) from the block's own
        check. A missing network is computed here.
        """
        findings = []
        records = []
        modes = []
        for parent_mode in self.config.parent.modes:
            if wanted and parent_mode.block_mode not in wanted:
                continue
            entry = block_modes.get(parent_mode.block_mode)
            if entry is None:
                findings.append(tool_check(parent_mode.block_mode, "the boundary checks",
                                           f"the clocks of block mode {parent_mode.block_mode} "
                                           f"could not be traced", objects=[parent_mode.name]))
                continue
            modes.append((parent_mode, entry))

        # Evaluate the parent modes and start one timer run each
        prepared = []
        for parent_mode, (constraints, network) in modes:
            say(f"boundary: parent mode {parent_mode.name} against block mode "
                f"{parent_mode.block_mode}")
            parent_constraints = evaluate_mode(self.parent.design, self.library, parent_mode.name,
                                               parent_mode.sdc)
            parent_side = make_side(parent_mode.name, self.parent.design, self.library,
                                    self.parent.graph, parent_constraints, options=self.options,
                                    arcs=self.parent.arcs)
            block_graph = network.mode.graph if network is not None else None
            if network is None:
                block_graph = TimingGraph(self.block_design, self.library)
            block_side = make_side(parent_mode.block_mode, self.block_design, self.library,
                                   block_graph, constraints,
                                   state=network.mode if network is not None else None,
                                   network=network, options=self.options)
            mode = BoundaryMode(self, parent_mode, parent_side, block_side)
            mode.work_dir = work_dir
            prepared.append(mode)

        # Clock mapping comes first because the timer probes name the block's clocks
        for mode in prepared:
            mode.guarded("the parent's pattern check", mode.check_patterns)
            mode.guarded("the boundary clock check", mode.check_clocks)
            mode.guarded("the boundary derivation check", mode.check_derivation)

        jobs = {}
        with ThreadPoolExecutor(max_workers=STA_WORKERS) as pool:
            for mode in prepared:
                mode.pool = pool
                probes = mode.io_probes()
                folder = Path(work_dir) / f"sta_{mode.parent_mode.name}"
                jobs[mode.parent_mode.name] = pool.submit(
                    run_sta, self.config.liberty, self.parent.netlist, self.parent.top,
                    mode.parent_mode.sdc, probes, folder)
            for mode in prepared:
                mode.guarded("the boundary case check", mode.check_cases)
            for mode in prepared:
                mode.guarded("the boundary case check", lambda: mode.finish_cases(prepared))
                mode.guarded("the boundary exception check", mode.check_exceptions)
            for mode in prepared:
                try:
                    answers = jobs[mode.parent_mode.name].result()
                except TimerError as error:
                    mode.findings.append(tool_check(
                        mode.mode, "the boundary I/O delay check", str(error),
                        objects=[mode.parent_mode.name]))
                    continue
                say(f"boundary: parent mode {mode.parent_mode.name}: {len(answers.tags)} "
                    f"probes answered by the timer")
                mode.guarded("the boundary I/O delay check", lambda: mode.check_io(answers))
        for mode in prepared:
            findings.extend(mode.findings)
            records.extend(mode.records)
        return findings, records


def write_records(path, config, checker, records):
    document = {"config": os.path.abspath(config.path),
                "parent_netlist": [os.path.abspath(path) for path in checker.parent.netlist],
                "records": records}
    Path(path).write_text(json.dumps(document, indent=1, default=_jsonable) + "\n")


def _jsonable(value):
    if isinstance(value, (np.integer,)):
        return int(value)
    if isinstance(value, (np.floating,)):
        return float(value)
    raise TypeError(f"cannot write {type(value).__name__}")


def check_boundary(config, library, block_design, block_netlist, block_modes, out_dir,
                   wanted=None, say=print):
    """Every boundary rule in every configured parent mode, with boundary.json for confirm."""
    out_dir = Path(out_dir)
    work_dir = out_dir / "boundary"
    work_dir.mkdir(parents=True, exist_ok=True)
    checker = BoundaryChecker(config, library, block_design, block_netlist)
    say(f"boundary: read {config.parent.top} with {len(checker.parent.design.inst_name)} "
        f"instances")
    findings, records = checker.run(block_modes, work_dir, wanted=wanted, say=say)
    # Name each file as findings.json does, since confirm matches the two by file and line
    for record in records:
        if record.get("file"):
            record["file_path"] = checker.locate.absolute(record["file"])
            record["file"] = checker.locate(record["file"])
        if record.get("reason"):
            record["reason"] = checker.locate.text(record["reason"])
    write_records(out_dir / RECORD_FILE, config, checker, records)
    return findings
