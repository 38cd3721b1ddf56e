"""Modes compared with each other"""

import itertools
import sys
import traceback

import numpy as np

from .exceptions import KIND_TEXT, object_name, resolved_exceptions
from .findings import Finding, tool_check
from .modes import SENSE_NONE, UNKNOWN
from .reach import mode_inputs, mode_view

TIME_DIGITS = 6


def compare_modes(design, library, graph, modes, options=None):
    """MODE-DIFF and MODE-UNTIMED for every pair of modes."""
    findings = []
    modes = mode_inputs(modes)
    for first, second in itertools.combinations(modes, 2):
        try:
            findings.extend(_Pair(design, library, graph, first, second, options).run())
        except Exception as error:
            traceback.print_exc(file=sys.stderr)
            findings.append(tool_check(second.name, f"the comparison of {first.name} with "
                                       f"{second.name}", f"{type(error).__name__}: {error}"))
    return findings


def _series(names, limit=8):
    """Names joined as a list in a sentence: a, b and c."""
    names = list(names)
    if len(names) > limit:
        return ", ".join(names[:limit]) + f" and {len(names) - limit} more"
    if len(names) < 2:
        return "".join(names)
    return ", ".join(names[:-1]) + " and " + names[-1]


def _where(command):
    return f"{command.file}:{command.line}"


def _exception_text(exception):
    return f"{exception.command.name} at {_where(exception.command)}"


def _rounded(value):
    return None if value is None else round(float(value), TIME_DIGITS)


def _number(value):
    return f"{_rounded(value):g}" if value is not None else "no value"


def _clock_text(clock):
    """Period, edges and derivation of a clock in words, in ns."""
    edges = [_number(edge) for edge in clock.waveform or []]
    text = f"a period of {_number(clock.period)} ns"
    if edges:
        text += f" with edges at {_series(edges)} ns"
    if getattr(clock, "is_generated", False):
        options = [f"-divide_by {clock.divide_by}" if clock.divide_by else "",
                   f"-multiply_by {clock.multiply_by}" if clock.multiply_by else "",
                   f"-edges {{{' '.join(map(str, clock.edges))}}}" if clock.edges else "",
                   "-invert" if clock.invert else ""]
        options = " ".join(option for option in options if option)
        text += f", generated from {clock.master or 'its -source pin'}"
        if options:
            text += f" with {options}"
    return text


def _removal(item):
    """(kind, text) of what takes every path of a resolved exception, or None."""
    if item.reset_away and item.reset_by is not None:
        return "reset", (f"the {item.reset_by.command.name} -reset_path at "
                         f"{_where(item.reset_by.command)} removes it")
    if item.winners:
        kinds = sorted({KIND_TEXT[other.exception.kind] for other in item.winners})
        lines = sorted({_where(other.exception.command) for other in item.winners})
        verb = "takes" if len(item.winners) == 1 else "take"
        return "override", (f"the {' and '.join(kinds)} at {', '.join(lines)} {verb} every "
                            f"path of it")
    if not item.paths.pairs and item.paths.grouped:
        group = next(iter(item.paths.grouped.values()))[2]
        return "group", (f"the set_clock_groups at {_where(group.command)} removes every path "
                         f"of it")
    return None


class _Side:
    """What one mode of the pair says about clocks, registers, ports and exceptions."""

    def __init__(self, design, library, graph, mode, options=None):
        self.design = design
        self.library = library
        self.graph = graph
        self.options = options
        self.mode = mode
        self.name = mode.name
        self.constraints = mode.constraints
        self.state = mode.state
        self.network = mode.network
        self.clocks = dict(getattr(self.constraints, "clocks", {}) or {})

    def register_clocks(self):
        network = self.network
        names = network.clock_names
        result = {}
        for pin in network.register_clock_pins():
            result[pin] = frozenset(names[index] for index, _ in network.arrivals.get(pin, ()))
        return result

    def routes(self, pin, clock):
        network = self.network
        position = network.clock_names.index(clock) if clock in network.clock_names else None
        return [route for index, _, route in network.routes.get(pin, ()) if index == position]

    def io_delays(self):
        result = {}
        for delay in getattr(self.constraints, "io_delays", []) or []:
            if not isinstance(delay.port, (int, np.integer)):
                continue
            entry = (delay.direction, delay.clock, bool(delay.clock_fall), delay.min_max,
                     delay.rise_fall, _rounded(delay.value))
            result.setdefault(int(delay.port), set()).add(entry)
        return result

    def case_values(self):
        result = {}
        for items in (getattr(self.constraints, "case_values", []) or [],
                      getattr(self.constraints, "logic_values", []) or []):
            for pin, value, command in items:
                result[pin] = (value, command)
        return result

    def constant(self, pin):
        value = self.state.value[pin]
        return None if value == UNKNOWN else int(value)

    def case_causes(self, pins):
        """set_case_analysis and set_logic commands behind the constants on some pins."""
        design = self.design
        state = self.state
        causes = []
        seen = set()
        stack = [pin for pin in pins if state.value[pin] != UNKNOWN]
        while stack and len(seen) < 20000:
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
                stack.extend(pin for pin in design.inst_pins[what].values()
                             if design.pin_dir[pin] == "input" and state.value[pin] != UNKNOWN)
            elif kind in ("case", "logic") and what not in causes:
                causes.append(what)
        return causes

    def exception_key(self, exception):
        def names(refs):
            return tuple(sorted(object_name(self.design, ref) for ref in refs))
        return (exception.kind, exception.min_max, _rounded(exception.value),
                names(exception.from_objects), tuple(sorted(exception.from_clocks)),
                tuple(names(group) for group in exception.throughs),
                names(exception.to_objects), tuple(sorted(exception.to_clocks)),
                exception.from_rf, exception.to_rf, exception.end_rf,
                tuple(exception.through_rfs or ()))

    def exception_keys(self):
        """The exceptions that the timer still applies, by their points, each with the
        -reset_path commands that cut part of it. One that a -reset_path, exceptions of higher
        rank or a clock group take completely goes to self.removed with its cause."""
        view = mode_view(self.design, self.library, self.graph, self.mode)
        result = {}
        self.removed = {}
        for item in resolved_exceptions(view, self.options):
            exception = item.exception
            key = self.exception_key(exception)
            cause = _removal(item)
            if cause is not None:
                self.removed.setdefault(key, cause)
                continue
            cuts = {}
            for reset, region in item.resets:
                if region.paths.pairs:
                    cuts.setdefault(self.exception_key(region.exception), reset.exception)
            result.setdefault(key, (exception, cuts))
        for key in result:
            self.removed.pop(key, None)
        return result

    def disable_keys(self):
        """set_disable_timing targets by name, each with its command and objects."""
        design = self.design
        result = {}
        for command in getattr(self.constraints, "disables", []) or []:
            for inst, from_pin, to_pin in getattr(command, "arcs", []) or []:
                name = design.inst_name[inst]
                result.setdefault((name, from_pin, to_pin), (command, name, inst))
            for pin in getattr(command, "pins", []) or []:
                name = design.pin_name[int(pin)]
                result.setdefault((name, None, None), (command, name, None))
            for path in getattr(command, "hier_insts", []) or []:
                result.setdefault((str(path), None, None), (command, str(path), None))
        return result

    def blocked_by_constants(self, inst, from_pin, to_pin):
        """Whether the mode's constants already block every arc of a disable."""
        state = self.state
        arcs = state.arcs
        design = self.design
        found = False
        for arc_id in arcs.inst_arcs.get(inst, []):
            source = int(arcs.arc_from[arc_id])
            target = int(arcs.arc_to[arc_id])
            if from_pin is not None and design.pin_lib[source] != from_pin:
                continue
            if to_pin is not None and design.pin_lib[target] != to_pin:
                continue
            found = True
            if state.value[source] != UNKNOWN or state.value[target] != UNKNOWN:
                continue
            if state.arc_sense[arc_id] != SENSE_NONE:
                return False
        return found

    def removed_pairs(self, clocks):
        removed = {}
        for group in getattr(self.constraints, "clock_groups", []) or []:
            if getattr(group, "allow_paths", False):
                continue
            for first, second in itertools.combinations(sorted(clocks), 2):
                sets = group.groups
                where_first = {index for index, members in enumerate(sets) if first in members}
                where_second = {index for index, members in enumerate(sets) if second in members}
                if len(sets) == 1:
                    apart = bool(where_first) != bool(where_second)
                else:
                    apart = bool(where_first and where_second and not where_first & where_second)
                if apart:
                    removed.setdefault((first, second), group.command)
        return removed


class _Pair:

    def __init__(self, design, library, graph, first, second, options=None):
        self.design = design
        self.first = _Side(design, library, graph, first, options)
        self.second = _Side(design, library, graph, second, options)
        self.findings = []

    def finding(self, severity, rule, command, objects, reason, mode=None):
        file = getattr(command, "file", None)
        line = getattr(command, "line", None)
        self.findings.append(Finding(severity, rule, mode or self.second.name, file, line,
                                     list(objects), reason))

    def run(self):
        self.compare_clocks()
        self.compare_registers()
        self.compare_ports()
        self.compare_exceptions()
        self.compare_disables()
        self.compare_groups()
        self.compare_cases()
        return self.findings

    # Clocks

    def compare_clocks(self):
        first, second = self.first, self.second
        for name in sorted(set(first.clocks) | set(second.clocks)):
            one = first.clocks.get(name)
            other = second.clocks.get(name)
            if one is None or other is None:
                present, side = (other, second) if one is None else (one, first)
                absent = first if one is None else second
                self.finding("info", "MODE-DIFF", present.command, [f"clock:{name}"],
                             f"clock {name} is defined in {side.name} but not in "
                             f"{absent.name}", mode=side.name)
                continue
            differences = []
            if _clock_text(one) != _clock_text(other):
                differences.append(f"it has {_clock_text(one)} in {first.name} and "
                                   f"{_clock_text(other)} in {second.name}")
            if sorted(map(str, one.source_pins or [])) != \
                    sorted(map(str, other.source_pins or [])):
                differences.append("its source pins differ")
            if getattr(one, "source_pin", None) != getattr(other, "source_pin", None):
                differences.append("its -source pin differs")
            if differences:
                self.finding("info", "MODE-DIFF", other.command, [f"clock:{name}"],
                             f"clock {name} differs between {first.name} and {second.name}: "
                             + _series(differences))

    # Register clock pins

    def compare_registers(self):
        first, second = self.first, self.second
        names = self.design.pin_name
        clocks_first = first.register_clocks()
        clocks_second = second.register_clocks()
        changes = {}
        causes = {None: None}
        for pin in sorted(set(clocks_first) | set(clocks_second)):
            one = clocks_first.get(pin, frozenset())
            other = clocks_second.get(pin, frozenset())
            if one == other:
                continue

            # Group pins left unclocked by the case value that stops their clock
            cause = None
            if not one or not other:
                cause = next(iter(self.explain(pin, one - other, other - one)), None)
            key = None if cause is None else id(cause)
            causes[key] = cause
            changes.setdefault((one, other, key), []).append(pin)
        for (one, other, key), pins in sorted(
                changes.items(), key=lambda item: (sorted(map(sorted, item[0][:2])),
                                                   _where(causes[item[0][2]])
                                                   if item[0][2] is not None else "")):
            cause = causes[key]
            one_text = _series(sorted(one)) or "no clock"
            other_text = _series(sorted(other)) or "no clock"
            objects = [names[pin] for pin in pins[:8]]
            if len(pins) > 1:
                text = f"{len(pins)} register clock pins get"
                register = "their registers are"
            else:
                text = f"register clock pin {names[pins[0]]} gets"
                register = "its register is"
            text += f" {one_text} in {first.name} and {other_text} in {second.name}"
            if not one or not other:
                untimed = first if not one else second
                reason = f"{text}, so {register} untimed in {untimed.name}"
                if cause is not None:
                    reason += f", because of the {cause.name} at {_where(cause)}"
                self.finding("warning", "MODE-UNTIMED", cause, objects, reason,
                             mode=untimed.name)
                continue
            commands = self.explain(pins[0], one - other, other - one)
            if commands:
                command = commands[0]
                self.finding("info", "MODE-DIFF", command, objects,
                             f"{text}, because of the {command.name} at {_where(command)}")
            else:
                self.finding("info", "MODE-DIFF", None, objects, text)

    def explain(self, pin, only_first, only_second):
        """Case commands that block, in the other mode, a route the clock takes in one mode,
        or that hold the register clock pin itself constant there."""
        design = self.design
        commands = []
        for side, other, clocks in ((self.first, self.second, only_first),
                                    (self.second, self.first, only_second)):
            for clock in sorted(clocks):
                groups = []
                for route in side.routes(pin, clock):
                    pins = []
                    for token in route:
                        if token >= 0:
                            inst = int(design.pin_inst[token])
                            pins.extend(design.inst_pins[inst].values())
                    groups.append(pins)
                groups.append([pin])
                for pins in groups:
                    for command in other.case_causes(pins):
                        if command not in commands:
                            commands.append(command)
        return commands

    # Ports

    def compare_ports(self):
        first, second = self.first, self.second
        names = self.design.pin_name
        delays_first = first.io_delays()
        delays_second = second.io_delays()
        untimed = {}
        differing = []
        held = {}
        for pin in sorted(set(delays_first) | set(delays_second)):
            one = delays_first.get(pin, set())
            other = delays_second.get(pin, set())
            if one == other:
                continue
            if not one or not other:
                side = first if not one else second
                if side.constant(pin) is not None:
                    held.setdefault(side.name, []).append(pin)
                else:
                    untimed.setdefault(side.name, []).append(pin)
                continue
            differing.append(pin)
        for mode, pins in sorted(untimed.items()):
            other = second.name if mode == first.name else first.name
            ports = _series(names[pin] for pin in pins)
            if len(pins) > 1:
                text = (f"ports {ports} have I/O delays in {other} but none in {mode}, so their "
                        f"paths are")
            else:
                text = (f"port {ports} has I/O delays in {other} but none in {mode}, so its "
                        f"paths are")
            self.finding("warning", "MODE-UNTIMED", None, [names[pin] for pin in pins[:8]],
                         f"{text} untimed in {mode}", mode=mode)
        for mode, pins in sorted(held.items()):
            ports = _series(names[pin] for pin in pins)
            if len(pins) > 1:
                text = f"ports {ports} have no I/O delay in {mode}, where case values hold them"
            else:
                text = f"port {ports} has no I/O delay in {mode}, where a case value holds it"
            self.finding("info", "MODE-DIFF", None, [names[pin] for pin in pins[:8]],
                         f"{text} constant", mode=mode)
        if differing:
            ports = _series(names[pin] for pin in differing)
            text = f"the I/O delays of port{'s' if len(differing) > 1 else ''} {ports} differ"
            self.finding("info", "MODE-DIFF", None, [names[pin] for pin in differing[:8]],
                         f"{text} between {first.name} and {second.name}")

    # Exceptions and clock groups

    def compare_exceptions(self):
        """Exceptions compared as the timer applies them, after -reset_path and overrides."""
        first, second = self.first, self.second
        keys_first = first.exception_keys()
        keys_second = second.exception_keys()
        for side, other, keys, other_keys in ((first, second, keys_first, keys_second),
                                              (second, first, keys_second, keys_first)):
            for key in sorted(set(keys) - set(other_keys), key=repr):
                exception, _ = keys[key]
                self.applied_in_one(side, other, key, exception)
            for key in sorted(set(keys) & set(other_keys), key=repr):
                exception, cuts = keys[key]
                _, other_cuts = other_keys[key]
                for region in sorted(set(other_cuts) - set(cuts), key=repr):
                    self.cut_in_one(side, other, exception, other_cuts[region])

    def exception_objects(self, key):
        names = list(key[3]) + [f"clock:{name}" for name in key[4]]
        for group in key[5]:
            names += group
        names += list(key[6]) + [f"clock:{name}" for name in key[7]]
        return names[:8]

    def applied_in_one(self, side, other, key, exception):
        """An exception that the timer applies in one mode of the pair only."""
        command = exception.command
        text = _exception_text(exception)
        kind, cause = other.removed.get(key, (None, None))
        if kind is None:
            why = f"{other.name} has no such exception"
        else:
            why = f"in {other.name} {cause}"
        if exception.kind == "false" and kind not in ("override", "group"):
            self.finding("warning", "MODE-UNTIMED", command, self.exception_objects(key),
                         f"the false path at {_where(command)} applies in {side.name} only "
                         f"({why}), so its paths are timed in {other.name} and untimed in "
                         f"{side.name}", mode=side.name)
        else:
            self.finding("info", "MODE-DIFF", command, self.exception_objects(key),
                         f"the {text} applies in {side.name} only ({why})", mode=side.name)

    def cut_in_one(self, side, other, exception, reset):
        """An exception applied in both modes, of which a -reset_path takes part in one."""
        command = exception.command
        reset_text = f"the {reset.command.name} -reset_path at {_where(reset.command)}"
        key = self.first.exception_key(exception)
        if exception.kind == "false":
            self.finding("warning", "MODE-UNTIMED", command, self.exception_objects(key),
                         f"the false path at {_where(command)} covers paths in {side.name} "
                         f"that {reset_text} takes from it in {other.name}, so those paths are "
                         f"timed in {other.name} and untimed in {side.name}", mode=side.name)
        else:
            self.finding("info", "MODE-DIFF", command, self.exception_objects(key),
                         f"the {_exception_text(exception)} covers paths in {side.name} that "
                         f"{reset_text} takes from it in {other.name}", mode=side.name)

    def compare_disables(self):
        first, second = self.first, self.second
        keys_first = first.disable_keys()
        keys_second = second.disable_keys()
        for side, other, keys, other_keys in ((first, second, keys_first, keys_second),
                                              (second, first, keys_second, keys_first)):
            by_command = {}
            redundant = {}
            for key in sorted(set(keys) - set(other_keys), key=repr):
                command, name, inst = keys[key]

                # A disable of arcs that the mode's case values already block changes nothing
                if inst is not None and side.blocked_by_constants(inst, key[1], key[2]):
                    redundant.setdefault(id(command), (command, []))[1].append(name)
                    continue
                by_command.setdefault(id(command), (command, []))[1].append(name)
            for command, names in redundant.values():
                names = list(dict.fromkeys(names))
                self.finding("info", "MODE-DIFF", command, names[:8],
                             f"the set_disable_timing at {_where(command)} cuts arcs of "
                             f"{_series(names, 4)} in {side.name} only, where the mode's case "
                             f"values already block them, so the difference is explained by "
                             f"the case values", mode=side.name)
            for command, names in by_command.values():
                names = list(dict.fromkeys(names))
                self.finding("warning", "MODE-UNTIMED", command, names[:8],
                             f"the set_disable_timing at {_where(command)} cuts arcs of "
                             f"{_series(names, 4)} in {side.name} only, so the paths through "
                             f"them are timed in {other.name} and untimed in {side.name}",
                             mode=side.name)

    def compare_groups(self):
        first, second = self.first, self.second
        common = set(first.clocks) & set(second.clocks)
        removed_first = first.removed_pairs(common)
        removed_second = second.removed_pairs(common)
        for side, other, removed, other_removed in (
                (first, second, removed_first, removed_second),
                (second, first, removed_second, removed_first)):
            for pair in sorted(set(removed) - set(other_removed)):
                command = removed[pair]
                self.finding("warning", "MODE-UNTIMED", command,
                             [f"clock:{pair[0]}", f"clock:{pair[1]}"],
                             f"the set_clock_groups at {_where(command)} removes the paths "
                             f"between {pair[0]} and {pair[1]} in {side.name}, while "
                             f"{other.name} times them", mode=side.name)

    # Case values

    def compare_cases(self):
        first, second = self.first, self.second
        names = self.design.pin_name
        cases_first = first.case_values()
        cases_second = second.case_values()
        for pin in sorted(set(cases_first) | set(cases_second), key=str):
            one = cases_first.get(pin)
            other = cases_second.get(pin)
            if one is not None and other is not None and one[0] == other[0]:
                continue
            name = names[pin] if isinstance(pin, (int, np.integer)) else str(pin)
            one_text = f"{one[0]} in {first.name}" if one else f"not set in {first.name}"
            other_text = f"{other[0]} in {second.name}" if other else f"not set in {second.name}"
            command = (other or one)[1]
            self.finding("info", "MODE-DIFF", command, [name],
                         f"the case value of {name} is {one_text} and {other_text}")
