# Vector unit runs

## Revision A, full size, through routing

The figures in this section are those of revision A before its resets were mended. The drops
are now built from the RTL after the crossing mend of both blocks, whose flow figures are in
runs/reset_edges.md, with the placement picture in runs/vector_unit/reva_placement.png.

`make vu-reva` took the frozen revision A RTL (12 lanes, 32-bit data, 12 `fakeram7_256x32`) through the stock ORFS flow on 12 threads, with the slow corner (`CORNER = WC`), the func mode SDC, `CORE_UTILIZATION = 30`, `MACRO_PLACE_HALO = 8 8` and `SKIP_REPORT_METRICS = 1`. The flow's own repair steps were left on and nothing was added for timing. The third attempt routed with no DRC violation in 1,941 s. Clocks are 1,800 ps for `clk_core` (3,600 ps for `clk_div`) and 2,000 ps for `clk_rbus`.

Cells per stage were counted from each stage's database by `scripts/stage_cells.tcl`, and slack was read by `scripts/stage_timing.tcl` at the slow corner (`make vu-record`). Totals leave out tap and fill cells.

| stage | logic | registers | buffers | inverters | clock cells | tie | SRAM | total | time (s) | setup WNS (ps) | hold WNS (ps) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1_synth | 23,771 | 3,765 | 2,162 | 9,444 | 16 | 2 | 12 | 39,172 | 66 | -3,593 | -28 |
| 2_floorplan | 23,771 | 3,765 | 2,162 | 9,444 | 16 | 1,030 | 12 | 40,200 | 95 | -246 | -28 |
| 3_place | 23,771 | 3,765 | 784 | 9,444 | 16 | 1,030 | 12 | 38,822 | 154 | 22.7 | -6.1 |
| 4_cts | 23,839 | 3,765 | 2,597 | 9,522 | 16 | 1,030 | 12 | 40,781 | 37 | 11.2 | -0.1 |
| 5_route | 23,839 | 3,765 | 2,624 | 9,522 | 16 | 1,030 | 12 | 40,808 | 1,400 | 32.0 | -0.1 |
| 6_final | 23,839 | 3,765 | 2,624 | 9,522 | 16 | 1,030 | 12 | 40,808 | 189 | 46.0 | -62.2 |

Slack up to 5_route uses the placement estimate of wire parasitics, and 6_final uses the extracted `6_final.spef`. Synthesis and floorplan slack are from unplaced netlists: the -3,593 ps is the recovery check at the end of the unbuffered core reset net, which placement buffers. Clock cells are the divider, its buffer, the mux, the mux's select inverter and the 12 lane clock gates. All 16 are present with their own masters and names in `1_synth.v`, `4_cts.v` and `6_final.v`. Global placement removed most synthesis buffers, and the repair after CTS added 1,384 hold buffers.

Global routing left 44 setup endpoints failing by up to 26 ps (`RSZ-0062 Unable to repair all setup violations`). After detailed routing and extraction, setup is met and hold is not:

```
vin_ready (output)                   1260.00 1213.96   46.04 (MET)
u_core.gen_capture[11].lres_q[14]$_SDFFCE_PN0P_/D (DFFHQx4_ASAP7_75t_R)  692.62  630.38  -62.23 (VIOLATED)
```

The hold misses are on the core registers that capture the lane results. In the worst path the lane register is clocked at 494 ps and the capturing core register at 670 ps, so the tree clocks the core 176 ps after the lanes. The flow repaired hold after CTS against placement estimates, and the extracted wires show the miss. Total hold slack is -3,840 ps. No timing closure is attempted here.

The picture of this placement was replaced by that of the mended revision A (runs/vector_unit/resets.md),
which shows the SRAMs in blue, cell density in grey and the clock cells in red.

### Failed attempts

| attempt | failure | cause | fix |
| --- | --- | --- | --- |
| sta on the synthesized netlist | `report_wns` and `check_setup` never returned | `create_generated_clock -source u_clkdiv/CLK` without `-master_clock`: OpenSTA searches forward for the master and loops on the register's clock pin (reported to OpenSTA as "Dead Loop in ensureMaster") | `-master_clock clk_core` on every generated clock |
| synthesis at 1,000 ps | -1,023 ps from the SRAM read through a 16x16 multiplier | one cycle for the 218 ps SRAM access and the whole multiplier | multiplier split into two 16x8 products summed with the accumulator one stage later, and `clk_core` at 1,800 ps (+59 ps at synthesis) |
| flow 1 | `MPL-0065 The movable cells do not fit in the macro placement area` | 12 SRAMs with 10 um halos took 21,000 of the 22,200 um2 core at 40% utilization | `CORE_UTILIZATION = 30`, `MACRO_PLACE_HALO = 8 8` |
| flow 2 | `RSZ-3006 Failed to insert buffer before loads for net core_rst_n` in global placement | `u_clkdiv` was dont_touch and is a load of the core reset net | dont_touch only on `u_clkdiv_buf`, which global placement would remove, set after the power grid because `global_connect` skips dont_touch cells, and a check that all 16 clock cells keep their masters |

### Constraint change after routing

After revision A was routed, the boundary check against the wrapper found that the block's
`-min 0` output delay on the core outputs left the 15.4 ps hold time of the wrapper's
`vout_low_q` registers unbudgeted, and `maypole confirm` confirmed it. Line 24 of
`sdc/common.sdc` now gives `-min -20`. The drops were then rebuilt with `make vu-drops` from the
new line, and again by the release run from a fresh clone (runs/vector_unit/release.md). The
netlists came out byte-identical to the earlier ones, because the flow repaired no output hold
path either way. The baseline table below was made on the earlier drops.

### Not run or not met

GDS was not merged and KLayout DRC, LVS and sign-off were not run. Only the slow corner was timed, and only in the func mode. Hold is missed by 62 ps after extraction.

## Baseline of the timer

`make vu-baseline` runs `scripts/dump_clocks.tcl` in sta for every drop and mode. It writes `clocks.tsv` (one line per register clock pin and clock, with the sense), `sdc_MODE.txt` (what sta printed while reading the SDC) and `check_setup.txt` (`check_setup -verbose`) under `build/vu/baseline/DROP/MODE/`. Their figures are below, with the first 12 hex digits of each table's SHA-256.

| drop | mode | pins | rows | clocks (sense, pins) | SDC messages | check_setup pins | clocks.tsv |
| --- | --- | --- | --- | --- | --- | --- | --- |
| revA-synth | func | 3790 | 3790 | clk_core+ 3597, clk_rbus+ 193 | 0 | 2748 | 1960a5aa282a |
| revA-synth | lowpower | 3790 | 3790 | clk_core+ 837, clk_div+ 2760, clk_rbus+ 193 | 0 | 2748 | dadef39c839a |
| revA-synth | switch | 3790 | 6550 | clk_core+ 837, clk_rbus+ 193, lane_core+ 2760, lane_div+ 2760 | 0 | 2748 | 52451b3f4705 |
| revA-cts | func | 3790 | 3790 | clk_core+ 3597, clk_rbus+ 193 | 0 | 2748 | 1960a5aa282a |
| revA-cts | lowpower | 3790 | 3790 | clk_core+ 837, clk_div+ 2760, clk_rbus+ 193 | 0 | 2748 | dadef39c839a |
| revA-cts | switch | 3790 | 6550 | clk_core+ 837, clk_rbus+ 193, lane_core+ 2760, lane_div+ 2760 | 0 | 2748 | 52451b3f4705 |
| revA-route | func | 3790 | 3790 | clk_core+ 3597, clk_rbus+ 193 | 0 | 2748 | 1960a5aa282a |
| revA-route | lowpower | 3790 | 3790 | clk_core+ 837, clk_div+ 2760, clk_rbus+ 193 | 0 | 2748 | dadef39c839a |
| revA-route | switch | 3790 | 6550 | clk_core+ 837, clk_rbus+ 193, lane_core+ 2760, lane_div+ 2760 | 0 | 2748 | 52451b3f4705 |
| revB-synth | func | 3790 | 3790 | clk_core+ 3597, clk_rbus+ 193 | 0 | 2748 | 35e5fd835f41 |
| revB-synth | lowpower | 3790 | 3790 | clk_core+ 837, clk_div+ 2760, clk_rbus+ 193 | 0 | 2748 | 967cb9d7044f |
| revB-synth | switch | 3790 | 6550 | clk_core+ 837, clk_rbus+ 193, lane_core+ 2760, lane_div+ 2760 | 0 | 2748 | cca78d7327c8 |
| reduced-synth | func | 439 | 439 | clk_core+ 337, clk_rbus+ 102 | 0 | 138 | e41af9f69684 |
| reduced-synth | lowpower | 439 | 439 | clk_core+ 197, clk_div+ 140, clk_rbus+ 102 | 0 | 138 | e144a2015d64 |
| reduced-synth | switch | 439 | 579 | clk_core+ 197, clk_rbus+ 102, lane_core+ 140, lane_div+ 140 | 0 | 138 | bc206fb5e07d |
| parent-revA | func | 3825 | 3825 | clk_core+ 3599, clk_rbus+ 225, clk_rbus_2x+ 1 | 0 | 2748 | c18d124499a6 |
| parent-revA | lowpower | 3825 | 3825 | clk_core+ 839, clk_div+ 2760, clk_rbus+ 225, clk_rbus_2x+ 1 | 0 | 2748 | da6a0ae1700b |
| parent-revA | switch | 3825 | 6585 | clk_core+ 839, clk_rbus+ 225, clk_rbus_2x+ 1, lane_core+ 2760, lane_div+ 2760 | 0 | 2748 | dc9332d3a792 |

The synthesized, post-CTS and routed tables of revision A are identical in every mode. No SDC file made sta print anything while it was read, so every `get_*` pattern matched. The only message of `check_setup -verbose` in every drop and mode is:

```
Warning: There are 2748 register/latch pins with multiple clocks.
  gen_lane[0].u_lane.acc_q[0]$_DFFE_PN0P_/CLK
```

It lists every register and SRAM behind a lane clock gate, in the func and lowpower modes too, where `get_property clocks` and the arrivals give those pins one clock. The check ignores the case value on `lp_mode`. On the reduced netlist the warning went away when `set_disable_timing -from B1 -to Y` was added on `u_clkmux`, which the committed SDC does not do.

The sense is read from `sta::report_arrival_wrt_clks`: a rising clock edge that arrives as a rise, or a falling edge as a fall, is written `+`, and the opposite is `-`. Every pin of this block is `+`, so the `-` case has not been seen on it. A pin that no clock reaches is written with empty clock and sense fields, and there are none here.

### Baseline by clock tags

`dump_clocks.tcl` now reads each register clock pin's clocks from the timer's clock tags, as
`timer-compare` and the load-store unit's copy do, so a data arrival at a clock pin no longer
counts as a clock. It stops with an error on a design without register clock pins, on a tag it
cannot read and on a clock port without a pin, where the earlier script skipped. On the drops of
this record both methods give byte-identical tables in all 42 drop and mode runs. On this block
the mode input's data arrival reaches `u_clkmux/A2` and `B2` in switch mode but stops at
`u_clkmux/Y`, where the lane clocks are defined, so it never reached a register clock pin. With
the mux's generated clocks taken out of the reduced drop's switch SDC, the old method adds
`clk_core -` on all 148 lane pins and the new one does not.

Rebuilt with the new script, 39 of the 42 tables match the ones above byte for byte. The three
that differ are the reduced drop's, whose netlist was synthesized again after the multiplier of
`vu_lane.sv` was split: 16 `prod3_q` pins are gone and 12 `low3_q` and 12 `high3_q` pins are new,
on the lane clocks with sense `+`, and `check_setup` counts 146 pins with multiple clocks instead
of 138.

| drop | mode | pins | rows | clocks (sense, pins) | check_setup pins | clocks.tsv |
| --- | --- | --- | --- | --- | --- | --- |
| reduced-synth | func | 447 | 447 | clk_core+ 345, clk_rbus+ 102 | 146 | 48947ce5a378 |
| reduced-synth | lowpower | 447 | 447 | clk_core+ 197, clk_div+ 148, clk_rbus+ 102 | 146 | d0195f5261e5 |
| reduced-synth | switch | 447 | 595 | clk_core+ 197, clk_rbus+ 102, lane_core+ 148, lane_div+ 148 | 146 | dc23e2bfc99e |

The release run rebuilt every baseline with this script from the rebuilt drops
(runs/release.md, invocation 2).
