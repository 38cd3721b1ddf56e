maypole specification
=====================

maypole checks the timing constraints of a block before they are signed off. You give it the
gate-level netlist of the block (or its routed OpenROAD database), the Liberty files of its kit
and one SDC set for each mode, and optionally the parent wrapper with its own SDC. For every mode
it answers three questions:

* Which clocks reach each register clock pin, and through which mux or gate?
* Does each exception, case value and disable still mean what its author meant on this netlist?
* Do the block's constraints agree with what the parent budgets at each boundary port?

Every answer is a finding with a severity, a rule, a mode, the SDC file and line, the netlist
objects and a reason. The checker looks for the defects that the timer's own constraint check
(``check_setup -verbose`` in OpenSTA) lets through. It does not compute delays or slack itself.
Where it must decide what the timer would do (name matching, clock propagation, exception
priority, constant propagation), it does what OpenSTA 3.1.0 does, and each such rule is pinned by
a small case that the test suite runs through both.

Running the checker
-------------------

You run one of these commands from a shell. ``CONFIG`` is the configuration file of one block and
drop.

.. list-table::
   :header-rows: 1

   * - command
     - does
   * - ``maypole check CONFIG``
     - every check in every mode. Options: ``--mode NAME`` (repeatable), ``--previous DIR``
       (the output folder of the previous drop), ``--out DIR`` (default ``maypole_out``),
       ``--profile``
   * - ``maypole clocks CONFIG``
     - the clock arrival table only, with ``--mode`` and ``--out``
   * - ``maypole timer-compare CONFIG``
     - runs ``sta`` on the same inputs, dumps the timer's clocks on every register clock pin, and
       compares them with the checker's table. On a database, OpenROAD on the database itself
       is compared too, and each timer's differences are counted and written apart
       (``MODE.diff`` and ``MODE.openroad.diff``). Exit status 1 on any difference
   * - ``maypole map OLD NEW``
     - the key-point map between two drops (two output folders of ``check``), written to
       ``map.tsv`` in ``--out DIR`` (default the NEW folder)
   * - ``maypole confirm CONFIG``
     - re-times the parent for each boundary finding of the last ``check``

The exit status is 0 when no error finding remains after waivers, 1 when at least one does, and 2
when an input cannot be read (a missing file, a Liberty or Verilog syntax error, an unknown SDC
command or option, a Tcl error, a cell with no Liberty). An exit status of 2 always comes with a
message on standard error that names the file and line.

A check that cannot run is never a silent pass. It gives an error finding of rule ``TOOL-CHECK``
whose reason says which check could not run and why.

Configuration
-------------

The configuration is one TOML file for each block and drop. Paths are relative to the folder of
the configuration file, and may hold ``*`` and ``?`` globs and environment variables
(``$FLOW_HOME``, ``${PDK_ROOT}``). A glob that matches no file is an error.

.. code-block:: toml

   [design]
   top = "vector_unit"
   netlist = ["../build/synth/vector_unit.v"]   # or odb = "6_final.odb"
   liberty = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*",
              "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"]

   [[mode]]
   name = "func"
   sdc = ["sdc/clocks.sdc", "sdc/func.sdc"]

   [[mode]]
   name = "lowpower"
   sdc = ["sdc/clocks.sdc", "sdc/lowpower.sdc"]

   [parent]
   top = "vector_unit_top"
   netlist = ["../build/parent/vector_unit_top.v"]
   instance = "u_vu"

   [[parent.mode]]
   name = "func"            # the parent's mode
   block_mode = "func"      # the block mode it is compared with
   sdc = ["parent/func.sdc"]

   [tolerance]
   io_delay_ns = 0.010
   period_ns = 0.0

   [options]
   sync_stages = 2
   max_signatures = 64
   divider_max_registers = 16
   gray_max_transitions = 1000000

   [[waiver]]
   rule = "CLK-RECONVERGE"
   modes = ["switch"]
   objects = "gen_lane*/u_icg/CLK"
   reason = "The bypass is static in test mode only."

The keys are these.

.. list-table::
   :header-rows: 1

   * - key
     - meaning
   * - ``design.top``
     - the top module of the block
   * - ``design.netlist``
     - structural Verilog files, read in order. Exactly one of ``netlist`` and ``odb`` is given
   * - ``design.odb``
     - a routed OpenROAD database. OpenROAD writes its netlist once into the cache
   * - ``design.liberty``
     - the Liberty files of one corner, cells, macros and all. Gzip files are read as such
   * - ``mode.name``, ``mode.sdc``
     - one entry for each mode, with the SDC files evaluated in order in one Tcl interpreter
   * - ``parent``
     - the wrapper netlist (the block's netlist is linked under it), its top, the block's
       instance, and one ``parent.mode`` for each parent mode with the block mode it matches
   * - ``tolerance``
     - boundary tolerances in ns. A budget within the tolerance is not reported
   * - ``options``
     - limits of the analyses, with the defaults shown above
   * - ``waiver``
     - a rule, the modes (all when left out), an object pattern in the form of the finding's
       objects (``*`` and ``?`` match any characters), and a reason, which must not be empty
   * - ``waiver_files``
     - a list of waiver files, given before the first table, each holding nothing but
       ``[[waiver]]`` tables. A block keeps one such file for all its drops, and every report
       names the file and line of each waiver

An unknown key, a missing required key or an empty waiver reason is an input error (exit
status 2).

Units
~~~~~

Times are held in ns internally and printed in ns. Liberty's ``time_unit`` converts library
values. SDC values are read in the time unit of the first Liberty file, as OpenSTA reads them, so
an ASAP7 SDC is in ps and an IHP SG13G2 SDC in ns. ``set_units`` changes nothing in the timer. Each
unit it names (time, capacitance, resistance, voltage, current, power and distance) is compared
with the first Liberty file's unit, and a difference gives SDC-UNITS. A unit that the Liberty file
leaves out is taken as OpenSTA takes it: 1 ns, 1 pF, 1 ohm, 1 V, 1 mA, 1 W and 1 um. Where the
checker cannot read a Liberty unit, a ``set_units`` that names it gives TOOL-CHECK.

Names
~~~~~

Objects are named as OpenSTA names them after reading the same netlist: the hierarchy separator
is ``/`` and the instance, pin and net names are spelled exactly as ``get_full_name`` returns
them, escaped identifiers of a flattened netlist included. The clock table and the findings use
these names, so that you can paste them into ``sta``.

Results
-------

A run writes into its output folder:

.. list-table::
   :header-rows: 1

   * - file
     - holds
   * - ``report.txt``
     - the findings in text, grouped by mode and rule, then every waiver with what it covered
   * - ``findings.json``
     - the same findings for other tools (format below)
   * - ``clocks/MODE.tsv``
     - the clock arrivals on every register clock pin in that mode
   * - ``snapshot.json``
     - what the next drop is compared with (``--previous``)
   * - ``map.tsv``
     - with ``--previous``, how each key point of the previous drop maps onto this one
   * - ``profile.txt``
     - each stage's time against its budget, with ``--profile``

Findings
~~~~~~~~

``findings.json`` holds one object:

.. code-block:: json

   {
     "tool": "maypole",
     "version": "0.1.0",
     "config": "configs/vu_reduced_synth.toml",
     "modes": ["func", "lowpower", "switch"],
     "summary": {"error": 0, "warning": 2, "info": 5, "waived": 1},
     "findings": [
       {
         "severity": "warning",
         "rule": "CLK-RECONVERGE",
         "mode": "switch",
         "file": "sdc/switch.sdc",
         "line": 14,
         "objects": ["gen_lane[0].u_lane.acc_q[3]$_DFF_P_/CLK"],
         "reason": "clk_core arrives over two routes: u_clkmux/A1 and u_clkmux/B1 > u_clkdiv",
         "waiver": null
       }
     ],
     "waivers": [
       {"rule": "CLK-RECONVERGE", "modes": ["switch"], "objects": "gen_lane*/u_icg/CLK",
        "reason": "...", "file": "waivers.toml", "line": 3, "covered": ["..."],
        "moved": false, "not_covered": []}
     ]
   }

``severity`` is ``error``, ``warning`` or ``info``. ``file`` and ``line`` locate the SDC command
the finding is about. They are ``null`` where no SDC line applies (a register reached by two clocks
through logic, say), and the objects then name the netlist objects. A file that lies under the
folder you run the checker from is named relative to it, so that you can open it from there, and
any other file by its absolute path. A file reached through a link (``build/`` in the repository,
say) is named through the link wherever the configuration or the working folder names it so, not
through the link's target. ``report.txt``, the reasons, ``boundary.json`` and ``snapshot.json``
name files the same way. ``objects`` is a list of
object names, ports by their name, pins as ``instance/pin``, clocks as ``clock:NAME``. A waived
finding keeps its severity and carries the waiver's reason in ``waiver``, and it no longer
counts toward the exit status. Each waiver gives the ``file`` and ``line`` of its table (the
configuration, or a waiver file), what it ``covered``, whether it ``moved`` with renamed logic,
and the objects its pattern matches that it does not cover (``not_covered``, see Drops, waivers
and the checker itself).

Clock table
~~~~~~~~~~~

``clocks/MODE.tsv`` has a header line and one line for each register clock pin and arriving clock
and route, sorted by pin, clock, sense and route:

.. code-block:: text

   pin	clock	sense	route
   gen_lane[0].u_icg/CLK	clk_core	+	u_clkmux/A1
   u_clkdiv/CLK	clk_core	+	-
   u_cmd_fifo.wptr_q[0]$_DFF_P_/CLK	clk_rbus	+	-

A register clock pin is the clock pin of a flip-flop, the enable of a latch, the clock pin of an
integrated clock gate, or a clock pin of a macro (a pin with ``clock : true`` or a pin that a
setup or hold check is related to). ``sense`` is ``+`` where the pin sees the clock's own edges and
``-`` where an odd number of inversions lies on the way. ``route`` lists the branch points in
order, separated by ``>``: a multi-input cell that the clock passes (``instance/input pin``, a mux
or gate, an integrated clock gate by its clock pin), and a pin that carries a generated clock
(``clock:NAME``). Buffers and inverters never appear, so that clock-tree synthesis does not
change the table. A pin reached by no clock is listed with clock ``-``.

Rules
-----

Each rule has an identifier, a severity and a one-line meaning. A rule that the current release
does not yet carry out is marked *planned*; a configuration that asks for it gets a ``TOOL-CHECK``
error, never a silent pass.

Clock network
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - rule
     - severity
     - meaning
   * - CLK-MASTER
     - error
     - A generated clock's master clock does not reach its ``-source`` pin in this mode.
   * - CLK-SOURCE
     - error
     - The ``-source`` pin of a generated clock does not reach its target pin, neither through the
       clock network nor through the clock-to-output arc of a divider register.
   * - CLK-DERIVATION
     - error
     - ``-divide_by``, ``-multiply_by``, ``-edges`` or ``-invert`` disagree with the behaviour of
       the divider logic, compared modulo whole master periods.
   * - CLK-DERIVATION-UNPROVEN
     - warning
     - The divider's register cone is larger than ``divider_max_registers``, so the derivation is
       not proven.
   * - CLK-CHAIN-CYCLE
     - error
     - Generated clocks derive from each other in a cycle.
   * - CLK-RECONVERGE
     - warning
     - One clock reaches a register clock pin over two routes (an ICG bypass mux without a case
       value, for example). Both routes are named.
   * - CLK-BOTH-SENSES
     - error
     - One clock reaches a register clock pin with both senses.
   * - CLK-MIXED
     - error
     - Two different clocks meet at a cell and both pass it, with no case value blocking one, no
       clock group covering the pair, and no generated clocks on the cell's output that a group
       separates.
   * - CLK-UNRESOLVED
     - error
     - More than ``max_signatures`` routes of one clock reach one pin, so the network could not be
       resolved.
   * - CLK-NONE
     - error
     - The mode defines no clock, or only virtual clocks (clocks without a source port or
       pin). The finding names the mode's first SDC file without a line and lists the virtual
       clocks as objects and in its reason. It takes the place of the mode's CLK-UNCLOCKED
       warnings.
   * - CLK-UNCLOCKED
     - warning
     - A register clock pin is reached by no clock in this mode.
   * - CLK-LOOP
     - warning
     - A combinational loop was found and cut, where ``set_disable_timing`` cuts it or else where
       the timer cuts it.
   * - CLK-CHANGED
     - warning
     - Against the previous drop, the clock arrivals of a mapped register clock pin changed.

Exceptions, case values and modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - rule
     - severity
     - meaning
   * - SDC-NO-MATCH
     - error
     - A pattern of a constraint matches no object of a legal kind for its option. In a list,
       each pattern that matches nothing is reported on its own. A pattern under ``-quiet``
       counts too, because ``-quiet`` only silences the timer's warning. The parent's SDC is
       checked the same way in each parent mode.
   * - SDC-SHRUNK
     - warning
     - Against the previous drop, a pattern matches fewer objects, and the finding says what the
       lost objects became.
   * - SDC-UNITS
     - warning
     - A unit that ``set_units`` names differs from the first Liberty file's unit, which the
       timer keeps. Each unit that differs is a finding of its own.
   * - EXC-NO-PATH
     - error
     - No timed path exists from a ``-from`` startpoint through each ``-through`` group in order
       to a ``-to`` endpoint, between clocks that the timer times together in this mode. The
       objects name each point of the exception, beginning with the point that fails.
   * - EXC-OVERRIDDEN
     - warning
     - Every path of the exception is taken by exceptions that the timer ranks higher or by a
       later ``-reset_path``, or removed by a clock group (see Exception precedence).
   * - EXC-COVERAGE-CHANGED
     - error
     - Against the previous drop, the exception now covers logic that it did not cover before,
       by mapped identity, even where it matches as many objects as before. Coverage that is
       only lost is reported by SDC-SHRUNK.
   * - EXC-MCP-NO-HOLD
     - warning
     - A setup multicycle moves the hold check with it, because no hold multicycle, hold false
       path or ``set_min_delay`` covers its paths. Where such exceptions cover only part of
       them, the finding names the endpoints whose hold check moves.
   * - EXC-UNKNOWN-CLOCK
     - error
     - An exception or clock group names a clock that this mode lacks.
   * - CASE-CONFLICT
     - error
     - A case value differs from the constant that the netlist and the other case values already
       force on that pin.
   * - CASE-REDUNDANT
     - info
     - A case value agrees with the constant already forced on that pin.
   * - DISABLE-NO-ARC
     - error
     - ``set_disable_timing`` names no arc of the cell or pins.
   * - GROUP-SAME-ROOT
     - error
     - A clock group removes register-to-register paths between two clocks of one root, unless
       both exist only downstream of one mux and enter it by different inputs.
   * - XING-TIMED
     - error
     - A crossing between clocks of different roots is still timed on some data edge, for setup
       or for hold, and the finding names the clock pair, the endpoints and the checks left.
   * - XING-NO-SYNC
     - error
     - A waived crossing lands neither on a synchronizer nor on a proven Gray pointer, nor is it
       held data.
   * - XING-SYNC-HOP
     - error
     - The exception that the timer applies to a hop between two stages of a synchronizer
       loosens its setup check (a false path, a setup multicycle of more than 1, or a maximum
       delay longer than the period of the capturing clock) or removes or moves back its hold
       check (a false path, a hold multicycle larger than the setup multiplier less 1, or a
       negative minimum delay). A maximum delay within that period is allowed.
   * - XING-GRAY
     - error
     - A bus whose synchronized bits reconverge in the destination domain is not proven to
       change at most one bit per source clock cycle (with the counterexample), or the proof could
       not be made.
   * - XING-HELD-DATA
     - warning
     - A waived crossing lands on a register that loads only under an enable from a synchronizer
       of its own domain, and the finding names that synchronizer.
   * - MODE-DIFF
     - info
     - Two modes differ in a way that a case value explains. A ``set_disable_timing`` given in
       one mode only, on arcs that the mode's case values already block, is such a difference.
   * - MODE-UNTIMED
     - warning
     - Something is timed in one mode and not in another (a port constrained in one mode only, a
       register clocked in one mode only), and the finding states the difference. A register
       clocked in one mode only points at the case value that stops its clock in the other mode,
       on the clock pin itself or at a mux or gate of the clock's route. Where no case value
       does, the finding has no SDC line.

Block against parent
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - rule
     - severity
     - meaning
   * - BND-CLOCK
     - error
     - The parent clock at a block clock port differs from the block's clock in period, waveform
       or sense. A port on a divided clock must get that clock or its phase.
   * - BND-DERIVATION
     - error
     - A block generated clock disagrees with the parent's chain in root, overall ratio or edges.
       As for BND-CLOCK, a block clock that reaches no register clock pin in the mode (``clk_div``
       in ``func``) is not reported there, because timing the parent with the block's value then
       changes no endpoint.
   * - BND-IO-OPTIMISTIC
     - error
     - A block I/O delay is optimistic beyond the tolerance against what the parent gives at the
       block pin (data arrival less the clock arrival at the block's clock pin, or the external
       requirement of the parent's capture).
   * - BND-IO-PESSIMISTIC
     - warning
     - A block I/O delay is pessimistic beyond the tolerance, and the finding gives the margin.
   * - BND-IO-UNTIMED
     - info
     - The parent times no path through a block port on which the block sets an I/O delay, so
       the delay is not compared and bounds nothing at the boundary. ``maypole confirm`` does not
       re-time it.
   * - BND-EXCEPTION
     - error
     - A parent exception through a block pin and the block's exceptions on that port disagree.
   * - BND-CASE
     - error
     - The parent's constant at a block pin differs from the block's case value.

A boundary finding points at the SDC line of the side that holds the defect. For a generated
clock, that is the side whose definition the divider logic contradicts, or cannot prove while it
proves the other side's (the parent derives ``clk_mem2`` from ``clk_mem_2x`` although the divider
register is clocked by ``clk_mem``, say). For a case value, it is the parent where the parent
leaves the block pin free because one of its own case values names that pin under an instance
path that matches nothing (``u_vu/lp_mode`` after the block moved to ``u_shell/u_vpu``, say).
Where one side holds a pin alike in two modes that the other side tells apart, that side is
taken to be the one in error only if it reads different SDC files in those two modes (the parent
keeps ``lp_mode`` at 0 in a mode whose block mode holds 1, while the parent's other mode, read
from other files, also holds 0, say). A side that reads the same SDC files in both modes has only
one mode there.

The I/O delays of a port whose block registers (those that launch an output or capture an
input) are all on one divided clock follow the rule that such a port gets that clock or its
phase. Where the block's delay names that clock or a phase of it, while the delays of the
parent port wired straight to the block pin name only other clocks, the finding points at the
parent's delay (the parent times ``mem_refresh`` on ``clk_mem`` although the block launches it on
``clk_mem4``, say). A phase is the clock shifted by whole periods of its divider's master. A
delay on the falling edge of a divide-by-2 clock therefore names its other phase, so it does not
tell the two sides apart.

A clock period, or an I/O delay at a block pin wired straight to a parent port, that is exactly
1000 times the other side's value is taken as a value written in the wrong unit. Where SDC values
are read in ns, the larger value is the one written in ps, and where they are read in ps, the
smaller value is the one written in ns. The finding points at the side that holds it. For a
period of the parent, that is the ``create_clock`` at the root of the clock's chain, provided
the divider logic proves every generated clock along the chain.

Otherwise the finding points at the block's line, and the reason names the parent's line too.

Drops, waivers and the checker itself
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - rule
     - severity
     - meaning
   * - MAP-ROLE
     - warning
     - A name of the previous drop now sits on other logic. This is a key point (a synchronizer
       stage that became another stage, say) or a hierarchy level whose key points now map
       into another level (two synchronizers that trade names).
   * - MAP-UNMAPPED
     - info
     - A key point could not be mapped between the drops without ambiguity, or it was added or
       removed. The reason gives the cause of each.
   * - MAP-SUMMARY
     - info
     - The figures of the key-point map, given with every ``--previous``: for each kind of key
       point of this drop, how many were mapped and how.
   * - WAIVER-UNUSED
     - warning
     - A waiver covered nothing in a checked mode that it applies to (its ``modes``, or every
       mode). A waiver that covered nothing at all gives one finding in each such mode. A waiver
       that names its modes and covered findings in some of them gives one in each of the others,
       and its reason names the modes where it is used. A waiver without ``modes`` that covered
       something in any mode gives none. A waiver of one of the MAP rules, whose findings carry
       no mode, gives at most one finding, without a mode.
   * - INPUT-FLATTENED
     - info
     - The database has a module hierarchy. It was read through its flat nets, and its module
       instances, hierarchical pins and module nets were taken from the database, so that
       patterns match as in OpenROAD on the database and a module net is found by its full
       name. Each module net is one segment of its flat net, and each hierarchical pin joins
       its outer and inner module nets, so a clock or disable on one pin never reaches another
       pin's loads. Every leaf instance is placed in the module that holds it in the database.
       A cell that the flow added inside a module under a name without the module's path keeps
       that name, and the reason gives their number. Under a parent the hierarchy is placed on
       the block's instance, so the parent SDC can name the block's hierarchical pins. sta
       reads the flat netlist and finds no hierarchical pin, so its clocks can differ in
       ``timer-compare`` where the SDC names one, and a parent SDC that names one makes the
       boundary checks fail with TOOL-CHECK. A module net that reaches no leaf pin, port or
       hierarchical pin is not found. The finding carries no mode and is given once in every
       run on such a database.
   * - TOOL-CHECK
     - error
     - A check could not run, and the reason says why.

A waiver covers a finding when its rule and modes match and its pattern matches at least one of
the finding's objects. The snapshot of each drop records, for every waiver, the objects it
covered. When you check a drop with ``--previous``, a waiver that covered objects in the
previous drop (same rule, modes and pattern) covers exactly the images of those objects
through the key-point map, whatever their names have become. An object that matches the
pattern but was not covered in the previous drop is not covered now. This holds in particular
for new logic, which has no counterpart in the previous drop. A finding with such an object
stays unwaived, and the report lists the object under the waiver as not covered, marked
``new logic`` where it is new. A waiver that the previous snapshot does not hold, and every
waiver in a run without ``--previous``, covers what its pattern matches. A waiver that the
previous snapshot holds but that covered nothing there covers what its pattern matches too,
except a name that sat on logic the pattern did not match in the previous drop, because the
pattern was written for the names of that drop.

How the checks decide
---------------------

Clocks are propagated from their sources over the enabled cell arcs and nets of each mode. A clock
that reaches a pin by two routes keeps both. Constants come from tie cells, netlist constants,
``set_case_analysis`` and ``set_logic_zero`` or ``set_logic_one``, and are propagated through
each cell's Liberty function. An arc is disabled where its input or output is constant, where
``set_disable_timing`` names it, or where a constant side input stops it from passing a
transition.

A pin of a hierarchical instance (a block pin in its wrapper, or a submodule pin in a
hierarchical netlist) has no arcs of its own. A constraint on it is resolved to leaf pins and
wire connections of its net as OpenSTA resolves it:

* A clock on a hierarchical pin starts at the leaf drivers of its net, outside the instance for
  an input pin and inside it for an output pin, and reaches only the loads beyond the pin. As
  at any pin that carries a clock, no clock from further back passes those drivers. A clock
  defined on such a driver, or on a hierarchical pin between the driver and this one, no longer
  reaches the loads beyond this pin. A ``-source`` on a hierarchical pin stands for the same
  drivers. A generated clock without ``-master_clock`` takes the last clock defined on its
  ``-source`` pin, or else the first defined clock that starts at a leaf driver of that pin.
* ``set_case_analysis``, ``set_logic_zero`` and ``set_logic_one`` on a hierarchical input set
  the leaf inputs of its net inside the instance, and on an output the leaf inputs outside it.
  The value is held on the hierarchical pin only, so a tie cell or constant logic that drives
  the net overrides it on those leaf inputs. CASE-CONFLICT and CASE-REDUNDANT compare the value
  with what the rest of the mode forces on them.
* ``set_disable_timing`` on a hierarchical pin disables each wire connection of its net from a
  driver on one side of the pin to a load on the other. A pin that no such connection passes
  disables nothing and gives DISABLE-NO-ARC.
* A ``-through`` on a hierarchical pin matches only the paths whose wire from a leaf driver to a
  leaf load crosses the pin, inward on an input pin and outward on an output pin. A load on the
  driver's side of the pin is not reached through it, so a false path through a submodule's
  input and to a register outside the submodule that shares the input's net gives EXC-NO-PATH.
  The exception path search follows those wires. Override ranking and the crossing and
  boundary checks take each load of such a wire as passed through the pin, which differs only
  where the load's net has more than one driver.

Reachability for the exception rules is computed per mode. A result is shared between two modes
only where the set of enabled arcs in its cone is the same in both, whether constants,
``set_disable_timing`` or loop cuts disabled them, so the answer never depends on the order of the
modes.

A path launched or captured by a virtual clock (one without a source port or pin) is an I/O path,
not a crossing, because the virtual clock stands for the other side of the interface. The
boundary checks compare such budgets against the parent.

Asynchronous crossings are judged on the exact clock pairs that the timer times together, and
on the exceptions that the timer applies to each path after ranking and ``-reset_path`` (see
Exception precedence). For every endpoint of a crossing, each data edge is judged on its own,
once for the setup (or recovery) check and once for the hold (or removal) check. The setup check
is waived by a false path or a maximum delay, the hold check by a false path or a minimum delay,
and a multicycle leaves the path timed. An endpoint edge is waived only where every path into it
from the launching clock is matched. Otherwise the crossing gives XING-TIMED, which points at
the ``-reset_path`` that took a waiver away, else at a waiver that matches only some of the
paths, only the other data edge or only the other check, else at the clock. An endpoint whose
setup check is waived on some path must land on a synchronizer, a Gray pointer or held data,
and those findings point at the exception that the timer applies there.

The hop between two synchronizer stages is judged the same way, edge by edge, and XING-SYNC-HOP
points at the exception that the timer applies to it. A hold multicycle of H with a setup
multiplier of S puts the hold check H - S + 1 cycles before the launch edge, and a hop is
reported where that is more than 0. S is the setup multicycle that the timer applies to the hop
(1 where there is none), even where a false path or maximum delay takes the setup check itself.

Synchronizer stages may be joined by buffers and inverters, since an ASAP7 flip-flop has only a
QN output. A gate in front of the first stage or between two stages is part of the synchronizer
where its other inputs come only from the destination domain or from constants, and either pass
the data input, always with the same polarity, or force one constant. This is what synthesis
makes of a synchronous reset (an AND or NOR with the destination domain's reset). The destination
domain is its registers and the input ports whose input delays name only its clocks. Such a port
counts as the reset in front of the first stage, and between two stages only where it also gates
the stage before, so that an enable from a port after the first stage ends the synchronizer. A
gate with an input from the source domain or from a third domain ends it too, and so does a gate
that merges the data with other data (an XOR, or a mux whose other data input is not constant).
The gates of one hop (in front of the first stage, or between two stages) must together force at
most one constant, as a reset does. A gate that can force the opposite constant to a gate before
it ends the synchronizer, because the two then hold a value as an enable does (a flag set from
the synchronizer and held by its own output, say), and the register behind them is logic of the
destination domain, not a stage.

Bits synchronized from one source domain form a group where they carry one value and their
outputs meet again in the destination logic. Two source registers carry one value where the next
state of one reads the other, or both read a common register or input port, as the bits of a
binary counter do and those of a Gray pointer computed from its own bits or from a binary count.
A source register whose next state reads its own output, and which shares a value with no other
source in this way, is an independent flag (a handshake's toggle request, say), and it is judged
as a single-bit synchronizer. Source registers that read neither their own output nor another
source cannot be told apart from the bits of a bus loaded from inputs, so they form one value.
Each group must be proven to change at most one bit per source clock cycle, even where
every bit has a valid synchronizer. A proof that passes ``gray_max_transitions`` is not made,
and the group gives XING-GRAY.

Held data is recognized by the enable under which the destination register takes the foreign
data. The enable is sought among the synchronizer outputs and the registers that load from them,
first as one of these alone (the one that holds the most endpoints first), then as a
synchronizer output together with one other (a toggle request against its acknowledge). The
synchronizers whose source register changes together with the registers of the data, in the
sense given above for Gray groups, are tried before all others, because another synchronizer's
output can block the data as well (an up flag, say) without saying whether the data is stable.
The finding names the synchronizer and the condition under which the data is held, as a
relation where the opposite values hold it too.

At the boundary, every block I/O delay is compared with the timer's data arrival at the block pin
less the clock arrival at the block's clock pin (inputs), or with the external requirement that
the parent's capture gives at the pin (outputs). This holds for pins fed straight from a parent
port as well as for registered ones, so that a clock's insertion delay through the wrapper is
counted. A block delay that names another clock or edge than the parent launches the paths on is
classed by the timer instead. The parent is timed with the block's delay in place, as ``maypole
confirm`` does, and the change in the worst slack through the pin gives the class and the margin.
Where the parent then times no path through the pin, the block's delay leaves those paths
untimed and is optimistic.

Between drops, key points (registers, macro pins, ports, hierarchical instances) are mapped first
by name. Names are compared as written, then normalized for escaping, ``.`` against ``/``,
``[n]`` against ``_n_``, ``_reg`` and synthesis suffixes, and then through the hierarchy levels
of the two drops. A level is a hierarchical instance, or a level that a flat escaped name or a
generate block spells (``u_core`` in ``u_core.lane_en[3]``, ``g_lane[2]`` in
``u_lanes/g_lane[2].u_icg``). A level of the previous drop is paired with the level of this
drop with which it shares at least half of the key-point names of each of the two levels, taken
relative to the level, with a level in between counted by its index only. Ties go to a level below the image of the parent,
then to one with the same indices (``gen_lane[3]`` against ``g_lane[3]``), then to one with the
same local name. A tie that is left pairs nothing. A level that resembles no level of the other
drop is taken as a wrapper that was added or removed, and names pass through it, so that
``u_clocking/u_clkdiv`` is compared with ``u_clkdiv``. Any other unpaired level is compared by
its own name under its parent's place.

A name match is a provisional anchor. It is accepted where its immediate neighbours, expressed
through the other anchors, agree with the previous drop, and local additions such as a new debug
register do not count against it. Each neighbour counts in inverse proportion to the number of
points it reaches in the drop that has it, so a signal shared by many registers counts for
little and a private one counts fully. A local logic change therefore leaves a name match
standing (the request registers that ``mem_req_ready`` no longer enables keep their names),
while a synchronizer stage whose name passed to the next stage loses its match. Once structure
has mapped the rest, the name matches are checked again against every mapped neighbour, and the
map is made again without those that now disagree. This catches a stage name whose neighbours
had all been renamed, so that no anchor could speak against it at first.

Points that names leave unmatched are mapped by structural signatures refined over the register
graph until unique. Symmetric logic, such as the 32 entries of a store queue or the 16 slots of
a FIFO, leaves classes of equal points that no signature can split. The points of such a class
are paired by the indices in their names (``sq_addr_q[5][3]`` against
``sq_entry_addr_q[5][3]``) where their base names, the names without the indices, are paired.
Two base names are paired where the class holds one base name on each side, or where the points
mapped so far take the one to the other and to no other base name.

Both steps are then repeated with the anchors on changed logic left out of the signatures. An
anchor is on changed logic where the number of unmatched points that it feeds, or that feed it,
differs between the drops (a port that no longer reaches a FIFO's read pointer, say). Where
points are still left, both steps are repeated once more with signatures of the next neighbours
only, so that a change between two unmatched registers does not spread through the signatures
of every unmatched register behind it. A removed block and an added one of the same local shape
look alike there, so this step pairs a class only where the mapped neighbours that it shares on
both sides weigh at least one half, each weighted as for the name matches.

Two points that are still unmatched are then paired if they have the same kind, cell class and
clocks, at least half of their fan-in and of their fan-out agree on average through the map (a
point that feeds itself agrees with one that does too), and each is the other's only closest
point. This is how a flag register is mapped whose loads were rewired by the restructure. A
point that is left is ambiguous where its class, with the anchors on changed logic left out,
holds points of both drops. It stays unmapped and is listed.

Each level of the previous drop then maps onto the deepest level of this drop that holds most
of the images of its key points. The pair counts as an exact name match where both drops spell
the level alike, as a normalized name match where the level keeps its local name under its
parent's image, added wrappers left out, and as a structure match otherwise. A level of this
drop whose local name, under its parent's image, is that of a previous level that now maps
elsewhere gives MAP-ROLE. Objects that are not key points, such as a clock mux pin in a route
or a cell that a pattern matches, follow the mapped levels by name.

With ``--previous``, the map is written to ``map.tsv`` (one line for each key point, where a
hierarchical instance may map onto a level that the other drop spells only in flat names) and to
``map.json`` beside it, which holds the figures, the level pairs, the role changes,
and the unmapped and ambiguous points with their causes. The report gives the figures as one
MAP-SUMMARY finding: for each kind of key point of this drop, how many were mapped by exact name,
by normalized name (and of these, how many below renamed or added levels), by structure, and
how many are ambiguous or have no counterpart. MAP-UNMAPPED gives each unmapped point with one of
these causes:

.. list-table::
   :header-rows: 1

   * - cause
     - meaning
   * - a level that the other drop does not have
     - a wrapper with no counterpart, with the levels of the other drop that hold its key points
   * - no level of the other drop holds most of its key points
     - a level whose key points are spread over several levels, or have no counterpart
   * - connected to no other key point
     - a register or macro pin with no key point on either side of it
   * - feeding no key point but itself, feeding no key point
     - logic whose result is never used (storage that is never read, say)
   * - feeding only ports and key points that have no counterpart either
     - a chain that only the new drop keeps, such as status bits that are always zero
   * - fed by no key point (constant or unconnected data)
     - a register whose data comes from no key point
   * - a port that the other drop does not have
     - a port added or removed
   * - no key point of the other drop has the same clock, fan-in and fan-out
     - anything else

``maypole map OLD NEW`` builds the same map from two output folders and prints the same findings.

Exception precedence
~~~~~~~~~~~~~~~~~~~~

An exception matches a path by its points and their edges as OpenSTA matches them. On a clock,
``-rise_from`` and ``-fall_from`` name the clock edge that launches the path, and ``-rise_to`` and
``-fall_to`` the edge that captures it. A register's clock pin launches on its own active edge, so
an inverter in front of it swaps the clock edge but not the pin's. On a port or a data pin, and
for ``-rise_through``, ``-fall_through``, ``-rise`` and ``-fall``, the option names the data
transition at that point, followed through the unateness of each arc. A register launches both
transitions, so these options narrow only paths from input ports whose input delays give one
transition, paths through a ``set_case_analysis rising`` or ``falling`` pin, and endpoints whose
Liberty checks constrain one transition (recovery and removal checks the release of an active-low
reset only, so ``-fall_to`` on such a pin matches nothing). An exception whose paths all have the
other edge at one of its points gives EXC-NO-PATH.

Where several exceptions match a path, the timer applies one, and the checker ranks them the same
way:

#. By type: a false path over a maximum or minimum delay over a multicycle.
#. By the points given, in this order: ``-from`` pins or instances, ``-to`` pins or instances,
   ``-through``, ``-from`` clocks, ``-to`` clocks. An exception that has the first of these that
   the two differ in ranks higher. OpenSTA splits a ``-from`` or ``-to`` that mixes pins and
   clocks into two exceptions of different rank. The checker gives such an exception the rank
   that makes an override the less likely, the lower where it could win and the higher where it
   could lose.
#. A multicycle that names ``-setup`` or ``-hold`` ranks above one that names neither, for that
   check.
#. Between two multicycles or two delay limits of equal rank whose points share objects point by
   point with the same edges, the later one replaces the earlier on the paths they share.
   Otherwise the tighter one applies (the smaller multicycle or maximum delay, the larger
   minimum delay). Two false paths of equal rank are alike.

A ``-reset_path`` removes, before its own exception is made, the part of every earlier exception
whose points of the kinds it names share objects and edges with its own, for the checks it names
(both for ``set_max_delay`` and ``set_min_delay``). An exception whose every path is removed this
way, or taken by others, gives EXC-OVERRIDDEN. Exceptions that together cover every path of
another are enough, so two false paths on the rising and on the falling data of an endpoint
override a multicycle on it. A ``set_min_delay`` outranks every multicycle, so on the paths it
covers it sets the hold requirement in place of the setup multicycle's hold move.

Modes are compared (MODE-DIFF and MODE-UNTIMED) on the exceptions that the timer applies in
each of them after this ranking. An exception whose every path a ``-reset_path``, exceptions of
higher rank or a clock group take does not count as applied in that mode, and the reason of the
finding says what took it. Where a ``-reset_path`` takes only part of an exception in one mode,
the two modes differ on that part. A false path that applies in one mode only is MODE-UNTIMED,
unless in the other mode exceptions of higher rank or a clock group take its paths, which leaves
them untimed in both modes and gives MODE-DIFF.

Supported SDC
-------------

The SDC files are evaluated by a Tcl 8.6 interpreter, so variables, ``foreach``, ``expr``,
``if``, ``proc``, ``catch`` and ``source`` behave as in the timer. Each SDC command records the
file and line it was called from. Note that OpenSTA resolves a relative ``source`` path from the
working directory, not from the folder of the sourcing file, and so does the checker. A file that
sources a neighbour should build the path from ``[info script]``, which gives the path as the
configuration names the file (or as ``source`` was given it), as in ``read_sdc``.

An error that a command raises in the timer too (a missing value, an unknown option, an
ambiguous abbreviation, a command that neither tool knows) can be caught by ``catch``. The failed
command then records nothing, and evaluation goes on. A command or option that the timer
accepts and the checker does not support stops the run with exit status 2, even inside
``catch``, because the timer would have applied it. A command may be abbreviated where the
abbreviation is unique among OpenSTA 3.1.0's commands and the procs that the SDC defines, as the
timer allows. The list of the timer's commands is generated by ``scripts/sta_commands.tcl``.

.. list-table::
   :header-rows: 1

   * - group
     - commands
   * - clocks
     - ``create_clock``, ``create_generated_clock``, ``set_clock_groups``, ``set_clock_latency``,
       ``set_clock_uncertainty``, ``set_clock_transition``, ``set_propagated_clock``,
       ``set_clock_sense``
   * - I/O
     - ``set_input_delay``, ``set_output_delay``
   * - exceptions
     - ``set_false_path``, ``set_multicycle_path``, ``set_max_delay``, ``set_min_delay``
   * - modes
     - ``set_case_analysis``, ``set_logic_zero``, ``set_logic_one``, ``set_disable_timing``
   * - queries
     - ``get_ports``, ``get_pins``, ``get_cells``, ``get_nets``, ``get_clocks``,
       ``get_lib_cells``, ``get_lib_pins``, ``all_inputs``, ``all_outputs``, ``all_clocks``,
       ``all_registers`` (with ``-clock``, ``-rise_clock`` and ``-fall_clock``, following each
       clock from its source pins through wires and combinational arcs as the timer does, and
       stopped by ``set_disable_timing`` read so far but not by case values),
       ``current_design``
   * - recorded only
     - ``set_load``, ``set_driving_cell``, ``set_input_transition``, ``set_timing_derate``,
       ``set_max_transition``, ``set_max_fanout``, ``set_max_capacitance``,
       ``set_operating_conditions``, ``set_wire_load_model``, ``group_path``
   * - units
     - ``set_units``, whose units are compared with the library's (SDC-UNITS)

Query options follow OpenSTA: ``-hierarchical``, ``-regexp``, ``-nocase``, ``-of_objects``,
``-quiet`` and ``-filter`` with the expressions ``direction``, ``is_clock``, ``ref_name`` and
``name`` compared by ``==``, ``!=`` and ``=~``, joined by ``&&``. Any other command or option is
an input error.
