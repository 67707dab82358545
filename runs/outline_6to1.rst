==============================================
Strip outline near 6:1 and partition budgets
==============================================

The previous strip was 598.8 x 88.1 um (6.8:1), with lanes of
111.456 x 75.6 um and a combine of 107.136 x 75.6 um. The requirements ask
for a strip of about 6:1. The utilization targets are kept and the
partitions are made taller and narrower, so the strip gets shorter and
taller at once. The same runs take the partitions' new port budgets.

1. Derivation
=============

The first placement of the new RTL on a trial outline gave the placed cell
area, taps included, of each partition::

    are_lane     cell_area_um2 3098.6  tap_area_um2 28.2  macro_halo_um2 1369.4
    are_combine  cell_area_um2 2934.8  tap_area_um2 39.2  macro_halo_um2  789.6

The core is sized so that placement lands about 1.7 points under the
targets (50.3% for the lane, 52.3% for the combine). The clock tree and the
hold buffers on the SRAM inputs, about 800 cells in a lane, are expected to
take that on the final layout. This gives a core of 7,582.5 um2 for a lane
and 6,472.1 um2 for the combine. For a partition height *h*, the core is
*h* less 4.32 um, trimmed to whole steps of 2.16 um, and a width is the
core area over the core height plus 2.16 um, rounded up to 0.432 um. The
strip is then

* width: 20.304 (west region) + 4 x 2.16 (gaps) + 10.8 (east region) +
  4 x lane + combine
* height: *h* + 2 x 6.48 (channels of 24 row heights each)

The table gives the strip for each partition height.

==========  ==========  ===========  ==========  ================  =======
*h* (um)    Core (um)   Lane (um)    Combine     Strip (um)        Ratio
==========  ==========  ===========  ==========  ================  =======
75.60       71.28       108.864      93.312      568.512 x 88.56   6.42
**77.76**   **73.44**   **105.408**  **90.288**  551.664 x 90.72   6.08
79.92       75.60       102.816      88.128      539.136 x 92.88   5.80
82.08       77.76       99.792       85.536      524.448 x 95.04   5.52
84.24       79.92       97.200       83.376      511.920 x 97.20   5.27
==========  ==========  ===========  ==========  ================  =======

A height of 77.76 um is the one nearest 6.0:1. Partitions of 80 to 84 um
would give 5.3 to 5.8:1 at these utilizations and channels.

2. Outline
==========

The table gives the outline now set in the floorplan settings.

==========================  ===================  ==============================
Region                      Size (um)            Notes
==========================  ===================  ==============================
Die                         551.664 x 90.720     6.08:1
Lane (each of four)         105.408 x 77.760     core 103.248 x 73.44
Combine                     90.288 x 77.760      core 88.128 x 73.44
Partition row               y = 6.480 to 84.240  gaps of 2.16
North and south channels    6.480                21 rows of cells each
West region                 20.304               partitions start at x = 20.304
East region                 10.800               ECO band of 10.0 inside it
==========================  ===================  ==============================

The SRAM columns stay flush with the north and south core edges, with
73.44 - 2 x 33.6 = 6.24 um between the two SRAMs of a column. The lane's
output pins are now placed from its east corner (11.5 to 29.5 um from it)
and the combine's lane, flit and south groups from its east corner and its
middle, so that they follow the narrower outlines. The top's core is
trimmed to whole rows instead of 2.16 um steps, so that both channels hold
21 rows of cells (5.67 um) outside the core margin and the partition halos.
Before, the north channel had 4.3 um of rows and the south 5.7 um.

3. Partition port budgets
=========================

The specification gives a partition 30% of the period for a pin-to-register
or register-to-pin path and the outside 70% (656.25 ps). Both partitions'
functional SDCs now set 656.25 ps of input and output delay from the mean
clock arrival, and the shift SDCs 70% of 10 ns (7 ns), so that the top's
scan wires keep the larger share in shift too. The first run with these
budgets closed the output ports by only a few picoseconds::

    event_accept[3] (output)              253.2  251.2    2.0 (MET)
    out_index[5] (output)                 253.2  249.9    3.4 (MET)

Output registers stood tens of micrometres from their pins, each driving
the wire through an INVx1.
A port register may arrive up to 30 ps off the mean clock once the tree is
built, so partition repair now keeps a setup margin of 30 ps, and it
upsized the drivers on those paths.

==================================  =============  =============  =============
Result at SS, placement             Lane before    Lane now       Combine now
==================================  =============  =============  =============
Outline (um)                        111.456 x      105.408 x      90.288 x
                                    75.6           77.76          77.76
Cells                               22,046         21,343         18,511
WNS (ps), worst slack               0 (+113)       0 (+30.3)      0 (+29.5)
Hold before the tree (ps)           -13.8          -14.1          -8.9
Utilization                         50.8%          50.3%          52.3%
SLVT share                          16.7%          21.4%          14.2%
Worst input port path (ps)          not measured   133.2          122.5
Worst output port path (ps)         not measured   223.0          223.8
==================================  =============  =============  =============

The previous combine was 107.136 x 75.6 um with 21,788 cells, +82 ps and
53.3%. Both partitions pass ``signoff run --early`` on their placed
databases (SIGNOFF PARTIAL, with lock, placement, exceptions, constrained
and sdc passed) with a scratch configuration that gives the new port
budgets.

4. Not checked here
===================

Nothing is routed. Utilization must be measured again on the final layout,
where the clock tree and hold buffers add to it. The lane's and combine's
port paths are from placement estimates, and the 30 ps margin stands in for
the port-register skew until the tree exists.
