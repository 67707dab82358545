==================================
Trial placement with the ECO pins
==================================

The next stepping moves ``mcast0`` and ``mcast1`` to the east edge, and their
port paths must then hold about 350 ps at SS (specification, section 9.2).
This trial places the top with those pins and times it on a global route
before any ECO script exists. ``make eco-trial`` takes the base scan
database of the top, builds the base floorplan and power grid from it,
moves the 260 pins, lifts the ECO reserve, and places and reports with the
base scripts, all in build/eco_trial. The base had 9.72 um channels and
the combine's SRAM column on its east edge. Timing is at SS
with ideal clocks on a global route with 10 congestion passes, and the
partitions are the abstracts of their placed databases, so every figure is
an estimate.

1. Moved pins
=============

The table gives the moved pin runs on the 97.2 um east edge. Each run holds
the port's valid, 128 flit bits and credit, from south to north.

=========  ======  =====  ==========  ================================
Port       Edge    Layer  Pitch (um)  Span from the south edge (um)
=========  ======  =====  ==========  ================================
mcast0     east    M4     0.288       49.10 to 86.28
mcast1     east    M4     0.288       10.94 to 48.12
=========  ======  =====  ==========  ================================

The multicast registers keep the boxes that the base pins give them, in the
north channel beside the combine. The pins first moved in the floorplan,
and the power-grid step then stopped, because it draws the M6 corridor up
to the east end of the north ``mcast1`` pins::

    [ERROR ODB-1020] Invalid coordinates:  x1 (551.664) must be < x2 (541.664)
      and  y1 (35.64) must be < y2 (61.56)

The pins now move after the grid, as the ECO moves them on the base
database. A router cannot keep an obstruction for some nets only, so the
reserve's four obstructions are lifted for every net, which raises the M6
global-route resources from 640,065 to 705,346.

2. Results
==========

The table compares the trial with the base placed from the same grid, with
the north pins and the reserve in place. Delays run from the pin to its
register or from the register's clock to the pin, without the outside
budget.

======================================  ==========  ==========  ======
Item                                    Base        Trial       Limit
======================================  ==========  ==========  ======
mcast0 flit and valid (ps)              331.5       369.7       350
mcast1 flit and valid (ps)              297.2       358.4       350
mcast0 credit (ps)                      117.7       326.6       350
mcast1 credit (ps)                      138.4       256.2       350
Setup WNS (ps)                          -275.6      -123.6
Setup TNS (ps)                          -8,537.7    -846.9
Global-route overflow                   837         890
Buffers and inverters on the 260 nets   733         1,227
Cells                                   16,852      17,346
======================================  ==========  ==========  ======

Both moved output groups miss, ``mcast0`` by 19.7 ps and ``mcast1`` by
8.4 ps, and both credit inputs meet. The specification's 300 ps for the
moved paths is met only by the ``mcast1`` credit. The worst path starts at
the ``mcast0`` registers at the combine's west edge, 316 um from the east
edge::

     2    5.6   30.8   57.6   57.6 ^ mcast0_flit[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
     1   20.2   42.7   14.3   71.9 v _16314_/Y (INVx5_ASAP7_75t_SL)
     1   16.5   19.5   64.2  136.1 v wire2237/Y (BUFx12f_ASAP7_75t_SL)
     1   20.5   17.3   53.3  189.3 v wire2236/Y (BUFx16f_ASAP7_75t_SL)
     1   38.0   25.0   84.0  273.3 v wire2235/Y (BUFx16f_ASAP7_75t_SL)
     1   10.3   22.6   95.1  368.4 v output1100/Y (BUFx12f_ASAP7_75t_SL)
                22.9    1.3  369.7 v mcast0_flit[0] (out)

``make eco-trial`` took 10 min 46 s with 4 threads, of which the global
route and report took 383 s and placement with repair 158 s.

3. Cause
========

Repair buffers every wire over 100 um, and between the combine and the east
band only the channels have rows. 913 of the 1,227 buffers and inverters on
the moved nets therefore stand in the north channel, and the wires follow
the channel rather than the M6 corridor at mid-height. Of the 575 overflow
units in the congestion report, 448 lie on routing cells that a moved net
crosses. 447 of these lie between x = 300 and 500 um, 402 in the north
channel and the rest over the north edges of the combine and the lanes east
of it. Most of the overflow is horizontal::

    M2              360172        111876           31.06%             5 /  0 / 315
    M4              434731        204608           47.07%             3 /  0 / 135
    M6              705346        172628           24.47%             7 /  0 / 440

The last wire of the worst path runs 122 um (Manhattan) from the channel at
x = 467 um down to the output buffer beside the pin. It loads its driver
with 38 fF, and that stage takes 95 ps.

The ECO must therefore steer the moved nets into the corridor, with few
buffers. Rebuilt as this trial builds them, the 260 nets would add or move
about 1,230 instances of the 1,500 that the ECO may touch.

4. Earlier runs
===============

On the previous base, before the combine's SRAM column moved and with the
top's M4 to M7 global-route capacity derated by 15%, the same trial gave
462.7 ps (``mcast0``), 391.0 ps (``mcast1``), 350.4 ps and 255.8 ps
(credits) at an overflow of 3,018. The moved paths follow the congestion of
the north channel. A run with the multicast FIFOs fenced over the combine
stopped in legalization after repair, as the base did with that fence::

    [INFO DPL-0034] Detailed placement failed on the following 2768 instances:
    [ERROR DPL-0036] Detailed placement failed.

5. Not checked
==============

The clock tree is not built, so port-register skew is not in these
figures, and no detailed route, extraction or hold check at FF was run.
The trial places the whole top again, whereas the ECO keeps the base
placement, and the lifted reserve is open to every net. The trial's base
floorplan matched the base's own in every cell in this run, but a register
and its clock gate at one pin position were seen to change rows between
sessions of the base floorplan.
