"""Structural Verilog reader"""

import gzip
import os
import re
import shutil
import subprocess
import tempfile
from pathlib import Path
from typing import NamedTuple

import numpy as np

from .errors import InputError
from .liberty import cache_root, content_key

ZERO_NET = "zero_"
ONE_NET = "one_"

_TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r'|"(?:[^"\\]|\\.)*"'
    r"|\S")
_SKIPPED = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*", re.S)
_SIZED_NUMBER = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)")

DECLARATION_WORDS = frozenset(("wire", "tri", "reg", "logic", "wand", "wor", "tri0", "tri1",
                               "supply0", "supply1", "uwire"))
DIRECTION_WORDS = frozenset(("input", "output", "inout"))
SKIPPED_STATEMENTS = frozenset(("parameter", "localparam", "defparam", "timeunit",
                                "timeprecision", "genvar"))


# Names are spelled as OpenSTA 3.1.0 prints them with get_full_name:
#   \u_x.sync_q[0]$_DFF_P_   -> u_x.sync_q[0]$_DFF_P_   (escape and ending space dropped)
#   \gen_lane[0].u_icg        -> gen_lane[0].u_icg       (brackets and dots kept as written)
#   \a/b                      -> a/b                     (slash printed bare)
#   \a\b                      -> a\\b                    (backslash doubled)
#   u_a/u_b/n1                                           (hierarchy joined by /)
# OpenSTA keeps the brackets, slashes and backslashes of an escaped name behind a backslash
# internally, so the escaped net \w[2] and bit 2 of bus w print alike but stay two nets.
# Nets are keyed here by that internal spelling and printed without the escapes.
# Constants 1'b0 and 1'b1 connect to one net per module instance, named zero_ and one_, and
# a bit given as x or z also lands on zero_. After assign a = b, the pins and ports of a move
# to b and a is left as an empty net.

def sta_name(token):
    """OpenSTA's internal spelling of a Verilog identifier."""
    if token[0] == "\\":
        name = token[1:]
        if any(ch in name for ch in "[]/\\"):
            name = _ESCAPED_CHARACTER.sub(r"\\\g<0>", name)
        return name
    return token


def printed(name):
    """A name as get_full_name prints it."""
    if "\\" in name:
        return _ESCAPE.sub(r"\1", name)
    return name


_ESCAPED_CHARACTER = re.compile(r"[\[\]/\\]")
_ESCAPE = re.compile(r"\\([\[\]/])")


def _blank(match):
    return "\n" * match.group(0).count("\n")


class _Module:
    __slots__ = ("name", "file", "token", "ports", "declarations", "directions", "instances",
                 "assigns", "supplies")

    def __init__(self, name, file, token):
        self.name = name
        self.file = file
        self.token = token
        self.ports = []
        self.declarations = {}
        self.directions = {}
        self.instances = []
        self.assigns = []
        self.supplies = {}

    def bits(self, name):
        """Bit names of a declared net or port, left index first."""
        bounds = self.declarations.get(name)
        if bounds is None:
            return [name]
        left, right = bounds
        step = 1 if right >= left else -1
        return [f"{name}[{index}]" for index in range(left, right + step, step)]


class _Parser:
    def __init__(self, text, path):
        if "/" in text or "(*" in text or "`" in text:
            text = _SKIPPED.sub(_blank, text)
        self.text = text
        self.path = str(path)
        self.tokens = _TOKEN.findall(text)
        self.position = 0

    def line_of(self, index):
        count = 0
        for count, match in enumerate(_TOKEN.finditer(self.text)):
            if count == index:
                return self.text.count("\n", 0, match.start()) + 1
        return self.text.count("\n") + 1

    def fail(self, message, index=None):
        index = self.position if index is None else index
        raise InputError(message, self.path, self.line_of(index))

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ""

    def take(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            self.fail(f"expected {wanted!r}, found {token!r}", self.position - 1)
        return token

    def identifier(self):
        token = self.take()
        if not (token[0] == "\\" or token[0].isalpha() or token[0] == "_"):
            self.fail(f"expected an identifier, found {token!r}", self.position - 1)
        return sta_name(token)

    def integer(self):
        token = self.take()
        if token.isdigit():
            return int(token)
        self.fail(f"expected an integer, found {token!r}", self.position - 1)

    def skip_statement(self):
        depth = 0
        while True:
            token = self.take()
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            elif token == ";" and depth <= 0:
                return

    def parse(self):
        modules = []
        while self.position < len(self.tokens):
            token = self.take()
            if token in ("module", "macromodule"):
                modules.append(self.parse_module())
            elif token == ";":
                continue
            else:
                self.fail(f"expected module, found {token!r}", self.position - 1)
        return modules

    def parse_range(self):
        self.expect("[")
        left = self.integer()
        if self.peek() == ":":
            self.take()
            right = self.integer()
        else:
            right = left
        self.expect("]")
        return left, right

    def parse_module(self):
        start = self.position - 1
        module = _Module(self.identifier(), self.path, start)
        if self.peek() == "#":
            self.take()
            self.expect("(")
            depth = 1
            while depth:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
        if self.peek() == "(":
            self.take()
            self.parse_port_list(module)
        self.expect(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token == "":
                self.fail(f"module {module.name} has no endmodule", start)
            self.parse_item(module)

    def parse_port_list(self, module):
        direction = None
        bounds = None
        if self.peek() == ")":
            self.take()
            return
        while True:
            token = self.peek()
            if token in DIRECTION_WORDS:
                direction = self.take()
                bounds = None
                while self.peek() in DECLARATION_WORDS or self.peek() == "signed":
                    self.take()
                if self.peek() == "[":
                    bounds = self.parse_range()
            elif token == ".":
                self.fail("port expressions in a module header are not supported")
            name = self.identifier()
            module.ports.append(name)
            if direction is not None:
                module.directions[name] = direction
                if bounds is not None:
                    module.declarations[name] = bounds
            token = self.take()
            if token == ")":
                return
            if token != ",":
                self.fail(f"expected ',' or ')' in port list, found {token!r}", self.position - 1)

    def parse_item(self, module):
        index = self.position
        token = self.take()
        if token in DIRECTION_WORDS or token in DECLARATION_WORDS:
            self.parse_declaration(module, token)
        elif token == "assign":
            while True:
                left = self.parse_expression()
                self.expect("=")
                right = self.parse_expression()
                module.assigns.append((left, right, index))
                separator = self.take()
                if separator == ";":
                    break
                if separator != ",":
                    self.fail(f"expected ';' after assign, found {separator!r}", self.position - 1)
        elif token in SKIPPED_STATEMENTS:
            self.skip_statement()
        elif token == "specify":
            while self.take() != "endspecify":
                pass
        elif token == ";":
            return
        elif token in ("always", "initial", "always_ff", "always_comb", "function", "task",
                       "generate", "if", "for", "case"):
            self.fail(f"'{token}' is not structural Verilog", index)
        elif token[0] == "\\" or token[0].isalpha() or token[0] == "_":
            self.parse_instances(module, sta_name(token), index)
        else:
            self.fail(f"unexpected {token!r}", index)

    def parse_declaration(self, module, keyword):
        direction = keyword if keyword in DIRECTION_WORDS else None
        supply = {"supply0": 0, "supply1": 1}.get(keyword)
        while self.peek() in DECLARATION_WORDS or self.peek() in ("signed", "scalared",
                                                                     "vectored"):
            word = self.take()
            if word in ("supply0", "supply1"):
                supply = int(word[-1])
        bounds = None
        if self.peek() == "[":
            bounds = self.parse_range()
        while True:
            index = self.position
            name = self.identifier()
            if direction is not None:
                module.directions[name] = direction
            if bounds is not None:
                module.declarations[name] = bounds
            elif name not in module.declarations and direction is None:
                module.declarations.setdefault(name, None)
            if supply is not None:
                module.supplies[name] = supply
            if self.peek() == "=":
                # OpenSTA 3.1.0 takes the name of a bus declared with "= value" as one bit and
                # then drops the connections, so refuse it rather than read it differently.
                if bounds is not None:
                    self.fail(f"bus {printed(name)} is assigned in its declaration; "
                              "use a separate assign", index)
                self.take()
                right = self.parse_expression()
                module.assigns.append((("name", name), right, index))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.fail(f"expected ',' or ';' in declaration, found {token!r}",
                          self.position - 1)

    def parse_instances(self, module, cell_name, index):
        if self.peek() == "#":
            self.take()
            self.expect("(")
            depth = 1
            while depth:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
        while True:
            start = self.position
            instance_name = self.identifier()
            if self.peek() == "[":
                self.fail("instance arrays are not supported")
            self.expect("(")
            named = None
            connections = []
            if self.peek() != ")":
                while True:
                    if self.peek() == ".":
                        self.take()
                        if named is False:
                            self.fail("named and ordered connections are mixed")
                        named = True
                        port = self.identifier()
                        self.expect("(")
                        if self.peek() == ")":
                            expression = None
                        else:
                            expression = self.parse_expression()
                        self.expect(")")
                        connections.append((port, expression))
                    else:
                        if named is True:
                            self.fail("named and ordered connections are mixed")
                        named = False
                        if self.peek() in (",", ")"):
                            connections.append(None)
                        else:
                            connections.append(self.parse_expression())
                    token = self.take()
                    if token == ")":
                        break
                    if token != ",":
                        self.fail(f"expected ',' or ')' in connections, found {token!r}",
                                  self.position - 1)
            else:
                self.take()
            module.instances.append((cell_name, instance_name, bool(named), connections, start))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.fail(f"expected ';' after instance, found {token!r}", self.position - 1)

    def parse_expression(self):
        """('concat', parts) | ('names', [..]) | ('select', name, left, right) | ('const', bits)."""
        token = self.peek()
        if token == "{":
            self.take()
            if self.peek(1) == "{" and self.peek().isdigit():
                count = self.integer()
                self.expect("{")
                inner = self.parse_concat_items()
                self.expect("}")
                self.expect("}")
                return ("concat", inner * count)
            parts = self.parse_concat_items()
            self.expect("}")
            return ("concat", parts)
        if "'" in token:
            self.take()
            return ("const", _constant_bits(token, self))
        if token.isdigit():
            self.take()
            value = int(token)
            return ("const", [int(bit) for bit in format(value, "032b")])
        name = self.identifier()
        if self.peek() == "[":
            self.take()
            left = self.integer()
            right = left
            if self.peek() == ":":
                self.take()
                right = self.integer()
            self.expect("]")
            return ("select", name, left, right)
        return ("name", name)

    def parse_concat_items(self):
        parts = [self.parse_expression()]
        while self.peek() == ",":
            self.take()
            parts.append(self.parse_expression())
        return parts


def _constant_bits(token, parser):
    match = _SIZED_NUMBER.fullmatch(token)
    if not match:
        parser.fail(f"bad constant {token!r}", parser.position - 1)
    width_text, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    base = base.lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    bits = []
    if bits_per_digit is None:
        if any(ch in "xz?" for ch in digits):
            bits = [None] * max(len(digits), 1)
        else:
            bits = [int(bit) for bit in format(int(digits), "b")]
    else:
        for digit in digits:
            if digit in "xz?":
                bits.extend([None] * bits_per_digit)
            else:
                bits.extend(int(bit) for bit in format(int(digit, 16), f"0{bits_per_digit}b"))
    width = int(width_text) if width_text else max(len(bits), 32)
    if len(bits) < width:
        pad = None if bits and bits[0] is None else 0
        bits = [pad] * (width - len(bits)) + bits
    return bits[len(bits) - width:]


class Design:
    """A flat design with hierarchy kept for names."""

    def __init__(self, top, library):
        self.top = top
        self.library = library
        self.files = []

        self.inst_name = []
        self.inst_cell = []
        self.inst_pins = []
        self.inst_parent = []

        self.pin_name = []
        self.pin_inst = None
        self.pin_lib = []
        self.pin_dir = []
        self.pin_net = None

        self.net_name = []
        self.net_drivers = []
        self.net_loads = []
        self.net_const = []

        self.ports = {}
        self.port_dir = {}
        self.port_bus = {}

        self.hier_insts = {}
        self.hier_pins = {}
        self.hier_pin_dir = {}
        self.net_lookup = {}
        self.merged_nets = {}

        self.pin_segment = None
        self.hier_pin_segments = {}

        self.physical_count = {}
        self._inst_index = None
        self._pin_index = None
        self._segment_links = None

    @property
    def num_pins(self):
        return len(self.pin_name)

    @property
    def num_nets(self):
        return len(self.net_name)

    @property
    def num_insts(self):
        return len(self.inst_name)

    def lookup_pin(self, name):
        if self._pin_index is None:
            self._pin_index = {}
            for index, pin_name in enumerate(self.pin_name):
                self._pin_index.setdefault(pin_name, index)
        return self._pin_index.get(name)

    def lookup_inst(self, name):
        if self._inst_index is None:
            self._inst_index = {}
            for index, inst_name in enumerate(self.inst_name):
                self._inst_index.setdefault(inst_name, index)
        return self._inst_index.get(name)

    def lookup_net(self, name):
        return self.net_lookup.get(name)

    def net_of(self, name):
        """Flat net of a net object, named by its id or by a hierarchical net's full name."""
        if not isinstance(name, str):
            return int(name)
        net = self.net_lookup.get(name)
        return net if net is not None else self.merged_nets.get(name)

    # Hierarchical pins

    def is_inside(self, pin, instance):
        """A pin of a leaf instance somewhere below a hierarchical instance."""
        inst = int(self.pin_inst[pin])
        if inst < 0:
            return False
        parent = self.inst_parent[inst]
        return parent == instance or parent.startswith(instance + "/")

    def _links(self):
        if self._segment_links is None:
            links = {}
            for name, (outer, inner) in self.hier_pin_segments.items():
                if outer >= 0 and inner >= 0 and outer != inner:
                    links.setdefault(outer, []).append((name, inner, True))
                    links.setdefault(inner, []).append((name, outer, False))
            self._segment_links = links
        return self._segment_links

    def hier_pin_sides(self, name, feedthrough=True):
        """Leaf drivers and loads on the outer and inner side of a hierarchical pin.

        The sides are searched over the net's segments as the timer searches them from a
        hierarchical pin, and each leaf pin keeps the hierarchical pins crossed on the way
        to it. Without feedthrough the inner search only goes down, as the timer's search
        for set_disable_timing does. None when either side of the pin is unconnected.
        """
        segments = self.hier_pin_segments.get(name)
        net = self.hier_pins.get(name)
        if segments is None or net is None or net < 0 or segments[0] < 0:
            return None
        links = self._links()
        visited = set(segments)
        sides = []
        for start, ascend in ((segments[0], True), (segments[1], feedthrough)):
            crossed = {start: ()}
            stack = [start]
            while stack:
                segment = stack.pop()
                for other_pin, other, descending in links.get(segment, ()):
                    if other_pin == name or other in visited or not (descending or ascend):
                        continue
                    visited.add(other)
                    crossed[other] = crossed[segment] + (other_pin,)
                    stack.append(other)
            sides.append(crossed)
        result = HierPinSides([], [], [], [], {})
        for pins, outer_list, inner_list in ((self.net_drivers[net], result.outer_drivers,
                                              result.inner_drivers),
                                             (self.net_loads[net], result.outer_loads,
                                              result.inner_loads)):
            for pin in pins:
                segment = int(self.pin_segment[pin])
                for crossed, found in ((sides[0], outer_list), (sides[1], inner_list)):
                    if segment in crossed:
                        found.append(pin)
                        result.crossed[pin] = crossed[segment]
        return result

    def wires_through(self, name, feedthrough=True):
        """(driver, load) pairs whose connection passes a hierarchical pin."""
        sides = self.hier_pin_sides(name, feedthrough)
        if sides is None:
            return []
        pairs = [(driver, load) for driver in sides.outer_drivers for load in sides.inner_loads]
        pairs += [(driver, load) for driver in sides.inner_drivers for load in sides.outer_loads]
        return [(driver, load) for driver, load in pairs if driver != load]

    def leaf_drivers(self, pin):
        """Leaf driver pins of a pin as the timer takes a clock source: a leaf pin stands for
        itself, a hierarchical input for the drivers outside and an output for those inside."""
        if not isinstance(pin, str):
            return [int(pin)]
        net = self.hier_pins.get(pin)
        if net is None or net < 0:
            return []
        instance = pin.rpartition("/")[0]
        direction = self.hier_pin_dir.get(pin, "inout")
        is_input = direction in ("input", "inout")
        is_output = direction in ("output", "inout")
        return [driver for driver in self.net_drivers[net]
                if (is_input and not self.is_inside(driver, instance))
                or (is_output and self.is_inside(driver, instance))]

    def __getstate__(self):
        state = dict(self.__dict__)
        state["_inst_index"] = None
        state["_pin_index"] = None
        state["_segment_links"] = None
        return state


class HierPinSides(NamedTuple):
    outer_drivers: list
    outer_loads: list
    inner_drivers: list
    inner_loads: list
    crossed: dict


class _Elaborator:
    def __init__(self, modules, library, top, physical_cells, parsers):
        self.modules = modules
        self.parsers = parsers
        self.library = library
        self.top = top
        self.physical_cells = set(physical_cells or ())

        # Keep one net for each scope and local name
        self.hnet_name = []
        self.hnet_depth = []
        self.hnet_merged = []
        self.hnet_escaped = set()
        self.hnet_const = {}
        self.union = []

        self.design = Design(top, library)
        self.hier_pin_outer = {}
        self.pin_hnet = []
        self.pin_inst = []
        self.cell_pin_lists = {}

    # Join hierarchical nets

    def find(self, net):
        union = self.union
        root = net
        while union[root] != root:
            root = union[root]
        while union[net] != root:
            union[net], net = root, union[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if first < second:
                self.union[second] = first
            else:
                self.union[first] = second

    def new_net(self, prefix, local, depth):
        net = len(self.hnet_name)
        self.hnet_name.append(prefix + printed(local))
        if local.endswith("\\]"):
            self.hnet_escaped.add(net)
        self.hnet_depth.append(depth)
        self.hnet_merged.append(-1)
        self.union.append(net)
        return net

    def bind(self, scope, local):
        """Net of a local name in a scope, made on first use, following assign merges."""
        nets = scope[1]
        net = nets.get(local)
        if net is None:
            net = nets[local] = self.new_net(scope[0], local, scope[2])
            if local == ZERO_NET:
                self.hnet_const[net] = 0
            elif local == ONE_NET:
                self.hnet_const[net] = 1
            return net
        merged = self.hnet_merged
        while merged[net] >= 0:
            net = merged[net]
        return net

    def expression_bits(self, module, expression):
        kind = expression[0]
        if kind == "name":
            return module.bits(expression[1])
        if kind == "select":
            _, name, left, right = expression
            step = 1 if right >= left else -1
            return [f"{name}[{index}]" for index in range(left, right + step, step)]
        if kind == "const":
            return [ONE_NET if bit == 1 else ZERO_NET for bit in expression[1]]
        if kind == "names":
            return list(expression[1])
        bits = []
        for part in expression[1]:
            bits.extend(self.expression_bits(module, part))
        return bits

    def cell_pins(self, cell):
        entry = self.cell_pin_lists.get(cell.name)
        if entry is None:
            pins = []
            for pin in cell.pins.values():
                pins.append((pin.name, pin.direction))
            # Ordered connections follow the Liberty declaration, pg_pin groups included.
            ordered = [name for name in cell.port_order
                       if name in cell.buses or name in cell.pg_pins
                       or (name in cell.pins and cell.pins[name].direction != "internal")]
            entry = self.cell_pin_lists[cell.name] = (pins, ordered)
        return entry

    def run(self):
        module = self.modules.get(self.top)
        if module is None:
            raise InputError(f"top module {self.top} not found in the netlist",
                             next(iter(self.parsers), None))
        design = self.design
        scope = ("", {}, 0)

        # Make the top ports
        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                raise InputError(f"port {port} of {module.name} has no direction", module.file,
                                 self.line_of(module, module.token))
            bits = module.bits(port)
            if len(bits) > 1 or module.declarations.get(port) is not None:
                design.port_bus[printed(port)] = [printed(bit) for bit in bits]
            for bit in bits:
                net = self.bind(scope, bit)
                name = printed(bit)
                pin = len(design.pin_name)
                design.pin_name.append(name)
                design.pin_lib.append(name)
                design.pin_dir.append(direction)
                self.pin_inst.append(-1)
                self.pin_hnet.append(net)
                design.ports[name] = pin
                design.port_dir[name] = direction

        self.elaborate(module, scope, [self.top])
        self.finish()
        return design

    def elaborate(self, module, scope, stack):
        prefix = scope[0]
        depth = scope[2]
        design = self.design
        library_cells = self.library.cells
        modules = self.modules

        for name, value in module.supplies.items():
            for bit in module.bits(name):
                self.hnet_const[self.bind(scope, bit)] = value

        for cell_name, instance_name, named, connections, token_index in module.instances:
            cell = library_cells.get(printed(cell_name))
            full_name = prefix + printed(instance_name)
            if cell is not None:
                if cell.kind == "physical":
                    design.physical_count[printed(cell_name)] = (
                        design.physical_count.get(printed(cell_name), 0) + 1)
                    continue
                self.make_leaf(module, scope, cell, full_name, named, connections, token_index)
                continue
            child = modules.get(cell_name)
            if child is None:
                if cell_name in self.physical_cells or not connections:
                    design.physical_count[printed(cell_name)] = (
                        design.physical_count.get(printed(cell_name), 0) + 1)
                    continue
                raise InputError(f"cell {cell_name} of instance {full_name} is not in the "
                                 "Liberty files or the netlist", module.file,
                                 self.line_of(module, token_index))
            if cell_name in stack:
                raise InputError(f"module {cell_name} instantiates itself", module.file,
                                 self.line_of(module, token_index))
            design.hier_insts[full_name] = cell_name
            child_scope = (full_name + "/", {}, depth + 1)

            # Connect child port nets to the parent nets
            if named:
                pairs = []
                for port, expression in connections:
                    if port not in child.ports:
                        raise InputError(f"module {cell_name} has no port {port}", module.file,
                                         self.line_of(module, token_index))
                    pairs.append((port, expression))
            else:
                if len(connections) > len(child.ports):
                    raise InputError(f"instance {full_name} has more connections than module "
                                     f"{cell_name} has ports", module.file,
                                     self.line_of(module, token_index))
                pairs = list(zip(child.ports, connections))
            for port in child.ports:
                direction = child.directions.get(port, "inout")
                for bit in child.bits(port):
                    design.hier_pin_dir[full_name + "/" + printed(bit)] = direction
            connected = set()
            for port, expression in pairs:
                port_bits = child.bits(port)
                connected.add(port)
                if expression is None:
                    for bit in port_bits:
                        design.hier_pins[full_name + "/" + printed(bit)] = self.bind(child_scope,
                                                                                     bit)
                    continue
                net_bits = self.expression_bits(module, expression)
                if len(net_bits) != len(port_bits):
                    raise InputError(f"instance {full_name} port {port} is {len(port_bits)} bits "
                                     f"but its net is {len(net_bits)} bits", module.file,
                                     self.line_of(module, token_index))
                for bit, net_bit in zip(port_bits, net_bits):
                    parent_net = self.bind(scope, net_bit)
                    child_net = self.bind(child_scope, bit)
                    self.join(parent_net, child_net)
                    design.hier_pins[full_name + "/" + printed(bit)] = child_net
                    self.hier_pin_outer[full_name + "/" + printed(bit)] = parent_net
            for port in child.ports:
                if port not in connected:
                    for bit in child.bits(port):
                        design.hier_pins[full_name + "/" + printed(bit)] = self.bind(child_scope,
                                                                                     bit)
            self.elaborate(child, child_scope, stack + [cell_name])

        # Merge left into right as OpenSTA does: the right-hand net keeps its name.
        for left, right, token_index in module.assigns:
            left_bits = self.expression_bits(module, left)
            right_bits = self.expression_bits(module, right)
            if len(left_bits) != len(right_bits):
                if right[0] == "const" and len(right_bits) > len(left_bits):
                    right_bits = right_bits[len(right_bits) - len(left_bits):]
                else:
                    raise InputError(f"assign of {len(right_bits)} bits to {len(left_bits)} bits",
                                     module.file, self.line_of(module, token_index))
            for left_bit, right_bit in zip(left_bits, right_bits):
                left_net = self.bind(scope, left_bit)
                right_net = self.bind(scope, right_bit)
                if left_net != right_net:
                    self.hnet_merged[left_net] = right_net
                    self.join(left_net, right_net)

    def line_of(self, module, token_index):
        parser = self.parsers.get(module.file)
        return parser.line_of(token_index) if parser else None

    def make_leaf(self, module, scope, cell, full_name, named, connections, token_index):
        design = self.design
        instance = len(design.inst_name)
        design.inst_name.append(full_name)
        design.inst_cell.append(cell.name)
        design.inst_parent.append(scope[0][:-1])
        pins, ordered = self.cell_pins(cell)
        bound = {}
        if named:
            for port, expression in connections:
                if expression is None:
                    continue
                port = printed(port)
                bits = self.expression_bits(module, expression)
                members = cell.buses.get(port)
                if members is None:
                    if port not in cell.pins:
                        if port in cell.pg_pins:
                            continue
                        raise InputError(f"cell {cell.name} of instance {full_name} has no pin "
                                         f"{port}", module.file, self.line_of(module, token_index))
                    members = [port]
                if len(bits) != len(members):
                    raise InputError(f"instance {full_name} pin {port} is {len(members)} bits "
                                     f"but its net is {len(bits)} bits", module.file,
                                     self.line_of(module, token_index))
                for member, bit in zip(members, bits):
                    bound[member] = bit
        else:
            if len(connections) > len(ordered):
                raise InputError(f"instance {full_name} has more connections than cell "
                                 f"{cell.name} has pins", module.file,
                                 self.line_of(module, token_index))
            for port, expression in zip(ordered, connections):
                if expression is None or port in cell.pg_pins:
                    continue
                bits = self.expression_bits(module, expression)
                members = cell.buses.get(port, [port])
                if len(bits) != len(members):
                    raise InputError(f"instance {full_name} pin {port} is {len(members)} bits "
                                     f"but its net is {len(bits)} bits", module.file,
                                     self.line_of(module, token_index))
                for member, bit in zip(members, bits):
                    bound[member] = bit

        instance_pins = {}
        pin_name = design.pin_name
        prefix = full_name + "/"
        for name, direction in pins:
            pin = len(pin_name)
            pin_name.append(prefix + name)
            design.pin_lib.append(name)
            design.pin_dir.append(direction)
            self.pin_inst.append(instance)
            bit = bound.get(name)
            self.pin_hnet.append(-1 if bit is None else self.bind(scope, bit))
            instance_pins[name] = pin
        design.inst_pins.append(instance_pins)

    def finish(self):
        design = self.design
        count = len(self.hnet_name)

        # Name each flat net after its shallowest surviving name
        roots = [self.find(net) for net in range(count)]
        best = {}
        for net in range(count):
            if self.hnet_merged[net] >= 0:
                continue
            root = roots[net]
            current = best.get(root)
            if current is None or self.hnet_depth[net] < self.hnet_depth[current]:
                best[root] = net
        flat_of_root = {}
        for root in sorted(best, key=lambda root: best[root]):
            flat_of_root[root] = len(design.net_name)
            design.net_name.append(self.hnet_name[best[root]])
        flat = [flat_of_root.get(root, -1) for root in roots]
        for net in range(count):
            if flat[net] < 0:
                root = roots[net]
                flat_of_root[root] = len(design.net_name)
                design.net_name.append(self.hnet_name[net])
                flat[net] = flat_of_root[root]

        inner_nets = dict(design.hier_pins)

        # Index every hierarchical net name
        for net in range(count):
            name = self.hnet_name[net]
            if self.hnet_merged[net] >= 0:
                design.merged_nets.setdefault(name, flat[net])
            else:
                design.net_lookup.setdefault(name, flat[net])
        design.hier_pins = {name: flat[net] for name, net in design.hier_pins.items()}

        # Keep the net segment of every pin and both segments of every hierarchical pin
        segment = list(range(count))
        for net in range(count):
            current = net
            while self.hnet_merged[current] >= 0:
                current = self.hnet_merged[current]
            segment[net] = current
        segment_array = np.asarray(segment + [-1], dtype=np.int32)
        design.pin_segment = segment_array[np.asarray(self.pin_hnet, dtype=np.int64)]
        design.hier_pin_segments = {
            name: (segment[self.hier_pin_outer[name]] if name in self.hier_pin_outer else -1,
                   segment[inner])
            for name, inner in inner_nets.items()}

        # Record escaped names that only look like bus bits
        design.escaped_net_names = {self.hnet_name[net] for net in self.hnet_escaped}

        # Mark constant nets
        net_const = [None] * len(design.net_name)
        for net, value in self.hnet_const.items():
            if net_const[flat[net]] is None:
                net_const[flat[net]] = value
        design.net_const = net_const

        # Sort pins into drivers and loads
        pin_hnet = np.asarray(self.pin_hnet, dtype=np.int64)
        flat_array = np.asarray(flat + [-1], dtype=np.int32)
        design.pin_net = flat_array[pin_hnet].astype(np.int32)
        design.pin_inst = np.asarray(self.pin_inst, dtype=np.int32)
        drivers = [[] for _ in design.net_name]
        loads = [[] for _ in design.net_name]
        pin_net = design.pin_net.tolist()
        pin_inst = self.pin_inst
        for pin, (net, direction) in enumerate(zip(pin_net, design.pin_dir)):
            if net < 0:
                continue
            top_port = pin_inst[pin] < 0
            if direction == "input":
                (drivers if top_port else loads)[net].append(pin)
            elif direction == "output":
                (loads if top_port else drivers)[net].append(pin)
            elif direction == "inout":
                drivers[net].append(pin)
                loads[net].append(pin)
        design.net_drivers = drivers
        design.net_loads = loads


def _read_netlist_text(path):
    path = str(path)
    if not os.path.isfile(path):
        raise InputError("netlist file not found", path)
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode("latin-1")


def read_verilog(paths, top, library, physical_cells=None):
    """Read structural Verilog files and elaborate the top module into a flat Design."""
    if isinstance(paths, (str, os.PathLike)):
        paths = [paths]
    modules = {}
    parsers = {}
    for path in paths:
        parser = _Parser(_read_netlist_text(path), path)
        parsers[str(path)] = parser
        for module in parser.parse():
            modules[module.name] = module
    elaborator = _Elaborator(modules, library, top, physical_cells, parsers)
    design = elaborator.run()
    design.files = [str(path) for path in paths]

    # Give a database's flat netlist the database's module hierarchy, at the top or on the
    # one instance that links it under a parent
    for path in paths:
        hierarchy = getattr(path, "hierarchy", None)
        if hierarchy is None or not hierarchy.modules:
            continue
        if modules[top].file == str(path):
            _graft_hierarchy(design, hierarchy, str(path))
            continue
        block = next(name for name, module in modules.items() if module.file == str(path))
        instances = [name for name, module in design.hier_insts.items() if module == block]
        if len(instances) != 1:
            raise InputError(f"the database's module {block} is linked {len(instances)} times, "
                             "so its module hierarchy cannot be placed", str(path))
        _graft_hierarchy(design, hierarchy, str(path), instances[0])
    return design


_PIN_DIRECTIONS = {"input": "input", "output": "output", "bidirect": "inout", "tristate": "output"}


def _graft_hierarchy(design, hierarchy, path, instance=""):
    """Module instances, leaf parents, hierarchical pins and module nets of a database on its
    flat design, or on the block instance that links the database under a parent.

    The flat nets are kept for connectivity. Each module net inside a module instance of the
    database is one segment, and each hierarchical pin joins the segment outside it to the one
    inside, so that a pin's two sides are found as on an elaborated hierarchical netlist. A
    module net of the database's top keeps the segment that the elaboration gave its flat net,
    and a leaf pin on no module net gets a segment for its flat net in its module instance.
    """
    prefix = instance + "/" if instance else ""
    parent_of = {}
    for name, module, parent in hierarchy.modules:
        design.hier_insts[prefix + name] = module
        parent_of[prefix + name] = prefix + parent if parent else instance

    # Place each leaf instance in the module instance that holds it in the database. A leaf
    # that the flow added without the module's path keeps its flat name for lookup.
    missing = []
    design.leaves_renamed = 0
    for name, parent, cell in hierarchy.leaves:
        name = prefix + printed(name)
        parent = prefix + printed(parent)
        inst = design.lookup_inst(name)
        if inst is None:
            if cell not in design.physical_count:
                missing.append(name)
        elif parent not in parent_of:
            raise InputError(f"leaf instance {name} lies in {parent}, which is not a module "
                             "instance of the database", path)
        else:
            design.inst_parent[inst] = parent
            if not name.startswith(parent + "/"):
                design.leaves_renamed += 1
    if missing:
        raise InputError(f"{len(missing)} leaf instances of the module hierarchy are not in "
                         f"the netlist, {missing[0]} first", path)

    # Put each hierarchical pin on the flat net of its port or leaf pin
    for name, direction, on, _, _ in hierarchy.pins:
        name = prefix + name
        owner = name.rpartition("/")[0]
        if owner not in parent_of:
            raise InputError(f"hierarchical pin {name} is not on a module instance", path)
        if on:
            net = _net_of_terminal(design, prefix + printed(on))
            if net is None:
                raise InputError(f"hierarchical pin {name} is on {on}, which the netlist "
                                 "does not connect", path)
        else:
            net = len(design.net_name)
            design.net_name.append(name)
            design.net_drivers.append([])
            design.net_loads.append([])
            design.net_const.append(None)
        design.hier_pins[name] = net
        design.hier_pin_dir[name] = _PIN_DIRECTIONS.get(direction, "inout")
        design.net_lookup.setdefault(name, net)

    # Number new segments after the elaboration's own
    elaborated = design.pin_segment
    pin_segment = elaborated.copy()
    first = max([int(elaborated.max()) if len(elaborated) else -1]
                + [max(sides) for sides in design.hier_pin_segments.values()]) + 1
    segments = {}

    def segment_of(key):
        if key not in segments:
            segments[key] = first + len(segments)
        return segments[key]

    # Make one segment per module net. A leaf pin or port of the database's top keeps its
    # elaborated segment and lends it to its module net.
    module_net_of = {}
    for terminal, module_net in hierarchy.wires:
        terminal = prefix + printed(terminal)
        module_net = prefix + printed(module_net)
        net = _net_of_terminal(design, terminal)
        if net is None:
            continue
        module_net_of.setdefault(module_net, net)
        pin = design.lookup_pin(terminal)
        if pin is None:
            segments.setdefault(module_net, design.hier_pin_segments[terminal][1])
            continue
        inst = int(design.pin_inst[pin])
        scope = design.inst_parent[inst] if inst >= 0 else ""
        if scope == instance:
            segments.setdefault(module_net, int(elaborated[pin]))
        pin_segment[pin] = segment_of(module_net)

        # Let a pin on the same flat net in the same module instance but on no module net
        # join this segment
        segments.setdefault((net, scope), int(pin_segment[pin]))
    wired = {prefix + printed(terminal) for terminal, _ in hierarchy.wires}

    # Give every other pin inside a module instance a segment for its flat net there
    for pin, (net, inst) in enumerate(zip(design.pin_net.tolist(), design.pin_inst.tolist())):
        if net < 0 or inst < 0:
            continue
        scope = design.inst_parent[inst]
        if scope in parent_of and design.pin_name[pin] not in wired:
            pin_segment[pin] = segment_of((net, scope))
    design.pin_segment = pin_segment

    # Join the outer and inner module nets of each hierarchical pin
    for name, _, _, outer_net, inner_net in hierarchy.pins:
        name = prefix + name
        owner = name.rpartition("/")[0]
        net = design.hier_pins[name]
        sides = []
        for module_net, scope in ((outer_net, parent_of[owner]), (inner_net, owner)):
            if module_net:
                module_net = prefix + printed(module_net)
                module_net_of.setdefault(module_net, net)
                sides.append(segment_of(module_net))
            else:
                sides.append(segment_of((net, scope)))
        design.hier_pin_segments[name] = tuple(sides)
    design._segment_links = None

    # Index every module net under its full name
    for module_net, net in module_net_of.items():
        design.net_lookup.setdefault(module_net, net)


def _net_of_terminal(design, name):
    """Flat net of a leaf pin, a port, or a block port linked under a parent."""
    pin = design.lookup_pin(name)
    if pin is not None:
        net = int(design.pin_net[pin])
        return net if net >= 0 else None
    net = design.hier_pins.get(name)
    return net if net is not None and net >= 0 else None


# Routed databases

# OpenROAD's hierarchical netlist writer leaves clock tree nets that CTS built across module
# boundaries undriven, while OpenROAD times the database on its flat nets. A database with a
# module hierarchy is therefore copied without its module nets and hierarchy flag and written
# flat, each instance under its full name as an escaped identifier (\u_lanes/g_lane[0].u_icg).
_ODB_SCRIPT = """\
set scratch [odb::dbDatabase_create]
odb::read_db $scratch {odb}
if {{[$scratch hasHierarchy]}} {{
  puts "maypole: module hierarchy found"
  set block [[$scratch getChip] getBlock]
  foreach inst [$block getInsts] {{
    foreach iterm [$inst getITerms] {{
      if {{[$iterm getModNet] ne "NULL"}} {{ $iterm disconnectDbModNet }}
    }}
  }}
  foreach bterm [$block getBTerms] {{
    if {{[$bterm getModNet] ne "NULL"}} {{ $bterm disconnectDbModNet }}
  }}

  # Move module constants onto the top's own constant nets. A constant inside a module sits on
  # a ground or power net such as u_gate/zero_, which the flat writer would print as an
  # undeclared net that no reader takes for a constant.
  foreach {{type name}} {{GROUND zero_ POWER one_}} {{
    set target [$block findNet $name]
    if {{$target ne "NULL" && [$target getSigType] ne $type}} {{
      error "net $name of the database is not of type $type"
    }}
    foreach net [$block getNets] {{
      if {{[$net getSigType] ne $type || [$net getName] eq $name || [$net isSpecial]
          || [llength [$net getBTerms]] > 0}} {{
        continue
      }}
      if {{$target eq "NULL"}} {{
        set target [odb::dbNet_create $block $name]
        $target setSigType $type
      }}
      foreach iterm [$net getITerms] {{
        $iterm disconnect
        $iterm connect $target
      }}
      odb::dbNet_destroy $net
    }}
  }}
  $scratch setHierarchy 0
  odb::write_db $scratch {flat}
  odb::dbDatabase_destroy $scratch
  read_db {flat}
  file delete {flat}
}} else {{
  odb::dbDatabase_destroy $scratch
  read_db {odb}
}}
if {{[[ord::get_db] hasHierarchy]}} {{
  error "the database still reads with its module hierarchy"
}}
write_verilog {netlist}
"""

# The module hierarchy is listed from a second read of the database, as OpenROAD's timer sees
# it: each module instance with its parent, each hierarchical pin with a leaf pin or port of its
# flat net (a driver first) and its outer and inner module nets, each leaf instance below the top
# with the module instance that holds it, and the module net of each leaf pin and port. Leaf
# instances and pins are named as the database and the flat netlist name them, which differs
# from the timer's hierarchical name for a cell that the flow added inside a module under a name
# without the module's path (clkbuf_0_u_lanes/g_lane[0].clk_gated in u_lanes).
_ODB_HIERARCHY_SCRIPT = """\
read_db {odb}
set block [ord::get_db_block]
set out [open {hierarchy} w]
set top [sta::top_instance]
set stack [list $top]
set count 0
set shadowed 0
proc module_net_name {{net}} {{
  if {{$net eq "NULL"}} {{ return "" }}
  return [$net getHierarchicalName]
}}

# Find a database object by the timer's name. The database escapes brackets that do not index a
# bus (g_lane\\[0\\].u_lane, lane_en\\[0\\]_1349), which the timer prints bare.
proc find_escaped {{owner method name}} {{
  set found [$owner $method $name]
  if {{$found eq "NULL"}} {{
    set found [$owner $method [string map {{[ {{\\[}} ] {{\\]}}}} $name]]
  }}
  return $found
}}
while {{[llength $stack]}} {{
  set instance [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  set parent [expr {{$instance eq $top ? "" : [get_full_name $instance]}}]
  set children [$instance child_iterator]
  while {{[$children has_next]}} {{
    set child [$children next]
    if {{[$child is_leaf]}} {{ continue }}
    puts $out "module\t[get_full_name $child]\t[get_name [$child cell]]\t$parent"
    incr count
    lappend stack $child
    set module_instance [find_escaped $block findModInst [get_full_name $child]]
    if {{$module_instance eq "NULL"}} {{
      error "module instance [get_full_name $child] is not in the database"
    }}

    # Name each hierarchical pin's net by a port or leaf pin on it. Skip a pin that another
    # pin of the same printed name hides (a port \\lane_addr[0] beside bus bit lane_addr[0]),
    # as the timer's own lookup by name does.
    set pins [$child pin_iterator]
    while {{[$pins has_next]}} {{
      set pin [$pins next]
      if {{[sta::find_pin [get_full_name $pin]] ne $pin}} {{
        incr shadowed
        continue
      }}
      set on ""
      set port ""
      set net [$pin net]
      if {{$net ne "NULL"}} {{
        set connected [$net connected_pin_iterator]
        while {{[$connected has_next]}} {{
          set other [$connected next]
          if {{[$other is_hierarchical]}} {{ continue }}
          if {{[$other is_top_level_port]}} {{
            set port [get_full_name $other]
          }} elseif {{$on eq "" || [get_property $other direction] eq "output"}} {{
            set on [[sta::sta_to_db_pin $other] getName]
          }}
        }}
        $connected finish
      }}
      if {{$port ne ""}} {{ set on $port }}

      # Take the module net on each side of the pin
      set term [find_escaped $module_instance findModITerm [get_name [$pin port]]]
      if {{$term eq "NULL"}} {{
        error "hierarchical pin [get_full_name $pin] is not in the database"
      }}
      set outer [module_net_name [$term getModNet]]
      set inner ""
      if {{[$term getChildModBTerm] ne "NULL"}} {{
        set inner [module_net_name [[$term getChildModBTerm] getModNet]]
      }}
      puts $out "pin\t[get_full_name $pin]\t[get_property $pin direction]\t$on\t$outer\t$inner"
    }}
    $pins finish
  }}
  $children finish
}}

# List each leaf below the top in the module instance that holds it, and every leaf pin and
# port on a module net
foreach leaf [$block getInsts] {{
  set holder [[$leaf getModule] getModInst]
  if {{$holder ne "NULL"}} {{
    puts $out "leaf\t[$leaf getName]\t[$holder getHierarchicalName]\t[[$leaf getMaster] getName]"
  }}
  foreach term [$leaf getITerms] {{
    set name [module_net_name [$term getModNet]]
    if {{$name ne ""}} {{ puts $out "wire\t[$term getName]\t$name" }}
  }}
}}
foreach term [$block getBTerms] {{
  set name [module_net_name [$term getModNet]]
  if {{$name ne ""}} {{ puts $out "wire\t[$term getName]\t$name" }}
}}
close $out
puts "maypole: $count module instances listed, $shadowed hidden pins left out"
"""


class DatabaseNetlist(str):
    """Path of a netlist written by read_odb; .database is the database it was written from."""


class DatabaseHierarchy(NamedTuple):
    modules: list
    leaves: list
    pins: list
    wires: list


def _from_database(netlist, odb_path):
    path = DatabaseNetlist(str(netlist))
    path.database = os.path.abspath(odb_path)
    hierarchy = Path(netlist).with_name("hierarchy.tsv")
    if not hierarchy.is_file():
        raise InputError("the module hierarchy of the database is missing from the cache",
                         str(hierarchy))
    path.hierarchy = DatabaseHierarchy([], [], [], [])
    kinds = {"module": (4, path.hierarchy.modules), "leaf": (4, path.hierarchy.leaves),
             "pin": (6, path.hierarchy.pins), "wire": (3, path.hierarchy.wires)}
    for number, line in enumerate(hierarchy.read_text().splitlines(), start=1):
        fields = line.split("\t")
        width, found = kinds.get(fields[0], (None, None))
        if len(fields) != width:
            raise InputError(f"unreadable line {line!r} in the module hierarchy",
                             str(hierarchy), number)
        found.append(tuple(fields[1:]))
    path.module_instances = [(name, module) for name, module, _ in path.hierarchy.modules]
    return [path]


def read_odb(odb_path, library_paths=None, cache_dir=None):
    """Write the netlist of a routed database once into the cache and return [its path].

    OpenROAD writes fill, tap and decap instances with no connections, and read_verilog drops
    and counts those. The Liberty files are not needed to write the netlist. The path carries
    the database as .database, so that the timer comparison can also read the database itself,
    and the database's module hierarchy as .hierarchy, which read_verilog puts on the design.
    .module_instances lists (full name, module) pairs and is empty for a flat database.
    """
    odb_path = str(odb_path)
    if not os.path.isfile(odb_path):
        raise InputError("OpenROAD database not found", odb_path)
    openroad = shutil.which("openroad")
    if openroad is None:
        raise InputError("openroad is not on PATH, so the database cannot be read", odb_path)

    # Key the netlist on the script and the OpenROAD build as well as the database
    version = subprocess.run([openroad, "-version"], capture_output=True, text=True,
                             stdin=subprocess.DEVNULL)
    if version.returncode != 0 or not version.stdout.strip():
        raise InputError(f"openroad -version failed with status {version.returncode}", odb_path)
    salt = "\0".join(("odb-4", _ODB_SCRIPT, _ODB_HIERARCHY_SCRIPT, version.stdout.strip()))
    key = content_key([odb_path], salt)
    folder = cache_root(cache_dir) / "odb" / key
    netlist = folder / "netlist.v"
    if netlist.is_file():
        return _from_database(netlist, odb_path)

    folder.mkdir(parents=True, exist_ok=True)
    work = Path(tempfile.mkdtemp(dir=folder, prefix=".run-")).resolve()
    script = work / "write_netlist.tcl"
    script.write_text(_ODB_SCRIPT.format(odb=_tcl_quote(os.path.abspath(odb_path)),
                                         flat=_tcl_quote(str(work / "flat.odb")),
                                         netlist=_tcl_quote(str(work / "netlist.v"))))
    result = subprocess.run([openroad, "-exit", "-no_init", "-no_splash", str(script)],
                            capture_output=True, text=True, cwd=work)
    if result.returncode != 0 or not (work / "netlist.v").is_file():
        message = (result.stdout + result.stderr).strip().splitlines()[-5:]
        shutil.rmtree(work, ignore_errors=True)
        raise InputError("openroad could not write the netlist: " + " | ".join(message), odb_path)

    # List the module hierarchy of a hierarchical database
    if "maypole: module hierarchy found" in result.stdout:
        script = work / "write_hierarchy.tcl"
        script.write_text(_ODB_HIERARCHY_SCRIPT.format(
            odb=_tcl_quote(os.path.abspath(odb_path)),
            hierarchy=_tcl_quote(str(work / "hierarchy.tsv"))))
        result = subprocess.run([openroad, "-exit", "-no_init", "-no_splash", str(script)],
                                capture_output=True, text=True, cwd=work)
        if result.returncode != 0 or not (work / "hierarchy.tsv").is_file():
            message = (result.stdout + result.stderr).strip().splitlines()[-5:]
            shutil.rmtree(work, ignore_errors=True)
            raise InputError("openroad could not list the module hierarchy: "
                             + " | ".join(message), odb_path)
    else:
        (work / "hierarchy.tsv").write_text("")
    os.replace(work / "hierarchy.tsv", folder / "hierarchy.tsv")
    os.replace(work / "netlist.v", netlist)
    shutil.rmtree(work, ignore_errors=True)
    return _from_database(netlist, odb_path)


def _tcl_quote(text):
    if any(ch in text for ch in "{}\\"):
        raise InputError("path holds a brace or backslash, which the OpenROAD script cannot quote",
                         text)
    return "{" + text + "}"
