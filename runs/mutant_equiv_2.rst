Assertions, proofs and equivalence of the surviving mutants 30 and 109
======================================================================

Mutants 30 and 109 of the release 2.0 draw change no output, as
doc/specification.rst, section "Memories", argues. The argument uses two
invariants. The prepare counter of ``cu_control`` stands at the average step
only while ``prep_busy`` is set, and in ``pair_issue`` no tag is compared
with, or reads the table row of, a tag two pairs apart. Both are now
assertions in the module that holds them, so every bench run checks them,
and ``make assert_proof`` proves them on that module. The equivalence jobs
of ``make mutant_equiv`` were run again on this RTL.

Assertions
----------

==================  =======================  ==============================================
Module              Label (file, line)       Statement
==================  =======================  ==============================================
``cu_control``      ``average_step_busy``    ``prep_step != PREP_AVERAGE || prep_busy``
                    (cu_control.sv, 1229)
``pair_issue``      ``a_kill_two_apart``     a kill that meets a valid issuing pair never
                    (pair_issue.sv, 110)     carries the issuing tag plus 2
``pair_issue``      ``a_row_two_apart``      a pair starts (``start_valid``) only when no
                    (pair_issue.sv, 114)     block with tag ``start_tag ^ 2`` is issued now,
                                             sits in the read or operand register, or sat in
                                             the operand register in the last four cycles
==================  =======================  ==============================================

A block at the operand register reaches the accumulator, which reads its
table row, five cycles later, so ``a_row_two_apart`` covers every block that
still has to read its row when the start writes the row of its tag. The
live tag compare of ``cost_accumulate`` needs no new assertion. Its
``a_no_interleave`` already states that every block but a pair's first
carries the live tag. All three use ``disable iff (rst !== 1'b0)`` like the
other assertions. They are written as a disjunction rather than with ``|->``,
because the proof's reader takes no implication.

Synthesis reads the RTL without assertions, and the netlists before (commit
c430f74) and after (commit 0dd48eb) are byte-identical at six threads:

========================================  ================================================================
Netlist                                   SHA-256, before and after
========================================  ================================================================
release 2.0's design (design.json)        ``8a7cc6499252e89b0841bdaba4f4dcde13c4bffbde2da203b6295d02950f722b``
256x256 variant (design_256x256.json)     ``a0c4f39bcf81440b135617b29a48596c26f987db1ce82e06046670ad6f2e2a70``
========================================  ================================================================

The Makefile has no synthesis target of its own for the variant, so its
netlist was made with ``make synth THREADS=6`` given the variant's file list
as ``RTL_FILES`` and its macro's Liberty added to the synthesis libraries,
and compared with ``cmp``.

``signoff run signoff/bipred_eval.toml --only bench -j 4`` on commit 0dd48eb
passed (``PASS bench 16 of 16 items passed, 45 s``, 1,320 cycles per CU). The
bench's simulator build holds the three assertions with their messages.

Proofs
------

``make assert_proof`` copies each of the two RTL files with only the
assertions under proof (formal/keep_assertions.py, which fails if one of them
is missing) and proves each assertion by PDR. A time-out (40 minutes per
task), an unknown result or a missing verdict fails the target.

``cu_control`` is proved with every input free and a reset in the first
cycle. ``slot_board`` is cut, so its outputs are free too, and the vector
table's clock gate runs on the cell model of the testbench with every step
of the clock modelled. ``pair_issue`` is proved with every input free except
``kill_valid`` and ``kill_tag``, under two facts of the top:

* A kill carries the tag of the block that the accumulator took in the cycle
  before. ``kill_valid`` is registered from ``accept && over``, ``accept``
  needs ``satd_valid``, and the valid and tag pass from the operand register
  through ``bi_average`` and four stages of ``satd_4x4``, all reset by the
  same ``rst``. The proof's environment (formal/pair_issue_env.sv) rebuilds
  that chain.
* No pair is offered in the four cycles after a reset. ``pair_valid`` is a
  register of ``cu_control`` that is set only from a loaded candidate, and the
  first candidate after a reset waits for a prepared CU, whose 14 prepare
  steps alone follow its last descriptor.

Both facts are read from the RTL and are not proved.

==============================  =======  ====  =============================
Task                            Verdict  Time  Bad input (same task)
==============================  =======  ====  =============================
``cu_control`` ``pdr``          PASS     6 s   FAIL, 10 s
``pair_issue`` ``kill_pdr``     PASS     2 s   FAIL, 1 s
``pair_issue`` ``row_pdr``      PASS     7 s   FAIL, 1 s
==============================  =======  ====  =============================

The bad inputs are faulty copies of the RTL under build/, run with
``make assert_proof ASSERT_PROOF_RTL=...``: the prepare counter reset to the
average step for ``cu_control``, and pairs cut after four blocks
(``issue_index == 4'd3``) for ``pair_issue``. Each gives a trace in which its
assertion fails. The same copies fail the bench::

    [77.0 ns] %Error: cu_control.sv:1231: Assertion failed in bipred_eval_tb.dut.u_cu_control.average_step_busy: prepare counter at the average step while idle
    [1450.0 ns] %Error: pair_issue.sv:120: Assertion failed in bipred_eval_tb.dut.u_pair_issue.a_row_two_apart: pair started before the pair two before it read its table row

The first line is from all 12 bench runs. With pairs cut short the bench
stops at ``a_restart_on_tag`` first, so that assertion was taken out of the
copy, and ``a_row_two_apart`` then fails 11 runs. With ``a_row_two_apart``
also taken out, ``a_kill_two_apart`` fails ``test=core_reset``, and
``cost_accumulate``'s ``a_pair_whole`` fails the other runs first.

k-induction was tried as well (tasks ``kill_induction`` and
``row_induction`` of formal/pair_issue.sby at depth 40, ``induction`` of
formal/cu_control.sby at depth 20). Each gave an induction trace from an
unreachable state and ended undecided, after 1 to 2 s for ``pair_issue`` and
415 s for ``cu_control``, so the target runs PDR alone.

Equivalence run
---------------

``make mutant_equiv THREADS=4`` on commit 4e055cc, whose RTL differs from
release 2.0 only by the three assertions, which both sides leave out. The
script now closes with each job's verdict and wall time. The open diagnosis
after m30 was stopped after 456 s, still searching, so m30 has no list of
open points. The whole run took about 48 minutes. Its closing lines::

    verdicts:
      m30      undecided   1082 s  (expected equal)
      m98      equal        144 s  (expected equal)
      m108     undecided   1063 s  (expected equal)
      control  different     11 s  (expected different)
    FAIL: m30 m108 (every job must run and end as expected, and an undecided job fails); see build/mutant_equiv/summary.txt

m30 proved its step again (20,147 of 20,147 goals) and ended without an
answer after 1,082 s, as in runs/mutants_2.rst. m108 proved 17,064 of
20,147 goals on its second step and ended without an answer after 1,063 s.
Its open diagnosis again reports that a difference rests on an open bit of
the reference, as in runs/mutant_equiv_1.rst. The control mutant differs
in 11 s, so the jobs can still find a difference. The script ends with FAIL,
as it must while a job is undecided.

What each row of tb/pending rests on
------------------------------------

==============  =============================================================
Row             Rests on
==============  =============================================================
``mutant_30``   The proof of ``average_step_busy`` (``cu_control`` ``pdr``).
                The mutant's write enable differs from the RTL's only where
                the counter stands at the average step with ``prep_busy``
                clear, which the proof excludes. Job m30 is undecided.
``mutant_98``   Job m98, equal in 144 s on this RTL.
``mutant_109``  The proofs of ``a_kill_two_apart`` and ``a_row_two_apart``
                (``pair_issue`` ``kill_pdr`` and ``row_pdr``) under the two
                facts of the top, ``a_no_interleave`` in every bench run, and
                the specification's reasoning from these to unchanged
                outputs. Job m108 is undecided.
==============  =============================================================

Limits
------

The proofs cover one module each. The two facts of ``pair_issue`` and the
step from the invariants to unchanged outputs (the specification's
reasoning) are not proved, and ``a_no_interleave`` is checked only by the
bench. The proof of ``cu_control`` cuts ``slot_board``, which only widens
what it covers. The faulty copies and their bench and proof runs are not
committed.

To rebuild this record::

    make assert_proof THREADS=4
    signoff run signoff/bipred_eval.toml --only bench -j 4 --out build/so_bench
    make mutant_equiv THREADS=4
