Release 2.2
===========

Release 2.2 is commit 3c5670d: release 2.0's layout in its 5:1 outline
(level ``bipred_eval``, run ``route_11``), the 3:1 derivative (level
``bipred_eval_3x1``, run ``route_12``) and the variant with two 256x256
prediction macros (level ``bipred_eval_256x256``, run ``route_13``). A clean
clone of it, with an empty build folder, ran ``make signoff`` in 78 minutes.
That built the starts of the ``frozen`` checks (``make start``, release
1.3's layout from commit 19dc33f, which built releases 1.2 and 1.1 within it
and matched ``eco_2``'s DEF hash; ``make start_2_0``, release 2.0's layout
from commit a294aea, which matched ``route_11``'s), both synthesized
netlists and the three layouts, one after the other at six threads, and then
ran the three whole sign-offs side by side with five cores each, each
followed by the block's own checks:

::

    make signoff
    == 5x1
    SIGNOFF PASS bipred_eval: 30 passed; not applicable: lock, antenna, rebuilt, levels
    PASS loop: worst slack 63.6 ps
    PASS port skew: every port register within 30.0 ps of its clock's mean
    SCAN SHIFT PASS: 16 chains
    PASS memory derate: every macro's read arc carries 10% late and early
    XCHECK PASS
    PASS outline: die 408.618 x 96.660 um (39497.0 um2), core 404.298 x 92.340 um
    PASS macros: 9 placed as planned, in their planned orientations, no pin face against a macro, halo of 1.0 um clear
    PASS pins: 479 signal pins on their planned edges
    PASS layers: signals up to M7, supply pins on M8, M9
    PASS slvt
    PASS scan: 8470 flops in 16 chains of 324 to 544, 7 synchronizer first stages, scan_en port fanout 1
    == 3x1
    SIGNOFF PASS bipred_eval_3x1: 30 passed; not applicable: lock, antenna, rebuilt, levels
    PASS loop: worst slack 101.2 ps
    ...
    PASS scan: 8470 flops in 16 chains of 324 to 544, 7 synchronizer first stages, scan_en port fanout 1
    == 256x256
    SIGNOFF PASS bipred_eval_256x256: 30 passed; not applicable: lock, antenna, rebuilt, levels
    PASS loop: worst slack 79.8 ps
    PASS port skew: every port register within 30.0 ps of its clock's mean
    SCAN SHIFT PASS: 16 chains
    PASS memory derate: every macro's read arc carries 10% late and early
    XCHECK PASS
    PASS outline: die 408.618 x 96.660 um (39497.0 um2), core 404.298 x 92.340 um
    PASS macros: 7 placed as planned, in their planned orientations, no pin face against a macro, halo of 1.0 um clear
    PASS pins: 479 signal pins on their planned edges
    PASS layers: signals up to M7, supply pins on M8, M9
    PASS slvt
    PASS scan: 8456 flops in 16 chains of 324 to 543, 7 synchronizer first stages, scan_en port fanout 1
    make signoff rc=0 4660 s

The clone stood in a cache folder, beside which no locked copy of the limits
lies, so ``lock`` had nothing to compare there and was not applicable; in
the ``--release`` runs below, from a clean clone beside it, and in the
working checkout, it passed. The clean build's final DEFs are those of
``route_11`` (sha256 dea576d2...), ``route_12`` (53b0993e...) and ``route_13``
(62d57671...) byte for byte, and the record check found every figure of
each level within its bound of runs/signoff.csv. Each level caught 29 of 30
mutants overall and 18 of 20 in control logic, with 99.5% of lines and
98.8% of branches covered. The RTL comparison left 371 compare points to
random runs on ``route_11``, 372 on ``route_12`` and 363 on ``route_13``.

``signoff run signoff/NAME.toml --release -j 5`` in a second clean clone of
commit 3c5670d (under /work), with the first clone's build folder, each into
a folder of its own and the three side by side, gave:

::

    signoff run signoff/bipred_eval.toml --release -j 5 --out build/release/bipred_eval
    SIGNOFF PASS bipred_eval: 31 passed; not applicable: antenna, rebuilt, levels
    signoff run signoff/bipred_eval_3x1.toml --release -j 5 --out build/release/bipred_eval_3x1
    SIGNOFF PASS bipred_eval_3x1: 31 passed; not applicable: antenna, rebuilt, levels
    signoff run signoff/bipred_eval_256x256.toml --release -j 5 --out build/release/bipred_eval_256x256
    SIGNOFF PASS bipred_eval_256x256: 31 passed; not applicable: antenna, rebuilt, levels

The three took 49 minutes side by side, with ``lock`` passing in each.

``make handoff`` in the first clone wrote and read back the views of each
layout (runs/handoff_8.rst). Continuous integration's command (``bash
.ci/run`` with an empty HOME, on a clean clone of commit 3c5670d) passed
its 28 steps in 14.8 minutes, the three layouts' steps among them, while
the build of this run went on beside it.

A later clean clone of commit 4f8dbd6, which changes only the integration
notes and the README after this record, stood under /work with an empty
build folder and ran ``make signoff`` in 39 minutes (rc 0). The three final
DEFs were again those of ``route_11`` (dea576d2...), ``route_12``
(53b0993e...) and ``route_13`` (62d57671...), each level gave ``SIGNOFF
PASS NAME: 31 passed; not applicable: antenna, rebuilt, levels`` with
``lock`` passing, and no own check after them failed.
