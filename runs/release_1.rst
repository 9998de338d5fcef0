Release 1.0
===========

Release 1.0 is commit 3cf2201. A clean checkout of it, with an empty build
folder, ran ``make signoff`` (synthesis to the final GDS, the whole sign-off
and the block's own checks) in 25 minutes on 8 threads, and then
``signoff run signoff/bipred_eval.toml --release`` in 21 minutes. Both
passed with nothing open, and signoff/pending does not exist:

::

    make signoff
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 286 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       10 of 10 items passed, 73 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_cu=1320 synth_cells=42173 die_area_um2=39497 core_area_um2=37333
             cell_area_um2=7448 wire_length_um=3.9782e+05 power_mw=76.034 period_ns=1
             setup_slack_ns=0.045511 hold_slack_ns=0.009795 ...
    SIGNOFF PASS bipred_eval: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS loop: worst slack 57.0 ps
    PASS port skew: every port register within 30.0 ps of its clock's mean
    SCAN SHIFT PASS: 16 chains
    XCHECK PASS
    PASS outline: die 408.618 x 96.660 um (39497.0 um2), core 404.298 x 92.340 um
    PASS macros: 9 placed as planned, R0 or MY, no pin face against a macro, halo of 1.0 um clear
    PASS pins: 479 signal pins on their planned edges
    PASS layers: signals up to M7, supply pins on M8, M9
    PASS slvt
    PASS scan: 8103 flops in 16 chains of 292 to 521, 7 synchronizer first stages, scan_en port fanout 1

    signoff run signoff/bipred_eval.toml --release
    SIGNOFF PASS bipred_eval: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The clean build reproduced the layout of ``route_5`` exactly: every figure of
the sign-off equals the recorded one, so the figures of runs/route_5.rst,
doc/specification.rst and doc/integration.rst stand for the release.
``make handoff`` in the same checkout wrote the views in 2 minutes 10 seconds
with the same slacks as runs/handoff_1.rst and no view below sign-off.

Not applicable: frozen (no ECO), antenna (the kit has no antenna rules),
rebuilt (the hand-off views are built files and are not committed) and levels
(no hardened partition). The DRC deck ran on 82 of the 410 windows that it
draws.
