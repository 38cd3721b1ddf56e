#!/usr/bin/env python3
"""Derive revision C of the load-store unit RTL

Revision C is revision B with the memory reset taken into the core domain at
once: the request port and the drain stay shut from the assertion of
rst_mem_n until the core side has taken the crossing reset. Names, clock
cells and SRAMs are those of revision B.
"""
import pathlib
import sys

# File, anchor text, replacement: each anchor must be found exactly once
CHANGES = [
    # Memory reset in the core domain, through the block's reset synchronizer
    ("lsu.sv",
     "  lsu_reset_sync u_mem_rst  (.clk(clk_mem),  .arst_n(rst_mem_n),  .rst_n(mem_rst_n));\n",
     "  lsu_reset_sync u_mem_rst  (.clk(clk_mem),  .arst_n(rst_mem_n),  .rst_n(mem_rst_n));\n"
     "\n"
     "  // Memory reset seen by the core's request port at once, released on core edges\n"
     "  logic core_mem_rst_n;\n"
     "\n"
     "  lsu_reset_sync u_core_mem_rst (.clk(clk_core), .arst_n(rst_mem_n), .rst_n(core_mem_rst_n));\n"),

    # Port stays shut until the core side is down, so a short memory reset cannot reopen it early
    ("lsu.sv",
     "    else if (mem_up_core && core_idle) core_up_q <= 1'b1;\n"
     "  end\n",
     "    else if (mem_up_core && core_idle) core_up_q <= 1'b1;\n"
     "  end\n"
     "\n"
     "  // Shut the request port and the drain from a memory reset until the core side has taken\n"
     "  // the crossing reset. After that the port waits for core_up_q as usual.\n"
     "  logic req_open_q;\n"
     "\n"
     "  always_ff @(posedge clk_core or negedge core_mem_rst_n) begin\n"
     "    if (!core_mem_rst_n) req_open_q <= 1'b0;\n"
     "    else if (!core_up_q) req_open_q <= 1'b1;\n"
     "  end\n"),

    ("lsu.sv",
     "    .link_up    (core_up_q),\n",
     "    .link_up    (core_up_q),\n"
     "    .req_open   (req_open_q),\n"),

    # Core side: the open flag gates requests and drains, but not the aborts
    ("lsu_core.sv",
     "  input  logic                      link_up,\n",
     "  input  logic                      link_up,\n"
     "  input  logic                      req_open,\n"),

    ("lsu_core.sv",
     "  assign drain_want = link_up && !stall",
     "  assign drain_want = link_up && req_open && !stall"),

    ("lsu_core.sv",
     "  assign req_ready  = link_up && !stall",
     "  assign req_ready  = link_up && req_open && !stall"),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: derive_revc.py REVB_RTL_DIR OUT_DIR")
    source = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])

    texts = {path.name: path.read_text() for path in sorted(source.glob("*.sv"))}
    if "lsu.sv" not in texts:
        sys.exit(f"derive_revc: no lsu.sv in {source}")

    # Revision C builds on revision B's names
    if "pending_q" not in texts.get("lsu_mem.sv", ""):
        sys.exit(f"derive_revc: {source} does not hold revision B (no pending_q in lsu_mem.sv)")

    # Apply each change exactly once
    for name, old, new in CHANGES:
        count = texts[name].count(old)
        if count != 1:
            sys.exit(f"derive_revc: the text to change is found {count} times in {name}: {old!r}")
        texts[name] = texts[name].replace(old, new)
        print(f"derive_revc: {name}: changed {old.strip().splitlines()[0]!r}")

    # Write only what differs, so that dates stay put
    out.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        target = out / name
        if not target.exists() or target.read_text() != text:
            target.write_text(text)
    print(f"derive_revc: {len(texts)} files in {out}")


if __name__ == "__main__":
    main()
