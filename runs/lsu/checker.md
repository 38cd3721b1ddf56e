# Checker on the load-store unit drops

The load-store unit's checker configurations (`blocks/lsu/checks/`, one for each clean drop, both
modes, the wrapper and its SDC per mode, the kit's slow-corner Liberty as installed) and its two
waiver files were committed at 9134a77, before the checker was first run on a clean drop of the
block. The waivers cover the design's intent only: held data behind the request FIFO's write
pointer synchronizer and the answer handshake's request synchronizer, the store-queue clock gate
and its bypass mux in test mode, and the pessimistic budgets of `req_wdata` and `mem_req_addr`.

## First run

The first run used the checker of commit 52cf016 on every clean drop of revision A, revision B,
the SDC edit drop and the reduced configuration, with `check`, `timer-compare` and `confirm`
(`/var/cache/maypole-build/lead/lsu1`, not kept in the repository). Two checks ran beside each
other, beside the release run's vector unit flow.

| drop | errors | open warnings | timer differences | boundary findings confirmed | check time (s) |
| --- | --- | --- | --- | --- | --- |
| revision A synthesized | 2 | 3 | 0 | 8 of 10 | 118.6 |
| revision A post-CTS | 2 | 3 | 0 | 8 of 10 | 142.1 |
| revision A routed | 2 | 3 | 0 | 8 of 10 | 136.8 |
| revision A routed (`.odb`) | 2 | 3 | 0 | 8 of 10 | 178.3 |
| revision B, revision A routed as previous | 2 | 1,140 | 0 | 8 of 10 | 182.1 |
| SDC edit drop | 2 | 13 | 0 | 18 of 20 | 115.6 |
| reduced | 2 | 3 | 0 | no wrapper | 25.2 |

Timer-compare agreed with sta on every register clock pin of every drop in both modes (3,202 pins
at full size, 269 reduced), sense included. On the routed netlist the checker's clock table
holds the chain and the inverted captures as sta does:

| clock, sense | func | test |
| --- | --- | --- |
| `clk_core` + | 2,916 | 3,940 |
| `clk_mem` + | 211 | 211 |
| `clk_mem` − (falling-edge capture registers) | 65 | 65 |
| `clk_mem2` + | 1 | 1 |
| `clk_mem4` + | 9 | 9 |

In test mode the 1,024 store-queue address registers have two rows each, one through
`sg13g2_lgcp_1` and one through the bypass input of `u_sq_cgmux`, both on `clk_core` with the same
sense, which is the reconvergence that the waiver covers. Both SRAM clock pins (`A_CLK`) agree.
The SRAMs' `A_BIST_CLK` has setup and hold checks and `clock : true` but no arc to an output, so
sta's `all_registers -clock_pins` leaves it out and `check_setup` does not call it unclocked.
Commit 52cf016 made the checker do the same, before this run, so the waiver that had been written
for it was taken out of the file before the commit.

The errors and failures had four causes:

| finding | cause | fix |
| --- | --- | --- |
| XING-GRAY in both modes of every drop: the read pointer `rgray_q`, the up flag `u_mem.up` and the answer request `u_ret_hs.req_q`, all from `clk_mem`, meet at `req_ready`, and the proof ran past its bound | checker fault (the design review's case T3): independently synchronized signals were judged as one Gray group, although a pop and an answer may share an edge by design | 302511e: bits form a group only where their sources carry one value. Both pointers are proven in 32 states |
| XING-HELD-DATA naming `core_up_q` as the synchronizer of the load answer, and the handshake waiver unused | checker fault: a set-and-hold flag behind two gates was taken as a third synchronizer stage, and the answer data was credited to the first synchronizer found | 302511e: the answer is credited to `u_ret_hs.u_req_sync`, which its waiver names |
| two BND-IO-PESSIMISTIC findings on `cg_bypass` in test, never confirmed | checker fault: the wrapper times no path through `cg_bypass` in test, so there is nothing to compare or confirm | 23220ea: BND-IO-UNTIMED, information, not re-timed. Its waiver was removed |
| revision B: 2,872 registers unmapped, 111 MAP-ROLE, three waivers unused | the drop map did not carry revision B's renamed registers through its one logic change | see The drop chain |

No error was a defect in the block's SDC. No SDC file of the block was changed.

## Release run

After the fixes, the release run (runs/release.md, invocation 3, commit 44815e8) checked every
clean drop of the block as a chain (runs/lsu/chain.md). Every bar is met in both modes:

| drop | errors | warnings, every one with its reason | waived | timer differences | boundary findings confirmed | check time (s) |
| --- | --- | --- | --- | --- | --- | --- |
| revision A synthesized | 0 | 1,036 | 1,036 | 0 | 8 of 8 | 15.0 |
| revision A post-CTS | 0 | 1,036 | 1,036 | 0 | 8 of 8 | 12.8 |
| revision A routed | 0 | 1,036 | 1,036 | 0 | 8 of 8 | 15.2 |
| revision A routed (`.odb`) | 0 | 1,036 | 1,036 | 0 against sta and OpenROAD | 8 of 8 | 16.3 |
| revision B | 0 | 1,049 | 1,036 | 0 | 8 of 8 | 21.2 |
| revision C | 0 | 1,036 | 1,036 | 0 | 8 of 8 | 17.5 |
| SDC edit drop | 0 | 1,046 | 1,036 | 0 | 18 of 18 | 13.4 |
| reduced | 0 | 36 | 36 | 0 | no wrapper | 0.6 |

The 13 open warnings of revision B are the role changes of its renamed synchronizer stages, and
the ten of the SDC edit drop are pessimistic budgets that the edit widened to 4.8 ns. Each drop
also gives two BND-IO-UNTIMED information findings on `cg_bypass` in test mode. Alone on the
machine the routed check took 8.2 s.

The boundary findings are the four pessimistic budgets of `req_wdata` and `mem_req_addr` in each
mode, each confirmed by a slack change in the stated direction. `mem_refresh`, the port on the
divided clock `clk_mem4`, gets that clock from the wrapper and gives no finding. Catalog row
LSU-117, in which the wrapper gives it `clk_mem` instead, is flagged with BND-CLOCK at the
wrapper's line in both modes, and `confirm` run on a copy of that row while it was traced
confirmed every boundary finding of it.

## Revision C

Revision C shuts the request port at once when `rst_mem_n` is asserted (doc/lsu.rst, Resets in
revision C). Its synthesized drop was checked with revision B as the previous drop. The new
reset synchronizer `u_core_mem_rst` takes `rst_mem_n`, an input timed to `clk_mem`, into the
recovery checks of two `clk_core` registers. The checker judged that crossing like the block's
others and found a two-stage reset synchronizer, so it gave no finding, and sta's clocks agree on
all 3,205 register clock pins in both modes. The reset-domain crossing that the port's
asynchronous refusal creates (`req_ready` falling between `clk_core` edges) is outside what the
checker judges, since it is a change of a register's output between edges and not a timing path,
and it is a listed fault of revision C's own testbench.

## Not run or not met

No error was a defect in the block's SDC, so no SDC drop was added. The first run was made with
two checks side by side beside a vector unit flow, so its times are not comparable with the
release run's.
