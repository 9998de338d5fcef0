Hand-off views of route_11
==========================

``make handoff`` wrote the views of run ``route_11``, the layout of release
2.0, in the clean clone of the release commit after its ``make signoff``,
in 1.5 minutes on 6 threads: the GDS, the abstract LEF, Liberty for func and
shift at SS, TT and FF (one session for each corner), the netlist,
sign-off's SPEF of each corner, an SDC for each mode with ``clk`` at 833 ps,
and the scan chain report. A fresh session then read the LEF and each mode's
three Liberty views under a wrapper top, with the kit's libraries, and timed
the ports against the budgets. The view and SDC sessions printed "clock
gates: 30, each with a timed register or memory behind it" for each mode.
build/handoff/compare.txt, in ps:

::

    view       mode   corner check    view ps sign-off ps  delta ps
    liberty    func   FF     hold       5.803       5.850    -0.047
    liberty    func   FF     setup    204.781     205.702    -0.921
    liberty    func   SS     hold      18.417      18.369     0.048
    liberty    func   SS     setup     54.018      54.040    -0.022
    liberty    func   TT     hold      13.015      12.990     0.025
    liberty    func   TT     setup    159.928     159.712     0.216
    liberty    shift  SS     setup    764.046     774.467   -10.421
    read_back  func   FF     hold       8.897       5.850     3.047
    read_back  func   SS     setup     85.021      54.040    30.981
    sdc        func   FF     hold       5.803       5.850    -0.047
    sdc        func   SS     setup     54.018      54.040    -0.022
    ...
    PASS: no view shows a negative slack that sign-off does not

Hold in the Liberty and SDC views lies between 0.047 ps below sign-off (FF)
and 0.048 ps above it (SS), in both modes. Setup in the functional Liberty
view lies 0.216 ps above sign-off at TT (1.0 ps in release 1.3), and the SDC
view 0.463 ps above it at TT; every other setup figure of the views lies at
or below sign-off's. The read-back slacks are those of the ports alone
against their budgets, so they lie above the block's worst slacks.
