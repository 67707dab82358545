========================================
ECO Budgets on the Base and the East Gap
========================================

The ECO revision tightens the stream and multicast budgets from 375 to
470 ps in both directions and moves ``mcast0`` and ``mcast1`` to the east
edge. Two questions decide what the ECO must touch: whether the base's
routed port paths hold the 470 ps budgets where the pins stay, and whether
the moved ports' registers can reach the east edge from where the base puts
them.

1. The routed base at 470 ps
============================

``make port-slack-are_top`` timed the tenth pass's routed top (commit
3f9e5f5) on its extracted parasitics, once with the flow's SDC and once
with the same SDC at a link budget of 470 ps in both directions, which is
what the ECO's SDC sets. Slacks are in ps. Setup does not depend on the
minimum delays, which stay at 0, so hold is the same under both.

==================  ==========  ==========  ==========  ==========  ==========
Port group          375 SS      470 SS      470 FF      Hold SS     Hold FF
==================  ==========  ==========  ==========  ==========  ==========
stream_in           +150.2      +55.2       +239.9      +28.6       +13.9
stream_credit       +270.7      +175.7      +300.3      +98.2       +47.8
mcast0_out          +207.9      +112.9      +276.1      +176.4      +87.5
mcast1_out          +213.8      +118.8      +282.8      +181.3      +79.1
mcast2_out          +202.4      +107.4      +274.4      +195.0      +90.6
mcast3_out          +255.4      +160.4      +303.9      +185.7      +81.3
mcast0_credit       +231.2      +136.2      +285.2      +111.8      +50.5
mcast1_credit       +274.9      +179.9      +292.4      +85.4       +46.3
mcast2_credit       +235.2      +140.2      +282.5      +106.5      +53.3
mcast3_credit       +363.9      +268.9      +336.1      +6.9        +6.9
==================  ==========  ==========  ==========  ==========  ==========

Every group meets the ECO's budgets on the base. The worst is a stream
input (``stream06_flit[41]`` to its lane input register) with 55.2 ps at
SS, although it takes up to 303.7 ps behind its hold chains, over the
250 ps that the base layout was to keep for the ECO. That figure kept a
margin under the time that the ECO's budget leaves a path, and the slack
measured on the routed base, with the tree as built, is what decides. The
ECO therefore leaves the stream inputs alone. These are the flow's timing views, one
extraction for both corners; the sign-off's reading of the base
(runs/tenth_pass_top.rst) agrees with them to within a few picoseconds on
hold.

2. Multicast ports 0 and 1 in the east gap
==========================================

In the base as built up to the tenth pass, ``mcast0``'s registers stood in
the combine's west gap (x about 240 to 256 um), at least 339 um from the
east edge, and ``mcast1``'s in the east gap. The floorplan now sets ports 0
and 1 in the east gap (x 349.8 to 366.1 um), port 0 in its north half and
port 1 in its south half, with their rows from south to north in the order
of the ECO's east-edge pins, and ports 2 and 3 in the west gap, port 2 in
its north half and port 3 in its south half. The ECO's M6 corridor now
runs at its full 25.92 um from the combine's east edge to the east band.

Run ``east_gap`` built the top alone from the tenth pass's scanned netlist
and partition views through floorplan, grid, placement, tree and global
route, outside make, at 4 threads (commit 7ccf376). Run
``eco_trial_east_gap`` is ``make eco-trial`` on the same floorplan: the
260 pins moved, the reserve lifted, the top placed again with the base
scripts and timed at SS on a global route with ideal clocks. Delays of
outputs run from the register's output pin, and the path listing's
arrival from the clock pin is given beside them.

======================================  ================  ==================  ========
Item                                    Base, west gap    ``east_gap``        Limit
                                        (runs/eco_trial)
======================================  ================  ==================  ========
Base: global-route overflow                               0
Base: setup, hold after global route                      +18.2, -74.7 ps
Base: mcast0 out                                          264.0 ps            375 ps
Base: mcast1, mcast2, mcast3 out                          204.5, 204.5,
                                                          239.7 ps            375 ps
Base: stream in, stream credit                            211.1, 197.0 ps     375 ps
Trial: mcast0 out from the clock pin    369.7 ps          308.5 ps            about 390 ps
Trial: mcast1 out from the clock pin    358.4 ps          340.6 ps            about 390 ps
Trial: mcast0, mcast1 out after Q                         248.5, 277.1 ps     300 ps
Trial: mcast0, mcast1 credit            326.6, 256.2 ps   181.1, 214.6 ps     300 ps
Trial: global-route overflow            890               0
======================================  ================  ==================  ========

The base's own multicast paths grow with the longer reach across the
combine, to 264.0 ps for ``mcast0``, and hold the base's 375 ps budget. The
moved outputs now keep about 50 ps from the clock pin against the 390 ps
that the ECO's 470 ps leave after uncertainty, skew and OCV, and both meet
the 300 ps planned after clock-to-output. The worst moved path runs
through three repeaters from the east gap::

     2    5.3   44.1   63.4   63.4 ^ mcast1_flit[114]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
     1   20.3   53.4   18.4   81.8 v _16260_/Y (INVx4_ASAP7_75t_SL)
     1   15.8   21.8   82.6  164.3 v wire1894/Y (BUFx12f_ASAP7_75t_SL)
     1   23.1   18.8   73.0  237.4 v wire1893/Y (BUFx16f_ASAP7_75t_R)
     1   10.2   31.9  102.1  339.5 v output1240/Y (BUFx4f_ASAP7_75t_SL)
                32.0    1.1  340.6 v mcast1_flit[114] (out)

The trial's placement is free, so its figures show what the floorplan
allows, not what a frozen-tree ECO will reach. ``make eco-trial`` took
12 min with 4 threads.
