# Defect catalog, first batch

The first batch of the vector unit's defect catalog (`tests/cases/catalog/vector_unit/`) was
written and committed before the checker's rules. It holds 53 defective drops, 15 on the clock
network, 22 on exceptions and modes and 16 on the block against its parent. A row qualifies when
sta's `check_setup -verbose` and its SDC reading print nothing new on the defective drop against
the clean one (`make catalog-qualify`). 52 rows qualify. VU-003 does not, because removing the
master of `lane_div` changes the timer's multiple-clock warning from 2,748 pins to 2,519.

`make catalog-score` runs `maypole check` in every mode on each qualifying row, with the previous
drop where the row names one (last run with the checker of commit d6f3eb2), and counts a row as
flagged when a finding of the expected rule
names the expected object in each expected mode at the expected SDC file and line.

| set | rows | flagged | share |
| --- | --- | --- | --- |
| first batch, full size | 52 | 50 | 96% |
| rows that apply to the reduced configuration | 30 | 30 | 100% |

The per-row tables are `catalog_score_full.tsv` and `catalog_score_reduced.tsv`, copied from the
scoring run. The two misses are the same kind:

| row | expected | found | cause |
| --- | --- | --- | --- |
| VU-039 | BND-DERIVATION in func (block `clk_div` divided by 4) | BND-DERIVATION in lowpower and switch | In func the case value on `lp_mode` leaves `clk_div` without a register, so the mismatch changes no slack and the rule does not report it in that mode |
| VU-051 | BND-DERIVATION in func at the parent's line (parent `clk_div` divided by 4) | BND-DERIVATION in lowpower and switch at the block's line | Same mode reason. The parent's clock also agrees with its own divider check, so the finding points at the block |

Before the boundary rules existed the full figure was 33 of 52, and 35 of 52 once the scorer
checked every mode instead of the expected ones only, because mode comparison needs all modes.

## Boundary confirmation

`maypole confirm` re-timed the parent for every boundary finding of the 16 priority-3 rows, each
on a copy of its defective drop, and for the clean revision A with its parent. All 251 findings of
the rows and all 18 of the clean drop (each a BND-IO-PESSIMISTIC warning) were confirmed: slack
changed at the port in the stated direction when the block's value replaced the parent's, for
example `vout_valid` moved by +450.0 ps against an optimistic margin of 450.0 ps (VU-044), and
`vout_data[0]` by -521.2 ps against a pessimistic margin of 521.2 ps on the clean drop. The rows
took about 20 minutes on 4 cores, with the checker of commit 78c16a1.

An earlier version of confirm applied the block's input delay on the disconnected block pin. That
left no path to time, so a pessimistic budget was never confirmed, while an optimistic one was
counted as confirmed by the lost path. Inputs now move the block-side loads onto a new port that
takes the block's delay, and a lost path no longer counts as a change.

## Second batch

The second batch (VU-101 to VU-123) was written on SDC revision 2 and on revision B after the
first batch's rules, and committed and locked at commit 49f9147. All 23 rows qualify: the timer's
check and SDC reading print nothing new for any of them. The rows were not fully held out. While
the exception fixes of the same release were made, their author ran the checker on several of
these rows and on the SDC set itself before the batch was committed.

The batch was first scored on its own with the checker of commit 233e0c9 (`catalog_score.py
--configuration full VU-101 ... VU-123`, in a separate work tree of that commit):

| batch | flagged | rows | share |
| --- | --- | --- | --- |
| 2, full size | 16 | 23 | 70% |
| 2, rows that also apply to the reduced drop | 12 | 18 | 67% |

| row | cause of the miss at 233e0c9 |
| --- | --- |
| VU-101 | no XING-SYNC-HOP: a hold false path over a synchronizer's hops was not looked at |
| VU-105 | no XING-TIMED: a `-rise_to` false path was taken to waive both edges of the crossing |
| VU-106 | EXC-NO-PATH given without the clock `clk_div` among its objects |
| VU-111 | EXC-MCP-NO-HOLD given without `u_core.out_mem_q[1][0]$_DFFE_PP_` among its objects |
| VU-114 | no XING-TIMED: a false path removed by `-reset_path` still counted as a waiver |
| VU-121 | no XING-SYNC-HOP: the widened storage bound over the synchronizer hops was not seen |
| VU-122 | no SDC-NO-MATCH on the parent's `-quiet` pattern |

After the crossing, waiver and object fixes that followed, the batch was scored again with the
checker of commit 2fa686c, in the same way:

| batch | checker | flagged | rows | share |
| --- | --- | --- | --- | --- |
| 2, full size | 233e0c9 (first score) | 16 | 23 | 70% |
| 2, full size | 2fa686c | 23 | 23 | 100% |
| 2, rows that also apply to the reduced drop | 233e0c9 (first score) | 12 | 18 | 67% |
| 2, rows that also apply to the reduced drop | 2fa686c | 18 | 18 | 100% |

The second figure is not a held-out one: the four crossing rows (VU-101, VU-105, VU-114 and
VU-121) and the three object rows (VU-106, VU-111 and VU-122) were read and run while their
causes were fixed. The fixes are general (the crossing rules take the exceptions that the timer
applies edge by edge, EXC-NO-PATH lists objects from every point, EXC-MCP-NO-HOLD names the
endpoints whose hold moves, and the parent's SDC is checked for patterns that match nothing), and
each has its own unit test. The 90% bar is the first batch's.

## Third batch, revision C

The third batch (VU-201 to VU-216) sits on revision C's synthesized netlist, whose hierarchy was
renamed and restructured, and was committed at c598462 with all 16 rows qualified. Its SDC lines,
waivers and parent instance path are revision A's where revision C needs new ones. The checker
had run on one of its rows (VU-208) before the commit, while a waiver fix was made. The release
run scored the batch for the first time with the checker of commit 32e11a3, and again, with the
same result, at aea9a5e:

| row | cause of the miss |
| --- | --- |
| VU-208 | WAIVER-UNUSED carries no mode, as the specification's drop rules have it, and the row expects it in every mode |
| VU-210 | BND-CASE in lowpower points at the block's `sdc_revc/lowpower.sdc:5` and says that the parent leaves `lp_mode` free. The parent's case value names the old instance path under `-quiet`, so it holds nothing, and the location rule then blames the block, where the row expects the parent's stale line |
| VU-211 | the same in func |

| batch | flagged | rows | share |
| --- | --- | --- | --- |
| 3, full size | 13 | 16 | 81% |

The first and second batches gave 50 of 52 and 23 of 23 in the same run.

After the batch was scored, VU-208, VU-210 and VU-211 were traced and fixed: WAIVER-UNUSED is
now given in each checked mode, and BND-CASE points at the parent's line where the block holds a
pin and the parent's case value on it names nothing because its instance path changed (commit
0224076). The release 2.0 run (runs/release.md, commit 44815e8) re-scored every batch:

| batch | flagged at aea9a5e | flagged at 44815e8 |
| --- | --- | --- |
| 1 | 50 of 52 (96%) | 50 of 52 (96%) |
| 2 | 23 of 23 | 23 of 23 |
| 3, full size | 13 of 16 (81%) | 16 of 16 |
| rows that apply to the reduced drop | 48 of 48 | 48 of 48 |

VU-039 and VU-051 stay misses. In func, the case value on `lp_mode` leaves `clk_div` on no
register clock pin, and sta shows that the parent with the block's divide ratio in place of its
own gives no slack or path change there: "No paths found" from or to `clk_div`, and the setup and
hold lines of all 5,393 endpoints and the pulse-width checks are identical with a divide by 2 and
by 4, while lowpower differs on 8,112 setup lines. A finding in func could therefore never be
confirmed, so the rows' func expectation is wrong, and the rows stay as they are.

## After the reset mend

The vector unit's crossing reset synchronizers were replaced by crossing reset controllers
(runs/vector_unit/resets.md), and every batch was qualified and scored again on the new drops
in the release run of runs/release.md, at commit 892be93. No row changed, and every row
qualified as before. The catalog's revision 2 configurations read the new `resets.sdc` after each
mode file, and a row run on the reduced drop now reads every SDC file of its base's mode.

| batch | before the mend | after |
| --- | --- | --- |
| 1 | 50 of 52 | 50 of 52 (VU-039, VU-051) |
| 2 | 23 of 23 | 21 of 23 (VU-103, VU-114) |
| 3 | 16 of 16 | 16 of 16 |
| rows on the reduced drop | 48 of 48 | 46 of 48 (VU-103, VU-114) |

Both new misses rest on the old reset structure, in which `u_core_xrst` and `u_rbus_xrst` were
reset from both reset ports. VU-103 writes the reset synchronizers' false path `-fall_to`. The
checker still gives EXC-NO-PATH at its line in every mode, but the false path now covers 20
`RESETN` pins instead of 8, and the finding names its first 8, which no longer include the row's
`u_core_xrst.rst_meta_q`. VU-114 puts a `-reset_path` bound on the controllers' `RESETN` pins in
func, which removed the false path on the removal checks from the other domain's reset port.
Those pins are now reset by their own domain's synchronized reset, so no path from the other
domain reaches them, and no XING-TIMED is due. The row is no longer a crossing defect.

## After the command FIFO mend

The command FIFO's write side, its pointers' resets and the core side's crossing reset
controller changed at commit 23f6a32 (runs/vector_unit/command_fifo.md). Every batch was
qualified and scored again on the rebuilt drops in the release runs of that commit and of
246ee3a. No row
changed, every row qualified as before, and every score is the one above: batch 1 50 of 52,
batch 2 21 of 23, batch 3 16 of 16, and 46 of 48 on the reduced drop, with the same misses.

## Not run

No row covers a binary pointer register synthesized from RTL, because synthesis of the block
keeps none; VU-123 builds one by a netlist edit.
