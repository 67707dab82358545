==================================
Daruma-ARE Protocol Models
==================================

Two Murphi models check the stream link and the merge lane's pipeline. The
stream link model (``model/murphi/stream_link.m``) follows the messages
between one tile and its lane, and the lane pipeline model
(``model/murphi/lane_pipeline.m``) follows one lane cycle by cycle, from the
valid table to the lane output, across round barriers. Both are scaled down
to the smallest size at which requests still meet on one slot, queue or
cycle. They are checked with Rumur, and every state that they can reach is
explored.

1. Stream Link Model
====================

1.1 Structure
-------------

The tile sends a flit for each credit it holds, with tags counting up from 0.
A faulty tile may also send an exact copy of any of its recent flits, which
costs a credit like any other flit. The network between tile and lane holds
flits and credits in flight as a bag, so it reorders freely. The lane's
ingress applies the window and full-slot checks, writes the reorder buffer
and its valid bits, and owes a credit for each drop. The reader takes the slot
of the expected tag, returns its credit at once, and may drop the flit
afterwards for a non-ascending index, returning no second credit. Owed
credits, the 128 initial ones included, leave the lane one at a time.

A core reset can be asserted in any state. It puts the tile and the lane into
reset together and marks whatever is in flight as stale. The tile and the
lane then leave reset separately. A flit that reaches a lane in reset and a
credit that reaches a tile in reset are discarded. Any other message that its
receiver does not expect in its state is an error: a live credit at a tile in
reset, a credit above the window, a flit at a lane in reset, and a stale flit
or credit at an end that has left reset.

Each flit carries a checker-only sequence number that counts two tag periods,
so that a stale copy is told apart from the flit one tag period later.

1.2 Size
--------

The model is scaled as given in the table.

======================  ==============  =====
Item                    Design          Model
======================  ==============  =====
Window and slots        128             4
Tag modulus             2^16            8
Copy reach (tags back)  2^16 - 128      4
Core resets per trace   any             2
Streams                 16              1
======================  ==============  =====

1.3 Checks
----------

The table lists the properties checked in every reachable state.

==================================  ==========================================
Property                            Form
==================================  ==========================================
Credits conserved                   Tile credits, live flits in flight,
                                    valid slots, owed credits and live
                                    credits in flight add up to the window
                                    while the lane is out of reset, and to 0
                                    while it is in reset
Tile credits within the window      A credit that would take the tile above
                                    4 is an error
Data in tag order                   Every read returns the next flit sent,
                                    with no loss, copy or stale flit
No stale message after reset        A stale flit or credit reaching an end
                                    out of reset is an error
Progress                            From every state a read can be reached
                                    (liveness), and no state is stuck
==================================  ==========================================

Covers confirm that the model reaches a window drop, a full-slot drop, a copy
stored ahead of its original, a read from a full window, a tag wrap, and the
discard of a stale flit and of a stale credit.

1.4 Left out
------------

The model has no cycles, so it does not check that owed credits yield to read
credits or the one-credit-per-cycle limit. The outcome of the index check is
taken as free data, and values are not modelled. Streams are independent, so
one is modelled. A flit with a tag inside the window and the wrong data is
not modelled, because no check at the lane can find it. Liveness and stuck
states are checked only after the last of the two resets, so a stall that
needs two resets to set up is not found. Safety properties hold in every
state reachable with up to two resets.

2. Lane Pipeline Model
======================

2.1 Structure
-------------

Each of the four inputs (N0, N1, S0, S1) has a valid table with end bits and
its reorder-buffer data, a reader, a two-stage read loop, the ascending check
and a head FIFO. The front entry of the head FIFO is the level-1 node's head
register. The level-1 nodes issue into the level-2 input queues on credits,
and the level-2 node issues to the combine on credits that the combine
returns at any time. One clock rule moves the whole lane by one cycle. It
takes every decision from this cycle's registers, and the only bypass is the
same cycle's pop in the reader's room count.

The top is modelled as its start pulse. At each round start any enable set
can be taken, which stands for any sequence of STREAM_ENABLE writes. A round
may end, and the next start, at any time after the lane's end marker has left
the lane, or at any time if the lane has no input enabled, because then the
round ends on the other lanes. The engine may also go idle between rounds.

Pair values are replaced by the set of inputs whose pairs were added into the
pair, so a sum shows exactly which terms it holds.

2.2 Size
--------

The model is scaled as given in the table.

=================================  ==============  ========================
Item                               Design          Model
=================================  ==============  ========================
Reorder slots per input            128             1
Index values                       2^32 - 1        2 (0 and 1)
HEAD_DEPTH                         4               2
Read loop, issue to head FIFO      2 cycles        2 cycles
Add pipeline                       3 stages        none
Level-2 input queue and credits    8               1
Lane output credits                12              1
=================================  ==============  ========================

Tiles are restricted as follows, because the model with free tiles did not
finish in five minutes (section 2.4).

* N0 may send any index at any time, so its rounds can hold two pairs and
  indices that do not ascend. N1, S0 and S1 send at most one pair per round.
* N0 and N1 may hold back the first flit of a round for any number of cycles.
  Every other flit, and every flit of S0 and S1, arrives as soon as its slot
  is free.

2.3 Checks
----------

The table lists the properties checked in every reachable state and on every
pair that leaves the lane.

=======================================  ====================================
Property                                 Form
=======================================  ====================================
Order                                    Indices leave the lane strictly
                                         ascending within a round
Sums                                     Each pair that passed the ascending
                                         check leaves exactly once, in the
                                         round in which it was read, and
                                         equal indices leave as one sum
No loss                                  At the round's end marker no pair of
                                         the round is still inside the lane
One end marker                           Nothing leaves after the round's end
                                         marker until the next start
Tree empty at the barrier                At every start pulse the head FIFOs,
                                         read loops and queues are empty
No next-round flit before the barrier    Nothing enters a head FIFO behind
                                         the round's end marker
Ownership                                No head FIFO or queue overflows, and
                                         level-1 credits plus queue entries
                                         equal the queue depth
Absent inputs                            A disabled input holds nothing in
                                         its head FIFO or read loop
No deadlock                              No reachable state is stuck
=======================================  ====================================

Covers confirm that the model reaches a read issued only because of the same
cycle's pop, a dropped non-ascending flit, a node held for a credit, one index
from all four inputs, a merge beside an absent input, a lane absent for a
round, a change of the enable set at the barrier, and a next-round flit
waiting in the valid table behind a stopped reader.

2.4 Left out
------------

Flits arrive in tag order, because reordering and the ingress drops are the
stream link model's and do not change what the reader sees at the expected
slot. The core reset, the credit return to the tile and the FP32 arithmetic
are not modelled. The add pipeline is a delay line that carries no control,
so it is left out. The combine is reduced to the credits of the lane output
and the end of the round. There is no liveness check, because Rumur's
liveness pass did not finish at this size. Stuck states are still found.

The sizes that were tried and cut are given in the table. Their runs used two
threads and stopped at the time shown.

===============================================  ======================  =======
Configuration                                    States                  Time
===============================================  ======================  =======
All four inputs free in index and timing, two    more than 45,000,000    300 s
reorder slots                                    explored, unfinished
As in section 2.2, with two reorder slots        more than 35,000,000    290 s
                                                 explored, unfinished
===============================================  ======================  =======

3. Runs
=======

3.1 Running the Models
----------------------

``make model`` generates each verifier with ``rumur --threads 2``, compiles it
with ``cc -O2 -mcx16`` and runs it under a limit of 300 s. It fails when a
model finds an error, leaves a cover unreached, or runs past the limit.
``make model-counterexamples`` turns each switch away from the specification
in turn and fails unless the model ends on the error recorded in section 5.
Rumur is installed by ``make model-deps``. Output goes to ``build/model/``.
Neither target runs in CI.

3.2 Results
-----------

The results with Rumur 2025.02.02 on two threads are given in the table.

==============================  ==========  ============  ======  ======  ======
Model and switch                States      Rules fired   Time    Memory  Result
==============================  ==========  ============  ======  ======  ======
stream_link                     36,862      183,030       0.7 s   4 MB    pass
lane_pipeline                   3,856,128   11,112,204    47 s    200 MB  pass
RESET_WAITS_FOR_LINK = 0        30          38            0 s             error
TILE_LEAVES_RESET_FIRST = 0     9           11            0 s             error
DELIVERY_BOUND = 0              12,900      59,354        0 s             error
DROP_RETURNS_CREDIT = 1         34          46            0 s             error
USE_END_BIT = 0                 38,627      81,042        1 s             error
==============================  ==========  ============  ======  ======  ======

The state counts of the failing runs vary slightly from run to run, because
two threads search in parallel.

4. Decisions for the Specification
==================================

The models needed the following decisions. Those already in the
specification are marked with its section.

1. The core reset must stay asserted at both ends of a stream link until no
   flit or credit sent before it is still in flight. This holds when every
   register stage of the link, inside and outside the engine, is reset by
   ``core_rst_n``, or when the stages outside the engine take fewer cycles
   than the reset's minimum length (Daruma-ARE Sparse All-Reduce Merge
   Engine, section 5.5, gives 16 core cycles).
2. A flit that reaches a lane in reset, and a credit that reaches a tile in
   reset, are discarded (section 5.5).
3. A tile's link logic must leave reset before the lane's first initial
   credit reaches it. Releasing the tiles early is safe, but releasing them
   after the lane ingress loses initial credits.
4. The network between tile and lane must deliver every flit, a repeated copy
   included, while the reader's expected tag is at most 2^16 - 128 (65,408)
   past the flit's tag. A later copy falls into the window again and is read
   in place of the flit sent one tag period later.
5. A tile may repeat a flit only as an exact copy, on a credit of its own.
   Whichever copy arrives first is stored, and the other is dropped as slot
   full or outside the window and returns its credit. When the copy arrives
   first, the original raises the FULL or WINDOW flag.
6. Every flit returns exactly one credit, and a drop after the read returns
   none (section 3.4). The owed-credit counter then never exceeds 128.
7. The reader stops in the cycle in which it issues the read of a slot whose
   end bit is set (section 3.3).
8. ``HEAD_DEPTH`` counts the node's head and next registers (section 3.5).
9. A read counts against the head FIFO's room from its issue until its data
   arrives, even when the ascending check then drops it.
10. A node issues an end marker only with a credit for the next queue, as it
    does a pair.
11. Every reader is released at the start pulse, including those of inputs
    that were absent in the round that ended.
12. A lane with no enabled input emits nothing in the round, not even an end
    marker, and the round ends on the other lanes (sections 3.6 and 5.3).
13. The next round starts only after the lane's end marker has left the lane,
    and the enable snapshot may change at every start (section 5.3).

5. Counterexamples
==================

Each switch in the models turns one decision off. The model then ends on the
error in the table, with the trace length counted in rules fired.

=========================  ======  ============================================
Switch                     Steps   Error and trace
=========================  ======  ============================================
RESET_WAITS_FOR_LINK = 0   6       "credit from before the core reset reached
                                   the tile". The lane returns its first
                                   initial credit, a core reset is asserted
                                   while the credit is in flight, the tile
                                   leaves reset and receives it. The tile then
                                   holds a credit that the lane does not count.
TILE_LEAVES_RESET_FIRST    3       "credit reached a tile in reset". The lane
= 0                                leaves reset first and its first initial
                                   credit reaches a tile still in reset, which
                                   loses it.
DELIVERY_BOUND = 0         41      "delivered flit is not the next in tag
                                   order". A copy of tag 0 is sent after tag 0
                                   was read and stays in the network until
                                   the expected tag is 5. It lands in slot 0
                                   within the window and is read in place of
                                   the flit sent one tag period later.
DROP_RETURNS_CREDIT = 1    7       "credits conserved". A flit dropped after
                                   the read for a non-ascending index returns
                                   a second credit.
USE_END_BIT = 0            10      "next-round flit entered the tree before
                                   the barrier". Only N1 is enabled. Its tile
                                   sends an end marker and, at once, the next
                                   round's end marker. The reader learns of
                                   the first only when its data reaches the
                                   head FIFO, two cycles after the read, and
                                   has already read the second.
=========================  ======  ============================================

The bench runs proposed for the RTL are given in the table. Each reproduces
one trace on the engine and checks that the specified behaviour holds.

=========================  ======================================================
Switch                     Bench run
=========================  ======================================================
RESET_WAITS_FOR_LINK = 0   ``reset``: assert ``core_rst_n`` in the cycle after a
                           ``streamNN_credit`` pulse, and again in the cycle
                           after a flit is sent, hold it for the minimum length,
                           and check that no credit pulse leaves during the
                           reset and that the tile model never holds more than
                           128 credits.
TILE_LEAVES_RESET_FIRST    ``reset``: record the cycle of the first
= 0                        ``streamNN_credit`` pulse after ``core_rst_n`` rises,
                           check that it comes after the tile model has left
                           reset, and that each stream receives exactly 128
                           initial credits.
DELIVERY_BOUND = 0         ``errors``: send a copy of a flit after 65,407 later
                           tags have been read, and check that it is dropped
                           with the WINDOW flag and returns one credit.
DROP_RETURNS_CREDIT = 1    ``errors``: send flits with non-ascending indices,
                           and check with the credit-conservation assertion that
                           each returns exactly one credit and sets ORDER.
USE_END_BIT = 0            ``enables``: enable one stream only, send its end
                           marker followed at once by the next round's pairs
                           and end marker, and disable it for the next round.
                           Check that the round's end flit holds none of those
                           pairs, and that they leave in the first round in
                           which the stream is enabled again.
=========================  ======================================================
