Equivalence of the placed netlist, second run
=============================================

``make equiv`` now proves the netlist written after placement equal to the
RTL, with ``scan_en`` held at 0 and ``scan_out`` taken off both sides, in
about 30 s. The job and its settings are described in tools/README.rst,
section "Equivalence".

Cause
-----

The RTL leaves some values open, and the reference written for the check
keeps them as unknown bits: 105 cells of the reference carry one. Twelve
come from the coefficient table of the tap filters, which has nine rows for a
four-bit index (``rtl/tap_filter.sv`` lines 72 and 73), and one from the
sample select at ``rtl/interp_fetch.sv`` line 166. The rest, mostly in the
control unit, are the fall-through arms of the multiplexers that the reader
builds for case and if statements and indexed accesses. The earlier jobs
asked the netlist to agree with the RTL whatever value such a bit took. Where
the RTL leaves a value open, synthesis picks one, so that claim can hold at
best in the states that the design reaches, and the search for a relation
between the registers ran until the budget was spent. This is the same on the
synthesized netlist, so neither the layout nor the scan swap was at fault.

The job now lets the netlist take any value where the RTL has an unknown bit,
which is what the RTL means there. Both designs are compared after both
resets have been held for four cycles. The synthesized netlist and the placed
one both pass.

Pairing registers by name does not work with this RTL, for three reasons.
Open values may be taken freely only when the registers are not paired one to
one. Every flip-flop of the library is modelled as storing the complement of
its data pin, so that no register equals its partner until a complement is
allowed. Synthesis also leaves out 36 register bits that nothing reads, and
the reference keeps 32 of them (14 of ``u_cand_skid.out_data``, 14 of
``u_cand_skid.skid_data`` and four of ``u_cu_control.vec_inside``). The 11,002
registers without a partner in the first run came from these causes, not from
names, which pair without a miss through the synthesis stages.

Results
-------

================================  ==========  =============================  ==========
Netlist and pairing               Open bits   Outcome                        Wall time
================================  ==========  =============================  ==========
synthesized, paired by name       must agree  no answer, registers unpaired  90 s
placed, free registers            must agree  no answer, budget spent        300 s
synthesized, free registers       any value   equal                          33 s
placed, free registers            any value   equal                          27 s
placed, one output inverted       any value   not equal                      220 s
================================  ==========  =============================  ==========

On the placed netlist the check compares 76 outputs and 1,881 pins of the nine
memories, and relates the 8,883 flip-flops and clock-gate latches of the
netlist to the 8,915 of the reference. The 5,832 tap cells are left out. The
last line of the table replaces the buffer that drives ``cand_ready`` with an
inverter, and shows that the job fails on a wrong netlist (its time was taken
with other jobs running on the machine). Closing lines of these runs are kept
in tools/logs/equiv_2.txt.

Limits
------

A second wrong netlist, with one XOR gate made XNOR, ended without an answer
after a budget of 900 s instead of with a difference. A fault can therefore
show as no answer, which ``make equiv`` counts as a failure as well.

The proof holds with ``scan_en`` at 0, so the scan path itself is not
covered here. With two clocks, glitches on clocks and resets and the
crossings between the clock domains are not checked. Unknown bits of the
reference are taken as free, and the check fails if the reference names an
undriven net or a three-state value, since these would read as unknown bits
too. The proof would be stricter with a value for every table entry and every
case in the RTL, which is also the first step toward a job that pairs
registers by name.
