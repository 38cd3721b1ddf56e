"""Drop snapshots"""

import json
import os
import sys
import traceback
from pathlib import Path

import numpy as np

from . import __version__
from .config import load_config
from .errors import InputError
from .exceptions import Points, object_name, trace
from .findings import Locations, config_locations
from .reach import bit_pins, mode_inputs, mode_view

FORMAT = "maypole-snapshot-1"
SNAPSHOT_FILE = "snapshot.json"

REGISTER_KINDS = ("flop", "latch", "clock_gate")
PORT = "port"
REGISTER = "register"
MACRO_PIN = "macro_pin"
HIERARCHY = "hier"


class KeyPoints:
    """Registers, macro pins, ports and hierarchical instances with their neighbours.

    Each point lists the points that reach its clock pins and its other inputs through
    combinational logic. Buffers, inverters and clock-tree cells are combinational here, so
    clock-tree synthesis and repair buffering leave the lists unchanged.
    """

    def __init__(self, names, kinds, classes, clock, fanin, members=None):
        self.names = list(names)
        self.kinds = list(kinds)
        self.classes = list(classes)
        self.clock = [list(item) for item in clock]
        self.fanin = [list(item) for item in fanin]
        self.members = {int(key): list(value) for key, value in (members or {}).items()}
        self.index = {}
        for position, name in enumerate(self.names):
            self.index.setdefault((self.kinds[position], name), position)
        self.by_name = {}
        for position, name in enumerate(self.names):
            self.by_name.setdefault(name, position)

        # Reverse both relations
        count = len(self.names)
        self.fanout = [[] for _ in range(count)]
        self.clocked = [[] for _ in range(count)]
        for point in range(count):
            for source in self.fanin[point]:
                self.fanout[source].append(point)
            for source in self.clock[point]:
                self.clocked[source].append(point)

    def __len__(self):
        return len(self.names)

    def as_dict(self):
        return {"name": self.names, "kind": self.kinds, "class": self.classes,
                "clock": self.clock, "fanin": self.fanin,
                "members": {str(key): value for key, value in self.members.items()}}

    @classmethod
    def from_dict(cls, data):
        return cls(data["name"], data["kind"], data["class"], data["clock"], data["fanin"],
                   data.get("members"))


def _indices(value):
    if not value:
        return []
    data = value.to_bytes((value.bit_length() + 7) // 8, "little")
    bits = np.unpackbits(np.frombuffer(data, dtype=np.uint8), bitorder="little")
    return np.flatnonzero(bits).tolist()


def find_key_points(design, library, graph):
    """Key points of a design and their structural neighbours."""
    cells = library.cells
    names = []
    kinds = []
    classes = []
    source_of = {}
    sinks = []

    # Name the ports
    for name, pin in design.ports.items():
        point = len(names)
        names.append(name)
        kinds.append(PORT)
        direction = design.port_dir[name]
        classes.append(direction)
        if direction in ("input", "inout"):
            source_of[pin] = point
        if direction in ("output", "inout"):
            sinks.append((point, pin, False))

    # Name registers and macro pins
    for inst, (cell_name, pins) in enumerate(zip(design.inst_cell, design.inst_pins)):
        cell = cells[cell_name]
        if cell.kind in REGISTER_KINDS:
            point = len(names)
            names.append(design.inst_name[inst])
            kinds.append(REGISTER)
            classes.append(cell.kind)
            clocks = set(cell.clock_pins)
            for pin_name, pin in pins.items():
                direction = design.pin_dir[pin]
                if direction in ("output", "inout"):
                    source_of[pin] = point
                if direction in ("input", "inout"):
                    sinks.append((point, pin, pin_name in clocks))
        elif cell.kind == "macro":
            clocks = set(cell.clock_pins)
            for pin_name, pin in pins.items():
                point = len(names)
                names.append(design.pin_name[pin])
                kinds.append(MACRO_PIN)
                direction = design.pin_dir[pin]
                classes.append(f"{cell_name}/{pin_name}")
                if direction in ("output", "inout"):
                    source_of[pin] = point
                if direction in ("input", "inout"):
                    sinks.append((point, pin, pin_name in clocks))

    # Name hierarchical instances by the points they hold
    leaves = len(names)
    members = {}
    if design.hier_insts:
        for hier in sorted(design.hier_insts):
            point = len(names)
            names.append(hier)
            kinds.append(HIERARCHY)
            classes.append(design.hier_insts[hier])
            members[point] = []
        prefixes = {names[point] + "/": point for point in members}
        for point in range(leaves):
            name = names[point]
            cut = name.rfind("/")
            while cut > 0:
                owner = prefixes.get(name[:cut + 1])
                if owner is not None:
                    members[owner].append(point)
                cut = name.rfind("/", 0, cut)

    support = _Support(graph, source_of)
    clock = [0] * len(names)
    fanin = [0] * len(names)
    for point, pin, is_clock in sinks:
        if is_clock:
            clock[point] |= support.of(pin)
        else:
            fanin[point] |= support.of(pin)
    return KeyPoints(names, kinds, classes, [_indices(value) for value in clock],
                     [_indices(value) for value in fanin], members)


class _Support:
    """Key points behind each pin through nets and combinational cells, as integer bitsets."""

    def __init__(self, graph, source_of):
        self.start = graph.fanin_start.tolist()
        self.fanin = graph.fanin_pin.tolist()
        self.source_of = source_of
        self.memo = [None] * graph.num_pins
        self.open = bytearray(graph.num_pins)

    def of(self, root):
        memo = self.memo
        if memo[root] is not None:
            return memo[root]
        start, fanin, source_of, opened = self.start, self.fanin, self.source_of, self.open
        stack = [root]
        while stack:
            pin = stack[-1]
            if memo[pin] is not None:
                stack.pop()
                continue
            if not opened[pin]:
                point = source_of.get(pin)
                if point is not None and pin != root:
                    memo[pin] = 1 << point
                    stack.pop()
                    continue
                opened[pin] = 1
                for driver in fanin[start[pin]:start[pin + 1]]:
                    if memo[driver] is None and not opened[driver]:
                        stack.append(driver)
                continue

            # A driver still open here closes a loop, and the loop adds nothing
            value = 0
            for driver in fanin[start[pin]:start[pin + 1]]:
                found = memo[driver]
                if found:
                    value |= found
            memo[pin] = value
            stack.pop()
        return memo[root]


# Per-mode content

def mode_patterns(design, constraints):
    """Every pattern of every command with the objects it matched."""
    rows = []
    for command in constraints.commands:
        for pattern in command.patterns:
            rows.append([command.file, command.line, command.name, command.text,
                         pattern.option, pattern.text,
                         [object_name(design, ref) for ref in pattern.objects]])
    return rows


def mode_clocks(network):
    """Register clock pin to its arrivals as (clock, sense, route) rows."""
    clocks = {}
    for pin, clock, sense, route in network.table_rows():
        if clock == "-":
            clocks.setdefault(pin, [])
        else:
            clocks.setdefault(pin, []).append([clock, sense, route])
    return clocks


class _PinTable:
    def __init__(self):
        self.names = []
        self.index = {}

    def add(self, name):
        position = self.index.get(name)
        if position is None:
            position = self.index[name] = len(self.names)
            self.names.append(name)
        return position


def mode_coverage(design, library, graph, mode, pins):
    """Start and end pins of the paths each exception matches, timed or removed by a group.

    Only the sides that the exception names by object are compared later. A side named by
    clock grows with the clock's logic, and that is not a change of meaning.
    """
    view = mode_view(design, library, graph, mode)
    rows = []
    for exception in getattr(mode.constraints, "exceptions", []) or []:
        command = exception.command
        row = {"file": command.file, "line": command.line, "command": command.name,
               "text": command.text, "named_from": bool(exception.from_objects),
               "named_to": bool(exception.to_objects), "throughs": len(exception.throughs)}
        points = Points(view, exception)
        paths = trace(view, points)
        starts = set()
        ends = 0
        for table in (paths.pairs, paths.grouped):
            for start_pins, end_bits, _ in table.values():
                starts.update(start_pins)
                ends |= end_bits
        names = design.pin_name
        row["starts"] = sorted(pins.add(names[pin]) for pin in starts)
        row["ends"] = sorted(pins.add(names[pin]) for pin in bit_pins(ends))
        rows.append(row)
    return rows


def take_snapshot(design, library, graph, modes, netlist=None, config=None, key_points=None):
    """The snapshot of one drop: key points and, for each mode, patterns, clocks and coverage.

    A mode whose coverage could not be traced keeps its patterns and clocks, and the failure
    is recorded so that the next drop reports the comparison as not run.
    """
    if key_points is None:
        key_points = find_key_points(design, library, graph)
    key_names = set(key_points.names)
    others = sorted(name for name in design.inst_name if name not in key_names)
    pins = _PinTable()
    snapshot = {"format": FORMAT, "version": __version__, "config": config,
                "top": design.top, "netlist": [str(path) for path in (netlist or design.files)],
                "keys": key_points.as_dict(), "instances": others, "modes": {},
                "waivers": []}
    for mode in mode_inputs(modes):
        entry = {"patterns": mode_patterns(design, mode.constraints),
                 "clocks": mode_clocks(mode.network), "coverage": None, "coverage_error": None}
        try:
            entry["coverage"] = mode_coverage(design, library, graph, mode, pins)
        except Exception as error:
            traceback.print_exc(file=sys.stderr)
            entry["coverage_error"] = f"{type(error).__name__}: {error}"
        snapshot["modes"][mode.name] = entry
    snapshot["pins"] = pins.names
    return Snapshot(snapshot, key_points)


class Snapshot:
    def __init__(self, data, key_points=None):
        self.data = data
        self.keys = key_points if key_points is not None else KeyPoints.from_dict(data["keys"])
        self._instances = None

    @property
    def modes(self):
        return self.data["modes"]

    @property
    def pins(self):
        return self.data.get("pins", [])

    @property
    def waivers(self):
        return self.data.setdefault("waivers", [])

    @property
    def label(self):
        """The netlist files by their last two path parts (revA/1_synth.v)."""
        folder = self.data.get("cwd") or ""
        netlist = [os.path.join(folder, path) for path in self.data.get("netlist") or []]
        parts = [os.path.join(os.path.basename(os.path.dirname(path)), os.path.basename(path))
                 for path in netlist]
        return ", ".join(parts) or self.data.get("top", "")

    def has_instance(self, name):
        if self._instances is None:
            self._instances = set(self.data.get("instances", []))
        return name in self._instances or name in self.keys.by_name

    @property
    def instances(self):
        return self.data.get("instances", [])

    def write(self, path, locate=None):
        """Write the snapshot with its files named as finding locations.

        Names relative to the working directory are kept with that folder (cwd), because a
        later drop can be checked from another one. Drops are compared by a file's last part.
        """
        self.data["keys"] = self.keys.as_dict()
        locate = locate or _locations(self.data.get("config"))
        data = dict(self.data, cwd=locate.cwd,
                    netlist=[locate(name) for name in self.data.get("netlist") or []],
                    modes={name: _named_mode(entry, locate)
                           for name, entry in self.data["modes"].items()})
        text = json.dumps(data, separators=(",", ":"))
        Path(path).write_text(text + "\n")


def _locations(config):
    """Finding locations of the run's configuration, or of the working directory alone."""
    try:
        return config_locations(load_config(config))
    except (InputError, OSError, TypeError):
        return Locations()


def _named_mode(entry, locate):
    named = dict(entry, patterns=[[locate(row[0])] + list(row[1:]) for row in entry["patterns"]])
    if entry.get("coverage") is not None:
        named["coverage"] = [dict(row, file=locate(row["file"])) for row in entry["coverage"]]
    return named


def snapshot_path(folder):
    path = Path(folder)
    return path if path.is_file() else path / SNAPSHOT_FILE


def read_snapshot(folder):
    """Read snapshot.json from an output folder, or the file itself."""
    path = snapshot_path(folder)
    try:
        data = json.loads(path.read_text())
    except FileNotFoundError:
        raise InputError("no snapshot.json in the previous drop's output folder", str(path)) \
            from None
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read the snapshot: {error}", str(path)) from None
    if not isinstance(data, dict) or data.get("format") != FORMAT:
        raise InputError(f"not a {FORMAT} file", str(path))
    try:
        return Snapshot(data)
    except (KeyError, TypeError, IndexError) as error:
        raise InputError(f"snapshot is incomplete: {type(error).__name__}: {error}",
                         str(path)) from None
