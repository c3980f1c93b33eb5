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
fault (signal 11). The overflow is all on the vertical layers M3, M5 and M7,
at x 60 to 120 um and 160 to 220 um, y 80 to 120 um: the lower half of both
line-buffer pairs and their channels, where the 256-bit buses and the
macros' pins meet the reserved M7 stripes. The placement also handed over
scan_en as one net of 17,787 loads, which repair_design chained through 38
BUFx16f buffers (2.1 ns); with scan_en free, setup at SS after global routing
read -2,088 ps over 16,375 endpoints.

A separate global-routing test on the same database, with 0.10 of each layer
held back instead of 0.25 and no double-spacing rule on the clock nets,
reached no overflow in 11 minutes 36 seconds (wirelength 1,186,016 um).
route.tcl now uses that setting and fills with LVT, RVT and SLVT cells (a
first detailed-routing probe stopped at fill, which had LVT cells only). The
placement script now splits scan_en into buffered groups of 32 loads before
placement. Detailed routing was not started in this session: there is no
DRC count, no routed GDS and no routed timing.
