Global route step and split constraints
=======================================

Two open items of release 1.2's review changed the flow without changing
its result.

flow/route.tcl, the global route's pre-hook, renamed the flow's
``repair_timing_helper`` so that every stock call took
``HOLD_REPAIR_ARGS``, a change that no flow setting showed. No flow variable
carries extra options to that repair, so flow/route.tcl is now the global
route step itself, run through the flow's ``run`` target as
flow/place_repair.tcl is: it loads 4_cts.odb, keeps the hook's clock layers
and delay cells, and runs the stock step's global route, design repair,
timing repair (with ``HOLD_REPAIR_ARGS`` written out), antenna repair and
guides in the stock order. Power recovery is off in this flow, so its empty
incremental route is left out.

flow/handoff_views.tcl held the driving cells back by redefining
``set_driving_cell``, and flow/read_views.tcl reworked the port delays by
redefining ``set_input_delay`` and ``set_output_delay``. The input drivers
now stand in constraints/drivers.sdc and the rest of each mode in
constraints/func_timing.sdc and shift_timing.sdc; constraints/func.sdc and
shift.sdc source the drivers and then the mode's file, so synthesis, the
flow and sign-off read what they read before. The hand-off sessions read the
mode's file, write the timing model and then read drivers.sdc. The read-back
takes the port delay lines out of the view SDC's text and sets each delay
with the same arguments, shifted by the reference register's clock arrival
as before, since no SDC command can add that arrival. No SDC command is
redefined anywhere.

Both were checked on a whole layout of release 1.2's netlist
(``make final LAYOUT_VARIANT=base``, six threads), before the changes
(commit 6f7d55e) and after them, in one working tree:

==========================================  ========================  ========================
figure                                      before                    after
==========================================  ========================  ========================
final DEF sha256                            2ebb1622...               2ebb1622...
final netlist, SPEF, synthesized netlist    --                        the same bytes
4_cts.odb, 5_1_grt.odb, 5_route.odb         --                        the same bytes
hold buffers: scan link / SRAM / other      151 / 830 / 1,212         151 / 830 / 1,212
sign-off setup / hold, worst (slack run)    +42.4 / +8.6 ps           +42.4 / +8.6 ps
make handoff, build/handoff/compare.txt     PASS                      the same lines
make final LAYOUT_VARIANT=base              330 s                     352 s
==========================================  ========================  ========================

Run alone on the same 4_cts.odb, the new global route step wrote the same
5_1_grt.odb (sha256 4ba254b0...) and route.guide as the stock step with the
hook, and its log shows the same repair command line. The GDS differs only
in its time stamps. In sign-off's slack run the constraints as read differ
only in the order of two memory derates in shift at SS, and its sdc,
constrained and exceptions checks gave the same items and figures. The hand-off's Liberty views, LEF,
view SDCs and read-back slacks are the same; the sign-off run that the
comparison reads was one of ``slack`` and ``lvs``, since a run without the
GDS check gives the comparison no GDS to match. The run times are rough:
another sign-off ran on the machine at the time.

Sign-off's report hashes the two mode files, which now only source the
other three; the content of drivers.sdc and the ``*_timing.sdc`` files is not
in its input hashes.
