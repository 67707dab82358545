==================================
Daruma-ARE Integration Notes
==================================

1. Placement on the Die
=======================

Eight engines sit on the die, one for each tile column. Each is a strip of
about 6:1 between two tile rows, which face its long north and south edges.
The engine is delivered as one hardened block (``are_top``). ``make
views-are_top`` writes its hand-off views into build/are_top/views, and
each partition's into its own build folder. The table lists them.

========================  =====================================================
File                      Contents
========================  =====================================================
are_top.gds               Layout, with the partitions' and cells' layouts.
                          The 18 SRAM instances (fakeregfile_128x64, four in
                          each lane and two in the combine) are empty cells,
                          because the kit has no layout for them; they must be
                          replaced by the memory's own layout, and no DRC or
                          LVS run has seen it.
are_top.lef               Abstract, pins on M4 and M5, every used layer blocked
are_top_SS.lib, _FF, _TT  Timing model of each corner, each written in a
                          session of its own from an SDC without driving cells.
                          The SRAM view is typical only (0.7 V, 25 C) and
                          is timed at SS and FF with 10% each way on its
                          delays and none on its setup and hold. No port path
                          of a model passes an SRAM, but every slack inside a
                          level that does is an estimate.
are_top_clock_SS.tcl      Mean clock insertion of the registers at each corner
(and _FF, _TT)
are_top.v                 Netlist, without fill, decap and taps
are_top.spef              Extracted parasitics (ASAP7 has one RC set)
are_top.func.sdc,         Constraints of the functional and shift modes,
are_top.shift.sdc         resolved on the final layout, with no file sourced
========================  =====================================================

2. Clock Entry
==============

``core_clk`` enters at the middle of the south edge. The die's clock tree must
deliver it there so that the tiles' link registers and the engine's port
registers see the same mean arrival, because every stream and multicast
budget counts from the mean clock arrival at the engine's registers. The
engine's own tree runs a trunk along the strip and balances the partitions'
registers against the top's. ``reg_clk`` enters on the west edge and is
asynchronous to ``core_clk``.

3. Resets
=========

``core_rst_n`` must also reset the link logic of the sixteen tiles and of the
four multicast receivers. A tile starts with no credits after this reset and
waits for the 128 credits that each lane returns once it has left reset. Tags
restart at 0 on both sides. Releasing the tiles early is safe, because they
cannot send without credits. Releasing them late is not: a tile must leave
reset before the first of its lane's initial credits reaches it, and every
link stage between a tile and its lane must be reset by ``core_rst_n``, so that
no flit or credit from before the reset survives it. The network between a
tile and its lane may reorder flits, but must deliver each flit before the
lane's expected tag has moved 2^16 - 128 tags past it, and a tile may resend
a flit only as an exact copy. ``reg_rst_n`` resets the register port alone.
Each reset must be held low for at least three ``reg_clk`` periods.

4. Power Feed
=============

The engine has one supply, VDD and VSS at 0.63 V at the slow corner, on the
top's M7 straps. The top's grid runs M1 and M2 rails, M5 straps in the
channels, and M6 and M7 straps over the whole strip, and joins each
partition's M5 supply pins from M6. The engine is fed from the die's bumps,
each rail's on a 50 um grid centred on the core, the VSS columns 25 um east
of the VDD columns. The analysis assumes that a bump lands on a pad of
16 um whose via stack reaches every M7 strap of its rail beneath it, and
feeds each of those straps at the bump's height. The die's upper metal must
give each bump that reach. signoff/are_top.power.toml holds the feed points
(144 a rail), written from the top's database by ``make bump-sources``.

The 3% static drop is shared as 0.75% inside a partition and 2.25% in the
top. Every SRAM counts 3 mW, which holds only because the SRAM clocks are
never gated. Every other cell counts its power under the workload at SS.
The table gives the loads (tenth pass).

==============  ==========  ==========================================
Level           Load        Of which
==============  ==========  ==========================================
are_lane        17.11 mW    cells 5.11 mW, four SRAMs
are_combine     12.55 mW    cells 6.55 mW, two SRAMs
are_top         87.87 mW    the top's own cells 6.88 mW
==============  ==========  ==========================================

With that load the top's drop is 1.60% on VDD and 1.58% on VSS, and a
partition's at most 0.42%. The drop depends on the bumps' reach as much as
on the grid, so the die's bump plan and the engine's grid must be settled
together.

5. Pin Plan
===========

Each long edge carries 788 pins, in one 65 um tile slot for each stream. The
table gives the sides.

=======================  =============================================  =========
Interface                Edge                                           Pins
=======================  =============================================  =========
stream00 to stream07     north, west to east in tile order              66 each
stream08 to stream15     south, west to east in tile order              66 each
mcast0, mcast1           north, centred on the borders of tile slots    130 each
                         1 and 2, and 5 and 6
mcast2, mcast3           south, at the same positions                   130 each
reg_*                    west                                           79
scan_*                   west                                           49
core_clk, core_rst_n     middle of the south edge                       2
=======================  =============================================  =========

The next stepping moves ``mcast0`` and ``mcast1`` to the east edge, toward a
die-to-die column. That revision is delivered as ``are_top_eco``.

6. Link Timing
==============

Every stream and multicast pin is constrained against the mean clock arrival
at the engine's registers, with 375 ps of the period left outside for the
tile's register and wire, and with no minimum delay outside. The engine
therefore holds its inputs and outputs for the whole hold window itself, and
a tile's link register may launch and capture at that mean arrival with no
hold margin of its own. In the delivered SDC each of these delays names the
register clock pin nearest that mean at SS and FF (``-reference_pin``), so
it counts from that pin's arrival at whichever corner is timed and needs the
delivered netlist. The register port has 2.25 ns of the 5 ns
``reg_clk`` period outside in each direction. ``core_rst_n`` and
``reg_rst_n`` are asynchronous.

7. Scan
=======

The engine has 24 scan chains, all shifted on the rising clock edge while
``scan_en`` is 1. Chain 0 is on ``reg_clk``, chains 1 to 3 are the top's
own on ``core_clk``, chains 4 to 19 pass through the lanes (four each, in
the order ``u_lane0`` to ``u_lane3``) and chains 20 to 23 through the
combine. The scan flip-flop has only an inverted output, so a chain either
keeps or inverts the data that it shifts. The scan check (``make
scan-sim``) prints each chain's length and whether it inverts, for the
layout at hand. Every ``scan_out`` reads 0 while ``scan_en`` is 0, so the
outputs are quiet in the functional mode.

8. Revisions
============

The top is delivered in two revisions from one RTL and one netlist
function. The current stepping uses the base revision (``are_top``), and
the next stepping uses the ECO revision (``are_top_eco``), which ``make
are_top_eco`` builds from the base's routed database. The partitions are
the same in both. The table gives what differs.

=========================  ==============================  ==============================
Item                       are_top                         are_top_eco
=========================  ==============================  ==============================
mcast0, mcast1 pins        north edge, M5                  east edge, M4 (interface,
                                                           section 5.2)
Stream budget outside      375 ps                          470 ps
Multicast budget outside   375 ps                          470 ps
Register and scan budgets  as in section 6                 unchanged
Clock tree                 built by the flow               the base's, unchanged in
                                                           cells, places and sinks
Views folder               build/are_top/views             build/are_top_eco/views
Constraints                are_top.func.sdc,               are_top_eco.func.sdc,
                           are_top.shift.sdc               are_top_eco.shift.sdc
Sign-off configuration     signoff/are_top.toml            signoff/are_top_eco.toml
=========================  ==============================  ==============================

The ECO revision's views keep the base's file names (are_top.gds,
are_top.lef, are_top_SS.lib and so on), since the module is ``are_top`` in
both, so the two folders must not be mixed. The die, outline, supply pins
and feed points are the same in both revisions, and so is the power feed of
section 4. The multicast ports 0 and 1 of the ECO revision are driven from
the same output registers beside the combine as in the base, through
repeaters along the strip to the east edge, so their flits and credits
have the base's cycle timing at the ports.
