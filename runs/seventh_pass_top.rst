==========================================
Seventh Pass of the Top (18.576 um gaps)
==========================================

The seventh pass is the top built by make from synthesis with the flow of
commit 54022f0: the multicast ports in 18.576 um gaps beside the combine,
the register block's limit registers out of the ports' rows, one clock tree
for all the top's registers, on the partitions signed off at commit 77c0067.
The top ran at 8 threads. ``signoff run`` was run in full on it
(``signoff run -j 6 signoff/are_top.toml``), and the project's own checks
on the same layout. Its figures were not written to runs/signoff.csv, so
its record check compares them with the sixth pass's and fails.

Sign-off
========

SIGNOFF FAIL: failed gatesim, equiv, rtl, power and record; open routing,
IR drop, DRC, LVS, slack, clocks and electrical.

=============================  ==========================  ==========================
Item                           Sixth pass (12.96 um gaps)  Seventh pass (18.576 um)
=============================  ==========================  ==========================
Setup at SS                    -173.6 ps, 16 endpoints     +14.9 ps
Hold, worst (SS, TT, FF)       -3.8 ps                     -7.0, -7.3, -10.6 ps (2, 3, 8 endpoints)
Port skew at SS                67.6 ps, 36 of 1,556        100.7 ps, 127 of 1,556
Clock slew at TT               within 60 ps                71.0 ps, 23 pins
Slew over 0.32 ns (SS/TT/FF)   2 / 2 / 67 pins             105 / 112 / 149 pins (0.414 ns)
Router markers after the ECO   3,257                       319
DRC markers                    513 (118 of 590 windows)    93 (120 of 600 windows)
LVS shorts                     153                         23
Equivalence with the RTL       pass                        1 register differs
Gate-level bench               pass                        6 of 10 runs fail
Power and static drop          194.0 mW; 5.20 / 3.99%      not measured (the workload fails)
Wire length                    424,536 um                  398,630 um
Cell area                      3,557.2 um2                 3,520.5 um2
=============================  ==========================  ==========================

The final top holds 21,908 standard cells besides taps, fill and decap,
1,767 of them the ECO's hold chain buffers. The wider gaps cut the
router's markers tenfold and the register block's
write now meets setup. The rest of the pass's misses have these causes.

- Equivalence, RTL and gate-level bench: the scan chains' reorder by clock
  leaf at the tree stage moved the scan-out load of chain 2, a buffer that
  the placement repair shared between the chain's scan output and the
  register block's read multiplexer, from ``mcast[1]``'s status tag bit 6
  to bit 0. The register block's ``other_word[22]`` then reads the wrong
  bit, and every bench run that reads MCAST_STATUS1 fails. Tracing that
  register's input cone in each stage's database showed the change at the
  tree stage. Commit fc4922d keeps a chain's last flop when its scan-out
  load drives logic too; the same tree stage with it keeps every functional
  connection as placed. The power check runs the workload on the final
  netlist, so it and the static drop have no figure on this pass.
- Routing, DRC and LVS: 150 of the 319 markers lie in one spot of the north
  channel, x 168.4 to 170 um and y 87.5 to 94 um, above ``u_lane1``'s
  stream inputs, and about 130 more on M5 along the lanes' edges (y 9.6 and
  87.5 um). Reading the top's supply shapes there (final database) shows
  the cause of both: the top's M5 straps in the north and south channels
  start 0.1 um from the lanes' edges, and where a strap pair stands over a
  run of the lane's M5 pins (0.288 um pitch), the pins cannot leave on M5.
  At x 169.4 to 169.7 um a VSS and a VDD strap stand over three of
  ``u_lane1``'s pins; at x 72.4 um a VDD strap ends 0.1 um above
  ``u_lane0``'s ``event_accept[1]``. Cutting the channels' M5 straps back
  from the partitions' pin edges is the next change to the top's grid.
- Port skew: the same late stream flit gates as on the sixth pass
  (``lane_in_flit[413]`` 100.7 ps after the mean); the clock taps of commit
  c08d1e4 address them (runs/clock_taps.rst).
- Data slew: the scan enable reaches the ports in the gaps through a chain
  of BUFx24 repeaters each driving 63 to 98 pins, and the last net's routed
  wire slows its far pins to 0.414 ns at FF. Commit c08d1e4 gives the ECO's
  long-wire repair a 15% slew margin.
- Hold: 8 stream input paths at FF by up to 10.6 ps.

Own checks
==========

On the same layout: the reset and scan simulations pass through all 24
chains and fail on their bad inputs. Utilization passes at every level
(lane 51.90%, combine 53.90%, gaps 18.576 and 18.600 um with about 4,000
cells each). SLVT is 4.2% of the top's cells and 16.4% overall. Flat timing
meets setup in both modes and misses hold by 20.9 ps at SS (13 endpoints)
and 23.1 ps at FF (130) in the functional mode and 1.0 ps at FF in the
shift mode. The flat clock tree reads 422.1 to 587.7 ps of insertion at SS
(mean 475.3 ps), with the top's port registers up to +112.4 ps from the
mean at SS and +82.6 ps at FF. The own static drop passes for the lane
(0.422% and 0.371%) and the combine (0.352% and 0.403%), and fails for the
top, since the sign-off gave it no workload power. The layout checks'
bad inputs show their expected failures, except the static drop's, which
stops before its expected message for the same missing power.
