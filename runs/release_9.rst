Release 2.3
===========

Release 2.3 is commit bc8b624: the RTL in which a kill stops its pair's
reads on the next cycle, laid out at the three levels, ``bipred_eval``
(5:1, run ``route_14``), ``bipred_eval_3x1`` (3:1, run ``route_15``) and
``bipred_eval_256x256`` (the variant, run ``route_16``). A clean clone of it
under /work, beside the locked copy of the specification's limits and with
an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release`` in 43
minutes. That built the starts of the ``frozen`` checks (``make start``,
release 1.3's layout from commit 19dc33f, which matched ``eco_2``'s DEF
hash; ``make start_2_0``, release 2.0's layout from commit a294aea, which
matched ``route_11``'s), both synthesized netlists and the three layouts,
one after the other at six threads, and then ran the three sign-offs with
the release bars side by side, five cores each, each followed by the block's
own checks:

::

    make signoff SIGNOFF_FLAGS=--release
    == 5x1
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 161 s
    PASS  slack        36 of 36 items passed, 461 s
    PASS  bench        16 of 16 items passed, 1069 s
    PASS  rtl          7 of 7 items passed, 1223 s
    PASS  gatesim      24 of 24 items passed, 1322 s
    PASS  drc          3 of 3 items passed, 1549 s
    PASS  mutants      2 of 2 items passed, 1666 s
    PASS  faults       11 of 11 items passed, 17 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bipred_eval: 31 passed; not applicable: antenna, rebuilt, levels
    PASS loop: worst slack 85.3 ps, kill to macro read pins 134.3 ps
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
    SIGNOFF PASS bipred_eval_3x1: 31 passed; not applicable: antenna, rebuilt, levels
    PASS loop: worst slack 76.3 ps, kill to macro read pins 96.1 ps
    ...
    PASS scan: 8470 flops in 16 chains of 324 to 544, 7 synchronizer first stages, scan_en port fanout 1
    == 256x256
    SIGNOFF PASS bipred_eval_256x256: 31 passed; not applicable: antenna, rebuilt, levels
    PASS loop: worst slack 114.4 ps, kill to macro read pins 124.9 ps
    ...
    PASS scan: 8456 flops in 16 chains of 324 to 543, 7 synchronizer first stages, scan_en port fanout 1
    make signoff rc=0 2553 s

Each sign-off's report marks the run as a release run, with no check left
out. ``lock`` found the three limits files equal to the locked copy, and
``record`` found every figure of each level within its bound of the
figures that ``route_14``, ``route_15`` and ``route_16`` recorded. The
final DEFs are those of ``route_14`` (sha256 c69c78d1...), ``route_15``
(2946c3dd...) and ``route_16`` (cee71d20...) byte for byte, and every own
check passed on each level, the memory derate report among them.

Kill timing
-----------

The ``kills`` run's kill timing case passed on the RTL and, in ``gatesim``,
on the synthesized and final netlists of each level, from four start
states each. On the RTL it measures 88 cycles from the last beat of the CU
before to the first beat of the CU whose nine pairs stop at block 0, and
151 cycles with nine pairs stopped at block 7, against bounds of 88 and 151.
Commit 5212bce, which adds the case to the RTL before the repair, gives 96
and 159 at six lanes, at four lanes (a copy with ``LANES = 4``) and in the
variant.

A probe in a scratch copy, not committed, varied the number of pairs
stopped at block 0 by changing only that CU of the case and the bench's
pair count. It gave these cycles from the last beat to the next CU's first:

=====  ==============  ==================  ==================
pairs  bound 8 P + 16  before (5212bce)    release 2.3
=====  ==============  ==================  ==================
3      40              42                  40
6      64              69                  64
9      88              96                  88
13     120             132                 120
=====  ==============  ==================  ==================

Before the repair each stopped pair but the last lost one cycle. The 13-pair
CU reuses an L1 vector, so its blocks still fit beside the waiting CU.

Proofs and mutants
------------------

``make assert_proof`` proves ``a_kill_two_apart``, ``a_row_two_apart`` and
``average_step_busy`` on the repaired RTL, ``make pred_store_proof``
proves the variant's ``pred_store`` against the 5:1 one from the first
capture on and fails on its planted fault, and ``make transfer_compare``
finds every port transfer of the twelve bench runs equal between the
variant and the 5:1 RTL. The mutant draws keep the three survivors of
release 2.2 at each level (tb/pending). ``make mutant_equiv`` now proves
two of them equal to the RTL on the control core, mutant 98 as before and
mutant 109, the tag counter, which was undecided on release 2.2's RTL, and
leaves mutant 30 undecided (runs/mutant_equiv_3.rst).

Open items of release 2.2 closed
--------------------------------

* The derivative's recorded sign-off ran a bench that predated the slot
  fill check. ``route_15``'s recorded sign-off ran the current bench, with
  the slot fill and the kill timing case, and caught 29 of 30 mutants and
  18 of 20 in control logic (runs/route_15.rst).
* Job m108 of ``make mutant_equiv`` gave no answer for mutant 109. On
  release 2.3's RTL it proves the mutant equal (runs/mutant_equiv_3.rst).

Continuous integration
----------------------

Continuous integration's command (``bash .ci/run`` with an empty HOME and
CI set, on a clean clone of commit dac64a3, which changes only documents
and records after the release commit) passed its 30 steps in 5.9 minutes,
among them the function sign-off of both designs with the kill timing case,
the proofs, the port-transfer comparison, and each layout through global
placement with its equivalence proof and early sign-off.
