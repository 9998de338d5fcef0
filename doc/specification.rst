bipred_eval specification
=========================

bipred_eval evaluates bi-prediction candidate pairs for one wavefront row of
a VVC encoder. The encoder core carries four instances, one per wavefront
row, for 4K60 10-bit video. For each 16x16 coding unit (CU) the
motion-estimation block sends up to four distinct motion vectors per
reference list. The block interpolates one 16x16 prediction block for each
distinct vector, forms every L0/L1 combination and the pairwise-average
candidate, and costs each pair as the 4x4 Hadamard SATD of the bi-average
against the original plus the pair's rate term. The best three pairs are kept
in order. The winner's L1 vector is then searched at its eight quarter-sample
neighbours with its L0 vector held, and the three best pairs of all are sent
to mode decision.

The block is one flat hard macro on ASAP7 with nine SRAM macros and about
50,000 placed cells. Its ports, formats, registers and the outcome of
requests that meet are specified in *bipred_eval interface*. This document
is the plan: throughput, units, memories, clocks, floorplan and budgets.

Throughput
----------

The core clock is 1.2 GHz (833 ps) from release 2.0, the block's 1.2 GHz
grade for encoder cores clocked at that rate. Releases 1.0 to 1.3 ran it at
1.0 GHz. At 4K60 the luma rate is 3840 x 2160 x 60 = 498 Msample/s. At two
clocks of 1.0 GHz per sample and with four instances, each instance has
256 x 2 x 4 = 2,048 cycles per CU, and at 1.2 GHz it has 2,458. The target
is 1,800 cycles per CU in sustained operation at either clock.

A 16x16 block at a fractional position needs 23 rows of 16 horizontal filter
outputs. With LANES horizontal outputs per cycle a block takes
``23 x ceil(16 / LANES)`` cycles: 92 at four lanes and 69 at six. A segment
never spans two rows, because each bank is read once per cycle, so five lanes
take 92 cycles like four, and six lanes take 69 rather than 368 / 6 = 62.
LANES is 4 or 6. At four lanes the requirement's 368 / LANES holds exactly.
The six-lane figure is a departure from it.

LANES is 6 in this design. It was chosen after the trial placement to bring
the placed cell count nearest 50,000 (hold buffers included), as recorded in
runs/lanes.rst: four lanes placed about 36,000 cells and six about 42,000.
At six lanes an L1 block brings up to 64 reads and 16 write stalls in its 69
cycles, so in the worst case the evaluator rather than the interpolator sets
the pace of the L1 phase, and the CU takes about 1,480 cycles. Most pairs
are killed early in practice, and the workload run measures 1,320 cycles per
CU.

.. list-table:: Work per CU, worst case, four lanes
   :header-rows: 1

   * - work
     - blocks
     - cycles
   * - L0 vectors and the pairwise-average L0 vector
     - 5
     - 460
   * - L1 vectors and the pairwise-average L1 vector
     - 5
     - 460
   * - refinement neighbours of the winner's L1 vector
     - 8
     - 736
   * - wait for the winner after the last L1 block
     -
     - about 30
   * - total
     - 18
     - about 1,690

The interpolator is the bottleneck and runs blocks back to back. It waits for
the evaluator only for the first-phase winner. The pairwise-average L1 block
is interpolated last in the L1 phase, so only its single pair remains to be
costed when the last block is written. Pair costing (25 pairs of at most 16
cycles, plus one stall cycle for each prediction write) overlaps
interpolation. The next CU's L0 blocks start right after the current CU's
refinement blocks, while its refinement pairs are still costed.

A vector that repeats an earlier one in the same list reuses its block. A
refinement pair whose vectors equal a pair already costed is skipped. A CU
with no costed pair skips refinement and releases both lists at the end of
its L1 phase.

The workload run (``test=workload``) sends 24 CUs back to back and takes
33,379 ``clk`` cycles (27.8 us at 833 ps), so the CU logic is busy in about
95% of its cycles. In the encoder
the block has 2,048 cycles per CU and needs 1,320 of them, a planned duty of
64%. Activity that follows the work (data switching, and the clocks of gated
registers and memories) is therefore about 1.5 times higher on the workload
than on average in operation, while the free-running clock and leakage do not
change with duty. The sign-off power, which is taken on the workload, is an
upper bound of the block's average power at its planned duty, and idle
cycles cost only the clock that still runs in them.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``bipred_eval``
     - top level, instances only
   * - ``link_skid``
     - two-entry valid/ready buffer on each link, so that every port is
       registered
   * - ``cu_control``
     - descriptor intake, vector table for two CUs, pairwise average,
       refinement neighbours, deduplication, block and pair schedules,
       prediction slot scoreboard, window grants and releases
   * - ``window_store``
     - four window macros, window write path, list lock, bank read ports
   * - ``interp_fetch``
     - window address generation, both banks read each cycle, sample
       alignment
   * - ``interp_filter``
     - LANES horizontal and vertical 8-tap filters, VVC shifts for 10-bit
       video
   * - ``interp_pack``
     - 4x4 word assembly and prediction buffer writes
   * - ``pred_store``
     - four prediction macros, issue registers, operand capture, write
       priority
   * - ``orig_store``
     - original macro with two CU buffers
   * - ``pair_issue``
     - read sequence of the current pair, response to a kill
   * - ``bi_average``
     - 16 samples a cycle, ``(a0 + a1 + 16400) >> 5``, clip to 0..1023
   * - ``satd_4x4``
     - residual, two-dimensional Hadamard, sum of magnitudes
   * - ``cost_accumulate``
     - three-operand add, compare with the third-best cost, hold mux, kill
       register
   * - ``rank_three``
     - ordered top three, ties to the lower pair index
   * - ``result_out``
     - three ranked beats per CU
   * - ``ring_node``
     - register ring protocol and registers, on ``ring_clk``
   * - ``ring_sync``
     - limit and snapshot handshakes between ``ring_clk`` and ``clk``,
       status counters
   * - ``sram_256x128``, ``sram_64x256``, ``clock_gate``, ``sync_bit``
     - wrappers of the macros, the ICG cell and the two-flop synchronizer

The tap multiplies use adder-based distributed arithmetic with shared terms,
as described in *A Novel Reconfigurable Low Power Distributed Arithmetic
Architecture for Multimedia Applications* (section "adder-based DA", common
terms sharing). The phase selects which taps enter each coefficient bit
plane, sums of tap pairs are shared between planes, and phases p and 16 - p
share one coefficient set with the taps reversed.

At four lanes the interpolator works in column strips four samples wide. The
horizontal stage produces one row of the strip per cycle from 11 window
samples. The vertical stage keeps the last eight rows of the strip (512 bits),
and every four vertical output rows form one 4x4 word.

Evaluation pipeline
-------------------

The evaluator costs one 4x4 block of one pair per cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - E0
     - issue registers beside each prediction macro and the original macro
       present address and enable, or in the cycle after a kill the kill
       register selects the following pair's first read
   * - E1
     - SRAM read (218 ps typical, 240 ps with the 10% derate of a
       typical-only view), captured at the operand muxes beside the macros
   * - E2
     - bi-average
   * - E3
     - residual against the original, horizontal Hadamard
   * - E4
     - vertical Hadamard
   * - E5
     - magnitudes and first adder levels
   * - E6
     - last adder levels, SATD normalization
   * - E7
     - running cost plus SATD (plus the rate on the first block), compare
       with the threshold, hold, kill register

Read issue to the accumulator takes seven cycles, and the requirement allows
ten. The E7 add, compare and hold mux stay in one cycle with no multicycle
exception. The threshold is the third-best ranked cost when three pairs are
ranked, and ``COST_LIMIT`` otherwise.

A kill is registered at E7 with the tag of the killed pair. If
``pair_issue`` is still issuing that pair, then in the next cycle the kill
register selects the address and chip enable of every prediction macro and
of ``u_orig``: they read the following pair's first block, or nothing when no
pair waits, and the issue registers load its second read. A prediction
write in that cycle takes the macros alone, and the registers then load the
first read, which issues in the next free cycle. A pair stopped at
its block b therefore holds the read issue for b + 8 cycles, and the next
pair's first read follows with no bubble. The paths from the kill register
to the macros' address and chip enable pins and to the enables of their clock
gates are timed at SS beside the E7 loop (``make loop_report``, leg "kill to
macro read pins"). If ``pair_issue`` has
moved on, the kill stops nothing. Blocks that carry a killed pair's tag are dropped
at E7, so a pair is never restarted or cut short by another pair's kill.
Costs only grow, so a killed pair can never enter the top three, and ranked
results do not depend on when kills happen. The reference model therefore
costs every pair in full.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - contents
   * - ``u_win_l0_even``, ``u_win_l0_odd``, ``u_win_l1_even``,
       ``u_win_l1_odd``
     - fakeram_256x128
     - L0 and L1 windows, 96 x 64 samples each, 12 samples of 10 bits per
       word, 8 words per row, even words in the even bank
   * - ``u_pred_0`` to ``u_pred_3``
     - fakeram7_64x256
     - 16 prediction slots of 16 words, one 4x4 block of 16-bit samples per
       word, slot s in macro s / 4
   * - ``u_orig``
     - fakeram7_64x256
     - original 4x4 blocks (160 bits per word) of two CUs

A row segment of 13 samples or fewer spans two neighbouring words, one in
each bank, so each bank is read once per cycle. L0 blocks live in
``u_pred_0`` and ``u_pred_1`` and L1 blocks in ``u_pred_2`` and ``u_pred_3``.
The two blocks of a pair are therefore in different macros and are read in
the same cycle, and each operand mux is 2:1. The eight L1 slots hold the
eight refinement blocks, because the CU's first-phase L1 blocks are free once
its first-phase pairs are done. The next CU's L0 blocks fit beside the held
winner's L0 block.

With refinement at most six of the eight L0 slots are live (the next CU's
five blocks and the held winner), and without it the block schedule already
waits for free slots. A slot that never frees therefore only delays the
schedule, and the ranked results, their order and their costs do not change.
The delay shows at the result link once every L0 slot is needed. Without
refinement the interpolator goes on to CU n+1's blocks while CU n still holds
its first-phase slots, which it frees two cycles after its last pair is
ranked. If the evaluation of CU n waits, for example for its original
blocks, CU n can hold five L0 slots and CU n+1 has the other three. A CU n+1
with at most three L0 blocks and three L1 blocks is then written in full when
CU n ends, no prediction write delays its reads, and its first result beat
follows the last beat of CU n by at most 16 P + 23 cycles, where P is the
number of its costed pairs, at least 1, and the result link is always ready.
With no costed pair the first beat follows by 28 cycles. If every pair is
stopped at its block b, the reads take b + 8 cycles a pair and the bound is
P (b + 8) + 16.

The bound is made up as follows:

.. list-table:: Cycles from the last beat of CU n to the first beat of CU n+1
   :header-rows: 1

   * - step
     - cycles
   * - the end of CU n starts the pair schedule of CU n+1, whose first read
       is issued in the cycle after the last beat of CU n
     - 1
   * - reads of P pairs back to back, the last in cycle 16 P
     - 16 P - 1
   * - read issue to the accumulator, and its result register
     - 8
   * - ranks settle (``RANK_LATENCY``)
     - 2
   * - three winner stages, then the eight refinement positions skipped one
       a cycle
     - 10
   * - end handshake, ranks taken by ``result_out``, first beat
     - 3

The ``ring_regs`` run builds this case
with CUs 8 and 9 of its stream (CU 9 has three L0 blocks, one L1 block and
three pairs). It withholds the original blocks of CU 8 until every window
word is in and 600 more cycles have passed, more than twice the 276 cycles
that the four blocks of CU 9 take, and checks the bound of 71 cycles. With a
slot that never frees, CU 9 is one slot short, so its third L0 block and its
L1 block wait for CU 8 to end, and the beat comes 206 cycles after. The two
mutants of the sign-off draw of release 2.0 that keep one L0 slot busy for
good (slot 2 released only with the winner, and slot 6 never released) fail
this check. The ``slot_leak`` assertion of ``cu_control`` catches both as
well, but the mutant check runs without assertions.

Three more mutants of the draw of release 2.0 change no output. The pairwise
average written into the vector table at the average step without the
prepare flag (``prep_busy``) is written as before, because the prepare
counter stands at the average step only while the flag is set: it counts
only then, is loaded with 0 as the flag is set, and stops at 14 as the flag
clears. The CU-end base register loaded in every cycle without the start
condition holds the same winner whenever ``result_out`` takes it, because
the winner changes only in the first phase and the CU end starts at least
three cycles later. A tag counter that runs 0, 1, 0, 1 instead of 0 to 3
serves as well, because no tag is ever compared with, or reads the table row
of, a tag two pairs apart. A block issued in cycle t reaches the accumulator
in cycle t + 7, and its kill reaches ``pair_issue`` in cycle t + 8. If pair
m - 1 issues its first block in cycle t0, pair m issues no block before
cycle t0 + 8. The last block of pair m - 2, issued by cycle t0 - 1, has been
accumulated, with its table row read, by cycle t0 + 6, and its kill has met
the issue registers of pair m - 1 by cycle t0 + 7. A hold of the issue for
a prediction write only delays the issue. The CU-end base mutant and the
tag counter mutant are proved equal on the control core with the inputs free
(jobs m98 and m108 of ``make mutant_equiv``, runs/mutant_equiv_3.rst). The
prepare flag mutant gives the equivalence checker no answer (job m30) and
rests on this reasoning. Its invariants are assertions, checked in every bench run:
``average_step_busy`` of ``cu_control`` for the prepare counter, and
``a_kill_two_apart`` and ``a_row_two_apart`` of ``pair_issue`` for the tags.
``make assert_proof`` proves the first on ``cu_control`` with its inputs
free. It proves the other two on ``pair_issue`` given two facts of the top,
that a kill carries the tag of the block that the accumulator took in the
cycle before and that no pair is offered in the four cycles after a reset
(runs/mutant_equiv_2.rst). The live tag compare of ``cost_accumulate`` rests
on its assertion ``a_no_interleave``, which only the bench checks.

Each memory wrapper clocks its macro through a clock gate whose enable is the
chip enable, so the macro sees an edge only in a cycle that reads or writes
it. A cycle without the chip enable does nothing to the array, and no read
data is used later than the cycle after its read, so gating changes no
function. The wrapper asserts that no edge reaches the macro without its chip
enable outside shift (``edge_enabled``). The behavioural models set the read
data to unknown after a clocked cycle without a read, and with the gate such
a cycle no longer clocks them, so the read data holds. A consumer that read
the data a cycle late would therefore no longer show up as unknown in
simulation; the bench's bit-exact results still cover the use of the data.

Mutants of the gating logic that hold a gate open change no output: a gate
enable or scan enable stuck at 1 (one of them, the SE pin of a SATD gate
stuck at 1, survives in the sign-off draw of release 1.1), and an OR of the
vector table's enable or of the link buffer's output load made an XOR. A
memory gate enable stuck at 1 clocks the memory as release 1.0 did. Each
changes power only.

All macros are single-port. The outcome of every request that meets another
is given in *bipred_eval interface*, section "Requests that meet". The
window is written only where the motion-estimation block changes it, one
strip of words per CU in sliding operation. At six lanes the next CU's L0
writes have the whole L1 and refinement phases (thirteen blocks, about 900
cycles), and its L1 writes have its L0 phase (five blocks of 69 cycles, 345
cycles). A full 512-word reload of the L1 window in every CU raises the
sustained worst case (25 pairs, no kill) from 1,323 to 1,503 cycles per CU,
about 180 cycles a reload, against about 65 at four lanes.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - ``clk``
     - clk
     - 0.833 ns (1.000 ns up to release 1.3)
     - 5.000 ns
   * - ``ring_clk``
     - ring_clk
     - 10.000 ns, asynchronous to clk
     - 5.000 ns

Uncertainty is 3% of each period for setup and 8 ps for hold. Setup is
closed at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF. Every
crossing between ``clk`` and ``ring_clk`` passes through ``ring_sync`` and is
bounded by set_max_delay with hold cut, not by clock groups.

``rst_n`` resets the core and ``ring_rst_n`` the ring domain. Each is
synchronized on both edges by a plain two-flop synchronizer without
asynchronous clear, and every register's synchronous reset is driven from its
output. An asynchronous assertion would reach the synchronous reset inputs at
an arbitrary point of the clock cycle and could leave some bits reset and
others loaded, so it is not used. ASAP7's scan flops have no asynchronous
reset, so no register uses one. A clock gate in front of registers with a
synchronous reset is enabled while its domain is in reset. The gates of the
vector table and the link buffers' data registers, whose registers have no
reset, open only on a write or a transfer, and a memory's gate follows the
memory's chip enable alone, because a memory has no reset. What each reset alone does is
specified in *bipred_eval interface*, section "Resets".

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - case analysis
   * - ``func``
     - constraints/drivers.sdc, then constraints/func_timing.sdc
     - scan_en = 0
   * - ``shift``
     - constraints/drivers.sdc, then constraints/shift_timing.sdc, scan
       shift and capture at 200 MHz
     - none: scan_en is timed

The shift mode leaves ``scan_en`` free, with the port budget's input delay
of 40% of the shift period counted from clk, so that its switch between
shift and capture is timed to the scan enable of every scan flop and clock
gate of both clocks. Its bounds between the two clocks (set_max_delay with
hold cut) are set between their registers, so ``scan_en`` reaches the
ring_clk registers as a timed path at the shift period, hold included. From
release 1.2 on, the worst arrival is reported by ``make scan_enable_report``
and budgeted in *bipred_eval integration notes*, section "Scan".

Full scan uses 16 chains. Chains 0 to 14 are on ``clk`` and chain 15 on
``ring_clk``, so no chain crosses a clock and no lockup latch is needed.
Flops become scan flops (SDFH) by an odb script after the floorplan and are
stitched by location after global placement. No chain ends on a
synchronizer's first stage. Clock gates are ICG cells behind
``clock_gate``, with SE driven by ``scan_en``, so that in shift every gated
register and memory sees every edge.

.. list-table:: Clock gates of clk, with their enable duty on the workload
   :header-rows: 1

   * - gates
     - behind each
     - opens on
     - duty
   * - ``satd_4x4`` (4), ``bi_average``, ``orig_store`` and ``pred_store``
       capture
     - 15 to 512 registers
     - a pair's sub-block in the evaluator
     - 0.29
   * - ``interp_filter`` buffer
     - 768 registers
     - a filter step
     - 0.87
   * - ``interp_pack`` pack and write
     - 960 and 256 registers
     - a packed row, a prediction write
     - 0.60, 0.20
   * - ``cu_control`` table
     - 1,578 registers
     - a header, a kept vector, a pairwise descriptor, or a step of the
       prepare sequence
     - 0.02
   * - output and skid gate of each of the four ``link_skid``
     - 50 to 160 registers
     - a transfer into the output or the skid register
     - 0.24 (window output) and 0.01 or less
   * - one in each memory wrapper
     - one memory
     - the memory's chip enable
     - 0.02 to 0.69
   * - ``ring_sync`` shadow
     - 192 registers (160 before release 1.2)
     - a snapshot request
     - under 0.01

The ``ring_sync`` snapshot gate, on ring_clk, opens in under 1% of its
cycles. The tree builder balances the register gates' branches with the rest
of the tree, within a skew bound of 20 ps. The memory gates and the input link gates
are placed in the clock tree by the layout after it is built (section
"Timing budget").

Interfaces
----------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - budget (func)
   * - window writes
     - north, above the window macros
     - 400 ps in and out
   * - candidate descriptors
     - north, above ``cu_control``
     - 400 ps in and out
   * - original blocks
     - north, above ``u_orig``
     - 400 ps in and out
   * - ranked results
     - south, under ``result_out``
     - 450 ps in and out
   * - register ring
     - west
     - 4 ns in and out, on ring_clk
   * - clocks and resets
     - west
     - resets bounded by set_max_delay
   * - scan
     - west
     - 40% of the shift period

Port budgets count from the mean clock arrival at the registers. Every input
is captured by a flop in ``link_skid`` and every output leaves a flop, so no
path runs from an input port to an output port. Drivers are
BUFx4_ASAP7_75t_L and loads are 5 fF.

Timing budget
-------------

The E7 loop at SS with LVT cells: clock to Q of a scan flop about 80 ps, one
full-adder level of 3:2 compression about 95 ps, a 24-bit prefix adder about
275 ps with the compare in parallel, an AO22 hold mux, setup, 25 ps of
uncertainty and the 5% derate come to about 570 ps of the 833 ps period
(575 ps of 1,000 ps up to release 1.3). The kill register reaches the
address, chip enable and write enable pins of the five prediction and
original macros through the 2-bit tag compare, the select between the issue
registers and the following pair's first read, and buffered wire of up to
about 240 um. The chip enable goes on into each macro's clock gate, whose
clock leads the registers by the memory branch's lead (about 200 ps at SS)
and whose enable needs about 80 ps of setup, so the gate of ``u_orig`` is
the kill's nearest end. Through the original's read the kill also reaches
``ow_ready`` and the original link buffer's gates and registers. On the
layouts of release 2.3 the kill keeps +134.3 ps (5:1), +96.1 ps (3:1) and
+124.9 ps (variant) at SS to ``u_orig``'s gate enable (``make
loop_report``, leg "kill to macro read pins"). Window and prediction reads are 240 ps plus
the operand mux and setup, about 375 ps. The 256-bit prediction write bus
runs about 200 um and needs about 330 ps, so it leaves ``interp_pack`` from
a register.

Each tap filter sums its 16 bit-plane operands in two halves of eight,
registers both half sums, and adds them after the register. The add feeds
the reader's own register, the row buffer for a horizontal filter and the
output register for a vertical one, so the filter keeps its latency. The
half sums take the fetch's or the row buffer's samples through the pair
sums, the plane select and an eight-operand adder tree in one cycle, and
the final add of 18 or 22 bits takes the next. Up to release 1.3 the whole
filter ran in one cycle into a result register, which the trial at 833 ps
left 43 ps short before repair (runs/place_4.rst).

Each of the 1,744 driven SRAM inputs needs about 50 ps of hold at every
corner, and scan adds hold buffers on shift paths. These buffers add
several thousand cells, which are counted in the cell estimate before LANES
is chosen. The fakeram views give every input a hold time of exactly 50 ps.
In release 1.0 the memories were clocked from the leaf level of the register
tree, 14 ps after the registers' mean at FF, and their inputs carried 1,528
hold buffers (run ``route_5``).

From release 1.1 each memory is clocked through its gate on a branch of its
own that leaves the tree ahead of the registers. The layout chooses the tree
net for each row of memories by its estimate of the lead, 75 ps at FF
(flow/post_cts.tcl, MEMORY_CLOCK_LEAD). The estimate prices the long wire of
a row's branch high, so the routed lead is larger for the window row, which
reaches the root net, and smaller for the prediction row. Setup into the
memories at SS had at least 233 ps of slack in release 1.0 and keeps most of
it, and the read paths out of the memories gain the lead. The routed figures
of the release layout are in runs/route_7.rst.

The link buffers' data registers take their ports at a minimum delay of 0
from the mean arrival. Once their enable muxes became clock gates, the port
paths lost a mux delay and need more hold delay than before, which the
kit's HB delay cells now supply (section "Power").

On the routed layout of run ``route_5`` the E7 loop has 57.0 ps of setup
slack at SS on the paths into the accumulator and 146.3 ps from accumulator
to accumulator, so the estimate of about 575 ps above was short for the
paths into the accumulator. 53 of the loop's 721 cells (7.4%) are SLVT
(``make loop_report``).

Hold repair margin
~~~~~~~~~~~~~~~~~~

The layout repairs hold after the clock tree, on placement parasitics, and
again after global route, on the router's estimate. From release 1.1's
``route_7`` on, each of these repairs pads only the ends under the margin,
and the repair after placement, which sees ideal clocks, repairs setup alone
(runs/hold_repair.rst). Sign-off times the
extracted layout, so the repair margin must cover what moves from the last
repair to sign-off. ``make hold_drift`` times every endpoint at FF on the
global-route database as the repair sees it and subtracts the result from
the sign-off slack of the same endpoint. On run ``route_3``, which repaired
with the stock view and a 20 ps margin, the drift was:

.. list-table::
   :header-rows: 1

   * - endpoints under 60 ps
     - median
     - 1%
     - 0.1%
     - worst
   * - register inputs (6,564)
     - -0.2 ps
     - -5.7 ps
     - -9.9 ps
     - -14.9 ps
   * - scan inputs (7,998)
     - -0.4 ps
     - -5.4 ps
     - -10.2 ps
     - -15.6 ps
   * - macro inputs (1,346)
     - -3.3 ps
     - -35.4 ps
     - -37.4 ps
     - -38.4 ps

Macro inputs drift far more, because the estimate gives long data nets about
twice their extracted delay. The window write data leaves one register and
runs to all four window macros through one BUFx4. On its worst path the
estimate gave the last net 46.1 ps and extraction 20.0 ps (0.43 of it), so
the window write data ended at 7.1 ps at FF after repair to 20 ps. The repair
therefore takes early data-net delays at 0.45 of their estimate, which
replaces the constraints' 0.95 for those nets only while the layout is
repaired. The margin then covers the drift of the other paths. 10 ps is
beyond the 0.1% point of every class, and the hold uncertainty of 8 ps lies
on top of it. With both on run ``route_5`` the drift is:

.. list-table::
   :header-rows: 1

   * - endpoints under 60 ps
     - median
     - 1%
     - 0.1%
     - worst
   * - register inputs (6,519)
     - -0.1 ps
     - -3.9 ps
     - -7.1 ps
     - -10.2 ps
   * - scan inputs (8,102)
     - -0.3 ps
     - -4.1 ps
     - -7.0 ps
     - -10.8 ps
   * - macro inputs (1,336)
     - +3.4 ps
     - -7.0 ps
     - -9.0 ps
     - -10.1 ps

The endpoints that drift furthest had slack to spare at the repair, and the
worst FF hold slack at sign-off is 9.8 ps.

Release 1.1's ``route_7`` repairs hold only after the tree and pads only the
ends under the margin, so more ends sit near it than on ``route_5``. Its
drift is:

.. list-table::
   :header-rows: 1

   * - endpoints under 60 ps
     - median
     - 1%
     - 0.1%
     - worst
   * - register inputs (6,519)
     - -0.1 ps
     - -7.9 ps
     - -10.2 ps
     - -11.7 ps
   * - scan inputs (8,095)
     - -0.3 ps
     - -4.6 ps
     - -8.0 ps
     - -11.4 ps
   * - macro inputs (1,076)
     - +12.5 ps
     - +0.2 ps
     - -2.0 ps
     - -2.3 ps

The 0.1% point of the register inputs now lies 0.2 ps beyond the margin. The
two worst drifts are at ends that the repair left with 52 and 59 ps, and the
worst FF hold slack at sign-off is 8.1 ps, so the margin stays at 10 ps.

The ECO of release 1.2 (run ``eco_1``) repairs on the router's estimate of
the patched database (eco_5_repair.odb) with the same margin, and its drift
to sign-off, over every endpoint, is:

.. list-table::
   :header-rows: 1

   * - endpoints under 60 ps
     - median
     - 1%
     - 0.1%
     - worst
   * - register inputs (6,556)
     - -0.1 ps
     - -7.8 ps
     - -10.0 ps
     - -11.9 ps
   * - scan inputs (8,188)
     - -0.3 ps
     - -4.6 ps
     - -8.1 ps
     - -12.0 ps
   * - macro inputs (1,076)
     - +12.3 ps
     - -0.5 ps
     - -2.1 ps
     - -2.4 ps

Across the runs measured (``route_3``, ``route_5``, ``route_7`` and
``eco_1``) the 1% point of every class lies within the margin, and the 0.1%
point of the register and scan inputs lies between 7.0 and 10.2 ps. What
lies beyond the margin is covered by the slack that those ends keep at the
repair, not by the margin: drift grows with the length of a path, and the
ends that drift by more than 10 ps had 33 to 59 ps at the repair. The ends
that the margin protects, those within 20 ps of hold at the repair, drift by
at most 5.0 ps on ``route_7`` (5,808 ends) and 5.8 ps on ``eco_1`` (5,715
ends), half the margin (``python3 scripts/hold_drift.py`` with
``--below 20``). The margin therefore stays at 10 ps for the whole layouts
and the ECO alike. A larger margin was not tried: it would pad ends that lie
just above 10 ps at the repair, which drift by less than 6 ps. Scan chains are ordered by clock
leaf once the tree stands, so nearly every scan link runs between two flops
of one leaf and needs no hold buffer (143 scan-link buffers, against 5,906 on
``route_3``).

Power
-----

Power is sign-off's, at TT on the workload run of the final netlist with its
extracted parasitics. The memories count with their Liberty power plus the
limits' assumed 4 mW for each window memory and 3 mW for each other memory.
scripts/power_record.py splits the figures by class and unit, and gives the
enable duty of each clock gate and the clock activity of each memory
(runs/power_1.rst for release 1.0, runs/power_2.rst for ``route_6`` and
runs/power_3.rst for release 1.1, runs/power_4.rst for release 1.2).

.. list-table:: Power at TT on the workload, mW
   :header-rows: 1

   * - part
     - release 1.0 (``route_5``)
     - ``route_6``
     - release 1.1 (``route_7``)
     - release 1.2 (``eco_1``)
   * - total
     - 76.03
     - 55.89
     - 55.73
     - 55.76
   * - memories, Liberty
     - 25.47
     - 9.46
     - 9.46
     - 9.44
   * - memories, assumed
     - 31.00
     - 31.00
     - 31.00
     - 31.00
   * - standard cells
     - 19.56
     - 15.43
     - 15.27
     - 15.31
   * - of which clock tree
     - 3.61
     - 2.48
     - 2.48
     - 2.49
   * - of which registers
     - 9.22
     - 6.30
     - 6.28
     - 6.32
   * - of which hold buffers
     - 0.52
     - 0.13
     - 0.04
     - 0.04
   * - of which other logic and clock gates
     - 6.22
     - 6.52
     - 6.47
     - 6.46

Most of the saving comes from the clock gates of section "Clocks, resets and
modes". The memory gates' share rests on the memory views, which charge the
clock pin the same energy on every edge whatever the chip enable does, so it
is an estimate and is counted apart from the standard cells' share.

Repair keeps 10 ps of setup margin at its estimate (SETUP_SLACK_MARGIN), and
the Vt mix is what the repairs leave. No power recovery runs after the tree:
in the first layouts of release 1.1 that step took every one of its moves
back, yet the global-route repair after it left 6,525 SLVT cells against
3,947 without it (runs/hold_repair.rst). The worst setup slack at SS of the
filter paths is set
by the timing repair after the tree and moves by up to 17 ps between runs
that differ only slightly: on the placements of ``route_3`` and ``route_5``,
rebuilt with the flows of both, it ranged from 37 to 54 ps, and neither the
narrower core nor clock skew nor hold buffers on those paths accounted for
the fall from 54.2 ps (``route_3``) to 45.5 ps (``route_5``). The setup target
of +30 ps at SS therefore keeps a margin for that scatter, and the flow is run
at a fixed thread count so that a layout repeats exactly.

Hold is repaired once the clock tree stands, and each repair pads only the
ends under the margin (section "Hold repair margin"). In the first layout of
release 1.1 (``route_6``) no hold buffer lay on a path under the margin at
sign-off and 2,798 of 2,816 lay on paths with 20 ps or more at FF
(``make hold_survey``, runs/hold_repair.rst): the repair had padded ends
that met the margin, and the repair after placement had padded paths by a
skew that it could not see with ideal clocks. Hold repair may use the kit's
delay cells (HB1xp67 to HB4xp67), which the platform bars as weak cells; one
gives a port or memory input the delay of three to four of the smallest
buffers. Repair also sizes existing buffers into delay cells, among them 354
input port buffers on ``route_7``; the count below is of inserted hold
buffers only, as for release 1.0. The hold buffers by class:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (``route_5``)
     - ``route_6``
     - release 1.1 (``route_7``)
     - release 1.2 (``eco_1``)
   * - scan links
     - 143
     - 179
     - 100
     - 122
   * - SRAM inputs
     - 1,528
     - 413
     - 378
     - 378
   * - other, from input ports
     - 821
     - 860
     - 562
     - 562
   * - other, register to register and through logic
     - 2,053
     - 1,364
     - 384
     - 384
   * - total
     - 4,545
     - 2,816
     - 1,424
     - 1,446

The buffers from input ports are needed: an input counts from the mean
arrival with a minimum delay of 0, and the early and late derates of the
reference and the capturing register, the 8 ps of hold uncertainty and the
10 ps repair margin leave about 30 to 40 ps to fill at FF on a path of one
input buffer. Clocking the port registers ahead of the mean was tried, and
the port-register bound of 30 ps at SS leaves room for a lead of about 17 ps
at FF only (runs/gating.rst). The buffers between registers of one clock
make up the skew between leaves and the same margins. On ``route_7`` the
paths through the remaining hold buffers keep a median 24.5 ps of hold slack
at FF, because one delay cell adds 14 to 34 ps there and the repairs see
estimates, not sign-off's extraction.

Floorplan
---------

The window macros (16.72 x 84 um) set the core height at 342 rows (92.34
um), which leaves rows and grid halo above and below them. The length was
derived at RTL freeze from 54% starting utilization, counted with scan flops
(SDFH is 0.073 um2 larger than the plain flop) and tap cells in place, so it
was measured after the flop swap and tap insertion rather than on the
synthesized netlist. That gave a core of 7,487 sites (404.298 um) and, with
2.16 um between core and die on each side, a die of 408.618 x 96.66 um
(39,497 um2). The outline is fixed from then on. flow/outline.json holds it,
the floorplan script reads it, and scripts/check_outline.py holds the
floorplan and the final DEF to it and reports the starting utilization of the
current netlist in it. The prediction and original macros (33.25 x 46.8 um)
stand on the north edge, and the evaluator band lies below them.

Macros keep R0 or MY, so their M4 pins stay on a vertical face. Every signal
pin of a macro is on one face, so macros stand in facing pairs around a
channel about 10 um wide. The channel holds that pair's issue registers, read
capture, operand or list mux and SRAM hold buffers, and no macro's pins face
another macro's back. From west to east:

.. list-table::
   :header-rows: 1

   * - x (approx. um)
     - contents
   * - 0 to 12
     - ring node, synchronizers, reset synchronizers, scan and clock pins
   * - 12 to 56
     - ``u_win_l0_even`` (pins east), channel with the even-bank list mux,
       ``u_win_l1_even`` (pins west)
   * - 56 to 100
     - ``interp_fetch`` and horizontal filters
   * - 100 to 144
     - ``u_win_l1_odd`` (pins east), channel with the odd-bank list mux,
       ``u_win_l0_odd`` (pins west)
   * - 144 to 200
     - vertical filters, ``interp_pack``, ``cu_control``
   * - 200 to 370
     - ``u_pred_0`` and ``u_pred_1`` facing one channel, ``u_pred_2`` and
       ``u_pred_3`` facing another, on the north edge; the evaluator and
       ``rank_three`` in the band below them
   * - 370 to east edge
     - ``u_orig`` on the north edge, pins toward the evaluator band,
       original intake, result queue on the south edge

The placer did not keep the ring logic at the west edge: ``ring_node`` and
``ring_sync`` stand at x 251 to 296 um, on the south edge below the
evaluator band, so the ring ports' paths run about 250 um. They meet the
ring ports' budgets in sign-off's slack check, which times every port.
From release 2.0 a placement region (``ring_band``, flow/macro_place.tcl)
holds both units between the core's west edge and ``u_win_l0_even``
(x 2.16 to 12.528 um). Synthesis keeps the units' names on their registers
and clock gates only (743 cells), so the floorplan script also puts into
the region every gate whose loads all lie in it, repeated until no gate
joins (1,390 gates). The legalizer keeps every cell outside the region out
of the band.

Signals route on M1 to M7. The grid has rails on M1 and M2, sparse straps on
M5 and M6 with M5 straps over every macro to reach its M4 supply pins, and a
mesh on M8 and M9, where the block's supply pins stand. Static IR drop is at
most 3% of the supply on each rail at the typical corner (21 mV at 0.7 V),
with 4 mW per 256x128 macro and 3 mW per 64x256 macro added.

``clk`` enters on the west edge and drives a spine along the long axis on
M6 and M7 with a non-default rule of double spacing at the least width, and
local trees below it. The width stays the least because the M6 and M7 width
table allows no width between 0.032 and 0.16 um. The
memory clock gates join the tree after it is built, through one branch buffer
for each row of memories (section "Timing budget"). Registers on port paths
lie within 30 ps of the mean arrival, the sign-off bound for ASAP7. The bound
applies to registers: a clock gate whose enable comes from a port (the link
buffers' gates, through ``in_valid`` or ``out_ready``) is timed as data
against the gate's own clock, which runs ahead of its registers.

Vt use: LVT for synthesis, SLVT only by repair and capped at 32% of cells;
the repairs after the tree swap cells between LVT and SLVT by slack, and on
the release layout 8.6% of the cells are SLVT (runs/route_7.rst).

Sign-off names
--------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - level and top module
     - ``bipred_eval``
   * - limits
     - signoff/bipred_eval.limits.toml
   * - modes
     - ``func``, ``shift``
   * - clocks
     - ``clk``, ``ring_clk``
   * - throughput figure
     - bench line ``FIGURE cycles_per_cu N``, the longest interval in
       ``clk`` cycles between the last result beats of successive CUs after
       the first, in the workload run
   * - size parameter
     - LANES, 4 planned, 6 used

The project's own scripts measure starting utilization, the SLVT share
(whole block and the E7 loop), the E7 loop's worst setup slack at SS,
port-register skew against the mean, and scan chain continuity.

RTL freeze
----------

The RTL was frozen at commit bdc9f16 ("Set LANES to 6 after the trial
placement"). From then on an RTL change needs a reason from a report, a
review or a failing test, written in its commit message. One change
followed: commit b891af8 registers the filter sums after the final add,
because the first sign-off runs could not pair constant bits of the
carry-save pipeline registers in the RTL comparison. The outline stays the
one fixed at bdc9f16, and the changed netlist starts at a slightly higher
utilization in it:

.. list-table::
   :header-rows: 1

   * - figure
     - at bdc9f16 (outline fixed)
     - at b891af8 (in the fixed outline)
   * - core
     - 404.298 x 92.34 um (37,333 um2)
     - 404.298 x 92.34 um (37,333 um2)
   * - die
     - 408.618 x 96.66 um (39,497 um2)
     - 408.618 x 96.66 um (39,497 um2)
   * - aspect of the core
     - 4.4:1
     - 4.4:1
   * - standard cells at the start (scan flops in place)
     - 6,589 um2
     - 6,743 um2
   * - macros
     - 13,398 um2
     - 13,398 um2
   * - starting utilization
     - 54.0%
     - 54.4%

The figures at b891af8 are those of the floorplan check in run ``route_5``
(runs/route_5.rst).

Release 1.1 changed the RTL twice more. Commit 9e81606 put the vector table,
the link buffers' data registers and the memories on clock gates, with the
power record of release 1.0 as its reason (runs/power_1.rst), and
``make rtl_equiv`` proves the result equal to release 1.0's RTL but for the
memory clock pins (runs/equiv_3.rst). Commit d8e5dde let the memory wrappers'
assertion pass unknown enables before reset, because the four-state reset
check failed on it. The netlist of release 1.1 starts at 54.2% in the fixed
outline (6,665 um2 of standard cells with the scan flops in place, by
scripts/check_outline.py).

Release 1.2 changes the RTL once more. Commit c995388 adds ``REFINE_WINS``
at ring address 0x15 (*bipred_eval interface*, "Register ring"). The reason
is the encoder's: its software reads, picture by picture, how often
refinement wins, to decide whether to keep ``CONTROL.refine`` set. The change
adds 97 registers (``ev_refine_win`` in ``cu_control``, the counter and bits
191 to 160 of the shadow and snapshot in ``ring_sync``) and an arm of
``ring_node``'s read mux, and is laid out as an ECO on release 1.1's routed
layout (section "ECO of release 1.2"), so the outline, the macros, the pins
and every cell of release 1.1 keep their places.

Release 1.3 changes the RTL for the encoder's software, which polls for its
limits instead of waiting a fixed time, and tells a 1.3 block from earlier
ones by ``ID``. ``CONTROL`` bit 31, ``LIMITS_PENDING``, reads whether a
written limit waits for the core (*bipred_eval interface*, "Limits
pending"), and bits [15:8] of ``ID`` become the revision field, 0x02 from
this release. The bit is the OR of two existing ring-side registers of
``ring_sync`` and the revision a constant of ``ring_node``'s read mux, so the
change adds no register, and it is laid out as a metal-only ECO on release
1.2's routed layout (section "ECO of release 1.3").

Release 2.0 changes the RTL once, for the 1.2 GHz grade. Commit e070248
registers each tap filter's two half sums in place of its result, with the
final add after the register (section "Timing budget"). The reason is the
trial of release 1.3's RTL at 833 ps (run ``place_4``, runs/place_4.rst): the
filter results were its worst paths, 43.1 ps short for the horizontal
filters and 35.9 ps for the vertical ones before the placement repair, and
126 ps short once the tree stood. The interpolator keeps its latency and
every other unit is unchanged. After review finding V1, commit f3090d3
registers the horizontal filters' halves in their ranges, 16 bits signed
and 17 bits, so that no half-sum register is constant or a copy of another.
The change adds 270 registers (8,470 in all), and the outline stays the one
fixed at bdc9f16 (section "Release 2.0").

ECO of release 1.2
------------------

Release 1.2 is built the way a released block takes a late functional
change: as a scripted stage on the routed database of release 1.1, with the
start's cells kept in place.

The start was release 1.1's layout ``route_7``, rebuilt by ``make start`` from
commit 07f72be with its own scripts at six threads in build/start. Its DEF
had to match the hash then in flow/start.sha256. Two rebuilds gave the same DEF,
and the rebuild's sign-off gave every recorded figure of ``route_7`` to the
digits recorded (runs/eco_1.rst).

Release 1.2's ``make eco`` (flow/eco.tcl at commit c05da5f) then ran the
patch in one session of the router, with a database after each step:

.. list-table::
   :header-rows: 1

   * - step
     - what it does
   * - cones
     - flow/eco_cones.py compares the synthesized netlists of releases 1.1
       and 1.2. A register of 1.2 is new when 1.1 lacks it, and changed when
       its next state reads a new register or differs on 65,536 random
       patterns biased towards decoded conditions. That gives the 97 new
       registers and the 32 of ``ring_node``'s ``read_rest`` and
       ``ring_out``, and the 407 cells of their fan-in cones in the 1.2
       netlist.
   * - patch
     - The new registers are created as scan flops under their own names
       and the cone cells under new names. A cone reads each register or
       port where the old cone of the same registers read it, behind the
       port buffers and repair buffers of the start. The 192 gates of the old
       read mux that are left without a load are deleted.
   * - placement
     - Each new register starts beside the start registers of its own array
       or unit, and each gate at the mean place of the cells that it shares
       nets with. Fill is taken out, every start cell is locked, and
       detailed placement moves only the new cells.
   * - clock and scan
     - A new register hangs on the nearest leaf of its own branch of the
       tree, which takes at most a quarter of the registers it already
       drives: 33 on leaves of the ungated clk tree, 32 under the shadow gate
       and 32 under the snapshot gate, on 16 leaves. It takes ``scan_en``
       from the nearest leaf of the enable tree. The 65 new clk registers
       join the shortest chains first, each after the flop of its chain
       nearest to it, and the 32 new ring_clk registers join chain 15.
   * - route
     - The wires of the touched nets are removed and routed again by an
       incremental global route.
   * - repair
     - Setup, slew and hold are repaired on the router's estimate with the
       start cells locked and dont_touch, and with the start nets dont_touch
       but for those that the patch touched and the inputs of registers on a
       leaf that took new registers.
   * - finish
     - Detailed route, the start's fill back under its own names wherever no
       new cell stands, new fill in the gaps, and the supply connections.
       The final report and the GDS are the flow's own steps.

Release 1.2's ``frozen`` check held placement, pins, pin order, outline and
clock tree to the start, with the new registers and the spare flops named as
new sinks of the tree and the swept gates as removed cells
(signoff/bipred_eval.toml at commit c05da5f). The ECO's figures, from ``frozen`` and the stage's
own report, are:

.. list-table::
   :header-rows: 1

   * - figure
     - count
   * - cells added
     - 766 (97 registers, 407 cone cells, 204 spare cells, 58 repair
       cells)
   * - cells removed
     - 192, the old read mux
   * - start cells resized or moved
     - 0
   * - nets rerouted
     - 1,145
   * - fill cells removed where new cells stand
     - 815 of 85,686

Timing of the ECO
~~~~~~~~~~~~~~~~~

On six threads the ECO stage takes 59 s and its final report 31 s, against
455 s for a whole layout of release 1.1 from synthesis to the final GDS
(runs/eco_1.rst, "Run time").

Sign-off's slacks before the patch (the rebuilt start, ``route_7``) and
after it (``eco_1``), in ps:

.. list-table::
   :header-rows: 1

   * - slack
     - before
     - after
   * - setup at SS, func
     - +33.8
     - +34.1
   * - setup at SS, shift
     - +761.9
     - +751.9
   * - E7 loop at SS
     - +53.3
     - +53.0
   * - hold at SS / TT / FF
     - +26.3 / +16.9 / +8.1
     - +19.9 / +13.0 / +7.3

The worst setup path at SS is still the filter path of release 1.1. Hold at
FF now ends at ``ring_sync``'s existing shadow registers: the 32 new shadow
flops load the leaves of the shadow gate, whose clock comes later, and the
counters that feed the shadow stand on ungated leaves. Hold at SS and TT ends
at a scan link that the new registers now feed. The repair of the ECO added
22 hold buffers, all on the new scan links, and 36 buffers for slew and
setup on the new nets.

Spare cells
~~~~~~~~~~~

The ECO also places 17 spare clusters for later metal-only changes, one
beside the middle of the named cells of each unit that has 50 or more:
``bi_average``, ``cand_skid``, ``cost_accumulate``, ``cu_control``,
``interp_fetch``, ``interp_filter``, ``interp_pack``, ``orig_skid``,
``orig_store``, ``pred_store``, ``rank_three``, ``res_skid``,
``result_out``, ``ring_node``, ``ring_sync``, ``satd_4x4`` and
``win_skid``. Each cluster holds two NAND2x1, two NOR2x1, two INVx1, one
AO22x1, one OA22x2, one XOR2x1, one BUFx2 and one DFFHQNx1, with a TIELOx1
that ties every input low: 204 cells and 22.1 um2 in all. The gates are
dont_touch, so that no repair takes them. The flops are left free, because a
dont_touch flop stops the tree builder, and they are plain flops outside the
scan chains, with clock and data tied low, so that a later change can clock
one from the nearest leaf by metal alone. From one cluster a metal-only
change can build, for example, a 2:1 multiplexer (AO22 with an inverter), an
enable or a clear on a signal, one bit of a compare (XOR2), a buffered
branch, or a one-bit state or pipeline register. The clusters and their
places are in the ECO's report eco_spares.txt.

From release 2.0 the whole layout builds the same 17 clusters itself
(flow/spares.tcl), after global placement, once the scan chains are
stitched and the ``scan_en`` tree is built, so that detailed placement
legalizes them. ``make place`` holds every spare cell to its master, its tie
net and its open outputs (scripts/check_spares.py), and the cluster points
are in build/place/spares.txt.

ECO of release 1.3
------------------

Release 1.3 is built the way a block takes a change after its base layers
are committed: in metal alone, from the spare cells of release 1.2, with
every cell and every fill cell of release 1.2 in its place.

The start is release 1.2's layout ``eco_1``, rebuilt by ``make start`` from
commit c05da5f with its own scripts at six threads in build/start. That
build rebuilds release 1.1 from commit 07f72be in turn. Its DEF must match
the hash in flow/start.sha256, which is that of ``eco_1``, and ``make eco``
checks it again before it reads the start.

``make eco`` runs these steps, with a database or DEF after each:

.. list-table::
   :header-rows: 1

   * - step
     - what it does
   * - cones
     - flow/eco_cones.py compares the synthesized netlists of releases 1.2
       and 1.3 on 65,536 random patterns. No register is new, and three
       change their next state: ``read_rest[0]``, ``read_rest[1]`` and
       ``read_rest[23]`` of ``ring_node``, which take bits 8, 9 and 31 of the
       read value on the edge that brings byte 2 of a read.
   * - nets
     - flow/eco_nets.py finds the nets that the patch reads in the start's
       netlist: decoded conditions by their truth table over ``ring_node``'s
       address and position registers, the others by register pin. Among
       equal nets it takes one wired on M4 or below, then the one whose
       driver is nearest to the spare cluster.
   * - gates
     - flow/eco_metal.tcl moves the inputs of seven spare gates from the
       cluster's tie net to those nets and gives their outputs new nets.
   * - loads
     - The three registers' D pins move from their old next-state nets to
       the new gates' outputs. The old nets keep their drivers and feed the
       new gates.
   * - open
     - The wires of the 17 touched nets are removed, and the patched design
       is written as DEF.
   * - route
     - flow/eco_route.tcl reads that DEF in a scratch session, makes every
       other net special with its wires as special shapes, so that the
       router keeps them, and routes the touched nets on M2 to M4.
   * - splice
     - flow/eco_splice.py puts the touched nets' wiring into the patched
       DEF, and flow/eco_load.tcl reads it back as the route database. The
       final report and the GDS are the flow's own steps.

The gates, all from the cluster ``spare_ring_sync`` beside ``ring_sync``
and ``ring_node``:

.. list-table::
   :header-rows: 1

   * - spare cell
     - kind
     - output
     - function
   * - ``spare_ring_sync_0``
     - NAND2
     - address not 0x00
     - NAND of the decodes of address bits [3:0] and [7:4] at zero
   * - ``spare_ring_sync_1``
     - NAND2
     - ``LIMITS_PENDING``
     - ``limit_pending`` or ``limit_request``, from their inverted outputs
   * - ``spare_ring_sync_2``
     - NOR2
     - byte 2 of a read of ``ID``
     - position 2 and address 0x00
   * - ``spare_ring_sync_3``
     - NOR2
     - byte 2 of a read of ``CONTROL``
     - position 2 and address 0x02
   * - ``spare_ring_sync_6``
     - AO22
     - ``read_rest[23]`` next
     - the old next state, or ``LIMITS_PENDING`` in a read of ``CONTROL``
   * - ``spare_ring_sync_7``
     - OA22
     - ``read_rest[1]`` next
     - the old next state, or 1 in a read of ``ID`` (revision bit 9)
   * - ``spare_ring_sync_8``
     - XOR2
     - ``read_rest[0]`` next
     - the old next state, inverted in a read of ``ID`` (revision bit 8;
       the old next state is 1 there)

The mapping keeps every touched net on M4 and below. The start has a
decode of address 0x00 in one net (``eco_net_10925``), with which six gates
would have done, but that net runs on M5 and M6, so the patch decodes the
address again from the two halves' decodes, wired on M3. The cluster
``spare_ring_node`` lies a few um closer to some loads, but its tie net runs
on M5, so the patch takes all seven gates from ``spare_ring_sync``, whose tie
net stays on M4 and below. Both inverters, the buffer and the flop of
``spare_ring_sync`` stay on the tie net, and ``spare_ring_node`` is left
whole. No cell is added, removed, moved or resized, the fill stays, and the
scan chains are those of release 1.2. The read path stays on ``ring_clk``:
the new gates add at most three gate delays and 25 um of wire to paths with
about 9 ns of setup slack in func and 4 ns in shift.

Sign-off's ``frozen`` check holds the layout to the start with ``keep`` set
to ``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree``, and ``layers`` set to every mask above M4
(V4, M5 to M9, V5 to V9 and Pad), with no exception
(signoff/bipred_eval.toml). The masks that the change touches are M1 (the
lower enclosures of the vias at the pins), V1, M2, V2, M3, V3 and M4. The
figures, from ``frozen`` and the DEFs (runs/eco_2.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - count
   * - cells added, removed, resized or moved
     - 0
   * - spare cells used
     - 7 of ``spare_ring_sync``: 2 NAND2, 2 NOR2, 1 AO22, 1 OA22, 1 XOR2
   * - nets rerouted
     - 17 (7 new, 6 read nets, 3 old next-state nets, the cluster's tie net)
   * - wire of the rerouted nets
     - 171 um (8 on M2, 73 on M3, 89 on M4)
   * - masks touched
     - M1, V1, M2, V2, M3, V3, M4

On six threads ``make eco`` takes 65 s and ``make final`` 32 s, against
90 s for release 1.2's ECO with its final report and about 7.6 minutes for a
whole layout with synthesis (runs/eco_1.rst, "Run time"). Sign-off's slacks
before the patch (the rebuilt start, ``eco_1``) and after it (``eco_2``), in
ps:

.. list-table::
   :header-rows: 1

   * - slack
     - before
     - after
   * - setup at SS, func
     - +34.1
     - +34.1
   * - setup at SS, shift
     - +751.8
     - +751.8
   * - E7 loop at SS
     - +53.0
     - +53.0
   * - hold at SS / TT / FF
     - +19.9 / +13.0 / +7.3
     - +19.9 / +13.0 / +7.1

The worst hold path at FF is the same in both, a counter into the shadow
register ``shadow[69]`` of ``ring_sync``. It lost 0.2 ps because the new
wires beside ``ring_sync`` couple onto the shadow gate's clock leaf, whose
capacitance rose by about 0.7 fF, so the capture clock comes later. The
patched paths themselves gained hold slack, since the new gates add delay.

Release 2.0
-----------

Release 2.0 is the block's 1.2 GHz grade, for chips whose encoder core
clock runs at 1.2 GHz. It keeps the function, the ring register map (``ID``
stays 0x42500206), the outline, the ports, the pins and their order of
release 1.3, so that it takes release 1.3's place in the chip, and it is
laid out afresh from its RTL with ``clk`` at 833 ps. Every other limit
stands: setup at SS with 5% OCV and 3% of the period as uncertainty (25 ps),
hold at SS and FF with 8 ps, the port budgets in absolute time (north
400 ps, south 450 ps, ring 4 ns), ``ring_clk`` at 100 MHz, shift at
200 MHz, the E7 loop in one cycle, a kill that stops its pair's reads on
the next cycle, and at most 10 cycles from a read issue to the accumulator.

Targets of the release, against release 1.3:

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - setup at SS, func
     - at least +25 ps
   * - E7 loop at SS
     - at least +25 ps, one cycle, no multicycle exception
   * - SLVT share of the block
     - at most 32%
   * - energy per CU on the workload
     - at most 77.3 nJ, that is 70.3 mW at 1,320 cycles of 833 ps (release
       1.3: 73.6 nJ, 55.76 mW over 1,320 cycles of 1.0 ns)
   * - cycles per CU on the workload
     - at most 1,800
   * - static IR drop
     - at most 3% per rail

Energy per CU is the workload's power times the bench's cycles per CU
(``FIGURE cycles_per_cu``, the longest interval between the results of two
CUs, 1,320) times the period, which is how release 1.3's 73.6 nJ was
reckoned, so the energy target restates a power limit of 70.3 mW. The
workload run averages 1,379 cycles a CU (24 CUs), and its own energy over
its CUs is given beside it. The limits' assumed memory power (4 mW for each
window memory and 3 mW for each other) is a fixed figure and does not scale
with the clock.

The changes came from a trial of release 1.3's RTL at 833 ps, taken through
timing-repaired placement and triaged by unit and class
(runs/place_4.rst). Each expected candidate was confirmed or dropped by its
figures, before and after the filter change (runs/place_5.rst), at SS in ps
before the placement repair:

.. list-table::
   :header-rows: 1

   * - candidate
     - trial (``place_4``)
     - with the filter change (``place_5``)
     - decision
   * - tap filter results
     - -43.1 (horizontal), -35.9 (vertical)
     - half sums +51.6, final add -0.7
     - changed: half sums registered, final add after the register
   * - bi-average into ``satd_4x4``
     - +5.7
     - +47.6
     - dropped
   * - SATD stages
     - -3.3
     - +58.8
     - dropped
   * - into the E7 accumulator
     - -6.5
     - +69.2
     - dropped: the sum and the compare are written as additions of three
       and four operands, which synthesis builds as one adder tree with one
       carry network, while a carry-save form written as gates would be
       built as plain logic
   * - kill to the issue registers
     - +207.6 (after repair)
     - +298.5 (after repair)
     - dropped: no register copies beside the prediction macros

The evaluator therefore keeps its seven cycles from a read issue to the
accumulator, and the pair-to-pair timing of release 1.3.

The layout's own constraints leave ``scan_en`` free so that shift paths get
hold repair. From release 2.0 they cut its setup, which they held to the
core period at every scan enable and clock gate (the trial's worst end,
326.9 ps short). ``scan_en`` switches only in shift, where ``make
scan_enable_report`` times it at 5 ns, and sign-off's functional mode holds
it at 0.

The layout is a whole one, from the 2.0 netlist, with the flow's floorplan,
grid, clock tree, scan, spare clusters and routing scripts. Its pins are
fixed from a table of release 1.3's routed layout (flow/pin_table.txt,
written by scripts/pin_table.py), and ``ring_node`` and ``ring_sync`` stand
in the planned west band (section "Floorplan"). The repair settings were
set from the trial's reports:

.. list-table::
   :header-rows: 1

   * - setting
     - release 1.3
     - release 2.0
     - reason
   * - setup margin of the repairs after the tree and at global route
     - 10 ps
     - 30 ps
     - at 10 ps ``route_8`` ended +27.9 ps at sign-off, too close to the
       +25 ps target
   * - hold margin
     - 10 ps
     - 10 ps
     - hold does not scale with the period, and ``route_8`` ended +8.9 ps
       at FF, as release 1.3 did (section "Hold repair margin")
   * - skew bound of the tree
     - 20 ps
     - 20 ps
     - ``route_8``'s register skew at sign-off was 19.6 ps, 2.4% of the
       period, and its port registers lie within 10.9 ps of the mean
   * - memory clock lead at FF
     - 75 ps
     - 75 ps
     - the memories' read paths and setup into them keep slack at 833 ps
       (no memory path among ``route_8``'s ends under 50 ps)
   * - scan_en setup in the layout
     - held to the core period
     - cut, hold kept
     - see above

Sign-off's ``frozen`` check takes release 1.3's routed layout as its start,
rebuilt by ``make start`` from commit 19dc33f with that release's scripts at
six threads (which rebuild releases 1.2 and 1.1 in turn) and held to
``eco_2``'s DEF hash (flow/start.sha256), and keeps ``ports``, ``pins``,
``pin_order`` and ``outline``.

The release layout is run ``route_11`` (runs/route_11.rst). Its recorded
sign-off passed, with ``frozen`` holding the outline, ports, pins and pin
order to release 1.3's layout, and against the targets it gives:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``eco_2``, 1.0 GHz)
     - release 2.0 (``route_11``, 833 ps)
   * - setup at SS, func
     - +34.1 ps
     - +54.0 ps
   * - E7 loop at SS
     - +53.0 ps
     - +63.6 ps
   * - hold at FF
     - +7.1 ps
     - +5.85 ps
   * - SLVT share of the block, of the E7 loop
     - 8.5%, 2.7%
     - 21.6%, 16.4%
   * - power at TT on the workload
     - 55.76 mW
     - 61.89 mW
   * - energy per CU (1,320 cycles), over the workload's CUs
     - 73.6 nJ, --
     - 68.0 nJ, 71.9 nJ
   * - cycles per CU on the workload; read issue to accumulator
     - 1,320; 7 cycles
     - 1,320; 7 cycles
   * - static IR drop, VDD / VSS
     - 1.63% / 1.41%
     - 2.09% / 1.50%
   * - placed cells, registers
     - 46,662, 8,200
     - 47,870, 8,470

Release 2.1: the 3:1 derivative
-------------------------------

A second chip places each instance in a slot of about 3:1, with the same
neighbours as release 2.0: motion estimation along the north long edge, mode
decision along the south, and clocks and the ring on the west edge. Release
2.1 adds that derivative as the sign-off level ``bipred_eval_3x1``
(signoff/bipred_eval_3x1.toml, limits signoff/bipred_eval_3x1.limits.toml).
It is release 2.0's RTL and synthesized netlist, ring register map (``ID``
0x42500206), ports, constraints and ``clk`` at 833 ps, laid out in a die of
at most 39,500 um2 whose width over height lies between 2.9 and 3.1. Every
other limit of release 2.0 holds. Release 2.0's 5:1 layout, ``bipred_eval``,
is built and signed off from the same checkout as before.

One flow serves both outlines. The make variable ``OUTLINE`` selects the
plan, ``5x1`` (the default, release 2.0) or ``3x1``, and each outline builds
in a folder of its own, build/5x1 or build/3x1, from the one synthesized
netlist in build/synth. A plan (flow/plan_5x1.toml, flow/plan_3x1.toml)
gives the outline file, the columns from west to east and the pin stretches,
and flow/floorplan.py writes the die, the macro places and the pin table from
it. The layout scripts find every macro, unit and net by query.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The die keeps release 2.0's area bar. With 2.16 um from core to die on each
side, a core of 6,294 sites by 409 rows (339.876 x 110.43 um) gives a die of
344.196 x 114.75 um, 39,496.5 um2 at 3.00:1. A die rounded to 344 x 115 um
would be 39,560 um2 and fail the bar. The core is 199.6 um2 larger than
release 2.0's (37,532.5 against 37,332.9 um2) and the die 0.5 um2 smaller.
The netlist's cells, taps and macros take an estimated 54.5% of the core,
against 54.8% in release 2.0's (flow/floorplan.py, with the scan flops
swapped and the taps estimated; the trial measures it on the floorplan). A
start at 54.0% would need a core of about 37,880 um2 and, at 3:1, a die of about
39,830 um2, over the bar, so the area bar sets the derivative's start.
flow/outline_3x1.json holds the outline, and scripts/check_outline.py holds
the floorplan and the final DEF to it.

The windows' 84 um and two prediction macros' 93.6 um leave 26.4 and
16.8 um of the 110.43 um core height. A window pair therefore gets a row
region above it, and a stacked column a row region between its two macros.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The order from west to east follows the data as in release 2.0: ring, window
reads, horizontal filters, vertical filters and packing, prediction macros
and evaluator, original intake. The logic bands share what the macros and
channels leave, in proportion to their nominal widths, and the original
intake keeps its least width. The evaluator band replaces release 2.0's
evaluator band and both prediction channels (11.7 + 2 x 10 um) and carries
the four 256-bit read buses and the write bus along the columns' faces, so
its nominal width is 40 um, and the interpolation band's is 40 um rather
than release 2.0's 44 um, which its density of 25 to 28% in the trial
allows. Macros
are snapped to a 0.432 um grid in x, which takes up to one step from a band,
so the original intake is 20.3 um wide in both outlines, still two 10 um
channels. The floorplan below is the one that the trial confirmed or changed
(runs/place_6.rst). In die coordinates:

.. list-table::
   :header-rows: 1

   * - x (um)
     - contents
   * - 2.16 to 12.53
     - ring band: ``ring_node``, ``ring_sync``, reset synchronizers (placement
       region ``ring_band``, as in release 2.0)
   * - 12.53 to 56.03
     - ``u_win_l0_even`` (MY, pins east), channel with the even-bank list
       mux, ``u_win_l1_even`` (R0, pins west), 4.1 um above the south edge as
       in release 2.0, with 22.3 um of rows above them under the window pins
   * - 56.03 to 92.02
     - ``interp_fetch`` and horizontal filters (36.0 um)
   * - 92.02 to 135.52
     - ``u_win_l1_odd`` (MY), channel with the odd-bank list mux,
       ``u_win_l0_odd`` (R0), as the even pair
   * - 135.52 to 185.76
     - vertical filters, ``interp_pack``, ``cu_control`` (50.2 um)
   * - 185.76 to 219.01
     - column of ``u_pred_0`` (R180, north edge) over ``u_pred_1`` (MY,
       south edge), pins east, 16.8 um of rows between them
   * - 219.01 to 254.88
     - evaluator band (35.9 um between the pin faces): the prediction issue
       registers, read capture and operand muxes, ``interp_pack``'s write
       bus, ``cost_accumulate``, ``pair_issue``, ``rank_three``,
       ``result_out`` and the result link buffer
   * - 254.88 to 288.13
     - column of ``u_pred_2`` (MX, north edge) over ``u_pred_3`` (R0, south
       edge), pins west, 16.8 um of rows between them
   * - 288.13 to 308.45
     - original intake: link buffer, ``orig_store``'s write path and
       capture, ``bi_average`` and ``satd_4x4`` (20.3 um, two channels clear
       of the column's back)
   * - 308.45 to 341.70
     - ``u_orig`` (R0, north edge, pins west), with 63.6 um of rows below it

The two macros of a column face the same way, so no pin face meets another
macro's back, and the faces of the two columns meet across the evaluator
band. The upper macro of each column is turned upside down (R180 or MX),
which keeps its pins on the same face but reverses their order along it.
Its read data pins (the lowest 12.3 um of the macro) then lie at the north
edge, its address, enable and clock pins near the column's middle beside the
lower macro's, and the two macros' read pins at the column's two ends. The
trial first turned the lower macros instead, which put both read zones next
to the rows between the macros: global route then overflowed at the mouths
of those rows, where the read buses met the traffic through them.
Orientations R180 and MX keep the M4 pins on a vertical face like R0 and MY.
In its own frame a macro's pins lie half a track off the M4 tracks, so an
upside-down macro at the core's edge would have every pin between two
tracks. The upper macros therefore stand half a track (0.024 um) lower
than an upright macro would, at y 65.736 um. flow/floorplan.py moves any macro whose pins miss the M4 tracks half
a track away from its edge, and stops if they still miss.

The placement of ``route_12`` keeps ``bi_average`` and ``satd_4x4`` by the
original intake, between the original's capture and the evaluator band, and
the E7 loop (``cost_accumulate``, ``rank_three``), ``pair_issue`` and the
issue registers at the evaluator band's west side, near the column's
middle. In the first trial the E7 loop stood west of the band. No placement
region holds these units, because a region keeps every other cell out, the
hold and repair buffers at the macro pins among them. On the layout
``route_12`` the kill register stands 45 um at most from the prediction
issue registers and 86 um from the original's, against 200 and 243 um on
release 2.0's layout by the same measure (section "Results of the
derivative"), and the operand buses to ``bi_average`` run through the rows
between ``u_pred_2`` and ``u_pred_3`` and over that column on M6 and M7.

Pins
~~~~

The derivative keeps release 2.0's ports and the order of its pins along each
edge, so that the chip's wiring to the neighbours keeps its order. Each
interface keeps its pins' layers, shapes and spacing from release 2.0's
table (flow/pin_table.txt) and is moved whole along its edge, on the
0.048 um track grid, by flow/floorplan.py. The window and candidate pins
move with the interpolation band and the vertical filter band (1.5 and
2.6 um west). The original pins move with ``u_orig`` (64.4 um west), so that
they stand over the original intake and ``u_orig`` as before. The result pins
move to the middle of the evaluator band on the south edge, under
``result_out``. The west edge's pins move 9.0 um north to the middle of the
taller edge, which puts ``clk`` at y 45.4 um. The script stops if a move
changes the order along any edge.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - pins
     - stretch in the derivative (um)
   * - window writes
     - north
     - 132
     - x 57.9 to 115.0
   * - candidate descriptors
     - north
     - 66
     - x 136.0 to 185.6
   * - original blocks
     - north
     - 162
     - x 298.2 to 313.7
   * - ranked results
     - south
     - 66
     - x 233.6 to 240.3
   * - clocks, resets, ring, scan
     - west
     - 53
     - y 11.3 to 103.5

The north edge carries 360 pins in stretches of 122 um in all, at least
0.096 um apart as in release 2.0.

Grid, clock and Vt use
~~~~~~~~~~~~~~~~~~~~~~

The power grid is release 2.0's (flow/pdn.tcl): rails on M1 and M2, M5 and
M6 straps every 10.8 um, M5 straps every 2.16 um over each macro to its M4
supply pins, M7 straps under the M9 ones, and the M8 and M9 mesh every
21.6 um with the block's supply pins. A stacked column draws 6 mW over
33.25 x 110.4 um (1.6 uW/um2), below a window macro's 4 mW over its own
16.72 x 84 um (2.8 uW/um2), which release 2.0 already carries.

``clk`` enters on the west edge at y 45.4 um. Its spine runs along the long
axis near y 57 um on M6 and M7, over the window macros, which block only M1
to M4, and through the rows between the stacked prediction macros, with the
local trees below it. The tree and the 30 ps bound on port-register skew
are release 2.0's. The memory clock branches are one for each row of memory
clock pins, as in release 2.0, which here makes four: the windows' (y
89.9 um), the lower prediction macros' (y 48.8 um), the upper ones' (y
65.9 um) and ``u_orig``'s (y 112.4 um), so that no branch spans both the
window row and a prediction column. The core is 64 um shorter and 18 um taller than release
2.0's, so the spine is shorter and its farthest leaf about as far.

Vt use is release 2.0's: LVT from synthesis, SLVT only by repair, at most
32% of the cells.

Results of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's layout is run ``route_12`` (runs/route_12.rst), the
floorplan above routed with release 2.0's flow and settings. Its recorded
sign-off passed, with ``frozen`` holding the ports and the order of the pins
to release 2.0's layout, and against release 2.0's layout it gives:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, 5:1 (``route_11``)
     - derivative, 3:1 (``route_12``)
   * - setup at SS, func; E7 loop at SS
     - +54.0 ps; +63.6 ps
     - +47.9 ps; +101.2 ps
   * - hold at FF
     - +5.85 ps
     - +8.2 ps
   * - SLVT share of the block, of the E7 loop
     - 21.6%, 16.4%
     - 21.8%, 14.6%
   * - power at TT on the workload; energy per CU (1,320 cycles)
     - 61.89 mW; 68.0 nJ
     - 62.23 mW; 68.4 nJ
   * - static IR drop, VDD / VSS
     - 2.09% / 1.50%
     - 2.17% / 2.06%
   * - wire length
     - 422,208 um
     - 424,063 um
   * - kill register to the farthest prediction and original issue
       registers (Manhattan)
     - 200.1 um; 242.8 um
     - 45.4 um; 85.8 um
   * - longest prediction read net; longest operand net
     - 17.9 um; 86.6 um
     - 89.9 um; 72.8 um
   * - placed cells, registers
     - 47,870, 8,470
     - 48,313, 8,470

The distances come from scripts/wire_report.py on both final DEFs, by the
same rule; the 187 and 230 um quoted in section "Timing budget" for release
2.0 were measured to a subset of the issue registers. The derivative's kill
is short because ``cost_accumulate`` stands in the evaluator band beside the
issue registers. Its read nets are longer, because the upper macros' read
pins lie at the north edge, and the read paths keep their slack at SS.

Release 2.2: two 256x256 prediction macros
------------------------------------------

Release 2.2 adds a variant for the prediction macros' two known risks, the
kill's reach to the prediction issue registers and the operand mux after
the read. It is release 2.0's design in release 2.0's slot: the 5:1 outline,
die, ports, pins and pin order of ``route_11``, the ring register map,
constraints, ``clk`` at 833 ps and six lanes. Only the prediction store
changes. Its sixteen slots are held in two fakeram7_256x256 macros instead
of four fakeram7_64x256, so the block carries seven macros. The variant is
the sign-off level ``bipred_eval_256x256`` (signoff/bipred_eval_256x256.toml,
limits signoff/bipred_eval_256x256.limits.toml). ``bipred_eval`` and
``bipred_eval_3x1`` are built and signed off from the same checkout as
before, from release 2.0's RTL and netlist.

The variant has a design file of its own, design_256x256.json, which names
rtl/pred_store_256x256.sv and rtl/sram_256x256.sv in place of
rtl/pred_store.sv and beside rtl/sram_64x256.sv, which ``u_orig`` keeps. The
module name ``pred_store`` and its ports are unchanged, so the top and every
other unit are release 2.0's files. ``OUTLINE=256x256`` selects the variant
in the flow. It synthesizes into build/synth_256x256 and lays out in
build/256x256 from flow/plan_256x256.toml.

Memory map
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``u_pred_store.u_pred_l0``
     - fakeram7_256x256
     - L0 slots 0 to 7, slot s at words 16 s to 16 s + 15
   * - ``u_pred_store.u_pred_l1``
     - fakeram7_256x256
     - L1 slots 8 to 15, slot s at words 16 (s - 8) to 16 (s - 8) + 15

Words 128 to 255 are not used, and address bit 7 is tied to 0. A
prediction write goes to the macro of its slot's bit 3, at word
16 (slot mod 8) + index. The slot board, the block schedule, the pair
schedule and the stall rule are release 2.0's. Every prediction write holds
the read issue for its cycle (``issue_hold`` is ``pw_valid`` in the top), so
a write never meets a read at a macro, as before. A pair reads its L0 block
from ``u_pred_l0`` and its L1 block from ``u_pred_l1`` in the same cycle, and
each operand register takes its macro's read data directly, where release
2.0 chose between two macros of a list. ``pred_store`` asserts that every
pair loads an L0 slot below 8 and an L1 slot of 8 or more (``a_list_slots``)
and, as before, that every prediction write comes with the hold
(``a_write_holds_reads``). The hold is ``pair_issue``'s: ``issue_hold`` is
``pw_valid`` there.

A pair's L0 slot is below 8 and its L1 slot 8 or more on every input to the
block, because ``cu_control`` builds bit 3 of each pair slot as a constant
(0 for L0, 1 for L1), and ``pair_issue`` asserts it (``a_slot_lists``). On
such inputs nothing outside ``pred_store`` can tell two macros from four:
the read issue, the capture cycle and the operand data are release 2.0's,
so the ranked results and the cycle of every port transfer are too. A
``pred_store`` driven alone with an L0 slot of 8 or more reads no L0 block
in either design and captures whatever its L0 macro last read, which
differs between them, so the unit proof assumes the slot lists. The locked
testbench runs unchanged on the variant's RTL and netlists. A comparison of
every port transfer and ready level, cycle by cycle, of each bench run
against the same run on release 2.0's RTL, and a proof of the variant's
``pred_store`` against release 2.0's with the macros modelled as arrays,
back the claim (section "Verification of the variant").

Read, write and capture timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 256x256 view has the 64x256's timing: 218 ps from clock to read data,
50 ps of setup and of hold on every input, and a minimum period of 157 ps.
Both views are typical only, so the func and shift constraints give every
fakeram master 10% either way on its own delays (240 ps late, 196 ps early),
the new macro included. The derate is set on every loaded fakeram master
rather than a list of names, so a master that a design adds cannot miss it.

At 833 ps with 25 ps of uncertainty and the 5% derate, a read comes to the
240 ps read, the wire from the read pins to the capture registers and the
capture register's setup. Release 2.0 had an operand mux there and read
nets of at most 17.9 um. The variant drops the mux, but the placement puts
the operand registers of both lists beside ``bi_average``, so the read nets
of ``u_pred_l0`` cross the evaluator band (up to 94 um on ``route_13``) and
the operand nets are short. The read path keeps over 500 ps of slack at SS
on ``route_13``. The issue registers of both macros stand beside
``pair_issue`` at the band's west side, so the address and enable of
``u_pred_l1`` run about 120 um and its enable reaches the macro's clock
gate, whose clock leads the registers by the memory branch's lead. These
paths are timed at SS in sign-off like every other. The kill's wire is the
one that the variant shortens (section "Floorplan of the variant").

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

The wrapper ``sram_256x256`` is ``sram_64x256`` with an 8-bit address: the
macro is clocked through a clock gate whose enable is its chip enable, with
``scan_en`` forcing the gate open, and it asserts that no edge reaches the
macro without the chip enable outside shift (``edge_enabled``). The macros
have no scan. The issue registers (2 enables and 2 x 7 address bits), the
capture flag and the 512 operand registers are scan flops, 14 fewer than in
release 2.0, and the operand registers keep their clock gate
(``u_capture_gate``).

Memory power
~~~~~~~~~~~~

The requirements give no power for the 256x256 macro. Each is taken at
8 mW, the 4 mW of the 256x128 window macro, which has the same depth,
scaled by width. The two 64x256 macros whose slots it holds would give
6 mW, but never more than one of them is read in a cycle, while every
access of the 256x256 macro drives 256-row bitlines. The assumed memory
power is then 35 mW (four windows at 4 mW, ``u_orig`` at 3 mW, two
prediction macros at 8 mW) against 31 mW in release 2.0, and the block
comes to about 66 mW at TT on the workload against the 70.3 mW that 77.3 nJ
per CU allows at 1,320 cycles. Each macro draws its 8 mW over 33.25 x 84 um
(2.9 uW/um2), as a window macro does (2.8 uW/um2), so the grid over the
memories is release 2.0's, with M5 straps every 2.16 um over every
fakeram master that the design names.

Floorplan of the variant
~~~~~~~~~~~~~~~~~~~~~~~~

The outline is release 2.0's (flow/outline.json): core 404.298 x 92.34 um,
die 408.618 x 96.66 um. The macros take 12,760 um2 against 13,398 um2 (the
two prediction macros 5,586 um2 against 6,224 um2 for four), and the cells
617 um2 less, so the start is 52.96% against release 2.0's 54.87%, as
scripts/check_outline.py measures it on the floorplan.

The pins are ``route_11``'s and fix the columns. The candidate pins (x 138.6
to 188.2 um) keep the vertical band where it is, and the original pins (x
362.6 to 378.1 um) keep ``u_orig`` and the original intake at the east end.
The order from west to east follows the data as in release 2.0, and the
columns west of the prediction macros are release 2.0's to the grid step.
In die coordinates:

.. list-table::
   :header-rows: 1

   * - x (um)
     - contents
   * - 2.16 to 187.92
     - release 2.0's ring band, window pairs, interpolation band and
       vertical band (vertical filters, ``interp_pack``, ``cu_control``)
   * - 187.92 to 221.17
     - ``u_pred_l0`` (R180, north edge, pins east)
   * - 221.17 to 319.25
     - evaluator band (98.1 um): prediction issue registers and capture,
       ``bi_average``, ``satd_4x4``, ``cost_accumulate``, ``pair_issue``,
       ``rank_three``, ``result_out`` and the result link buffer
   * - 319.25 to 352.50
     - ``u_pred_l1`` (MX, north edge, pins west)
   * - 352.50 to 372.82
     - original intake (20.3 um, release 2.0's)
   * - 372.82 to 406.07
     - ``u_orig`` (R0, north edge, pins west), as in release 2.0

The 84 um macros stand on the north edge and leave 8.3 um below them, 26
rows once the 1 um row halo is taken. ``u_pred_l1`` stands where release 2.0's ``u_pred_3`` stood,
which fixes the band at 98.1 um, the space between the two pin faces. The
66 result pins lie on the south edge at x 319.3 to 325.9 um, just east of
the band under ``u_pred_l1``'s south-west corner. Moving ``u_pred_l1`` east of
them would leave the original intake about 13 um, narrower than its two
channels. ``result_out`` and the result link buffer therefore stand in the
band's south-east corner, and the result wires run at most 7 um east
through the rows under ``u_pred_l1``, which nothing else needs there.

Both macros are turned upside down (R180 and MX). That keeps their pin
faces on the band and puts their read pins, the lowest 36.8 um of the
macro in its own frame, at the north end of each face (y 57.6 to 94.4 um).
The write pins then lie in the middle (y 18.0 to 54.7 um), and the address,
enable and clock pins at the south end (y 10.7 to 15.0 um), away from the
result link. ``u_pred_l1``'s address, enable and clock pins, its clock gate
and the memory clock branch share the band's south-east corner with the
result link buffer. An upside-down macro's pins lie half a track off the M4
tracks, so flow/floorplan.py moves each macro half a track (0.024 um) down,
as on the 3:1 layout, which with the 0.048 um grid puts its top 0.06 um
below the core's north edge (y 10.44 to 94.44 um).

Only M6 carries west-to-east wires over a prediction macro, since M5 and
M7 run north to south and the macro blocks M1 to M4. The plan had
``interp_pack`` in the vertical band, so that its 256-bit write bus with
address and enables (about 265 wires) would cross ``u_pred_l0`` on M6. No
region holds the units, and the placer draws ``interp_pack`` into the
evaluator band beside both macros' write pins (median x 271 um, every
``pw_data`` register between x 224.7 and 307.5 um), with part of the
vertical filters. The write bus then stays in the band, and the wires over
``u_pred_l0`` are the filters' outputs to ``interp_pack``: on ``route_13``
272 nets cross the macro's middle, 166 of them over it on M6, and 178
cross ``u_pred_l1``'s (111 over it on M6), ``bi_average``'s original
operands and ``orig_store``'s nets among them
(scripts/column_crossings.py). Over each 84 um macro M6 has about 1,300
tracks, some 890 after the router's adjustment and the straps, and global
route leaves no edge over capacity. ``result_out`` stands with
``rank_three`` in the band's west half, and the result link buffer by the
result pins, so the result link crosses the band.

The kill reaches three issue groups: both prediction issue groups, which
stand together beside ``pair_issue`` at the band's west side, and
``u_orig``'s in the intake. On ``route_13`` the kill register stands at most 62.0 um
from ``u_pred_l0``'s issue registers, 50.8 um from ``u_pred_l1``'s and
138.0 um from ``u_orig``'s, against 109.0 to 200.1 um from the four
prediction groups and 242.8 um from ``u_orig``'s on ``route_11``
(scripts/wire_report.py).

The clock tree and grid are release 2.0's. The memory clock branches follow
the rows of memory clock pins, which here makes three: the windows', the
two prediction macros' at the south end of their faces, and ``u_orig``'s,
which in release 2.0 shared the prediction row's. Vt use
is release 2.0's: LVT from synthesis, SLVT only by repair, at most 32% of
the cells.

Verification of the variant
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked testbench and its cases run unchanged on the variant's RTL and
on its synthesized and final netlists, in the variant's sign-off. Every run
must be bit-exact, with the coverage and mutant bars of release 2.0. Two
checks of the project's own back the claim of equal behaviour: the
port-transfer comparison of every bench run against release 2.0's RTL, and
the unit proof of ``pred_store`` against release 2.0's with the macros
modelled as arrays and the slot lists assumed. An undecided proof is a
listed miss, and the comparison, which covers only the inputs that the
bench runs, does not stand in for it. The variant's mutant draw is traced
mutant by mutant, and because the bench is locked, a survivor that no bench
run can catch is listed in tb/pending with its trace and the test that it
needs. Mutants that drop the slot-bit terms of ``load_enable`` change no
reachable behaviour, since ``cu_control`` holds bit 3 of each pair slot
constant, and would survive for that reason.

Results of the variant
~~~~~~~~~~~~~~~~~~~~~~

The trial ``place_12`` (runs/place_12.rst) confirmed the floorplan above:
global route left no gcell edge over capacity, with +46.0 ps of setup after
its repair, so the layout ``route_13`` (runs/route_13.rst) routes that
floorplan unchanged. Its recorded sign-off passed, with ``frozen`` holding
the outline, ports, pins and pin order to ``route_11``, and against release
2.0's layout it gives:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (``route_11``)
     - variant (``route_13``)
   * - prediction macros; their area; starting utilization
     - four fakeram7_64x256; 6,224 um2; 54.87%
     - two fakeram7_256x256; 5,586 um2; 52.96%
   * - setup at SS, func; E7 loop at SS
     - +54.0 ps; +63.6 ps
     - +59.7 ps; +79.8 ps
   * - hold at FF
     - +5.85 ps
     - +6.1 ps
   * - SLVT share of the block, of the E7 loop
     - 21.6%, 16.4%
     - 16.5%, 5.6%
   * - power at TT on the workload; energy per CU (1,320 cycles)
     - 61.89 mW; 68.0 nJ
     - 65.04 mW; 71.5 nJ
   * - static IR drop, VDD / VSS
     - 2.09% / 1.50%
     - 2.13% / 2.10%
   * - kill register to the farthest prediction and original issue
       registers (Manhattan)
     - 200.1 um; 242.8 um
     - 62.0 um; 138.0 um
   * - longest prediction read net; longest operand net
     - 17.9 um; 86.6 um
     - 93.9 um; 60.5 um
   * - wire length; placed cells; registers
     - 422,208 um; 47,870; 8,470
     - 396,300 um; 47,167; 8,456

The kill is shorter because the evaluator band lies between the two
prediction faces and the issue registers of both macros stand by
``pair_issue``. The L0 read nets are longer, since the operand registers of
both lists stand by ``bi_average``, and the read paths keep over 500 ps of
slack at SS.

Release 2.3: the kill's read stop
---------------------------------

In release 2.3 a kill stops its pair's reads on the next cycle, as the
requirement asks: in the cycle after the compare the kill selects the
macros' address and chip enable (section "Evaluation pipeline"), in
``pred_store``, in the variant's ``pred_store`` and in ``orig_store``, so a
pair stopped at block b holds the read issue for b + 8 cycles. The ranked
results are those of release 2.2. The change reaches all three levels, so each is laid out afresh with the flow,
plans and settings of release 2.2, and the ``frozen`` checks keep their
starts: release 1.3's layout for ``bipred_eval``, and release 2.0's
(``route_11``) for ``bipred_eval_3x1`` and ``bipred_eval_256x256``. The
ports, pins and pin order, the outlines, the ring register map (``ID``
0x42500206), the constraints and every limit of release 2.2 stand.

The variant and the 5:1 design carry the same change, so the port-transfer
comparison of the variant against the 5:1 RTL and the proof of the two
``pred_store`` units (section "Verification of the variant") compare the
repaired units. The layouts of release 2.3 are runs ``route_14`` (5:1),
``route_15`` (3:1) and ``route_16`` (variant). The results of sections
"Release 2.0", "Results of the derivative" and "Results of the variant" are
those of release 2.2's layouts, and the figures of the new ones are:

.. list-table::
   :header-rows: 1

   * - figure
     - 5:1 (``route_14``)
     - 3:1 (``route_15``)
     - variant (``route_16``)
   * - setup at SS, func
     - +50.9 ps
     - +44.3 ps
     - +56.8 ps
   * - E7 loop at SS; kill to the macros' read pins and gates
     - +85.3 ps; +134.3 ps
     - +76.3 ps; +96.1 ps
     - +114.4 ps; +124.9 ps
   * - hold at FF
     - +8.8 ps
     - +7.1 ps
     - +7.2 ps
   * - SLVT share of the block, of the E7 loop
     - 15.5%, 11.7%
     - 8.6%, 4.6%
     - 24.1%, 15.0%
   * - power at TT on the workload; energy per CU (1,320 cycles)
     - 62.28 mW; 68.5 nJ
     - 62.11 mW; 68.3 nJ
     - 65.89 mW; 72.4 nJ
   * - static IR drop, VDD / VSS
     - 2.08% / 1.52%
     - 2.06% / 1.79%
     - 2.04% / 1.96%
   * - wire length; placed cells
     - 418,174 um; 48,040
     - 417,251 um; 47,206
     - 402,664 um; 47,496

Each passed its recorded sign-off and the block's own checks
(runs/route_14.rst, runs/route_15.rst and runs/route_16.rst). The E7 loop
now counts the kill's cone into the macros' pins. On every layout the
kill's nearest end is the enable of ``u_orig``'s clock gate (section
"Timing budget"). The workload still gives 1,320 cycles per CU, the read
issue reaches the accumulator in seven cycles, and a kill at block b ends
its pair's reads after b + 8 cycles, which the ``kills`` run checks.

The placer put some units elsewhere than on release 2.2's layouts, with the
same plans. In the variant ``cost_accumulate``, ``rank_three`` and
``result_out`` stand west of the evaluator band, beside and below
``u_pred_l0``, where section "Floorplan of the variant" has them in the
band, and on the 3:1 layout ``cost_accumulate`` stands mostly west of the
band. Timing is met with these places (*bipred_eval known weaknesses and
open items*, section "Layout").
