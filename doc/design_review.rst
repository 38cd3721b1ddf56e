Design review
=============

The checker's plan was read against its requirements by reviewers who had no part in it, and
they worked concrete cases through it step by step. Each row below is a case on which the plan
gave a wrong result, with its severity, the fix now in the plan and the test or run that covers
it. A row whose last column says *open* has its fix specified but no covering run yet.

Rows O1 to B4 come from the first review, rows R1 to R6 from a second one, and rows T1 to T9
from a third, which read the load-store unit's design and the rules changed for release 1.0.
Rows H1 to H6 come from a review of the front end's reading of a routed database with a module
hierarchy, made when release two began to read such databases, and rows H7 onward from a second
look at its fix. Rows V1 to V5 come from a review of the vector unit's crossing reset controllers,
made when each domain's reset was changed to reach the other domain only through them, and rows
V6 to V8 from a review of the fix of V1 and V2. Both reviews worked their cases in scratch
simulations and in a formal model of the crossing logic with free clocks and resets, in which
every flip-flop whose input changes in its setup window may take the old value. Neither model
is in the repository. In the second model the check that the core executes exactly the word
written is bounded (no failure to 71 steps) but not proved. Rows V9 and V10 are the same kind of
fault in the load-store unit's crossings, and row V11 one more path in the vector unit's command
FIFO, found while V6 was fixed. Their testbench steps set the outcome of the edge on the
flip-flops, since a zero-delay simulation cannot show it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A clock reaches registers through an ICG and through a bypass mux without a case value.
       The worklist kept the first route only, so reconvergence was never seen and clock-tree
       buffers could change which route was kept.
     - high
     - Propagate on (pin, clock, sense, route). A route ends where a branch point would repeat.
       Both routes are named in CLK-RECONVERGE.
     - ``tests/unit/test_icg_bypass.py``: the bypass with and without a case value and 0 to 4 buffers on each branch give identical tables and both routes named

   * - O2
     - ASAP7 flip-flops have only QN, so every synchronizer hop runs through an inverter, and a
       rule that allowed buffers only rejected every real synchronizer.
     - high
     - Single-input cells whose function is the input or its complement are transparent, with
       polarity tracked.
     - ``test_review_O2_*`` in ``tests/unit/test_crossing_rules.py``; 0 errors on every clean vector unit drop (runs/vector_unit/checker.md)

   * - O3
     - ``get_cells -hierarchical *sync*`` matched full paths, unlike OpenSTA, which matches each
       instance's local name at every level.
     - high
     - Match exactly as OpenSTA does, level by level.
     - ``tests/unit/test_object_matching.py``: pattern tables on a three-level and a flat escaped netlist against sta

   * - O4
     - A block input budget was compared with the raw parent arrival, so a pessimistic budget was
       flagged and then confirmed like a real defect.
     - high
     - Compare with data arrival less the clock arrival at the block's clock pin (inputs) or with
       the external requirement (outputs). Error only where optimistic, warning with the margin
       where pessimistic, and confirm in the stated direction.
     - ``test_review_O4_*`` in ``tests/unit/test_boundary_rules.py``. The confirmation of the pessimistic case is a known miss

   * - O5
     - A 16-entry FIFO pointer's cone held 21 state bits, over the proof's limit, and a synchronous
       reset counted as no reset.
     - high
     - Start the proof from the pointer's own feedback loop with other registers free, grow the
       cone only on a counterexample that needs a freed register, accept a recognized synchronous
       reset, bound by transitions and cache by cone hash.
     - ``test_review_O5_*`` in ``tests/unit/test_crossing_rules.py``: pointers of 8, 16 and 64 entries, both resets, and a binary pointer

   * - L1
     - In ``switch`` mode an asynchronous group names ``clk_core`` and ``clk_div`` but not the
       generated ``lane_core`` and ``lane_div``, so OpenSTA still times those crossings and the
       plan reported nothing.
     - high
     - Judge crossings on the exact clock pairs that the timer uses. A crossing still timed is
       XING-TIMED, naming the uncovered pair.
     - ``test_review_L1_*`` in ``tests/unit/test_crossing_rules.py``, checked with sta; catalog row VU-016

   * - L2
     - Revision B renamed synchronizer stages so that ``sync_q`` became the second stage. The
       unchanged false path then matched as many pins as before and untimed the hop that must
       settle.
     - high
     - Accept a name match only where the structure agrees, report MAP-ROLE, compare exception
       coverage by mapped identity (EXC-COVERAGE-CHANGED), and make XING-SYNC-HOP an error.
     - ``test_review_L2_renamed_stage_keeps_false_path`` in ``tests/unit/test_drop_rules.py``; catalog row VU-019

   * - L3
     - A block clock period that differs from the parent's divided clock could never be
       confirmed, because no data path runs through a clock pin.
     - high
     - Confirm clock and derivation findings on the endpoints clocked through that port or by that
       generated clock, and case values on the endpoints whose clocks or paths change.
     - ``test_review_L3_*`` in ``tests/unit/test_boundary_rules.py``; catalog rows VU-038 and VU-039 (VU-039 is a miss in func)

   * - L4
     - A toggle divider with a preset simulated from reset gives edges {3 5 7}, so a correct
       ``-divide_by 2`` was an error, and a divider without reset stayed unknown.
     - medium
     - Compare ratio, duty and edge type modulo whole master periods, phase only between dividers
       that share a root and a reset, and simulate a divider without reset from every state.
     - ``tests/unit/test_divider.py``

   * - B1
     - Exception sweeps as Python integers updated bit by bit took the full check far past
       10 minutes.
     - high
     - Compressed sparse rows, a bytearray per sweep, reachability shared between modes, a stage
       budget table printed by ``--profile``.
     - ``maypole check --profile`` on the routed revision A: 21.5 s in three modes with the parent (runs/vector_unit/checker.md)

   * - B2
     - CI needed about 164 CPU-minutes serially for the catalog and the planted bugs.
     - high
     - Parse once per drop, check SDC variants in a batch, run rows in a process pool, cache by
       content, and print each CI phase's wall and CPU time.
     - the phase times that ``make ci`` prints: under 5 minutes in a clean clone

   * - B3
     - A release run took about 19 hours serially, and a stop lost every row in flight.
     - high
     - The batch command, a pool beside the flows, and results stored by input hash so that a
       stopped run resumes.
     - the timed release run from a fresh clone (runs/vector_unit/release.md): stopped after 30
       minutes and resumed, finished jobs were not redone, and the whole run took 2 hours 1
       minute

   * - B4
     - Rows added later could lift the defect-catalog figure, and CI ran a different catalog from
       the full-size one.
     - medium
     - Score the first batch on its own, fail CI on an edit to an existing row, write rows on
       names that both configurations share, and report the reduced figure separately.
     - ``scripts/catalog_score.py`` figures per batch and for the reduced rows, and ``make catalog-lock-check`` in CI

   * - R1
     - In ``lowpower`` a group between ``clk_core`` and the core/2 clock untimes every
       control-to-lane path. Both clocks have one root, so no crossing rule looked at them.
     - high
     - GROUP-SAME-ROOT: a clock group that removes register paths between clocks of one root is an
       error, unless both clocks exist only downstream of one mux and enter it by different inputs.
     - ``test_review_R1_*`` in ``tests/unit/test_exception_rules.py``; catalog row VU-026

   * - R2
     - A binary pointer synchronized bit by bit passed as separate valid synchronizers.
     - high
     - Synchronized bits from one source domain whose outputs reconverge in the destination are
       grouped, and each group needs the one-bit-change proof (XING-GRAY).
     - ``test_review_R2_*`` in ``tests/unit/test_crossing_rules.py``

   * - R3
     - Reachability shared between modes ignored a ``set_disable_timing`` that only one mode has,
       and the answer depended on the order of the modes.
     - high
     - Share a reachability result only where the set of enabled arcs in the cone is identical in
       both modes, whatever disabled them.
     - ``test_review_R3_*`` in ``tests/unit/test_mode_rules.py``, in both mode orders

   * - R4
     - For block pins fed straight from a parent port, only the delay values were compared, so a
       hold budget optimistic by the clock's insertion delay passed.
     - high
     - Compare the timer's data arrival at the block pin less the clock arrival at the block's
       clock pin for every pin, direct or registered, inputs and outputs alike.
     - ``test_review_R4_direct_port_hold_budget_is_optimistic`` in ``tests/unit/test_boundary_rules.py``

   * - R5
     - A reset of ``clk_rbus`` alone returned the FIFO's write pointer to 0 while the read pointer
       stayed at 5, and the core replayed stale entries.
     - high
     - A reset of either domain clears both sides of the FIFO and the handshake, and no port
       accepts a transfer until both sides have confirmed it. The testbench resets each domain
       alone in mid-traffic.
     - ``make vu-tb``: each reset alone in mid-traffic, the FIFO with both pointers at 5, and an access in the first cycle after each reset

   * - R6
     - One added debug register spread a signature difference over many rounds of refinement, so
       unchanged registers far away lost their name match and their waivers.
     - medium
     - Use name matches as provisional anchors, check each against its immediate neighbours
       expressed through the anchors, tolerate local additions, and refine fully only the points
       that names leave unmatched.
     - ``test_review_R6_*`` in ``tests/unit/test_drop_rules.py`` and ``tests/unit/test_mapping.py``

   * - T1
     - A reset of one domain of the load-store unit cleared the other domain's crossing logic
       asynchronously while that domain kept running, so its registers could capture a
       half-cleared FIFO pop (a read counted but never sent) or leave the queues out of step.
     - high
     - Each domain requests the other's crossing reset through a two-stage synchronizer and a
       request/acknowledge, resets act on the receiving domain's own edges, and the registers the
       other side samples are reset only after it is seen in reset.
     - ``make lsu-tb`` with its setup-window monitor and X-injection (fails the old RTL),
       ``make lsu-reset-domains``, ``make model``

   * - T2
     - A hold false path on a synchronizer hop, or a clock-level ``set_false_path -hold -to
       [get_clocks clk_dst]``, removes the hop's hold check and passed without a finding.
     - high
     - XING-SYNC-HOP also fires when the hold check the timer applies to a hop is removed or
       moved earlier.
     - ``tests/unit/test_crossing_exceptions.py`` (hold false paths and unpaired hold multicycles on hops, pinned in sta); catalog row VU-101

   * - T3
     - On the reduced load-store unit, the read pointer, the up flag and the handshake request
       from ``clk_mem`` meet at ``req_ready`` and give XING-GRAY in both modes, although each is a
       crossing of its own.
     - high
     - Synchronized bits form a Gray group only where their source registers carry one value
       (one reads the other, or both read a common register or port). A self-held source that
       shares nothing is judged as a single-bit synchronizer, and the read pointer is proven on
       its own bits.
     - ``tests/unit/test_gray_groups.py``; 0 errors on every clean load-store unit drop in both modes (runs/lsu/checker.md)

   * - T4
     - XING-SYNC-HOP ignored ``-reset_path`` and reported a false path that a later
       ``set_max_delay -reset_path`` had removed.
     - medium
     - Crossings and hops are judged on the exceptions the timer applies after ``-reset_path``,
       priority and replacement, edge by edge and for setup and hold apart.
     - ``tests/unit/test_crossing_exceptions.py`` (``-reset_path``, priority and edges, pinned in sta); catalog row VU-114

   * - T5
     - A waiver carried over from the previous drop covered a new debug mux because its pattern
       matched, and the run passed.
     - medium
     - With ``--previous``, a carried waiver covers only the logic it was tied to. New logic that
       matches its pattern is listed under it as not covered.
     - ``tests/unit/test_waiver_followup.py``

   * - T6
     - With two modes, a BND-CASE finding points at the block when the parent's edited mode is the
       odd one out, because the evidence is symmetric.
     - medium
     - *open*. The location rule is stated in the specification, and the case is a known issue.
     - *open*

   * - T7
     - Mode comparison counted a false path removed by ``-reset_path`` as applied and gave a false
       MODE-UNTIMED.
     - low
     - Modes are compared on the exceptions that remain after ``-reset_path`` and overrides.
     - ``tests/unit/test_mode_followup.py``

   * - T8
     - A mode whose only clock is virtual gave CLK-UNCLOCKED warnings and passed.
     - low
     - CLK-NONE also fires when every clock of the mode is virtual.
     - ``tests/unit/test_mode_followup.py``

   * - T9
     - The request FIFO round trip in the load-store unit's queue sizing was one edge short on
       each side.
     - low
     - The sizing takes 4 memory and 4 core edges, so memory stays busy with 8 entries at equal
       rates, and the reduced size cannot keep it busy.
     - doc/lsu.rst, Queue sizes

   * - H1
     - Read flat, a database with a module hierarchy lost its module instances and hierarchical
       pins, so ``get_cells -hierarchical u_lanes/*`` matched three cells where OpenROAD and sta
       on the hierarchical netlist match none, and ``get_pins u_lanes/thru_in`` gave a false
       SDC-NO-MATCH. On revision C, ``-hierarchical *u_lane*`` gave 34,744 objects against 235.
     - high
     - A second OpenROAD run lists the module instances, their leaf instances and the
       hierarchical pins, and the checker rebuilds the hierarchy on the flat nets.
     - ``tests/unit/test_odb_hierarchy_patterns.py`` (102 patterns against sta on the hierarchical netlist)

   * - H2
     - A constant tied inside a module became an undeclared net in the flat copy, so a clock
       gate held by it passed its clock in the checker and in sta on the flat netlist, while
       OpenROAD on the database left the registers unclocked.
     - high
     - Pins on a module's constant nets are moved onto the top's constant nets, in the front end
       and in the flat netlist drops alike.
     - ``tests/unit/test_odb_hierarchy_patterns.py`` (constant inside a module)

   * - H3
     - Nothing in the report said that the database had been read through its flat nets.
     - medium
     - INPUT-FLATTENED (information) names the database, its module instances and the cells that
       the flow added inside a module under a name without the module's path.
     - ``tests/unit/test_odb_hierarchy_patterns.py``

   * - H4
     - timer-compare printed "3 pins differ from sta" where only OpenROAD differed.
     - low
     - Each timer's differences are counted and named apart.
     - ``tests/unit/test_odb_hierarchy_patterns.py``

   * - H5
     - The database cache was keyed by the database alone, so a changed script reused an old
       netlist.
     - low
     - The key covers both OpenROAD scripts and OpenROAD's version.
     - ``tests/unit/test_odb_hierarchy_patterns.py``

   * - H6
     - An escaped net ``\w[0]`` and bit 0 of a bus ``w`` in one module print alike at the top, and
       the checker keeps one of them.
     - low
     - *open*. Listed in the known issues with the other escaped-name limits.
     - *open*

   * - H7
     - Two hierarchical pins of one instance on one flat net shared one segment, so a clock or a
       disable on one reached the other's loads (152 pins on revision C's routed database).
     - high
     - Each module net is its own segment, and each hierarchical pin joins its outer and inner
       module nets, as the database lists them.
     - ``tests/unit/test_odb_hierarchy_segments.py``, written with the fix, and ``tests/unit/test_odb_segments_independent.py``

   * - H8
     - The clock tree buffers that CTS placed inside a module under a top-level name sat outside
       every module, so a clock created on a pin they drive reached none of the 1,380 registers
       that OpenROAD times from it.
     - high
     - Every leaf is placed in the module that holds it in the database, and keeps its flat name.
     - ``tests/unit/test_odb_hierarchy_segments.py``, written with the fix, and ``tests/unit/test_odb_segments_independent.py``

   * - H9
     - A module net that the flow had renamed was not found by name, a false SDC-NO-MATCH on
       ``get_nets {cmd_wdata[3]}``.
     - medium
     - Module nets are listed by their full names and found by them.
     - ``tests/unit/test_odb_hierarchy_segments.py``, written with the fix, and ``tests/unit/test_odb_segments_independent.py``

   * - H10
     - Under a parent the block was linked flat, so a parent SDC naming a pin inside the block
       stopped the run with exit status 2.
     - medium
     - The block's hierarchy is placed on its instance in the parent. The boundary checks still
       time the parent in sta on the flat netlist, so such an SDC makes them fail with
       TOOL-CHECK, which INPUT-FLATTENED and the specification say.
     - ``tests/unit/test_odb_hierarchy_segments.py``, ``tests/unit/test_odb_segments_independent.py``. *Open*: a parent SDC that names a pin inside the block gives a false BND-CLOCK, and no TOOL-CHECK for ``create_clock`` (two listed misses there)

   * - H11
     - ``-through`` a hierarchical pin takes every load of the flat net, in the netlist and the
       database reads alike, so a false path through one branch gave no EXC-NO-PATH.
     - medium
     - A ``-through`` on a hierarchical pin takes only the wires from a leaf driver to a leaf load
       that cross the pin, and the exception path search follows them. *Open* on the database
       read where two top-level leaf pins share one segment, so that two module outputs look
       alike from outside.
     - ``tests/unit/test_through_hierarchical_pin.py`` (pinned in sta, the database part a listed miss)

   * - H12
     - The specification's INPUT-FLATTENED row did not describe the rebuilt hierarchy or its
       limits.
     - low
     - The row gives what the read does and where sta and the checker can differ.
     - doc/specification.rst, Rules

   * - V1
     - ``rst_core_n`` held for less than about two ``clk_rbus`` periods. The register bus side
       has not yet seen the reset when it ends, so a ``LANE_EN`` write offered after the reset
       is taken and then lost when that side takes the reset, and a ``STATUS`` read taken then
       returns the count from before the reset. A write taken on the first two ``clk_rbus``
       edges of a longer core reset is lost the same way.
     - high
     - A core reset leaves the command FIFO alone. The core side's controller resets the read
       side only on a register bus request and reports itself down only once it has taken it,
       the write side is reset only by the register bus reset, and the core pops only while its
       side is up, so every such command is executed after the reset. A ``STATUS`` read taken
       before the bus closes stays within the register map's age bound. The minimum reset width
       is dropped.
     - doc/vector_unit.rst, Resets. Testbench steps D and E, which fail on the RTL before the fix
       (runs/vector_unit/command_fifo.md)

   * - V2
     - ``rst_rbus_n`` falls in the setup window of the ``clk_rbus`` edge that takes a command
       write. ``wgray_q`` can advance by its one Gray bit while the FIFO slot keeps some old
       bits, and if the core's first synchronizer stage misses the request, the core pops that
       slot on the edge on which it takes the reset and executes a command that was never
       written.
     - medium
     - The slot is written on the edge that takes the write, and ``wgray_q`` moves on the next
       edge from ``push_q``, which the local reset clears at once and the full flag counts.
       Row V6 gives a second path to the same failure.
     - Testbench step F. The testbench no longer compiles on the RTL before the fix, which lacks
       registers it names. A copy with those names removed fails in step F in 3 of 8 outcomes
       there, executing 0x00000

   * - V3
     - A reset that starts while the other side is leaving an earlier crossing reset is answered
       by that side's stale down flag. The requesting side resets its launch registers while the
       other side's receiving side is up, and the other side, which takes the request late,
       resets ``wgray_q`` and ``ack_q`` while the requester is already up. With a missed first
       stage, ``data_q`` can load while ``hold_q`` is being reset. ``lsu_cross_reset`` is the
       same design.
     - medium
     - Carry a phase bit that survives the local reset with each request, have the other
       controller echo the phase it has taken, reset the launch registers only on a matching
       echo, and release the other side only once that reset is done.
     - *Open*, in both blocks

   * - V4
     - The register map said that the bus takes no request during a reset of either domain, and
       Resets said that a port closes one edge before its side takes the other domain's reset,
       which is false when only the ready flag's first stage misses.
     - low
     - Both sentences state the closing edges as the RTL has them.
     - doc/vector_unit.rst, Register map and Resets

   * - V5
     - The comment over the launch reset in ``vu_cross_reset`` says that every launch register's
       enable is held off by logic that the local reset clears. That is false for ``ack_q``:
       the local reset clears ``req_dst``, so ``ack_q`` can toggle once while ``rst_rbus_n`` is
       asserted. No harm was found, because the core side takes the toggle only through its
       synchronizer and the proofs of the review model still pass.
     - low
     - The comment was rewritten with the command FIFO change and no longer makes the claim.
     - ``vu_cross_reset`` in ``blocks/vector_unit/rtl/vu_reset_sync.sv``

   * - V6
     - The fix of V2 took the slot address as ``wbin + push_q``, and the local reset clears
       ``push_q`` at once while ``wpush`` falls later, through ``rbus_up_q`` and ``rbus_ready``.
       With ``rst_rbus_n`` in the setup window of a back-to-back write, the address moves onto
       the slot that ``wgray_q`` shows on that edge, the slot takes bits of the new word, and
       with a missed first stage the core executes 0x0, a command never written.
     - medium
     - The slot address counts ``push_kept_q``, the registered push that only the pointers'
       reset clears. Writes are counted into ``wcommit_q`` from ``push_q`` on the edge after the
       write, and ``wgray_q`` copies ``wcommit_q`` on the next edge. With the count's feedback on
       ``wgray_q`` itself, synthesis turned the pointer bits into enable flip-flops after the
       flow had named them, and the names that SDC revision 2 and catalog rows use were lost.
     - Testbench step H, which fails on the RTL before the fix

   * - V7
     - The fix of V1 reset the core side's request synchronizer and peer-only reset to "no
       request" with the local reset. ``rst_core_n`` asserted after the core side had taken a
       register bus request, and after a ``clk_rbus`` edge had sampled its down flag, released
       the FIFO's read side at once, and the register bus side then reset ``wgray_q`` with a
       multi-bit change while the core side sampled it. ``core_up_q`` stayed low, so nothing
       was popped.
     - low
     - The request synchronizer and ``peer_rst_n`` have no local reset, so a request taken stays
       taken through a core reset.
     - Testbench step G, which fails on the RTL before the fix

   * - V8
     - The Resets section said that every command in the FIFO is executed after a core reset,
       though a command popped as the reset asserts is lost, and that the core side takes a
       register bus request on the third edge after its own reset ends, which counts from the
       synchronized reset, not from ``rst_core_n``.
     - low
     - The first sentence gives the exception. The second is gone, because the core side now
       takes the request during its own reset.
     - doc/vector_unit.rst, Resets

   * - V9
     - ``rst_core_n`` falls in the setup window of the ``clk_core`` edge that pushes a drained
       store into the load-store unit's request FIFO. The slot was written and ``wgray_q``
       advanced on the same edge while ``push`` fell at once, so ``wgray_q`` could show a slot
       with the new flag and address bits and the old data bits. With a missed first stage of
       ``u_mem_xrst``, memory took a write of 0xa0 to 0x55 for a store of 0x3c to 0x55.
     - medium
     - The FIFO has the vector unit's write side. The slot is written on one edge and ``wgray_q``
       moves on the next from ``push_q``, which ``core_xrst_n`` clears at once. The address and
       the level count ``push_kept_q``, ``u_rptr_sync`` is reset with ``wgray_q``, and a push
       while the FIFO is full is ignored, so the local reset can neither move a write in flight
       nor let a push reach a slot that is still shown.
     - Load-store unit testbench, "rst_core_n at the edge that pushes a drained store", which
       fails on the RTL before the fix

   * - V10
     - ``rst_mem_n`` falls in the setup window of the ``clk_mem`` edge on which ``u_ret_hs`` takes
       a load answer. ``req_q`` and ``hold_q`` loaded on the same edge while ``src_valid`` and
       ``src_ready`` fell at once, so ``req_q`` could toggle while ``hold_q`` kept some old bits,
       and the core gave the load the data 0xca for an answer of 0xc3.
     - medium
     - The source takes a word into ``hold_q`` on one edge and toggles ``req_q`` on the next,
       only while its own up flag ``src_up_q`` is high, which ``mem_xrst_n`` clears at once.
     - Load-store unit testbench, "rst_mem_n at the edge that takes or offers a load answer",
       which fails on the RTL before the fix

   * - V11
     - The vector unit's ``full_q`` was cleared at once by the local reset, while the write
       enable ``push & ~full_q`` of a command write waiting on a full FIFO falls later, through
       ``confirmed``. The enable could rise in the setup window and write the oldest slot, which
       ``wgray_q`` still shows and the core has not yet popped.
     - medium
     - ``full_q`` is reset only with the pointers.
     - Testbench step I, which fails on the RTL before the fix
