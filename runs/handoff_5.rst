Hand-off views of eco_2
=======================

``make handoff`` wrote the views of run ``eco_2``, the layout of release
1.3, in the clean clone of the release commit after its ``make signoff``, in
1 minute 47 seconds on 6 threads: the GDS, the abstract LEF, Liberty for
func and shift at SS, TT and FF (one session for each corner), the netlist,
sign-off's SPEF of each corner, an SDC for each mode and the scan chain
report. A fresh session then read the LEF and each mode's three Liberty views
under a wrapper top, with the kit's libraries, and timed the ports against
the budgets. The view and SDC sessions printed "clock gates: 30, each with a
timed register or memory behind it" for their mode. From this release the
view sessions read the mode's constraints and then constraints/drivers.sdc
once the models are written, and the read-back sets the port delays from the
view SDC's text, with no SDC command redefined (runs/flow_steps.rst).
build/handoff/compare.txt, in ps:

::

    view       mode   corner check    view ps sign-off ps  delta ps
    liberty    func   FF     hold       7.125       7.133    -0.008
    liberty    func   FF     setup    324.606     322.984     1.622
    liberty    func   SS     hold      19.827      19.881    -0.054
    liberty    func   SS     setup     33.098      34.140    -1.042
    liberty    func   TT     hold      12.999      13.007    -0.008
    liberty    func   TT     setup    259.619     258.570     1.049
    liberty    shift  FF     hold       7.125       7.133    -0.008
    liberty    shift  FF     setup    873.439     878.856    -5.417
    liberty    shift  SS     hold      19.827      19.881    -0.054
    liberty    shift  SS     setup    741.262     751.845   -10.583
    liberty    shift  TT     hold      12.999      13.007    -0.008
    liberty    shift  TT     setup    827.666     834.727    -7.061
    read_back  func   FF     hold      10.375       7.133     3.242
    read_back  func   SS     setup    148.769      34.140   114.629
    sdc        func   FF     hold       7.125       7.133    -0.008
    sdc        func   FF     setup    323.581     322.984     0.597
    sdc        func   TT     setup    258.585     258.570     0.015
    ...
    PASS: no view shows a negative slack that sign-off does not

Hold in the views lies 0.008 to 0.054 ps below sign-off at every corner in
both modes, so no view reads hold better than sign-off. The Liberty views'
slacks are within 0.03 ps of release 1.2's (runs/handoff_4.rst), while
sign-off's setup at TT and FF fell by 0.9 and 0.5 ps, so the functional
models now read setup above sign-off at FF (1.6 ps) and at TT (1.0 ps), and
the SDC session 0.6 ps above at FF. doc/integration.rst gives the margin
that a top keeps. The wrapper top times the ports alone, so its figures lie
above the block's own (runs/handoff_1.rst gives why).

Not checked: the Liberty views leave out the exceptions between ``clk`` and
``ring_clk``, so a top must declare the two clocks asynchronous itself. No
view was checked in a tool other than the one that wrote it. The views were
not written in the working checkout for this release.
