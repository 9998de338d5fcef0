Release 1.1
===========

Release 1.1 is commit 4c512ee. A clean checkout of it, with an empty build
folder, ran ``make signoff`` (synthesis to the final GDS, the whole sign-off
and the block's own checks) in 29 minutes on 6 threads, and then
``signoff run signoff/bipred_eval.toml --release`` in 28 minutes. Both
passed with nothing open; signoff/pending does not exist and tb/pending holds
only the locked row:

::

    make signoff
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 303 s
    PASS  mutants      2 of 2 items passed, 1009 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       10 of 10 items passed, 86 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_cu=1320 synth_cells=41325 die_area_um2=39497 core_area_um2=37333
             cell_area_um2=7224.4 wire_length_um=3.6979e+05 power_mw=55.893 period_ns=1
             setup_slack_ns=0.033112 hold_slack_ns=0.009656 ...
    SIGNOFF PASS bipred_eval: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS loop: worst slack 116.1 ps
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

The clean build reproduced the layout of ``route_6`` exactly (the same final
netlist and DEF), so every figure of runs/route_6.rst, runs/power_2.rst,
doc/specification.rst and doc/integration.rst stands for the release, and the
record check found every figure within 2% of runs/signoff.csv. The faults
check, which failed in the recording run on the memory wrappers' first
assertion, planted its ten faults and saw each caught. ``make handoff`` in the
same checkout wrote and read back the views with no view below sign-off
(runs/handoff_2.rst).

Against the targets for release 1.1 (sign-off at TT on the workload): power
55.89 mW (at most 68.4), standard cells 15.43 mW (at most 17.6), cell area
7,224 um2 (below 7,448), worst setup at SS +33.1 ps in func (at least +30),
the E7 loop +116.1 ps at SS, hold met at every corner with the derived repair
margin, port registers within 10.8 ps of the mean (30), die 39,497 um2, 1,320
cycles per CU, IR drop 1.66% and 1.41%, SLVT share 13.4% (13.6%), coverage
99.3% and 98.6%, mutants 27 of 30 and 18 of 20, DRC and LVS clean. Missed:
2,816 hold buffers against at most 2,272 (doc/specification.rst, "Power";
runs/gating.rst).

Not applicable: frozen (no ECO), antenna (the kit has no antenna rules),
rebuilt (the hand-off views are built files and are not committed) and levels
(no hardened partition). The DRC deck ran on 82 of the 410 windows that it
draws.
