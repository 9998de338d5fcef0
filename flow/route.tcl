# the clock spine and its branches stay on M6 and M7; nets at the registers
# keep the signal layers
set_routing_layers -clock M6-M7
