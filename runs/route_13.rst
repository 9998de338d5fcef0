Layout of the variant with two 256x256 prediction macros
========================================================

Run ``route_13`` is the layout of release 2.2's variant, level
``bipred_eval_256x256``: the variant's synthesized netlist in the floorplan
of ``place_12`` (flow/plan_256x256.toml, runs/place_12.rst), with release
2.0's repair settings, tree, grid, scan and spare clusters, at six threads.
``make final OUTLINE=256x256`` took it from the floorplan to the final DEF in
about 5 minutes (sha256 62d57671...). Global route left no gcell edge over
its adjusted capacity, and detailed routing ended with no violation. The
assertions added to ``cu_control`` and ``pair_issue`` afterwards left both
synthesized netlists byte for byte as they were, and a rebuild gave the same
DEF.

Recorded sign-off
-----------------

``signoff run signoff/bipred_eval_256x256.toml --record -j 8`` in the
working tree at commit d7eb1fb, with the build of ``route_13`` and of
``make start_2_0``, which stayed unchanged for the whole run (38 minutes),
added the level's rows to runs/signoff.csv. An earlier whole run on the same
layout at commit 2e7bf84 had passed every check but ``record``, which wants
the level's rows.

::

    PASS  frozen       4 of 4 items passed, 233 s
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed, 1138 s
    PASS  clocks       16 of 16 items passed, 1412 s
    PASS  rtl          7 of 7 items passed, 1513 s
            note: not a full proof: 363 of 26883 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1688 s
            note: 31415 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    PASS  faults       12 of 12 items passed, 38 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_cu=1320 synth_cells=42788 die_area_um2=39497 core_area_um2=37333
             cell_area_um2=7310 wire_length_um=3.963e+05 power_mw=65.04 period_ns=0.833
             setup_slack_ns=0.059723 hold_slack_ns=0.006094 ...
    SIGNOFF PASS bipred_eval_256x256: 30 passed; not applicable: antenna, rebuilt, levels, record

``frozen`` held the outline, the ports, the pins and their order along each
edge to release 2.0's layout, rebuilt by ``make start_2_0`` from commit
a294aea and matched to ``route_11``'s DEF hash. The faults include the new
``memory_derate_dropped``, which the memory derate report catches.

The block's own checks passed on the same layout (build/256x256/checks and
``make xcheck OUTLINE=256x256``):

::

    E7 loop at corner ss, parasitics extracted, propagated clocks
      accumulator to accumulator        91.8  u_cost_accumulate.done_valid$_DFF_P_/D
      into the accumulator              79.8  u_cost_accumulate.cost[17]$_DFFE_PP_/D
      out of the accumulator            91.8  u_cost_accumulate.done_valid$_DFF_P_/D
      kill to issue registers          216.7  u_orig_store.read_addr[1]$_DFFE_PP_/D
      E7 loop                            534        30    5.6%
    PASS loop: worst slack 79.8 ps
    PASS port skew: every port register within 30.0 ps of its clock's mean
    SCAN SHIFT PASS: 16 chains
      u_pred_store.u_pred_l0.u_macro               fakeram7_256x256      239.8    196.2      1.222
      u_pred_store.u_pred_l1.u_macro               fakeram7_256x256      239.8    196.2      1.222
    PASS memory derate: every macro's read arc carries 10% late and early
    worst scan_en setup slack in shift: 1120.1 ps
    XCHECK PASS
    PASS outline: die 408.618 x 96.660 um (39497.0 um2), core 404.298 x 92.340 um
    PASS macros: 7 placed as planned, in their planned orientations, no pin face against a macro, halo of 1.0 um clear
    PASS pins: 479 signal pins on their planned edges
    PASS layers: signals up to M7, supply pins on M8, M9
    SLVT 7763 of 47167 cells, 16.5%
    PASS scan: 8456 flops in 16 chains of 324 to 543, 7 synchronizer first stages, scan_en port fanout 1

The late read path of ``u_pred_l0`` in the memory report's log shows the
derate at SS: 239.8 ps from the macro's clock to ``rd_out[84]`` (218 ps
typical), 16.6 ps of wire to ``op_l0[84]`` and 575.6 ps of slack.

Results
-------

The near-critical setup ends at SS are those of release 2.0, the vertical
filters' final add (worst +59.7 ps). The worst hold at FF is +6.1 ps, a
scan path in ``ring_sync``.

================================================  ================================  ================================
figure                                            ``route_11`` (release 2.0)        ``route_13`` (variant)
================================================  ================================  ================================
prediction macros; their area                     four fakeram7_64x256; 6,224 um2   two fakeram7_256x256; 5,586 um2
starting utilization                              54.87%                            52.96%
setup slack, func, at SS / TT / FF                +54.0 / +159.7 / +205.7 ps        +59.7 / +171.9 / +214.8 ps
setup slack, shift, at SS / FF                    +774.5 / +888.4 ps                +755.1 / +879.2 ps
hold slack at SS / TT / FF                        +18.4 / +13.0 / +5.85 ps          +26.8 / +15.9 / +6.1 ps
E7 loop at SS, propagated clocks                  +63.6 ps                          +79.8 ps
SLVT share of the E7 loop                         16.4% (103 of 628)                5.6% (30 of 534)
SLVT share of the block                           21.6% (10,326 of 47,870)          16.5% (7,763 of 47,167)
placed standard cells (fill and taps aside)       47,870                            47,167
standard cell area                                7,390 um2                         7,310 um2
registers                                         8,470                             8,456
clock latency at SS, register skew                312 ps, 19.8 ps                   313 ps, 22.5 ps
clock slew at TT                                  24.4 ps                           27.9 ps
port registers from the mean arrival, worst       11.6 ps                           15.3 ps
power at TT on the workload                       61.89 mW                          65.04 mW
of which memories (Liberty and assumed)           42.02 mW                          45.83 mW (35.0 assumed)
energy per CU (power x 1,320 cycles x period)     68.0 nJ                           71.5 nJ
static IR drop at TT, VDD / VSS                   2.09% / 1.50%                     2.13% / 2.10%
``scan_en``'s slack in shift at SS (sign-off)     1,297.1 ps                        1,150.4 ps
wire length                                       422,208 um                        396,300 um
kill register to farthest prediction / original
issue register (Manhattan)                        200.1 / 242.8 um                  62.0 / 138.0 um
the same, to each prediction macro's issue
registers                                         109.0, 116.1, 199.2, 200.1 um     62.0 (``u_pred_l0``), 50.8 um
                                                                                    (``u_pred_l1``)
longest prediction read net; operand net          17.9; 86.6 um                     93.9; 60.5 um
router violations, judged DRC markers, LVS        0, 0, clean                       0, 0, clean
stock DRC markers                                 33,452 in 15 rules                31,415 in 15 rules
================================================  ================================  ================================

The distances and lengths come from ``python3 scripts/wire_report.py`` on
each final DEF, and the places from ``python3 scripts/unit_places.py``. As in
the trial, every evaluator unit stands in the band, ``cost_accumulate``,
``pair_issue`` and both prediction issue groups at its west side, so the
kill's farthest prediction issue register is 62 um away and ``u_orig``'s
138 um. The operand registers of both lists stand by ``bi_average`` in the
band's east half, so the L0 read nets cross the band (longest 93.9 um,
median 23.6 um over all 512 read nets) and the operand nets are short
(longest 60.5 um, median 8.7 um). The read paths keep over 500 ps at SS.
``python3 scripts/column_crossings.py`` counts 272 nets across
``u_pred_l0``'s middle (166 over it on M6) and 178 across ``u_pred_l1``'s
(111 over it on M6).

The repair made fewer cells SLVT than in release 2.0: 30 of the E7 loop's
against 103, with the kill's wire a third as long, and 2,563 fewer in the
block. Power is 3.15 mW higher: the memories take 3.81 mW more (4 mW more
assumed) and the standard cells 0.66 mW less (19.21 against 19.87 mW). On the routed layout
the memories are clocked 33.9 to 72.6 ps ahead of the register mean at FF
(``make clock_report OUTLINE=256x256``), ``u_orig`` the least, on a branch of
its own.

Stock DRC markers
-----------------

The deck judges no marker; these lie in rules that stock blocks break too,
kept by rule and 10 um tile in runs/drc_route_13.txt (``python3
scripts/drc_markers.py VIOLATIONS --write runs/drc_route_13.txt --layout
"run route_13"``). The deck ran on 82 of the die's 410 windows, so the
counts are those of the windows drawn.

===============  =======
rule             markers
===============  =======
V5.M6.AUX.2      6,634
V4.M5.AUX.2      6,232
V7.M8.AUX.2      5,376
M1.S.2           3,781
LIG.S.4-5        3,496
V2.M3.AUX.2      2,380
V6.M7.AUX.2      1,944
M4.S.5           1,232
M5.S.5           222
LIG.LISD.S.7     36
M4.S.3           28
GATE.S.1         22
V0.S.1           15
M4.S.4           10
V1.S.4           7
===============  =======

Not checked or not proved
-------------------------

* Sign-off's RTL comparison left 363 of 26,883 compare points to random
  runs, the filters' half sums and ``satd_4x4`` bits of
  runs/rtl_points_1.rst.
* Hold at FF is +6.1 ps, on a scan path, with the 10 ps repair margin.
* Memory timing and power rest on typical-only views with a 10% derate and
  the limits' assumed power (8 mW for each 256x256 macro): estimates.
* The functional Liberty view reads setup 1.0 ps above sign-off at FF
  (build/256x256/handoff/compare.txt).
