# Vector unit command FIFO through resets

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
`empty_q`) only on a register bus request, which its local reset neither asserts nor blocks once
the reset has ended, and reports itself down only once it has taken that request. The register
bus side holds its write side (`push_q`, `full_q`, `u_rptr_sync`) in reset with its own request
and resets `wgray_q` from a launch reset of its own request alone. The core pops only while
`core_up_q` is high, so every command left in the FIFO, or taken while the bus closes, runs after
the core reset in the order written.

The write side now writes the slot on the edge that takes the write and moves `wgray_q` on the
next edge from `push_q`, which the local reset clears at once. A reset near the write can leave a
mixed slot, but `wgray_q` never shows it. Revision C's templates carry the same change. The
minimum reset width of three periods of the other clock, which the document had asked for, is
gone (doc/vector_unit.rst, Resets).

## Tests before and after

Each check ran on a copy of the RTL before the mend (85e41a3) and on the mended RTL, reduced
configuration unless marked.

| check | before the mend | after |
| --- | --- | --- |
| `make vu-tb`, step D, a `LANE_EN` write taken on the first or second `clk_rbus` edge of a core reset held for five edges, six assertion points | FAIL, 24 errors a seed: `STATUS 00030000 after the reset, lane enables 3, expected 1 as written` | PASS, taken on edge 2 for three points and edge 1 for three, then executed |
| step E, the same write after a core reset shorter than a `clk_rbus` period | FAIL, 24 errors a seed | PASS |
| step F, `rst_rbus_n` 1 ps before the edge that takes a `LANE_EN` write of 2, mixed slot, missed stage | FAIL: `command 00000 executed, only 00002 as written may be`, `STATUS 00000000 after the reset, lane enables 0 were never written` | PASS, the write is lost, `STATUS 00030000` |
| step F, reset 1 ps after that edge | PASS (executed as written) | PASS (lost) |
| `make vu-tb` seeds 1 to 3 reduced, 1 and 2 full, revision C seeds 1 to 3 | the model of this commit fails (3,416 errors seed 1 reduced) | PASS |
| `make vu-reset-domains`, both sizes | PASS | PASS, 124 and 74 asynchronous pins |
| `make vu-formal` | PASS | PASS, with both controller kinds and their new outputs |

The testbench model now keeps commands through a core reset and checks the FIFO's side resets
against the reset table. Seven mutants of the mended RTL, run as scratch copies outside the
repository, each fired one of the new checks (a late write-side reset, an early `wgray_q` reset, a
read side reset one edge late, `rbus_ready` or `vin_ready` always allowed, the slot written one
edge after the push, and a bus that closes at once on `rst_core_n`).

## Flow

Revision A ran first with the stock setting, hold repair on. OpenROAD stopped in hold repair
after CTS with the same fault as on the netlist before:

```
[INFO RSZ-0046] Found 205 endpoints with hold violations.
[ERROR ODB-1200] InsertBufferBeforeLoads: Load pin '_76330_/SN' is not connected to net '_21348_'.
Error: cts.tcl, 86 ODB-1200
```

`_76330_` is again a half adder's `SN` pin. OpenROAD's issue "repair_timing hold repair crashes
with ODB-1200 InsertBufferBeforeLoads due to stale load pin / net mismatch" reports the same
fault, after CTS and after global routing, and is open. The flow resumed at CTS with
`HOLD_SLACK_MARGIN=-1000`, as before. Revision C kept its hold repair. Both routed with no DRC
violation, revision A and revision C side by side on 7 cores each. Revision A's detailed routing
took 22 min 15 s.

Revision A, from `make vu-record`:

| stage | logic | registers | buffers | inverters | clock cells | tie | SRAM | total | setup WNS (ps) | hold WNS (ps) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1_synth | 23,579 | 3,782 | 2,133 | 9,577 | 16 | 2 | 12 | 39,101 | -3,658.5 | -28.2 |
| 3_place | 23,579 | 3,782 | 888 | 9,577 | 16 | 1,045 | 12 | 38,899 | -93.0 | -7.4 |
| 4_cts | 23,639 | 3,782 | 1,321 | 9,650 | 16 | 1,045 | 12 | 39,465 | -74.9 | -662.0 |
| 6_final | 23,639 | 3,782 | 1,371 | 9,650 | 16 | 1,045 | 12 | 39,515 | -38.1 | -589.9 |

Revision C, from `make vu-record-revc`:

| stage | logic | registers | buffers | inverters | clock cells | tie | SRAM | total | setup WNS (ps) | hold WNS (ps) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1_synth | 24,516 | 3,828 | 2,302 | 9,944 | 16 | 31 | 12 | 40,649 | -104.8 | -28.2 |
| 3_place | 24,399 | 3,794 | 944 | 9,941 | 16 | 1,057 | 12 | 40,163 | 28.7 | -7.4 |
| 4_cts | 24,465 | 3,794 | 2,763 | 10,017 | 16 | 1,057 | 12 | 42,124 | 3.0 | 0.5 |
| 6_final | 24,467 | 3,794 | 2,792 | 10,015 | 16 | 1,057 | 12 | 42,153 | 73.4 | -59.9 |

Against the drops at 85e41a3:

| figure | revision A before | after | revision C before | after |
| --- | --- | --- | --- | --- |
| cells after synthesis | 39,145 | 39,101 | 40,621 | 40,649 |
| registers | 3,779 | 3,782 | 3,823 | 3,828 |
| setup WNS after extraction (ps) | 48.0 | -38.1 | 75.6 | 73.4 |
| hold WNS after extraction (ps) | -590.8 | -589.9 | -72.5 | -59.9 |
| routed DRC violations | 0 | 0 | 0 | 0 |

The new registers are `push_q` and the core side controller's `peer_rst_n`, and on the register
bus side the own-request launch reset. Revision A now misses setup by 38.1 ps after extraction
at one endpoint, `u_core.sum_q[30]`, a core adder path that the change does not touch, which
placement left 93 ps short and which repair after CTS did not recover. No timing closure is
attempted, and neither the checker nor its bars depend on it.

![Placement of revision A](reva_placement.png)

## Sign-off again

`make release` then ran from a fresh clone of 23f6a32 whose `build/` was a link to the build
folder above, so its flow jobs were make no-ops (0.2 to 0.8 s each). It met every bar in one
invocation of 620 s (runs/release.md). Every vector unit drop configuration gave 0 errors and a
reason on every warning, with the same counts as before the mend. The timer comparisons covered
3,807 register clock pins per mode on revisions A and B and SDC revision 2 (3,853 on revision C
synthesized, 3,819 after CTS and routing), with 0 differences, and every boundary finding was
confirmed (18 of 18 on all 12 configurations). The catalog scores did not change: batch 1 50 of
52, batch 2 21 of 23, batch 3 16 of 16, and 46 of 48 on the reduced drop.

## Not run

GDS was not merged, and KLayout DRC and LVS were not run. Only the slow corner was timed. The
testbench does not simulate the new netlists. Step F covers one slot, one pointer position and
one mix of old and new bits, and on the mended RTL only its "lost" outcome is ever seen.
