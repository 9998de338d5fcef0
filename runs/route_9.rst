Whole layouts at 833 ps
=======================

Runs ``route_9`` and ``route_10`` are the first whole layouts of release
2.0's flow, at six threads, after ``route_8`` (runs/place_5.rst) had met the
setup target by only 2.9 ps. Both raise the setup margin of the repairs
after the tree and at global route from 10 to 30 ps, take the pins from
release 1.3's table and hold ``ring_node`` and ``ring_sync`` in the west
band. ``route_10`` adds the spare clusters after global placement (commit
ae40ae7).

``route_9`` went through the whole sign-off (``signoff run
signoff/bipred_eval.toml -j 8``, 21 minutes), which passed 29 checks and
failed two:

::

    PASS  frozen       4 of 4 items passed, 181 s
    PASS  slack        36 of 36 items passed, 204 s
    PASS  rtl          7 of 7 items passed, 944 s
    PASS  drc          3 of 3 items passed, 1183 s
    PASS  mutants      2 of 2 items passed, 1243 s
    figures: ... power_mw=61.481 period_ns=0.833 setup_slack_ns=0.056061 hold_slack_ns=0.00797 ...
    SIGNOFF FAIL bipred_eval (not signed off): 29 passed; failed: faults, record; not applicable: antenna, rebuilt, levels

``record`` failed because runs/signoff.csv still held release 1.3's figures
(period 1 ns, 55.76 mW), as expected before the release run renews it.
``faults`` failed on one fault's build: the pin fault looked for res_valid
with status PLACED, and the pins are now FIXED from the table. The fault
script takes either status from commit 1c7f1fa on.

The RTL comparison passed although six flops of the horizontal filters'
second half sum load a constant and twelve copy a sign bit (review finding
V1); the later RTL registers each half in its range, and ``route_11`` is
that RTL.

Results
-------

===========================================  ==============  ==============
figure                                       ``route_9``     ``route_10``
===========================================  ==============  ==============
setup slack at SS, func                      +56.1 ps        +50.1 ps
setup slack at SS, shift                     +754.5 ps       --
hold slack at FF                             +8.0 ps         +6.2 ps
hold slack at SS / TT                        +22.6 / +14.2   +18.8 / +13.5
E7 loop at SS, propagated clocks             +119.3 ps       --
SLVT share of the block                      20.8%           16.3%
power at TT on the workload                  61.48 mW        --
placed standard cells (fill and taps aside)  46,515          47,068
DRC markers in stock rules                   33,057 in 14    --
===========================================  ==============  ==============

The stock markers of ``route_9`` by rule: V4.M5.AUX.2 7,288, V5.M6.AUX.2
7,065, V7.M8.AUX.2 5,859, M1.S.2 3,367, LIG.S.4-5 3,121, V2.M3.AUX.2 2,399,
V6.M7.AUX.2 2,032, M4.S.5 1,269, M5.S.5 276, LIG.LISD.S.7 264, V0.S.1 66,
GATE.S.1 33, M4.S.3 13, M4.S.4 5. The deck judges none of these rules.

Not checked on ``route_10``: the sign-off checks other than ``slack`` and
``electrical``.
