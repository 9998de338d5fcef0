Equivalence of the surviving control mutants, first run
=======================================================

The mutant check of the sign-off command leaves two mutants of control logic
alive that change no output, as doc/specification.rst, section "Memories",
argues:

- mutant 98, which loads the CU-end base (``cu_end_base``) in every cycle
  without ``cu_end_start`` instead of at it;
- mutant 108, which holds bit 1 of ``next_tag + 2'd1`` at 0, so that pair tags
  run 0, 1, 0, 1 instead of 0 to 3 (numbered 109 in the draw of release 1.1,
  on the same line).

The numbers are those of release 1.0's draw.

tools/mutant_equiv.sh proves each mutated RTL equal to the original with the
equivalence checker, and runs a control mutant that changes an output, so
that the same job is seen to find a difference. The script passes only if
both mutants are proved equal and the control is found different. A job
that ends without an answer is reported as undecided and fails the script.

Unit
----

The jobs compare the control core, not the whole top. It holds
``cu_control``, ``pair_issue``, ``bi_average``, ``satd_4x4``,
``cost_accumulate``, ``rank_three`` and ``result_out``, wired as in
``bipred_eval``, together with the two assignments of ``ev_pair_completed``
and ``ev_pair_killed``. The script cuts the unit from ``rtl/bipred_eval.sv``
at run time, so every net that leaves or enters these blocks in the top is a
port of the unit (18 inputs and 25 outputs on the current RTL).

Both mutated registers reach the rest of the chip only through these ports.
The CU-end base is read by ``result_out`` alone. The pair tags travel from
``pair_issue`` through ``bi_average`` and ``satd_4x4`` to
``cost_accumulate``, whose kill comes back to ``pair_issue``, and whose
results are read by ``rank_three``, ``cu_control`` and the two ring event
flags, each of them only beside ``done_valid``. A smaller unit does not
serve, because ``done_index`` and ``done_killed`` can differ in cycles
without ``done_valid`` under mutant 108.

Method
------

Each job copies ``rtl/`` twice and changes one copy by an exact text edit,
which fails unless the old text occurs exactly once. The diff is printed.

============  ===========================  =========================================  ===========
Job           File and line (current RTL)  Change                                     Expected
============  ===========================  =========================================  ===========
m98           cu_control.sv, 1103          ``if (cu_end_start)`` made                 equal
                                           ``if (!cu_end_start)`` for
                                           ``cu_end_base`` alone
m108          pair_issue.sv, 72            ``next_tag + 2'd1`` masked with            equal
                                           ``2'b01``
control       cu_control.sv, 721           bit 0 of ``grant_count_l0`` held at 0      different
============  ===========================  =========================================  ===========

The mutation of 98 inverts the condition in the logic of ``cu_end_base``
only, as the mutant draw describes it, so ``cu_end_number`` keeps its load
at ``cu_end_start``.

The golden side is the reference of the original RTL, written by the
synthesis front end. The candidate is the mutated RTL synthesized with every
register kept and no power-up value chosen. Assertions are dropped by the
reader on both sides, by its own option, and no text is taken out of the RTL.
The job compares the two after a reset with ``rst`` held for 10 cycles, so
that the tags in the pair pipeline are flushed, with ``scan_en`` at 0,
registers free (not paired one to one) and open bits of the reference free
to take any value. Four threads were used.

The checker is given a relation to guide it. Each register bit is paired
with its twin through the register record of synthesis, and each mutant adds
lines of its own. For 98 these state that the base is read only in the end
state and that the winner stands still from the second winner stage to the
end of the CU. For 108 they state that every tag in flight belongs to the
issuing pair or the one before it, that no pair starts while a block of the
older pair is in flight, and how the two table rows of the mutant follow the
four of the RTL. The checker believes nothing in these lines. A pass is a
certificate that an independent checker accepts.

Results
-------

Run on commit 9fdfadb (release 1.1 RTL):

=======  =============  ================  =========
Job      Expected       Outcome           Wall time
=======  =============  ================  =========
m98      equal          equal             135 s
m108     equal          no answer         1,048 s
control  different      different         21 s
=======  =============  ================  =========

The script ended with FAIL, because mutant 108 was not decided. The whole
run took 21.5 minutes. The control differs at ``grant_count_l0[0]`` in frame
24 of a trace from reset. Closing lines are kept in
tools/logs/mutant_equiv.txt.

Mutant 108 stays open. On the release 1.0 RTL (commit d214668) the checker
showed that the relation holds from step to step, all 20,138 of its goals,
but it did not show that every power-up of the mutant leads into the
relation after the reset, and it ended without an answer after its 900 s
budget. With the unreset registers of both designs taken to power up alike,
it asked instead that the registers without a partner be set by the reset,
which the table rows and result fields of ``cost_accumulate`` are not. On
the release 1.1 RTL, whose only
change inside the unit is the clock gate of the ``cu_control`` vector table,
the step no longer closes. The checker reports that a difference rests on an
open bit of the reference, and the job ends without an answer after 1,048 s.
Neither outcome is a difference, and neither is a proof.

Mutant 98 was also run on the whole top against a synthesized netlist, on
the release 1.0 RTL. Without the job's own lines the search ended without an
answer after 1,064 s. With them the step held for all 34,473 goals, but two
runs still ended without an answer after 1,146 s and 1,180 s. The unit job
decides it in about two minutes.

Limits
------

The proof of mutant 98 holds for the control core with its inputs free, so
it covers every behaviour of the rest of the chip at these ports. It assumes
``rst`` held for at least 10 cycles, and says nothing about the cycles before
the synchronized reset reaches the unit. With one clock in the unit, the
ring clock and its crossings are outside the proof, as are glitches, the scan
path and the assertions. Open bits of the reference (fall-through arms of
case and if statements) may take any value. Mutant 108 is argued in the
specification and is not proved here.

To rebuild this record::

    make mutant_equiv THREADS=4
