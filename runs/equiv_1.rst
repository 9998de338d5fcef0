Equivalence of the placed netlist
=================================

``make equiv`` proves the netlist written after placement against the RTL,
with ``scan_en`` held at 0 and ``scan_out`` taken off both sides. None of the
attempts below has given a proof yet, so the check still fails.

1. The first job was refused: the netlist copy kept a
   stray comma where ``scan_out`` left its port list.
2. With the port list rebuilt, it was refused because ``fakeram_256x128`` was
   defined nowhere: the memories' Liberty was missing from the job.
3. With that Liberty added, there was no answer after 600 s: no relation
   between the registers was found without a named reset.
4. With ``rst_n`` and ``ring_rst_n`` held low for 4 cycles, the budget ran out at
   1,392 s without an answer.
5. As 4, with registers left unset by the reset chosen freely after it, the budget ran out at
   1,201 s, with 2,027 registers still unknown.

In the fourth try the random runs set paired registers apart without any port
showing it, and 2,026 registers of the reference stayed unknown. The checker's
closing lines are kept in tools/logs/equiv_1.txt.

The job in ``tools/equiv.yaml`` is that of the fourth try. Most datapath
registers have no reset, so their power-up values reach the outputs until they
are first loaded. A job that pairs registers by name (``registers: paired``)
stopped at once on 11,002 registers without a partner.

The synthesized netlist, under the job of the fifth try, also ran out of its
1,500 s budget without an answer, so the job or the size of the design is at
fault rather than the layout's changes. Next come proofs unit by unit for the
filter and SATD datapaths, which hold most of the unknown registers.
