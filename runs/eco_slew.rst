======================================
ECO Repair of the Scan Enable's Slew
======================================

On the seventh pass (runs/seventh_pass_top.rst) 105 pins at SS and 149 at
FF exceeded the 0.32 ns data slew, nearly all of them scan enable pins of
the multicast ports in the gaps. A timing report through the worst pin
showed the scan enable reaching the ports through a chain of BUFx24
repeaters, each driving 63 to 98 pins, and the last net's routed wire
taking 105 ps to its far pins, with 0.326 to 0.414 ns of slew there. The
ECO's long-wire repair had met the slew limit on placement estimates.

Commit 2bb074d holds every net in the ECO's repair to a fanout of 24, with
the 15% slew margin of commit c08d1e4. Run ``eco_fanout`` took the seventh
pass's routed database (8_route) through the ECO of commit 2bb074d and the
final stage outside make, at 4 threads, on the same partition views. The
slews below are from OpenSTA with the final stage's extracted parasitics,
one corner a session, counting the pins that report_check_types -max_slew
lists as violated; on the seventh pass's own final layout the same count
gives the sign-off's figures (105 and 149).

=================================  ================  ================
ECO of the seventh pass's route    seventh pass      eco_fanout
=================================  ================  ================
Buffers of the long-wire repair    1,383 in 1,368    1,580 in 1,426 nets (59 over the fanout)
Pins over 0.32 ns at SS            105               2 (0.3204 ns)
Pins over 0.32 ns at FF            149               0
Router markers after the ECO       318               336
=================================  ================  ================

The eighth pass (``make signoff`` from a clean checkout of commit c08d1e4)
was started before this change and has the slew margin only.
