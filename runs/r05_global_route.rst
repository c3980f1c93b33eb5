r05: global routing
===================

``flow/route.tcl`` ran global routing on the database of r04 on M2 to M7,
with the M7 reservation in place. It ended with congestion::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              826456        223104           27.00%             4 /  1 / 24
   M3             1157107        607929           52.54%             0 /  6 / 10485
   M4              887948        202164           22.77%             8 /  1 / 99
   M5              974172        462371           47.46%             0 /  8 / 14271
   M6              744201        143278           19.25%             2 /  1 / 128
   M7              474666        191329           40.31%             0 /  5 / 3518
   Total          5064550       1830175           36.14%            14 / 22 / 28525
   [WARNING GRT-0115] Global routing finished with congestion.

The timing report after global routing then stopped with a segmentation
fault (signal 11). The overflow is all on the vertical layers M3, M5 and M7.
Detailed routing was not started, because the flow starts it only with no
overflow. Not yet done: reading the congestion map against the macro
channels, where the 256-bit line-buffer buses and the macros' pins on their
facing edges meet the reserved M7 stripes.
