# Load-store unit catalog

The first batch (LSU-001 to LSU-063) was written from the requirements and the checker's rule
tables against the frozen drops of the load-store unit, qualified with sta alone and locked at
commit b51ccc4 (tests/cases/catalog/lsu/). 62 rows qualify: 17 on the clock network, 29 on
exceptions and modes and 16 on the block against its wrapper. LSU-024 does not, because sta
reports an unconstrained endpoint for it. No rule was changed on the load-store unit before the
batch was committed. The checker had run on the block once before, on the reduced synthesis of
the RTL from before its reset fix, as a probe of the design review.

## First score

The release run scored the batch for the first time, with the checker of commit 32e11a3
(`catalog_score.py --catalog lsu --configuration full`, 10 workers, 735 s), and again at aea9a5e
(726 s), with the same rows flagged:

| checker | flagged | qualifying rows | share | rows that apply to the reduced drop |
| --- | --- | --- | --- | --- |
| 32e11a3 | 59 | 62 | 95% | 37 of 37 |
| aea9a5e | 59 | 62 | 95% | 37 of 37 |

| row | cause of the miss |
| --- | --- |
| LSU-053 | BND-DERIVATION is found in both modes, but at the block's `clk_mem2` definition (`sdc/common.sdc:13`), where the row expects the wrapper's edited line (`parent/common.sdc:18`). The boundary location rule chose the block's side |
| LSU-060 | no BND-EXCEPTION finding in mode test; the cause has not been traced yet |
| LSU-062 | no BND-CASE finding in mode test; the cause has not been traced yet |

## Second batch, held out

The second batch (LSU-101 to LSU-124, 24 rows) was written by an engineer who wrote none of the
rules or fixes, qualified with sta alone (24 of 24) and locked at commit 907d5e3. It covers ps
values against the ns Liberty on the block and the wrapper, the SRAM clock and BIST pins, the
falling-edge capture registers, revision A names left on revision B, differences between func and
test mode, and the `mem_refresh` port on `clk_mem4` given `clk_mem` or the wrong edge by the
wrapper (tests/cases/catalog/lsu/README.rst).

No checker run touched these rows before the lock commit. The first scoring command after it
checked nothing: the editable install pointed at a path that no longer existed, so every row
stopped with "No module named maypole" before a check ran (fixed in 69e7fc0, which puts the
checkout on PYTHONPATH). The first score that ran is therefore the held-out figure, with the
checker of commit 52cf016 (`catalog_score.py --catalog lsu --configuration full --jobs 4` on the
24 rows):

| row | cause of the miss when first scored |
| --- | --- |
| LSU-111 | WAIVER-UNUSED carried no mode |
| LSU-112 | MODE-UNTIMED on a clock stopped by a case value had no location |
| LSU-117 | BND-CLOCK at the block's `common.sdc:47`, where the wrapper's delay on `mem_refresh` names `clk_mem` (`parent/common.sdc:52`) |
| LSU-118 | the same, the wrapper gives the falling edge of `clk_mem4` |
| LSU-120 | BND-CLOCK at the block's period, where the wrapper's period is in ps |
| LSU-121 | BND-IO-OPTIMISTIC at the block's delay, where the wrapper's is in ps |

## Re-scores

The misses were traced after the first scores, and the release run (runs/release.md, commit
44815e8) scored both batches again with every row. An intermediate score at commit 23220ea is
kept too.

| checker | batch 1 | batch 2 | rows that apply to the reduced drop |
| --- | --- | --- | --- |
| 32e11a3 (first score of batch 1) | 59 of 62 (95%) | - | 37 of 37 |
| 52cf016 (first score of batch 2, held out) | - | 18 of 24 (75%) | 8 of 9 |
| 23220ea | 58 of 62 (94%) | 19 of 24 (79%) | 44 of 46 |
| 44815e8, release run | 59 of 62 (95%) | 23 of 24 (96%) | 45 of 46 |

At 23220ea, LSU-045 stopped without findings because another scoring run used the same work
folder at the same time (the catalog's work folders under `build/lsu-catalog/score/` were shared
then; each run has its own since 150a904).
Scored alone at a0f4565 it was flagged, and it is flagged in the release run.

| row | batch | cause | outcome |
| --- | --- | --- | --- |
| LSU-053 | 1 | BND-DERIVATION chose the block's line where the parent's derivation is unproven (the wrapper's divider is clocked by `clk_mem`, not `clk_mem_2x`) | fixed in 0224076, flagged |
| LSU-027 | 1 | its edit leaves the read pointer at 0 from reset, so no two bits ever change together, and the row was flagged before only through the false Gray group of review case T3 that the clean drop gave as well | miss since 302511e, the row stays |
| LSU-060 | 1 | in test mode neither the block nor the wrapper times a path through `cg_bypass`: applying the block's false path in the wrapper changes none of 4,252 setup lines, 4,062 hold lines and 3,298 register clock pin lines in sta | the row's expectation cannot be confirmed by the timer, miss, the row stays |
| LSU-062 | 1 | with ideal clocks on the synthesized drop, sta gives the same result with and without the wrapper's case value | as LSU-060 |
| LSU-111 | 2 | WAIVER-UNUSED carried no mode | fixed in 0224076, flagged |
| LSU-112 | 2 | MODE-UNTIMED for a register whose clock a case value stops had no location | fixed in a0f4565, flagged |
| LSU-117 | 2 | the I/O comparison never checked the wrapper's clock against the port's divided clock | fixed in a0f4565, flagged at the wrapper's line |
| LSU-118 | 2 | the wrapper gives the falling edge of `clk_mem4`, which is the rising edge of the clock's other phase, and the specification allows a port on a divided clock that clock or its phase. sta meets both budgets (required 12.80 ns against 44.80 ns), and nothing in either netlist or SDC gives the memory's capture edge | miss at the block's line, the row's expected location is not supported, the row stays |
| LSU-120 | 2 | a period mismatch fell to the block's line by default, where the wrapper's period is written in ps | fixed in a0f4565, flagged |
| LSU-121 | 2 | the same for an I/O delay at a port wired straight through | fixed in a0f4565, flagged |

The fixes after the first score of batch 2 were made on its own rows, so the re-score of batch 2
is not held out. Its held-out figure is the first score, 18 of 24.

## Not run

The reduced rows of the load-store unit's catalog are not scored in CI, where only the lock is
checked.
