Trial of the 3:1 derivative
===========================

Run ``place_6`` took release 2.0's synthesized netlist through
timing-repaired placement, the clock tree and global route in the 3:1
outline of the plan that went to review (design review D1 to D10; the
specification now gives the floorplan as this trial changed it), with
release 2.0's flow and
settings at six threads: the window macros on the south edge, the lower
prediction macro of each column upside down (R180, MX) at 0.024 um above the
south edge, and a nominal evaluator band of 36 um. Runs ``place_7`` to
``place_11`` then changed one thing each, from what the previous one showed,
and stopped at global route. Release 2.0's own layout, rebuilt from this
checkout as ``route_11``, is given beside them.

Placement
---------

The floorplan measured 54.59% starting utilization (6,915 um2 of cells with
the scan flops, 175 um2 of taps and 13,398 um2 of macros in a core of
37,533 um2), against 54.87% for release 2.0. Before the placement repair
the worst setup slack at SS was +14.7 ps, on the horizontal filters, where
release 2.0's placement had -37.1 ps on ``interp_pack`` to a port and
-2.9 ps from ``satd_4x4`` into the accumulator (``make trial_paths``):

::

    start_unit         end_unit           class     count  worst_ps
    u_interp_filter    u_interp_filter    reg>reg   169    14.70
    u_satd_4x4         u_satd_4x4         reg>reg   71     28.00
    u_interp_fetch     u_interp_filter    reg>reg   99     31.00
    u_cost_accumulate  u_ring_sync        reg>reg   18     38.60
    u_bi_average       u_satd_4x4         reg>reg   51     49.90
    u_satd_4x4         u_cost_accumulate  reg>reg   10     53.00
    u_pred_store       u_bi_average       reg>reg   24     55.20

After the repair the worst setup slack was +38.4 ps and hold +13.4 ps
(release 2.0: +35.2 and +12.1 ps), 17.1% of the cells SLVT. The E7 loop at
placement, with ideal clocks (``make loop_report``), had +79.8 ps into the
accumulator and +255.1 ps from the kill to the issue registers (release 2.0:
+84.8 and +243.8 ps). Every floorplan check passed: outline, macros, pins,
layers, SLVT share, scan and spare cells.

Cell density by region, from the placed DEF (cells over the free rows of
the region):

=================  ============  =====================  ========
region             x (um)        cells / rows (um2)     density
=================  ============  =====================  ========
ring band          2.2 to 12.5   406 / 1,063            38%
even window pair   12.5 to 56.0  35 / 1,802             2%
interpolation      56.0 to 95.5  1,169 / 4,196          28%
odd window pair    95.5 to 139   716 / 1,802            40%
vertical filters   139 to 189    2,472 / 5,380          46%
column A           189 to 222    230 / 476              48%
evaluator band     222 to 255    1,023 / 3,395          30%
column B           255 to 288    191 / 476              40%
original intake    288 to 308    730 / 2,105            35%
``u_orig`` column  308 to 342    184 / 2,095            9%
=================  ============  =====================  ========

The placer did not keep the evaluator in its band. ``bi_average`` and
``satd_4x4`` stood east of column B, between the original's capture and the
band (median x 304 and 299 um), and ``cost_accumulate``, ``rank_three`` and
``result_out`` west of it, in column A's middle rows (x 185 to 206 um).
``interp_pack`` stood in the evaluator band, beside the write pins of all
four prediction macros. The kill register and the five read enables of the
issue registers lay 34 to 39 um apart.

Tree and global route
---------------------

After the tree the worst setup slack was +36.5 ps and hold +10.0 ps. Global
route then left 7 gcell edges one track over their adjusted capacity:

::

    [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
    bbox = (111.7200, 5.1300) - (112.2900, 5.7000)       capacity:8 usage:9
    bbox = (111.1500, 12.5400) - (111.7200, 13.1100)     capacity:6 usage:7
    bbox = (254.7900, 66.1200) - (255.3600, 66.6900)     capacity:6 usage:7
    bbox = (251.9400, 48.4500) - (252.5100, 49.0200)     capacity:25 usage:25
    bbox = (253.0800, 48.4500) - (253.6500, 49.0200)     capacity:27 usage:28

Three edges lay at the face of ``u_win_l1_odd`` within 11 um of the south
edge, where the macro's lowest read pins leave it with no rows below. The
others lay at column B's face, at the mouth of the rows between its macros.
The read data of ``u_pred_2`` (its lowest pins at y 65.8 um) ran down the
face to the L1 operand muxes beside ``u_pred_3``'s read pins (y 36.7 to
49 um). Turning the lower macro upside down had put both read zones next to
the rows between the macros, where the operand traffic to ``bi_average``
also leaves the band.

Changes
-------

Each run below is the one before it with one change; ``place_7`` and
``place_9`` ran at four threads, the others at six (``place_8`` gave the
same figures at both).

=============  ============================================================  ================  ==========
run            change                                                        setup / hold      overflow
                                                                             after tree (ps)   at global
                                                                                               route
=============  ============================================================  ================  ==========
``place_6``    plan as reviewed                                              +36.5 / +10.0     7
``place_7``    window macros 4.128 um above the south edge, as in 2.0        +50.7 / --        31
``place_8``    no macro upside down                                          +42.7 / +9.8      3
``place_9``    soft placement blockage over the rows between stacked macros  +45.0 / +10.0     14
``place_10``   ``place_8`` with the upper macros upside down                 +46.2 / +10.0     1
``place_11``   ``place_10`` with nominal widths of 40 um for the             +38.8 / +10.0     0
               interpolation and evaluator bands (44 and 36 um before)
``route_11``   release 2.0, 5:1                                              +45.6 / +10.0     4
=============  ============================================================  ================  ==========

Lifting the window macros cleared their edges, but with the lower macros
upside down the column faces then took 31 overflowing edges, all at the
mouths of the rows between the stacked macros. With no macro upside down 3
remained, at the lower corner of ``u_pred_2``'s read pins. A soft blockage
over the rows between the macros, to keep them for the buses, made it worse
(14 edges): the logic moved to the band's edges at the column faces. With the
upper macros upside down the read pins of each column lie at its two ends,
away from the rows between the macros, and one edge remained, on M5 3.5 um
from column B's face at mid height, where the read buses run along the
band. Widening the evaluator band by 3.6 um, taken from the interpolation
band whose density was 25 to 28%, cleared it.

``place_11`` had +38.4 ps of setup and +10.0 ps of hold after the repair at
global route, its worst end at the window link buffer's output gate enable,
no gcell edge over its adjusted capacity, and 517,833 um of wire, against
+43.0 ps and 521,401 um for ``route_11`` at the same stage. Its floorplan is
the derivative's (flow/plan_3x1.toml), and its layout run is ``route_12``.

Not checked
-----------

The soft blockage of ``place_9`` was dropped with its code, and placement
regions for the evaluator were not tried, because a region keeps every
other cell out of it, the hold and repair buffers at the macro pins among
them.
