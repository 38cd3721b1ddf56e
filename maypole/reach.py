"""Data-path reachability"""

import hashlib
import weakref
from typing import NamedTuple

import numpy as np

from .modes import ENABLED, ROLE_CLK_TO_Q, ROLE_COMB, ROLE_LATCH_DQ, ROLE_TRISTATE, UNKNOWN

CHECK_PREFIXES = ("setup", "hold", "recovery", "removal", "nochange")
DATA_ROLES = (ROLE_COMB, ROLE_TRISTATE, ROLE_LATCH_DQ)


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

        # Loops cut on a wire
        for source, target in state.loop_wire_cuts:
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
            source = clock.source_pin
            candidates = set()
            if source is not None:
                source = int(source)
                candidates = {network.clock_names[index]
                              for index in network.pin_clocks.get(source, ())}
                if not candidates:
                    candidates = {network.clock_names[index]
                                  for index, _ in network.arrivals.get(source, ())}
            candidates.discard(name)
            if candidates:
                self.masters[name] = sorted(candidates)[0]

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

        # Clock pins that launch data
        self.launch_seeds = {}
        for source, target in zip(self.launch_from.tolist(), self.launch_to.tolist()):
            self.launch_seeds.setdefault(source, []).append(target)
        self.start_clocks = {}
        for pin in self.launch_seeds:
            self.start_clocks[pin] = {names[index] for index, _ in network.arrivals.get(pin, ())}

        # Input ports and their input delays
        self.input_delay_clocks = {}
        self.output_delay_clocks = {}
        for delay in getattr(self.constraints, "io_delays", []) or []:
            if not isinstance(delay.port, (int, np.integer)):
                continue
            table = self.input_delay_clocks if delay.direction == "input" \
                else self.output_delay_clocks
            table.setdefault(int(delay.port), set()).add(delay.clock)
        self.input_ports = []
        for name, pin in design.ports.items():
            if design.port_dir[name] in ("input", "inout"):
                self.input_ports.append(pin)
                if not self.constant[pin]:
                    self.launch_seeds.setdefault(pin, []).append(pin)
                    self.start_clocks[pin] = set(self.input_delay_clocks.get(pin, ()))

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
        self.end_clocks = {}
        for pin, clock_pins in self.end_clock_pins.items():
            clocks = set()
            for clock_pin in clock_pins:
                clocks |= {names[index] for index, _ in network.arrivals.get(clock_pin, ())}
            self.end_clocks[pin] = clocks
        for pin, clocks in self.output_delay_clocks.items():
            self.end_clocks.setdefault(pin, set()).update(clocks)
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
