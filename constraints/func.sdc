# input drivers
# They stand in a file of their own, since the hand-off views read them only
# once the timing models are written (flow/handoff_views.tcl).
source constraints/drivers.sdc

# clocks, ports and exceptions
source constraints/func_timing.sdc
