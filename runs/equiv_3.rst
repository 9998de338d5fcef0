Equivalence with release 1.0's RTL
==================================

The clock gates added for power (the ``cu_control`` vector table, the data
registers of the four link buffers and the nine memories) must change no
function. ``make rtl_equiv`` writes the reference from the RTL of release 1.0
(commit 3cf2201, taken with ``git archive``) and proves the synthesized
netlist of the current RTL against it, with ``scan_en`` at 0, both resets held
for four cycles, registers free, and each library clock gate taken as the
enable of the registers behind it. The memories are compared as black boxes
at their pins. Log lines are in tools/logs/rtl_equiv_1.txt.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - time
   * - register gates only (before the memory gates were added)
     - equivalent
     - 79 s
   * - all gates
     - not equivalent, at exactly the nine memory clock pins
     - 2 min
   * - all gates, each memory clock pin moved back to clk in the compared
       copy (scripts/bypass_memory_gates.py)
     - equivalent
     - 3.5 min

The checker folds a clock gate into the enable of the registers behind it,
but not into the clock pin of a black box, so a memory clocked through its
gate differs at that pin from release 1.0's memory on the free clock, even
though the gate only removes edges in cycles without a chip enable. The third
run proves everything but the nine memory gates. What stands for them is the
bench (all 12 runs pass, bit-exact) and the wrappers' assertion that no edge
reaches a memory without its chip enable outside shift, which was seen to fail
with a gate enable tied high. That a clocked cycle without the chip enable
leaves the memory unchanged rests on the memory's model; it is not proved.
