"""Waivers that follow their logic between drops"""

from .findings import Finding, WaiverUse, pattern_regex

# Rules of the key-point map, whose findings belong to the drop and not to a mode
DROP_RULE_PREFIX = "MAP-"


def _key(rule, modes, objects):
    return (rule, tuple(sorted(modes)) if modes else None, objects)


def _field(waiver, name, default=None):
    if isinstance(waiver, dict):
        return waiver.get(name, default)
    return getattr(waiver, name, default)


def _in_netlist(snapshot, name):
    """Whether a finding object is a cell, port or pin of the drop, rather than a clock, a
    pattern or other text."""
    if snapshot.has_instance(name):
        return True
    cut = name.rfind("/")
    return cut > 0 and snapshot.has_instance(name[:cut])


class AnchoredWaiver:
    """A configured waiver tied to the objects it covered in the previous drop.

    A waiver that covered logic in the previous drop covers exactly the images of that logic
    through the key-point map. Other objects that match its pattern are left uncovered and
    listed with the waiver, as new logic where they have no counterpart in the previous drop.
    A waiver that the previous snapshot lacks covers what its pattern matches. One that the
    snapshot holds but that covered nothing there does too, except a name that sat on logic
    its pattern did not match in the previous drop.
    """

    def __init__(self, waiver, record=None, drop_map=None):
        self.rule = _field(waiver, "rule")
        modes = _field(waiver, "modes")
        self.modes = list(modes) if modes else None
        self.objects = _field(waiver, "objects", "*")
        self.reason = _field(waiver, "reason", "")
        self.file = _field(waiver, "file")
        self.line = _field(waiver, "line")
        self.record = record
        self.drop_map = drop_map
        self.regex = pattern_regex(self.objects)
        self.ties = {}
        self.lost = []
        self.elsewhere = {}
        self.uncovered = {}
        self.matched = set()
        self.carried = bool(record and record.get("tied")) and drop_map is not None
        if record is not None and drop_map is not None:
            for name in record.get("tied", []):
                image = drop_map.map_name(name)

                # Clocks, patterns and other text keep their name
                if image is None and not _in_netlist(drop_map.old, name):
                    image = name
                if image is None:
                    self.lost.append(name)
                else:
                    self.ties[image] = name

    @property
    def key(self):
        return _key(self.rule, self.modes, self.objects)

    def origin(self, name):
        """(covered, name in the previous drop or None) for one finding object. An object
        that matches the pattern but is not covered is noted in self.uncovered."""
        if name in self.ties:
            return True, self.ties[name]
        if not self.regex.match(name):
            return False, None
        if self.record is None or self.drop_map is None:
            return True, None
        before = self.drop_map.unmap_name(name)
        if self.carried:
            if before is None and _in_netlist(self.drop_map.new, name):
                self.uncovered[name] = "new logic"
            elif before is not None and before != name:
                self.uncovered[name] = f"was {before}, not covered in the previous drop"
            else:
                self.uncovered[name] = "not covered in the previous drop"
            return False, before
        if before is None or self.regex.match(before):
            return True, before
        self.elsewhere[name] = before
        return False, before


def reanchor(waivers, previous=None, drop_map=None):
    """Tie each configured waiver to what it covered in the previous drop's snapshot."""
    records = {}
    if previous is not None:
        for record in previous.waivers:
            records[_key(record["rule"], record.get("modes"), record["objects"])] = record
    anchored = []
    for waiver in waivers or []:
        probe = AnchoredWaiver(waiver)
        anchored.append(AnchoredWaiver(waiver, records.get(probe.key), drop_map))
    return anchored


def apply(findings, anchored, config_path=None, modes=None):
    """Mark each finding an anchored waiver covers and return one WaiverUse for each waiver.

    A finding is waived where the waiver covers at least one of its objects and leaves none
    that its pattern matches uncovered. The first waiver's reason goes on the finding, and
    names that moved since the previous drop are shown. modes lists the modes that were
    checked, in which WAIVER-UNUSED is judged (see unused_findings).
    """
    uses = []
    used_modes = []
    for waiver in anchored:
        use = WaiverUse(rule=waiver.rule, modes=waiver.modes, objects=waiver.objects,
                        reason=waiver.reason, file=waiver.file, line=waiver.line)
        if use.file is None and use.line is not None and config_path is not None:
            use.file = str(config_path)
        if use.file is None:
            use.line = None
        used = set()
        for finding in findings:
            if finding.rule != waiver.rule:
                continue
            if waiver.modes and finding.mode not in waiver.modes:
                continue
            texts = []
            missed = []
            hit = False
            moved = False
            for name in finding.objects:
                covered, before = waiver.origin(name)
                if covered:
                    hit = True
                    waiver.matched.add(name)
                    if before is not None and before != name:
                        moved = True
                        texts.append(f"{name} (was {before})")
                        continue
                elif name in waiver.uncovered:
                    missed.append(f"{name} ({waiver.uncovered[name]})")
                texts.append(name)
            where = f"{finding.mode}: " if finding.mode else ""
            if missed:
                use.not_covered.append(where + ", ".join(missed))
                continue
            if not hit:
                continue
            if finding.waiver is None:
                finding.waiver = waiver.reason
            use.moved = use.moved or moved
            use.covered.append(where + ", ".join(texts))
            used.add(finding.mode)
        uses.append(use)
        used_modes.append(used)

    # Report waivers that matched nothing
    for waiver, use, used in zip(anchored, uses, used_modes):
        findings.extend(unused_findings(waiver, use, used, modes))
    return uses


def unused_findings(waiver, use, used, modes):
    """WAIVER-UNUSED for a waiver in each checked mode of its own where it covered nothing.

    A waiver that covered nothing anywhere is reported in every such mode. One that covered
    findings in some modes is reported in the others only where it names its modes, since a
    waiver without modes is meant for wherever its finding arises. A waiver of a rule whose
    findings carry no mode, and every waiver where the checked modes are not given, is judged
    once for the drop.
    """
    if None in used:
        return []
    if waiver.rule.startswith(DROP_RULE_PREFIX) or modes is None:
        left = [] if used else [None]
    elif used and not waiver.modes:
        left = []
    else:
        left = [mode for mode in modes
                if (not waiver.modes or mode in waiver.modes) and mode not in used]
    if not left:
        return []
    named = ", ".join(use.modes) if use.modes else "every mode"
    lead = f"waiver of {use.rule} in {named} for '{use.objects}'"
    notes = ""
    if waiver.elsewhere:
        moved = [f"{name} (was {before})" for name, before in sorted(waiver.elsewhere.items())]
        notes += (f"; its pattern now matches other logic, which it does not cover: "
                  f"{', '.join(moved[:4])}")
    if waiver.uncovered:
        kept = [f"{name} ({why})" for name, why in sorted(waiver.uncovered.items())]
        notes += (f"; its pattern matches logic that it did not cover in the previous "
                  f"drop, which it does not cover now: {', '.join(kept[:4])}")
    if waiver.lost:
        notes += f"; it covered {', '.join(waiver.lost[:4])}, which this drop lacks"

    found = []
    for mode in left:
        if used:
            reason = (f"{lead} covers findings in {', '.join(sorted(used))} but nothing in "
                      f"{mode}, so {mode} can be taken off the waiver")
        elif mode is None:
            reason = f"{lead} covered nothing in this drop"
        else:
            reason = f"{lead} covered nothing in {mode}, nor in any other mode of this drop"
        found.append(Finding("warning", "WAIVER-UNUSED", mode, use.file, use.line,
                             [use.objects], reason + notes))
    return found


def record(snapshot, anchored, uses, label=None):
    """Store each waiver and the objects it is tied to, in this drop's names."""
    snapshot.waivers.clear()
    for waiver, use in zip(anchored, uses):
        first = waiver.record.get("first") if waiver.carried else None
        snapshot.waivers.append({
            "rule": waiver.rule, "modes": waiver.modes, "objects": waiver.objects,
            "reason": waiver.reason, "first": first or label or snapshot.label,
            "tied": sorted(set(waiver.ties) | waiver.matched), "moved": use.moved})
