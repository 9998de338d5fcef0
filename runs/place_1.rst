First placement of the full RTL
===============================

The full RTL at four lanes was synthesized, floorplanned and placed with
timing repair. ``make place picture flowcheck`` ran from a clean build folder
in about four minutes on 8 threads, synthesis included.

Floorplan
---------

Synthesis gave 32,622 cells with 7,276 registers, 17,980 um2 with the memories.
The floorplan step swapped every flop for ``SDFH`` and placed the taps, then
measured 5,431 um2 of cells, 170 um2 of taps and 13,398 um2 of macros. At the
54% starting utilization this sets a core of 381.0 x 92.3 um, an aspect of
4.1, which is shorter than the 420 um that the plan estimated from 7,000 to
8,000 um2 of cells.

::

    starting utilization 54.00% (cells 5431, taps 170, macros 13398 of 35184 um2)

The logic bands between the macros shrink to 0.70 of their nominal widths.
The original-intake band keeps its least width of 18.5 um, so that the pin
face of ``u_orig`` stays two channels clear of the back of ``u_pred_3``.

Placement
---------

=============================  ==============
Figure                         Value
=============================  ==============
placed standard cells          35,710
scan flops in 16 chains        7,276 (292 to 490 a chain on clk, ring chain shorter)
synchronizer first stages      7, none at a chain end
scan_en tree                   6 slice and 463 leaf buffers
hold buffers from repair       300
SLVT share                     6.0%
worst setup slack              +50.5 ps
total negative slack           0
worst hold slack               +28.4 ps
=============================  ==============

The worst setup paths run inside ``satd_4x4``, from the horizontal Hadamard
rows to the vertical columns, followed by the horizontal taps behind
``interp_fetch``::

    clk max | u_satd_4x4.row[10][0]  -> u_satd_4x4.column[10][13]   50.5
    clk max | u_satd_4x4.column[15][14] -> u_satd_4x4.partial[3][15]   53.0
    clk max | u_interp_fetch.seg_samples[50] -> u_interp_filter.g_horizontal[2].u_tap_filter.partial[0][10]   54.6

Synthesis named ``u_satd_4x4.satd_tag`` to ``u_cost_accumulate.done_valid``
as its latest path, 11 ps inside the clock by its own estimate.

Fixes made while bringing the flow up
-------------------------------------

- The first grid strapped M6 and M8 in the same direction, so pdngen found no
  crossing to place vias on, cut the mesh off and stopped with PDN-0179. M7
  straps under the M9 ones now carry the mesh down to M6.
- Timing-driven global placement buffers the scan enable with inverter pairs
  before the tree script runs. The script now takes those buffers out, checks
  that the enable arrives uninverted, and builds its own tree.
- Repair removes the buffer that stitching puts before each ``scan_out`` and
  adds ``CKINV`` inverters on chain nets, so the chain trace passes those too.
- Inserted cells had no supply connection at global placement. Both scan
  scripts now run ``global_connect``.
- The reset ports had a bound but no start, so their synchronizers' first
  stages counted as unconstrained endpoints. Each reset now has an input
  delay of 0 on its own clock, which the bound overrides.

Checks
------

Every check in ``scripts/`` passed on this placement. Each was also run once on
a bad input and failed: a core 10% larger (49.1%), ``res_valid`` moved to the
north edge, ``MAX_ROUTING_LAYER`` set to M8, every LVT cell renamed SLVT
(89.1%), ``u_pred_1`` turned to MX, and one scan input tied off, which left
181 flops out of their chain. The flow check first failed on the two reset
synchronizers as above, and passed in both modes after the fix.

Not run
-------

Clock tree, routing and the full sign-off were not run. Slack here uses ideal
clocks, so port budgets and skew are unchecked.
