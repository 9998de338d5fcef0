Verification of the 256x256 variant, first run
==============================================

The variant (design_256x256.json, sign-off level ``bipred_eval_256x256``)
replaces release 2.0's ``pred_store`` with rtl/pred_store_256x256.sv, which
holds the sixteen prediction slots in two fakeram7_256x256 macros instead of
four fakeram7_64x256. Its claim is that the ranked results and the cycle of
every port transfer equal release 2.0's on every input. Three checks were
run on branch ``ver256``: a cycle-by-cycle comparison of the ports over the
twelve bench runs, a proof of ``pred_store`` against release 2.0's, and the
sign-off command's function checks with the mutant draw.

Port comparison
---------------

``make transfer_compare`` runs every bench run of design.json's list twice
in the simulator, once on release 2.0's RTL (design.json) and once on the
variant's (design_256x256.json), four at a time. The testbench is locked, so
tests/transfer_probe.sv is bound into ``bipred_eval`` and writes a record
from the top's own ports: a line per clk cycle with every valid, ready and
reset level and ``scan_out``, a line per transfer on the window, candidate,
original and result links with its data and cycle, and a line per ring clock
with ``ring_in`` and ``ring_out``. scripts/transfer_compare.py compares the
records line for line. A run fails on any difference, on a record that is
missing, cut off or has a line that does not parse, on a non-zero exit of
the simulator (a time limit of 40 s from design.json ends a hung run), and
on a log without ``BENCH PASS``. The whole target takes about 25 s.

::

    PASS  workload               33179 cycles, 8632 transfers, 3317 ring bytes equal
    PASS  ring_regs              46094 cycles, 10862 transfers, 4694 ring bytes equal
    PASS  limit_timing_20        36154 cycles, 12638 transfers, 1807 ring bytes equal
    TRANSFER COMPARE PASS: 12 of 12 runs equal (release against variant)

All twelve runs were equal. The check was seen to fail on
tests/faults/cand_ready_gap.patch, which the target applies to a copy of
rtl/ in build/ (``make transfer_compare
TRANSFER_FAULT=tests/faults/cand_ready_gap.patch``). The patch holds
``cand_ready`` low for one cycle after the 100th candidate transfer. The
bench passed in every run, and the six runs with at least 100 candidate
transfers before a core reset failed::

    FAIL  workload               records differ
          first difference at line 16276
          release: c 11485 10 11 11 11 01 1 0000
          variant: c 11485 10 11 10 11 01 1 0000
    TRANSFER COMPARE FAIL: 6 of 12 runs equal (release against variant)

The script's handling of a cut-off record, an unparsable line, a missing
status and a non-zero exit was tried once on an edited copy of the records,
and each gave FAIL.

Unit proof
----------

``make pred_store_proof`` proves the variant's ``pred_store`` against release
2.0's. Both are copied into build/ with the module renamed, and
tests/formal/pred_store_miter.sv drives them with the same inputs under the
rules that the top keeps: a prediction write comes only with ``issue_hold``,
and a load with ``load_valid`` takes an L0 slot 0 to 7 and an L1 slot 8 to 15.
``scan_en`` is held at 0. Both memories start with free contents that are
equal by slot and row, which covers both memories unknown in the same way.
The clock gates are the wrappers' own, with the cell model of
tb/icg_model.sv, and the proof runs with clk toggling at every step.

The macros are modelled as arrays of one data bit, repeated across the
256-bit word (tests/formal/fakeram7_64x256.sv and fakeram7_256x256.sv).
This is sound because ``pred_store`` only moves data: every bit of
``op_l0`` and ``op_l1`` is a register of the same bit of a macro output,
through a mux whose select never depends on data, and the macros store each
bit of ``pw_data`` in its own lane. Every lane is therefore the same circuit,
and one lane stands for all of them. A read after a write or after an edge
without chip enable gives a free value.

The operands are compared in every cycle after a capture since the last
reset cycle. They are not compared between a reset cycle and the next
capture, because the two versions differ there: the operand registers load
during reset, and release 2.0's mux picks a macro by the last read list
while the variant has one macro per list. A run with the comparison from the
first capture on, whatever resets follow, failed at step 9. A pair read
slots 4 and 8, and a write to slot 4 during a hold came with two reset
cycles. At the second, release 2.0's ``op_l0`` took macro 0's stale output,
because its mux had turned to macro 0 with the cleared read enables, and the
variant's took the unknown output of ``u_pred_l0`` after the write.
Whether the top reads the operands in that window was not proved. The port
comparison's ``core_reset`` run is equal.

The miter also asserts the relations that carry the proof from cycle to
cycle (memories equal by slot and row, read enables and addresses, the
capture flag and the read data at a capture), and the PDR engine proved all
of them.

==============================================  =======  ==================
Run                                             Result   Prover time
==============================================  =======  ==================
``make pred_store_proof``                       PASS     136 s (137 s wall)
the same with PROOF_FAULT=pred_l1_slot_swap     FAIL     35 s, step 3
``make pred_store_proof PROOF_TASK=cover``      reached  step 7
comparison from the first capture on (by hand)  FAIL     138 s, step 9
==============================================  =======  ==================

The planted fault (tests/faults/pred_l1_slot_swap.patch) starts every L1
read four slots away. The cover run reaches a cycle in which both operands
were captured after a reset with different data in the two lists, so the
assumptions leave the compared cycles reachable. The first attempt, a
bounded run with four data bits, reached only step 5 in 15 minutes and was
stopped.

Mutant draw
-----------

``signoff run signoff/bipred_eval_256x256.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff_function_256``
took 6 minutes::

    PASS  bench        16 of 16 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 356 s
    SIGNOFF PARTIAL bipred_eval_256x256 (not signed off): 5 passed

The bench and coverage passed on the variant's RTL. The draw caught 29 of
30 overall (2 others proved equivalent) and 18 of 20 in control logic. Three
mutants survived, and none is in a file that the variant changes:

====  =======  ===================================================  ====================
No.   Draw     Change                                               Release 2.0's draw
====  =======  ===================================================  ====================
31    all      rtl/cu_control.sv:607, prep_busy stuck at 1 (vec_x)  mutant 30
98    control  rtl/cu_control.sv:1107, cu_end_start inverted        mutant 98
109   control  rtl/pair_issue.sv:72, bit 1 of next_tag + 1 at 0     mutant 109
====  =======  ===================================================  ====================

Mutant 31 writes the pairwise average into ``vec_x`` at the average step
without the prepare flag, and the prepare counter stands at that step only
while the flag is set. Mutant 98 loads the CU-end base in every cycle but the
start, and the winner that it loads stands still from its second stage to the
CU end. Mutant 109 runs the pair tags 0, 1, 0, 1, and no tag is compared with
one two pairs apart. rtl/cu_control.sv and rtl/pair_issue.sv are the same as
in release 2.0, so the traces of runs/mutants_2.rst hold.

To see that no bench run sees them, the twelve bench runs were repeated in
the simulator on sign-off's mutated build (mutants/mutated.v with
mutants/models.v, ``+signoff_mutant=N``) with the port probe bound in, and
each survivor's records were compared with those of the same build with no
mutant (``+signoff_mutant=150``)::

    TRANSFER COMPARE PASS: 12 of 12 runs equal (m150 against m31)
    TRANSFER COMPARE PASS: 12 of 12 runs equal (m150 against m98)
    TRANSFER COMPARE PASS: 12 of 12 runs equal (m150 against m109)

These runs were made by hand and are not a make target. The unmutated
build's records differ from the RTL's only in ``ring_out``, which is unknown
in its first two ring cycles. tb/pending gains the rows
``mutant_31_256x256``, ``mutant_98_256x256`` and ``mutant_109_256x256`` with
these traces and the test or proof each one needs.

Not done
--------

- Whether the top reads ``op_l0`` and ``op_l1`` between a reset cycle and
  the next capture was not proved. The port comparison covers it only for
  the resets of the bench runs.
- The proof holds ``scan_en`` at 0, so it says nothing about scan mode.
- The equivalence of mutant 31 and the tag reasoning for mutant 109 rest on
  reasoning, as on release 2.0. Mutant 98's equivalence job was not run
  again on the variant, whose control core is the same.
- The netlist bench runs and the layout checks of the variant were not run.
