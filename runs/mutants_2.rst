Surviving mutants of the release 2.0 draw
=========================================

Sign-off's mutant check of the release 2.0 RTL left five mutants alive
(27 of 30 caught overall, 18 of 20 in control logic), and the bench was
locked at the time. Each mutant was applied by hand to a scratch copy of
rtl/ and simulated with the bench and a trace of the slot board, the pair
schedule and the tags, and the twelve bench runs of commit 8d307aa were also
repeated on sign-off's mutated build with every port transfer and ready
level printed per cycle. No run showed a port difference in any cycle for
any of the five.

Slot mutants 0 and 20
---------------------

Mutant 0 holds ``release_first[2]`` at 0, so L0 slot 2 is never released
after the first phase and is freed only as the held winner's slot. In the
workload run it is taken twice and then stays busy, and slot 5 is used in
its place. Mutant 20 holds ``release_mask[6]`` at 0, so slot 6 stays busy
once taken. The workload never takes slot 6, and the old ``ring_regs``
case took it once under the mutant. Both leave seven L0 slots, which none of the old runs ever needed at
once: with refinement at most six are live, and without it the evaluation
kept pace with the interpolator.

The ``ring_regs`` case (refinement off) gains two CUs from
model/make_cases.py. CU 8 has five L0 and five L1 blocks, and CU 9 has three
L0 blocks, one L1 block and three pairs. The bench withholds the original
blocks of CU 8 until every window word is in and 600 cycles have passed, so
that CU 8 holds five L0 slots while the four blocks of CU 9 are written into
the rest. CU 9 then waits for no block, and its first beat must follow CU
8's last by at most 16 x 3 + 23 = 71 cycles (derivation in
doc/specification.rst, section "Memories"). With a leaked slot, CU 9's
third L0 block and its L1 block wait for CU 8 to end::

    slot fill: CU 9's first beat 71 cycles after CU 8's last
    slot fill: CU 9's first beat came 206 cycles after CU 8's last, expected at most 71

The first line is the RTL, the second each of mutants 0 and 20 (sign-off
logs mutants/runs/0.log and 20.log).

Mutants 30, 98 and 109
----------------------

Mutant 30 writes the pairwise average into ``vec_x`` at the average step
without ``prep_busy``. The prepare counter stands at that step only while
the flag is set, so the write never differs. Mutant 98 loads
``cu_end_base`` in every cycle but the CU-end start, and the winner it
loads stands still from the second winner stage until ``result_out`` takes
it. Mutant 109 runs the tags 0, 1, 0, 1, and no tag is ever compared with,
or reads the table row of, a tag two pairs apart (the cycle count is in
the specification, section "Memories"). The slot fill catches none of the
three.

``make mutant_equiv`` gained a job for mutant 30, with the one relation
that the counter stands at the average step only while busy. On the
release 2.0 RTL, m98 was proved equal in 141 s and the control mutant was
found different in 11 s. m30 proved its step (20,147 of 20,147 goals) but
ended without an answer after 1,091 s, as m108 did in the first record
(runs/mutant_equiv_1.rst). The open diagnosis that follows an undecided job
was stopped after 7 minutes, and m98 and the control ran again alone, so the
script ended with FAIL both times. m108 was not run again. Closing lines
are in tools/logs/mutant_equiv.txt.

A proof of mutant 30's invariant with SymbiYosys was tried and not
finished: the SystemVerilog reader that the wrapper's hierarchical
references need does not take the RTL's concurrent assertions, and
dropping them drops the wrapper's assertion too. Mutants 30 and 109 rest on
reasoning, and their tb/pending rows say so.

Results
-------

``signoff run signoff/bipred_eval.toml --only design,bench,coverage,mutants
-j 4``:

=====================  =============  ================
Figure                 before         after
=====================  =============  ================
mutants, all           27 of 30       29 of 30
mutants, control       18 of 20       18 of 20
lines                  99.48%         99.48%
branches               98.81%         98.81%
bench, 12 runs         2.5 s          2.7 s and 2.9 s
cycles per CU          1,320          1,320
=====================  =============  ================

The after column is from two runs, on commit e5288d9 and on the commit of
this record, which differ only in documents and tools.
The survivors are now 30 in the overall draw and 98 and 109 in the control
draw. ``python3 model/make_cases.py --check`` and ``python3
model/test_model.py`` (36 tests) pass.
