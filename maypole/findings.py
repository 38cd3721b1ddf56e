"""Findings, waivers and reports"""

import json
import os
import re
from dataclasses import dataclass, field
from pathlib import Path

from . import __version__

SEVERITIES = ("error", "warning", "info")
SEVERITY_RANK = {name: rank for rank, name in enumerate(SEVERITIES)}


@dataclass
class Finding:
    severity: str
    rule: str
    mode: str | None
    file: str | None
    line: int | None
    objects: list
    reason: str
    waiver: str | None = None

    def as_dict(self, locate=None):
        file = locate(self.file) if locate is not None else self.file
        reason = locate.text(self.reason) if locate is not None else self.reason
        return {"severity": self.severity, "rule": self.rule, "mode": self.mode,
                "file": file, "line": self.line, "objects": list(self.objects),
                "reason": reason, "waiver": self.waiver}

    def sort_key(self):
        return (self.mode or "", self.rule, SEVERITY_RANK.get(self.severity, 9),
                self.file or "", self.line or 0, list(self.objects), self.reason)


@dataclass
class WaiverUse:
    rule: str
    modes: list | None
    objects: str
    reason: str
    covered: list = field(default_factory=list)
    moved: bool = False
    file: str | None = None
    line: int | None = None
    not_covered: list = field(default_factory=list)

    def as_dict(self, locate=None):
        file = locate(self.file) if locate is not None else self.file
        return {"rule": self.rule, "modes": self.modes, "objects": self.objects,
                "reason": self.reason, "file": file, "line": self.line,
                "covered": list(self.covered), "moved": self.moved,
                "not_covered": list(self.not_covered)}


# File names in reports

# A run of path characters with at least one slash, as a reason spells a file before its line
_FILE_NAME = re.compile(r"(?<![\w.+~/-])(?:\.{1,2}/|/)?[\w.+~-]+(?:/[\w.+~-]+)+")


def _under(path, folder):
    return path == folder or path.startswith(folder.rstrip(os.sep) + os.sep)


def _working_directory():
    """The working directory as the shell names it, links kept, where PWD still names it."""
    current = os.getcwd()
    logical = os.environ.get("PWD")
    if logical and os.path.isabs(logical):
        try:
            if os.path.samefile(logical, current):
                return os.path.normpath(logical)
        except OSError:
            pass
    return current


class Locations:
    """File names relative to the working directory where the file lies under it.

    Tcl names a sourced file by its real path, through any link, so a real path is first
    mapped back onto the folders that the configuration names and onto the links in the
    working directory.
    """

    def __init__(self, folders=(), cwd=None):
        self.cwd = os.path.normpath(os.path.abspath(cwd)) if cwd else _working_directory()
        self.real_cwd = os.path.realpath(self.cwd)
        candidates = [os.path.abspath(folder) for folder in folders if folder]
        try:
            with os.scandir(self.cwd) as entries:
                candidates += [entry.path for entry in entries if entry.is_symlink()]
        except OSError:
            pass
        roots = {}
        for folder in candidates:
            logical = os.path.normpath(folder)
            real = os.path.realpath(logical)
            if real != logical and os.path.isdir(real):
                roots.setdefault(real, logical)
        self.roots = sorted(roots.items(), key=lambda item: -len(item[0]))
        self.names = {}
        self.words = {}

    def __call__(self, path):
        if path is None:
            return None
        path = str(path)
        if path not in self.names:
            self.names[path] = self.name(path)
        return self.names[path]

    def name(self, path):
        absolute = os.path.normpath(os.path.join(self.cwd, path))
        real = os.path.realpath(absolute)
        spellings = [absolute]
        for real_root, logical_root in self.roots:
            if _under(real, real_root):
                spellings.append(os.path.join(logical_root, os.path.relpath(real, real_root)))
        spellings.append(real)
        for spelling in spellings:
            if _under(spelling, self.cwd):
                return os.path.relpath(spelling, self.cwd)
        if _under(real, self.real_cwd):
            return os.path.relpath(real, self.real_cwd)
        return spellings[1] if len(spellings) > 2 else absolute

    def absolute(self, path):
        """The full name of a file, through the same links as its short name."""
        if path is None:
            return None
        return os.path.normpath(os.path.join(self.cwd, self(path)))

    def text(self, text):
        """A reason with every file it names spelled as a finding location."""
        if not text or "/" not in text:
            return text
        return _FILE_NAME.sub(self._word, text)

    def _word(self, match):
        # Leave a sentence's closing period outside the name
        word = match.group(0)
        stem = word.rstrip(".")
        if stem not in self.words:
            is_file = os.path.isfile(os.path.join(self.cwd, stem))
            self.words[stem] = self(stem) if is_file else stem
        return self.words[stem] + word[len(stem):]


def config_locations(config):
    """Locations that know every folder a configuration names."""
    folders = [getattr(config, "folder", None)]
    for mode in getattr(config, "modes", []) or []:
        folders += [os.path.dirname(path) for path in mode.sdc]
    parent = getattr(config, "parent", None)
    if parent is not None:
        for mode in parent.modes:
            folders += [os.path.dirname(path) for path in mode.sdc]
    for waiver in getattr(config, "waivers", []) or []:
        if getattr(waiver, "file", None):
            folders.append(os.path.dirname(waiver.file))
    return Locations(folders)


def tool_check(mode, what, error, file=None, line=None, objects=None):
    """The error finding that stands in for a check that could not run."""
    return Finding("error", "TOOL-CHECK", mode, file, line, list(objects or []),
                   f"{what} could not run: {error}")


def pattern_regex(pattern):
    """Object patterns match '*' and '?' only, so that bus brackets stay literal."""
    parts = []
    for character in pattern:
        if character == "*":
            parts.append(".*")
        elif character == "?":
            parts.append(".")
        else:
            parts.append(re.escape(character))
    return re.compile("".join(parts) + r"\Z", re.DOTALL)


def summary(findings):
    counts = {name: 0 for name in SEVERITIES}
    counts["waived"] = 0
    for finding in findings:
        if finding.waiver is not None:
            counts["waived"] += 1
        else:
            counts[finding.severity] = counts.get(finding.severity, 0) + 1
    return counts


def exit_status(findings):
    return 1 if any(finding.severity == "error" and finding.waiver is None
                    for finding in findings) else 0


def write_findings_json(path, config, modes, findings, waiver_uses, locate=None):
    locate = locate or Locations()
    document = {
        "tool": "maypole",
        "version": __version__,
        "config": str(config) if config is not None else None,
        "modes": list(modes),
        "summary": summary(findings),
        "findings": [finding.as_dict(locate)
                     for finding in sorted(findings, key=Finding.sort_key)],
        "waivers": [use.as_dict(locate) for use in waiver_uses],
    }
    Path(path).write_text(json.dumps(document, indent=2) + "\n")


def _location(finding, locate):
    if finding.file is None:
        return "-"
    if finding.line is None:
        return locate(finding.file)
    return f"{locate(finding.file)}:{finding.line}"


def write_report(path, config, modes, findings, waiver_uses, locate=None):
    locate = locate or Locations()
    counts = summary(findings)
    lines = [f"maypole {__version__} report for {config}",
             f"modes: {', '.join(modes)}",
             "findings: " + ", ".join(f"{counts[name]} {name}" for name in SEVERITIES)
             + f", {counts['waived']} waived", ""]

    # Group by mode, then rule
    groups = {}
    for finding in sorted(findings, key=Finding.sort_key):
        groups.setdefault(finding.mode or "(all modes)", {}).setdefault(finding.rule, []) \
            .append(finding)
    for mode in sorted(groups):
        lines.append(f"== mode {mode}")
        for rule in sorted(groups[mode]):
            entries = groups[mode][rule]
            lines.append(f"-- {rule} ({len(entries)})")
            for finding in entries:
                state = f"{finding.severity}, waived" if finding.waiver is not None \
                    else finding.severity
                lines.append(f"  [{state}] {_location(finding, locate)}  "
                             f"{' '.join(finding.objects)}")
                lines.append(f"      {locate.text(finding.reason)}")
                if finding.waiver is not None:
                    lines.append(f"      waiver: {finding.waiver}")
        lines.append("")

    # List every waiver with what it covered
    lines.append("== waivers")
    if not waiver_uses:
        lines.append("  none")
    for use in waiver_uses:
        modes_text = ", ".join(use.modes) if use.modes else "every mode"
        file = locate(use.file)
        where = f"{file}:{use.line}" if file and use.line else (file or "-")
        lines.append(f"  {use.rule} in {modes_text} for '{use.objects}' "
                     f"({len(use.covered)} covered{', moved' if use.moved else ''}"
                     f"{f', {len(use.not_covered)} not covered' if use.not_covered else ''}) "
                     f"at {where}")
        lines.append(f"      reason: {use.reason}")
        for covered in use.covered:
            lines.append(f"      covers {covered}")
        for missed in use.not_covered:
            lines.append(f"      matches, not covered: {missed}")
    Path(path).write_text("\n".join(lines) + "\n")
