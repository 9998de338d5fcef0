# cells the layout steps may not use; SDFH stays free for repair of the scan flops
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_R
