Release 2.0 layout
==================

Run ``route_11`` is the layout of release 2.0: the RTL with the filters'
half sums registered in their ranges (commit f3090d3, after review finding
V1), the flow of ``route_10`` (30 ps setup margin, pins from release 1.3's
table, ring band, spare clusters), six threads. It was first built in a
working tree of its commit, and then from a clean clone of commit abe31c3
with ``make final start``, which gave the same final DEF byte for byte
(sha256 dea576d2...). ``make start`` rebuilt release 1.3's layout from
commit 19dc33f and matched ``eco_2``'s DEF hash. From synthesis to the final
DEF the layout took 3.7 minutes.

Recorded sign-off
-----------------

``signoff run signoff/bipred_eval.toml --record -j 8`` in that clone, which
stayed unchanged while it ran (34 minutes), renewed runs/signoff.csv:

::

    PASS  frozen       4 of 4 items passed, 193 s
    PASS  slack        36 of 36 items passed, 186 s
    PASS  rtl          7 of 7 items passed, 975 s
    PASS  drc          3 of 3 items passed, 1124 s
    PASS  mutants      2 of 2 items passed, 1187 s
    PASS  faults       11 of 11 items passed, 24 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_cu=1320 synth_cells=43254 die_area_um2=39497 core_area_um2=37333
             cell_area_um2=7390.5 wire_length_um=4.2221e+05 power_mw=61.885 period_ns=0.833
             setup_slack_ns=0.05404 hold_slack_ns=0.00585 timed_endpoints=46072 exceptions=13
             excepted_endpoints=900 max_delays_ns=1.833
    SIGNOFF PASS bipred_eval: 30 passed; not applicable: antenna, rebuilt, levels, record

The block's own checks, as ``make signoff`` runs them, passed after it on
the same layout: the E7 loop report with propagated clocks and the +25 ps
target, port-register skew, the scan shift simulation through all 16
chains, the four-state reset check, outline, macros, pins, layers, SLVT
share and scan structure.

Results
-------

The near-critical setup ends at SS are the filters' final add into the row
buffer (15 ends under 60 ps, worst +54.0 ps), two SATD column ends and one
bi-average end. The worst hold at FF is +5.85 ps, in ``cu_control``.

================================================  ================================  ================================
figure                                            ``eco_2`` (release 1.3, 1.0 GHz)  ``route_11`` (release 2.0, 833 ps)
================================================  ================================  ================================
setup slack, func, at SS / TT / FF                +34.1 / +258.6 / +323.0 ps        +54.0 / +159.7 / +205.7 ps
setup slack, shift, at SS / FF                    +751.8 / +878.9 ps                +774.5 / +888.4 ps
hold slack at SS / TT / FF                        +19.9 / +13.0 / +7.1 ps           +18.4 / +13.0 / +5.85 ps
E7 loop at SS, propagated clocks                  +53.0 ps                          +63.6 ps
SLVT share of the E7 loop                         2.7%                              16.4% (103 of 628)
SLVT share of the block                           8.5% (3,988 of 46,662)            21.6% (10,326 of 47,870)
placed standard cells (fill and taps aside)       46,662                            47,870
registers                                         8,200 + 17 spare flops            8,470 + 17 spare flops
standard cell area                                7,218 um2                         7,390 um2
clock skew, latency at SS, slew at TT             --                                19.8 ps, 312 ps, 24.4 ps
port registers from the mean arrival, worst       9.7 ps                            11.6 ps
power at TT on the workload                       55.76 mW                          61.89 mW
of which memories (Liberty and assumed)           40.45 mW                          42.02 mW
of which standard cells                           15.31 mW                          19.87 mW
energy per CU (power x 1,320 cycles x period)     73.6 nJ                           68.0 nJ
energy of the workload run over its 24 CUs        --                                71.9 nJ
static IR drop at TT, VDD / VSS                   1.63% / 1.41%                     2.09% / 1.50%
scan_en's worst slack in shift at SS              2,367.5 ps                        1,461.6 ps
wire length                                       --                                422,208 um
router violations, judged DRC markers, LVS        0, 0, clean                       0, 0, clean
stock DRC markers                                 31,079 in 16 rules                33,452 in 15 rules
================================================  ================================  ================================

``scan_en`` reaches the last scan enable at 3,304.8 ps at SS, against
2,398.9 ps in release 1.3, because the layout no longer repairs its setup
(doc/specification.rst, "Release 2.0"); it keeps 1,461.6 ps of the 5 ns
shift period. Release 1.3's memory power counts 31.00 mW assumed and
9.44 mW from Liberty.

Stock DRC markers
-----------------

The deck judges no marker; these lie in rules that stock blocks break too.
They are kept by rule and 10 um tile in runs/drc_route_11.txt (written by
``python3 scripts/drc_markers.py VIOLATIONS --write runs/drc_route_11.txt
--layout "run route_11"`` from sign-off's drc/violations.txt), so that a
later run can be compared with ``--against runs/drc_route_11.txt``, which
names every tile where a rule gains a marker. The deck ran on 82 of the
die's 410 windows, so the counts are those of the windows drawn.

===============  =======
rule             markers
===============  =======
V5.M6.AUX.2      7,597
V4.M5.AUX.2      7,137
V7.M8.AUX.2      5,922
M1.S.2           3,200
LIG.S.4-5        3,049
V2.M3.AUX.2      2,465
V6.M7.AUX.2      2,072
M4.S.5           1,328
M5.S.5           342
LIG.LISD.S.7     214
V0.S.1           58
GATE.S.1         33
M4.S.3           21
M4.S.4           11
V1.S.4           3
===============  =======

Not checked or not proved
-------------------------

* Sign-off's RTL comparison passed, but 849 of its 27,453 compare points
  (in ``u_bi_average``, ``u_cost_accumulate`` and others) rest on 64 random
  runs of 20,000 cycles with no difference rather than on proof, against 5
  on ``eco_2``. The cause of the rise was not traced.
* Hold at FF is +5.85 ps, 1.25 ps less than release 1.3's, with the same
  10 ps repair margin.
* Memory timing and power rest on typical-only views with a 10% derate and
  the limits' assumed power: estimates.
