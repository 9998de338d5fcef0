Release 2.0
===========

Release 2.0 is commit a294aea, with the layout of run ``route_11``. A clean
clone of it, with an empty build folder, ran ``make signoff`` in 33.4
minutes on 6 threads: ``make start`` built release 1.3's layout from commit
19dc33f (which built releases 1.2 and 1.1 within it) and matched its DEF to
flow/start.sha256, then synthesis of the 2.0 RTL, the whole layout, the
final report, the whole sign-off and the block's own checks. It then ran
``signoff run signoff/bipred_eval.toml --release`` in 22 minutes. Both
passed; signoff/pending does not exist, and tb/pending holds the locked
bench's row and the five surviving mutants, under keys of the project's own:

::

    make signoff
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 119 s
    PASS  coverage     3 of 3 items passed, 220 s
    PASS  slack        36 of 36 items passed, 246 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  frozen       4 of 4 items passed, 273 s
    PASS  mutants      2 of 2 items passed, 354 s
    PASS  lvs          7 of 7 items passed, 466 s
    PASS  gatesim      24 of 24 items passed, 489 s
    PASS  power        4 of 4 items passed, 674 s
    PASS  ir           2 of 2 items passed, 858 s
    PASS  drc          3 of 3 items passed, 858 s
    PASS  clocks       16 of 16 items passed, 1104 s
    PASS  rtl          7 of 7 items passed, 1121 s
    PASS  faults       11 of 11 items passed, 30 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_cu=1320 synth_cells=43254 die_area_um2=39497 core_area_um2=37333
             cell_area_um2=7390.5 wire_length_um=4.2221e+05 power_mw=61.885 period_ns=0.833
             setup_slack_ns=0.05404 hold_slack_ns=0.00585 timed_endpoints=46072 ...
    SIGNOFF PASS bipred_eval: 31 passed; not applicable: antenna, rebuilt, levels
    PASS loop: worst slack 63.6 ps
    PASS port skew: every port register within 30.0 ps of its clock's mean
    SCAN SHIFT PASS: 16 chains
    XCHECK PASS
    PASS outline: die 408.618 x 96.660 um (39497.0 um2), core 404.298 x 92.340 um
    PASS macros: 9 placed as planned, R0 or MY, no pin face against a macro, halo of 1.0 um clear
    PASS pins: 479 signal pins on their planned edges
    PASS layers: signals up to M7, supply pins on M8, M9
    PASS slvt
    PASS scan: 8470 flops in 16 chains of 324 to 544, 7 synchronizer first stages, scan_en port fanout 1

    signoff run signoff/bipred_eval.toml --release
    SIGNOFF PASS bipred_eval: 31 passed; not applicable: antenna, rebuilt, levels

The clean build's final DEF is byte for byte that of ``route_11`` (sha256
dea576d2...), and its figures are those of the recorded sign-off
(runs/route_11.rst); the record check found every figure within its bound of
runs/signoff.csv. ``make handoff`` in the same clone wrote and read back the
views in 1.5 minutes (runs/handoff_6.rst). Continuous integration's command
(``bash .ci/run`` with an empty HOME, on a clean clone of the commit) passed
its 12 steps in 9 minutes.

Against the targets of release 2.0 (sign-off at TT on the workload):
SIGNOFF PASS and ``--release`` PASS at 833 ps with ``frozen`` passing
(ports, pins, pin order and outline of release 1.3); setup at SS +54.0 ps in
func and +774.5 ps in shift, with ``scan_en`` timed; hold met at every
corner in both modes (+18.4 ps at SS, +13.0 ps at TT, +5.85 ps at FF);
port-register skew 11.6 ps; the E7 loop +63.6 ps at SS in one cycle, 16.4%
of its cells SLVT; 21.6% of the block SLVT; 61.89 mW, 68.0 nJ a CU (71.9 nJ
over the workload run's 24 CUs); 1,320 cycles a CU and 7 cycles from read
issue to accumulator; IR drop 2.09% on VDD and 1.50% on VSS; die
39,497 um2; signal routing on M2 to M7; every bench run bit-exact on RTL,
synthesized and final netlists; coverage 99.5% of lines and 98.8% of
branches; mutants 27 of 30 and 18 of 20; no judged DRC marker and LVS
clean; 47,870 placed cells. Every target is met.

Open items of release 1.3 closed
--------------------------------

Four open items of release 1.3 were dropped from the README with release
2.0, and this record says where each was closed:

* The FF hold drop of 0.2 ps at the shadow gate's clock leaf on ``eco_2``
  (runs/eco_2.rst) belongs to release 1.3's layout, which release 2.0
  replaced with a fresh one. Its worst hold at FF is +5.85 ps in
  ``cu_control`` (runs/route_11.rst), listed among the open items of the
  release in force.
* The four stock DRC markers that ``eco_2`` added were never located. From
  release 2.0 the stock markers are kept by rule and 10 um tile
  (scripts/drc_markers.py, commit 6f49a0d, runs/drc_route_11.txt), so a
  later run's added marker is located by its tile.
* Sign-off's input hashes held the two mode files, which only sourced the
  constraint files (runs/flow_steps.rst). Commit b265c64 names every
  constraint file of a mode in the mode's ``sdc`` list of
  signoff/bipred_eval.toml, so every file is read and hashed.
* The ring logic stood east of the plan's west edge. From release 2.0 the
  placement region ``ring_band`` holds ``ring_node`` and ``ring_sync`` in
  the planned west band beside the ring pins (commit 175d63b,
  doc/specification.rst, "Floorplan").
