bipred_eval known weaknesses and open items
===========================================

Release 2.3 of ``bipred_eval`` (commit bc8b624) is signed off at its three
levels, and this document holds what stays open or weak in it, for the
engineer who takes over the block. Its layouts are ``route_14`` (5:1
outline), ``route_15`` (3:1 outline) and ``route_16`` (variant). Each item
gives its cause, the run record or document that shows it and the release
whose work found it.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 40 32 20 8

   * - item
     - cause
     - record
     - release
   * - Hold at FF is +8.8 ps on the 5:1 layout, +7.1 ps on the 3:1 layout
       and +7.2 ps on the variant. Each worst end is a scan path, into an L0
       operand register on the 5:1 layout, into the original link buffer on
       the 3:1 layout and in the ring node on the variant. All three repair
       with the same 10 ps margin.
     - Each hold repair pads only the ends under its margin, so more ends
       sit near it than on release 1.0's ``route_5``, and sign-off times
       the extracted layout.
     - runs/route_14.rst, runs/route_15.rst and runs/route_16.rst

       doc/specification.rst, "Hold repair margin"
     - 2.0, 2.1 (3:1), 2.2 (variant)
   * - The 10 ps margin rests on the drift measured up to release 1.2. The
       0.1% point of the register inputs' drift from the repair's estimate
       to sign-off was 10.2 ps on ``route_7``, 0.2 ps beyond the margin,
       and 10.0 ps on ``eco_1``. No record gives the drift of ``route_14``,
       ``route_15`` or ``route_16`` (``make hold_drift``), whose hold at FF
       lies 1.2 to 2.9 ps under the margin.
     - Drift grows with the length of a path. The ends that drift by more
       than 10 ps had 33 to 59 ps at the repair, and the ends within 20 ps
       at the repair drift by at most 5.0 ps (``route_7``) and 5.8 ps
       (``eco_1``).
     - doc/specification.rst, "Hold repair margin"

       runs/route_14.rst, runs/route_15.rst and runs/route_16.rst, each in
       "Not checked"
     - 1.1
   * - Hold inside the block was timed with the block alone. No flat timing
       of the block in a top was run, so the FF margins of +8.8, +7.1 and
       +7.2 ps are the block's alone. A top that times the block flat must
       check hold on the block's internal paths at FF.
     - Flat timing with the final netlist and SPEF under the top's clock
       driver and wires can read internal hold some picoseconds worse than
       the block alone.
     - doc/integration.rst, "Hand-off views"
     - 2.2
   * - Some hand-off views read setup above sign-off. On the 3:1 layout the
       functional Liberty view reads 1.1 ps above at FF (1.112 ps) and the
       SDC view 1.2 ps above at TT (1.220 ps). On the variant the functional
       Liberty view reads 2.2 ps above at TT (2.172 ps) and the SDC view
       1.0 ps (0.965 ps). On the 5:1 layout only the functional Liberty view
       reads above, by 0.037 ps at TT. At SS every view reads setup at or
       below sign-off. Hold in the views lies up to 0.030 ps above sign-off,
       and on the variant above it at every corner. No view was read in a
       tool other than the one that wrote it.
     - The records give no cause. The integration notes give the margin that
       a top keeps on each layout.
     - runs/handoff_9.rst, runs/handoff_4.rst and runs/handoff_5.rst (one
       tool)

       doc/integration.rst, "5:1 outline (bipred_eval)", "3:1 outline
       (bipred_eval_3x1)" and "Variant with two 256x256 prediction macros
       (bipred_eval_256x256)"
     - 2.0, 2.2 (variant), 2.3 (3:1), 1.2 (one tool)
   * - The scan enable tree is slower than in release 1.3. In sign-off's
       shift timing ``scan_en`` leaves 1,541.0 ps of the 5 ns shift period
       at SS on the 5:1 layout, 1,662.5 ps on the 3:1 layout and 1,799.9 ps
       on the variant, against 2,367.5 ps in release 1.3. Until release 2.1
       ``make scan_enable_report`` timed ideal clocks and quoted 1,461.6 ps
       for ``route_11``. It now times the tree (``CLOCK_TREE=1``).
     - The layout no longer repairs ``scan_en``'s setup, which its
       constraints cut from release 2.0 on. ``scan_en`` switches only in
       shift, where sign-off's shift timing times it.
     - runs/route_14.rst, runs/route_15.rst and runs/route_16.rst

       doc/specification.rst, "Release 2.0"
     - 2.0
   * - The E7 loop's margin (+85.3 ps on ``route_14``, +76.3 ps on
       ``route_15``, +114.4 ps on ``route_16``) rests on the synthesized
       netlist. With the same ``cost_accumulate`` RTL it had +16.3 ps at
       placement in the trial and +96.5 ps once the filter paths were gone.
       The loop now includes the kill's path to the macros' read pins and
       clock gate enables, whose slack is +134.3, +96.1 and +124.9 ps.
       ``make signoff`` fails below +25 ps.
     - Dropping the carry-save form of the loop rests on one synthesis
       result.
     - doc/design_review.rst, row V4

       runs/route_14.rst, runs/route_15.rst and runs/route_16.rst
     - 2.0
   * - Setup at SS is set by the timing repair after the clock tree and
       moves by up to 17 ps between runs that differ only slightly. On the
       placements of ``route_3`` and ``route_5``, rebuilt with the flows of
       both, it ranged from 37 to 54 ps. The spread was measured at 1.0 GHz
       on these placements of release 1.0.
     - Not traced. Neither the narrower core nor clock skew nor hold buffers
       accounted for the fall from 54.2 ps (``route_3``) to 45.5 ps
       (``route_5``).
     - doc/specification.rst, "Power"

       runs/route_5.rst
     - 1.0

Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 40 32 20 8

   * - item
     - cause
     - record
     - release
   * - The variant's ``pred_store`` is proved equal to the 5:1 design's only
       in the cycles after a capture since the last reset (``make
       pred_store_proof``). Between a reset and the next capture the two
       hold different stale operands, and that the top never uses the
       operands then rests on the ``core_reset`` comparison and on
       reasoning, not on proof. The proof also holds ``scan_en`` at 0 and
       assumes the slot lists that ``pair_issue`` asserts.
     - The operand registers load during reset, and the 5:1 design's mux
       picks a macro by the last read list while the variant has one macro
       per list. A proof from the first capture on failed at step 9.
     - runs/variant_verification_1.rst, "Unit proof"
     - 2.2
   * - The port-transfer comparison (``make transfer_compare``) covers only
       the inputs of the twelve bench runs and the resets that they make.
     - It compares simulations of the bench's inputs and is no proof over
       every input.
     - runs/variant_verification_1.rst, "Port comparison"

       doc/specification.rst, "Verification of the variant"
     - 2.2
   * - Three mutants of the sign-off draw survive, the same three as in
       release 2.2. Mutant 30 writes the pairwise-average entry outside its
       step, mutant 98 loads the CU-end base register without its start
       condition, and mutant 109 runs the tag counter 0, 1, 0, 1. Mutants 98
       and 109 are proved equal to release 2.3's RTL on the control core by
       ``make mutant_equiv`` (jobs m98 and m108). The invariant that mutant
       30 rests on is the assertion ``average_step_busy`` of ``cu_control``,
       checked in every bench run and proved on its module by ``make
       assert_proof``, and that the mutant changes no output rests on this
       proof and the specification's reasoning. All three are listed in
       tb/pending.
       Mutants 0 and 20, which kept an L0 slot from its release, are caught
       by the slot fill of the ``ring_regs`` run, which checks the cycle of a
       result beat.
     - None of the three changes a port output, and the equivalence checker
       gives no answer for 30 (see `Tools' limits`_).
     - runs/mutants_2.rst, runs/mutant_equiv_3.rst and runs/route_14.rst

       doc/specification.rst, "Memories"
     - 2.0
   * - The variant's mutant draw leaves mutants 31, 98 and 109, the same
       changes as release 2.0's 30, 98 and 109, in files that the variant
       does not change. They are listed in tb/pending with their traces.
       The equivalence jobs were not run on the variant, whose control core
       is the same, so 98 and 109 rest on jobs m98 and m108 of the 5:1 RTL.
     - None changes a port output. The twelve bench runs on the mutated
       build show no port difference in any cycle.
     - runs/variant_verification_1.rst, "Mutant draw"
     - 2.2
   * - The proofs of ``pair_issue``'s assertions rest on two facts of the
       top that are read from the RTL and not proved: a kill carries the tag
       of the block that the accumulator took in the cycle before, and no
       pair is offered in the four cycles after a reset. The live tag
       compare of ``cost_accumulate`` rests on its assertion
       ``a_no_interleave``, which only the bench checks.
     - Each proof covers one module, and the step from the invariants to
       unchanged outputs is reasoning.
     - runs/mutant_equiv_2.rst, "Proofs" and "Limits"
     - 2.2
   * - No test checks that a clock gate's test enable follows ``scan_en``
       in functional mode. A mutant that holds a gate's test enable at 1
       keeps the gate open and changes no output. One survived the draw of
       release 1.1 (the scan enable of a SATD gate) and one that of release
       1.3 (``satd_4x4``'s column clock gate). None survived the draws from
       release 2.0 on, and no better test was made.
     - The bench sees only the ports, and such a check would have to look
       inside the block in both RTL and netlist runs.
     - runs/signoff_5.rst and runs/signoff_7.rst

       doc/specification.rst, "Memories"
     - 1.1
   * - The memory derate report (``make memory_read_report``) has its
       planted fault in the variant's configuration alone
       (``memory_derate_dropped``, signoff/bipred_eval_256x256.toml), so on
       the 5:1 and 3:1 levels sign-off does not see it fail. Every other
       own check has its planted fault at each level.
     - The fault was written with the variant, for its new macro's derate
       (design review M1), and no fault of the other two masters was added
       to the 5:1 and 3:1 configurations.
     - doc/flow.rst, "Own checks after sign-off"
     - 2.2
   * - The RTL leaves unknown values in unreachable arms (a coefficient
       table row beyond phase 8, default arms of some multiplexers). The
       equivalence job lets the netlist take any value there, as synthesis
       did.
     - The RTL gives these arms no value. A job that holds the netlist to
       every such value ends with no answer.
     - tools/README.rst, "Equivalence"

       runs/equiv_2.rst
     - 1.0

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 40 32 20 8

   * - item
     - cause
     - record
     - release
   * - The variant's placement does not follow the plan's places.
       ``interp_pack`` (median x 298.5 um) and all six vertical filters stand
       in the evaluator band. ``cost_accumulate``, ``rank_three`` and
       ``result_out`` stand west of the band, beside and below ``u_pred_l0``
       (median x 178.9 to 192.1 um, at most 1% of their cells in the band),
       where the 5:1 layout has the E7 loop, and the result link buffer is
       spread along the south rows from below ``u_pred_l0`` to the result
       pins. The L0 read nets cross the band (longest 72.8 um against 14.2 um
       on the 5:1 layout). Timing is met with these places, and the read
       paths keep over 570 ps at SS.
     - No region holds these units, since a region keeps the repair and
       hold buffers at the macro pins out. The placer draws ``interp_pack``
       into the band beside both macros' write pins. Why the E7 loop left
       the band, where it stood on ``route_13``, was not traced.
     - runs/route_16.rst, with scripts/unit_places.py and
       scripts/wire_report.py on its final DEF

       runs/place_12.rst

       doc/specification.rst, "Floorplan of the variant"
     - 2.2, 2.3 (E7 loop)
   * - On the 3:1 layout the prediction read nets run up to 86.4 um (median
       56.3 um), against 14.2 um at most on the 5:1 layout, and
       ``cost_accumulate`` stands mostly west of the evaluator band, in the
       rows between ``u_pred_0`` and ``u_pred_1`` (median x 201.0 um, 21% of
       its cells in the band). Timing is met with these places, and the
       prediction read paths keep at least 517 ps at SS.
     - The upper prediction macros' read pins lie at the north edge and
       their capture registers near the band's middle. No placement region
       holds the evaluator, because a region keeps the repair and hold
       buffers at the macro pins out.
     - runs/route_15.rst, with scripts/unit_places.py and
       scripts/wire_report.py on its final DEF

       doc/specification.rst, "Floorplan of the derivative"
     - 2.1
   * - The variant's share of SLVT cells rose from 16.5% on ``route_13`` to
       24.1% on ``route_16`` (11,458 of 47,496 cells), within the 32% limit,
       and that of its E7 loop from 5.6% to 15.0%. On the 5:1 and 3:1
       layouts the share fell, to 15.5% and 8.6%. The placement's repair
       already left 18.6% of the variant's cells SLVT, against 7.2% on the
       5:1 placement, and the repairs after the tree and at global route
       added the rest.
     - Not traced.
     - runs/route_16.rst
     - 2.3
   * - Synthesis of release 2.3's RTL gives 42,603 cells for the 5:1 and
       3:1 layouts, 651 fewer than release 2.2's netlist, although the
       change adds a select in front of each macro's address and chip
       enable. The variant's netlist has 55 fewer than before (42,733). The
       laid-out cell area of the 5:1 layout is 22 um2 larger than
       ``route_11``'s (7,412 against 7,390 um2).
     - Not traced.
     - runs/route_14.rst and runs/route_16.rst
     - 2.3
   * - The layout is built with six threads, and at another thread count it
       comes out slightly different. The 5:1 and 3:1 layouts read one
       synthesized netlist, so a synthesis at another count rebuilds both.
     - The router repeats a layout exactly only at a fixed thread count.
     - tools/README.rst, "Versions"

       runs/route_6.rst
     - 1.1
   * - The ECO stage of release 1.3 (flow/eco.mk, ``LAYOUT_VARIANT=eco``)
       stays in the flow for a later metal-only change of the 5:1 outline,
       but has not been run with release 1.3's layout as its start.
     - No release since 1.3 has made a metal-only change.
     - doc/specification.rst, "ECO of release 1.3"

       runs/eco_2.rst
     - 2.0
   * - The spare flops are plain flops outside the scan chains, with their
       clocks tied low. A metal-only change that takes one into use must
       also take it into scan or list it.
     - The spare clusters are added after global placement, once the scan
       chains are stitched.
     - doc/integration.rst, "Spare cells"
     - 1.2
   * - Why the power recovery step after the clock tree, which changed no
       cell, made the later global-route repair leave 6,525 SLVT cells
       instead of 3,947 is not known. The step is gone from the flow.
     - Not traced. The saved tree databases with and without the step held
       the same cells, masters and places, but the run with it leaves the
       saved database different in what the repair reads beyond the cells.
     - runs/hold_repair.rst

       doc/specification.rst, "Power"
     - 1.1

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 40 32 20 8

   * - item
     - cause
     - record
     - release
   * - Memory power and every memory-related timing figure rest on
       typical-only views with a 10% derate and the limits' assumed power,
       so they are estimates. The views give every macro input a hold time
       of exactly 50 ps and charge every clock edge the same energy,
       although the macros' clocks are gated by their chip enables.
     - The fakeram macros have a typical view only.
     - doc/integration.rst, "Estimates"

       runs/route_14.rst, runs/route_15.rst and runs/route_16.rst
     - 1.0
   * - The power of each 256x256 macro is an assumed 8 mW, an estimate, on
       which the variant's 65.89 mW and 72.4 nJ per CU rest.
     - The requirements give no power for the 256x256 macro. The figure is
       the 4 mW of the 256x128 macro scaled by width.
     - doc/specification.rst, "Memory power"

       runs/route_16.rst
     - 2.2
   * - With their clocks gated, the behavioural memory models keep their
       read data through idle cycles instead of making it unknown, so a
       consumer that read a cycle late would not show up as unknown in
       simulation. The bench's bit-exact results cover the data that is
       used.
     - The models make the read data unknown after a clocked cycle without
       a read, and the gate no longer clocks them in such a cycle.
     - doc/specification.rst, "Memories"

       doc/design_review.rst, row G6
     - 1.1

Interface and registers
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 32 20 8

   * - item
     - cause
     - record
     - release
   * - After a ring reset ``LIMITS_PENDING`` reads 0 while the core keeps
       the limits of before the reset and the ring's registers read their
       reset values. Software must write both limits again after a ring
       reset.
     - A ring reset returns the ring's registers to their reset values but
       leaves the core's copy of the limits.
     - doc/interface.rst, "Limits pending"
     - 1.3
   * - The ``limit_pending`` term of that bit is reached only by a phase of
       ``test=ring_regs`` that runs ``clk`` slower than ``ring_clk``, and
       that phase checks only what holds at any ratio, not the edge
       numbers.
     - At the specified clock ratios no write waits for a transfer.
     - doc/design_review.rst, row L4

       doc/interface.rst, "Limits pending"
     - 1.3
   * - The fetch's first ring edge after a core reset can move by one edge
       with the synchronizer's sampling, and no bench run sees that edge
       move.
     - The bench places its reset releases away from clock edges.
     - doc/interface.rst, "Limits pending"

       tb/bipred_eval_tb.sv
     - 1.3
   * - The limit-timing bench run (``limit_timing_20``) runs the ring clock
       at 50 MHz, below the interface's maximum.
     - At 100 MHz a late limit transfer still meets the 16-cycle rule.
     - design.json
     - 1.0
   * - The proof that the status counters wrap at 2^32 is a bounded proof
       on ``ring_sync`` alone at a fixed 2:1 clock ratio (``make
       wrap_proof``).
     - The bench cannot reach the wrap.
     - doc/design_review.rst, row E13
     - 1.2

Tools' limits
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 32 20 8

   * - item
     - cause
     - record
     - release
   * - The DRC deck runs on 82 of the 5:1 die's 410 windows, 84 of the 3:1
       die's 420 and 82 of the variant's 410, so the stock markers kept in
       runs/drc_route_14.txt, runs/drc_route_15.txt and
       runs/drc_route_16.txt are those of the windows drawn.
     - The sign-off command draws these windows.
     - runs/route_14.rst, runs/route_15.rst and runs/route_16.rst, each in
       "Stock DRC markers"
     - 1.0
   * - Sign-off's RTL comparison passes, but some compare points rest on 64
       random runs of 20,000 cycles rather than on proof: 356 of 27,453 on
       ``route_14`` and on ``route_15`` and 351 of 26,883 on ``route_16``,
       against 5 in release 1.3. On the 5:1 and 3:1 layouts the points left
       are 354 bits of the filters' half-sum registers and 2 of
       ``u_satd_4x4``, and on the variant 346 and 5. ``make equiv`` proved
       ``route_11``'s final netlist equal to the 2.0 RTL, which covers these
       registers through the outputs and memory pins that they reach, not
       one by one. For release 2.3 continuous integration's ``make equiv``
       proves each placed netlist in the same way, and sign-off's ``equiv``
       holds each final netlist to its synthesized one.
     - The check's prover needs about 4.5 minutes on release 2.0, and the
       default time-out stopped it. With ``patience = 4`` it finishes, but
       its conflict bound does not decide these points (``patience = 8``
       left the same). Synthesis at 833 ps built these sums from fewer full
       adders than at 1.0 ns. A change there would alter the layout, so it
       was not tried.
     - runs/rtl_points_1.rst, "Cause"

       runs/route_14.rst, runs/route_15.rst and runs/route_16.rst
     - 2.0
   * - The equivalence checker gives no answer for mutant 30 (job m30 of
       ``make mutant_equiv``), so the target still ends FAIL. On release
       2.3's RTL m30 was undecided after 994 s. Job m108, undecided on
       release 2.2's RTL, proves mutant 109 equal on release 2.3's in 390 s
       with the same hints, and why it now closes was not traced. What
       mutant 30 rests on instead is under `Verification`_.
     - The checker's search ends without an answer.
     - runs/mutant_equiv_3.rst

       runs/mutant_equiv_2.rst, runs/mutant_equiv_1.rst and
       runs/mutants_2.rst
     - 2.1
   * - ``make rtl_equiv`` proves the synthesized netlist of release 1.1
       against release 1.0's RTL. On the netlists of releases 1.2 to 2.1 it
       fails by design, at the changed registers.
     - Its reference is release 1.0's RTL, and later releases changed
       registers (``REFINE_WINS`` in 1.2, ``LIMITS_PENDING`` in 1.3, the
       filters' registered half sums in 2.0).
     - tools/README.rst, "Equivalence"

       runs/equiv_3.rst
     - 1.2
   * - The memory gates are not proved equal to release 1.0. ``make
       rtl_equiv`` proves release 1.1's netlist with the memory clock pins
       moved back to ``clk``. The gates rest on the bench, the wrappers'
       assertion (``edge_enabled``) and the memory model's rule that a cycle
       without the chip enable changes nothing.
     - The equivalence checker compares memories as black boxes and does
       not fold a gate into a box's clock pin. With the gates in place the
       run ends not equivalent at exactly the nine memory clock pins.
     - runs/equiv_3.rst

       tools/README.rst, "Equivalence"

       doc/design_review.rst, row G4
     - 1.1
   * - The registers that an ECO changes are found by cone analysis
       (flow/eco_cones.py) and random patterns, not by proof. Sign-off's
       equivalence of the patched layout with the new netlist shows that
       none was missed.
     - The equivalence checker gave no answer on release 1.1's netlist
       against the 1.2 RTL, with 97 registers of the reference without a
       partner, after 833 s.
     - tools/README.rst, "ECO"
     - 1.2
