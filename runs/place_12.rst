Trial of the variant with two 256x256 prediction macros
=======================================================

Run ``place_12`` took the variant's synthesized netlist (design_256x256.json,
``make synth OUTLINE=256x256``) through timing-repaired placement, the clock
tree and global route in release 2.0's outline, with release 2.0's flow and
settings at six threads. The floorplan was the one that the specification
gives (section "Floorplan of the variant", flow/plan_256x256.toml): both
prediction macros upside down on the north edge, ``u_pred_l0`` (R180) at x
187.92 um and ``u_pred_l1`` (MX) at x 319.248 um, each at y 10.44 um, and a
98.1 um evaluator band between their pin faces. Release 2.0's own layout,
``route_11``, is given beside it at the same stages, from its build in this
checkout.

Placement
---------

flow/floorplan.py put the columns west of ``u_pred_l0`` exactly where
release 2.0 has them, and both upside-down macros half a track below the
north edge. The floorplan measured 52.96% starting utilization (6,845 um2 of
cells with the scan flops, 165 um2 of taps and 12,760 um2 of macros in the
37,333 um2 core), against 54.87% for release 2.0. Synthesis gave 18,754 um2
of cells against 19,371 um2, without the operand muxes and with 14 fewer
issue registers.

Before the placement repair the worst setup slack at SS was +2.1 ps, inside
``cu_control``, where release 2.0's placement had -37.1 ps (``make
trial_paths OUTLINE=256x256``):

::

    start_unit         end_unit           class     count  worst_ps
    u_cu_control       u_cu_control       reg>reg   76     2.10
    u_interp_fetch     u_interp_filter    reg>reg   83     14.20
    u_rank_three       u_cost_accumulate  reg>reg   2      26.10
    u_interp_filter    u_interp_filter    reg>reg   156    28.50
    u_satd_4x4         u_satd_4x4         reg>reg   56     63.00
    u_cost_accumulate  u_ring_sync        reg>reg   10     67.90
    u_pred_store       u_bi_average       reg>reg   5      85.10

No path from a prediction macro is below 100 ps. Every floorplan check
passed: outline, macros (7 as planned), pins (479 on their planned edges),
layers, SLVT share, scan (8,456 flops in 16 chains) and spare cells.

=====================================  ==============  ==============
figure, SS                             ``route_11``    ``place_12``
=====================================  ==============  ==============
setup before the repair                -37.1 ps        +2.1 ps
setup / hold after the repair          +35.2 / +12.1   +48.1 / +13.5
SLVT share after the repair            17.2%           17.0%
E7 loop into the accumulator, ideal    +84.8 ps        +57.0 ps
kill to the issue registers, ideal     +243.8 ps       +248.1 ps
setup / hold after the tree            +45.6 / +10.0   +37.4 / +10.1
setup after the repair at global       +43.0 ps        +46.0 ps
route
wire at global route                   521,401 um      489,513 um
gcell edges over capacity after the    4               0
first global route
=====================================  ==============  ==============

The E7 loop figures are ``make loop_report`` on the placed DEF with ideal
clocks; the loop has 27.8 ps less into the accumulator than release 2.0's
placement, on ``done_valid``, and stays above the 25 ps target.

Units against the evaluator band
--------------------------------

scripts/unit_places.py reads each unit's registers and clock gates, which
keep their names after synthesis, from the placed DEF:

::

    evaluator band: x 221.2 to 319.2 um
    unit                  cells  median x  median y  x from    x to  in band
    u_pred_store            534     302.1      75.1   223.9   316.7     100%
    u_bi_average            328     309.2      89.1   284.6   355.3      85%
    u_satd_4x4              556     285.1      74.5   265.7   299.9     100%
    u_cost_accumulate       129     236.9      85.9   226.4   244.9      98%
    u_pair_issue             23     225.4      79.7   223.7   228.7     100%
    u_rank_three             90     240.9      75.5   232.3   248.8     100%
    u_result_out            107     244.0      70.2   232.8   254.2     100%
    u_res_skid              152     311.4      41.0   306.1   323.8      70%
    u_orig_store            273     363.1      65.3   356.2   371.5       2%

Every unit that the plan gives the band stands in it. Unlike ``route_12``,
``bi_average`` and ``satd_4x4`` are not drawn to the original intake: the band
lies between the two prediction faces and next to the intake, so the
operands and the original blocks meet in its east half. ``cost_accumulate``,
``pair_issue``, ``rank_three`` and ``result_out`` stand in the band's west
half, by ``u_pred_l0``'s face. The operand registers of both lists stand by
``bi_average`` at x 300 um, so the L0 read nets cross the band and the
operand nets are short. ``result_out`` stands with the ranking in the west
half rather than in the band's south-east corner, and the result link
buffer (``u_res_skid``) by the result pins under ``u_pred_l1``'s corner,
70% of it in the band. ``interp_pack`` (median x 270.8 um) also moved into
the band, beside both macros' write pins, so the write bus runs inside the
band, and the wires that cross ``u_pred_l0`` on M6 are the vertical
filters' outputs to ``interp_pack``.

Tree and global route
---------------------

The memory clock branches came out as planned: ``u_pred_l0`` 55.1 ps and
``u_pred_l1`` 43.6 ps ahead of the register mean at FF, on one branch. After
global route's own passes no gcell edge was over its adjusted capacity
(tightest area 97% at x 114 um, y 11 um, at the lowest read pins of
``u_win_l1_odd``, as in release 2.0), and after the repair at global route
the worst setup slack was +46.0 ps and hold +10.1 ps, with 61 repair and 46
hold buffers. With no overflow and timing met, the floorplan went to
detailed routing unchanged, as run ``route_13`` (runs/route_13.rst).

Not checked
-----------

The congestion map was read as the global router's summary and its
tightest area; no overflow was left to draw. No other floorplan was tried,
since the trial left nothing to fix.
