=================================
Partition Outline
=================================

The second pass's final layouts read 54.7% (lane) and 56.7% (combine)
against the 52% and 54% targets. Most of the excess was hold buffers on
scan inputs, 1,474 of the lane's 2,268 and 1,898 of the combine's 2,295,
because each chain is stitched by place before the tree exists and
neighbouring flops on different leaves then miss hold by the leaves' skew.
This run takes two changes into the partitions' build and routes both to
their hand-off views.

1. Chains by clock leaf
=======================

The partitions' tree stage now orders each chain by clock leaf after the
tree and the SRAM clock leads are built, ahead of the hold repair, with the
procedure the top already uses. Each chain keeps its flops, its scan_in and
its scan_out, so chain lengths do not change. The tool's own lines at the
present outline (run ``chains_by_leaf_lane`` and ``chains_by_leaf_combine``)::

    are_lane     scan order: 2992 leaf changes along the chains before, 432 after, 0 buffers removed
                 [INFO RSZ-0032] Inserted 1041 hold buffers.
    are_combine  scan order: 3539 leaf changes along the chains before, 624 after, 0 buffers removed
                 [INFO RSZ-0032] Inserted 573 hold buffers.

The lane's figures repeat the earlier trial exactly (run record *Lane
Chains Ordered by Leaf*). At the present outline the global route then
held 3,311.1 um2 of cells and taps in the lane (53.3%) and 3,160.9 um2 in
the combine (54.6%). The route and final stages add no cells, so these
areas are the final layouts' areas at that outline.

The flow writes each partition's order to ``scan_chains_cts.txt`` beside
the stitched order, and no later stage reads either file. The scan checks
trace every chain from the final netlists, so they follow the new order.
``make scan-sim`` on the new partition netlists passed::

    scan flops in the design: 24983, on chains: 24983
    SCAN-CHAINS PASS
    SCAN-SIM PASS

2. Outline
==========

The widths follow the Specification, section 7.2, from the routed cell and
tap area. The combine met its target on the first derivation. The lane
held 73 hold buffers at its global route on the wider outline, against 19
before, and came out at 52.08%, so it was derived a second time from that
area.

=============  ============  ===============  ==========  =============
Derivation     Level         Cells and taps   Die width   Utilization
                             (um2)            (um)        at that width
=============  ============  ===============  ==========  =============
First          are_lane      3,311.1          107.568     52.08%
First          are_combine   3,160.9          91.584      53.90%
Second         are_lane      3,318.6          108.000     51.90%
=============  ============  ===============  ==========  =============

The lane at 107.568 um was stopped after its global route, since its area
was then fixed. Both widths now stand in each partition's own floorplan
settings, so that a new width restages only that partition.

3. Results
==========

The table compares the second pass's final layouts with this run's
(``make utilization`` and the full sign-off of each partition).

==============================  ===========  ===========  ===========  ===========
Figure                          Lane,        Lane,        Combine,     Combine,
                                second pass  this run     second pass  this run
==============================  ===========  ===========  ===========  ===========
Die (um)                        105.408      108.000      90.288       91.584
Utilization (target 52 / 54)    54.7%        51.90%       56.7%        53.90%
Cells                           24,048       23,004       21,430       19,880
Hold buffers at the tree stage  2,178        1,162        2,140        574
Hold buffers, final             2,268        1,221        2,295        742
Setup at SS (sign-off)          +13.4 ps     +25.6 ps     +7.2 ps      +12.6 ps
Hold (sign-off)                 +2.9 ps      +4.5 ps      +2.1 ps      +4.4 ps
Port skew at SS (limit 46.9)    18.2 ps      22.9 ps      10.1 ps      13.1 ps
Static IR drop (limit 1.0%)     0.82%        0.50%        0.45%        0.50%
Power at SS                     40.6 mW      40.6 mW      24.4 mW      24.3 mW
Router markers                  0            0            0            0
SLVT share (limit 35%)          19.0%        19.9%        12.6%        13.7%
Sign-off                        PASS         PASS         PASS         PASS
==============================  ===========  ===========  ===========  ===========

The first full sign-off of each partition failed its record check alone,
because runs/signoff.csv still held the second pass's areas. The lane's
lines::

    FAIL  record       15 of 18 items passed, 0 s
            fail cell_area_um2: 3295.2, recorded as 3370.9 (within 67.4)
            fail core_area_um2: 7772.9, recorded as 7582.5 (within 152)
            fail die_area_um2: 8398.1, recorded as 8196.5 (within 164)

Every other check passed on both. Each was then run again in full with
``--record``, which wrote the new figures and gave ``SIGNOFF PASS are_lane``
and ``SIGNOFF PASS are_combine``, with the record check not compared in
that run. The lane's worst IR drop now lies at an SRAM (3.14 mV) rather
than at an SRAM clock buffer, and the cause was not examined.

The floorplan check that CI runs on the placed lane now fails. It measures
utilization on the placed database, before the tree and its hold repair,
which add 1,225 cells and 3.1 points in the lane and 3.5 points in the
combine::

    not ok 5 - utilization 48.8% against 52% +/- 2 points      (are_lane, 5_place)
    not ok 5 - utilization 50.4% against 54% +/- 2 points      (are_combine, 5_place)

Any outline that meets the targets on the final layout reads more than
2 points under them at placement, so the check and the targets cannot both
hold as they stand. Neither the check nor its tolerance was changed.

4. Top placement
================

The top was built to placement on the new views (``make place-are_top``).
Its die, partition places, port register boxes and ECO reserve all follow
from the partition widths, so its settings did not change:

* die 563.328 x 97.2 um (5.80:1), from 551.664 x 97.2 um
* partitions at x = 20.304, 130.464, 240.624, 334.392 and 444.552 um
  (the mirrored lanes shifted 24 nm onto the M5 tracks)
* plain channels 2.160 um between partitions (2.184 um east of the
  combine) and 10.236 um east of ``u_lane3``, all within the 12 um limit,
  and 9.43 to 9.47 um north and south, which hold the port registers

The placement stage reports no error and runs no global route. A global
route of the placed database (``make report-are_top PARASITICS=global_route``)
overflows 966 times, 708 of them on M6, and its worst setup is -92.2 ps on
21 endpoints, the scan outputs timed in the functional mode and the
``mcast[0].u_port.outstanding`` counter. The floorplan check passes all 26
of its items on the placed top, and the SLVT share of the whole engine is
17.2%.

5. Not checked
==============

``make utilization`` also reads the top's final layout, which this run did
not build, so it stops on the missing ``build/are_top/final/are_top.odb``.
The partitions' figures above come from the same script with the top's
placed database named in its place. The scan flush used the top's final
netlist of its third pass with the new partition netlists, since the top
was not routed again, and the reset simulation was not run. The top's
tree, route and sign-off were not run on the new outline. No plain
sign-off run followed the ``--record`` runs, so the record check has not
compared the new figures.
