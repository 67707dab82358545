=============================
Fifth Pass of the Top
=============================

The top was built again from synthesis at commit b333921, on the
partitions' final views from their derived outlines (lane 108.000 um,
combine 91.584 um; runs/partition_outline.rst), which widened the die to
563.328 x 97.2 um. The pass carries the tree, constraint and ECO changes
that the fourth pass (runs/fourth_pass_top.rst) tried, and two changes
to the multicast ports that its setup miss called for.

Multicast port loop
===================

The fourth pass missed setup by 148.7 ps inside the multicast 2 port. A
first build of this pass, with the register block reading a registered
copy of each port's count and tag, showed the cause on its global route:
the send decision of port 3 stood in the west region, beside the limit
register that it compares against, and its result crossed the strip to the
port's count through 300 ps of repeaters::

    mcast[3].u_port.limit[4]/QN       599.7   (x 25 um, west region)
    _11940_/Y  NAND2x2                905.9   (x 34 um)
    wire1705/Y                       1091.2   (x 248 um)
    _11941_/Y  INVx3                 1130.9   (x 296 um)
    mcast[3].u_port.outstanding[0]/D 1388.4   slack +5.2 ps after repair

The port now compares its count against a copy of the limit registered
beside it, so that every input of the send decision is a register of the
port. A written limit takes effect one core cycle later, which no register
access can see. That build was stopped during its route and started again
from synthesis.

Stage by stage
==============

=============================  ==============  ==============
Stage, SS                      Fourth pass     This pass
=============================  ==============  ==============
Setup slack, placement         -1.6 ps         +89.9 ps
Cells, placement               16,967          17,183
Top's mean, tree stage         455-511 ps      418.5 ps
Top's mean, global route       524.3 ps        482.5 ps
Partitions, global route       518-527 ps      444-471 ps
Overflow, global route         1,015           1,080
Setup / hold, global route     -8.7 / -77.1    +27.2 / -93.1
Markers, route before the ECO  1,809 (4 its)   16,016 (1 it)
Hold chain cells, ECO          6,700 BUFx2     2,918 HB3xp67
Cells added by the ECO         7,937           4,201
Overflow, ECO's global route   1,881           1,784
=============================  ==============  ==============

The route before the ECO now stops after its first iteration, which
connects every net, since the ECO routes every net again; it gives the ECO
its extraction in 22 minutes in place of 60. The ECO's route stops after
seven iterations in place of eleven.

Partitions from a clean checkout
================================

The lane and the combine were built again from a clean clone of commit
3f4fd34, each with four threads, through their hand-off views, and their
final databases were timed on their own SPEF (``make report-*
REPORT_STAGE=final PARASITICS=spef``). The combine came out identical to
the build that the top uses, netlist for netlist. The lane was identical
through placement; from the tree stage on it differs in which tree net
drives each of its four SRAM clock buffers, because the tree script took
the SRAMs in the order of their database handles, which changes from run to
run. Its figures stay within 0.3 ps:

=====================  ==============  ==============
Lane, final, SS        Top's views     Clean build
=====================  ==============  ==============
Setup slack            +22.2 ps        +22.5 ps
Hold slack             +0.1 ps         +0.1 ps
Cells                  23,004          23,004
Cell area              3,295.2 um2     3,295.2 um2
=====================  ==============  ==============

The tree script now takes the SRAMs in the order of their names, so that
the next build repeats exactly at a fixed thread count. The partitions that
this pass's top stands on were built before that change, and the next
``make`` builds them again from their tree stage. Both partitions were
signed off again at commit b333921, since the check of the levels compares
the RTL: the lane and the combine read SIGNOFF PASS.

Scan outputs and the written netlist
====================================

The scan outputs' gates with scan_en are now placed when the chains are
stitched, so that placement times the ports as the final layout has them.
Their first sign-off run failed structure, equivalence and the RTL check
on 20 loops and 20 nets with two drivers, all at the partitions' scan
outputs::

    fail loop: 20 combinational loops ... (output1630, scan_out_gate_10, wire2614, wire2615 and 1 more)
    fail drivers: 20 nets with drivers that can fight ...: scan_out[10], scan_out[11], ...

The gate had moved the port to a new net and left the partition's output
on the net named ``scan_out[10]``, which the written netlist joined to the
port of that name. The final stage now renames any net that carries a
port's name but not that port (20 nets at the top, none in the
partitions), and the run after it passes all three checks. The scan check's
chain tracer now follows a gate's scan_en input through its buffers, since
the gate is placed before the enable is buffered.

Sign-off and own checks
=======================

The top's full ``signoff`` run on this pass's layout, against the fourth
pass:

=============================  ==========================  ==========================
Item                           Fourth pass                 This pass
=============================  ==========================  ==========================
Setup at SS                    -148.7 ps, 12 endpoints     -80.0 ps, 9 endpoints
Hold, functional, FF           -10.3 ps, 13 endpoints      -2.8 ps, 3 endpoints
Hold, shift                    -51.3 ps at SS, 2           -2.8 ps at FF, 3 endpoints
Port skew at SS                67.6 ps, 9 of 1,556         51.1 ps, 128 of 1,556
Clock slew at TT               63.7 ps, 37 pins            69.5 ps, 31 pins
Slew over 0.32 ns at SS        48 pins (0.536 ns)          51 pins (0.539 ns)
Crossings                      20 unlisted (scan inputs)   pass
Router markers                 1,853                       2,548
DRC                            297 markers                 626 markers
LVS shorts                     214                         175
Static drop, VDD / VSS         3.85 / 3.88%                4.13 / 3.74%
Cells                          26,107                      22,507
=============================  ==========================  ==========================

The one setup miss left is new and has a plain cause. The register that
takes ``mcast1_credit`` has a synchronous reset, which synthesis makes an
AND ahead of its D input, and the placer put that gate between the pin and
the port's reset copy, away from both the pin and the register::

    mcast1_credit (in)                 input delay 375.0 ps
    input3/Y BUFx12f ... wire3153/Y    three repeaters
    _20878_/Y AND2x4                   the reset gate
    wire1692/Y ... wire1690/Y          three repeaters
    mcast[1].u_port.credit_in/D        520.4 ps from the pin, slack -80.0 ps

It read 118.8 ps at placement on the build before the limit copy and
292.3 ps on this one. The reset is not needed there: the count is 0
throughout a reset and in the first cycles after it, and a credit at a
count of 0 is ignored, so the register can take the pin without a gate and
stand beside it. That change is for the next pass; it needs a new
synthesis.

The port skew grew because the stream input registers lead the tree's
target by 40 ps for their hold, and arrive up to 51.1 ps ahead of the mean
once routed. The hold chains fell from 6,700 cells to 2,918, and hold
misses from 13 endpoints to 3 by 2.8 ps.

The route is the larger miss. The ECO's seven iterations left 2,548
markers, and the deck drew 626 DRC markers on 114 of 570 windows, most of
them bends and spacing on M4 and M5 at the combine's north-west corner
(x about 238 to 246 um, y about 88 to 95 um), where the lane outputs of
``u_lane0`` and ``u_lane1``, the combine's flit body and the multicast
FIFOs meet in the north channel. The ECO's global route still overflows
1,784 times there. Fewer hold buffers did not relieve it, so the cause is
the channel's own load: moving the multicast FIFOs into the combine, or one
store for each pair of ports, is the change that the next pass needs.

The full run read SIGNOFF FAIL on crossings and levels only because their
rows in signoff/pending had nothing left to fail, and on record before this
pass's figures were recorded; those rows are removed and the figures are in
runs/signoff.csv, and a run of crossings, levels and record with the checks
that give the figures then passes all three. It stands OPEN on routing, DRC, LVS, slack, electrical,
clocks and IR drop, each listed with its figure. The IR check counts each
SRAM at 8.87 mW where the requirements fix 3 mW (4.13% and 3.74%); the
project's own check, with 3 mW a SRAM, reads 1.683% and 1.667% of the
top's 2.0% share.

The project's own checks on the same layout: the reset and scan
simulations pass through all 24 chains and fail on their bad inputs; flat
timing reads setup -66.4 ps at SS on 10 endpoints and hold -2.8 ps at FF on
3 in the functional mode, and passes in the shift mode; the flat clock tree
reads 406.7 to 510.6 ps of insertion at SS (mean 461.3 ps), with the top's
port registers within -35.7 ps of the mean at SS and +29.7 ps at FF;
utilization passes at every level (lane 51.90%, combine 53.90%, the top's
channels 9.47 and 9.43 um with cells, 2.16 and 2.18 um without); SLVT is
6.8% of the top's cells and 16.8% overall; the static drop passes at every
level (lane 0.422% and 0.371%, combine 0.352% and 0.403%, top 1.683% and
1.667%). Each check also failed on its bad input.

Next pass
=========

- Drop the synchronous reset of the multicast credit input registers, so
  that each stands beside its pin without a gate.
- Move the multicast FIFOs out of the channels (into the combine, or one
  store for each pair of ports).
- Hold the stream inputs with a smaller lead (the 40 ps lead puts 128 port
  registers over the skew limit once routed) and HB3xp67 chains.
- Rebuild the partitions from their tree stage with the SRAMs taken in the
  order of their names.
