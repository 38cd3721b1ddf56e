# Vector unit resets: crossing reset controllers and the first STATUS read

Two faults of revision A's resets were mended in the RTL, and every drop that carries them was
built again: revision A through routing, revision B (synthesis), revision C (hierarchical, through
routing), the reduced configuration and both wrappers.

## Faults

The crossing logic of both domains was reset by `rst_both_n = rst_core_n & rst_rbus_n` through
`u_core_xrst` and `u_rbus_xrst`, two reset synchronizers that assert at once. A reset of one
domain therefore cleared, between the other domain's clock edges, registers that the running
domain samples: `core_up_q`, `u_rbus_sync` and the FIFO's read side in the core, `rbus_up_q`,
`u_core_sync` and the FIFO's write side in the register bus. `vin_ready`, `cmd_pop` and
`cmd_data` changed inside a `clk_core` cycle while `outstanding_q`, `flight_q`, `iss_valid_q`,
`lane_en_q` and `shift_q` sampled them, and `rbus_ready` and `accept` changed inside a `clk_rbus`
cycle while `ctrl_q`, `rvalid_q` and `rdata_q` sampled them.

The register bus also opened as soon as both ready flags were up, before the status handshake had
carried its first word since its reset, so the first `STATUS` read after either reset returned
the destination register's reset value, 0.

## Mend

Each domain now has the load-store unit's crossing reset controller (`vu_cross_reset`, the same
design as `lsu_cross_reset`). A domain's own reset resets its receiving side at once and reaches
the other domain as a request through a two-stage synchronizer. The other domain resets its
receiving side and launch registers together on its own third edge, and a domain's launch
registers are reset only once the other side is seen in reset. The status handshake samples its
word one `clk_core` edge before offering it and only while the core side is up, keeps its
acknowledge synchronizer through a source reset, and flags the first word held since its
destination's reset. The register bus takes no request until that flag is set. Revision C's
templates carry the same change, and SDC revision 2 bounds the two new crossings in
`resets.sdc` (doc/vector_unit.rst, SDC revision 2 and Resets).

## Tests before and after

Each check below was run on a copy of the RTL before the mend (`build/vu-rtl-before`) and on the
mended RTL, reduced configuration unless marked.

| check | before the mend | after |
| --- | --- | --- |
| `make vu-reset-domains`, both sizes | FAIL, 8 errors (`u_core_xrst.rst_meta_q (core clock): ARST from rst_rbus_n through $and at rst_both_n`, and so on) | PASS, 121 and 71 asynchronous pins |
| `make vu-tb` seed 1 with `+rdc_observe` | FAIL, 123 errors, `register inputs changed between clock edges 68 times, 12 within the setup window` | PASS, 0 changes between edges |
| `STATUS` read in the first cycle `rbus_ready` is high after each reset alone | `func quiet rbus reset: STATUS read 1 returned 00000000, expected 00030000` | PASS |
| directed `STATUS` case at full size (16 beats to lanes 12 to 14, each reset alone for 11 ns) | `STATUS read 1 returned 00000000, expected 0fff0010` after `rst_rbus_n`, `expected 0fff0000` after `rst_core_n` | PASS |
| case A, `rst_rbus_n` 20 ps before a `clk_core` edge with a beat held | `beats taken on 0 of the 3 clk_core edges` | beats on the first two edges |
| case B, `rst_rbus_n` at the edge that pops a `LANE_EN` | `not popped on the clk_core edge` | popped and executed |
| case C, `rst_core_n` near a `clk_rbus` edge with a read or `CTRL` write offered | `taken on 0 of the 3 clk_rbus edges` | taken on the first two edges, read answered, `CTRL` kept |
| `make vu-formal` | the crossing reset controller did not exist | PASS; fails on a copy that raises the request unconditionally |

`make vu-tb` passes on the mended RTL with seeds 1 to 3 reduced and 1 and 2 full, and
`make vu-tb-revc` with seeds 1 and 2. The reset-domain monitor of the testbench also fails on
six mutants of the mended RTL, each with its own error (listed in doc/vector_unit.rst,
Testbench, by what it checks).

A review of the mended design in scratch simulations and a formal model found five more faults
(doc/design_review.rst, rows V1 to V5). The document now asks for each reset to be held for three
periods of the other domain's clock. The design fixes of V1 to V3 and the wrong comment of V5 are
open.

## Flow

`make vu-reva`, `make vu-revb`, `make vu-revc`, `make vu-reduced-synth`, `make vu-parent` and
`make vu-parent-revc` ran from the mended RTL with the frozen settings, revision A and revision C
side by side on 7 cores each. Revision A stopped twice in hold repair, first after CTS and then
after global routing, with the same OpenROAD fault:

```
[ERROR ODB-1200] InsertBufferBeforeLoads: Load pin '_76375_/SN' is not connected to net '_21034_'.
Error: cts.tcl, 86 ODB-1200
```

`_76375_` is an `HAxp5_ASAP7_75t_R` half adder. The fault is deterministic on this netlist. The
revision A flow now runs with `HOLD_SLACK_MARGIN=-1000`, below the worst hold slack, so that
repair_timing finds no hold violation to repair, and setup repair still runs
(`VU_REVA_SETTINGS` in `blocks/vector_unit/vector_unit.mk`). CTS and everything after it ran
again with that setting. Revision C's flow did not meet the fault and kept its hold repair.
Detailed routing ended with no DRC violation in both.

Revision A, cells and slack from `make vu-record`:

| stage | logic | registers | buffers | inverters | clock cells | tie | SRAM | total | time (s) | setup WNS (ps) | hold WNS (ps) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1_synth | 23,719 | 3,779 | 2,126 | 9,491 | 16 | 2 | 12 | 39,145 | 87 | -3,646.9 | -28.2 |
| 2_floorplan | 23,719 | 3,779 | 2,126 | 9,491 | 16 | 1,042 | 12 | 40,185 | 141 | -159.4 | -28.2 |
| 3_place | 23,719 | 3,779 | 803 | 9,491 | 16 | 1,042 | 12 | 38,862 | 194 | 40.2 | -7.3 |
| 4_cts | 23,786 | 3,779 | 1,244 | 9,557 | 16 | 1,042 | 12 | 39,436 | 37 | 8.8 | -648.4 |
| 5_route | 23,786 | 3,779 | 1,272 | 9,557 | 16 | 1,042 | 12 | 39,464 | 2,307 | 8.8 | -648.4 |
| 6_final | 23,786 | 3,779 | 1,272 | 9,557 | 16 | 1,042 | 12 | 39,464 | 197 | 48.0 | -590.8 |

Revision C, from `make vu-record-revc`:

| stage | logic | registers | buffers | inverters | clock cells | tie | SRAM | total | time (s) | setup WNS (ps) | hold WNS (ps) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1_synth | 24,501 | 3,823 | 2,308 | 9,930 | 16 | 31 | 12 | 40,621 | 98 | -98.0 | -28.2 |
| 2_floorplan | 24,385 | 3,791 | 2,304 | 9,930 | 16 | 1,054 | 12 | 41,492 | 36 | -106.9 | -28.2 |
| 3_place | 24,385 | 3,791 | 1,012 | 9,930 | 16 | 1,054 | 12 | 40,200 | 221 | 20.5 | -6.9 |
| 4_cts | 24,455 | 3,791 | 2,813 | 10,001 | 16 | 1,054 | 12 | 42,142 | 41 | 2.0 | 1.2 |
| 5_route | 24,455 | 3,791 | 2,851 | 10,001 | 16 | 1,054 | 12 | 42,180 | 2,595 | 2.3 | 1.2 |
| 6_final | 24,455 | 3,791 | 2,851 | 10,001 | 16 | 1,054 | 12 | 42,180 | 188 | 75.6 | -72.5 |

Times are the stage logs' wall times, summed per stage, on a machine shared with the other flow.
Against the drops before the mend, revision A has 27 fewer cells after synthesis (39,172) and 14
more registers (3,765), and revision C 102 more cells (40,519) and 14 more registers (3,809). The
14 registers are the two controllers' 16 in place of the two crossing reset synchronizers' 4, the
handshake's `pend_q` and its held flag. Setup is met after extraction in both.

Revision A misses hold by up to 590.8 ps after extraction (total -40,193.8 ps), because its hold
was not repaired. The worst endpoints are the removal checks from the `rst_core_n` port into
`u_core_rst` (-590.8 ps, a path the first SDC set times with a minimum input delay of 0) and the
core registers that feed the lanes (`u_core.lane_operand[5]`, -520.8 ps). Revision C misses hold
by 72.5 ps, against 38.0 ps before the mend. No timing closure is attempted on either, and
neither the checker nor its bars depend on it.

The drops were built again after the command FIFO mend, and the placement picture of revision
A now shows those (runs/vector_unit/command_fifo.md).

## Not run

GDS was not merged, and KLayout DRC and LVS were not run. Only the slow corner was timed. The
testbench does not simulate the new netlists.
