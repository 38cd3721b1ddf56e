"""Exception, case-value and clock-group rules"""

import sys
import traceback

import numpy as np

from .findings import Finding, tool_check
from .modes import UNKNOWN, ModeState
from .reach import mode_inputs, mode_view, to_bits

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


def listed(names, limit=MAX_LISTED):
    names = list(names)
    if len(names) <= limit:
        return ", ".join(names)
    return ", ".join(names[:limit]) + f" and {len(names) - limit} more"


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
        self.missing_clocks = [name for name in self.from_clocks | self.to_clocks
                               if name not in view.clocks]

        # Startpoints named by -from
        self.from_starts = set()
        self.not_starts = []
        self.held_starts = []
        for ref in exception.from_objects:
            for pin, named in self._from_pins(ref):
                if view.is_startpoint(pin):
                    self.from_starts.add(pin)
                elif view.constant[pin] and (named or view.graph.is_register_clock_pin[pin]):
                    self.held_starts.append(pin)
                elif named:
                    self.not_starts.append(pin)

        # Each -through group as a pin mask
        self.thru_masks = []
        self.thru_names = []
        for group in exception.throughs:
            mask = np.zeros(view.pin_count, dtype=bool)
            for ref in group:
                pins = self._thru_pins(ref)
                if pins:
                    mask[pins] = True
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

    @property
    def to_bits(self):
        if self._to_bits is None:
            self._to_bits = to_bits(self.to_mask)
        return self._to_bits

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

    def _thru_pins(self, ref):
        design = self.view.design
        if ref.kind in ("pin", "port"):
            if isinstance(ref.name, (int, np.integer)):
                return [int(ref.name)]
            net = (getattr(design, "hier_pins", None) or {}).get(ref.name)
            return list(design.net_loads[net]) if net is not None and net >= 0 else []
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


class PathSet:
    """The timed paths of one exception: per clock pair, its startpoints and endpoints."""

    def __init__(self):
        self.pairs = {}
        self.grouped = {}
        self.unclocked = False
        self.reached_stage = 0
        self.start_count = 0


def trace(view, points, avoid=None):
    """Forward reachability stage by stage from the -from startpoints, cut to the -to ends."""
    result = PathSet()

    # Startpoints by launch clock
    by_launch = {}
    if points.has_from:
        for pin in points.from_starts:
            clocks = view.start_clocks.get(pin) or {None}
            for clock in clocks:
                by_launch.setdefault(clock, set()).add(pin)
        for clock in points.from_clocks:
            by_launch.setdefault(clock, set()).update(view.launch_starts.get(clock, ()))
    else:
        for clock, pins in view.launch_starts.items():
            by_launch.setdefault(clock, set()).update(pins)
    result.start_count = sum(len(pins) for pins in by_launch.values())

    stop = avoid
    for launch, starts in sorted(by_launch.items(), key=lambda item: str(item[0])):
        seeds = view.seeds_of(sorted(starts))
        if avoid is not None:
            seeds = seeds[~avoid[seeds]]
        if not seeds.size:
            continue
        reached = view.forward(seeds, stop=stop)
        stage = 0
        for mask in points.thru_masks:
            hits = reached & mask
            if avoid is not None:
                hits &= ~avoid
            if not hits.any():
                reached = None
                break
            stage += 1
            reached = view.forward(np.nonzero(hits)[0], stop=stop)
        result.reached_stage = max(result.reached_stage, stage)
        if reached is None:
            continue
        if avoid is not None:
            reached = reached & ~avoid

        # Endpoints by capture clock
        ends = reached & (view.end_mask | (points.to_mask if points.path_delay else False))
        if not ends.any():
            continue
        behind = view.backward(np.nonzero(ends)[0], stop=stop)
        starts = starts & view.starts_behind(behind)
        for capture, capture_mask in view.capture_masks.items():
            if points.has_to and capture not in points.to_clocks:
                selected = ends & capture_mask & points.to_mask
            else:
                selected = ends & capture_mask
            if not selected.any():
                continue
            if (launch is None or capture is None) and not points.path_delay:
                result.unclocked = True
                continue
            pair = (launch, capture)
            group = view.group_between(launch, capture)
            target = result.grouped if group is not None else result.pairs
            entry = target.setdefault(pair, [set(), 0, group])
            entry[0].update(starts)
            entry[1] |= to_bits(selected)
        if points.path_delay and points.has_to:
            internal = ends & points.to_mask & ~view.end_mask
            if internal.any():
                entry = result.pairs.setdefault((launch, None), [set(), 0, None])
                entry[0].update(starts)
                entry[1] |= to_bits(internal)
    return result


def from_thru_to_priority(exception):
    priority = 0
    if exception.from_objects:
        priority |= 1 << 6
    if exception.to_objects:
        priority |= 1 << 5
    if exception.throughs:
        priority |= 1 << 4
    if exception.from_clocks:
        priority |= 1 << 3
    if exception.to_clocks:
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


def priority(exception, analysis):
    """OpenSTA's exception priority for one analysis (ExceptionPath::priority)."""
    value = TYPE_PRIORITY[exception.kind] + from_thru_to_priority(exception)
    if exception.kind == "multicycle":
        if exception.min_max == "min_max":
            value += 1
        elif exception.min_max == analysis:
            value += 2
    return value


def _ref_key(ref):
    return (ref.kind, ref.name if not isinstance(ref.name, np.integer) else int(ref.name))


def same_points(first, second):
    def keys(refs):
        return frozenset(_ref_key(ref) for ref in refs)
    return (keys(first.from_objects) == keys(second.from_objects)
            and set(first.from_clocks) == set(second.from_clocks)
            and [keys(group) for group in first.throughs]
            == [keys(group) for group in second.throughs]
            and keys(first.to_objects) == keys(second.to_objects)
            and set(first.to_clocks) == set(second.to_clocks)
            and first.from_rf == second.from_rf and first.to_rf == second.to_rf
            and first.end_rf == second.end_rf)


class _Analysed:
    def __init__(self, exception, points, paths, order):
        self.exception = exception
        self.points = points
        self.paths = paths
        self.order = order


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
        for command, pattern in self.constraints.unmatched_patterns():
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
            self.finding("error", "SDC-NO-MATCH", None, [pattern.text], reason, file, line)

    # SDC-UNITS

    def check_units(self):
        for command in getattr(self.constraints, "ignored", []) or []:
            if command.name != "set_units":
                continue
            for warning in command.warnings:
                if warning.code != UNITS_WARNING:
                    continue
                self.finding("warning", "SDC-UNITS", command,
                             [f"-time {command.options.get('-time')}"],
                             f"set_units: {warning.message.rstrip('.')}, and the timer keeps the "
                             f"library unit, so every time in this mode is read in library units")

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
                if value not in (0, 1) or not isinstance(pin, (int, np.integer)):
                    continue
                by_command.setdefault(id(command), (command, []))[1].append((int(pin), value))
        for command, entries in by_command.values():
            other = _values_without(state, command)
            values = other.value
            conflicts = []
            agreeing = []
            for pin, value in entries:
                forced = values[pin]
                if forced == UNKNOWN:
                    continue
                if int(forced) != value:
                    conflicts.append((pin, value, int(forced)))
                else:
                    agreeing.append(pin)
            names = self.design.pin_name
            for pin, value, forced in conflicts:
                source = _constant_source(other, pin)
                self.finding("error", "CASE-CONFLICT", command, [names[pin]],
                             f"{command.name} sets {names[pin]} to {value}, but {source} already "
                             f"forces it to {forced}")
            if agreeing:
                source = _constant_source(other, agreeing[0])
                self.finding("info", "CASE-REDUNDANT", command,
                             [names[pin] for pin in agreeing[:MAX_LISTED]],
                             f"{command.name} repeats the constant that {source} already forces "
                             f"on {listed(names[pin] for pin in agreeing)}")

    # EXC-NO-PATH, EXC-OVERRIDDEN, EXC-MCP-NO-HOLD

    def check_paths(self):
        view = self.view
        analysed = []
        for order, exception in enumerate(getattr(self.constraints, "exceptions", []) or []):
            points = Points(view, exception)
            paths = trace(view, points)
            analysed.append(_Analysed(exception, points, paths, order))

        for item in analysed:
            if not item.paths.pairs:
                if item.paths.grouped:
                    self.report_grouped(item)
                else:
                    self.report_no_path(item)
                continue
            self.check_override(item, analysed)
        for item in analysed:
            self.check_hold(item, analysed)

    def exception_objects(self, exception):
        names = [object_name(self.design, ref) for ref in exception.from_objects]
        names += [f"clock:{name}" for name in exception.from_clocks]
        for group in exception.throughs:
            names += [object_name(self.design, ref) for ref in group]
        names += [object_name(self.design, ref) for ref in exception.to_objects]
        names += [f"clock:{name}" for name in exception.to_clocks]
        return names[:MAX_LISTED]

    def report_no_path(self, item):
        exception, points, paths = item.exception, item.points, item.paths
        view = self.view
        names = self.design.pin_name
        command = exception.command
        kind = KIND_TEXT[exception.kind]
        if points.hierarchical:
            reason = (f"it names the hierarchical instance {listed(points.hierarchical, 3)}, "
                      f"which the timer does not expand, so it matches no startpoint or "
                      f"endpoint (name the registers or pins inside)")
        elif points.missing_clocks:
            reason = (f"the {kind} names {listed(points.missing_clocks)}, which this mode does "
                      f"not define")
        elif points.has_from and paths.start_count == 0:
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
            stage = paths.reached_stage
            held = [names[pin] for pin in np.nonzero(points.thru_masks[stage] & view.constant)[0]]
            reason = (f"no path from the -from startpoints reaches -through group {stage + 1} "
                      f"({listed(points.thru_names[stage], 4)})")
            if held:
                reason += f", which this mode holds constant at {listed(held, 3)}"
        elif points.not_ends and not points.to_mask.any():
            reason = (f"-to names {listed(names[pin] for pin in points.not_ends)}, which is "
                      f"not an endpoint (a register data pin or a constrained output port)")
        elif paths.unclocked:
            reason = ("the only paths that match run from or to registers and ports that no "
                      "clock of this mode times")
        elif points.has_to:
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
        self.finding("error", "EXC-NO-PATH", command, self.exception_objects(exception),
                     f"{kind}: {reason}")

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

    def covers(self, higher, lower):
        """Whether every timed path of lower also matches higher."""
        points = higher.points
        exception = higher.exception
        if exception.from_rf != "rise_fall" and exception.from_rf != lower.exception.from_rf:
            return False
        if exception.to_rf != "rise_fall" and exception.to_rf != lower.exception.to_rf:
            return False
        if exception.end_rf != "rise_fall" and exception.end_rf != lower.exception.end_rf:
            return False
        to_bits_higher = points.to_bits if points.has_to else 0
        for (launch, capture), (starts, ends, _) in lower.paths.pairs.items():
            if points.has_from and launch not in points.from_clocks:
                if not starts <= points.from_starts:
                    return False
            if points.has_to and capture not in points.to_clocks:
                if ends & ~to_bits_higher:
                    return False
        for mask in points.thru_masks:
            if trace(self.view, lower.points, avoid=mask).pairs:
                return False
        return True

    def check_override(self, item, analysed):
        exception = item.exception
        winners = []
        for analysis in analyses(exception):
            own = priority(exception, analysis)
            winner = None
            for other in analysed:
                if other is item or not other.paths.pairs:
                    continue
                if analysis not in analyses(other.exception):
                    continue
                theirs = priority(other.exception, analysis)
                replaced = (theirs == own and other.order > item.order
                            and other.exception.kind == exception.kind
                            and other.exception.min_max == exception.min_max
                            and same_points(other.exception, exception))
                if theirs <= own and not replaced:
                    continue
                if replaced or self.covers(other, item):
                    winner = other
                    break
            if winner is None:
                return
            winners.append(winner)
        lines = sorted({f"{other.exception.command.file}:{other.exception.command.line}"
                        for other in winners})
        kinds = sorted({KIND_TEXT[other.exception.kind] for other in winners})
        self.finding("warning", "EXC-OVERRIDDEN", exception.command,
                     self.exception_objects(exception),
                     f"{KIND_TEXT[exception.kind]}: every path it matches is taken by the "
                     f"{' and '.join(kinds)} at {', '.join(lines)}, which the timer ranks higher")

    def check_hold(self, item, analysed):
        exception = item.exception
        if exception.kind != "multicycle" or exception.min_max == "min":
            return
        if exception.value is None or exception.value <= 1:
            return
        for other in analysed:
            hold_multicycle = (other.exception.kind == "multicycle"
                               and other.exception.min_max == "min")
            hold_false = other.exception.kind == "false" and "min" in analyses(other.exception)
            if hold_multicycle or hold_false:
                if same_points(other.exception, exception):
                    return
                if item.paths.pairs and other.paths.pairs and self.covers(other, item):
                    return
        self.finding("warning", "EXC-MCP-NO-HOLD", exception.command,
                     self.exception_objects(exception),
                     f"set_multicycle_path {exception.value} moves the setup check but no "
                     f"-hold multicycle covers the same paths, so the hold check moves with it "
                     f"to edge {exception.value - 1}")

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
            source = definition.source_pin
            for pin in definition.source_pins or []:
                inst = int(design.pin_inst[int(pin)])
                if inst >= 0 and source is not None \
                        and int(design.pin_inst[int(source)]) == inst:
                    own_pins.add(int(pin))
                    source_entry[inst] = {int(source)}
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
