Release 1.3
===========

Release 1.3 is commit 19dc33f, with the layout of run ``eco_2``. A clean
clone of it, with an empty build folder, ran ``make signoff`` in 35 minutes
on 6 threads: ``make start`` built release 1.2's layout from commit c05da5f
(which built release 1.1's from 07f72be within it) in 9 min 12 s and
matched its DEF to flow/start.sha256, then synthesis of the 1.3 RTL
(1 min 53 s), the metal-only ECO stage (62 s), the final report (31 s), the
whole sign-off (21 min 30 s) and the block's own checks. It then ran
``signoff run signoff/bipred_eval.toml --release`` in 21 minutes. Both passed with nothing
open; signoff/pending and tb/pending do not exist in the repository:

::

    make signoff
    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 143 s
    PASS  coverage     3 of 3 items passed, 190 s
    PASS  slack        36 of 36 items passed, 328 s
    PASS  equiv        6 of 6 items passed, 370 s
    PASS  mutants      2 of 2 items passed, 385 s
    PASS  frozen       19 of 19 items passed, 397 s
    PASS  lvs          7 of 7 items passed, 605 s
    PASS  power        4 of 4 items passed, 707 s
    PASS  drc          3 of 3 items passed, 1092 s
    PASS  exceptions   3 of 3 items passed, 1258 s
    PASS  clocks       16 of 16 items passed, 1259 s
    PASS  rtl          7 of 7 items passed, 1264 s
    PASS  faults       11 of 11 items passed, 22 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_cu=1320 synth_cells=41565 die_area_um2=39497 core_area_um2=37333
             cell_area_um2=7217.9 wire_length_um=3.7803e+05 power_mw=55.756 period_ns=1
             setup_slack_ns=0.03414 hold_slack_ns=0.007133 timed_endpoints=44722 ...
    SIGNOFF PASS bipred_eval: 31 passed; not applicable: antenna, rebuilt, levels
    PASS loop: worst slack 53.0 ps
    PASS port skew: every port register within 30.0 ps of its clock's mean
    SCAN SHIFT PASS: 16 chains
    XCHECK PASS
    PASS outline: die 408.618 x 96.660 um (39497.0 um2), core 404.298 x 92.340 um
    PASS macros: 9 placed as planned, R0 or MY, no pin face against a macro, halo of 1.0 um clear
    PASS pins: 479 signal pins on their planned edges
    PASS layers: signals up to M7, supply pins on M8, M9
    PASS slvt
    PASS scan: 8200 flops in 16 chains of 324 to 526, 7 synchronizer first stages, scan_en port fanout 1

    signoff run signoff/bipred_eval.toml --release
    SIGNOFF PASS bipred_eval: 31 passed; not applicable: antenna, rebuilt, levels

The clean build's final DEF is byte for byte that of ``eco_2`` in the
working checkout (sha256 8a9db2e6...), and its figures are those of the
recorded sign-off (runs/signoff_7.rst); the record check found every figure
within its bound of runs/signoff.csv. ``make handoff`` in the same clone wrote and read back the views in 1
minute 47 seconds (runs/handoff_5.rst).

Against the targets for release 1.3 (sign-off at TT on the workload):
SIGNOFF PASS and ``--release`` PASS with ``frozen`` passing (base layers,
placement, ports, pins, pin order, outline and clock tree kept; no cell
added, removed, moved or resized; fill unchanged; 17 nets rerouted; masks
touched M1, V1, M2, V2, M3, V3 and M4, with V4 to Pad held); ``equiv`` and
``rtl`` pass against the 1.3 RTL; 12 bench runs bit-exact on the RTL and on
the synthesized and final netlists, with ``ID`` and every ``CONTROL`` read
equal to the model; setup at SS +34.1 ps in func (at least +30) and +751.8
ps in shift, with ``scan_en`` timed (2,367.5 ps of slack at the last scan
enable); the E7 loop +53.0 ps at SS, one cycle (at least +30); hold met at
every corner (+7.1 ps at FF); port registers within 9.7 ps of the mean (30);
power 55.76 mW (at most 56.3); SLVT share 8.5% (at most 8.6%); die 39,497
um2; 1,320 cycles per CU; IR drop 1.63% and 1.41%; coverage 99.5% and
98.8%; mutants 27 of 30 and 18 of 20; no judged DRC marker; LVS clean.
Every target is met.
