# Release 2.0 run

`make release` (scripts/release.py) ran from a fresh clone of the repository in its own folder
with an empty build folder, on the 15-core machine. It rebuilt every full-size drop of both
blocks from the committed files, ran `check`, `timer-compare` and `confirm` on every clean drop
and mode of the vector unit (revisions A, B and C, SDC revision 2) and of the load-store unit
(revision A synthesized, post-CTS, routed netlist and database, revision B, revision C, the SDC
edit drop, the reduced configuration), the two drop chains with `--previous`, every catalog batch
of both blocks, and finally the routed check of each block alone on the machine. Later commits
were pulled into the clone between invocations, and each invocation redid only the jobs whose
inputs had changed.

## Invocations

| invocation | commit | start (UTC) | end (UTC) | wall | what ran |
| --- | --- | --- | --- | --- | --- |
| 1 | 191cfe4 | 02:00:47 | 04:01:41 | 2 h 1 min | the ten flows of the blocks, alone (`--only`, 11 cores, 6 threads for the large flows), while the checker was still being changed |
| 2 | ab22135 | 04:08:03 | 04:09:55 | 2 min | the flows again (make no-ops, 0.3 to 1.3 s each), the new load-store unit revision C synthesis (22.0 s), the revision C flat netlists written from the kept databases (10.1 s), and the four timer baselines |
| 3 | 44815e8 | 04:13:00 | 04:25:58 | 13 min | every check, timer comparison, confirmation and catalog batch. The reduced load-store unit's confirm stopped because that configuration has no wrapper, so the idle-machine jobs, which wait for every other job, were not run |
| 4 | 59af4c8 | 04:28:20 | 04:28:55 | 35 s | the driver fix (no confirm without a wrapper); every finished job was skipped by its stamp, the catalogs were called and answered from their caches in 0.5 to 1.2 s, and the two idle-machine checks ran |
| 5 | cbff45b | 04:55:17 | 05:05:59 | 11 min | every check, timer comparison, confirmation, catalog batch and idle-machine check again, because the checker had changed (`-through` a hierarchical pin, file names in reasons and records, catalog work folders); flows and baselines were make no-ops |

From the first start to the last end the release took 3 hours 5 minutes, within the 6 hours that
the budget allows. Invocations 1 to 4 alone, which met every bar at 59af4c8, took 2 hours 28
minutes. The flows are most of it: the vector unit's revision A took 3,623 s, revision C
2,828 s after it, and the load-store unit's revision A 804 s after that, one after another
because the core budget of invocation 1 did not let two large flows run together. The checker's
part of the run took 13 minutes in invocation 3 and 11 minutes in invocation 5.

## Stage times

| job | wall |
| --- | --- |
| vector unit revision A, synthesis to final report | 3,623 s |
| vector unit revision C, hierarchical, synthesis to final report | 2,828 s |
| load-store unit revision A, synthesis to final report | 804 s |
| vector unit revision B, reduced, wrappers; load-store unit revision B, reduced, wrapper | 0.4 to 86 s |
| load-store unit revision C synthesis | 22.0 s |
| revision C flat netlists from the kept databases | 10.1 s |
| timer baselines (vector unit A and B, SDC revision 2, revision C; load-store unit) | 61, 66, 49, 21 s |
| `check`, 20 drop configurations | 0.9 to 59.2 s each |
| `timer-compare`, 20 drop configurations | 1.4 to 36.7 s each |
| `confirm`, 19 drop configurations | 21 to 104 s each |
| vector unit catalog, qualification and score (three batches) | 26 s and 319 s |
| load-store unit catalog, qualification and score (two batches) | 3 s and 108 s |

The checker's times are those of invocation 5. Qualification ran from its sta cache there (165 s
and 31 s in invocation 3).

Invocations 3 and 5 ran 10 workers within a budget of 16 cores, so every check ran beside up to
nine other release jobs at a time: the first ones beside the timer comparisons, the later ones
beside confirmations, which re-time the wrapper in sta. No other work ran on the machine during
invocations 3 to 5. The check times in the table below are the checker's own
profile totals under that load. The table gives, for each check of invocation 5, its job wall time, the most release jobs that ran beside
it at one moment, and every job that overlapped it, by kind (a catalog job runs its own pool of
workers):

| check | wall (s) | most jobs beside it at once | jobs that overlapped it |
| --- | --- | --- | --- |
| vu.reva_synth | 36.1 | 9 | 19 timer-compare, 4 check, 2 baseline, 1 flow |
| vu.reva_cts | 37.9 | 9 | 8 confirm, 7 check, 2 timer-compare |
| vu.reva_route | 44.9 | 9 | 10 confirm, 4 check |
| vu.reva_route_odb | 39.0 | 9 | 11 confirm, 5 check |
| vu.revb_synth | 27.2 | 8 | 8 confirm, 2 check, 1 catalog |
| vu.reva_synth_r2 | 32.4 | 9 | 17 timer-compare, 2 check, 1 baseline |
| vu.reva_cts_r2 | 37.3 | 9 | 7 confirm, 6 check, 4 timer-compare |
| vu.reva_route_r2 | 39.8 | 9 | 9 confirm, 5 check |
| vu.revc_synth | 27.0 | 8 | 7 confirm, 2 check |
| vu.revc_cts | 34.7 | 6 | 5 confirm, 2 catalog |
| vu.revc_route | 59.2 | 6 | 5 confirm, 1 check, 1 catalog |
| vu.revc_route_odb | 56.9 | 6 | 4 confirm, 1 check, 1 catalog |
| lsu.reva_synth | 13.7 | 9 | 11 timer-compare, 2 check |
| lsu.reva_cts | 14.4 | 9 | 7 timer-compare, 4 confirm, 3 check |
| lsu.reva_route | 18.6 | 9 | 6 confirm, 3 check, 1 timer-compare |
| lsu.reva_route_odb | 16.0 | 9 | 5 confirm, 3 check, 1 timer-compare |
| lsu.revb_synth | 21.9 | 9 | 8 confirm, 4 check |
| lsu.revc_synth | 15.7 | 9 | 6 confirm, 3 check |
| lsu.reva_synth_edit | 13.8 | 9 | 9 timer-compare, 5 check, 3 confirm |
| lsu.reduced_synth | 0.9 | 9 | 7 timer-compare, 2 check |

The routed check of each block was then run once more after
every other job, with every core reserved for it, so that nothing else ran beside it:

| routed check, with its wrapper, every mode | beside the other release jobs | alone on the machine |
| --- | --- | --- |
| vector unit revision A, three modes | 43.7 s | 20.5 s |
| load-store unit revision A, two modes | 17.2 s | 8.8 s |

Invocations 3 and 4 gave 37.1 s and 19.8 s, 15.2 s and 8.2 s.

## Results at commit cbff45b

The checks, comparisons, confirmations and catalogs below come from invocation 5 (commit
cbff45b). Invocation 3 (commit 44815e8) gave the same counts in every column; only the check
times differ.

| drop | errors | warnings | waived, with their reason | timer differences | boundary findings confirmed | check time (s) |
| --- | --- | --- | --- | --- | --- | --- |
| vector unit revision A synthesized | 0 | 24 | 24 | 0 | 18 of 18 | 35.0 |
| revision A post-CTS | 0 | 24 | 24 | 0 | 18 of 18 | 36.3 |
| revision A routed | 0 | 24 | 24 | 0 | 18 of 18 | 43.7 |
| revision A routed (`.odb`) | 0 | 24 | 24 | 0, sta and OpenROAD | 18 of 18 | 37.9 |
| revision B synthesized | 0 | 37 | 24 | 0 | 18 of 18 | 26.1 |
| SDC revision 2, synthesized | 0 | 24 | 24 | 0 | 18 of 18 | 31.5 |
| SDC revision 2, post-CTS | 0 | 24 | 24 | 0 | 18 of 18 | 36.3 |
| SDC revision 2, routed | 0 | 24 | 24 | 0 | 18 of 18 | 38.8 |
| revision C synthesized | 0 | 29 | 18 | 0 | 18 of 18 | 26.0 |
| revision C post-CTS | 0 | 24 | 24 | 0 | 18 of 18 | 33.7 |
| revision C routed | 0 | 24 | 24 | 0 | 18 of 18 | 58.0 |
| revision C routed (`.odb`) | 0 | 24 | 24 | 0, sta and OpenROAD | 18 of 18 | 55.8 |
| load-store unit revision A synthesized | 0 | 1,036 | 1,036 | 0 | 8 of 8 | 12.8 |
| revision A post-CTS | 0 | 1,036 | 1,036 | 0 | 8 of 8 | 13.5 |
| revision A routed | 0 | 1,036 | 1,036 | 0 | 8 of 8 | 17.2 |
| revision A routed (`.odb`) | 0 | 1,036 | 1,036 | 0, sta and OpenROAD | 8 of 8 | 15.0 |
| revision B synthesized | 0 | 1,049 | 1,036 | 0 | 8 of 8 | 21.1 |
| revision C synthesized | 0 | 1,036 | 1,036 | 0 | 8 of 8 | 14.8 |
| SDC edit drop | 0 | 1,046 | 1,036 | 0 | 18 of 18 | 13.1 |
| reduced | 0 | 36 | 36 | 0 | no wrapper | 0.5 |

Every warning carries its reason. The timer comparisons covered 3,790 register clock pins per
mode on the vector unit's revisions A and B, 3,834 on revision C synthesized and 3,802 on its
post-CTS and routed drops (whose floorplan removed 32 unused command FIFO bits), and 3,202 on the
load-store unit's revisions A and B, 3,205 on its revision C and 269 on the reduced drop. On each
database the comparison ran against sta on the written netlist and against OpenROAD on the
database itself. The 1,036 waived load-store unit warnings are 1,024 store-queue clock pins
reached through the clock gate and its bypass in test mode, four held-data findings and eight
pessimistic boundary budgets. The unwaived warnings are the role changes of the renamed
synchronizer stages (13 on the load-store unit's revision B, 13 on the vector unit's revision B,
two levels on revision C), the SDC edit drop's ten pessimistic budgets, and on revision C
synthesized six `rbus_wdata` budgets with three WAIVER-UNUSED for their waiver (runs/vector_unit/chain.md).
The information findings (MODE-DIFF, MAP-SUMMARY, MAP-UNMAPPED, BND-IO-UNTIMED, INPUT-FLATTENED)
are not counted.

| catalog | batch | flagged in this run | first score |
| --- | --- | --- | --- |
| vector unit | 1 | 50 of 52 (96%) | 50 of 52 at release 1.0 |
| vector unit | 2 | 23 of 23 | 16 of 23 at 233e0c9 |
| vector unit | 3 (revision C) | 16 of 16 | 13 of 16 at aea9a5e |
| vector unit | rows that apply to the reduced drop | 48 of 48 | |
| load-store unit | 1 | 59 of 62 (95%) | 59 of 62 at 32e11a3 |
| load-store unit | 2, held out | 23 of 24 (96%) | 18 of 24 at 907d5e3 |
| load-store unit | rows that apply to the reduced drop | 45 of 46 | |

The misses and their causes are in runs/vector_unit/catalog.md and runs/lsu/catalog.md.

## Not run or not met

The stop and restart of release 1.0 was not repeated. The flows ran alone in invocation 1, at an
earlier commit, while the checker was being changed, and their results were taken up by make
without a rebuild in the later invocations, because none of their inputs changed. Invocation 3
failed one job, the reduced load-store unit's confirm, which the driver should not have run; the
fix is the only change of invocation 4. Invocation 5 ran every check again after three checker
changes, with the same counts in every column. No netlist was simulated.

## Run after the vector unit's reset mend

The vector unit's resets were mended (runs/vector_unit/resets.md), so every drop that carries
them was built again and every bar was run again on both blocks. The drops were built first, by
the blocks' own make targets in the working checkout, from the RTL of commit dfd476e, unchanged
since, with revision A's hold margin of commit 59a2e2a (revision A, revision B, revision C, the
reduced configuration and both wrappers of the vector unit; the load-store unit's drops,
unchanged, were built beside them). At 892be93 the make file still named the first of the two
settings that revision A's flow tried (runs/vector_unit/resets.md), which a flow from an empty
build folder would have stopped with. `make release` then ran
from a fresh clone of commit 892be93 whose `build/` was a link to that build folder, so its flow
jobs were make no-ops (0.2 to 1.5 s each), and it ran every baseline, check, timer comparison,
confirmation, drop chain and catalog batch of both blocks, and the routed checks alone on the
machine. Nothing else ran on the machine during the run.

| invocation | commit | start (UTC) | end (UTC) | wall | what ran |
| --- | --- | --- | --- | --- | --- |
| 1 | 892be93 | 13:49:29 | 14:06:00 | 16 min 31 s | every job. The confirmation of revision B stopped with TOOL-CHECK in func: while it read `build/vu/drops/revB/1_synth.v`, the vector unit's drop files and stage stamps were written again at 13:53:05 to 13:53:14 (the same content), and sta read a half-written netlist (`syntax error` at line 46477), so 17 of 18 findings were confirmed. No release job started at that time, and the process that wrote them was not identified |
| 2 | 892be93 | 14:06:45 | 14:07:49 | 64 s | that confirmation again, its stamp removed by hand: 18 of 18. Every other job was skipped by its stamp or answered from its cache |

| drop | errors | warnings | waived, with their reason | timer differences | boundary findings confirmed | check time (s) |
| --- | --- | --- | --- | --- | --- | --- |
| vector unit revision A synthesized | 0 | 24 | 24 | 0 | 18 of 18 | 34.2 |
| revision A post-CTS | 0 | 24 | 24 | 0 | 18 of 18 | 33.8 |
| revision A routed | 0 | 24 | 24 | 0 | 18 of 18 | 42.2 |
| revision A routed (`.odb`) | 0 | 24 | 24 | 0, sta and OpenROAD | 18 of 18 | 43.6 |
| revision B synthesized | 0 | 37 | 24 | 0 | 18 of 18 | 37.4 |
| SDC revision 2, synthesized | 0 | 24 | 24 | 0 | 18 of 18 | 37.5 |
| SDC revision 2, post-CTS | 0 | 24 | 24 | 0 | 18 of 18 | 43.4 |
| SDC revision 2, routed | 0 | 24 | 24 | 0 | 18 of 18 | 47.1 |
| revision C synthesized | 0 | 29 | 18 | 0 | 18 of 18 | 40.3 |
| revision C post-CTS | 0 | 24 | 24 | 0 | 18 of 18 | 59.4 |
| revision C routed | 0 | 24 | 24 | 0 | 18 of 18 | 46.9 |
| revision C routed (`.odb`) | 0 | 24 | 24 | 0, sta and OpenROAD | 18 of 18 | 52.4 |
| load-store unit revision A synthesized | 0 | 1,036 | 1,036 | 0 | 8 of 8 | 13.5 |
| revision A post-CTS | 0 | 1,036 | 1,036 | 0 | 8 of 8 | 20.3 |
| revision A routed | 0 | 1,036 | 1,036 | 0 | 8 of 8 | 20.9 |
| revision A routed (`.odb`) | 0 | 1,036 | 1,036 | 0, sta and OpenROAD | 8 of 8 | 18.1 |
| revision B synthesized | 0 | 1,049 | 1,036 | 0 | 8 of 8 | 23.2 |
| revision C synthesized | 0 | 1,036 | 1,036 | 0 | 8 of 8 | 19.2 |
| SDC edit drop | 0 | 1,046 | 1,036 | 0 | 18 of 18 | 17.5 |
| reduced | 0 | 36 | 36 | 0 | no wrapper | 0.7 |

Every warning carries its reason, and every count of errors, warnings and waived findings is
the one of release 2.0 on the same drop. The timer comparisons covered 3,804 register clock pins
of the vector unit per mode (3,848 on revision C synthesized, 3,816 after CTS and routing), 14
more than before the mend, and the load-store unit's 3,202 (3,205 on revision C, 269 reduced).
The routed checks alone on the machine took 22.8 s for the vector unit's three modes with the
wrapper and 11.0 s for the load-store unit's two.

| catalog | rows | this run | release 2.0 |
| --- | --- | --- | --- |
| vector unit, batch 1 | 52 | 50 of 52 | 50 of 52 |
| vector unit, batch 2 | 23 | 21 of 23 | 23 of 23 |
| vector unit, batch 3 | 16 | 16 of 16 | 16 of 16 |
| vector unit, rows on the reduced drop | 48 | 46 of 48 | 48 of 48 |
| load-store unit, batch 1 | 62 | 59 of 62 | 59 of 62 |
| load-store unit, batch 2 | 24 | 23 of 24 | 23 of 24 |

The two new misses, VU-103 and VU-114, rest on the reset structure before the mend
(runs/vector_unit/catalog.md). The load-store unit's figures are those of release 2.0, as its
design did not change.

## Run after the command FIFO mend

The vector unit's command FIFO was mended at commit 23f6a32 (runs/vector_unit/command_fifo.md),
and its drops were built again by the blocks' own make targets in the working checkout from the
RTL of that commit: revision A (with its hold margin), revision B, revision C, the reduced
configuration and both wrappers, whose netlists came out identical to the ones before. `make
release` then ran from a fresh clone of 23f6a32 whose `build/` was a link to that build folder,
so its flow jobs were make no-ops (0.2 to 0.8 s each), and it ran every baseline, check, timer
comparison, confirmation, drop chain and catalog batch of both blocks, and the routed checks with
no other release job running. A formal run of a design review ran on the machine beside the
whole invocation.

| invocation | commit | start (UTC) | end (UTC) | wall | what ran |
| --- | --- | --- | --- | --- | --- |
| 1 | 23f6a32 | 16:05:01 | 16:15:21 | 10 min 20 s | every job, every bar met |

| drop | errors | warnings | waived, with their reason | timer differences | boundary findings confirmed | check time (s) |
| --- | --- | --- | --- | --- | --- | --- |
| vector unit revision A synthesized | 0 | 24 | 24 | 0 | 18 of 18 | 23.9 |
| revision A post-CTS | 0 | 24 | 24 | 0 | 18 of 18 | 22.8 |
| revision A routed | 0 | 24 | 24 | 0 | 18 of 18 | 27.2 |
| revision A routed (`.odb`) | 0 | 24 | 24 | 0, sta and OpenROAD | 18 of 18 | 32.3 |
| revision B synthesized | 0 | 37 | 24 | 0 | 18 of 18 | 28.8 |
| SDC revision 2, synthesized | 0 | 24 | 24 | 0 | 18 of 18 | 22.0 |
| SDC revision 2, post-CTS | 0 | 24 | 24 | 0 | 18 of 18 | 22.8 |
| SDC revision 2, routed | 0 | 24 | 24 | 0 | 18 of 18 | 29.8 |
| revision C synthesized | 0 | 29 | 18 | 0 | 18 of 18 | 29.3 |
| revision C post-CTS | 0 | 24 | 24 | 0 | 18 of 18 | 36.3 |
| revision C routed | 0 | 24 | 24 | 0 | 18 of 18 | 28.1 |
| revision C routed (`.odb`) | 0 | 24 | 24 | 0, sta and OpenROAD | 18 of 18 | 30.9 |

The load-store unit's drops did not change, and their counts are those of the run above. Every
warning carries its reason, and every count of errors, warnings and waived findings is the one
of the run above on the same drop. The timer comparisons covered 3,807 register clock pins of the
vector unit per mode (3,853 on revision C synthesized, 3,819 after CTS and routing). The routed
checks with no other release job running took 13.8 s for the vector unit's three modes with the
wrapper and 6.6 s for the load-store unit's two. Every catalog score is the one of the run above:
vector unit 50 of 52, 21 of 23, 16 of 16 and 46 of 48 on the reduced drop, load-store unit 59 of
62 and 23 of 24.

## Runs after the fixes from the review of the command FIFO mend

A review of the mend found two more faults (runs/vector_unit/command_fifo.md). The drops were
built again from the RTL of 6a277f1, and `make release` ran from a fresh clone of b4705cb, linked
to that build folder, in 5 min 9 s (19:13:16 to 19:18:25 UTC). It failed. Synthesis had dropped
the names of the four `wgray_q` registers, so SDC revision 2's `get_cells u_cmd_fifo.wgray_q*`
matched nothing and the three SDC revision 2 configurations gave 9 errors each, revision C's
clock table no longer matched revision A's by name (`vu-baseline-revc`: `4 only in A`, cells
`_76819_` to `_76822_`), and catalog row VU-123 could not be built, so qualification failed and
scoring did not run. The write side of the FIFO was restored at ea723e6, and the drops were built
a third time from that RTL, revision A with the stock flow (246ee3a).

`make release` then ran from a fresh clone of 246ee3a, linked to that build folder, and met
every bar in one invocation of 553 s (20:03:16 to 20:12:29 UTC). The load-store unit's jobs were
skipped by their stamps, because their inputs had not changed since the run at 23f6a32 above,
and their figures are those of that run.

| drop | errors | warnings | waived, with their reason | timer differences | boundary findings confirmed | check time (s) |
| --- | --- | --- | --- | --- | --- | --- |
| vector unit revision A synthesized | 0 | 24 | 24 | 0 | 18 of 18 | 21.4 |
| revision A post-CTS | 0 | 24 | 24 | 0 | 18 of 18 | 17.9 |
| revision A routed | 0 | 24 | 24 | 0 | 18 of 18 | 28.2 |
| revision A routed (`.odb`) | 0 | 24 | 24 | 0, sta and OpenROAD | 18 of 18 | 27.2 |
| revision B synthesized | 0 | 37 | 24 | 0 | 18 of 18 | 28.5 |
| SDC revision 2, synthesized | 0 | 24 | 24 | 0 | 18 of 18 | 24.3 |
| SDC revision 2, post-CTS | 0 | 24 | 24 | 0 | 18 of 18 | 20.1 |
| SDC revision 2, routed | 0 | 24 | 24 | 0 | 18 of 18 | 25.2 |
| revision C synthesized | 0 | 29 | 18 | 0 | 18 of 18 | 27.8 |
| revision C post-CTS | 0 | 24 | 24 | 0 | 18 of 18 | 33.6 |
| revision C routed | 0 | 24 | 24 | 0 | 18 of 18 | 33.9 |
| revision C routed (`.odb`) | 0 | 24 | 24 | 0, sta and OpenROAD | 18 of 18 | 31.0 |

Every warning carries its reason, and every count of errors, warnings and waived findings is the
one of the runs above. The timer comparisons covered 3,807 register clock pins of the vector unit
per mode (3,853 on revision C synthesized, 3,819 after CTS and routing), with 0 differences, and
against OpenROAD on both databases as well. The routed check of the vector unit with no other
release job running took 17.2 s. The vector unit's catalog scores 50 of 52, 21 of 23, 16 of 16
and 46 of 48 on the reduced drop, as before.

## Run after the crossing mend of both blocks

The crossings of both blocks were mended at commit 9fab1d9 (runs/reset_edges.md), and every drop
of both blocks was built again by the blocks' own make targets in the working checkout, vector
unit revision A without hold repair (e043300). `make release` then ran from a fresh clone whose
`build/` was a link to that build folder, so its flow jobs were make no-ops (0.2 to 1.6 s each).
`make vu-record` was started with invocation 1 and stopped within its first seconds, and
nothing else ran on the machine during either invocation.

| invocation | commit | start (UTC) | end (UTC) | wall | what ran |
| --- | --- | --- | --- | --- | --- |
| 1 | 06d582c | 22:14:16 | 22:23:51 | 575 s | every job. Revision C's clock comparison with revision A failed, because the four bits of `wcommit_q` have no names in either revision, and the routed checks alone on the machine, which wait for every other job, did not run |
| 2 | 15d7ecb | 22:24:18 | 22:24:55 | 37 s | that comparison, with unnamed registers compared by their count on each set of clocks, and the routed checks alone on the machine. Every other job was skipped by its stamp |

| drop | errors | warnings | waived, with their reason | timer differences | boundary findings confirmed | check time (s) |
| --- | --- | --- | --- | --- | --- | --- |
| vector unit revision A synthesized | 0 | 24 | 24 | 0 | 18 of 18 | 21.4 |
| revision A post-CTS | 0 | 24 | 24 | 0 | 18 of 18 | 22.7 |
| revision A routed | 0 | 24 | 24 | 0 | 18 of 18 | 22.6 |
| revision A routed (`.odb`) | 0 | 24 | 24 | 0, sta and OpenROAD | 18 of 18 | 24.1 |
| revision B synthesized | 0 | 37 | 24 | 0 | 18 of 18 | 24.6 |
| SDC revision 2, synthesized | 0 | 24 | 24 | 0 | 18 of 18 | 18.1 |
| SDC revision 2, post-CTS | 0 | 24 | 24 | 0 | 18 of 18 | 21.0 |
| SDC revision 2, routed | 0 | 24 | 24 | 0 | 18 of 18 | 25.0 |
| revision C synthesized | 0 | 29 | 18 | 0 | 18 of 18 | 23.6 |
| revision C post-CTS | 0 | 24 | 24 | 0 | 18 of 18 | 30.6 |
| revision C routed | 0 | 24 | 24 | 0 | 18 of 18 | 30.5 |
| revision C routed (`.odb`) | 0 | 24 | 24 | 0, sta and OpenROAD | 18 of 18 | 31.2 |
| load-store unit revision A synthesized | 0 | 1,036 | 1,036 | 0 | 8 of 8 | 8.6 |
| revision A post-CTS | 0 | 1,036 | 1,036 | 0 | 8 of 8 | 8.9 |
| revision A routed | 0 | 1,036 | 1,036 | 0 | 8 of 8 | 9.9 |
| revision A routed (`.odb`) | 0 | 1,036 | 1,036 | 0, sta and OpenROAD | 8 of 8 | 13.7 |
| revision B synthesized | 0 | 1,049 | 1,036 | 0 | 8 of 8 | 12.1 |
| revision C synthesized | 0 | 1,036 | 1,036 | 0 | 8 of 8 | 8.1 |
| SDC edit drop | 0 | 1,046 | 1,036 | 0 | 18 of 18 | 10.5 |
| reduced | 0 | 36 | 36 | 0 | no wrapper | 0.3 |

Every warning carries its reason, and every count of errors, warnings and waived findings is the
one of the runs above. The timer comparisons covered 3,812 register clock pins of the vector unit
per mode (3,858 on revision C synthesized, 3,824 after CTS and routing) and 3,206 of the
load-store unit (3,209 on revision C, 273 reduced), with 0 differences. The routed checks alone on
the machine took 14.6 s for the vector unit and 6.6 s for the load-store unit. The catalogs score
as before: vector unit 50 of 52, 21 of 23, 16 of 16 and 46 of 48 on the reduced drop, load-store
unit 59 of 62 and 23 of 24, and 45 of 46 on the reduced drop, after row LSU-016 was pointed at
the new layout's clock-tree leaf (06d582c). The drops were built before the run, so it does not
measure the release's six-hour bar.
