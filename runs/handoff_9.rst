Hand-off views of release 2.3
=============================

``make handoff`` wrote the views of each layout in the clean clone of the
release commit bc8b624 after its ``make signoff SIGNOFF_FLAGS=--release``:
the GDS, the abstract LEF, Liberty for func and shift at SS, TT and FF (one
session for each corner), the netlist, sign-off's SPEF of each corner, an
SDC for each mode with ``clk`` at 833 ps, and the scan chain report, into
build/5x1/handoff, build/3x1/handoff and build/256x256/handoff. A fresh
session then read the LEF and each mode's three Liberty views under a
wrapper top, with the kit's libraries, and timed the ports against the
budgets. The three took 2.5 minutes on 6 threads, and each ended with
``PASS: no view shows a negative slack that sign-off does not``.

Against sign-off, the range of each view's slack over the three corners
(build/OUTLINE/handoff/compare.txt), in ps, with a positive figure where the
view reads more slack than sign-off:

====================================  ==================  ==================  ==================
view and check                        ``route_14``        ``route_15``        ``route_16``
====================================  ==================  ==================  ==================
Liberty, func, setup                  -0.851 to +0.037    -0.892 to +1.112    -0.332 to +2.172
Liberty, shift, setup                 -11.225 to -5.699   -13.511 to -6.787   -8.278 to -4.752
SDC, func, setup                      -0.857 to -0.001    -0.892 to +1.220    -0.332 to +0.965
SDC, shift, setup                     -11.225 to -5.699   -13.511 to -6.787   -8.278 to -4.752
Liberty and SDC, hold, both modes     -0.041 to +0.011    -0.060 to +0.020    +0.004 to +0.030
====================================  ==================  ==================  ==================

Six readings lie more than 0.5 ps above sign-off, all in func setup at a
corner where the block keeps over 140 ps: the variant's Liberty view at TT
(144.530 ps against 142.358 ps, +2.172 ps) and its SDC view at FF (+0.762 ps)
and TT (+0.965 ps), and the 3:1 Liberty view at FF (+1.112 ps) and SDC view
at FF and TT (+1.039 and +1.220 ps). Hold in the views lies at most 0.030 ps
above sign-off. At SS, where setup is tightest, every view reads at or
below sign-off. The records give no cause for the readings above sign-off,
as for release 2.2's views (runs/handoff_8.rst). The read-back slacks are
those of the ports alone against their budgets, so they lie above the
block's worst slacks.
