Recorded sign-off of route_5
============================

The layout of ``route_5`` (runs/route_5.rst) was signed off again with
``signoff run signoff/bipred_eval.toml --record``, which renewed
runs/signoff.csv from its figures. The run took 20 minutes. It ended:

::

    PASS  slack        36 of 36 items passed, 260 s
    PASS  mutants      2 of 2 items passed, 638 s
    PASS  ir           2 of 2 items passed, 788 s
    PASS  drc          3 of 3 items passed, 892 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       10 of 10 items passed, 39 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_cu=1320 synth_cells=42173 die_area_um2=39497 core_area_um2=37333
             cell_area_um2=7448 wire_length_um=3.9782e+05 power_mw=76.034 period_ns=1
             setup_slack_ns=0.045511 hold_slack_ns=0.009795 timed_endpoints=36106 ...
    SIGNOFF PASS bipred_eval: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals check holds the die area (39,497 um2) under the 39,500 um2 of the
outline fixed at RTL freeze. The faults check planted the ten faults of the
block's own checks and saw each one caught. Two mutants of the whole draw and
two of control logic survive (doc/specification.rst, "Memories").

Not applicable: frozen (no ECO), antenna (the kit has no antenna rules),
rebuilt (no committed views, because the hand-off views are built files) and
levels (no hardened partition). The record check compares nothing in a
recording run. The DRC deck ran on 82 of the 410 windows that it draws.
