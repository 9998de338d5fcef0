# scan_en tree, then the spare clusters
source $::env(FLOW_DIR)/scan_enable.tcl
source $::env(FLOW_DIR)/spares.tcl
