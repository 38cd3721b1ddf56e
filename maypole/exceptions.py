"""Exception, case-value and clock-group rules"""

import dataclasses
import re
import sys
import traceback

import numpy as np

from .findings import Finding, tool_check
from .modes import UNKNOWN, ModeState
from .reach import (FALL, RF_MASK, RISE, bit_pins, mode_inputs, mode_view, through_hits,
                    to_bits)
from .sdc import UNITS_UNREAD

EXCEPTION_COMMANDS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")
CLOCK_COMMANDS = EXCEPTION_COMMANDS + ("set_clock_groups",)
TYPE_PRIORITY = {"false": 4000, "max_delay": 3000, "min_delay": 3000, "multicycle": 2000}
KIND_TEXT = {"false": "false path", "max_delay": "max delay", "min_delay": "min delay",
             "multicycle": "multicycle path"}
MAX_LISTED = 8
UNITS_WARNING = 345


def check_exceptions(design, library, graph, modes, options=None):
    """Every exception, case value, disable and clock group rule in every mode."""
    findings = []
    views = []
    for mode in mode_inputs(modes):
        try:
            view = mode_view(design, library, graph, mode)
            views.append(view)
            findings.extend(_ModeRules(view, options).run())
        except Exception as error:
            traceback.print_exc(file=sys.stderr)
            findings.append(tool_check(mode.name, "the exception checks",
                                       f"{type(error).__name__}: {error}"))
    return findings


def resolved_exceptions(view, options=None):
    """Each exception of a mode as the timer resolves it: its paths, the -reset_path regions
    cut from it, and the exceptions that take all its paths. Traced once per mode view."""
    analysed = getattr(view, "resolved_exceptions", None)
    if analysed is None:
        _ModeRules(view, options).check_paths()
        analysed = view.resolved_exceptions
    return analysed


# Names

def object_name(design, ref):
    kind, name = ref.kind, ref.name
    if kind == "clock":
        return f"clock:{name}"
    if kind in ("pin", "port"):
        return design.pin_name[name] if isinstance(name, (int, np.integer)) else str(name)
    if kind == "cell":
        return design.inst_name[name] if isinstance(name, (int, np.integer)) else str(name)
    if kind == "net":
        return design.net_name[name] if isinstance(name, (int, np.integer)) else str(name)
    return str(name)


def _natural(name):
    """Sort key that puts bit 2 before bit 10."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def listed(names, limit=MAX_LISTED):
    names = list(names)
    if len(names) <= limit:
        return ", ".join(names)
    return ", ".join(names[:limit]) + f" and {len(names) - limit} more"


def unmatched_patterns(constraints):
    """(file, line, pattern, reason) for each pattern of a mode's SDC that matches nothing,
    -quiet ones included, since -quiet only silences the timer's warning."""
    found = []
    for command, pattern in constraints.unmatched_patterns():
        query = pattern.query
        what = query.command if query is not None and query.command != "implicit" \
            else "pattern"
        kinds = "/".join(pattern.kind_wanted) if pattern.kind_wanted else "object"
        if command is not None:
            where = f"{pattern.option} of {command.name}" if pattern.option \
                else command.name
            reason = (f"{what} '{pattern.text}' in {where} matches no {kinds} of this "
                      f"netlist and mode")
        else:
            reason = (f"{what} '{pattern.text}' matches nothing, so no constraint in this "
                      f"mode receives its objects")
        if command is not None and command.line is not None:
            file, line = command.file, command.line
        else:
            file, line = pattern.file, pattern.line
        found.append((file, line, pattern.text, reason))
    return found


# One exception resolved in one mode

class Points:
    """The -from, -through and -to objects of one exception as pins of one mode."""

    def __init__(self, view, exception):
        self.view = view
        self.exception = exception
        design = view.design
        self.path_delay = exception.kind in ("max_delay", "min_delay")
        self.has_from = bool(exception.from_objects or exception.from_clocks)
        self.has_to = bool(exception.to_objects or exception.to_clocks)
        self.from_clocks = set(exception.from_clocks)
        self.to_clocks = set(exception.to_clocks)
        self.from_rf = RF_MASK.get(exception.from_rf, RISE | FALL)
        self.to_rf = RF_MASK.get(exception.to_rf, RISE | FALL)
        self.end_rf = RF_MASK.get(exception.end_rf, RISE | FALL)
        through_rfs = exception.through_rfs or ["rise_fall"] * len(exception.throughs)
        self.through_rfs = [RF_MASK.get(rf, RISE | FALL) for rf in through_rfs]
        self.missing_clocks = [name for name in self.from_clocks | self.to_clocks
                               if name not in view.clocks]

        # Startpoints named by -from, with the transitions that match at each
        self.from_starts = set()
        self.from_start_rf = {}
        self.not_starts = []
        self.held_starts = []
        for ref in exception.from_objects:
            for pin, named in self._from_pins(ref):
                if view.is_startpoint(pin):
                    matching = view.start_rf.get(pin, RISE | FALL) & self.from_rf
                    if matching:
                        self.from_starts.add(pin)
                        self.from_start_rf[pin] = self.from_start_rf.get(pin, 0) | matching
                elif view.constant[pin] and (named or view.graph.is_register_clock_pin[pin]):
                    self.held_starts.append(pin)
                elif named:
                    self.not_starts.append(pin)
        self.from_nodes = {pin * 2 + bit for pin, rf in self.from_start_rf.items()
                           for bit in (0, 1) if rf & (1 << bit)}

        # Each -through group as a pin mask and the wires through its hierarchical pins
        self.thru_masks = []
        self.thru_pin_masks = []
        self.thru_wires = []
        self.thru_names = []
        for group in exception.throughs:
            mask = np.zeros(view.pin_count, dtype=bool)
            pairs = set()
            for ref in group:
                if self._is_hier_pin(ref):
                    pairs.update(design.wires_through(ref.name))
                    continue
                pins = self._thru_pins(ref)
                if pins:
                    mask[pins] = True
            self.thru_pin_masks.append(mask)
            self.thru_wires.append(view.wire_edges(sorted(pairs)))

            # Let the loads of those wires stand for the pins in the plain mask, which the
            # crossing and boundary checks read. That is exact only where a load's net has
            # one driver.
            if pairs:
                mask = mask.copy()
                mask[[load for _, load in pairs]] = True
            self.thru_masks.append(mask)
            self.thru_names.append([object_name(design, ref) for ref in group])

        # Endpoints named by -to
        self.hierarchical = [str(ref.name) for ref in exception.from_objects
                             + exception.to_objects
                             if ref.kind == "cell" and not isinstance(ref.name, (int, np.integer))]
        self.to_mask = np.zeros(view.pin_count, dtype=bool)
        self.not_ends = []
        for ref in exception.to_objects:
            for pin, named in self._to_pins(ref):
                if view.end_mask[pin] or (self.path_delay and not self._is_register_output(pin)):
                    self.to_mask[pin] = True
                elif named:
                    self.not_ends.append(pin)
        self._to_bits = None

        # Data edges that only a rise and fall search can follow
        self.needs_dual = (any(rf != RISE | FALL for rf in self.through_rfs)
                           or (bool(exception.to_objects) and self.to_rf != RISE | FALL)
                           or self.end_rf != RISE | FALL)
        self._dual_masks = None
        self._dual_stages = None

    @property
    def to_bits(self):
        if self._to_bits is None:
            self._to_bits = to_bits(self.to_mask)
        return self._to_bits

    def dual_masks(self):
        """The -through groups and -to pins as rise and fall nodes."""
        if self._dual_masks is None:
            thru = [_node_mask(mask, rf) for mask, rf in zip(self.thru_masks, self.through_rfs)]
            to_nodes = _node_mask(self.to_mask, self.to_rf & self.end_rf)
            self._dual_masks = (thru, to_nodes)
        return self._dual_masks

    def dual_stages(self):
        """Each -through group as the node mask of its leaf objects and the wires of its
        hierarchical pins between nodes of the same transition."""
        if self._dual_stages is None:
            self._dual_stages = []
            for mask, (sources, targets), rf in zip(self.thru_pin_masks, self.thru_wires,
                                                    self.through_rfs):
                bits = [bit for bit in (0, 1) if rf & (1 << bit)]
                wires = (np.concatenate([sources * 2 + bit for bit in bits]),
                         np.concatenate([targets * 2 + bit for bit in bits]))
                self._dual_stages.append((_node_mask(mask, rf), wires))
        return self._dual_stages

    def stages(self):
        """Each -through group as the pin mask of its leaf objects and its wires."""
        return list(zip(self.thru_pin_masks, self.thru_wires))

    def _is_register_output(self, pin):
        return pin in self.view.launch_to_set

    def _from_pins(self, ref):
        design = self.view.design
        if ref.kind in ("pin", "port"):
            if isinstance(ref.name, (int, np.integer)):
                return [(int(ref.name), True)]
            return []
        if ref.kind == "cell" and isinstance(ref.name, (int, np.integer)):
            return [(pin, False) for pin in design.inst_pins[ref.name].values()]
        return []

    def _to_pins(self, ref):
        return self._from_pins(ref)

    def _is_hier_pin(self, ref):
        return ref.kind == "pin" and not isinstance(ref.name, (int, np.integer)) \
            and ref.name in (getattr(self.view.design, "hier_pins", None) or {})

    def _thru_pins(self, ref):
        design = self.view.design
        if ref.kind in ("pin", "port"):
            if isinstance(ref.name, (int, np.integer)):
                return [int(ref.name)]
            return []
        if ref.kind == "net":
            return list(design.net_loads[design.net_of(ref.name)])
        if ref.kind == "cell":
            if isinstance(ref.name, (int, np.integer)):
                return [pin for pin in design.inst_pins[ref.name].values()
                        if design.pin_dir[pin] in ("output", "inout")]
            prefix = str(ref.name).rstrip("/") + "/"
            pins = []
            for inst, name in enumerate(design.inst_name):
                if name.startswith(prefix):
                    pins.extend(pin for pin in design.inst_pins[inst].values()
                                if design.pin_dir[pin] in ("output", "inout"))
            return pins
        return []


def _node_mask(pin_mask, rf):
    """A pin mask as rise and fall nodes, keeping the transitions in rf."""
    nodes = np.zeros(len(pin_mask) * 2, dtype=bool)
    if rf & RISE:
        nodes[0::2] = pin_mask
    if rf & FALL:
        nodes[1::2] = pin_mask
    return nodes


def _edge_matches(rf, edge):
    if edge is None:
        return rf == RISE | FALL
    return bool(rf & RF_MASK[edge])


class PathSet:
    """The timed paths of one exception: per clock pair, its startpoints and endpoints.

    pairs is keyed by (launch, capture) and holds [startpoints, endpoint bits, group].
    edge_pairs is keyed by (launch, launch edge, capture, capture edge) and adds the
    startpoints as rise and fall nodes of the pin that starts them and, for a rise and fall
    search, the endpoint nodes.
    """

    def __init__(self, dual=False):
        self.dual = dual
        self.pairs = {}
        self.edge_pairs = {}
        self.grouped = {}
        self.unclocked = False
        self.reached_stage = 0
        self.start_count = 0


def _start_groups(view, points):
    """Startpoints by launch clock edge, each with the transitions it matches at its pin."""
    groups = {}

    def add(key, pin, rf):
        entry = groups.setdefault(key, {})
        entry[pin] = entry.get(pin, 0) | rf

    if points.has_from:
        for pin, rf in points.from_start_rf.items():
            for key in view.start_edges.get(pin) or {(None, None)}:
                add(key, pin, rf)
        for (clock, edge), pins in view.launch_edge_starts.items():
            if clock in points.from_clocks and _edge_matches(points.from_rf, edge):
                for pin in pins:
                    add((clock, edge), pin, view.start_rf.get(pin, RISE | FALL))
    else:
        for key, pins in view.launch_edge_starts.items():
            for pin in pins:
                add(key, pin, view.start_rf.get(pin, RISE | FALL))
    return groups


def _dual_seeds(view, starts):
    """Seed nodes of some startpoints, with the start node that owns each."""
    seeds = []
    owners = []
    for pin, rf in starts.items():
        clock_pin = view.arcs.pin_inst[pin] >= 0
        for bit in (0, 1):
            if not rf & (1 << bit):
                continue
            owner = pin * 2 + bit
            if clock_pin:
                for seed in view.launch_seeds.get(pin, ()):
                    seeds += [seed * 2, seed * 2 + 1]
                    owners += [owner, owner]
            else:
                for seed in view.launch_seeds.get(pin, ()):
                    seeds.append(seed * 2 + bit)
                    owners.append(owner)
    return np.asarray(seeds, dtype=np.int64), np.asarray(owners, dtype=np.int64)


def trace(view, points, avoid=None, dual=None):
    """Forward reachability stage by stage from the -from startpoints, cut to the -to ends.

    With dual set, or where the exception names the transition at a -through or -to pin,
    rise and fall are followed apart. Otherwise a pin that a path reaches is taken to see
    both transitions, which holds for every path that a register launches.
    """
    dual = points.needs_dual if dual is None else dual
    result = PathSet(dual)
    groups = _start_groups(view, points)
    result.start_count = sum(len(pins) for pins in groups.values())
    if dual:
        graph = view.dual()
        stages = points.dual_stages()
        _, to_nodes = points.dual_masks()
        end_mask = np.zeros(view.pin_count * 2, dtype=bool)
        for pin, rf in view.end_rf.items():
            end_mask[pin * 2] = bool(rf & RISE)
            end_mask[pin * 2 + 1] = bool(rf & FALL)
        rf_ends = _node_mask(np.ones(view.pin_count, dtype=bool), points.end_rf)
        end_mask &= rf_ends
        internal_mask = _node_mask(points.to_mask & ~view.end_mask, points.to_rf & points.end_rf)
        forward, backward = graph.forward, graph.backward
        spread = lambda mask: _node_mask(mask, RISE | FALL)
    else:
        stages, to_nodes = points.stages(), points.to_mask
        end_mask = view.end_mask
        internal_mask = points.to_mask & ~view.end_mask
        forward, backward = view.forward, view.backward
        spread = lambda mask: mask
    stop = avoid

    for launch_key in sorted(groups, key=str):
        launch, launch_edge = launch_key
        starts = groups[launch_key]
        if dual:
            seeds, owners = _dual_seeds(view, starts)
        else:
            seeds = view.seeds_of(sorted(starts))
        if avoid is not None and seeds.size:
            keep = ~avoid[seeds]
            seeds = seeds[keep]
            if dual:
                owners = owners[keep]
        if not seeds.size:
            continue
        reached = forward(seeds, stop=stop)
        stage = 0
        for mask, wires in stages:
            hits = through_hits(reached, mask, wires)
            if avoid is not None:
                hits &= ~avoid
            if not hits.any():
                reached = None
                break
            stage += 1
            reached = forward(np.nonzero(hits)[0], stop=stop)
        result.reached_stage = max(result.reached_stage, stage)
        if reached is None:
            continue
        if avoid is not None:
            reached = reached & ~avoid

        # Endpoints by capture clock edge
        ends = reached & end_mask
        for capture_key, capture_pins in view.capture_edge_masks.items():
            capture, capture_edge = capture_key
            selected = ends & spread(capture_pins)
            if points.has_to and not (capture in points.to_clocks
                                      and _edge_matches(points.to_rf, capture_edge)):
                selected &= to_nodes
            if not selected.any():
                continue
            if (launch is None or capture is None) and not points.path_delay:
                result.unclocked = True
                continue
            _record(view, result, launch_key, capture_key, starts, selected,
                    backward(np.nonzero(selected)[0], stop=stop),
                    (seeds, owners) if dual else None)
        if points.path_delay and points.has_to:
            internal = reached & internal_mask
            if internal.any():
                _record(view, result, launch_key, (None, None), starts, internal,
                        backward(np.nonzero(internal)[0], stop=stop),
                        (seeds, owners) if dual else None, grouped=False)
    return result


def _record(view, result, launch_key, capture_key, starts, selected, behind, dual_seeds,
            grouped=True):
    launch, launch_edge = launch_key
    capture, capture_edge = capture_key
    if dual_seeds is not None:
        seeds, owners = dual_seeds
        start_nodes = set(owners[behind[seeds]].tolist())
        start_pins = {node // 2 for node in start_nodes}
        end_pins = selected[0::2] | selected[1::2]
        end_nodes = to_bits(selected)
    else:
        start_pins = set(starts) & view.starts_behind(behind)
        start_nodes = {pin * 2 + bit for pin in start_pins for bit in (0, 1)
                       if starts[pin] & (1 << bit)}
        end_pins = selected
        end_nodes = None
    if not start_pins:
        return
    end_bits = to_bits(end_pins)
    group = view.group_between(launch, capture) if grouped else None
    target = result.grouped if group is not None else result.pairs
    entry = target.setdefault((launch, capture), [set(), 0, group])
    entry[0].update(start_pins)
    entry[1] |= end_bits
    if group is not None:
        return
    key = (launch, launch_edge, capture, capture_edge)
    edge_entry = result.edge_pairs.setdefault(key, [set(), 0, None, set(), 0])
    edge_entry[0].update(start_pins)
    edge_entry[1] |= end_bits
    edge_entry[3].update(start_nodes)
    if end_nodes is not None:
        edge_entry[4] |= end_nodes


def from_thru_to_priority(exception, from_pins=None, to_pins=None):
    """OpenSTA's specificity bits. The timer splits an exception whose -from or -to mixes
    pins and clocks into one of each, so from_pins and to_pins pick the part."""
    has_from_pins = bool(exception.from_objects) if from_pins is None else from_pins
    has_from_clocks = bool(exception.from_clocks) if from_pins is None else not from_pins
    has_to_pins = bool(exception.to_objects) if to_pins is None else to_pins
    has_to_clocks = bool(exception.to_clocks) if to_pins is None else not to_pins
    priority = 0
    if has_from_pins:
        priority |= 1 << 6
    if has_to_pins:
        priority |= 1 << 5
    if exception.throughs:
        priority |= 1 << 4
    if has_from_clocks:
        priority |= 1 << 3
    if has_to_clocks:
        priority |= 1 << 2
    return priority


def analyses(exception):
    if exception.kind == "max_delay":
        return ("max",)
    if exception.kind == "min_delay":
        return ("min",)
    if exception.min_max == "max":
        return ("max",)
    if exception.min_max == "min":
        return ("min",)
    return ("max", "min")


def _parts(exception):
    """(from pins, to pins) of each part the timer splits a mixed exception into."""
    froms = [None]
    if exception.from_objects and exception.from_clocks:
        froms = [True, False]
    tos = [None]
    if exception.to_objects and exception.to_clocks:
        tos = [True, False]
    return [(first, second) for first in froms for second in tos]


def priority(exception, analysis, highest=True):
    """OpenSTA's exception priority for one analysis (ExceptionPath::priority). Of a mixed
    exception's parts, the highest or the lowest."""
    values = []
    for from_pins, to_pins in _parts(exception):
        value = TYPE_PRIORITY[exception.kind] + from_thru_to_priority(exception, from_pins,
                                                                       to_pins)
        if exception.kind == "multicycle":
            if exception.min_max == "min_max":
                value += 1
            elif exception.min_max == analysis:
                value += 2
        values.append(value)
    return max(values) if highest else min(values)


def tighter(first, second):
    """Whether the timer takes first over second at equal priority (tighterThan)."""
    if first.kind != second.kind or first.value is None or second.value is None:
        return False
    if first.kind == "min_delay":
        return first.value > second.value
    if first.kind in ("max_delay", "multicycle"):
        return first.value < second.value
    return False


def _edge_options(exception):
    """The rise and fall options an exception was given, as written."""
    options = []
    for rf, rise, fall in ((exception.from_rf, "-rise_from", "-fall_from"),
                           (exception.to_rf, "-rise_to", "-fall_to"),
                           (exception.end_rf, "-rise", "-fall")):
        if rf in ("rise", "fall"):
            options.append(rise if rf == "rise" else fall)
    for rf in exception.through_rfs or []:
        if rf in ("rise", "fall"):
            options.append("-rise_through" if rf == "rise" else "-fall_through")
    return list(dict.fromkeys(options))


def _ref_key(ref):
    return (ref.kind, ref.name if not isinstance(ref.name, np.integer) else int(ref.name))


def _keys(refs):
    return frozenset(_ref_key(ref) for ref in refs)


def same_points(first, second):
    return (_keys(first.from_objects) == _keys(second.from_objects)
            and set(first.from_clocks) == set(second.from_clocks)
            and [_keys(group) for group in first.throughs]
            == [_keys(group) for group in second.throughs]
            and list(first.through_rfs or []) == list(second.through_rfs or [])
            and _keys(first.to_objects) == _keys(second.to_objects)
            and set(first.to_clocks) == set(second.to_clocks)
            and first.from_rf == second.from_rf and first.to_rf == second.to_rf
            and first.end_rf == second.end_rf)


def intersects(first, second):
    """Whether each point of two exceptions shares an object and its rise and fall option, as
    the timer asks before a later exception replaces an earlier one (intersectsPts)."""
    def shared(refs, clocks, other_refs, other_clocks):
        return bool(_keys(refs) & _keys(other_refs)) or bool(set(clocks) & set(other_clocks))

    first_from = bool(first.from_objects or first.from_clocks)
    second_from = bool(second.from_objects or second.from_clocks)
    if first_from != second_from:
        return False
    if first_from and (first.from_rf != second.from_rf or not shared(
            first.from_objects, first.from_clocks, second.from_objects, second.from_clocks)):
        return False
    if len(first.throughs) != len(second.throughs):
        return False
    first_rfs = list(first.through_rfs or ["rise_fall"] * len(first.throughs))
    second_rfs = list(second.through_rfs or ["rise_fall"] * len(second.throughs))
    for group, other, rf, other_rf in zip(first.throughs, second.throughs, first_rfs,
                                          second_rfs):
        if rf != other_rf or not _keys(group) & _keys(other):
            return False
    first_to = bool(first.to_objects or first.to_clocks)
    second_to = bool(second.to_objects or second.to_clocks)
    if first_to != second_to:
        return False
    if first_to and (first.to_rf != second.to_rf or first.end_rf != second.end_rf or not shared(
            first.to_objects, first.to_clocks, second.to_objects, second.to_clocks)):
        return False
    return True


def replaces(later, earlier):
    """A later multicycle or path delay of the same priority takes the paths it shares with
    an earlier one away from it (Sdc::deleteMatchingExceptions)."""
    return (later.kind == earlier.kind and later.kind != "false"
            and later.min_max == earlier.min_max and intersects(later, earlier))


# -reset_path

def reset_min_max(exception):
    """The analyses a -reset_path clears: both for path delays, else the command's own."""
    if exception.kind in ("max_delay", "min_delay"):
        return "min_max"
    return exception.min_max


def reset_region(reset, earlier):
    """The part of an earlier exception that a later -reset_path removes, as an exception of
    its own, or None where the reset does not touch it (Sdc::resetPath, resetMatch)."""
    wanted = reset_min_max(reset)
    if wanted != "min_max" and earlier.min_max != wanted:
        return None
    changes = {}
    if reset.from_objects or reset.from_clocks:
        if not (earlier.from_objects or earlier.from_clocks) or earlier.from_rf != reset.from_rf:
            return None
        objects = [ref for ref in earlier.from_objects
                   if _ref_key(ref) in _keys(reset.from_objects)]
        clocks = [name for name in earlier.from_clocks if name in reset.from_clocks]
        if not objects and not clocks:
            return None
        changes.update(from_objects=objects, from_clocks=clocks)
    if reset.throughs:
        if not earlier.throughs:
            return None
        throughs = list(earlier.throughs)
        earlier_rfs = list(earlier.through_rfs or ["rise_fall"] * len(earlier.throughs))
        reset_rfs = list(reset.through_rfs or ["rise_fall"] * len(reset.throughs))
        for index, group in enumerate(reset.throughs[:len(earlier.throughs)]):
            if earlier_rfs[index] != reset_rfs[index]:
                return None
            kept = [ref for ref in earlier.throughs[index] if _ref_key(ref) in _keys(group)]
            if not kept:
                return None
            throughs[index] = kept
        changes.update(throughs=throughs)
    if reset.to_objects or reset.to_clocks:
        if not (earlier.to_objects or earlier.to_clocks) or earlier.to_rf != reset.to_rf \
                or earlier.end_rf != reset.end_rf:
            return None
        objects = [ref for ref in earlier.to_objects if _ref_key(ref) in _keys(reset.to_objects)]
        clocks = [name for name in earlier.to_clocks if name in reset.to_clocks]
        if not objects and not clocks:
            return None
        changes.update(to_objects=objects, to_clocks=clocks)
    if not changes:
        return None
    return dataclasses.replace(earlier, **changes)


class _Analysed:
    def __init__(self, exception, points, paths, order):
        self.exception = exception
        self.points = points
        self.paths = paths
        self.order = order
        self.resets = []
        self.reset_away = False
        self.reset_by = None
        self.winners = []
        self._dual_paths = None

    def dual_paths(self, view):
        if self.paths.dual:
            return self.paths
        if self._dual_paths is None:
            self._dual_paths = trace(view, self.points, dual=True)
        return self._dual_paths


class _ModeRules:

    def __init__(self, view, options):
        self.view = view
        self.design = view.design
        self.mode = view.name
        self.constraints = view.constraints
        self.options = options
        self.findings = []

    def finding(self, severity, rule, command, objects, reason, file=None, line=None):
        if command is not None:
            file, line = command.file, command.line
        self.findings.append(Finding(severity, rule, self.mode, file, line, list(objects),
                                     reason))

    def run(self):
        self.check_patterns()
        self.check_units()
        self.check_unknown_clocks()
        self.check_disables()
        self.check_case_values()
        self.check_paths()
        self.check_groups()
        return self.findings

    # SDC-NO-MATCH

    def check_patterns(self):
        for file, line, text, reason in unmatched_patterns(self.constraints):
            self.finding("error", "SDC-NO-MATCH", None, [text], reason, file, line)

    # SDC-UNITS

    def check_units(self):
        for command in getattr(self.constraints, "ignored", []) or []:
            if command.name != "set_units":
                continue
            for warning in command.warnings:
                if warning.code == UNITS_UNREAD:
                    self.findings.append(tool_check(self.mode, "SDC-UNITS", warning.message,
                                                    command.file, command.line))
                    continue
                if warning.code != UNITS_WARNING:
                    continue
                unit = warning.message.split()[0]
                self.finding("warning", "SDC-UNITS", command,
                             [f"-{unit} {command.options.get('-' + unit)}"],
                             f"set_units: {warning.message.rstrip('.')}, and the timer keeps the "
                             f"library unit, so every {unit} value in this mode is read in "
                             f"library units")

    # EXC-UNKNOWN-CLOCK

    def check_unknown_clocks(self):
        known = set(self.view.clocks)
        for command in self.constraints.commands:
            if command.name not in CLOCK_COMMANDS:
                continue
            for pattern in command.patterns:
                query = pattern.query
                wants_clock = pattern.kind_wanted == ("clock",) or (
                    query is not None and query.command in ("get_clocks", "all_clocks"))
                if not wants_clock or pattern.objects:
                    continue
                self.finding("error", "EXC-UNKNOWN-CLOCK", command,
                             [f"clock:{pattern.text}"],
                             f"{command.name} {pattern.option} names clock '{pattern.text}', "
                             f"which this mode does not define (clocks: "
                             f"{listed(sorted(known)) or 'none'})")

    # DISABLE-NO-ARC

    def check_disables(self):
        design = self.design
        cells = self.view.library.cells
        for command in getattr(self.constraints, "disables", []) or []:
            objects = []
            library_objects = []
            arcs = []
            for inst, from_pin, to_pin in getattr(command, "arcs", []) or []:
                cell = cells[design.inst_cell[inst]]
                if not _has_arc(cell, from_pin, to_pin):
                    objects.append(design.inst_name[inst])
                    arcs.append(_arc_text(design.inst_cell[inst], from_pin, to_pin))
            for cell_name, from_pin, to_pin in getattr(command, "lib_arcs", []) or []:
                if not _has_arc(cells[cell_name], from_pin, to_pin):
                    library_objects.append(cell_name)
                    arcs.append(_arc_text(cell_name, from_pin, to_pin))
            for cell_name, pin_name in getattr(command, "lib_pins", []) or []:
                if not _has_arc(cells[cell_name], pin_name, None) \
                        and not _has_arc(cells[cell_name], None, pin_name):
                    library_objects.append(f"{cell_name}/{pin_name}")
                    arcs.append(f"pin {pin_name} of {cell_name}")
            for pin in getattr(command, "pins", []) or []:
                if not self._pin_has_arc(int(pin)):
                    objects.append(design.pin_name[int(pin)])
                    arcs.append(f"pin {design.pin_name[int(pin)]}")
            for pin in getattr(command, "hier_pins", []) or []:
                if not design.wires_through(pin, feedthrough=False):
                    objects.append(pin)
                    arcs.append(f"hierarchical pin {pin}")
            if not objects and not library_objects:
                continue

            # Keep library cells out of the instance count
            objects = list(dict.fromkeys(objects))
            library_objects = list(dict.fromkeys(library_objects))
            arcs = list(dict.fromkeys(arcs))
            where = listed(objects, 4) if objects else "any instance"
            if library_objects:
                where += f" of library cell {listed(library_objects, 3)}"
            self.finding("error", "DISABLE-NO-ARC", command,
                         (objects + library_objects)[:MAX_LISTED],
                         f"set_disable_timing names no timing arc ({listed(arcs, 3)} has "
                         f"none), so it disables nothing on {where}")

    def _pin_has_arc(self, pin):
        design = self.design
        inst = int(design.pin_inst[pin])
        if inst < 0:
            net = int(design.pin_net[pin])
            return net >= 0 and len(design.net_drivers[net]) + len(design.net_loads[net]) > 1
        cell = self.view.library.cells[design.inst_cell[inst]]
        name = design.pin_lib[pin]
        return _has_arc(cell, name, None) or _has_arc(cell, None, name)

    # CASE-CONFLICT and CASE-REDUNDANT

    def check_case_values(self):
        state = self.view.state
        by_command = {}
        for items in (getattr(self.constraints, "logic_values", []) or [],
                      getattr(self.constraints, "case_values", []) or []):
            for pin, value, command in items:
                if value not in (0, 1):
                    continue
                pin = pin if isinstance(pin, str) else int(pin)
                by_command.setdefault(id(command), (command, []))[1].append((pin, value))
        for command, entries in by_command.values():
            other = _values_without(state, command)
            values = other.value
            conflicts = []
            agreeing = []
            for pin, value in entries:
                # Compare a hierarchical pin through the leaf pins that take its value
                leaves = [leaf for leaf in state.case_leaf_pins(pin) if values[leaf] != UNKNOWN]
                if not leaves:
                    continue
                differing = [leaf for leaf in leaves if int(values[leaf]) != value]
                if differing:
                    conflicts.append((pin, value, int(values[differing[0]]), differing[0]))
                else:
                    agreeing.append((pin, leaves[0]))
            names = {pin: pin if isinstance(pin, str) else self.design.pin_name[pin]
                     for pin, _ in entries}
            for pin, value, forced, leaf in conflicts:
                source = _constant_source(other, leaf)
                self.finding("error", "CASE-CONFLICT", command, [names[pin]],
                             f"{command.name} sets {names[pin]} to {value}, but {source} already "
                             f"forces it to {forced}")
            if agreeing:
                source = _constant_source(other, agreeing[0][1])
                self.finding("info", "CASE-REDUNDANT", command,
                             [names[pin] for pin, _ in agreeing[:MAX_LISTED]],
                             f"{command.name} repeats the constant that {source} already forces "
                             f"on {listed(names[pin] for pin, _ in agreeing)}")

    # EXC-NO-PATH, EXC-OVERRIDDEN, EXC-MCP-NO-HOLD

    def check_paths(self):
        view = self.view
        analysed = []
        for order, exception in enumerate(getattr(self.constraints, "exceptions", []) or []):
            points = Points(view, exception)
            paths = trace(view, points)
            analysed.append(_Analysed(exception, points, paths, order))

        # Regions that a later -reset_path takes away
        for reset in analysed:
            if not reset.exception.reset_path:
                continue
            for item in analysed[:reset.order]:
                region = reset_region(reset.exception, item.exception)
                if region is None or not item.paths.pairs:
                    continue
                region_points = Points(view, region)
                region_item = _Analysed(region, region_points,
                                        trace(view, region_points, dual=item.paths.dual),
                                        item.order)
                item.resets.append((reset, region_item))

        for item in analysed:
            if not item.paths.pairs:
                if item.paths.grouped:
                    self.report_grouped(item)
                else:
                    self.report_no_path(item)
                continue
            if not self.check_reset(item):
                self.check_override(item, analysed)
        for item in analysed:
            self.check_hold(item, analysed)
        view.resolved_exceptions = analysed

    def check_reset(self, item):
        for reset, region in item.resets:
            if self.covers(region, item):
                command = reset.exception.command
                self.finding("warning", "EXC-OVERRIDDEN", item.exception.command,
                             self.exception_objects(item.exception),
                             f"{KIND_TEXT[item.exception.kind]}: every path it matches is reset by "
                             f"the {command.name} -reset_path at {command.file}:{command.line}, "
                             f"so the timer no longer applies it")
                item.reset_away = True
                item.reset_by = reset.exception
                return True
        return False

    def exception_objects(self, exception, focus=None):
        """Up to MAX_LISTED names, shared out so that every point of the exception is named.
        The point given by focus ('from', 'to' or a -through index) comes first."""
        design = self.design
        points = [("from", [object_name(design, ref) for ref in exception.from_objects]
                   + [f"clock:{name}" for name in exception.from_clocks])]
        for index, group in enumerate(exception.throughs):
            points.append((index, [object_name(design, ref) for ref in group]))
        points.append(("to", [object_name(design, ref) for ref in exception.to_objects]
                       + [f"clock:{name}" for name in exception.to_clocks]))
        points.sort(key=lambda point: point[0] != focus)

        # Deal the places out one point at a time
        counts = [0] * len(points)
        room = MAX_LISTED
        while room:
            dealt = False
            for index, (_, names) in enumerate(points):
                if room and counts[index] < len(names):
                    counts[index] += 1
                    room -= 1
                    dealt = True
            if not dealt:
                break
        return [name for (_, names), count in zip(points, counts) for name in names[:count]]

    def report_no_path(self, item):
        exception, points, paths = item.exception, item.points, item.paths
        view = self.view
        names = self.design.pin_name
        command = exception.command
        kind = KIND_TEXT[exception.kind]
        focus = None
        if points.hierarchical:
            reason = (f"it names the hierarchical instance {listed(points.hierarchical, 3)}, "
                      f"which the timer does not expand, so it matches no startpoint or "
                      f"endpoint (name the registers or pins inside)")
        elif points.missing_clocks:
            reason = (f"the {kind} names {listed(points.missing_clocks)}, which this mode does "
                      f"not define")
        elif self.other_edge(exception):
            reason = (f"the paths between its points have the other edge at "
                      f"{' and '.join(_edge_options(exception))}, so it matches none of them")
        elif points.has_from and paths.start_count == 0:
            focus = "from"
            if points.held_starts:
                reason = (f"-from names {listed(names[pin] for pin in points.held_starts)}, "
                          f"which this mode holds constant")
            elif points.not_starts:
                reason = (f"-from names {listed(names[pin] for pin in points.not_starts)}, "
                          f"which is not a startpoint (a register clock pin or an input port)")
            else:
                held = [clock for clock in points.from_clocks if not view.launch_starts.get(clock)]
                reason = (f"-from clock {listed(held)} launches no data from a register or input "
                          f"port in this mode")
        elif paths.reached_stage < len(points.thru_masks):
            stage = focus = paths.reached_stage
            held = [names[pin] for pin in np.nonzero(points.thru_masks[stage] & view.constant)[0]]
            reason = (f"no path from the -from startpoints reaches -through group {stage + 1} "
                      f"({listed(points.thru_names[stage], 4)})")
            if held:
                reason += f", which this mode holds constant at {listed(held, 3)}"
        elif points.not_ends and not points.to_mask.any():
            focus = "to"
            reason = (f"-to names {listed(names[pin] for pin in points.not_ends)}, which is "
                      f"not an endpoint (a register data pin or a constrained output port)")
        elif paths.unclocked:
            reason = ("the only paths that match run from or to registers and ports that no "
                      "clock of this mode times")
        elif points.has_to:
            focus = "to"
            held = [names[pin] for pin in np.nonzero(points.to_mask & view.constant)[0]]
            reason = "no path from the -from startpoints reaches a -to endpoint over the arcs " \
                     "that this mode enables"
            if held:
                reason += f", and this mode holds {listed(held, 3)} constant"
            elif points.to_clocks and not points.to_mask.any():
                reason = (f"no path from the -from startpoints reaches a register or port that "
                          f"clock {listed(sorted(points.to_clocks))} captures")
        else:
            reason = "no path from the -from startpoints reaches any endpoint in this mode"
        self.finding("error", "EXC-NO-PATH", command, self.exception_objects(exception, focus),
                     f"{kind}: {reason}")

    def other_edge(self, exception):
        """Whether the exception would match paths without its rise and fall options."""
        if not _edge_options(exception):
            return False
        relaxed = dataclasses.replace(exception, from_rf="rise_fall", to_rf="rise_fall",
                                      end_rf="rise_fall",
                                      through_rfs=["rise_fall"] * len(exception.throughs))
        return bool(trace(self.view, Points(self.view, relaxed)).pairs)

    def report_grouped(self, item):
        exception = item.exception
        pairs = sorted(item.paths.grouped.items(), key=lambda entry: str(entry[0]))
        (launch, capture), (_, _, group) = pairs[0]
        where = f"{group.command.file}:{group.command.line}"
        text = listed(f"{first} to {second}" for (first, second), _ in pairs)
        self.finding("warning", "EXC-OVERRIDDEN", exception.command,
                     self.exception_objects(exception),
                     f"{KIND_TEXT[exception.kind]}: every matching path runs between clocks "
                     f"that set_clock_groups at {where} already removes ({text})")

    def uncovered(self, higher, lower, dual):
        """Per clock edge pair of lower, the endpoint bits (rise and fall nodes where dual)
        of its paths that higher does not match."""
        view = self.view
        points = higher.points
        paths = lower.dual_paths(view) if dual else lower.paths
        thru_masks, to_nodes = points.dual_masks() if dual else (points.thru_masks, None)
        if dual:
            to_bits_higher = to_bits(to_nodes) if points.has_to else 0
            end_rf_bits = to_bits(_node_mask(np.ones(view.pin_count, dtype=bool), points.end_rf))
        else:
            to_bits_higher = points.to_bits if points.has_to else 0
        left = {}
        for key, entry in paths.edge_pairs.items():
            launch, launch_edge, capture, capture_edge = key
            ends = entry[4] if dual else entry[1]
            if points.has_from and not (launch in points.from_clocks
                                        and _edge_matches(points.from_rf, launch_edge)):
                if not entry[3] <= points.from_nodes:
                    left[key] = ends
                    continue
            if points.has_to and not (capture in points.to_clocks
                                      and _edge_matches(points.to_rf, capture_edge)):
                covered = ends & to_bits_higher
            elif dual:
                covered = ends & end_rf_bits
            else:
                covered = ends
            left[key] = ends & ~covered
        for mask in thru_masks:
            around = trace(view, lower.points, avoid=mask, dual=dual)
            for key, entry in around.edge_pairs.items():
                if key in left:
                    left[key] |= (entry[4] if dual else entry[1]) & \
                        (paths.edge_pairs[key][4] if dual else paths.edge_pairs[key][1])
        return left

    def covered_by(self, item, candidates):
        """The candidates that together match every timed path of item, or None. A candidate
        that a later -reset_path cut is left out, because the part it keeps is not traced on
        its own."""
        used, left, _ = self.cover(item, candidates)
        if used is None or any(left.values()):
            return None
        return used

    def cover(self, item, candidates):
        """(candidates used, endpoint bits per clock edge pair that none of them matches,
        whether the bits are rise and fall nodes), or (None, None, False) where there is
        nothing to compare."""
        candidates = [other for other in candidates if not other.resets and other.paths.pairs]
        if not candidates or not item.paths.pairs:
            return None, None, False
        dual = any(other.points.needs_dual for other in candidates)
        paths = item.dual_paths(self.view) if dual else item.paths
        left = {key: entry[4] if dual else entry[1] for key, entry in paths.edge_pairs.items()}
        used = []
        for other in candidates:
            if not any(left.values()):
                break
            uncovered = self.uncovered(other, item, dual)
            narrowed = {key: bits & uncovered.get(key, bits) for key, bits in left.items()}
            if narrowed != left:
                used.append(other)
            left = narrowed
        return used, left, dual

    def covers(self, higher, lower):
        """Whether every timed path of lower also matches higher, edge by edge."""
        dual = higher.points.needs_dual
        if not lower.paths.pairs:
            return False
        return not any(self.uncovered(higher, lower, dual).values())

    def check_override(self, item, analysed):
        """Report an exception whose every path the timer gives to others: ones of higher
        priority, a later one of the same type and specificity on the same points (which the
        timer splits off the earlier one), or a tighter one of equal priority."""
        exception = item.exception
        winners = []
        for analysis in analyses(exception):
            own = priority(exception, analysis, highest=True)
            candidates = []
            for other in analysed:
                if other is item or not other.paths.pairs:
                    continue
                if analysis not in analyses(other.exception):
                    continue
                theirs = priority(other.exception, analysis, highest=False)
                if theirs < own:
                    continue
                if theirs == own:
                    if replaces(other.exception, exception):
                        if other.order < item.order:
                            continue
                    elif not tighter(other.exception, exception):
                        continue
                candidates.append(other)
            used = self.covered_by(item, candidates)
            if used is None:
                return
            winners.extend(used)
        item.winners = winners
        lines = sorted({f"{other.exception.command.file}:{other.exception.command.line}"
                        for other in winners})
        kinds = sorted({KIND_TEXT[other.exception.kind] for other in winners})
        tail = "which the timer ranks higher"
        equal = all(priority(other.exception, analysis) == priority(exception, analysis)
                    for other in winners for analysis in analyses(exception))
        if equal and all(replaces(other.exception, exception) for other in winners):
            tail = "which replaces it on the paths they share"
        elif equal:
            tail = "which the timer takes as the tighter of two equal exceptions"
        self.finding("warning", "EXC-OVERRIDDEN", exception.command,
                     self.exception_objects(exception),
                     f"{KIND_TEXT[exception.kind]}: every path it matches is taken by the "
                     f"{' and '.join(kinds)} at {', '.join(lines)}, {tail}")

    def check_hold(self, item, analysed):
        exception = item.exception
        if exception.kind != "multicycle" or exception.min_max == "min" or item.reset_away:
            return

        # Setup multicycles that take over this one take its hold check along
        if item.winners and all(other.exception.kind == "multicycle"
                                and other.exception.min_max != "min" for other in item.winners):
            return
        if exception.value is None or exception.value <= 1:
            return
        holders = []
        for other in analysed:
            hold_multicycle = (other.exception.kind == "multicycle"
                               and other.exception.min_max == "min")
            hold_false = other.exception.kind == "false" and "min" in analyses(other.exception)

            # A min delay outranks every multicycle, so it sets the hold requirement itself
            hold_delay = other.exception.kind == "min_delay"
            if hold_multicycle or hold_false or hold_delay:
                if same_points(other.exception, exception) and not other.resets:
                    return
                holders.append(other)
        used, left, dual = self.cover(item, holders)
        if used is not None and not any(left.values()):
            return
        if not used:
            self.finding("warning", "EXC-MCP-NO-HOLD", exception.command,
                         self.exception_objects(exception),
                         f"set_multicycle_path {exception.value} moves the setup check but no "
                         f"-hold multicycle, hold false path or set_min_delay covers the same "
                         f"paths, so the hold check moves with it to edge {exception.value - 1}")
            return

        # Name the endpoints that the hold exceptions leave out
        bits = 0
        for value in left.values():
            bits |= value
        pins = {node >> 1 for node in bit_pins(bits)} if dual else set(bit_pins(bits))
        ends = sorted((self.design.pin_name[pin] for pin in pins), key=_natural)
        lines = sorted({f"{other.exception.command.file}:{other.exception.command.line}"
                        for other in used})
        where = f"endpoint {ends[0]}" if len(ends) == 1 \
            else f"{len(ends)} endpoints ({listed(ends, 4)})"
        self.finding("warning", "EXC-MCP-NO-HOLD", exception.command, ends[:MAX_LISTED],
                     f"set_multicycle_path {exception.value} moves the setup check, and the "
                     f"hold exceptions at {', '.join(lines)} cover only part of its paths, so "
                     f"the hold check of the paths to {where} moves with it to edge "
                     f"{exception.value - 1}")

    # GROUP-SAME-ROOT

    def check_groups(self):
        view = self.view
        for group in view.groups:
            if getattr(group, "allow_paths", False):
                continue
            clocks = sorted({name for members in group.groups for name in members
                             if name in view.clocks})
            if len(group.groups) == 1:
                clocks = sorted(set(clocks) | set(view.clocks))
            for index, first in enumerate(clocks):
                for second in clocks[index + 1:]:
                    if view.root(first) != view.root(second):
                        continue
                    if not _separates(group, first, second):
                        continue
                    if _mux_exclusive(view, first, second):
                        continue
                    paths = _register_paths(view, first, second)
                    if not paths:
                        continue
                    self.finding("error", "GROUP-SAME-ROOT", group.command,
                                 [f"clock:{first}", f"clock:{second}"],
                                 f"set_clock_groups -{group.kind} separates {first} and "
                                 f"{second}, which share the root {view.root(first)}, and so "
                                 f"removes {paths} between their registers")


def _separates(group, first, second):
    sets = group.groups
    where_first = {position for position, members in enumerate(sets) if first in members}
    where_second = {position for position, members in enumerate(sets) if second in members}
    if len(sets) == 1:
        return bool(where_first) != bool(where_second)
    return bool(where_first and where_second and not where_first & where_second)


def _register_paths(view, first, second):
    """Text naming the register paths between two clocks, or '' where there are none."""
    texts = []
    for launch, capture in ((first, second), (second, first)):
        starts = view.launch_starts.get(launch)
        if not starts:
            continue
        reached = view.forward(view.seeds_of(sorted(starts)))
        ends = reached & view.capture_masks.get(capture, np.zeros(view.pin_count, dtype=bool))
        count = int(ends.sum())
        if count:
            texts.append(f"the paths from {launch} to {count} endpoints of {capture}")
    return " and ".join(texts)


def _mux_exclusive(view, first, second):
    """Both clocks exist only downstream of one mux and enter it by different inputs."""
    network = view.network
    design = view.design
    index = {name: position for position, name in enumerate(network.clock_names)}

    def entries(clock):
        position = index.get(clock)
        if position is None:
            return None
        definition = view.clocks.get(clock)
        own_pins = set()
        source_entry = {}
        if definition is not None and getattr(definition, "is_generated", False):
            sources = [] if definition.source_pin is None \
                else design.leaf_drivers(definition.source_pin)
            for pin in network.clock_leaves[position]:
                inst = int(design.pin_inst[pin])
                for source in sources:
                    if inst >= 0 and int(design.pin_inst[source]) == inst:
                        own_pins.add(pin)
                        source_entry[inst] = {source}
        per_inst = None
        found_any = False
        for pin in network.register_clock_pins():
            for clock_index, _, route in network.routes.get(pin, ()):
                if clock_index != position:
                    continue
                found_any = True
                insts = {}
                for token in route:
                    if token >= 0:
                        insts.setdefault(int(design.pin_inst[token]), set()).add(token)
                insts.update({inst: pins for inst, pins in source_entry.items()
                              if -(position + 1) in route})
                if per_inst is None:
                    per_inst = insts
                else:
                    per_inst = {inst: per_inst[inst] | pins for inst, pins in insts.items()
                                if inst in per_inst}
        if not found_any:
            return None
        return per_inst or {}

    first_entries = entries(first)
    second_entries = entries(second)
    if not first_entries or not second_entries:
        return False
    for inst in set(first_entries) & set(second_entries):
        if first_entries[inst] and second_entries[inst] \
                and not first_entries[inst] & second_entries[inst]:
            return True
    return False


def _has_arc(cell, from_pin, to_pin):
    for arc in cell.arcs:
        if from_pin is not None and arc.from_pin != from_pin:
            continue
        if to_pin is not None and arc.to_pin != to_pin:
            continue
        return True
    return False


def _arc_text(cell_name, from_pin, to_pin):
    if from_pin is None and to_pin is None:
        return f"cell {cell_name}"
    return f"{cell_name} from {from_pin or 'any pin'} to {to_pin or 'any pin'}"


def _values_without(state, command):
    """A copy of a mode's constant propagation without one constraint command."""
    other = ModeState.__new__(ModeState)
    other.design = state.design
    other.library = state.library
    other.arcs = state.arcs
    other.value = np.full(state.arcs.pin_count, UNKNOWN, dtype=np.int8)
    other.value_source = {}
    other.transition = {}
    other.conflicts = []
    other.constraints = state.constraints
    other._propagate(state.constraints, skip_command=command)
    return other


def _constant_source(other, pin, limit=3):
    """Text naming what forces a constant on a pin: netlist constants, ties or constraints."""
    design = other.design
    seen = set()
    stack = [pin]
    causes = []
    while stack and len(causes) < limit and len(seen) < 10000:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        source = other.value_source.get(current)
        if source is None:
            continue
        kind, what = source
        if kind == "net":
            stack.append(what)
        elif kind == "cell":
            for input_pin in design.inst_pins[what].values():
                if design.pin_dir[input_pin] == "input" and other.value[input_pin] != UNKNOWN:
                    stack.append(input_pin)
        elif kind in ("case", "logic"):
            causes.append(f"{what.name} at {what.file}:{what.line}")
        elif kind == "tie":
            causes.append(f"tie cell {design.inst_name[what]}")
        elif kind == "netlist":
            causes.append(f"the constant net {design.net_name[what]}")
    causes = list(dict.fromkeys(causes))
    if not causes:
        return "the netlist and the other case values"
    return listed(causes, limit)
