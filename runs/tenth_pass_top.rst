==========================================
Tenth Pass: Channel Straps Reach Every Row
==========================================

The ninth pass (runs/ninth_pass_top.rst) left the top open on its static
drop alone: 31.4% (VDD) and 28.3% (VSS), in the channel rows beside the
lanes' edges, whose rails the channels' M5 straps, cut back 1.2 um from
the partitions' edges, no longer reached. Commit 3f9e5f5 makes that cut
0.42 um deep, inside the partitions' 0.54 um halo: the channels' VDD
straps now end 0.54 um and the VSS straps 0.81 um above a partition's
north edge (0.76 and 1.03 um below its south edge), on the rails of the
channel's first row.

The partitions' and the top's synthesized and scanned builds of the ninth
pass were copied, with their stamps, into a new build folder beside a
clone of commit 3f9e5f5, and ``make signoff -j3`` there (10:22 UTC) found
their inputs unchanged and rebuilt the top from its floorplan at 8
threads, signed off both partitions again (SIGNOFF PASS, with their
recorded figures), then the top, then ran the project's own checks. The
clone's sign-off configuration still held the pending rows and recorded
figures of the eighth pass, which the ninth pass's commit 5bbdb52 had
since updated; it was brought to that commit, which changes no flow or
check file, before the run of record below.

The first global route and the ECO's overflow nowhere; the router's first
iteration left 6,536 markers and the ECO's route none after its seventh.
The ECO put 2,883 hold chain buffers on 2,083 endpoints and 1,552
long-wire buffers in 1,410 nets.

Sign-off of the top
===================

SIGNOFF FAIL, open on IR drop alone. Every other check passes: the
pending rows of routing, DRC, LVS, slack, electrical and clocks failed
only because nothing failed under them (commit 5bbdb52 had removed them),
and the record check only on the cell area and setup slack recorded by
the eighth pass. A run of record (``--record``, with the checks that give
the figures) wrote this pass's figures to runs/signoff.csv.

=============================  ==========================  ==========================
Item                           Ninth pass                  Tenth pass
=============================  ==========================  ==========================
Setup at SS                    +11.0 ps                    +17.1 ps
Hold, worst (SS, TT, FF)       +1.8, +6.4, +4.0 ps         +0.6, +5.2, +2.2 ps
Port skew at SS, TT, FF        35.2, 21.9, 14.7 ps         35.6, 22.7, 15.6 ps
Clock slew at TT               55.0 ps                     55.0 ps (limit 60 ps)
Data slew, worst               0.3104 ns at SS             0.3187 ns at SS (limit 0.32)
Router markers after the ECO   0                           0
DRC markers                    0 (120 of 600 windows)      0 (120 of 600 windows)
LVS                            pass                        pass
Static drop, VDD / VSS         31.4 / 28.3%                6.09 / 4.23%
Power at SS                    193.6 mW                    193.6 mW
Hold chain buffers, ECO        2,856                       2,883
Cells, final                   22,858                      22,888
=============================  ==========================  ==========================

- The static drop is back at the eighth pass's 6.08% and 4.22%, worst at
  the centre of ``u_lane3``: the sign-off counts each SRAM at its model's
  5.87 mW plus the locked limits' 3 mW, where the requirements fix 3 mW
  (signoff/pending, are_top:ir).
- Setup: the worst path ends at the enable of a copy of a register-block
  stream counter gate, as on the ninth pass. Hold: the multicast credit
  inputs at every corner.
- On the routed top the stream inputs take up to 303.7 ps behind their
  hold chains, the multicast outputs 189.6 to 243.3 ps, their credit inputs
  232.8 ps, the stream credits 189.0 ps and the register outputs 276.7 ps
  (``make report-are_top REPORT_STAGE=final PARASITICS=spef``).

The layout picture runs/are_top_final.png is this pass's final layout.

Own checks
==========

From the same command, on the same layout: the reset and scan simulations
pass through all 24 chains and fail on their bad inputs. Utilization
passes at every level (lane 51.90%, combine 53.90%; the top 24.24%, with
no target) and SLVT is 3.7% of the top's cells and 16.2% overall. Flat
timing across the levels meets setup and hold in both modes at SS and FF.
The flat clock tree reads 361.8 to 449.7 ps of insertion at SS (mean
410.5 ps) against the plan's 350 ps, with the partitions' means between
399.5 and 427.1 ps and the top's at 398.7 ps; a stream input register
stands 47.4 ps ahead of the mean at SS (plan 30 ps) and 25.3 ps at FF.
SRAM clock pins lead the registers by 33.9 ps at SS. The own static drop
passes at every level: lane 0.422% and 0.371%, combine 0.352% and 0.403%,
top 1.603% and 1.575%, with each SRAM at 3 mW. Every bad input failed as
expected inside the command: the reset and scan simulations, flat timing,
utilization, SLVT share, the clock tree and the static drop. The command
took 192 minutes from the top's floorplan to the last bad input.
