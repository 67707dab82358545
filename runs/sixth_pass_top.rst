=============================
Sixth Pass of the Top
=============================

The sixth pass builds the top again from synthesis at commit 77c0067, on
partitions built again from their tree stage (the tree script now takes the
SRAMs in the order of their names) and signed off again, since the top's RTL
changed. It carries four changes that the fifth pass
(runs/fifth_pass_top.rst) called for.

- The multicast credit input register has no reset, so it stands beside
  its pin with no gate ahead of it (specification, section 5.2).
- Each multicast port stands in a 12.96 um gap beside the combine, set as
  a datapath of one row per output register with its four FIFO entries.
- Each reserved flit bit has a tie cell of its own beside its pin.
- The stream input registers lead the tree's target by 30 ps in place of
  40 ps, and the ECO's long-wire repair reaches the scan enable.

Channel load at the combine
===========================

On the fifth pass 917 of the route's 2,548 markers lay in the north channel
at the combine's north-west corner. The channels over the combine then held
the output registers, FIFOs and counters of two multicast ports each, and
the placed cell area in each 20 um of channel read::

    x (um)        220    240    260    280    300    320
    north, um2     70    145    121     90    129    126   (9.72 um x 20 um = 194 um2)

The multicast ports now stand in the gaps beside the combine, which widens
the die from 563.328 to 584.928 um (6.02:1). Each port takes the half of a
gap on its pins' edge. The floorplan sets each output register in a row of
its own with the four FIFO entries that feed it through the read
multiplexer, from the strip's middle towards the pins, and the port's
pointers, counters, tag and copies in rows after them, all held through
global placement. A first trial held only the output registers and the
FIFO entries. On it, port 3's send decision stood beside the register block
in the west region, and its enable crossed the strip to the port's output
gates through three repeaters (-14.8 ps at the global route), so the
counters are now held in the port's rows too.

Trials
======

The trials ran on the partitions' views from the fifth pass, outside make,
to the global route. Both are recorded in runs/runs.csv.

=============================  ==============  ==============  ==============
Global route, SS               Fifth pass      Gaps, trial     Gaps, wires to
                                                               200 um
=============================  ==============  ==============  ==============
Channel area over the combine  90-147 um2      7-32 um2        not read
Overflow M2 / M4 / M6          282 / 61 / 728  63 / 16 / 2823  51 / 10 / 15064
Setup / hold                   +27.2 / -93.1   -22.3 / -108.9  stopped
Markers, first route iteration 16,016          11,355          not routed
=============================  ==============  ==============  ==============

The second trial let the top's wires run to 200 um before a repeater, since
every repeater stands in a channel and pulls its wire in with it. The
unbuffered lane and multicast outputs then took M6 in the channels, not
over the partitions, and M6 overflowed 15,064 times, so the top keeps its
100 um limit.
