Release 2.3 layout, 3:1 outline
===============================

Run ``route_15`` is the 3:1 layout of release 2.3, level
``bipred_eval_3x1``: the netlist of ``route_14`` (the RTL of commit 1c4ee66)
in the floorplan, flow and settings of ``route_12`` (flow/plan_3x1.toml), at
six threads. Global route ended with no overflow and detailed routing with
no violation. The working tree and the clean clone of commit 88b9985 gave
the same final DEF (sha256 2946c3dd...).

Recorded sign-off
-----------------

The same ``make signoff SIGNOFF_FLAGS=--record`` run as ``route_14``'s
(runs/route_14.rst) renewed the level's rows of runs/signoff.csv:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       2 of 2 items passed, 141 s
    PASS  slack        36 of 36 items passed, 368 s
    PASS  rtl          7 of 7 items passed, 843 s
            note: not a full proof: 356 of 27453 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1343 s
            note: 31667 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1437 s
    PASS  faults       11 of 11 items passed, 15 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_cu=1320 synth_cells=42603 die_area_um2=39496 core_area_um2=37533
             cell_area_um2=7416.3 wire_length_um=4.1725e+05 power_mw=62.105 period_ns=0.833
             setup_slack_ns=0.044334 hold_slack_ns=0.007091 ...
    SIGNOFF PASS bipred_eval_3x1: 30 passed; not applicable: antenna, rebuilt, levels, record

``frozen`` held the ports and the pin order to release 2.0's layout, rebuilt
by ``make start_2_0``. The own checks passed after it:

::

    E7 loop at corner ss, parasitics extracted, propagated clocks
      leg                           slack ps  worst endpoint
      accumulator to accumulator       139.4  u_cost_accumulate.done_valid$_DFF_P_/D
      into the accumulator              76.3  u_cost_accumulate.cost[14]$_DFFE_PP_/D
      out of the accumulator            96.1  u_orig_store.u_orig.u_clock_gate.u_icg/ENA
      kill to issue registers          162.3  u_orig_store.full[1]$_DFF_P_/D
      kill to macro read pins           96.1  u_orig_store.u_orig.u_clock_gate.u_icg/ENA
      E7 loop                            696        32    4.6%
      block                            47206      4081    8.6%
    PASS loop: worst slack 76.3 ps, kill to macro read pins 96.1 ps
    PASS port skew: every port register within 30.0 ps of its clock's mean
    SCAN SHIFT PASS: 16 chains
    PASS memory derate: every macro's read arc carries 10% late and early
    XCHECK PASS

The kill's nearest end is ``u_orig``'s clock gate. The gate's clock leads
the kill register's by about 200 ps on the memory branch, and its enable
needs about 80 ps of setup, which leaves +96.1 ps at SS.

Results
-------

===============================================  ===========================  ===========================
figure                                           ``route_12`` (release 2.2)   ``route_15`` (release 2.3)
===============================================  ===========================  ===========================
setup slack, func, at SS / TT / FF               +47.9 ps at SS               +44.3 / +153.2 / +201.4 ps
setup slack, shift, at SS / FF                   +761.2 ps at SS              +750.0 / +877.6 ps
hold slack at SS / TT / FF                       +22.2 / +14.4 / +8.2 ps      +16.2 / +12.8 / +7.1 ps
E7 loop at SS, propagated clocks                 +101.2 ps                    +76.3 ps
kill to the macros' read pins and gates at SS    --                           +96.1 ps
SLVT share of the E7 loop                        14.6% of 629                 4.6% (32 of 696)
SLVT share of the block                          21.8% (10,519 cells)         8.6% (4,081 of 47,206)
standard cell area                               7,413 um2                    7,416 um2
port registers from the mean arrival, worst      14.9 ps                      9.3 ps
power at TT on the workload                      62.23 mW                     62.11 mW
energy per CU (power x 1,320 cycles x period)    68.4 nJ                      68.3 nJ
static IR drop at TT, VDD / VSS                  2.17% / 2.06%                2.06% / 1.79%
``scan_en`` setup in shift at SS (sign-off)      2,064.3 ps                   1,662.5 ps
RTL compare points left to random runs           372 of 27,453                356 of 27,453
wire length                                      424,063 um                   417,251 um
router violations, judged DRC markers, LVS       0, 0, clean                  0, 0, clean
stock DRC markers                                31,346 in 15 rules           31,667 in 15 rules
===============================================  ===========================  ===========================

The worst setup end is a vertical filter's half sum, and hold at FF ends on
a scan path into the original link buffer. Release 2.2's compare points are
those of its release run with ``patience = 4`` (runs/release_8.rst).

Unit places
-----------

``scripts/unit_places.py`` and ``scripts/wire_report.py`` on the final DEF
give prediction read nets of up to 86.4 um (median 56.3 um; 89.9 um at most
on ``route_12``), the longest operand net 51.9 um, and the kill register at
most 24.1 um from the prediction issue registers and 55.3 um from the
original's. ``cost_accumulate`` stands mostly west of the evaluator band, in
the rows between ``u_pred_0`` and ``u_pred_1`` (median x 201.0 um, 21% of its
cells in the band). The prediction read paths keep at least 517 ps at SS.

Stock DRC markers
-----------------

The deck ran on 84 of the die's 420 windows. The markers are kept by rule
and 10 um tile in runs/drc_route_15.txt (scripts/drc_markers.py).

===============  =======
rule             markers
===============  =======
V5.M6.AUX.2      8,048
V4.M5.AUX.2      6,144
V7.M8.AUX.2      4,676
M1.S.2           3,556
LIG.S.4-5        3,184
V2.M3.AUX.2      2,303
V6.M7.AUX.2      1,888
M4.S.5           1,361
M5.S.5           378
GATE.S.1         55
LIG.LISD.S.7     28
V0.S.1           18
M4.S.3           11
M4.S.4           9
V1.S.4           8
===============  =======

Not checked
-----------

* 356 of 27,453 compare points rest on 64 random runs of 20,000 cycles.
* The hold repair's drift was not measured on this layout. Hold at FF is
  +7.1 ps with the 10 ps repair margin.
* Memory timing and power are estimates (typical-only views, assumed power).
* Register clock skew at sign-off rose to 29.0 ps from 20.6 ps on
  ``route_12`` (doc/integration.rst, "Clock arrivals at sign-off"), above
  the tree's 20 ps bound, while every sign-off clock check passed. The cause
  was not traced.
