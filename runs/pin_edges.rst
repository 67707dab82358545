=============================================
The Top's Channel Straps at the Partitions' Pins
=============================================

After the seventh pass, about two thirds of the top's router markers lay
within 1.6 um of the lanes' north and south edges (runs/seventh_pass_top.rst).
The top's M5 straps in the north and south channels started 0.1 um from
those edges, over runs of the lanes' M5 pins (0.288 um pitch), so those
pins could not leave on M5.

Run ``pin_edges`` tried a change to the top alone, on the flow of commit
2bb074d outside make at 4 threads: the floorplan put an M5 routing
obstruction 1.2 um deep along each partition's north and south edge, the
power grid then left the channels' M5 straps off it (they now start at
88.807 um for VSS and 89.077 um for VDD above the lanes' 87.456 um edge,
where they started at 88.267 and 87.552 um), and the tree stage took the
obstructions away again for the signal routes. The run started from the
same synthesized and scanned netlist as the eighth pass and went through
placement, the tree, the global route and the first route iteration.

==========================================  ===============  ===============
Same netlist, first route iteration         eighth pass      pin_edges
==========================================  ===============  ===============
Overflow of the first global route          2,950            2,738
Setup, hold on the global route             +34.5, -87.0 ps  +36.6, -60.0 ps
Markers after the first route iteration     11,833           11,466
Of them within 1.6 um of the lanes' edges   1,997            1,793
Of them at x 168 to 171 um, north channel   188              184
==========================================  ===============  ===============

The same run then went through the ECO of commit 2bb074d (with its fanout
limit, which the eighth pass did not have; run ``eco_fanout`` had that
limit without the change to the straps, on the seventh pass's route).

==========================================  ===========  ===========  ===========
After the ECO's route (seven iterations)    eighth pass  eco_fanout   pin_edges
==========================================  ===========  ===========  ===========
Router markers                              303          336          181
Of them within 1.6 um of the lanes' edges   201          198          23
Of them at x 168 to 171 um, north channel   91           98           114
Hold chain buffers                          1,556        1,767        1,859
==========================================  ===========  ===========  ===========

With the straps cut back, the markers along the lanes' pin edges fall from
about 200 to 23 and the total from 303 to 181; the spot above
``u_lane1``'s stream inputs stays. Its 114 markers lie on M2 to M4 at
x 169.1 to 169.8 um, beside the via stacks of a VSS and VDD M5 strap pair
(x 169.38 to 169.69 um), where the cells fill 70% of the 3 x 7.5 um box
above the lane's edge: 26 stream input registers, 27 hold chain buffers,
the north tap of column 2 with its tree's root buffer, and long-wire
repeaters (run ``pin_edges``, ECO database). Commit
618fd7b puts the change into the flow. No full build or sign-off run has
carried it yet.
