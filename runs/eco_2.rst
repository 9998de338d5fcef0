Release 1.3 ECO
===============

Run ``eco_2`` is the layout of release 1.3: release 1.2's routed layout
``eco_1`` with ``LIMITS_PENDING`` and the ``ID`` revision patched in from
spare gates, in metal alone (doc/specification.rst, "ECO of release 1.3").
It was built at six threads in the working checkout of the ECO commits.

Start
-----

``make start`` rebuilt release 1.2 from a clean export of commit c05da5f in
build/start, with its own scripts at six threads, in 9 min 47 s. That build
rebuilt release 1.1 from commit 07f72be, checked it against the hash of
``route_7``, and ran release 1.2's ECO and final report. Its final DEF has
the sha256 8392952f..., that of ``eco_1`` in the working checkout of release
1.2, so that hash is now flow/start.sha256.

ECO
---

``make eco`` logged:

::

    eco cones: 0 new and 3 changed registers, 52 cells in their cones
    eco: u_ring_node.read_rest\[23\]$_DFFE_PP_/D now on eco13_read_rest_23_next
    eco: u_ring_node.read_rest\[1\]$_DFFE_PP_/D now on eco13_read_rest_1_next
    eco: u_ring_node.read_rest\[0\]$_DFFE_PP_/D now on eco13_read_rest_0_next
    eco: 17 nets touched, 7 of them new
    eco: 51305 nets held as special, 926502 shapes
    [INFO DRT-0199]   Number of violations = 0.
    eco: 17 of 17 touched nets carry wires

The net search (build/eco/nets.txt) found one or two candidates for each
decoded condition and took those wired on M4 and below: the address decodes
``eco_net_10889`` (bits [3:0] at zero) and ``_10938_`` (bits [7:4] at zero),
``eco_net_10860`` (position not 2, where ``net8445`` reaches M6) and
``eco_net_10885`` (address not 0x02). The seven gates of the cluster
``spare_ring_sync`` lie 1.9 to 7.3 um from the drivers they read. The longest
new wire runs from the AO22 at x = 266.1 um to ``read_rest[23]`` at
x = 285.4 um. The router routed the 17 nets in 196 um of global route and
171 um of wire (8 um on M2, 73 on M3, 89 on M4) and cleared its 12 first
violations in five passes.

Against the start's DEF, the final DEF differs only in the entries of the
17 touched nets. The components (fill and taps included), special nets, pins
and header are the same text. The old and new wiring of the touched nets use
M1 (the lower enclosure of the vias at the pins), VIA12, M2, VIA23, M3, VIA34
and M4, so the masks touched are M1 to M4 and V1 to V3.

Sign-off's ``frozen`` check, in a run of ``frozen``, ``equiv`` and ``rtl``
alone:

::

    PASS  equiv        6 of 6 items passed, 169 s
    PASS  frozen       17 of 17 items passed, 200 s
    PASS  rtl          7 of 7 items passed, 940 s
            note: not a full proof: 5 of 26643 compare points rest on 20000 random cycles (u_satd_4x4.column[222], ...)
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=17

Each of ``base_layers``, ``placement``, ``pins``, ``pin_order``,
``outline``, ``clock_tree`` and the eleven held layers (V4, M5, V5, M6, V6,
M7, V7, M8, V8, M9, V9) reported 0 changes, with no exception listed.

A second run of the same check with ``ports`` added to ``keep`` and ``Pad``
to the held layers, after the review, passed with 19 of 19 items.

Sign-off
--------

``make signoff`` in the same checkout (27 minutes, six threads; it ran
``make eco`` and ``make final`` again first, since a comment in
flow/eco_cones.py had changed, and gave the same 17 changed nets against the
start) ended:

::

    PASS  bench        16 of 16 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 230 s
    PASS  slack        36 of 36 items passed, 301 s
    PASS  equiv        6 of 6 items passed, 324 s
    PASS  frozen       17 of 17 items passed, 379 s
    PASS  mutants      2 of 2 items passed, 477 s
    PASS  lvs          7 of 7 items passed, 572 s
    PASS  power        4 of 4 items passed, 776 s
    PASS  drc          3 of 3 items passed, 1195 s
    PASS  clocks       16 of 16 items passed, 1360 s
    PASS  rtl          7 of 7 items passed, 1485 s
    PASS  faults       11 of 11 items passed, 23 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_cu=1320 synth_cells=41565 die_area_um2=39497 core_area_um2=37333
             cell_area_um2=7217.9 wire_length_um=3.7803e+05 power_mw=55.756 period_ns=1
             setup_slack_ns=0.03414 hold_slack_ns=0.007133 timed_endpoints=44722 exceptions=13 ...
    SIGNOFF PASS bipred_eval: 31 passed; not applicable: antenna, rebuilt, levels

and the block's own checks passed after it:

::

    PASS loop: worst slack 53.0 ps
    PASS port skew: every port register within 30.0 ps of its clock's mean
    SCAN SHIFT PASS: 16 chains
    XCHECK PASS
    PASS outline: die 408.618 x 96.660 um (39497.0 um2), core 404.298 x 92.340 um
    PASS macros: 9 placed as planned, R0 or MY, no pin face against a macro, halo of 1.0 um clear
    PASS pins: 479 signal pins on their planned edges
    PASS layers: signals up to M7, supply pins on M8, M9
    SLVT 3988 of 46662 cells, 8.5%
    PASS scan: 8200 flops in 16 chains of 324 to 526, 7 synchronizer first stages, scan_en port fanout 1

The final DEF of this run has the sha256 8a9db2e6....

Results
-------

================================================  ================================  ================================
Figure                                            eco_1 (release 1.2)               eco_2 (release 1.3)
================================================  ================================  ================================
placed standard cells (fill and taps aside)       46,662                            46,662
standard cell area                                7,218 um2                         7,218 um2
signal wire length                                377,924 um                        378,033 um
setup slack, func, at SS / TT / FF                +34.1 / +259.5 / +323.5 ps        +34.1 / +258.6 / +323.0 ps
setup slack, shift, at SS / TT / FF               +751.8 / +834.7 / +878.9 ps       +751.8 / +834.7 / +878.9 ps
hold slack, func and shift, at SS / TT / FF       +19.9 / +13.0 / +7.3 ps           +19.9 / +13.0 / +7.1 ps
port registers from the mean arrival, worst       9.2 ps (make port_skew)           9.2 ps (make port_skew)
static IR drop at TT, VDD / VSS                   1.63% / 1.41%                     1.63% / 1.41%
power of the workload run at TT                   55.76 mW                          55.76 mW
E7 loop worst setup slack at SS                   +53.0 ps                          +53.0 ps
SLVT share of the block                           8.5% (3,988)                      8.5% (3,988)
scan_en at the scan enables, worst slack at SS    +2,367.6 ps (rebuilt start)       +2,367.5 ps
router violations, judged DRC markers, LVS        0, 0, clean                       0, 0, clean
stock DRC markers (unjudged rules)                31,075                            31,079
================================================  ================================  ================================

The ``eco_1`` column is release 1.2's recorded sign-off (runs/signoff_6.rst,
runs/eco_1.rst), but for the scan_en row, which is ``make
scan_enable_report`` on the rebuilt start. The patch changes no cell, so
area, placement and leakage stay; the workload power is the same to the
digits shown. Hold at FF moved by 0.2 ps at the same endpoint, from the
coupling of the new wires onto the shadow gate's clock leaf
(doc/specification.rst, "ECO of release 1.3"). The worst setup at TT and FF
moved by under 1 ps; that was not traced to its path.

Run time
--------

On six threads in the working checkout: ``make start`` 9 min 47 s (release
1.1's whole layout, release 1.2's ECO and final report), ``make eco`` 65 s
(cones 40 s, the three router sessions and the splice 25 s) and ``make
final`` 32 s. Release 1.2's ECO took 59 s and its final report 31 s, and a
whole layout of release 1.1 with synthesis 455 s (runs/eco_1.rst).

Not checked: the four new stock DRC markers were not located, since the
deck's marker list of ``eco_1`` was not kept. The spare gates' own
simulation is the gate-level bench on the final netlist; no test was made
for the unused spare cells.
