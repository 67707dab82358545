==============================================
Daruma-ARE Sparse All-Reduce Merge Engine
==============================================

1. Overview
===========

Daruma-ARE merges the sparse gradients of sixteen tiles into one sorted and
reduced stream, and multicasts that stream back to the tile array. Each tile
sends pairs of a 32-bit index and a BF16 value on a credit-based 64-bit flit
link. Indices ascend within a round. Pairs with equal indices are added in
FP32, the sums are rounded to BF16, and the result leaves on four credit-based
128-bit multicast ports, two pairs to a flit. The engine sustains one merged
pair per core cycle (1.07 G pairs/s) inside a round, while the streams' next
flits are in the reorder buffers and every served receiver returns each
credit within 13 cycles of its flit (MCAST_LIMIT 8).

The engine is built in ASAP7 for a core clock of 1.0667 GHz (937.5 ps). Eight
copies sit on the die, one for each tile column, each in a strip between two
tile rows. One copy holds about 115,000 placed cells and 18 SRAMs in three
hardened levels.

The following table lists the levels. Their names are used unchanged for
modules, instances, design files and sign-off configurations.

=============  ====================  ==================  ======  =============
Level          Module                Instances           SRAMs   Signal layers
=============  ====================  ==================  ======  =============
Merge lane     ``are_lane``          ``u_lane0`` to 3    4       M2 to M5
Combine        ``are_combine``       ``u_combine``       2       M2 to M5
Top            ``are_top``           (die level)         none    M2 to M7
=============  ====================  ==================  ======  =============

The four lanes are one hardened block. ``u_lane0`` and ``u_lane1`` are
placed in R0, ``u_lane2`` and ``u_lane3`` mirrored about the y axis (MY), so
that every lane output faces the combine. A lane has no parameter override and
no identity of its own. Every partition port is registered inside the
partition, so no combinational path crosses a partition edge, and no ready
signal crosses one either: every link between levels is credit based.

2. Data Flow
============

2.1 Stream flits
----------------

A stream flit is 64 bits wide.

=========  ===========  ====================================================
Bits       Field        Meaning
=========  ===========  ====================================================
[63:32]    index        Gradient index, strictly ascending within a round
[31:16]    value        BF16 value
[15:0]     tag          Sequence tag, +1 for each flit of the stream
=========  ===========  ====================================================

Index 0xFFFFFFFF is reserved as the end-of-round marker, and its value field
is ignored. Each stream closes each of its rounds with one end marker.

2.2 Stream to lane mapping
--------------------------

Streams 00 to 07 enter on the north edge and streams 08 to 15 on the south
edge, each in the order of the tiles opposite, west to east. Lane *k* serves
the streams of tiles 2\ *k* and 2\ *k*\ +1 on both edges. The table gives the
lane inputs.

======  ===============  ===============  ===============  ===============
Lane    N0 (input 0)     N1 (input 1)     S0 (input 2)     S1 (input 3)
======  ===============  ===============  ===============  ===============
0       stream 00        stream 01        stream 08        stream 09
1       stream 02        stream 03        stream 10        stream 11
2       stream 04        stream 05        stream 12        stream 13
3       stream 06        stream 07        stream 14        stream 15
======  ===============  ===============  ===============  ===============

2.3 Merge tree
--------------

The lane tree merges (N0, N1) and (S0, S1) at level 1 and the two results at
level 2. The combine merges (lane 0, lane 1) and (lane 2, lane 3) at level 1
and the two results at its root. The addition order is therefore fixed. For a
given index the result is

    ((N0(0) + N1(0)) + (S0(0) + S1(0))) + ((N0(1) + N1(1)) + (S0(1) + S1(1)))
    + the same for lanes 2 and 3, grouped as
    (lane0 + lane1) + (lane2 + lane3)

where a term that is absent for that index is left out, not added as zero. A
value that meets no other value at a node passes that node unchanged, so a
lone -0 stays -0.

2.4 Floating-point rules
------------------------

Every addition is an IEEE 754 binary32 addition with these changes.

* Subnormal inputs are taken as zero of the same sign.
* A result whose magnitude is below 2^-126 after rounding is returned as zero
  with the sign of the exact result.
* Any NaN input, and the sum of two infinities of opposite sign, gives the
  canonical quiet NaN 0x7FC00000.
* Rounding is to nearest, ties to even. An overflow gives an infinity.
* An exact zero sum of two non-zero values of opposite sign is +0. The sum of
  two zeros is -0 only when both are -0.

The same rules hold at the ingress, where a BF16 subnormal is flushed to zero
of its sign and a BF16 NaN becomes 0x7FC0, and in the final rounding to BF16
(round to nearest even, overflow to infinity, NaN to 0x7FC0). A BF16 value
enters the tree as the FP32 value with the same upper 16 bits. A value is
therefore treated alike whether or not it meets another.

2.5 Multicast flits
-------------------

A multicast flit is 128 bits wide. The combine forms bits [127:16]; the top
adds each port's own tag.

=========  =============  ==================================================
Bits       Field          Meaning
=========  =============  ==================================================
[127:96]   pair1 index    Second pair, index
[95:80]    pair1 value    Second pair, BF16 value
[79:48]    pair0 index    First pair, index (pair0 index < pair1 index)
[47:32]    pair0 value    First pair, BF16 value
[31]       end            Last flit of the round
[30:28]    reserved       0
[27:20]    round          Round number, modulo 256
[19:18]    reserved       0
[17:16]    count          Number of valid pairs: 2, or 0 or 1 in the end flit
[15:0]     tag            Port's sequence tag, +1 for each flit on the port
=========  =============  ==================================================

Unused pair fields are zero. The end flit carries the round's last pair when
the round has an odd number of pairs, and no pair otherwise. A round in which
every present stream sends only its end marker gives one end flit with a
count of 0.

3. Merge Lane (``are_lane``)
============================

3.1 Ports
---------

The lane's ports are listed below. Every input is captured by a register
inside the lane and every output is driven by one.

===================  =====  =====  =============================================
Port                 Dir    Width  Description
===================  =====  =====  =============================================
core_clk             in     1      Core clock
core_rst_n           in     1      Synchronous reset, active low, registered
                                   at the input. Held at least two cycles;
                                   outputs are quiet from its second rising
                                   edge.
scan_en              in     1      Scan shift enable
scan_in              in     4      Scan chain inputs
scan_out             out    4      Scan chain outputs
in_valid             in     4      Flit valid, one bit per input
in_flit              in     256    Flits, input *s* at [64s+63:64s]
in_credit            out    4      One credit returned per pulse
round_start          in     1      One-cycle pulse at each round start
round_enable         in     4      Inputs present in the round, held
out_valid            out    1      Pair valid to the combine
out_index            out    32     Pair index (0xFFFFFFFF: end marker)
out_value            out    32     Pair value, FP32
out_credit           in     1      One credit for the combine's queue
event_accept         out    4      Flit written into the reorder buffer
event_window         out    4      Flit dropped, tag outside the window
event_full           out    4      Flit dropped, slot already full
event_order          out    4      Flit dropped, index not ascending
===================  =====  =====  =============================================

3.2 Ingress
-----------

Each input has its own ingress, reorder buffer, reader and head FIFO. The
ingress checks the tag of each arriving flit against the window of 128 tags
that starts at the reader's expected tag *e*. A flit is accepted when
(tag - *e*) mod 2^16 < 128 and the valid bit of slot tag[6:0] is clear. It is
then written into the reorder buffer at address tag[6:0], with the BF16 value
flushed and made canonical (section 2.4), and the slot's valid bit is set. The
slot's end bit is set as well when the index is 0xFFFFFFFF.

A flit outside the window is dropped with ``event_window``, and a flit whose
slot is already valid is dropped with ``event_full``. Either drop owes the
tile one credit. Owed credits are counted and returned in cycles in which the
reader returns none, so that a read's credit never waits.

3.3 Reorder buffer and reader
-----------------------------

The reorder buffer of each input is one 128 x 64 two-port SRAM
(``are_sram_2p_128x64``). Its address is the tag modulo 128. A slot is never
written and read in the same cycle, because a write needs a clear valid bit
and a read a set one.

The reader issues a read of slot *e*\ [6:0] in a cycle in which all of the
following hold.

* The slot's valid bit is set.
* The input is present in the current round (``round_enable``).
* The reader has not stopped at this round's end marker.
* The head FIFO has room: entries held plus reads in flight, less a pop in the
  same cycle, is below ``HEAD_DEPTH``.

The read clears the valid and end bits, increments *e* and returns one credit
on the same clock edge (the SRAM read edge). When the slot's end bit is set,
the reader stops in that same cycle and issues nothing more until the next
``round_start``. A reader therefore never reads a flit of the next round
before the barrier. The read data enters the head FIFO two cycles after the
read issues.

3.4 Ascending check
-------------------

On its way into the head FIFO, a flit whose index is not strictly greater than
the last index passed by that input in the current round is dropped with
``event_order``. Its credit has already been returned by the read, so it
returns no second one. The end marker always passes and clears the last index
for the next round. Every flit thus returns exactly one credit.

3.5 Head FIFO
-------------

``HEAD_DEPTH`` is the lane's parameter, 4 in this design (the accepted range
is 3 to 8). It counts every entry between the SRAM and the tree, including the
node's head and next registers. Because the reader counts reads in flight and
the same cycle's pop, a depth of 3 already sustains one pop per cycle on one
input over the two-cycle read loop. An entry holds the index (32 bits) and the
BF16 value (16 bits).

3.6 Tree node
-------------

A tree node (``are_tree_node``) merges two inputs. Each input keeps its head
and the following entry in registers, and the node's decision reads only
these registers. In each cycle the node compares the two head indices
(unsigned), selects the smaller head, or both when they are equal, pops what
it selected, and issues the pair into a fixed 3-stage FP32 add pipeline
(``are_fp32_add``). When one head is selected its value passes unchanged. The
whole compare-select-advance decision takes one cycle, so a node issues one
pair per cycle. An end marker leaves a node with the value +0.

A node issues only while it holds a credit for the input queue of the next
level. That queue is as deep as the credit loop around it, so a node can
issue in every cycle. The table gives the queues.

=======================  =====  ==========  ==================================
Queue                    Depth  Loop        Loop stages
=======================  =====  ==========  ==================================
Lane level 2 inputs      6      5 cycles    issue, 3 add stages, queue, pop
                                            and credit
Combine lane inputs      9      8 cycles    as above, plus the lane output,
                                            combine input, combine credit and
                                            lane credit registers
Combine level 2 inputs   6      5 cycles    as for the lane level 2
=======================  =====  ==========  ==================================

The loops were measured in simulation of a lane with the combine. Each queue
has one entry more than its loop, which covers one register that the top may
add between the partitions for timing.

An input that is absent for the round acts as a head that permanently shows
the end marker and is never popped. An input is absent when its stream is
disabled in the round's enable set, or when it is fed by a node whose inputs
are all absent. When both heads show the end marker, the node emits one end
marker and pops the inputs that are present. A node whose inputs are both
absent is absent itself and emits nothing.

3.7 Output
----------

The level-2 node's add pipeline drives ``out_valid``, ``out_index`` and
``out_value`` from registers. The node holds 9 credits for the combine's
queue after reset and gains one for each ``out_credit`` pulse.

3.8 Credit initialization
-------------------------

After reset each input owes the tile 128 credits, which it returns one per
cycle through the same owed-credit counter as a dropped flit. A tile starts
with no credits, so no flit can reach a lane still in reset.

4. Combine (``are_combine``)
============================

4.1 Ports
---------

The combine's ports are listed below. Every input and output is registered
inside the combine.

===================  =====  =====  =============================================
Port                 Dir    Width  Description
===================  =====  =====  =============================================
core_clk             in     1      Core clock
core_rst_n           in     1      Synchronous reset, active low
scan_en              in     1      Scan shift enable
scan_in              in     4      Scan chain inputs
scan_out             out    4      Scan chain outputs
lane_valid           in     4      Pair valid from each lane
lane_index           in     128    Lane *k* at [32k+31:32k]
lane_value           in     128    Lane *k* at [32k+31:32k], FP32
lane_credit          out    4      One credit to lane *k* per pulse
round_start          in     1      One-cycle pulse at each round start
round_enable         in     4      Lanes present in the round, held
round_done           out    1      Pulse when the root emits the end marker
port_enable          in     4      MCAST_ENABLE register bits
flit_valid           out    4      Flit written to the port's FIFO in the top
flit_body            out    112    Multicast flit bits [127:16]
flit_credit          in     4      One credit for port *p*'s FIFO per pulse
===================  =====  =====  =============================================

4.2 Merge and rounding
----------------------

Each lane input has a queue of 9 entries and returns one credit per pop. The
tree is the lane's, with lanes (0, 1) and (2, 3) at level 1. A lane is absent
when ``round_enable`` shows it absent. The root's sums are rounded to BF16
(section 2.4).

4.3 Pair packing and staging
----------------------------

Pairs are packed two to a flit in arrival order. When the root emits the end
marker, the packer writes the end flit (section 2.5) and pulses
``round_done``. The round number counts ``round_start`` pulses since reset,
modulo 256, and the first round after reset is round 0.

The staging buffer holds 128 flits in two 128 x 64 SRAMs side by side. The
root issues only while the buffer has room for every pair already issued
behind it. One staging read serves all served ports at once, and it issues
only when every served port holds a credit for its FIFO in the top. The
combine holds 4 credits for each port after reset.

4.4 Port enables
----------------

The set of served ports is loaded from ``port_enable`` at the staging read of
the first flit of each round. At every other read, a port whose enable is
clear leaves the set at once. A port that is enabled in mid-round is therefore
served from the first flit of the next round, and never receives the tail of
a round without its start. A port disabled in mid-round misses the rest of
that round, including its end flit; its receiver sees the round number change
at the next flit it receives. When no port is served, staging reads still
proceed and the flits are discarded.

5. Top (``are_top``)
====================

5.1 Port pipelines
------------------

Each stream input passes one register in the top, placed near its pins, and
one at the lane input. Each lane credit passes one register in the top before
it leaves on ``streamNN_credit``. A reorder-buffer read therefore returns its
credit one cycle after the SRAM read edge, within the bound of 6 cycles that
the tiles' credit pools assume.

Each multicast port has a FIFO of 4 flits in the top, placed in the gap
beside the combine, and an output register. The FIFO returns one ``flit_credit`` to the
combine per pop. The port's tag counter gives each flit its tag as it leaves.

5.2 Multicast flow control
--------------------------

Each port counts its flits outstanding at the receiver. The count rises for
each flit sent and falls for each ``mcastN_credit`` pulse, and a flit is sent
only while the count is below the port's MCAST_LIMIT. The limit can be written
at any time. A credit that arrives with a count of zero is ignored. The count
is cleared by the core reset, which also resets the receivers' link logic.
The port compares its count against a copy of MCAST_LIMIT registered beside
it, so a written limit takes effect one core cycle after the register block
holds it. The register block reads a copy of the count and of the next tag,
registered in the port one core cycle after the counters. Both copies keep
the send decision and the counters beside the port, away from the register
block in the west region. The credit input register has no reset, so that it
stands beside its pin with no gate ahead of it. The count is zero through a
core reset and until the first flit leaves, so a credit that this register
holds from before the reset ends is ignored.

5.3 Stream table and rounds
---------------------------

The stream table holds for each stream a count of accepted flits and three
sticky error flags (tag outside the window, slot already full, index not
ascending). All sixteen stream enables are in one register (STREAM_ENABLE),
so they change together in one write.

Rounds are separated by a barrier. A round starts when no round is active and
STREAM_ENABLE is not zero. At that moment the top takes one snapshot of
STREAM_ENABLE, holds it for the whole round, and sends it with a one-cycle
``round_start`` pulse to every lane and to the combine, through the same
number of registers. The lanes get their own four bits, and the combine gets
one bit for each lane, set when any of that lane's streams is enabled. Every
level therefore uses the same enable set for the round. The round ends when
the combine pulses ``round_done``, and the next round may start in the
following cycle. The tree is empty at the barrier, because every reader has
stopped after its end marker and every node has passed on its end marker.

With STREAM_ENABLE at zero the engine is idle, and the first non-zero write
starts a round at once with the complete set. A write to STREAM_ENABLE in
mid-round takes effect at the next round start.

5.4 Register port
-----------------

The register port runs on ``reg_clk`` with a four-phase level handshake. The
master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
held. The engine raises ``reg_ack`` with ``reg_rdata`` valid, the master
lowers ``reg_req``, and the engine lowers ``reg_ack``.

The register side captures the request, passes a request level to the core
through a two-stage synchronizer, and waits for the core's acknowledge level
through another. The core performs the access in one cycle, holds its read
data, and raises its acknowledge. When the synchronized acknowledge arrives,
the register side captures the read data, raises ``reg_ack`` and withdraws
the request level at once. It then holds ``reg_ack`` and ``reg_rdata`` until
``reg_req`` falls, whatever the core does meanwhile, and takes a new request
only after the core's acknowledge has fallen again. ``reg_ack`` thus rises
exactly once for each request, and only for an acknowledge that rose after the
request was passed on.

5.5 Resets
----------

``core_rst_n`` and ``reg_rst_n`` are asynchronous inputs, each synchronized in
its own domain by a two-stage synchronizer that asserts at once and releases
on the clock. The synchronized core reset reaches every partition through one
distribution register in the top and one at the partition input. The top's own
core logic takes its reset from the same distribution stage, so it leaves
reset one cycle before the partitions. The distribution stage is 26 copies of
one register, which take the same value in every cycle and which synthesis
keeps apart: one for each stream port, each lane, the combine and each
multicast port, and one for the round control and the registers. Each copy
is placed among its own loads, because a single register fed the whole strip
through 21 buffers and missed setup by 167 ps at SS (runs/fourth_pass_top.rst).
All other registers reset synchronously. The core reset also clears, asynchronously, the register side's
acknowledge synchronizer, and holds it clear until its release has passed a
two-stage synchronizer in the ``reg_clk`` domain.

The effect of each reset alone is given in the table.

===============  ==========================================================
Reset            Effect
===============  ==========================================================
core_rst_n       Clears the whole core domain: reorder buffers' valid bits,
                 readers, tree, staging buffer, port pipelines, stream table,
                 registers and outstanding counts. The tiles' and receivers'
                 link logic is reset by the same input. A register request
                 not yet acknowledged is performed once the core has left
                 reset and acknowledged once, with the outcome of that later
                 access. An acknowledged request is not performed again.
reg_rst_n        Returns the register side to idle with ``reg_ack`` low. The
                 core sees the request fall and returns to idle. A request cut
                 by this reset may or may not have been performed.
===============  ==========================================================

Each reset must be held low for at least three ``reg_clk`` periods (15 ns).
For ``core_rst_n`` this lets the register side see the reset and covers the
two synchronizer stages and two distribution registers of the core domain
(16 core cycles against 4). For ``reg_rst_n`` it covers the register side's
synchronizer and one clock edge of its state. No port accepts a transfer while
the logic behind it is in reset: no credit is returned, no flit is taken or
sent and no request is acknowledged.

6. Test
=======

Every flip-flop is a scan flip-flop (SDFH) except the synchronizer stages.
Each partition has four scan chains and the top four of its own, so the top
has ``scan_in[23:0]`` and ``scan_out[23:0]``. The table assigns the chains.

================  ==================
Chains            Level
================  ==================
[3:0]             are_top
[7:4]             u_lane0
[11:8]            u_lane1
[15:12]           u_lane2
[19:16]           u_lane3
[23:20]           u_combine
================  ==================

No chain crosses between ``core_clk`` and ``reg_clk``. Chains are stitched by
location after global placement. Once the top's tree is built, each of its
chains keeps its flip-flops but visits all flip-flops of one clock leaf in
one run, in the order in which the chain first reached that leaf, because a
direct output-to-input hop between two leaves misses hold by their skew. A
chain whose scan-out load also drives functional logic, such as a buffer
that the placement repair shared between the two, keeps its last flip-flop
last, so that the reorder moves no functional connection. A scan flip-flop's output is inverted (QN),
which the scan shift simulation allows for. Every ``scan_out`` port of the top
is the AND of its chain's last output and ``scan_en``, so it is 0 in the
functional mode. Most chains end on data flip-flops without a reset, and an
ungated port would stay unknown after reset. Clock gates (``are_clock_gate``)
gate every register group of 16 bits or more that loads on an enable, with
their test enable on ``scan_en``. SRAMs, clock gates and synchronizers each
stand behind a wrapper (``are_sram_2p_128x64``, ``are_clock_gate``,
``are_sync``).

The modes are ``func`` (``scan_en`` at 0) and ``shift`` (``scan_en`` at 1),
held by case analysis. The top's scan inputs are false paths in ``func``,
because with ``scan_en`` at 0 every scan flip-flop takes its functional input
and no scan input reaches a register. The testbench changes the scan inputs
at random on every falling core clock edge of every run, on the RTL and on
the netlists, so that a path from them would show as a wrong result.

=============  ===========  ===========  =============================
Clock          func         shift        Relation
=============  ===========  ===========  =============================
core_clk       0.9375 ns    10 ns        Main clock
reg_clk        5.0 ns       10 ns        Asynchronous to core_clk
=============  ===========  ===========  =============================

7. Floorplan
============

7.1 Outline
-----------

The partitions' outlines hold their final cell area at the utilization
targets (lane 52%, combine 54%), and their common height is chosen so that the
strip comes out near 6:1. Widths and places are multiples of 0.432 um. A
partition's pins lie on its own M5 tracks, 12 nm in from its edge, so a
mirrored lane is shifted 24 nm east to bring its pins onto the top's tracks.
The partitions stand in one row at mid-height, from west to east
``u_lane0``, ``u_lane1``, ``u_combine``, ``u_lane2``, ``u_lane3``. The lanes
stand 2.16 um apart, and the combine has an 18.576 um gap on each side for
the multicast ports. The table gives the regions, as placed on the second
build of the sixth pass of the top (run record *Sixth Pass of the Top*).

==========================  =================  ==============================
Region                      Size (um)          Contents
==========================  =================  ==============================
Die                         596.160 x 97.200   6.13:1
West region                 20.304 wide        Register port, reset
                                               synchronizers, stream table
Lane (each of four)         108.000 x 77.760   Partition
Combine                     91.584 x 77.760    Partition
North and south channels    9.720 high         Top's stream and multicast
                                               port registers
Combine side gaps           18.576 wide        Multicast FIFOs and output
                                               registers
East reserve                10.800 wide        Kept free for the ECO
==========================  =================  ==============================

The widths add up to 20.304 + 4 x 108.0 + 91.584 + 2 x 2.16 + 2 x 18.576 +
10.8 = 596.160 um, and the height to 77.76 + 2 x 9.72 = 97.2 um. The plan's
530 x 88 um assumed lanes of 100 x 75 um. The final lanes need about 12%
more area, which the taller row and the longer strip absorb. The channels
were first 6.48 um high, and the top's global route then overflowed in
them, where the multicast FIFOs, the stream and multicast port registers and
the lane outputs bound for the combine share the width (runs/top_ports.rst).
At 9.72 um the strip was 5.80:1 with all partitions 2.16 um apart, and
the multicast ports stood in the channels over the combine at up to 75%
cell density, beside the lane inputs and the flit bus, where the fifth
pass's route failed. The side gaps take them out of the channels. Gaps of
12.96 um held the ports at up to 88% of their area, where the route failed
again, and 18.576 um gaps bring the strip to 6.13:1. The outline is fixed at RTL freeze.

The west region holds the register port, the register block with the stream
table, and the reset synchronizers. The floorplan gathers their registers
into a placement region there; placement adds every cell of logic whose
inputs all come from those registers or the register port's pins, or whose
loads all lie among them, and places again, and the region is removed
before legalization. Left free, the placer spread the stream table's
counters and read multiplexer along the north channel as far as the
combine, and the global route overflowed there; holding only the registers
split their logic from them and put 1,466 nets across the region's edge.

Utilization is the standard-cell area (taps included, fill and decap
excluded) over the core area less macros and their halos, measured on the
final layout. A channel without cells is at most 12 um wide at every level.

Lane *k* takes the streams of tiles 2\ *k* and 2\ *k*\ +1 on both edges, so
no stream runs more than about one lane width lengthwise. The top's stream
input registers sit within about 40 um of the lane pins they feed.

The multicast ports stand in the combine's side gaps, one port in each half
of a gap. Ports 0 and 1, whose pins the ECO moves to the east edge, take the
east gap, port 0 its north half and port 1 its south half, because the ECO
sets the ``mcast0`` pins north of the ``mcast1`` pins. In the west gap
port 0 would stand at least 339 um from the east edge. At the 0.99 ps/um of
a buffered route in the first ECO trial, that is about 393 ps from the
register's clock pin, against about 390 ps that the ECO's budget leaves
(section 9.2). From the east gap both moved ports reach the east edge within
about 246 um. Ports 2 and 3 keep their pins on the south edge and take the
west gap, port 3, whose pins lie about 170 um east of it, in the south half
and port 2 in the north half. The base's own multicast paths then reach up
to about 240 um. The floorplan sets each port as a datapath of one row per
output register, with the four FIFO entries that feed it through the read
multiplexer, in pin order. Rows of ports 0 and 1 run from south to north in
the order of their east-edge pins in the ECO, and those of ports 2 and 3 run
from the strip's middle outwards. Placement builds the multiplexers and
counters around these registers. The table gives the results at the global
route of the top built on this floorplan and of the ECO trial on it (run
record *ECO Budgets on the Base and the East Gap*). Output delays run from
the register's output pin.

=================================  ==============  ==========
Path                               Delay (ps)      Budget
=================================  ==============  ==========
Base, multicast outputs            204.5 to 264.0  375 ps
Base, stream inputs                211.1           375 ps
ECO trial, moved outputs           248.5, 277.1    300 ps
ECO trial, moved credit inputs     181.1, 214.6    300 ps
=================================  ==============  ==========

An M6 corridor, 25.92 um high at mid-strip, runs from the combine's east
edge to the east reserve and is kept free of the base's signal routes, so
that the 260 moved nets find about 330 tracks over the two east lanes.

The floorplan sets each lane input's 66 stream registers, with their clock
gates, over the lane pins they feed, in pin order and in a stagger: each
register a step further along its box than the one before, in the next
row. Set as full columns, 33 registers high across a channel, they had
stood as walls of M2 pins and blockages, and the global route's last
overflow lay in their gcells alone. No stream register stands under one of
the channels' VSS and VDD M5 strap pairs, whose via stacks take the tracks
over the pins beside each rail.

7.2 Outline from the final cell area
------------------------------------

The outline that the utilization targets give is derived from each
partition's final layout. Utilization counts standard cells and taps over
the core less the SRAMs and their halos, and the core keeps its height of
73.44 um, so only the width follows the area. The core width is the cell
and tap area over the target, plus the SRAMs and their halos (1,369.4 um2
in a lane, 684.7 um2 in the combine), over 73.44 um. Each die adds the
1.08 um core margin at both ends and is rounded up to the 0.432 um step.
The route adds no cells, so the area is read from a partition's global
route. A new width changes the area only by the repairs of a new placement,
so each width is confirmed on the layout that it gives, and derived again
where the target is missed.

The table gives the derivations, all from layouts whose scan chains are
ordered by clock leaf (run record *Partition Outline*). The lane's first
width gave 52.08%, because its new placement took 73 hold buffers at the
global route against 19, so the lane was derived a second time.

=============  ==========  ==============  ======  ============  ==========  ================  ============
Level          Derivation  Cells and taps  Target  Core (um2)    Core width  Die (um)          Utilization
                           (um2)                   incl. SRAMs   (um)                          on that die
=============  ==========  ==============  ======  ============  ==========  ================  ============
are_lane       First       3,311.1         52%     7,736.9       105.350     107.568 x 77.760  52.08%
are_lane       Second      3,318.6         52%     7,751.3       105.546     108.000 x 77.760  51.90%
are_combine    First       3,160.9         54%     6,538.2       89.028      91.584 x 77.760   53.90%
=============  ==========  ==============  ======  ============  ==========  ================  ============

The top then measured 20.304 + 4 x 108.000 + 91.584 + 4 x 2.16 + 10.8 =
563.328 um by 97.2 um (5.80:1, 54,755 um2), against 551.664 x 97.2 um
(5.68:1) before, and the side gaps of section 7.1 bring it to 596.160 um
(6.13:1, 57,947 um2). The second pass's layouts, whose chains were stitched by
place alone, held 2,268 (lane) and 2,295 (combine) hold buffers and would
have needed 110.160 and 94.608 um. With the chains ordered by leaf the
final layouts hold 1,221 and 742.

7.3 Partitions
--------------

Partition pins lie on the north and south edges only, on M5, which leaves the
west and east edges to the SRAM columns. SRAMs are never rotated, because
their pins are on M4 along one long edge, and are placed in R0 or mirrored
about the y axis.

In a lane the SRAMs stand in two columns against the west and east edges,
each column one SRAM flush with the north core edge and one flush with the
south, with their pin edges facing inward. The 67.2 um of the two SRAMs leave
6.24 um of the 73.44 um core height between them. The north streams' ingress and
level-1 node sit in the north half and the south streams' in the south half,
and the level-2 node sits in the middle. The output registers and pins are
placed at the north-east corner, beside the combine-facing SRAM column of a
lane in R0, which becomes the north-west corner of a mirrored lane.

The combine keeps its two SRAMs in one column against its east edge, with
their pins facing west. The plan's central column split the tree's logic in
two, and since the SRAMs block M1 to M4, only the 4 um gap between them
crossed it. Global routing overflowed 5,923 times along the column, and with
the column at the east edge it overflows nowhere. The combine's lane inputs
lie on its north edge, lanes 0 and 1 on the west half and lanes 2 and 3 west
of the SRAM column, with its multicast flit outputs and credits between
them. The area of
hold buffers on SRAM inputs (about 200 cells for each SRAM) is part of the
partition estimates.

Top nets cross the partitions on M6 and M7, which no partition uses.

8. Clock and Power
==================

``core_clk`` enters at the middle of the south edge. Its insertion at SS is
at most 460 ps, and every port register arrives within 50 ps of the clock's
mean arrival at every corner. The table gives the tree of the tenth pass,
measured flat across all 25,096 registers (``make clock-tree``).

==============================  ===============  ===============
Figure                          SS               FF
==============================  ===============  ===============
Insertion                       361.8 to 449.7   209.0 to 286.2
Mean arrival                    410.5            250.6
Worst port register             -47.4            -25.3
SRAM clock pins, ahead of mean  33.9             19.3
==============================  ===============  ===============

The first plan was under 350 ps and within 30 ps. A partition's registers
arrive at its clock pin's arrival plus its own insertion (177.2 ps in a lane
and 172.5 ps in the combine at SS, behind trunks of 220 to 250 ps), and the
top's leaves are balanced to them, so the top's insertion
follows the hardened partitions' trees, which the ECO keeps. OCV takes 5%
of the part of a clock path that launch and capture do not share. Between
registers that is the branch below the spine or a trunk. For a port path it
is the whole path against the mean, 22.5 ps at 450 ps, 5 ps more than at
350 ps. With this tree the sign-off meets setup at SS by 17.1 ps (an
estimate, section 9.1), and the routed base keeps at least 55.2 ps at the
ECO's 470 ps budgets (section 9.2).

The stream input registers lead the mean by design, for their hold against
inputs whose minimum delay is 0. Routed, the earliest arrives 47.4 ps ahead
at SS, 17.4 ps more than the balance's 30 ps. Each picosecond of lead costs
one of setup at the input budget, and the stream inputs keep 55.2 ps at
470 ps, so the ECO has no cause to move them. Other port registers lie
within the same 50 ps.

A partition's tree is built by the tree builder from its clock pin. Its SRAM
clock pins are taken off the tree first, so that the builder does not give
them a tree of their own. Each SRAM's two clock pins then get a buffer of
their own (BUFx8) beside the SRAM's halo, whose input joins the ungated tree
net within 60 um whose SS arrival, plus the buffer's measured delay, is
nearest the registers' mean less 50 ps. The buffer keeps the SRAM pins' load
off the register tree: hung directly on a tree net, the four pins of an SRAM
column made every register branch below that net arrive 60 to 130 ps late,
which failed port skew and three clock slews and missed hold on 18 combine
input paths. The buffer is chosen on placement estimates, and once routed
the lead is 33.9 ps at SS and 19.3 ps at FF. It adds that much to the SRAM
read path and takes as much off the SRAM's 50 ps input hold, so a path into
an SRAM needs 16 ps of its own at SS and 31 ps at FF, which the partitions'
hold repair gives: both partitions meet hold at every corner (an estimate,
section 9.1).

In the top, the partitions' clock pins are taken off the tree first. Each
clock gate of the top is then split by location into copies (ICGx4), so that
every copy drives at most 32 registers within 12 um directly and no gate
needs a tree of its own. Below an unsplit gate, the tree builder's sub-tree
put the 107 registers of a multicast FIFO entry about 90 ps behind the
ungated leaves. Within 40 um, as first set, a stream counter gate of the
register block drove 32 registers over 10.7 x 15.4 um with 75.9 ps of
clock slew at TT (eighth pass).

A trunk buffer beside the clock pin drives the partitions' trunk chains and
the head of the top's spine, because the pin's outside driver took 79 ps
into the roots of the tree and the trunk. The spine runs west and east from
the head along the south channel, a BUFx16f every 60 um. At each of its
nodes a tap buffer (BUFx12f) in the south channel and one in the north
channel, fed across the partitions on M6 and M7, drive the top's registers
and clock gates of their 60 um column and of their half of the die. The
tree builder then builds a tree below each tap and on ``reg_clk`` alone,
and every clock net longer than 60 um gets repeaters, except the spine's
and the trunk's own nets, whose steps are their repeaters: the repair at
the tree stage and the global route put a repeater on each step and
delayed the far taps by about 20 ps a step. With one tree for all the
top's registers, as built up to the seventh pass, the builder's gate
clusters ignored their diameter, one leaf buffer drove eight stream gates
over 140 um of the south channel behind 110 um of wire repeaters, and the
leaves spread from 348 to 612 ps on the global route, with the stream
gates of the south-west corner 93 ps after the mean. With the taps, the
same placement's leaves lie within 18.5 ps before and 30.7 ps after the
mean on the global route (run ``taps_grt``). The top's tree is estimated at
29 ohm/um and 0.17 fF/um, the average of the third pass's routed clock
nets, which ran mostly on M2 to M4. It takes the gates for macros and gives
them a tree of their own, in clusters of eight, since a gate's clock pin
takes 2.1 fF, four times a flip-flop's.

Every leaf buffer and clock
gate that drives registers is a leaf. A leaf more than 8 ps ahead of the
90th percentile of all leaves takes whole delay buffers (BUFx2) at its
clock input, in rounds that read the arrivals again, and the stream input
registers stop 30 ps short of it, for their hold against the mean. A 40 ps
lead put 128 of them 51.1 ps ahead of the mean once routed, over the port
skew limit. A trunk of repeaters (BUFx16f every 60 um
along the south channel, ending in a BUFx12f tap) runs from the clock pin to
each partition's clock pin. Its wires are planned at double width and
spacing, but the top's route takes them on default rules, because under
overflow the global router drops the wide rules one net at a time with
thirty more passes each. A partition's registers then arrive at its pin's
arrival plus its own insertion, which its SS timing view records, and a
tap's registers at their mean. Delay buffers at the head of each trunk
chain, or ahead of each tap, bring the partitions' registers and each tap's
to within 8 ps of the latest at SS, before and after the leaf balance, and
flat timing across the levels holds the result. Placement
estimates read the leaves 43 ps early on average once routed, with a spread
of 20 ps, and the north channel's 70 ps early, while the global route's
parasitics read within 7 ps of the routed arrivals (third pass). After the
global route the leaf balance therefore runs twice more, and the balance of
the partitions against the top once more, on the global route's parasitics,
each pass's delay buffers legalized and routed before the next pass reads
them. ``reg_clk`` has
a small tree of its own in the west region.

Each partition has M1 and M2 follow-pin rails and M5 straps, with its supply
pins on M5, and a macro grid that joins the SRAMs' M4 supply pins to M5. The
top adds M6 and M7 straps over the whole strip and joins the partitions' M5
pins from M6. Its M5 straps in the channels stop 0.54 to 1.03 um short of
the partitions' north and south edges, so that the partitions' M5 signal
pins can leave on M5, and still reach the rails of the channel's first
row. Cut back by 1.2 um, they missed the rails of the two rows beside each
partition, and the sign-off's static drop rose from 6.08% to 31.4%.

The 3% static drop is shared as 0.75% inside a partition and 2.25% in the
top, because the drops of the levels add and the top's grid carries the
whole strip's current. The partitions measured at most 0.50% even with
8.87 mW a SRAM. The top is fed from the die's bumps, each rail's on a 50 um
grid centred on the core. A bump lands on a pad of 16 um whose via stack
reaches every M7 strap of its rail beneath it, so the analysis feeds each
of those straps at the bump's height. The feed points are written from the
top's database, and the sign-off of the top does not start when the
committed table differs from them: a table of the 551.664 um die had left
the east end of the strip without bumps.

Every SRAM draws 3 mW in the power and drop analyses. Its model's Liberty
power is 5.87 mW at 1.0667 GHz (5.38 pJ a cycle and 0.13 mW of leakage)
with both its clocks running every cycle, and the SRAM clocks are never
gated: each SRAM clock pin hangs on the ungated tree through its own
buffer. The analyses give every other cell the power of the sign-off's
workload at SS, and the top loads each partition's supply pins with that
partition's total (lane 17.11 mW, combine 12.55 mW, 87.87 mW for the
whole engine). On the tenth pass's layout the top's drop is then 1.60% on
VDD and 1.58% on VSS (run record *Static Drop of the Top: Feed Points and
SRAMs*).

9. Timing Budgets
=================

9.1 Register to register
------------------------

At SS a register-to-register path has about 780 ps for logic and wire, after
the 28 ps setup uncertainty, the register's clock-to-output and setup times
and 5% OCV on cells and nets. An SRAM read takes about 220 ps from its clock
pin, and its inputs need 50 ps of setup and hold.

The SRAM's Liberty view is typical only: it is characterized at one point
(0.7 V, 25 C), and the same view is read at every corner. The constraints
time it at SS and FF with 10% each way on its delays and none on its setup
and hold. A setup or hold slack that includes the reorder-buffer SRAMs of
the lane or the staging SRAMs of the combine, as every level's worst slack
does, therefore rests on a typical-only model and is an estimate.

9.2 Top ports
-------------

Port delays count from the mean clock arrival at the level's registers,
because the die's tree delivers the tiles' registers at that same arrival.
Clock insertion therefore cancels, and what remains is the skew of a port
register from the mean (at most 50 ps, section 8) and OCV on the port
register's clock path (5% of at most 460 ps). The table derives the time
left for a pin-to-register path and for a register-to-pin path from the
register's output pin.

==============================  ==========  ==========  ==========  ==========
Item (ps)                       Base in     Base out    ECO in      ECO out
==============================  ==========  ==========  ==========  ==========
Period                          937.5       937.5       937.5       937.5
Outside budget                  -375        -375        -470        -470
Setup uncertainty               -28         -28         -28         -28
Port register skew              -50         -50         -50         -50
OCV on the register's clock     -23         -23         -23         -23
Setup or clock-to-output        -15         -60         -15         -60
Left for the path               about 445   about 400   about 350   about 305
==============================  ==========  ==========  ==========  ==========

On the routed base every port group meets the ECO's 470 ps budgets where its
pins stay, by at least 55.2 ps at SS (a stream input of 303.7 ps, tenth
pass, run record *ECO Budgets on the Base and the East Gap*), so the ECO
changes no port path but the moved ones. The moved multicast paths, of up
to about 250 um from the combine's east gap, are held to 300 ps after
clock-to-output. The register port has 2.25 ns each way (45% of 5 ns).

9.3 Partition ports
-------------------

Every partition port is registered inside the partition, so a partition port
path is pin to register or register to pin. The specification gives each
partition 30% of the period (281 ps) for such a path and the outside 70%
(656 ps), which the partitions' constraints set as their input and output
delays. A lane-to-combine path then holds the lane's part, at most 281 ps, the
top's wire of up to about 220 um on M6 and M7, and the combine's part. Shift
mode keeps the same split of its 10 ns period, so the top's long scan wires
have the larger share.

9.4 Credit loops
----------------

The stream credit loop is the tightest, because the tiles' credit pools assume
it. The table gives its stages.

===========================================  ==========  ==========
From, to                                     Plan        Limit
===========================================  ==========  ==========
Reorder-buffer read (SRAM read edge), lane   same edge
credit register
Lane credit register, top credit register    1 cycle
Total, read to credit leaving the top        1 cycle     6 cycles
===========================================  ==========  ==========

10. Size
========

The planned cell counts are 21,000 for a lane, 18,000 for the combine and
13,000 for the top's own logic, 52,000 unique and about 115,000 placed. The
limits allow twice the plan, and the synthesized netlist may hold 1.5 times
it.

The table compares the plan with the placed databases of the run recorded in
runs/top_place.rst and runs/partition_place.rst (placement stage, before the
clock tree and hold repair).

=============  ==========  ===========  ================
Level          Plan        Placed       Utilization
=============  ==========  ===========  ================
are_lane       21,000      21,343       50.3% (52%)
are_combine    18,000      18,511       52.3% (54%)
are_top        13,000      16,934       not a target
=============  ==========  ===========  ================

``HEAD_DEPTH`` is 4, which brings the lane nearest its plan. A depth of 3
synthesized 837 cells fewer, about 500 below the plan. The top synthesizes to
about 13,900 cells, and repair at placement adds about 3,000 buffers on the
long wires along the strip.
