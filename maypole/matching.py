"""Object name matching as OpenSTA does it"""

import re
from bisect import bisect_left, bisect_right
from typing import NamedTuple

ESCAPE = "\\"
DIVIDER = "/"
_BUS_BIT = re.compile(r"^(.+)\[(\d+)\]$")
_GLOB_SPECIALS = "*?"
_REGEXP_SPECIALS = ".+*?[]"


class ObjRef(NamedTuple):
    kind: str
    name: object


# Name escaping

def escape_chars(text, first, second):
    """Escape two characters unless they are already escaped."""
    if first not in text and (second is None or second not in text):
        return text
    out = []
    i = 0
    while i < len(text):
        ch = text[i]
        if ch == ESCAPE and i + 1 < len(text):
            out.append(text[i:i + 2])
            i += 2
            continue
        if ch == first or ch == second:
            out.append(ESCAPE)
        out.append(ch)
        i += 1
    return "".join(out)


def escape_brackets(text):
    return escape_chars(text, "[", "]")


def escape_dividers(text):
    return escape_chars(text, DIVIDER, None)


_SPECIAL = re.compile(r"[\[\]/\\]")


def escape_name(name):
    """Spell a local name the way the Verilog reader stores an escaped identifier."""
    if _SPECIAL.search(name) is None:
        return name
    return _SPECIAL.sub(lambda match: ESCAPE + match.group(0), name)


def escape_net_name(name):
    """Escape a net name but keep a trailing bus subscript, which a bus wire carries unescaped."""
    match = _BUS_BIT.match(name)
    if match:
        return escape_name(match.group(1)) + "[" + match.group(2) + "]"
    return escape_name(name)


def parse_bus_name(name):
    """Bus subscript of a pattern: (bus name, from, to, wild) or None. A subscript
    that is not a number raises ValueError, as the timer's stoi does."""
    if len(name) < 4 or name[-2] == ESCAPE or name[-1] != "]":
        return None
    left = name.rfind("[")
    if left < 0:
        return None
    bus = name[:left]
    inside = name[left + 1:]
    colon = name.find(":", left)
    if colon >= 0:
        return bus, _stoi(inside), _stoi(name[colon + 1:]), False
    if inside.startswith("*"):
        return bus, 0, 0, True
    index = _stoi(inside)
    return bus, index, index, False


def _simple_bus(name):
    """The timer's plain bus parse, used when a port pattern found nothing."""
    if len(name) < 4 or name[-2] == ESCAPE or name[-1] != "]":
        return None
    left = name.rfind("[")
    if left < 0:
        return None
    return name[:left], _stoi(name[left + 1:])


def _stoi(text):
    match = re.match(r"\s*([+-]?\d+)", text)
    if not match:
        raise ValueError("stoi")
    return int(match.group(1))


def _atoi(text):
    match = re.match(r"\s*([+-]?\d+)", text)
    return int(match.group(1)) if match else 0


def bus_groups(names):
    """Group bit names into buses in first-seen order: (name, is_bus, members)."""
    groups = []
    position = {}
    for name in names:
        match = _BUS_BIT.match(name)
        base = match.group(1) if match else None
        if base is not None and base in position and groups[position[base]][1]:
            groups[position[base]][2].append(name)
        elif base is not None:
            position[base] = len(groups)
            groups.append((base, True, [name]))
        else:
            position[name] = len(groups)
            groups.append((name, False, [name]))
    return groups


# Patterns

class Matcher:
    """Compiled glob or Tcl regular expression with the flags of one query."""

    def __init__(self, regexp, nocase, tcl=None):
        self.regexp = regexp
        self.nocase = nocase and regexp
        self.tcl = tcl
        self._glob_cache = {}
        self._tcl_lists = {}

    def has_wildcards(self, pattern):
        specials = _REGEXP_SPECIALS if self.regexp else _GLOB_SPECIALS
        return any(ch in pattern for ch in specials)

    def _glob(self, pattern):
        compiled = self._glob_cache.get(pattern)
        if compiled is None:
            parts = []
            for ch in pattern:
                if ch == "*":
                    parts.append(".*")
                elif ch == "?":
                    parts.append(".")
                else:
                    parts.append(re.escape(ch))
            body = "".join(parts)
            compiled = (re.compile(body + r"\Z", re.S), re.compile("^" + body + "$", re.M))
            self._glob_cache[pattern] = compiled
        return compiled

    def match(self, pattern, name):
        if self.regexp:
            return bool(self.tcl.call("regexp", *self._re_flags(), "^" + pattern + "$", name))
        return self._glob(pattern)[0].match(name) is not None

    def _re_flags(self):
        return ("-nocase",) if self.nocase else ()

    def select(self, pattern, names):
        """Indices of the names in a NameList that the pattern matches."""
        if not names.items:
            return []
        if self.regexp:
            anchored = _tcl_quote("^" + pattern + "$")
            flags = " ".join(self._re_flags())
            prefix = "" if self.nocase else _regexp_prefix(pattern)
            if prefix:
                # Hand Tcl only the names that share the literal prefix.
                ordered, order = names.sorted()
                low = bisect_left(ordered, prefix)
                high = low
                while high < len(ordered) and ordered[high].startswith(prefix):
                    high += 1
                if low == high:
                    return []
                self.tcl.call("set", "::maypole::candidates", tuple(ordered[low:high]))
                found = self.tcl.eval(f"lsearch -all -regexp {flags} $::maypole::candidates {anchored}")
                return sorted(order[low + int(k)] for k in self.tcl.splitlist(found))
            key = id(names)
            if key not in self._tcl_lists:
                variable = f"::maypole::names({key})"
                self.tcl.call("set", variable, names.items)
                self._tcl_lists[key] = variable
            found = self.tcl.eval(f"lsearch -all -regexp {flags} ${{{self._tcl_lists[key]}}} {anchored}")
            return [int(index) for index in self.tcl.splitlist(found)]
        if "\n" in pattern:
            return []
        full = self._glob(pattern)[0]
        items = names.items
        if pattern.strip("*") == "" and pattern:
            return list(range(len(items)))
        cut = min((pattern.find(ch) for ch in _GLOB_SPECIALS if ch in pattern), default=len(pattern))
        prefix = pattern[:cut]
        if prefix:
            # Scan only the names that share the literal prefix.
            ordered, order = names.sorted()
            found = []
            for k in range(bisect_left(ordered, prefix), len(ordered)):
                name = ordered[k]
                if not name.startswith(prefix):
                    break
                if full.match(name):
                    found.append(order[k])
            found.sort()
            return found
        # Find the longest literal piece in the joined text, then check whole names.
        piece = max(re.split(r"[*?]+", pattern), key=len)
        if not piece:
            return [k for k, name in enumerate(items) if full.match(name)]
        text = names.text()
        starts = names.starts()
        found = []
        position = text.find(piece)
        while position >= 0:
            k = bisect_right(starts, position) - 1
            if full.match(items[k]):
                found.append(k)
            if k + 1 >= len(starts):
                break
            position = text.find(piece, starts[k + 1])
        return found

    def release(self):
        for variable in self._tcl_lists.values():
            self.tcl.call("unset", "-nocomplain", variable)
        self._tcl_lists.clear()


def _regexp_prefix(pattern):
    """Literal text that every match of an anchored Tcl regular expression starts with."""
    if "|" in pattern:
        return ""
    prefix = []
    i = 0
    while i < len(pattern):
        ch = pattern[i]
        if ch.isalnum() or ch in "_-/:;,<=>@!%&'#~`\"":
            prefix.append(ch)
            i += 1
        elif ch == "\\" and i + 1 < len(pattern) and not pattern[i + 1].isalnum():
            prefix.append(pattern[i + 1])
            i += 2
        else:
            if ch in "*?{" and prefix:
                prefix.pop()
            break
    else:
        return "".join(prefix)
    return "".join(prefix)


def _tcl_quote(text):
    return "{" + text + "}" if _brace_safe(text) else '"' + re.sub(r'([\\"$\[\]])', r"\\\1", text) + '"'


def _brace_safe(text):
    depth = 0
    i = 0
    while i < len(text):
        ch = text[i]
        if ch == "\\":
            if i + 1 >= len(text):
                return False
            i += 2
            continue
        if ch == "{":
            depth += 1
        elif ch == "}":
            depth -= 1
            if depth < 0:
                return False
        i += 1
    return depth == 0


class NameList:
    """Names joined into one text so that a compiled pattern scans them in one pass."""

    def __init__(self, items, refs):
        self.items = items
        self.refs = refs
        self._text = None
        self._starts = None
        self._sorted = None

    def text(self):
        if self._text is None:
            self._text = "\n".join(self.items)
        return self._text

    def sorted(self):
        if self._sorted is None:
            order = sorted(range(len(self.items)), key=self.items.__getitem__)
            self._sorted = ([self.items[k] for k in order], order)
        return self._sorted

    def starts(self):
        if self._starts is None:
            starts = []
            position = 0
            for item in self.items:
                starts.append(position)
                position += len(item) + 1
            self._starts = starts
        return self._starts


# Hierarchy

class Node:
    """The top or a hierarchical instance, with its children, nets and ports by raw name."""

    __slots__ = ("path", "local", "raw", "parent", "children", "child_names", "nets",
                 "net_full_names", "net_names", "ports")

    def __init__(self, path, local, parent):
        self.path = path
        self.local = local
        self.raw = escape_name(local)
        self.parent = parent
        self.children = {}
        self.child_names = None
        self.nets = {}
        self.net_full_names = {}
        self.net_names = None
        self.ports = []


def _add_net(node, raw, net, full_name):
    if raw not in node.nets:
        node.nets[raw] = net
        node.net_full_names[raw] = full_name


class Leaf(NamedTuple):
    inst: int
    local: str
    parent: Node


class NetSegment(NamedTuple):
    """A net as the timer sees it inside one instance of the hierarchy."""
    net: object
    node: Node
    raw: str


class NameIndex:
    """Netlist names arranged as OpenSTA's hierarchical network holds them."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.top = Node("", "", None)
        self.nodes = {"": self.top}
        self._cell_ports = {}
        self._hier_insts = None
        self._hier_pins = None
        self._lib_cells = None
        self._leaves = None
        self._segments = {}
        self._leaf_tails = {}
        self._build()

    # build the tree from the flat design
    def _owner(self, full):
        position = len(full)
        while True:
            position = full.rfind(DIVIDER, 0, position)
            if position <= 0:
                return self.top, full
            node = self.nodes.get(full[:position])
            if node is not None:
                return node, full[position + 1:]

    def _build(self):
        design = self.design
        hier = getattr(design, "hier_insts", None) or {}
        for path in sorted(hier, key=lambda name: name.count(DIVIDER)):
            parent, local = self._owner(path)
            node = Node(path, local, parent)
            self.nodes[path] = node
            parent.children[node.raw] = node

        for inst, full in enumerate(design.inst_name):
            parent, local = self._owner(full)
            leaf = Leaf(inst, local, parent)
            parent.children[escape_name(local)] = leaf

        # A net name is taken as a bus bit when it ends in a subscript, unless the
        # design marks it as one escaped identifier.
        escaped = set(getattr(design, "escaped_net_names", None) or ())
        for net, full in enumerate(design.net_name):
            node, local = self._owner(full)
            raw = escape_name(local) if full in escaped else escape_net_name(local)
            _add_net(node, raw, net, full)

        # Keep every hierarchical net name, those merged by assign included, as the timer does.
        for table in ("net_lookup", "merged_nets"):
            for name, net in (getattr(design, table, None) or {}).items():
                node, local = self._owner(name)
                raw = escape_name(local) if name in escaped else escape_net_name(local)
                _add_net(node, raw, net, name)

        ports_by_node = {}
        for name, net in (getattr(design, "hier_pins", None) or {}).items():
            node, port = self._owner(name)
            if node is self.top:
                continue
            ports_by_node.setdefault(node.path, []).append((port, net))
            _add_net(node, escape_net_name(port), net, name)
        for path, ports in ports_by_node.items():
            node = self.nodes[path]
            nets = dict(ports)
            node.ports = [(escape_name(name), is_bus,
                           [(member, f"{path}/{member}", nets[member]) for member in members])
                          for name, is_bus, members in bus_groups([port for port, _ in ports])]

        port_bus = getattr(design, "port_bus", None)
        if port_bus is not None:
            in_bus = {member for members in port_bus.values() for member in members}
            self.top_ports = [(escape_name(name), True, list(members))
                              for name, members in port_bus.items()]
            self.top_ports += [(escape_name(name), False, [name])
                               for name in design.ports if name not in in_bus]
        else:
            self.top_ports = [(escape_name(name), is_bus, members)
                              for name, is_bus, members in bus_groups(list(design.ports))]

    # children and nets of one node
    def child_list(self, node):
        if node.child_names is None:
            raws = list(node.children)
            node.child_names = NameList(raws, [node.children[raw] for raw in raws])
        return node.child_names

    def net_list(self, node):
        if node.net_names is None:
            raws = list(node.nets)
            node.net_names = NameList(raws, [NetSegment(node.nets[raw], node, raw) for raw in raws])
        return node.net_names

    def cell_ports(self, cell_name):
        """Port groups of a library cell: (name, is_bus, member names)."""
        ports = self._cell_ports.get(cell_name)
        if ports is None:
            cell = self.library.cells[cell_name]
            buses = getattr(cell, "buses", None) or {}
            ports = []
            seen = set()
            for pin in cell.pins.values():
                if pin.name in seen:
                    continue
                bus = getattr(pin, "bus", None)
                if bus and bus in buses:
                    members = [member for member in buses[bus] if member in cell.pins]
                    seen.update(members)
                    ports.append((bus, True, members))
                else:
                    seen.add(pin.name)
                    ports.append((pin.name, False, [pin.name]))
            self._cell_ports[cell_name] = ports
        return ports

    def pin_ref(self, leaf, port, ids=None):
        ids = ids if ids is not None else self.design.inst_pins[leaf.inst]
        pin = ids.get(port)
        if pin is not None:
            return ObjRef("pin", int(pin))
        return ObjRef("pin", f"{self.design.inst_name[leaf.inst]}/{port}")

    # instances without -hierarchical
    def find_children(self, node, pattern, matcher):
        if isinstance(node, Leaf):
            return []
        if matcher.has_wildcards(pattern):
            names = self.child_list(node)
            return [names.refs[i] for i in matcher.select(pattern, names)]
        child = node.children.get(pattern)
        return [child] if child is not None else []

    def _leaf_tail(self, pattern):
        """The whole pattern as a tail below a leaf, where no divider can match a child."""
        cached = self._leaf_tails.get(pattern)
        if cached is None:
            parts = []
            has_brackets = False
            i = 0
            while i < len(pattern):
                ch = pattern[i]
                if ch == ESCAPE and i + 1 < len(pattern):
                    parts.append(pattern[i:i + 2])
                    i += 2
                    continue
                if ch == DIVIDER:
                    parts.append(ESCAPE + DIVIDER)
                else:
                    has_brackets = has_brackets or ch in "[]"
                    parts.append(ch)
                i += 1
            tail = "".join(parts)
            cached = (tail, escape_brackets(tail) if has_brackets else None)
            self._leaf_tails[pattern] = cached
        return cached

    def visit_matches(self, node, pattern, matcher, visit_tail):
        """Split the pattern at each divider, matching level by level, and also
        try the divider escaped because flattened names may contain it."""
        if isinstance(node, Leaf):
            tail, escaped = self._leaf_tail(pattern)
            found = visit_tail(node, tail)
            if not found and escaped is not None:
                found = visit_tail(node, escaped)
            return found
        inst_path = []
        has_brackets = False
        found = False
        i = 0
        while i < len(pattern):
            ch = pattern[i]
            if ch == ESCAPE:
                if i + 1 < len(pattern):
                    inst_path.append(pattern[i:i + 2])
                    i += 2
                    continue
            elif ch == DIVIDER:
                prefix = "".join(inst_path)
                matches = self.find_children(node, prefix, matcher)
                if has_brackets and not matches:
                    matches = self.find_children(node, escape_brackets(prefix), matcher)
                if matches:
                    tail = pattern[i + 1:]
                    for match in matches:
                        found |= self.visit_matches(match, tail, matcher, visit_tail)
                inst_path.append(ESCAPE + DIVIDER)
                i += 1
                continue
            else:
                if ch in "[]":
                    has_brackets = True
                inst_path.append(ch)
            i += 1
        if not found:
            tail = "".join(inst_path)
            found |= visit_tail(node, tail)
            if not found and has_brackets:
                found |= visit_tail(node, escape_brackets(tail))
        return found

    def find_instances(self, pattern, matcher):
        matches = []

        def tail(node, text):
            count = len(matches)
            matches.extend(self.find_children(node, text, matcher))
            return len(matches) != count

        self.visit_matches(self.top, pattern, matcher, tail)
        return matches

    # instances with -hierarchical
    def all_instances(self):
        """Every instance below the top in depth-first order, with its local name."""
        if self._hier_insts is None:
            names = []
            refs = []

            def walk(node):
                for raw, child in node.children.items():
                    names.append(child.local)
                    refs.append(child)
                    if isinstance(child, Node):
                        walk(child)

            walk(self.top)
            self._hier_insts = NameList(names, refs)
        return self._hier_insts

    def find_instances_hier(self, pattern, matcher):
        names = self.all_instances()
        return [names.refs[i] for i in matcher.select(pattern, names)]

    # pins
    def _instance_ports(self, instance):
        if isinstance(instance, Leaf):
            cell = self.design.inst_cell[instance.inst]
            ids = self.design.inst_pins[instance.inst]
            return [(name, is_bus, [(member, self.pin_ref(instance, member, ids)) for member in members])
                    for name, is_bus, members in self.cell_ports(cell)]
        return [(name, is_bus, [(member, ObjRef("pin", full)) for member, full, _ in members])
                for name, is_bus, members in instance.ports]

    def instance_pins(self, instance):
        return [ref for _, _, members in self._instance_ports(instance) for _, ref in members]

    @staticmethod
    def _ports_matching_tail(ports, text, matcher):
        """Member names of the port groups that a pin pattern tail matches."""
        names = []
        for name, is_bus, members in ports:
            if is_bus:
                bus_matches = matcher.match(text, name) or matcher.match(text, escape_dividers(name))
                for member in members:
                    if bus_matches or matcher.match(text, member) \
                            or matcher.match(text, escape_dividers(member)):
                        names.append(member)
            elif matcher.match(text, name) or matcher.match(text, escape_dividers(name)):
                names.append(name)
        return names

    def find_pins(self, pattern, matcher):
        if pattern == "*":
            return [pin for child in self.top.children.values() for pin in self.instance_pins(child)]
        matches = []
        by_cell = {}

        def tail(instance, text):
            if instance is self.top:
                return False
            if isinstance(instance, Leaf):
                cell = self.design.inst_cell[instance.inst]
                names = by_cell.get((cell, text))
                if names is None:
                    names = self._ports_matching_tail(self.cell_ports(cell), text, matcher)
                    by_cell[(cell, text)] = names
                ids = self.design.inst_pins[instance.inst]
                matches.extend(self.pin_ref(instance, name, ids) for name in names)
                return bool(names)
            ports = [(name, is_bus, [member for member, _, _ in members])
                     for name, is_bus, members in instance.ports]
            names = set(self._ports_matching_tail(ports, text, matcher))
            found = False
            for _, _, members in instance.ports:
                for member, full, _ in members:
                    if member in names:
                        matches.append(ObjRef("pin", full))
                        found = True
            return found

        self.visit_matches(self.top, pattern, matcher, tail)
        return matches

    def all_pins(self):
        """Every instance pin as 'local instance name/port' in depth-first order."""
        if self._hier_pins is None:
            names = []
            refs = []
            for instance in self.all_instances().refs:
                local = instance.local
                for _, _, members in self._instance_ports(instance):
                    for member, ref in members:
                        names.append(local + DIVIDER + member)
                        refs.append(ref)
            self._hier_pins = NameList(names, refs)
        return self._hier_pins

    def find_pins_hier(self, pattern, matcher):
        names = self.all_pins()
        return [names.refs[i] for i in matcher.select(pattern, names)]

    # nets
    def _inst_nets(self, node, pattern, matcher):
        if isinstance(node, Leaf):
            return []
        if matcher.has_wildcards(pattern):
            names = self.net_list(node)
            return [names.refs[i] for i in matcher.select(pattern, names)]
        net = node.nets.get(pattern)
        return [NetSegment(net, node, pattern)] if net is not None else []

    def find_nets(self, pattern, matcher):
        matches = []

        def tail(node, text):
            count = len(matches)
            matches.extend(self._inst_nets(node, text, matcher))
            return len(matches) != count

        self.visit_matches(self.top, pattern, matcher, tail)
        return matches

    def find_nets_hier(self, pattern, matcher):
        matches = []

        # Retry with escapes only while nothing has matched anywhere yet, as the timer does.
        def walk(node):
            matches.extend(self._inst_nets(node, pattern, matcher))
            if not matches:
                matches.extend(self._inst_nets(node, escape_dividers(pattern), matcher))
                if not matches:
                    matches.extend(self._inst_nets(node, escape_brackets(pattern), matcher))
            for child in node.children.values():
                if isinstance(child, Node):
                    walk(child)

        walk(self.top)
        return matches

    # top ports
    def _ports_matching(self, pattern, matcher):
        matches = []
        bus = parse_bus_name(pattern)
        if bus is not None:
            bus_name, first, last, wild = bus
            ranged = ":" in pattern
            for name, is_bus, members in self.top_ports:
                if not is_bus or not matcher.match(bus_name, name):
                    continue
                by_index = {_atoi(member[member.rfind("[") + 1:]): member for member in members}
                if ranged:
                    low, high = min(first, last), max(first, last)
                    matches.extend(by_index[k] for k in range(low, high + 1) if k in by_index)
                elif wild:
                    matches.extend(members)
                elif first in by_index:
                    matches.append(by_index[first])
        else:
            for name, is_bus, members in self.top_ports:
                if matcher.match(pattern, name):
                    matches.extend(members)
        return matches

    def find_ports(self, pattern, matcher):
        matches = self._ports_matching(pattern, matcher)
        if not matches:
            bus = _simple_bus(pattern)
            matches = self._ports_matching(escape_brackets(pattern), matcher)
            if not matches and bus is not None:
                matches = self._ports_matching(
                    escape_brackets(bus[0]) + "[" + str(bus[1]) + "]", matcher)
        ports = self.design.ports
        return [ObjRef("port", int(ports[name])) for name in matches]

    # library
    def lib_cells(self):
        """(library name, cell name) pairs in library order."""
        if self._lib_cells is None:
            self._lib_cells = [(getattr(cell, "library", "") or "", cell.name)
                               for cell in self.library.cells.values()]
        return self._lib_cells

    def library_names(self):
        names = list(getattr(self.library, "names", None) or [])
        for library, _ in self.lib_cells():
            if library not in names:
                names.append(library)
        return names

    # objects and their connections
    def leaf(self, inst):
        if self._leaves is None:
            self._leaves = [None] * len(self.design.inst_name)
            for node in self.nodes.values():
                for child in node.children.values():
                    if isinstance(child, Leaf):
                        self._leaves[child.inst] = child
        return self._leaves[inst]

    def instance_of(self, ref):
        """The Leaf or Node that holds a pin, or None for a top port."""
        name = ref.name
        if isinstance(name, int):
            inst = int(self.design.pin_inst[name])
            return self.leaf(inst) if inst >= 0 else None
        path, _, _ = name.rpartition(DIVIDER)
        node = self.nodes.get(path)
        if node is not None:
            return node
        inst = self.design.lookup_inst(path)
        return self.leaf(inst) if inst is not None else None

    def net_ref(self, segment):
        """Name a net by its flat id where the segment holds the flat net's name, and by its
        full hierarchical name otherwise, since the timer keeps one net for each level."""
        net = int(segment.net)
        full = segment.node.net_full_names.get(segment.raw)
        if full is None or full == self.design.net_name[net]:
            return ObjRef("net", net)
        return ObjRef("net", full)

    def segment(self, node, net):
        if net is None or net < 0:
            return None
        reverse = self._segments.get(node.path)
        if reverse is None:
            reverse = {}
            for raw, flat in node.nets.items():
                reverse.setdefault(flat, raw)
            self._segments[node.path] = reverse
        raw = reverse.get(net)
        return NetSegment(net, node, raw) if raw is not None else None

    def pin_net(self, ref):
        """The net segment a pin connects to on its outside."""
        name = ref.name
        if isinstance(name, int):
            net = int(self.design.pin_net[name])
            inst = int(self.design.pin_inst[name])
            node = self.leaf(inst).parent if inst >= 0 else self.top
            return self.segment(node, net)
        instance = self.instance_of(ref)
        if isinstance(instance, Node):
            net = (getattr(self.design, "hier_pins", None) or {}).get(name)
            return self.segment(instance.parent, net)
        return None

    def segment_pins(self, segment):
        """Leaf pins and child hierarchical pins on a net segment, as the timer lists them."""
        design = self.design
        net = segment.net
        node = segment.node
        pins = []
        for pin in list(design.net_drivers[net]) + list(design.net_loads[net]):
            inst = int(design.pin_inst[pin])
            if inst >= 0 and self.leaf(inst).parent is node:
                pins.append(ObjRef("pin", int(pin)))
        for child in node.children.values():
            if isinstance(child, Node):
                for _, _, members in child.ports:
                    for _, full, flat in members:
                        if flat == net:
                            pins.append(ObjRef("pin", full))
        return pins
