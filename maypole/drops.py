"""Rules against the previous drop"""

import os

from .findings import Finding, tool_check

LISTED = 6


def _listed(names, limit=LISTED):
    names = list(names)
    if len(names) <= limit:
        return ", ".join(names)
    return ", ".join(names[:limit]) + f" and {len(names) - limit} more"


def _base(file):
    return os.path.basename(file) if file else ""


def compare_drops(previous, current, drop_map):
    """SDC-SHRUNK, EXC-COVERAGE-CHANGED and CLK-CHANGED in every mode of the current drop."""
    findings = []
    for mode, entry in current.modes.items():
        old = previous.modes.get(mode)
        if old is None:
            findings.append(tool_check(
                mode, "SDC-SHRUNK, EXC-COVERAGE-CHANGED and CLK-CHANGED",
                f"the previous drop ({previous.label}) has no mode {mode} in its snapshot"))
            continue
        findings.extend(shrunk_patterns(mode, old, entry, drop_map))
        findings.extend(coverage_changes(mode, old, entry, drop_map, previous, current))
        findings.extend(clock_changes(mode, old, entry, drop_map))
    return findings


# SDC-SHRUNK

def _keyed(rows, key):
    """Rows by key, with a running count so that repeated commands pair up in order."""
    seen = {}
    keyed = {}
    for row in rows:
        base = key(row)
        count = seen.get(base, 0)
        seen[base] = count + 1
        keyed[base + (count,)] = row
    return keyed


def _pattern_key(row):
    file, _, command, text, option, pattern, _ = row
    return (_base(file), command, text, option, pattern)


def shrunk_patterns(mode, old, new, drop_map):
    findings = []
    old_rows = _keyed(old["patterns"], _pattern_key)
    for key, row in _keyed(new["patterns"], _pattern_key).items():
        before = old_rows.get(key)
        if before is None:
            continue
        old_objects = before[6]
        new_objects = row[6]
        if len(new_objects) >= len(old_objects):
            continue
        file, line, command, _, option, pattern, _ = row
        present = set(new_objects)
        lost = []
        notes = []
        for name in old_objects:
            image = drop_map.map_name(name)
            if image is not None and image in present:
                continue
            if image is None:
                lost.append(name)
                notes.append(f"{name} has no counterpart in this drop")
            elif image == name:
                lost.append(name)
                notes.append(f"{name} is still there but no longer matches")
            else:
                lost.append(image)
                notes.append(f"{name} is now {image}")
        where = f"{option} of {command}" if option else command
        findings.append(Finding(
            "warning", "SDC-SHRUNK", mode, file, line, lost or [pattern],
            f"'{pattern}' in {where} matched {len(old_objects)} objects in the previous drop "
            f"and matches {len(new_objects)} now: {_listed(notes, 4)}"))
    return findings


# EXC-COVERAGE-CHANGED

def _exception_key(row):
    return (_base(row["file"]), row["command"], row["text"])


def coverage_changes(mode, old, new, drop_map, previous, current):
    """An exception that now covers logic it did not cover before, by mapped identity.

    Coverage that is only lost is left to SDC-SHRUNK. Growth into new logic alone is not a
    change of meaning either, unless the exception lost logic at the same time.
    """
    if old.get("coverage") is None or new.get("coverage") is None:
        error = old.get("coverage_error") if old.get("coverage") is None \
            else new.get("coverage_error")
        which = "previous" if old.get("coverage") is None else "current"
        return [tool_check(mode, "EXC-COVERAGE-CHANGED",
                           f"the exception coverage of the {which} drop was not traced "
                           f"({error or 'no record'})")]
    findings = []
    old_rows = _keyed(old["coverage"], _exception_key)
    for key, row in _keyed(new["coverage"], _exception_key).items():
        before = old_rows.get(key)
        if before is None:
            continue
        sides = []
        if row.get("named_from") or row.get("throughs"):
            sides.append(("startpoints", "starts"))
        if row.get("named_to") or row.get("throughs"):
            sides.append(("endpoints", "ends"))
        moved_onto = []
        new_logic = []
        lost = []
        changes = []
        for label, field in sides:
            images = {name: drop_map.map_name(name)
                      for name in (previous.pins[index] for index in before[field])}
            new_pins = {current.pins[index] for index in row[field]}
            mapped = {image for image in images.values() if image is not None}
            added = sorted(new_pins - mapped)
            dropped = sorted(name for name, image in images.items()
                             if image is None or image not in new_pins)
            origins = {name: drop_map.unmap_name(name) for name in added}
            moved_onto.extend(name for name in added if origins[name] is not None)
            new_logic.extend(name for name in added if origins[name] is None)
            lost.extend(dropped)
            parts = []
            if added:
                texts = [f"{name} (was {origins[name]})" if origins[name] not in (None, name)
                         else f"{name} (new logic)" if origins[name] is None else name
                         for name in added]
                parts.append(f"now covers {_listed(texts, 4)}")
            if dropped:
                texts = [f"{name} (now {images[name]})" if images[name] not in (None, name)
                         else f"{name} (gone)" if images[name] is None else name
                         for name in dropped]
                parts.append(f"no longer covers {_listed(texts, 4)}")
            if parts:
                changes.append(f"{label}: " + " and ".join(parts))
        if not moved_onto and not (new_logic and lost):
            continue
        findings.append(Finding(
            "error", "EXC-COVERAGE-CHANGED", mode, row["file"], row["line"],
            moved_onto + new_logic,
            f"{row['command']} covers other logic than in the previous drop "
            f"({previous.label}), by mapped identity: " + "; ".join(changes)))
    return findings


# CLK-CHANGED

def _arrival_text(arrivals):
    if not arrivals:
        return "no clock"
    return ", ".join(f"{clock} {sense} via {route}" if route != "-" else f"{clock} {sense}"
                     for clock, sense, route in sorted(arrivals))


def _mapped_route(route, drop_map):
    if route == "-":
        return route
    tokens = []
    for token in route.split(" > "):
        image = drop_map.map_name(token)
        tokens.append(image if image is not None else f"{token}?")
    return " > ".join(tokens)


def clock_changes(mode, old, new, drop_map):
    """Changed arrivals, grouped by the clocks before and after so that lanes share a finding."""
    changed = {}
    examples = {}
    new_clocks = new["clocks"]
    for pin, arrivals in old["clocks"].items():
        image = drop_map.map_name(pin)
        if image is None or image not in new_clocks:
            continue
        expected = {(clock, sense, _mapped_route(route, drop_map))
                    for clock, sense, route in arrivals}
        found = {tuple(entry) for entry in new_clocks[image]}
        if expected == found:
            continue
        key = (_clock_text(expected), _clock_text(found))
        changed.setdefault(key, []).append(image)
        examples.setdefault(key, (image, _arrival_text(expected), _arrival_text(found)))

    findings = []
    for key, pins in sorted(changed.items()):
        pins.sort()
        pin, before, after = examples[key]
        if key[0] == key[1]:
            what = f"keep {key[0]} over other routes"
        else:
            what = f"received {key[0]} in the previous drop and receive {key[1]} now"
        findings.append(Finding(
            "warning", "CLK-CHANGED", mode, None, None, pins,
            f"{len(pins)} register clock pins ({_listed(pins, 3)}) {what}. At {pin} the "
            f"arrivals were {before} and are {after}"))
    return findings


def _clock_text(arrivals):
    clocks = sorted({(clock, sense) for clock, sense, _ in arrivals})
    return ", ".join(f"{clock} {sense}" for clock, sense in clocks) or "no clock"
