"""Data-path reachability"""

import hashlib
import weakref
from typing import NamedTuple

import numpy as np

from .modes import (ENABLED, ROLE_CLK_TO_Q, ROLE_COMB, ROLE_LATCH_DQ, ROLE_TRISTATE,
                    SENSE_LIBERTY, SENSE_NEGATIVE, SENSE_NON_UNATE, SENSE_POSITIVE, UNKNOWN)

CHECK_PREFIXES = ("setup", "hold", "recovery", "removal", "nochange")
DATA_ROLES = (ROLE_COMB, ROLE_TRISTATE, ROLE_LATCH_DQ)

# Transitions as bit masks
RISE = 1
FALL = 2
RF_MASK = {"rise": RISE, "fall": FALL, "rise_fall": RISE | FALL}


class ModeInput(NamedTuple):
    name: str
    constraints: object
    state: object
    network: object


def mode_inputs(modes):
    """Accept ModeInput records, plain tuples or objects with the same fields."""
    result = []
    for mode in modes:
        if isinstance(mode, ModeInput):
            result.append(mode)
        elif isinstance(mode, (tuple, list)):
            result.append(ModeInput(*mode))
        else:
            result.append(ModeInput(mode.name, mode.constraints, mode.state, mode.network))
    return result


def to_bits(mask):
    """One integer bitset from a boolean pin mask."""
    packed = np.packbits(np.asarray(mask, dtype=bool), bitorder="little")
    return int.from_bytes(packed.tobytes(), "little")


def bit_pins(bits):
    """Pin ids set in an integer bitset, lowest first."""
    pins = []
    while bits:
        low = bits & -bits
        pins.append(low.bit_length() - 1)
        bits ^= low
    return pins


def _clock_edges(active, sense):
    """Clock edges that reach a pin as its active edges, through a route of this sense."""
    edges = []
    if active & RISE:
        edges.append("fall" if sense else "rise")
    if active & FALL:
        edges.append("rise" if sense else "fall")
    return edges


def through_hits(reached, mask, wires=None):
    """Pins or nodes of a -through group that a reached set passes: those in its mask, and
    the loads of its wires whose driver is reached."""
    hits = reached & mask
    if wires is not None and wires[0].size:
        hits[wires[1][reached[wires[0]]]] = True
    return hits


def _seed_key(seeds, stop_key, direction):
    digest = hashlib.blake2b(np.asarray(seeds, dtype=np.int64).tobytes(), digest_size=16)
    digest.update(direction.encode())
    digest.update(stop_key.encode())
    return digest.hexdigest()


def _sweep(starts, targets, seeds, reached, stop):
    frontier = seeds if stop is None else seeds[~stop[seeds]]
    while frontier.size:
        low = starts[frontier]
        counts = starts[frontier + 1] - low
        total = int(counts.sum())
        if total == 0:
            break
        offsets = np.repeat(low - (np.cumsum(counts) - counts), counts) + np.arange(total)
        found = targets[offsets]
        found = found[~reached[found]]
        if not found.size:
            break
        found = np.unique(found)
        reached[found] = True
        frontier = found if stop is None else found[~stop[found]]
    return reached


class ReachCache:
    """Sweep results shared between the modes of one design.

    A result found in one mode is reused in another only when no edge whose enabled state
    differs between the two modes leaves the result's cone, so that a set_disable_timing,
    a constant or a loop cut of one mode never leaks into another. Results are held with
    their mode's view and go with it.
    """

    def __init__(self):
        self.entries = {}
        self.differences = {}
        self.hits = 0
        self.misses = 0

    def difference(self, first, second):
        key = (id(first), id(second))
        found = self.differences.get(key)
        if found is None or found[0]() is not first or found[1]() is not second:
            edges = np.nonzero(first.edge_enabled != second.edge_enabled)[0]
            found = (weakref.ref(first), weakref.ref(second), edges)
            self.differences[key] = found
        return found[2]

    def lookup(self, view, key, direction):
        entries = self.entries.get(key)
        if not entries:
            self.misses += 1
            return None
        entries[:] = [(owner, reached) for owner, reached in entries if owner() is not None]
        for owner, reached in entries:
            owner = owner()
            if owner is view:
                self.hits += 1
                return reached
            edges = self.difference(owner, view)
            ends = view.edge_from[edges] if direction == "forward" else view.edge_to[edges]
            if not reached[ends].any():
                self.hits += 1
                return reached
        self.misses += 1
        return None

    def store(self, view, key, reached):
        self.entries.setdefault(key, []).append((weakref.ref(view), reached))

    def release(self):
        """Drop the results of views that are gone."""
        for key in list(self.entries):
            alive = [(owner, reached) for owner, reached in self.entries[key]
                     if owner() is not None]
            if alive:
                self.entries[key] = alive
            else:
                del self.entries[key]
        for key in list(self.differences):
            first, second, _ = self.differences[key]
            if first() is None or second() is None:
                del self.differences[key]


_CACHES = weakref.WeakKeyDictionary()
_VIEWS = weakref.WeakValueDictionary()


def reach_cache(graph):
    cache = _CACHES.get(graph)
    if cache is None:
        cache = _CACHES[graph] = ReachCache()
    return cache


def mode_view(design, library, graph, mode):
    """The data-path view of one mode, shared while a caller holds it."""
    view = _VIEWS.get(id(mode.state))
    if view is None or view.state is not mode.state:
        reach_cache(graph).release()
        view = ModeView(design, library, graph, mode)
        _VIEWS[id(mode.state)] = view
    return view


class ModeView:
    """Startpoints, endpoints, clocks and enabled data edges of one mode."""

    def __init__(self, design, library, graph, mode):
        self.design = design
        self.library = library
        self.graph = graph
        self.name = mode.name
        self.constraints = mode.constraints
        self.state = mode.state
        self.network = mode.network
        self.cache = reach_cache(graph)
        arcs = mode.state.arcs
        self.arcs = arcs
        self.pin_count = arcs.pin_count

        self._build_edges()
        self._build_clocks()
        self._build_startpoints()
        self._build_endpoints()

    # Enabled data edges

    def _build_edges(self):
        state = self.state
        arcs = self.arcs
        edge_arc = np.asarray(arcs.fanout_arc, dtype=np.int64)
        edge_from = np.asarray(arcs.edge_from, dtype=np.int64)
        edge_to = np.asarray(arcs.fanout_pin, dtype=np.int64)
        self.edge_from = edge_from
        self.edge_to = edge_to
        self.edge_arc = edge_arc

        cell = edge_arc >= 0
        arc_ok = np.asarray(state.arc_state == ENABLED, dtype=bool)
        arc_ok &= np.frombuffer(bytes(state.loop_cut), dtype=np.uint8) == 0
        role_ok = np.isin(arcs.arc_role, DATA_ROLES)
        enabled = np.ones(len(edge_arc), dtype=bool)
        enabled[cell] = (role_ok & arc_ok)[edge_arc[cell]]

        # Loops cut on a wire, and wires through a disabled hierarchical pin
        for source, target in state.loop_wire_cuts | state.disabled_wires:
            row = slice(int(arcs.fanout_start[source]), int(arcs.fanout_start[source + 1]))
            hits = np.nonzero((edge_to[row] == target) & (edge_arc[row] < 0))[0]
            enabled[hits + row.start] = False

        # Constants and disabled pins
        constant = np.asarray(state.value != UNKNOWN, dtype=bool)
        disabled = np.frombuffer(bytes(state.pin_disabled), dtype=np.uint8).astype(bool)
        blocked = constant | disabled
        enabled &= ~blocked[edge_to] & ~blocked[edge_from]
        self.constant = constant
        self.edge_enabled = enabled

        # Enabled edges as rows, both ways
        count = self.pin_count
        keep = np.nonzero(enabled)[0]
        sources = edge_from[keep]
        targets = edge_to[keep]
        order = np.argsort(sources, kind="stable")
        self.forward_start = np.zeros(count + 1, dtype=np.int64)
        np.cumsum(np.bincount(sources, minlength=count), out=self.forward_start[1:])
        self.forward_pin = targets[order]
        order = np.argsort(targets, kind="stable")
        self.backward_start = np.zeros(count + 1, dtype=np.int64)
        np.cumsum(np.bincount(targets, minlength=count), out=self.backward_start[1:])
        self.backward_pin = sources[order]

        # Launching clock-to-output arcs
        launch = cell.copy()
        launch[cell] = ((arcs.arc_role == ROLE_CLK_TO_Q) & arc_ok)[edge_arc[cell]]
        launch &= ~blocked[edge_to] & ~constant[edge_from]
        self.launch_from = edge_from[launch]
        self.launch_to = edge_to[launch]
        self.launch_arc = edge_arc[launch]
        self._dual = None

    # Clocks, roots and groups

    def _build_clocks(self):
        network = self.network
        constraints = self.constraints
        self.clocks = dict(getattr(constraints, "clocks", {}) or {})
        self.clock_names = list(network.clock_names)

        # Masters of generated clocks
        self.masters = {}
        for name, clock in self.clocks.items():
            if not getattr(clock, "is_generated", False):
                continue
            if clock.master:
                self.masters[name] = clock.master
                continue
            master = network.inferred_master(clock)
            if master is not None:
                self.masters[name] = master

        self.roots = {}
        for name in self.clocks:
            seen = {name}
            root = name
            while root in self.masters and self.masters[root] not in seen:
                root = self.masters[root]
                seen.add(root)
            self.roots[name] = root

        self.groups = [group for group in getattr(constraints, "clock_groups", []) or []]

    def root(self, clock):
        return self.roots.get(clock, clock)

    def group_between(self, first, second):
        """The set_clock_groups record that stops the timer timing first against second."""
        if first is None or second is None or first == second:
            return None
        for group in self.groups:
            if getattr(group, "allow_paths", False):
                continue
            sets = group.groups
            where_first = [position for position, members in enumerate(sets) if first in members]
            where_second = [position for position, members in enumerate(sets)
                            if second in members]
            if len(sets) == 1:
                if bool(where_first) != bool(where_second):
                    return group
                continue
            if where_first and where_second and not set(where_first) & set(where_second):
                return group
        return None

    # Startpoints

    def _build_startpoints(self):
        design = self.design
        network = self.network
        names = network.clock_names

        # Clock pins that launch data, with the edge they launch on
        self.launch_seeds = {}
        self.start_rf = {}
        arc_lib = self.graph.arc_lib
        for source, target, arc_id in zip(self.launch_from.tolist(), self.launch_to.tolist(),
                                          self.launch_arc.tolist()):
            self.launch_seeds.setdefault(source, []).append(target)
            active = FALL if arc_lib[arc_id][1].timing_type == "falling_edge" else RISE
            self.start_rf[source] = self.start_rf.get(source, 0) | active
        self.start_clocks = {}
        self.start_edges = {}
        for pin in self.launch_seeds:
            arrivals = network.arrivals.get(pin, ())
            self.start_clocks[pin] = {names[index] for index, _ in arrivals}
            self.start_edges[pin] = {(names[index], edge)
                                     for index, sense in arrivals
                                     for edge in _clock_edges(self.start_rf[pin], sense)}

        # Input ports and their input delays
        self.input_delay_clocks = {}
        self.output_delay_clocks = {}
        self.port_edges = {}
        self.port_rf = {}
        for delay in getattr(self.constraints, "io_delays", []) or []:
            if not isinstance(delay.port, (int, np.integer)):
                continue
            port = int(delay.port)
            table = self.input_delay_clocks if delay.direction == "input" \
                else self.output_delay_clocks
            table.setdefault(port, set()).add(delay.clock)
            edge = None if delay.clock is None else ("fall" if delay.clock_fall else "rise")
            self.port_edges.setdefault((port, delay.direction), set()).add((delay.clock, edge))
            self.port_rf[(port, delay.direction)] = \
                self.port_rf.get((port, delay.direction), 0) | RF_MASK[delay.rise_fall]
        self.input_ports = []
        for name, pin in design.ports.items():
            if design.port_dir[name] in ("input", "inout"):
                self.input_ports.append(pin)
                if not self.constant[pin]:
                    self.launch_seeds.setdefault(pin, []).append(pin)
                    self.start_clocks[pin] = set(self.input_delay_clocks.get(pin, ()))
                    self.start_edges[pin] = set(self.port_edges.get((pin, "input"), ())) \
                        or {(None, None)}
                    self.start_rf[pin] = self.port_rf.get((pin, "input"), RISE | FALL)

        self.start_mask = np.zeros(self.pin_count, dtype=bool)
        self.start_mask[list(self.launch_seeds)] = True
        owners = [(seed, pin) for pin, seeds in self.launch_seeds.items() for seed in seeds]
        self.seed_pin = np.asarray([seed for seed, _ in owners], dtype=np.int64)
        self.seed_owner = np.asarray([pin for _, pin in owners], dtype=np.int64)

    def seeds_of(self, starts):
        seeds = []
        for pin in starts:
            seeds.extend(self.launch_seeds.get(pin, ()))
        return np.unique(np.asarray(seeds, dtype=np.int64))

    def starts_behind(self, reached):
        """Startpoints whose launched pins lie in a reached mask."""
        return set(self.seed_owner[reached[self.seed_pin]].tolist())

    def is_startpoint(self, pin):
        return pin in self.launch_seeds

    # Endpoints

    def _build_endpoints(self):
        design = self.design
        network = self.network
        names = network.clock_names
        self.end_clock_pins = {}
        self.end_kind = {}
        capture_rf = {}
        checked = {}
        for inst, arc in self.graph.checks:
            if not arc.timing_type.startswith(CHECK_PREFIXES):
                continue
            pins = design.inst_pins[inst]
            data = pins.get(arc.to_pin)
            clock = pins.get(arc.from_pin)
            if data is None or clock is None or data == clock:
                continue
            if not self.graph.is_register_clock_pin[clock]:
                continue
            self.end_clock_pins.setdefault(int(data), set()).add(int(clock))
            kind = "recovery" if arc.timing_type.startswith(("recovery", "removal")) else "data"
            self.end_kind.setdefault(int(data), kind)
            active = FALL if arc.timing_type.endswith("falling") else RISE
            key = (int(data), int(clock))
            capture_rf[key] = capture_rf.get(key, 0) | active
            checked[int(data)] = checked.get(int(data), 0) | \
                RF_MASK[getattr(arc, "data_rf", "rise_fall")]
        self.end_clocks = {}
        self.end_edges = {}
        self.end_rf = {}
        for pin, clock_pins in self.end_clock_pins.items():
            clocks = set()
            edges = set()
            for clock_pin in clock_pins:
                arrivals = network.arrivals.get(clock_pin, ())
                clocks |= {names[index] for index, _ in arrivals}
                edges |= {(names[index], edge) for index, sense in arrivals
                          for edge in _clock_edges(capture_rf[(pin, clock_pin)], sense)}
            self.end_clocks[pin] = clocks
            self.end_edges[pin] = edges
            self.end_rf[pin] = checked.get(pin, RISE | FALL)
        for pin, clocks in self.output_delay_clocks.items():
            self.end_clocks.setdefault(pin, set()).update(clocks)
            self.end_edges.setdefault(pin, set()).update(self.port_edges[(pin, "output")])
            self.end_rf[pin] = self.end_rf.get(pin, 0) | self.port_rf[(pin, "output")]
            self.end_kind.setdefault(pin, "port")
        self.end_mask = np.zeros(self.pin_count, dtype=bool)
        if self.end_clocks:
            self.end_mask[list(self.end_clocks)] = True

        # Startpoints by launch clock, endpoints by capture clock
        self.launch_starts = {}
        for pin, clocks in self.start_clocks.items():
            for clock in clocks or {None}:
                self.launch_starts.setdefault(clock, set()).add(pin)
        self.capture_masks = {}
        for pin, clocks in self.end_clocks.items():
            for clock in clocks or {None}:
                mask = self.capture_masks.get(clock)
                if mask is None:
                    mask = self.capture_masks[clock] = np.zeros(self.pin_count, dtype=bool)
                mask[pin] = True
        self.launch_to_set = set(self.launch_to.tolist())

        # The same by clock edge, as exceptions with -rise_from or -fall_to see them
        self.launch_edge_starts = {}
        for pin, edges in self.start_edges.items():
            for key in edges or {(None, None)}:
                self.launch_edge_starts.setdefault(key, set()).add(pin)
        self.capture_edge_masks = {}
        for pin in self.end_clocks:
            for key in self.end_edges.get(pin) or {(None, None)}:
                mask = self.capture_edge_masks.get(key)
                if mask is None:
                    mask = self.capture_edge_masks[key] = np.zeros(self.pin_count, dtype=bool)
                mask[pin] = True

    # Sweeps

    def forward(self, seeds, stop=None, stop_key=""):
        return self._cached(seeds, stop, stop_key, "forward")

    def backward(self, seeds, stop=None, stop_key=""):
        return self._cached(seeds, stop, stop_key, "backward")

    def _cached(self, seeds, stop, stop_key, direction):
        seeds = np.unique(np.asarray(seeds, dtype=np.int64))
        if stop is not None and not stop_key:
            stop_key = hashlib.blake2b(np.packbits(stop).tobytes(), digest_size=16).hexdigest()
        key = _seed_key(seeds, stop_key, direction)
        found = self.cache.lookup(self, key, direction)
        if found is not None:
            return found
        reached = np.zeros(self.pin_count, dtype=bool)
        reached[seeds] = True
        if direction == "forward":
            _sweep(self.forward_start, self.forward_pin, seeds, reached, stop)
        else:
            _sweep(self.backward_start, self.backward_pin, seeds, reached, stop)
        reached.setflags(write=False)
        self.cache.store(self, key, reached)
        return reached

    # Wires through hierarchical pins

    def wire_edges(self, pairs):
        """The enabled wire edges among (driver, load) pairs, as source and target arrays."""
        arcs = self.arcs
        sources = []
        targets = []
        for source, target in pairs:
            row = slice(int(arcs.fanout_start[source]), int(arcs.fanout_start[source + 1]))
            hits = (self.edge_to[row] == target) & (self.edge_arc[row] < 0) \
                & self.edge_enabled[row]
            if hits.any():
                sources.append(source)
                targets.append(target)
        return np.asarray(sources, dtype=np.int64), np.asarray(targets, dtype=np.int64)

    # Rise and fall apart

    def dual(self):
        """The enabled data edges with each pin split into its rise and fall node."""
        if self._dual is None:
            self._dual = DualGraph(self)
        return self._dual


class DualGraph:
    """Node 2 * pin carries a rising transition and 2 * pin + 1 a falling one."""

    def __init__(self, view):
        state = view.state
        arcs = view.arcs
        keep = np.nonzero(view.edge_enabled)[0]
        sources = view.edge_from[keep]
        targets = view.edge_to[keep]
        arc_ids = view.edge_arc[keep]
        count = len(keep)

        # Senses of the cell arcs in this mode
        same = np.ones(count, dtype=bool)
        flipped = np.zeros(count, dtype=bool)
        cell = arc_ids >= 0
        sense = np.asarray(state.arc_sense, dtype=np.int8)[arc_ids[cell]]
        sense = np.where(sense == SENSE_LIBERTY, arcs.arc_sense[arc_ids[cell]], sense)
        same[cell] = (sense == SENSE_POSITIVE) | (sense == SENSE_NON_UNATE)
        flipped[cell] = (sense == SENSE_NEGATIVE) | (sense == SENSE_NON_UNATE)

        # Arcs that make one output transition only
        to_rise = np.ones(count, dtype=bool)
        to_fall = np.ones(count, dtype=bool)
        arc_lib = view.graph.arc_lib
        for position in np.nonzero(cell)[0].tolist():
            timing_type = arc_lib[int(arc_ids[position])][1].timing_type
            if timing_type == "combinational_rise":
                to_fall[position] = False
            elif timing_type == "combinational_fall":
                to_rise[position] = False

        parts = [(same & to_rise, 0, 0), (same & to_fall, 1, 1),
                 (flipped & to_fall, 0, 1), (flipped & to_rise, 1, 0)]
        from_nodes = np.concatenate([sources[mask] * 2 + a for mask, a, _ in parts])
        to_nodes = np.concatenate([targets[mask] * 2 + b for mask, _, b in parts])

        # Case values of rise or fall pass that transition only
        blocked = np.zeros(view.pin_count * 2, dtype=bool)
        for pin, transition in (getattr(state, "transition", None) or {}).items():
            blocked[int(pin) * 2 + (1 if transition == "rise" else 0)] = True
        if blocked.any():
            keep_edges = ~blocked[from_nodes] & ~blocked[to_nodes]
            from_nodes = from_nodes[keep_edges]
            to_nodes = to_nodes[keep_edges]
        self.blocked = blocked

        nodes = view.pin_count * 2
        self.node_count = nodes
        order = np.argsort(from_nodes, kind="stable")
        self.forward_start = np.zeros(nodes + 1, dtype=np.int64)
        np.cumsum(np.bincount(from_nodes, minlength=nodes), out=self.forward_start[1:])
        self.forward_node = to_nodes[order]
        order = np.argsort(to_nodes, kind="stable")
        self.backward_start = np.zeros(nodes + 1, dtype=np.int64)
        np.cumsum(np.bincount(to_nodes, minlength=nodes), out=self.backward_start[1:])
        self.backward_node = from_nodes[order]
        self.results = {}

    def forward(self, seeds, stop=None):
        return self._sweep(seeds, stop, "forward")

    def backward(self, seeds, stop=None):
        return self._sweep(seeds, stop, "backward")

    def _sweep(self, seeds, stop, direction):
        seeds = np.unique(np.asarray(seeds, dtype=np.int64))
        seeds = seeds[~self.blocked[seeds]]
        stop_key = "" if stop is None else \
            hashlib.blake2b(np.packbits(stop).tobytes(), digest_size=16).hexdigest()
        key = _seed_key(seeds, stop_key, direction)
        found = self.results.get(key)
        if found is not None:
            return found
        reached = np.zeros(self.node_count, dtype=bool)
        reached[seeds] = True
        if direction == "forward":
            _sweep(self.forward_start, self.forward_node, seeds, reached, stop)
        else:
            _sweep(self.backward_start, self.backward_node, seeds, reached, stop)
        reached.setflags(write=False)
        self.results[key] = reached
        return reached

