#!/usr/bin/env python3
"""Vector unit reset-domain check"""

import json
import sys

TOP = "vector_unit"
CLOCK_PORTS = {"clk_core": "core", "clk_rbus": "rbus"}
RESET_PORTS = {"rst_core_n": "core", "rst_rbus_n": "rbus"}

# Cells that pass a clock or a reset through unchanged or inverted: type, input
TRANSPARENT = {
    "BUFx2_ASAP7_75t_R": "A",
    "INVx1_ASAP7_75t_R": "A",
    "$not": "A",
    "$logic_not": "A",
    "$pos": "A",
    "$buf": "A",
    "$_BUF_": "A",
    "$_NOT_": "A",
}

# Clock mux and clock gate: type, clock inputs. The mux selects (A2, B2) are not clocks.
CLOCK_CELLS = {
    "AO22x1_ASAP7_75t_R": ("A1", "B1"),
    "ICGx1_ASAP7_75t_R": ("CLK",),
}

# Registers and macros: type, clock pin, asynchronous pins, output pin
REGISTERS = {
    "$dff": ("CLK", (), "Q"),
    "$dffe": ("CLK", (), "Q"),
    "$sdff": ("CLK", (), "Q"),
    "$sdffe": ("CLK", (), "Q"),
    "$sdffce": ("CLK", (), "Q"),
    "$adff": ("CLK", ("ARST",), "Q"),
    "$adffe": ("CLK", ("ARST",), "Q"),
    "$aldff": ("CLK", ("ALOAD", "AD"), "Q"),
    "$aldffe": ("CLK", ("ALOAD", "AD"), "Q"),
    "$dffsr": ("CLK", ("SET", "CLR"), "Q"),
    "$dffsre": ("CLK", ("SET", "CLR"), "Q"),
    "$memwr_v2": ("CLK", (), None),
    "DFFASRHQNx1_ASAP7_75t_R": ("CLK", ("RESETN", "SETN"), "QN"),
    "fakeram7_256x32": ("clk", (), "rd_out"),
}

# Read ports are registers only when clocked; an unclocked one is logic
CLOCKED_READ = ("CLK", ("ARST",), "DATA")

# Other state elements that the check cannot judge
STATEFUL = {"$sr", "$ff", "$dlatch", "$adlatch", "$dlatchsr", "$mem", "$mem_v2", "$memrd",
            "$memwr", "$fsm"}


def is_stateful(ctype):
    if ctype in STATEFUL:
        return True
    return ctype.startswith("$_") and any(key in ctype for key in ("DFF", "DLATCH", "SR_", "FF_"))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: reset_domains.py NETLIST.json")
    netlist = json.load(open(sys.argv[1]))
    if TOP not in netlist["modules"]:
        print(f"vu-reset-domains: ERROR no module {TOP} in {sys.argv[1]}")
        print("vu-reset-domains: FAIL")
        sys.exit(1)
    module = netlist["modules"][TOP]
    cells = module["cells"]

    # Name every bit after a user net where there is one
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: item[0].startswith("$")):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

    # Drivers of every bit: a port, or a cell output
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = ("port", name)
    for name, cell in cells.items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    drivers[bit] = ("cell", name)

    # A reduction of several bits is logic, not an inverter
    def transparent_input(cell):
        bits = cell["connections"][TRANSPARENT[cell["type"]]] if cell["type"] in TRANSPARENT else []
        return bits[0] if len(bits) == 1 else None

    def register_pins(cell):
        ctype = cell["type"]
        if ctype == "$memrd_v2":
            return CLOCKED_READ if int(cell["parameters"]["CLK_ENABLE"], 2) else None
        return REGISTERS.get(ctype)

    def clock_domains(bit):
        found = set()
        stack = [bit]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if not isinstance(bit, int):
                raise ValueError(f"clock tied to {bit}")
            kind, name = drivers.get(bit, ("none", None))
            if kind == "port":
                if name not in CLOCK_PORTS:
                    raise ValueError(f"clock from port {name}")
                found.add(CLOCK_PORTS[name])
                continue
            if kind != "cell":
                raise ValueError(f"clock net {names.get(bit, bit)} has no driver")
            cell = cells[name]
            ctype = cell["type"]
            pins = register_pins(cell)
            if transparent_input(cell) is not None:
                stack.append(transparent_input(cell))
            elif ctype in CLOCK_CELLS:
                for pin in CLOCK_CELLS[ctype]:
                    stack += cell["connections"][pin]
            elif pins is not None:
                stack += cell["connections"][pins[0]]
            else:
                raise ValueError(f"clock through {ctype} {name}")
        return found

    def register_domain(name):
        cell = cells[name]
        domains = clock_domains(cell["connections"][register_pins(cell)[0]][0])
        if len(domains) != 1:
            raise ValueError(f"clocked from {sorted(domains)}")
        return domains.pop()

    # Walk back from a reset pin to ports and registers. Each source is reported with the
    # first cell on its path that is not a buffer or inverter, if any.
    def reset_sources(bit):
        found = set()
        stack = [(bit, None)]
        seen = set()
        while stack:
            bit, through = stack.pop()
            if (bit, through is None) in seen:
                continue
            seen.add((bit, through is None))
            if not isinstance(bit, int):
                if bit not in ("0", "1"):
                    found.add(("undriven", f"constant {bit}", through))
                continue
            kind, name = drivers.get(bit, ("none", None))
            if kind == "port":
                found.add((RESET_PORTS.get(name, f"port {name}"), name, through))
                continue
            if kind != "cell":
                found.add(("undriven", names.get(bit, str(bit)), through))
                continue
            cell = cells[name]
            ctype = cell["type"]
            if transparent_input(cell) is not None:
                stack.append((transparent_input(cell), through))
                continue
            if register_pins(cell) is not None:
                try:
                    domain = register_domain(name)
                except ValueError as error:
                    domain = f"unknown clock, {error}"
                found.add((domain, names.get(bit, name), through))
                continue
            if is_stateful(ctype):
                found.add((f"unsupported {ctype}", name, through))
                continue

            # Any other cell is logic in the reset path: follow all its inputs
            for input_pin, direction in cell.get("port_directions", {}).items():
                if direction == "input":
                    stack += [(input_bit, through or f"{ctype} at {names.get(bit, name)}")
                              for input_bit in cell["connections"][input_pin]]
        return found

    # Refuse state elements that the tables do not describe
    errors = 0
    for name in sorted(cells):
        ctype = cells[name]["type"]
        known = ctype in TRANSPARENT or ctype in CLOCK_CELLS or register_pins(cells[name]) is not None
        if not known and (is_stateful(ctype) or not ctype.startswith("$")):
            print(f"vu-reset-domains: ERROR {name}: cell type {ctype} is not described")
            errors += 1

    # Check every asynchronous pin of every register
    registers = checked = tied = 0
    for name in sorted(cells):
        cell = cells[name]
        pins = register_pins(cell)
        if pins is None:
            continue
        clock_pin, async_pins, output_pin = pins
        registers += 1
        if output_pin is not None:
            output = names.get(cell["connections"][output_pin][0], name)
        else:
            output = cell["parameters"]["MEMID"].lstrip("\\") + " write port"
        try:
            domain = register_domain(name)
        except ValueError as error:
            print(f"vu-reset-domains: ERROR {output}: {error}")
            errors += 1
            continue
        for pin in async_pins:
            for bit in cell["connections"][pin]:
                if bit in ("0", "1"):
                    tied += 1
                    continue
                checked += 1
                for source_domain, source, through in sorted(reset_sources(bit), key=str):
                    if source_domain != domain or through is not None:
                        path = f" through {through}" if through else ""
                        print(f"vu-reset-domains: ERROR {output} ({domain} clock): {pin} from "
                              f"{source}{path} ({source_domain})")
                        errors += 1

    print(f"vu-reset-domains: {registers} registers and macros, {checked} asynchronous pins "
          f"checked, {tied} tied off, {errors} errors")
    if checked == 0 or errors:
        print("vu-reset-domains: FAIL")
        sys.exit(1)
    print("vu-reset-domains: PASS")


if __name__ == "__main__":
    main()
