#!/usr/bin/env python3
"""Lane 0 clock gate bypass"""

import re
import sys

LANE = "gen_lane[0]"
SELECT_REGISTER = r"\u_core.cap_valid_q$"


def instance(text, prefix):
    """Return the one instance whose name is prefix or starts with it."""
    found = [m for m in re.finditer(r"^  (\S+) (\S+)\s+\((.*?)\n  \);", text, re.S | re.M)
             if m.group(2) == prefix or m.group(2).startswith(prefix + "$")
             or prefix.endswith("$") and m.group(2).startswith(prefix)]
    if len(found) != 1:
        sys.exit(f"expected one instance {prefix}, found {len(found)}")
    return found[0]


def pin(block, name):
    match = re.search(rf"\.{name}\((.*?)\)", block)
    if not match:
        sys.exit(f"pin {name} not found")
    return match.group(1).strip()


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # Find the gate, its clock and output, and the select register
    gate = instance(text, f"\\{LANE}.u_icg")
    clock = pin(gate.group(3), "CLK")
    gated = pin(gate.group(3), "GCLK")
    select = pin(instance(text, SELECT_REGISTER).group(3), "QN")
    print(f"bypass {LANE}.u_icg: {clock} or'ed onto {gated} under {select}")

    # Move every load of the gated clock onto the bypass output
    bypassed = f"\\{LANE}.clk_bypass "
    loads = re.compile(rf"(\.(?!GCLK)\w+\(){re.escape(gated)} ?\)")
    text, count = loads.subn(lambda m: f"{m.group(1)}{bypassed})", text)
    if count == 0:
        sys.exit(f"no loads on {gated}")
    print(f"moved {count} loads")

    # Add the bypass cell and its net before the end of the module
    cell = (f"  wire {bypassed};\n"
            f"  AO21x1_ASAP7_75t_R \\{LANE}.u_icg_bypass  (\n"
            f"    .A1({clock}),\n    .A2({select}),\n    .B({gated} ),\n"
            f"    .Y({bypassed})\n  );\n")
    head, tail = text.rsplit("endmodule", 1)
    open(target, "w").write(head + cell + "endmodule" + tail)


if __name__ == "__main__":
    main()
