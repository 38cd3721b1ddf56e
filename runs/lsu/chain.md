# Load-store unit drop chain

The release run (runs/release.md, invocation 3, commit 44815e8) checked the load-store unit's
drops as one chain with `--previous`: revision A synthesized, post-CTS, routed (the netlist, and
the database from the post-CTS drop), revision B from the routed drop, and revision C from
revision B. Every drop was checked in both modes with the wrapper and the block's two waiver
files, which name revision A's registers.

| drop | previous | registers mapped (by name, by structure) | without counterpart | MAP-ROLE | waivers | errors |
| --- | --- | --- | --- | --- | --- | --- |
| revision A post-CTS | synthesized | 3,200 (3,200, 0) | 0 | 0 | all used | 0 |
| revision A routed | post-CTS | 3,200 (3,200, 0) | 0 | 0 | all used | 0 |
| revision A routed (`.odb`) | post-CTS | 3,200 (3,200, 0) | 0 | 0 | all used | 0 |
| revision B | revision A routed | 3,200 (405, 2,795) | 0 | 13 | all used, three moved | 0 |
| revision C | revision B | 3,200 of 3,203 (3,197, 3) | 3 new | 0 | all used | 0 |

Macro pins (684) and ports (350) map by exact name on every drop. Revision B renames most of the
block's registers, trades the synchronizer stage names (`sync_q` and `sync2_q` become `meta_q` and
`sync_q`) and changes one piece of logic (`mem_req_ready` no longer enables the request output
registers). The map follows the logic, and the 13 role changes are exactly the renamed
synchronizer stages:

```
-- MAP-ROLE (13)
  [warning] -  u_mem_up_sync.sync_q$_DFF_PN0_
      u_mem_up_sync.sync_q$_DFF_PN0_ sits on other logic than in the previous drop (revA/6_final.v):
      there it was fed by u_core_xrst.xrst_n$_DFF_PN0_, u_mem.up$_DFFE_PN0P_, feeding
      u_mem_up_sync.sync2_q$_DFF_PN0_, now it is fed by u_core_xrst.xrst_n$_DFF_PN0_,
      u_mem_up_sync.meta_q$_DFF_PN0_, feeding core_up_q$_DFFE_PN0P_. ...
```

The others are `u_req_fifo.u_rptr_sync.sync_q[0..4]`, `u_req_fifo.u_wptr_sync.sync_q[0..4]`,
`u_ret_hs.u_ack_sync.sync_q` and `u_ret_hs.u_req_sync.sync_q`. The waivers followed the renamed
registers:

```
  XING-HELD-DATA in every mode for 'u_req_fifo.u_wptr_sync.*' (2 covered, moved) at blocks/lsu/checks/waivers.toml:4
  XING-HELD-DATA in every mode for 'u_ret_hs.u_req_sync.*' (2 covered, moved) at blocks/lsu/checks/waivers.toml:9
  CLK-RECONVERGE in test for 'u_core.sq_*addr_q*/CLK' (1024 covered, moved) at blocks/lsu/checks/waivers.toml:15
```

The reconvergence waiver names `sq_addr_q`, which revision B calls `sq_entry_addr_q`. Its 1,024
registers are 32 entries that look alike to the map, and they are paired entry for entry by the
indices in their names once the two base names are paired.

Revision C adds three registers, the two stages of the reset synchronizer `u_core_mem_rst` and
the port flag `req_open_q`, and the map lists them with their cause under MAP-UNMAPPED. The new
crossing from `rst_mem_n`, an input timed to `clk_mem`, into the recovery checks of
`u_core_mem_rst` on `clk_core` is judged like the block's other crossings: it lands on a
two-stage reset synchronizer and gives no finding.

## Coverage between drops

EXC-COVERAGE-CHANGED stayed quiet on every drop of the chain. The logic change of revision B
touches no exception of the block's SDC. The maximum delay and hold false path from `clk_mem` to
`clk_core` (`sdc/func.sdc` lines 11 and 13, `sdc/test.sdc` lines 10 and 12) start at `u_mem.up`,
among others, but the path through `u_mem_up_sync` is unchanged, and every one of the eight
exceptions covers the same start and end points by mapped identity in both drops.

Where an exception does cover logic that a drop changes, the rule fires. Catalog rows LSU-043,
LSU-044 and LSU-110 leave revision A's exceptions on revision B, where the stage renaming moves
them onto other logic, and all three are flagged in the release run, for example:

```
func sdc/common.sdc:51  set_max_delay covers other logic than in the previous drop (revA/1_synth.v),
  by mapped identity: startpoints: now covers u_ret_hs.u_ack_sync.sync_q$_DFF_PN0_/CLK (was
  u_ret_hs.u_ack_sync.sync2_q$_DFF_PN0_/CLK) and no longer covers ...
```

The unit test `tests/unit/test_map_logic_change.py` shows the rule firing on a logic change
itself: an exception on a ready signal that stops feeding a bank of registers, while the data
exceptions of the same drop stay quiet. No such exception exists on the block, so the release
run shows only the quiet side there.

## Check time

The routed drop with its wrapper, both modes, took 15.2 s in the release run beside the other
release jobs and 8.2 s alone on the machine, of which the map took 2.1 s. Revision B's check took
21.2 s, 5.4 s of it in the map. Before the map was changed (commit 44815e8) the same revision B
check spent 161 s in the map and left 2,872 registers unmapped, with 111 MAP-ROLE warnings and all
three waivers unused (runs/lsu/checker.md).
