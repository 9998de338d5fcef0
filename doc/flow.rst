bipred_eval flow and checks
===========================

One make flow takes bipred_eval from the committed RTL, constraints and
floorplan plans to three routed layouts. Each layout is signed off as a
level of its own by the ``signoff`` command installed on the machine, which
is the project's sign-off, and is then held to the project's own checks.
The top-level Makefile holds synthesis, floorplan, placement and the
equivalence steps, flow/layout.mk the stages from the clock tree to
sign-off, flow/handoff.mk the hand-off views, flow/eco.mk the starts of the
``frozen`` checks and the ECO stage, and scripts/checks.mk the own timing,
scan and comparison checks. Which tool runs each step, and its version, is
given in tools/README.rst, "Versions".

Layouts and build folders
-------------------------

The make variable ``OUTLINE`` selects the layout. Each layout has a
separate plan, sign-off level and build folder.

.. list-table:: Layouts
   :header-rows: 1

   * - ``OUTLINE``
     - layout
     - sign-off level
     - plan and outline
     - synthesized netlist
   * - ``5x1`` (the default)
     - release 2.0's layout in its 5:1 outline
     - ``bipred_eval``
     - flow/plan_5x1.toml, flow/outline.json
     - build/synth, from design.json
   * - ``3x1``
     - the 3:1 derivative
     - ``bipred_eval_3x1``
     - flow/plan_3x1.toml, flow/outline_3x1.json
     - build/synth, from design.json
   * - ``256x256``
     - release 2.0's slot with two 256x256 prediction macros
     - ``bipred_eval_256x256``
     - flow/plan_256x256.toml, flow/outline.json
     - build/synth_256x256, from design_256x256.json

Each layout builds in build/OUTLINE with the plan flow/plan_OUTLINE.toml.
``5x1`` and ``3x1`` take the one synthesized netlist of design.json in
build/synth, so a new synthesis rebuilds both layouts. ``256x256`` has a
separate design file, design_256x256.json, and netlist, in
build/synth_256x256.

.. list-table:: Folders of one layout
   :header-rows: 1

   * - folder
     - contents
   * - build/OUTLINE/flow
     - the work folder of OpenROAD-flow-scripts (results, reports and logs
       of each stage) and the floorplan in build/OUTLINE/flow/floorplan
   * - build/OUTLINE/stamps
     - one stamp for each stage
   * - build/OUTLINE/place
     - placed DEF and netlist, timing summary, scan chain and spare cell
       reports, picture
   * - build/OUTLINE/final
     - routed DEF, GDS, netlist, SPEF, SDC, scan chain report and
       floorplan.json, the files that sign-off and the own checks read
   * - build/OUTLINE/checks
     - logs and tables of the timing reports
   * - build/OUTLINE/scan_shift, build/OUTLINE/xcheck
     - the scan shift simulation and the four-state reset check
   * - build/OUTLINE/equiv, build/OUTLINE/trial, build/OUTLINE/handoff,
       build/OUTLINE/eco
     - equivalence job, setup triage, hand-off views, ECO stage

The sign-off runs write to build/signoff/LEVEL (build/signoff/bipred_eval,
build/signoff/bipred_eval_3x1, build/signoff/bipred_eval_256x256). ``build``
may be a link to a folder outside the checkout. ``make clean`` removes both
synthesized netlists, the joined constraints, the three layout folders, the
stamps and build/signoff. It leaves the starts of the ``frozen`` checks and
the folders of the proofs and of continuous integration in place.

Every step runs with ``THREADS`` threads, six by default. The layout is
built with six threads, and at another count it comes out slightly
different. Each stage's stamp holds the hashes of its inputs and settings
with the thread count, and is rewritten only when they change, so a stage
is redone only then.

Make variables
--------------

.. list-table:: Variables of the flow and the checks
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``OUTLINE``
     - ``5x1``
     - the layout: ``5x1``, ``3x1`` or ``256x256``
   * - ``THREADS``
     - 6
     - threads of every tool call
   * - ``LAYOUT_VARIANT``
     - ``base``
     - ``eco`` makes ``make final`` take the ECO stage's route database on
       the start's floorplan
   * - ``CHECK_DEF``
     - build/OUTLINE/place/bipred_eval.def
     - the layout that the timing reports read
   * - ``CHECK_SPEF``
     - empty
     - extracted parasitics of a routed layout, or empty to estimate them
       from placement
   * - ``CHECK_SDC``
     - constraints/drivers.sdc and constraints/func_timing.sdc
     - constraints of the timing reports (``make scan_enable_report`` and
       ``make hold_survey`` choose their own)
   * - ``CLOCK_TREE``
     - 0
     - 1 times a routed layout with propagated clocks, 0 with ideal clocks
   * - ``LOOP_TARGET``
     - 0
     - least E7 loop slack in ps that ``make loop_report`` passes, 25 after
       sign-off
   * - ``SCAN_NETLIST``, ``SCAN_CHAINS``
     - the placed netlist and build/OUTLINE/place/scan_chains.txt
     - netlist and chain report of ``make scan_shift``
   * - ``SIGNOFF_FLAGS``
     - empty
     - further options of each level's sign-off run in ``make signoff``,
       such as ``--release`` or ``--record``
   * - ``SIGNOFF_CORES``
     - 5
     - cores of each level in ``make signoff``

Stages
------

The stages of one layout run in order, each from the saved database of the
one before. ``make place``, the default goal, stops after timing-repaired
placement, and ``make final`` after the final report and GDS.

.. list-table:: Stages of one layout
   :header-rows: 1

   * - target
     - what it does
     - writes
   * - ``make synth``
     - synthesizes the RTL files of the design file with the functional
       constraints
     - build/synth/bipred_eval.v or build/synth_256x256/bipred_eval.v, with
       the synthesis stages and log
   * - ``make floorplan``
     - builds the floorplan of the plan (flow/floorplan.py), measures it
       and holds it to the outline file (scripts/check_outline.py, which
       also prints the starting utilization)
     - build/OUTLINE/flow/floorplan and the floorplan database
   * - ``make place``
     - global placement with the scan chains stitched, detailed placement
       and timing repair, then the DEF, netlist and reports, ``make checks``
       and ``make picture``
     - build/OUTLINE/place
   * - ``make checks``
     - holds the placed layout to its floorplan, scan and spare cell
       targets: outline, macros, pins, routing layers, SLVT share, scan
       chains and spare clusters (scripts/check_spares.py)
     - nothing, each check prints its verdict
   * - ``make picture``
     - picture of the placed layout
     - build/OUTLINE/place/bipred_eval.png
   * - ``make flowcheck``
     - checks the supply grid of the floorplan (flow/grid_check.tcl) and
       holds the global placement to the constraints of both modes, the
       macro rules and the supply connections (flow/flowcheck.tcl), failing
       on a constraint that names what does not exist
     - build/OUTLINE/flow/flowcheck_grid.log, flowcheck_func.log and
       flowcheck_shift.log
   * - ``make early``
     - the sign-off command's early checks on the placed DEF
       (``signoff run signoff/LEVEL.toml --early``)
     - the sign-off command's output
   * - ``make cts``, ``make grt``, ``make route``
     - clock tree with timing repair on propagated clocks, global route with
       repair on its parasitics (flow/route.tcl), detailed route and fill
     - build/OUTLINE/flow/results
   * - ``make final``
     - final report and GDS merged with the cell layouts, and copies of the
       files that sign-off reads
     - build/OUTLINE/final
   * - ``make layout_picture``
     - picture of the routed layout for the README (on the ECO variant, the
       spare cells marked, those that the change used in red)
     - doc/layout.png, doc/layout_3x1.png or doc/layout_256x256.png

Sign-off
--------

``make signoff`` builds every stage of the three layouts from the committed
files and runs the whole sign-off of each level, each followed by the
block's own checks (`Own checks after sign-off`_). It first builds the
starts of the ``frozen`` checks (``make start`` and ``make start_2_0``),
then the final layouts of ``5x1``, ``3x1`` and ``256x256`` one after the
other, because they use the same netlists and release 2.0's start. The
three sign-offs then run side by side with ``SIGNOFF_CORES`` cores each
(five by default). Each level's output goes to build/signoff/LEVEL, its log
to build/signoff/OUTLINE.log and its exit status to
build/signoff/OUTLINE.status. The target prints the three logs and fails if
any sign-off or own check failed. ``make signoff_level OUTLINE=...`` runs
one level and builds its final layout and start first.

.. list-table:: Starts of the frozen checks
   :header-rows: 1

   * - target
     - layout
     - folder
     - held to
     - start of
   * - ``make start``
     - release 1.3's routed layout, built from commit 19dc33f with its own
       scripts at six threads, which builds releases 1.2 and 1.1 within it
       from their own commits
     - build/start
     - ``eco_2``'s DEF hash (flow/start.sha256)
     - ``bipred_eval``, which keeps release 1.3's outline, ports, pins and
       pin order
   * - ``make start_2_0``
     - release 2.0's routed layout, built from commit a294aea with its own
       scripts at six threads
     - build/start_2_0
     - ``route_11``'s DEF hash (flow/start_2_0.sha256)
     - ``bipred_eval_3x1``, which keeps release 2.0's ports and pin order,
       and ``bipred_eval_256x256``, which keeps release 2.0's outline,
       ports, pins and pin order

Both starts export their commit with ``git archive`` and give the exported
tree a link to this repository's ``.git``, from which release 1.3's scripts
build their own start. Their build logs are build/start/build.log and
build/start_2_0/build.log.

From a clean checkout of commit bc8b624 beside the locked limits, ``make
signoff SIGNOFF_FLAGS=--release`` built the starts and the three layouts and
passed at the three levels with the release bars in 43 minutes, with the own
checks passing after each (runs/release_9.rst). The release verdict of each
level is the last line of its sign-off in that run.

Hand-off
--------

``make handoff`` writes the hand-off views of each layout into
build/OUTLINE/handoff: GDS, abstract LEF, Liberty for each mode at SS, TT
and FF, netlist, SPEF of each corner and SDC for func and shift. It reads
them back in a fresh session and holds their slacks to sign-off's with
scripts/compare_views.py, which also matches the GDS against sign-off's, and
writes the table to build/OUTLINE/handoff/compare.txt. It reads the final
layout and the sign-off run of the level in build/signoff/LEVEL, so it runs
after ``make signoff``. ``make handoff_level OUTLINE=...`` writes the views
of one layout, and ``HANDOFF_DB``, ``HANDOFF_NETLIST``, ``HANDOFF_GDS``,
``HANDOFF_SIGNOFF`` and ``HANDOFF_FROM`` take a layout kept elsewhere. The
files and their use are listed in doc/integration.rst, "Hand-off views".

ECO stage
---------

The ECO stage of release 1.3 (flow/eco.mk, ``make eco``, then ``make final
LAYOUT_VARIANT=eco``) stays in the flow for a later metal-only change of the
5:1 outline, but has not been run with release 1.3's layout as its start.
It made release 1.3 from release 1.2's layout (runs/eco_2.rst). The stage
checks the start's DEF hash again and then takes these steps:

#. The changed registers are found by the cones of the start's netlist
   against the new synthesized netlist (flow/eco_cones.py).
#. The nets that the patch reads and the spare gates of the cluster
   ``spare_ring_sync`` are chosen (flow/eco_nets.py).
#. The spare gates are wired in on the start's final database
   (flow/eco_metal.tcl).
#. The touched nets are routed alone on M2 to M4 (flow/eco_route.tcl), so
   that V4 and the masks above it stay as they are.
#. Their wiring is spliced into the start's (flow/eco_splice.py) and loaded
   as the route database of the flow's final steps (flow/eco_load.tcl).

It writes build/5x1/eco and the ``eco`` results and reports of
build/5x1/flow. ``make final LAYOUT_VARIANT=eco`` then runs the final steps
on the start's floorplan, and ``make hold_drift`` takes the ECO's repair
database and the start's constraints under the same setting. The sessions
are described in tools/README.rst, "ECO".

Continuous integration
----------------------

The test command, which continuous integration runs, is ``make ci``. The
entry script .ci/run checks that the tools it needs are installed, links
``build`` to a cache folder outside the checkout where no ``build`` exists,
and runs it. ``make ci`` runs scripts/ci_steps.py, whose steps fall into
four groups. The groups run side by side and the steps of a group in order. A failed step fails the run
and leaves the rest of its group not run, unless signoff/pending lists the
step under its own name (a key without a colon), in which case it is
reported as open with the reason given there. signoff/pending does not
exist at present. Each step's log is build/ci/STEP.log, and the script
prints one line for each step (``PASS``, ``FAIL`` with the end of its log,
or ``OPEN``) and the counts. ``python3 scripts/ci_steps.py --only
STEP,STEP`` runs the named steps alone.

.. list-table:: Steps of make ci
   :header-rows: 1

   * - group
     - step
     - command
     - what it checks
   * - 1
     - ``model_tests``
     - ``python3 model/test_model.py``
     - the model's own tests
   * - 1
     - ``cases_generated``
     - ``python3 model/make_cases.py --check``
     - the cases in tests/cases equal what their generator writes
   * - 1
     - ``cases_model``
     - ``python3 model/bipred_model.py tests/cases/*``
     - the model gives every case's expected results
   * - 1
     - ``signoff_function``
     - ``signoff run signoff/bipred_eval.toml --only
       lock,design,bench,coverage,mutants -j 6``
     - the sign-off command's lock, design, bench, coverage and mutant
       checks on release 2.0's design, into build/ci/signoff_function
   * - 1
     - ``xcheck``
     - ``make xcheck``
     - the four-state reset check on release 2.0's RTL
   * - 1
     - ``wrap_proof``
     - ``make wrap_proof``
     - the status counters wrap at 2^32
   * - 1
     - ``transfer_compare``
     - ``make transfer_compare``
     - every port transfer of each bench run on the variant's RTL equals
       release 2.0's
   * - 1
     - ``pred_store_proof``
     - ``make pred_store_proof``
     - the variant's ``pred_store`` equals release 2.0's
   * - 1
     - ``assert_proof``
     - ``make assert_proof THREADS=4``
     - the assertions that two surviving mutants rest on
   * - 2
     - ``flowcheck_5x1``, ``place_5x1``, ``scan_shift_5x1``,
       ``loop_report_5x1``, ``equiv_5x1``, ``early_5x1``, then the same six
       for ``3x1``
     - ``make STEP OUTLINE=5x1``, then ``OUTLINE=3x1``
     - each layout through global placement against its constraints, the
       placed layout against its floorplan, scan and spare cell targets,
       scan shift and the E7 loop on the placed netlist, the placed netlist
       equal to its RTL, and the early sign-off of the level
   * - 3
     - the same six steps for ``256x256``, then
       ``signoff_function_256x256``
     - ``make STEP OUTLINE=256x256`` and ``signoff run
       signoff/bipred_eval_256x256.toml --only
       lock,design,bench,coverage,mutants -j 4``
     - the same on the variant, and the sign-off command's function checks
       on the variant's design, into build/ci/signoff_function_256x256
   * - 4
     - ``doc_check``, ``doc_check_fault``
     - ``python3 scripts/check_docs.py``, ``python3
       tests/faults/doc_link_broken.py``
     - the links, file references and section references of the documents,
       and the check's own planted faults

The two outlines of release 2.0 run one after the other because they use
one netlist. A sign-off step passes only if its last verdict line reads
``SIGNOFF PASS``, ``SIGNOFF PARTIAL`` or ``SIGNOFF OPEN``. On the placed
layouts ``make loop_report`` runs with ideal clocks and no slack target, so
there it fails only on a negative slack or on the block's SLVT share. In
release 2.3, continuous integration's command passed its 30 steps in 5.9
minutes on a clean clone (runs/release_9.rst).

The documents are checked by scripts/check_docs.py (step ``doc_check``).
It reads README.rst, every document in doc/, runs/README.rst and
tools/README.rst, and fails on any of these:

* a warning or error of docutils, so every document builds as
  reStructuredText without a warning
* a link or image whose file does not exist beside the document, or any
  link to the web, since none is checked
* a path under one of the project's folders, or a top-level file, that does
  not exist (a word in capitals, such as ``OUTLINE`` or ``NAME``, stands
  for any name and must match a file, a path given "at commit" a hash must
  exist in that commit, and a path that a document says does not exist
  must not)
* a quoted section title that names a section absent from its document,
  where the document is named by its path, its title in italics or its
  short name (the specification, the interface), and ``section``,
  ``sections`` or ``see`` with no document named means the current one

Paths under build/ are products of the flow and are counted, not checked.
A section of a work outside the project is listed, not checked. The step
``doc_check_fault`` runs tests/faults/doc_link_broken.py, which copies the
checkout, runs the check on the copy unchanged, which must pass, and then on
four copies, each with one planted fault: the first link of
runs/README.rst made to name a record that does not exist, the first
reference in the README to a record such as runs/route_11.rst made to name
one that does not exist, the first quoted section title with a path cut by
its last letter, and a heading underline one character short. The check must fail on each, with a
line that names the fault.

Own checks after sign-off
-------------------------

After each level's sign-off, ``make signoff`` runs the block's own checks
on the final layout in build/OUTLINE/final. The timing reports take
``CHECK_DEF``, ``CHECK_SPEF`` and ``CHECK_SDC`` from the final DEF, SPEF and
SDC, with ``CLOCK_TREE=1``, and write their logs to build/OUTLINE/checks.
In the table, FINAL_DEF, FINAL_NETLIST and floorplan.json stand for
bipred_eval.def, bipred_eval.v and floorplan.json in build/OUTLINE/final,
and OUTLINE_FILE for the outline file of the layout's plan. A check that
fails, or that cannot run, fails the level. Sign-off also sees each check
fail through a planted fault (``[[fault]]`` in signoff/bipred_eval.toml,
signoff/bipred_eval_3x1.toml and signoff/bipred_eval_256x256.toml), which
the fault's script or patch plants in a copy and whose expected message the
check must print. Every check but the memory derate report has its fault on
each layout.

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - command
     - target
     - planted fault
   * - scan shift simulation
     - ``make scan_shift`` with ``SCAN_NETLIST`` and ``SCAN_CHAINS`` set to
       the final netlist and scan_chains.txt
     - a 96-bit pattern shifted through each of the 16 chains of the final
       netlist in the simulator, with untimed cell models, leaves
       ``scan_out`` after exactly the chain's reported length. The chains on
       ``clk`` shift with ``ring_clk`` held low, and the ring chain alone, so
       a flop on the wrong clock shortens its chain.
     - ``scan_flop_skipped``: a stitching slip takes the scan input of
       ``u_result_out.rank[0]`` from the flop before it, so its chain is one
       flop short of the report
   * - E7 loop report
     - ``make loop_report LOOP_TARGET=25``
     - E7 loop in one cycle with at least +25 ps at SS and propagated
       clocks, no multicycle exception, and the block's SLVT share at most
       32%. The loop's legs include the kill's paths into the issue
       registers and to the address, chip enable and clock gate enable of
       every prediction macro and ``u_orig`` ("kill to macro read pins"),
       whose slack the PASS line prints beside the loop's
     - ``loop_net_detour``: the net on the D pin of
       ``u_cost_accumulate.live`` carries 60 fF of wire
   * - port-register skew
     - ``make port_skew``
     - the clock arrival of every port register within 30 ps of the mean
       arrival of its clock at SS and FF, with clock, scan and reset ports
       left out
     - ``port_clock_detour``: the clock net of ``u_res_skid.out_data[0]``
       carries 60 fF of wire
   * - memory derate report
     - ``make memory_read_report``
     - every macro's read arc at SS carries the typical-only derate, 10%
       late and early
     - ``memory_derate_dropped``, in signoff/bipred_eval_256x256.toml only:
       the final constraints lose the derate of fakeram7_256x256
   * - four-state reset check
     - ``make xcheck``
     - tb/xcheck_tb.sv on the level's RTL in four states: no control
       output unknown after both resets and after each reset alone
     - ``result_count_no_reset`` (tests/faults/result_count_no_reset.patch):
       the result beat counter leaves reset unknown, so ``res_valid`` stays
       X
   * - outline
     - ``python3 scripts/check_outline.py OUTLINE_FILE --def FINAL_DEF``
     - die and core equal to the outline fixed at RTL freeze
       (flow/outline.json, or flow/outline_3x1.json for ``3x1``)
     - ``die_grown``: the die is widened by 10.8 um
   * - macro orientation and pin faces
     - ``python3 scripts/check_macros.py FINAL_DEF floorplan.json``
     - every macro fixed at its planned place and orientation inside the
       core, no overlap, no pin face against another macro or closer to it
       than a channel, and no standard cell in a macro's halo
     - ``macro_mirrored``: ``u_orig`` is placed mirrored (FN), so its pins
       face the die edge
   * - pin sides
     - ``python3 scripts/check_pins.py FINAL_DEF floorplan.json``
     - every signal port on the edge and stretch that the floorplan gives
       it
     - ``pin_wrong_edge``: ``res_valid`` is placed on the top edge instead
       of the bottom one
   * - routing layers
     - ``python3 scripts/check_layers.py FINAL_DEF flow/config.mk``
     - ``MAX_ROUTING_LAYER`` at M7 in the settings, signal pins and wiring
       on M1 to M7, supply pins on M8 and M9
     - ``signal_on_m8``: the first signal net with M7 wiring has it on M8,
       as the router leaves it when its top layer is set one too high
   * - SLVT share
     - ``python3 scripts/check_vt.py FINAL_DEF``
     - SLVT share of the placed standard cells, taps and fill aside, at
       most 32%
     - ``slvt_swap``: every second LVT logic cell is swapped to SLVT
   * - scan chain structure
     - ``python3 scripts/check_scan.py FINAL_NETLIST``
     - 16 chains, each continuous from its ``scan_in`` to its ``scan_out``
       on one clock (``ring_clk`` for chain 15, ``clk`` for the others),
       every flop in a chain, no chain ending on a synchronizer first stage,
       every scan enable fed from ``scan_en`` through a buffer tree
     - ``sync_first_stage_last``: the core reset synchronizer's first stage
       is stitched last in its chain, next to the scan output

The memory derate report has its planted fault in
signoff/bipred_eval_256x256.toml alone, so on the 5:1 and 3:1 levels it is
not seen to fail. In the release run of commit bc8b624 every own check
passed on the three levels, and the log lines are kept in
runs/release_9.rst. Outline, macros, pins, layers, SLVT share and scan are
also checked on the placed layout by ``make checks``.

Proofs and comparisons
----------------------

.. list-table:: Proofs and comparisons
   :header-rows: 1

   * - target
     - what it shows
     - writes
     - record
   * - ``make equiv``
     - the placed netlist of the layout equals its RTL, with ``scan_out``
       made an inner wire (flow/strip_scan_outputs.py) and scan held off,
       in the equivalence checker
     - build/OUTLINE/equiv
     - runs/equiv_2.rst
   * - ``make wrap_proof``
     - a bounded proof on ``ring_sync`` from any counter value, at a fixed
       2:1 clock ratio, that ``CU_COUNT`` and ``REFINE_WINS`` wrap at 2^32
       and that a snapshot carries them (tb/ring_wrap.sby)
     - build/wrap_proof
     - doc/design_review.rst, finding E13
   * - ``make assert_proof``
     - proves by PDR the assertions that mutants 30 and 109 rest on, each
       on the module that holds it: ``average_step_busy`` of ``cu_control``
       and ``a_kill_two_apart`` and ``a_row_two_apart`` of ``pair_issue``
       (formal/cu_control.sby, formal/pair_issue.sby)
     - build/assert_proof
     - runs/mutant_equiv_2.rst
   * - ``make pred_store_proof``
     - the variant's ``pred_store`` gives release 2.0's operands in every
       cycle after a capture since the last reset, under the slot lists of
       the top (tests/formal/pred_store.sby)
     - build/pred_store_proof
     - runs/variant_verification_1.rst
   * - ``make transfer_compare``
     - every port transfer, ready level and ring byte of each bench run on
       the variant's RTL equals release 2.0's, cycle by cycle
       (tests/transfer_probe.sv, scripts/transfer_compare.py)
     - build/transfer, compare.txt and runs.log
     - runs/variant_verification_1.rst
   * - ``make mutant_equiv``
     - surviving mutants of the sign-off draw (jobs m30, m98 and m108)
       equal to the RTL on the control core, beside a control mutant that
       must be found different (tools/mutant_equiv.sh)
     - build/mutant_equiv, summary.txt
     - runs/mutants_2.rst, runs/mutant_equiv_2.rst
   * - ``make rtl_equiv``
     - the synthesized netlist of release 1.1 equals release 1.0's RTL, with
       clock gates taken as the enables of their registers
     - build/rtl_equiv
     - runs/equiv_3.rst

``make assert_proof`` copies ``cu_control`` and ``pair_issue`` with only
the assertions under proof (formal/keep_assertions.py) and runs the three
tasks side by side, at most ``THREADS`` at once. Every task must end PASS, and a time-out, an
unknown result or a missing verdict fails the target. ``ASSERT_PROOF_RTL``
takes another RTL folder, such as a faulty copy. The proofs of
``pair_issue``'s assertions rest on two facts of the top that are read from
the RTL and not proved (runs/mutant_equiv_2.rst).

``make pred_store_proof`` copies both versions of ``pred_store`` into
build/pred_store_proof with the modules renamed apart and the concurrent
assertions dropped, since the proof's reader does not take them and the
proof assumes what they check. It prints ``PRED_STORE PROOF PASS``,
``FAIL`` or ``UNDECIDED``, and only a pass ends with status 0.
``PROOF_FAULT`` names a patch for the variant's copy
(tests/faults/pred_l1_slot_swap.patch), and ``PROOF_TASK=cover`` shows that
the compared cycles are reachable. Between a reset and the next capture the
two versions hold different stale operands. The proof does not cover those
cycles, and it holds ``scan_en`` at 0.

``make transfer_compare`` runs every bench run of design.json twice in the
simulator, once on release 2.0's RTL and once on the variant's, four at a
time, and compares the records line for line. A missing or cut-off record,
a line that does not parse, a non-zero exit of the simulator or a log
without ``BENCH PASS`` fails the run. ``TRANSFER_FAULT`` names a patch that
is applied to a copy of rtl/ in build/transfer_NAME
(tests/faults/cand_ready_gap.patch). The comparison covers only the inputs
of the twelve bench runs.

``make mutant_equiv`` still ends FAIL, because jobs m30 and m108 are
undecided (runs/mutant_equiv_2.rst).

``make rtl_equiv`` takes release 1.0's RTL from commit 3cf2201
(``RELEASE_BASE``) with ``git archive``. The equivalence checker compares
the memories as black boxes at their pins, so the compared copy clocks each
memory from ``clk`` (scripts/bypass_memory_gates.py), and the memory gates
rest on the bench and the wrappers' assertion. On the netlists of releases
1.2 to 2.1 it fails by design, at the changed registers. The equivalence
jobs and their settings are described in tools/README.rst, "Equivalence".

Reports and triage scripts
--------------------------

The make targets below time a saved layout at the corners they name and
write their logs to build/OUTLINE/checks unless the table says otherwise.
A routed layout is given with ``CHECK_DEF`` and ``CHECK_SPEF`` (for
example build/OUTLINE/final/bipred_eval.def and bipred_eval.spef) and timed
with ``CLOCK_TREE=1``. The scripts read a sign-off folder, build/signoff/LEVEL,
or a DEF.

.. list-table:: Reports and triage scripts
   :header-rows: 1

   * - command
     - inputs
     - gives
   * - ``make trial_paths``
     - ``TRIAL_STAGE`` (the placement before timing repair by default),
       ``TRIAL_SETUP_PS`` (100), ``OUTLINE``
     - the setup paths of a placement stage at SS below ``TRIAL_SETUP_PS``
       of slack, triaged by unit and class (scripts/timing_triage.py), in
       build/OUTLINE/trial/triage.txt
   * - ``python3 scripts/wire_report.py DEF``
     - a routed DEF
     - the kill register's Manhattan distance to the farthest read address
       and enable registers of the prediction and original stores, and the
       routed lengths of the prediction read and operand nets
   * - ``python3 scripts/unit_places.py DEF FLOORPLAN_JSON``
     - a placed or routed DEF, the layout's floorplan.json, ``--band``
       (``evaluator``)
     - where each of the evaluator's units stands against its band
   * - ``python3 scripts/column_crossings.py DEF FLOORPLAN_JSON``
     - a DEF with routes or guides, floorplan.json, ``--macros``
       (``u_pred``)
     - the nets that cross each prediction macro column from west to east,
       by layer
   * - ``make memory_read_report``
     - ``CHECK_DEF``, ``CHECK_SPEF``, ``CHECK_SDC``, always timed with
       propagated clocks
     - the memory derate on every macro's read arc at SS, and the full late
       read path of each macro
   * - ``python3 scripts/drc_markers.py VIOLATIONS --write FILE`` or
       ``--against FILE``
     - sign-off's drc/violations.txt, with ``--layout`` naming the run
     - keeps a layout's stock DRC markers as counts by rule and 10 um tile
       (runs/drc_route_11.txt), and compares a later run with them, failing
       on every tile where a rule gains a marker
   * - ``make scan_enable_report``
     - ``CHECK_DEF``, ``CHECK_SPEF`` and ``CLOCK_TREE=1`` on a routed
       layout, timed with the shift constraints
     - the arrival of ``scan_en`` at every scan enable in shift at SS,
       against the shift period. Its planted fault ``scan_en_late``, in the
       configuration of each level, has the top deliver ``scan_en`` 4.9 ns
       into the 5 ns period.
   * - ``make hold_drift``
     - the last repair's database and constraints (global route, or the
       ECO's under ``LAYOUT_VARIANT=eco``), ``DRIFT_SIGNOFF``
       (build/signoff/LEVEL)
     - the hold drift at FF of each endpoint from the last repair's
       estimate to sign-off (scripts/hold_slacks.tcl, scripts/hold_drift.py)
   * - ``python3 scripts/power_record.py build/signoff/LEVEL``
     - the sign-off run's report, instance power and activity, with
       ``--netlist`` and ``--limits`` (those of ``5x1`` by default),
       ``--json`` and ``--compare``
     - the sign-off power split by class and unit, with the clock gates'
       activity
   * - ``make hold_survey``
     - ``CHECK_DEF`` and ``CHECK_SPEF`` set to a routed layout,
       ``SURVEY_CORNERS`` (``ss ff``)
     - the hold slack that each hold buffer's paths keep, in each mode and
       corner, in bands beyond sign-off's bound (scripts/hold_survey.tcl,
       scripts/hold_survey.py)
   * - ``python3 scripts/port_slacks.py build/signoff/LEVEL``
     - the sign-off run's timing tables, ``--mode`` (``func``),
       ``--setup-corner`` (``SS``), ``--hold-corner`` (``FF``)
     - the worst port slacks by port group
   * - ``make clock_report``
     - ``CHECK_DEF`` and ``CHECK_SPEF`` set to a routed layout,
       ``CLOCK_CORNERS`` (``ss ff``)
     - insertion delay and skew of the routed clock tree, one corner a
       session
   * - ``make loop_report``, ``make port_skew``
     - ``CHECK_DEF``, ``CHECK_SPEF``, ``CHECK_SDC``, ``CLOCK_TREE``,
       ``LOOP_TARGET``
     - the E7 loop slack and SLVT share, and the port-register skew, on any
       saved layout (`Own checks after sign-off`_)

For a level other than ``bipred_eval``, scripts/power_record.py needs the
level's netlist and limits given with ``--netlist`` and ``--limits``.

Required tools
--------------

The flow needs the ``signoff`` command installed on the machine (the
project's sign-off), OpenROAD-flow-scripts in ``$FLOW_HOME`` with its ASAP7
platform, Verilator, Yosys with SymbiYosys, OpenROAD, KLayout and Python 3
with NumPy and docutils, and the synthesis, place-and-route, simulation and equivalence
tools named in tools/README.rst.
