Own checks on the six-lane placement
====================================

The block's own checks cover the targets that sign-off does not measure: scan
shift through every chain, the E7 accumulate-and-kill loop, the SLVT share and
the skew of the port registers. They were run on the timing-repaired placement
at LANES = 6 (run ``lanes_6`` in `the lane record <lanes.rst>`_, 42,013 placed
standard cells and 8,871 scan flops), with the placed DEF, its netlist and its
chain report as written by ``make place``.

==============  ====================================  ==================  ======
Target          Figure                                Limit               Result
==============  ====================================  ==================  ======
scan_shift      chains 0 to 14 of 571 to 572 flops,   every bit through,  pass
                chain 15 of 292 flops, 96 bits each   with inversion
loop_report     E7 loop worst setup slack at SS       0 ps or more        pass
                +79.9 ps
loop_report     SLVT share of the E7 loop 10.1%       reported only       --
                (70 of 690 cells)
loop_report     SLVT share of the block 7.2%          32%                 pass
                (3,042 of 42,013 cells)
port_skew       876 port registers, largest offset    30 ps at SS and FF  pass
                from the mean 0.0 ps (ideal clocks)
==============  ====================================  ==================  ======

Scan shift
----------

``make scan_shift`` runs the placed netlist from X with the kit's cell models,
untimed, and with scan_en held high. Chains 0 to 14 shift on clk while
ring_clk is held low, and then chain 15 shifts on ring_clk while clk is held
low, so a flop on the wrong clock leaves its chain short. Each chain receives
96 random bits, and each bit must reach its scan_out after exactly the chain's
length in edges, inverted once per flop, because the scan flops give only QN.
The lengths come from the chain report, which is parsed strictly.

Every one of the 16 chains passed. When chain 7 was given as 571 flops
instead of 572, the testbench found 51 wrong bits on chain 7 and the target
failed. A chain report with a line that does not parse also fails, before the
simulation starts.

E7 loop and SLVT share
----------------------

``make loop_report`` reads the saved layout (``CHECK_DEF``, and ``CHECK_SPEF``
once the layout is routed) at the SS corner with the functional constraints.
It reports the worst setup slack of paths between the accumulator registers
of ``u_cost_accumulate`` (running cost, live, tag, count, kill and done),
of all paths into and out of them, and of the kill register into the issue
registers of ``u_pred_store``, ``u_orig_store`` and ``u_pair_issue``.

::

  leg                           slack ps  worst endpoint
  accumulator to accumulator       131.5  u_cost_accumulate.done_valid$_DFF_P_/D
  into the accumulator              79.9  u_cost_accumulate.done_valid$_DFF_P_/D
  out of the accumulator           131.5  u_cost_accumulate.done_valid$_DFF_P_/D
  kill to issue registers          219.9  u_orig_store.read_addr[0]$_DFFE_PP_/D

The loop's cells are the accumulator registers, the combinational cells in
their fan-in cones up to the next registers, and the cells that lie both
after the kill register and before one of the 43 issue registers that the
kill reaches. The target fails on negative loop slack or on a block SLVT share
above 32%. The loop's own share is reported and not limited.

With the clock period set to 900 ps in a copy of the constraints, the loop
showed -20.1 ps and the target failed. A copy of the DEF with every LVT cell
changed to SLVT gave a block share of 100% and failed as well.

Port skew
---------

``make port_skew`` finds every register whose D is reached from a link or
ring input through combinational cells only, and every register that reaches
a link or ring output in the same way (876 registers). Clock, reset and scan
ports are left out. It compares the clock arrival of each one (midway between
early and late) with the mean over all registers of the same clock, at SS and
FF, and fails beyond 30 ps.

This layout has no clock tree yet, so the check ran with ideal clocks
(``CLOCK_TREE = 0``), which its output states, and every offset is zero. The
figure only proves that the check runs. With ``CLOCK_TREE = 1`` on the same
placement the clock nets are still unbuffered, arrivals spread from -7.9 ns to
+1.5 ns around the mean of clk at SS, and the target failed on all 876
registers at both corners. After the clock tree it must be run with
``CLOCK_TREE = 1`` on the tree's layout.

Not covered
-----------

* Parasitics are estimated from placement, so the loop slack is an early
  figure until the check is run on the routed layout with its SPEF.
* The scan check is untimed and shows connectivity and order only. Shift
  timing at 200 MHz belongs to the shift-mode constraints.
* Capture through scan (scan_en low for one edge) is not simulated.
* Inverters between flops, if repair ever adds them to a chain, would flip the
  expected parity, and the check would report them as faults.
* Port skew has not yet been measured on a clock tree.
