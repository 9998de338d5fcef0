Recorded sign-off of eco_1
==========================

The layout of ``eco_1`` (runs/eco_1.rst) was signed off in the working
checkout at commit 6bcbafd with
``signoff run signoff/bipred_eval.toml --record --out build/signoff/record``,
which renewed runs/signoff.csv from its figures. The run took 23 minutes. It
ended:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 75 s
    PASS  size         2 of 2 items passed, 89 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  structure    7 of 7 items passed, 111 s
    PASS  design       14 of 14 items passed, 119 s
    PASS  bench        16 of 16 items passed, 119 s
    PASS  macros       11 of 11 items passed, 129 s
    PASS  coverage     3 of 3 items passed, 202 s
    PASS  parasitics   3 of 3 items passed, 265 s
    PASS  electrical   13 of 13 items passed, 270 s
    PASS  crossings    8 of 8 items passed, 272 s
    PASS  slack        36 of 36 items passed, 281 s
    PASS  corners      11 of 11 items passed, 282 s
    PASS  equiv        6 of 6 items passed, 310 s
    PASS  frozen       6 of 6 items passed, 332 s
    PASS  mutants      2 of 2 items passed, 384 s
    PASS  gatesim      24 of 24 items passed, 471 s
    PASS  lvs          7 of 7 items passed, 545 s
    PASS  routing      5 of 5 items passed, 569 s
    PASS  power        4 of 4 items passed, 654 s
    PASS  ir           2 of 2 items passed, 859 s
    PASS  drc          3 of 3 items passed, 1069 s
    PASS  exceptions   3 of 3 items passed, 1225 s
    PASS  constrained  19 of 19 items passed, 1226 s
    PASS  clocks       16 of 16 items passed, 1226 s
    PASS  sdc          21 of 21 items passed, 1227 s
    PASS  rtl          7 of 7 items passed, 1328 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       11 of 11 items passed, 27 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_cu=1320 synth_cells=41744 die_area_um2=39497 core_area_um2=37333
             cell_area_um2=7217.9 wire_length_um=3.7792e+05 power_mw=55.756 period_ns=1
             setup_slack_ns=0.03414 hold_slack_ns=0.007341 timed_endpoints=44722 exceptions=13 ...
    SIGNOFF PASS bipred_eval: 30 passed; not applicable: antenna, rebuilt, levels, record

Every check passed, ``frozen`` and the planted faults of the block's own
checks among them (eleven faults, with ``scan_en_late`` for the scan enable
report). The mutant check caught 28 of 30 mutants (at least 85%) and 18 of
20 in control logic (at least 70%), with two in each group proved
equivalent. The survivors are two that keep one slot busy for good
(``!slot_refine`` and ``release_mask[6]`` stuck at 0), the CU-end base
condition and the tag counter bit, all in logic of release 1.1; no mutant
of the new logic survived.
Coverage is 99.3% of lines and 98.6% of branches. The RTL comparison proved
all but 3 of 26,643 compare points (``u_satd_4x4.column[222]``,
``u_satd_4x4.partial[56]`` and ``u_satd_4x4.partial[40]`` rest on 64 random
runs of 20,000 cycles, with no difference). Static IR drop is 1.63% on VDD
and 1.41% on VSS. The DRC deck ran 258 rules on 82 of the die's 410 windows
and found no marker in the rules that it judges; 31,075 markers lie in 16
rules that stock blocks break too, which it does not judge.

Not applicable: antenna (the kit has no antenna rules), rebuilt (no
committed views) and levels (no hardened partition). The record check
compares nothing in a recording run.
