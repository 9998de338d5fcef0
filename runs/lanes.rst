Lane count
==========

LANES sets the interpolator's width and is chosen after the trial placement
to bring placed cells nearest the planned 50,000, hold and repair buffers
included. Both values were taken through synthesis and timing-repaired
placement on the designed floorplan, with the same constraints and flow
(runs ``place_2`` at four lanes and ``lanes_6`` at six).

==============================  ==============  ==============
Figure                          LANES = 4       LANES = 6
==============================  ==============  ==============
synthesized cells               32,527          38,304
registers                       7,276           8,871
placed standard cells           36,058          42,013
core (um)                       380.8 x 92.3    404.3 x 92.3
starting utilization            54.0%           54.0%
worst setup slack at SS         +31.2 ps        +67.3 ps
SLVT share of cells             5.5%            7.2%
cycles per CU (workload run)    1,690           1,320
==============================  ==============  ==============

Six lanes place about 8,000 cells short of 50,000 and four lanes about
14,000 short, so LANES is 6. The design is smaller than the plan's estimate of
7,000 to 8,000 um2 of cells (6,589 um2 at six lanes), because the
distributed-arithmetic filters came out smaller than assumed. The outline at
six lanes is 404.3 x 92.3 um, an aspect of 4.4:1.

At six lanes a block takes 69 cycles, not 368 / 6 = 62, because a window
segment cannot span two rows; the specification states this departure. The
workload run measures 1,320 cycles per CU against the limit of 1,800.
