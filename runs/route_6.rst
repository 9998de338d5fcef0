Release 1.1 layout
==================

Run ``route_6`` is the layout of release 1.1: the gated RTL (the ``cu_control``
vector table, the link buffers' data registers and each memory on a clock
gate) with the settings of trial ``gate_6`` (runs/gating.rst), built from a
clean checkout with six threads. It repeats ``gate_6`` exactly, cell for cell
and slack for slack. From synthesis to the final DEF it took about 6 minutes.
Its recorded sign-off (``signoff run signoff/bipred_eval.toml --record``,
runs/signoff_4.rst) ended:

::

    PASS  slack        36 of 36 items passed, 1046 s
    PASS  power        4 of 4 items passed, 1421 s
    PASS  mutants      2 of 2 items passed, 2553 s
    ERROR faults       9 of 10 items passed, 54 s
    figures: ... cell_area_um2=7224.4 wire_length_um=3.6979e+05 power_mw=55.893 period_ns=1
             setup_slack_ns=0.033112 hold_slack_ns=0.009656 ...
    SIGNOFF FAIL bipred_eval (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

The faults check failed on the memory wrappers' first assertion before it
planted a fault; commit d8e5dde mended it, and the clean build of release 1.1
repeated this layout and passed the whole sign-off (runs/release_2.rst).

Results
-------

================================================  ==============================  ==============================
Figure                                            route_5 (release 1.0)           route_6 (release 1.1)
================================================  ==============================  ==============================
placed standard cells (fill and taps aside)       50,095                          47,258
standard cell area                                7,448 um2                       7,224 um2
setup slack, func, at SS / TT / FF                +45.5 / +212.6 / +294.6 ps      +33.1 / +265.2 / +327.2 ps
setup slack, shift, at SS / TT / FF               +777.7 / +850.2 / +886.9 ps     +766.4 / +843.8 / +884.9 ps
hold slack, func and shift, at SS / TT / FF       +24.0 / +15.5 / +9.8 ps         +27.3 / +16.1 / +9.7 ps
hold buffers: scan links / SRAM inputs / other    143 / 1,528 / 2,874             179 / 413 / 2,224
hold buffers in all (of which delay cells)        4,545 (0)                       2,816 (1,334)
register clock skew at FF, memories' lead at FF   16.0 ps, -13.9 ps               17.2 ps, 54.2 ps (mean)
port registers from the mean arrival, worst       11.6 ps                         6.4 ps
clock skew, clock slew at TT (sign-off)           18.7 ps, 28.6 ps                18.8 ps, 28.1 ps
static IR drop at TT, VDD / VSS                   2.03% / 1.42%                   1.66% / 1.41%
power of the workload run at TT                   76.0 mW                         55.9 mW
standard-cell power                               19.56 mW                        15.43 mW
E7 loop worst setup slack at SS                   +57.0 ps                        +116.1 ps
SLVT share of the E7 loop, of the block           7.4% (53 of 721), 13.6%         8.4% (59 of 701), 13.4% (6,310)
router violations, DRC markers, LVS faults        0, 0, 0                         0, 0, 0
================================================  ==============================  ==============================

The memories' lead is the registers' mean clock arrival less the memories'
at FF (``make clock_report``): the window memories clock 78 to 86 ps ahead
and the prediction and original memories 19 to 40 ps. The SRAM-input hold
buffers fell from 1,528 to 413, and with them the FF hold slack of the
window memories' inputs is now 54 ps, because the repair after the tree saw
the branch's long wire priced high and the lead smaller than it is.

Besides the 1,334 inserted delay cells, hold repair sized 558 cells that
were already there into delay cells: 356 input port buffers, 70 output port
buffers and 132 repair buffers. The hold-buffer count covers inserted cells
only, as it did for release 1.0, so these are not in it.

The hold buffers of the other class sit mostly behind the input ports
(860 buffers start at an input port), where the link buffers' data registers
take their data with a minimum input delay of 0 from the mean arrival. Their
paths lost the enable mux when the registers moved onto clock gates, and the
kit's delay cells now fill them with fewer cells. The target of 2,272 hold
buffers is not met (doc/specification.rst, "Power").

Timing triage (``scripts/timing_triage.py``, setup under 50 ps, hold under
20 ps):

::

    mode   corner  check  start_unit         end_unit           count  worst_ps
    func   SS      setup  u_interp_filter    u_interp_filter    26     33.11
    func   SS      setup  u_interp_fetch     u_interp_filter    22     35.12
    func   TT      hold   u_interp_filter    u_interp_filter    55     16.08
    func   TT      hold   u_bi_average       u_bi_average       12     16.10
    func   TT      hold   u_satd_4x4         u_satd_4x4         10     17.13

The near-critical setup endpoints are the filter results, as in every run
since ``route_1``; the power recovery after the tree left 35 ps at its
estimate, and sign-off reads the worst at +33.1 ps.

Not checked: the memory timing and power rest on typical-only views and the
limits' assumed power; the scan enable's arrival at the scan enables against
the shift period was not reported.
