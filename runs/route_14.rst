Release 2.3 layout, 5:1 outline
===============================

Run ``route_14`` is the 5:1 layout of release 2.3, level ``bipred_eval``:
the RTL with the kill's read stop (commit 1c4ee66) in the floorplan, flow
and settings of ``route_11``, at six threads. Synthesis gave 42,603 cells,
651 fewer than release 2.2's netlist, although the change adds a select in
front of each macro's address and chip enable. The cause of the drop was
not traced. Global route ended with 24 tracks of overflow on M6, and
detailed routing with no violation. The layout was built in the working tree
and again from scratch by ``make signoff`` in a clean clone of commit
88b9985, which gave the same final DEF (sha256 c69c78d1...).

Recorded sign-off
-----------------

``make signoff SIGNOFF_FLAGS=--record`` in that clone, which stood beside
the locked limits, built the starts of the ``frozen`` checks, both
synthesized netlists and the three layouts, ran the three sign-offs side by
side with five cores each and the block's own checks after each, in 38
minutes. It renewed the level's rows of runs/signoff.csv:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 136 s
    PASS  slack        36 of 36 items passed, 267 s
    PASS  rtl          7 of 7 items passed, 1062 s
            note: not a full proof: 356 of 27453 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1296 s
            note: 32277 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1401 s
    PASS  faults       11 of 11 items passed, 15 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_cu=1320 synth_cells=42603 die_area_um2=39497 core_area_um2=37333
             cell_area_um2=7412.3 wire_length_um=4.1817e+05 power_mw=62.285 period_ns=0.833
             setup_slack_ns=0.050899 hold_slack_ns=0.008806 ...
    SIGNOFF PASS bipred_eval: 30 passed; not applicable: antenna, rebuilt, levels, record

``frozen`` held the outline, ports, pins and pin order to release 1.3's
layout, rebuilt by ``make start``. The mutant draw kept release 2.2's three
survivors (tb/pending). The own checks passed after it:

::

    E7 loop at corner ss, parasitics extracted, propagated clocks
      leg                           slack ps  worst endpoint
      accumulator to accumulator       168.2  u_cost_accumulate.cost[23]$_DFFE_PP_/D
      into the accumulator              85.3  u_cost_accumulate.cost[23]$_DFFE_PP_/D
      out of the accumulator           102.8  u_ring_sync.pairs_killed[28]$_DFF_P_/D
      kill to issue registers          155.4  u_orig_store.write_buffer$_DFFE_PP_/D
      kill to macro read pins          134.3  u_orig_store.u_orig.u_clock_gate.u_icg/ENA
      E7 loop                            719        84   11.7%
      block                            48040      7465   15.5%
    PASS loop: worst slack 85.3 ps, kill to macro read pins 134.3 ps
    PASS port skew: every port register within 30.0 ps of its clock's mean
    SCAN SHIFT PASS: 16 chains
    PASS memory derate: every macro's read arc carries 10% late and early
    XCHECK PASS

The loop report's new leg was seen to fail once on this layout's files, in
a scratch copy: with the net on ``u_orig``'s chip enable carrying 120 fF of
wire (tests/faults/net_detour.py), the leg read -1,292.9 ps at the clock
gate's enable and the report ended ``FAIL: the E7 loop has a worst setup
slack of -1292.9 ps, under 25 ps``.

Results
-------

===============================================  ===========================  ===========================
figure                                           ``route_11`` (release 2.2)   ``route_14`` (release 2.3)
===============================================  ===========================  ===========================
setup slack, func, at SS / TT / FF               +54.0 / +159.7 / +205.7 ps   +50.9 / +153.7 / +203.4 ps
setup slack, shift, at SS / FF                   +774.5 / +888.4 ps           +751.8 / +877.8 ps
hold slack at SS / TT / FF                       +18.4 / +13.0 / +5.85 ps     +20.9 / +14.6 / +8.8 ps
E7 loop at SS, propagated clocks                 +63.6 ps                     +85.3 ps
kill to the macros' read pins and gates at SS    --                           +134.3 ps
SLVT share of the E7 loop                        16.4% (103 of 628)           11.7% (84 of 719)
SLVT share of the block                          21.6% (10,326 of 47,870)     15.5% (7,465 of 48,040)
synthesized cells                                43,254                       42,603
standard cell area                               7,390 um2                    7,412 um2
port registers from the mean arrival, worst      11.6 ps                      9.5 ps
power at TT on the workload                      61.89 mW                     62.28 mW
energy per CU (power x 1,320 cycles x period)    68.0 nJ                      68.5 nJ
static IR drop at TT, VDD / VSS                  2.09% / 1.50%                2.08% / 1.52%
``scan_en`` setup in shift at SS (sign-off)      1,297.1 ps                   1,541.0 ps
RTL compare points left to random runs           371 of 27,453                356 of 27,453
wire length                                      422,208 um                   418,174 um
router violations, judged DRC markers, LVS       0, 0, clean                  0, 0, clean
stock DRC markers                                33,452 in 15 rules           32,277 in 15 rules
===============================================  ===========================  ===========================

The E7 loop counts more cells than before, since it now includes the kill's
cone into the macros' pins. The loop and the block use fewer SLVT cells, and
the worst setup end is again an SATD column. Hold at FF ends on a scan path,
from a vertical filter's half sum into the scan input of an L0 operand
register. Release 2.2's compare points are those of its release run with
``patience = 4`` (runs/release_8.rst).

Stock DRC markers
-----------------

The deck ran on 82 of the die's 410 windows. The markers, in rules that stock
blocks break too, are kept by rule and 10 um tile in runs/drc_route_14.txt
(``python3 scripts/drc_markers.py VIOLATIONS --write runs/drc_route_14.txt
--layout "run route_14"``). Held against runs/drc_route_11.txt, 382 tiles
hold more markers of a rule than release 2.2's layout, because the cells
and wires lie elsewhere in a new layout. The file serves a later ECO of
this layout.

===============  =======
rule             markers
===============  =======
V4.M5.AUX.2      7,194
V7.M8.AUX.2      6,405
V5.M6.AUX.2      6,166
M1.S.2           3,167
LIG.S.4-5        2,946
V2.M3.AUX.2      2,458
V6.M7.AUX.2      2,284
M4.S.5           1,053
LIG.LISD.S.7     262
M5.S.5           196
V0.S.1           68
GATE.S.1         55
M4.S.3           10
M4.S.4           8
V1.S.4           5
===============  =======

Not checked
-----------

* 356 of 27,453 compare points of the RTL comparison rest on 64 random runs
  of 20,000 cycles with no difference, not on proof.
* The hold repair's drift (``make hold_drift``) was not measured on this
  layout. Hold at FF is +8.8 ps with the 10 ps repair margin.
* Memory timing and power rest on typical-only views with a 10% derate and
  the limits' assumed power: estimates.
* The memory clock branches lead the registers' mean arrival at FF by 10.9
  to 60.1 ps on the router's extraction (17.6 to 65.2 ps on ``route_11``),
  ``u_orig`` by the least, against the 75 ps that the tree's estimate aims
  at (doc/integration.rst, "Clock insertion delay"). Timing into and out of
  the memories is met, and the cause of the smaller lead was not traced.
