Recorded sign-off of eco_2
==========================

The layout of ``eco_2`` (runs/eco_2.rst) was signed off in the working
checkout with
``signoff run signoff/bipred_eval.toml --record --out build/signoff/record``
(run from another folder), which renewed runs/signoff.csv from its figures.
The run took 22 minutes. While it ran, the commits that split the
constraints into constraints/drivers.sdc and the two ``*_timing.sdc`` files
(runs/flow_steps.rst) were taken into the checkout, so the constraint files
changed under the running check. It ended:

::

    PASS  bench        16 of 16 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 239 s
    PASS  slack        36 of 36 items passed, 297 s
    PASS  equiv        6 of 6 items passed, 328 s
    PASS  frozen       19 of 19 items passed, 362 s
    PASS  mutants      2 of 2 items passed, 446 s
    PASS  lvs          7 of 7 items passed, 557 s
    PASS  power        4 of 4 items passed, 668 s
    PASS  drc          3 of 3 items passed, 1027 s
    FAIL  exceptions   2 of 3 items passed, 1165 s
            fail reasons: 13 of 13 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_case_analysis at constraints/func.sdc:19, ...
    PASS  constrained  19 of 19 items passed, 1165 s
    PASS  clocks       16 of 16 items passed, 1165 s
    PASS  sdc          21 of 21 items passed, 1166 s
    PASS  rtl          7 of 7 items passed, 1252 s
    PASS  faults       11 of 11 items passed, 33 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_cu=1320 synth_cells=41565 die_area_um2=39497 core_area_um2=37333
             cell_area_um2=7217.9 wire_length_um=3.7803e+05 power_mw=55.756 period_ns=1
             setup_slack_ns=0.03414 hold_slack_ns=0.007133 timed_endpoints=44722 exceptions=13 ...
    SIGNOFF FAIL bipred_eval (not signed off): 29 passed; failed: exceptions; not applicable: antenna, rebuilt, levels, record

The exceptions check names the exceptions at the lines of the old
constraints/func.sdc, where each has its comment, and found no comment at
those lines of the new file, which now holds only the two ``source`` lines
and their neighbours. The figures do not depend on the constraint files'
text, and they equal those of ``make signoff`` on the same layout before the
split (runs/eco_2.rst) to every digit written, so runs/signoff.csv keeps
them. The verdict of this run does not count as a sign-off: the release
run from a clean checkout (runs/release_5.rst) is the sign-off of
release 1.3. Run again on the split files with
``--only sdc,constrained,exceptions`` in the working checkout, the three
checks passed (20 minutes):

::

    PASS  exceptions   3 of 3 items passed, 1187 s
    PASS  constrained  19 of 19 items passed, 1188 s
    PASS  sdc          21 of 21 items passed, 1188 s
    figures: timed_endpoints=44722 exceptions=13 excepted_endpoints=900 max_delays_ns=1

Against release 1.2's record, the figures that changed are hold_slack_ns
(0.007341 to 0.007133, the coupling onto the shadow gate's clock leaf),
synth_cells (41,744 to 41,565, the 1.3 RTL's synthesis, which the layout
does not use), wire_length_um (377,924 to 378,033, the 17 rerouted nets) and
power_mw in its fourth decimal.

The mutant check caught 27 of 30 mutants (at least 85%) and 18 of 20 in
control logic (at least 70%). Of the five survivors, four are those of
release 1.2 (two that keep one slot busy for good, the CU-end base condition
and the tag counter bit); the fifth, new in the draw of the 1.3 RTL, holds
the test enable of ``satd_4x4``'s column clock gate at 1 and changes no
output. Coverage is 99.5% of lines and 98.8% of branches. The RTL comparison
proved all but 5 of 26,643 compare points, the rest (in ``u_satd_4x4``)
resting on 64 random runs of 20,000 cycles with no difference.
