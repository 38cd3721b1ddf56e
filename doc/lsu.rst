Load-store unit
===============

The load-store unit is the second test block of maypole. It sits between a requester on the core
clock and a memory on an asynchronous memory clock, on IHP SG13G2 with the kit's standard cells
and single-port SRAM macros. Its clock network holds what the checker must trace on this kit: an
asynchronous memory clock, a two-level chain of register dividers on it, registers on the falling
edge of the memory clock, and a clock gate with a bypass mux that reconverges on the core clock.
Its crossings are a Gray-pointer FIFO, a two-stage synchronizer and a request/acknowledge
handshake, and each clock domain has its own reset, which reaches the other domain's side of the
crossings as a synchronized request. The unit keeps loads and stores in order so that a testbench
can check every value it returns, but its size and structure are chosen for the checker, not for
throughput.

Requests arrive in order on ``req`` in the core clock domain. A store is held in the store queue
(its address in registers, its data in an SRAM) and later drained to memory through the request
FIFO. A load that finds an older store to its address in the store queue takes that store's data
at once. Any other load goes to memory through the same FIFO, ahead of older stores to other
addresses. Memory answers reads in order, and the answers come back one at a time through the
handshake. Every load is answered on ``rsp`` with its tag.

Configurations
--------------

The top module ``lsu`` is parameterized. The package ``lsu_pkg`` holds the two named parameter
sets. The full size is taken through the flow to routing, and the reduced size is synthesized in
CI. Both contain every clock, mode, crossing and SRAM kind.

.. list-table::
   :header-rows: 1

   * - parameter
     - full (``FULL_*``)
     - reduced (``REDUCED_*``)
     - meaning
   * - ``ADDR_W``
     - 32
     - 8
     - address width
   * - ``DATA_W``
     - 64
     - 8
     - data width (at most 64, the SRAM word)
   * - ``TAG_W``
     - 8
     - 4
     - tag width
   * - ``SQ_DEPTH``
     - 32
     - 4
     - store queue entries (a power of two, at most 64)
   * - ``LQ_DEPTH``
     - 16
     - 4
     - loads that may wait for memory, and return buffer entries (a power of two, at most 64)
   * - ``FIFO_DEPTH``
     - 16
     - 4
     - request FIFO entries (a power of two, at least 4)
   * - ``REFRESH_W``
     - 8
     - 4
     - ``mem_refresh`` pulses once every ``2**REFRESH_W`` cycles of ``clk_mem4``
   * - SRAMs
     - 2
     - 2
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``: ``u_core.u_sq_ram`` (store data, ``clk_core``) and
       ``u_mem.u_ret_ram`` (return buffer, ``clk_mem``)

``make lsu-cell-count`` synthesizes both sizes with yosys against the typical-corner Liberty
file, with the SRAMs as black boxes. It gave 14,756 cells at full size and 937 at the reduced
size, each including the two SRAM macros. About 3,200 of the full-size cells are flip-flops, most
of them in the store-queue addresses (1,024 bits) and the request FIFO (1,552 bits).

Only the low ``DATA_W`` bits of each SRAM word and the low ``log2(SQ_DEPTH)`` or
``log2(LQ_DEPTH)`` address bits are used. The macro's BIST port is tied off (``A_BIST_EN`` low),
its bit mask is all ones and ``A_DLY`` is tied high, as its datasheet asks.

Queue sizes
^^^^^^^^^^^

The request FIFO must cover the round trip of its pointers, or memory idles while the core waits
for room. The write pointer moves one ``clk_core`` edge after the push that writes the slot.
It reaches the output of the memory side's synchronizer on the second ``clk_mem`` edge after the
first one that samples it, the registered empty flag falls on the next edge and the entry is
taken on the one after, so up to ``T_core + 4 T_mem`` pass from the push to the pop. The pop
reaches the core side's level in the same way, a drain sees the room in stage 0 on the third
``clk_core`` edge and its push leaves stage 1 on the fourth, so up to ``4 T_core`` pass until
the slot is used again. The round trip is therefore up to ``4 T_mem + 5 T_core``, and keeping
memory busy at one request per ``clk_mem`` cycle needs ``4 + 5 T_core / T_mem`` entries, 9 at
equal clock rates and fewer when the core clock is the faster one. The full size has 16, so a
burst of seven more requests can wait behind a stalled memory without stopping the core. The reduced size has 4 and cannot keep memory busy at equal rates. It is sized to contain
every structure, not for throughput. This derivation holds for revision A only. From revision B
on, the memory side pops the FIFO only while its request register is empty (see Drops), so memory
gets at most one request every second ``clk_mem`` cycle, whatever the depth.

The store queue holds stores only while the FIFO has no room, because a drain is started
whenever it has. Its 32 entries let the core keep taking stores and forwarding loads through a
memory stall of about 32 store cycles, and give the address match a realistic size. The SRAM has
64 words, which bounds ``SQ_DEPTH``.

The load queue bounds the loads that wait for memory. The return buffer has the same number of
entries, because memory cannot be stalled. Every answer that memory can owe has a load-queue
entry, so the buffer never overflows. Answers return through the handshake at one per round trip
of about ``3 T_core + 5 T_mem``, which bounds the rate of loads that miss. With 16 entries the
core keeps taking loads through a memory read latency of up to about 16 such round trips.

Clocks and modes
----------------

The clock cells are instantiated library cells with fixed instance names at the top level.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - notes
   * - ``clk_core``
     - port ``clk_core``
     - requests, store queue, pipeline, responses, FIFO write side, handshake destination
   * - ``clk_mem``
     - port ``clk_mem``
     - memory port, FIFO read side, return buffer, handshake source. Asynchronous to
       ``clk_core``
   * - ``clk_mem2``
     - ``u_memdiv2_buf/X``, generated from ``u_memdiv2/CLK``
     - ``-divide_by 2`` of ``clk_mem``. Clocks only ``u_memdiv4``
   * - ``clk_mem4``
     - ``u_memdiv4_buf/X``, generated from ``u_memdiv4/CLK``
     - ``-divide_by 2`` of ``clk_mem2``. Clocks the refresh timer and ``mem_refresh``

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - connection
   * - ``u_memdiv2``
     - ``sg13g2_dfrbp_1``
     - ``CLK = clk_mem``, ``D`` from its own ``Q_N``, ``RESET_B`` from the memory reset
   * - ``u_memdiv2_buf``
     - ``sg13g2_buf_2``
     - ``A = u_memdiv2/Q``, ``X`` drives ``clk_mem2``
   * - ``u_memdiv4``
     - ``sg13g2_dfrbp_1``
     - ``CLK = clk_mem2``, ``D`` from its own ``Q_N``, ``RESET_B`` from the memory reset
   * - ``u_memdiv4_buf``
     - ``sg13g2_buf_2``
     - ``A = u_memdiv4/Q``, ``X`` drives ``clk_mem4``
   * - ``u_sq_cg``
     - ``sg13g2_lgcp_1``
     - ``CLK = clk_core``, ``GATE`` high in a cycle that takes a store
   * - ``u_sq_cgmux``
     - ``sg13g2_mux2_1``
     - ``A0 = u_sq_cg/GCLK``, ``A1 = clk_core``, ``S = cg_bypass``. ``X`` clocks the
       store-queue address registers

The generated clocks belong on the buffer outputs, never on a divider's own pin, because a
generated clock on the divider register's output stops the clock-tree builder. The capture
registers of ``mem_rsp_valid`` and ``mem_rsp_data`` run on the falling edge of ``clk_mem``, so
synthesis puts an inverter in front of their clock pins. Without a case value on ``cg_bypass``,
``clk_core`` reaches the store-queue address registers through the gate and through the mux's
``A1`` input, and both routes reconverge at ``u_sq_cgmux``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``cg_bypass``
     - store-queue address clock
   * - ``func``
     - case value 0
     - ``clk_core`` through the clock gate
   * - ``test``
     - no case value
     - ``clk_core`` by both routes

``cg_bypass`` is a static input. The design works with either value, and the testbench runs
both. You change it only while ``rst_core_n`` is asserted, because the mux can glitch.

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
     - core reset, asserted low
   * - ``clk_mem``
     - in
     - 1
     -
     - memory clock, asynchronous to ``clk_core``
   * - ``rst_mem_n``
     - in
     - 1
     - async
     - memory reset, asserted low
   * - ``cg_bypass``
     - in
     - 1
     - static
     - 1 bypasses the store-queue clock gate
   * - ``req_valid``
     - in
     - 1
     - ``clk_core``
     - request offered. Held with its fields until taken
   * - ``req_ready``
     - out
     - 1
     - ``clk_core``
     - request taken when ``req_valid`` and ``req_ready`` are both high. Driven from registers
       only, so it does not depend on the request
   * - ``req_store``
     - in
     - 1
     - ``clk_core``
     - 1 for a store, 0 for a load
   * - ``req_addr``
     - in
     - ``ADDR_W``
     - ``clk_core``
     - word address
   * - ``req_wdata``
     - in
     - ``DATA_W``
     - ``clk_core``
     - store data
   * - ``req_tag``
     - in
     - ``TAG_W``
     - ``clk_core``
     - load tag, returned with the response. Ignored for a store
   * - ``rsp_valid``
     - out
     - 1
     - ``clk_core``
     - load response, for one cycle. There is no back-pressure
   * - ``rsp_tag``
     - out
     - ``TAG_W``
     - ``clk_core``
     - tag of the load answered
   * - ``rsp_data``
     - out
     - ``DATA_W``
     - ``clk_core``
     - load data
   * - ``mem_req_valid``
     - out
     - 1
     - ``clk_mem``
     - memory request offered, held with its fields until taken
   * - ``mem_req_ready``
     - in
     - 1
     - ``clk_mem``
     - memory request taken when ``mem_req_valid`` and ``mem_req_ready`` are both high
   * - ``mem_req_write``
     - out
     - 1
     - ``clk_mem``
     - 1 for a write, 0 for a read
   * - ``mem_req_addr``
     - out
     - ``ADDR_W``
     - ``clk_mem``
     - word address
   * - ``mem_req_wdata``
     - out
     - ``DATA_W``
     - ``clk_mem``
     - write data
   * - ``mem_rsp_valid``
     - in
     - 1
     - ``clk_mem``, falling edge
     - read answer, for one cycle
   * - ``mem_rsp_data``
     - in
     - ``DATA_W``
     - ``clk_mem``, falling edge
     - read data
   * - ``mem_refresh``
     - out
     - 1
     - ``clk_mem4``
     - refresh request, one ``clk_mem4`` cycle in every ``2**REFRESH_W``

Memory must take requests in order, perform writes in that order and answer every read it takes
exactly once, in order, no earlier than the cycle after taking it. It drives ``mem_rsp_valid``
and ``mem_rsp_data`` from the rising edge of ``clk_mem``, and the unit samples them on the
falling edge. A memory reset (``rst_mem_n``) also clears the reads that memory owes, and memory
keeps its contents over it.

Operation
---------

The core side is a two-stage pipeline that takes at most one request per cycle.

In stage 0 the taken request, or a drain of the oldest store, uses the store data SRAM and
reserves a push into the request FIFO for the next cycle. A store writes its data to the entry at
the tail of the store queue and its address to that entry's register. A load compares its
address with every valid entry. If any matches, it reads the youngest matching entry (the one
nearest the tail) from the SRAM and is answered from it in stage 1 (a forward). Otherwise it is a
miss and goes to memory. A drain reads the oldest entry, frees it at once and pushes the store to
the FIFO in stage 1.

In stage 1 a drained store or a missing load is pushed to the FIFO, and a missing load's tag
joins the load queue. ``rsp_valid`` of a forward rises on the first ``clk_core`` edge after the
edge that takes the load.

``req_ready`` is high when the crossing is up, stage 1 is not stalled, the store queue has a
free entry, the load queue has room for one more load (counting a miss in stage 1) and the drain
does not have priority. A request wins the slot over the drain, except that a drain that lost
the previous time wins the next. A drain starts only while the FIFO has room for it beside the
push that stage 1 may make in the same cycle. A missing load in stage 1 waits while the FIFO is
full, and stage 0 takes nothing while it waits. These are the only stalls.

Answers are taken from the handshake in order and matched to the oldest entry of the load
queue. A forward in stage 1 has priority on ``rsp``, and an answer waits in the handshake
meanwhile.

The outcome wherever requests meet on one address is fixed.

.. list-table::
   :header-rows: 1

   * - requests, in the order taken
     - outcome
   * - store A, load A, with the store still in the store queue
     - the load gets the store's data, without going to memory
   * - stores A1 and A2 to one address, then load A
     - the load gets A2, the youngest older store
   * - store A, then load A after the store has been drained
     - the load reaches memory after the store and gets its data
   * - load A, then store A
     - the load gets the value before the store (it leaves for memory first, or forwards from
       an older store)
   * - stores to one address
     - memory sees them in the order taken
   * - store A, then load B
     - the load may reach memory before the store
   * - two loads
     - a forwarded load may be answered before an older load that went to memory. Loads that go
       to memory are answered in order

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - instance
     - from, to
     - carries
     - structure
   * - ``u_req_fifo``
     - ``clk_core`` to ``clk_mem``
     - requests, ``1 + ADDR_W + DATA_W`` bits (97 at full size)
     - asynchronous FIFO of ``FIFO_DEPTH`` entries in registers, Gray pointers ``wgray_q`` and
       ``rgray_q``, each through a two-stage synchronizer (``u_wptr_sync``, ``u_rptr_sync``).
       A slot is written on one ``clk_core`` edge and ``wgray_q`` shows it on the next
   * - ``u_ret_hs``
     - ``clk_mem`` to ``clk_core``
     - load answers, ``DATA_W`` bits
     - toggle request and acknowledge, each through a two-stage synchronizer (``u_req_sync``,
       ``u_ack_sync``). The source takes the word into ``hold_q`` on one ``clk_mem`` edge,
       toggles ``req_q`` on the next and holds the word until the acknowledge returns
   * - ``u_mem_up_sync``
     - ``clk_mem`` to ``clk_core``
     - the memory side's up flag
     - two-stage synchronizer, stages ``sync_q`` and ``sync2_q``
   * - ``u_core_xrst``
     - ``clk_mem`` to ``clk_core``
     - the memory side's crossing reset request (``mem_xreq_n``) and whether its receiving side
       is in reset (``mem_xdown``)
     - two two-stage synchronizers, stages ``rst_meta_q`` and ``rst_out_q``, and
       ``down_meta_q`` and ``peer_down_q``
   * - ``u_mem_xrst``
     - ``clk_core`` to ``clk_mem``
     - the same from the core side (``core_xreq_n``, ``core_xdown``)
     - as in ``u_core_xrst``

The core side writes the FIFO and reads its level, which is computed from the synchronized read
pointer and so can only overstate the fill. The memory side reads the FIFO's word at its read
pointer directly into the request output register. The handshake's destination reads
``hold_q`` only while the synchronized request differs from its acknowledge.

Resets
------

Each domain has its own reset input with its own synchronizer (``u_core_rst``, ``u_mem_rst``),
which asserts at once and releases on the second edge of its clock. It clears the domain's own
logic.

The crossing logic of each domain is reset by that domain's crossing reset controller
(``u_core_xrst`` on ``clk_core``, ``u_mem_xrst`` on ``clk_mem``), never by the other domain's
reset input. Each controller resets two groups of registers.

.. list-table::
   :header-rows: 1

   * - group
     - core side
     - memory side
   * - receiving side
     - ``push_q``, ``u_req_sync``, ``u_mem_up_sync``, ``core_up_q``
     - ``u_wptr_sync``, ``empty_q``, ``u_ack_sync``, the return buffer pointers, ``rd_pend_q``,
       ``up_q``, the handshake's ``src_up_q``
   * - launch registers, which the other domain samples, and the registers reset with them
     - ``wgray_q``, ``ack_q``, and ``push_kept_q``, ``u_rptr_sync``
     - ``rgray_q``, ``req_q``, ``hold_q``, ``pend_q``

The memory up flag is sampled by the core too, but it belongs to the receiving side, because a
falling flag changes nothing on the core side.

A reset input can assert in the setup window of any edge, so the crossings keep each word whole.
The FIFO's local reset (``core_xrst_n``) clears ``push_q`` at once, and ``wgray_q`` moves only on
the edge after a push, from ``push_q``, so a write that the reset meets is never shown. The slot
address and the level count ``push_kept_q``, a copy of ``push_q`` reset only with ``wgray_q``, and
``u_rptr_sync`` is reset with ``wgray_q`` too, so the local reset moves neither the address nor the
level of a write in flight. A push while the FIFO is full is ignored. The handshake's source
offers a word on the edge after it takes it into ``hold_q``, and only while its up flag
``src_up_q`` is high, which ``mem_xrst_n`` clears at once. A word that the memory reset meets as it
is taken is therefore never offered, and its load is aborted.

A reset of one domain runs as follows.

1. The local reset resets the domain's receiving side at once and raises a request to the other
   domain (``core_xreq_n`` or ``mem_xreq_n``).
2. The other domain passes the request through a two-stage synchronizer and resets its receiving
   side and its launch registers together, on the third rising edge of its clock after the reset
   is asserted, or on the fourth if the first synchronizer stage misses the request. No register
   of the running domain therefore changes between its clock edges.
3. Once its local reset is released, the requesting domain waits until it sees, through a second
   synchronizer, that the other side's receiving side is in reset (``mem_xdown`` in the core
   domain, ``core_xdown`` in the memory domain). Only then does it reset its own launch
   registers and end the request. The other domain thus never sees a launch register jump while
   its receiving side runs.
4. Each side leaves its crossing reset once neither domain requests: the requesting side on the
   next edge of its clock after its request ends, the other side on the third edge of its own
   clock.

A request lasts until it is answered, so a reset shorter than the other clock's period still
resets both sides of the crossing. Both clocks must run for a crossing reset to end. Either clock
can be held low while the unit is idle, also during a reset of the other domain, and the unit
resumes once it runs again.

After a crossing reset, the memory side raises its up flag once the request output register is
empty and memory owes no read. The core side raises its own flag once the synchronized memory
flag is high and no load waits for memory. Until the memory flag is high, answers from memory
are dropped. Until the core flag is high, ``req_ready`` is low and the drain is stopped. While the
core flag is low and loads still wait for memory, the core answers them one per cycle, oldest
first, with zero data. These responses are called aborts.

In revisions A and B a reset of one domain alone has the following effects. Revision C changes
only what a memory reset does to the request port and the drain, and is described after them.

.. list-table::
   :header-rows: 1

   * - item
     - ``rst_core_n`` alone
     - ``rst_mem_n`` alone
   * - store queue, pipeline, load queue, response register
     - reset: stores not yet drained and waiting loads are discarded, and those loads are never
       answered
     - kept. Until the core side takes the reset, requests are taken, stores are drained and an
       answer that the handshake already offers is delivered as usual. Stores drained in that
       time are lost. Loads waiting when the core side takes the reset are aborted, and stores
       still in the store queue drain after the reset
   * - core side of the crossing
     - receiving side reset at once, launch registers once the memory side is seen in reset
     - reset on the third ``clk_core`` edge after ``rst_mem_n`` is asserted, at the latest on
       the fourth
   * - memory side of the crossing
     - reset on the third ``clk_mem`` edge after ``rst_core_n`` is asserted, at the latest on
       the fourth. Until then it takes requests from the FIFO as usual
     - receiving side reset at once, launch registers once the core side is seen in reset
   * - requests and answers in the crossing
     - lost, except the requests that the memory side takes before its side is reset
     - lost, except an answer that the handshake already offers, which the core takes before its
       side is reset
   * - request output register (``mem_req_*``)
     - kept: a request already offered stays valid until memory takes it
     - reset
   * - reads that memory owes
     - answered by memory and dropped by the unit before its memory side comes up
     - cleared by memory's own reset
   * - dividers, refresh timer
     - kept
     - reset, and ``mem_refresh`` is low
   * - ``req_ready``
     - low at once, and until both sides are up
     - low from the third ``clk_core`` edge after the assertion (at the latest the fourth) until
       both sides are up and every waiting load is aborted
   * - ``rsp_valid``
     - low during the reset
     - carries the aborts
   * - ``mem_req_valid``
     - unchanged
     - low during the reset

A store that the unit has taken reaches memory exactly once unless a reset intervenes. A reset
of either domain can lose the stores that have left the store queue and that memory has not yet
taken. In revisions A and B this includes, after a memory reset, the stores drained before the
core side takes it. A core reset also loses the stores still in the store queue. Stores are
never performed twice or out of order, and a load taken after a reset never receives an answer
meant for a load taken before it. In revisions A and B a memory reset shorter than three
``clk_core`` cycles can end before the core side takes it, and the requests taken until then
count as taken before the reset. Hold both resets asserted together for a full reset, and
release them in either order.

Resets in revision C
^^^^^^^^^^^^^^^^^^^^

In revision C the memory reset reaches the core's request port at once. ``rst_mem_n`` clears the
reset synchronizer ``u_core_mem_rst`` on ``clk_core``, which clears the flag ``req_open_q``, and
both ``req_ready`` and the start of a drain need that flag. The synchronizer releases on the
second ``clk_core`` edge after ``rst_mem_n`` is released, and the flag is set again on the first
edge after that at which ``core_up_q`` is low. The port therefore stays shut until the core side
has taken the crossing reset, and then waits for ``core_up_q`` as in the other revisions. A core
reset alone acts as in revisions A and B. The table gives what becomes of the work in flight when
a reset is asserted.

.. list-table::
   :header-rows: 1

   * - in flight
     - ``rst_core_n`` alone
     - ``rst_mem_n`` alone
   * - request offered on ``req``
     - not taken. ``req_ready`` is low at once and until both sides are up
     - not taken. ``req_ready`` is low at once and until the core side has taken the crossing
       reset, aborted every waiting load and come back up
   * - store in the store queue
     - discarded
     - kept. The drain stops at once, and the store reaches memory after the reset
   * - store drained into the FIFO
     - reaches memory if the memory side pops it before its side of the crossing is reset,
       otherwise lost
     - lost
   * - store in the request output register
     - kept until memory takes it
     - lost with the register
   * - load forwarded in stage 1
     - discarded, never answered
     - answered with the store's data
   * - load that missed, in stage 1 or the load queue
     - discarded, never answered. A read that the memory side has popped is answered by memory
       and dropped
     - aborted with zero data, unless the handshake already offers its answer, which the core
       then takes
   * - request taken after the reset is released
     - served
     - served, and a load among them is never aborted by this reset

So in revision C no request is taken while either reset input is asserted, and a memory reset
loses only the stores drained before its assertion. During a core reset the memory side still
pops the FIFO until its side of the crossing is reset, on the third or fourth ``clk_mem`` edge.
These are transfers of requests that the core took before its reset, into a memory side and a
memory that are both running, so they are not taken by logic in reset, and stores among them
reach memory rather than being lost. Revision C leaves that side as it is.

Note that shutting the port at once is a reset-domain crossing. ``req_open_q`` falls between
``clk_core`` edges, and with it ``req_ready``, ``take`` and ``grant``, which feed registers that no
reset clears (the store-queue pointers and flags, stage 1, ``drain_turn_q``, the store-queue
SRAM and clock gate). If ``rst_mem_n`` is asserted within the setup time of a ``clk_core`` edge at
which a request is taken or a drain starts, those registers can resolve that edge differently
from each other and from the requester. A port cannot refuse a transfer at once on an
asynchronous reset of another clock domain without such a change, because the refusal is itself
asynchronous to the port's clock. Revision C therefore fails the testbench's reset-domain monitor
and ``make lsu-reset-domains``, both listed under Testbench.

Ordering protocol and models
----------------------------

The ordering and reset protocol was model-checked with Rumur before the RTL was written. The
crossing reset handshake of the Resets section replaced a first design in which both sides of the
crossing were reset at once, and the message model was changed with it. The models are in
``blocks/lsu/model``, and ``make model`` generates C from each, compiles it with ``cc -O2 -mcx16``
and runs it with four threads (``LSU_MODEL_THREADS``). They run outside CI. Both are set at the
smallest size at which requests collide: two addresses, two store values besides the initial
memory value of 0, and six requests in one run.

.. list-table::
   :header-rows: 1

   * - model
     - contains
     - size
     - states, time (``make model LSU_MODEL_THREADS=3``)
   * - ``lsu_msg.m``
     - messages: the requester with its sequential reference, store queue, load queue, request
       FIFO, request output register, memory, its owed reads, return path, and one reset of each
       domain at any point. A reset takes its own side of the crossing down at once and reaches
       the other side as a request at any later step, and the request ends only once its domain
       is out of reset and the other side is down
     - 2 store-queue entries, 2 loads waiting, FIFO and return buffer of 2
     - 14,793,428 states, 52 to 54 s
   * - ``lsu_pipe.m``
     - the core pipeline cycle by cycle: arbitration, address match with age, store data SRAM
       with its registered output, stage 1 with its stall, load queue, and a memory side that
       pops the FIFO at any time and whose pops reach the level late
     - 4 store-queue entries, 2 loads waiting, FIFO of 2
     - 1,448,552 states, 6 s

Both models check the value of every load against a sequential reference (the youngest older
store to its address, or memory's value), that every answer matches the oldest waiting load
(a message that no state expects is an error), that no queue or buffer overflows, that a store's
SRAM word is owned by that store from allocation until its drain, and that no state is stuck.
Every run ends in a rule that requires every load to have been answered, so a load that is never
answered is a deadlock. Idle fields are undefined to keep the state count down.

The models found the following, and each finding became a design decision and a testbench test.

.. list-table::
   :header-rows: 1

   * - model
     - choice rejected
     - counterexample
     - decision
     - testbench test
   * - ``lsu_msg``
     - forward from the oldest matching store
     - two stores to A, then a load of A
     - forward from the youngest older match
     - "youngest older store is forwarded"
   * - ``lsu_msg``
     - send every load to memory
     - a store to A still queued, then a load of A, which reads memory first
     - forward on a match
     - "store then load to one address at every gap"
   * - ``lsu_msg``
     - let the memory side come up while memory owes reads from before a core reset
     - two reads at memory, a core reset, two new reads: memory owes four, and the old answers
       arrive as new ones
     - the memory side comes up only with its output register empty and no read owed, and drops
       answers until then
     - "reads at memory across a core reset"
   * - ``lsu_msg``
     - let the core come up while loads still wait from before a memory reset
     - a load waiting at a memory reset, a new load after it, whose answer meets the old entry
     - the core answers waiting loads with aborts and comes up only when none wait
     - "loads waiting across a memory reset", and its short memory reset with the load queue
       full
   * - ``lsu_msg``
     - end a crossing reset request when its domain leaves reset
     - a load answered into the return path, then a core reset that the memory side never takes:
       the core comes back up and takes the old answer with no load waiting
     - hold the request until the other side is seen in reset
     - "short reset of each domain while the other clock is slow"
   * - ``lsu_pipe``
     - ``req_ready`` waits for room in the FIFO
     - no counterexample, but a planted oldest-first match went uncaught. The store queue never
       held two entries when a load was taken, so age order could not matter and the queue was
       of no use
     - ``req_ready`` ignores the FIFO, and a missing load stalls in stage 1 instead
     - "request FIFO fills behind a stalled memory"
   * - ``lsu_pipe``
     - start a drain when the FIFO has room, ignoring the push in stage 1
     - store, idle, store, two loads: the FIFO overflows
     - count the push in stage 1
     - "request FIFO fills behind a stalled memory"
   * - ``lsu_pipe``
     - push a missing load to the FIFO from stage 0
     - store A, a drain in the next cycle, then a load of A that misses and overtakes the drained
       store. With the stall in stage 1 in place, the shortest trace is now a FIFO overflow
     - every push leaves from stage 1, in the order of stage 0
     - "store then load to one address at every gap"
   * - ``lsu_pipe``
     - take the first match from the head of the queue
     - several stores to one address queued behind a full FIFO, then a load
     - priority by age, from the head
     - "youngest older store is forwarded"

The first run of ``lsu_pipe`` also read the SRAM's output in stage 1 after stage 0 had started a
new read in the same cycle. This was an error in the model, not the design, and the model now
reads the output as it was before the clock edge. ``make model-planted`` puts eight of the
rejected choices (all but the first ``lsu_pipe`` row, which gave no error) back into a copy of
its model and fails unless the model reports it.

The models leave out the following. Data, addresses and tags are one- or two-bit values, and at most
six requests are offered. The message model carries the FIFO and the return path as in-order queues,
so Gray coding, synchronizer delay, the exact timing of the up flags and the order in which the
receiving side and the launch registers are reset are not in it. A channel is cleared in the step at
which the second side of the crossing goes down. The pipeline model has no reset and its memory side
is one in-order queue. Neither contains the clock gate, the dividers, the refresh timer, the
falling-edge capture, metastability or a reset released in the middle of a transfer. No liveness
property beyond the stuck-state check is proven, so starvation of the drain under an endless stream
of requests is argued from the priority rule, not checked.

Testbench
---------

``make lsu-tb`` compiles the reduced configuration of revisions A, B and C with Icarus Verilog and
runs each with four seeds, and ``make lsu-tb-full`` runs the full configuration of each with two.
One testbench serves every revision. Revisions B and C are derived from the revision A RTL in
``LSU_RTL_DIR`` by their scripts into the build folder, and compiled with ``LSU_REV_B`` or
``LSU_REV_C`` defined, which selects the names that revision B renames and the reset behaviour
that revision C changes. The testbench uses its own
models of the four library cells and of the SRAM macro (``lsu_cells.sv`` and ``lsu_sram.sv`` in
``blocks/lsu/tb``), written from the kit's Liberty and Verilog pin behaviour. The SRAM model
writes under the bit mask, reads the old word, writes through when read and write are both
enabled, holds its output otherwise and reports an unknown ``A_MEN``, an enabled BIST port or
``A_DLY`` low as an error.

The core clock's half period drifts between 3.5 and 6.5 ns and the memory clock's between 4.5
and 9.5 ns, so their ratio sweeps through both orders. Seeds with an even number set
``cg_bypass``. The memory model takes requests with a random readiness and answers reads in order
after a random latency. Each seed runs the directed tests below and then random traffic.

.. list-table::
   :header-rows: 1

   * - test
     - checks
   * - youngest older store is forwarded
     - the FIFO is filled behind a stalled memory so that stores stay queued, then two stores to
       one address and a load of it, which must be forwarded and get the younger store
   * - store then load to one address at every gap
     - a store and a load of its address with 0 to 6 idle cycles between them
   * - request FIFO fills behind a stalled memory
     - stores and missing loads until stage 1 stalls, then memory is released
   * - reads at memory across a core reset
     - four loads with a read latency of up to 60 cycles, a core reset while memory owes at least
       two, and a request in the first cycle after the reset ends
   * - loads waiting across a memory reset
     - stores and loads queued behind a stalled memory, a memory reset while a read is owed, a
       request in the first cycle after it. Then the load queue is filled and a memory reset
       shorter than a cycle is applied
   * - each reset alone just before an edge of the other clock, in mid-traffic
     - eight rounds of random traffic with memory always ready. In each round ``rst_core_n`` is
       asserted 0.05 to 0.44 ns before a ``clk_mem`` edge at which the memory side pops the
       FIFO, and ``rst_mem_n`` as long before a ``clk_core`` edge that takes a request. Each
       reset is followed by a request in its first cycle
   * - short reset of each domain while the other clock is slow
     - sixteen core resets with the core clock at its fastest and the memory clock at its
       slowest, each asserted just after a ``clk_mem`` edge and released just before the next
       ``clk_core`` edge, then sixteen memory resets with the clocks the other way round
   * - random traffic
     - ``+count`` requests (20,000 by default) over six addresses, 45% stores, idle gaps, memory
       readiness of 20 to 100% and read latency of 1 to 40 cycles changing every 200 requests,
       and a reset of a random domain every 300 to 1,800 core cycles, half of them just before
       an edge of the other clock, each followed by a request in its first cycle
   * - reset at the edge that pushes a drained store, or that takes or offers a load answer
     - clocks fixed at 4000 and 5000 ps with memory always ready, after the random traffic.
       Stores of 0xa0 to 0xa3 to 0x10 to 0x13 fill every FIFO slot and reach memory, and a store
       of 0x3c to 0x55 is drained into slot 0, alone or on the edge after another push.
       ``rst_core_n`` falls 1 ps after, 1 ps before, and 1 ps before that edge with ``push`` and
       the FIFO word held until after it, and the first stage of ``u_mem_xrst`` misses the
       request. For the answer, a load of 0x21 answered 0x5a stays in ``hold_q``, a load of 0x42
       is answered 0xc3, and ``rst_mem_n`` falls in the same three ways at the edge on which
       ``u_ret_hs`` takes the answer, and at the edge on which it offers it. Every register that
       the reset does not clear at once and whose value differs between the runs then takes each
       outcome just after the edge in a run of its own: each pointer or flag bit old or new, each
       word old, new or mixed both ways. Memory must take each store exactly as written or not at
       all, in order, and the load of 0x42 must get 0xc3 or an abort with 0, in every outcome

At every reset, half the time at random, the testbench holds the first synchronizer stage of the
other domain's crossing reset controller at its old value for one edge, as a metastable stage
may resolve in silicon. The other side then takes the reset on the fourth edge of its clock
instead of the third.

The reference model is transaction level. It keeps the youngest store taken to each address and the
list of stores not yet seen at memory, and checks every write that memory takes against the oldest
of them, so stores must reach memory once and in order. After a reset the stores that might be lost
are moved to a separate list that later writes may skip, and their addresses are not value-checked
until the next store to them. For a memory reset of revisions A and B this is done again after the
fourth ``clk_core`` edge, because requests taken until the core side takes the reset count as taken
before it. Revision C takes none, so there a load taken after the assertion must be answered with
its value and never aborted. The low
byte of random store data is a rolling count, so that a store from before a reset cannot be mistaken
for a later one with the same address and data. Each response must carry the tag of a waiting load
and the value that load was owed. A load waiting at a memory reset may also be answered with zero.
At the end of the run every load must be answered, every store must be at memory, and every address
whose stores were not lost must hold its youngest store.

Throughout the run the testbench also checks that ``req_ready`` is low during a core reset and after
the fourth ``clk_core`` edge of a memory reset, ``rsp_valid`` is low during a core reset and
``mem_req_valid`` during a memory reset, that a memory request is never withdrawn or changed before
memory takes it (a core reset included), that no control output is unknown out of reset, that the
request FIFO and the return buffer never overflow, that no answer arrives with no load waiting, and
that ``mem_refresh`` pulses every ``4 * 2**REFRESH_W`` memory cycles. A directed test fails if the
condition it aims for never occurs.

Every request taken is checked against both reset inputs as they stood before the ``clk_core``
edge that took it. A request taken while ``rst_core_n`` or ``rst_mem_n`` is asserted is an error
that names the reset and the edge of the reset on which it was taken, and the run ends with the
count of each. The testbench also counts the requests that the memory side pops from the FIFO
while ``rst_core_n`` is asserted, which the specification allows (see Resets in revision C).

The testbench also watches for reset-domain crossings. The inputs of the registers that no
crossing reset clears (``fifo_pop``, ``pend_inc`` and the FIFO word at a pop on the memory side,
``take``, ``grant``, ``lq_pop``, ``req_ready`` and the answer data on the core side) may change
only on their own clock edge while their domain is out of reset. A change between edges is an
error. One within 0.5 ns before the edge also makes the registers that sample it unknown, since
in silicon each flip-flop would resolve the setup violation on its own. A zero-delay simulation
needs this monitor, because there an asynchronous clear settles before the next edge and every
flip-flop takes the same new value, so a reset-domain crossing passes every functional check.
With ``+rdc_observe`` a change between edges is still an error, but no register is made unknown,
so that the other checks of a run that fails on a crossing still count. ``make lsu-reset-domains``
checks the same rule on the structure. It elaborates the RTL at both sizes with yosys and fails
unless every asynchronous reset pin is driven, through buffers and inverters only, from the reset
input of its register's own clock domain or from a register on that domain's clock. Set
``LSU_RTL_DIR`` to check a derived revision.

The run ends with ``lsu_tb: PASS`` or ``lsu_tb: FAIL``. Each revision either passes or has a
listed fault, and then each of its seeds must fail with that error and no other, at least once.
Make stops on any other outcome.

.. list-table::
   :header-rows: 1

   * - revision
     - listed fault
     - cause
   * - A, B
     - ``request taken while rst_mem_n is asserted``
     - ``req_ready`` stays high until the core side takes the crossing reset, so requests are
       taken on the first to fourth ``clk_core`` edge of the memory reset
   * - C
     - ``req_ready``, ``take`` or ``grant`` changed between ``clk_core`` edges with the core
       domain out of reset, run with ``+rdc_observe``
     - the request port is shut at once by the memory reset (see Resets in revision C). Without
       ``+rdc_observe`` the first crossing inside the setup window makes the store queue unknown
       and the run stops on the watchdog

``make lsu-reset-domains`` passes on revisions A and B and fails on revision C at both sizes,
with one error for each stage of ``u_core_mem_rst``, whose reset pin comes from ``rst_mem_n``.

Each log is written to ``build/lsu/tb``. You can set ``LSU_TB_REVS`` (any of ``A``, ``B`` and
``C``), ``LSU_TB_SEEDS``, ``LSU_TB_COUNT``, ``LSU_TB_SIZE`` (``reduced`` or ``full``) and
``LSU_RTL_DIR`` on the make command line. ``make lsu-tb-planted`` runs the testbench on twelve
copies of the RTL, each with one planted fault, and fails unless each copy fails in a way other
than its revision's listed fault. Ten copies are of revision A, with the rejected choices above, a
``req_ready`` that ignores the reset, a crossing reset that each domain in turn takes at once from
the other domain's request, and launch registers that the local reset clears at once. Two are of
revision C, with the request port left open during a memory reset and with ``req_open_q`` set
again before the core side is down. The second shows only when the core side takes a short memory
reset on its fourth edge, which the held first synchronizer stage arranges. ``make lsu-lint`` runs
Verilator's lint with every warning enabled at both sizes.

The core-up fault is caught only at full size, where the load queue holds more loads than the core
can abort before the crossing comes back up. At the reduced size four aborts finish first, and the
fault stays hidden. A crossing reset request that ends unanswered shows only when a core reset ends
before the next ``clk_mem`` edge, which the short-reset test arranges with the clocks at the ends of
their ranges. Within those ranges a request from the memory side always lasts longer than a core
clock period, so the same fault there cannot show. The testbench does not simulate synthesized or
routed netlists. It observes a few internal signals by name (the FIFO level and push, the stage 1
state, the load queue count, the up flag, the return buffer pointers, the local resets and the
register inputs watched for reset-domain crossings), so a change of those names in the RTL stops it
from compiling rather than letting it pass. Of these, only the memory side's read count
(``pend_q``, ``pending_q`` in revisions B and C) is renamed between revisions.

Constraints
-----------

The block's SDC is in ``blocks/lsu/sdc`` and is written in ns, the time unit of the IHP Liberty
files. ``common.sdc`` holds the clocks and the I/O delays, and each mode file (``func.sdc``,
``test.sdc``) sources it and adds its case value and crossing exceptions. The flow reads
``func.sdc`` with ``common.sdc`` inlined.

.. list-table::
   :header-rows: 1

   * - clock
     - defined on
     - period (ns)
     - derivation
   * - ``clk_core``
     - port ``clk_core``
     - 12.0
     -
   * - ``clk_mem``
     - port ``clk_mem``
     - 16.0
     -
   * - ``clk_mem2``
     - ``u_memdiv2_buf/X``
     - 32.0
     - ``-divide_by 2``, ``-source u_memdiv2/CLK``, ``-master_clock clk_mem``
   * - ``clk_mem4``
     - ``u_memdiv4_buf/X``
     - 64.0
     - ``-divide_by 2``, ``-source u_memdiv4/CLK``, ``-master_clock clk_mem2``

The SRAM read takes 7.1 ns at the slow corner, which sets the scale of both periods. At 12.0 ns
the worst core path after synthesis (``req_addr`` through the store-queue address match to the
store-queue SRAM's address) has 4.4 ns of slack. Every generated clock names its master, because
OpenSTA 3.1.0 can hang when ``-source`` is a flop's clock pin and the master is left out.

Each interface has a maximum delay of 30% of its clock's period and a minimum of 0, except the
memory read data.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - max (ns)
     - min (ns)
   * - core requests
     - ``req_valid``, ``req_store``, ``req_addr``, ``req_wdata``, ``req_tag``, ``cg_bypass``,
       ``rst_core_n``
     - ``clk_core``
     - 3.6
     - 0
   * - core responses
     - ``req_ready``, ``rsp_valid``, ``rsp_tag``, ``rsp_data``
     - ``clk_core``
     - 3.6
     - 0
   * - memory handshake and reset
     - ``mem_req_ready``, ``rst_mem_n``
     - ``clk_mem``
     - 4.8
     - 0
   * - memory requests
     - ``mem_req_valid``, ``mem_req_write``, ``mem_req_addr``, ``mem_req_wdata``
     - ``clk_mem``
     - 4.8
     - 0
   * - memory read data
     - ``mem_rsp_valid``, ``mem_rsp_data``
     - ``clk_mem``
     - 3.2
     - 0
   * - refresh
     - ``mem_refresh``
     - ``clk_mem4``
     - 19.2
     - 0

Memory launches its read data on the rising edge of ``clk_mem``, and the block captures it on the
falling edge, so the block has half a period less the 3.2 ns (4.8 ns) for it. The input delay on
``cg_bypass`` reaches the store-queue address clock pins in test mode through the bypass mux's
select. The timer treats that arrival as data, not as a clock.

.. list-table::
   :header-rows: 1

   * - mode
     - case value
     - crossings
   * - ``func``
     - ``cg_bypass`` 0
     - ``set_max_delay -ignore_clock_latency 12.0`` from ``clk_core`` to ``clk_mem`` and back,
       and ``set_false_path -hold`` in both directions
   * - ``test``
     - none
     - as in ``func``

The crossing bound of one core period keeps the bits of each Gray pointer within one cycle of each
other, and it also bounds the FIFO's and the handshake's held words and the crossing resets.
``clk_mem2`` and ``clk_mem4`` clock nothing that crosses, so the exceptions do not name them.
No exception lies inside one clock.

The wrapper ``lsu_top`` (``blocks/lsu/parent``) instantiates the block as ``u_lsu`` and maps
its ports one to one, with these differences.

.. list-table::
   :header-rows: 1

   * - item
     - wrapper
   * - ``clk_mem``
     - made from the port ``clk_mem_2x`` (8.0 ns) by the toggle divider ``u_mem_div``
       (``sg13g2_dfrbp_1``, reset by ``rst_mem_n``) and ``u_mem_div_buf`` (``sg13g2_buf_2``).
       The wrapper's SDC defines it as a generated clock on ``u_mem_div_buf/X``, with
       ``-divide_by 2`` of ``clk_mem_2x``, and defines ``clk_mem2`` and ``clk_mem4`` again on
       the block's divider buffers
   * - ``req_wdata``
     - registered on ``clk_core`` (``wdata_q``), so store data arrives one cycle ahead of its
       request
   * - ``mem_req_addr``
     - registered on ``clk_mem`` (``mem_req_addr``), one memory cycle after the request

The wrapper's SDC gives its ports the block's budgets, the memory ports on the divided
``clk_mem`` and ``mem_refresh`` on ``clk_mem4``, and carries the same case value and crossing
exceptions in each mode. ``make lsu-parent`` synthesizes it with ``parent/synth_parent.tcl``,
with the block as a black box.

Flow
----

You take the full-size block through the stock ORFS flow to routing with ``make lsu-reva``, which
runs on ``LSU_CORES`` threads (8 by default) and keeps every stage's database under
``build/lsu/orfs``. The inputs of each variant (RTL, flattened SDC, flow files and SRAM Liberty)
are copied to ``build/lsu/src/VARIANT`` only when their content changes. When the hash of the
inputs changes, that variant's results are removed and the flow starts again from synthesis.

The kit's SRAM Liberty files give ``A_DOUT`` a ``max_capacitance`` of 6.4e-14 in a library whose
unit is 1 pF, and the resizer stops on it (RSZ-0169). ``scripts/sram_liberty.py`` writes
run-time copies with 0.064 pF, the largest load of the SRAM's own delay tables, and changes
nothing else. The timer baseline reads the kit's own files.

.. list-table::
   :header-rows: 1

   * - stage
     - setting
     - reason
   * - synthesis
     - slow corner Liberty (``LIB_FILES``), ``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``,
       ``ABC_CLOCK_PERIOD_IN_PS = 12000``
     - the area script gives faster logic on this kit. The period is given in ps because the
       flattened SDC sets it through a variable
   * - floorplan
     - ``CORE_UTILIZATION = 40``, ``CORE_ASPECT_RATIO = 1``, ``MACRO_PLACE_HALO = 40 40``,
       ``flow/macro_place.tcl``
     - the SRAMs sit along the top edge (``R0``) and the bottom edge (``MX``), so that their
       pins, all on the macro's bottom edge, face the logic
   * - floorplan
     - ``flow/make_tracks.tcl``, ``flow/fastroute.tcl``
     - tracks on Metal1 to Metal5 at the site width (0.48 um) and the row grid (0.42 um), and
       global-route adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above
   * - floorplan
     - ``flow/pdn.tcl``
     - the stock grid has no layer between Metal1 and TopMetal1 to reach the SRAMs' Metal4
       supply pins, so a macro grid crosses them with Metal5 straps (2.0 um wide, 15 um pitch)
       tied to Metal4 and TopMetal1
   * - floorplan
     - ``flow/protect_clock_buffers.tcl``, ``flow/release_clock_buffers.tcl``,
       ``flow/keep_clock_cells.tcl``
     - ``u_memdiv2_buf`` and ``u_memdiv4_buf`` are dont_touch while the floorplan removes
       buffers, released while the power grid is connected, and protected again after it. The
       last hook stops the flow if any of the six clock cells is missing or has another master
   * - placement
     - ``PLACE_PINS_ARGS = -exclude top:* -exclude bottom:*``
     - pins on the top and bottom edges cannot be routed past the SRAM rows
   * - clock tree
     - ``CTS_CLUSTER_SIZE = 8``, ``CTS_BUF_DISTANCE = 100``
     - the cells' fanout limit of 8 binds the tree too
   * - routing
     - ``FILL_CELLS`` without decap cells, ``SKIP_REPORT_METRICS = 1``
     -

The flow's own repair steps are left on, and nothing is added for timing. The cells and slack of
each stage, the run time and the failed trial runs are in the run record, "Load-store unit
runs".

Drops
-----

``make lsu-drops`` builds every drop into ``build/lsu/drops``. The netlists of revision A are
written from the kept stage databases by ``scripts/write_netlist.tcl``, without fill cells.

.. list-table::
   :header-rows: 1

   * - drop
     - netlist
     - made by
   * - revision A, synthesized
     - ``revA/1_synth.v``
     - ``make lsu-reva``, from ``1_synth.odb``
   * - revision A, after clock-tree synthesis
     - ``revA/4_cts.v``
     - ``make lsu-reva``, from ``4_cts.odb``
   * - revision A, routed
     - ``revA/6_final.v``
     - ``make lsu-reva``, from ``6_final.odb``
   * - revision B, synthesized
     - ``revB/1_synth.v``
     - ``make lsu-revb``
   * - revision C, synthesized
     - ``revC/1_synth.v``
     - ``make lsu-revc``
   * - reduced, synthesized
     - ``reduced/1_synth.v``
     - ``make lsu-reduced-synth``, with the ``REDUCED_*`` parameters
   * - wrapper
     - ``parent/lsu_top.v``
     - ``make lsu-parent``

``blocks/lsu/revb/derive_revb.py`` derives the revision B RTL from revision A. It renames 13
registers, among them the synchronizer stages (the first stage becomes ``meta_q`` and the second
takes over ``sync_q``), and makes one logic change: the memory side pops the request FIFO only
while its request register is empty, which removes every path from ``mem_req_ready`` into the
FIFO. The script stops if a name or the changed line is not found. Revision C is described in
its own section below.

The SDC edit of revision A is ``blocks/lsu/sdc/reva_edit``, a full SDC set. It raises the maximum
input delay of the core requests to 40% of the period (4.8 ns), and bounds the first stages of
the two FIFO pointer synchronizers (``u_req_fifo.u_wptr_sync.sync_q*/D`` and
``u_req_fifo.u_rptr_sync.sync_q*/D``) to half a core period (6.0 ns), tighter than the bound on
the other crossings.

``make lsu-baseline`` reads every drop in each mode in sta, and each revision A netlist with the
SDC edit too, and writes the clocks at every register clock pin with their sense, the messages of
``read_sdc`` and ``check_setup -verbose`` under ``build/lsu/baseline``. Set ``LSU_BASELINE_ONLY``
to a list of drop names (``revC-synth``, say) to read only those. ``make lsu-record`` writes the
cells and slack of each stage and the placement picture. ``make lsu-freeze`` writes the SHA-256 of
every RTL, SDC, wrapper and flow file, and of ``derive_revb.py`` and ``derive_revc.py``, to
``build/lsu/FROZEN`` (or to ``LSU_FROZEN``).

Revision C
----------

Revision C is the third RTL drop and follows revision B. ``blocks/lsu/revc/derive_revc.py``
derives it from the revision B RTL that ``derive_revb.py`` writes, and ``make lsu-revc``
synthesizes it at full size with revision B's flow settings and SDC. It keeps every name, clock
cell and SRAM of revision B and makes one change: a memory reset shuts the core's request port and
the drain at once (see Resets in revision C). The script applies six edits, each of which must
match exactly once, and stops otherwise. It also stops if its input does not hold revision B.

.. list-table::
   :header-rows: 1

   * - added
     - clock
     - reset
     - function
   * - ``u_core_mem_rst`` (``lsu_reset_sync``)
     - ``clk_core``
     - ``rst_mem_n``
     - the memory reset in the core domain, asserted at once and released on the second
       ``clk_core`` edge
   * - ``req_open_q``
     - ``clk_core``
     - ``u_core_mem_rst``
     - cleared by the memory reset, set on the first edge after it at which ``core_up_q`` is low
   * - ``req_open`` input of ``lsu_core``
     -
     -
     - needed by ``req_ready`` and ``drain_want``

In revisions A and B, ``req_ready`` stays high after ``rst_mem_n`` is asserted until the core side
takes the crossing reset, and requests are taken on the first to the third ``clk_core`` edge of the
memory reset, or the fourth if the core side's first synchronizer stage misses the request. The
loads among them that miss are aborted, and the stores drained in that time are lost. That breaks
the rule that no port takes a transfer while the logic behind it is in reset.

The flag waits for ``core_up_q`` to fall because the synchronizer alone would reopen the port too
early after a short reset. A memory reset shorter than one ``clk_core`` cycle releases the
synchronizer on the second edge, and the port would open on the fourth edge after the assertion.
That is the edge on which the core side takes the crossing reset when its first synchronizer stage
misses the request, so a request could be taken while the memory side is still down. The aborts
keep following
``core_up_q`` alone. If they followed the flag, an answer already in the handshake would arrive
after its load had been aborted and would be matched to the next load.

The recovery check from ``rst_mem_n`` to ``u_core_mem_rst`` runs from ``clk_mem``, on which the SDC
times the port, to ``clk_core``. The clock-level ``set_max_delay`` of one core period bounds it,
and the clock-level hold false path removes its removal check, as for every other crossing. The
recovery check of ``req_open_q`` lies within ``clk_core``. Revision C is therefore read with the
block's own SDC, and no exception was added.

The ordering models were not changed or run again for revision C. In the message model a request
is taken and a drain starts whenever the core's link is up, which includes the steps between the
assertion of a memory reset and the core side taking it. Revision C only removes those steps, and
the core side can take the reset in each of them, so the model's runs include every run of
revision C.
