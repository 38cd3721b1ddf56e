#!/usr/bin/env python3
"""Planted RTL faults that the LSU testbench must catch."""

import pathlib
import shutil
import subprocess
import sys

TB_DIR = pathlib.Path(__file__).resolve().parent
BLOCK_DIR = TB_DIR.parent
RTL_DIR = BLOCK_DIR / "rtl"

# Each fault edits one line of a scratch copy of the RTL and runs at the size given. Faults
# of revision A run with its listed fault, so a fault is caught only by another error.
FAULTS = [
    ("forward-oldest", "lsu_core.sv",
     "      if (by_age[k]) youngest = SQ_AW'(k);",
     "      if (by_age[k] && youngest == '0 && !by_age[0]) youngest = SQ_AW'(k);", "reduced"),
    ("no-forward", "lsu_core.sv",
     "  assign hit         = |match;",
     "  assign hit         = 1'b0;", "reduced"),
    ("core-up-before-flush", "lsu.sv",
     "    else if (mem_up_core && core_idle) core_up_q <= 1'b1;",
     "    else if (mem_up_core)              core_up_q <= 1'b1;", "full"),
    ("mem-up-with-stale-reads", "lsu_mem.sv",
     "    else if (!out_valid_q && pend_q == '0) up_q <= 1'b1;",
     "    else                                   up_q <= 1'b1;", "reduced"),
    ("room-ignores-stage1", "lsu_core.sv",
     "  assign drain_want = link_up && !stall && sq_count_q != '0 && fifo_room;",
     "  assign drain_want = link_up && !stall && sq_count_q != '0 && fifo_level != FIFO_DEPTH;",
     "reduced"),
    ("ready-in-reset", "lsu_core.sv",
     "  assign req_ready  = link_up && !stall && !(drain_want && drain_turn_q)",
     "  assign req_ready  = !stall && !(drain_want && drain_turn_q)", "reduced"),
    ("core-reset-clears-memory-side-at-once", "lsu.sv",
     "    .rst_n        (mem_rst_n),",
     "    .rst_n        (mem_rst_n & core_xreq_n),", "reduced"),
    ("memory-reset-clears-core-side-at-once", "lsu.sv",
     "    .rst_n        (core_rst_n),",
     "    .rst_n        (core_rst_n & mem_xreq_n),", "reduced"),
    ("request-ends-unanswered", "lsu_reset_sync.sv",
     "    else if (peer_down_q) req_n_q <= 1'b1;",
     "    else                  req_n_q <= 1'b1;", "reduced"),
    ("launch-reset-with-local-reset", "lsu_reset_sync.sv",
     "    if (!rst_n)           launch_q <= 1'b1;",
     "    if (!rst_n)           launch_q <= 1'b0;", "reduced"),
]

# Faults in revision C's own lines, edited in a copy derived from revision A
FAULTS_REVC = [
    ("revc-port-open-in-memory-reset", "lsu.sv",
     "    .req_open   (req_open_q),",
     "    .req_open   (1'b1),", "reduced"),
    ("revc-port-reopens-before-core-side-down", "lsu.sv",
     "    else if (!core_up_q) req_open_q <= 1'b1;",
     "    else                 req_open_q <= 1'b1;", "reduced"),
]


def derive_revc(rtl):
    base = rtl.parent / "rtl-revB"
    for command in (["python3", str(BLOCK_DIR / "revb" / "derive_revb.py"), str(RTL_DIR), str(base)],
                    ["python3", str(BLOCK_DIR / "revc" / "derive_revc.py"), str(base), str(rtl)]):
        subprocess.run(command, check=True, capture_output=True, text=True)


def plant(build, name, module, before, after, size, revision):
    rtl = build / f"planted_{name}" / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    if revision == "A":
        shutil.copytree(RTL_DIR, rtl)
    else:
        derive_revc(rtl)
    source = rtl / module
    text = source.read_text()
    if text.count(before) != 1:
        print(f"lsu-tb-planted: {name}: the line to edit is not in {module} exactly once")
        return False
    source.write_text(text.replace(before, after))
    print(f"lsu-tb-planted: {name} (revision {revision}, {size}): running", flush=True)
    result = subprocess.run(
        ["make", "--no-print-directory", "-f", str(TB_DIR / "tb.mk"), "lsu-tb",
         f"LSU_TB_DIR={TB_DIR}", f"LSU_RTL_DIR={rtl if revision == 'A' else RTL_DIR}",
         f"LSU_TB_RTL_C={rtl}", f"LSU_TB_REVS={revision}",
         f"LSU_TB_BUILD={rtl.parent}", f"LSU_TB_SIZE={size}", "LSU_TB_SEEDS=1 2"],
        capture_output=True, text=True)
    caught = result.returncode != 0

    # Show the first error of the seed that failed, which make prints before its verdict
    output = (result.stdout + result.stderr).splitlines()
    verdict = next((index for index, line in enumerate(output)
                    if "did not fail" in line or "failed, see" in line), None)
    first = "no error line"
    if verdict is not None:
        start = verdict
        while start > 0 and "ERROR" in output[start - 1]:
            start -= 1
        first = output[start] if start < verdict else output[verdict]
    print(f"lsu-tb-planted: {name}: {'caught' if caught else 'MISSED'}: {first.strip()}")
    return caught


def main():
    build = pathlib.Path(sys.argv[1])
    faults = [fault + ("A",) for fault in FAULTS] + [fault + ("C",) for fault in FAULTS_REVC]
    missed = sum(not plant(build, *fault) for fault in faults)
    if missed:
        print(f"lsu-tb-planted: FAIL, {missed} of {len(faults)} faults not caught")
        sys.exit(1)
    print(f"lsu-tb-planted: PASS, {len(faults)} faults caught")


if __name__ == "__main__":
    main()
