Trial of the 1.2 GHz grade
==========================

Run ``place_4`` took the RTL of release 1.3, unchanged, through synthesis and
timing-repaired placement with ``clk`` at 833 ps and 25 ps of setup
uncertainty, scan flops, clock gates and 5% OCV in, with the flow of release
1.3 at six threads (commit 1271840 with the placement triage target). It went
on through the clock tree and global route to see what the tree costs. The
paths were read at SS with the functional constraints as sign-off reads them
(``scan_en`` held at 0), ideal clocks and placement parasitics, and triaged
by unit and class with ``make trial_paths`` (flow/trial_paths.tcl and
``scripts/timing_triage.py --report``).

Synthesis reported the clock missed by 63 ps by its estimate of the layout,
with the latest path from ``u_interp_filter.vertical_fy`` to a vertical tap
filter's result register (45,284 cells, 8,200 registers, 19,656 um2).

Paths before the placement repair
---------------------------------

Endpoints under 100 ps of setup slack on the detailed placement before the
repair step (3_5_place_dp):

::

    start_unit         end_unit           class     count  worst_ps
    u_interp_fetch     u_interp_filter    reg>reg   78     -43.10
    u_interp_filter    u_interp_filter    reg>reg   96     -35.90
    u_satd_4x4         u_cost_accumulate  reg>reg   13     -6.50
    u_satd_4x4         u_satd_4x4         reg>reg   91     -3.30
    u_bi_average       u_satd_4x4         reg>reg   68     5.70
    u_cu_control       u_cu_control       reg>reg   118    17.90
    u_orig_store       port               reg>port  1      45.50
    u_cost_accumulate  u_ring_sync        reg>reg   6      46.00

The two worst groups are the tap filters' result registers, horizontal
(from the fetch's sample registers) and vertical (from the row buffer). Their
paths run the phase decode, the plane select, six levels of carry-save
compression written by hand and the final add in one cycle, about 780 ps of
cells and wire at SS. The SATD paths into ``row`` and ``column`` are chains
of full-adder cells with 11 carry stages. Into the accumulator the worst path
starts at ``u_satd_4x4.satd[0]``, whose buffer drives 24 fF.

After the repair the worst setup slack was +8.6 ps, with 24.5% of the
49,796 cells SLVT. The E7 loop report on that placement:

::

    accumulator to accumulator        56.1  u_cost_accumulate.kill_valid$_DFF_P_/D
    into the accumulator              16.3  u_cost_accumulate.kill_valid$_DFF_P_/D
    out of the accumulator            56.1  u_cost_accumulate.kill_valid$_DFF_P_/D
    kill to issue registers          207.6  u_orig_store.read_addr[1]$_DFFE_PP_/D
    E7 loop                            751       123   16.4%

Clock tree and global route
---------------------------

With the tree built the worst path was the vertical filter again:

::

    The worst path runs from u_interp_filter.row_buffer\[0\]\[3\]$_DFF_P_/CLK to
    u_interp_filter.g_vertical\[0\].u_tap_filter.result\[13\]$_DFF_P_/D, with slack -125.940.
    It needs a period of 958.940 of clk.

The repair after the tree judged its target out of reach and stopped
early. The loss of 134 ps on these paths from placement to the tree was not
traced further, since the change below removes them. At
global route the worst end was ``scan_en`` at a window macro's clock gate
(-90.0 ps), and global route left 4 gcell edges over capacity on M6.

The layout's constraints leave ``scan_en`` free, so that shift paths get
hold repair, and so they held its setup to the 833 ps period at every scan
enable and clock gate. Before the placement repair this was the worst end
of all (-326.9 ps at ``u_orig_skid.u_skid_gate.u_icg/SE``), and the repair
spent sizing, SLVT and buffers on it. Sign-off holds ``scan_en`` at 0 in
functional mode, and it switches only in shift at 5 ns.

Conclusions
-----------

* The tap filters' results are confirmed as the paths to change: they are
  the worst before and after the tree, and synthesis names them.
* The E7 loop, bi-average into ``satd_4x4`` and the SATD stages are within
  about 10 ps of meeting before the repair step. They are judged again on
  the netlist without the filter paths (``place_5``) before any change.
* The kill reaches the issue registers with 207.6 ps to spare, so no
  register copies are needed beside the prediction macros.
* The layout's constraints cut the setup from ``scan_en``, keeping its hold.

Not checked: hold was not read at this stage, and no detailed route was
made.
