Release 1.2 ECO
===============

Run ``eco_1`` is the layout of release 1.2: release 1.1's routed layout
``route_7`` with the ``REFINE_WINS`` change patched in by the ECO stage
(doc/specification.rst, "ECO of release 1.2"). It was built at six threads
in the working checkout of the ECO commits.

Start
-----

The start was built from a clean checkout of commit 07f72be at six threads
(its own ``make signoff``), and its build folder was copied into build/start
of the working checkout; a clean checkout of release 1.2 builds it with
``make start`` (runs/release_4.rst). A second build of 07f72be with only the
explicit setup repair step of commit 284e2a3 gave the same final DEF,
netlist and SPEF byte for byte (DEF sha256 aba3887c...). That hash is
flow/start.sha256, and ``sha256sum -c`` fails on a DEF with one byte
changed. The whole sign-off of the rebuild passed
(``SIGNOFF PASS bipred_eval: 30 passed; not applicable: frozen, antenna,
rebuilt, levels``), and each of the 14 figures of runs/signoff.csv, the
recorded sign-off of ``route_7``, came out the same to the digits recorded:

::

    figure              route_7 record   rebuild
    setup_slack_ns      0.033832         0.033832
    hold_slack_ns       0.00814          0.00814
    power_mw            55.729           55.729015774418066
    cell_area_um2       7137.95          7137.94518
    wire_length_um      367907           367907.197
    timed_endpoints     36104            36104
    synth_cells         41325            41325

ECO
---

From ``make eco`` (cones, patch, placement, hook-up, route, repair and
detailed route) and ``make final``:

::

    eco cones: 97 new and 32 changed registers, 407 cells to copy
    eco: 231 taps on the old cones
    eco: 97 new registers, 32 registers take a new input, 407 cells copied
    eco: 192 dead gates swept
    eco: 17 spare clusters, 204 cells
    eco: new registers on 16 clock leaves
    eco: 97 new registers stitched into the chains
    eco: 815 nets routed again
    eco: repair may change 1459 nets, 49798 held
    [INFO DRT-0199]   Number of violations = 0.
    eco: 84871 fill cells kept, 815 removed where new cells stand

The changed registers are ``ring_node``'s ``read_rest[23:0]`` and
``ring_out[7:0]``, each because its cone reads the new snapshot bits. Before
the repair, on the router's estimate, the worst setup slack was -213 ps and
the worst hold slack -14.7 ps, both on new paths (the ``refine_wins``
incrementer and the new scan links). The repair sized the new cells and
added 16 buffers for slew, 20 for setup and 22 hold buffers, all of the
hold buffers on scan links (scripts/hold_buffers.py), and left
the worst slacks of the whole block at +20.5 ps setup and +10.1 ps hold on
the estimate. The start cells and the untouched nets were held, so the
repair changed only the patched paths.

A first placement put each new register at the mean place of the cells that
it shares nets with. The counter then drifted towards ``cu_control``, 190 um
from the shadow gate's leaves, and sign-off's clocks check failed on the
clock slew of 25 new shadow flops (76.9 ps at TT against 60). The stage now
starts every new register beside the registers of its own array or unit,
and the leaves of the shadow and snapshot branches span 6 to 18 um again.

The incremental global route of the 843 touched nets reported an overflow of
11, then 13, and rerouted the nets around it without a final figure;
detailed routing ended with no violation after five passes.

Sign-off
--------

``make signoff`` in the same checkout (24 minutes, six threads) ended:

::

    PASS  frozen       6 of 6 items passed, 309 s
            note: placement: frozen.except allows 192 changes
            note: clock_tree: frozen.except allows 114 changes
    PASS  equiv        6 of 6 items passed, 304 s
    PASS  rtl          7 of 7 items passed, 1201 s
            note: not a full proof: 3 of 26643 compare points rest on 20000 random cycles
    PASS  slack        36 of 36 items passed, 287 s
    PASS  clocks       16 of 16 items passed, 1152 s
    PASS  faults       11 of 11 items passed, 180 s
    FAIL  record       12 of 16 items passed, 0 s
            fail timed_endpoints: 44722, recorded as 36104 (within 722)
            fail wire_length_um: 3.7792e+05, recorded as 3.6791e+05 (within 7.36e+03)
    figures: bench_cycles_per_cu=1320 synth_cells=41744 die_area_um2=39497 core_area_um2=37333
             cell_area_um2=7217.9 wire_length_um=3.7792e+05 power_mw=55.756 period_ns=1
             setup_slack_ns=0.03414 hold_slack_ns=0.007341 timed_endpoints=44722 exceptions=13 ...
    SIGNOFF FAIL bipred_eval (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

``record`` held the figures to release 1.1's: the shift mode now times the
functional paths too, so the timed endpoints rose from 36,104 to 44,722, and
the exceptions fell by one with the reset crossings listed for both modes.
runs/signoff.csv was renewed from a run with ``--record`` (runs/signoff_6.rst).
The frozen check gave cells_added 766, cells_removed 192, cells_resized 0,
cells_moved 0 and nets_rerouted 1,145. The block's own checks passed after
it:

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

Results
-------

================================================  ================================  ================================
Figure                                            route_7 (release 1.1)             eco_1 (release 1.2)
================================================  ================================  ================================
placed standard cells (fill and taps aside)       46,088                            46,662
standard cell area                                7,138 um2                         7,218 um2
setup slack, func, at SS / TT / FF                +33.8 / +260.3 / +323.6 ps        +34.1 / +259.5 / +323.5 ps
setup slack, shift, at SS / TT / FF               +761.9 / +840.9 / +883.0 ps       +751.9 / +834.7 / +878.9 ps
hold slack, func and shift, at SS / TT / FF       +26.3 / +16.9 / +8.1 ps           +19.9 / +13.0 / +7.3 ps
hold buffers: scan links / SRAM inputs / other    100 / 378 / 946                   122 / 378 / 946
register clock skew at SS / FF                    17.6 / 16.3 ps                    20.1 / 16.4 ps
port registers from the mean arrival, worst       9.5 ps                            9.2 ps
static IR drop at TT, VDD / VSS                   1.63% / 1.41%                     1.63% / 1.41%
power of the workload run at TT                   55.7 mW                           55.8 mW
E7 loop worst setup slack at SS                   +53.3 ps                          +53.0 ps
SLVT share of the E7 loop, of the block           2.7% (19 of 702), 8.6% (3,947)    2.7% (19 of 702), 8.5% (3,988)
scan_en at the scan enables, worst slack at SS    not timed                         +2,358.8 ps (make scan_enable_report)
router violations, DRC markers, LVS faults        0, 0, 0                           0, 0, 0
================================================  ================================  ================================

The register clock skew at SS rose by 2.5 ps: the latest register is now a
new shadow flop (``make clock_report``). The hold drift from the ECO's repair
estimate to sign-off is in doc/specification.rst, "Hold repair margin".

Run time
--------

In a clean clone of commit 6bcbafd, on six threads, with each stage built
alone: ``make start``, the whole layout of release 1.1 from synthesis to the
final GDS, took 455 s; ``make synth`` of the 1.2 RTL 126 s; ``make eco``
(cones and the router's session) 59 s; and ``make final`` (the flow's final
report and GDS merge) 31 s. The ECO stage therefore took 1.5 minutes with
its final report, against 7.6 minutes for a whole layout with its
synthesis. The clone's final DEF was the same, byte for byte, as that of
the working checkout.

Not checked: the spare cells were not simulated, and no metal-only change
was tried on them. The patch was not checked by a second tool.

