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
its domain's period (maximum) and 0 (minimum), except that ``vin_ready``, ``vout_valid`` and
``vout_data`` have a minimum output delay of -20 ps. Paths from the core to the lanes share the clock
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
block's exceptions under ``u_vu/`` and keeps its own clocks and I/O delays. Every mode reads
``resets.sdc`` after its mode file, which bounds the two crossings of the crossing reset
controllers.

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
   * - ``req_n`` and ``down`` of ``u_core_xrst`` and ``u_rbus_xrst`` to the first stages of the
       other controller's synchronizers (``resets.sdc``)
     - the same pair
     - crossing reset request and state, single bits
   * - ``RESETN`` of the two reset synchronizers and of the two crossing reset controllers
     - ``set_false_path -to``
     - asynchronous assertion, release on the domain's own clock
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
only delays the first stage, whose input is a constant, by one cycle. The same proof shows that
the request, state, crossing reset and launch reset of ``vu_cross_reset`` keep their reset values
at the first clock edge after a release, so a missed recovery can only start its two
synchronizers one cycle later, as a missed sample would.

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
     - request, held with its fields until taken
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
     - beat offered, held with ``vin_data`` until taken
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
writes to one are ignored. Reads of 0x10 to 0x13 return 0, and writes to ``CONFIG`` and
``STATUS`` are ignored. The bus takes no request at all (``rbus_ready`` low) while the command
FIFO is full, and after a reset of either domain from the edges given under Resets until both
sides of the crossing are up and the first status word is held.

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
     - ``[0]`` halt. The core takes no beat from the fourth ``clk_core`` edge after the write
       is taken until the bit is cleared. Bits ``[31:1]`` read 0. Kept in the register bus
       domain
   * - 0x02
     - ``STATUS``
     - read
     - ``[15:0]`` results delivered since the last core reset or ``COUNT_CLEAR``,
       ``[16+LANES-1:16]`` lane enables. The count wraps at 16 bits. Other bits read 0. Sampled
       in the core and carried by the handshake, so a read returns a word that the core held no
       more than 6 ``clk_core`` and 8 ``clk_rbus`` periods before the read is taken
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

A write to 0x10 to 0x13 is a command: the FIFO carries ``{rbus_addr[1:0], rbus_wdata[15:0]}`` into
the core, which executes commands in the order they were written. ``LANE_EN`` and ``SHIFT`` wait at
the head of the FIFO until no beat is in the lanes or the adder, and the core takes no new beat
while one waits, so every beat sees either the old or the new setting throughout. ``COUNT_CLEAR``
takes effect at once. If it meets a delivered result in the same cycle, the clear wins and that
result is not counted.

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
   * - ``u_core_xrst``, ``u_rbus_xrst``
     - both ways
     - crossing reset request and state of each domain
     - two-stage synchronizers inside the other domain's controller (``rst_meta_q`` and
       ``rst_out_q``, ``down_meta_q`` and ``peer_down_q``)

The synchronizer registers keep their RTL names after synthesis, flattened into escaped
identifiers such as ``\u_rbus_sync.sync2_q[0]$_DFF_PN0_`` and
``\u_cmd_fifo.u_wptr_sync.sync_q[3]$_DFF_PN0_``. The crossings are waived by the asynchronous
clock groups. A waived crossing that ends anywhere else is a defect the checker must report.

Resets
------

Each domain has its own reset input with its own synchronizer (``u_core_rst``, ``u_rbus_rst``),
which asserts at once and releases on the second edge of its clock. It clears the domain's own
logic.

The crossing logic of each domain is reset by that domain's crossing reset controller
(``u_core_xrst`` on ``clk_core``, ``u_rbus_xrst`` on ``clk_rbus``), never by the other domain's
reset input. Each controller resets two groups of registers, and the command FIFO has a reset of
its own.

.. list-table::
   :header-rows: 1

   * - group
     - core side
     - register bus side
   * - receiving side
     - ``u_rbus_sync``, ``core_up_q``
     - ``u_core_sync``, ``u_req_sync``, the status word and its held flag, ``rbus_up_q``
   * - launch registers, which the other domain samples
     - the handshake's request, pending flag and held word, ``u_ack_sync``
     - the handshake's acknowledge
   * - command FIFO
     - read side (``rgray_q``, ``u_wptr_sync``, ``empty_q``), reset only when this side takes a
       register bus reset
     - ``push_q`` and ``u_rptr_sync``, reset from ``rst_rbus_n`` until the core side has taken
       it, and ``wgray_q``, ``wcommit_q``, ``push_kept_q`` and ``full_q``, reset once the core
       side is seen in reset

The ready flags are sampled by the other domain too, but they belong to the receiving side,
because a falling flag changes nothing on the other side. The acknowledge synchronizer
``u_ack_sync`` is reset with the launch registers, so that a word that has been offered is never
sampled again while the register bus may still be taking it. A reset of one domain runs as
follows.

1. The local reset resets the domain's receiving side at once and raises a request to the other
   domain.
2. The other domain passes the request through a two-stage synchronizer and resets its receiving
   side and its launch registers together, on the third rising edge of its clock after the reset
   is asserted, or on the fourth if the first synchronizer stage misses the request. No register
   of the running domain therefore changes between its clock edges.
3. Once its local reset is released, the requesting domain waits until it sees, through a second
   synchronizer, that the other side's receiving side is in reset. Only then does it reset its own
   launch registers and end the request.
4. Each side leaves its crossing reset once neither domain requests. Its ready flag rises on the
   next edge of its clock.

The command FIFO keeps its commands through a core reset. A core reset leaves both pointers and
the storage alone, and the core pops no command while its side is down, so every command that
the core has not popped when the reset asserts, including one that the bus takes after that, is
executed after the reset in the order written. A register bus reset clears the FIFO. The core
side resets the read side together with its receiving side in step 2, and reports itself in
reset only once it has done so. The register bus side holds its write side in reset until then
and resets the pointer registers in step 3. The synchronizer of the register bus request and
the read side's reset have no local reset, so a core reset neither delays nor undoes the core
side's part. The core side reports itself in reset only while its synchronized local reset is
released, however, so a register bus reset that meets a core reset ends after it.

A command write becomes visible to the core two ``clk_rbus`` edges after the bus takes it. The
slot is written on the edge that takes the write. On the next edge ``wcommit_q`` counts the write
from ``push_q``, and on the edge after ``wgray_q`` copies ``wcommit_q``. The local reset clears
``push_q`` at once, so a register bus reset that asserts near the edge that takes a write can
leave that slot with bits of two words, but the slot is never shown and the write is lost. The
slot address counts ``push_kept_q``, a copy of ``push_q`` that only the pointers' reset clears,
and ``full_q`` is reset with the pointers too. The local reset therefore neither moves the
address of a write in flight nor raises the write enable of a write waiting on a full FIFO, and
a slot that is already shown is never written.

Both reset inputs asserted together are a full reset. You can release them in either order. Both
clocks must run for a crossing reset to end.

``vin_ready`` needs the core side's flag and the synchronized register bus flag. ``rbus_ready``
needs the register bus side's flag, the synchronized core flag and a status word held since the
register bus side's crossing reset ended. A domain's local reset lowers its flag at once, and the
other domain sees it fall through a two-stage synchronizer, so that port closes on the second
edge of its own clock after the reset is asserted (the third if the first stage misses). That
is one edge before its side takes the crossing reset, or the same edge when only the flag's
first stage misses. The handshake samples the core's status only while the core side's flag is
high, so the first ``STATUS`` read after the register bus has reopened returns a word that the
core held after the reset.

A reset input can be asserted for any length of time. A reset that ends before the other domain
has taken it still runs the whole sequence above. After a short ``rst_core_n``, the register bus
can take requests until it closes as described, and closes even though the reset has ended. A
command written then is executed after the reset. A ``STATUS`` read taken then can return a word
from before the reset, within the bound given in the register map.

A request in the first cycle after a reset of its own domain ends is always refused and is taken
later.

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
   * - core side of the crossing
     - receiving side reset at once, launch registers once the register bus side is seen in
       reset. The FIFO's read side is kept
     - reset on the third ``clk_core`` edge after ``rst_rbus_n`` is asserted, at the latest on
       the fourth, FIFO read side included
   * - register bus side of the crossing
     - reset on the third ``clk_rbus`` edge after ``rst_core_n`` is asserted, at the latest on
       the fourth. The FIFO's write side is kept
     - receiving side, ``push_q`` and ``u_rptr_sync`` reset at once, launch registers and the
       FIFO's pointer registers once the core side is seen in reset
   * - commands
     - kept, and executed after the reset in the order written, including every command write
       that the bus takes before it closes. A command popped as the reset asserts is the
       exception given below
     - lost unless the core executes them before its side is reset. A write that the reset
       meets at the edge that takes it is executed as written or lost
   * - ``CTRL``
     - kept
     - cleared
   * - ``vin_ready``
     - low from the reset until both sides are up
     - low from the second ``clk_core`` edge after the assertion (at the latest the third) until
       both sides are up
   * - ``vout_valid``
     - low during the reset
     - unchanged
   * - ``rbus_ready``
     - low from the second ``clk_rbus`` edge after the assertion (at the latest the third) until
       both sides are up and a status word is held
     - low from the reset until both sides are up and a status word is held
   * - a read already taken
     - completes. A ``STATUS`` read returns the last word held
     - its ``rbus_rvalid`` is lost

A command that the core executes before ``rst_core_n`` is asserted is undone by the reset, which
sets ``lane_en``, ``SHIFT`` and the count back. When the reset asserts near the edge that pops a
command, the command is either popped and lost, which leaves the same state as executing it
before the reset, or left in the FIFO and executed after the reset. Note that ``vin`` also stalls during a register bus reset, because the core waits for
the register bus side to be up again.

``make vu-reset-domains`` checks the reset structure of the RTL at both sizes. It elaborates the
RTL with yosys, with the clock cells and ``fakeram7_256x32`` read from Liberty as black boxes, and
fails unless every asynchronous reset or set pin is driven, through buffers and inverters only,
from the reset input of its register's own clock domain or from a register on that domain's
clock, so that each reset input reaches the other domain only through ``u_core_xrst`` and
``u_rbus_xrst``. The divided and gated lane clocks count as ``clk_core``, and a register or SRAM
clocked from both domains, or a library cell that the check does not know, is also an error. Set
``VU_RESET_DOMAINS_RTL`` to check another copy of the RTL (revision C's derived RTL in
``build/vu/revc-rtl``, for example).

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
     - asserted at a random point of the core cycle in mid-traffic, with a beat and a command
       write held across it and a request at the first edge after it ends. The command write is
       executed after ``rst_core_n``, and after ``rst_rbus_n`` only if the core pops it before
       its side takes the reset
   * - ``STATUS`` after each reset alone
     - each reset alone once with nothing running and once in mid-traffic, held until the other
       side has taken it. A ``STATUS`` read is offered from the release and held, and five more
       follow back to back. With nothing running every read must return the reference word,
       which is a count of 0 with all lanes enabled after ``rst_core_n`` and the word from before
       the reset after ``rst_rbus_n``
   * - FIFO at 5
     - eight commands fill every slot, a full reset clears the pointers, five more bring both
       pointers to 5, then each reset alone. No slot may be executed again
   * - reset storm
     - twelve resets of a random domain at random points, with reconfiguration between them

After both passes the testbench runs the directed steps below once, in ``func``, each from a
point where nothing runs and every result is taken at once. Steps A and B assert ``rst_rbus_n``
at -20, -8, -2, 2, 8 and 20 ps from a ``clk_core`` edge, and steps C and E assert ``rst_core_n``
at -21, -7, -1, 1, 7 and 21 ps from a ``clk_rbus`` edge. Step D asserts it at -21, -7, -1, 3, 9
and 21 ps from the edge that takes its ``CTRL`` write, and steps F, H and I assert ``rst_rbus_n``
1 ps either side of a ``clk_rbus`` edge. Step G asserts ``rst_core_n`` about 300 ps after a clock
edge and at least 20 ps from any ``clk_core`` edge. A reset edge therefore never falls on a clock
edge. A directed step fails if the condition it aims for does not occur.

.. list-table::
   :header-rows: 1

   * - step
     - checks
   * - ``STATUS``, directed
     - ``clk_rbus`` held at 2200 ps. After a full reset, 16 ``ADD`` beats to lanes 12 to 14,
       which name no lane, and every result taken. Then ``rst_rbus_n`` alone for 11 ns and six
       ``STATUS`` reads from the release as above, each of which must return the reference word
       (0x0fff0010 at full size), and the same for ``rst_core_n`` (0x0fff0000 at full size)
   * - A, beat
     - broadcast loads offered on every core edge. A beat must be taken on each of the first two
       ``clk_core`` edges after ``rst_rbus_n`` falls, and on none after them
   * - B, command at the FIFO head
     - a ``LANE_EN`` or ``SHIFT`` whose pop falls on the edge nearest the reset. It must be popped
       on that edge and executed, which the next ``STATUS`` read and the following results show
   * - C, register bus request
     - a ``STATUS`` read, ``CONFIG`` read, ``CTRL`` write or ``LANE_EN`` write held across the
       reset. It must be taken on each of the first two ``clk_rbus`` edges after ``rst_core_n``
       falls, and on none after them. Each read is answered a cycle later, ``CTRL`` keeps the
       value written, and the ``LANE_EN`` writes are executed after the reset
   * - D, command write in a core reset
     - a ``CTRL`` write and then a ``LANE_EN`` write of a random subset of the lanes, offered back
       to back across ``rst_core_n``, which is held for five ``clk_rbus`` edges. A reset before
       the ``CTRL`` write's edge leaves the ``LANE_EN`` write to the second edge after the
       assertion, a later one to the first, and both must occur. The write must then be executed:
       ``STATUS`` must show its lane enables, a load to each lane must return its operand only
       where the lane is enabled (0 elsewhere), and a broadcast load of 1 must return the number
       of enabled lanes
   * - E, command write after a short core reset
     - ``clk_rbus`` held at 2200 ps. ``rst_core_n`` is held for less than one ``clk_rbus``
       period, and a ``LANE_EN`` write is offered as it ends. The bus must take the write after
       the reset has ended, on the first edge after the assertion or, where the reset spans an
       edge, on the second, and both must occur. The write must be executed, as in step D
   * - F, register bus reset at a single command write
     - ``clk_rbus`` held at 620 ps. After a full reset, eight ``SHIFT`` writes of 0 fill every
       FIFO slot with 0x10000 and are executed, which leaves both pointers at 8. A ``LANE_EN``
       write of 2 is offered for a ``clk_rbus`` edge 40 to 400 ps after a ``clk_core`` edge, so
       that a word that the FIFO shows up to two ``clk_rbus`` edges later is sampled on the first
       ``clk_core`` edge after the reset. ``rst_rbus_n`` is asserted 1 ps after that edge and, in
       a second run, 1 ps before it. Both runs record what the FIFO's write-side registers
       (``wgray_q``, ``wcommit_q``, ``full_q``, ``push_q``, ``push_kept_q``, ``u_rptr_sync`` and
       the slots) take on the edge, and the pointers and flags must have their expected values
       before and after it. Every register that the reset does not clear at once and whose value
       on the edge differs between the runs then takes each outcome just after the edge, one run
       each: each bit old or new, and each slot old, new, or mixed both ways (the command code of
       one word with the data bits of the other). The first synchronizer stage of
       ``u_core_xrst`` misses the request, so the core side takes the reset on the fourth edge.
       In every run each command executed must be the next one written, exactly as written, and
       ``STATUS`` must then show the lane enables that those commands leave. Here the ``LANE_EN``
       write may be executed or lost, so ``STATUS`` shows all lanes or lane 1 alone
   * - G, core reset during a register bus reset
     - ``clk_rbus`` held at 3400 ps. Commands are written and executed until ``wgray_q`` has two
       or more bits set. ``rst_rbus_n`` is held to the third ``clk_rbus`` edge after the core side
       takes it, so the register bus side leaves its own reset on the fifth edge, has the down
       flag in its first stage on the sixth and resets ``wgray_q`` on the eighth. ``rst_core_n``
       is asserted for 200, 1000 or 2500 ps, after the take or after the fourth, sixth or seventh
       edge, and must fall before ``wgray_rst_n``. The read side must stay in reset until
       ``wgray_q`` is reset, and the core's copy of ``wgray_q`` may not move by more than one bit
       while the read side is out of reset. Once the bus reopens, both pointers must be 0 with
       the FIFO empty, ``STATUS`` must show the reset values, and a ``LANE_EN`` write must be
       executed as in step D and be the only command executed after the reset
   * - H, register bus reset at the second of two command writes
     - ``clk_rbus`` held at 2000 ps. After a full reset three ``SHIFT`` writes of 0 run and leave
       both pointers at 3. A ``SHIFT`` write of 0 is taken, and a ``LANE_EN`` write of 2 is
       offered for the next edge, at which ``rst_rbus_n`` is asserted. The runs, outcomes and
       checks are those of step F, with a third reference run in which the FIFO's ``push`` is
       held at its value until 1 ps after the edge, as when the write enable falls late. Step F
       leaves that run out, because with no write in flight it repeats the run with the reset
       after the edge. Where an outcome lets ``wcommit_q`` count the ``SHIFT`` on that edge,
       ``wgray_q`` shows it one ``clk_rbus`` edge later, which at 2000 ps is too late for the
       core side to pop it before it takes the reset. The step therefore runs a second time with
       ``clk_rbus`` at 620 ps and the ``LANE_EN`` write's edge placed as in step F, and fails
       unless the ``SHIFT`` is executed in at least one outcome of that run
   * - I, register bus reset at a write waiting on a full FIFO
     - as the run of step H at 2000 ps, but the core's ``cmd_valid`` is held low so that the
       writes fill every slot, and a ``LANE_EN`` write of 2 waits on the bus when ``rst_rbus_n``
       is asserted

Throughout the run the testbench checks that every command the core executes is the oldest one
written and not yet executed or lost (it observes the FIFO's pop), that no control output is
unknown, and that ``rbus_rvalid`` follows every read by exactly one cycle. ``vin_ready`` and
``vout_valid`` must be low just after ``rst_core_n`` is asserted, ``rbus_ready`` and
``rbus_rvalid`` just after ``rst_rbus_n`` is asserted, and no port may take a transfer while its
own domain's reset input is asserted.

The testbench follows each reset of one domain alone as the other domain sees it. The other side
must take the reset on the third edge of its own clock after the assertion. At half the resets,
chosen at random, the testbench holds the first synchronizer stage of that side's crossing reset
controller (``u_core_xrst`` or ``u_rbus_xrst``) at its old value for one edge, and the side must
then take the reset on the fourth edge. After ``rst_rbus_n`` the commands that the core pops up to
that edge are executed and the rest are lost. After ``rst_core_n`` the commands in the FIFO and
every command write that the bus takes up to that edge are executed after the reset, in the
order written. A command popped on the edge nearest the assertion may be executed again after
the reset, once. A read taken then is answered a cycle later and a ``CTRL`` write is kept. From
right after that edge until both sides are out of their crossing resets (``xrst_n`` of
``u_core_xrst`` and ``u_rbus_xrst``), ``vin_ready`` (after ``rst_rbus_n``) or ``rbus_ready``
(after ``rst_core_n``) must be low. The directed steps A and C also check that the port closes
one edge earlier, on the second edge.

The command FIFO's own resets are checked against the reset table. Its write side (``wrst_n``)
must be in reset just after ``rst_rbus_n`` is asserted, and its read side (``rrst_n`` and
``rgray_rst_n``) just after the edge on which the core side takes a register bus reset. Neither
side may be in reset outside a register bus reset, so a core reset alone must leave the FIFO
alone, and ``wgray_rst_n`` may fall only while the read side is in reset. The read side's reset
may be unknown only on the first three ``clk_core`` edges of the run, before the power-on request
has passed its synchronizer.

Every ``STATUS`` read must return a word that the reference held no more than 6 ``clk_core`` and
8 ``clk_rbus`` periods before the read was taken, and not before the last assertion of
``rst_core_n``. A read that the bus takes before its side has taken a core reset must return a
word held before that reset, within the same bound counted from the assertion. The ``clk_rbus``
period in the bound is the longest of the last 32, so the drift can only widen the bound.

The testbench also watches for reset-domain crossings. While a domain is out of reset (its reset
input and its synchronized reset both high), the inputs of its registers that only its own reset
clears may change only on its own clock edge. On the core side the testbench watches
``vin_ready``, ``confirmed``, ``halt``, ``cmd_valid`` and ``cmd_pop`` of ``u_core`` and the command
word at a pop. On the register bus side it watches ``rbus_ready``, which gates every write
enable and read response of ``u_rbus``, and the status word that a ``STATUS`` read takes. The
testbench's own inputs are not watched, because it drives them between clock edges. A change
between edges is an error. A change within 50 ps before the edge also makes the registers that
sample it unknown (``outstanding_q``, ``flight_q``, ``iss_valid_q``, ``lane_en_q``, ``shift_q`` and
``ops_done_q`` in ``u_core``, ``ctrl_q``, ``rvalid_q`` and ``rdata_q`` in ``u_rbus``), since in
silicon each flip-flop would resolve the setup violation on its own. A zero-delay simulation needs
this monitor, because there an asynchronous clear settles before the next edge and every
flip-flop takes the same new value. With ``+rdc_observe`` a change between edges is still an
error, but no register is made unknown, so that the other checks of a failing run still count.

The testbench also checks the multicycles of SDC revision 2: at every capture of ``lres_q``
(``capture``) and ``out_mem_q`` (``sum_valid_q``) the source register, ``lane_en_q`` or
``shift_q``, must have kept its value for ``config_cycles`` cycles, and the run fails if either
capture never happens. The log gives the shortest launch to capture distance seen over the run (6
and 8 cycles). The reference model is transaction level. It keeps each lane's words, accumulator
and the core settings, forgets the words that a lost load may have written, applies each written
command when the core executes it, and keeps the ``STATUS`` words with the time from which the
core held each.

The run ends with ``vu_tb: PASS`` or ``vu_tb: FAIL`` and exits non-zero on any error. It stops
after 20 errors. A drain that times out is an error, and the commands still outstanding are then
counted as lost, so that one lost command does not fail every later step. Each seed's log is
written to ``build/vu-tb/vu_tb_seedN.log``, and the log ends with the number of crossing resets
that each side took, on the third and on the fourth edge, and the number of register input
changes between clock edges. You can set ``VU_TB_SEEDS``,
``VU_TB_SCALE`` (a multiplier on the traffic), ``VU_TB_RTL`` (another RTL folder) and
``VU_TB_PLUSARGS`` on the make command line. ``VU_TB_PLUSARGS`` takes ``+rdc_observe`` and
``+max_errors=N``. ``VU_TB_FLAGS=-DVU_TB_FULL`` builds the full configuration instead. The
simulation takes about 8 seconds a seed at full size and 4 at the reduced size.

The testbench does not simulate the synthesized or routed netlists, or a change of ``lp_mode``
while the core runs (the ``switch`` mode exists for timing only). It observes internal signals by
name (the FIFO's pop and command word, pointers, slots and side resets, the registers and local
resets of ``u_core`` and ``u_rbus``, the handshake's status word, the first synchronizer stage and
``xrst_n`` of ``u_core_xrst`` and ``u_rbus_xrst``, and the lane clocks), so a change of those
names in the RTL stops it from compiling rather than letting it pass. Steps F, H and I read and
set only the write-side registers named in step F's row, and print them on each run. ``push_q``
and ``u_rptr_sync`` never take an outcome, because the reset clears them at once.
Because the RTL before this FIFO's current write side had neither ``wcommit_q`` nor
``push_kept_q``, ``tb.mk`` names them (``VU_TB_COMMIT_STAGE``) only where the RTL under test has
both and refuses RTL with one of them alone, and the testbench checks on every ``clk_rbus`` edge
that the slot address is the count plus the push it names.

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
   * - ``u_core_rst``, ``u_rbus_rst``
     - the same names under ``u_clocking``
     - ``vec_reset_sync``
   * - ``u_core_xrst``, ``u_rbus_xrst``
     - the same names under ``u_clocking``
     - ``vec_cross_reset``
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
       revision A by ``revc/compare_clocks.py``. Registers that synthesis leaves unnamed (the
       four bits of ``wcommit_q``) are compared by their count on each set of clocks
   * - ``make vu-record-revc``
     - cells, slack and the module hierarchy of every stage of the revision C run
