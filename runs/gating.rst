Clock gating and hold trials (gate_1 to gate_6)
================================================

These layouts took the gated RTL (commit 9e81606) from synthesis to the final
database and were timed by sign-off's slack, clocks, electrical and power
checks alone (``signoff run ... --only slack,clocks,electrical,power``). They
decided the clock plan of release 1.1. Hold buffers are counted by
scripts/hold_buffers.py on the final netlist, power at TT on the workload.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - SS setup (ps)
     - FF hold (ps)
     - hold buffers (SRAM)
     - skew at FF (ps)
     - port skew (ps)
     - power (cells) mW
   * - gate_1
     - each memory gate wired to the tree net near it that gave the lead;
       recovery margin 30 ps
     - +27.9
     - +9.3
     - 4,190 (155)
     - 29.1
     - 19.4
     - 56.24 (15.78)
   * - gate_2
     - a branch buffer per memory row; input link gates moved up the tree
       for a 12 ps lead; tree skew bound 20 ps; recovery margin 45 ps
     - +23.0
     - +10.0
     - 3,624 (494)
     - 24.9
     - 29.0
     - 56.40 (15.94)
   * - gate_3
     - memory lead 75 ps, input link lead 6 ps
     - not run
     - --
     - 4,335 (496)
     - 38.0
     - 38.6 (fails)
     - --
   * - gate_4
     - input link gates left where the tree put them; setup margin 20 ps
     - +40.6
     - +8.9
     - 4,419 (752)
     - 10.1
     - 6.6
     - 56.36 (15.89)
   * - gate_5
     - HB delay cells for hold repair (with the repair's buffer pruning off)
     - +41.4
     - +9.3
     - 2,801 (615)
     - 9.9
     - 7.1
     - 56.14 (15.67)
   * - gate_6
     - setup margin 10 ps, recovery margin 35 ps
     - +33.1
     - +9.7
     - 2,816 (413)
     - 17.2
     - 6.4
     - see route_6

Wiring each memory gate to an early tree net (gate_1) moved the memory
inputs' hold into clock timing (SRAM-input buffers 1,528 to 155), but the
long stubs loaded the register tree: its mean arrival rose by 21 ps and its
skew from 16 to 29 ps, and the filter paths launched from the gated row buffer
lost setup (+27.9 ps). A branch buffer per row at the driver of the chosen net
keeps the stub off the tree (gate_2). The input link gates sat behind their
branches about 14 ps late at FF, so their port paths needed more hold delay;
moving them up the tree led the registers by 17 ps at FF and 29 ps at SS,
within a hair of the 30 ps port-register bound, and in gate_3 beyond it.
That was dropped (gate_4), and with it the tree skew fell to 10 ps and setup
rose to +40.6 ps.

The hold buffers grew once the link buffers' enable muxes became clock gates:
the port paths lost a mux delay. The kit's HB delay cells give the delay of
three or four small buffers each; freeing them from the don't-use list alone
changed nothing (a run identical to gate_4), because the repair prunes its
buffer list, and with pruning off (gate_5) the hold buffers fell from 4,419 to
2,801. gate_5's SLVT share was 16.2% against release 1.0's 13.6%, so gate_6
lowered the setup margin of repair to 10 ps and the recovery margin to 35 ps:
SLVT 13.4%, setup +33.1 ps. gate_6's settings are those of release 1.1, built
again from a clean checkout as ``route_6``.

The target of at most 2,272 hold buffers was missed by each attempt: the
memory clock lead, the port-register lead and the delay cells. The best count
is 2,801 (gate_5). What remains are the input ports' buffers, which the
minimum input delay of 0 at the mean arrival requires, and the buffers between
leaves (doc/specification.rst, "Power").

During these runs the flow also held ``scan_en`` to the ring_clk registers'
scan enables at 1 GHz with the clk tree's latency spent (up to -105 ps at the
tree's estimate in gate_2), which sent repair after paths that no sign-off
mode times; the layout's constraints leave that setup out from gate_4 on.
