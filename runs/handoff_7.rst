Hand-off views of release 2.1
=============================

``make handoff_level`` wrote the views of each outline in the clean clone of
the release commit after its ``make signoff``: the GDS, the abstract LEF,
Liberty for func and shift at SS, TT and FF (one session for each corner),
the netlist, sign-off's SPEF of each corner, an SDC for each mode with
``clk`` at 833 ps, and the scan chain report, into build/5x1/handoff and
build/3x1/handoff. A fresh session then read the LEF and each mode's three
Liberty views under a wrapper top, with the kit's libraries, and timed the
ports against the budgets. Each took 1.6 minutes on 6 threads, and each
ended with ``PASS: no view shows a negative slack that sign-off does not``.

The 5:1 views of ``route_11`` give every figure of runs/handoff_6.rst to the
digits shown there: hold in the Liberty and SDC views within 0.05 ps of
sign-off, and setup of the functional Liberty view 0.216 ps and of the SDC
view 0.463 ps above sign-off at TT.

The 3:1 views of ``route_12`` (build/3x1/handoff/compare.txt), in ps:

::

    view       mode   corner check    view ps sign-off ps  delta ps
    liberty    func   FF     hold       8.230       8.197     0.033
    liberty    func   FF     setup    195.427     195.842    -0.415
    liberty    func   SS     hold      22.239      22.245    -0.006
    liberty    func   SS     setup     47.599      47.864    -0.265
    liberty    func   TT     hold      14.457      14.447     0.010
    liberty    func   TT     setup    149.661     150.775    -1.114
    liberty    shift  SS     setup    756.315     761.164    -4.849
    read_back  func   FF     hold       8.563       8.197     0.366
    read_back  func   SS     setup     58.411      47.864    10.547
    sdc        func   TT     setup    150.041     150.775    -0.734
    ...
    PASS: no view shows a negative slack that sign-off does not

Every setup figure of the 3:1 views lies at or below sign-off's, and hold
lies within 0.033 ps of it, in both modes. The read-back slacks are those of
the ports alone against their budgets, so they lie above the block's worst
slacks.
