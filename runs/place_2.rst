Dont-use list in the repair after placement
===========================================

In ``place_1`` the timing repair after placement turned 3,764 scan flops into
``SDFHx1_ASAP7_75t_R`` and ``SDFHx2_ASAP7_75t_R`` and used small cells such as
``INVxp67`` and ``HB1xp67``, which the platform bars. That step of the stock
flow sets no dont-use list of its own, so every cell of the loaded libraries
was open to it, the RVT sequential library among them, which the flow loads
only for the instantiated clock gate.

``flow/dont_use.tcl`` now runs before that step and applies the flow's list.
The RTL was unchanged apart from one edit to ``cu_control``, and synthesis gave
the same 7,276 registers.

=============================  ==========  ==========
Figure                         place_1     place_2
=============================  ==========  ==========
RVT scan flops                 3,764       0
barred small cells             present     0
placed standard cells          35,710      36,151
SLVT share                     6.0%        3.8%
hold buffers from repair       300         423
worst setup slack              +50.5 ps    +47.2 ps
worst hold slack               +28.4 ps    +28.9 ps
=============================  ==========  ==========

The slower RVT flops had served hold, so the repair now adds more hold
buffers instead. The worst setup paths are still the Hadamard rows to columns
in ``satd_4x4``::

    clk max | u_satd_4x4.row[1][0] -> u_satd_4x4.column[5][13]   47.2

The cost loop in ``cost_accumulate`` has 90.3 ps of setup slack at this stage
(``done_valid``), with ``live`` and ``kill_valid`` within 4 ps of it.

All checks in ``scripts/`` passed. The early sign-off run on the ``place_1``
DEF passed lock, placement (taps), exceptions, constrained and sdc in 3 min
41 s; it was not repeated on this one.
