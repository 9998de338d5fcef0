Power of release 1.2 (eco_1)
============================

The sign-off of ``eco_1`` in the working checkout (``make signoff``, folder
build/signoff/full) computed its power at TT on the workload run, which now
reads ``REFINE_WINS`` after each snapshot and took 33,178.7 ns for its 24
CUs (33,098.7 ns in release 1.1). scripts/power_record.py split it and
compared it with release 1.1 (runs/power_3.json); it wrote
runs/power_4.json. Rebuild with:

::

    python3 scripts/power_record.py build/signoff/full --compare runs/power_3.json \
        --json runs/power_4.json --name "release 1.2 (eco_1)"

The script now counts the spare flops, whose clocks are tied low, with the
other logic. The first lines of its report:

::

    power of release 1.2 (eco_1): build/signoff/full, workload 33178.7 ns at TT
      total                                55.729   55.756   +0.027
      standard cells                       15.267   15.313   +0.047
      macros, Liberty                       9.462    9.442   -0.020
      macros, assumed                      31.000   31.000   +0.000
      cells internal                        8.967    8.997   +0.030
      cells switching                       6.210    6.225   +0.016
      cells leakage                         0.090    0.091   +0.001
    standard cells by class (mW before    after   change, cells)
      clock tree                            2.477    2.490   +0.014     360
      clock gates                           0.063    0.063   -0.000      30
      registers                             6.280    6.317   +0.038    8200
      hold buffers                          0.043    0.044   +0.001    1446
      other logic                           6.404    6.399   -0.005   36626
    registers and other logic by unit (mW)

Power rose by 0.03 mW, to 55.76 mW against the target of 56.3 mW (release
1.1 plus 1%). The new registers and their cones add 0.047 mW in
``ring_sync`` (0.041 mW of registers, 0.006 mW of logic), and the clock
tree 0.014 mW with its 97 new sinks. The spare cells, with every input tied,
draw leakage alone. The memories' Liberty share fell by 0.02 mW, as the
same memory activity spreads over the longer workload run.
