# Load-store unit runs

## Revision A, full size, through routing

The figures in this section are those of revision A before the crossing mend of both blocks. The
drops are now built from the mended RTL, whose flow figures are in runs/reset_edges.md, with the
placement picture in runs/lsu/reva_placement.png.

`make lsu-reva` took the frozen revision A RTL (32-bit addresses, 64-bit data, 32 store-queue entries, two `RM_IHPSG13_1P_64x64_c2_bm_bist`) through the stock ORFS flow on 8 threads, at the slow corner (`sg13g2_stdcell_slow_1p08V_125C`), with the func mode SDC, `ABC_AREA = 1`, `REMOVE_ABC_BUFFERS = 1`, `CORE_UTILIZATION = 40` and the other settings that the load-store unit specification lists under Flow. The flow's own repair steps were left on and nothing was added for timing. This is the second routing run of revision A, on the RTL with the crossing reset controllers (see the section on the reset-domain crossing fix below). It routed on the first attempt with no DRC or antenna violation. Synthesis took 17.3 s by the flow's logs (21.9 s for `make lsu-reva-synth`), and `make lsu-reva` then took 1,145 s from the floorplan to the last netlist. Clocks are 12.0 ns for `clk_core` and 16.0 ns for `clk_mem` (32.0 ns for `clk_mem2`, 64.0 ns for `clk_mem4`).

Cells per stage were counted from each stage's database by `scripts/stage_cells.tcl`, and slack was read by `scripts/stage_timing.tcl` at the slow corner (`make lsu-record`). Totals leave out fill cells and the antenna diodes that routing added. Each stage's time is the sum of the elapsed times in its flow logs.

| stage | logic | registers | buffers | inverters | clock cells | tie | SRAM | total | time (s) | setup WNS (ns) | hold WNS (ns) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1_synth | 14,547 | 3,197 | 2,442 | 1,072 | 6 | 2 | 2 | 21,268 | 17.3 | 4.268 | -1.057 |
| 2_floorplan | 14,547 | 3,197 | 0 | 1,072 | 6 | 3,181 | 2 | 22,005 | 6.0 | -16.609 | -1.057 |
| 3_place | 14,547 | 3,197 | 2,957 | 1,072 | 6 | 3,181 | 2 | 24,962 | 195.3 | 1.054 | -0.869 |
| 4_cts | 14,547 | 3,197 | 4,256 | 1,320 | 6 | 3,181 | 2 | 26,509 | 13.9 | 0.693 | 0.005 |
| 5_route | 14,547 | 3,197 | 4,262 | 1,320 | 6 | 3,181 | 2 | 26,515 | 842.4 | 0.667 | 0.021 |
| 6_final | 14,547 | 3,197 | 4,262 | 1,320 | 6 | 3,181 | 2 | 26,515 | 63.2 | 0.772 | -0.045 |

Slack up to 5_route uses the placement estimate of wire parasitics, and 6_final uses the extracted `6_final.spef`. Synthesis and floorplan slack are from unplaced netlists. After synthesis the worst setup check is the recovery check of the memory reset at the falling-edge capture register `u_mem.rsp_valid_q` (4.27 ns), and the worst core path has 4.40 ns. At the floorplan every synthesis buffer has been removed (`REMOVE_ABC_BUFFERS`), so the -16.609 ns at `u_req_fifo.empty` comes from unbuffered high-fanout nets that placement buffers again (2,829 buffers in 389 nets). The floorplan's tie fanout repair put in 3,181 tie cells (281 `sg13g2_tielo` and 2,900 `sg13g2_tiehi`) in place of the two from synthesis: every flop of this kit has a reset pin, and the 2,768 flops without a reset each get their own `sg13g2_tiehi` on it, as do the SRAMs' tied BIST, mask and `A_DLY` pins. Clock cells are the two dividers, their buffers, the clock gate and the bypass mux. All six are present with their own masters and names in `1_synth.v`, `4_cts.v` and `6_final.v` of revision A and in the revision B and reduced netlists. The repair after CTS added 419 hold buffers, 312 of which lead, through other buffers only, to the store-queue SRAM's data inputs, whose hold time is about 1 ns at this corner. The repair after global routing added 6 more.

The critical setup path runs from `req_addr` through the store-queue address match to the store-queue SRAM address. After extraction, setup is met and hold is missed on three SRAM address pins:

```
u_core.u_sq_ram/A_ADDR[2] (RM_IHPSG13_1P_64x64_c2_bm_bist)   14.17   13.40    0.77 (MET)
u_mem.u_ret_ram/A_ADDR[3] (RM_IHPSG13_1P_64x64_c2_bm_bist)    1.74    1.69   -0.04 (VIOLATED)
```

Total hold slack is -0.076 ns over `u_mem.u_ret_ram/A_ADDR[3]` and `u_core.u_sq_ram/A_ADDR[0]` and `A_ADDR[4]`. The flow repaired hold against placement and global-route estimates, and the extracted wires show the miss. No timing closure is attempted here.

`check_power_grid` on `6_final.odb` found every shape of VDD and VSS connected, with the SRAMs' `VDD!`, `VDDARRAY!` and `VSS!` pins on VDD and VSS.

![Placement of revision A](reva_placement.png)

`make lsu-record` draws the picture with `scripts/placement_picture.tcl`. It shows the SRAMs in blue, cell density in grey and the clock cells in red.

`make lsu-freeze` hashed the RTL, SDC, wrapper and flow files and `revb/derive_revb.py` into `build/lsu/FROZEN` as soon as this run's synthesized netlist existed, and none of them changed after that.

### Reset-domain crossing fix

The first routing run of revision A used RTL with a reset-domain crossing fault, which a review of the RTL found after that run. A reset of either domain cleared the other domain's side of the crossings through the AND of both reset inputs, synchronized into each domain, so registers of the running domain could sample a half-cleared FIFO or handshake. The timer showed the fault as four crossing endpoints on reset pins (`u_core_xrst` and `u_mem_xrst`, the old reset synchronizers, reached from the other domain's reset input). In the fixed RTL each domain has a crossing reset controller (`lsu_cross_reset`) that takes the other domain's request through a two-stage synchronizer and a request/acknowledge, the FIFO pointers and handshake toggles got their own reset pins, and sta's `find_timing_paths` over both crossing directions of the func mode (111 and 73 endpoints on the synthesized netlist) finds no reset pin among the endpoints. The SDC, wrapper and flow settings did not change, so no stage needed a new setting. The drops, the baseline and every figure in this record were rebuilt from the fixed RTL with the same make targets. The first run's drops, baseline, logs, stage databases and `FROZEN` are kept in `build/lsu/before-rdc-fix/`.

| figure | first run | fixed RTL |
| --- | --- | --- |
| cells after synthesis | 21,643 | 21,268 |
| registers | 3,185 | 3,197 |
| cells after routing | 26,964 | 26,515 |
| hold buffers after CTS | 455 | 419 |
| setup WNS after synthesis (ns) | 4.305 | 4.268 |
| setup WNS at the floorplan (ns) | -13.943 | -16.609 |
| setup WNS after extraction (ns) | 0.860 | 0.772 |
| hold WNS after extraction (ns) | -0.070 | -0.045 |
| hold TNS after extraction (ns) | -0.260 | -0.076 |
| SRAM address pins that miss hold | 5 | 3 |
| crossing endpoints on reset pins, func mode | 4 | 0 |
| synthesis, flow logs (s) | 35.6 | 17.3 |
| `make lsu-reva` (s) | 1,242 | 1,145 |
| route stage (s) | 944.7 | 842.4 |
| revision B cells | 21,548 | 22,526 |
| reduced cells | 1,209 | 1,267 |
| register clock pins, revision A and B | 3,192 | 3,204 |
| register clock pins, reduced | 259 | 271 |
| register clock pins, wrapper | 3,289 | 3,301 |

Each controller has eight registers where the old synchronizer had two, which gives the 12 registers and 12 clock pins more at full size and in the reduced configuration. Logic and inverters went down by 224 and 125 cells. The fix adds little logic, so most of that is a different mapping by synthesis, which was not examined further. Synthesis ran on a loaded machine in the first run (yosys used 17 s of CPU in 32 s), so its time does not compare. Apart from the two controllers, every register keeps its name in the synthesized netlist, and the three write-pointer bits that synthesis leaves unnamed changed number (`_36878_` to `_36880_` became `_36105_` to `_36107_`). Both runs miss hold after extraction on SRAM address pins by less than 0.1 ns.

### Trial runs on a stand-in

Before the RTL was ready, the floorplan and power grid were settled on a throwaway stand-in in `build/lsu-stub/`: a top with the same ports and clock cells, two `RM_IHPSG13_1P_64x64_c2_bm_bist` and 19,829 cells of filler logic. The stand-in is not kept in the repository.

| attempt | failure | cause | fix |
| --- | --- | --- | --- |
| stand-in 1 | `[ERROR RSZ-0169] Max cap for driver u_sq_ram/A_DOUT[9] of type RM_IHPSG13_1P_64x64_c2_bm_bist is unreasonably small 0.000pF` in global placement | the kit's SRAM Liberty gives `A_DOUT` a `max_capacitance` of 6.4e-14 in a library whose unit is 1 pF | the flow reads run-time copies written by `scripts/sram_liberty.py`, with 0.064 pF, the largest load of the SRAM's own delay tables |
| stand-in 2 | `[ERROR GRT-0116] Global routing finished with congestion`, total overflow 227 (Metal4 162, Metal2 54) | every overflow lay between the top SRAM row and the die edge, where the pin placer had put I/O pins that must cross the SRAM | `PLACE_PINS_ARGS = -exclude top:* -exclude bottom:*`; overflow 0 |
| stand-in 3 | none: routed with 0 violations, power grid connected | | |

### Not run or not met

GDS was not merged and KLayout DRC, LVS and sign-off were not run. Only the slow corner was timed, and only in the func mode. Hold is missed by 0.045 ns after extraction. The synthesized and routed netlists were not simulated. The checker has not been run on any drop of this block.

## Other drops

| drop | made by | cells | time (s) |
| --- | --- | --- | --- |
| revision B, synthesized | `make lsu-revb` | 22,526 | 22.5 |
| revision C, synthesized | `make lsu-revc` | 22,264 | 27.7 |
| reduced, synthesized | `make lsu-reduced-synth` | 1,267 | 6.4 |
| wrapper `lsu_top`, block as a black box | `make lsu-parent` | 100 | under 1 |

Revision B renames 13 registers of the RTL, and each keeps its new name in the synthesized netlist, where no old name is left. The registers of the crossing reset controllers keep their names. The first synchronizer stage becomes `meta_q`, and the second takes over `sync_q`. It also pops the request FIFO only while the memory request register is empty, which removes every path from `mem_req_ready` into `u_req_fifo`. `report_checks -from mem_req_ready -to u_req_fifo.*/D` finds such paths in revision A (the worst ends at the registered empty flag `u_req_fifo.empty`, then at `u_req_fifo.rgray_q[3]`) and none in revision B. The testbench as committed does not compile on the revision B RTL, because its reset-domain crossing monitor forces `u_mem.pend_q`, which revision B renames to `pending_q`. A copy of the testbench in the build folder with that one name changed passed on the revision B RTL (`make lsu-tb LSU_TB_DIR=build/lsu/scratch-rerun/revb-tbsrc LSU_RTL_DIR=build/lsu/revb-rtl LSU_TB_BUILD=build/lsu/revb-tb LSU_TB_SEEDS="1 2" LSU_TB_COUNT=5000`, reduced size).

## Baseline of the timer

`make lsu-baseline` runs `scripts/dump_clocks.tcl` in sta for every drop and mode. It writes `clocks.tsv` (one line per register clock pin and clock, with the sense), `sdc_MODE.txt` (what sta printed while reading the SDC) and `check_setup.txt` (`check_setup -verbose`) under `build/lsu/baseline/DROP/MODE/`. Drops marked `-edit` are revision A read with the revised SDC in `sdc/reva_edit/`. The last column gives the first 12 hex digits of each table's SHA-256.

| drop | mode | pins | rows | clocks (sense, pins) | SDC messages | check_setup lines | clocks.tsv |
| --- | --- | --- | --- | --- | --- | --- | --- |
| revA-synth | func | 3204 | 3204 | none 2, clk_core+ 2916, clk_mem+ 211, clk_mem- 65, clk_mem2+ 1, clk_mem4+ 9 | 0 | 0 | 6a8eceadb08f |
| revA-synth | test | 3204 | 3204 | none 2, clk_core+ 2916, clk_mem+ 211, clk_mem- 65, clk_mem2+ 1, clk_mem4+ 9 | 0 | 0 | 6a8eceadb08f |
| revA-cts | func | 3204 | 3204 | none 2, clk_core+ 2916, clk_mem+ 211, clk_mem- 65, clk_mem2+ 1, clk_mem4+ 9 | 0 | 0 | 6a8eceadb08f |
| revA-cts | test | 3204 | 3204 | none 2, clk_core+ 2916, clk_mem+ 211, clk_mem- 65, clk_mem2+ 1, clk_mem4+ 9 | 0 | 0 | 6a8eceadb08f |
| revA-route | func | 3204 | 3204 | none 2, clk_core+ 2916, clk_mem+ 211, clk_mem- 65, clk_mem2+ 1, clk_mem4+ 9 | 0 | 0 | 6a8eceadb08f |
| revA-route | test | 3204 | 3204 | none 2, clk_core+ 2916, clk_mem+ 211, clk_mem- 65, clk_mem2+ 1, clk_mem4+ 9 | 0 | 0 | 6a8eceadb08f |
| revB-synth | func | 3204 | 3204 | none 2, clk_core+ 2916, clk_mem+ 211, clk_mem- 65, clk_mem2+ 1, clk_mem4+ 9 | 0 | 0 | 2056559024ce |
| revB-synth | test | 3204 | 3204 | none 2, clk_core+ 2916, clk_mem+ 211, clk_mem- 65, clk_mem2+ 1, clk_mem4+ 9 | 0 | 0 | 2056559024ce |
| revC-synth | func | 3207 | 3207 | none 2, clk_core+ 2919, clk_mem+ 211, clk_mem- 65, clk_mem2+ 1, clk_mem4+ 9 | 0 | 0 | 9358dcd57fd3 |
| revC-synth | test | 3207 | 3207 | none 2, clk_core+ 2919, clk_mem+ 211, clk_mem- 65, clk_mem2+ 1, clk_mem4+ 9 | 0 | 0 | 9358dcd57fd3 |
| reduced-synth | func | 271 | 271 | none 2, clk_core+ 191, clk_mem+ 63, clk_mem- 9, clk_mem2+ 1, clk_mem4+ 5 | 0 | 0 | 28dad2e8f6a5 |
| reduced-synth | test | 271 | 271 | none 2, clk_core+ 191, clk_mem+ 63, clk_mem- 9, clk_mem2+ 1, clk_mem4+ 5 | 0 | 0 | 28dad2e8f6a5 |
| parent-revA | func | 3301 | 3301 | none 2, clk_core+ 2980, clk_mem+ 243, clk_mem- 65, clk_mem2+ 1, clk_mem4+ 9, clk_mem_2x+ 1 | 0 | 0 | e119c1e4b392 |
| parent-revA | test | 3301 | 3301 | none 2, clk_core+ 2980, clk_mem+ 243, clk_mem- 65, clk_mem2+ 1, clk_mem4+ 9, clk_mem_2x+ 1 | 0 | 0 | e119c1e4b392 |
| revA-synth-edit | func | 3204 | 3204 | none 2, clk_core+ 2916, clk_mem+ 211, clk_mem- 65, clk_mem2+ 1, clk_mem4+ 9 | 0 | 0 | 6a8eceadb08f |
| revA-synth-edit | test | 3204 | 3204 | none 2, clk_core+ 2916, clk_mem+ 211, clk_mem- 65, clk_mem2+ 1, clk_mem4+ 9 | 0 | 0 | 6a8eceadb08f |
| revA-cts-edit | func | 3204 | 3204 | none 2, clk_core+ 2916, clk_mem+ 211, clk_mem- 65, clk_mem2+ 1, clk_mem4+ 9 | 0 | 0 | 6a8eceadb08f |
| revA-cts-edit | test | 3204 | 3204 | none 2, clk_core+ 2916, clk_mem+ 211, clk_mem- 65, clk_mem2+ 1, clk_mem4+ 9 | 0 | 0 | 6a8eceadb08f |
| revA-route-edit | func | 3204 | 3204 | none 2, clk_core+ 2916, clk_mem+ 211, clk_mem- 65, clk_mem2+ 1, clk_mem4+ 9 | 0 | 0 | 6a8eceadb08f |
| revA-route-edit | test | 3204 | 3204 | none 2, clk_core+ 2916, clk_mem+ 211, clk_mem- 65, clk_mem2+ 1, clk_mem4+ 9 | 0 | 0 | 6a8eceadb08f |

The synthesized, post-CTS and routed tables of revision A are identical in both modes, and so are the func and test tables of every drop. No SDC file made sta print anything, and `check_setup -verbose` printed nothing in any drop or mode. Each `sdc_MODE.txt` holds only the `read_sdc` line that the script writes itself, and no `sta.log` contains a warning. The crossing reset controllers therefore need no change to the SDC. Their synchronizers take the other domain's request and state from single registers, and those paths are covered by the existing bound and hold false paths between `clk_core` and `clk_mem`. Against the first run, the tables have 12 more pins, all on the controllers' registers. The two pins without a clock are the SRAMs' `A_BIST_CLK`, which is tied low. The 65 `clk_mem-` pins are the falling-edge capture registers of `mem_rsp_valid` and `mem_rsp_data`. In the wrapper, `clk_core` also clocks the 64 `wdata_q` registers, `clk_mem` the 32 `mem_req_addr` registers, and `clk_mem_2x` the divider `u_mem_div`.

The sense is read from the timer's clock tags at each pin: a pin edge that follows the same clock edge is `+`, and the opposite is `-`. The vector unit's `dump_clocks.tcl` reads it from `sta::report_arrival_wrt_clks` instead, which also lists data arrivals. In test mode the input delay on `cg_bypass` reaches the 1,024 store-queue address clock pins through the bypass mux's select as data, and that method reported them as `clk_core-` as well as `clk_core+`. The LSU's own copy of the script counts clock tags only, as the checker's `timer-compare` does. The vector unit's baseline was not rerun with this method.

## Revision C

In revisions A and B `req_ready` stays high after `rst_mem_n` is asserted until the core side takes the crossing reset, so requests are taken while the memory side is in reset, and the loads among them that miss are aborted. Revision C shuts the request port and the drain at once. `rst_mem_n` clears a reset synchronizer on `clk_core` (`u_core_mem_rst`), which clears `req_open_q`, and `req_ready` and `drain_want` need that flag. The flag is set again only once `core_up_q` is low, so that a short memory reset cannot reopen the port before the core side has taken the crossing reset. `blocks/lsu/revc/derive_revc.py` makes these six edits to the revision B RTL. The load-store unit specification describes the change under Resets in revision C and Revision C. The SDC, the flow settings and the wrapper are those of revision B. The 29 hashes in `build/lsu/FROZEN` still match the files, and `make lsu-freeze LSU_FROZEN=build/lsu-revc/FROZEN` gave the same 29 lines and one more for `revc/derive_revc.py`. `build/lsu/FROZEN` itself was not written again.

### Synthesis

`make lsu-revc LSU_CORES=3` took 27.7 s on a loaded machine (yosys 20.4 s by its log, against 16.6 s for revision B). Cells were counted from `1_synth.odb` by `scripts/stage_cells.tcl`.

| drop | logic | registers | buffers | inverters | clock cells | tie | SRAM | total |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| revision B | 15,416 | 3,197 | 2,544 | 1,359 | 6 | 2 | 2 | 22,526 |
| revision C | 15,261 | 3,200 | 2,541 | 1,252 | 6 | 2 | 2 | 22,264 |

The three registers more are `u_core_mem_rst.rst_meta_q`, `u_core_mem_rst.rst_n` and `req_open_q`. The change adds little logic, so the 262 cells fewer are a different mapping by synthesis, which was not examined further. Every other register keeps its revision B name, the six clock cells and both SRAMs keep their names and masters, and of the write-pointer bits that revision B leaves unnamed (`_38621_` to `_38623_`), one is named `u_req_fifo.wgray_q[2]` in revision C and two are `_38090_` and `_38091_`.

### Timer

`make lsu-baseline LSU_BASELINE_ONLY=revC-synth` read the netlist in both modes (the two rows in the baseline table above). No SDC file made sta print anything, `check_setup -verbose` printed nothing, and both modes give the same table. Against revision B it has the three new `clk_core+` pins and the renamed pointer bits, and nothing else differs. The counts and hashes of the new rows were computed from the files in the same way as revision B's, which gives revision B's recorded row again.

The new crossing is the recovery check from `rst_mem_n`, which the SDC times on `clk_mem`, to the synchronizer on `clk_core`. A script in `build/lsu-revc/sta` timed it in both modes, with the same result:

```
Startpoint: rst_mem_n (input port clocked by clk_mem)
Endpoint: u_core_mem_rst.rst_meta_q$_DFF_PN0_
          (rising edge-triggered flip-flop clocked by clk_core)
  12.000   12.000   max_delay
  -0.199   11.801   library recovery time
            7.001   slack (MET)
```

The clock-level `set_max_delay` of 12.0 ns bounds it and the hold false path leaves no removal check, as for the other crossings. `find_timing_paths` over both crossing directions of the func mode, run as for the reset-domain crossing fix above, gives these endpoints.

| drop | `clk_core` to `clk_mem` | `clk_mem` to `clk_core` | on reset pins |
| --- | --- | --- | --- |
| revision A, synthesized | 111 | 73 | 0 |
| revision B, synthesized | 111 | 73 | 0 |
| revision C, synthesized | 111 | 75 | 2 (`u_core_mem_rst`, both stages) |

### Testbench

The testbench now runs on every revision, with revision B's names chosen by a define, and checks every request taken against both reset inputs. At each reset it also lets the other side's first synchronizer stage miss the request at random. Revision C runs with `+rdc_observe`. These are the reduced runs of `make lsu-tb` (revisions A and C) and `make lsu-tb LSU_TB_REVS=B`, four seeds each, summed.

| revision | requests taken in `rst_mem_n` | on core edge 1, 2, 3, 4 of the reset | taken in `rst_core_n` | register inputs changed between edges (in the setup window) | pops in `rst_core_n` | other errors |
| --- | --- | --- | --- | --- | --- | --- |
| A | 229 | 128, 56, 31, 14 | 0 | 0 (0) | 247 | 0 |
| B | 239 | 137, 61, 26, 15 | 0 | 0 (0) | 226 | 0 |
| C | 0 | none | 0 | 214 (135) | 211 | 0 |

Every error in revisions A and B is a request taken during a memory reset, and every error in revision C is `req_ready`, `take` or `grant` changing between `clk_core` edges. The new check is therefore seen to fail on revisions A and B. With the setup-window injection on, revision C's first seed stops on its first crossing inside the window:

```
7760000 lsu_tb: ERROR take changed 0.37 ns before a clk_core edge with the core domain out of reset
7918000 lsu_tb: ERROR unknown value on req_ready or rsp_valid
536448000 lsu_tb: ERROR no progress for 50000 core cycles
```

`make lsu-tb` took 86 s (85 s of CPU) for its eight runs with two other simulations beside it, where one seed of revision A took 10.8 s before the change. `make lsu-tb-full` ran revisions A and C at full size, two seeds each, with the same outcome (61 and 59 requests taken in `rst_mem_n` in A, 51 and 48 crossings in C, no other error). `make lsu-lint` is clean on the revision C RTL.

### What failed

Revision C fails the reset-domain checks. Shutting the port at once makes `req_ready`, `take` and `grant` fall between `clk_core` edges, and they feed the store queue, stage 1, the store-queue SRAM and its clock gate, which no reset clears. In silicon a memory reset asserted within the setup time of an edge that takes a request can leave those registers and the requester disagreeing about that request. `make lsu-reset-domains LSU_RTL_DIR=build/lsu/revc-rtl` fails at both sizes with two errors, the two stages of `u_core_mem_rst`, whose reset comes from `rst_mem_n`. The rule that no port takes a transfer while the logic behind it is in reset and the reset-domain rule cannot both hold here, since a port that refuses a transfer at once on another domain's asynchronous reset changes between its own clock edges. A variant tried in the build folder took `rst_mem_n` through a two-stage synchronizer and cleared the flag from it on a clock edge. It had no change between edges, but took 61 requests during memory resets in one seed, on core edges 1 to 3. Revision C is kept as specified, and both failures are listed as its fault in the load-store unit specification, under Testbench.

`make lsu-tb-planted` ran twelve planted faults. In its first run, the ten of revision A and the revision C port left open during a memory reset were caught, and `req_open_q` set again without waiting for `core_up_q` was missed. In that run the core side always took the reset on its third edge, and after a short reset the synchronizer releases no earlier, so the flag made no difference. Once the testbench let the first synchronizer stage miss, the second run caught all twelve, that fault by a load taken after the reset and answered with zero (`lsu_ref: ERROR load tag 15 returned 00, expected b7`).

The checker was not run on revision C. No netlist of revision C was simulated, and it was not placed or routed.
