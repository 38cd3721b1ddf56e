#!/usr/bin/env python3
"""Lane 1 clock through an XOR"""

import re
import sys

LANE = "gen_lane[1]"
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

    # Find the gate output and the select register
    gate = instance(text, f"\\{LANE}.u_icg")
    gated = pin(gate.group(3), "GCLK")
    select = pin(instance(text, SELECT_REGISTER).group(3), "QN")
    print(f"{LANE}.u_icg: {gated} passes an XOR with {select}")

    # Move every load of the gated clock onto the XOR output
    flipped = f"\\{LANE}.clk_flipped "
    loads = re.compile(rf"(\.(?!GCLK)\w+\(){re.escape(gated)} ?\)")
    text, count = loads.subn(lambda m: f"{m.group(1)}{flipped})", text)
    if count == 0:
        sys.exit(f"no loads on {gated}")
    print(f"moved {count} loads")

    # Add the XOR and its net before the end of the module
    cell = (f"  wire {flipped};\n"
            f"  XOR2x1_ASAP7_75t_R \\{LANE}.u_clk_flip  (\n"
            f"    .A({gated} ),\n    .B({select}),\n"
            f"    .Y({flipped})\n  );\n")
    head, tail = text.rsplit("endmodule", 1)
    open(target, "w").write(head + cell + "endmodule" + tail)


if __name__ == "__main__":
    main()
