Filter half sums at 833 ps
==========================

Run ``place_5`` is ``place_4`` with two changes: the tap filters register
their two half sums and add them after the register (commit e070248), and
the layout's constraints no longer hold ``scan_en``'s setup to the core
period (commit 41178cb). Everything else is release 1.3's flow at six
threads. It was taken through the clock tree and global route, and then
routed as ``route_8`` to read sign-off's slack, electrical and power checks
on it, so that the candidates that the trial left open could be judged
before the plan went to review.

Synthesis now estimates the clock missed by 58 ps, on a port path from the
reset synchronizer to ``win_ready``, not on the filters (42,098 cells, 8,488
registers, 19,288 um2). Six flops of the horizontal filters' second half
sum (bit 17) load a constant, because that half never reaches 2^17.

Paths before the placement repair
---------------------------------

::

    start_unit         end_unit           class     count  worst_ps
    u_interp_filter    u_interp_filter    reg>reg   179    -0.70
    u_rst_sync         port               reg>port  1      47.50
    u_bi_average       u_satd_4x4         reg>reg   41     47.60
    u_interp_fetch     u_interp_filter    reg>reg   111    51.60
    u_satd_4x4         u_satd_4x4         reg>reg   64     58.80
    u_interp_pack      port               reg>port  2      66.90
    u_satd_4x4         u_cost_accumulate  reg>reg   7      69.20

The worst filter paths are now the final add into the row buffer, a carry
chain that the repair then sizes. The paths that the trial left within
10 ps of meeting (the SATD stages, bi-average into ``satd_4x4`` and into
the accumulator) now have 47 to 69 ps before any repair, with the filter
paths gone from the synthesized netlist. After the repair the worst setup
slack is +36.4 ps, and 11.4% of the 44,848 cells are SLVT (24.5% in
``place_4``). The E7 loop:

::

    accumulator to accumulator       155.1  u_cost_accumulate.cost[23]$_DFFE_PP_/D
    into the accumulator              96.5  u_cost_accumulate.done_valid$_DFF_P_/D
    out of the accumulator           107.1  u_ring_sync.pairs_killed[28]$_DFF_P_/D
    kill to issue registers          298.5  u_orig_store.read_addr[0]$_DFFE_PP_/D
    E7 loop                            597        39    6.5%

Tree, global route and sign-off timing
--------------------------------------

After the tree the worst setup slack was +26.1 ps and hold +10.0 ps, and
after global route +19.6 ps, the repair stopping at its 10 ps margin. Six
gcell edges on M6 exceeded their adjusted capacity, all with free tracks.
The prediction and original macros' clocks came 12 ps after to 8 ps ahead
of the register mean, the window macros 69 to 82 ps ahead.

Sign-off's ``slack`` and ``electrical`` checks passed on ``route_8``
(``scripts/timing_triage.py`` on its folder):

::

    mode   corner  check  tsv_endpoints  tsv_below  tsv_worst_ps
    func   SS      setup  18816          76         27.93
    func   SS      hold   18809          0          22.96
    func   TT      hold   18809          0          15.29
    func   FF      hold   18809          464        8.86
    shift  SS      setup  27334          0          749.86
    func   SS      setup  u_interp_filter    u_interp_filter    26     27.93
    func   SS      setup  u_satd_4x4         u_satd_4x4         14     30.04
    func   SS      setup  u_interp_fetch     u_interp_filter    24     33.53
    func   SS      setup  u_bi_average       u_satd_4x4         11     36.11

Setup at SS (+27.9 ps) meets the +25 ps target with little to spare, so the
repair margin after the tree and at global route was raised from 10 to
30 ps for the release layout (doc/specification.rst, "Release 2.0").

Conclusions
-----------

* The filter change removes the trial's worst paths and halves the SLVT
  share at placement.
* No stage is added between bi-average and ``satd_4x4``, no register copies
  of the kill are placed beside the prediction macros, and the E7 add keeps
  its form: each has 47 ps or more before repair and met sign-off's slack
  on ``route_8``.

Not checked on ``route_8``: the clock, DRC, LVS and function checks of
sign-off, and the frozen pins, which this flow did not yet keep.
