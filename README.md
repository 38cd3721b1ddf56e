# maypole

maypole is a constraint sign-off checker for digital blocks. It reads the gate-level netlist of a
block (synthesized, after clock-tree synthesis, routed, or a routed OpenROAD database), the
Liberty files of its kit and one SDC set for each mode. It reports which clocks reach every
register clock pin and through which mux or gate, checks each exception, case value and disable
against the netlist, and compares the block with its parent wrapper. It looks for the defects
that OpenSTA's own constraint check (`check_setup -verbose`) lets through.

Start with the user guide, [doc/user_guide.rst](doc/user_guide.rst). The reference is
[doc/specification.rst](doc/specification.rst). The test blocks that the checker is judged on
are described in [doc/vector_unit.rst](doc/vector_unit.rst) (ASAP7) and
[doc/lsu.rst](doc/lsu.rst) (IHP SG13G2), and the reviews of the plan in
[doc/design_review.rst](doc/design_review.rst).

## Install and run

You need Python 3.11 with Tcl (the standard `tkinter` module), NumPy, and OpenSTA 3.1.0 as `sta`
on the PATH for `timer-compare` and `confirm`.

    python3 -m pip install -e .
    maypole check blocks/vector_unit/checks/reduced_synth.toml --out out/reduced --profile
    maypole timer-compare blocks/vector_unit/checks/reduced_synth.toml --out out/reduced

## Tests

The test command is `make ci`. CI runs it from `.ci/run`, which installs what it needs first and
prints the wall and CPU time of each phase (about 8 minutes in a clean clone).

| target | does |
| --- | --- |
| `make unit` | unit and reference tests, most of them pinned against `sta` |
| `make vu-tb`, `make lsu-tb` | the testbenches of both blocks on their reduced configurations, against reference models; the load-store unit's on revisions A, B and C, each with its listed fault |
| `make vu-reset-domains` | the vector unit's reset structure at both sizes: every asynchronous reset pin driven from its own domain |
| `make vu-formal` | the proof behind the vector unit's false paths on its reset synchronizers and crossing reset controllers |
| `make ci` | all of the above, the checker on the reduced vector unit, the catalog rows that apply to it, both catalog locks and the planted bugs |
| `make model` | the load-store unit's Murphi models (outside CI, needs `rumur`) |
| `make vu-drops`, `make lsu-drops` | the full-size drops of each block (an hour or more each, outside CI) |
| `make release` | the release run: every full-size drop of both blocks rebuilt from the committed files, then check, timer-compare and confirm on every drop and mode, both drop chains, every catalog batch, and the routed check of each block alone. A stopped run resumes without redoing finished jobs |
| `make vu-check-kept` | the checks on the vector unit's drops as they are kept |

## Release 1.0: the vector unit

Release 1.0 carries every rule of the specification on the vector unit (ASAP7, 12 SRAMs, three
modes). Its figures come from one release run, `make release` from a fresh clone, started at
commit c19037e, stopped after 30 minutes, resumed, and finished at commit aea9a5e with the
checker of that commit (runs/vector_unit/release.md). The clean drops are revision A synthesized,
after CTS and routed (netlist and `.odb`), revision B with renamed registers, and revision A with
SDC revision 2, an exception-rich constraint set (runs/vector_unit/sdc_r2.md).

| bar | figure | run |
| --- | --- | --- |
| clean drops: no error in any mode, a reason on every warning | met: 0 errors on all eight full-size drop configurations in all three modes; every warning has its reason, and the 24 that are the design's intent are waived with theirs from one waiver file | runs/vector_unit/release.md |
| clock agreement with the timer on synthesized, post-CTS and routed netlists | met: 0 differences on 3,790 register clock pins per drop and mode, eight drop configurations | runs/vector_unit/release.md |
| defect catalog, at least 90% of the first batch | met: 50 of 52 (96%); misses VU-039 and VU-051 with their cause | runs/vector_unit/catalog.md |
| every boundary finding confirmed by the timer | met: 18 of 18 on every drop, routed included | runs/vector_unit/release.md |
| full check of the routed block within 10 minutes | met: 25.7 s for three modes with the parent, in one process | runs/vector_unit/release.md |
| drops as a chain with `--previous` | waivers followed the renamed synchronizers of revision B, none went unused, EXC-COVERAGE-CHANGED stayed quiet | runs/vector_unit/release.md, runs/vector_unit/chain.md |
| release run from a clean checkout, stopped and resumed, within 6 hours | met: 2 hours 1 minute from the first start to the last end, the stop included from first start to last end, finished jobs not redone after the stop | runs/vector_unit/release.md |

Later catalog batches are scored on their own. The second batch (23 rows on SDC revision 2 and
revision B, written after the first batch's rules) scored 16 of 23 when first measured at commit
233e0c9 and 23 of 23 after the fixes that followed, at 2fa686c and in the release run. It was not
fully held out (see the known issues).

## Release 2.0: the load-store unit and the renamed hierarchy

Release 2.0 meets the same bars on the load-store unit (IHP SG13G2, two RM_IHPSG13 SRAMs,
`clk_core` and the asynchronous `clk_mem` with a two-level divided chain, falling-edge capture
registers, a clock gate with a bypass mux, two modes) and on revision C of the vector unit, whose
hierarchy is renamed and kept through synthesis, CTS and routing. Its figures come from one
release run, `make release` from a fresh clone, in five invocations between 02:00:47 and 05:05:59
UTC on 2026-12-21 (runs/release.md). The figures below are those of the last invocation, which
ran every check, comparison, confirmation and catalog batch at commit cbff45b, on the vector
unit before its resets were mended (the next section has its figures after the mend). The same jobs at
commit 44815e8, before three later checker changes, gave the same counts. The clean drops are the vector unit's revisions A, B and C (synthesized,
post-CTS, routed netlist and routed database) and SDC revision 2, and the load-store unit's
revision A (synthesized, post-CTS, routed netlist and database), revision B, revision C, the SDC
edit drop and the reduced configuration, twenty drop configurations in all.

| bar | vector unit | load-store unit | run |
| --- | --- | --- | --- |
| clean drops: no error in any mode, a reason on every warning | met on 12 configurations in 3 modes, revision C at every stage included | met on 8 configurations in 2 modes, revision C included | runs/release.md |
| clock agreement with the timer, synthesized, post-CTS and routed | met: 0 differences on every register clock pin (3,790, 3,834 on revision C synthesized, 3,802 after CTS), against OpenROAD on each database as well | met: 0 differences on 3,202 pins (3,205 on revision C, 269 reduced), sense included, against OpenROAD on the database as well | runs/release.md |
| defect catalog, at least 90% of the first batch | met: 50 of 52 (96%) | met: 59 of 62 (95%) | runs/vector_unit/catalog.md, runs/lsu/catalog.md |
| every boundary finding confirmed by the timer | met: 18 of 18 on each of 12 configurations | met: 8 of 8 (18 of 18 on the SDC edit drop) on 7 configurations; the reduced drop has no wrapper | runs/release.md |
| full check of the routed block within 10 minutes, every mode, in one process | met: 43.7 s beside the other release jobs, 20.5 s alone | met: 17.2 s and 8.8 s | runs/release.md |
| drops as a chain with `--previous` | revision A routed to revision C: every revision A key point mapped, the traded flag synchronizers reported as role changes, the held-data waivers moved, no EXC-COVERAGE-CHANGED | revision A to B to C: every key point mapped, 13 role changes for the renamed stages, all three design waivers moved, no EXC-COVERAGE-CHANGED | runs/vector_unit/chain.md, runs/lsu/chain.md |
| release run from a clean checkout within 6 hours | met: 3 hours 5 minutes from first start to last end, every bar met at the end of each of the last two invocations | | runs/release.md |

Later catalog batches are scored on their own, and every first score is kept beside the later
ones:

| catalog | rows | first score | release 2.0 run |
| --- | --- | --- | --- |
| vector unit, batch 2 | 23 | 16 of 23 at 233e0c9 | 23 of 23 |
| vector unit, batch 3 (revision C) | 16 | 13 of 16 at aea9a5e | 16 of 16 |
| load-store unit, batch 2, held out | 24 | 18 of 24 at 907d5e3 | 23 of 24 |

The load-store unit's second batch was written and locked before any checker run touched its
rows, so its first score is a held-out figure. The later figure is not, because the misses were
then fixed on its rows. The load-store unit's revision C fixes the request port that stayed open
after `rst_mem_n` asserts (doc/lsu.rst, Resets in revision C). Two independent reviews of the
checker's new reading of a routed database with a module hierarchy are in
doc/design_review.rst (rows H1 to H12).

## Resets of both blocks, mended and signed off again

A reset of either vector unit domain used to clear, between the other domain's clock edges,
crossing logic that the running domain samples, and the first `STATUS` read after either reset
returned 0. Each domain now takes the other's reset only through a crossing reset controller, and
the register bus opens only once the status handshake holds a word taken after the reset
(runs/vector_unit/resets.md). The command FIFO keeps its commands through a core reset, and the
document no longer asks for a minimum reset width (runs/vector_unit/command_fifo.md).

A reset can also assert in the setup window of the edge that writes a crossing word, and its
paths do not arrive together. Every crossing of both blocks now writes a word on one edge and
shows it to the other domain on a later one, from a register that the local reset clears at
once, and no write address or enable moves when the local reset asserts: the vector unit's
command FIFO, the load-store unit's request FIFO and its answer handshake (doc/vector_unit.rst and
doc/lsu.rst, Resets). Testbench steps that set the outcome of such an edge on the flip-flops and
try each outcome fail on the RTL before the mend and pass after it (runs/reset_edges.md).

Every drop of both blocks was built again from the RTL of commit 9fab1d9, vector unit revision A
without hold repair (known issue 16). Every bar was then run again on both blocks from a fresh
clone, at commit 06d582c and, for the revision C baseline that failed there, at 15d7ecb
(runs/release.md):

| bar | vector unit | load-store unit |
| --- | --- | --- |
| clean drops: no error in any mode, a reason on every warning | met on 12 configurations in 3 modes | met on 8 configurations in 2 modes |
| clock agreement with the timer, synthesized, post-CTS and routed | met: 0 differences on 3,812 pins (3,858 on revision C synthesized, 3,824 after CTS), against OpenROAD on each database as well | met: 0 differences on 3,206 pins (3,209 on revision C, 273 reduced) |
| defect catalog, at least 90% of the first batch | met: 50 of 52 (96%) | met: 59 of 62 (95%) |
| every boundary finding confirmed by the timer | met: 18 of 18 on each of 12 configurations | met: 8 of 8 (18 of 18 on the SDC edit drop) |
| full check of the routed block within 10 minutes | met: 14.6 s with no other release job running | met: 6.6 s |
| drops as a chain with `--previous` | met | met |

The vector unit's second batch scores 21 of 23: VU-103 and VU-114 rest on the crossing reset
synchronizers that the first reset mend removed (runs/vector_unit/catalog.md). The third batch
scores 16 of 16 and the rows on the reduced drop 46 of 48. The load-store unit's second batch
scores 23 of 24 and its rows on the reduced drop 45 of 46. Row LSU-016 names a clock-tree leaf
of the routed load-store unit, and now names the new layout's leaf. The drops were built before
the release run by the same make targets, so this run does not measure the release's six-hour
bar. One design fault of the crossing reset controllers stays open (known issue 18).

The figures in this README come from the runs at the commits named above and in the run
records.

## Known issues

Each item is a missed target, a failing or skipped test, a part not built, or a weakness found
while building, with its reason.

1. **Catalog misses.** Vector unit batch 1: VU-039 and VU-051 expect BND-DERIVATION in func, where
   `clk_div` clocks no register, and sta shows no slack or path change from the block's divide
   ratio in that mode, so the rows' func expectation is wrong; the rows stay. Load-store unit
   batch 1: LSU-027 (its edit leaves the read pointer at 0, and it was flagged before only
   through the false Gray group of review case T3), LSU-060 and LSU-062 (false path and case
   value on `cg_bypass` in test, through which neither side times a path, so the timer cannot
   confirm them). Batch 2: LSU-118, where the wrapper gives `mem_refresh` the falling edge of
   `clk_mem4`, the rising edge of its other phase, which the rule allows, so the expected
   location is not supported. Causes and the sta evidence are in runs/vector_unit/catalog.md and
   runs/lsu/catalog.md.
2. **The vector unit's second and third batches were not fully held out.** The checker was run on
   several rows of batch 2 and on SDC revision 2 before they were committed, and once on row
   VU-208 of batch 3 before that batch was committed. The load-store unit's second batch was held
   out when first scored (18 of 24), but its later figure (23 of 24) comes after fixes made on its
   own rows. Both first scores are kept.
3. **The checker ran once on the load-store unit before its first catalog was committed**, on the
   reduced synthesis of the RTL before its reset fix, as a probe of the design review (review row
   T3, now closed).
4. **BND-CASE with two modes** (review row T6). Where the block holds a pin alike in two modes and
   the parent tells them apart, the finding points at the block, even when the parent's edited
   mode is the one at fault.
5. **Hierarchical netlists after CTS.** OpenROAD's hierarchical netlist writer leaves clock tree
   nets that CTS built across module boundaries undriven (`make vu-revc-hier-case`). Revision C's
   post-CTS and routed drops are written flat from the databases instead, so on those two netlist
   drops `-hierarchical` patterns and module pins resolve as on any flat netlist. The database
   read rebuilds the hierarchy, with these limits: sta on the flat netlist finds no hierarchical
   pin, so `timer-compare` differs where an SDC names one, and where a parent SDC names a pin
   inside the block, the boundary checks give a false BND-CLOCK, with TOOL-CHECK for a generated
   clock but none for `create_clock` (row H10, two strict-xfail rows of
   `test_odb_segments_independent.py`); on the database read,
   `-through` a module output whose flat net feeds two top-level leaf pins can take the other
   pin's loads (row H11, a strict-xfail row of `test_through_hierarchical_pin.py`), and the
   EXC-NO-PATH reason of such a case does not name the `-through` pin; an
   escaped net and a bus bit that print alike keep only one (row H6); a module net that reaches
   no leaf pin, port or hierarchical pin is not found, and unconnected module ports are listed as
   nets (two strict-xfail rows of `test_odb_hierarchy_patterns.py`), and the `-filter direction`
   of a module pin follows its net's drivers; `get_pins` never returns a non-bus module port
   whose name has brackets (163 ports that CTS added on revision C's `u_lanes`). The first tests of
   review rows H7 to H9 were written by the engineer who made the fix; independent ones followed.
6. **Hierarchical pins.** `set_clock_sense`, `set_clock_latency` and `set_propagated_clock` on a
   hierarchical pin are not resolved to leaf pins, and the boundary checks skip parent generated
   clocks on hierarchical block pins. Where no clock sits at a `-source` pin's leaf driver, a
   generated clock's master is chosen by name among the nearest clocks. A loop cut can differ
   from sta's where a design has 100 or more loop roots.
7. **OpenSTA 3.1.0 hangs** on `create_generated_clock` without `-master_clock` when `-source` is a
   pin of a cell with timing checks. `timer-compare` refuses that form and fails the mode.
8. **Front end against sta.** A bus declared with a value, a width mismatch and an unknown pin are
   input errors, where sta only warns. Fill and tap cells are dropped. A `return` at the top of an
   SDC file ends the file in the checker, where sta's `read_sdc` stops with an error. The list of
   sta commands for abbreviations must be generated again for another sta version. Reading a
   database needs `openroad` even when its netlist is cached.
9. **Exception limits.** An exception partly cut by a later `-reset_path` is taken to cover
    nothing when others are ranked. Combined coverage is split by clock-edge pair and endpoint
    only. A `-from` mixing pins and clocks gets a conservative rank. A setup-only multicycle is
    not ranked in the hold check. `all_registers -clock` ignores case values and loop cuts. A
    logic change that removes only part of an exception's coverage is not reported.
10. **Crossing limits.** Synchronized bits form a Gray group only where their sources carry one
    value, judged one register level deep, so two flags loaded from different registers that change
    together are split, a shared synchronous reset port groups unrelated flags, and two independent
    toggles that meet in one gate are never checked together. A register read by the next states of
    two unrelated sources groups them too: with the load-store unit's answer handshake gated by
    `lsu_mem`'s `up_q`, which the FIFO's pop also reads, the read pointer and the answer toggle
    formed one group at `req_ready`, the Gray proof passed its limit of 1,000,000 transitions and
    XING-GRAY gave an error on the reduced drop, so the handshake has an up flag of its own. Held
    data is judged with one set of synchronizer-driven registers, an input port is never taken as
    held data, and where no synchronizer related to the data holds it, any register loaded from a
    synchronizer counts. The search for the enable depends on the gate structure: on the reduced
    vector unit synthesized from two scratch forms of the command FIFO, it did not find `empty_q` in
    front of the command word and gave 15 errors on the core's pop logic, which no committed drop
    gives (runs/vector_unit/command_fifo.md). Every `set_max_delay` counts as a crossing waiver.
    Crossing paths are matched against `-through` groups without their order. A synchronous-reset
    gate is accepted in a synchronizer when its other input is a port timed only on the destination
    clock, which is a convention. A reset-domain crossing that is not a timing path (a register
    output that changes between edges because of another domain's asynchronous reset) is not judged.
    A reset synchronizer is accepted when the foreign reset clears only its last stage, a false path
    on a hop between its stages gives no XING-SYNC-HOP, and XING-NO-SYNC on a reset pin points at
    the port's input delay rather than at the waiving exception (three strict-xfail rows of
    `test_reset_sync_crossing.py`; catalog row LSU-025 expects the input delay's line).
11. **Waivers.** A waiver covers a whole finding when its pattern matches any one of its objects.
    With `--previous`, a carried waiver covers only the logic it covered before, so on revision C
    synthesized the `rbus_wdata*` boundary waiver covers nothing (three WAIVER-UNUSED) because
    the finding there also names four bits that revision A never had.
12. **Modes and the parent.** Modes are compared exception by exception, not path by path. Of the
    exception rules, only SDC-NO-MATCH is run on the parent's SDC. A block input delay on a clock
    that the parent lacks, or on a virtual clock, keeps the optimistic class. MODE-UNTIMED finds a
    case value as the cause of a clock stopped in one mode, but not a disable or a missing clock.
13. **Drop map limits.** A mode whose clock network fails gets no snapshot entry, and nets are
    followed by name only. Symmetric entries are paired by the indices in their names once
    structure cannot split them, so a resynthesis that renumbers look-alike entries without a
    structural trace is mapped by index. Deleting one register from a symmetric structure leaves
    nine points near it unmapped on the load-store unit. Index pairs are counted as structure in
    MAP-SUMMARY.
14. **Boundary not compared** for inout ports, block ports that the parent leaves unconnected, the
    block's own clock latency and propagated-clock settings, and pin-level ideal latency in the
    parent. A parent constant on a pin that the block leaves free is not compared. The unit-slip
    rule takes only an exact factor of 1000, and the divided-clock rule only ports wired straight
    to a parent port. The reduced vector unit has no parent netlist, so boundary rows run outside
    CI only. A pessimistic margin is the checker's estimate.
15. **Review case L1 on the vector unit.** No data path joins the lanes and the register bus, so
    the review's exact L1 drop is clean on this block. Row VU-016 is a variant, and a unit test
    covers L1 itself.
16. **Block figures.** The vector unit has 39,219 cells after synthesis against the estimate of
    48,000 (40,605 for revision C), the load-store unit 22,422 (21,216 for revision C) against
    24,000; neither was padded or cut. OpenROAD 26Q2 stops in hold repair after CTS with
    `ODB-1200 InsertBufferBeforeLoads` on the current netlist of the vector unit's revision A, as
    on three earlier ones, a fault that OpenROAD's own issue list has open, so revision A is routed
    without hold repair (`HOLD_SLACK_MARGIN=-1000` in `vector_unit.mk`) and misses hold by 605.3 ps
    after extraction. Revision C, with hold repair, misses it by 67.5 ps, and the load-store unit
    by 63 ps. No timing closure is attempted (runs/reset_edges.md). `check_setup -verbose` warns
    about 2,748 vector unit lane pins with multiple clocks.
17. **Load-store unit design.** In revisions A and B, `req_ready` stays high for three or four core
    cycles after `rst_mem_n` asserts, so requests taken then are aborted, a listed fault of their
    testbench runs. Revision C shuts the port at once, which is itself a reset-domain crossing:
    `req_ready`, `take` and `grant` change between `clk_core` edges when `rst_mem_n` asserts, so
    revision C fails the testbench's reset-domain monitor and `make lsu-reset-domains` as listed
    faults (doc/lsu.rst). A port cannot refuse a transfer at once on another domain's
    asynchronous reset without such a change. During a core reset the memory side still pops the
    FIFO until its side of the crossing is reset.
18. **Crossing resets.** One design fault of the crossing reset controllers stays open in both
    blocks (doc/design_review.rst, V3). A reset that starts while the other side leaves an earlier
    crossing reset is answered by that side's stale down flag, so launch registers can be reset
    while the other side's receiving side runs. The testbench steps that set the outcome of a reset
    edge on the flip-flops (vector unit F, H and I, and the load-store unit's request FIFO and
    answer handshake steps) try one clock ratio each (step H two) and one phase, and mix each word
    with one split of its bits, not every subset. They name the registers they resolve, so a
    register added to a write side later is not resolved until the step names it. In the vector
    unit, step F and step H at 2000 ps execute no command in any outcome on the mended RTL, so there
    only the fast run of step H and step I show words arriving whole. The formal models and
    simulations of the reviews of the crossing reset controllers are not in the repository.
19. **Not simulated.** No synthesized or routed netlist of either block was simulated, and a change
    of `lp_mode` or `cg_bypass` while running is not tested. The Murphi models were not run again
    for revision C.
20. **Reports.** A report's first line and the snapshot name the configuration as it was given,
    and a file name with spaces inside a reason is not renamed to the working directory's form.
    Run from a folder that the shell names through the `build/` link, with a relative
    configuration under a link inside it, locations and reasons print through the link's target
    (a strict-xfail row of `test_reason_paths.py`). A previous snapshot's row without a
    counterpart is skipped without a finding.
21. **Check times vary with load.** The release run's check times beside the other release jobs
    are about twice those alone on the machine (runs/release.md).
