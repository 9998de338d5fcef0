Layout of the 3:1 derivative
============================

Run ``route_12`` is the layout of release 2.1's derivative, level
``bipred_eval_3x1``: release 2.0's synthesized netlist in the floorplan of
``place_11`` (flow/plan_3x1.toml, runs/place_6.rst), with release 2.0's
repair settings, tree, grid, scan and spare clusters, at six threads. ``make
final OUTLINE=3x1`` took it from the floorplan to the final DEF in 4.4
minutes (sha256 53b0993e...). Global route left no gcell edge over its
adjusted capacity, and detailed routing ended with no violation.

Recorded sign-off
-----------------

``signoff run signoff/bipred_eval_3x1.toml --record -j 8``, in a clone of
commit 17fc36b with the build of ``route_12`` and of ``make start_2_0``,
which stayed unchanged for the whole run (31 minutes), added the level's rows
to runs/signoff.csv:

::

    PASS  frozen       2 of 2 items passed
    PASS  slack        36 of 36 items passed, 337 s
    PASS  ir           2 of 2 items passed, 1177 s
    PASS  clocks       16 of 16 items passed, 1341 s
    PASS  drc          3 of 3 items passed, 1742 s
            note: 31346 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 1767 s
            note: not a full proof: 372 of 27453 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 1773 s
    PASS  faults       11 of 11 items passed, 81 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_cu=1320 synth_cells=43254 die_area_um2=39496 core_area_um2=37533
             cell_area_um2=7413.1 wire_length_um=4.2406e+05 power_mw=62.23 period_ns=0.833
             setup_slack_ns=0.047864 hold_slack_ns=0.008197 ...
    SIGNOFF PASS bipred_eval_3x1: 30 passed; not applicable: antenna, rebuilt, levels, record

``frozen`` held the ports and the order of the pins along each edge to
release 2.0's layout, rebuilt by ``make start_2_0`` from commit a294aea and
matched to ``route_11``'s DEF hash. The clone's bench was that of release
2.0, so its mutant figures (27 of 30, 18 of 20) predate the slot fill check
of runs/mutants_2.rst.

The block's own checks passed on the same layout: ``make loop_report`` with
propagated clocks and the +25 ps target, ``make port_skew``, ``make
scan_shift`` through all 16 chains, ``make scan_enable_report
CLOCK_TREE=1``, and the outline, macro, pin, layer, SLVT and scan structure
checks (scripts/check_*.py) against flow/outline_3x1.json and the
derivative's floorplan, whose printed lines were not kept in a log:

::

    E7 loop at corner ss, parasitics extracted, propagated clocks
      accumulator to accumulator       151.0  u_cost_accumulate.done_valid$_DFF_P_/D
      into the accumulator             101.2  u_cost_accumulate.cost[23]$_DFFE_PP_/D
      out of the accumulator           121.8  u_ring_sync.pairs_completed[31]$_DFF_P_/D
      kill to issue registers          324.5  u_orig_store.read_addr[2]$_DFFE_PP_/D
      E7 loop                            629        92   14.6%
    PASS loop: worst slack 101.2 ps
    PASS port skew: every port register within 30.0 ps of its clock's mean
    SCAN SHIFT PASS: 16 chains
    worst scan_en setup slack in shift: 2044.9 ps
    PASS outline: die 344.196 x 114.750 um (39496.5 um2), core 339.876 x 110.430 um
    PASS macros: 9 placed as planned, in their planned orientations, no pin face against a macro, halo of 1.0 um clear
    PASS pins: 479 signal pins on their planned edges

Results
-------

The near-critical setup ends at SS are those of release 2.0, the
horizontal filters' final add (5 ends under 50 ps, worst +47.9 ps). The
worst hold at FF is +8.2 ps.

================================================  ================================  ================================
figure                                            ``route_11`` (5:1)                ``route_12`` (3:1)
================================================  ================================  ================================
setup slack, func, at SS / TT / FF                +54.0 / +159.7 / +205.7 ps        +47.9 / +150.8 / +195.8 ps
setup slack, shift, at SS / FF                    +774.5 / +888.4 ps                +761.2 / +883.0 ps
hold slack at SS / TT / FF                        +18.4 / +13.0 / +5.85 ps          +22.2 / +14.4 / +8.2 ps
E7 loop at SS, propagated clocks                  +63.6 ps                          +101.2 ps
SLVT share of the E7 loop                         16.4% (103 of 628)                14.6% (92 of 629)
SLVT share of the block                           21.6% (10,326 of 47,870)          21.8% (10,519 of 48,313)
placed standard cells (fill and taps aside)       47,870                            48,313
standard cell area                                7,390 um2                         7,413 um2
clock skew, latency at SS, slew at TT             19.8 ps, 312 ps, 24.4 ps          20.6 ps, 338 ps, 23.4 ps
port registers from the mean arrival, worst       11.6 ps                           14.9 ps
power at TT on the workload                       61.89 mW                          62.23 mW
of which memories (Liberty and assumed)           42.02 mW                          42.21 mW
energy per CU (power x 1,320 cycles x period)     68.0 nJ                           68.4 nJ
energy of the workload run over its 24 CUs        71.9 nJ                           72.3 nJ
static IR drop at TT, VDD / VSS                   2.09% / 1.50%                     2.17% / 2.06%
``scan_en``'s slack in shift at SS (sign-off)     1,297.1 ps                        2,064.3 ps
wire length                                       422,208 um                        424,063 um
kill register to farthest prediction / original
issue register (Manhattan)                        200.1 / 242.8 um                  45.4 / 85.8 um
longest prediction read net; operand net          17.9; 86.6 um                     89.9; 72.8 um
router violations, judged DRC markers, LVS        0, 0, clean                       0, 0, clean
stock DRC markers                                 33,452 in 15 rules                31,346 in 15 rules
================================================  ================================  ================================

The distances and lengths come from ``python3 scripts/wire_report.py`` on
each final DEF. The kill register stands in the evaluator band, 45 um at
most from the prediction issue registers. The read nets are longer than in
release 2.0, because the upper macros' read pins lie at the north edge and
their capture registers near the band's middle: the longest runs 89.9 um,
and the read paths keep their slack at SS. ``bi_average`` and ``satd_4x4``
stand by the original intake, as in the trial, so the operand nets from the
capture registers cross column B, through its middle rows or over it.

The clock reaches the registers 26 ps later at SS than in release 2.0 (338
against 312 ps), with the same skew bound. On the routed layout the nine
memories are clocked 64.5 to 89.7 ps ahead of the register mean at FF
(``make clock_report OUTLINE=3x1``).

Stock DRC markers
-----------------

The deck judges no marker; these lie in rules that stock blocks break too,
kept by rule and 10 um tile in runs/drc_route_12.txt (``python3
scripts/drc_markers.py VIOLATIONS --write runs/drc_route_12.txt --layout
"run route_12"``). The deck ran on 84 of the die's 420 windows, so the
counts are those of the windows drawn.

===============  =======
rule             markers
===============  =======
V5.M6.AUX.2      7,861
V4.M5.AUX.2      6,139
V7.M8.AUX.2      4,676
M1.S.2           3,471
LIG.S.4-5        3,303
V2.M3.AUX.2      2,340
V6.M7.AUX.2      1,916
M4.S.5           1,212
M5.S.5           310
GATE.S.1         55
LIG.LISD.S.7     28
V0.S.1           15
V1.S.4           8
M4.S.3           6
M4.S.4           6
===============  =======

Not checked or not proved
-------------------------

* Sign-off's RTL comparison left 372 of 27,453 compare points to random
  runs, for the cause in runs/rtl_points_1.rst.
* Memory timing and power rest on typical-only views with a 10% derate and
  the limits' assumed power: estimates.
