#!/usr/bin/env python3
"""Derive revision B of the vector unit RTL

Revision B is revision A with registers and one generate block renamed, as a
resynthesized drop would have them. The logic is unchanged.
"""
import pathlib
import re
import sys

# File, old name, new name. Order matters within a file: a name that is
# reused (sync_q) is renamed away before its new owner takes it.
RENAMES = [
    # Synchronizer stages: the first stage becomes meta_q, the second takes sync_q
    ("vu_sync.sv", "sync_q", "meta_q"),
    ("vu_sync.sv", "sync2_q", "sync_q"),
    ("vu_async_fifo.sv", "sync2_q", "sync_q"),
    ("vu_handshake.sv", "sync2_q", "sync_q"),
    ("vector_unit.sv", "sync2_q", "sync_q"),

    # Lane pipeline registers
    ("vu_lane.sv", "op1_q", "opcode1_q"),
    ("vu_lane.sv", "opd1_q", "operand1_q"),
    ("vu_lane.sv", "addr1_q", "ram_addr_q"),
    ("vu_lane.sv", "alu3_q", "alu_q"),
    ("vu_lane.sv", "low3_q", "part_low_q"),
    ("vu_lane.sv", "high3_q", "part_high_q"),

    # Core pipeline registers and the capture generate block
    ("vu_core.sv", "flight_q", "inflight_q"),
    ("vu_core.sv", "sum_q", "total_q"),
    ("vu_core.sv", "gen_capture", "gen_collect"),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: derive_revb.py REVA_RTL_DIR OUT_DIR")
    source = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)

    texts = {path.name: path.read_text() for path in sorted(source.glob("*.sv"))}

    # Rename whole identifiers only
    for name, old, new in RENAMES:
        pattern = re.compile(rf"(?<![\w$]){re.escape(old)}(?![\w$])")
        texts[name], count = pattern.subn(new, texts[name])
        if count == 0:
            sys.exit(f"derive_revb: {old} not found in {name}")
        print(f"derive_revb: {name}: {old} -> {new} ({count})")

    # Write only what differs, so that dates stay put
    for name, text in texts.items():
        target = out / name
        if not target.exists() or target.read_text() != text:
            target.write_text(text)
    print(f"derive_revb: {len(texts)} files in {out}")


if __name__ == "__main__":
    main()
