Design review
=============

The plan was reviewed by readers who had only the requirements and the plan.
They worked concrete cases through it and reported faults that they could
show. A second review of the plan followed with five further cases (S1 to
S5). The change of the clock plan for release 1.1 (memory clock gates, new
register gates, memory clock insertion) was reviewed before it was built by a
reader with no part in it, who had the requirements, the specification and
the proposed change, worked its cases through the RTL and scripts, and ran
timing on release 1.0's layout and small simulations of the changed units
(G1 to G8). The change of release 1.2 (the ``REFINE_WINS`` counter) and its
ECO plan were reviewed in the same way before either was built (E1 to E15):
the reader worked the cases of a snapshot in the cycle that queues a CU,
each reset alone in mid-traffic and in mid-snapshot, the wrap, CUs without
refinement, winner or neighbours, scan through the new registers and hold on
the new crossing, and ran a small simulation of the changed ``ring_sync``.
Two open items of that review, changes to flow commands hidden in the
scripts, were closed for release 1.3 (E16 and E17). The change of release 1.3 (``LIMITS_PENDING`` and the ``ID`` revision) and
its metal-only ECO plan were reviewed in the same way (L1 to L12): the reader
traced each case of the bit through the RTL edge by edge and in a small
simulation of ``ring_node`` and ``ring_sync`` at several clock ratios,
evaluated the patched netlist's next-state functions against the 1.3 RTL,
timed the new read paths on the patched layout in both modes, and compared
the start's and the result's DEF, netlist and scan chains.
The plan of release 2.0 (the 1.2 GHz grade: the filter change, the dropped
candidates and the layout settings) was reviewed before the release layout
was built by a reader with no part in it (V1 to V12). The reader had the
requirements, the specification and the proposal with its trial reports,
worked the E7 loop, the kill path, the read-issue count, the memory and port
paths, hold and scan, and power through gate by gate at SS and FF on the
routed layout of ``place_5`` (``route_8``), compared the old and new tap
filter in 400,000 cycles of simulation against a direct 8-tap model, and
read the Liberty tables.
The derivative of release 2.1 (the 3:1 outline) was reviewed twice before
its first layout run. The review of the plan's section on the derivative
checked its budgets (D1 to D3). The review of its floorplan, made with no
part in the plan and with the requirements, the specification and the
floorplan (the plan file and the floorplan script's output) in hand, worked
pins per edge, the stacked macros' pin faces and tracks, the kill and
operand buses at SS, the clock spine and port skew, the straps and IR drop,
and utilization by band through it, with release 2.0's routed layout for
measured figures (D4 to D10).
The variant of release 2.2 with two 256x256 prediction macros was reviewed
twice. The review of the plan's section on the variant (M1 to M5) checked
its memory masters, columns, power, kill and crossings. The review of the
specification's section on it, made with no part in the plan and with the
requirements, the specification, the RTL, the macro views, the constraints
and the floorplan script's output in hand, worked the memory map, writes
meeting reads, out-of-range slots, reset, scan and the macro clock gates,
the read and write paths, the result pins, the upside-down macros' tracks,
the kill, power, IR and utilization through it, with the trial placement
``place_12`` for measured figures and a side-by-side simulation of both
``pred_store`` units (N1 to N8).
The repair of release 2.3, which makes a kill stop its pair's reads on the
next cycle (K1), was reviewed before its layouts were signed off by a reader
with no part in it, who had the requirements, the specification with the
changed text and the RTL change. The reader worked a kill meeting a
prediction write, a kill with no pair waiting, kills at block 7 and later,
the tags and the rate table, the original's link writes, the operand
capture of both prediction stores, reset and scan through the RTL, checked
every macro's chip enable and address cycle by cycle against an issue model
written from the specification in 30 simulations of 20,000 cycles with
resets in mid-traffic, and timed the kill's paths on the three layouts
(K2 to K6).
Bench runs are named by their plusargs (``test=NAME``) and are defined
in tb/ and design.json. Every test and run named below has been run and
passes on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - R1
     - serious
     - A kill of pair P reaches issue after pair Q's first reads went out.
       Loading "the next pair" restarts Q (blocks counted twice) or skips Q.
     - A kill carries the killed pair's tag. Issue restarts only while still
       issuing that pair, and E7 drops blocks by tag.
     - ``test=kills`` (late kills, bit-exact ranking); assertion in
       ``cost_accumulate`` that every completed pair summed 16 blocks once
   * - R2
     - serious
     - A CU whose header gives zero words lets the next CU's words in at
       once, over columns still being read.
     - After a release a list accepts exactly the next CU's count, then
       refuses writes until that CU releases it.
     - ``test=window_rules`` (zero-count CUs, eager writer)
   * - R3
     - serious
     - Interleaved L0 and L1 words block the in-order link until L1 is
       released, and the CU period grows to about 1,940 cycles.
     - Interface rule: a CU's L0 words precede its L1 words. Other orders
       lose time but no data.
     - ``test=workload`` prints cycles_per_cu; ``test=window_rules`` sends
       reversed order and checks data
   * - R4
     - serious
     - Slots named by killed pairs are never freed, the last refinement
       block never gets a slot, L1 is never released.
     - A pair releases its claim when it completes, is killed or is skipped.
     - ``test=workload`` and ``test=backpressure`` with the bench watchdog;
       slot-leak assertion in ``cu_control``
   * - R5
     - serious
     - A CU with no costable pair waits for a winner forever; a CU with one
       pair has nothing for beats 2 and 3.
     - No winner means no refinement and both lists released after L1.
       Every CU sends three beats with a valid flag.
     - ``test=sparse`` (zero, one and two costable pairs; a winner whose
       eight neighbours are all skipped, five outside and three equal to
       costed pairs, since a winner inside the window keeps at least three
       neighbours inside)
   * - R6
     - serious
     - A core reset after 7 of 16 original blocks misaligns every later CU;
       ``res_valid`` falls under a stalled beat.
     - ``rst_n`` is the reset of the domain shared with the link partners.
       Links restart at CU 0 and a CU in flight is discarded.
     - ``test=core_reset`` (partners reset too, transfer in the first cycle
       after)
   * - R7
     - medium
     - A register behind a gate disabled in reset keeps X through a
       synchronous reset.
     - Every clock gate is enabled while its domain is in reset.
     - four-state reset simulation (scripts, ``make xcheck``)
   * - R8
     - medium
     - The pairwise average equals a combination and is costed once with
       the other rate.
     - The pairwise candidate is always costed as its own pair.
     - ``test=corner_values``
   * - R9
     - serious
     - Half-sample phases over a 1023/0 texture give 33,247, which wraps in
       16 bits and clips to 0.
     - Samples are stored minus 8,192 and averaged as
       ``(a0 + a1 + 16400) >> 5``.
     - model known-answer test; ``test=corner_values``
   * - R10
     - medium
     - Five lanes take 92 cycles like four; six take 69, not 62.
     - LANES is 4 or 6, with ``23 x ceil(16 / LANES)`` stated.
     - ``test=workload`` at the chosen LANES; synthesis cell counts in runs/
   * - R11
     - serious
     - Macros facing the same way leave pins against a neighbour's back with
       no room for capture and hold buffers.
     - Macros stand in facing pairs around channels of about 10 um.
     - runs/lanes.rst with the placement picture; scripts/check_macros.py
       (macro orientation and pin faces) in ``make place`` and CI
   * - R12
     - serious
     - At 5:1 and 54% the core is 87 to 89 um high, too low for the 84 um
       window macros with rows and halo.
     - Core height about 92 um, length from the area.
     - the outline recorded at RTL freeze (specification, section "RTL
       freeze"), 92.3 um high
   * - R13
     - medium
     - The scan swap and taps raise a core sized on the synthesized netlist
       to about 55.5%; hold buffers add thousands of cells.
     - Utilization measured after the swap and taps; LANES chosen from the
       trial placement's cell count; the outline fixed at RTL freeze.
     - scripts/check_outline.py in ``make place``, CI and ``make signoff``
       (outline held, starting utilization reported); cell counts of both
       lane counts in runs/lanes.rst
   * - S1
     - serious
     - A refined pairwise winner inherits the merge rate, so a refined pair
       ranks first with the wrong cost.
     - The pairwise descriptor carries an AMVP rate for refinement pairs of
       a pairwise winner; a combination winner's refinement pairs take its
       L0 plus L1 rates.
     - ``test=corner_values``
   * - S2
     - serious
     - The vectors that form the pairwise average are not identified, and
       the block averages the wrong ones.
     - The pairwise descriptor names, for each list, the two vectors to
       average; equal indices select one vector.
     - ``test=corner_values``, ``test=sparse`` (indices naming missing
       vectors)
   * - S3
     - serious
     - An asynchronous reset assertion reaches synchronous reset inputs at an
       arbitrary time and leaves a partly reset state that crosses to the
       other domain.
     - Both edges of each reset pass a plain two-flop synchronizer.
     - ``test=ring_reset``, ``test=core_reset``; crossings check at sign-off
   * - S4
     - medium
     - After a core reset alone the core evaluates with reset limits while
       the ring reads back the programmed ones.
     - After a core reset the core takes a fresh copy from the ring before
       the first header.
     - ``test=core_reset`` with a limit that cuts ranked pairs;
       ``test=limit_timing`` (limit writes around the fetch after a core
       reset)
   * - S5
     - serious
     - The header does not say which columns are valid after a slide, and an
       aligned word destroys live columns.
     - The window's extent around the collocated block is fixed (40 columns
       and 24 rows each side), and words that span old and new columns carry
       both.
     - ``test=workload`` and ``test=stalls`` (sliding windows with mixed
       words)
   * - G1
     - serious
     - ICGx1 driving a memory's 25 fF clock pin directly gives 237 ps of
       slew at TT against the 60 ps clock-pin limit, and the gate is a
       don't-use cell that no repair step resizes.
     - The layout sizes each memory gate to ICGx4 and places it beside the
       memory's clock pin (flow/post_cts.tcl).
     - sign-off's clocks (clock-pin slew) and electrical checks on the
       routed layouts of runs ``route_6`` and ``route_7``
   * - G2
     - minor
     - The proposed 60 ps memory clock lead cannot be reached from tree nets
       near the memories; a gate hung there clocks the memory later than
       before, so memory input hold gets worse.
     - The gates of each memory row share a branch: a buffer at the driver
       of an early tree net, chosen by timing for the lead; the lead is
       measured on the routed layout, and the hold buffers are counted by
       class.
     - ``make clock_report`` and scripts/hold_buffers.py on ``route_6``
       and ``route_7`` (runs/route_6.rst, runs/route_7.rst)
   * - G3
     - minor
     - Mutants of the new gate enables change no output: the table enable
       stuck at 1, and an OR made an XOR in the table enable and in the link
       buffer's output load; a memory gate enable stuck at 1 too.
     - Listed as equivalent in the specification, section "Memories". The
       sign-off draw of release 1.1 holds one such mutant (the scan enable
       of a SATD gate stuck at 1), which survives.
     - sign-off's mutant check of ``route_6`` and ``route_7`` (27 of 30
       caught in each)
   * - G4
     - minor
     - With memories compared as boxes and gates taken as enables, the
       equivalence checker cannot fold a gate into a box's clock pin.
     - ``make rtl_equiv`` proves the netlist with the memory clock pins
       moved back to clk; the wrapper assertion ``edge_enabled`` holds that
       no edge reaches a memory without its chip enable outside shift.
     - ``make rtl_equiv`` (runs/equiv_3.rst); all bench runs; the assertion
       was seen to fail with a gate enable tied high
   * - G5
     - minor
     - Port inputs now reach eight gate enables, clocked 40 to 46 ps ahead
       of the mean at FF; the port-register rule may count them.
     - The specification states that the 30 ps rule applies to registers
       and that gate enables on port paths are timed as data against the
       gate's own clock. scripts/port_skew.tcl was not extended to list them.
     - sign-off's clocks check, which passed on the trial layouts with the
       gates in place
   * - G6
     - note
     - The memory models no longer go unknown after an idle cycle, so a
       consumer that reads a cycle late is no longer shown as unknown.
     - Not fixed: the bench is locked. Listed as a weakness in the
       specification, section "Memories".
     - none; the bench's bit-exact results cover the data that is used
   * - G7
     - note
     - ``scan_en`` to the gates' SE pins is held constant in both sign-off
       modes and never timed.
     - The layout times ``scan_en`` against clk with hold repaired; its setup
       to the ring_clk registers is left out of the layout's view
       (the functional constraints). From release 1.2 the shift mode leaves it
       free and times it to every scan enable (E9).
     - sign-off's slack check in shift on the release 1.2 layout;
       ``make scan_enable_report``
   * - G8
     - note
     - The reset rule did not cover gates in front of registers without a
       reset, and the proposal said wrongly that no chain order changes.
     - The specification, section "Clocks, resets and modes", states which
       gates open in reset; chains are ordered by clock leaf after the tree
       in every run, and make handoff copies the chain report.
     - scan shift check and the chain report of ``route_6`` and ``route_7``
   * - E1
     - serious
     - In the runs that the plan reads 0x15 in (workload, core_reset,
       ring_reset) no CU has a refinement pair at rank 0, so a counter that
       never counts, or one without the valid term, passes.
     - The common counter check of every run reads 0x15 against the model.
       test=sparse gains a CU won by refinement pair 20 followed by a CU with
       every vector outside, which leaves rank 0 holding pair 20, and keeps a
       CU won by the pairwise pair 16. An assertion in ``cu_control``
       (``refine_win_event``) ties the event to the CU end.
     - ``test=kills`` (2 wins), ``test=sparse`` (1) and
       ``test=corner_values`` (1); a counter that never adds, a count
       without the valid term and a count from pair 16 were each seen to
       fail them
   * - E2
     - moderate
     - The chains are slices along the long axis, so inserting each new flop
       next to its nearest neighbours puts 64 of the 65 new clk flops into
       chain 0 (about 584 flops) against 520 and 521 in the others.
     - The new clk flops fill the shortest chains first, so every clk chain
       holds 525 flops and chain 0 holds 526. Each goes in after the flop of
       its chain nearest to it, and the long links are buffered by the ECO's
       repair of slew and capacitance.
     - scripts/check_scan.py and ``make scan_shift`` on the ECO netlist;
       sign-off's electrical and slack checks in shift
   * - E3
     - minor
     - The ECO would leave scan_chains.txt and the chain table of the
       integration notes as they were.
     - The ECO writes the chain report of the patched layout, which becomes
       build/final/scan_chains.txt, and the integration notes give the new
       lengths and polarities.
     - ``make scan_shift`` with the ECO's chain report; the fault
       ``scan_flop_skipped``
   * - E4
     - moderate
     - The frozen check would count all fill, the old hold cells and any
       buffer that repair removes, and repair at a 10 ps margin would pad
       existing ends across the block.
     - Fill comes back under its own name and place wherever no new cell
       stands, and the check counts no fill. Start cells are locked and
       dont_touch during repair, and so are the start nets but for the
       touched ones and the inputs of registers on a clock leaf that took
       new registers. Repair removes, clones and swaps nothing. The except
       list comes from the cells removed in a trial run.
     - sign-off's frozen check: no start cell moved or resized, 192 removed,
       each named
   * - E5
     - moderate
     - The plan repaired after detailed routing and started the incremental
       route after the edits, and the 10 ps margin was not derived for an
       ECO.
     - One session opens the incremental route before the edits, then
       patches, places, hooks up clock and scan, closes the route, repairs
       on the global-route estimate with start cells held, routes in detail,
       fills and connects supplies, with a database after each step. The
       drift of the ECO is measured as for the whole layouts (specification,
       "Hold repair margin").
     - sign-off's slack check on the ECO layout; ``make hold_drift`` on the
       ECO's repair database
   * - E6
     - moderate
     - Leaves matched by register name would hang copied gates on the root
       of a buffered register output or straight on an input port, past its
       port buffer (ring_out's cone reads ring_in).
     - A copied cone reads each register or port where the old cone of the
       same registers read it (231 such taps), and a port otherwise behind
       its port buffer. Slew and capacitance of the new nets are repaired.
     - sign-off's electrical and equiv checks on the ECO layout
   * - E7
     - minor
     - The registers whose next state changes cannot be found by comparing
       cone structure, which differs for every register after layout.
     - flow/eco_cones.py takes a register as changed when its cone in the
       new netlist reads a new register, or when it differs from the start's
       on 65,536 biased random patterns; that gives read_rest and ring_out.
       An equivalence run of the start netlist against the 1.2 RTL, the
       proof that the review proposed, ended without an answer after 833 s,
       because 97 registers have no partner. Sign-off's equivalence of the
       patched layout with the 1.2 netlist proves that no change was missed.
     - sign-off's equiv check on the ECO layout
   * - E8
     - moderate
     - A spare scan flop outside the chains fails scripts/check_scan.py, an
       unclocked one may fail the constrained check, and a clocked one is a
       new sink of the tree.
     - The spare flops are plain DFFHQNx1 cells named ``spare_*``, with
       clock and data tied low, outside the chains and not counted by the
       scan check, which takes the scan flops. The frozen check names them
       as new sinks. The specification lists them as spares outside the
       chains.
     - sign-off's structure, constrained and frozen checks;
       scripts/check_scan.py on the ECO netlist
   * - E9
     - moderate
     - scan_en left free in shift with false paths between the clocks gives
       crossings without a bound, and the reset crossings were listed for
       func only.
     - scan_en counts from clk alone. The shift mode bounds and cuts hold
       only between the registers of the two clocks, so scan_en is timed to
       the ring_clk registers at the shift period, hold included. The reset
       entries apply in both modes. A trial with scan_en counting from both
       clocks and false paths between them failed the constrained check.
     - sign-off's crossings, constrained, exceptions, sdc and slack checks
       in shift; ``make scan_enable_report``
   * - E10
     - minor
     - The nearest clock net to a new register may belong to a memory
       branch or to another gate's branch.
     - Leaves are searched from the register's own source: the clk tree
       through buffers only, which excludes every gate's branch and the
       memory branches, or the tree behind the register's own gate. A leaf
       takes new registers up to a quarter of those it drives.
     - sign-off's clocks check and hold slack at FF on the ECO layout
   * - E11
     - minor
     - What a snapshot that meets a core reset returns is unspecified and
       untested.
     - *bipred_eval interface*, section "Resets", says so, and the bench
       takes a snapshot as each reset begins.
     - ``test=core_reset`` and ``test=ring_reset``
   * - E12
     - minor
     - test=ring_regs takes 0x15 as its unmapped example.
     - It uses 0x16, and writes 0xFFFFFFFF to 0x15, which must keep reading
       its snapshot value.
     - ``test=ring_regs``
   * - E13
     - minor
     - No test reaches the wrap at 2^32.
     - A bounded proof on ``ring_sync`` from any counter value that both
       counters, taken through two snapshots, grow by exactly the events
       counted, modulo 2^32. It fails on a saturating counter.
     - ``make wrap_proof`` (also run in CI)
   * - E14
     - minor
     - Writing the views from an SDC without set_driving_cell would undo the
       hold-back of the driving cells that flow/handoff_views.tcl already
       has.
     - The hold-back stays. The 1.5 ps at FF came from the wires: each view
       read the flow's single extraction, and now reads sign-off's
       extraction of its own corner.
     - ``make handoff`` (build/handoff/compare.txt)
   * - E15
     - minor
     - ``make signoff`` could not rebuild the ECO's start from a clean
       checkout, and the start's equality with route_7 rested on figures.
     - ``make start`` builds commit 07f72be in build/start at six threads
       with its own scripts, and its DEF must match the hash in
       flow/start.sha256. The rebuild's sign-off figures equal route_7's
       record, and two rebuilds gave the same DEF.
     - ``make start`` within ``make signoff``; sign-off's frozen check
   * - E16
     - minor
     - flow/route.tcl renamed the flow's ``repair_timing_helper`` so that
       every stock call took ``HOLD_REPAIR_ARGS``, a change to a flow
       command that no setting shows.
     - flow/route.tcl is the global route step itself, run like
       flow/place_repair.tcl, with the options written out in its repair
       call.
     - a whole layout (``LAYOUT_VARIANT=base``) from the same netlist gave
       the same final DEF byte for byte (runs/flow_steps.rst)
   * - E17
     - minor
     - flow/handoff_views.tcl and flow/read_views.tcl redefined
       ``set_driving_cell``, ``set_input_delay`` and ``set_output_delay``
       while reading constraints.
     - The input drivers stand in constraints/drivers.sdc, which each mode's
       SDC sources and the hand-off reads after writing its models; the
       read-back sets the view SDC's port delays from their text.
     - ``make handoff`` on the same layout gave the same compare.txt line
       for line (runs/flow_steps.rst)
   * - L1
     - minor
     - The bit's edges: set on the edge of byte 5, cleared on the third edge
       after; a read takes it before the edge of byte 2, so the earliest read
       after a write returns 1 and one with an idle byte 0; back-to-back
       writes start at once; the fetch after a core reset sets it after R3
       to R5. All found as planned at 100 and 50 MHz.
     - *bipred_eval interface*, "Limits pending", gives the edges and a
       table of reads.
     - ``test=ring_regs`` (reads on E+3, E+4, E+7 and back-to-back
       writes), ``test=core_reset`` (reads over the fetch window),
       ``test=workload``; the model's tests replay the same cases
   * - L2
     - serious
     - After a ring reset the bit reads 0 while the core keeps its old
       limits and the ring reads its reset values.
     - The interface and the integration notes say that a 0 then promises
       nothing, and that software writes both limits again and polls.
     - ``test=ring_reset`` (limits written again after the reset, polled to
       0, core reset inside a ring reset)
   * - L3
     - minor
     - The register table gave ``CONTROL``'s reset value as 0x00000001, but
       the fetch after power-up or a core reset sets bit 31 for three edges.
     - The reset column points to "Limits pending", which gives the first
       reads after each reset.
     - ``test=core_reset`` (reads on R3 to R7 after the reset ends)
   * - L4
     - minor
     - At the specified clock ratios no write can wait, so the
       ``limit_pending`` term of the bit is never exercised there.
     - The interface says so. A last phase of ``test=ring_regs`` runs
       ``clk`` slower than ``ring_clk``, where the second of two writes
       waits, and checks what holds at any ratio.
     - ``test=ring_regs`` (slow-clock phase); line coverage of the pending
       term
   * - L5
     - minor
     - The patched netlist must compute the 1.3 RTL, with the inverted
       outputs of the scan flops taken at the right polarity, and add no
       flop.
     - The reader found the next states of ``read_rest[23:0]`` equal to the
       RTL over every address, position and pending value, and only ten
       instance connections changed, none of them scan.
     - sign-off's ``equiv``, ``rtl`` and ``frozen`` (``ports``,
       ``clock_tree``); ``make scan_shift`` on the final netlist
   * - L6
     - minor
     - Setup and hold of the new read paths at ``ring_clk``, in func and in
       shift.
     - At most three gates and 25 um of wire. The reader's own timing run
       on the patched layout found about 8.9 ns of setup in func and 4.1 ns
       in shift, and more hold on these paths than before.
     - sign-off's ``slack`` in both modes; ``make scan_enable_report``
   * - L7
     - minor
     - The new wires couple onto the shadow gate's clock leaf and move the
       block's worst hold at FF.
     - Accepted: hold at FF fell from +7.3 to +7.1 ps at the same endpoint
       and is met.
     - sign-off's ``slack`` at FF (runs/eco_2.rst)
   * - L8
     - minor
     - A net that decodes address 0x00 already existed, so six gates would
       have done, and the cluster ``spare_ring_node`` is closer to some
       loads.
     - Kept as built: that net runs on M5 and M6, and ``spare_ring_node``'s
       tie net on M5, so either would have touched masks above M4.
     - sign-off's ``frozen`` with V4 to Pad held
   * - L9
     - minor
     - The held layers left out Pad, and ``keep`` lacked ``ports``.
     - Both added.
     - sign-off's ``frozen``
   * - L10
     - minor
     - The table of requests that meet lacked the new meetings: a write and
       a handshake in progress, the fetch and a due write, a read and a
       transfer in flight.
     - Rows added to *bipred_eval interface*, "Requests that meet".
     - ``test=core_reset`` (writes around the fetch), ``test=ring_regs``
   * - L11
     - minor
     - Polling the bit does not cover headers of the previous picture that
       still wait in the link.
     - The integration notes tell software to write a picture's limits only
       once the previous picture's last header is taken.
     - ``test=limit_timing`` (a header against a limit write)
   * - L12
     - minor
     - The floorplan table puts the ring logic at the west edge, but the
       placed ``ring_node`` and ``ring_sync`` stand at x 251 to 296 um.
     - The specification states where they stand; the ring ports' paths run
       about 250 um and a metal-only change cannot move them.
     - sign-off's ``slack`` (every port timed) on ``eco_2``

   * - V1
     - serious
     - The filter change registers the horizontal half sums in 18 bits, where
       six flops (``second_sum[17]``) load a constant and twelve copy a sign
       bit, as the carry-save registers did before commit b891af8.
     - Each horizontal half is registered in its range, 16 bits signed and
       17 bits unsigned (commit f3090d3). Sign-off's RTL comparison had
       passed on ``route_9`` with the 18-bit registers.
     - sign-off's ``rtl``, ``equiv`` and ``gatesim`` on ``route_11``; every bench
       run bit-exact
   * - V2
     - serious
     - ``route_8`` leaves +20.8 ps (the reader's timing; +27.9 ps by
       sign-off) at the row buffer behind the new final add, below or near
       the +25 ps target, with a 10 ps repair margin.
     - The setup margin of the repairs after the tree and at global route is
       30 ps (doc/specification.rst, "Release 2.0").
     - sign-off's ``slack`` on ``route_9`` (+56.1 ps) and ``route_11`` (+54.0 ps)
   * - V3
     - minor
     - ``make loop_report`` timed the E7 loop with ideal clocks unless the
       constraints it read set propagated clocks: +72.1 ps ideal against
       +56.7 ps propagated on ``route_8``.
     - It propagates the clocks with ``CLOCK_TREE=1``, which ``make signoff``
       gives, and fails there below the +25 ps target (commit 1c7f1fa).
     - ``make signoff``'s loop report on ``route_11`` (+63.6 ps); fault
       ``loop_net_detour``
   * - V4
     - minor
     - Dropping the carry-save E7 form rests on one synthesis result: the
       loop's placement slack went from +16.3 ps to +96.5 ps with only the
       filter changed, and it loses about 40 ps to the routed layout.
     - Accepted, with the loop report failing every ``make signoff`` below
       +25 ps.
     - ``make signoff``'s loop report (+63.6 ps on ``route_11``)
   * - V5
     - minor
     - The energy target counts 1,320 cycles a CU, the bench's longest
       interval, while the workload averages 1,379.
     - The specification defines energy per CU as release 1.3's figure was
       reckoned and gives the run's own energy over its 24 CUs beside it;
       the assumed memory power is fixed.
     - sign-off's ``power`` on ``route_11`` (61.89 mW, 68.0 nJ a CU by the specification's rule and 71.9 nJ over the run's 24 CUs)
   * - V6
     - minor
     - The SATD column paths (E4) at +25.1 ps on ``route_8`` have no
       candidate.
     - The repair margin of V2 covers them; no stage is added.
     - sign-off's ``slack`` on ``route_11``
   * - V7
     - note
     - The kill path holds (+289.3 ps to the prediction issue registers,
       +163.5 ps into ``cu_control``), but the specification's 135 um for its
       wire is wrong: the farthest prediction issue register stands 187 um
       from the kill register and the original's 230 um.
     - The timing budget gives the measured distances. The kill's paths into
       ``cu_control`` lie in the loop report's "out of the accumulator" leg.
     - ``make loop_report`` ("kill to issue registers" and "out of the
       accumulator")
   * - V8
     - note
     - The cut of ``scan_en``'s setup in the layout's constraints is sound,
       but its comment named only the project's report as what times the
       switch.
     - The comment names the shift mode's constraints (commit f1ab6f9).
     - sign-off's ``slack`` in shift; ``make scan_enable_report``
   * - V9
     - note
     - The port budgets hold at 833 ps (north inputs +49.6 ps, ``res_ready``
       +56.0 ps, outputs +133.4 ps and more), set after the tree, which the
       placement reports cannot show.
     - None needed.
     - sign-off's ``slack`` and ``python3 scripts/port_slacks.py`` on ``route_11``
   * - V10
     - note
     - The memory paths hold at 833 ps (reads +267.8 ps and more, writes
       +118.4 ps, hold at the macros +15.5 ps), though the prediction row
       gets no clock lead.
     - None needed.
     - sign-off's ``slack`` at the macro pins on ``route_11``
   * - V11
     - note
     - Hold at FF is +5.3 ps by the reader's timing, and the chains now hold
       544 and 545 flops, so the integration notes' table of which chains
       shift out inverted is wrong for ten of them.
     - The integration notes take the chains of the release layout.
     - sign-off's ``slack`` at FF; ``make scan_shift`` through all 16 chains
   * - V12
     - note
     - SLVT is quoted at placement (11.4%) where the routed layout has
       20.8%; IR drop at 70 mW would be about 2.1%.
     - The release figures come from the routed layout.
     - sign-off's ``ir`` and ``scripts/check_vt.py`` on ``route_11``
   * - D1
     - low
     - The plan's die of about 344 x 115 um is 39,560 um2, over the
       39,500 um2 bar; snapped to 410 rows it is 39,565 um2.
     - A grid-exact outline: core 6,294 sites by 409 rows (339.876 x
       110.43 um), die 344.196 x 114.75 um, 39,496.5 um2, 3.00:1.
     - ``scripts/check_outline.py flow/outline_3x1.json`` in ``make place
       OUTLINE=3x1`` and ``make signoff``; sign-off's ``die_area_um2`` goal
   * - D2
     - low
     - The original intake band stands at its least width, so narrowing it
       by 92/110 would give 17.2 um.
     - The band keeps its least width; the other bands share the rest.
     - ``scripts/check_macros.py`` (pin face two channels from the column's
       back) on the derivative's trial and final layouts
   * - D3
     - note
     - The kill also reaches ``u_orig``'s read issue, about 70 to 100 um
       from the evaluator band.
     - The plan names it.
     - ``make loop_report OUTLINE=3x1`` ("kill to issue registers")
   * - D4
     - serious
     - Every signal pin of an upside-down macro at the core's south edge
       (y 2.160 um) lies half a track off M4's tracks (0.012 um plus
       multiples of 0.048 um): ``u_pred_1``'s ``rd_out[0]`` at y 48.900 um,
       521 pins of ``u_pred_1`` and 521 of ``u_pred_3``.
     - flow/floorplan.py moves a macro whose pins miss the tracks half a
       track away from its edge and stops if any pin still misses. Before the
       move it stopped on the plan with "u_pred_1: 521 pins off the M4
       tracks, first rd_out[0] at y 48.900". In the final floorplan the
       upper macros are upside down and stand at y 65.736 um.
     - flow/floorplan.py in every ``make floorplan``; the derivative's
       detailed route and sign-off ``drc``
   * - D5
     - medium
     - Memory clock branches by the macros' lower edge put the four window
       macros and the two lower prediction macros on one branch, with clock
       pins from (29.2, 85.7) to (254.9, 2.3) um, and give the two macros of
       one operand mux different branches.
     - Branches by the row of the memories' clock pins, four in the final
       floorplan: windows (y 89.9 um), lower prediction macros (48.8 um),
       upper ones (65.9 um) and ``u_orig`` (112.4 um). Release 2.0's grouping
       is the same under either rule.
     - the derivative's tree and sign-off ``slack`` (hold at the memory
       inputs at FF) and ``clocks``
   * - D6
     - low
     - Snapping the macros to the 0.432 um grid leaves the original intake
       20.318 um wide, under its least width of 20.5 um, and the bands
       written in floorplan.json overlapped the next macro by up to 0.36 um.
     - Bands are written as the space between the snapped macros, and the
       script stops if one is narrower than its least width less one grid
       step. The intake is 20.3 um in both outlines, still two 10 um channels.
     - flow/floorplan.py; ``scripts/check_macros.py``
   * - D7
     - low
     - The plan gave the core as 3.8 um2 larger than release 2.0's (it is
       199.6 um2 larger), said its utilization estimate was made before the
       flop swap (the script counts scan flops), and named a release commit
       as the outline's RTL freeze.
     - Figures and wording corrected; the outline names commit f3090d3, the
       last change of release 2.0's RTL.
     - reading of the specification
   * - D8
     - low
     - The plan's kill and bus distances assume that the units stay in
       their bands, which no region holds; in release 2.0's layout
       ``cost_accumulate`` stood at x 176 to 185 um and ``bi_average`` at
       x 311 to 362 um, against a band at x 265 to 276 um.
     - The specification gives the distances as measured on ``route_12``
       (specification, section "Results of the derivative").
     - ``python3 scripts/wire_report.py`` on ``route_12``'s final DEF
       (runs/route_12.rst)
   * - D9
     - note
     - A start at 54.0% needs a core of about 37,880 um2 and, at 3:1, a
       die of about 39,830 um2, over the bar, so the derivative cannot start
       at release 2.0's planned 54%.
     - The specification states that the area bar sets the start (54.5%
       estimated).
     - ``scripts/check_outline.py --measured`` on the derivative's floorplan
   * - D10
     - note
     - The bands fit: the interpolator logic that stood under the
       prediction macros in release 2.0 (about 2,200 um2) moves west, where
       the interpolation, window and vertical regions give 13,131 um2 of
       rows for about 5,089 um2 of cells (39%); the vertical band alone would
       be about 65% full with all its planned contents.
     - None needed.
     - the derivative's trial placement (density by band)
   * - M1
     - medium
     - The typical-only derate in the func and shift constraints listed
       ``fakeram_256x128`` and ``fakeram7_64x256`` only, so the new macros
       would be timed at 218 ps read at SS instead of 240 ps, and 218 instead
       of 196 ps for hold, with no check complaining. The grid, the view
       lists, sign-off's macro models and the simulation model name the
       masters too.
     - Both modes derate every loaded fakeram master. The view lists, the
       grid's memory straps and the synthesis libraries take the masters of
       the design file; the variant's sign-off configuration names the
       256x256 model, which gives unknown data after a write or idle cycle.
     - ``make memory_read_report`` on ``route_13`` (every macro's read arc
       239.8 ps late and 196.2 ps early at SS, the full ``u_pred_l0`` read
       path in its log), seen to fail on the fault
       ``memory_derate_dropped`` (228.9 ps); the bench on the variant's RTL
       and netlists in its sign-off
   * - M2
     - medium
     - ``route_11``'s pins fix the columns, and the 66 result pins (x 319.3
       to 325.9 um) fall where ``u_pred_l1`` starts with a band of about
       98 um; moving the macro east of them leaves the intake about 13 um,
       and read pins 4 um above the south edge repeat the corner that
       overflowed in the 3:1 trial.
     - ``u_pred_l1`` stays in ``u_pred_3``'s place with the result link by
       the pins under its corner, and both macros are turned upside down
       with their pins on the M4 tracks.
     - trial ``place_12``: no gcell edge over capacity at global route;
       ``scripts/check_pins.py`` and sign-off's ``frozen`` (pins) on
       ``route_13``
   * - M3
     - medium
     - 6 mW for each 256x256 macro undercounts, since every access drives
       256-row bitlines; about 8 mW, so the assumed memory power is 35 mW.
     - 8 mW for each macro in the limits, marked as an estimate.
     - sign-off's ``power`` and ``ir`` on ``route_13``
   * - M4
     - note
     - The kill reaches ``u_orig``'s issue registers too, so three issue
       groups, not two.
     - The specification names them.
     - ``make loop_report`` ("kill to issue registers") and
       ``scripts/wire_report.py`` on ``route_13``
   * - M5
     - note
     - Only M6 carries west-to-east wires over ``u_pred_l0``, and a
       simulation comparison covers only the inputs that it runs.
     - The specification names M6; a unit proof of ``pred_store`` backs the
       claim of equal behaviour beside the port-transfer comparison.
     - ``scripts/column_crossings.py`` on ``route_13``; ``make
       pred_store_proof`` and ``make transfer_compare``
   * - N1
     - medium
     - The specification placed ``interp_pack`` west of ``u_pred_l0``,
       the issue registers at the two faces and ``result_out`` in the band's
       south-east corner, and derived the M6 crossing from that, but no
       region holds these units. In ``place_12`` ``interp_pack`` and part of
       the vertical filters stand in the band (median x 271 um), so the
       write bus never crosses ``u_pred_l0``, 244 nets cross its column and
       182 cross ``u_pred_l1``'s, and ``result_out`` stands in the band's
       north-west.
     - The specification gives the places and crossings as placed, with
       the net counts over each column; no region was added, since a
       region keeps the hold and repair buffers at the macro pins out.
     - ``scripts/unit_places.py`` and ``scripts/column_crossings.py`` on
       ``route_13`` (272 and 178 nets); global route overflow of
       ``place_12``
   * - N2
     - medium
     - The read budget assumed about 30 ps of wire with issue registers by
       each macro. In ``place_12`` the L0 read nets reach 91.6 um, every
       issue register stands by ``pair_issue`` at x 222 to 225 um, and
       ``u_pred_l1``'s address and enable run 113 to 166 um, the enable into
       a clock gate whose clock leads.
     - The specification states the read and issue wiring as placed, which
       wires the variant lengthens and which it shortens.
     - ``scripts/wire_report.py``, ``make memory_read_report`` and sign-off's
       ``slack`` at SS and FF on ``route_13``
   * - N3
     - medium
     - "Release 2.0's on every input" is false for ``pred_store`` alone: with
       L0 slots of 8 or more, 273 of 20,257 cycles of a side-by-side
       simulation gave a different ``op_l0``; with in-list slots none did.
     - The claim is restricted to in-list slots, which ``cu_control``
       builds and ``pair_issue`` asserts (``a_slot_lists``); the unit proof
       assumes them, and an undecided proof is a listed miss.
     - ``make pred_store_proof`` (proved for every cycle after a capture
       since the last reset; before the first capture the two differ, which
       runs/variant_verification_1.rst shows), seen to fail on the fault
       tests/faults/pred_l1_slot_swap.patch; ``make transfer_compare`` over
       every bench run
   * - N4
     - note
     - The section gave the start as 0.6 points below 54.87% (it is
       52.96%), 30 rows under each macro (26 with the row halo) and the
       macros' top 0.024 um below the core edge (0.06 um).
     - Figures corrected.
     - ``scripts/check_outline.py --measured`` and the ROW statements of the
       placed DEF
   * - N5
     - note
     - ``u_pred_l1``'s address, enable and clock pins, its clock gate and
       the memory clock branch lie in the band's south-east corner, with
       the result link.
     - Reworded.
     - global route of ``place_12`` (no edge over capacity) and detailed
       route of ``route_13`` (no router violation)
   * - N6
     - note
     - ``u_orig`` shares the prediction row's memory clock branch in
       ``route_11`` but has its own in the variant, so there are three
       branches.
     - The specification states three branches.
     - the tree of ``place_12`` (``u_orig`` 28.8 ps, prediction macros 55.1
       and 43.6 ps ahead at FF); sign-off's ``slack`` and ``clocks`` on
       ``route_13``
   * - N7
     - note
     - The section said ``issue_hold`` is ``pw_valid`` in the top (it is in
       ``pair_issue``) and cited a README section that does not exist.
     - Corrected; the checks are named in doc/flow.rst.
     - reading of the specification and README
   * - N8
     - note
     - A mutant that drops the slot-bit term of ``load_enable`` changes no
       reachable behaviour, because ``cu_control`` holds bit 3 of each pair
       slot constant, and would survive with the bench locked.
     - The specification names these sites; the RTL and the draw stay.
     - the variant's mutant draw, each survivor traced in tb/pending
   * - K1
     - medium
     - A kill registered at E7 made the issue registers load the following
       pair's first read in the next cycle, so every macro still read the
       killed pair's next block in that cycle and a pair stopped at block b
       held the read issue for b + 9 cycles. Nine pairs stopped at block 0
       gave the next CU's first beat 96 cycles after the last beat of the CU
       before it, against 88, and nine stopped at block 7 gave 159 against
       151. Ranked results were right.
     - In the cycle after the compare the kill selects every prediction
       macro's and ``u_orig``'s address and chip enable, which read the
       following pair's first block, and the issue registers load its second
       read.
     - ``test=kills`` (its kill timing case: 88 and 151 cycles, 96 and 159
       before the repair); ``make loop_report`` (leg "kill to macro read
       pins") on ``route_14``, ``route_15`` and ``route_16``
   * - K2
     - medium
     - The timing budget still gave the kill's path into five issue
       registers with over 200 ps of slack. The kill now ends at the macros'
       pins and clock gate enables, the closest end being ``u_orig``'s gate,
       whose clock leads by about 200 ps and whose enable needs about 80 ps
       of setup (+96.1 ps on the 3:1 layout).
     - The specification's timing budget gives the new ends, the lead and
       the measured slack.
     - ``make loop_report`` on the three layouts
   * - K3
     - note
     - The figures first quoted for the kill leg came from two versions of
       the loop report, one without the gate enables (+254.0 and +177.9 ps
       where the gates give +134.3 and +124.9 ps).
     - Every figure is taken from the loop report of the release run.
     - ``make signoff`` of the release run
   * - K4
     - note
     - With a prediction write in the kill's cycle the macros take only the
       write, and the issue registers load the following pair's first read,
       not its second.
     - The specification says so.
     - the review's cycle model (a write in the kill's cycle, with and
       without a pair waiting); the bench's bit-exact runs
   * - K5
     - note
     - The leg left out ``u_orig``'s write enable, which the kill reaches
       through ``ow_ready``, and the original link buffer behind it.
     - The leg includes every macro's write enable, and the specification
       names the link buffer, which sign-off times with every other path.
     - ``make loop_report``; sign-off's ``slack``
   * - K6
     - note
     - The proof environment of ``pair_issue`` left the new output
       ``issue_restart`` unconnected, with a warning.
     - Connected.
     - ``make assert_proof``

For the derivative the review of the floorplan found no fault in the pin counts and
pitch per edge (360 north pins on M5, 66 south, 53 west, all on their
tracks and in release 2.0's order), the tracks across the evaluator band
(about 2,020 vertical tracks for about 770 bus wires) and between the
stacked macros, the kill wire, the short rows and the area bar. Port skew
and static IR drop needed a layout run: on ``route_12`` the port registers
lie within 14.9 ps of the mean arrival and the drop is 2.17% on ``VDD`` and
2.06% on ``VSS`` (runs/route_12.rst).

For the variant the review of the specification found no fault in the
memory map (slot s at ``{0, s[2:0], index}`` of macro s / 8, the read
counter wrapping within a slot), a write meeting a read (``issue_hold``
stops every read and capture in its cycle), reset and the first pair, the
wrapper's clock gate and scan (14 fewer flops in ``pred_store``), the
256x256 view against the 64x256 one (same read, setup, hold and minimum
period), the upside-down macros' pins (all 523 signal pins on M4 tracks at
y 10.44 um), the columns and pin table (byte-identical to release 2.0's),
the M6 track count, the memory power (about 65.6 mW, 72.1 nJ per CU) and the
power per area over the new macro. Five bench runs on the variant's RTL gave
port traces identical to release 2.0's RTL.
