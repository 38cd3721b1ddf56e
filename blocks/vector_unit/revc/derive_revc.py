#!/usr/bin/env python3
"""Derive revision C of the vector unit RTL"""
import argparse
import pathlib
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent

# Module files of revision A, their revision C module and file names
MODULES = {
    "vu_sync": "vec_sync",
    "vu_reset_sync": "vec_reset_sync",
    "vu_async_fifo": "vec_async_fifo",
    "vu_handshake": "vec_handshake",
    "vu_lane": "vec_lane",
    "vu_rbus": "vec_regs",
    "vu_core": "vec_ctrl",
}

# Modules that share a file with another, renamed with them
SHARED_MODULES = {
    "vu_cross_reset": "vec_cross_reset",
}
MODULE_NAMES = {**MODULES, **SHARED_MODULES}

# Instances and generate blocks, renamed in every file. The two flag
# synchronizers swap names, since revision C names a synchronizer after the
# domain it enters.
INSTANCES = {
    "u_core": "u_ctrl",
    "u_rbus": "u_regs",
    "u_cmd_fifo": "u_cmdq",
    "u_rbus_sync": "u_core_sync",
    "u_core_sync": "u_rbus_sync",
    "u_status_hs": "u_status_xfer",
    "gen_lane": "g_lane",
    "gen_capture": "g_capture",
    "gen_tree": "g_tree",
}

# Connections that the restructure changes: statement key, old text, new text
RECONNECT = [
    ("u_core", "(core_up_q && rbus_up_core)", "(core_confirmed)"),
    ("u_core", "(!cmd_empty && core_up_q)", "(!cmd_empty && core_up)"),
    ("u_core_sync", "(core_up_q)", "(core_up)"),
    ("u_rbus_sync", "rbus_up_q}", "rbus_up}"),
]

# Templates of the new and restructured modules, with the module they hold
TEMPLATES = {
    "vector_unit.sv.in": "vector_unit.sv",
    "vec_clocking.sv.in": "vec_clocking.sv",
    "vec_lane_array.sv.in": "vec_lane_array.sv",
    "vec_bus_side.sv.in": "vec_bus_side.sv",
    "vec_crossing.sv.in": "vec_crossing.sv",
}

# Testbench probes below the top: revision A path, revision C path
PROBES = {
    "gen_lane": "u_lanes.g_lane",
    "u_cmd_fifo": "u_cdc.u_cmdq",
    "u_core": "u_ctrl",
    "u_status_hs": "u_cdc.u_status_xfer",
    "u_rbus": "u_bus.u_regs",
    "u_core_xrst": "u_clocking.u_core_xrst",
    "u_rbus_xrst": "u_clocking.u_rbus_xrst",
}


def rename(text, table):
    # Rename in one pass, so that names can swap
    names = "|".join(re.escape(old) for old in sorted(table, key=len, reverse=True))
    return re.sub(rf"(?<![\w$.])({names})(?![\w$])", lambda m: table[m.group(1)], text)


def split_top(text):
    """Return the header of the top module and its body split into keyed statements."""
    head, rest = text.split(");\n", 1)
    header = head.split("\n", 1)[1] + ");\n"
    body = rest.rsplit("endmodule", 1)[0]

    # Split at blank lines outside begin/end and parentheses
    groups, current, depth = [], [], 0
    for line in body.split("\n"):
        code = line.split("//")[0]
        if not line.strip() and depth == 0:
            if current:
                groups.append(current)
            current = []
            continue
        current.append((line, depth))
        depth += len(re.findall(r"\bbegin\b|\(", code)) - len(re.findall(r"\bend\b|\)", code))
    if current:
        groups.append(current)

    # Drop top-level declarations, which each new module makes for itself, and key the rest
    statements, comment = [], []
    for group in groups:
        lines = [line for line, level in group if level > 0 or not re.match(r"\s*logic\b", line)]
        code = [line for line in lines if not line.strip().startswith("//")]
        if not code:
            comment = [line for line in lines if line.strip()]
            continue
        if not lines[0].strip().startswith("//"):
            lines = comment + lines
        comment = []
        text = "\n".join(lines) + "\n"
        keys = set(re.findall(r"\b(u_\w+)\s*\(", text))
        keys |= set(re.findall(r"begin\s*:\s*(\w+)", text))
        keys |= set(re.findall(r"(\w+)\s*<=", text))
        keys |= set(re.findall(r"assign\s+(\w+)", text))
        keys |= set(re.findall(r"localparam\s+[^=]*?\b(\w+)\s*=", text))
        statements.append({"keys": keys, "text": text, "used": 0})
    return header, statements


def fill(template, header, statements):
    out = []
    for line in template.splitlines(keepends=True):
        match = re.match(r"\s*// @@ (\w+)\s*$", line)
        if not match:
            out.append(line)
            continue
        key = match.group(1)
        if key == "header":
            out.append(header)
            continue
        found = [s for s in statements if key in s["keys"]]
        if len(found) != 1:
            sys.exit(f"derive_revc: {key} is in {len(found)} statements of revision A")
        found[0]["used"] += 1
        out.append(found[0]["text"] + "\n")
    return "".join(out)


def derive_rtl(rtl, out):
    texts = {}

    # Leaf modules, renamed
    for old, new in MODULES.items():
        text = (rtl / f"{old}.sv").read_text()
        if not re.search(rf"^module {old}\b", text, re.M):
            sys.exit(f"derive_revc: {old}.sv does not define {old}")
        texts[f"{new}.sv"] = rename(rename(text, MODULE_NAMES), INSTANCES)
    texts["vu_pkg.sv"] = (rtl / "vu_pkg.sv").read_text()

    # Cut revision A's top level into statements, each to be placed exactly once
    header, statements = split_top((rtl / "vector_unit.sv").read_text())
    for key, old, new in RECONNECT:
        found = [s for s in statements if key in s["keys"]]
        if len(found) != 1 or found[0]["text"].count(old) != 1:
            sys.exit(f"derive_revc: {old} not found once in {key}")
        found[0]["text"] = found[0]["text"].replace(old, new)

    # Fill the templates
    for template, name in TEMPLATES.items():
        text = fill((HERE / template).read_text(), header, statements)
        texts[name] = rename(rename(text, MODULE_NAMES), INSTANCES)
    for statement in statements:
        if statement["used"] != 1:
            keys = " ".join(sorted(statement["keys"]))
            sys.exit(f"derive_revc: statement of {keys} placed {statement['used']} times")
    print(f"derive_revc: {len(statements)} top-level statements of revision A placed once each")

    write(texts, out)


def derive_tb(tb, out):
    texts = {path.name: path.read_text() for path in sorted(tb.glob("*.sv"))}

    # Rename the probes below the top
    text = texts["vu_tb.sv"]
    for old, new in PROBES.items():
        text, count = re.subn(rf"\bdut\.{re.escape(old)}(?![\w$])", f"dut.{new}", text)
        if count == 0:
            sys.exit(f"derive_revc: no probe dut.{old} in vu_tb.sv")
        print(f"derive_revc: vu_tb.sv: dut.{old} -> dut.{new} ({count})")
    texts["vu_tb.sv"] = text
    write(texts, out)


def write(texts, out):
    # Write only what differs, so that dates stay put
    out.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        target = out / name
        if not target.exists() or target.read_text() != text:
            target.write_text(text)
    stale = sorted(p.name for p in out.glob("*.sv") if p.name not in texts)
    for name in stale:
        (out / name).unlink()
    print(f"derive_revc: {len(texts)} files in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("rtl", type=pathlib.Path, help="revision A RTL folder")
    parser.add_argument("out", type=pathlib.Path, help="revision C RTL folder to write")
    parser.add_argument("--tb", type=pathlib.Path, help="revision A testbench folder")
    parser.add_argument("--tb-out", type=pathlib.Path, help="revision C testbench folder to write")
    args = parser.parse_args()
    if bool(args.tb) != bool(args.tb_out):
        parser.error("--tb and --tb-out go together")

    derive_rtl(args.rtl, args.out)
    if args.tb:
        derive_tb(args.tb, args.tb_out)


if __name__ == "__main__":
    main()
