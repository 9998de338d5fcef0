Power of release 1.1 (route_6)
==============================

The recorded sign-off of ``route_6`` computed its power at TT on the same
workload run as release 1.0 (24 CUs in 33,098.7 ns). scripts/power_record.py
split it and compared it with runs/power_1.json; it wrote runs/power_2.json.
Rebuild with:

::

    python3 scripts/power_record.py build/signoff/full --netlist build/final/bipred_eval.v \
        --compare runs/power_1.json --json runs/power_2.json --name route_6

.. list-table:: Power at TT on the workload, mW
   :header-rows: 1

   * - part
     - release 1.0
     - release 1.1
     - change
   * - total (power_mw), target at most 68.4
     - 76.03
     - 55.89
     - -20.14
   * - standard cells, target at most 17.6
     - 19.56
     - 15.43
     - -4.13
   * - memories, Liberty views
     - 25.47
     - 9.46
     - -16.01
   * - memories, assumed in the limits
     - 31.00
     - 31.00
     - 0

.. list-table:: Standard-cell power by class, mW (cells)
   :header-rows: 1

   * - class
     - release 1.0
     - release 1.1
   * - clock tree
     - 3.61 (477)
     - 2.48 (360)
   * - clock gates
     - 0.01 (12)
     - 0.06 (30)
   * - registers
     - 9.22 (8,103)
     - 6.30 (8,103)
   * - hold buffers
     - 0.52 (4,545)
     - 0.13 (2,816)
   * - other logic
     - 6.21 (36,958)
     - 6.46 (35,949)

The standard cells saved 4.13 mW. The registers of ``cu_control`` fell from
2.49 to 0.67 mW, those of the four link buffers from 0.99 to 0.27 mW
(window 0.32 to 0.13), and the clock tree lost 117 buffers and 1.12 mW, since
the gated branches below the vector table and the link buffers now toggle
only on a write or a transfer. The hold buffers fell with their count and the
delay cells' smaller drive. Other logic rose by 0.25 mW, most of it in the
prediction store and the window store (memory enable logic now drives the
gates) and in the filters.

The memories saved 16.01 mW, counted apart because it rests on the views: each
view charges its clock pin the same energy on every edge, and each memory now
sees an edge only in a cycle with its chip enable, 2% (pred_1) to 69% (window
L1) of the cycles. That is an estimate of a real memory's clock power.

6,209 of the 8,103 registers (76.6%) now stand behind one of the 21 register
gates, against 3,823 before; the vector table's gate is open in 1.7% of the
cycles and the link buffers' gates in 0.1% to 24%. Leakage of the standard
cells is 0.114 mW at TT, 0.007 mW less. Every figure of this record comes
from the same run as runs/signoff.csv.
