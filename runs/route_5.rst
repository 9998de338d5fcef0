Sign-off at the outline fixed at RTL freeze
===========================================

Run ``route_5`` took the RTL of ``route_3`` into the outline fixed at RTL
freeze, with the scan chains ordered by clock leaf after the tree (each chain
keeping its last flop) and hold repaired on data nets derated to 0.45 early
with a 10 ps margin (runs/route_4.rst). The layout from synthesis to the final
DEF took about 4 minutes on 8 threads, and ``make signoff`` 21 minutes. Every
check of the sign-off command passed except ``record``, whose figures were
those of ``route_3``:

::

    FAIL  record       14 of 16 items passed, 0 s
            fail cell_area_um2: 7448, recorded as 7801.5 (within 156)
            fail wire_length_um: 3.9782e+05, recorded as 3.8783e+05 (within 7.76e+03)
    SIGNOFF FAIL bipred_eval (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The project's own checks passed after it (scan shift through all 16 chains,
four-state reset check, E7 loop, port skew, outline, macros, pins, layers,
SLVT share and scan structure). A run with ``--record`` then renewed
runs/signoff.csv from the same layout (runs/signoff_3.rst).

Results
-------

================================================  ==============================  ==============================
Figure                                            route_3                         route_5
================================================  ==============================  ==============================
die                                               411.696 x 96.66 um, 39,794 um2  408.618 x 96.66 um, 39,497 um2
placed standard cells (fill and taps aside)       54,739                          50,095
standard cell area                                7,801 um2                       7,448 um2
setup slack, func, at SS / TT / FF                +54.2 / +236.9 / +317.1 ps      +45.5 / +212.6 / +294.6 ps
setup slack, shift, at SS / TT / FF               +795.1 / +861.9 / +894.7 ps     +777.7 / +850.2 / +886.9 ps
hold slack, func and shift, at SS / TT / FF       +31.2 / +18.6 / +7.1 ps         +24.0 / +15.5 / +9.8 ps
hold slack at FF, window write data               +7.1 ps                         +20.4 ps
hold buffers: scan links / SRAM inputs / other    5,906 / 1,032 / 2,379           143 / 1,528 / 2,874
hold buffers in all                               9,317                           4,545
scan links between two clock leaves               2,749                           407
port registers from the mean arrival, worst       20.9 ps                         11.6 ps
clock skew, clock slew at TT                      31.0 ps, 24.8 ps                18.7 ps, 28.6 ps
static IR drop at TT, VDD / VSS                   2.32% / 1.63%                   2.03% / 1.42%
power of the workload run at TT                   76.6 mW                         76.0 mW
E7 loop worst setup slack at SS                   +83.5 ps                        +57.0 ps
SLVT share of the E7 loop, of the block           9.0%, 13.3%                     7.4% (53 of 721), 13.6% (6,824)
router violations, DRC markers, LVS faults        0, 0, 0                         0, 0, 0
================================================  ==============================  ==============================

Hold buffers are counted by class with ``scripts/hold_buffers.py`` on each
final netlist. A buffer is a scan link if its chain ends on a scan input
only, an SRAM input if it reaches a macro pin, and other otherwise; most of
the other class sits behind the input ports (the input links hold their data
with a minimum input delay of 0) and on short register-to-register paths.
The SRAM class grew by 496 and the other class by 495, because the derated
repair now gives long data nets the hold that extraction shows they need.

Timing triage of the sign-off (``scripts/timing_triage.py``, func mode, setup
under 50 ps, hold under 20 ps) puts the near-critical setup endpoints in the
filters and the port intake, and spreads the FF hold endpoints over the
units:

::

    mode   corner  check  start_unit         end_unit                              count  worst_ps
    func   SS      setup  u_interp_filter    u_interp_filter                       9      45.51
    func   FF      hold   u_interp_filter    u_interp_filter                       2012   9.79
    func   FF      hold   u_bi_average       u_bi_average                          314    10.10
    func   FF      hold   u_orig_skid        u_orig_skid                           320    10.23
    func   FF      hold   u_interp_fetch     u_interp_fetch                        298    10.25
    func   FF      hold   u_interp_pack      u_pred_store.u_pred_0.u_macro         202    20.42
    func   FF      hold   u_win_skid         u_window_store.u_win_l0_odd.u_macro   125    20.42

The drift of hold slack from the global-route estimate to sign-off is in
doc/specification.rst, "Hold repair margin" (``make hold_drift``).

Setup at SS fell from +54.2 to +45.5 ps, with the near-critical endpoints
in the filters as on ``route_3``. The cause of the loss was not traced. The
slack is positive at every corner, so no setup repair was added.

Not checked: hold of the SRAM inputs rests on typical-only macro views with a
10% derate, so those figures are estimates. The DRC deck ran on 82 of the
die's 410 windows, as the sign-off command draws them.
