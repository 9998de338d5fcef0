bipred_eval integration notes
=============================

bipred_eval is one flat hard macro on ASAP7 that evaluates bi-prediction
merge pairs for one wavefront row of a VVC encoder. It holds nine SRAM
macros (seven in the variant with two 256x256 prediction macros) and about
50,000 placed cells, and the encoder core places four
instances of it. Its ports and protocols are specified in *bipred_eval
interface*, and its plan in *bipred_eval specification*.

Release 2.3 clocks ``clk`` at 833 ps and comes in three layouts. All have
the same ports, constraints and ring registers. Its one RTL change from
release 2.2 makes a kill stop its pair's reads on the next cycle
(*bipred_eval specification*, section "Release 2.3: the kill's read stop"),
so the three layouts were built afresh with release 2.2's flow, plans and
settings. The 5:1 and 3:1 outlines are built from one RTL and synthesized
netlist and differ in the die, the places of the macros and pins, and every
figure measured on a layout. The
variant takes the 5:1 outline's die and pins unchanged and holds the
prediction slots in two 256x256 macros instead of four 64x256, so it has
seven macros and a netlist of its own.

.. list-table:: Layouts of release 2.3
   :header-rows: 1

   * - layout
     - sign-off level
     - die
     - layout run
   * - 5:1
     - ``bipred_eval`` (signoff/bipred_eval.toml)
     - 408.618 x 96.66 um
     - ``route_14``, the 5:1 layout
   * - 3:1
     - ``bipred_eval_3x1`` (signoff/bipred_eval_3x1.toml)
     - 344.196 x 114.75 um
     - ``route_15``, the 3:1 layout
   * - two 256x256 prediction macros, 5:1
     - ``bipred_eval_256x256`` (signoff/bipred_eval_256x256.toml)
     - 408.618 x 96.66 um
     - ``route_16``, the variant's layout

The sections up to "Estimates" hold for every layout. The figures of each
layout are in a section of its own, and each figure names the run that it
comes from. The changes between releases are listed in runs/README.rst,
"Releases".

Outline and pins
----------------

In every layout the long edges face north and south. The window, candidate
and original links enter on the north edge, results leave on the south edge,
and clocks, resets, the ring and scan are on the west edge. The east edge
carries no pin. Signal wires inside the block use M2 to M7, and the supply
pins lie on M8 and M9 over the core. The abstract view blocks M1 to M9 over
the whole outline, so the top routes no signal across the block and reaches
it only at its pins.

Each signal pin is a 0.024 x 0.084 um shape that ends at the die edge. It
lies on an M5 track on the north and south edges and on an M4 track on the
west edge (0.048 um pitch), and neighbouring pins are at least 0.096 um
apart. Both
outlines have the same 479 signal pins in the same order along each edge,
so the top's wiring to the block's neighbours keeps its order in either
slot.

The floorplan places and fixes every signal pin from the outline's pin
table. flow/pin_table.txt holds the layer, centre and size of each pin in
release 1.3's routed layout (run ``eco_2``), as written by
scripts/pin_table.py::

    python3 scripts/pin_table.py --def REL13.def --out flow/pin_table.txt \
        --layout "release 1.3's routed layout (run eco_2)"

flow/floorplan.py reads it through the outline's plan (flow/plan_5x1.toml or
flow/plan_3x1.toml) and writes the outline's own table to
build/OUTLINE/flow/floorplan/pin_table.txt, which the floorplan reads. The
5:1 plan takes every pin as it stands in flow/pin_table.txt. The 3:1 plan
moves each interface whole along its edge on the track grid, and the script
stops if a move changes the order along any edge. A port that is missing
from the table stops the floorplan.

Supply
------

``VDD`` and ``VSS`` are pins on M8 and M9 and form the top of the block's
own grid. Each shape is 1.6 um wide, and each net repeats every 21.6 um on
both layers. The M9 shapes run vertically over the height of the core and
the M8 shapes horizontally over its width. Beside every ``VDD`` shape a
``VSS`` shape lies 2.6 um to the west (M9) or south (M8), with 1.0 um of
space between them. The grid below the pins is built by flow/pdn.tcl:

.. list-table:: Power grid, flow/pdn.tcl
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
so the M9 connections supply both. Sign-off's static IR drop assumes an
ideal supply at every M9 shape of each net, so fewer connections give more
drop than it shows.

The power is the mean over the workload test and leaves out glitch power,
because the activity comes from a simulation without cell delays. The
supply current is the power divided by 0.7 V. Part of the memories' power is
assumed (see "Estimates").

Clocks
------

.. list-table:: Clocks by mode, constraints/func_timing.sdc and constraints/shift_timing.sdc
   :header-rows: 1

   * - clock
     - func
     - shift
     - setup uncertainty (func, shift)
     - hold uncertainty
   * - ``clk``
     - 833 ps
     - 5,000 ps
     - 25 ps, 150 ps
     - 8 ps
   * - ``ring_clk``
     - 10,000 ps, 100 MHz at most
     - 5,000 ps
     - 300 ps, 150 ps
     - 8 ps

The two clocks are asynchronous to each other in both modes. Each enters on
the west edge and drives its own tree inside the block. The ``clk`` tree has
a spine along the long axis on M6 and M7. Each memory is clocked through a
clock gate of its own, and the gates of each row of memories share a branch
that leaves the tree early. The memories therefore clock ahead of the
registers, by design, so that the memory inputs' 50 ps of hold is met by
clock timing. The layout aims the lead at 75 ps at FF (*bipred_eval
specification*, section "Timing budget"). The constraints derate every delay
by 0.95 early and 1.05 late, and the memories' own delays by 0.90 and 1.10.

Insertion delay is the rising arrival at each clock pin with the clock edge
at the port taken as zero. scripts/clock_report.tcl measures it on a routed
layout's final DEF and the router's SPEF, one corner a session, and gives
each figure as the midpoint of the early and late arrivals, which is the
delay without derate. Skew is the maximum minus the minimum over the pins of
a row. Sign-off's clocks check times the same trees on its own extraction
and gives the mean register arrival of each clock at each corner. The top
should take the sign-off means as the block's clock latency when it balances
its own tree against the block's ports.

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
     - 400 ps (48%)
     - 2,000 ps (40%)
   * - ``res_*``
     - ``clk``
     - 450 ps (54%)
     - 2,000 ps (40%)
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 4,000 ps (40%)
     - 2,000 ps (40%)
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 400 ps (48%)
     - 2,000 ps (40%)
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 4,000 ps (40%)
     - 2,000 ps (40%)
   * - ``rst_n``, ``ring_rst_n``
     -
     - 833 ps from the port to the first synchronizer stage, clock latency
       ignored, hold not checked
     - 1,000 ps

At 833 ps the block keeps 433 ps of each cycle for its north paths and
383 ps for its south paths. Every input is driven by a BUFx4_ASAP7_75t_L and
every output carries 5 fF. A stronger load or a weaker driver at the top
takes from the budget, and so does a top that drives an input with a minimum
delay below 0 from the reference edge, which takes it from the input hold
slack. A port's slack is the worst slack of an endpoint whose worst path
starts or ends at the port, as scripts/port_slacks.py reads it from a
sign-off folder.

Resets
------

The reset behaviour is specified in *bipred_eval interface*, section
"Resets". What the top needs from it:

* ``rst_n`` resets the core on ``clk`` and ``ring_rst_n`` the ring on
  ``ring_clk``. Both are active low and may change at any time, with no
  timing relation to any clock.
* Each reset passes its own two-flop synchronizer on both edges. Assertion
  and release both take effect two to three cycles of the reset's clock after
  the port changes. No register has an asynchronous clear.
* The reset's clock must run while the reset is low, and the reset must stay
  low for at least four cycles of that clock (40 ns for ``ring_rst_n`` at
  100 MHz). A clock gate in front of registers with a synchronous reset is
  open during reset. The gates of the link buffers' data registers, the
  vector table, the ``ring_sync`` shadow and the memories open only on a
  transfer, a write or a chip enable. At power-up both resets are held low
  together while both clocks run.
* After a core reset the core takes a fresh copy of ``COST_LIMIT`` and
  ``CONTROL`` from the ring, and holds the first header until it has. If the
  ring is still in reset, the core waits until the ring reset ends. Either
  order of release is therefore safe, but the core starts no CU until the
  ring is out of reset with ``ring_clk`` running. Releasing ``ring_rst_n``
  first lets the core start soonest.
* A core reset alone leaves the ring and its registers as they are, and a
  ring reset alone leaves the core evaluating with the limits it holds.
  During a ring reset ``ring_out`` carries 0x00 and ``ring_in`` is ignored.
* ``ring_clk`` may stop while the core holds its limits. The core evaluates
  with its copy meanwhile, and after a core reset during the stop it holds
  the first header until ``ring_clk`` runs again and the fetch completes.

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
packet format and the register map are those of *bipred_eval interface*,
section "Register ring". In short:

.. list-table:: Ring registers
   :header-rows: 1

   * - address
     - register
     - access
   * - 0x00
     - ``ID``, 0x42500206 (six lanes, revision 0x02 in bits [15:8])
     - RO
   * - 0x01, 0x02
     - ``COST_LIMIT``, ``CONTROL``, whose bit 31 (``LIMITS_PENDING``) is set
       while the core has not yet taken a written limit
     - RW, bit 31 RO
   * - 0x03
     - ``SNAPSHOT``
     - WO
   * - 0x10 to 0x14
     - ``CU_COUNT``, ``PAIRS_COMPLETED``, ``PAIRS_KILLED``,
       ``VECTORS_OUTSIDE``, ``DESCRIPTOR_DROPS``
     - RO
   * - 0x15
     - ``REFINE_WINS``, the CUs whose rank 0 result is a refinement pair
     - RO

Software reads ``REFINE_WINS`` with the other counters of one ``SNAPSHOT``.

Software writes a picture's limits and polls ``LIMITS_PENDING`` until it
reads 0 before it sends that picture's first CU. The bit says nothing about
headers of the previous picture that wait in the link. A header accepted
after the transfer is evaluated with the new limits, so software writes the
next picture's limits only once the core has taken the previous picture's
last header. With ``clk`` at 833 ps and ``ring_clk`` at 100 MHz the bit is
set for three ``ring_clk`` edges after a write, so the first poll after one
idle byte reads 0. After a ring reset the bit reads 0 while the core still
holds the limits of before the reset, so software writes both limits again
and polls. Blocks of an earlier revision have no ``LIMITS_PENDING``, and bit
31 of ``CONTROL`` reads 0 on them at all times.

Scan
----

The block has full scan in 16 chains. Chains 0 to 14 are on ``clk`` and
chain 15 on ``ring_clk``, so no chain crosses a clock. Chain ``k`` runs from
``scan_in[k]`` to ``scan_out[k]``. Every register of the block is in a chain,
and the 17 spare flops (section "Spare cells") are in none.

The scan flops (SDFH) have only a QN output, and each link takes QN of one
flop to the scan input of the next, so a chain inverts the data once per
flop. A chain of odd length shifts out the complement of what it shifted in,
and a flop at position ``i`` (counted from 1 at ``scan_in``) holds the bit
shifted in inverted ``i - 1`` times. The chains are ordered again by clock
leaf after the clock tree is built, so the order of the flops in a chain is
known only from the final netlist and the chain report of the outline's
layout. ``make handoff`` copies that report as
build/OUTLINE/handoff/scan_chains.txt, and a test program must take the
order from there and not from an earlier stage.

``scan_en`` selects the scan input of every flop and also opens every clock
gate. It must be held low in functional mode, which is how the func
constraints time the block. The shift constraints time both clocks at 5 ns
(200 MHz) with 150 ps of setup uncertainty and give every port 2 ns in and
out. They leave ``scan_en`` free, counted from ``clk``, so the switch
between shift and capture is timed to every scan flop and clock gate of both
clocks at 5 ns, hold included, and capture cycles at 200 MHz are timed as
well. The layout does not repair ``scan_en``'s setup, which its own
constraints would hold to the 833 ps core period. ``make
scan_enable_report`` times ``scan_en`` to every scan enable in shift at SS.
Its arrivals count from the ``clk`` edge at its source, and its required
times follow from the 2,000 ps budget at the port. The top's budget for
``scan_en`` is therefore 2,000 ps after the block's mean register clock
arrival, as for every port in shift, and the block's slack is what the top
may add to it. The hold of ``scan_en`` at the scan enables is timed with a
minimum input delay of 0.

Spare cells
-----------

Each layout carries 17 spare clusters for metal-only changes, one beside the
middle of each larger unit (``bi_average``, ``cand_skid``,
``cost_accumulate``, ``cu_control``, ``interp_fetch``, ``interp_filter``,
``interp_pack``, ``orig_skid``, ``orig_store``, ``pred_store``,
``rank_three``, ``res_skid``, ``result_out``, ``ring_node``, ``ring_sync``,
``satd_4x4`` and ``win_skid``), 204 cells and 22.1 um2 in all. The cells of
a cluster are named ``spare_UNIT_N``:

.. list-table:: Cells of one spare cluster
   :header-rows: 1

   * - cells
     - count
   * - NAND2x1, NOR2x1, INVx1
     - 2 each
   * - AO22x1, OA22x2, XOR2x1, BUFx2
     - 1 each
   * - DFFHQNx1, clock and data tied low, in no scan chain
     - 1
   * - TIELOx1, which ties every input of the cluster low
     - 1

The gates are dont_touch in the layout database. Their outputs are open and
their inputs tied, so they draw leakage only. A metal-only change connects
them by rewiring M1 and above: a 2:1 multiplexer from AO22 and an inverter,
an enable or a clear on a signal, a bit of a compare, a buffered branch, or
a one-bit register on the nearest clock leaf. A spare flop that is taken
into use must also join a scan chain, or be listed as a flop outside scan.

flow/spares.tcl adds the clusters after global placement, once the scan
chains are stitched and the ``scan_en`` tree is built, so that detailed
placement legalizes them and the timing repair finds the gates dont_touch.
The cluster points (name, x and y in um, cell count) are in
build/OUTLINE/place/spares.txt, and ``make place`` holds every spare cell of
the placed layout to its master, its tie net and its open outputs
(scripts/check_spares.py). A metal-only change made by the ECO stage
(``LAYOUT_VARIANT=eco``) reports the clusters it found in
build/OUTLINE/flow/reports/asap7/bipred_eval/eco/eco_spares.txt. The
equivalence check of the placed netlist takes the spare cells as they
stand, since they drive nothing and fall out of the comparison.

Hand-off views
--------------

``make handoff`` (flow/handoff.mk) writes the views of the three layouts
in turn, and ``make handoff_level OUTLINE=5x1``, ``OUTLINE=3x1`` or
``OUTLINE=256x256`` those of one. For each outline it takes the final database, netlist, SPEF and GDS of
the outline's layout and the sign-off run of its level in
build/signoff/LEVEL (build/signoff/bipred_eval,
build/signoff/bipred_eval_3x1 or build/signoff/bipred_eval_256x256), which must have been run on the same layout,
because the comparison checks the GDS. It then reads each mode's views back
in a top that holds the block alone and compares their worst slacks with
sign-off's. Views of a layout kept elsewhere are made by setting
``HANDOFF_DB``, ``HANDOFF_NETLIST``, ``HANDOFF_GDS`` and ``HANDOFF_SIGNOFF``
(the folder of its sign-off run) to its files and ``HANDOFF_FROM`` to
nothing. The files in build/OUTLINE/handoff are:

.. list-table:: Hand-off views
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

The cell and file names are those of the module ``bipred_eval`` in every
layout. The timing models are made from the routed layout with clocks
propagated, each from sign-off's extraction of its own corner. They carry
the block's derates, and they are characterized without an input driver,
because the top's own driver takes that place. The comment of each model
gives the mean clock arrivals from which its port budgets count. Each view
session stops unless the register or memory behind every one of the 30
clock gates is clocked and has a timed setup path in its mode, since the
shift mode holds the gates' test enables at 1.

The timing models leave out the exceptions between ``clk`` and ``ring_clk``
(the crossings through ``ring_sync``, bounded by set_max_delay with hold
cut). The top must therefore declare the two clocks asynchronous to each
other in both modes. The per-mode SDC keeps the exceptions for flat timing
with the netlist and SPEF.

Hold inside the block was timed with the block alone: sign-off reads it at
FF as +8.8 ps on the 5:1 layout, +7.1 ps on the 3:1 layout and +7.2 ps on
the 256x256 variant (runs/signoff.csv, the recorded sign-offs of
``route_14``, ``route_15`` and ``route_16``). Flat timing of the block in a
top, with the final netlist and SPEF under the top's clock driver and wires,
was not run. It can read hold inside the block some picoseconds worse than
the block alone, so a top that times the block flat must check hold on the
block's internal paths at FF and not count these margins as its own.

Estimates
---------

Some figures of the block rest on assumptions and are estimates:

.. list-table:: Estimated figures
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
       (signoff/bipred_eval.limits.toml) on top of the power that the
       macros' Liberty views give. The views charge every clock edge the
       same energy, and the macros' clocks are gated by their chip enables,
       so the views' share is an estimate too.
   * - power, static IR drop and supply current
     - rest in part on the macro power above
   * - clock insertion delay
     - measured on the router's SPEF, which differs from sign-off's own
       extraction (see each outline's clock figures)

5:1 outline (bipred_eval)
-------------------------

The 5:1 outline is sign-off level ``bipred_eval`` and its layout is run
``route_14`` (runs/route_14.rst), built with the flow, plan and settings of
release 2.2's layout ``route_11``. ``make final OUTLINE=5x1`` builds it into
build/5x1/final, and its final DEF has sha256 c69c78d1... Every figure of
this section comes from ``route_14``'s final DEF, netlist, SPEF and chain
report, from its recorded sign-off, or from its records, as each table's
source line says.

Outline
~~~~~~~

.. list-table:: Outline, run ``route_14``
   :header-rows: 1

   * - item
     - value
   * - die
     - 408.618 x 96.66 um (39,497 um2), origin at (0, 0)
   * - core
     - 404.298 x 92.34 um, from (2.16, 2.16) to (406.458, 94.5) um
   * - rows
     - 342 rows of 0.27 um, 7,487 sites of 0.054 um across the core, split
       at the macros

Source: the DIEAREA and ROW statements of build/5x1/final/bipred_eval.def,
which are those of ``route_11``'s final DEF line for line, as ``make
start_2_0`` rebuilds it into build/start_2_0/src/build/final (sha256
dea576d2...). The outline is the one fixed at RTL freeze (flow/outline.json,
*bipred_eval specification*, section "Floorplan").

Pins
~~~~

.. list-table:: Signal pins by interface, run ``route_14``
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
     - y 91.5 (``rst_n``), 7.5 (``ring_rst_n``)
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

.. list-table:: Pins by edge and layer, run ``route_14``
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

Source: the PINS section of build/5x1/final/bipred_eval.def, which holds
479 signal pins and two supply pins and is that of ``route_11``'s final DEF
byte for byte. Sign-off's ``frozen`` check holds the outline, ports, pins and
pin order to release 1.3's layout. The signal pins are those of
flow/pin_table.txt, unchanged. Every gap between neighbouring pins is a
multiple of 0.096 um. The ``orig_`` pins are all 0.096 um apart, the
``cand_`` and ``res_`` pins mostly so, and the ``win_``, ring and scan pins
are spread wider.

Supply pins
~~~~~~~~~~~

.. list-table:: Supply pin shapes, run ``route_14``
   :header-rows: 1

   * - net
     - layer
     - shapes
     - extent
     - centres (um)
   * - ``VDD``
     - M9, vertical
     - 19
     - y 2.151 to 94.509 um
     - x = 8.76 + 21.6 n, n = 0 to 18
   * - ``VSS``
     - M9, vertical
     - 19
     - y 2.151 to 94.509 um
     - x = 6.16 + 21.6 n, n = 0 to 18
   * - ``VDD``
     - M8, horizontal
     - 4
     - x 2.16 to 406.458 um
     - y = 8.76 + 21.6 n, n = 0 to 3
   * - ``VSS``
     - M8, horizontal
     - 5
     - x 2.16 to 406.458 um
     - y = 6.16 + 21.6 n, n = 0 to 4

Source: the ``VDD`` and ``VSS`` pins in the PINS section of
build/5x1/final/bipred_eval.def. The parent supplies the 19 M9 shapes of
each net.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Insertion delay and skew, run ``route_14``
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
     - 8,146
     - 296.1
     - 305.6
     - 313.6
     - 17.5
   * - ``clk``
     - SS
     - macros
     - 9
     - 211.0
     - 245.6
     - 280.0
     - 69.0
   * - ``clk``
     - SS
     - all
     - 8,155
     - 211.0
     - 305.6
     - 313.6
     - 102.7
   * - ``ring_clk``
     - SS
     - registers
     - 324
     - 187.1
     - 192.9
     - 202.5
     - 15.4
   * - ``clk``
     - FF
     - registers
     - 8,146
     - 175.5
     - 182.6
     - 189.5
     - 14.0
   * - ``clk``
     - FF
     - macros
     - 9
     - 122.5
     - 146.6
     - 171.7
     - 49.2
   * - ``clk``
     - FF
     - all
     - 8,155
     - 122.5
     - 182.6
     - 189.5
     - 67.0
   * - ``ring_clk``
     - FF
     - registers
     - 324
     - 104.0
     - 110.7
     - 120.7
     - 16.7

Source: ``make clock_report OUTLINE=5x1
CHECK_DEF=build/5x1/final/bipred_eval.def
CHECK_SPEF=build/5x1/final/bipred_eval.spef``, build/5x1/checks/clock_report_ss.log
and clock_report_ff.log.

The memories clock ahead of the registers, as planned. At FF they clock
10.9 to 60.1 ps ahead of the registers' mean, 36.0 ps on average, ``u_orig``
the least. On the router's SPEF the mean register arrival of ``clk`` lies
2.1 ps (SS) and 2.3 ps (FF) below sign-off's own extraction, and that of
``ring_clk`` 0.6 ps (SS) and 0.2 ps (FF) above it (see "Clock arrivals at
sign-off").

Clock arrivals at sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Mean register clock arrival, recorded sign-off of ``route_14``
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 307.7
     - 229.1
     - 184.9
   * - ``ring_clk``
     - 192.3
     - 140.2
     - 110.5

Source: the clocks check of ``signoff run signoff/bipred_eval.toml -j 5
--record --out build/signoff/bipred_eval``, as ``make signoff
SIGNOFF_FLAGS=--record`` runs it (runs/route_14.rst). The figures are the
same in both modes. The same check gives a register clock skew of 20.0 ps
and a clock slew of at most 22.8 ps at TT, and puts every port register
within 10.7 ps of its clock's mean arrival (``clk`` in shift at SS; 9.2 ps in
func).

Port slacks
~~~~~~~~~~~

.. list-table:: Worst port slack in func, recorded sign-off of ``route_14``
   :header-rows: 1

   * - ports
     - input setup, SS
     - input hold, FF
     - output setup, SS
     - output hold, FF
   * - north links
     - 64.0 ps (``orig_valid``)
     - 14.0 ps (``orig_data[77]``)
     - 121.0 ps (``win_ready``)
     - 49.4 ps (``orig_ready``)
   * - ``res_*``
     - 73.9 ps (``res_ready``)
     - 24.5 ps (``res_ready``)
     - 148.1 ps (``res_data[36]``)
     - 44.5 ps (``res_data[35]``)
   * - ring
     - 5,203.3 ps (``ring_in[5]``)
     - 13.3 ps (``ring_in[1]``)
     - 5,457.5 ps (``ring_out[0]``)
     - 82.3 ps (``ring_out[1]``)
   * - scan
     - 155.3 ps (``scan_in[10]``)
     - 10.7 ps (``scan_in[15]``)
     - 138.1 ps (``scan_out[0]``)
     - 63.9 ps (``scan_out[1]``)

Source: ``python3 scripts/port_slacks.py build/signoff/bipred_eval`` on the
recorded run's folder.

.. list-table:: Worst port slack in shift, recorded sign-off of ``route_14``
   :header-rows: 1

   * - ports
     - input setup, SS
     - input hold, FF
     - output setup, SS
     - output hold, FF
   * - north links
     - 2,506.0 ps (``orig_valid``)
     - 14.0 ps (``orig_data[77]``)
     - 2,563.0 ps (``win_ready``)
     - 49.4 ps (``orig_ready``)
   * - ``res_*``
     - 2,565.9 ps (``res_ready``)
     - 24.5 ps (``res_ready``)
     - 2,640.1 ps (``res_data[36]``)
     - 44.5 ps (``res_data[35]``)
   * - ring
     - 2,353.3 ps (``ring_in[5]``)
     - 13.3 ps (``ring_in[1]``)
     - 2,607.5 ps (``ring_out[0]``)
     - 82.3 ps (``ring_out[1]``)
   * - scan
     - 1,541.0 ps (``scan_en``)
     - 10.7 ps (``scan_in[15]``)
     - 2,580.1 ps (``scan_out[0]``)
     - 63.9 ps (``scan_out[1]``)

Source: ``python3 scripts/port_slacks.py build/signoff/bipred_eval --mode
shift`` on the same folder.

Hold in shift is that of func, because the same paths end at the same
registers. Apart from ``scan_en``, every scan port keeps at least
2,580.1 ps of setup slack in shift. The resets meet their bound with
762.3 ps to spare in func (``rst_n``, 833 ps) and 929.3 ps in shift
(1,000 ps), at SS, as the sign-off run's timing/func/SS/sta.tsv and
timing/shift/SS/sta.tsv give them.

Power and IR drop
~~~~~~~~~~~~~~~~~

.. list-table:: Power and static IR drop at TT, recorded sign-off of ``route_14``
   :header-rows: 1

   * - figure
     - limit
     - ``route_14``
   * - static IR drop on ``VDD``
     - 3% (21 mV)
     - 2.08% (14.6 mV)
   * - static IR drop on ``VSS``
     - 3% (21 mV)
     - 1.52% (10.6 mV)
   * - power over the workload run
     -
     - 62.28 mW
   * - of which memories, from their views and assumed
     -
     - 42.02 mW
   * - of which standard cells
     -
     - 20.26 mW
   * - supply current
     -
     - 89.0 mA

Source: the recorded sign-off of ``route_14`` (runs/route_14.rst) and
``python3 scripts/power_record.py build/signoff/bipred_eval``. The memories'
42.02 mW include the 31 mW assumed in the limits, so 11.02 mW come from
their views.

Scan chains
~~~~~~~~~~~

.. list-table:: Scan chain lengths, run ``route_14``
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - ``scan_out`` against ``scan_in``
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

Source: build/5x1/final/scan_chains.txt (``python3 scripts/scan_lengths.py
build/5x1/final/scan_chains.txt``). The chains hold 8,470 flops.

Scan enable
~~~~~~~~~~~

.. list-table:: ``scan_en`` at the scan enables in shift at SS, run ``route_14``
   :header-rows: 1

   * - scan enables
     - pins
     - worst arrival
     - required
     - slack
   * - scan flops of ``clk``
     - 8,146
     - 3,506.0 ps
     - 5,068.1 ps
     - 1,562.1 ps
   * - clock gates of ``clk``
     - 29
     - 3,416.3 ps
     - 4,920.2 ps
     - 1,503.9 ps
   * - scan flops of ``ring_clk``
     - 324
     - 2,730.7 ps
     - 4,959.9 ps
     - 2,229.1 ps
   * - clock gate of ``ring_clk``
     - 1
     - 2,401.2 ps
     - 4,779.4 ps
     - 2,378.2 ps

Source: ``make scan_enable_report OUTLINE=5x1 CLOCK_TREE=1
CHECK_DEF=build/5x1/final/bipred_eval.def
CHECK_SPEF=build/5x1/final/bipred_eval.spef``,
build/5x1/checks/scan_enable_report.log. With ``CLOCK_TREE=1`` the report
times the propagated clock trees and counts the port's delay from the mean
register arrival, as sign-off does.

Sign-off's shift timing gives ``scan_en`` a worst setup slack of 1,541.0 ps
at SS (see "Port slacks"), at the same end as the report, the clock gate of
``u_pred_2``, which clocks on an early memory branch. A top that delivers
``scan_en`` up to 1,503 ps after its 2,000 ps budget therefore still meets
the shift period at SS.

Hand-off view comparison
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Views against sign-off, hand-off views of ``route_14``
   :header-rows: 1

   * - view
     - mode
     - corner
     - check
     - view (ps)
     - sign-off (ps)
     - difference (ps)
   * - Liberty
     - func
     - SS
     - setup
     - 50.807
     - 50.899
     - -0.092
   * - Liberty
     - func
     - TT
     - setup
     - 153.734
     - 153.697
     - +0.037
   * - Liberty
     - func
     - FF
     - setup
     - 202.572
     - 203.423
     - -0.851
   * - Liberty
     - func
     - SS
     - hold
     - 20.889
     - 20.926
     - -0.037
   * - Liberty
     - func
     - TT
     - hold
     - 14.625
     - 14.614
     - +0.011
   * - Liberty
     - func
     - FF
     - hold
     - 8.765
     - 8.806
     - -0.041
   * - Liberty
     - shift
     - SS
     - setup
     - 740.591
     - 751.816
     - -11.225
   * - SDC
     - func
     - SS
     - setup
     - 50.807
     - 50.899
     - -0.092
   * - SDC
     - func
     - FF
     - hold
     - 8.765
     - 8.806
     - -0.041

Source: build/5x1/handoff/compare.txt, written by ``make handoff`` in a
clean clone of the release commit bc8b624 after its ``make signoff
SIGNOFF_FLAGS=--release`` (runs/handoff_9.rst), whose sign-off slacks are
those of the recorded run.
No view shows a negative slack that sign-off does not. Hold in the Liberty
and SDC views lies within 0.05 ps of sign-off in both modes. Setup in the
functional Liberty view lies 0.037 ps above sign-off at TT, and every other
setup figure lies at or below sign-off's, so a top that takes the block's TT
setup from the views should keep 0.04 ps of it in hand. The read-back times
the ports alone against their budgets (+64.4 ps setup at SS, +10.6 ps hold
at FF), so it lies above the block's worst slacks.

3:1 outline (bipred_eval_3x1)
-----------------------------

The 3:1 outline is sign-off level ``bipred_eval_3x1`` (limits
signoff/bipred_eval_3x1.limits.toml), and its layout is run ``route_15``
(runs/route_15.rst), with the floorplan of *bipred_eval specification*,
section "Release 2.1: the 3:1 derivative", and the flow and settings of
release 2.2's ``route_12``. ``make final OUTLINE=3x1`` builds it into
build/3x1/final, and its final DEF has sha256 2946c3dd... Every figure of
this section comes from ``route_15``'s final DEF, netlist, SPEF and chain
report, from its recorded sign-off, or from its records, as each table's
source line says. The ports, their functions and budgets, the supplies'
form, the clocks, resets, ring and scan rules are those of the sections
above.

.. image:: layout_3x1.png
   :width: 400
   :alt: routed layout of run route_15, the 3:1 outline, west to east: the ring band, window macros, interpolator, two columns of stacked prediction macros facing the evaluator band, original macro

The picture is drawn from ``route_15``'s final DEF by ``make layout_picture
OUTLINE=3x1``.

Outline
~~~~~~~

.. list-table:: Outline, run ``route_15``
   :header-rows: 1

   * - item
     - value
   * - die
     - 344.196 x 114.75 um (39,496.5 um2, 3.00:1), origin at (0, 0)
   * - core
     - 339.876 x 110.43 um, from (2.16, 2.16) to (342.036, 112.59) um
   * - rows
     - 409 rows of 0.27 um, 6,294 sites of 0.054 um across the core, split
       at the macros

Source: the DIEAREA and ROW statements of build/3x1/final/bipred_eval.def.
flow/outline_3x1.json holds the outline, and scripts/check_outline.py holds
the floorplan and the final DEF to it.

Pins
~~~~

.. list-table:: Signal pins by interface, run ``route_15``
   :header-rows: 1

   * - interface
     - edge
     - layer
     - pins
     - position along the edge (um)
   * - window writes
     - north
     - M5
     - 132
     - x 57.9 to 115.0
   * - candidate descriptors
     - north
     - M5
     - 66
     - x 136.0 to 185.6
   * - original blocks
     - north
     - M5
     - 162
     - x 298.2 to 313.7
   * - ranked results
     - south
     - M5
     - 66
     - x 233.6 to 240.3
   * - clocks
     - west
     - M4
     - 2
     - y 45.4 (``clk``), 23.3 (``ring_clk``)
   * - resets
     - west
     - M4
     - 2
     - y 100.5 (``rst_n``), 16.5 (``ring_rst_n``)
   * - register ring
     - west
     - M4
     - 16
     - y 16.2 to 21.2
   * - scan
     - west
     - M4
     - 33
     - y 11.3 to 103.5

Source: the PINS section of build/3x1/final/bipred_eval.def, which holds
479 signal pins and two supply pins: 360 on M5 on the north edge, 66 on M5
on the south edge and 53 on M4 on the west edge. Each interface keeps the
layers, shapes, spacing and order along its edge of the 5:1 outline and is
moved whole along its edge (flow/floorplan.py writes the table into
build/3x1/flow/floorplan/pin_table.txt). Sign-off's ``frozen`` check holds
the ports and the order along each edge to release 2.0's layout. The east
edge carries no pin.

Supply pins
~~~~~~~~~~~

.. list-table:: Supply pin shapes, run ``route_15``
   :header-rows: 1

   * - net
     - layer
     - shapes
     - extent
     - centres (um)
   * - ``VDD``
     - M9, vertical
     - 16
     - y 2.151 to 112.599 um
     - x = 8.76 + 21.6 n, n = 0 to 15
   * - ``VSS``
     - M9, vertical
     - 16
     - y 2.151 to 112.599 um
     - x = 6.16 + 21.6 n, n = 0 to 15
   * - ``VDD``
     - M8, horizontal
     - 5
     - x 2.16 to 342.036 um
     - y = 8.76 + 21.6 n, n = 0 to 4
   * - ``VSS``
     - M8, horizontal
     - 5
     - x 2.16 to 342.036 um
     - y = 6.16 + 21.6 n, n = 0 to 4

Source: the ``VDD`` and ``VSS`` pins in the PINS section of
build/3x1/final/bipred_eval.def. The parent supplies the 16 M9 shapes of
each net.

The figures of the outline, pin and supply pin tables were measured again on
``route_15``'s final DEF and are those of release 2.2's ``route_12``, and
every pin lies where build/3x1/flow/floorplan/pin_table.txt places it.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Insertion delay and skew, run ``route_15``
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
     - 8,146
     - 291.6
     - 302.5
     - 310.4
     - 18.8
   * - ``clk``
     - SS
     - macros
     - 9
     - 200.9
     - 207.8
     - 220.2
     - 19.3
   * - ``ring_clk``
     - SS
     - registers
     - 324
     - 216.1
     - 222.1
     - 228.7
     - 12.7
   * - ``clk``
     - FF
     - registers
     - 8,146
     - 167.8
     - 184.9
     - 194.9
     - 27.2
   * - ``clk``
     - FF
     - macros
     - 9
     - 111.3
     - 119.8
     - 131.6
     - 20.3
   * - ``ring_clk``
     - FF
     - registers
     - 324
     - 120.9
     - 127.7
     - 136.1
     - 15.2

Source: ``make clock_report OUTLINE=3x1
CHECK_DEF=build/3x1/final/bipred_eval.def
CHECK_SPEF=build/3x1/final/bipred_eval.spef``, build/3x1/checks/clock_report_ss.log
and clock_report_ff.log. At FF the memories clock 53.3 to 73.6 ps ahead of
the registers' mean, 65.1 ps on average.

Clock arrivals at sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Mean register clock arrival, recorded sign-off of ``route_15``
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 302.7
     - 227.9
     - 185.6
   * - ``ring_clk``
     - 221.0
     - 161.3
     - 127.4

Source: the clocks check of ``signoff run signoff/bipred_eval_3x1.toml -j 5
--record`` (runs/route_15.rst), the same in both modes. The same check gives
a register clock skew of 29.0 ps and a clock slew of at most 23.1 ps at TT,
and puts every port register within 18.2 ps of its clock's mean arrival (in
shift; 9.8 ps in func). The top should take these means as the block's
clock latency.

Port slacks
~~~~~~~~~~~

.. list-table:: Worst port slack in func, recorded sign-off of ``route_15``
   :header-rows: 1

   * - ports
     - input setup, SS
     - input hold, FF
     - output setup, SS
     - output hold, FF
   * - north links
     - 61.3 ps (``orig_valid``)
     - 8.4 ps (``win_data[0]``)
     - 138.2 ps (``cand_ready``)
     - 51.6 ps (``cand_ready``)
   * - ``res_*``
     - 61.5 ps (``res_ready``)
     - 19.1 ps (``res_ready``)
     - 157.5 ps (``res_data[31]``)
     - 50.0 ps (``res_data[63]``)
   * - ring
     - 5,187.9 ps (``ring_in[5]``)
     - 15.1 ps (``ring_in[7]``)
     - 5,440.9 ps (``ring_out[0]``)
     - 76.7 ps (``ring_out[7]``)
   * - scan
     - 124.5 ps (``scan_in[7]``)
     - 7.3 ps (``scan_in[4]``)
     - 162.5 ps (``scan_out[12]``)
     - 45.9 ps (``scan_out[0]``)

Source: ``python3 scripts/port_slacks.py build/signoff/bipred_eval_3x1``
on the recorded run's folder.

.. list-table:: Worst port slack in shift, recorded sign-off of ``route_15``
   :header-rows: 1

   * - ports
     - input setup, SS
     - input hold, FF
     - output setup, SS
     - output hold, FF
   * - north links
     - 2,503.3 ps (``orig_valid``)
     - 8.4 ps (``win_data[0]``)
     - 2,580.2 ps (``cand_ready``)
     - 51.6 ps (``cand_ready``)
   * - ``res_*``
     - 2,553.5 ps (``res_ready``)
     - 19.1 ps (``res_ready``)
     - 2,649.5 ps (``res_data[31]``)
     - 50.0 ps (``res_data[63]``)
   * - ring
     - 2,337.9 ps (``ring_in[5]``)
     - 15.1 ps (``ring_in[7]``)
     - 2,590.9 ps (``ring_out[0]``)
     - 76.7 ps (``ring_out[7]``)
   * - scan
     - 1,662.5 ps (``scan_en``)
     - 7.3 ps (``scan_in[4]``)
     - 2,604.5 ps (``scan_out[12]``)
     - 45.9 ps (``scan_out[0]``)

Source: ``python3 scripts/port_slacks.py build/signoff/bipred_eval_3x1
--mode shift``. The resets meet their bound at SS with 771.6 ps to spare in
func (``rst_n``, 833 ps) and 938.6 ps in shift (1,000 ps), as the run's
timing/func/SS/sta.tsv and timing/shift/SS/sta.tsv give them.

Power and IR drop
~~~~~~~~~~~~~~~~~

.. list-table:: Power and static IR drop at TT, recorded sign-off of ``route_15``
   :header-rows: 1

   * - figure
     - limit
     - ``route_15``
   * - static IR drop on ``VDD``
     - 3% (21 mV)
     - 2.06% (14.4 mV)
   * - static IR drop on ``VSS``
     - 3% (21 mV)
     - 1.79% (12.5 mV)
   * - power over the workload run
     -
     - 62.11 mW
   * - of which memories, from their views and assumed
     -
     - 42.23 mW
   * - of which standard cells
     -
     - 19.88 mW
   * - supply current
     -
     - 88.7 mA

Source: the recorded sign-off of ``route_15`` (runs/route_15.rst) and
``python3 scripts/power_record.py build/signoff/bipred_eval_3x1 --netlist
build/3x1/final/bipred_eval.v --limits signoff/bipred_eval_3x1.limits.toml``.
The memories' 42.23 mW include the 31 mW assumed in the limits.

Scan chains
~~~~~~~~~~~

.. list-table:: Scan chain lengths, run ``route_15``
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - ``scan_out`` against ``scan_in``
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

Source: build/3x1/final/scan_chains.txt (``python3 scripts/scan_lengths.py
build/3x1/final/scan_chains.txt``). The chains hold 8,470 flops in the order
of the derivative's own placement, which the chain report gives.

Scan enable
~~~~~~~~~~~

.. list-table:: ``scan_en`` at the scan enables in shift at SS, run ``route_15``
   :header-rows: 1

   * - scan enables
     - pins
     - worst arrival
     - required
     - slack
   * - scan flops of ``clk``
     - 8,146
     - 3,230.4 ps
     - 5,065.4 ps
     - 1,835.0 ps
   * - clock gates of ``clk``
     - 29
     - 3,228.3 ps
     - 4,886.5 ps
     - 1,658.2 ps
   * - scan flops of ``ring_clk``
     - 324
     - 2,902.9 ps
     - 4,994.1 ps
     - 2,091.2 ps
   * - clock gate of ``ring_clk``
     - 1
     - 2,525.6 ps
     - 4,791.6 ps
     - 2,266.0 ps

Source: ``make scan_enable_report OUTLINE=3x1 CLOCK_TREE=1
CHECK_DEF=build/3x1/final/bipred_eval.def
CHECK_SPEF=build/3x1/final/bipred_eval.spef``. Sign-off gives 1,662.5 ps
(see "Port slacks"), at the same end, the clock gate of ``u_win_l1_odd``.

Hand-off view comparison
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Views against sign-off at SS, TT and FF, hand-off views of ``route_15``
   :header-rows: 1

   * - view
     - setup against sign-off
     - hold against sign-off
   * - Liberty, func
     - 0.892 ps below to 1.112 ps above
     - 0.060 ps below to 0.020 ps above
   * - Liberty, shift
     - 6.787 to 13.511 ps below
     - 0.060 ps below to 0.020 ps above
   * - SDC, func
     - 0.892 ps below to 1.220 ps above
     - 0.060 ps below to 0.020 ps above
   * - SDC, shift
     - 6.787 to 13.511 ps below
     - 0.060 ps below to 0.020 ps above

Source: build/3x1/handoff/compare.txt, written by ``make handoff`` in the
clone of the release commit (runs/handoff_9.rst). No view shows a negative
slack that sign-off does not. The functional views read setup above
sign-off's at FF and TT, the Liberty view by 1.112 ps at FF and the SDC view
by 1.220 ps at TT, so a top should take the functional views' setup 1.3 ps
short. Hold in every view lies within 0.06 ps of sign-off's.

Variant with two 256x256 prediction macros (bipred_eval_256x256)
----------------------------------------------------------------

The variant is sign-off level ``bipred_eval_256x256`` (limits
signoff/bipred_eval_256x256.limits.toml), and its layout is run ``route_16``
(runs/route_16.rst), with the floorplan of *bipred_eval specification*,
section "Release 2.2: two 256x256 prediction macros", and the flow and
settings of release 2.2's ``route_13``. ``make final OUTLINE=256x256`` builds
it into build/256x256/final, and its final DEF has sha256 cee71d20... It
takes release 2.0's place unchanged: the die, core, rows, signal pins and
supply pins are those of the 5:1 outline above (sections "Outline", "Pins"
and "Supply pins" of the 5:1 outline), which sign-off's ``frozen`` check
holds to ``route_11``. The PINS section of ``route_16``'s final DEF is that
of ``route_14``'s and ``route_11``'s byte for byte (all 481 pins equal).
Every other figure of this section comes from ``route_16``'s final DEF,
netlist, SPEF and chain report, from its recorded sign-off, or from its
records, as each table's source line says. The ports, their functions and
budgets, the supplies' form, the clocks, resets, ring and scan rules are
those of the sections above.

.. image:: layout_256x256.png
   :width: 600
   :alt: routed layout of run route_16, the variant in the 5:1 outline, west to east: the ring band, window macros, interpolator, u_pred_l0 and u_pred_l1 facing across the evaluator band, original macro

The picture is drawn from ``route_16``'s final DEF by ``make layout_picture
OUTLINE=256x256``.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Insertion delay and skew, run ``route_16``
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
     - 8,132
     - 299.0
     - 309.3
     - 315.2
     - 16.2
   * - ``clk``
     - SS
     - macros
     - 7
     - 211.5
     - 226.7
     - 262.6
     - 51.1
   * - ``ring_clk``
     - SS
     - registers
     - 324
     - 189.2
     - 197.1
     - 209.0
     - 19.8
   * - ``clk``
     - FF
     - registers
     - 8,132
     - 174.6
     - 187.3
     - 193.9
     - 19.3
   * - ``clk``
     - FF
     - macros
     - 7
     - 123.2
     - 134.6
     - 157.2
     - 33.9
   * - ``ring_clk``
     - FF
     - registers
     - 324
     - 103.7
     - 112.2
     - 122.6
     - 18.9

Source: ``make clock_report OUTLINE=256x256
CHECK_DEF=build/256x256/final/bipred_eval.def
CHECK_SPEF=build/256x256/final/bipred_eval.spef``, build/256x256/checks/clock_report_ss.log
and clock_report_ff.log. At FF the memories clock 30.1 to 64.1 ps ahead of
the registers' mean, ``u_orig`` the least, on a branch of its own.

Clock arrivals at sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Mean register clock arrival, recorded sign-off of ``route_16``
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 310.9
     - 232.9
     - 188.9
   * - ``ring_clk``
     - 195.7
     - 142.2
     - 111.6

Source: the clocks check of ``signoff run signoff/bipred_eval_256x256.toml
-j 5 --record`` (runs/route_16.rst), the same in both modes. The same check
gives a register clock skew of 19.9 ps and a clock slew of at most 24.0 ps
at TT, and puts every port register within 12.6 ps of its clock's mean
arrival (in shift at FF; 11.9 ps in func). The top should take these means
as the block's clock latency.

Port slacks
~~~~~~~~~~~

.. list-table:: Worst port slack in func, recorded sign-off of ``route_16``
   :header-rows: 1

   * - ports
     - input setup, SS
     - input hold, FF
     - output setup, SS
     - output hold, FF
   * - north links
     - 80.9 ps (``orig_valid``)
     - 8.4 ps (``cand_valid``)
     - 145.2 ps (``win_ready``)
     - 46.3 ps (``orig_ready``)
   * - ``res_*``
     - 59.9 ps (``res_ready``)
     - 20.8 ps (``res_ready``)
     - 153.1 ps (``res_data[9]``)
     - 45.3 ps (``res_data[48]``)
   * - ring
     - 5,214.8 ps (``ring_in[6]``)
     - 9.4 ps (``ring_in[6]``)
     - 5,450.8 ps (``ring_out[1]``)
     - 91.1 ps (``ring_out[3]``)
   * - scan
     - 138.0 ps (``scan_in[13]``)
     - 10.5 ps (``scan_in[15]``)
     - 150.3 ps (``scan_out[8]``)
     - 61.3 ps (``scan_out[0]``)

Source: ``python3 scripts/port_slacks.py build/signoff/bipred_eval_256x256``
on the recorded run's folder. In shift every port keeps over 2.3 ns of
setup but ``scan_en``, 1,799.9 ps (``--mode shift``), with the hold slacks
of func.

Power and IR drop
~~~~~~~~~~~~~~~~~

.. list-table:: Power and static IR drop at TT, recorded sign-off of ``route_16``
   :header-rows: 1

   * - figure
     - limit
     - ``route_16``
   * - static IR drop on ``VDD``
     - 3% (21 mV)
     - 2.04% (14.3 mV)
   * - static IR drop on ``VSS``
     - 3% (21 mV)
     - 1.96% (13.7 mV)
   * - power over the workload run
     -
     - 65.89 mW
   * - of which memories, from their views and assumed
     -
     - 45.83 mW
   * - of which standard cells
     -
     - 20.06 mW

Source: the recorded sign-off of ``route_16`` (runs/route_16.rst) and
``python3 scripts/power_record.py build/signoff/bipred_eval_256x256 --netlist
build/256x256/final/bipred_eval.v --limits
signoff/bipred_eval_256x256.limits.toml``. The memories' 45.83 mW include
the 35 mW assumed in the limits, 8 mW of it for each 256x256 macro (an
estimate).

Scan chains
~~~~~~~~~~~

.. list-table:: Scan chain lengths, run ``route_16``
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - ``scan_out`` against ``scan_in``
   * - 0 to 6, 8 to 13
     - ``clk``
     - 542
     - true
   * - 7, 14
     - ``clk``
     - 543
     - inverted
   * - 15
     - ``ring_clk``
     - 324
     - true

Source: build/256x256/final/scan_chains.txt (``python3
scripts/scan_lengths.py build/256x256/final/scan_chains.txt``). The chains
hold 8,456 flops, 14 fewer than the 5:1 layout's, in the order of the
variant's own placement, which the chain report gives.

Scan enable
~~~~~~~~~~~

.. list-table:: ``scan_en`` at the scan enables in shift at SS, run ``route_16``
   :header-rows: 1

   * - scan enables
     - pins
     - worst arrival
     - required
     - slack
   * - scan flops of ``clk``
     - 8,132
     - 3,198.4 ps
     - 5,071.0 ps
     - 1,872.6 ps
   * - clock gates of ``clk``
     - 27
     - 3,096.8 ps
     - 4,884.4 ps
     - 1,787.5 ps
   * - scan flops of ``ring_clk``
     - 324
     - 2,762.9 ps
     - 4,955.7 ps
     - 2,192.7 ps
   * - clock gate of ``ring_clk``
     - 1
     - 2,399.8 ps
     - 4,780.9 ps
     - 2,381.1 ps

Source: ``make scan_enable_report OUTLINE=256x256 CLOCK_TREE=1
CHECK_DEF=build/256x256/final/bipred_eval.def
CHECK_SPEF=build/256x256/final/bipred_eval.spef``. Sign-off gives 1,799.9 ps
(see "Port slacks"), at the same end, the clock gate of ``u_pred_l1``.

Hand-off view comparison
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Views against sign-off at SS, TT and FF, hand-off views of ``route_16``
   :header-rows: 1

   * - view
     - setup against sign-off
     - hold against sign-off
   * - Liberty, func
     - 0.332 ps below to 2.172 ps above
     - 0.004 to 0.030 ps above
   * - Liberty, shift
     - 4.752 to 8.278 ps below
     - 0.004 to 0.030 ps above
   * - SDC, func
     - 0.332 ps below to 0.965 ps above
     - 0.004 to 0.030 ps above
   * - SDC, shift
     - 4.752 to 8.278 ps below
     - 0.004 to 0.030 ps above

Source: build/256x256/handoff/compare.txt, written by ``make handoff`` in
the clone of the release commit (runs/handoff_9.rst). No view shows a
negative slack that sign-off does not. The functional Liberty view reads
setup 2.172 ps above sign-off at TT and the functional SDC view 0.965 ps, so
a top should take the functional views' setup 2.2 ps short. Hold in every
view lies up to 0.030 ps above sign-off's.

The three layouts of release 2.3
--------------------------------

The three layouts of release 2.3 carry one function and one set of ports
and constraints. The table sets them side by side. Each column head names
the run, and a row that sign-off does not measure names the script that did.
The picture of ``route_14`` (doc/layout.png) is at the head of the README,
and those of ``route_15`` and ``route_16`` are in the sections of their
layouts above.

.. list-table::
   :header-rows: 1

   * - figure, sign-off at TT on the workload unless named
     - 5:1 (``route_14``)
     - 3:1 (``route_15``)
     - variant, two 256x256 prediction macros (``route_16``)
   * - outline and die
     - 408.618 x 96.66 um, 39,497 um2
     - 344.196 x 114.75 um, 39,496.5 um2
     - 408.618 x 96.66 um, 39,497 um2 (the 5:1 outline's)
   * - starting utilization (scripts/check_outline.py)
     - 54.87%
     - 54.59%
     - 52.94%
   * - macros; macro area (prediction macros)
     - nine; 13,398 um2 (four fakeram7_64x256, 6,224 um2)
     - nine; 13,398 um2 (the same)
     - seven; 12,760 um2 (two fakeram7_256x256, 5,586 um2)
   * - macro arrangement
     - nine macros in a row: two facing window pairs, the prediction macros
       in two facing pairs on the north edge over the evaluator, ``u_orig``
     - two facing window pairs, the prediction macros stacked two high in
       two columns facing across a 35.9 um evaluator band (upper macros
       upside down), ``u_orig``
     - seven macros in a row: two facing window pairs, ``u_pred_l0`` and
       ``u_pred_l1`` upside down on the north edge facing across a 98.1 um
       evaluator band, ``u_orig``
   * - wire length (sign-off)
     - 418,174 um
     - 417,251 um
     - 402,664 um
   * - kill register to the farthest prediction and original issue
       registers (Manhattan, scripts/wire_report.py)
     - 160.5 um; 161.1 um
     - 24.1 um; 55.3 um
     - 47.2 um; 131.0 um
   * - longest prediction read net; longest operand net from capture to
       ``bi_average`` (routed, scripts/wire_report.py)
     - 14.2 um; 116.6 um
     - 86.4 um; 51.9 um
     - 72.8 um; 75.7 um
   * - setup at SS, func; E7 loop at SS
     - +50.9 ps; +85.3 ps
     - +44.3 ps; +76.3 ps
     - +56.8 ps; +114.4 ps
   * - kill register to the macros' read pins and clock gate enables at SS
       (loop report)
     - +134.3 ps
     - +96.1 ps
     - +124.9 ps
   * - hold at FF
     - +8.8 ps
     - +7.1 ps
     - +7.2 ps
   * - SLVT share of the block; of the E7 loop
     - 15.5%; 11.7%
     - 8.6%; 4.6%
     - 24.1%; 15.0%
   * - placed cells; registers
     - 48,040; 8,470
     - 47,206; 8,470
     - 47,496; 8,456
   * - power in mW; energy per CU (power x 1,320 cycles x 833 ps)
     - 62.28; 68.5 nJ
     - 62.11; 68.3 nJ
     - 65.89; 72.4 nJ
   * - static IR drop, VDD / VSS
     - 2.08% / 1.52%
     - 2.06% / 1.79%
     - 2.04% / 1.96%
