Scan order by clock leaf and hold repair on derated data nets
=============================================================

Runs ``cts_4a`` and ``route_4`` took the RTL of ``route_3`` into the outline
fixed at RTL freeze (404.298 x 92.34 um core, 39,497 um2 die) and changed
how hold is repaired. ``route_4`` reached sign-off timing and then failed the
netlist comparisons, because the new scan ordering had moved functional pins.
Both runs are recorded because they decided the next one.

cts_4a: scan order alone
------------------------

The first run ordered each scan chain by clock leaf once the tree was built
(flow/scan_restitch.tcl) and kept the stock repair with a 20 ps margin. Links
between two leaves fell from 3,176 to 398, yet the tree step still inserted
6,902 hold buffers and global route another 1,148, about as many as on
``route_3``. A timing session on ``route_3``'s database with the link buffers
taken out showed why: at FF, with placement parasitics, most scan links
between two flops of one leaf have 15 to 22 ps of hold slack, under the
margin of 20 ps. The margin, not the order, set the count. The run stopped
after global route.

The same session set the global-route estimate of ``route_3`` against its
sign-off, endpoint by endpoint (``make hold_drift``):

::

    endpoints         count  median      1%    0.1%   worst
    register input     6564    -0.2    -5.7    -9.9   -14.9
    scan input         7998    -0.4    -5.4   -10.2   -15.6
    macro input        1346    -3.3   -35.4   -37.4   -38.4

The window write data drifted by up to 46 ps. Its last net, from one BUFx4 to
all four window macros, had 46.1 ps in the estimate and 20.0 ps extracted.
The repair now takes early data-net delays at 0.45 of the estimate and a 10 ps
margin (doc/specification.rst, "Hold repair margin").

route_4: derated repair, scan outputs moved
-------------------------------------------

With the derate and the 10 ps margin the tree step inserted 3,087 hold
buffers and global route 1,142. Sign-off timing (``--only timing``) passed:

::

    PASS  slack        36 of 36 items passed, 238 s
    figures: period_ns=1 setup_slack_ns=0.03984 hold_slack_ns=0.010107

Triage of its timing reports (``scripts/timing_triage.py``, setup under
50 ps and hold under 20 ps, func mode) put every setup endpoint near the
limit inside the filters, and spread the FF hold endpoints over the units,
none into a macro:

::

    mode   corner  check  start_unit         end_unit           count  worst_ps
    func   SS      setup  u_interp_filter    u_interp_filter    17     39.84
    func   SS      setup  u_interp_fetch     u_interp_filter    1      46.19
    func   SS      setup  port               u_orig_skid        2      46.73
    func   FF      hold   u_interp_filter    u_interp_filter    470    10.11
    func   FF      hold   u_interp_fetch     u_interp_fetch     76     10.49
    func   FF      hold   u_cu_control       u_cu_control       1115   10.50
    func   FF      hold   u_orig_skid        u_orig_skid        315    10.55

The rest of the sign-off then failed the final netlist:

::

    FAIL  gatesim      12 of 24 items passed, 250 s
    FAIL  equiv        4 of 6 items passed, 296 s
            fail registers: 353 of 8103 registers' next states differ from the synthesised netlist
    FAIL  rtl          4 of 6 items passed, 713 s

The ordering moved each chain's last flop, and reconnected the first cell
between the old last flop and the scan output to the new last flop. On some
chains that cell was an inverter shared with functional loads, so those loads
took the wrong flop (``u_window_store.u_win_l0_even.u_macro/wd_in[99]`` came
from ``u_win_skid.skid_data[79]``). The placed-netlist equivalence check of
``make ci`` runs before the tree and could not see it.

Fix: each chain now keeps its last flop, so the path to the scan output is not
touched, and the script stops if any pin other than a scan input ends on
another net than before (seen to stop on a copy that moves one D pin). The
next run is ``route_5`` (runs/route_5.rst).

Not checked on ``route_4``: power, IR drop and the bench goal, because the
workload run failed on the final netlist.
