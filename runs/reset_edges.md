# Crossing words through a reset at any edge

A reset input can assert in the setup window of any clock edge, and its paths do not arrive
together. Three crossings of the two blocks could then pass on a word with bits of two words: the
vector unit's command FIFO, the load-store unit's request FIFO and its answer handshake. All three
were mended in the RTL at commit 9fab1d9, and every drop of both blocks was built again.

## Faults

Each case was run as a four-state simulation of the RTL with the platform's cell models and the
blocks' SRAM models, with the outcome of the reset edge set on the flip-flops just after it.

- Vector unit, `rst_rbus_n` at the second of two command writes taken back to back. The slot
  address was `wbin + push_q`. The local reset clears `push_q` at once, while the write enable
  falls later through `rbus_xrst_n`, `rbus_up_q` and `accept`, so the address moved back onto
  the slot that `wgray_q` was showing while the enable was still high. With the first stage of
  `u_core_xrst` missing the request, the core executed 0x00000, and `STATUS` read 0x00000000
  (design review V6).
- Vector unit, `rst_rbus_n` while a command write waits on a full FIFO. `full_q` was cleared at
  once, and the write enable `push & ~full_q` could rise before `confirmed` fell and write the
  oldest slot, which the core had not popped (V11).
- Load-store unit, `rst_core_n` at the edge that pushes a drained store. The slot was written and
  `wgray_q` advanced on one edge, while `push` fell at once. Memory took a write of 0xa0 to 0x55
  for a store of 0x3c to 0x55 (V9).
- Load-store unit, `rst_mem_n` at the edge on which `u_ret_hs` takes a load answer. `req_q` and
  `hold_q` loaded on one edge, and the core gave the load 0xca for an answer of 0xc3 (V10).

## Mend

Each FIFO writes a slot on one edge and shows it on a later one, from `push_q`, which the local
reset clears at once. The slot address counts `push_kept_q`, a copy of `push_q` that only the
pointers' launch reset clears, so the local reset never moves the address of a write in flight.
In the vector unit `full_q` is reset with the pointers. In the load-store unit `u_rptr_sync` is
reset with `wgray_q`, so the level does not move either, and a push while the FIFO is full is
ignored. The handshake's source takes a word into `hold_q` on one edge and toggles `req_q` on
the next, only while its own up flag `src_up_q` is high, which `mem_xrst_n` clears at once.

Two forms were tried first and given up:

- In the vector unit, `wgray_q` moved on the edge after the write, from `wbin + push_q`, as the
  design review's fix proposed. After the flow's `renames -wire`, yosys's `opt_dff` turned each
  `wgray_q` bit into an enable flip-flop and dropped its name (`Adding EN signal on
  u_cmd_fifo.wgray_q[0]$_DFF_PN0_`). The names that SDC revision 2, revision C's clock comparison
  and catalog rows VU-029, VU-104, VU-105 and VU-123 use were lost. Reduced syntheses of five
  variants showed this (0 of 4 names kept with `push_kept_q` in the address, 2 of 4 with the sum
  shared with the full flag, none with `(* keep *)` on the register), and the form without
  `push_kept_q` kept all four. The count now lives in `wcommit_q`, and `wgray_q` copies it one
  edge later, so `wgray_q` has no feedback and keeps its name at both sizes. A command reaches the
  core one `clk_rbus` edge later than before.
- In the load-store unit, the handshake's offer was first gated by `lsu_mem`'s `up_q`, which the
  FIFO's pop also reads. The checker then grouped the read pointer and the answer toggle as one
  value at `req_ready`, and its Gray proof passed 1,000,000 transitions, which is an XING-GRAY
  error on the reduced drop (README, known issue 10). The handshake now has an up flag of its own,
  and the reduced drop gives 0 errors.

## Tests before and after

Each step ran on the RTL before the mend (baa3848) and on the mended RTL, reduced configuration
unless marked. Every register whose value on the edge differs between the runs with the reset
1 ps after the edge, 1 ps before it, and 1 ps before it with the late signal held, and which
the reset does not clear at once, takes each outcome in a run of its own: bits old or new, words
old, new or mixed both ways.

| check | before the mend | after |
| --- | --- | --- |
| vector unit step H at 2000 ps, second of two writes | FAIL in 12 of 32 outcomes: `command 00000 executed, only 10000 as written may be`, `STATUS 00000000 after the reset` | PASS, 16 outcomes (`wcommit_q[2]`, `push_kept_q`, slot 4), nothing executed, since a word counted on that edge is shown too late for the core to pop before its reset |
| step H at 620 ps, edge 40 to 400 ps after a `clk_core` edge | FAIL in 12 of 32 outcomes | PASS, 16 outcomes, the `SHIFT` executed whole in 8, nothing in the rest |
| vector unit step I, write waiting on a full FIFO | FAIL in 3 of 4 outcomes and the run with the late enable: the oldest slot written | PASS, 2 outcomes (`full_q`), every command executed as written |
| vector unit step F at 620 ps, single write | PASS, 4 outcomes (slot 0) | PASS, 16 outcomes (`full_q`, `push_kept_q`, slot 0), the write lost in each |
| `make vu-tb`, seeds 1 to 3, full size seed 1, revision C seeds 1 to 3 | fails in H and I | PASS |
| scratch RTL with the slot address from `push_q` again (the fault before the mend) | | step H at 620 ps fails in 24 of 64 outcomes (the core executes 00002 where only the `SHIFT` may run) |
| scratch RTL with `wcommit_q` counting from `push_kept_q` | | step F fails in 6 of 16 outcomes (00000 executed, `STATUS` 00000000) |
| load-store unit, drained store pushed alone | FAIL: memory took 0xa0 to 0x55, 0xa0 to 0x10 again, 0x3c to 0x10 | PASS, 8 outcomes, the store lost every time |
| load-store unit, drained store pushed after another push | does not fail (revision C pops only with its request register empty) | PASS, 16 outcomes, 0xa3 reaches memory once or not at all |
| load-store unit, answer taken | FAIL: the load got 0xca, 0x5a or 0x53 | PASS, 8 outcomes, aborted with 0 |
| load-store unit, answer offered | not run, since that handshake takes and offers on one edge | PASS, 4 outcomes, 0xc3 or 0 |
| `make lsu-tb` (A, B, C, seeds 1 to 4) and `make lsu-tb-full` | revision C fails with errors other than its listed fault | as listed: A and B only with their fault, C only with its reset-domain changes |
| `make lsu-tb-planted` | | 12 of 12 faults caught |
| `make vu-reset-domains`, `make lsu-reset-domains`, asynchronous pins at full and reduced size | PASS: 119 and 69, 65 and 65 | PASS: 120 and 70, 69 and 69 |

## Flow

Every drop was built again from the RTL of 9fab1d9 by the blocks' own make targets in the working
checkout: the vector unit's revision A through routing, revision B, revision C through routing,
the reduced configuration and both wrappers, and the load-store unit's revision A through routing,
revisions B and C, the reduced configuration and its wrapper. Revision A of the vector unit ran
with the stock flow first, and OpenROAD stopped in hold repair after CTS, as it had on three
earlier netlists:

```
[INFO RSZ-0046] Found 212 endpoints with hold violations.
[ERROR ODB-1200] InsertBufferBeforeLoads: Load pin '_76490_/SN' is not connected to net '_21261_'.
Error: cts.tcl, 86 ODB-1200
```

A second attempt with `SKIP_BUFFER_REMOVAL=1`, which takes the unbuffer move out of the repair,
stopped at the same pin, so that move is not the cause here. The flow then resumed at CTS with
`HOLD_SLACK_MARGIN=-1000`, which turns hold repair off and leaves setup repair on, and the make
target sets it again (e043300). Only hold repair reads the margin, so a flow from the start gives
the same result. Revision C and the load-store unit ran with hold repair (1,269 and 436 hold
buffers after CTS). Every route ended with no DRC violation.

Vector unit revision A, from `make vu-record`:

| stage | logic | registers | buffers | inverters | clock cells | tie | SRAM | total | setup WNS (ps) | hold WNS (ps) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1_synth | 23,694 | 3,787 | 2,116 | 9,592 | 16 | 2 | 12 | 39,219 | -3,632.1 | -28.2 |
| 3_place | 23,694 | 3,787 | 910 | 9,592 | 16 | 1,045 | 12 | 39,056 | -14.0 | -6.9 |
| 4_cts | 23,756 | 3,787 | 1,333 | 9,671 | 16 | 1,045 | 12 | 39,620 | -0.4 | -647.3 |
| 6_final | 23,756 | 3,787 | 1,377 | 9,671 | 16 | 1,045 | 12 | 39,664 | 30.1 | -605.3 |

Vector unit revision C, from `make vu-record-revc`:

| stage | logic | registers | buffers | inverters | clock cells | tie | SRAM | total | setup WNS (ps) | hold WNS (ps) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1_synth | 24,489 | 3,833 | 2,297 | 9,927 | 16 | 31 | 12 | 40,605 | -95.9 | -28.2 |
| 3_place | 24,372 | 3,799 | 945 | 9,926 | 16 | 1,057 | 12 | 40,127 | 30.3 | -7.0 |
| 4_cts | 24,426 | 3,799 | 2,643 | 10,002 | 16 | 1,057 | 12 | 41,955 | 0.8 | 1.3 |
| 6_final | 24,426 | 3,799 | 2,674 | 10,002 | 16 | 1,057 | 12 | 41,986 | 72.0 | -67.5 |

Load-store unit revision A, from `make lsu-record` (slack in ns):

| stage | logic | registers | buffers | inverters | clock cells | tie | SRAM | total | setup WNS (ns) | hold WNS (ns) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1_synth | 15,281 | 3,201 | 2,578 | 1,352 | 6 | 2 | 2 | 22,422 | 4.268 | -1.057 |
| 3_place | 15,281 | 3,201 | 3,106 | 1,352 | 6 | 3,182 | 2 | 26,130 | 0.408 | -0.874 |
| 4_cts | 15,281 | 3,201 | 4,427 | 1,625 | 6 | 3,182 | 2 | 27,724 | 0.217 | -0.010 |
| 6_final | 15,281 | 3,201 | 4,428 | 1,625 | 6 | 3,182 | 2 | 27,725 | 0.567 | -0.063 |

| figure | vector unit A, before (ea723e6) | after | vector unit C, before | after | load-store unit A, before | after |
| --- | --- | --- | --- | --- | --- | --- |
| cells after synthesis | 39,212 | 39,219 | 40,618 | 40,605 | 21,268 | 22,422 |
| registers | 3,782 | 3,787 | 3,828 | 3,833 | 3,197 | 3,201 |
| hold repair | on | off | on | on | on | on |
| setup WNS after extraction | 1.3 ps | 30.1 ps | 64.9 ps | 72.0 ps | 0.772 ns | 0.567 ns |
| hold WNS after extraction | -53.1 ps | -605.3 ps | -13.1 ps | -67.5 ps | -0.045 ns | -0.063 ns |
| routed DRC violations | 0 | 0 | 0 | 0 | 0 | 0 |

The vector unit gains five registers (`push_kept_q` and the four bits of `wcommit_q`) and the
load-store unit four (`push_q`, `push_kept_q`, the handshake's `pend_q` and `src_up_q`). The
load-store unit has 1,154 more cells after synthesis, 734 of them logic, 280 inverters and 136
buffers. Where synthesis put them was not examined. Revision B of the
load-store unit has 21,375 cells and revision C 21,216. No timing closure is attempted, and
neither the checker nor its bars depend on it.

![Placement of vector unit revision A](vector_unit/reva_placement.png)

![Placement of load-store unit revision A](lsu/reva_placement.png)

## Sign-off again

`make release` ran from a fresh clone of 06d582c whose `build/` was a link to the build folder,
so its flow jobs were make no-ops (0.2 to 1.6 s each), and it ran every baseline, check, timer
comparison, confirmation, drop chain and catalog batch of both blocks. It took 575 s and failed one
job: revision C's clock comparison with revision A, because the four `wcommit_q` bits have no
names in either revision. `compare_clocks.py` now compares unnamed registers by their count on
each set of clocks (15d7ecb), and a second invocation from the clone at 15d7ecb ran that job and
the routed checks alone on the machine in 37 s. Every bar was met (runs/release.md).

Every drop configuration of both blocks gave 0 errors and a reason on every warning, with the
counts of the run before. The timer comparisons covered 3,812 register clock pins per mode of the
vector unit (3,858 on revision C synthesized, 3,824 after CTS and routing) and 3,206 of the
load-store unit (3,209 on revision C, 273 reduced), 5 and 4 more than before, with 0 differences.
Every boundary finding was confirmed. Catalog row LSU-016 names the clock-tree leaf that clocks
`u_memdiv2`, which the new layout numbers 14 instead of 10, so sta refused the row's SDC until the
row named the new leaf (06d582c). The catalog scores did not change: vector unit 50 of 52, 21 of
23 and 16 of 16, 46 of 48 on the reduced drop, load-store unit 59 of 62 and 23 of 24, 45 of 46
on the reduced drop. The routed checks alone on the machine took 14.6 s and 6.6 s.

## Not run

GDS was not merged, and KLayout DRC and LVS were not run. Only the slow corner was timed. The
testbenches do not simulate the new netlists. Each setup-window step uses one clock ratio and one
phase, and mixes each word with one split of its bits, not every subset. No formal model of the
mended crossings was run, and the load-store unit's ordering models were not run again.
