Release 2.3 layout of the variant with two 256x256 prediction macros
====================================================================

Run ``route_16`` is release 2.3's layout of the variant, level
``bipred_eval_256x256``: the variant's netlist of the RTL of commit 1c4ee66
in the floorplan, flow and settings of ``route_13``
(flow/plan_256x256.toml), at six threads. Synthesis gave 42,733 cells, 55
fewer than release 2.2's. Global route ended with one track of overflow, on
M6, and detailed routing with no violation. The working tree and the clean
clone of commit 88b9985 gave the same final DEF (sha256 cee71d20...).

Recorded sign-off
-----------------

The same ``make signoff SIGNOFF_FLAGS=--record`` run as ``route_14``'s
(runs/route_14.rst) renewed the level's rows of runs/signoff.csv:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 136 s
    PASS  slack        36 of 36 items passed, 329 s
    PASS  rtl          7 of 7 items passed, 1214 s
            note: not a full proof: 351 of 26883 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1302 s
            note: 31768 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1393 s
    PASS  faults       12 of 12 items passed, 17 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_cu=1320 synth_cells=42733 die_area_um2=39497 core_area_um2=37333
             cell_area_um2=7364.2 wire_length_um=4.0266e+05 power_mw=65.889 period_ns=0.833
             setup_slack_ns=0.056832 hold_slack_ns=0.007187 ...
    SIGNOFF PASS bipred_eval_256x256: 30 passed; not applicable: antenna, rebuilt, levels, record

``frozen`` held the outline, ports, pins and pin order to release 2.0's
layout. The own checks passed after it:

::

    E7 loop at corner ss, parasitics extracted, propagated clocks
      leg                           slack ps  worst endpoint
      accumulator to accumulator       176.7  u_cost_accumulate.done_valid$_DFF_P_/D
      into the accumulator             114.4  u_cost_accumulate.cost[22]$_DFFE_PP_/D
      out of the accumulator           123.6  u_rank_three.rank_index_1[2]$_DFFE_PP_/D
      kill to issue registers          211.1  u_orig_store.full[1]$_DFF_P_/D
      kill to macro read pins          124.9  u_orig_store.u_orig.u_clock_gate.u_icg/ENA
      E7 loop                            692       104   15.0%
      block                            47496     11458   24.1%
    PASS loop: worst slack 114.4 ps, kill to macro read pins 124.9 ps
    PASS port skew: every port register within 30.0 ps of its clock's mean
    SCAN SHIFT PASS: 16 chains
    PASS memory derate: every macro's read arc carries 10% late and early
    XCHECK PASS

Results
-------

===============================================  ===========================  ===========================
figure                                           ``route_13`` (release 2.2)   ``route_16`` (release 2.3)
===============================================  ===========================  ===========================
setup slack, func, at SS / TT / FF               +59.7 ps at SS               +56.8 / +142.4 / +187.4 ps
setup slack, shift, at SS / FF                   +755.1 ps at SS              +783.1 / +892.2 ps
hold slack at SS / TT / FF                       +26.8 / +15.9 / +6.1 ps      +21.2 / +14.2 / +7.2 ps
E7 loop at SS, propagated clocks                 +79.8 ps                     +114.4 ps
kill to the macros' read pins and gates at SS    --                           +124.9 ps
SLVT share of the E7 loop                        5.6% of 534                  15.0% (104 of 692)
SLVT share of the block                          16.5% (7,763 cells)          24.1% (11,458 of 47,496)
standard cell area                               7,310 um2                    7,364 um2
port registers from the mean arrival, worst      15.3 ps                      11.9 ps
power at TT on the workload                      65.04 mW                     65.89 mW
energy per CU (power x 1,320 cycles x period)    71.5 nJ                      72.4 nJ
static IR drop at TT, VDD / VSS                  2.13% / 2.10%                2.04% / 1.96%
``scan_en`` setup in shift at SS (sign-off)      1,150.4 ps                   1,799.9 ps
RTL compare points left to random runs           363 of 26,883                351 of 26,883
wire length                                      396,303 um                   402,664 um
router violations, judged DRC markers, LVS       0, 0, clean                  0, 0, clean
stock DRC markers                                31,415 in 15 rules           31,768 in 16 rules
===============================================  ===========================  ===========================

The variant's share of SLVT cells rose from 16.5% to 24.1%, within the 32%
limit. The placement's timing repair already left 18.6% (8,507 of 45,642
cells, against 7.2% on ``route_14``'s placement), and the repairs after the
tree and at global route took it to 24.1%. The cause was not traced
further. Power counts 8 mW for each
256x256 macro (an estimate). The worst setup end is a vertical filter's
half sum, and hold at FF ends on a scan path in the ring node. Release
2.2's compare points are those of its release run with ``patience = 4``
(runs/release_8.rst).

Unit places
-----------

``scripts/unit_places.py`` and ``scripts/wire_report.py`` on the final DEF
put ``interp_pack`` (median x 298.5 um) and all six vertical filters in the
evaluator band, and ``cost_accumulate``, ``rank_three`` and ``result_out``
west of it, beside and below ``u_pred_l0`` (median x 178.9 to 192.1 um, at
most 1% of their cells in the band), where ``route_13`` had them in the
band. The longest L0 read net is 72.8 um (93.9 um on ``route_13``), the
longest operand net 75.7 um, and the kill register stands at most 47.2 um
from the prediction issue registers and 131.0 um from the original's. The
read paths keep over 570 ps at SS. Why the E7 loop left the band was not
traced.

Stock DRC markers
-----------------

The deck ran on 82 of the die's 410 windows. The markers are kept by rule
and 10 um tile in runs/drc_route_16.txt (scripts/drc_markers.py). One
marker of GATE.ACTIVE.S.4, a rule that stock blocks break too, is new
against ``route_13``.

===============  =======
rule             markers
===============  =======
V4.M5.AUX.2      6,536
V5.M6.AUX.2      6,074
V7.M8.AUX.2      5,523
M1.S.2           3,931
LIG.S.4-5        3,514
V2.M3.AUX.2      2,577
V6.M7.AUX.2      1,944
M4.S.5           1,152
LIG.LISD.S.7     232
M5.S.5           174
V0.S.1           62
GATE.S.1         22
M4.S.3           14
M4.S.4           6
V1.S.4           6
GATE.ACTIVE.S.4  1
===============  =======

Not checked
-----------

* 351 of 26,883 compare points rest on 64 random runs of 20,000 cycles.
* The hold repair's drift was not measured on this layout. Hold at FF is
  +7.2 ps with the 10 ps repair margin.
* Memory timing and power are estimates (typical-only views, assumed power
  of 8 mW for each 256x256 macro).
