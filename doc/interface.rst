=====================================
Daruma-ARE Ports and Registers
=====================================

1. Ports
========

All ports of ``are_top`` are listed below. Stream and multicast ports are
sampled and driven on the rising edge of ``core_clk``, and the register port
on the rising edge of ``reg_clk``.

==========================  =====  =====  ======================================
Port                        Dir    Width  Description
==========================  =====  =====  ======================================
core_clk                    in     1      Core clock, 0.9375 ns
core_rst_n                  in     1      Core reset, asynchronous, active low
streamNN_valid              in     1      Flit valid, NN = 00 to 15
streamNN_flit               in     64     Stream flit
streamNN_credit             out    1      One stream credit per cycle high
mcastN_valid                out    1      Flit valid, N = 0 to 3
mcastN_flit                 out    128    Multicast flit
mcastN_credit               in     1      One multicast credit per cycle high
reg_clk                     in     1      Register port clock, 5 ns
reg_rst_n                   in     1      Register reset, asynchronous, low
reg_req                     in     1      Request level
reg_write                   in     1      1 for a write, 0 for a read
reg_addr                    in     10     Word address
reg_wdata                   in     32     Write data
reg_ack                     out    1      Acknowledge level
reg_rdata                   out    32     Read data, valid while reg_ack is 1
scan_en                     in     1      Scan shift enable
scan_in                     in     24     Scan chain inputs
scan_out                    out    24     Scan chain outputs
==========================  =====  =====  ======================================

2. Stream Link
==============

A tile sends a flit by holding ``streamNN_valid`` high for one cycle with the
flit. It may send only while it holds a credit, and each flit uses one. The
engine returns a credit by holding ``streamNN_credit`` high for one cycle, at
most one per cycle. A tile starts with no credits after the core reset. Once
the lane has left reset, it returns 128 credits, one per cycle. Tags start at
0 after the core reset.

Flits may arrive in any order within the window of 128 tags that starts at the
oldest tag not yet read. The outcome of each kind of arriving flit is given in
the table.

=================================  =========================================
Arriving flit                      Outcome
=================================  =========================================
Tag in the window, slot free       Stored, counted in STREAM_COUNT, later
                                   read in tag order; credit at the read
Tag in the window, slot full       Dropped, FULL flag set, credit returned
(duplicate)
Tag outside the window             Dropped, WINDOW flag set, credit returned
Read with an index not above the   Dropped, ORDER flag set; its credit was
last one of the round              returned by the read, and no second one
End marker (index 0xFFFFFFFF)      Closes the stream's round; the stream's
                                   next flits wait for the next round
=================================  =========================================

A stream that is disabled in a round still stores flits within the tile's
credits, and they are merged in the next round in which the stream is
enabled. A credit owed for a dropped flit is returned in a cycle in which no
read returns one.

The engine returns the credit of a read one core cycle after the reorder
buffer's read edge. The bound assumed by the tiles is 6 cycles.

3. Multicast Link
=================

The engine sends a flit by holding ``mcastN_valid`` high for one cycle with
the flit. It sends only while the port's outstanding count is below its
MCAST_LIMIT. The receiver returns a credit by holding ``mcastN_credit`` high
for one cycle. A credit that arrives with no flit outstanding is ignored. The
outstanding count is cleared by the core reset. Each port has its own tag,
which starts at 0 after the core reset and rises by one for each flit sent on
that port. All four ports carry the same flits in the same order, apart from
the flits that a port misses while disabled.

4. Register Port
================

4.1 Handshake
-------------

A transfer is a four-phase handshake on levels.

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
   write, ``reg_wdata``, and holds them until ``reg_ack`` rises.
2. The engine performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from that edge until ``reg_ack`` falls.
3. The master lowers ``reg_req``.
4. The engine lowers ``reg_ack``. The master may raise ``reg_req`` again in
   the cycle after it sees ``reg_ack`` low.

``reg_rdata`` is zero when no read is acknowledged. A transfer takes about four
``reg_clk`` cycles from request to acknowledge, and eight from one request to
the next.

4.2 Register map
----------------

Addresses are word addresses on ``reg_addr``. An address not in the table
reads as zero and ignores writes. Bits not listed read as zero.
MCAST_STATUSn returns the count and tag as they stood one core clock cycle
before the read samples them; a port at rest reads its exact state. The count
rises on the edge that drives a flit onto ``mcastN_valid`` and falls on the
edge after the one that samples its credit.

=======  ===============  ======  ==========  ==================================
Addr     Name             Access  Reset       Fields
=======  ===============  ======  ==========  ==================================
0x000    ID               RO      0x41524501  Engine identifier and version
0x001    STREAM_ENABLE    RW      0x00000000  [15:0] enable of streams 15 to 0
0x002    ROUND_STATUS     RO      0x00000000  [0] round active, [15:8] round
                                              number, [31:16] enable set of the
                                              current or last round
0x003    MCAST_ENABLE     RW      0x0000000F  [3:0] enable of ports 3 to 0
0x004+N  MCAST_LIMITn     RW      0x00000008  [7:0] outstanding limit, port N
0x008+N  MCAST_STATUSn    RO      0x00000000  [7:0] outstanding count,
                                              [31:16] next tag, port N
0x010+S  STREAM_COUNTn    RO/WC   0x00000000  [31:0] flits accepted, stream S
0x020+S  STREAM_ERRORn    W1C     0x00000000  [0] WINDOW, [1] FULL, [2] ORDER,
                                              stream S
0x030    ERROR_SUMMARY    RO      0x00000000  [15:0] stream S has a flag set
=======  ===============  ======  ==========  ==================================

STREAM_COUNT wraps at 2^32, and any write clears it. STREAM_ERROR flags are
sticky, and a write of 1 clears a flag. ROUND_STATUS[15:8] gives the number of
the current round while one is active, else of the next one.

4.3 Collisions
--------------

A register access takes effect in the core cycle in which the core performs
it. An accepted flit is counted, and a FULL or WINDOW drop raises its flag, on
the fourth rising core edge after the edge that samples the flit at the pins.
A read and a write are performed at the same point of their transfer. Where
an access meets a hardware update, the outcome is given in the table.

=============================================  ===============================
Case                                           Outcome
=============================================  ===============================
STREAM_COUNT read in the cycle of an accept    Returns the value before the
                                               accept
STREAM_COUNT write in the cycle of an accept   The counter reads 1 afterwards
STREAM_ERROR write of 1 in the cycle in which  The flag stays set
the same flag is raised
STREAM_ENABLE written during a round           Takes effect at the next round
                                               start
STREAM_ENABLE written in the cycle of a round  The round uses the value before
start                                          the write
MCAST_LIMIT written with flits outstanding     The count is unchanged; sending
                                               resumes when the count is below
                                               the new limit
MCAST_LIMIT written below the count            No flit is sent until the count
                                               falls below it
MCAST_ENABLE bit set during a round            The port is served from the
                                               first flit of the next round
MCAST_ENABLE bit cleared during a round        The port misses every later
                                               flit from the next staging read
MCAST_ENABLE bit cleared and set again with    The port stays served, because
no staging read between                        the served set changes only at
                                               a staging read
Flit sent and credit received in one cycle     The count is unchanged, except
                                               at a count of 0, where the
                                               credit is ignored and the count
                                               becomes 1
Stream flit resent as an exact copy            The copy that arrives first is
                                               stored, the other is dropped
                                               with FULL or WINDOW
=============================================  ===============================

4.4 Resets during transfers
---------------------------

The outcome of a reset during each kind of transfer is given in the table.
Each reset must be held low for at least three ``reg_clk`` periods.

===========================================  =================================
Reset during                                 Outcome
===========================================  =================================
core_rst_n, register request not yet         The access is performed after the
acknowledged                                 core leaves reset, and
                                             acknowledged once with its outcome
core_rst_n, after ``reg_ack`` rose and       ``reg_ack`` and ``reg_rdata`` hold
before ``reg_req`` fell                      until ``reg_req`` falls; the
                                             access is not repeated
reg_rst_n, at any point of a transfer        ``reg_ack`` falls or stays low; the
                                             access may or may not have been
                                             performed
core_rst_n, stream or multicast traffic      Flits in the engine are lost, the
                                             tiles and receivers are reset with
                                             the engine, tags restart at 0
reg_rst_n, stream or multicast traffic       No effect on traffic
===========================================  =================================

5. Pin Plan
===========

The top is delivered in two revisions built from one RTL. The base revision
(``are_top``) is the current stepping's top. The ECO revision
(``are_top_eco``) is the next stepping's, which moves ``mcast0`` and
``mcast1`` to the east edge and keeps every other pin. Both dies are
596.160 x 97.200 um. Positions are pin centres in um, measured along the
edge from the die's west corner on the north and south edges and from its
south corner on the west and east edges. Pins on M5 are vertical and pins on
M4 horizontal, each at the die edge. The tables were generated from the
final databases by ``make pin-tables`` (flow/pin_table.tcl), which gives
each run of pins its edge, layer, the pins at its low and high ends, the
order of its bus bits along the edge, its span and its pitch.

5.1 Base revision
-----------------

The base revision's pins are placed as the table gives them. Within a
stream or multicast run the valid pin is at the low end, the flit bits
follow in ascending order and the credit pin is at the high end.

==========  =====  =====  =====  ==============  ===============  =========  ==================  =============
Pins        Count  Edge   Layer  Low end         High end         Bit order  Span (um)           Pitch (um)
==========  =====  =====  =====  ==============  ===============  =========  ==================  =============
core_clk    1      south  M5     core_clk        core_clk                    297.564
core_rst_n  1      south  M5     core_rst_n      core_rst_n                  298.572
mcast0      130    north  M5     mcast0_valid    mcast0_credit    ascending  149.484 to 186.636  0.288
mcast1      130    north  M5     mcast1_valid    mcast1_credit    ascending  409.500 to 446.652  0.288
mcast2      130    south  M5     mcast2_valid    mcast2_credit    ascending  149.484 to 186.636  0.288
mcast3      130    south  M5     mcast3_valid    mcast3_credit    ascending  409.500 to 446.652  0.288
reg_*       79     west   M4     reg_clk         reg_rdata[31]    ascending  45.996 to 84.012    0.487 average
scan_*      49     west   M4     scan_en         scan_out[23]     ascending  3.996 to 39.996     0.750 average
stream00    66     north  M5     stream00_valid  stream00_credit  ascending  61.212 to 79.932    0.288
stream01    66     north  M5     stream01_valid  stream01_credit  ascending  126.204 to 144.924  0.288
stream02    66     north  M5     stream02_valid  stream02_credit  ascending  191.196 to 209.916  0.288 average
stream03    66     north  M5     stream03_valid  stream03_credit  ascending  256.236 to 274.956  0.288
stream04    66     north  M5     stream04_valid  stream04_credit  ascending  321.228 to 339.948  0.288
stream05    66     north  M5     stream05_valid  stream05_credit  ascending  386.220 to 404.940  0.288
stream06    66     north  M5     stream06_valid  stream06_credit  ascending  451.212 to 469.932  0.288
stream07    66     north  M5     stream07_valid  stream07_credit  ascending  516.204 to 534.924  0.288
stream08    66     south  M5     stream08_valid  stream08_credit  ascending  61.212 to 79.932    0.288
stream09    66     south  M5     stream09_valid  stream09_credit  ascending  126.204 to 144.924  0.288
stream10    66     south  M5     stream10_valid  stream10_credit  ascending  191.196 to 209.916  0.288 average
stream11    66     south  M5     stream11_valid  stream11_credit  ascending  256.236 to 274.956  0.288
stream12    66     south  M5     stream12_valid  stream12_credit  ascending  321.228 to 339.948  0.288
stream13    66     south  M5     stream13_valid  stream13_credit  ascending  386.220 to 404.940  0.288
stream14    66     south  M5     stream14_valid  stream14_credit  ascending  451.212 to 469.932  0.288
stream15    66     south  M5     stream15_valid  stream15_credit  ascending  516.204 to 534.924  0.288
==========  =====  =====  =====  ==============  ===============  =========  ==================  =============

5.2 ECO revision
----------------

The ECO revision differs from the base only in the runs of the table.
Both runs are centred on the die's middle height, ``mcast0`` to the north,
with 1.008 um between the facing end pins, and keep the base's order within
the run.

======  =====  ====  =====  ============  =============  =========  ================  ==========
Pins    Count  Edge  Layer  Low end       High end       Bit order  Span (um)         Pitch (um)
======  =====  ====  =====  ============  =============  =========  ================  ==========
mcast0  130    east  M4     mcast0_valid  mcast0_credit  ascending  49.116 to 86.268  0.288
mcast1  130    east  M4     mcast1_valid  mcast1_credit  ascending  10.956 to 48.108  0.288
======  =====  ====  =====  ============  =============  =========  ================  ==========
