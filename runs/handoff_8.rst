Hand-off views of release 2.2
=============================

``make handoff`` wrote the views of each layout in the clean clone of the
release commit after its ``make signoff``: the GDS, the abstract LEF,
Liberty for func and shift at SS, TT and FF (one session for each corner),
the netlist, sign-off's SPEF of each corner, an SDC for each mode with
``clk`` at 833 ps, and the scan chain report, into build/5x1/handoff,
build/3x1/handoff and build/256x256/handoff. A fresh session then read the
LEF and each mode's three Liberty views under a wrapper top, with the kit's
libraries, and timed the ports against the budgets. The three took 9.2
minutes on 6 threads, beside the ``--release`` runs, and each ended with
``PASS: no view shows a negative slack that sign-off does not``.

The views of ``route_11`` and ``route_12`` give the figures of
runs/handoff_6.rst and runs/handoff_7.rst again. Against sign-off, the
range of each view's slack over the three corners (build/OUTLINE/handoff/compare.txt),
in ps, with a positive figure where the view reads more slack than
sign-off:

====================================  ==================  ==================  ==================
view and check                        ``route_11``        ``route_12``        ``route_13``
====================================  ==================  ==================  ==================
Liberty, func, setup                  -0.921 to +0.216    -1.114 to -0.265    -1.495 to +1.031
Liberty, shift, setup                 -10.421 to -5.354   -4.849 to -2.374    -12.798 to -6.452
SDC, func, setup                      -0.884 to +0.463    -0.734 to -0.265    -1.385 to +0.146
SDC, shift, setup                     -10.421 to -5.354   -4.849 to -2.374    -12.798 to -6.452
Liberty and SDC, hold, both modes     -0.047 to +0.048    -0.006 to +0.033    -0.006 to -0.003
====================================  ==================  ==================  ==================

The variant's views read hold at or below sign-off everywhere. Its
functional Liberty view reads setup 1.031 ps above sign-off at FF
(214.8 ps at sign-off), and its SDC view 0.146 ps, which the integration
notes state for a top. The read-back slacks are those of the ports alone
against their budgets, so they lie above the block's worst slacks.
