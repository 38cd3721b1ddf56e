"""Clock-domain crossing rules"""

import hashlib
import sys
import traceback
from collections import deque
from dataclasses import replace

import numpy as np

from .exceptions import (KIND_TEXT, TYPE_PRIORITY, Points, _dual_seeds, _edge_matches, analyses,
                         from_thru_to_priority, listed, replaces, reset_region)
from .findings import Finding, tool_check
from .modes import SENSE_NONE, UNKNOWN
from .reach import FALL, RISE, _sweep, bit_pins, mode_inputs, mode_view, to_bits

DEFAULT_SYNC_STAGES = 2
DEFAULT_GRAY_TRANSITIONS = 1000000
MAX_GROWTH = 24
MAX_FREE_INITIAL = 6
MAX_PAIR_LEAVES = 8
MAX_GATE_CONE = 2000
MAX_GATE_INPUTS = 8
REGISTER_KINDS = ("flop", "latch", "macro")
HOLDING_GATES = ("forces one constant and another gate of the hop the other, so together they "
                 "hold a value as an enable does, where a reset forces only one")

# Setup is the timer's max analysis and hold its min analysis
ANALYSES = ("max", "min")
OTHER_ANALYSIS = {"max": "min", "min": "max"}
WAIVING = {"max": ("false", "max_delay"), "min": ("false", "min_delay")}
HOP_KINDS = ("false", "multicycle", "max_delay", "min_delay")
EDGE_TEXT = {0: "rising", 1: "falling"}
ALL_STARTS = object()


def check_crossings(design, library, graph, modes, options=None):
    """Crossing, synchronizer and Gray-pointer rules in every mode."""
    findings = []
    proofs = {}
    views = []
    for mode in mode_inputs(modes):
        try:
            view = mode_view(design, library, graph, mode)
            views.append(view)
            findings.extend(_ModeCrossings(view, options, proofs).run())
        except Exception as error:
            traceback.print_exc(file=sys.stderr)
            findings.append(tool_check(mode.name, "the crossing checks",
                                       f"{type(error).__name__}: {error}"))
    return findings


def _option(options, name, default):
    if options is None:
        return default
    if isinstance(options, dict):
        return options.get(name, default)
    return getattr(options, name, default)


# Netlist helpers

class Netlist:
    """Drivers, loads, registers and transparent cells of a design."""

    def __init__(self, view):
        self.view = view
        self.design = view.design
        self.cells = view.library.cells
        design = self.design
        self.transparent = {}
        for inst, cell_name in enumerate(design.inst_cell):
            cell = self.cells[cell_name]
            if cell.kind in ("buffer", "inverter"):
                pins = design.inst_pins[inst]
                inputs = [pins[name] for name in cell.inputs() if name in pins]
                outputs = [pins[name] for name in cell.outputs() if name in pins]
                if len(inputs) == 1 and len(outputs) == 1:
                    self.transparent[inst] = (inputs[0], outputs[0], cell.kind == "inverter")

    def cell(self, inst):
        return self.cells[self.design.inst_cell[inst]]

    def driver(self, pin):
        """The single driver of the net a load pin sits on, or None."""
        design = self.design
        net = int(design.pin_net[pin])
        if net < 0:
            return None
        drivers = design.net_drivers[net]
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, pin):
        design = self.design
        net = int(design.pin_net[pin])
        if net < 0:
            return []
        return [load for load in design.net_loads[net] if load != pin]

    def data_pin(self, inst):
        """The one non-constant data pin of a flip-flop, or None."""
        cell = self.cell(inst)
        seq = cell.seq
        if cell.kind != "flop" or seq is None or seq.next_state is None or seq.banks:
            return None
        pins = self.design.inst_pins[inst]
        data = [pins[name] for name in seq.next_state.pins if name in pins
                and not self.view.constant[pins[name]]]
        return data[0] if len(data) == 1 else None

    def constant_data(self, inst):
        cell = self.cell(inst)
        seq = cell.seq
        if cell.kind != "flop" or seq is None or seq.next_state is None:
            return False
        pins = self.design.inst_pins[inst]
        names = [name for name in seq.next_state.pins if name in pins]
        return bool(names) and all(self.view.constant[pins[name]] for name in names)

    def outputs(self, inst):
        pins = self.design.inst_pins[inst]
        cell = self.cell(inst)
        return [pins[name] for name in cell.outputs() if name in pins]

    def reset_pins(self, inst):
        """Non-constant pins of a register's asynchronous clear and preset."""
        seq = self.cell(inst).seq
        pins = self.design.inst_pins[inst]
        found = []
        for expr in (seq.clear, seq.preset) if seq is not None else ():
            if expr is None:
                continue
            for name in expr.pins:
                pin = pins.get(name)
                if pin is not None and not self.view.constant[pin]:
                    found.append(pin)
        return found

    def clock_pin(self, inst):
        seq = self.cell(inst).seq
        if seq is None or seq.clock_pin is None:
            return None
        return self.design.inst_pins[inst].get(seq.clock_pin)


class Chain:
    """A synchronizer: a foreign source register and the stages that follow it."""

    def __init__(self, source, stages, hops, kind):
        self.source = source
        self.stages = stages
        self.hops = hops
        self.kind = kind

    @property
    def last(self):
        return self.stages[-1]


class _Resolved:
    """One exception of a mode, its points and the regions that later -reset_path commands
    take from it."""

    def __init__(self, exception, points, order):
        self.exception = exception
        self.points = points
        self.order = order
        self.regions = []


class _Short:
    """Why the exceptions on an endpoint node leave some of its paths timed: the -reset_path
    commands that took paths away, the waivers that match only part of them, and the start
    nodes behind it."""

    def __init__(self, resets=(), partial=(), behind=None):
        self.resets = list(resets)
        self.partial = list(partial)
        self.behind = behind


class _Behind:
    """Start nodes of one launch clock edge behind an endpoint node, found when needed."""

    def __init__(self, crossings, launch, launch_edge, node, seeds, owners):
        self.crossings = crossings
        self.key = (launch, launch_edge, node)
        self.node = node
        self.seeds = seeds
        self.owners = owners

    def all(self):
        cache = self.crossings.behind_cache
        if self.key not in cache:
            cache[self.key] = self.sweep(None)
        return cache[self.key]

    def around(self, stop):
        """Start nodes with a path to the endpoint node that avoids the stop nodes."""
        return self.sweep(stop)

    def sweep(self, stop):
        dual = self.crossings.view.dual()
        seeds = np.asarray([self.node], dtype=np.int64)
        reached = np.zeros(dual.node_count, dtype=bool)
        reached[seeds] = True
        _sweep(dual.backward_start, dual.backward_node, seeds, reached, stop)
        hit = reached[self.seeds]
        if stop is not None:
            hit &= ~stop[self.seeds]
        return set(self.owners[hit].tolist())


def _path_priority(exception, analysis, from_pins=None, to_pins=None):
    """OpenSTA's priority of the part of an exception that takes one path."""
    value = TYPE_PRIORITY[exception.kind] + from_thru_to_priority(exception, from_pins, to_pins)
    if exception.kind == "multicycle":
        if exception.min_max == "min_max":
            value += 1
        elif exception.min_max == analysis:
            value += 2
    return value


def _through(forced, inverted, constant):
    """Constants that gates can force on a net, carried through one more cell."""
    after = {value ^ inverted for value in forced}
    if constant is not None:
        after.add(constant)
    return frozenset(after)


def _components(count, linked):
    """Index lists of the connected components of a relation, each in index order."""
    parent = list(range(count))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(count):
        for second in range(first + 1, count):
            if find(first) != find(second) and linked(first, second):
                parent[find(first)] = find(second)
    groups = {}
    for index in range(count):
        groups.setdefault(find(index), []).append(index)
    return list(groups.values())


def _looseness(item):
    """Sort key that puts the tighter of two exceptions of equal priority first."""
    exception = item.exception
    value = exception.value or 0
    return -value if exception.kind == "min_delay" else value


class _ModeCrossings:

    def __init__(self, view, options, proofs):
        self.view = view
        self.design = view.design
        self.mode = view.name
        self.options = options
        self.proofs = proofs
        self.sync_stages = int(_option(options, "sync_stages", DEFAULT_SYNC_STAGES))
        self.max_transitions = int(_option(options, "gray_max_transitions",
                                           DEFAULT_GRAY_TRANSITIONS))
        self.netlist = Netlist(view)
        self.findings = []
        self.functions = view.state.arcs.functions
        self.foreign_masks = {}
        self.gate_cache = {}
        self.gate_problems = {}
        self.domain_cache = {}
        self.stopped = {}
        self.stage_notes = {}
        self.reads_cache = {}

    def finding(self, severity, rule, command, objects, reason):
        file = getattr(command, "file", None)
        line = getattr(command, "line", None)
        self.findings.append(Finding(severity, rule, self.mode, file, line, list(objects),
                                     reason))

    def name(self, pin):
        return self.design.pin_name[pin]

    def inst_name(self, inst):
        return self.design.inst_name[inst]

    def run(self):
        self.find_domains()
        self.find_reach()
        self.find_synchronizers()
        self.resolve_exceptions()
        self.find_crossings()
        self.check_waived()
        self.check_hops()
        self.check_gray()
        return self.findings

    # Register domains

    def find_domains(self):
        view = self.view
        netlist = self.netlist
        self.clocks_of = {}
        self.roots_of = {}
        for inst, cell_name in enumerate(self.design.inst_cell):
            cell = netlist.cells[cell_name]
            if cell.kind not in ("flop", "latch", "macro"):
                continue
            clocks = set()
            for pin_name in cell.clock_pins:
                pin = self.design.inst_pins[inst].get(pin_name)
                if pin is not None:
                    clocks |= view.start_clocks.get(pin, set()) or {
                        view.network.clock_names[index]
                        for index, _ in view.network.arrivals.get(pin, ())}
            if clocks:
                self.clocks_of[inst] = frozenset(clocks)
                self.roots_of[inst] = frozenset(view.root(clock) for clock in clocks)

    def foreign(self, first, second):
        roots_first = self.roots_of.get(first)
        roots_second = self.roots_of.get(second)
        return bool(roots_first and roots_second and not roots_first & roots_second)

    # Synchronizers

    def find_synchronizers(self):
        netlist = self.netlist
        design = self.design
        self.chains = []
        self.first_stage = {}
        self.reset_sync = set()
        for inst in sorted(self.roots_of):
            if netlist.cell(inst).kind != "flop":
                continue
            if netlist.constant_data(inst) and netlist.reset_pins(inst):
                stages, _ = self.follow(inst)
                if len(stages) >= self.sync_stages:
                    self.reset_sync.update(stages)
                continue
            data = netlist.data_pin(inst)
            if data is None:
                continue
            driver, steps, ports = self.trace_source(data, self.roots_of[inst])
            if driver is None:
                continue
            source = int(design.pin_inst[driver])
            if source < 0 or netlist.cell(source).kind != "flop":
                continue
            if driver not in self.view.launch_to_set or not self.foreign(source, inst):
                continue
            stages, hops = self.follow(inst, ports)
            entry_hop = [driver] + [pin for step in reversed(steps) for pin in step] + [data]
            chain = Chain(source, stages, [entry_hop] + hops,
                          "data" if len(stages) >= self.sync_stages else "short")
            self.first_stage[inst] = chain
            if chain.kind == "data":
                self.chains.append(chain)

    def follow(self, inst, ports=frozenset()):
        """Stages that follow a first stage, each feeding only the next.

        ports are the reset ports that gate the first stage's input. A hop may be gated by a
        port only where the same port gates the stage before it.
        """
        netlist = self.netlist
        roots = self.roots_of.get(inst, frozenset())
        stages = [inst]
        hops = []
        current = inst
        while True:
            finals = []
            for output in netlist.outputs(current):
                finals.extend((output, load, path, used)
                              for load, path, used in self.stage_loads(output, roots, ports))
            if len(finals) == 1 and finals[0][1] in self.stopped:
                self.stage_notes[current] = self.stopped[finals[0][1]]
            if len(finals) != 1:
                break
            output, load, path, ports = finals[0]
            following = int(self.design.pin_inst[load])
            if following < 0 or following in stages or netlist.data_pin(following) != load:
                break
            if self.clocks_of.get(following) != self.clocks_of.get(inst):
                break
            hops.append([output] + path + [load])
            stages.append(following)
            current = following
        return stages, hops

    # Gates that a synchronizer may contain

    def find_reach(self):
        """Pins reached from the launches of each clock, and of each root."""
        view = self.view
        self.launch_reach = {}
        self.root_reach = {}
        for launch in sorted(name for name in view.launch_starts if name is not None):
            if launch not in view.clocks:
                continue
            reached = view.forward(view.seeds_of(sorted(view.launch_starts[launch])))
            self.launch_reach[launch] = reached
            root = view.root(launch)
            earlier = self.root_reach.get(root)
            self.root_reach[root] = reached if earlier is None else earlier | reached

    def foreign_mask(self, roots):
        """Pins that data launched in a root outside roots reaches, or None."""
        if roots not in self.foreign_masks:
            mask = None
            for root, reached in self.root_reach.items():
                if root in roots:
                    continue
                mask = reached.copy() if mask is None else mask | reached
            self.foreign_masks[roots] = mask
        return self.foreign_masks[roots]

    def trace_source(self, load, roots):
        """Driver of a first stage's data pin, through transparent cells and held gates, the
        steps taken and the reset ports of those gates.

        Each step is an (input pin, output pin) pair, listed from the stage back to the driver.
        At a gate the one input that foreign data reaches is followed.
        """
        netlist = self.netlist
        design = self.design
        foreign = self.foreign_mask(roots)
        steps = []
        ports = set()
        seen = set()
        inverted = False
        forced = set()
        current = netlist.driver(load)
        while current is not None and current not in seen:
            seen.add(current)
            inst = int(design.pin_inst[current])
            if inst < 0:
                break
            entry = netlist.transparent.get(inst)
            if entry is not None and entry[1] == current:
                step_input = entry[0]
                inverted ^= entry[2]
            else:
                if foreign is None:
                    break
                pins = design.inst_pins[inst]
                candidates = [pin for pin in pins.values() if design.pin_dir[pin] == "input"
                              and not self.view.constant[pin] and foreign[pin]]
                if len(candidates) > 1:
                    self.stopped[load] = (f"gate {design.inst_name[inst]} in front of it "
                                          f"merges {len(candidates)} inputs from other domains")
                if len(candidates) != 1:
                    break
                passed = self.gate_output(inst, candidates[0], roots)
                if passed is None or passed[0] != current:
                    problem = self.gate_problems.get((inst, candidates[0], roots))
                    if problem:
                        self.stopped[load] = (f"gate {design.inst_name[inst]} in front of it "
                                              f"{problem}")
                    break
                if passed[3] is not None:
                    forced.add(passed[3] ^ inverted)
                if len(forced) > 1:
                    self.stopped[load] = (f"gate {design.inst_name[inst]} in front of it "
                                          f"{HOLDING_GATES}")
                    break
                inverted ^= passed[2]
                step_input = candidates[0]
                ports |= passed[1]
            steps.append((step_input, current))
            current = netlist.driver(step_input)
        return current, steps, frozenset(ports)

    def stage_loads(self, output, roots, ports):
        """Final loads of a stage output through transparent cells and held gates, each with
        the pins passed on the way and the reset ports of those gates. A gate passes only
        with reset ports among ports, and only where the gates before it on the way force the
        same constant."""
        netlist = self.netlist
        design = self.design
        finals = []
        stack = [(output, [], frozenset(), frozenset())]
        seen = set()
        while stack:
            current, path, used, forced = stack.pop()
            for load in netlist.loads(current):
                if load in seen:
                    continue
                seen.add(load)
                inst = int(design.pin_inst[load])
                entry = netlist.transparent.get(inst) if inst >= 0 else None
                if entry is not None and entry[0] == load:
                    stack.append((entry[1], path + [load, entry[1]], used,
                                  _through(forced, entry[2], None)))
                    continue
                passed = self.gate_output(inst, load, roots) if inst >= 0 else None
                after = _through(forced, *passed[2:]) if passed is not None else forced
                if passed is not None and passed[1] <= ports and len(after) <= 1:
                    stack.append((passed[0], path + [load, passed[0]], used | passed[1], after))
                    continue
                if passed is not None and len(after) > 1:
                    self.stopped[load] = f"gate {design.inst_name[inst]} after it {HOLDING_GATES}"
                elif passed is not None:
                    names = listed(sorted(design.pin_name[port] for port in passed[1] - ports))
                    self.stopped[load] = (f"gate {design.inst_name[inst]} after it takes the "
                                          f"input {names}, which counts as the destination "
                                          f"domain's reset only where it also gates the stage "
                                          f"before")
                else:
                    problem = self.gate_problems.get((inst, load, roots))
                    if problem:
                        self.stopped[load] = f"gate {design.inst_name[inst]} after it {problem}"
                finals.append((load, path, used))
        return finals

    def gate_output(self, inst, data, roots):
        """Output of a gate that passes data, or its complement, while its other inputs come
        only from registers of roots, from input ports timed on clocks of roots, or from
        constants (a synchronous reset, say), with the ports it takes, whether it inverts, and
        the constant it can force (None where it forces none). None otherwise."""
        key = (inst, data, roots)
        if key in self.gate_cache:
            return self.gate_cache[key]
        self.gate_cache[key] = None
        design = self.design
        netlist = self.netlist
        cell = netlist.cell(inst)
        if cell.kind in REGISTER_KINDS + ("clock_gate", "physical", "tie") or not roots:
            return None
        outputs = netlist.outputs(inst)
        if len(outputs) != 1:
            return None
        lib_pin = cell.pins.get(design.pin_lib[outputs[0]])
        if lib_pin is None or lib_pin.function is None or lib_pin.three_state is not None:
            return None
        function = lib_pin.function
        name = design.pin_lib[data]
        pins = design.inst_pins[inst]
        if name not in function.pins or any(other not in pins for other in function.pins):
            return None

        constant = self.view.constant
        value = self.view.state.value
        known = {other: int(value[pins[other]]) for other in function.pins
                 if other != name and constant[pins[other]]}
        free = sorted(other for other in function.pins if other != name and other not in known)
        kind = self.reset_type(function, name, known, free)
        if kind is None:
            self.gate_problems[key] = (f"is not an AND- or NOR-type gate for "
                                       f"{design.pin_name[data]} (its other inputs must either "
                                       f"pass that input or force one constant)")
            return None
        others = [pins[other] for other in free]
        outside, ports = self.domain_only(others, roots) if others else (None, frozenset())
        if outside is not None:
            self.gate_problems[key] = (f"takes {design.pin_name[outside]}, which comes neither "
                                       f"from the destination domain nor from a constant")
            return None
        self.gate_cache[key] = (outputs[0], ports) + kind
        return self.gate_cache[key]

    def reset_type(self, function, name, known, free):
        """Whether the other inputs of a gate either pass its data input, always with the same
        polarity, or force one and the same constant, as an AND or NOR with a reset does, as
        (inverted, forced constant or None), else None."""
        if len(free) > MAX_GATE_INPUTS:
            return None
        passing = set()
        forced = set()
        for bits in range(1 << len(free)):
            values = dict(known)
            values.update({other: (bits >> index) & 1 for index, other in enumerate(free)})
            low = self.functions.value(function, dict(values, **{name: 0}))
            high = self.functions.value(function, dict(values, **{name: 1}))
            if low is None or high is None:
                return None
            if low != high:
                passing.add(high)
            else:
                forced.add(low)
        if len(passing) != 1 or len(forced) > 1:
            return None
        return passing.pop() == 0, (forced.pop() if forced else None)

    def domain_only(self, loads, roots):
        """The first pin in front of some loads that is neither constant nor launched in
        roots, or None where the logic starts only at registers of roots and at input ports
        timed on clocks of roots, and the ports it starts at."""
        key = (tuple(loads), roots)
        if key in self.domain_cache:
            return self.domain_cache[key]
        design = self.design
        netlist = self.netlist
        view = self.view
        outside = None
        ports = set()
        stack = list(loads)
        seen = set()
        while stack and outside is None:
            load = stack.pop()
            if load in seen or view.constant[load]:
                continue
            seen.add(load)
            driver = netlist.driver(load)
            inst = int(design.pin_inst[driver]) if driver is not None else -1
            if driver is not None and inst < 0 and design.pin_dir[driver] == "input":
                clocks = view.input_delay_clocks.get(driver, set())
                if clocks and None not in clocks \
                        and all(view.root(clock) in roots for clock in clocks):
                    ports.add(driver)
                else:
                    outside = driver
                continue
            if inst < 0 or len(seen) > MAX_GATE_CONE:
                outside = load if driver is None else driver
                break
            cell = netlist.cell(inst)
            if driver in view.launch_to_set or cell.kind in REGISTER_KINDS:
                owner = self.roots_of.get(inst)
                if not owner or not owner <= roots:
                    outside = driver
                continue
            lib_pin = cell.pins.get(design.pin_lib[driver])
            pins = design.inst_pins[inst]
            if lib_pin is None or lib_pin.function is None or lib_pin.three_state is not None \
                    or cell.kind == "clock_gate" \
                    or any(name not in pins for name in lib_pin.function.pins):
                outside = driver
                break
            stack.extend(pins[name] for name in lib_pin.function.pins)
        self.domain_cache[key] = (outside, frozenset(ports) if outside is None else frozenset())
        return self.domain_cache[key]

    # Exceptions as the timer resolves them

    def resolve_exceptions(self):
        """Every exception with its points and the regions that later -reset_path commands
        take from it, and the ones that waive a crossing for setup and for hold."""
        view = self.view
        exceptions = getattr(view.constraints, "exceptions", []) or []
        self.resolved = [_Resolved(exception, Points(view, exception), order)
                         for order, exception in enumerate(exceptions)]
        for reset in self.resolved:
            if not reset.exception.reset_path:
                continue
            for item in self.resolved[:reset.order]:
                region = reset_region(reset.exception, item.exception)
                if region is not None:
                    item.regions.append((reset, Points(view, region)))
        self.waivers = {analysis: [item for item in self.resolved
                                   if item.exception.kind in WAIVING[analysis]
                                   and analysis in analyses(item.exception)]
                        for analysis in ANALYSES}

    def applied(self, items, analysis):
        """The exceptions of several on the same paths that the timer applies: a later one
        that replaces an earlier one wins, then priority, then the tighter value. False paths
        of equal priority are alike, so each of them is returned."""
        kept = [(item, parts) for item, parts in items
                if not any(other.order > item.order
                           and replaces(other.exception, item.exception)
                           for other, _ in items)]
        if not kept:
            return []
        ranks = [_path_priority(item.exception, analysis, *parts) for item, parts in kept]
        best = max(ranks)
        top = [item for (item, _), rank in zip(kept, ranks) if rank == best]
        if top[0].exception.kind == "false":
            return top
        return [min(top, key=_looseness)]

    # Crossing endpoints and their waivers

    def find_crossings(self):
        view = self.view
        self.pairs = {}
        for launch in sorted(name for name in view.launch_starts if name is not None):
            if launch not in view.clocks:
                continue
            reached = self.launch_reach[launch]
            for capture, mask in view.capture_masks.items():
                if capture is None or capture not in view.clocks:
                    continue
                if view.root(capture) == view.root(launch):
                    continue

                # A virtual clock stands for the other side of an interface, which the boundary
                # checks compare against the parent, so its paths are I/O paths, not crossings
                if view.clocks[launch].is_virtual or view.clocks[capture].is_virtual:
                    continue
                ends = reached & mask
                if ends.any():
                    self.pairs[(launch, capture)] = ends

        self.waived = {}
        self.behind_cache = {}
        for (launch, capture), ends in sorted(self.pairs.items()):
            group = view.group_between(launch, capture)

            # Exclusive clocks never run together, so no data crosses between them
            if group is not None and group.kind != "asynchronous":
                continue
            if group is not None:
                self.waive(bit_pins(to_bits(ends)), launch, capture, group.command)
                continue
            self.cover_pair(launch, capture)

    def waive(self, pins, launch, capture, command):
        for pin in pins:
            entry = self.waived.setdefault(pin, {})
            entry.setdefault((self.view.root(launch), self.view.root(capture)),
                             (launch, capture, command))

    def dual_ends(self):
        """Endpoints as rise and fall nodes, each with the transitions its checks constrain."""
        if getattr(self, "_dual_ends", None) is None:
            view = self.view
            mask = np.zeros(view.pin_count * 2, dtype=bool)
            for pin, rf in view.end_rf.items():
                mask[pin * 2] = bool(rf & RISE)
                mask[pin * 2 + 1] = bool(rf & FALL)
            self._dual_ends = mask
            self._capture_nodes = {}
            for key, pins in view.capture_edge_masks.items():
                nodes = np.zeros(view.pin_count * 2, dtype=bool)
                nodes[0::2] = pins
                nodes[1::2] = pins
                self._capture_nodes[key] = nodes & mask
        return self._dual_ends

    def cover_pair(self, launch, capture):
        """Judge every path of a clock pair edge by edge, for setup and for hold, on the
        exceptions that the timer applies to it, and report what it still times."""
        view = self.view
        dual = view.dual()
        ends = self.dual_ends()
        left = []
        for (clock, launch_edge), starts in sorted(view.launch_edge_starts.items(), key=str):
            if clock != launch:
                continue
            seeds, owners = _dual_seeds(view, {pin: view.start_rf.get(pin, RISE | FALL)
                                               for pin in starts})
            if not seeds.size:
                continue
            reached = dual.forward(seeds) & ends
            for (clock_to, capture_edge), nodes in sorted(self._capture_nodes.items(), key=str):
                if clock_to != capture:
                    continue
                key = (launch, launch_edge, capture, capture_edge)
                for node in np.nonzero(reached & nodes)[0].tolist():
                    for analysis in ANALYSES:
                        applied, short = self.cover_node(key, node, analysis, seeds, owners)
                        if applied and analysis == "max":
                            self.waive([node >> 1], launch, capture, applied[0].exception.command)
                        if short is not None:
                            left.append((analysis, key, node, short))
        if left:
            self.report_timed(launch, capture, left)

    def cover_node(self, key, node, analysis, seeds, owners):
        """The exceptions that the timer applies to the paths into one endpoint node for one
        analysis, and None where they waive every path, else what falls short."""
        launch, launch_edge, capture, capture_edge = key
        candidates = [item for item in self.waivers[analysis]
                      if self.to_side(item.points, capture, capture_edge, node)]
        behind = _Behind(self, launch, launch_edge, node, seeds, owners)
        if not candidates:
            return [], _Short(behind=behind)
        covered = set()
        whole = False
        used = []
        resets = []
        for item in candidates:
            got = self.starts_covered(item.points, key, node, behind)
            for reset, region in item.regions:
                if not self.to_side(region, capture, capture_edge, node):
                    continue
                cut = self.starts_covered(region, key, node, behind)
                if cut is ALL_STARTS:
                    cut = behind.all()
                if got is ALL_STARTS:
                    got = behind.all()
                if cut & got:
                    resets.append((reset, item))
                got = got - cut
            if got is ALL_STARTS:
                whole = True
            elif not got:
                continue
            else:
                covered |= got
            used.append(item)
        applied = self.applied([(item, self.node_parts(item.points, key, node))
                                for item in used], analysis) if used else []
        if whole or (used and behind.all() <= covered):
            return applied, None
        return applied, _Short(resets, used, behind)

    def to_side(self, points, capture, capture_edge, node):
        """Whether an exception's -to and -rise or -fall options take an endpoint node."""
        bit = node & 1
        if not points.end_rf & (1 << bit):
            return False
        if not points.has_to:
            return True
        if capture in points.to_clocks and _edge_matches(points.to_rf, capture_edge):
            return True
        return bool(points.to_mask[node >> 1]) and bool(points.to_rf & (1 << bit))

    def from_all(self, points, launch, launch_edge):
        if not points.has_from:
            return True
        return launch in points.from_clocks and _edge_matches(points.from_rf, launch_edge)

    def node_parts(self, points, key, node):
        """Whether the pin or the clock part of a -from and -to takes the paths into a node,
        for an exception that mixes the two."""
        exception = points.exception
        from_pins = to_pins = None
        if exception.from_objects and exception.from_clocks:
            from_pins = not self.from_all(points, key[0], key[1])
        if exception.to_objects and exception.to_clocks:
            to_pins = not (key[2] in points.to_clocks and _edge_matches(points.to_rf, key[3]))
        return from_pins, to_pins

    def starts_covered(self, points, key, node, behind):
        """Start nodes whose every path into an endpoint node an exception matches, or
        ALL_STARTS where it matches every path without looking at them."""
        launch, launch_edge = key[0], key[1]
        if self.from_all(points, launch, launch_edge):
            if not points.thru_masks:
                return ALL_STARTS
            got = set(behind.all())
        else:
            got = behind.all() & points.from_nodes
        if got and points.thru_masks:
            thru_masks, _ = points.dual_masks()
            for mask in thru_masks:
                got -= behind.around(mask)
        return got

    def report_timed(self, launch, capture, left):
        """One XING-TIMED for each command that the timed paths of a clock pair point at."""
        view = self.view
        by_command = {}
        for analysis, key, node, short in left:
            command, why = self.timed_cause(launch, capture, analysis, key, node, short)
            entry = by_command.setdefault(id(command), [command, why, []])
            entry[2].append((analysis, node))
        for command, why, entries in by_command.values():
            pins = sorted({node >> 1 for _, node in entries}, key=lambda pin: self.name(pin))
            many = len(pins) > 1
            self.finding("error", "XING-TIMED", command,
                         [f"clock:{launch}", f"clock:{capture}"]
                         + [self.name(pin) for pin in pins[:4]],
                         f"{len(pins)} endpoint{'s' if many else ''} of {capture} reached from "
                         f"{launch}, a clock of another root ({view.root(launch)} against "
                         f"{view.root(capture)}), {'keep' if many else 'keeps'} "
                         f"{self.checks_text(entries)} in the timer, because "
                         f"{why.replace('{them}', 'them' if many else 'it')}")

    def timed_cause(self, launch, capture, analysis, key, node, short):
        """The command that a timed path into an endpoint node points at, and why."""
        view = self.view
        capture_edge = key[3]
        if short.resets:
            reset, item = min(short.resets, key=lambda pair: pair[0].order)
            earlier = item.exception.command
            return reset.exception.command, (
                f"the -reset_path of this {reset.exception.command.name} takes {{them}} out of "
                f"the {KIND_TEXT[item.exception.kind]} at {earlier.file}:{earlier.line}")
        if short.partial:
            item = short.partial[0]
            return item.exception.command, (
                f"the {KIND_TEXT[item.exception.kind]} given here matches only some of the "
                f"paths into {{them}}")

        # Waivers of these paths on the other data edge or for the other check
        other = node ^ 1
        for item in self.waivers[analysis]:
            if self.to_side(item.points, capture, capture_edge, other) \
                    and self.starts_covered(item.points, key, node, short.behind):
                edge = EDGE_TEXT[other & 1]
                return item.exception.command, (
                    f"the {KIND_TEXT[item.exception.kind]} given here takes only {edge} data "
                    f"at {{them}}")
        for item in self.waivers[OTHER_ANALYSIS[analysis]]:
            if self.to_side(item.points, capture, capture_edge, node) \
                    and self.starts_covered(item.points, key, node, short.behind):
                check = self.check_name(OTHER_ANALYSIS[analysis], node >> 1)
                return item.exception.command, (
                    f"the {KIND_TEXT[item.exception.kind]} given here waives the {check} check "
                    f"only")
        related = [group for group in view.groups
                   if any(view.root(launch) in {view.root(name) for name in members}
                          for members in group.groups)
                   and any(view.root(capture) in {view.root(name) for name in members}
                           for members in group.groups)]
        if related:
            return related[0].command, (
                f"set_clock_groups covers other clocks of these roots, but the timer's groups "
                f"do not take in generated clocks, so {launch} and {capture} must be named")
        clock = view.clocks.get(capture)
        return getattr(clock, "command", None) or clock, \
            "no clock group or exception removes the pair"

    def check_name(self, analysis, pin):
        if self.view.end_kind.get(pin) == "recovery":
            return "recovery" if analysis == "max" else "removal"
        return "setup" if analysis == "max" else "hold"

    def checks_text(self, entries):
        """The checks still timed, as in 'the setup check on falling data and the hold
        check'."""
        view = self.view
        parts = []
        for analysis in ANALYSES:
            nodes = [node for entry_analysis, node in entries if entry_analysis == analysis]
            if not nodes:
                continue
            names = sorted({self.check_name(analysis, node >> 1) for node in nodes})
            bits = {node & 1 for node in nodes}
            possible = set()
            for node in nodes:
                rf = view.end_rf.get(node >> 1, RISE | FALL)
                possible |= {bit for bit in (0, 1) if rf & (1 << bit)}
            edge = ""
            if len(bits) == 1 and possible != bits:
                edge = f" on {EDGE_TEXT[min(bits)]} data"
            parts.append(f"the {' and '.join(names)} check{'s' if len(names) > 1 else ''}{edge}")
        return " and ".join(parts)

    # Where waived crossings land

    def check_waived(self):
        design = self.design
        netlist = self.netlist
        view = self.view
        pending = {}
        self.synced = {}
        for pin, entries in sorted(self.waived.items()):
            inst = int(design.pin_inst[pin])
            kind = view.end_kind.get(pin)
            for roots, (launch, capture, command) in entries.items():
                chain = self.first_stage.get(inst)
                if kind == "data" and chain is not None and netlist.data_pin(inst) == pin:
                    if chain.kind == "data":
                        self.synced[inst] = (chain, command)
                        continue
                    stopped = self.stage_notes.get(chain.last)
                    note = f". The {stopped}" if stopped else ""
                    self.finding("error", "XING-NO-SYNC", command,
                                 [self.name(pin), self.inst_name(chain.source)],
                                 f"the crossing from {launch} to {capture} lands on "
                                 f"{self.inst_name(inst)}, a synchronizer of {len(chain.stages)} "
                                 f"stage{'s' if len(chain.stages) > 1 else ''} where "
                                 f"{self.sync_stages} are required{note}")
                    continue
                if kind == "recovery" and inst in self.reset_sync:
                    continue
                pending.setdefault(roots, []).append((pin, launch, capture, command))
        for roots, ends in sorted(pending.items()):
            self.check_held(roots, ends)

    def control_registers(self, root):
        """Registers of a domain that are synchronizer outputs or load from one, each with the
        synchronizers it comes from, its own first."""
        view = self.view
        controls = {}
        for chain in self.chains:
            if self.roots_of.get(chain.last) and root not in self.roots_of[chain.last]:
                continue
            for output in self.netlist.outputs(chain.last):
                controls.setdefault(output, []).insert(0, chain)
            seeds = np.asarray(self.netlist.outputs(chain.last), dtype=np.int64)
            reached = view.forward(seeds)
            for pin in np.nonzero(reached & view.end_mask)[0].tolist():
                inst = int(self.design.pin_inst[pin])
                if inst < 0 or root not in self.roots_of.get(inst, ()):
                    continue
                if self.netlist.data_pin(inst) != pin:
                    continue
                for output in self.netlist.outputs(inst):
                    found = controls.setdefault(output, [])
                    if chain not in found:
                        found.append(chain)
        return controls

    def check_held(self, roots, ends):
        source_root, target_root = roots
        view = self.view
        controls = self.control_registers(target_root)
        cone = Cone(view, [pin for pin, _, _, _ in ends])
        foreign = set()
        ports = set()
        for leaf in cone.leaves:
            inst = int(self.design.pin_inst[leaf])
            if inst >= 0:
                if source_root in self.roots_of.get(inst, ()):
                    foreign.add(leaf)
            elif source_root in {view.root(clock)
                                 for clock in view.start_clocks.get(leaf, ()) if clock}:
                ports.add(leaf)
        synchronized = {pin for chain in self.chains for pin in self.netlist.outputs(chain.last)}

        def ranked(leaves):
            return sorted((leaf for leaf in leaves if leaf in controls),
                          key=lambda leaf: (leaf not in synchronized, leaf))

        remaining = {pin for pin, _, _, _ in ends
                     if foreign & set(self.sources_of(pin, foreign))}
        gated = {}

        def chain_of(leaf, related):
            return next((chain for chain in controls.get(leaf, ())
                         if related is None or id(chain) in related), None)

        def search(pins, related):
            """Enables among the control leaves of the related synchronizers (of any where
            related is None): single ones widest first, then pairs of a synchronizer output
            with another control leaf."""
            targets = set(pins) & remaining
            leaves = ranked(leaf for leaf in cone.leaves if chain_of(leaf, related))

            # Single enables, widest first
            singles = [((leaf, value),) for leaf in leaves for value in (1, 0)]
            while targets:
                best, best_held = None, set()
                for trial in singles:
                    held = targets - cone.tainted(dict(trial), foreign, targets)
                    if len(held) > len(best_held):
                        best, best_held = trial, held
                if best is None:
                    break
                for pin in best_held:
                    gated[pin] = (best, related)
                targets -= best_held

            # Pairs with a synchronizer output
            tried = set()
            for pin in sorted(targets):
                if pin not in targets:
                    continue
                own = view.backward(np.asarray([pin], dtype=np.int64))
                candidates = [leaf for leaf in leaves if own[leaf]]
                firsts = [leaf for leaf in candidates if leaf in synchronized][:MAX_PAIR_LEAVES]
                for first in firsts:
                    for second in candidates[:4 * MAX_PAIR_LEAVES]:
                        if second == first or pin not in targets:
                            continue
                        for values in ((0, 0), (1, 1), (0, 1), (1, 0)):
                            trial = ((first, values[0]), (second, values[1]))
                            if trial in tried or pin not in targets:
                                continue
                            tried.add(trial)
                            tainted = cone.tainted(dict(trial), foreign, targets)
                            for held in targets - tainted:
                                gated[held] = (trial, related)
                            targets &= tainted
            remaining.difference_update(gated)

        # Try the synchronizers whose source registers launch with the data first, because
        # another synchronizer's output can block the data too (an up flag, say) while saying
        # nothing of whether the data is stable
        by_related = {}
        for pin in sorted(remaining):
            data = frozenset(int(self.design.pin_inst[leaf])
                             for leaf in self.sources_of(pin, foreign))
            related = frozenset(id(chain) for chain in self.chains
                                if self.share_value({chain.source}, data))
            if related:
                by_related.setdefault(related, []).append(pin)
        for related, pins in by_related.items():
            search(pins, related)

        # Try every synchronizer where none launches with the data
        search(sorted(remaining), None)

        # Report by synchronizer, port or endpoint
        by_chain = {}
        by_port = {}
        for pin, launch, capture, command in ends:
            sources = self.sources_of(pin, foreign | ports)
            from_ports = [source for source in sources if source in ports]
            for port in from_ports:
                by_port.setdefault((port, launch, capture), [command, []])[1].append(pin)
            if pin in gated:
                trial, related = gated[pin]
                chain = chain_of(trial[0][0], related)
                key = (id(chain), command.file, command.line)
                entry = by_chain.setdefault(key, [chain, command, launch, capture, [], trial])
                entry[4].append(pin)
                continue
            registers = [source for source in sources if source not in ports]
            if registers or not from_ports:
                stopped = self.stopped.get(pin)
                note = f". The {stopped}" if stopped else ""
                self.finding("error", "XING-NO-SYNC", command,
                             [self.name(pin)] + [self.name(source) for source in registers[:3]],
                             f"the crossing from {launch} to {capture} lands on "
                             f"{self.name(pin)}, which is neither a synchronizer stage nor a "
                             f"Gray pointer bit, and no enable from a synchronizer of "
                             f"{capture} holds its data{note}")
        for (port, launch, capture), (command, pins) in sorted(by_port.items()):
            delay = self.input_delay_command(port, launch) or command
            self.finding("error", "XING-NO-SYNC", delay,
                         [self.name(port)] + [self.name(pin) for pin in pins[:6]],
                         f"input {self.name(port)} is timed to {launch} but reaches "
                         f"{len(pins)} endpoints of {capture}, a clock of another root, with no "
                         f"synchronizer, and the waiver at {command.file}:{command.line} leaves "
                         f"the crossing untimed")
        for chain, command, launch, capture, pins, trial in by_chain.values():
            gate = " and ".join(f"{self.name(leaf)} = {value}" for leaf, value in trial)

            # Name the relation where the opposite values hold the data too
            if len(trial) == 2:
                opposite = {leaf: 1 - value for leaf, value in trial}
                if not cone.tainted(opposite, foreign, set(pins)):
                    (first, first_value), (second, _) = trial
                    same = first_value == trial[1][1]
                    gate = f"{self.name(first)} {'=' if same else '!='} {self.name(second)}"
            self.finding("warning", "XING-HELD-DATA", command,
                         [self.inst_name(chain.last)] + [self.name(pin) for pin in pins[:6]],
                         f"{len(pins)} endpoint{'s' if len(pins) > 1 else ''} of {capture} "
                         f"take{'' if len(pins) > 1 else 's'} data from {launch} only "
                         f"while an enable from synchronizer {self.inst_name(chain.last)} "
                         f"allows it (held when {gate}), so the data must stay stable until "
                         f"that synchronizer has passed the request")

    def sources_of(self, pin, foreign):
        reached = self.view.backward(np.asarray([pin], dtype=np.int64))
        return sorted(leaf for leaf in foreign if reached[leaf])

    def input_delay_command(self, port, clock):
        for delay in getattr(self.view.constraints, "io_delays", []) or []:
            if delay.direction == "input" and delay.port == port and delay.clock == clock:
                return delay.command
        return None

    # Exceptions on synchronizer hops

    def check_hops(self):
        view = self.view
        items = [item for item in self.resolved if item.exception.kind in HOP_KINDS]
        if not items:
            return
        for chain in self.chains:
            for position, hop in enumerate(chain.hops[1:], start=1):
                first = chain.stages[position - 1]
                second = chain.stages[position]
                clock_pin = self.netlist.clock_pin(first)
                end = hop[-1]
                capture = self.clocks_of.get(second, frozenset())
                weakened = {}
                for launch_key in sorted(view.start_edges.get(clock_pin, ()), key=str):
                    for capture_key in sorted(view.end_edges.get(end, ()), key=str):
                        if view.group_between(launch_key[0], capture_key[0]) is not None:
                            continue
                        for bit in (0, 1):
                            if not view.end_rf.get(end, RISE | FALL) & (1 << bit):
                                continue
                            place = (clock_pin, hop, self.hop_transitions(hop, bit),
                                     launch_key, capture_key, bit)
                            self.judge_hop(items, place, capture, weakened)
                for item, found in sorted(weakened.items(), key=lambda pair: pair[0].order):
                    self.report_hop(item, found, hop, first, second, capture)

    def judge_hop(self, items, place, capture, weakened):
        """Record the exceptions that the timer applies to one edge of a hop where they
        loosen its setup check or remove or move back its hold check."""
        matched = []
        for item in items:
            parts = self.hop_parts(item.points, *place)
            if parts is not None:
                matched.append((item, parts))
        if not matched:
            return
        bit = place[5]

        # Setup
        for item in self.hop_applied(matched, "max", place):
            text = self.hop_loosened(item.exception, capture)
            if text is not None:
                weakened.setdefault(item, {}).setdefault(("max", text), set()).add(bit)

        # Hold, against the setup multicycle that the timer pairs it with
        for item in self.hop_applied(matched, "min", place):
            exception = item.exception
            if exception.kind == "false":
                text = None
            elif exception.kind == "min_delay":
                if exception.value is None or exception.value >= 0:
                    continue
                text = (f"set_min_delay of {exception.value * 1000:.1f} ps moves the hold "
                        f"check before the launch edge on")
            else:
                hold = exception.value if exception.min_max == "min" else 0
                setup = self.hop_applied(matched, "max", place, kinds=("multicycle",))
                multiplier = setup[0].exception.value if setup else 1
                if hold is None or multiplier is None or hold <= multiplier - 1:
                    continue
                earlier = hold - (multiplier - 1)
                text = (f"set_multicycle_path -hold {hold} with a setup multiplier of "
                        f"{multiplier} moves the hold check {earlier} cycle"
                        f"{'s' if earlier > 1 else ''} before the launch edge on")
            weakened.setdefault(item, {}).setdefault(("min", text), set()).add(bit)

    def hop_applied(self, matched, analysis, place, kinds=None):
        """The exceptions that the timer applies to one edge of a hop for one analysis."""
        live = [(item, parts) for item, parts in matched
                if analysis in analyses(item.exception)
                and (kinds is None or item.exception.kind in kinds)]
        kept = []
        for item, parts in live:
            if any(self.hop_parts(region, *place) is not None for _, region in item.regions):
                continue
            if any(other.order > item.order and replaces(other.exception, item.exception)
                   for other, _ in live):
                continue
            kept.append((item, parts))
        return self.applied(kept, analysis)

    def report_hop(self, item, found, hop, first, second, capture):
        exception = item.exception
        end = hop[-1]
        rf = self.view.end_rf.get(end, RISE | FALL)
        edges = {bit for bit in (0, 1) if rf & (1 << bit)}

        setup = any(analysis == "max" for analysis, _ in found)
        hold = any(analysis == "min" for analysis, _ in found)
        if exception.kind == "false":
            checks = " and ".join(name for name, present in (("setup", setup), ("hold", hold))
                                  if present)
            lead = f"the false path removes the {checks} check{'s' if setup and hold else ''} of"
        else:
            lead = " the hop, and ".join(text for (_, text), _ in sorted(found.items()))
        bits = set().union(*found.values())
        note = ""
        if bits != edges and len(bits) == 1:
            note = f" for {EDGE_TEXT[min(bits)]} data at {self.name(end)}"
        clocks = listed(sorted(capture))
        if setup and hold:
            need = f"which must settle within one cycle of {clocks} and keep its hold check"
        elif setup:
            need = f"which must settle within one cycle of {clocks}"
        else:
            need = ("which must keep its hold check so that a new value of the first stage "
                    "never reaches the second in the same cycle")
        self.finding("error", "XING-SYNC-HOP", exception.command,
                     [self.name(end), self.name(hop[0])],
                     f"{lead} the hop between synchronizer stages {self.inst_name(first)} and "
                     f"{self.inst_name(second)}{note}, {need}")

    def hop_transitions(self, hop, bit):
        """The data transitions at each pin of a hop that end in one transition at its data
        pin, as rise and fall masks."""
        dual = self.view.dual()
        masks = [0] * len(hop)
        masks[-1] = 1 << bit
        for index in range(len(hop) - 2, -1, -1):
            pin, following = hop[index], hop[index + 1]
            found = 0
            for source in (0, 1):
                node = pin * 2 + source
                targets = dual.forward_node[dual.forward_start[node]:dual.forward_start[node + 1]]
                if any(masks[index + 1] & (1 << target) and following * 2 + target in targets
                       for target in (0, 1)):
                    found |= 1 << source
            masks[index] = found or RISE | FALL
        return masks

    def hop_parts(self, points, clock_pin, hop, transitions, launch_key, capture_key, bit):
        """Whether the pin or clock part of an exception's -from and -to takes one edge of a
        hop, as for node_parts, or None where the exception does not match it."""
        exception = points.exception
        launch, launch_edge = launch_key
        capture, capture_edge = capture_key
        if not points.end_rf & (1 << bit):
            return None
        from_pins = to_pins = None
        if points.has_from:
            by_pin = clock_pin in points.from_starts
            by_clock = launch in points.from_clocks and _edge_matches(points.from_rf,
                                                                      launch_edge)
            if not by_pin and not by_clock:
                return None
            if exception.from_objects and exception.from_clocks:
                from_pins = by_pin
        position = 0
        for mask, rf in zip(points.thru_masks, points.through_rfs):
            while position < len(hop) and not (mask[hop[position]]
                                               and rf & transitions[position]):
                position += 1
            if position >= len(hop):
                return None
        end = hop[-1]
        if points.has_to:
            by_pin = bool(points.to_mask[end]) and bool(points.to_rf & (1 << bit))
            by_clock = capture in points.to_clocks and _edge_matches(points.to_rf, capture_edge)
            if not by_pin and not by_clock:
                return None
            if exception.to_objects and exception.to_clocks:
                to_pins = by_pin
        return from_pins, to_pins

    def hop_loosened(self, exception, capture):
        """How an exception loosens the setup check of a hop, or None where it does not."""
        if exception.kind == "false":
            return "the false path removes the setup check of"
        if exception.kind == "multicycle":
            if exception.value is None or exception.value <= 1:
                return None
            option = "-setup " if exception.min_max == "max" else ""
            return (f"set_multicycle_path {option}{exception.value} gives {exception.value} "
                    f"cycles to")
        if exception.kind != "max_delay":
            return None
        periods = [period for period in (self.period(name) for name in capture)
                   if period is not None]
        if not periods:
            return None
        if exception.value <= min(periods) + 1e-9:
            return None
        return (f"set_max_delay of {exception.value * 1000:.1f} ps, longer than the "
                f"{min(periods) * 1000:.1f} ps period of the capturing clock, is set on")

    def period(self, name):
        """Period of a clock, derived along its masters for a generated clock."""
        view = self.view
        clock = view.clocks.get(name)
        seen = set()
        chain = []
        while clock is not None and clock.name not in seen:
            seen.add(clock.name)
            chain.append(clock)
            if clock.period is not None and not clock.is_generated:
                break
            master = clock.master or view.masters.get(clock.name)
            clock = view.clocks.get(master) if master else None
        if not chain or not chain[-1].period or chain[-1].is_generated:
            return None
        master = chain[-1]
        period, wave = master.period, list(master.waveform or [0.0, master.period / 2])
        for clock in reversed(chain[:-1]):
            period, wave = clock.derive(replace(master, period=period, waveform=wave))
            master = clock
        return period

    # Gray pointers

    def check_gray(self):
        view = self.view
        by_target = {}
        for inst, (chain, command) in self.synced.items():
            target = self.roots_of.get(inst)
            source = self.roots_of.get(chain.source)
            if not target or not source:
                continue
            by_target.setdefault((min(source), min(target)), []).append((chain, command))
        for (source_root, target_root), entries in sorted(by_target.items()):
            if len(entries) < 2:
                continue
            reach = []
            for chain, command in entries:
                seeds = np.asarray(self.netlist.outputs(chain.last), dtype=np.int64)
                reach.append(view.forward(seeds) & view.end_mask)

            # Join bits of one value that meet again
            values = self.value_keys([chain.source for chain, _ in entries])
            groups = _components(len(entries), lambda first, second: (
                values[first] is not None and values[first] == values[second]
                and (reach[first] & reach[second]).any()))
            for members in groups:
                if len(members) < 2:
                    continue
                counts = np.sum([reach[index] for index in members], axis=0)
                meet_pins = np.nonzero(counts >= 2)[0].tolist()
                chains = [entries[index][0] for index in members]
                command = entries[members[0]][1]
                self.prove_group(chains, command, meet_pins, source_root)

    def value_keys(self, sources):
        """One key for each synchronized source register, alike for registers that carry one
        value, and None for a register that holds its own state and shares nothing.

        A register that reads neither its own output nor any other source's state cannot be
        told apart from a bit of a bus loaded from its inputs, so all such registers share one
        key.
        """
        keys = [None] * len(sources)
        groups = _components(len(sources), lambda first, second: self.share_value(
            {sources[first]}, {sources[second]}) is not False)
        for members in groups:
            if len(members) > 1:
                for index in members:
                    keys[index] = members[0]
                continue
            index = members[0]
            reads = self.next_state_reads({sources[index]})
            if reads is None or ("register", sources[index]) not in reads:
                keys[index] = -1
        return keys

    def share_value(self, first, second):
        """Whether two sets of registers change together, because the next state of one reads
        the other or both read a common register or input port, or None where either has no
        next-state function."""
        reads_first = self.next_state_reads(first)
        reads_second = self.next_state_reads(second)
        if reads_first is None or reads_second is None:
            return None
        return bool(reads_first & reads_second) \
            or any(("register", inst) in reads_first for inst in second) \
            or any(("register", inst) in reads_second for inst in first)

    def next_state_reads(self, insts):
        """Registers and input ports that the next states of some registers read, or None
        where none of them has a next-state function."""
        key = frozenset(insts)
        if key not in self.reads_cache:
            targets = []
            for inst in sorted(key):
                seq = self.netlist.cell(inst).seq
                if seq is None or seq.next_state is None:
                    continue
                pins = self.design.inst_pins[inst]
                targets.extend(pins[name] for name in sorted(seq.next_state.pins)
                               if name in pins)
            found = None
            if targets:
                found = set()
                for leaf in Cone(self.view, targets).leaves:
                    owner = int(self.design.pin_inst[leaf])
                    found.add(("register", owner) if owner >= 0 else ("port", leaf))
                found = frozenset(found)
            self.reads_cache[key] = found
        return self.reads_cache[key]

    def prove_group(self, chains, command, meet_pins, source_root):
        sources = sorted({chain.source for chain in chains})
        names = [self.inst_name(inst) for inst in sources]
        proof = GrayProof(self, sources, source_root)
        key = proof.key()
        result = self.proofs.get(key)
        if result is None:
            result = proof.run()
            self.proofs[key] = result
        status, detail = result
        if status == "proven":
            return
        meet = self.name(meet_pins[0]) if meet_pins else "the destination logic"
        if status == "counterexample":
            reason = (f"{len(sources)} bits synchronized from {source_root} meet again at "
                      f"{meet}, but they can change together on one source clock edge: "
                      f"{detail}")
        else:
            reason = (f"{len(sources)} bits synchronized from {source_root} meet again at "
                      f"{meet}, and the proof that they change one at a time could not be "
                      f"made: {detail}")
        self.finding("error", "XING-GRAY", command, names[:MAX_PAIR_LEAVES], reason)


# Ternary evaluation of a combinational cone

class Cone:
    """The combinational fan-in of some load pins, evaluated in three-valued logic."""

    def __init__(self, view, targets):
        self.view = view
        design = view.design
        self.design = design
        self.functions = view.state.arcs.functions
        cells = view.library.cells
        value = view.state.value
        self.targets = list(targets)
        self.const = {}
        self.driver = {}
        self.order = []
        self.leaves = set()
        self.inputs_of = {}
        launch = view.launch_to_set

        # Walk back to registers and ports
        seen_loads = set()
        seen_drivers = set()
        stack = list(self.targets)
        while stack:
            load = stack.pop()
            if load in seen_loads:
                continue
            seen_loads.add(load)
            if value[load] != UNKNOWN:
                self.const[load] = int(value[load])
                continue
            inst = int(design.pin_inst[load])
            if inst < 0 and design.pin_dir[load] in ("input", "inout"):
                driver = load
            else:
                net = int(design.pin_net[load])
                drivers = design.net_drivers[net] if net >= 0 else []
                driver = drivers[0] if len(drivers) == 1 else None
            if driver is None:
                continue
            self.driver[load] = driver
            if driver not in seen_drivers:
                seen_drivers.add(driver)
                stack.extend(self._expand(driver, cells, launch))

        # Order the cell outputs
        self.order = self._topological(seen_drivers)

    def _expand(self, driver, cells, launch):
        design = self.design
        inst = int(design.pin_inst[driver])
        if inst < 0 or driver in launch:
            self.leaves.add(driver)
            return []
        cell = cells[design.inst_cell[inst]]
        lib_pin = cell.pins.get(design.pin_lib[driver])
        if lib_pin is None or lib_pin.function is None or lib_pin.three_state is not None \
                or cell.kind in ("flop", "latch", "macro", "clock_gate"):
            self.leaves.add(driver)
            return []
        pins = design.inst_pins[inst]
        inputs = [(name, pins[name]) for name in sorted(lib_pin.function.pins) if name in pins]
        self.inputs_of[driver] = (lib_pin.function, inputs)
        return [pin for _, pin in inputs]

    def _topological(self, drivers):
        order = []
        done = set()
        for start in sorted(drivers):
            if start in done or start not in self.inputs_of:
                continue
            stack = [(start, False)]
            active = set()
            while stack:
                pin, expanded = stack.pop()
                if expanded:
                    active.discard(pin)
                    if pin not in done:
                        done.add(pin)
                        order.append(pin)
                    continue
                if pin in done or pin in active:
                    continue
                active.add(pin)
                stack.append((pin, True))
                for _, load in self.inputs_of[pin][1]:
                    source = self.driver.get(load)
                    if source is not None and source in self.inputs_of and source not in done \
                            and source not in active:
                        stack.append((source, False))
        return order

    def load_value(self, load, values):
        constant = self.const.get(load)
        if constant is not None:
            return constant
        source = self.driver.get(load)
        return None if source is None else values.get(source)

    def evaluate(self, leaf_values):
        values = dict(leaf_values)
        functions = self.functions
        inputs_of = self.inputs_of
        const = self.const
        driver = self.driver
        for pin in self.order:
            expr, inputs = inputs_of[pin]
            known = {}
            for name, load in inputs:
                value = const.get(load)
                if value is None:
                    source = driver.get(load)
                    value = values.get(source) if source is not None else None
                if value is not None:
                    known[name] = value
            values[pin] = functions.value(expr, known)
        return values

    def tainted(self, leaf_values, foreign, targets):
        """Target loads that foreign leaves can still reach under some leaf values."""
        values = self.evaluate(leaf_values)
        marked = set(leaf for leaf in foreign if values.get(leaf) is None)
        functions = self.functions
        for pin in self.order:
            if values.get(pin) is not None:
                continue
            expr, inputs = self.inputs_of[pin]
            known = None
            for name, load in inputs:
                source = self.driver.get(load)
                if source is None or source not in marked:
                    continue
                if known is None:
                    known = {}
                    for other, other_load in inputs:
                        value = self.load_value(other_load, values)
                        if value is not None:
                            known[other] = value
                if functions.sense(expr, name, known) != SENSE_NONE:
                    marked.add(pin)
                    break
        return {load for load in targets if self.driver.get(load) in marked}

    def compile(self):
        """A generated function that evaluates the cone in dual-rail ternary logic."""
        leaves = sorted(self.leaves)
        self.index = {pin: position for position, pin in enumerate(leaves)}
        for pin in self.order:
            self.index[pin] = len(self.index)
        lines = ["def run(T, F):"]
        lines += [f" t{position} = T[{position}]; f{position} = F[{position}]"
                  for position in range(len(leaves))]
        temporary = [0]

        def operand(name, inputs):
            load = inputs.get(name)
            if load is None:
                return "1", "1"
            constant = self.const.get(load)
            if constant is not None:
                return ("1", "0") if constant else ("0", "1")
            source = self.driver.get(load)
            if source is None or source not in self.index:
                return "1", "1"
            position = self.index[source]
            return f"t{position}", f"f{position}"

        def node(tree, inputs):
            kind = tree[0]
            if kind == "c":
                return ("1", "0") if tree[1] else ("0", "1")
            if kind == "v":
                return operand(tree[1], inputs)
            if kind == "not":
                true, false = node(tree[1], inputs)
                return false, true
            first = node(tree[1], inputs)
            second = node(tree[2], inputs)
            temporary[0] += 1
            name = f"x{temporary[0]}"
            if kind == "and":
                true = f"{first[0]} & {second[0]}"
                false = f"{first[1]} | {second[1]}"
            elif kind == "or":
                true = f"{first[0]} | {second[0]}"
                false = f"{first[1]} & {second[1]}"
            else:
                true = f"({first[0]} & {second[1]}) | ({first[1]} & {second[0]})"
                false = f"({first[0]} & {second[0]}) | ({first[1]} & {second[1]})"
            lines.append(f" {name}t = {true}; {name}f = {false}")
            return f"{name}t", f"{name}f"

        for pin in self.order:
            expr, inputs = self.inputs_of[pin]
            true, false = node(expr.tree, dict(inputs))
            position = self.index[pin]
            lines.append(f" t{position} = T[{position}] = {true}; "
                         f"f{position} = F[{position}] = {false}")
        lines.append(" return None")
        scope = {}
        exec(compile("\n".join(lines), "<cone>", "exec"), scope)
        self.run = scope["run"]
        self.leaf_order = leaves

    def relevant_leaves(self, loads, values, free):
        """Free leaves that unknown loads still depend on, through sensitive inputs."""
        functions = self.functions
        found = set()
        seen = set()
        stack = [self.driver.get(load) for load in loads]
        while stack:
            pin = stack.pop()
            if pin is None or pin in seen:
                continue
            seen.add(pin)
            if values.get(pin) is not None:
                continue
            if pin in free:
                found.add(pin)
                continue
            entry = self.inputs_of.get(pin)
            if entry is None:
                continue
            expr, inputs = entry
            known = {}
            unknown = []
            for name, input_load in inputs:
                value = self.load_value(input_load, values)
                if value is None:
                    unknown.append((name, input_load))
                else:
                    known[name] = value
            for name, input_load in unknown:
                if functions.sense(expr, name, known) != SENSE_NONE:
                    stack.append(self.driver.get(input_load))
        return found


class _Values:
    """Ternary pin values read from the dual-rail arrays of a compiled cone."""

    __slots__ = ("index", "true", "false")

    def __init__(self, index, true, false):
        self.index = index
        self.true = true
        self.false = false

    def get(self, pin, default=None):
        position = self.index.get(pin)
        if position is None:
            return default
        true, false = self.true[position], self.false[position]
        if true and not false:
            return 1
        if false and not true:
            return 0
        return default


class GrayProof:
    """Explicit search of a pointer's reachable states, growing the model on demand."""

    def __init__(self, crossings, sources, source_root):
        self.crossings = crossings
        self.view = crossings.view
        self.design = crossings.design
        self.netlist = crossings.netlist
        self.functions = crossings.functions
        self.sources = list(sources)
        self.source_root = source_root
        self.limit = crossings.max_transitions
        self.model = list(self.sources)
        self.transitions = 0

    def key(self):
        design = self.design
        digest = hashlib.blake2b(digest_size=16)
        digest.update(repr(sorted(self.sources)).encode())
        targets = [self.netlist.data_pin(inst) for inst in self.sources]
        cone = Cone(self.view, [pin for pin in targets if pin is not None])
        digest.update(repr(sorted(cone.const.items())).encode())
        digest.update(repr(sorted((pin, design.inst_cell[int(design.pin_inst[pin])])
                                  for pin in cone.order)).encode())
        digest.update(repr(sorted(cone.leaves)).encode())
        return digest.hexdigest()

    def run(self):
        for _ in range(MAX_GROWTH):
            outcome = self.search()
            if outcome[0] != "grow":
                return outcome
            added = [inst for inst in outcome[1] if inst not in self.model]
            if not added:
                return "undecided", "the counterexample depends on registers already modelled"
            self.model.extend(added)
        return "undecided", f"the model grew past {MAX_GROWTH} steps"

    # Model

    def build(self):
        netlist = self.netlist
        design = self.design
        self.data = {}
        self.next_state = {}
        for inst in self.model:
            cell = netlist.cell(inst)
            seq = cell.seq
            if cell.kind != "flop" or seq is None or seq.next_state is None:
                return f"{design.inst_name[inst]} is not a flip-flop"
            pins = design.inst_pins[inst]
            self.data[inst] = [(name, pins[name]) for name in sorted(seq.next_state.pins)
                               if name in pins]
            self.next_state[inst] = seq.next_state
        targets = [pin for entries in self.data.values() for _, pin in entries]
        self.cone = Cone(self.view, targets)
        self.cone.compile()
        self.outputs = {inst: netlist.outputs(inst) for inst in self.model}
        model_outputs = {pin for pins in self.outputs.values() for pin in pins}
        self.free = {leaf for leaf in self.cone.leaves if leaf not in model_outputs}

        # Resets held inactive
        self.held = {}
        self.initial = {}
        unknown_initial = []
        for inst in self.model:
            found = self.async_reset(inst)
            if found is None:
                found = self.sync_reset(inst)
            if found is None:
                if inst in self.sources:
                    return (f"{design.inst_name[inst]} has neither an asynchronous nor a "
                            f"recognizable synchronous reset")
                unknown_initial.append(inst)
                continue
            state, held = found
            self.initial[inst] = state
            self.held.update(held)
        if len(unknown_initial) > MAX_FREE_INITIAL:
            return (f"{len(unknown_initial)} modelled registers have no reset, too many "
                    f"initial states")
        self.unknown_initial = unknown_initial
        for pin in list(self.held):
            self.free.discard(pin)

        # Split on inputs before registers of the pointer's own domain, so that a
        # counterexample grows the model only by registers it cannot do without.
        roots = self.crossings.roots_of
        self.priority = {}
        for leaf in self.free:
            inst = int(design.pin_inst[leaf])
            growable = inst >= 0 and self.source_root in roots.get(inst, ())
            self.priority[leaf] = (growable, leaf)
        return None

    def async_reset(self, inst):
        design = self.design
        seq = self.netlist.cell(inst).seq
        pins = design.inst_pins[inst]
        state = None
        held = {}
        for expr, value in ((seq.clear, 0), (seq.preset, 1)):
            if expr is None:
                continue
            names = [name for name in expr.pins if name in pins
                     and not self.view.constant[pins[name]]]
            if not names:
                continue
            fixed = {name: int(self.view.state.value[pins[name]]) for name in expr.pins
                     if name in pins and self.view.constant[pins[name]]}
            active = None
            for bits in range(1 << len(names)):
                trial = dict(fixed)
                trial.update({name: (bits >> index) & 1 for index, name in enumerate(names)})
                if self.functions.value(expr, trial) == 1:
                    active = trial
                    break
            if active is None:
                continue
            for name in names:
                driver = self.netlist.driver(pins[name])
                if driver is not None:
                    held[driver] = 1 - active[name]
            state = value if state is None else state
        if state is None:
            return None
        return state, held

    def sync_reset(self, inst):
        cone = Cone(self.view, [pin for _, pin in self.data[inst]])
        expr = self.next_state[inst]
        for leaf in sorted(cone.leaves):
            for value in (0, 1):
                values = cone.evaluate({leaf: value})
                known = {}
                for name, pin in self.data[inst]:
                    result = cone.load_value(pin, values)
                    if result is not None:
                        known[name] = result
                state = self.functions.value(expr, known)
                if state is not None:
                    return state, {leaf: 1 - value}
        return None

    def output_values(self, state):
        values = {}
        for position, inst in enumerate(self.model):
            cell = self.netlist.cell(inst)
            seq = cell.seq
            bit = state[position]
            variables = {seq.state_vars[0]: bit}
            if len(seq.state_vars) > 1 and seq.state_vars[1]:
                variables[seq.state_vars[1]] = 1 - bit
            pins = self.design.inst_pins[inst]
            for name in cell.outputs():
                lib_pin = cell.pins[name]
                if name in pins and lib_pin.function is not None:
                    values[pins[name]] = self.functions.value(lib_pin.function, variables)
        return values

    # Search

    def evaluate(self, fixed):
        cone = self.cone
        size = len(cone.index)
        true = [1] * size
        false = [1] * size
        for pin, value in fixed.items():
            position = cone.index.get(pin)
            if position is not None and position < len(cone.leaf_order) and value is not None:
                true[position] = value
                false[position] = 1 - value
        cone.run(true, false)
        return _Values(cone.index, true, false)

    def next_bits(self, values):
        result = []
        for inst in self.model:
            known = {}
            for name, pin in self.data[inst]:
                value = self.cone.load_value(pin, values)
                if value is not None:
                    known[name] = value
            result.append(self.functions.value(self.next_state[inst], known))
        return result

    def successors(self, state):
        """(next state, free leaves assigned) for every relevant input split."""
        base = self.output_values(state)
        base.update(self.held)
        result = []
        stack = [{}]
        while stack:
            assigned = stack.pop()
            fixed = dict(base)
            fixed.update(assigned)
            values = self.evaluate(fixed)
            bits = self.next_bits(values)
            self.transitions += 1
            if self.transitions > self.limit:
                return None
            if None not in bits:
                result.append((tuple(bits), assigned))
                continue
            loads = [pin for inst, bit in zip(self.model, bits) if bit is None
                     for _, pin in self.data[inst] if self.cone.load_value(pin, values) is None]
            leaves = self.cone.relevant_leaves(loads, values, self.free)
            leaves.difference_update(assigned)
            if not leaves:
                inst = self.model[bits.index(None)]
                raise _Undecided(f"the next state of {self.design.inst_name[inst]} could not "
                                 f"be evaluated")
            leaf = min(leaves, key=self.priority.__getitem__)
            for value in (1, 0):
                split = dict(assigned)
                split[leaf] = value
                stack.append(split)
        return result

    def search(self):
        problem = self.build()
        if problem is not None:
            return "undecided", problem
        source_positions = [self.model.index(inst) for inst in self.sources]
        base = [self.initial.get(inst, 0) for inst in self.model]
        free_positions = [self.model.index(inst) for inst in self.unknown_initial]
        initial_states = []
        for bits in range(1 << len(free_positions)):
            state = list(base)
            for index, position in enumerate(free_positions):
                state[position] = (bits >> index) & 1
            initial_states.append(tuple(state))

        parent = {state: None for state in initial_states}
        queue = deque(initial_states)
        try:
            while queue:
                state = queue.popleft()
                following = self.successors(state)
                if following is None:
                    return "undecided", (f"the search passed gray_max_transitions "
                                         f"({self.limit}) transitions")
                violations = []
                for next_state, assigned in following:
                    changed = [position for position in source_positions
                               if state[position] != next_state[position]]
                    if len(changed) > 1:
                        violations.append((len(self.growable(assigned)), assigned, changed))
                if violations:
                    _, assigned, changed = min(violations, key=lambda item: item[0])
                    return self.counterexample(state, assigned, parent, changed)
                for next_state, assigned in following:
                    if next_state not in parent:
                        parent[next_state] = (state, assigned)
                        queue.append(next_state)
        except _Undecided as error:
            return "undecided", str(error)
        return "proven", f"{len(parent)} states"

    def growable(self, split):
        """Freed registers of the pointer's own domain that an input split assigns."""
        design = self.design
        roots = self.crossings.roots_of
        found = set()
        for leaf in split:
            inst = int(design.pin_inst[leaf])
            if inst >= 0 and self.source_root in roots.get(inst, ()) and inst not in self.model:
                found.add(inst)
        return found

    def counterexample(self, state, assigned, parent, changed):
        """Grow the model by the freed registers the violation used, or report it."""
        needed = self.growable(assigned)
        steps = 1
        step = parent.get(state)
        path_needed = set()
        while step is not None:
            previous, previous_assigned = step
            path_needed |= self.growable(previous_assigned)
            step = parent.get(previous)
            steps += 1
        if needed:
            return "grow", sorted(needed)
        if path_needed:
            return "grow", sorted(path_needed)
        bits = [self.design.inst_name[self.model[position]] for position in changed]
        return "counterexample", (f"{listed(bits, 4)} change together on the clock edge "
                                  f"{steps} cycles after reset")


class _Undecided(Exception):
    pass
