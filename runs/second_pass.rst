=============================
Second Pass: Partitions
=============================

The lane and the combine were built again from their placed databases with
each SRAM's clock pins on a buffer of their own (runs/sram_clock_and_west_region.rst),
routed to GDS and hand-off views, and signed off in full. Both read
SIGNOFF PASS. Figures are from the final layouts (``make report-LEVEL
REPORT_STAGE=final PARASITICS=spef`` and the sign-off runs recorded in
runs/signoff.csv), against the first pass (runs/route_first_pass.rst).

==============================  ==============  ==============  ==============  ==============
Figure                          Lane, first     Lane, second    Combine, first  Combine, second
==============================  ==============  ==============  ==============  ==============
Setup at SS (sign-off)          +13.8 ps        +13.4 ps        +5.1 ps         +7.2 ps
Hold (sign-off)                 +4.1 ps         +2.9 ps         -20.0 ps        +2.1 ps
Port skew at SS (limit 46.9)    69 ps           18.2 ps         128 ps          10.1 ps
Cells                           25,945          24,048          22,675          21,430
Utilization (target 52 / 54)    56.9%           54.7%           58.3%           56.7%
SLVT share                      17.7%           19.0%           12.0%           12.6%
Static IR drop (limit 1.0%)     0.57%           0.82%           0.45%           0.45%
Power at SS                     40.7 mW         40.6 mW         24.5 mW         24.4 mW
Router markers                  0               0               0               0
Sign-off                        OPEN            PASS            OPEN            PASS
==============================  ==============  ==============  ==============  ==============

The lane's worst IR drop now lies at an SRAM clock buffer beside the east
SRAM column (5.2 mV), within the partition's 1.0% share.

Both detailed routes took five to six router iterations at four threads
(about 80 minutes each), against the first pass's three.

The utilization targets are still missed. Of the lane's 2,268 hold buffers,
1,474 sit on scan inputs, and of the combine's 2,295, 1,898: each chain is
stitched by place after global placement, before the tree exists, so
neighbouring flops on different clock leaves meet on a direct output-to-SI
path that misses hold by the leaves' skew. Ordering each chain by clock leaf
after the tree is the next step; it was not run in this pass.
