Power of release 1.0 (route_5)
==============================

Sign-off computed the power of ``route_5`` at TT on the workload run
(``test=workload``, 24 CUs in 33,098.7 ns on the final netlist, extracted
parasitics). scripts/power_record.py split its figures by class and unit and
wrote runs/power_1.json, which later records compare against. Rebuild with:

::

    python3 scripts/power_record.py build/signoff/full --netlist build/final/bipred_eval.v \
        --json runs/power_1.json --name route_5

.. list-table:: Power at TT on the workload, mW
   :header-rows: 1

   * - part
     - mW
   * - total (power_mw)
     - 76.03
   * - macros, Liberty views
     - 25.47
   * - macros, assumed in the limits (4 mW a window macro, 3 mW the others)
     - 31.00
   * - standard cells
     - 19.56

.. list-table:: Standard-cell power by class
   :header-rows: 1

   * - class
     - cells
     - mW
   * - clock tree (buffers of both trees and the memory clock buffers)
     - 477
     - 3.61
   * - clock gates
     - 12
     - 0.01
   * - registers
     - 8,103
     - 9.22
   * - hold buffers
     - 4,545
     - 0.52
   * - other logic
     - 36,958
     - 6.21

Registers by unit: ``cu_control`` 2.49 mW (2,103 registers, none behind a
gate), ``interp_filter`` 2.29, ``interp_pack`` 1.09, ``interp_fetch`` 0.47,
``pred_store`` 0.42, ``satd_4x4`` 0.40, the four link buffers 0.99 together
(820 registers, none behind a gate). Other logic is mostly the filter
datapath (``interp_filter`` 4.25 mW). Unnamed cells of the flat netlist are
given the unit of the cells that they drive.

3,823 of the 8,103 registers (47.2%) stand behind one of the twelve clock
gates. The enables of the SATD, average and capture gates are high 29% of the
cycles, the filter buffer's 87%, the pack gate's 60% and the write gate's 20%;
the ring snapshot and shadow gates almost never open. Every macro is clocked
on every edge (one edge a cycle) while its chip enable is high in 2% (pred_1)
to 69% (window L1) of the cycles. Each macro's Liberty view charges its clock
pin 1.345 pJ a rising and a falling edge whatever the chip enable does, so
each macro takes about 2.83 mW from its view alone.

The script fails where a file is missing, a line of the activity table is not
understood, or the table does not add up to sign-off's figures. It was seen
to fail on a power table cut short ("macro power sums to 0.000 mW from the
table, against 56.474 mW in report.json") and on an activity table with a
line that it could not parse.
