=====================
Port paths of the top
=====================

The base layout must keep every stream and multicast port path under
250 ps at SS, measured from the pin to its register or from the register's
clock to the pin, without the outside budget. After the previous placement
the multicast outputs took up to 546 ps::

    1   10.2   33.6   72.5  545.1 v output1551/Y (BUFx4_ASAP7_75t_L)
              33.6    0.6  545.7 v mcast3_flit[42] (out)

and the functional scan input of lane 3 missed by 17.4 ps. Three causes
were found. The multicast registers of ports 2 and 3 stood in the north
channel, so their wires crossed the strip to the south pins. Every top wire
was estimated with the kit's average signal RC (32 ohm/um), although a top
wire longer than a channel can only run on M6 (12 ohm/um) or M7
(13 ohm/um) over the partitions. Repair also stopped at zero slack against
the SDC's 375 ps budgets, which leave about 530 ps for a port path.

1. Port registers placed by the floorplan
=========================================

The floorplan finds each port's registers by connectivity (the flops and
clock gates next to the port's net, through buffers, inverters and at most
one logic cell) and sets them in rows inside a box, held FIRM through
global placement and released for repair and legalization.

=========================  ===========  ============================================
Group                      Cells        Box
=========================  ===========  ============================================
mcast0, mcast1             126 each     north channel, 20 um at the combine's west
                                        and east edge
mcast2, mcast3             126 each     south channel, likewise
Lane input (16 groups)     67 each      channel over the lane's pin group, 2 um
                                        beyond it on each side
=========================  ===========  ============================================

A multicast group holds the 123 stored flit bits, the valid and credit
registers and the output clock gate. Exclusive regions for the same groups
were tried first. Global placement diverged, because the ECO band's soft
blockage was counted against every region::

    [INFO GPL-0017] Fixed instances area:          857.071 um^2
    [INFO GPL-0019] Utilization:                    -5.991 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Without that blockage the regions still diverged (GPL-0307) at the
placer's default settings, and a run that converged at a phase coefficient
of 1.02 diverged again on the next floorplan, so regions were dropped.

2. Wire estimates and repair
============================

The top estimates its signal wires with the M6 and M7 RC
(``set_wire_rc -signal -layers {M6 M7}``). Repair buffers that land over a
partition are moved to the nearest rows by legalization, up to 40 um::

    max displacement           39.7 u

and that cost port paths up to 16 ps when it followed setup repair. The
design is now legalized after electrical repair, and setup repair works on
the legal placement. In its own session, repair raises the stream and
multicast port delays to 659.5 ps (the period less 28 ps of uncertainty and
the 250 ps target) and keeps a setup margin of 15 ps. The SDC keeps the
specification's budgets.

3. Results
==========

The table gives each port group's worst path delay at SS with ideal clocks.
The first column is the previous placement, the second the current one with
placement estimates, and the third the current placement timed on a global
route (10 congestion passes).

==================  ============  ============  ============  ==============
Port group          Before (ps)   Now, placed   Now, global   Limit (ps)
                                  (ps)          route (ps)
==================  ============  ============  ============  ==============
Stream inputs       not measured  122.6         140.9         250
Stream credits      not measured  225.6         278.5         250
mcast0 outputs      not measured  234.7         356.9         250
mcast1 outputs      not measured  234.7         351.1         250
mcast2 outputs      about 475     235.1         313.8         250
mcast3 outputs      545.7         235.0         324.3         250
Multicast credits   not measured  120.6         134.9         250
Register inputs     not measured  249.4         291.4         none
Register outputs    not measured  490.4         586.8         none
Scan inputs         not measured  321.4         418.5         none
==================  ============  ============  ============  ==============

The register port has 2.25 ns each way and the scan ports are timed in the
functional mode at half the period, so the 250 ps limit does not apply to
them. With placement estimates every link port path is under 250 ps and
the design meets setup with 18.2 ps to spare (TNS 0, 16,934 cells, 5.8%
SLVT). The scan input of lane 3, which missed by 17.4 ps, now runs through
five repeaters and meets with 46.7 ps::

    u_lane3/scan_in[0] (are_lane)         835.9  789.2   46.7 (MET)

The top passes ``signoff run --early`` on this placement (SIGNOFF PARTIAL,
with lock, placement, constrained, exceptions and sdc passed). Its
constrained check, which failed before on FIFO flops fed by the combine's
constant flit bits, passes now that the top no longer stores those bits.

4. Global route
===============

On a global route the top misses: setup WNS -263.7 ps and TNS -7,122 ps
(139 endpoints, the worst in the register block's read multiplexer), four
port groups exceed 250 ps, and the scan input of lane 3 misses again::

    u_lane3/scan_in[0] (are_lane)         835.9  887.3  -51.4 (VIOLATED)

The route overflows, almost all of it horizontally::

    M2              397709        114776           28.86%             6 /  0 / 844
    M4              388263        160376           41.31%             4 /  0 / 235
    M6              553624        145176           26.22%             7 /  0 / 426
    Total          3402316        634185           18.64%            20 /  2 / 1512

The congestion lies over lanes 1 and 2 and in the channels beside the
combine. Over a partition only M6 runs horizontally, and global routing
gives it about 4 tracks in each 0.57 um routing cell. Removing the ECO
obstructions raises M6 from 553,624 to 617,672 resources, removing the M6
straps as well to 756,146, and removing the partitions too to 1,338,240, so
the routing model halves M6 over a partition. About 600 nets cross the
middle of lane 1 and 800 the combine's edges: 246 multicast flit and valid
wires of ports 0 and 2, 65 lane output wires, 128 stream wires of streams
03 and 11, which enter a tile slot about 70 um from their lane pins, and
the register block's wires. Detours then double the capacitance of a
multicast wire (19 fF placed, 40 fF routed) behind its INVx1.

5. Not checked here
===================

The port delays are met only with placement estimates. The overflow of the
global route is open, and with it every figure of the third column. The
ways seen are wider channels (up to the 12 um limit) for more M2 and M4
tracks, fewer M6 straps in the top's grid, and a box in the west region for
the register block. None of them is tried here. The clock tree is not built,
so port-register skew is not in these figures. A global route with the
default 50 congestion passes took 60 minutes and still overflowed.
