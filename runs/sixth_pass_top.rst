=============================
Sixth Pass of the Top
=============================

The sixth pass built the top again from synthesis at commit 77c0067, on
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

Stage by stage
==============

The pass was built with make in the working build, eight threads for the
top and four for each partition. The partitions came out as the fifth pass
had them, within 0.5 ps (lane setup +26.0 ps and hold +4.3 ps, combine
+12.6 ps and +4.3 ps), and both read SIGNOFF PASS at commit 77c0067.

=============================  ==============  ==============
Stage, SS                      Fifth pass      This pass
=============================  ==============  ==============
Setup / hold, placement        +89.9 / +2.1    +24.9 / +1.9
Cells, placement               17,183          17,732
Top's mean, tree stage         418.5 ps        428.1 ps
Top's mean, global route       482.5 ps        490.4 ps
Partitions, global route       444-471 ps      453-466 ps
Overflow, global route         1,080           2,573
Markers, route before the ECO  16,016          18,254
Hold chain cells, ECO          2,918           1,943
Overflow, ECO's global route   1,784           2,683
Markers after the ECO's route  2,548           3,257
Cells, final                   22,507          22,201
=============================  ==============  ==============

At placement every stream and multicast port path is under 250 ps: stream
inputs 134.8 ps, stream credits 170.8 ps, multicast outputs 169.2 to
173.7 ps, and the multicast credit input 83.0 ps (292.3 ps on the fifth
pass, behind its reset gate). The register port reads 134.2 ps in and
241.2 ps out.

Where the route failed
======================

The channels over the combine are clear, and 2,261 of the 3,257 markers
left after the ECO lie in the two gaps, 1,098 in the west one and 1,163 in
the east one, with 543 more in the north and south channels just west of
the west gap. The gaps hold their cells at 64% to 88% of their area in
every 5 um of height, since each half of a gap (10.7 um x 43 um of rows)
carries a whole port: 551 flip-flops in the datapath rows, the read
multiplexers, the counters and the tree's gate copies.

A second build from the same commit with the gaps at 18.576 um (die
596.160 x 97.2 um, 6.13:1), run side by side with eight cores shared,
confirms it:

=============================  ==============  ==============
Same commit, SS                12.96 um gaps   18.576 um gaps
=============================  ==============  ==============
Markers, route before the ECO  18,254          12,821
Markers, ECO iteration 2       6,116           1,692
Markers after the ECO's route  3,257           370
Hold chain cells, ECO          1,943           1,537
Setup, final SPEF              -173.6 ps       -127.8 ps
=============================  ==============  ==============

The floorplan setting now holds the gaps at 18.576 um for the next pass.

Setup miss
==========

Both builds miss setup at SS by 110 to 175 ps on the register block's
write of the multicast enables and limits::

    access_address[9]$_DFF_P_/QN      610.7   (west region)
    _16377_/Y AND3x4                  669.1
    wire4169/Y ... wire4011/Y        1420.9   sixteen repeaters
    _17216_/Y AND2x2                 1466.4   write decode, beside the gaps
    mcast_enable[0]$_SDFFE_PN1P_/D   1517.6   slack -173.6 ps

The limit registers belong to the register block, but synthesis names them
after the port's limit input (``mcast[1].u_port.limit[6]``), so the
floorplan held them in the gaps with the port's own registers. Their write
decode followed them, and the enables' path crossed the strip twice. The
floorplan now leaves them out (commit fdb0a12); the check run of the
floorplan places 136 rows a port in place of 137. It was not built again
in this session.

Sign-off and own checks
=======================

The full ``signoff`` run on the 12.96 um build, against the fifth pass:

=============================  ==========================  ==========================
Item                           Fifth pass                  This pass
=============================  ==========================  ==========================
Setup at SS                    -80.0 ps, 9 endpoints       -173.6 ps, 16 endpoints
Hold, FF                       -2.8 ps, 3 endpoints        -3.8 ps, 23 endpoints
Hold, SS                       met                         -3.8 ps, 1 endpoint
Port skew at SS                51.1 ps, 128 of 1,556       67.6 ps, 36 of 1,556
Clock slew at TT               69.5 ps, 31 pins            within 60 ps
Slew over 0.32 ns at SS        51 pins (0.539 ns)          2 pins (0.327 ns)
Slew over 0.32 ns at FF        47 pins                     67 pins (0.342 ns)
Router markers                 2,548                       3,257
DRC markers                    626 (114 of 570 windows)    513 (118 of 590 windows)
LVS shorts                     175                         153
Static drop, VDD / VSS         4.13 / 3.74%                5.20 / 3.99%
=============================  ==========================  ==========================

The full run read SIGNOFF FAIL on record only because this pass's figures
were not yet in runs/signoff.csv; with them recorded, a run of crossings,
levels and record with the checks that give the figures passes all three.

The tie cells beside the pins and the ECO's repair of the scan enable
removed the slews at SS that the fifth pass listed. The port skew now comes
from stream input registers that arrive late: their flit gates' leaves were
the tree's latest (up to 539 ps at the tree stage against a target of
462 ps), and ``lane_in_flit[413]`` arrives 67.6 ps after the mean once
routed. The static drop is worst at the centre of ``u_lane3``, which the
wider die moved against the 50 um bump grid.

The project's own checks on the same layout: the reset and scan simulations
pass through all 24 chains and fail on their bad inputs; utilization passes
at every level (lane 51.90%, combine 53.90%, the gaps 12.96 um with about
3,100 cells each, the lane gaps 2.16 um without); SLVT is 4.4% of the top's
cells and 16.4% overall; the own static drop passes at every level (top
1.571% and 1.562% with 3 mW a SRAM). Flat timing reads setup -173.6 ps at
SS on 16 endpoints and hold -16.1 ps at SS (46 endpoints) and -22.5 ps at
FF (186 endpoints) in the functional mode, and hold -7.6 ps at SS and
-9.3 ps at FF on 2 endpoints in the shift mode. The flat clock tree reads
397.4 to 546.6 ps of insertion at SS (mean 454.1 ps), with the top's port
registers up to +92.5 ps from the mean at SS and +67.3 ps at FF.

Placement of the current floorplan
==================================

Commit 30ccf0a, with the 18.576 um gaps and the limit registers left out of
the ports' rows, was placed on the same partition views outside make (run
``top_head_place``). Its worst setup path at placement rises from +24.9 ps
to +166.4 ps, hold reads +1.9 ps, and every port path stays under 250 ps:
stream inputs 137.4 ps, stream credits 171.3 ps, multicast outputs 169.2 to
175.2 ps, the multicast credit input 83.1 ps, and the register port 137.7 ps
in and 249.4 ps out.

The same commit was then built with make in the working build through the
global route and the route before the ECO (runs ``top_head_grt`` and
``top_head_route``). On the global route setup reads +14.7 ps at SS, where
both sixth-pass builds had missed on the limit registers' write, and hold
-143.0 ps before the ECO. The route's first iteration left 11,561 markers
(18,254 on the 12.96 um gaps, 12,821 on the second build). The ECO, the
final stage and the sign-off of this build were not run in this session.

Next pass
=========

- Build on the 18.576 um gaps, with the limit registers left to the west
  region.
- Bring the stream input registers' flit gates earlier in the tree, since
  they now set the port skew from the late side.
