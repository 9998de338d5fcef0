Runs
====

Each run below took the design from its RTL to the stage named, with the flow
and settings of the repository at that point. Slack is at the SS corner with
5% derates, ideal clocks and parasitics estimated from placement, so it is an
early figure. The memory views are typical only, and their figures are
estimates. Area is the core area, with the standard cell area after placement
in brackets.

=============================  =============  ========  ========  =========  ========  ===  ==============
Run                            Stage reached  WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
=============================  =============  ========  ========  =========  ========  ===  ==============
`place_1 <place_1.rst>`_       timing repair  +50.5     0         +28.4      0.0998    --   35,184 (5,907)
`place_2 <place_2.rst>`_       timing repair  +47.2     0         +28.9      0.0987    --   35,144 (5,869)
place_3                        timing repair  +31.2     0         +28.6      0.0994    --   35,164 (5,879)
`lanes_6 <lanes.rst>`_         timing repair  +67.3     0         +28.5      0.0988    --   37,333 (6,589)
`route_1 <route_1.rst>`_       sign-off       +51.5     0         +13.7      0         0    37,333 (7,833)
`route_2 <route_1.rst>`_       sign-off       +64.3     0         +8.8       0         0    37,333 (7,755)
`route_3 <signoff_2.rst>`_     sign-off       +54.2     0         +7.1       0         0    37,617 (7,801)
`cts_4a <route_4.rst>`_        global route   --        --        --         --        --   37,333 (--)
`route_4 <route_4.rst>`_       sign-off       +39.8     0         +10.1      0         0    37,333 (--)
`route_5 <route_5.rst>`_       sign-off       +45.5     0         +9.8       0         0    37,333 (7,448)
`gate_1 <gating.rst>`_         timing, power  +27.9     0         +9.3       --        --   37,333 (--)
`gate_2 <gating.rst>`_         timing, power  +23.0     0         +10.0      --        --   37,333 (--)
`gate_3 <gating.rst>`_         final DEF      --        --        --         --        --   37,333 (--)
`gate_4 <gating.rst>`_         timing, power  +40.6     0         +8.9       --        --   37,333 (7,396)
`gate_5 <gating.rst>`_         timing, power  +41.4     0         +9.3       --        --   37,333 (7,225)
`gate_6 <gating.rst>`_         timing, power  +33.1     0         +9.7       --        --   37,333 (7,224)
`route_6 <route_6.rst>`_       sign-off       +33.1     0         +9.7       0         0    37,333 (7,224)
`hold_1 <hold_repair.rst>`_    timing, power  +38.0     0         +8.4       --        --   37,333 (--)
`hold_2 <hold_repair.rst>`_    timing, power  +39.4     0         +8.6       --        --   37,333 (--)
`hold_3 <hold_repair.rst>`_    timing, power  +33.8     0         +8.1       --        --   37,333 (--)
`route_7 <route_7.rst>`_       sign-off       +33.8     0         +8.1       0         0    37,333 (7,138)
`eco_1 <eco_1.rst>`_           sign-off       +34.1     0         +7.3       --        0    37,333 (7,218)
`eco_2 <eco_2.rst>`_           sign-off       +34.1     0         +7.1       --        0    37,333 (7,218)
`place_4 <place_4.rst>`_       timing repair  +8.6      0         --         --        --   37,333 (--)
`place_5 <place_5.rst>`_       timing repair  +36.4     0         --         --        --   37,333 (--)
`route_8 <place_5.rst>`_       slack, power   +27.9     0         +8.9       6         --   37,333 (--)
`route_9 <route_9.rst>`_       sign-off       +56.1     0         +8.0       5         0    37,333 (7,264)
`route_10 <route_9.rst>`_      slack          +50.1     0         +6.2       --        --   37,333 (--)
`route_11 <route_11.rst>`_     sign-off       +54.0     0         +5.9       4         0    37,333 (7,390)
`place_6 <place_6.rst>`_       global route   +36.5     0         +10.0      7         --   37,533 (--)
`place_7 <place_6.rst>`_       global route   +50.7     0         --         31        --   37,533 (--)
`place_8 <place_6.rst>`_       global route   +42.7     0         +9.8       3         --   37,533 (--)
`place_9 <place_6.rst>`_       global route   +45.0     0         +10.0      14        --   37,533 (--)
`place_10 <place_6.rst>`_      global route   +46.2     0         +10.0      1         --   37,533 (--)
`place_11 <place_6.rst>`_      global route   +38.8     0         +10.0      0         --   37,533 (--)
`route_12 <route_12.rst>`_     sign-off       +47.9     0         +8.2       0         0    37,533 (7,413)
`place_12 <place_12.rst>`_     global route   +37.4     0         +10.1      0         --   37,333 (--)
`route_13 <route_13.rst>`_     sign-off       +59.7     0         +6.1       0         0    37,333 (7,310)
`route_14 <route_14.rst>`_     sign-off       +50.9     0         +8.8       24        0    37,333 (7,412)
`route_15 <route_15.rst>`_     sign-off       +44.3     0         +7.1       0         0    37,533 (7,416)
`route_16 <route_16.rst>`_     sign-off       +56.8     0         +7.2       1         0    37,333 (7,364)
=============================  =============  ========  ========  =========  ========  ===  ==============

``place_3`` is ``place_2``'s flow on later RTL, and decided nothing, so it
has no record. Its worst paths are again ``satd_4x4`` rows to columns
(+31.2 ps), then ``satd_tag`` into ``cost_accumulate`` (+39.6 ps).
Overflow is the final overflow of global placement. For the routed runs the
figures are sign-off's, on extracted parasitics with propagated clocks: setup
at SS, hold at the worst corner (FF), overflow in tracks at the end of global
route, and DRC as the router's checker and the kit's deck count it. Their cell
area is that of the routed layout, fill and taps aside. The whole sign-off of
``route_2`` is in `its sign-off record <signoff_1.rst>`_, and that of
``route_3``, on the RTL with registered filter sums, in `the second sign-off
record <signoff_2.rst>`_. ``cts_4a`` and ``route_4`` took the outline fixed at
RTL freeze and changed the scan order and the hold repair; ``route_4`` passed
sign-off timing and failed the final netlist comparisons, and ``route_5``
mended that and passed the whole sign-off (`its record <route_5.rst>`_, and
`the recorded run <signoff_3.rst>`_). Release 1.0 was built and signed off
from a clean checkout (`release_1 <release_1.rst>`_), and its hand-off views
are in `handoff_1 <handoff_1.rst>`_. The gated RTL of release 1.1 went through six layouts timed by sign-off's
slack, clocks, electrical and power checks alone (``gate_1`` to ``gate_6``,
`their record <gating.rst>`_), and ``route_6`` is ``gate_6`` built again
from a clean checkout and signed off in full (`the record of route_6 <route_6.rst>`_,
`its release run <release_2.rst>`_, `its hand-off views <handoff_2.rst>`_). Trials ``hold_1`` to ``hold_3`` took the
padding out of the hold repair and dropped a power recovery step that raised
the SLVT count (`the hold trials' record <hold_repair.rst>`_), and
``route_7`` is ``hold_3`` built again from a clean checkout and signed off
in full, the layout of release 1.1 (`the record of route_7 <route_7.rst>`_,
`the recorded sign-off of route_7 <signoff_5.rst>`_, `the release run of
route_7 <release_3.rst>`_, `the hand-off views of route_7 <handoff_3.rst>`_). Power records are in
`power_1 <power_1.rst>`_ (release 1.0), `power_2 <power_2.rst>`_
(``route_6``) and `power_3 <power_3.rst>`_ (release 1.1, ``route_7``), the proof against release 1.0's RTL in
`equiv_3 <equiv_3.rst>`_, and the equivalence runs of two surviving mutants
in `mutant_equiv_1 <mutant_equiv_1.rst>`_. The surviving mutants of release
2.0's draw, the slot fill check that catches two of them and the equivalence
runs of the others are in `mutants_2 <mutants_2.rst>`_, and the assertions,
proofs and equivalence run behind mutants 30 and 109 in
`mutant_equiv_2 <mutant_equiv_2.rst>`_. ``eco_1`` is the layout of
release 1.2, ``route_7`` rebuilt from its commit and patched with the
``REFINE_WINS`` change by the ECO stage (`the record of eco_1 <eco_1.rst>`_,
`the recorded sign-off of eco_1 <signoff_6.rst>`_, `the power of eco_1 <power_4.rst>`_, `the
hand-off views of eco_1 <handoff_4.rst>`_, `the release run of eco_1 <release_4.rst>`_). Its
incremental global route reported an overflow of 11, then 13, before
rerouting the nets around it and reported no final figure, so the table
gives none; detailed routing ended with no violation. The equivalence check of the placed netlist gave no
answer in its first attempts (`equiv_1 <equiv_1.rst>`_) and a full
proof once the RTL's unknown values were left free (`equiv_2 <equiv_2.rst>`_).
``eco_2`` is the layout of release 1.3, ``eco_1`` rebuilt from its commit
and patched in metal alone from seven spare gates (`the record of eco_2
<eco_2.rst>`_, `the recorded sign-off of eco_2 <signoff_7.rst>`_, `the
hand-off views of eco_2 <handoff_5.rst>`_, `the release run of eco_2
<release_5.rst>`_; the flow steps changed for it in `flow_steps
<flow_steps.rst>`_). Its 17 touched nets were routed alone, with every other net
held, so it has no global-route overflow figure of the whole layout either.

From ``place_4`` on, ``clk`` runs at 833 ps (release 2.0, the 1.2 GHz
grade). ``place_4`` is release 1.3's RTL at that period, the trial that
chose the change (`the record of place_4 <place_4.rst>`_). ``place_5`` adds the
registered filter half sums and the cut of ``scan_en``'s setup in the
layout, and ``route_8`` is ``place_5`` routed and timed by sign-off's slack,
electrical, power and clock checks (`the record of place_5 and route_8
<place_5.rst>`_). ``route_9`` and ``route_10`` raise the repairs' setup
margin to 30 ps and keep release 1.3's pins; ``route_10`` adds the spare
clusters (`the record of route_9 and route_10 <route_9.rst>`_). ``route_11`` is the layout of
release 2.0, with the half sums registered in their ranges, and its
recorded sign-off passed (`the record of route_11 <route_11.rst>`_, `the
release run of route_11 <release_6.rst>`_, `the hand-off views of route_11
<handoff_6.rst>`_). On ``route_11`` the RTL comparison's prover ran past
sign-off's default time-out, and with four times the time-outs the points
left to random runs fell from 849 to 371, with the layout unchanged (`the
record of the RTL comparison points <rtl_points_1.rst>`_).
Overflow for these runs is the total congestion of the global route's last
report (gcell edges over their adjusted capacity, all with free tracks).

From ``place_6`` on, runs of the 3:1 derivative (release 2.1) take release
2.0's netlist into the outline of ``OUTLINE=3x1``; their slack and hold
are those after the clock tree. ``place_6`` is the plan as reviewed, and
``place_7`` to ``place_11`` change the floorplan one step at a time until
global route leaves no edge over its capacity (`the record of the trial
<place_6.rst>`_); ``place_7`` and ``place_9`` ran at four threads.
``route_12`` is ``place_11`` routed, the derivative's layout, and its
recorded sign-off passed (`the record of route_12 <route_12.rst>`_).
Release 2.1 was built and signed off at both levels from a clean checkout
(`the release run of release 2.1 <release_7.rst>`_, `the hand-off views of
both outlines <handoff_7.rst>`_).

``place_12`` is the trial of release 2.2's variant with two 256x256
prediction macros, its own netlist in release 2.0's outline
(``OUTLINE=256x256``); its slack and hold are those after the clock tree.
Global route left no edge over its capacity, so the floorplan went to
detailed routing unchanged (`the record of the variant's trial <place_12.rst>`_).
``route_13`` is the variant's layout, and its recorded sign-off passed (`the
record of route_13 <route_13.rst>`_, `the verification of the variant
<variant_verification_1.rst>`_). Release 2.2 was built and signed off at
the three levels from a clean checkout (`the release run of release 2.2
<release_8.rst>`_, `the hand-off views of the three layouts
<handoff_8.rst>`_).

``route_14``, ``route_15`` and ``route_16`` are the layouts of release 2.3,
in which a kill stops its pair's reads on the next cycle: the 5:1 outline,
the 3:1 outline and the variant, each with release 2.2's flow, plan and
settings for its outline. Their recorded sign-offs passed in one ``make
signoff SIGNOFF_FLAGS=--record`` run from a clean clone (`the record of
route_14 <route_14.rst>`_, `the record of route_15 <route_15.rst>`_, `the
record of route_16 <route_16.rst>`_), and their stock DRC markers are kept
in drc_route_14.txt, drc_route_15.txt and drc_route_16.txt.

Releases
--------

Releases 1.0 to 1.3 ran ``clk`` at 1.0 GHz with their own limits, and from
release 2.0 on ``clk`` runs at 833 ps. Each release rebuilds from its own
commit with ``git checkout`` and ``make signoff``, with its own scripts and
the limits of that commit. The verdict is that of ``signoff run
signoff/NAME.toml --release`` in the release run, for each level.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - layout runs
     - release run; hand-off views
     - ``--release`` verdict
   * - 1.0
     - 3cf2201
     - ``route_5``
     - `release_1 <release_1.rst>`_; `handoff_1 <handoff_1.rst>`_
     - SIGNOFF PASS, 30 passed (``frozen`` not applicable)
   * - 1.1, first build
     - 4c512ee
     - ``route_6``
     - `release_2 <release_2.rst>`_; `handoff_2 <handoff_2.rst>`_
     - SIGNOFF PASS, 30 passed (``frozen`` not applicable)
   * - 1.1
     - 07f72be
     - ``route_7``
     - `release_3 <release_3.rst>`_; `handoff_3 <handoff_3.rst>`_
     - SIGNOFF PASS, 30 passed (``frozen`` not applicable)
   * - 1.2
     - c05da5f
     - ``eco_1``
     - `release_4 <release_4.rst>`_; `handoff_4 <handoff_4.rst>`_
     - SIGNOFF PASS, 31 passed
   * - 1.3
     - 19dc33f
     - ``eco_2``
     - `release_5 <release_5.rst>`_; `handoff_5 <handoff_5.rst>`_
     - SIGNOFF PASS, 31 passed
   * - 2.0
     - a294aea
     - ``route_11``
     - `release_6 <release_6.rst>`_; `handoff_6 <handoff_6.rst>`_
     - SIGNOFF PASS, 31 passed
   * - 2.1
     - 85118c1
     - ``route_11``, ``route_12``
     - `release_7 <release_7.rst>`_; `handoff_7 <handoff_7.rst>`_
     - SIGNOFF PASS at both levels, 31 passed each
   * - 2.2
     - 3c5670d
     - ``route_11``, ``route_12``, ``route_13``
     - `release_8 <release_8.rst>`_; `handoff_8 <handoff_8.rst>`_
     - SIGNOFF PASS at the three levels, 31 passed each
   * - 2.3
     - bc8b624
     - ``route_14``, ``route_15``, ``route_16``
     - `release_9 <release_9.rst>`_; `handoff_9 <handoff_9.rst>`_
     - SIGNOFF PASS at the three levels, 31 passed each

Release 1.1 was first released as commit 4c512ee with the layout of
``route_6``, and released again as commit 07f72be with ``route_7``, which
took the padding out of the hold repair. Release 2.0 laid release 1.3's
design out afresh at 833 ps with one RTL change, the filters' registered
half sums. Release 2.1 adds the 3:1 derivative and changes no RTL. Release
2.2 adds the variant with two 256x256 prediction macros, whose
``pred_store`` and memory wrapper are files of its own, and assertions in
``cu_control`` and ``pair_issue`` that leave the synthesized netlist byte for
byte as it was. Built from release 2.2's checkout, the 5:1 and 3:1 layouts
are ``route_11``'s and ``route_12``'s final DEFs byte for byte (sha256
dea576d2... and 53b0993e...). ``make start`` in the checkout builds release
1.3's layout from its commit, which builds releases 1.2 and 1.1 in turn, and
``make start_2_0`` builds release 2.0's. These are the starts of the
``frozen`` checks.

From a clean checkout of release 2.1, ``make signoff`` built both outlines
and gave SIGNOFF PASS at both levels, 31 passed each, in 92 minutes, with
the block's own checks passing after each (the scan shift simulation
through all 16 chains, the E7 loop report with its +25 ps target,
port-register skew, the four-state reset check, the outline, macro
orientation and pin faces, pin sides, routing layers, SLVT share and scan
chain structure). The rebuild gave the final DEFs of ``route_11`` and
``route_12`` byte for byte, and ``make handoff`` wrote and read back the
views of both outlines at 833 ps with no view showing a negative slack that
sign-off does not.

From a clean clone of release 2.2, ``make signoff`` built the three layouts
and gave SIGNOFF PASS at each level in 78 minutes, 30 passed each, with
``lock`` not applicable because no locked copy of the limits lay beside the
clone. The block's own checks passed after each, the memory derate report
among them. The ``--release`` runs, from a clean clone beside the locked
limits, passed ``lock`` as well.


Release 2.3 changes the RTL so that a kill stops its pair's reads on the
next cycle, and lays out the three levels afresh (``route_14``,
``route_15``, ``route_16``). From a clean clone of it beside the locked
limits, ``make signoff SIGNOFF_FLAGS=--release`` built the starts and the
three layouts and gave SIGNOFF PASS with the release bars at each level in
43 minutes, 31 passed each, with the block's own checks passing after each.
The final DEFs were those of the three recorded sign-offs byte for byte
(`the release run of release 2.3 <release_9.rst>`_, `the hand-off views
of release 2.3 <handoff_9.rst>`_). The equivalence runs of the surviving mutants on its RTL,
which now prove mutant 109 equal as well, are in `mutant_equiv_3
<mutant_equiv_3.rst>`_.