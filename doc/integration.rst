bipred_eval integration notes
=============================

bipred_eval is one flat hard macro on ASAP7 that evaluates bi-prediction
merge pairs for one wavefront row of a VVC encoder. It holds nine SRAM
macros and about 50,000 placed cells, and the encoder core places four
instances of it. Its ports and protocols are specified in doc/interface.rst,
and its plan in doc/specification.rst.

Release 2.0 is the 1.2 GHz grade (``clk`` at 833 ps), for encoder cores
clocked at 1.2 GHz. Its abstract takes release 1.3's slot: the outline, the
ports, every pin's layer, shape and place, and the order of the pins are
those of release 1.3, held by sign-off's ``frozen`` check against release
1.3's layout, and the function and the register map are unchanged. The port
budgets are the same absolute times (north 400 ps, south 450 ps, ring 4 ns),
so at 833 ps the top keeps 433 ps of each cycle for its north paths and
383 ps for its south paths. The hand-off views of release 2.0 are timed at
833 ps and replace release 1.3's. Figures in this document name the run that
they come from; those of release 2.0 are in the section "Release 2.0" below.

Figures come from layout run ``route_7`` of release 1.1 (its final DEF,
netlist and SPEF),
and slacks, IR drop and power from the whole sign-off of that layout, unless a
row says otherwise.

Outline and pins
----------------

.. list-table:: Outline, run ``route_7``
   :header-rows: 1

   * - item
     - value
   * - die
     - 408.618 x 96.66 um (39,497 um2), origin at (0, 0)
   * - core
     - 404.298 x 92.34 um, from (2.16, 2.16) to (406.458, 94.5) um
   * - rows
     - 342 rows of 0.27 um, 7,487 sites of 0.054 um across the core
   * - signal routing inside the block
     - M2 to M7
   * - supply pins
     - M8 and M9, over the core

The outline is the one fixed at RTL freeze (doc/specification.rst,
"Floorplan"). The abstract view blocks M1 to M9 over the whole outline, so
the top routes no signal across the block and reaches it only at its pins.
The long edges face north and south. The window, candidate and original
links enter on the north edge, results leave on the south edge, and clocks,
resets, the ring and scan are on the west edge. The east edge carries no pin.

.. list-table:: Signal pins by interface, from the DEF of ``route_7``
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layer
     - pins
     - position along the edge (um)
   * - window writes
     - ``win_valid``, ``win_ready``, ``win_addr[9:0]``, ``win_data[119:0]``
     - north
     - M5
     - 132
     - x 59.4 to 116.6
   * - candidate descriptors
     - ``cand_valid``, ``cand_ready``, ``cand_data[63:0]``
     - north
     - M5
     - 66
     - x 138.6 to 188.2
   * - original blocks
     - ``orig_valid``, ``orig_ready``, ``orig_data[159:0]``
     - north
     - M5
     - 162
     - x 362.6 to 378.1
   * - ranked results
     - ``res_valid``, ``res_ready``, ``res_data[63:0]``
     - south
     - M5
     - 66
     - x 319.3 to 325.9
   * - clocks
     - ``clk``, ``ring_clk``
     - west
     - M4
     - 2
     - y 36.4 (``clk``), 14.3 (``ring_clk``)
   * - resets
     - ``rst_n``, ``ring_rst_n``
     - west
     - M4
     - 2
     - y 91.5 (``rst_n``) and 7.5 (``ring_rst_n``)
   * - register ring
     - ``ring_in[7:0]``, ``ring_out[7:0]``
     - west
     - M4
     - 16
     - y 7.2 to 12.2
   * - scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - west
     - M4
     - 33
     - y 2.3 to 94.5

.. list-table:: Pins by edge and layer, from the DEF of ``route_7``
   :header-rows: 1

   * - edge
     - M4
     - M5
     - M8 and M9
   * - north
     - 0
     - 360
     -
   * - south
     - 0
     - 66
     -
   * - west
     - 53
     - 0
     -
   * - east
     - 0
     - 0
     -
   * - over the core
     -
     -
     - ``VDD``, ``VSS``

That makes 479 signal pins and two supply pins, 481 in the DEF's PINS
section. Each signal pin is a 0.024 x 0.084 um shape that ends at the die
edge. The pins lie on the M4 and M5 tracks (0.048 um) but not on one regular
pitch. Neighbours are at least 0.096 um apart and every gap is a multiple of
0.096 um. The ``orig_`` pins are all at exactly 0.096 um, the ``cand_`` and
``res_`` pins mostly so, and the ``win_``, ring and scan pins are spread wider.

From release 2.0 the flow places every signal pin from flow/pin_table.txt,
with the layer, shape and centre that it has in release 1.3's routed layout,
and fixes it, so that the pins and their order stay as in release 1.3 with
any netlist that keeps the ports. The table is written by scripts/pin_table.py::

    python3 scripts/pin_table.py --def REL13.def --out flow/pin_table.txt \
        --layout "release 1.3's routed layout (run eco_2)"

A port that is missing from the table stops the floorplan.

Supply
------

``VDD`` and ``VSS`` are pins on M8 and M9 and form the top of the block's
own grid. Their shapes in the DEF of ``route_7`` are:

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - shapes
     - width
     - extent
     - centres (um)
   * - ``VDD``
     - M9, vertical
     - 19
     - 1.6 um
     - y 2.151 to 94.509 um
     - x = 8.76 + 21.6 n, n = 0 to 18
   * - ``VSS``
     - M9, vertical
     - 19
     - 1.6 um
     - y 2.151 to 94.509 um
     - x = 6.16 + 21.6 n, n = 0 to 18
   * - ``VDD``
     - M8, horizontal
     - 4
     - 1.6 um
     - x 2.16 to 406.458 um
     - y = 8.76 + 21.6 n, n = 0 to 3
   * - ``VSS``
     - M8, horizontal
     - 5
     - 1.6 um
     - x 2.16 to 406.458 um
     - y = 6.16 + 21.6 n, n = 0 to 4

Each net repeats every 21.6 um on both layers. Beside every ``VDD`` shape a
``VSS`` shape lies 2.6 um to the west (M9) or south (M8), with 1.0 um of
space between them. The grid below the pins is built by flow/pdn.tcl:

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the cell rows
     - 0.018
     - 0.54
   * - M5
     - straps over the standard cells
     - 0.12
     - 10.8
   * - M5
     - straps over each macro, reaching its M4 supply pins
     - 0.12
     - 2.16
   * - M6
     - straps
     - 0.288
     - 10.8
   * - M7
     - straps under the M9 pins only, carrying the mesh down to M6
     - 0.544
     - 21.6
   * - M8, M9
     - mesh and block pins
     - 1.6
     - 21.6

The parent must supply every M9 shape of both nets, either with its own
straps laid over them on the same pitch and offsets or with bumps or source
points on them. The M8 shapes are joined to the M9 shapes inside the block,
so the M9 connections supply both. The static IR drop figure below assumes an ideal supply
at each of the 19 M9 shapes of each net, so fewer connections give more drop
than it shows.

.. list-table::
   :header-rows: 1

   * - figure (TT, 0.7 V)
     - limit
     - ``route_7``
   * - static IR drop on ``VDD``
     - 3% (21 mV)
     - 1.63% (11.4 mV)
   * - static IR drop on ``VSS``
     - 3% (21 mV)
     - 1.41% (9.9 mV)
   * - power over the workload run
     -
     - 55.7 mW
   * - supply current
     -
     - 79.6 mA

The power is the mean over the workload test and leaves out glitch power,
because the activity comes from a simulation without cell delays. The supply
current is the power divided by 0.7 V. The nine macros take 40.5 mW of the
power, and 31 mW of their share is an assumption (see "Estimates"). Each
macro is clocked only in cycles with its chip enable; its Liberty view
charges every clock edge the same energy, so the macros' 9.5 mW from their
views is an estimate too.

Clocks
------

.. list-table:: Clocks by mode
   :header-rows: 1

   * - clock
     - func
     - shift
     - setup uncertainty (func, shift)
     - hold uncertainty
   * - ``clk``
     - 1.000 ns
     - 5.000 ns
     - 30 ps, 150 ps
     - 8 ps
   * - ``ring_clk``
     - 10.000 ns, 100 MHz at most
     - 5.000 ns
     - 300 ps, 150 ps
     - 8 ps

The two clocks are asynchronous to each other in both modes. Each enters on
the west edge and drives its own tree inside the block. The ``clk`` tree has
a spine along the long axis on M6 and M7, and the nine macros are clocked
through their own clock gates from two early branches. The constraints derate every
delay by 0.95 early and 1.05 late.

Insertion delay is the rising arrival at each clock pin with the clock
edge at the port taken as zero. The figures below were measured by
scripts/clock_report.tcl on the final DEF and the router's SPEF of
``route_7``, one corner a session, with::

    make clock_report CHECK_DEF=build/final/bipred_eval.def CHECK_SPEF=build/final/bipred_eval.spef

Each is the midpoint of the early and late arrivals, which is the delay
without derate.

.. list-table:: Insertion delay and skew, run ``route_7``
   :header-rows: 1

   * - clock
     - corner
     - clock pins
     - count
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
   * - ``clk``
     - SS
     - registers
     - 7,811
     - 297.6
     - 307.4
     - 315.2
     - 17.6
   * - ``clk``
     - SS
     - macros
     - 9
     - 171.9
     - 222.3
     - 270.3
     - 98.4
   * - ``clk``
     - SS
     - all
     - 7,820
     - 171.9
     - 307.3
     - 315.2
     - 143.3
   * - ``ring_clk``
     - SS
     - registers
     - 292
     - 230.6
     - 231.9
     - 233.9
     - 3.3
   * - ``clk``
     - FF
     - registers
     - 7,811
     - 175.6
     - 182.8
     - 191.9
     - 16.3
   * - ``clk``
     - FF
     - macros
     - 9
     - 92.5
     - 127.4
     - 162.8
     - 70.2
   * - ``clk``
     - FF
     - all
     - 7,820
     - 92.5
     - 182.8
     - 191.9
     - 99.3
   * - ``ring_clk``
     - FF
     - registers
     - 292
     - 139.7
     - 141.1
     - 143.9
     - 4.2

Skew is max minus min over the pins of the row. The memories clock well
ahead of the registers, on purpose: each row of memories has a branch of its
own that leaves the tree early, the window row at the root, so that the
memory inputs' 50 ps of hold is met by clock timing. At FF the memories
clock 20 to 90 ps ahead of the mean register, 55.4 ps on average. The
sign-off of ``route_7`` uses its own extraction and puts the mean ``clk``
arrival at the registers at 312.0 ps (SS), 232.0 ps (TT) and 186.3 ps (FF),
and the mean ``ring_clk`` arrival at 235.9, 178.1 and 145.1 ps. The top should take the sign-off means as the block's clock
latency when it balances its own tree against the block's ports.

Port budgets
------------

Every input is captured by a register and every output leaves one, so no
path runs from an input port to an output port. Each budget is the share of
the period left outside the block, counted from the reference edge, which is
the mean register clock arrival of the port's clock (see "Clocks"). An input
delay of 400 ps means that the data must reach the pin at most 400 ps after
the reference edge. An output delay of 400 ps means that the block's data
reaches the pin at least 400 ps before the next reference edge. Every minimum
delay is zero, so an input may change from the reference edge on, and an
output keeps its value until that edge.

.. list-table:: Port delays, constraints/func_timing.sdc and constraints/shift_timing.sdc
   :header-rows: 1

   * - ports
     - clock
     - func, in and out
     - shift, in and out
   * - ``win_*``, ``cand_*``, ``orig_*``
     - ``clk``
     - 400 ps (40%)
     - 2,000 ps (40%)
   * - ``res_*``
     - ``clk``
     - 450 ps (45%)
     - 2,000 ps (40%)
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 4,000 ps (40%)
     - 2,000 ps (40%)
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 400 ps (40%)
     - 2,000 ps (40%)
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 4,000 ps (40%)
     - 2,000 ps (40%)
   * - ``rst_n``, ``ring_rst_n``
     -
     - at most one core period (833 ps from release 2.0, 1,000 ps before)
       from the port to the first synchronizer stage,
       clock latency ignored, hold not checked
     - as func

Every input is driven by a BUFx4_ASAP7_75t_L and every output carries 5 fF.
A stronger load or a weaker driver at the top takes from the budget. The
worst port slacks of ``route_7`` in functional mode are, each the worst slack
of an endpoint whose worst path starts or ends at the port
(``python3 scripts/port_slacks.py`` on the sign-off folder):

.. list-table:: Worst port slack in func, sign-off of ``route_7``
   :header-rows: 1

   * - ports
     - input setup, SS
     - input hold, FF
     - output setup, SS
     - output hold, FF
   * - north links
     - 236.8 ps (``orig_valid``)
     - 10.7 ps (``orig_data[45]``)
     - 184.0 ps (``cand_ready``)
     - 49.6 ps (``orig_ready``)
   * - ``res_*``
     - 147.1 ps
     - 22.6 ps
     - 342.1 ps
     - 54.8 ps
   * - ring
     - 4,776.0 ps
     - 66.0 ps
     - 5,393.9 ps
     - 123.9 ps
   * - scan
     - 260.2 ps
     - 18.4 ps (``scan_in[15]``)
     - 222.6 ps (``scan_out[9]``)
     - 42.8 ps

In shift mode every link and scan port has at least 2,464 ps of setup slack
at SS and the ring ports 1,926 ps, and hold is as in func. The resets meet
their 1,000 ps bound with 921.7 ps to spare at SS. The input hold slack of
the north links at FF fell from 18.5 ps (``route_6``) to 10.7 ps, since the
hold repair no longer pads the link buffers' inputs beyond its margin; a top
that drives them with a minimum delay below 0 from the reference edge takes
that from this slack.

Resets
------

The reset behaviour is specified in doc/interface.rst, section "Resets". What
the top needs from it:

* ``rst_n`` resets the core on ``clk`` and ``ring_rst_n`` the ring on
  ``ring_clk``. Both are active low and may change at any time, with no
  timing relation to any clock.
* Each reset passes its own two-flop synchronizer on both edges. Assertion
  and release both take effect two to three cycles of the reset's clock after
  the port changes. No register has an asynchronous clear.
* The reset's clock must run while the reset is low, and the reset must stay
  low for at least four cycles of that clock (40 ns for ``ring_rst_n`` at
  100 MHz). Every clock gate is open during reset. At power-up both resets
  are held low together while both clocks run.
* After a core reset the core takes a fresh copy of ``COST_LIMIT`` and
  ``CONTROL`` from the ring, and holds the first header until it has. If the
  ring is still in reset, the core waits until the ring reset ends. Either
  order of release is therefore safe, but the core starts no CU until the
  ring is out of reset with ``ring_clk`` running. Releasing ``ring_rst_n``
  first lets the core start soonest.
* A core reset alone leaves the ring and its registers as they are, and a
  ring reset alone leaves the core evaluating with the limits it holds.
  During a ring reset ``ring_out`` carries 0x00 and ``ring_in`` is ignored.

Register ring
-------------

The block contains one node of the register ring. ``ring_in[7:0]`` and
``ring_out[7:0]`` are on ``ring_clk`` (100 MHz at most, asynchronous to
``clk``), and each byte leaves on ``ring_out`` one ``ring_clk`` cycle after
it arrives on ``ring_in``. In the daisy chain, the previous node's output
drives ``ring_in`` and ``ring_out`` drives the next node's input, and every
node of the chain shares ``ring_clk``. Each node before the block takes one
from the hops field of a passing header, and the block answers a header that
reaches it with hops at zero. The block's place in the chain therefore sets
the hops value that software writes for it. The ring ports leave 4 ns of
the 10 ns period to the outside in each direction (see "Port budgets"). The
packet format and the register map are those of doc/interface.rst, section
"Register ring". In short:

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
   * - 0x00
     - ``ID`` (0x42500206 at six lanes from release 1.3, whose revision
       field, bits [15:8], reads 0x02; 0x42500106 before)
     - RO
   * - 0x01, 0x02
     - ``COST_LIMIT``, ``CONTROL``; ``CONTROL`` bit 31,
       ``LIMITS_PENDING``, from release 1.3: the core has not yet taken a
       written limit
     - RW, bit 31 RO
   * - 0x03
     - ``SNAPSHOT``
     - WO
   * - 0x10 to 0x14
     - ``CU_COUNT``, ``PAIRS_COMPLETED``, ``PAIRS_KILLED``,
       ``VECTORS_OUTSIDE``, ``DESCRIPTOR_DROPS``
     - RO
   * - 0x15
     - ``REFINE_WINS``, from release 1.2: CUs whose rank 0 result is a
       refinement pair
     - RO

Before release 1.2, 0x15 was unmapped and read as zero. Software that reads
``REFINE_WINS`` takes it with the other counters of one ``SNAPSHOT``.

From release 1.3, software writes a picture's limits and polls
``LIMITS_PENDING`` until it reads 0 before it sends that picture's first CU.
The bit says nothing about headers of the previous picture that wait in the
link: a header accepted after the transfer is evaluated with the new limits,
so software writes the next picture's limits only once the core has taken
the previous picture's last header.
At 1.2 GHz or 1.0 GHz and 100 MHz the bit is set for three ``ring_clk`` edges after a
write, so the first poll after one idle byte reads 0. After a ring reset the
bit reads 0 while the core still holds the limits of before the reset:
software writes both limits again and polls. Software tells a 1.3 block from
earlier ones by the revision field of ``ID``; on an earlier block bit 31 of
``CONTROL`` reads 0 at all times.

Scan
----

The block has full scan in 16 chains. Chains 0 to 14 are on ``clk`` and
chain 15 on ``ring_clk``, so no chain crosses a clock. Chain ``k`` runs from
``scan_in[k]`` to ``scan_out[k]``. The lengths in the final
scan_chains.txt of release 2.0 (run ``route_11``) are:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - scan_out against scan_in
   * - 0 to 13
     - ``clk``
     - 543
     - inverted
   * - 14
     - ``clk``
     - 544
     - true
   * - 15
     - ``ring_clk``
     - 324
     - true

That is 8,470 flops, every register of the block. Releases 1.2 and 1.3 had
8,200, in chains of 526 (chain 0, true) and 525 (chains 1 to 14, inverted)
and 324 in chain 15. The 17 spare flops (section "Spare cells") are in no
chain.

The scan flops (SDFH) have only a QN output, and each link takes QN of one flop to the scan input of the
next, so a chain inverts the data once per flop. A chain of odd length shifts
out the complement of what it shifted in, and a flop at position ``i``
(counted from 1 at ``scan_in``) holds the bit shifted in inverted ``i - 1``
times. The chains are ordered again by clock leaf after the clock tree is
built, so the order of the flops in a chain is known only from the final
netlist and the chain report, which ``make handoff`` copies as
build/handoff/scan_chains.txt. A test program must take the order from there
and not from an earlier stage.

``scan_en`` selects the scan input of every flop and also opens every clock
gate. It must be held low in functional mode, which is how the func
constraints time the block. The shift constraints time both clocks at 5 ns
(200 MHz) with 150 ps of setup uncertainty and give every port 2 ns in and
out. From release 1.2 they leave ``scan_en`` free, counted from ``clk``, so
the switch between shift and capture is timed to every scan flop and clock
gate of both clocks at 5 ns, hold included, and capture cycles at 200 MHz are
timed as well. With the budget's 2,000 ps at the port, ``make
scan_enable_report`` on run ``route_11`` (release 2.0) gives at SS:

.. list-table::
   :header-rows: 1

   * - scan enables
     - pins
     - worst arrival
     - required
     - slack
   * - scan flops of ``clk``
     - 8,146
     - 3,304.8 ps
     - 4,777.6 ps
     - 1,472.8 ps
   * - clock gates of ``clk``
     - 29
     - 3,304.8 ps
     - 4,766.4 ps
     - 1,461.6 ps
   * - scan flops of ``ring_clk``
     - 324
     - 2,840.5 ps
     - 4,807.1 ps
     - 1,966.5 ps
   * - clock gate of ``ring_clk``
     - 1
     - 2,440.4 ps
     - 4,783.8 ps
     - 2,343.4 ps

In release 1.3 (``eco_2``) the worst arrival was 2,398.9 ps, with
2,367.5 ps of slack. From release 2.0 the layout no longer repairs
``scan_en``'s setup, which its constraints would hold to the 833 ps core
period, so the tree from the port is slower and keeps 1,461.6 ps of the
5 ns shift period. Arrivals count from the ``clk`` edge at its
source. The top's budget for ``scan_en`` is therefore 2,000 ps after the
block's mean register clock arrival, as for every port in shift, and the
block leaves 2,367.5 ps beyond it: a top that delivers ``scan_en`` up to
4.3 ns after that arrival still meets the shift period at SS. The hold of
``scan_en`` at the scan enables is timed with a minimum input delay of 0.

Spare cells
-----------

Release 1.2 carries 17 spare clusters for metal-only changes, one beside the
middle of each larger unit (``bi_average``, ``cand_skid``,
``cost_accumulate``, ``cu_control``, ``interp_fetch``, ``interp_filter``,
``interp_pack``, ``orig_skid``, ``orig_store``, ``pred_store``,
``rank_three``, ``res_skid``, ``result_out``, ``ring_node``, ``ring_sync``,
``satd_4x4`` and ``win_skid``), 204 cells and 22.1 um2 in all. The cells of
a cluster are named ``spare_UNIT_N``:

.. list-table::
   :header-rows: 1

   * - cells of one cluster
     - count
   * - NAND2x1, NOR2x1, INVx1
     - 2 each
   * - AO22x1, OA22x2, XOR2x1, BUFx2
     - 1 each
   * - DFFHQNx1, clock and data tied low, in no scan chain
     - 1
   * - TIELOx1, which ties every input of the cluster low
     - 1

Release 1.3 used seven gates of ``spare_ring_sync`` (both NAND2, both
NOR2, the AO22, the OA22 and the XOR2), so 197 spare cells remain, and
``spare_ring_sync`` keeps its two inverters, its buffer and its flop
(doc/specification.rst, "ECO of release 1.3").

The gates are dont_touch in the layout database. Their outputs are open and
their inputs tied, so they draw leakage only. A metal-only change connects
them by rewiring M1 and above: a 2:1 multiplexer from AO22 and an inverter, an
enable or a clear on a signal, a bit of a compare, a buffered branch, or a
one-bit register on the nearest clock leaf. The places of the clusters are in
the ECO's report build/flow/reports/asap7/bipred_eval/eco/eco_spares.txt. A
spare flop that is taken into use must also join a scan chain, or be listed
as a flop outside scan.

A whole layout from the netlist (``make place``, and ``LAYOUT_VARIANT=base``
through the final report) builds the same 17 clusters in its own flow.
flow/spares.tcl adds them after global placement, once the scan chains are
stitched and the ``scan_en`` tree is built, so that detailed placement
legalizes them and the timing repair finds the gates dont_touch. The cluster
points (name, x and y in um, cell count) are in build/place/spares.txt, and
``make place`` holds every spare cell of the placed layout to its master, its
tie net and its open outputs (scripts/check_spares.py). The equivalence check
of the placed netlist takes the spare cells as they stand: they drive nothing
and fall out of the comparison.

Hand-off views
--------------

``make handoff`` (flow/handoff.mk) writes the views from the final database,
netlist, SPEF and GDS of the current layout, and reads each mode's views back
in a top that holds the block alone. It compares their worst slacks with
those of the whole sign-off in build/signoff/full, which must have been run
on the same layout, because the comparison checks the GDS. Views of a layout
kept elsewhere are made by setting ``HANDOFF_DB``, ``HANDOFF_NETLIST``,
``HANDOFF_GDS`` and ``HANDOFF_SIGNOFF`` (the folder of its sign-off run) to
its files and ``HANDOFF_FROM`` to nothing. The files in build/handoff are:

.. list-table::
   :header-rows: 1

   * - file
     - use
   * - bipred_eval.lef
     - abstract with pins and blockages, for placement and routing of the top
   * - bipred_eval.gds
     - layout, for the merge of the chip's GDS
   * - bipred_eval.v
     - final netlist, for simulation, LVS and flat timing of the top
   * - bipred_eval_ss.spef, bipred_eval_tt.spef, bipred_eval_ff.spef
     - sign-off's extraction of the routed layout at each corner, for flat
       timing with the netlist
   * - scan_chains.txt
     - the flops of each scan chain in shift order, from ``scan_in``
   * - bipred_eval_func_ss.lib, bipred_eval_func_tt.lib,
       bipred_eval_func_ff.lib
     - timing models in functional mode at SS, TT and FF
   * - bipred_eval_shift_ss.lib, bipred_eval_shift_tt.lib,
       bipred_eval_shift_ff.lib
     - timing models in shift mode at SS, TT and FF
   * - bipred_eval_func.sdc, bipred_eval_shift.sdc
     - the block's constraints per mode, with each port delay referred to the
       register of the routed tree nearest the mean clock arrival
   * - reports/
     - worst slacks and logs of each view session and of the read-back
   * - compare.txt
     - worst setup and hold of the views against the sign-off's

The timing models are made from the routed layout with clocks propagated,
each from sign-off's extraction of its own corner. Until release 1.1 they
read the flow's single extraction at every corner, and the FF views of
``route_7`` read hold 1.5 ps above sign-off for that reason. On release 1.3
(run ``eco_2``) every view reads hold within 0.06 ps below sign-off, and
setup below it, but for the functional models at FF and TT, which read
setup 1.6 ps above sign-off at FF (+324.6 against +323.0 ps) and 1.0 ps at
TT (+259.6 against +258.6 ps). A top that takes the block's FF or TT setup
from those models should keep 2 ps of it in hand (runs/handoff_5.rst). On
release 1.2 only the FF model read above sign-off, by 1.1 ps. They carry the block's derates, and they are characterized
without an input driver, because the top's own driver takes that place. The
comment of each model gives the mean clock arrivals from which its port
budgets count. Each view session stops unless the register or memory behind
every one of the 30 clock gates is clocked and has a timed setup path in its
mode, since the shift mode holds the gates' test enables at 1.

The timing models leave out the exceptions between ``clk`` and ``ring_clk``
(the crossings through ``ring_sync``, bounded by set_max_delay with hold
cut). The top must therefore declare the two clocks asynchronous to each
other in both modes. The per-mode SDC keeps the exceptions for flat timing
with the netlist and SPEF.

Estimates
---------

Some figures of the block rest on assumptions and are estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - basis
   * - SRAM timing (access, setup, hold) at every corner
     - the fakeram macros have a typical view only, which the constraints
       derate by 10% early and late at every corner. The views give every
       macro input a hold time of exactly 50 ps.
   * - power of the macros
     - 4 mW per fakeram_256x128 (four macros) and 3 mW per fakeram7_64x256
       (five macros), 31 mW in all, assumed in the power and IR analysis
       (signoff/bipred_eval.limits.toml) on top of the 9.5 mW that the
       macros' Liberty views give; the views charge every clock edge the
       same energy, and the macros' clocks are gated by their chip enables
   * - power, static IR drop and supply current
     - rest in part on the macro power above
   * - clock insertion delay
     - measured on the router's SPEF, which gives ``clk`` about 4 ps less
       at SS than the sign-off's own extraction

Release 2.0
-----------

Release 2.0 (layout ``route_11``) clocks ``clk`` at 833 ps. Its figures from
the recorded sign-off of that layout (runs/route_11.rst) are:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
   * - clock latency of ``clk`` at SS / TT / FF (mean register arrival)
     - 312 / 233 / 188 ps
   * - clock latency of ``ring_clk`` at SS / TT / FF
     - 203 / 148 / 118 ps
   * - register clock skew, clock slew at TT
     - 19.8 ps, 24.4 ps
   * - port registers from the mean arrival, worst
     - 11.6 ps
   * - power at TT on the workload
     - 61.89 mW (42.02 mW in the memories, estimates)
   * - static IR drop at TT, VDD / VSS
     - 2.09% / 1.50%

The worst port slacks in func, each the worst slack of an endpoint whose
worst path starts or ends at the port (``python3 scripts/port_slacks.py`` on
the sign-off folder), in ps:

.. list-table::
   :header-rows: 1

   * - ports
     - input setup, SS
     - input hold, FF
     - output setup, SS
     - output hold, FF
   * - north links
     - 99.6 (``win_valid``)
     - 13.0 (``cand_data[63]``)
     - 130.0 (``orig_ready``)
     - 47.5 (``orig_ready``)
   * - ``res_*``
     - 82.5 (``res_ready``)
     - 38.8 (``res_ready``)
     - 152.9 (``res_data[19]``)
     - 48.1 (``res_data[48]``)
   * - ring
     - 5,198.2 (``ring_in[6]``)
     - 11.9 (``ring_in[1]``)
     - 5,442.5 (``ring_out[1]``)
     - 82.0 (``ring_out[4]``)
   * - scan
     - 130.6 (``scan_in[12]``)
     - 9.4 (``scan_in[15]``)
     - 131.2 (``scan_out[8]``)
     - 50.5 (``scan_out[1]``)

The figures of the sections above that name ``route_7`` or ``eco_2`` are
those of releases 1.1 and 1.3 at 1.0 GHz.
