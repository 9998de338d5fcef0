Equivalence of the surviving mutants on release 2.3's RTL
=========================================================

The kill's read stop of release 2.3 changes ``pair_issue``, which lies in
the control core that ``make mutant_equiv`` compares (``cu_control`` with
``pair_issue``, ``bi_average``, ``satd_4x4``, ``cost_accumulate``,
``rank_three`` and ``result_out``), so the jobs behind the survivors in
tb/pending were run again. ``make mutant_equiv THREADS=3`` ran on commit
bc8b624 (the RTL of release 2.3, with tb/pending's row of mutant 109 at
rtl/pair_issue.sv:76) in 37 minutes, beside the release run. Each job's
patch and hints are those of runs/mutant_equiv_2.rst. Its closing lines::

    verdicts:
      m30      undecided    994 s  (expected equal)
      m98      equal         61 s  (expected equal)
      m108     equal        390 s  (expected equal)
      control  different      9 s  (expected different)
    FAIL: m30 (every job must run and end as expected, and an undecided job fails)

m108, which runs the tag counter 0, 1, 0, 1 (mutant 109 of the draw), was
undecided after 1,063 s on release 2.2's RTL. On release 2.3's it proved
20,148 of 20,148 goals of its first step and 17,064 of its second, and the
hints gave the proof, with ``scan_en`` held at 0. Why the same hints
now close the proof was not traced. m98 is equal again, and the control
mutant differs, so the jobs can still find a difference. m30 proved its
step (20,148 goals) and ended with no relation between the registers after
994 s, as before, so the target still ends FAIL.

The control core holds no prediction store, so the variant's mutants 98 and
109, the same changes in the same files, rest on the same two proofs.

============================  ==================================================
Row of tb/pending             Rests on
============================  ==================================================
``mutant_30``, ``mutant_31``  The proof of ``average_step_busy`` (``make
                              assert_proof``) and the specification's reasoning
                              (section "Memories"). Job m30 is undecided.
``mutant_98`` (both draws)    Job m98, equal in 61 s.
``mutant_109`` (both draws)   Job m108, equal in 390 s.
============================  ==================================================
