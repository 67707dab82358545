==============================
Lane Chains Ordered by Leaf
==============================

The lane misses its 52% utilization target (54.7% on the second pass's
final layout), and 1,474 of its 2,268 hold buffers sit on scan inputs,
because each chain is stitched by place before the tree exists. This trial
ran the lane's tree and global-route stages again, outside the build, from
the second pass's placed database with one change: after the tree, each
chain keeps its flops but visits every clock leaf's flops in one run
(flow/scan_order.tcl, as the top now does). The partitions' build was not
changed in this pass, because new partition views would have meant routing
the top again.

==================================  ==============  ==============
Lane, tree and global route stages  Second pass     Chains by leaf
==================================  ==============  ==============
Leaf changes along the chains       2,992           432
Hold endpoints at the tree stage    1,448           551
Hold buffers at the tree stage      2,178           1,041
Hold buffers at global route        not recorded    19
Cells                               24,048          22,840
Cells and taps (um2)                3,399.2         3,311.1
Utilization                         54.7%           53.3%
Global route overflow               0               0
Worst hold at global route (ps)     not recorded    +6.0
==================================  ==============  ==============

The order halves the hold buffers but leaves the lane at 53.3%, over its
target. At 52%, 3,311.1 um2 needs a core of 105.408 um width beside the
SRAMs and their halos, a die of 107.568 um against 105.408 um today and
110.160 um from the second pass's area (Specification, section 7.2). Both
the order and the derived outline are therefore needed, and both change
the partitions' layouts and the top's floorplan.
