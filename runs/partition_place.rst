=====================================
Placement of the lane and the combine
=====================================

Both partitions were placed at full size with scan flops, clock gates,
5% OCV, 10% on the SRAM and 28 ps of setup uncertainty, timed at SS with
ideal clocks and placement parasitics. Global placement is timing and
routability driven. The chains are then stitched, ports buffered, the
design repaired and the placement legalized.

1. Outline from the synthesized area
====================================

The first lane outline was 99.8 x 75.6 um. Its placed cells and
taps filled 56.9% of the core less the SRAMs and their halos, against the
specification's 52%::

    cell_area_um2    3155.1
    core_area_um2    6959.2
    macro_halo_um2   1369.4
    utilization_pct  56.9

Scan flops, the scan-enable tree and port buffers add about 14% to the
synthesized cell area. The outlines now take the placed area at the targets,
with the height kept at 75.6 um for the top's channels. A later RTL grew the
lane to 54.6% at 107.1 um, and the outline followed it.

=============  ================  ================  ===========  ==========
Partition      First (um)        Now (um)          Target       Placed
=============  ================  ================  ===========  ==========
are_lane       99.792 x 75.6     111.456 x 75.6    52%          50.8%
are_combine    85.104 x 75.6     107.136 x 75.6    54%          53.3%
=============  ================  ================  ===========  ==========

2. Scan enable
==============

In the functional mode ``scan_en`` is held at 0, and both buffer_ports and
repair_design skip a constant net. The first placement left it as one net of
4,401 loads. The flow now lifts the case analysis while the ports are
buffered and the design repaired, then sets it again for setup repair.

3. Results after placement
==========================

The table gives the results at SS (setup) and FF (hold, ideal clocks, so not
yet meaningful).

=============  ========  ========  =========  ======  ========  ========  =====
Partition      WNS (ps)  TNS (ps)  Hold (ps)  Cells   Area um2  SLVT      Chains
=============  ========  ========  =========  ======  ========  ========  =====
are_lane       0 (+113)  0         -13.8      22,046  3,232     16.7%     4
are_combine    0 (+82)   0         -12.1      21,788  3,527     9.4%      4
=============  ========  ========  =========  ======  ========  ========  =====

The lane's worst path runs from a head register through the ascending-index
compare into a reorder-buffer valid bit::

    Startpoint: g_input[1].u_head.head_data[34]$_DFF_P_
    Endpoint: g_input[1].u_ingress.slot_valid[15]$_SDFFE_PN0P_
    g_input[1].u_ingress.slot_valid[15]$_SDFFE_PN0P_/D  872.9  759.6  113.3 (MET)

The combine's worst path runs from a lane queue head into the level-1
adder's alignment stage::

    Startpoint: g_lane[1].u_queue.head_data[10]$_DFF_P_
    Endpoint: g_level1[0].u_node.u_add.stage1_aligned[20]$_DFF_P_
    g_level1[0].u_node.u_add.stage1_aligned[20]$_DFF_P_/D  880.0  797.8  82.2 (MET)

Both partitions pass ``signoff run --early`` (SIGNOFF PARTIAL, with lock,
placement, exceptions, constrained and sdc passed) with a scratch
configuration that gives the partition port budgets.

4. Not checked here
===================

Nothing is routed: overflow, DRC and clock figures are not measured. Hold
is shown before the clock tree and its repair. Utilization will grow with
the clock tree and the hold buffers on SRAM inputs, so it should be measured
again on the final layout.
