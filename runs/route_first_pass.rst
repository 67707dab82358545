=======================
First route, all levels
=======================

The lane and the combine were taken from placement through the clock tree,
global route with repair, detailed route, the final database and GDS, and
then through a full ``signoff run`` each. Stages are those of
flow/Makefile.flow at four threads. Figures are at SS for setup and FF for
hold, on the SPEF that each final database gives, unless a line says
otherwise.

1. Clock trees
==============

The tree builder gave each partition a register tree from its clock pin.
The SRAM clock pins were first taken off the net and then joined to the
ungated tree net, within 60 um, whose SS arrival was nearest the registers'
mean less 50 ps::

    SRAM clock: register mean 204.7 ps, 112 tree nets
    SRAM clock: g_input\[0\].u_buffer.u_macro/wclk on clknet_2_1_0_core_clk_regs, driver arrival 144.9 ps

A first run took candidate nets from the whole tree and hung two lane SRAMs
on a gated branch (``entry_clock``), which would have clocked them only when
that FIFO entry loads. Candidates are now the nets reached from the clock
port through buffers alone.

Hold repair after the tree was large in both partitions: 3,975 buffers for
1,583 endpoints in the lane and 3,409 for 1,931 in the combine, and 195 and
158 more after global route. Registers behind clock gates arrive well after
the mean. In the combine a lane-input pair register is clocked 130 ps after
the mean at FF, so its input path from the port, which counts from the
mean, needs seven hold buffers and still misses::

    96.9   96.9   clock network delay (propagated)
     0.0   96.9 v input external delay
    ...
     3.1  216.6 v g_lane[1].pair[40]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   226.9  226.9   clock network delay (propagated)
                 -25.6   slack (VIOLATED)

2. Routing
==========

The lane routed with no global-route overflow. The combine first
overflowed 5,923 times, all of it in a column 10 um wide in its middle (overflow
by 10 um column and 10 um row, north at the top)::

    70    0    0    0    0  415    0    0    0    0    0
    40    0    0    0    0  698    0    0    0    0    0
     0    0    0    0    0  602    0    0    0    0    0

That was the central SRAM column. The SRAMs block M1 to M4, and only the
4 um gap between them crossed it, so the tree's west and east halves were
joined through it. The column moved to the east edge and the east lane
inputs moved clear of it, after which the global route had no overflow.

The table gives the detailed router's markers after each iteration.

==========  =====  ===  ===  ==  =  =  =
Partition   0      1    2    3   4  5  6
==========  =====  ===  ===  ==  =  =  =
are_lane    6,478  602  380  12  1  0
are_combine 6,639  717  522  9   2  2  0
==========  =====  ===  ===  ==  =  =  =

3. Sign-off
===========

The table gives the ``signoff run`` verdicts and main figures (run with
``--record``, runs/signoff.csv).

=========================  ===============  ===============
Item                       are_lane         are_combine
=========================  ===============  ===============
Setup slack                +13.8 ps         +5.1 ps
Hold slack                 +4.1 ps          -20.0 ps (18)
Clock latency at SS        202 ps           194 ps
Port-register skew         69 ps            128 ps
Placed cells               25,945           22,675
Utilization (plan's)       56.9%            58.3%
Power at SS                40.7 mW          24.5 mW
IR drop                    0.57%            0.45%
DRC, LVS, routing          pass             pass
Failed checks              clocks           structure, slack, clocks,
                                            electrical
=========================  ===============  ===============

The combine's structure failure was the reserved multicast flit bits,
constant 0 by the specification, which its configuration now lists. Its
electrical failure is three pins over 0.32 ns of slew at SS, the worst on
a leaf clock buffer whose net also carries the four SRAM clock pins.

4. Top
======

The top was started from early partition views, written on the
partitions' global routes, while their detailed routes ran. Its tree
builder gave the top's own registers a mean of about 490 ps at SS, with
delay buffers that balance its gated branches, and the trunk's delay
buffers brought the partitions' registers to 491 to 518 ps::

    top mean arrival 491.8 ps
    u_combine registers at 518.3 ps
    u_lane0 registers at 507.0 ps

The balance first gave each early side one buffer per round against an
8 ps tolerance with 16 ps buffers, so the sides overtook each other for
forty rounds; each side now takes the whole buffers that its gap holds.
Legalizing the trunk after the balance delayed whole partitions by up to
90 ps, so the trunk and delay buffers are now legalized and fixed before
they are measured. Hold repair after the tree then needed 3,972 buffers.

The global route overflows 2,122 times (M2 653, M4 365, M6 1,088), in the
north and south channels around the multicast FIFOs. Repair on it left
-72.6 ps of setup (75 ps in all) and -65.3 ps of hold (15,002 ps in all,
1,237 endpoints). Hold repair on this route had not ended its first pass
after 40 minutes, so the first route of the top goes on without it, with
the overflow and at most twelve router iterations.

The router's first iteration left 29,933 markers and its second 15,850,
after which the first pass stops. The largest kinds were EOL keep-out
(5,708 after the first iteration), shorts (4,471) and metal spacing
(2,338), in the channels. A partial ``signoff run`` of the routed top
(placement, macros, grid, routing, parasitics, slack, electrical, clocks,
levels) read::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    FAIL  electrical   6 of 13 items passed
    FAIL  slack        34 of 42 items passed
    FAIL  routing      4 of 43 items passed
    FAIL  clocks       11 of 16 items passed
    OPEN  levels       0 of 2 items passed
    fail hold/func/FF: -0.061458 ns (at least 0), u_combine/flit_body[92] to mcast[0].u_port.entry[301]$_DFF_P_/D; 805 of 9945 endpoints miss
    fail setup/func/SS: -0.13232 ns (at least 0), scan_in[19] to u_lane3/scan_in[3]; 57 of 10006 endpoints miss
    fail slew/func/SS: 365 pins over; worst clkbuf_0_reg_clk/A 0.6535 ns (at most 0.32)
    fail port_buffers: 24 ports meet logic with no buffer or pad between: scan_out[0], ...
    fail port_skew/func/SS/core_clk: 0.11218 ns (at most 0.046875), lane_in_flit[368]$_DFF_P_/CLK at 0.4259, mean 0.538

The hold misses are the multicast FIFO entries written from the combine's
flit outputs, which hold repair on the global route would have padded. The
setup misses are scan inputs that the functional mode times at half the
core period across the strip. The gated scan outputs need a port buffer
after their AND gate.

5. Top's static IR drop
=======================

checks/ir_drop.tcl read the placed top at 9.7% of VDD and 9.4% of VSS
against its 2.0% share, fed at one point on the M7 straps for each bump of
a 50 um grid per rail, with the partitions loaded by estimated power (lane
29.9 mW, combine 22.0 mW; the sign-off runs later gave 40.7 and 24.5 mW).
The analysis joins a partition's whole current to its M5 pins at
mid-height, 25 um from the bump rows, and the V5 and V6 cuts are 11.8 and
8.2 ohm each. Grid variants were analysed on copies of the placed top. The
table gives them.

=================================  ==========  =======  =======  =====  =====
Grid                               M7 pitch    M6 lost  M7 lost  VDD %  VSS %
=================================  ==========  =======  =======  =====  =====
First grid                         10.8 um     19.9%    13.3%    9.68   9.44
M6 pair centred on mid-height      10.8 um     19.5%    13.3%    9.03   9.29
Centred, M7 doubled                5.4 um      19.5%    26.5%    7.03   7.06
Centred, M7 quadrupled (adopted)   2.7 um      19.6%    52.6%    5.35   5.44
M6 at 0.544 um, M7 at 2.7 um       2.7 um      31.6%    52.6%    4.59   4.56
Solid M6 and M7                    1.28 um     99.1%    99.1%    2.16   2.22
=================================  ==========  =======  =======  =====  =====

M6 and M7 allow straps of 0.544 um at most, and even solid M6 and M7 miss
the share. With a 25 um bump footprint in place of a point, M7 at 3.6 um
reads 1.9%, so the point model is the main term. The adopted grid takes no
more M6 tracks than the first. The plan's supply model, the 1.0%/2.0% split
or the supply layers must change before the top can meet its share.

6. Not checked here
===================

The top's DRC, LVS, power, IR drop, gate-level simulation and equivalence
in ``signoff``, flat timing across the levels, and the reset and scan
simulations on the final netlists have not been run on the routed top.
