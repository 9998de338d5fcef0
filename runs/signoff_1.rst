Whole sign-off of the routed layout
===================================

This record holds the whole sign-off of run ``route_2`` (`route record
<route_1.rst>`_), the six-lane layout with the memory clock pins on buffers of
their own, with ``signoff run signoff/bipred_eval.toml --out
build/signoff/full --record``, and then the block's own checks on the routed
DEF, SPEF and netlist. The run took 18 minutes, and its main figures are in
``runs/signoff.csv``. Rebuilding from synthesis to the final views with
``make final`` gave the same layout in 4 minutes.

Layout checks
-------------

Placement, grid, macros, routing, DRC, LVS, IR drop, power, parasitics,
corners, slack, electrical, clocks, constraints and exceptions passed.

===============================================  ==================================
Figure                                           route_2
===============================================  ==================================
placed standard cells (fill and taps aside)      51,939, 7,755 um2
utilization of the core, macros included         57.1%
setup slack, func, at SS / TT / FF               +64.3 / +251.4 / +309.9 ps
hold slack, func, at SS / TT / FF                +38.1 / +25.0 / +8.8 ps
setup slack, shift, at SS                        +841.1 ps
hold slack, shift, at FF                         +8.8 ps
clock latency of clk at SS (mean)                269.0 ps
clock skew                                       18.9 ps
port registers from the mean arrival, worst      12.0 ps at SS (bound 50 ps)
clock slew at TT, worst register pin             29.7 ps (bound 60 ps)
router violations, DRC markers                   0, 0
LVS opens, shorts, unlabelled ports              0, 0, 0
static IR drop at TT                             2.78% VDD, 1.74% VSS (bound 3%)
power of the workload run at TT                  76.9 mW, 56.5 mW of it in the macros
wire length                                      375,503 um, 479,638 vias
===============================================  ==================================

The worst setup path at SS runs from the bi-average into the horizontal
Hadamard rows, and the worst hold path at FF from the window skid buffer into
a window macro's write data::

    setup/func/SS  0.064255 ns, u_bi_average.avg_orig[30]$_DFF_P_/QN to u_satd_4x4.row[0][12]$_DFF_P_/D
    hold/func/FF   0.008834 ns, u_win_skid.out_data[11]$_DFFE_PP_/QN to u_window_store.u_win_l1_odd.u_macro/wd_in[11]
    ir drop/VDD    2.7837 % (at most 3), 19.5 mV at clkbuf_6_11__f_clk (186.3, 85.05)

The IR drop is the closest margin. Its worst point lies in the top rows
between the vertical filters and ``u_pred_0``, at a buffer of the clock tree.

Own checks
----------

==============  ===========================================  ======
Check           Figure on the routed layout                  Result
==============  ===========================================  ======
loop_report     E7 loop worst setup slack at SS +63.9 ps     pass
                (``u_cost_accumulate.live``)
loop_report     SLVT share of the E7 loop 12.4% (85 of 687)  --
loop_report     SLVT share of the block 7.0% (3,657)         pass
port_skew       876 port registers within -6.5 to +12.1 ps   pass
                of the mean at SS, -3.4 to +8.3 ps at FF
scan_shift      16 chains, 96 bits each, on the routed       pass
                netlist
check_*.py      macros, pins, layers, SLVT, scan chains      pass
==============  ===========================================  ======

Failed items
------------

The run failed three checks outside the layout::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input": cand_data[48], ...
    FAIL  crossings    6 of 7 items passed
            fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
    FAIL  rtl          5 of 6 items passed
            fail registers: 20 of 9079 registers' next states differ from the RTL: u_interp_filter.out_samples[47], ...

The sign-off configuration was changed while the run went on: the descriptor
bits that no kind reads are allowed as unread, the crossing entry for the
resets in shift mode is gone, and the filter unit is listed under
``[[retimed]]``. On the same layout, ``--only rtl,structure,crossings`` with
that configuration passed structure and crossings, and stopped the RTL
comparison::

    ERROR rtl          0 of 1 items passed, 769 s
            error run: nothing behind [[retimed]] changed in the random cycles (u_interp_pack.g_six.first_word[111], ...)

The RTL comparison was then listed in ``signoff/pending``. Its registers are
named by synthesis, and the layout steps keep those names. The RTL change
that registers the filter sums closed it (`run route_3 <signoff_2.rst>`_).
