=================================
First synthesis of every level
=================================

Each level was synthesized at full size from the RTL as it then stood, with
ABC mapping for 909 ps at SS (LVT, RVT and SLVT offered, flops LVT) and the
hardened partitions as black boxes in the top. The table compares the cell
counts with the size estimates of the requirements. Counts are Yosys's,
before scan replacement, port buffers and repair.

=============  ========  =============  ========  ==========================
Level          Planned   First mapping  Latest    Area (um2, SRAMs included)
=============  ========  =============  ========  ==========================
are_lane       21,000    21,071         21,612    3,950
are_combine    18,000    20,766         21,196    3,580
are_top        13,000    13,987         13,887    2,040 (own cells only)
=============  ========  =============  ========  ==========================

The lane came in on its estimate. The combine is 18% over, and its flops
(5,506 of 20,766 cells) are the largest share of any level. The top is 7%
over, mostly in the four multicast FIFOs beside the combine.

1. Findings that changed the flow
=================================

The head FIFOs and node queues load each entry on its own gated clock. Yosys
took these arrays for memories and could not map them::

    Not mapping memory \g_input[3].u_head.store in module \are_lane
    (write clock 1 is incompatible with other clocks).
    ERROR: Found 6 problems in 'check -assert'.

Synthesis now reads the RTL with ``--no-implicit-memories``, so that every
array stays a set of registers. The SRAMs are macros and lose nothing by it.

In the top, a black box imported by read_slang carried every parameter of
its module, local ones and generate variables included, onto the instance.
OpenROAD's netlist reader stopped on it::

    are_combine #(
      .LANE_DEPTH(32'b00000000000000000000000000001100),
    [ERROR STA-0171] build/are_top/1_synth.v line 80318, syntax error

The partitions take no override, so synthesis removes those parameters from
the black-box instances before writing the netlist.

2. Not checked here
===================

The SLVT share and the utilization are measured after placement
(placement records). Equivalence of the netlist with the RTL is left to the
sign-off run.
