Release 1.2
===========

Release 1.2 is commit c05da5f, with the layout of run ``eco_1``. A clean
clone of it, with an empty build folder, ran ``make signoff`` in 37 minutes
on 6 threads: ``make start`` built release 1.1's layout from commit 07f72be
and matched its DEF to flow/start.sha256, then synthesis of the 1.2 RTL, the
ECO stage, the final report, the whole sign-off and the block's own checks.
It then ran ``signoff run signoff/bipred_eval.toml --release`` in 22
minutes. Both passed with nothing open; signoff/pending and tb/pending do
not exist in the repository:

::

    make signoff
    build/final/bipred_eval.def: OK
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 327 s
    PASS  equiv        6 of 6 items passed, 358 s
    PASS  mutants      2 of 2 items passed, 393 s
    PASS  frozen       6 of 6 items passed, 423 s
    PASS  power        4 of 4 items passed, 730 s
    PASS  drc          3 of 3 items passed, 1137 s
    PASS  clocks       16 of 16 items passed, 1271 s
    PASS  rtl          7 of 7 items passed, 1366 s
    PASS  faults       11 of 11 items passed, 204 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_cu=1320 synth_cells=41744 die_area_um2=39497 core_area_um2=37333
             cell_area_um2=7217.9 wire_length_um=3.7792e+05 power_mw=55.756 period_ns=1
             setup_slack_ns=0.03414 hold_slack_ns=0.007341 timed_endpoints=44722 ...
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

The clean build's final DEF is byte for byte that of ``eco_1`` in the
working checkout, and its figures are those of the recorded sign-off
(runs/signoff_6.rst); the record check found every figure within 2% of
runs/signoff.csv. ``make handoff`` in the same clone wrote and read back the
views in 2 minutes, with build/handoff/compare.txt the same as in
runs/handoff_4.rst, line for line, and every session found its 30 clock
gates with a timed register behind them.

Against the targets for release 1.2 (sign-off at TT on the workload):
SIGNOFF PASS and ``--release`` PASS with ``frozen`` passing (no start cell
moved or resized; 192 removed, the old read mux, as listed; pins, pin order
and outline unchanged); ``equiv`` and ``rtl`` pass against the 1.2 RTL; 12
bench runs bit-exact on the RTL and on the synthesized and final netlists,
each reading ``REFINE_WINS`` against the model; setup at SS +34.1 ps in
func (at least +30) and +751.9 ps in shift, with ``scan_en`` timed (2,358.8
ps of slack at the last scan enable); the E7 loop +53.0 ps at SS, one cycle
(at least +30); hold met at every corner (+7.3 ps at FF); port registers
within 9.2 ps of the mean (30); power 55.76 mW (at most 56.3); SLVT share
8.5% (at most 8.6%); die 39,497 um2; 1,320 cycles per CU; IR drop 1.63% and
1.41%; coverage 99.3% and 98.6%; mutants 28 of 30 and 18 of 20; no judged
DRC marker; LVS clean. Every target is met.
