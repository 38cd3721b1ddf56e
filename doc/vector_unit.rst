Vector unit
===========

The vector unit is the first test block of maypole. It is a small SIMD engine on ASAP7 whose
clock network holds every structure the checker must trace: a core clock, an asynchronous
register-bus clock, a register divider that makes core/2, a clock mux that chooses the core clock
or core/2 for the lanes, and a clock gate per lane. Its crossings are a Gray-pointer FIFO, a
two-stage synchronizer and a request/acknowledge handshake. The block does useful arithmetic so
that a testbench can check it against a reference model, but its size and structure are chosen
for the checker, not for throughput.

A stream of beats enters on ``vin`` in the core clock domain. Each beat names a lane (or all
lanes), an operation, an SRAM address and an operand. Every lane that the beat names works on
its own register-file SRAM and accumulator, and the core adds the lane results into one word
that leaves on ``vout``. A register bus on its own clock reads status and sends commands into the
core.

Configurations
--------------

The top module ``vector_unit`` is parameterized. The package ``vu_pkg`` holds the two named
parameter sets. The full size is taken through the flow to routing, and the reduced size is
synthesized in CI. Both contain every clock, mode, crossing and SRAM kind.

.. list-table::
   :header-rows: 1

   * - parameter
     - full (``FULL_*``)
     - reduced (``REDUCED_*``)
     - meaning
   * - ``LANES``
     - 12
     - 2
     - lanes, each with one clock gate and one SRAM (at most 15)
   * - ``DATA_W``
     - 32
     - 8
     - lane and result width (at most 32, the SRAM word)
   * - ``FIFO_DEPTH``
     - 8
     - 8
     - entries of the command FIFO (a power of two)
   * - ``OUT_DEPTH``
     - 8
     - 8
     - entries of the output queue, and so the beats that may be in flight
   * - ``VIN_W``
     - 47
     - 23
     - beat width, ``DATA_W + 15``
   * - SRAMs
     - 12
     - 2
     - ``fakeram7_256x32``, one per lane

Clocks and modes
----------------

The clock cells are instantiated library cells with fixed instance names at the top level, and
the flow keeps them from being resized or removed.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ps)
     - notes
   * - ``clk_core``
     - port ``clk_core``
     - 1800
     - core control, FIFO read side, stream ports, divider
   * - ``clk_div``
     - ``u_clkdiv_buf/Y``, generated from ``u_clkdiv/CLK``
     - 3600
     - ``-divide_by 2`` of ``clk_core``
   * - ``clk_rbus``
     - port ``clk_rbus``
     - 2000
     - register bus, FIFO write side, asynchronous to the core clocks
   * - ``lane_core``
     - ``u_clkmux/Y``, master ``clk_core``
     - 1800
     - ``switch`` mode only
   * - ``lane_div``
     - ``u_clkmux/Y``, master ``clk_div``
     - 3600
     - ``switch`` mode only

The divider ``u_clkdiv`` is a ``DFFASRHQNx1_ASAP7_75t_R`` that toggles on ``clk_core`` (D from
its own QN). The core reset presets QN to 1. ``u_clkdiv_buf`` (``BUFx2_ASAP7_75t_R``) drives the
net ``clk_div``, and the generated clock is defined on the buffer output because a generated
clock on the divider's own pin stops the clock-tree builder. ASAP7 has no clock mux cell, so the
mux ``u_clkmux`` is an ``AO22x1_ASAP7_75t_R`` with ``A1 = clk_core``, ``A2 = ~lp_mode``,
``B1 = clk_div`` and ``B2 = lp_mode``, and ``u_clkmux_sel_n`` (``INVx1_ASAP7_75t_R``) makes
``~lp_mode``. Its output is the lane clock. Each lane has a clock gate ``gen_lane[i].u_icg``
(``ICGx1_ASAP7_75t_R``) whose enable is the lane's bit of the core register ``lane_en_q`` and
whose ``SE`` is tied low.

Each mode is one SDC file that sources a shared file with the clocks and I/O delays.

.. list-table::
   :header-rows: 1

   * - mode
     - ``lp_mode``
     - lane clock
     - clock groups
   * - ``func``
     - case value 0
     - ``clk_core``
     - ``{clk_core clk_div}`` asynchronous to ``clk_rbus``
   * - ``lowpower``
     - case value 1
     - ``clk_div``
     - ``{clk_core clk_div}`` asynchronous to ``clk_rbus``
   * - ``switch``
     - none
     - both, as ``lane_core`` and ``lane_div``
     - ``lane_core`` and ``lane_div`` physically exclusive;
       ``{clk_core clk_div lane_core lane_div}`` asynchronous to ``clk_rbus``

The generated lane clocks are listed in the asynchronous group by name because OpenSTA's clock
groups do not include generated clocks. Every data port has an input or output delay of 30% of
its domain's period (maximum) and 0 (minimum). Paths from the core to the lanes share the clock
root and are timed as ordinary synchronous paths. The constraints contain no false path and no
multicycle path inside a clock domain.

``lp_mode`` is a static input. You change it only while ``rst_core_n`` is asserted, because the
mux can glitch and the core's issue slot follows the divider from reset.

SDC revision 2
--------------

The second SDC set (``blocks/vector_unit/sdc_r2``, with the wrapper's in
``blocks/vector_unit/parent_r2``) constrains revision A the way a block owner signs it off. It
keeps the clocks, case values and I/O delays of the first set and replaces the blanket
asynchronous clock group by one exception for each crossing, so that every path between
``clk_rbus`` and ``clk_core`` is either bounded or waived by name. The wrapper's set repeats the
block's exceptions under ``u_vu/`` and keeps its own clocks and I/O delays.

.. list-table::
   :header-rows: 1

   * - paths
     - constraint
     - reason
   * - ``u_cmd_fifo.wgray_q`` to ``u_wptr_sync.sync_q``, ``rgray_q`` to ``u_rptr_sync.sync_q``
     - ``set_max_delay 1800 -ignore_clock_latency``, ``set_false_path -hold``
     - Gray pointers, whose bits must arrive within one period of each other
   * - ``u_cmd_fifo.mem_q`` to ``clk_core``
     - the same pair
     - storage that the core reads only after the synchronized write pointer shows the entry
   * - ``u_rbus.halt``, ``rbus_up_q``, ``core_up_q``, ``u_status_hs.req_q`` and ``ack_q`` to
       the first stage of their synchronizer
     - the same pair
     - single-bit flags and the handshake toggles
   * - ``u_status_hs.hold_q`` to ``u_status_hs.dst_data``
     - the same pair
     - status word, held from request to acknowledge
   * - ``RESETN`` of the four reset synchronizers
     - ``set_false_path -to``
     - asynchronous assertion, release on the synchronizer's own clock
   * - ``u_core.lane_en`` to ``u_core.gen_capture[*].lres_q``, ``u_core.shift_q`` to
       ``u_core.out_mem_q``
     - ``set_multicycle_path 2 -setup`` and ``1 -hold``
     - configuration registers that change only while no beat is in flight
   * - ``u_clkmux`` arc from ``B1`` (``func``) or ``A1`` (``lowpower``) to ``Y``
     - ``set_disable_timing``
     - the arc that the case value already blocks, which ``check_setup`` still counts

The crossing bound is the shorter of the two periods and ignores clock latency, so clock-tree
synthesis does not change it. Hold between the asynchronous clocks has no meaning and is not
timed. No port needs a minimum or maximum delay of its own, because the only port-to-port path
(``lp_mode`` to ``vin_ready``, in ``switch`` mode) is already timed by the I/O delays.

The multicycles and the reset synchronizer false paths lie inside one clock, so each carries its
own evidence. The testbench fails when a configuration register changes within two core cycles
before a capture that it feeds (``tb/vu_config_check.sv``, with the multiplier read from
``sdc_r2/common.sdc``). A formal proof of ``vu_reset_sync`` (``make vu-formal``) shows that its
output asserts at once, keeps its reset value at the first clock edge after a release, and rises
only on a clock edge after a whole cycle out of reset. A release that misses recovery therefore
only delays the first stage, whose input is a constant, by one cycle.

In ``func`` and ``lowpower`` mode ``check_setup -verbose`` prints nothing. In ``switch`` mode it
still warns about the lane registers with two clocks, because ``lane_core`` and ``lane_div``
reach them by design. ``make vu-exception-paths-r2`` shows with ``sta`` that each exception
covers timed paths on the synthesized netlist, and ``make vu-baseline-r2`` records the timer's
clocks and messages for every drop and mode. The figures are in ``runs/vector_unit/sdc_r2.md``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - domain
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_rbus``
     - in
     - 1
     -
     - register bus clock
   * - ``rst_rbus_n``
     - in
     - 1
     - async
     - register bus reset, active low
   * - ``lp_mode``
     - in
     - 1
     - static
     - 1 runs the lanes on ``clk_div``
   * - ``rbus_valid``
     - in
     - 1
     - ``clk_rbus``
     - request
   * - ``rbus_write``
     - in
     - 1
     - ``clk_rbus``
     - 1 for a write, 0 for a read
   * - ``rbus_addr``
     - in
     - 8
     - ``clk_rbus``
     - register address
   * - ``rbus_wdata``
     - in
     - 32
     - ``clk_rbus``
     - write data
   * - ``rbus_ready``
     - out
     - 1
     - ``clk_rbus``
     - request taken when ``rbus_valid`` and ``rbus_ready`` are both high
   * - ``rbus_rvalid``
     - out
     - 1
     - ``clk_rbus``
     - read data valid, exactly one cycle after the read was taken
   * - ``rbus_rdata``
     - out
     - 32
     - ``clk_rbus``
     - read data
   * - ``vin_valid``
     - in
     - 1
     - ``clk_core``
     - beat offered
   * - ``vin_ready``
     - out
     - 1
     - ``clk_core``
     - beat taken when ``vin_valid`` and ``vin_ready`` are both high
   * - ``vin_data``
     - in
     - ``VIN_W``
     - ``clk_core``
     - beat: ``{lane[3:0], op[2:0], addr[7:0], operand[DATA_W-1:0]}``
   * - ``vout_valid``
     - out
     - 1
     - ``clk_core``
     - result offered, held with its data until taken
   * - ``vout_ready``
     - in
     - 1
     - ``clk_core``
     - result taken when ``vout_valid`` and ``vout_ready`` are both high
   * - ``vout_data``
     - out
     - ``DATA_W``
     - ``clk_core``
     - result word

Register map
------------

``rbus_addr`` is a register index, not a byte address. Reads of an unmapped address return 0 and
writes to one are ignored. The bus takes no request at all (``rbus_ready`` low) while the command
FIFO is full and while either domain is in reset, as described under Resets.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00
     - ``CONFIG``
     - read
     - ``[31:24]`` LANES, ``[23:16]`` DATA_W, ``[15:8]`` FIFO_DEPTH, ``[7:0]`` OUT_DEPTH
   * - 0x01
     - ``CTRL``
     - read, write
     - ``[0]`` halt. While it is set the core takes no beat. Kept in the register bus domain
   * - 0x02
     - ``STATUS``
     - read
     - ``[15:0]`` results delivered since the last reset or ``COUNT_CLEAR``,
       ``[16+LANES-1:16]`` lane enables. Sampled in the core and carried by the handshake, so a
       read can lag the core by a few cycles of each clock
   * - 0x10
     - ``LANE_EN``
     - write, command
     - ``[LANES-1:0]`` lane enables, all set after a core reset
   * - 0x11
     - ``SHIFT``
     - write, command
     - ``[log2(DATA_W)-1:0]`` right shift of each result, 0 after a core reset
   * - 0x12
     - ``COUNT_CLEAR``
     - write, command
     - clears the result count in ``STATUS``
   * - 0x13
     - (spare)
     - write, command
     - carried to the core and ignored

A write to 0x10 to 0x13 is a command: the FIFO carries ``{rbus_addr[1:0], rbus_wdata[15:0]}``
into the core, which executes commands in the order they were written. ``LANE_EN`` and ``SHIFT``
wait at the head of the FIFO until no beat is in flight, and the core takes no new beat while one
waits, so every beat sees either the old or the new setting throughout. ``COUNT_CLEAR`` takes
effect at once. If it meets a delivered result in the same cycle, the clear wins and that result
is not counted.

Lanes
-----

A lane runs on its gated lane clock and has four stages: it registers the operation, accesses its
SRAM, computes, and writes its accumulator and result. The SRAM is a ``fakeram7_256x32`` whose
low ``DATA_W`` bits are used. A load writes it, and every other operation reads it.

.. list-table::
   :header-rows: 1

   * - op
     - name
     - lane result ``r``
   * - 0
     - LOAD
     - ``mem[addr] = operand``, ``r = operand``
   * - 1
     - ADD
     - ``r = mem[addr] + operand``
   * - 2
     - SUB
     - ``r = mem[addr] - operand``
   * - 3
     - MAC
     - ``acc += mem[addr][H-1:0] * operand[H-1:0]`` with ``H = DATA_W/2``, ``r = acc``
   * - 4
     - MAX
     - ``r`` is the larger of ``mem[addr]`` and ``operand``, unsigned
   * - 5
     - XOR
     - ``r = mem[addr] ^ operand``
   * - 6
     - SHR
     - ``r = mem[addr] >> operand[log2(DATA_W)-1:0]``
   * - 7
     - ACCRD
     - ``r = acc``, then ``acc = 0``

Arithmetic wraps at ``DATA_W`` bits. A beat with ``lane`` 0 to ``LANES-1`` goes to that lane,
0xF goes to every lane, and any other value goes to none. Only enabled lanes take part. Every
beat that is taken gives exactly one result, in order: the sum of ``r`` over the lanes that took
part, shifted right by ``SHIFT``, or 0 where no lane took part. A disabled lane keeps its SRAM
words and its accumulator.

The core holds at most ``OUT_DEPTH`` beats between ``vin`` and ``vout``, so a stalled
``vout_ready`` stops ``vin`` once the output queue is full. In ``lowpower`` mode the lanes run on
``clk_div`` and the core takes at most one beat every second ``clk_core`` cycle, in the issue
slot that ends on a rising edge of the lane clock.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - instance
     - from, to
     - carries
     - structure
   * - ``u_cmd_fifo``
     - ``clk_rbus`` to ``clk_core``
     - commands, 18 bits
     - asynchronous FIFO of ``FIFO_DEPTH`` entries with Gray pointers (``wgray_q``,
       ``rgray_q``), each crossing through a two-stage synchronizer (``u_wptr_sync``,
       ``u_rptr_sync``)
   * - ``u_rbus_sync``
     - ``clk_rbus`` to ``clk_core``
     - halt, register-bus-side ready flag
     - two-stage synchronizer, stages ``sync_q`` and ``sync2_q``
   * - ``u_core_sync``
     - ``clk_core`` to ``clk_rbus``
     - core-side ready flag
     - two-stage synchronizer
   * - ``u_status_hs``
     - ``clk_core`` to ``clk_rbus``
     - ``STATUS``, 32 bits
     - toggle request and acknowledge, each through a two-stage synchronizer (``u_req_sync``,
       ``u_ack_sync``). The source holds the word from request to acknowledge

The synchronizer registers keep their RTL names after synthesis, flattened into escaped
identifiers such as ``\u_rbus_sync.sync2_q[0]$_DFF_PN0_`` and
``\u_cmd_fifo.u_wptr_sync.sync_q[3]$_DFF_PN0_``. The crossings are waived by the asynchronous
clock groups. A waived crossing that ends anywhere else is a defect the checker must report.

Resets
------

Each domain has its own reset input with its own synchronizer, which asserts at once and
releases on the second edge of its clock. The crossing logic (both sides of the FIFO, both sides
of the handshake and the synchronizers between them) is reset by a third signal, the AND of the
two reset inputs, synchronized into each domain. A reset of either domain therefore clears both
sides of the FIFO and of the handshake, and no command written before the reset can reach the
core after it.

Each side of the crossing raises a ready flag one cycle after its crossing reset is released, and
passes it to the other side through a synchronizer. A port takes a transfer only when its own
side's flag and the other side's synchronized flag are both high. Until then ``rbus_ready`` and
``vin_ready`` are low, so a request in the first cycle after a reset ends is always refused and
is taken later.

.. list-table::
   :header-rows: 1

   * - item
     - ``rst_core_n`` alone
     - ``rst_rbus_n`` alone
   * - core control, output queue, lane pipelines, accumulators, divider
     - reset: beats in flight and results not yet taken are lost
     - kept: results already in flight are still delivered
   * - ``lane_en``, ``SHIFT``, result count
     - back to all lanes, 0 and 0
     - kept
   * - SRAM words
     - kept, except that a load in flight may or may not be written
     - kept
   * - command FIFO, both sides
     - cleared: commands not yet executed are lost
     - cleared: commands not yet executed are lost
   * - status handshake, both sides
     - cleared
     - cleared
   * - ``CTRL``
     - kept
     - cleared
   * - ``vin_ready``
     - low during the reset and until both sides are ready
     - low during the reset and until both sides are ready
   * - ``vout_valid``
     - low during the reset
     - unchanged
   * - ``rbus_ready``
     - low during the reset and until both sides are ready
     - low during the reset and until both sides are ready
   * - a read already taken
     - completes
     - its ``rbus_rvalid`` is lost

Note that ``vin`` also stalls during a register bus reset, because the core waits for the
register bus side to be ready again. Hold both resets asserted together for a full reset, and
release them in either order.

Testbench
---------

``make vu-tb`` compiles the reduced configuration with Icarus Verilog, together with the
platform's own models of the clock cells and the SRAM model in ``blocks/vector_unit/model``, and
runs it with three seeds. The platform's ``fakeram7`` Verilog models cannot be used, because one
ORs the write data into the old word. The model here reads the old word on a read cycle, leaves
``rd_out`` unknown after a write cycle (the Liberty file gives no read-during-write behaviour),
holds it while ``ce_in`` is low, starts with every word unknown and counts any unknown control
input with ``ce_in`` high as an error.

The testbench drives the stream with random stalls on both sides and runs register bus traffic
in the background. The half period of ``clk_rbus`` drifts between 300 and 1700 ps, against 900 ps
for ``clk_core``, so the ratio of the two clocks sweeps through both orders. Each seed runs the
sequence below in ``func`` (``lp_mode`` 0) and then in ``lowpower`` (``lp_mode`` 1).

.. list-table::
   :header-rows: 1

   * - step
     - checks
   * - lane clock rate
     - 200 or 100 lane clock edges in 200 core cycles
   * - traffic
     - every result against the reference model, ``vout`` held while stalled, at most one beat
       per two cycles in ``lowpower``
   * - reconfigure
     - ``LANE_EN``, ``SHIFT`` and ``COUNT_CLEAR`` in mid-traffic, then ``STATUS``
   * - halt
     - no beat taken while ``CTRL[0]`` is set
   * - each reset alone
     - asserted in mid-traffic with a beat and a command write held across it, a request at the
       first edge after it ends, ports closed during it
   * - FIFO at 5
     - eight commands fill every slot, a full reset clears the pointers, five more bring both
       pointers to 5, then each reset alone. No slot may be executed again
   * - reset storm
     - twelve resets of a random domain at random points, with reconfiguration between them

Throughout the run the testbench checks that every command the core executes is the oldest one
written and not yet executed (it observes the FIFO's pop), that both sides of the FIFO and the
handshake hold their reset state while either reset is asserted, that the ports stay closed
until both FIFO sides are out of reset, that no control output is unknown, and that
``rbus_rvalid`` follows every read by exactly one cycle. It also checks the multicycles of SDC
revision 2: at every capture of ``lres_q`` (``capture``) and ``out_mem_q`` (``sum_valid_q``) the
source register, ``lane_en_q`` or ``shift_q``, must have kept its value for ``config_cycles``
cycles, and the run fails if either capture never happens. The log gives the shortest launch to
capture distance seen over both modes (6 and 8 cycles). The reference model is transaction
level: it keeps each lane's words, accumulator and the core settings, forgets the words that a
lost load may have written, and applies each written command when the core executes it.

The run ends with ``vu_tb: PASS`` or ``vu_tb: FAIL`` and exits non-zero on any error. Each seed's
log is written to ``build/vu-tb/vu_tb_seedN.log``. You can set ``VU_TB_SEEDS``, ``VU_TB_SCALE``
(a multiplier on the traffic) and ``VU_TB_RTL`` (another RTL folder) on the make command line.
``VU_TB_FLAGS=-DVU_TB_FULL`` builds the full configuration instead, which takes about six
seconds a seed against two for the reduced one.

The testbench does not simulate the synthesized or routed netlists, or a change of ``lp_mode``
while the core runs (the ``switch`` mode exists for timing only). It observes a few internal
signals by name (the FIFO's pop, pointers and resets, the handshake registers and the lane
clock), so a change of those names in the RTL stops it from compiling rather than letting it
pass.

Revision C
----------

Revision C holds the same logic as revision A in a restructured hierarchy, as a drop after an
RTL reorganization would have it. ``make vu-derive-revc`` writes it into ``build/vu/revc-rtl``
with ``blocks/vector_unit/revc/derive_revc.py``, which renames modules, instances and generate
blocks, cuts the top level of revision A into its statements and places each statement exactly
once into the new modules. The new module headers are the templates in ``blocks/vector_unit/revc``,
so revision A stays the one source of the logic. The testbench is derived with its probes
renamed, and ``make vu-tb-revc`` runs it on the reduced configuration.

.. list-table::
   :header-rows: 1

   * - revision A
     - revision C
     - revision C module
   * - ``u_clkdiv``, ``u_clkdiv_buf``, ``u_clkmux``, ``u_clkmux_sel_n``
     - the same names under ``u_clocking``
     - ``vec_clocking``
   * - ``u_core_rst``, ``u_rbus_rst``, ``u_core_xrst``, ``u_rbus_xrst``
     - the same names under ``u_clocking``
     - ``vec_reset_sync``
   * - ``u_core``, with ``gen_capture``
     - ``u_ctrl``, with ``g_capture``
     - ``vec_ctrl``
   * - ``gen_lane[i].u_icg``, ``gen_lane[i].u_lane``
     - ``u_lanes/g_lane[i].u_icg``, ``u_lanes/g_lane[i].u_lane``
     - ``vec_lane_array``, ``vec_lane``
   * - ``u_rbus``
     - ``u_bus/u_regs``
     - ``vec_bus_side``, ``vec_regs``
   * - ``rbus_up_q``, ``u_core_sync``
     - ``u_bus/rbus_up``, ``u_bus/u_rbus_sync``
     - ``vec_bus_side``, ``vec_sync``
   * - ``core_up_q``, ``u_cmd_fifo``, ``u_rbus_sync``, ``u_status_hs``
     - ``u_cdc/core_up``, ``u_cdc/u_cmdq``, ``u_cdc/u_core_sync``, ``u_cdc/u_status_xfer``
     - ``vec_crossing``, ``vec_async_fifo``, ``vec_sync``, ``vec_handshake``

Revision C names each flag synchronizer after the domain it enters, so ``u_rbus_sync`` and
``u_core_sync`` trade places: in revision C ``u_core_sync`` carries the halt and ready flags into
the core. The two ready flag registers lose their ``_q`` after synthesis, because each drives its
module's output alone.

Synthesis keeps every module (``SYNTH_HIERARCHICAL = 1`` with ``SYNTH_MINIMUM_KEEP_SIZE = 0``,
because the platform's keep size of 1000 gate equivalents would flatten small modules such as the
synchronizers), and the OpenROAD stages
keep it too (``OPENROAD_HIERARCHICAL = 1``). Timer names therefore have ``/`` between levels, as
in ``u_cdc/u_core_sync/sync_q[0]$_DFF_PN0_``, and modules are named after their elaborated
instance (``vec_sync$vector_unit.u_cdc.u_core_sync``). Because nothing is optimized across module
boundaries, revision C keeps 44 registers that flat synthesis removes from revision A: 32 bits of
command FIFO storage that the core never reads and 12 status bits that are always zero.

The module hierarchy survives every stage of the OpenROAD databases, but the hierarchical
netlists that OpenROAD writes from the post-CTS and routed databases lose the clock tree nets that
cross into the lane modules, so the timer finds the lane registers unclocked in them. The
post-CTS and routed drops are therefore written flat from the databases by
``revc/write_flat_netlist.tcl``, each instance under its hierarchical name as an escaped
identifier, and sta times them as OpenROAD times the databases. The checker can also read the
routed database itself, whose module hierarchy it rebuilds. ``make vu-revc-hier-case`` shows the
writer's fault on a one-module design.

The SDC in ``blocks/vector_unit/sdc_revc`` differs from ``sdc`` only in the paths of the clock
cells. The wrapper in ``blocks/vector_unit/parent_revc`` puts the block and the wrapper's I/O
registers into a shell (``vector_unit_shell`` at ``u_shell``), so the block sits at
``u_shell/u_vpu``. Sign-off reads the layout flat, so these SDC files name ports and leaf pins,
never a module's pins.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make vu-revc``
     - derives and stages revision C, takes it through routing in ``FLOW_VARIANT=revC`` on 7
       cores, keeping every stage's database, and writes ``1_synth.v`` and the flat ``4_cts.v``
       and ``6_final.v`` into ``build/vu/drops/revC``
   * - ``make vu-tb-revc``
     - the testbench on the revision C RTL, reduced size
   * - ``make vu-parent-revc``
     - the revision C wrapper netlist in ``build/vu/drops/parent_revC``
   * - ``make vu-baseline-revc``
     - the timer's clock tables of every revision C drop, compared register by register with
       revision A by ``revc/compare_clocks.py``
   * - ``make vu-record-revc``
     - cells, slack and the module hierarchy of every stage of the revision C run
