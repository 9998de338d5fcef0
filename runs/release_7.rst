Release 2.1
===========

Release 2.1 is commit 85118c1: release 2.0's layout in its 5:1 outline
(level ``bipred_eval``, run ``route_11``) and the 3:1 derivative (level
``bipred_eval_3x1``, run ``route_12``). A clean clone of it, with an empty
build folder, ran ``make signoff`` in 92 minutes on 6 threads. For each
outline in turn that built the starts of the ``frozen`` check (``make
start``, release 1.3's layout from commit 19dc33f, which built releases 1.2
and 1.1 within it and matched ``eco_2``'s DEF hash; ``make start_2_0``,
release 2.0's layout from commit a294aea, which matched ``route_11``'s),
synthesis, the whole layout, the final report, the whole sign-off and the
block's own checks:

::

    make signoff
    SIGNOFF PASS bipred_eval: 31 passed; not applicable: antenna, rebuilt, levels
    PASS loop: worst slack 63.6 ps
    PASS port skew: every port register within 30.0 ps of its clock's mean
    SCAN SHIFT PASS: 16 chains
    XCHECK PASS
    PASS outline: die 408.618 x 96.660 um (39497.0 um2), core 404.298 x 92.340 um
    PASS macros: 9 placed as planned, in their planned orientations, no pin face against a macro, halo of 1.0 um clear
    PASS pins: 479 signal pins on their planned edges
    PASS layers: signals up to M7, supply pins on M8, M9
    PASS slvt
    PASS scan: 8470 flops in 16 chains of 324 to 544, 7 synchronizer first stages, scan_en port fanout 1

    SIGNOFF PASS bipred_eval_3x1: 31 passed; not applicable: antenna, rebuilt, levels
    PASS loop: worst slack 101.2 ps
    PASS port skew: every port register within 30.0 ps of its clock's mean
    SCAN SHIFT PASS: 16 chains
    XCHECK PASS
    PASS outline: die 344.196 x 114.750 um (39496.5 um2), core 339.876 x 110.430 um
    PASS macros: 9 placed as planned, in their planned orientations, no pin face against a macro, halo of 1.0 um clear
    PASS pins: 479 signal pins on their planned edges
    PASS layers: signals up to M7, supply pins on M8, M9
    PASS slvt
    PASS scan: 8470 flops in 16 chains of 324 to 544, 7 synchronizer first stages, scan_en port fanout 1
    make signoff exit 0

The clean build's final DEFs are those of ``route_11`` (sha256 dea576d2...)
and ``route_12`` (sha256 53b0993e...) byte for byte, and the record check
found every figure of both levels within its bound of runs/signoff.csv. The
bench of this commit carries the slot fill check (runs/mutants_2.rst), so
both levels caught 29 of 30 mutants overall and 18 of 20 in control logic,
with 99.5% of lines and 98.8% of branches covered. The RTL comparison left
371 compare points to random runs on ``route_11`` and 372 on ``route_12``.

``signoff run signoff/NAME.toml --release -j 6`` in the same clone, each
into a folder of its own, gave:

::

    signoff run signoff/bipred_eval.toml --release -j 6 --out build/signoff/bipred_eval.release
    SIGNOFF PASS bipred_eval: 31 passed; not applicable: antenna, rebuilt, levels
    signoff run signoff/bipred_eval_3x1.toml --release -j 6 --out build/signoff/bipred_eval_3x1.release
    SIGNOFF PASS bipred_eval_3x1: 31 passed; not applicable: antenna, rebuilt, levels

``make handoff_level`` wrote and read back the views of each outline
(runs/handoff_7.rst). Continuous integration's command (``bash .ci/run``
with an empty HOME, on a clean clone of commit 85118c1) passed its 18 steps
in 12.4 minutes, the layout steps of both outlines among them, and again
on the commit that records this run, in 15.2 minutes.
