# Vector unit revision C

Revision C is revision A's logic in a renamed hierarchy: the clock cells and reset synchronizers
sit in `u_clocking`, the lanes and their clock gates in `u_lanes`, the register bus logic in
`u_bus` and the crossings in `u_cdc`, and the two flag synchronizers trade names (doc/vector_unit.rst,
Revision C). `make vu-revc` derived it from the revision A RTL and took it through the stock ORFS
flow on 7 cores in `FLOW_VARIANT=revC`, with the flow settings of revision A and three more:
`SYNTH_HIERARCHICAL = 1`, `SYNTH_MINIMUM_KEEP_SIZE = 0` and `OPENROAD_HIERARCHICAL = 1`. The flow
read the func mode SDC of `sdc_revc/`, which differs from revision A's only in the clock cells'
paths. Detailed routing ended with no DRC violation.

## Stages

The figures below are those of revision C before the vector unit's resets were mended. The
mended revision C was built again, and its stage table is in runs/vector_unit/resets.md.

Cells were counted from each stage's database by `scripts/stage_cells.tcl`, slack was read at the
slow corner by `scripts/stage_timing.tcl`, and the hierarchy by `scripts/stage_hierarchy.tcl`, all
three by `make vu-record-revc`. Totals leave out tap and fill cells. Times are the wall time of the
second run (below), on a machine shared with other flows.

| stage | logic | registers | buffers | inverters | clock cells | tie | SRAM | total | time (s) | setup WNS (ps) | hold WNS (ps) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1_synth | 24,461 | 3,809 | 2,299 | 9,891 | 16 | 31 | 12 | 40,519 | 76 | -80.0 | -28.2 |
| 2_floorplan | 24,345 | 3,777 | 2,295 | 9,891 | 16 | 1,042 | 12 | 41,378 | 23 | -1,524.1 | -28.2 |
| 3_place | 24,345 | 3,777 | 985 | 9,891 | 16 | 1,042 | 12 | 40,068 | 187 | 12.8 | -5.3 |
| 4_cts | 24,405 | 3,777 | 2,718 | 9,962 | 16 | 1,042 | 12 | 41,932 | 38 | 3.4 | 1.5 |
| 5_route | 24,406 | 3,777 | 2,766 | 9,962 | 16 | 1,042 | 12 | 41,981 | 2,261 | 27.9 | 1.5 |
| 6_final | 24,406 | 3,777 | 2,766 | 9,962 | 16 | 1,042 | 12 | 41,981 | 187 | 66.2 | -38.0 |

Revision C has 1,347 more cells than revision A after synthesis (39,172) and 44 more registers,
because synthesis no longer optimizes across module boundaries. The extra registers are 32 bits of
command FIFO storage that the core never reads, which the floorplan stage removes with the rest
of their logic ("Removed 152 unused instances"), and 12 status bits that are always zero (4 in the
register bus read data, 4 in each side of the status handshake), which stay. The tie count grows
because each module gets its own tie cells. As in revision A, slack up to 5_route uses the
placement estimate and 6_final the extracted `6_final.spef`. After extraction setup is met by
66.2 ps and hold is missed by 38.0 ps (total -1,773.6 ps), against +46.0 and -62.2 ps for revision
A; no timing closure is attempted. The 4_cts report is from the placement estimate with the
propagated tree.

## Hierarchy

`scripts/stage_hierarchy.tcl` reads each stage's database with its hierarchy and lists the module
instances, the module that holds each clock cell, and the cells that sit directly in the top
module.

| stage | module instances | clock cells in their module | cells in the top module, without tap and fill |
| --- | --- | --- | --- |
| 1_synth | 30 | 16 of 16 | 1 |
| 2_floorplan | 30 | 16 of 16 | 1 |
| 3_place | 30 | 16 of 16 | 172 |
| 4_cts | 30 | 16 of 16 | 1,097 |
| 5_route | 30 | 16 of 16 | 1,097 |
| 6_final | 30 | 16 of 16 | 1,097 |

The hierarchy survives every stage of the databases: all 30 module instances stay, the four
clock cells stay in `vec_clocking` and the twelve lane clock gates in `vec_lane_array`, each with
its own master. The cells that the flow adds (placement's repair buffers, the clock tree) are put
in the top module. The synthesized netlist `1_synth.v` has 31 modules and links in sta with no
message beyond the Liberty warnings that every drop gives.

The hierarchical netlists that OpenROAD writes from the post-CTS and routed databases are not
usable. Read by sta with the func SDC, both `4_cts.v` and `6_final.v` give:

```
Warning: There are 2736 unclocked register/latch pins.
Warning: There are 12 register/latch pins with multiple clocks.
Warning: There are 3240 unconstrained endpoints.
Warning: There are 12 combinational loops in the design.
```

The clock tree that CTS built for each gated lane clock is written at the top level, but its
root buffer reads a top-level wire (`u_lanes/g_lane[0].clk_gated_regs`) that nothing drives,
while the clock gate's output stays on the lane array's own net. The flow's own
`results/.../revC/6_final.v` shows the same four warnings. The databases are correct: OpenROAD
reading `4_cts.odb` and `6_final.odb` with the same SDC reports only the multiple-clock warning
that every drop has, and times the lane registers on `clk_core`. The post-CTS and routed drops
are therefore written flat from the databases (Post-CTS and routed drops, below). The
hierarchical netlists can still be written for inspection with
`make -f blocks/vector_unit/vector_unit.mk build/vu/revc-stages/6_final.v` (absolute path).

## Failed attempts and reruns

| attempt | failure | cause | fix |
| --- | --- | --- | --- |
| wrapper synthesis 1 | the shell level disappeared | `read_slang` flattens the hierarchy unless told to keep it | `--keep-hierarchy` |
| wrapper synthesis 2 | `No such module: vector_unit_shell*` | the frontend names the elaborated shell `vector_unit_shell$vector_unit_top.u_shell` | rename the module and retarget its instance with `chtype -map`, then keep it with `keep_hierarchy` |
| flow 1 | stopped by hand in global placement | the revision C names were changed after its synthesis so that the flag synchronizers swap names | restarted from synthesis with the new names |
| flow 2 | routed, but its post-CTS and routed hierarchical netlists are disconnected (above) | OpenROAD's hierarchical netlist writer after CTS | not fixed; the synthesized netlist is the drop |
| flow 3 | none | a comment in `revc/config_revc.mk` was corrected, which changed the staged inputs' hash, so the flow ran again from synthesis | `1_synth.v`, `4_cts.v` and `6_final.v` came out bit for bit as in flow 2 |

Flow 2 took 3,583 s (synthesis 93, floorplan 36, placement 241, CTS 43, routing 3,000, final 170)
and flow 3 2,771 s. The stage table and databases are those of flow 3.

## Baseline of the timer

`make vu-baseline-revc` runs `scripts/dump_clocks.tcl` in sta on the synthesized drop and on the
revision C wrapper (`make vu-parent-revc`, the block at `u_shell/u_vpu`), and compares each clock
table with revision A's by `revc/compare_clocks.py`, which renames every revision C register to
its revision A name first.

| drop | mode | pins | rows | clocks (sense, pins) | SDC messages | check_setup pins | clocks.tsv |
| --- | --- | --- | --- | --- | --- | --- | --- |
| revC-synth | func | 3834 | 3834 | clk_core+ 3601, clk_rbus+ 233 | 0 | 2748 | 0c89db95607c |
| revC-synth | lowpower | 3834 | 3834 | clk_core+ 841, clk_div+ 2760, clk_rbus+ 233 | 0 | 2748 | b55d995c9b85 |
| revC-synth | switch | 3834 | 6594 | clk_core+ 841, clk_rbus+ 233, lane_core+ 2760, lane_div+ 2760 | 0 | 2748 | 30c0c8a5b1ae |
| parent-revC | func | 3869 | 3869 | clk_core+ 3603, clk_rbus+ 265, clk_rbus_2x+ 1 | 0 | 2748 | 72824470e1b9 |
| parent-revC | lowpower | 3869 | 3869 | clk_core+ 843, clk_div+ 2760, clk_rbus+ 265, clk_rbus_2x+ 1 | 0 | 2748 | beccb976a82e |
| parent-revC | switch | 3869 | 6629 | clk_core+ 843, clk_rbus+ 265, clk_rbus_2x+ 1, lane_core+ 2760, lane_div+ 2760 | 0 | 2748 | 4a44300647cc |

The clocks agree with revision A register by register. All 3,790 register clock pins of
revision A's synthesized drop have a revision C counterpart with the same clocks and senses in
every mode, and so do all 3,825 of the revision A wrapper. The 44 pins that only revision C has
are the extra registers above, on the clock of their neighbours:

```
compare_clocks: func: revision A 3790 pins, revision C 3834 pins, 3790 in both, 0 differ, 0 only in A, 44 only in C, 0 name collisions
compare_clocks: func: only in C 32 x u_cmd_fifo.mem_q[*][*]$_DFFE_PP_/CLK [('clk_rbus', '+')]
compare_clocks: func: only in C 4 x u_rbus.rbus_rdata[*]$_DFFE_PN0P_/CLK [('clk_rbus', '+')]
compare_clocks: func: only in C 4 x u_status_hs.dst_data[*]$_DFFE_PN0P_/CLK [('clk_rbus', '+')]
compare_clocks: func: only in C 4 x u_status_hs.hold_q[*]$_DFFE_PN0P_/CLK [('clk_core', '+')]
```

The comparison was seen to fail on a bad input: the table of flow 1's synthesis, with the old
synchronizer names, left six revision A synchronizer pins without a counterpart. The revision A
tables are those of the runs README (revision A before the rebuild of its drops). No SDC file made
sta print anything, and `check_setup -verbose` gives only the 2748-pin multiple-clock warning that
revision A has. The post-CTS and routed tables were made once, on the disconnected netlists of
flow 2: 3802 pins, of which 2736 have no clock. They are not baselines.

## Testbench

`make vu-tb-revc` runs the testbench on the derived revision C RTL, reduced size, with its probes
renamed by the derivation script. All three seeds pass, and their traffic figures (beats in and
out, commands, reads, multicycle captures) are identical to revision A's with the same seeds:

```
vu_tb: multicycle 2: lane_en_q 8683 captures, each launched 6 or more cycles before; shift_q 8662 captures, 8 or more
vu_tb: 8746 beats in, 8633 out, 2199 commands written, 2174 popped, 3413 reads checked
vu_tb: PASS
```

The derivation script was seen to fail on a template missing one statement and on a testbench
without one of its probes, and the revision C clock-cell check in the flow was seen to fail on a
revision A database.

## Catalog batch 3

Sixteen rows, VU-201 to VU-216, carry revision A lines or patterns into the revision C SDC or
waivers (tests/cases/catalog/vector_unit). All sit on `revC-synth`, because revision C has no
usable post-CTS or routed netlist. `scripts/catalog_qualify.py` ran sta on each clean and
defective drop; all sixteen qualify, with no new message.

| row | SDC or waiver | what the renaming does | expected rule | modes | qualifies |
| --- | --- | --- | --- | --- | --- |
| VU-201 | `set_disable_timing` on `u_clkmux`, `-quiet` | names nothing | SDC-NO-MATCH | func | yes |
| VU-202 | case value on the mux select pins, `-quiet` | names nothing, so lowpower has no case value | SDC-NO-MATCH | lowpower | yes |
| VU-203 | reset synchronizer false path, list revised in part | two of four patterns name nothing | SDC-NO-MATCH | all | yes |
| VU-204 | issue multicycle to `-hierarchical *u_lane*` | matches hierarchical instances only | EXC-NO-PATH | lowpower | yes |
| VU-205 | configuration multicycle to `*gen_capture*.lres_q*` | the generate block became `g_capture` | SDC-NO-MATCH | all | yes |
| VU-206 | case value on `gen_lane*.u_icg/SE`, `-quiet` | names nothing | SDC-NO-MATCH | all | yes |
| VU-207 | lane clock latency on `gen_lane*.u_icg/GCLK`, `-quiet` | names nothing | SDC-NO-MATCH | switch | yes |
| VU-208 | held-data waivers with revision A names | cover nothing | WAIVER-UNUSED | all | yes |
| VU-209 | mode input arc cut on `u_clkmux`, `-quiet` | names nothing | SDC-NO-MATCH | switch | yes |
| VU-210 | parent case value on `u_vu/lp_mode`, `-quiet` | block moved to `u_shell/u_vpu` | BND-CASE | lowpower | yes |
| VU-211 | the same in func | block moved | BND-CASE | func | yes |
| VU-212 | reset port false path to `-hierarchical u_*rst*` | matches hierarchical instances only | EXC-NO-PATH | all | yes |
| VU-213 | shift multicycle to `-hierarchical u_core*` | matches hierarchical instances, among them the renamed `u_cdc/u_core_sync` | EXC-NO-PATH | all | yes |
| VU-214 | ready flag bound from `-hierarchical rbus_*` | also matches 33 read data and valid registers | EXC-COVERAGE-CHANGED | all | yes |
| VU-215 | divided clock uncertainty on `u_clkdiv_buf/Y`, `-quiet` | names nothing | SDC-NO-MATCH | lowpower | yes |
| VU-216 | parent disable on `u_vu/u_clkmux`, `-quiet` | block moved | SDC-NO-MATCH | lowpower | yes |

The revision A form of every SDC line was read by sta on the kept revision A drops (synthesized,
routed for VU-209, VU-215 and VU-216, and the revision A wrapper for the parent rows) with no
message. There the lowpower issue multicycle of VU-204 gives the lanes' stage 1 a 3,600 ps window,
the configuration multicycle of VU-205 gives the lane captures and the result queue two core
cycles, the bound of VU-214 reaches `rbus_ready`, and the parent's case value of VU-210 leaves the
lane registers on `clk_div` only. VU-205, VU-206 and VU-214 give the checker
`revA-synth` as the previous drop, with revision A's own SDC and the same lines
(`previous_sdc = "own"`). The rows are locked. The checker has not been run on them.

## Freeze

`build/vu/FROZEN_REVC` holds the sha256 of every revision C input (the revision A RTL and
testbench, the derivation script and templates, the flow settings, the SDC and wrapper files,
the derived and staged files), of the drops and of every stage's database.

## Post-CTS and routed drops

The post-CTS and routed stages are now real drops, written flat from the kept databases by
`revc/write_flat_netlist.tcl` (`make vu-revc-netlists`, keyed by the content of the database and
the script). The script reads a copy of the database without its module nets and hierarchy flag,
moves any pin on a module's own constant net onto the top's constant nets, and writes every
instance under its hierarchical name as an escaped identifier (`\u_lanes/g_lane[0].u_icg`). sta on
`4_cts.v` and `6_final.v` finds the same clocks at every register clock pin as OpenROAD reading
the databases, in all three modes, reads the SDC without a message, and gives only the 2748-pin
multiple-clock warning of the synthesized drop. `make vu-revc-hier-case` shows the hierarchical
writer's fault on a one-module design (a clock gate feeding an SRAM and four registers, CTS with
`link_design -hier`): the hierarchical netlist has `clkbuf_regs_0_clk` reading `clk_gated`,
which nothing drives, and four unclocked registers, while the flat netlist of the same database
is clean. On revision C it is the twelve buffers that CTS split off for the lane registers
(`clkbuf_regs_1..12_clk_core`) that read the undriven `g_lane[i].clk_gated`.

`make vu-baseline-revc` compares the new drops with revision A at the same stage:

```
compare_clocks: func: revision A 3790 pins, revision C 3802 pins, 3790 in both, 0 differ, 0 only in A, 12 only in C, 0 name collisions
```

| drop | mode | pins | rows | clocks (sense, pins) | check_setup pins | clocks.tsv |
| --- | --- | --- | --- | --- | --- | --- |
| revC-cts, revC-route | func | 3802 | 3802 | clk_core+ 3601, clk_rbus+ 201 | 2748 | eda66a5813b8 |
| revC-cts, revC-route | lowpower | 3802 | 3802 | clk_core+ 841, clk_div+ 2760, clk_rbus+ 201 | 2748 | f95e3ccb464f |
| revC-cts, revC-route | switch | 3802 | 6562 | clk_core+ 841, clk_rbus+ 201, lane_core+ 2760, lane_div+ 2760 | 2748 | 0de2a0039dc7 |

The 12 pins only revision C has are the status bits that are always zero; the 32 command FIFO
bits of the synthesized drop were removed at floorplan.

The checker reads the routed database itself (`revc_route_odb.toml`) through its flat nets and
rebuilds its module instances, hierarchical pins and module nets from the database, so that
patterns match as they do in OpenROAD on the database, and says so in an INPUT-FLATTENED finding.
Two independent reviews of that reading found twelve faults (doc/design_review.rst, rows H1 to
H12), of which ten are fixed and two are open.

## Checker on revision C

The release run (runs/release.md, commit 44815e8) checked revision C at every stage against the
revision C wrapper, in all three modes, with revision A's waiver files, as a chain from revision
A routed (runs/vector_unit/chain.md):

| drop | errors | warnings | waived | timer differences | boundary findings confirmed | check time (s) |
| --- | --- | --- | --- | --- | --- | --- |
| synthesized | 0 | 29 | 18 | 0 on 3,834 pins | 18 of 18 | 36.6 |
| post-CTS | 0 | 24 | 24 | 0 on 3,802 pins | 18 of 18 | 38.8 |
| routed | 0 | 24 | 24 | 0 on 3,802 pins | 18 of 18 | 35.3 |
| routed (`.odb`) | 0 | 24 | 24 | 0 on 3,802 pins, against sta and OpenROAD | 18 of 18 | 42.7 |

The eleven open warnings of the synthesized drop are the two role changes of the flag
synchronizers' levels, and six pessimistic `rbus_wdata` budgets with three WAIVER-UNUSED for their
waiver, because the finding there also names the bits `rbus_wdata[15:12]` that revision A never
had, and a carried waiver does not spread to logic it did not cover. Every warning has its reason.
Catalog batch 3 scored 16 of 16 in the same run.

## Not run or not met

GDS was not merged, KLayout DRC, LVS and sign-off were not run, only the slow corner was timed,
and only in the func mode. Hold is missed by 38.0 ps after extraction. No netlist was simulated,
and the equivalence of revision C with revision A was not proven: the evidence is the derivation's
one-statement-one-place check, the identical testbench figures and the identical clock tables.
The hierarchical netlists that OpenROAD writes after CTS stay unusable, and the flat drops and the
database read are the way around them.
