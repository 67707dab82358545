==================================================
Staggered Stream Registers in the Top's Channels
==================================================

After the pin-edge change (runs/pin_edges.rst), the top's last global
route overflow and most of the ECO's router markers lay in one gcell column
at x 168.15 to 168.72 um, in the north and in the south channel, and in a
second at x 418.38 to 418.95 um. The floorplan had set each lane input's
66 stream registers and their clock gates in full columns of 33 rows, and
these columns stood there: SDFHx1 flops, whose M2 pins and blockages then
filled that x across the whole channel, for all of the channel's east-west
traffic to cross. About half of the columns also stood under a VSS and VDD
M5 strap pair, whose via stacks take the M2 to M4 tracks beside every rail.

Two runs tried changes to the top alone, outside make at 6 threads, from
the eighth pass's synthesized and scanned netlist and on its partition
views, through placement, the tree and the global route:

- ``columns_off_straps``: each column register that overlapped a strap pair
  moved to the nearer free side (524 of them); the top's clock gates split
  their registers within 12 um in place of the tree's 40 um cluster
  diameter; and each column's clock tap had a place kept free by a
  blockage. The taps still ended beside the roots of their trees, 9 to 27 um
  from the kept places, so that last part was not kept.
- ``stagger`` (commit 41e29fa): the registers of each lane input in pin
  order, each a step further along its box than the one before and in the
  next row, none under a strap pair, and the gates split within 12 um.

=======================================  ===============  ===================  ===============
Same netlist, top alone                  pin_edges        columns_off_straps   stagger
=======================================  ===============  ===================  ===============
Overflow of the first global route       2,738            2,687                0
Wire length of the first global route    421,711 um       421,549 um           412,887 um
Overflow after the route's repair        83 in 45 gcells  79 in 38 gcells      no report
Setup, hold after the global route       +36.6, -60.0 ps  +21.7, -39.9 ps      +7.0, -53.4 ps
Markers after the first route iteration  11,466           not routed           7,077
Of them at x 168 to 171 um, north        184              not routed           16
=======================================  ===============  ===================  ===============

The remaining gcells of ``columns_off_straps`` lie in the two column
positions that held the congestion before, so the walls, not the straps,
held the route. The stagger's first route iteration has its markers in the
west region and the combine's side gaps (1,373, 1,308 and 1,371 in 20 um
columns), where the later iterations cleared most of them on the eighth
pass.

On the routed ``stagger`` placement the setup path ends at a new copy of a
register-block stream counter gate, whose clock arrives 99 ps before its
enable's launching register (-13.9 ps at SS before the ECO), and the ECO
with a 20 ps hold margin at every endpoint put 5,540 chain buffers on
4,677 endpoints, against 1,556 on the eighth pass. The run was stopped
there, and commit 571104f keeps 20 ps for the stream input registers alone
and 10 ps elsewhere. The ninth pass carries both commits.
