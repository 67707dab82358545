===========================
Routing reserve for the ECO
===========================

The ECO moves ``mcast0`` and ``mcast1`` to the east edge and reroutes their
260 nets from the multicast registers beside the combine. The base layout
keeps the east 10 um free of cells and keeps M6 and M7 tracks toward it
free of signal wires, so that the ECO finds them.

1. Reserve
==========

The reserve is drawn as routing obstructions with ``-except_pg``, which
both routers respect and which leave the supply straps in place. The table
gives the obstructions of the current strip.

======================  ======  =====================  ======================
Obstruction             Layer   x (um)                 y (um)
======================  ======  =====================  ======================
East band               M6, M7  541.664 to 551.664     whole height
Corridor, west part     M6      325.728 to 418.248     38.88 to 51.84
Corridor, east part     M6      418.248 to 541.664     32.40 to 58.32
======================  ======  =====================  ======================

The corridor starts at the combine's east edge and changes height at the
east end of the ``mcast1`` pins. West of that point, ``mcast1``'s own 130
nets can take the tracks of their base wires, which the ECO removes, so the
corridor holds 130 tracks there and 260 east of it. In each 4.32 um strap
pitch the M6 straps leave about 55 of 67 tracks free, so three pitches
(12.96 um) give 165 tracks and six (25.92 um) give 330. The band's soft
placement blockage keeps cells out of it, and its rows and taps stay for the
ECO's buffers.

2. Runs that decided something
==============================

Drawn in the floorplan, before the power grid, the obstructions made pdngen
leave out its straps under them, ``-except_pg`` notwithstanding, and the
grid lost the band::

    [WARNING PDN-0178] Remaining channel (536.5800, 0.2610) - (551.1240, 90.4590)
      on M5 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

They are now drawn right after the grid, in the power-grid step. Global
routing takes them as blockages: the top's M6 resources fall from 617,672
without them to 553,624 with them. The floorplan check holds the reserve::

    ok 17 - the east ECO band of 10.0 um is free of cells (0 inside)
    ok 18 - signal routing is kept off M6 across the ECO band
    ok 19 - signal routing is kept off M7 across the ECO band
    ok 20 - an M6 corridor is kept from the combine to the ECO band

3. Not checked here
===================

No ECO route has been tried through the corridor. The global route of the
base overflows (see the record of the top's port paths), but most of that
overflow lies over lane 1 (651 of 1,375 in the congestion report), where
there is no corridor. The ECO script must remove these obstructions before
it routes the moved nets.
