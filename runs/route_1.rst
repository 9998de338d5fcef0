First routed layout and the memory clock pins
=============================================

Run ``route_1`` took the six-lane placement (run ``lanes_6``, 42,013 placed
cells) through the clock tree, global and detailed routing, fill, the final
report and the GDS merge with ``make cts grt route final``, and then through
the whole sign-off. Run ``route_2`` repeated the stages from the clock tree
with the memory clock pins on buffers of their own, and was judged with the
slack, electrical and clock checks of sign-off.

Clock tree
----------

The memories' clock pins are taken off the clock net before the tree is
built, so that the tree builder balances the registers alone. The tree of clk
has 8,579 sinks, 283 buffers, ten levels at most, and 308.7 to 320.0 ps of
latency by the builder's own estimate. ring_clk has 292 sinks and 25 buffers
at 194.0 to 195.8 ps. In route_2 the 57 nets above the leaves carry the
spine rule and route on M6 and M7 (944 um on M6 and 541 um on M7, 13 um on
the layers below to reach the buffers' pins).

Repair on the propagated clocks, with the constraints read again so that port
delays count from the mean register arrival, then found 29 setup misses
(-54.5 ps, mostly ring registers behind the longer tree) and 8,154 ends under
the 20 ps hold margin. Most of these are scan paths from one flop's QN
straight into the next flop's SI, which meet hold with ideal clocks but not
with the tree's skew and the 5% early derate on the clock path. Repair added
9,005 hold buffers there and 979 more after global route.

Global route left 8 gcell edges over the 25% layer reserve and none over
their tracks. Detailed routing ended with no violation after 10 s.

Two faults were met on the way. The spine rule first asked for double width
on M6 and M7, which those layers' width table does not offer, so the router
wrote 2,246 um of those nets as taper. The rule now doubles the spacing
alone. Fill then stopped because no RVT filler was listed for the rows beside
the RVT clock gates, and the fill list now holds the RVT fillers too.

Sign-off of route_1
-------------------

The whole sign-off ran in 28 minutes. Timing, routing, DRC, LVS and IR drop
passed. The clock check failed at the typical corner::

    FAIL  clocks       14 of 16 items passed, 1713 s
            fail slew/func/TT: 94.291 ps (at most 60), u_pred_store.read_addr[23]$_DFFE_PP_/CLK; 89 of 8871 pins over

and the port registers came close to their bound::

    port_skew/func/SS/clk  0.042102 ns (at most 0.05), u_pred_store.read_addr[16]$_DFFE_PP_/CLK at 0.312, mean 0.2699

Every register over the slew limit was on one of the leaves that also took a
memory clock pin. The first script hung each memory pin straight on the
nearest leaf net: ``u_pred_0`` and ``u_pred_1`` both landed on one leaf,
``u_pred_2`` and ``u_pred_3`` on another, and ``u_win_l0_even`` 38.9 um from
its leaf buffer. The memory pin and the wire to it slowed those leaves, and
the read-address registers of ``u_pred_store`` beside them clocked 42 ps after
the mean.

Fix
---

Each memory now gets a buffer of its own, a copy of the nearest leaf buffer
of the right polarity, fed from the same net and placed beside the memory's
clock pin. The memory is clocked at the leaf level without loading any
register's leaf.

=======================================  ==============  ==============
Figure (sign-off)                        route_1         route_2
=======================================  ==============  ==============
clock slew at TT, worst register pin     94.3 ps         29.7 ps
register clock pins over 60 ps           89              0
port register skew from the mean, SS     42.1 ps         12.0 ps
clock skew                               53.4 ps         18.9 ps
setup slack, func SS                     +51.5 ps        +64.3 ps
hold slack, worst corner (func FF)       +13.7 ps        +8.8 ps
hold buffers, tree and global route      9,005 + 979     8,717 + 757
router violations                        0               0
=======================================  ==============  ==============

The stages from the clock tree to the GDS and the timing views take about
two minutes on 8 threads. The slack, electrical and clock checks of sign-off
took 14.5 minutes on route_2, 11 of them in the clock check.

Not covered here
----------------

The failures of route_1's sign-off outside the layout (``structure``,
``crossings``, ``rtl`` and ``record``) are listed in
`the sign-off record <signoff_1.rst>`_, which also holds the whole run on
route_2.
