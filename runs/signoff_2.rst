Sign-off of the layout with registered filter sums
==================================================

Run ``route_3`` took the RTL in which each tap filter adds its sum in the
cycle and registers the 16-bit result, in place of carry-save vectors with
constant bits, from synthesis through the final views with ``make final``
(3.5 minutes on 8 threads) and the flow of ``route_2``. The whole sign-off ran
with ``--record`` in 16 minutes, and again through ``make signoff``, which
also runs the block's own checks.

Against ``route_2`` the netlist has 768 fewer registers and 3,878 more
synthesized cells, and the outline grew by 3.1 um in length with the measured
cell area. The tree builder and repair added 8,199 hold buffers after the
tree and 715 after global route. Global route left 11 gcell edges over the
25% layer reserve and none over their tracks, and detailed routing ended with
no violation.

Results
-------

====================================================  =============================
Figure                                                route_3
====================================================  =============================
core                                                  407.4 x 92.3 um, 37,617 um2
placed standard cells (fill and taps aside)           54,739, 7,801 um2
utilization of the core, macros included              56.8%
setup slack, func, at SS / TT / FF                    +54.2 / +236.9 / +317.1 ps
hold slack, func, at SS / TT / FF                     +31.2 / +18.6 / +7.1 ps
setup slack, shift, at SS                             +795.1 ps
clock latency of clk at SS (mean), clock skew         272.9 ps, 31.0 ps
port registers from the mean arrival, worst           20.9 ps at SS (bound 50 ps)
clock slew at TT, worst register pin                  24.8 ps (bound 60 ps)
clock spine on M6 and M7                              920 um and 489 um
router violations, DRC markers, LVS faults            0, 0, 0
static IR drop at TT                                  2.32% VDD, 1.63% VSS (bound 3%)
power of the workload run at TT                       76.6 mW, 56.5 mW of it in the macros
E7 loop worst setup slack at SS                       +83.5 ps
SLVT share of the E7 loop, of the block               9.0% (65 of 721), 13.3% (7,276)
====================================================  =============================

::

    setup/func/SS  0.054151 ns, u_interp_filter.row_buffer[4][48]$_DFF_P_/QN to u_interp_filter.g_vertical[3].u_tap_filter.result[15]$_DFF_P_/D
    hold/func/FF   0.007103 ns, u_win_skid.out_data[29]$_DFFE_PP_/QN to u_window_store.u_win_l0_odd.u_macro/wd_in[29]
    ir drop/VDD    2.3241 % (at most 3), 16.3 mV at memory_clock_buffer_1 (225.99, 93.69)

The worst setup path now ends in the vertical filters, whose final add moved
into the registered stage. The RTL comparison passed, and the run with
``--record`` failed only on the open item for it, which no longer covered a
failure and was removed from ``signoff/pending``. ``make signoff`` then
found nothing to rebuild and passed in 17 minutes, the block's own checks on
the routed DEF, SPEF and netlist included::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bipred_eval: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS loop: worst slack 83.5 ps
    PASS port skew: every port register within 30.0 ps of its clock's mean
    SCAN SHIFT PASS: 16 chains

Note that the hand-off timing views are written from the flow's own
constraints, in which the port delays hang on the register chosen at the
clock tree step. In the FF view the worst hold is -1.2 ps, from ``scan_in[3]``
into ``u_ring_sync.cu_count[17]``, where sign-off, which takes the mean
arrival of the routed tree, reads +18.6 ps at TT and passes at FF.
