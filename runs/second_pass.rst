=============================
Second Pass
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

Top
===

The top was built again on the partitions' final views with the register
block held in the west region, the leaf balance of its tree, no hold repair
after the tree (runs/sram_clock_and_west_region.rst) and four router
iterations. The router's own counts per iteration:

====================  ==========  ==========
Iteration             First pass  Second pass
====================  ==========  ==========
Global route overflow 2,122       1,176
0                     29,933      16,384
1                     15,850      5,716
2                     not run     5,242
3                     not run     3,644
====================  ==========  ==========

Its full sign-off run fails routing, LVS (223 shorts of the unfinished
route), slack, electrical, clocks and IR drop, each item listed in
signoff/pending. Setup misses only on 15 scan-input paths timed in the
functional mode (-92.7 ps, scan_in[17] to u_lane3/scan_in[1]); hold, never
repaired, misses by up to 105 ps at FF on 1,624 endpoints. Structure,
crossings, equivalence, the RTL comparison, gate-level simulation, bench,
coverage and power pass. The top has 18,036 cells, 6.2% of them SLVT, and
its register port now reads 261.6 ps out and 167.5 ps in.

The project's own checks ran on the final netlists (``make own-checks``):
the scan flush passes through all 24 chains, the reset simulation sees no
unknown output, utilization and SLVT share read as in the tables above, and
flat timing and the flat clock tree fail as listed in signoff/pending.
