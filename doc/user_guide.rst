maypole user guide
==================

A check run takes one drop of your block and asks of it what you would otherwise ask by hand at
sign-off. You write one configuration file for each drop. It names the netlist (synthesized,
post-CTS or routed, or the routed OpenROAD database), the Liberty files of one corner, the SDC
files of each mode, the parent wrapper with its own SDC, and the waiver files that your block
keeps for all its drops. ``maypole check`` reads these, traces every clock in every mode, checks
each exception, case value and clock group against the netlist, compares the modes with each
other and the block with its parent, and writes a report. It also saves a snapshot of the drop.
The next drop is checked against that snapshot, so that a renamed register keeps its waiver and
a constraint that now lands on other logic is reported. ``maypole confirm`` then times the parent
in OpenSTA to show that each boundary finding is real.

.. list-table::
   :header-rows: 1

   * - you run
     - when
     - it writes into ``DIR``
   * - ``maypole check CONFIG --out DIR``
     - on the first drop of a block
     - ``report.txt``, ``findings.json``, ``clocks/MODE.tsv``, ``snapshot.json``
   * - ``maypole check CONFIG --previous PREVIOUS_DIR --out DIR``
     - on every later drop
     - the same, and ``map.tsv``
   * - ``maypole confirm CONFIG --out DIR``
     - after ``check``, where the report has boundary findings
     - ``confirm.txt``, ``confirm.json``
   * - ``maypole timer-compare CONFIG --out DIR``
     - when you want the timer's own clocks compared with the clock table
     - ``timer_compare/``

``maypole`` and ``python3 -m maypole`` are the same command.

This guide works through the vector unit, a block on ASAP7 with a core clock, an asynchronous
register-bus clock, a divided core clock that a mux selects in the ``lowpower`` mode, and three
modes (``func``, ``lowpower`` and ``switch``). Every excerpt below comes from a run on its
full-size drops, and the drop and command are given with it. The figures of those runs are in
the run record `Drop chain of the vector unit <../runs/vector_unit/chain.md>`_. The rules, keys
and file formats are defined in the `maypole specification <specification.rst>`_, which this
guide links to rather than repeats.

Writing the configuration
-------------------------

A configuration is a TOML file. Paths in it are relative to its own folder. The vector unit keeps
one file for each drop in ``blocks/vector_unit/checks/``, and the files differ only in their
netlist line. This is the synthesized drop of revision A (``reva_synth.toml``), shortened to one
mode:

.. code-block:: toml

   waiver_files = ["waivers.toml", "waivers_boundary.toml"]

   [design]
   top = "vector_unit"
   netlist = ["../../../build/vu/drops/revA/1_synth.v"]
   liberty = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*",
              "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"]

   [[mode]]
   name = "func"
   sdc = ["../sdc/func.sdc"]

   [parent]
   top = "vector_unit_top"
   netlist = ["../../../build/vu/drops/parent/vector_unit_top.v"]
   instance = "u_vu"

   [[parent.mode]]
   name = "func"
   block_mode = "func"
   sdc = ["../parent/func.sdc"]

   [tolerance]
   io_delay_ns = 0.010

Give the SDC files of each mode in the order the timer reads them. A file that sources a
neighbour should build the path from ``[info script]``, as the vector unit's ``func.sdc`` does
with ``common.sdc``. Give every Liberty file of one corner, macros included, because a cell
without Liberty stops the run. ``waiver_files`` must come before the first table. Every key is
listed in `Configuration <specification.rst#configuration>`_.

Running the first check
-----------------------

You can run the check from any folder. The configuration's paths are taken from its own folder,
and ``--out`` and a relative ``source`` inside an SDC file from the folder you run in. The
checker reports each stage as it goes:

.. code-block:: text

   $ python3 -m maypole check blocks/vector_unit/checks/reva_synth.toml --out build/guide/chain/reva_synth
   maypole: read vector_unit: 39212 instances, 140297 pins
   maypole: mode func: evaluating 1 SDC files
   maypole: mode func: 3807 clock table rows, 0 loops
   ...
   maypole: boundary: parent mode func: 142 probes answered by the timer
   ...
   maypole: boundary: 18 findings
   maypole: snapshot: 4859 key points
   maypole: 34 findings written to build/guide/chain/reva_synth, exit status 0

In the last release run of runs/release.md it took 21.4 s beside the other jobs. The exit status is what
a script acts on:

.. list-table::
   :header-rows: 1

   * - status
     - meaning
     - what you do
   * - 0
     - no error finding is left after waivers
     - read the warnings, then hand the drop on
   * - 1
     - at least one error finding is not waived
     - fix the constraint or the netlist, or waive the finding with a reason
   * - 2
     - an input could not be read, and the message names the file and line
     - fix the input. Nothing was checked

A check that could not run is an error finding of rule ``TOOL-CHECK``, never a silent pass.

Reading the clock table
-----------------------

Read the clock table before the report, because every other check is built on it.
``clocks/MODE.tsv`` has one row for each register clock pin and each clock and route that reaches
it. These rows for one lane register and one register-bus register come from the run above, with
the tabs aligned:

.. code-block:: text

   clocks/func.tsv
   gen_lane[0].u_lane.acc_q[0]$_DFFE_PN0P_/CLK  clk_core   +  u_clkmux/A1 > gen_lane[0].u_icg/CLK
   u_cmd_fifo.wgray_q[0]$_DFF_PN0_/CLK          clk_rbus   +  -

   clocks/lowpower.tsv
   gen_lane[0].u_lane.acc_q[0]$_DFFE_PN0P_/CLK  clk_div    +  clock:clk_div > u_clkmux/B1 > gen_lane[0].u_icg/CLK
   u_cmd_fifo.wgray_q[0]$_DFF_PN0_/CLK          clk_rbus   +  -

   clocks/switch.tsv
   gen_lane[0].u_lane.acc_q[0]$_DFFE_PN0P_/CLK  lane_core  +  clock:lane_core > gen_lane[0].u_icg/CLK
   gen_lane[0].u_lane.acc_q[0]$_DFFE_PN0P_/CLK  lane_div   +  clock:lane_div > gen_lane[0].u_icg/CLK
   u_cmd_fifo.wgray_q[0]$_DFF_PN0_/CLK          clk_rbus   +  -

The columns are pin, clock, sense and route.

The route names each mux input, gate or generated clock that the clock passes, and leaves out
buffers and inverters. You can read here that the mux passes its ``A1`` input in ``func`` and its
``B1`` input in ``lowpower``, and that both lane clocks reach the lane registers in ``switch``, as
that mode intends. Check three things in each mode:

* Every register gets the clock you meant. Count the rows by clock (``cut -f2 clocks/func.tsv |
  sort | uniq -c``) and compare the counts with your design.
* No register is listed with clock ``-``, which means that no clock reaches it.
* A pin with two rows has two clocks or two routes, and you expect each of them.

Clock-tree synthesis does not change the table. On the vector unit the tables of the
synthesized, post-CTS and routed netlists of revision A are byte-identical in each mode. The
format is given in `Clock table <specification.rst#clock-table>`_.

Reading the report
------------------

``report.txt`` begins with a count of findings and then lists them by mode and rule. This is the
start of the report of the run above, and one of its findings:

.. code-block:: text

   maypole 0.1.0 report for blocks/vector_unit/checks/reva_synth.toml
   modes: func, lowpower, switch
   findings: 0 error, 0 warning, 10 info, 24 waived

   == mode func
   ...
   -- XING-HELD-DATA (2)
     [warning, waived] /work/main/blocks/vector_unit/sdc/func.sdc:8  u_cmd_fifo.u_wptr_sync.sync2_q[0]$_DFF_PN0_ vin_ready [...]
         99 endpoints of clk_core take data from clk_rbus only while an enable from synchronizer
         u_cmd_fifo.u_wptr_sync.sync2_q[0]$_DFF_PN0_ allows it (held when u_cmd_fifo.empty$_DFF_PN1_/QN = 0),
         so the data must stay stable until that synchronizer has passed the request
         waiver: The command FIFO's storage is written on clk_rbus and read on clk_core only after [...]

Each finding gives its severity (and whether it is waived), the SDC file and line that it is
about, the netlist objects and a reason. Where no SDC line applies, the location is ``-`` and the
objects say where to look. The objects are spelled as OpenSTA spells them, so you can paste them
into ``sta``. The same findings are in ``findings.json`` for scripts, in the format given in
`Findings <specification.rst#findings>`_.

Deciding on each finding
------------------------

Take the findings one rule at a time. The meaning of each rule is in the rule tables of the
specification: `Clock network <specification.rst#clock-network>`_, `Exceptions, case values and
modes <specification.rst#exceptions-case-values-and-modes>`_, `Block against parent
<specification.rst#block-against-parent>`_ and `Drops, waivers and the checker itself
<specification.rst#drops-waivers-and-the-checker-itself>`_.

.. list-table::
   :header-rows: 1

   * - severity
     - what you do
   * - error
     - Fix the SDC or the design. Waive it only where the reason can be checked by someone who
       reads the design, and never to make a drop pass
   * - warning
     - Read the reason. Fix the cause, or waive it with a reason where the design intends it
   * - info
     - Read it. It needs no action and no waiver

On revision A of the vector unit, the decisions were these:

.. list-table::
   :header-rows: 1

   * - rule
     - findings
     - decision
     - because
   * - XING-HELD-DATA
     - 6, two a mode
     - waived
     - the FIFO storage and the status word are read only behind a synchronized enable, which is
       the design's own scheme
   * - BND-IO-PESSIMISTIC
     - 18, six a mode
     - waived
     - the block keeps the same budget on every port of an interface, wider than the wrapper
       needs
   * - MODE-DIFF
     - 10
     - none
     - the lane clocks and the ``lp_mode`` case value differ between the modes by intent

Waiving with a reason
---------------------

Keep your waivers in a waiver file that every drop's configuration names under ``waiver_files``,
so that one decision serves every drop. A waiver file holds nothing but ``[[waiver]]`` tables.
This is one from ``blocks/vector_unit/checks/waivers.toml``:

.. code-block:: toml

   [[waiver]]
   rule = "XING-HELD-DATA"
   objects = "u_status_hs.u_req_sync.sync2_q*"
   reason = "The status word is held on clk_core from the request until the acknowledge returns, and clk_rbus loads it only under the synchronized request."

``objects`` is matched against the objects of a finding as they are printed, with ``*`` and ``?``
as the only wildcards, so bus brackets are literal. ``modes`` is a list of modes and may be left
out for every mode. A waiver covers a whole finding when its pattern matches any one of the
finding's objects. Name the object that the finding is about (here the synchronizer), not one
endpoint of many, because an endpoint that is added later is then waived too without notice.

The reason must say why the finding is safe in words that a reviewer can check against the
design. An empty reason is an input error (exit status 2), as a copy of the synthesized drop's
configuration that names a waiver file with an empty reason shows:

.. code-block:: text

   maypole: error: /work/main/build/guide/bad/empty_reason.toml:3: waiver.reason must not be empty

Every report ends with every waiver, what it covered in each mode, and whether it moved. A waiver
that covered nothing gives a WAIVER-UNUSED warning that points at its line in the waiver file.
From the run above:

.. code-block:: text

   == waivers
     XING-HELD-DATA in every mode for 'u_status_hs.u_req_sync.sync2_q*' (3 covered)
         reason: The status word is held on clk_core from the request until the acknowledge returns, [...]
         covers func: u_status_hs.u_req_sync.sync2_q$_DFF_PN0_, u_status_hs.dst_data[0]$_DFFE_PN0P_/D, [...]

Checking the next drop
----------------------

Give every later drop the output folder of the drop before it with ``--previous``. The checker
maps the key points of the two drops (registers, macro pins, ports and hierarchical instances),
first by name and then by structure, and reports what changed. From the post-CTS drop of
revision A:

.. code-block:: text

   $ python3 -m maypole check blocks/vector_unit/checks/reva_cts.toml --previous build/guide/chain/reva_synth --out build/guide/chain/reva_cts
   maypole: map from revA/1_synth.v: 4842 by name, 0 by normalized name, 0 by structure, 0 ambiguous, 0 removed, 0 added, 0 role changes

The rules that need the previous drop are CLK-CHANGED (a register's clocks changed), SDC-SHRUNK
(a pattern matches fewer objects), EXC-COVERAGE-CHANGED (an exception covers other logic than
before, by mapped identity), MAP-ROLE (a name now sits on other logic) and MAP-UNMAPPED. On
revision A none of them fired, from synthesis through routing.

Revision B was resynthesized from RTL with renamed registers. Among them, the synchronizer
stages ``sync_q`` and ``sync2_q`` became ``meta_q`` and ``sync_q``, so the name ``sync_q`` now
belongs to the other stage. The map follows the logic, not the names:

.. code-block:: text

   $ python3 -m maypole check blocks/vector_unit/checks/revb_synth.toml --previous build/guide/chain/reva_route --out build/guide/chain/revb_synth
   maypole: map from revA/6_final.v: 2919 by name, 0 by normalized name, 1923 by structure, 0 ambiguous, 0 removed, 0 added, 13 role changes

Each of the 13 role changes is a MAP-ROLE warning that names the old and new owner of the name:

.. code-block:: text

   -- MAP-ROLE (13)
     [warning] -  u_cmd_fifo.u_wptr_sync.sync_q[0]$_DFF_PN0_
         [...] the previous u_cmd_fifo.u_wptr_sync.sync_q[0]$_DFF_PN0_ is now u_cmd_fifo.u_wptr_sync.meta_q[0]$_DFF_PN0_,
         and this drop's u_cmd_fifo.u_wptr_sync.sync_q[0]$_DFF_PN0_ was u_cmd_fifo.u_wptr_sync.sync2_q[0]$_DFF_PN0_

Read each one and look for SDC lines and waivers that name the moved name. A waiver follows the
logic that it covered in the previous drop, so the held-data waivers written for ``sync2_q`` still
cover the same synchronizers and are shown as moved:

.. code-block:: text

   XING-HELD-DATA in every mode for 'u_cmd_fifo.u_wptr_sync.sync2_q*' (3 covered, moved)
       covers func: u_cmd_fifo.u_wptr_sync.sync_q[0]$_DFF_PN0_ (was u_cmd_fifo.u_wptr_sync.sync2_q[0]$_DFF_PN0_), vin_ready, [...]

A waiver whose pattern now matches other logic does not follow the name. It is reported as
unused, and the reason names the logic that its pattern now matches. A waiver carried over from
the previous drop also does not spread to new logic that its pattern happens to match: the
report lists such objects under the waiver as matching but not covered, and their findings count
until you review them and write a waiver of their own. Note that a drop checked
without ``--previous`` has no map, so a waiver written in older names covers nothing there.
Revision B checked alone gives six WAIVER-UNUSED warnings (two waivers in each of three modes) and
six unwaived held-data warnings.

Comparing against the parent and confirming
-------------------------------------------

With a ``[parent]`` section, the check links the block's netlist into the wrapper and compares,
for each mode and boundary port, the clocks, generated-clock derivation, I/O delays, boundary
exceptions and case values. A block budget that is optimistic beyond ``io_delay_ns`` is an error,
and one that is only pessimistic is a warning that gives the margin:

.. code-block:: text

   [warning, waived] /work/main/blocks/vector_unit/sdc/common.sdc:28  rbus_wdata[0] rbus_wdata[1] [...]
       the block's -max input delay of 600.0 ps on rbus_wdata[0], [...] against clk_rbus rise is pessimistic by at
       least 491.8 ps, a margin the block owner can give back to the block's setup timing. The parent gives 107.2 ps
       to 108.2 ps (data arrival less the clock arrival at the block's clock pin, rise data, worst of 12 pins)

Then run ``maypole confirm`` on the same configuration and output folder. It times the parent in
OpenSTA twice for each boundary finding, once as it is and once with the block's value in place
of the parent's, and marks the finding confirmed where slack or path changes at that port in the
stated direction. From the routed drop of revision A:

.. code-block:: text

   $ python3 -m maypole confirm blocks/vector_unit/checks/reva_route.toml --out build/guide/chain/reva_route
   ...
   maypole: confirm: 18 of 18 boundary findings confirmed, written to build/guide/chain/reva_route/confirm.txt

``confirm.txt`` gives the slack before and after at each port:

.. code-block:: text

   [confirmed] BND-IO-PESSIMISTIC func /work/main/blocks/vector_unit/sdc/common.sdc:24  vin_ready
       [...]
       vin_ready rise min: slack 163.4 ps to 143.4 ps (-20.0 ps), vin_ready then u_vu/output1134/Y

Its exit status is 0 when every finding is confirmed, and 1 when one is not or a re-timing could
not run. Confirm waived findings too, because a waiver on a finding that the timer does not bear
out rests on a wrong margin. The comparison rules are given in `Block against parent
<specification.rst#block-against-parent>`__.

Running it at every drop in a flow
----------------------------------

Call the checker after each stage that writes a netlist, with the drop before it as
``--previous``, and confirm the boundary at least on the routed drop.

.. list-table::
   :header-rows: 1

   * - stage
     - netlist of the vector unit
     - commands
   * - synthesis
     - ``revA/1_synth.v``
     - ``check``
   * - clock-tree synthesis
     - ``revA/4_cts.v``, written from ``4_cts.odb``
     - ``check --previous`` the synthesis folder
   * - routing
     - ``revA/6_final.v``, or ``6_final.odb`` itself (``reva_route_odb.toml``)
     - ``check --previous`` the CTS folder, then ``confirm``

In make, each stage's snapshot is the target, so that a stage is checked again when its netlist,
its configuration or the drop before it changes:

.. code-block:: make

   # Constraint sign-off at each stage
   VU_CHECKS  := blocks/vector_unit/checks
   VU_DROPS   := build/vu/drops
   VU_SIGNOFF := build/vu/signoff

   .DELETE_ON_ERROR:

   $(VU_SIGNOFF)/reva_synth/snapshot.json: $(VU_CHECKS)/reva_synth.toml $(VU_DROPS)/revA/1_synth.v
   	python3 -m maypole check $< --out $(@D)

   $(VU_SIGNOFF)/reva_cts/snapshot.json: $(VU_CHECKS)/reva_cts.toml $(VU_DROPS)/revA/4_cts.v \
                                         $(VU_SIGNOFF)/reva_synth/snapshot.json
   	python3 -m maypole check $< --previous $(VU_SIGNOFF)/reva_synth --out $(@D)

   $(VU_SIGNOFF)/reva_route/snapshot.json: $(VU_CHECKS)/reva_route.toml $(VU_DROPS)/revA/6_final.v \
                                           $(VU_SIGNOFF)/reva_cts/snapshot.json
   	python3 -m maypole check $< --previous $(VU_SIGNOFF)/reva_cts --out $(@D)
   	python3 -m maypole confirm $< --out $(@D)

Make stops on exit status 1 or 2, and ``.DELETE_ON_ERROR`` removes the failed stage's snapshot, so
the next drop cannot be compared with a drop that did not pass. The report of the failed stage is
kept for you to read. This fragment was run on revision A with ``VU_SIGNOFF=build/guide/make``
and gave the same findings, clock tables and confirmations as the commands above. It was run
once more with ``VU_CHECKS`` pointing at a copy of ``reva_synth.toml`` (``func`` only, no parent)
whose ``func.sdc`` had a false path to a register that does not exist added, and it stopped at
synthesis:

.. code-block:: text

   maypole: 3 findings written to build/guide/bad/out/reva_synth, exit status 1
   make: *** [build/guide/signoff.mk:9: build/guide/bad/out/reva_synth/snapshot.json] Error 1
   make: *** Deleting file 'build/guide/bad/out/reva_synth/snapshot.json'

A flow script that is not make does the same. It runs the commands in order, stops at the first
exit status that is not 0, and passes on only a drop whose check returned 0 and whose boundary
findings are all confirmed.

A block on IHP SG13G2
---------------------

The load-store unit (``blocks/lsu``) is checked the same way. Its configurations in
``blocks/lsu/checks/`` name the kit's slow-corner standard-cell and SRAM Liberty as installed, not
the flow's run-time copies:

.. code-block:: toml

   [design]
   top = "lsu"
   netlist = ["../../../build/lsu/drops/revA/6_final.v"]
   liberty = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
              "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"]

The IHP Liberty is in ns and pF, so every SDC value of the block and its wrapper is read in ns, as
the timer reads it, and ``[tolerance] io_delay_ns`` is in ns as on every kit. A value written in ps
into such a file is 1000 times too large. The checker does not guess the unit of a single value,
but where a clock period or a delay at a pin wired straight through differs from the other side's
by exactly 1000, the boundary finding points at the side whose value is the ps one.

Two conventions of the kit's SRAM views matter:

* ``A_BIST_CLK`` is marked ``clock : true`` and has setup and hold checks, but no arc to an
  output. sta does not count it as a register clock pin, and neither does the checker, so a tied
  BIST clock gives no CLK-UNCLOCKED. ``A_CLK`` is the SRAM's register clock pin.
* ``A_DOUT`` has a ``max_capacitance`` of 6.4e-14 in a library whose unit is 1 pF. The flow's
  resizer rejects it, which is why the flow reads a run-time copy. The checker reads no limit or
  delay, only functions and arcs, so the installed file is read as it is.

The block's falling-edge capture registers appear in the clock table with sense ``-``, and in test
mode the store-queue registers have two rows each, one through the clock gate ``sg13g2_lgcp_1``
and one through the bypass mux, which the block's waiver file accepts for that mode. From the
release run, on the routed database of revision A:

.. code-block:: text

   # timer-compare mode func: 3202 register clock pins, 0 differ
   # timer-compare mode func against openroad on .../lsu/revA/6_final.odb: 3202 register clock pins, 0 differ

A block input that the wrapper never times (``cg_bypass`` in test mode drives only a clock mux
select) gives BND-IO-UNTIMED, an information finding that ``maypole confirm`` does not re-time.

A hierarchical netlist drop
---------------------------

A netlist that keeps its module hierarchy is read as it is. Hierarchical names, module pins and
``-hierarchical`` patterns then match as sta matches them on the same netlist. Revision C of the
vector unit was synthesized and routed with its hierarchy kept.

OpenROAD's hierarchical netlist writer leaves clock tree nets that CTS built across module
boundaries undriven, so sta finds 2,736 lane register clock pins of revision C unclocked in the
post-CTS and routed netlists that the flow writes, while OpenROAD times the databases correctly
(``make vu-revc-hier-case`` shows the fault on a one-module design). Do not check such a netlist.
Check the database itself, or a flat netlist written from it by
``blocks/vector_unit/revc/write_flat_netlist.tcl``, which keeps every instance under its
hierarchical name as an escaped identifier (``\u_lanes/g_lane[0].u_icg``).

A database with a module hierarchy is read through its flat nets, and its module instances,
hierarchical pins and module nets are taken from the database, so that patterns match as in
OpenROAD on the database. Every such run says so once:

.. code-block:: text

   -- INPUT-FLATTENED (1)
     [info] -
         The database .../revC/6_final.odb holds 30 module instances. It was read through its
         flat nets, and its module instances, hierarchical pins and module nets were taken from
         the database ...

``maypole timer-compare`` on a configuration that names a database compares the clock table with
sta on the written netlist and with OpenROAD on the database, and names each timer's count. On
revision C's routed database both gave 0 differences on 3,819 register clock pins in all three
modes. Where the SDC names a hierarchical pin, sta on the flat netlist cannot find it and will
differ, which the finding's reason says.

The chain across a renamed hierarchy
------------------------------------

Revision C moved the vector unit's logic into new wrappers (``u_clocking``, ``u_lanes``, ``u_bus``,
``u_cdc``), renamed the generate blocks and let the two flag synchronizers trade names. Check it
with the routed drop of revision A as the previous drop, as you would any later drop:

.. code-block:: shell

   maypole check blocks/vector_unit/checks/revc_synth.toml --out out/revc_synth \
       --previous out/reva_route

MAP-SUMMARY gives what the map did, by kind. From the release run:

.. code-block:: text

   Key points mapped from the previous drop (revA/6_final.v): 3822 registers of this drop, 0 mapped
   by exact name, 3770 by normalized name (3770 below renamed or added levels), 8 by structure,
   0 ambiguous and 44 without counterpart; 900 macro pins of this drop, ... 900 by normalized
   name; 164 ports of this drop, 164 mapped by exact name; 30 hierarchical instances of this drop,
   0 mapped by exact name, 20 by normalized name, 6 by structure, 0 ambiguous and 4 without
   counterpart. Every key point of the previous drop has a counterpart.

Hierarchy levels are paired by the names of the key points below them, and a level that resembles
nothing in the previous drop is taken as an added wrapper. The two synchronizers that trade names
are reported as MAP-ROLE on their levels, not paired by name:

.. code-block:: text

   [warning] -  u_bus/u_rbus_sync
       u_bus/u_rbus_sync holds other logic than u_rbus_sync in the previous drop (revA/6_final.v),
       whose name it carries: the key points of the previous u_rbus_sync are now in
       u_cdc/u_core_sync, and those of this drop's u_bus/u_rbus_sync were in u_core_sync

MAP-UNMAPPED lists the key points without a counterpart with their cause (here the 32 command
FIFO bits that revision C's synthesis keeps and the 12 status bits that are always zero). Keep
the waiver files that revision A used. The held-data waivers, written in revision A's names,
follow their synchronizers into ``u_cdc`` and are shown as moved. A waiver whose finding now also
names logic that it never covered does not spread to it: the ``rbus_wdata*`` boundary waiver
covers nothing on revision C synthesized, because the finding there also names the four bits
``rbus_wdata[15:12]`` that revision A's synthesis removed, and you must review those and write a
waiver of your own.

Special cases
-------------

``--mode NAME`` checks one mode only. The snapshot then holds that mode only, so the next drop's
comparison gives a TOOL-CHECK error for each mode that it lacks. Check every mode of a drop that a
later drop is compared with.

``--profile`` prints the time of each stage against its budget and writes ``profile.txt``.

``maypole timer-compare`` runs ``sta`` on the same netlist, Liberty and SDC and compares the
timer's clocks on every register clock pin with the clock table. It exits with 1 on any
difference. Run it when you change the clock network or its constraints.

``maypole map OLD NEW`` writes the key-point map between two output folders without checking
again, which helps when you want to see what a renamed register became.
