# Vector unit command FIFO through resets

The slot address fault that this record leaves open (design review V6) was mended later, with
the load-store unit's crossings, in runs/reset_edges.md.

Two faults of the vector unit's command FIFO were mended in the RTL at commit 23f6a32, and every
drop that carries them was built again: revision A through routing, revision B (synthesis),
revision C (hierarchical, through routing), the reduced configuration and both wrappers.

## Faults

A command write that the register bus took after `rst_core_n` asserted was lost. The bus learns
of a core reset only through `u_core_sync`, so it still takes requests on the first two
`clk_rbus` edges after the assertion, and also after a core reset shorter than a `clk_rbus`
period has ended. The register bus side's crossing reset then cleared the FIFO's write side and
`wgray_q`, and the core side's cleared `rgray_q`, so such a command never ran. In the full-size
testbench a `LANE_EN` of 0x0d2c taken that way left `STATUS` at 0x0fff0000.

`rst_rbus_n` in the setup window of the edge that took a command write could let `wgray_q`
advance by its one Gray bit while the slot, which has no reset, kept some old bits. `push` falls
at once with the local reset, but `wgray_q` is reset only later, by the launch reset. If the core
side's first synchronizer stage also missed the request, the core popped that slot on the edge on
which it took the reset and ran a command that was never written (a `LANE_EN` of 0 after a
write of 2, so `STATUS` read 0x00000000).

## Mend

A core reset no longer touches the FIFO. The core side's crossing reset controller
(`vu_cross_reset` with `KEEP_ON_LOCAL`) resets the FIFO's read side (`rgray_q`, `u_wptr_sync`,
`empty_q`) only on a register bus request and reports itself down only once it has taken that
request. The register bus side holds its write side (`push_q`, `full_q`, `u_rptr_sync`) in reset
with its own request and resets `wgray_q` from a launch reset of its own request alone. The core
pops only while `core_up_q` is high, so every command left in the FIFO, or taken while the bus
closes, runs after the core reset in the order written.

The write side now writes the slot on the edge that takes the write and moves `wgray_q` on the
next edge from `push_q`, which the local reset clears at once. A reset near the write can leave a
mixed slot, but `wgray_q` never shows it. Revision C's templates carry the same change. The
minimum reset width of three periods of the other clock, which the document had asked for, is
gone (doc/vector_unit.rst, Resets).

This mend was committed at 23f6a32, and its drops were built and signed off (below). A review of
it in a formal model with free clocks and resets, in which every flip-flop whose input changes in
its setup window may keep its old value, then found two more faults (doc/design_review.rst, V6
and V7):

- The core side's request synchronizer and peer-only reset were cleared to "no request" by the
  local reset. A core reset just after the core side had taken a register bus request released
  the read side, and the register bus side then reset `wgray_q` while the core side sampled it.
  Both registers now have no local reset (6a277f1, kept).
- The slot address is `wbin + push_q`. The local reset clears `push_q` at once, while `wpush`
  falls later through `rbus_up_q` and `rbus_ready`, so with a back-to-back write the address
  moves onto the slot that `wgray_q` shows on that edge, and the model executed 0x0. 6a277f1
  took the address from a register of its own, `waddr_q`. Its drops were built, but the release
  run on them failed: synthesis had dropped the names of all four `wgray_q` registers (cells
  `_76819_` to `_76822_` in revision A), so `get_cells u_cmd_fifo.wgray_q*` of SDC revision 2
  matched nothing (9 errors in the three SDC revision 2 configurations), revision C's clock
  table no longer matched revision A's by name, and catalog row VU-123, whose script edits
  those registers, could not be built. Five other forms of the same fix, synthesized in the reduced
  configuration, each either lost the names of some `wgray_q` bits or gave 15 crossing errors on
  the core's pop logic (`mem_q` reaching `empty_q` and `rgray_q` with no synchronizer enable
  found), which no earlier netlist gave. The write side of 23f6a32 was therefore restored, and V6
  stays open.

## Tests before and after

Each check ran on a copy of the RTL before the mend (85e41a3), or before the second fix
(23f6a32) where marked, and on the mended RTL, reduced configuration unless marked.

| check | before the mend | after |
| --- | --- | --- |
| `make vu-tb`, step D, a `LANE_EN` write taken on the first or second `clk_rbus` edge of a core reset held for five edges, six assertion points | FAIL, 24 errors a seed: `STATUS 00030000 after the reset, lane enables 3, expected 1 as written` | PASS, taken on edge 2 for three points and edge 1 for three, then executed |
| step E, the same write after a core reset shorter than a `clk_rbus` period | FAIL, 24 errors a seed | PASS |
| step F, `rst_rbus_n` 1 ps before the edge that takes a `LANE_EN` write of 2, mixed slot, missed stage | FAIL: `command 00000 executed, only 00002 as written may be`, `STATUS 00000000 after the reset, lane enables 0 were never written` | PASS, the write is lost, `STATUS 00030000` |
| step F, reset 1 ps after that edge | PASS (executed as written) | PASS (lost) |
| step G, a core reset of 200, 1,000 or 2,500 ps after the core side took a register bus reset, 12 points (before: 23f6a32) | FAIL, 43 errors: `command FIFO read side left reset 302 ps after the take, before wgray_q was reset`, `the core's copy of wgray_q jumped from 0 to 6` | PASS |
| `make vu-tb` seeds 1 to 3 reduced, 1 and 2 full, revision C seeds 1 to 3 | the model of this commit fails (3,416 errors seed 1 reduced) | PASS |
| `make vu-reset-domains`, both sizes | PASS | PASS, 124 and 74 asynchronous pins |
| `make vu-formal` | PASS | PASS, with both controller kinds and their new outputs |
| review model, slot address with a late `wpush` fall | FAIL at step 43, 0x0 executed | not fixed: the fix (no failure to 60 steps in the model) is not built |

The testbench model now keeps commands through a core reset and checks the FIFO's side resets
against the reset table. Seven mutants of the mended RTL, run as scratch copies outside the
repository, each fired one of the new checks (a late write-side reset, an early `wgray_q` reset, a
read side reset one edge late, `rbus_ready` or `vin_ready` always allowed, the slot written one
edge after the push, and a bus that closes at once on `rst_core_n`).

## Flow

The drops were built three times, from the RTL of 23f6a32, of 6a277f1 and of ea723e6, each time
revision A and revision C side by side on 7 cores each, with revision B, the reduced
configuration and both wrappers beside them (the wrapper netlists came out identical). Each time
revision A ran first with the stock setting, hold repair on. On the netlists of 23f6a32 and
6a277f1, OpenROAD stopped in hold repair after CTS with the same fault as on the netlist before
the mend:

```
[INFO RSZ-0046] Found 205 endpoints with hold violations.
[ERROR ODB-1200] InsertBufferBeforeLoads: Load pin '_76330_/SN' is not connected to net '_21348_'.
Error: cts.tcl, 86 ODB-1200
```

On the netlist of 6a277f1 it was `Found 204 endpoints`, load pin `_76797_/SN` and net `_20927_`.
Each pin is a half adder's `SN` output. OpenROAD's issue "repair_timing hold repair crashes with
ODB-1200 InsertBufferBeforeLoads due to stale load pin / net mismatch" reports the same fault,
after CTS and after global routing, and is open. Those two flows resumed at CTS with
`HOLD_SLACK_MARGIN=-1000`. On the netlist of ea723e6 the stock flow ran through: hold repair
inserted 1,352 hold buffers after CTS and found no hold violation after global routing, so
revision A is routed with the stock setting again and its flow no longer sets a hold margin
(246ee3a). Revision C kept its hold repair throughout. Every route ended with no DRC violation.

Revision A from the RTL of ea723e6, from `make vu-record`:

| stage | logic | registers | buffers | inverters | clock cells | tie | SRAM | total | setup WNS (ps) | hold WNS (ps) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1_synth | 23,704 | 3,782 | 2,144 | 9,552 | 16 | 2 | 12 | 39,212 | -3,632.1 | -28.2 |
| 3_place | 23,704 | 3,782 | 964 | 9,552 | 16 | 1,040 | 12 | 39,070 | -4.0 | 11.2 |
| 4_cts | 23,774 | 3,782 | 2,748 | 9,637 | 16 | 1,040 | 12 | 41,009 | 0.7 | 0.4 |
| 6_final | 23,775 | 3,782 | 2,803 | 9,638 | 16 | 1,040 | 12 | 41,066 | 1.3 | -53.1 |

Revision C from the same RTL, from `make vu-record-revc`:

| stage | logic | registers | buffers | inverters | clock cells | tie | SRAM | total | setup WNS (ps) | hold WNS (ps) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1_synth | 24,502 | 3,828 | 2,299 | 9,930 | 16 | 31 | 12 | 40,618 | -95.9 | -28.2 |
| 3_place | 24,385 | 3,794 | 938 | 9,929 | 16 | 1,052 | 12 | 40,126 | 16.8 | -7.5 |
| 4_cts | 24,449 | 3,794 | 2,626 | 10,002 | 16 | 1,052 | 12 | 41,951 | 5.7 | 4.2 |
| 6_final | 24,449 | 3,794 | 2,651 | 10,002 | 16 | 1,052 | 12 | 41,976 | 64.9 | -13.1 |

| figure | revision A at 85e41a3 | 23f6a32 | 6a277f1 | ea723e6 | revision C at 85e41a3 | 23f6a32 | 6a277f1 | ea723e6 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| cells after synthesis | 39,145 | 39,101 | 39,384 | 39,212 | 40,621 | 40,649 | 40,596 | 40,618 |
| registers | 3,779 | 3,782 | 3,786 | 3,782 | 3,823 | 3,828 | 3,832 | 3,828 |
| hold repair of revision A | off | off | off | on | on | on | on | on |
| setup WNS after extraction (ps) | 48.0 | -38.1 | 58.9 | 1.3 | 75.6 | 73.4 | 54.0 | 64.9 |
| hold WNS after extraction (ps) | -590.8 | -589.9 | -627.6 | -53.1 | -72.5 | -59.9 | -92.1 | -13.1 |
| routed DRC violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

Against 85e41a3 the drops of ea723e6 have `push_q` and the core side controller's `peer_rst_n`,
and the register bus side's controller gains its own-request launch reset. Revision A meets
setup and misses hold by 53.1 ps after extraction, close to its figure before the resets were
mended (62 ps), since hold repair runs again. No timing closure is attempted, and neither the
checker nor its bars depend on it.

![Placement of revision A](reva_placement.png)

## Sign-off again

`make release` ran three times from a fresh clone linked to the build folder, so its flow jobs
were make no-ops (runs/release.md). At 23f6a32 it met every bar in one invocation of 620 s. On
the drops of 6a277f1 it failed, as described under Mend. At 246ee3a, on the drops of ea723e6, it
met every bar in one invocation of 553 s: every vector unit drop configuration gave 0 errors and
a reason on every warning, with the same counts as before the mend, the timer comparisons
covered 3,807 register clock pins per mode on revisions A and B and SDC revision 2 (3,853 on
revision C synthesized, 3,819 after CTS and routing) with 0 differences, and every boundary
finding was confirmed (18 of 18 on all 12 configurations). The catalog scores did not change:
batch 1 50 of 52, batch 2 21 of 23, batch 3 16 of 16, and 46 of 48 on the reduced drop.

## Not run

GDS was not merged, and KLayout DRC and LVS were not run. Only the slow corner was timed. The
testbench does not simulate the new netlists. Step F covers one slot, one pointer position and
one mix of old and new bits, and on the mended RTL only its "lost" outcome is ever seen.
