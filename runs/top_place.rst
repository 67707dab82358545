======================
Placement of the top
======================

The top was placed around the five partitions, each one an abstract written
from its placed database: a LEF with its pins on M5 and one Liberty view per
corner, each from its own session and without a driving cell. Timing is at
SS with ideal clocks and placement parasitics. The partitions' timing is
what their views give, so these figures are estimates.

1. Strip
========

With the partitions at their placed sizes, the strip is 598.8 x 88.1 um
(6.8:1), against the 530 x 88 um first planned. The eight 65 um tile slots are
centred on it, so the stream pins no longer sit exactly over their lanes.

2. Runs that decided something
==============================

Global placement at a density of 0.50 diverged, because the cells have only
thin channels around the fixed partitions::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

At 0.70 it converged in 394 iterations. Repair then stopped on the
resizer's utilization limit, which counts the partitions (87% of the core)::

    [ERROR RSZ-0025] max utilization reached.

The top's limit is now the whole core. A hard placement blockage over the
east ECO band made the legalizer reject the band's own taps and end caps::

    [WARNING DPL-0004] Placed in rows check failed (340).

The band's blockage is now soft, and the floorplan check confirms that no
cell stands in it. Finally, the scan inputs of lanes 2 and 3 were left as
one unbuffered 500 um wire each, because the abstract's pins carry no slew
limit::

     1   95.4   32.7   36.1  509.0 v input43/Y (BUFx24_ASAP7_75t_SL)
              1879.6  622.8 1131.8 v u_lane3/scan_in[0] (are_lane)

Repair now buffers every wire over 100 um.

==========================================  ========  =========  ========
Run                                         WNS (ps)  TNS (ps)   Hold
==========================================  ========  =========  ========
Density 0.70, wires unlimited               -300.6    -1,441.4   +2.4
Wires over 100 um buffered                  -17.4     -118.0     +2.4
==========================================  ========  =========  ========

3. Worst paths
==============

The functional mode times the scan inputs at half the core period, so a
partition chain far from the west scan pins misses::

    u_lane3/scan_in[0] (are_lane)         836.8  854.2  -17.4 (VIOLATED)

The multicast output registers stand beside the combine, and the
south ports' flits miss by up to 11 ps over about 90 um of wire under the
placement estimate::

    mcast3_flit[42] (output)              534.5  545.7  -11.2 (VIOLATED)

The base layout was planned to keep every port path under 250 ps; these are
about 475 ps before routing.

4. Not checked here
===================

The early sign-off of the top fails its constrained check: 80 multicast FIFO
flops are fed from combine outputs that are tied to 0 (the reserved flit
bits), and the combine's view has no arc for them. Nothing is routed, the
clock tree is not built, and hold is shown before it.
