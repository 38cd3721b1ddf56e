# Drop chain of the vector unit

The full-size drops were checked as a block owner checks them, each against the one before it, with the configurations in `blocks/vector_unit/checks/` and the shared waiver files `waivers.toml` and `waivers_boundary.toml`. The drops were those that `make vu-drops` rebuilt, finished at 19:23 UTC on the day of the runs. Their netlists are byte-identical to the drops kept before line 24 of `sdc/common.sdc` changed (SHA-256 `f889c06066cd` for `revA/1_synth.v`, `d8199f11c2f1` for `4_cts.v`, `4d17bbb2426f` for `6_final.v`, `5d93c26637f3` for `revB/1_synth.v` and `65a6d7f68794` for the parent), so the new output hold budget changed no netlist.

The checker was that of commit d1f1495 with uncommitted changes in `maypole/` (13 files changed and one added). Commit 49f9147, made while the runs went on, changed no file under `maypole/`, and the working tree's changes there were the same before and after the runs. The machine was shared with other routing flows (load average about 16 on 15 cores), so the times below are longer than on a quiet machine.

```
python3 -m maypole check blocks/vector_unit/checks/reva_synth.toml --out build/guide/chain/reva_synth
python3 -m maypole check blocks/vector_unit/checks/reva_cts.toml --previous build/guide/chain/reva_synth --out build/guide/chain/reva_cts
python3 -m maypole check blocks/vector_unit/checks/reva_route.toml --previous build/guide/chain/reva_cts --out build/guide/chain/reva_route
python3 -m maypole check blocks/vector_unit/checks/revb_synth.toml --previous build/guide/chain/reva_route --out build/guide/chain/revb_synth
python3 -m maypole confirm blocks/vector_unit/checks/DROP.toml --out build/guide/chain/DROP     # each of the four
```

## Results

| drop | errors | warnings | info | waived | waivers listed | unused waivers | moved waivers | coverage changes | boundary findings confirmed | check (s) | confirm (s) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| revision A synthesized | 0 | 0 | 10 | 24 | 6 | 0 | 0 | no previous drop | 18 of 18 | 23.4 | 67.3 |
| revision A post-CTS | 0 | 0 | 10 | 24 | 6 | 0 | 0 | 0 (no exception to compare) | 18 of 18 | 28.5 | 57.1 |
| revision A routed | 0 | 0 | 10 | 24 | 6 | 0 | 0 | 0 (no exception to compare) | 18 of 18 | 24.8 | 61.8 |
| revision B synthesized | 0 | 13 | 10 | 24 | 6 | 0 | 2 | 0 (no exception to compare) | 18 of 18 | 24.7 | 70.0 |

Every check and every confirmation exited with status 0, and no run printed a traceback or a TOOL-CHECK finding. The 24 waived findings of each drop are six XING-HELD-DATA (two a mode) and 18 BND-IO-PESSIMISTIC (six a mode). The ten MODE-DIFF findings are the intended differences of the lane clocks and the `lp_mode` case value. The 13 warnings of revision B are MAP-ROLE, one for each synchronizer stage name that changed owner. The clock tables of the three revision A drops are byte-identical in each mode (3,790, 3,790 and 6,550 rows).

| previous, current | mapped by name | by structure | ambiguous, removed, added | role changes | CLK-CHANGED | SDC-SHRUNK |
| --- | --- | --- | --- | --- | --- | --- |
| A synthesized, A post-CTS | 4,842 | 0 | 0, 0, 0 | 0 | 0 | 0 |
| A post-CTS, A routed | 4,842 | 0 | 0, 0, 0 | 0 | 0 | 0 |
| A routed, B synthesized | 2,919 | 1,923 | 0, 0, 0 | 13 | 0 | 0 |

## Waivers and the renamed stages

Every report lists all six waivers with what each covered in each mode, and none was unused. In revision B the synchronizer stages `sync_q` and `sync2_q` became `meta_q` and `sync_q`. The map put every old `sync2_q` on the new `sync_q` and every old `sync_q` on `meta_q`, by structure, and each of the 13 names that changed owner got a MAP-ROLE warning:

```
[warning] -  u_cmd_fifo.u_wptr_sync.sync_q[0]$_DFF_PN0_
    ... the previous u_cmd_fifo.u_wptr_sync.sync_q[0]$_DFF_PN0_ is now u_cmd_fifo.u_wptr_sync.meta_q[0]$_DFF_PN0_,
    and this drop's u_cmd_fifo.u_wptr_sync.sync_q[0]$_DFF_PN0_ was u_cmd_fifo.u_wptr_sync.sync2_q[0]$_DFF_PN0_
```

The two held-data waivers, written for `sync2_q`, followed their synchronizers onto the new `sync_q` and are marked as moved:

```
XING-HELD-DATA in every mode for 'u_cmd_fifo.u_wptr_sync.sync2_q*' (3 covered, moved)
    covers func: u_cmd_fifo.u_wptr_sync.sync_q[0]$_DFF_PN0_ (was u_cmd_fifo.u_wptr_sync.sync2_q[0]$_DFF_PN0_), vin_ready, ...
```

No committed waiver names `sync_q`, so the chain itself does not show what happens to a waiver whose name changes owner. A probe was run for that, without the parent, with a waiver file (`build/guide/probe/probe_waivers.toml`) holding one waiver on `u_cmd_fifo.u_wptr_sync.sync_q*`, one on `u_cmd_fifo.u_wptr_sync.sync2_q*` and one on the single endpoint `u_status_hs.dst_data[0]$_DFFE_PN0P_/D`. On the routed revision A the `sync_q*` waiver covered nothing. On revision B, given the routed drop as previous, it stayed unused although its pattern now matches a finding's object, and said why:

```
[warning] /work/main/build/guide/probe/probe_waivers.toml:4  u_cmd_fifo.u_wptr_sync.sync_q*
    waiver of XING-HELD-DATA in every mode for 'u_cmd_fifo.u_wptr_sync.sync_q*' covered nothing in this drop; its pattern now
    matches other logic, which it does not cover: u_cmd_fifo.u_wptr_sync.sync_q[0]$_DFF_PN0_ (was u_cmd_fifo.u_wptr_sync.sync2_q[0]$_DFF_PN0_)
```

## Coverage between drops

The SDC of the chain has no false path, multicycle or delay limit, only clock groups and case values, so the snapshots hold no exception coverage and EXC-COVERAGE-CHANGED had nothing to compare. To test the rule on real exceptions, revision A was also chained with the configurations of SDC revision 2 (`reva_synth_r2.toml`, `reva_cts_r2.toml`, `reva_route_r2.toml`, 21 exceptions a mode), with the same commands into `build/guide/probe/`. Each drop gave 0 errors, 4 MODE-UNTIMED warnings and 24 waived findings, and the post-CTS and routed drops gave no EXC-COVERAGE-CHANGED and no SDC-SHRUNK. Revision B with the unchanged SDC revision 2 is not a clean drop, because its exceptions name revision A's registers. Checked against the routed drop, it exited with status 1 and gave 36 EXC-NO-PATH, 6 XING-TIMED and 3 SDC-NO-MATCH errors and 102 SDC-SHRUNK warnings, and no EXC-COVERAGE-CHANGED, because its stage-to-stage exceptions lost every path instead of moving onto other logic.

## Boundary

All 18 boundary findings of each drop, routed included, were confirmed by a slack change in the stated direction. From the routed drop:

```
[confirmed] BND-IO-PESSIMISTIC func .../sdc/common.sdc:24  vin_ready
    vin_ready rise min: slack 163.4 ps to 143.4 ps (-20.0 ps), vin_ready then u_vu/output1134/Y
```

## Faults and doubts

1. **Waiver file and line are not in the report.** The specification's Configuration section says that every report names the file and line of each waiver. The waiver list in `report.txt` and the `waivers` array of `findings.json` give rule, modes, pattern, reason and coverage but no file or line. Only a WAIVER-UNUSED finding points at its line (`probe_waivers.toml:4` above). Seen on every report of the chain.
2. **One matching object waives a whole finding.** The probe waiver on `u_status_hs.dst_data[0]$_DFFE_PN0P_/D` waived the whole held-data finding of the status handshake in every mode, the synchronizer and all its other endpoints included. A finding that grows new endpoints behind a waived object stays waived without notice. The specification does not say whether a waiver must match one object or all.
3. **The stated margin is not a lower bound.** On `rbus_wdata` (`common.sdc:28`) the check says the `-max` input delay is pessimistic "by at least 491.8 ps" on the synthesized drops and "at least 500.7 ps" on the post-CTS and routed ones, while `maypole confirm` measures slack changes of 484.7 to 486.2 ps and 495.2 ps. Giving back the stated margin would leave the budget optimistic by up to 7.1 ps, below the 10 ps tolerance. The `-min` line (`common.sdc:29`) errs the safe way (93.3 ps stated, 98.8 to 99.1 ps measured).
4. **Revision B checked alone loses its held-data waivers.** `python3 -m maypole check blocks/vector_unit/checks/revb_synth.toml --out build/guide/probe/revb_synth_alone` gave 0 errors but 8 warnings: two WAIVER-UNUSED for the `sync2_q*` waivers and six unwaived XING-HELD-DATA. The shared waivers name revision A's stages, and `make vu-check-kept` checks each drop without `--previous`, so its revision B report differs from the chain's.
5. **Absolute paths in finding locations.** The configurations name their SDC files relatively, and the reports print `/work/main/blocks/vector_unit/sdc/...`. A file under the `build/` link is printed with the link resolved (`/var/cache/maypole-build/guide/bad/func.sdc`). The specification's example shows a relative path.
6. **Message text.** A MAP-ROLE reason contains ". the previous", without a capital letter.

A run of revision A through the make fragment of the user guide (`VU_SIGNOFF=build/guide/make`) gave findings and clock tables identical to the chain's on all three drops, and a `confirm.txt` of the routed drop identical to the chain's.

## Across the renamed hierarchy, revision A to revision C

The release 2.0 run (runs/release.md, commit 44815e8) checked revision C synthesized with revision
A routed as the previous drop, then revision C post-CTS and routed (netlist and database) each
from the drop before it, in all three modes with the revision C wrapper and revision A's waiver
files. MAP-SUMMARY of the synthesized drop:

| kind (revision C) | exact name | normalized name, through renamed or added levels | structure | without counterpart |
| --- | --- | --- | --- | --- |
| registers (3,822) | 0 | 3,770 | 8 | 44 |
| macro pins (900) | 0 | 900 | 0 | 0 |
| ports (164) | 164 | 0 | 0 | 0 |
| hierarchical instances (30) | 0 | 20 | 6 | 4 |

Every key point of revision A has a counterpart, none is ambiguous, and all 50 hierarchy levels
of revision A's names map. The unmapped points of revision C are listed with their cause under
MAP-UNMAPPED: the 32 command FIFO bits `u_cdc/u_cmdq/mem_q[*][15:12]`, which feed no key point but
themselves, the 12 always-zero status bits, which feed only ports and points without a
counterpart, and the four added wrappers `u_bus`, `u_cdc`, `u_clocking` and `u_lanes`, levels that
revision A does not have. The two flag synchronizers that trade names are role changes of their
levels, and their registers map by structure:

```
[warning] -  u_bus/u_rbus_sync
    u_bus/u_rbus_sync holds other logic than u_rbus_sync in the previous drop (revA/6_final.v),
    whose name it carries: the key points of the previous u_rbus_sync are now in
    u_cdc/u_core_sync, and those of this drop's u_bus/u_rbus_sync were in u_core_sync
```

The waivers of revision A followed their logic into the new hierarchy:

```
  XING-HELD-DATA in every mode for 'u_cmd_fifo.u_wptr_sync.sync2_q*' (3 covered, moved) at blocks/vector_unit/checks/waivers.toml:4
  XING-HELD-DATA in every mode for 'u_status_hs.u_req_sync.sync2_q*' (3 covered, moved) at blocks/vector_unit/checks/waivers.toml:9
  BND-IO-PESSIMISTIC in every mode for 'vout_data*' (6 covered) at blocks/vector_unit/checks/waivers_boundary.toml:4
  BND-IO-PESSIMISTIC in every mode for 'rbus_wdata*' (0 covered, 6 not covered) at blocks/vector_unit/checks/waivers_boundary.toml:19
```

Five of the six waivers cover their findings. `rbus_wdata*` covers nothing on the synthesized
drop and is reported as WAIVER-UNUSED in each mode, because the boundary finding there also names
`rbus_wdata[15:12]`, which revision A's synthesis removed and revision C's keeps, and a carried
waiver does not spread to logic it never covered. On the post-CTS and routed drops, where the
floorplan has removed those bits, all six cover their findings. No EXC-COVERAGE-CHANGED, SDC-SHRUNK
or CLK-CHANGED was given anywhere in the chain. Post-CTS to routed mapped every key point by exact
name, and the database's 30 hierarchical instances mapped by exact name onto the netlist's levels.
Catalog rows VU-205, VU-206 and VU-214, which give revision A as the previous drop with its own
SDC, were flagged in the same run. EXC-COVERAGE-CHANGED is VU-214's rule, where a bound now also
reaches 33 read data and valid registers. On VU-205 and VU-206 it stayed quiet when the rows were
scored while the map was being changed, at an earlier state of the code; the release run's scoring
records only whether each row's expected finding was given.

| drop | previous | errors | open warnings | check time (s) |
| --- | --- | --- | --- | --- |
| revision C synthesized | revision A routed | 0 | 11 | 36.6 |
| revision C post-CTS | revision C synthesized | 0 | 0 | 38.8 |
| revision C routed | revision C post-CTS | 0 | 0 | 35.3 |
| revision C routed (`.odb`) | revision C post-CTS | 0 | 0 | 42.7 |

## After the reset mend

The release run of runs/release.md ran both chains again on the drops built from the mended
resets, at commit 892be93. Revision A synthesized, post-CTS and routed map 3,792 registers, 900
macro pins and 164 ports by exact name, with no finding of the map. From revision A routed,
revision B maps every key point (1,869 registers by exact name, 384 by normalized name, 1,539 by
structure) and gives 13 MAP-ROLE, one for each synchronizer stage name that changed owner.
Revision C synthesized maps 3,784 of its 3,836 registers by normalized name and 8 by structure,
every macro pin and port, and 26 of 30 hierarchical instances. Its 44 registers without
counterpart are the 32 command FIFO bits and 12 status bits described above, its two MAP-ROLE
are the traded flag synchronizers, and the `rbus_wdata*` boundary waiver is unused as before. No
chain gave EXC-COVERAGE-CHANGED. Every waiver followed its logic, and none other than the
`rbus_wdata*` one on revision C went unused.

## After the command FIFO mend

The release runs at commits 23f6a32 and 246ee3a ran both chains again on the drops rebuilt after
the command FIFO mend, with the same figures. Revision A synthesized, post-CTS and routed map all 4,859 key points by exact name.
From revision A routed, revision B maps every key point (2,936 by exact name, 384 by normalized
name, 1,539 by structure) and gives the same 13 MAP-ROLE. Revision C synthesized maps 3,787 of
its 3,841 registers by normalized name and 8 by structure, every macro pin and port, and 26 of 30
hierarchical instances, with the same two MAP-ROLE. Its 46 registers without counterpart are the
32 command FIFO bits and 12 status bits described above and two outputs of the crossing reset
controllers that the other instance uses, which hierarchical synthesis keeps in both. No chain
gave EXC-COVERAGE-CHANGED.

## Not run

`maypole timer-compare` and `--profile` were not run in this chain, nor the configuration that reads `6_final.odb`, the drops of revision C or the load-store unit. `maypole confirm` was not run on the SDC revision 2 chain.
