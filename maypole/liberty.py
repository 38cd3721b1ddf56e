"""Liberty reader"""

import gzip
import hashlib
import itertools
import os
import pickle
import re
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

from .errors import InputError

PARSER_VERSION = "liberty-12"

CHECK_PREFIXES = ("setup", "hold", "recovery", "removal", "skew", "min_pulse_width",
                  "minimum_period", "non_seq", "nochange")
CLOCK_CHECK_PREFIXES = ("setup", "hold", "recovery", "removal", "nochange")
SEQUENTIAL_ARC_TYPES = ("rising_edge", "falling_edge")



# Boolean expressions

class Expr:
    """A Liberty boolean function, evaluated in three-valued logic (None is unknown)."""

    __slots__ = ("text", "tree", "pins", "_compiled")

    def __init__(self, text, tree):
        self.text = text
        self.tree = tree
        self.pins = frozenset(_tree_pins(tree))
        self._compiled = None

    def __getstate__(self):
        return (self.text, self.tree, self.pins)

    def __setstate__(self, state):
        self.text, self.tree, self.pins = state
        self._compiled = None

    def __repr__(self):
        return f"Expr({self.text!r})"

    def __eq__(self, other):
        return isinstance(other, Expr) and self.tree == other.tree

    def __hash__(self):
        return hash(self.tree)

    # Settle an unknown result by trying every value of the unknown pins, because OpenSTA's
    # constant propagation is exact: a mux whose data inputs agree gives that value under an
    # unknown select.
    def eval3(self, values):
        function = self._compiled
        if function is None:
            function = self._compiled = _compile_tree(self.tree)
        result = function(values)
        if result is not None:
            return result
        unknown = [pin for pin in self.pins if values.get(pin) is None]
        if not unknown or len(unknown) > 10:
            return None
        trial = dict(values)
        seen = set()
        for bits in itertools.product((0, 1), repeat=len(unknown)):
            trial.update(zip(unknown, bits))
            seen.add(function(trial))
            if len(seen) > 1:
                return None
        return seen.pop()

    def constant(self):
        """0 or 1 when the function is a constant, else None."""
        if self.tree[0] == "c":
            return self.tree[1]
        if not self.pins:
            return self.eval3({})
        return None

    def sense(self, pin):
        """Unateness of the function in one pin: positive_unate, negative_unate or non_unate."""
        others = sorted(self.pins - {pin})
        if pin not in self.pins:
            return "non_unate"
        rises = falls = False
        for bits in itertools.product((0, 1), repeat=len(others)):
            values = dict(zip(others, bits))
            values[pin] = 0
            low = self.eval3(values)
            values[pin] = 1
            high = self.eval3(values)
            if low == 0 and high == 1:
                rises = True
            elif low == 1 and high == 0:
                falls = True
        if rises and not falls:
            return "positive_unate"
        if falls and not rises:
            return "negative_unate"
        return "non_unate"


def _tree_pins(tree):
    kind = tree[0]
    if kind == "v":
        yield tree[1]
    elif kind != "c":
        for child in tree[1:]:
            yield from _tree_pins(child)


def _not3(a):
    return None if a is None else 1 - a


def _and3(a, b):
    if a == 0 or b == 0:
        return 0
    if a is None or b is None:
        return None
    return 1


def _or3(a, b):
    if a == 1 or b == 1:
        return 1
    if a is None or b is None:
        return None
    return 0


def _xor3(a, b):
    if a is None or b is None:
        return None
    return a ^ b


def _tree_source(tree, names):
    kind = tree[0]
    if kind == "c":
        return str(tree[1])
    if kind == "v":
        if tree[1] not in names:
            names[tree[1]] = f"n{len(names)}"
        return names[tree[1]]
    if kind == "not":
        return f"_not3({_tree_source(tree[1], names)})"
    operator = {"and": "_and3", "or": "_or3", "xor": "_xor3"}[kind]
    return f"{operator}({_tree_source(tree[1], names)}, {_tree_source(tree[2], names)})"


def _compile_tree(tree):
    names = {}
    body = _tree_source(tree, names)
    lookups = "".join(f"    {local} = values.get({pin!r})\n" for pin, local in names.items())
    source = f"def evaluate(values):\n{lookups}    return {body}\n"
    scope = {"_not3": _not3, "_and3": _and3, "_or3": _or3, "_xor3": _xor3}
    exec(source, scope)
    return scope["evaluate"]


_EXPR_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])(?![A-Za-z0-9_])|(.))")


def _tokenize_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = _EXPR_TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        name, constant, symbol = match.groups()
        if name is not None:
            tokens.append(("v", name))
        elif constant is not None:
            tokens.append(("c", int(constant)))
        elif symbol is not None and not symbol.isspace():
            tokens.append(("op", symbol))
    return tokens


class _ExprParser:
    # Precedence follows OpenSTA: OR < AND < XOR < NOT, juxtaposition is AND.

    def __init__(self, text):
        self.text = text
        self.tokens = _tokenize_expression(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def fail(self, what):
        raise ValueError(f"bad Liberty function {self.text!r}: {what}")

    def parse(self):
        if not self.tokens:
            self.fail("empty")
        tree = self.parse_or()
        if self.peek() is not None:
            self.fail(f"unexpected {self.peek()[1]!r}")
        return tree

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            tree = ("or", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_xor()
        while True:
            token = self.peek()
            if token in (("op", "*"), ("op", "&")):
                self.take()
                tree = ("and", tree, self.parse_xor())
            elif token is not None and (token[0] in ("v", "c")
                                        or token in (("op", "("), ("op", "!"))):
                tree = ("and", tree, self.parse_xor())
            else:
                return tree

    def parse_xor(self):
        tree = self.parse_unary()
        while self.peek() == ("op", "^"):
            self.take()
            tree = ("xor", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        token = self.take()
        if token is None:
            self.fail("ends early")
        if token == ("op", "!"):
            tree = ("not", self.parse_unary())
        elif token == ("op", "("):
            tree = self.parse_or()
            if self.take() != ("op", ")"):
                self.fail("missing )")
        elif token[0] in ("v", "c"):
            tree = token
        else:
            self.fail(f"unexpected {token[1]!r}")
        while self.peek() == ("op", "'"):
            self.take()
            tree = ("not", tree)
        return tree


_expr_cache = {}


def compile_function(expr):
    """Compile a Liberty function string into an Expr."""
    text = expr.strip().strip('"').strip()
    cached = _expr_cache.get(text)
    if cached is None:
        cached = Expr(text, _ExprParser(text).parse())
        _expr_cache[text] = cached
    return cached


def _render(tree):
    kind = tree[0]
    if kind in ("v", "c"):
        return str(tree[1])
    if kind == "not":
        return f"!{_render(tree[1])}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return f"({_render(tree[1])}{operator}{_render(tree[2])})"


def _rename_tree(tree, mapping):
    kind = tree[0]
    if kind == "v":
        return ("v", mapping.get(tree[1], tree[1]))
    if kind == "c":
        return tree
    return (kind,) + tuple(_rename_tree(child, mapping) for child in tree[1:])


def rename_pins(expr, mapping):
    """The same function with some pin names replaced."""
    if expr is None or not (expr.pins & set(mapping)):
        return expr
    tree = _rename_tree(expr.tree, mapping)
    return Expr(_render(tree), tree)


# Library model

@dataclass
class Pin:
    name: str
    direction: str
    function: Expr | None = None
    is_clock: bool = False
    bus: str | None = None
    three_state: Expr | None = None
    state_function: Expr | None = None
    clock_gate_role: str | None = None


@dataclass(frozen=True)
class Arc:
    from_pin: str
    to_pin: str
    timing_type: str
    sense: str
    is_check: bool
    data_rf: str = "rise_fall"


@dataclass
class Seq:
    clock_pin: str
    edge: str
    next_state: Expr | None
    clear: Expr | None
    preset: Expr | None
    state_vars: tuple
    outputs: dict
    clock_expr: Expr | None = None
    clear_preset_var1: str | None = None
    clear_preset_var2: str | None = None
    is_latch: bool = False
    banks: list | None = None


@dataclass
class Icg:
    clock_pin: str
    enable_pins: list
    output_pin: str
    kind: str
    enable_function: Expr | None = None


@dataclass
class Cell:
    name: str
    kind: str = "comb"
    pins: dict = field(default_factory=dict)
    arcs: list = field(default_factory=list)
    tie_value: int | None = None
    seq: Seq | None = None
    icg: Icg | None = None
    clock_pins: list = field(default_factory=list)
    statetable: tuple | None = None
    buses: dict = field(default_factory=dict)
    pg_pins: list = field(default_factory=list)
    port_order: list = field(default_factory=list)
    library: str = ""
    file: str = ""

    def inputs(self):
        return [pin.name for pin in self.pins.values() if pin.direction in ("input", "inout")]

    def outputs(self):
        return [pin.name for pin in self.pins.values() if pin.direction in ("output", "inout")]


@dataclass
class Library:
    cells: dict = field(default_factory=dict)
    time_unit_ns: float = 1.0
    files: list = field(default_factory=list)
    names: list = field(default_factory=list)
    file_time_units: dict = field(default_factory=dict)
    duplicates: list = field(default_factory=list)
    units: dict = field(default_factory=dict)

    def cell(self, name):
        return self.cells.get(name)


# Statement scanner

class _Group:
    __slots__ = ("name", "args", "attrs", "children", "line")

    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.attrs = {}
        self.children = []
        self.line = line

    def first(self, name, default=None):
        values = self.attrs.get(name)
        return values[0] if values else default


KEEP_GROUPS = frozenset(("library", "cell", "pin", "bus", "bundle", "timing", "ff", "latch",
                         "ff_bank", "latch_bank", "statetable", "type", "pg_pin"))

_STATEMENT = re.compile(
    r"""[\s\\]*(?:
        (\})
      | ([A-Za-z_][\w.]*)[ \t]*
        (?: \( ([^)]*) \) [\s\\]* (\{|;)?
          | : [ \t]* ("(?:[^"\\]|\\[\s\S])*"|[^;\n]*) [ \t]* ;?
        )
    )""", re.X)
_BRACE = re.compile(r"[{}]")
_COMMENT = re.compile(r"/\*.*?\*/", re.S)
_LINE_COMMENT = re.compile(r"^[ \t]*//[^\n]*", re.M)


def _blank_comment(match):
    return "\n" * match.group(0).count("\n")


def _unquote(value):
    value = value.strip()
    if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
        value = value[1:-1]
    return value.replace("\\\n", " ").replace("\\\r\n", " ")


def _split_args(text):
    parts = []
    for part in re.findall(r'"(?:[^"\\]|\\.)*"|[^,\s\\]+', text):
        parts.append(_unquote(part))
    return parts


def _scan(text, path):
    """Tree of the groups that matter. Tables and power groups are skipped by counting braces."""
    if "/*" in text:
        text = _COMMENT.sub(_blank_comment, text)
    if "//" in text:
        text = _LINE_COMMENT.sub("", text)

    def fail(position, message):
        line = text.count("\n", 0, position) + 1
        raise InputError(message, path, line)

    root = _Group("root", [], 0)
    stack = [root]
    position = 0
    length = len(text)
    match_statement = _STATEMENT.match
    while True:
        match = match_statement(text, position)
        if match is None or match.end() == position:
            rest = text[position:].strip(" \t\r\n\\;")
            if not rest:
                break
            fail(position + (len(text[position:]) - len(text[position:].lstrip())),
                 f"Liberty syntax error near {rest[:40]!r}")
        position = match.end()
        close, name, args, opener, value = match.groups()
        if close:
            if len(stack) == 1:
                fail(match.start(1), "unbalanced '}'")
            stack.pop()
            continue
        if args is not None:
            if opener == "{":
                if name in KEEP_GROUPS:
                    group = _Group(name, _split_args(args), 0)
                    group.line = text.count("\n", 0, match.start(2)) + 1 if name == "cell" else 0
                    stack[-1].children.append(group)
                    stack.append(group)
                else:
                    # Note the skipped group's name, since a check's constraint tables tell
                    # which data transitions it checks
                    stack[-1].attrs.setdefault("@groups", []).append(name)
                    depth = 1
                    search = _BRACE.search
                    while depth:
                        brace = search(text, position)
                        if brace is None:
                            fail(match.start(2), f"group {name} is not closed")
                        depth += 1 if brace.group(0) == "{" else -1
                        position = brace.end()
            else:
                stack[-1].attrs.setdefault(name, []).append(_split_args(args))
            continue
        stack[-1].attrs.setdefault(name, []).append(_unquote(value))
        if position >= length:
            break
    if len(stack) != 1:
        fail(length, "unexpected end of file inside a group")
    return root


# Cell building

def _is_check(timing_type):
    return timing_type.startswith(CHECK_PREFIXES)


def _bus_bits(bus_group, library_types, bus_naming):
    bus_type = bus_group.first("bus_type")
    spec = library_types.get(bus_type)
    if spec is None:
        return None
    start, stop = spec
    step = 1 if stop >= start else -1
    name = bus_group.args[0]
    return [bus_naming(name, index) for index in range(start, stop + step, step)]


def _expand_pin_names(name, cell_buses):
    """pin(A[3]), pin(A[9:0]) or plain names, as bit names."""
    match = re.fullmatch(r"(.+?)\[(\d+):(\d+)\]", name)
    if match:
        base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        return [f"{base}[{index}]" for index in range(first, last + step, step)]
    if name in cell_buses:
        return list(cell_buses[name])
    return [name]


def _related_pins(text, cell_buses):
    names = []
    for word in text.replace(",", " ").split():
        names.append(_expand_pin_names(word, cell_buses))
    return names


def _parse_function(text, cell_name, path, line):
    try:
        return compile_function(text)
    except ValueError as error:
        raise InputError(f"cell {cell_name}: {error}", path, line) from None


def _statetable_enable(table_text, inputs, clock_pin):
    """Latch data function of a clock-gate statetable, from the rows where the clock is low."""
    rows = [row.strip() for row in table_text.split(",") if row.strip()]
    others = [name for name in inputs if name != clock_pin]
    if clock_pin not in inputs or not others:
        return None
    clock_index = inputs.index(clock_pin)
    ones = []
    for bits in itertools.product("LH", repeat=len(others)):
        result = None
        for row in rows:
            fields = row.split(":")
            if len(fields) < 3:
                continue
            row_inputs = fields[0].split()
            if len(row_inputs) != len(inputs) or row_inputs[clock_index] not in ("L", "-"):
                continue
            wanted = [value for index, value in enumerate(row_inputs) if index != clock_index]
            if all(want in ("-", bit) for want, bit in zip(wanted, bits)):
                result = fields[2].strip()
                break
        if result not in ("L", "H"):
            return None
        if result == "H":
            ones.append(bits)
    if not ones:
        return compile_function("0")
    terms = []
    for bits in ones:
        literals = [name if bit == "H" else f"!{name}" for name, bit in zip(others, bits)]
        terms.append("(" + " & ".join(literals) + ")")
    expression = compile_function(" | ".join(terms))
    # Prefer the plain OR of the enables when the table says the same
    plain = compile_function(" | ".join(others))
    if all(expression.eval3(dict(zip(others, bits))) == plain.eval3(dict(zip(others, bits)))
           for bits in itertools.product((0, 1), repeat=len(others))):
        return plain
    return expression


def _build_cell(group, library_types, bus_naming, library_name, path):
    name = group.args[0] if group.args else ""
    cell = Cell(name=name, library=library_name, file=str(path))
    line = group.line

    # Collect bus bits first, since related_pin can name a whole bus
    for child in group.children:
        if child.name == "bus" and child.args:
            bits = _bus_bits(child, library_types, bus_naming)
            if bits is None:
                bits = []
                for sub in child.children:
                    if sub.name == "pin" and sub.args:
                        bits.extend(_expand_pin_names(sub.args[0], {}))
                bits = list(dict.fromkeys(bits))
            cell.buses[child.args[0]] = bits
        elif child.name == "bundle" and child.args:
            members = child.attrs.get("members")
            cell.buses[child.args[0]] = list(members[0]) if members else []
        elif child.name == "pg_pin" and child.args:
            cell.pg_pins.append(child.args[0])

    timing_groups = []

    def apply_pin_attrs(pin_names, source, inherited_direction=None):
        direction = source.first("direction", inherited_direction)
        if direction is not None:
            direction = direction.strip('"')
        for pin_name in pin_names:
            pin = cell.pins.get(pin_name)
            if pin is None:
                pin = cell.pins[pin_name] = Pin(pin_name, direction or "input")
            elif direction is not None and "direction" in source.attrs:
                pin.direction = direction
            function = source.first("function")
            if function is not None:
                pin.function = _parse_function(function, name, path, line)
            state_function = source.first("state_function")
            if state_function is not None:
                pin.state_function = _parse_function(state_function, name, path, line)
            three_state = source.first("three_state")
            if three_state is not None:
                pin.three_state = _parse_function(three_state, name, path, line)
            if source.first("clock", "").strip('"') == "true":
                pin.is_clock = True
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                         "clock_gate_out_pin"):
                if source.first(role, "").strip('"') == "true":
                    pin.clock_gate_role = role
        for sub in source.children:
            if sub.name == "timing":
                timing_groups.append((pin_names, sub))

    for child in group.children:
        if child.name == "pg_pin" and child.args:
            cell.port_order.append(child.args[0])
        elif child.name == "pin":
            for pin_arg in child.args:
                names = _expand_pin_names(pin_arg, {})
                apply_pin_attrs(names, child)
                cell.port_order.extend(names)
        elif child.name in ("bus", "bundle") and child.args:
            cell.port_order.append(child.args[0])
            bits = cell.buses.get(child.args[0], [])
            apply_pin_attrs(bits, child)
            for pin in (cell.pins[bit] for bit in bits):
                pin.bus = child.args[0]
            direction = child.first("direction")
            for sub in child.children:
                if sub.name == "pin" and sub.args:
                    apply_pin_attrs(_expand_pin_names(sub.args[0], cell.buses), sub, direction)

    # Build the timing arcs
    seen = set()
    for to_pins, timing in timing_groups:
        timing_type = timing.first("timing_type", "combinational").strip('"')
        given_sense = timing.first("timing_sense")
        related = timing.first("related_pin")
        if related is None:
            related = timing.first("related_bus_pins")
        if related is None:
            continue
        check = _is_check(timing_type)
        data_rf = "rise_fall"
        if check:
            tables = set(timing.attrs.get("@groups", ()))
            rise, fall = "rise_constraint" in tables, "fall_constraint" in tables
            if rise != fall:
                data_rf = "rise" if rise else "fall"
        for from_pins in _related_pins(related, cell.buses):
            if len(from_pins) == len(to_pins) and len(to_pins) > 1:
                pairs = zip(from_pins, to_pins)
            else:
                pairs = ((f, t) for f in from_pins for t in to_pins)
            for from_pin, to_pin in pairs:
                sense = given_sense.strip('"') if given_sense else None
                if sense is None:
                    function = cell.pins[to_pin].function if to_pin in cell.pins else None
                    if (timing_type == "combinational" and function is not None
                            and not check):
                        sense = function.sense(from_pin)
                    else:
                        sense = "non_unate"
                key = (from_pin, to_pin, timing_type, sense)
                if key in seen:
                    continue
                seen.add(key)
                cell.arcs.append(Arc(from_pin, to_pin, timing_type, sense, check, data_rf))

    # Read the sequential groups
    for child in group.children:
        if child.name in ("ff", "latch", "ff_bank", "latch_bank") and cell.seq is None:
            cell.seq = _build_seq(child, cell, path, line)
        elif child.name == "statetable":
            table = child.first("table", "")
            cell.statetable = (tuple(child.args), table)

    # Give each bit of a multi-bit flop its own view, with bundle members and indexed state.
    if cell.seq is not None and cell.seq.banks is not None:
        _expand_bank(cell)

    # OpenSTA gives every instance a pin for each state variable, so add them as internal pins.
    if cell.seq is not None:
        for seq in cell.seq.banks or [cell.seq]:
            for variable in seq.state_vars:
                if variable and variable not in cell.pins:
                    cell.pins[variable] = Pin(variable, "internal")

    _classify(cell, group, path, line)
    return cell


def _build_seq(group, cell, path, line):
    is_latch = group.name.startswith("latch")
    state_vars = tuple(group.args[:2])
    expression = group.first("enable" if is_latch else "clocked_on")
    clock_expr = _parse_function(expression, cell.name, path, line) if expression else None
    edge = None
    clock_pin = None
    if clock_expr is not None:
        tree = clock_expr.tree
        inverted = False
        while tree[0] == "not":
            inverted = not inverted
            tree = tree[1]
        if tree[0] == "v":
            clock_pin = tree[1]
        else:
            clock_pin = sorted(clock_expr.pins)[0] if clock_expr.pins else None
            inverted = clock_expr.sense(clock_pin) == "negative_unate" if clock_pin else False
        if is_latch:
            edge = "low" if inverted else "high"
        else:
            edge = "fall" if inverted else "rise"
    data = group.first("data_in" if is_latch else "next_state")
    next_state = _parse_function(data, cell.name, path, line) if data else None
    clear = group.first("clear")
    preset = group.first("preset")
    outputs = {}
    for pin in cell.pins.values():
        if pin.direction in ("output", "inout") and pin.function is not None:
            if pin.function.pins & set(state_vars):
                outputs[pin.name] = pin.function
    banks = None
    if group.name.endswith("_bank"):
        try:
            banks = [None] * int(group.args[2])
        except (IndexError, ValueError):
            raise InputError(f"cell {cell.name}: {group.name} needs a bit count", path,
                             line) from None
    return Seq(
        banks=banks,
        clock_pin=clock_pin,
        edge=edge,
        next_state=next_state,
        clear=_parse_function(clear, cell.name, path, line) if clear else None,
        preset=_parse_function(preset, cell.name, path, line) if preset else None,
        state_vars=state_vars,
        outputs=outputs,
        clock_expr=clock_expr,
        clear_preset_var1=group.first("clear_preset_var1"),
        clear_preset_var2=group.first("clear_preset_var2"),
        is_latch=is_latch,
    )


def _expand_bank(cell):
    seq = cell.seq
    width = len(seq.banks)
    views = []
    for index in range(width):
        mapping = {name: members[index] for name, members in cell.buses.items()
                   if len(members) == width}
        mapping.update({variable: f"{variable}[{index}]" for variable in seq.state_vars})
        outputs = {}
        for pin in cell.pins.values():
            if pin.bus in mapping and pin.name == mapping[pin.bus] and pin.function is not None:
                pin.function = rename_pins(pin.function, mapping)
                if pin.function.pins & set(mapping.values()):
                    outputs[pin.name] = pin.function
        views.append(Seq(
            clock_pin=seq.clock_pin, edge=seq.edge,
            next_state=rename_pins(seq.next_state, mapping),
            clear=rename_pins(seq.clear, mapping), preset=rename_pins(seq.preset, mapping),
            state_vars=tuple(f"{variable}[{index}]" for variable in seq.state_vars),
            outputs=outputs, clock_expr=seq.clock_expr,
            clear_preset_var1=seq.clear_preset_var1, clear_preset_var2=seq.clear_preset_var2,
            is_latch=seq.is_latch))
    first = views[0]
    first.banks = views
    cell.seq = first


def _classify(cell, group, path, line):
    signal_pins = [pin for pin in cell.pins.values() if pin.direction != "internal"]
    inputs = [pin for pin in signal_pins if pin.direction == "input"]
    outputs = [pin for pin in signal_pins if pin.direction in ("output", "inout")]
    gating = group.first("clock_gating_integrated_cell")
    sequential_arcs = any(arc.is_check or arc.timing_type in SEQUENTIAL_ARC_TYPES
                          for arc in cell.arcs)
    clock_pins = [pin.name for pin in signal_pins if pin.is_clock]

    if not signal_pins:
        cell.kind = "physical"
    elif gating is not None:
        cell.kind = "clock_gate"
        cell.icg = _build_icg(cell, gating.strip('"'))
        if cell.icg.clock_pin:
            clock_pins.insert(0, cell.icg.clock_pin)
    elif cell.seq is not None:
        cell.kind = "latch" if cell.seq.is_latch else "flop"
        if cell.seq.clock_pin:
            clock_pins.insert(0, cell.seq.clock_pin)
    elif cell.buses or sequential_arcs:
        cell.kind = "macro"
    elif outputs and not inputs and all(pin.function is not None and
                                        pin.function.constant() is not None for pin in outputs):
        cell.kind = "tie"
        cell.tie_value = outputs[0].function.constant()
    elif len(inputs) == 1 and len(outputs) == 1 and outputs[0].function is not None:
        function = outputs[0].function
        source = inputs[0].name
        if function.tree == ("v", source):
            cell.kind = "buffer"
        elif function.tree == ("not", ("v", source)):
            cell.kind = "inverter"

    # Self-related pulse-width checks (IHP RESET_B, SET_B) do not make a clock pin.
    registered = cell.kind in ("flop", "latch", "clock_gate", "macro")
    for arc in cell.arcs:
        if arc.timing_type.startswith(CLOCK_CHECK_PREFIXES) and registered:
            clock_pins.append(arc.from_pin)
        elif arc.timing_type.startswith(("min_pulse_width", "minimum_period")):
            pin = cell.pins.get(arc.from_pin)
            if pin is not None and pin.is_clock:
                clock_pins.append(arc.from_pin)
    # Take a macro's clock pins from its clock-to-output arcs, as all_registers -clock_pins does:
    # a pin with setup and hold checks but no such arc (the IHP SRAMs' A_BIST_CLK) is no register
    # clock pin for the timer, and one with such an arc is, clock flag or not
    if cell.kind == "macro":
        launching = {arc.from_pin for arc in cell.arcs
                     if arc.timing_type in SEQUENTIAL_ARC_TYPES}
        clock_pins = [pin for pin in clock_pins if pin in launching] + \
            [pin.name for pin in signal_pins if pin.name in launching]
    if registered:
        cell.clock_pins = list(dict.fromkeys(clock_pins))
    else:
        cell.clock_pins = []


def _build_icg(cell, kind):
    clock_pin = output_pin = None
    enables = []
    tests = []
    for pin in cell.pins.values():
        role = pin.clock_gate_role
        if role == "clock_gate_clock_pin":
            clock_pin = pin.name
        elif role == "clock_gate_enable_pin":
            enables.append(pin.name)
        elif role == "clock_gate_test_pin":
            tests.append(pin.name)
        elif role == "clock_gate_out_pin":
            output_pin = pin.name
    if clock_pin is None:
        clock_pin = next((pin.name for pin in cell.pins.values() if pin.is_clock), None)
    if output_pin is None:
        output_pin = next((pin.name for pin in cell.pins.values() if pin.direction == "output"),
                          None)
    enable_pins = enables + tests
    enable_function = None
    if cell.statetable is not None and clock_pin:
        inputs = cell.statetable[0][0].split() if cell.statetable[0] else []
        enable_function = _statetable_enable(cell.statetable[1], inputs, clock_pin)
    if enable_function is None and enable_pins:
        enable_function = compile_function(" | ".join(enable_pins))
    return Icg(clock_pin=clock_pin, enable_pins=enable_pins, output_pin=output_pin, kind=kind,
               enable_function=enable_function)


_TIME_UNITS = {"1ps": 0.001, "10ps": 0.01, "100ps": 0.1, "1ns": 1.0, "10ns": 10.0,
               "100ns": 100.0, "1us": 1000.0}


def _time_unit(root, path):
    library = root.children[0]
    text = library.first("time_unit", "1ns").strip('"').replace(" ", "").lower()
    if text not in _TIME_UNITS:
        raise InputError(f"unsupported time_unit {text!r}", path)
    return _TIME_UNITS[text]


# Scales in SI units where a library leaves a unit out, as the timer reads it
DEFAULT_UNITS = {"time": 1e-9, "capacitance": 1e-12, "resistance": 1.0, "voltage": 1.0,
                 "current": 1e-3, "power": 1.0, "distance": 1e-6}
_UNIT_ATTRIBUTES = (("time", "time_unit", "s"), ("resistance", "pulling_resistance_unit", "ohm"),
                    ("voltage", "voltage_unit", "v"), ("current", "current_unit", "a"),
                    ("power", "leakage_power_unit", "w"), ("distance", "distance_unit", "m"))
_SCALE_PREFIXES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0, "k": 1e3,
                   "M": 1e6}


def _scaled(text, suffix):
    text = str(text).strip().strip('"').replace(" ", "")
    found = re.match(r"^([0-9.]*)([fpnumkM]?)" + suffix + "$", text, re.I)
    if not found or found.group(2).lower() != found.group(2) and found.group(2) != "M":
        return None
    try:
        return float(found.group(1) or 1) * _SCALE_PREFIXES[found.group(2)]
    except ValueError:
        return None


def _units(library):
    """The library's units as scales in SI units, None for one that cannot be read."""
    units = dict(DEFAULT_UNITS)
    for unit, attribute, suffix in _UNIT_ATTRIBUTES:
        text = library.first(attribute)
        if text is not None:
            units[unit] = _scaled(text, suffix)
    load = library.first("capacitive_load_unit")
    if load:
        scale = _scaled(load[1], "f") if len(load) == 2 else None
        try:
            units["capacitance"] = float(load[0]) * scale if scale is not None else None
        except ValueError:
            units["capacitance"] = None
    return units


def _bus_naming_function(style):
    style = (style or "%s[%d]").strip('"')
    if style == "%s[%d]":
        return lambda name, index: f"{name}[{index}]"
    return lambda name, index: style.replace("%s", name, 1).replace("%d", str(index), 1)


def _read_text(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode("latin-1")


def _parse_file(path):
    text = _read_text(path)
    root = _scan(text, path)
    libraries = [child for child in root.children if child.name == "library"]
    if len(libraries) != 1:
        raise InputError("expected one library group", path)
    library_group = libraries[0]
    library_name = library_group.args[0] if library_group.args else Path(path).stem
    library_types = {}
    for child in library_group.children:
        if child.name == "type" and child.args:
            try:
                start = int(child.first("bit_from", "0"))
                stop = int(child.first("bit_to", "0"))
            except ValueError:
                raise InputError(f"bad bus type {child.args[0]}", path) from None
            library_types[child.args[0]] = (start, stop)
    bus_naming = _bus_naming_function(library_group.first("bus_naming_style"))
    cells = []
    for child in library_group.children:
        if child.name == "cell":
            cell_types = dict(library_types)
            for sub in child.children:
                if sub.name == "type" and sub.args:
                    cell_types[sub.args[0]] = (int(sub.first("bit_from", "0")),
                                               int(sub.first("bit_to", "0")))
            cells.append(_build_cell(child, cell_types, bus_naming, library_name, path))
    return library_name, _time_unit(root, path), _units(library_group), cells


# Cache

def cache_root(cache_dir=None):
    """Cache folder: the argument, else $MAYPOLE_CACHE, else ~/.cache/maypole."""
    if cache_dir:
        return Path(cache_dir)
    if os.environ.get("MAYPOLE_CACHE"):
        return Path(os.environ["MAYPOLE_CACHE"])
    home = os.environ.get("HOME")
    if home and os.path.isdir(home) and os.access(home, os.W_OK):
        return Path(home) / ".cache" / "maypole"
    # Fall back to the temporary folder when HOME is empty or read-only.
    return Path(tempfile.gettempdir()) / f"maypole-cache-{os.getuid()}"


def _store(path, value):
    path.parent.mkdir(parents=True, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=path.parent, prefix=".tmp-")
    try:
        with os.fdopen(handle, "wb") as stream:
            pickle.dump(value, stream, protocol=pickle.HIGHEST_PROTOCOL)
        os.replace(temporary, path)
    except BaseException:
        if os.path.exists(temporary):
            os.unlink(temporary)
        raise


def _load(path):
    try:
        with open(path, "rb") as stream:
            return pickle.load(stream)
    except (OSError, pickle.UnpicklingError, EOFError, AttributeError, ImportError):
        return None


def content_key(paths, salt=""):
    digest = hashlib.sha256(salt.encode())
    for path in paths:
        digest.update(b"\0file\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
    return digest.hexdigest()


# Entry point

def read_liberty(paths, cache_dir=None):
    """Read Liberty files in order; the first definition of a cell wins, as in OpenSTA."""
    if isinstance(paths, (str, os.PathLike)):
        paths = [paths]
    paths = [str(path) for path in paths]
    if not paths:
        raise InputError("no Liberty files given")
    for path in paths:
        if not os.path.isfile(path):
            raise InputError("Liberty file not found", path)

    key = content_key(paths, PARSER_VERSION)
    cache_file = None
    try:
        cache_file = cache_root(cache_dir) / "liberty" / f"{key}.pkl"
    except OSError:
        cache_file = None
    if cache_file is not None and cache_file.is_file():
        library = _load(cache_file)
        if isinstance(library, Library):
            library.files = list(paths)
            return library

    library = Library(files=list(paths))
    for index, path in enumerate(paths):
        library_name, unit, units, cells = _parse_file(path)
        library.names.append(library_name)
        library.file_time_units[path] = unit
        if index == 0:
            library.time_unit_ns = unit
            library.units = units
        for cell in cells:
            if cell.name in library.cells:
                library.duplicates.append((cell.name, path))
                continue
            library.cells[cell.name] = cell

    if cache_file is not None:
        try:
            _store(cache_file, library)
        except OSError:
            pass
    return library
