==================================
Daruma-ARE Design Review Findings
==================================

1. Findings
===========

Findings R1 to R11 are those of the plan's design review, which read the
plan against the requirements before any design work. A second reading of the plan and
the requirements added cases S1 to S6. The table gives each finding that held for
the plan, with its failing case, severity, the fix now in the specification
and the test or run that covers it. Cases S7 to S9 were found in the
layout runs. Bench runs are those of the top-level
testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With an ideal outside clock, a multicast register 330 ps into the tree
       leaves about 35 ps under the 470 ps ECO budget, which a frozen tree
       cannot recover.
     - serious
     - Port delays count from the mean clock arrival at the level's
       registers. About 350 ps (ECO input) and 305 ps (ECO output, after
       clock-to-output) remain after skew and OCV. Ports 0 and 1 stand in
       the combine's east gap, and the moved multicast paths are held under
       300 ps after clock-to-output.
     - Timing checks of ``are_top`` and ``are_top_eco``; the routed base
       timed at the ECO's 470 ps budgets, and the ECO trial on the east-gap
       floorplan (run records *ECO Budgets on the Base and the East Gap*
       and *Trial placement with the ECO pins*)
   * - R2
     - Tiles released one cycle before the lane ingress send tag 0, the lane
       drops it and the tree stops.
     - serious
     - The tiles share ``core_rst_n``, start with no credits, and each lane
       returns 128 credits per stream once its ingress has left reset.
     - Bench runs ``reset`` (core reset in mid-traffic, tiles released
       early); stream link model
   * - R3
     - A core reset during a register handshake gave a second acknowledge,
       so later reads returned the previous request's data.
     - serious
     - The core reset holds the register side's acknowledge synchronizer
       clear, ``reg_ack`` rises once per request, read data is captured in
       the register domain, the reset lasts at least three ``reg_clk``
       periods.
     - Bench run ``reset_transfer`` (each domain alone and both, in each of
       16 register cycles of a write and of a read, access in the first cycle
       after reset)
   * - R4
     - A multicast credit counter loaded from a register could not be
       reprogrammed safely, and one stopped receiver filled the staging
       buffer and stopped all sixteen streams.
     - serious
     - Each port counts its outstanding flits against a limit register
       writable at any time, and a disabled port is skipped by the staging
       read.
     - Bench run ``mcast`` (limits changed in mid-traffic, a stalled port
       disabled)
   * - R5
     - A stream enabled in mid-round emitted index 10 after 600, and a
       lane whose streams were disabled in mid-round closed the round early.
     - serious
     - Rounds are separated by a barrier at which the tree is empty, the
       enable set is latched for the round, and the enable gates only the
       reader.
     - Lane pipeline model; bench run ``enables``
   * - R6
     - A flit dropped for a non-ascending index returned two credits, the
       tile held 129 credits for 128 slots and the stream stopped.
     - serious
     - Every flit returns exactly one credit. Ingress drops return their
       own, drops after the read return none.
     - Bench run ``errors`` with credit conservation; stream link model
   * - R7
     - A lone subnormal BF16 left unchanged, while the same value plus +0
       left as zero.
     - minor
     - Flush and NaN canonicalization at the ingress, in every addition and
       in the final rounding.
     - Bench run ``float`` against the reference model
   * - R8
     - The lane's combine-facing edge was 90% SRAM and had no room for the
       66 output pins.
     - serious
     - Partition pins on the north and south edges only, output registers at
       the corner beside the combine-facing SRAM column, partitions about
       2 um apart.
     - Floorplan check in CI (pin sides, macro orientation); lane placement
       run
   * - R9
     - An SRAM clocked 50 ps early at SS leads by only about 25 ps at FF,
       short of its 50 ps input hold on about 80 inputs.
     - minor
     - Hold buffers on SRAM inputs at FF are planned and counted in the area.
       Each SRAM's clock pins hang on a buffer of their own, so that their
       load does not delay the register branches beside them.
     - Hold slack at FF in the lane and combine sign-off runs, an estimate
       on the SRAM's typical-only view (specification, section 9.1)
   * - R10
     - An end marker takes an issue slot and the barrier drains the tree, so
       a window across a round end gives less than 1.0 pair per cycle.
     - minor
     - The throughput window lies inside one round of at least 16,384 merged
       pairs.
     - Bench run ``workload`` (``pairs_per_cycle``)
   * - R11
     - A head FIFO of 3 with room counted only after a pop gave three pops
       in four cycles.
     - minor
     - The read decision counts the same cycle's pop.
     - Bench run ``smallest`` (one stream carries every smallest index, no
       bubble)
   * - S1
     - A slot stored only a valid bit, so the reader learned of an end
       marker two cycles after its read and had already read the next
       round's first flit, which then entered the tree before the barrier.
     - serious
     - The ingress stores an end bit beside each valid bit, and the reader
       stops in the cycle in which it issues the read of a slot with that
       bit set.
     - Lane pipeline model (counterexample with the end bit off); bench run
       ``enables`` (next-round flits buffered behind the end marker, stream
       disabled for the next round)
   * - S2
     - The combine could sample the enables at a different cycle from a
       lane, take a lane as present that sends nothing, and wait for it
       forever.
     - serious
     - The top takes one snapshot of all sixteen enables at each round start
       and sends it, held for the round, to every lane and to the combine
       through the same number of registers.
     - Bench run ``enables`` (STREAM_ENABLE written in the cycles around a
       round start)
   * - S3
     - With one enable register per stream, the first enable started a
       round without the other fifteen streams, and later sums mixed rounds.
     - serious
     - All sixteen enables are in one register and change together in one
       write.
     - Bench runs ``enables`` and ``registers``
   * - S4
     - A master holding ``reg_req`` high after ``reg_ack`` across a core
       reset had its acknowledged write performed again.
     - serious
     - When ``reg_ack`` rises the request level passed to the core is
       withdrawn, and ``reg_ack`` with its read data is held until
       ``reg_req`` falls, whatever the core reset does.
     - Bench run ``reset_transfer`` (request held high across a core reset)
   * - S5
     - The top's IR-drop analysis had no load for the five partitions, so
       the 3% total was never checked.
     - serious
     - In the top's analysis each partition's M5 supply pins carry its
       power at SS under the sign-off's workload, with 3 mW for each SRAM,
       and the run fails if a partition has no load.
     - Own IR-drop check of the top (``make ir-drop``), seen to fail on a
       top loaded without partition power
   * - S6
     - A multicast port enabled again in mid-round delivered the tail of a
       round, with its end bit, as if it were the whole round.
     - serious
     - A port's enable takes effect at the first flit of a round, a disable
       at once. Every flit carries its round number, so a receiver sees a
       cut round. Tags count per port.
     - Bench run ``mcast`` (port disabled and enabled again in mid-round)
   * - S7
     - The sign-off's bump feed points, written from an older and narrower
       die, left the east end of the strip without bumps and put most of
       the top's static drop there (6.09%).
     - serious
     - The feed points are written from the top's database, and the top's
       sign-off does not start when the committed table differs.
     - ``make bump-sources-current`` ahead of the top's sign-off, seen to
       fail on a table without the east feed points (run record *Static
       Drop of the Top: Feed Points and SRAMs*)
   * - S8
     - In the combine's west gap, ``mcast0``'s registers stood at least
       339 um from the east edge, about 393 ps from their clock pin once
       moved, against about 390 ps that the ECO's budget leaves.
     - serious
     - Ports 0 and 1 stand in the combine's east gap, ports 2 and 3 in the
       west gap, with the ECO's M6 corridor from the combine's east edge.
     - Global route of the base on that floorplan and the ECO trial on it
       (run record *ECO Budgets on the Base and the East Gap*)
   * - S9
     - A lane level-2 sum flushed to zero with a stray fraction bit left the
       lane as a non-canonical zero, which every later adder treats as zero,
       so no port of the top showed it.
     - minor
     - A lane of the bench's own, driven at its ports as four tiles and a
       combine, has every output pair compared bit for bit with the pairs
       that the bench's reference arithmetic gives for its inputs, and every
       emitted value held to the canonical zero and NaN.
     - Bench run ``float`` (lane check: 10 rounds, 1,941 pairs, and 14
       directed flush, zero, infinity and NaN cases); the lane's mutant
       check catches the mutant
