Hand-off views of route_5
=========================

``make handoff`` wrote the views of the ``route_5`` layout into
build/handoff in 1 minute 48 seconds on 4 threads: the GDS, the abstract LEF,
Liberty for func and shift at SS, TT and FF (one session for each), the
netlist, the SPEF and an SDC for each mode. Each view reads the block's own
constraints on the final database with the routed tree, so the port budgets
count from the routed tree's mean arrival. A fresh session then read the LEF
and each mode's three Liberty views under a wrapper top, with the kit's
libraries, and timed the ports against the budgets.

scripts/compare_views.py holds every figure to the whole sign-off of the same
layout (``liberty``: the session that wrote the view, ``sdc``: the session
that wrote the SDC, ``read_back``: the wrapper top), in ps:

::

    view       mode   corner check    view ps sign-off ps  delta ps
    liberty    func   FF     hold      10.138       9.795     0.343
    liberty    func   FF     setup    291.164     294.581    -3.417
    liberty    func   SS     hold      23.508      23.988    -0.480
    liberty    func   SS     setup     37.400      45.511    -8.111
    liberty    func   TT     hold      15.159      15.456    -0.297
    liberty    func   TT     setup    208.180     212.573    -4.393
    liberty    shift  SS     setup    762.884     777.688   -14.804
    read_back  func   FF     hold      16.777       9.795     6.982
    read_back  func   SS     setup     47.501      45.511     1.990
    PASS: no view shows a negative slack that sign-off does not

The views time the flow's SPEF and sign-off its own extraction, so setup
reads up to 15 ps lower in the views (SS, shift) and hold within 0.5 ps. The
wrapper top reads hold 7 to 12 ps higher than the block's own session,
because the model lumps each port's wire into its pin capacitance and the top
gets no clock reconvergence credit inside the block. Its worst FF hold is at
the candidate link (``cand_data[16]``, 16.8 ps) and ``scan_in[15]``
(19.5 ps). The -1.2 ps FF hold from ``scan_in[3]`` that the views of
``route_3`` showed does not appear: those views took the port references from
the clock-tree step's constraints and reported slack without the input
drivers.

Not checked: the Liberty views leave out the exceptions between ``clk`` and
``ring_clk``, so a top must declare the two clocks asynchronous itself, as the
read-back does from the SDC view. No view was checked in a tool other than the
one that wrote it.
