RTL comparison points of release 2.0
====================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by
register. On ``route_11``, the layout of release 2.0, it passed with 849 of
its 27,453 compare points resting on 64 random runs of 20,000 cycles, where
release 1.3 (``eco_2``) left 5 of 26,643. With the time-outs raised to four
times their default (``patience = 4`` in signoff/bipred_eval.toml and
signoff/bipred_eval_3x1.toml), 371 points are left: 354 in the half-sum
registers of the tap filters and 17 in ``u_satd_4x4``. The netlist and the
layout are unchanged.

Cause
-----

The check proves the registers' next states in one ABC run over a miter of
both designs, with one output for about every register (``abc.log.cmd`` in
the check's folder). For release 2.0 that miter is twice the size of release
1.3's, and the run needs about 4.5 minutes, longer than the check allows it
by default. Stopped, it writes nothing (``abc.log`` is empty and there is no
``abc.rest.aig``), and the arithmetic cones that only it proves fall back on
the random runs: the ``u_satd_4x4`` rows, columns, partial sums and sum, one
``u_bi_average.avg_data`` bit and the four flags of ``u_cost_accumulate``
that release 1.3 had proved as well.

==========================  =============  =========  ==================  ================
design                      AND nodes      outputs    prover run          left after it
==========================  =============  =========  ==================  ================
release 1.2 (``eco_1``)     42,704         8,256      128 s, finished     2,109 AND nodes
release 1.3 (``eco_2``)     46,924         8,256      162 s, finished     2,912 AND nodes
release 2.0, default        94,964         8,529      stopped, no result  --
release 2.0, patience 4     94,964         8,529      269 s, finished     69,782 AND nodes
release 2.0, patience 8     94,964         8,529      254 s, finished     69,782 AND nodes
==========================  =============  =========  ==================  ================

In the default run the prover was still at work 104 s after its start and
gone 314 s after it, so the default time-out lies between 162 s and 254 s.
Release 1.3's run came within that bound, and release 2.0's did not.

Once the prover finishes, 371 points are still left. Its search is bounded
by conflicts (``-C 3000`` in its command), not by time, and the run with
``patience = 8`` left exactly the same points as the run with 4. No key of
the sign-off configuration changes that bound. These points are the bits of
the filters' half sums above their lowest three (first half) or six (second
half), 16 bits of the SATD columns and one partial sum bit.

Synthesis at 833 ps built these sums from fewer full-adder cells than at
1.0 ns. For the structure, the 2.0 RTL was also synthesized at 1.0 ns in a
copy of the checkout with ``make synth`` (39,344 cells, against 43,263 at
833 ps), and the input cone of every register was counted in the synthesized
netlists:

=====================================  ===============  ===============  ===============
registers (bits)                       1.3 RTL, 1.0 ns  2.0 RTL, 1.0 ns  2.0 RTL, 833 ps
=====================================  ===============  ===============  ===============
horizontal ``first_sum`` (96)          --               392 / 4,180      461 / 3,451
horizontal ``second_sum`` (102)        --               241 / 2,716      282 / 2,465
vertical ``first_sum`` (132)           --               552 / 8,844      723 / 6,597
vertical ``second_sum`` (132)          --               346 / 5,367      463 / 2,927
filter ``result``, release 1.3 (192)   1,059 / 13,527   --               --
``u_satd_4x4.row`` (208)               155 / 7,843      178 / 6,595      193 / 5,427
``u_satd_4x4.column`` (240)            79 / 4,928       79 / 4,905       91 / 4,389
``u_satd_4x4.partial`` (64)            120 / 1,604      121 / 1,494      124 / 1,501
=====================================  ===============  ===============  ===============

Each entry gives the cells of the cone per register bit, then the full-adder
cells over all cones of the group. At 833 ps the half sums' cones are 17 to
34% larger, with 9 to 45% fewer full adders. Release 1.3's filter result,
the sum of all 16 operands at 1.0 ns, was proved in full.

Runs
----

All runs are ``signoff run signoff/bipred_eval.toml --only rtl -j 4`` on
``route_11`` (final DEF sha256 dea576d2...), one at a time:

=========================  ==========  ==========  =================
setting                    check time  wall time   points left
=========================  ==========  ==========  =================
default                    880 s       14.8 min    849 of 27,453
``patience = 4``           1,042 s     17.5 min    371 of 27,453
``patience = 8``           919 s       15.4 min    371 of 27,453
=========================  ==========  ==========  =================

Closing lines of the ``patience = 4`` run:

::

    PASS  rtl          7 of 7 items passed, 1042 s
            note: compared only with scan_en = 0
            note: not a full proof: 371 of 27453 compare points rest on 20000 random cycles (u_interp_filter.g_horizontal[0].u_tap_filter.first_sum[10], ...)

Every run found no difference in its 64 random runs. The points left, by
group:

=======================================  ======  =============  =======  ===========  ===========
group                                    bits    release 1.3    default  patience 4   patience 8
=======================================  ======  =============  =======  ===========  ===========
``u_satd_4x4.column``                    240     3              207      16           16
``u_satd_4x4.row``                       208     0              176      0            0
``u_satd_4x4.partial``                   64      2              60       1            1
``u_satd_4x4.satd``                      15      0              11       0            0
``u_bi_average.avg_data``                160     0              1        0            0
``u_cost_accumulate`` flags              4       0              4        0            0
horizontal ``first_sum``                 96      --             84       78           78
horizontal ``second_sum``                102     --             78       66           66
vertical ``first_sum``                   132     --             120      114          114
vertical ``second_sum``                  132     --             108      96           96
total                                            5              849      371          371
=======================================  ======  =============  =======  ===========  ===========

The flags of ``u_cost_accumulate`` are ``live``, ``kill_valid``,
``done_valid`` and ``done_killed``. Release 1.3 had no half-sum registers.

The equivalence job of ``make equiv`` was also run on the final netlist of
``route_11`` (``make equiv PLACE_DIR=build/final``, with the final DEF taken
as made), and proved it equal to the 2.0 RTL from reset, registers free, in
37 s. That proof covers the undecided registers through the outputs and the
memory pins that they reach, not one by one. A job that pairs the registers
by name ended with no answer, with 11,071 registers without a partner, as in
`equiv_2 <equiv_2.rst>`_.

Not checked or not proved
-------------------------

The 371 points stay on the random runs. A remedy in synthesis, such as
building the half sums from full adders as at 1.0 ns, would change the
synthesized netlist and so release 2.0's layout, and was neither tried nor
committed. The 1.0 ns netlist was not laid out, so it is not known whether
sign-off would prove its half sums. Neither configuration was run in a full
sign-off, and ``bipred_eval_3x1.toml`` takes the same setting without a run
of its own.
