==========================
Power grids of every level
==========================

The partitions carry M1/M2 follow-pin rails and M5 straps (0.12 um at
5.4 um), which are also their supply pins. The top adds M5 straps in its
channels and regions, and M6 (0.288 um at 4.32 um) and M7 (0.544 um at
10.8 um) straps over the whole strip, and joins every partition's M5 pins
from M6. Each grid is held to ``check_power_grid`` on VDD and VSS before
it is written.

1. SRAM grid of the partitions
==============================

The first grid gave each SRAM a macro grid of its own M5 straps. The core
straps were then cut around each SRAM and its halo, and the check lost every
rail of the core::

    [WARNING PSM-0038] Unconnected shape on net VDD at (10.962um, 2.421um)
      - (88.830um, 2.439um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The macro grid now only connects M4 to M5, and the core straps run on over
each SRAM and drop onto its M4 rails. At a 5.4 um pitch at least one strap of
each net crosses every SRAM. Before the cells are placed the check runs with
``-floorplanning``; without it every unplaced cell's pin is reported.

2. Top grid
===========

Rails stacked straight from M2 to the M6 straps left every channel
unconnected::

    [WARNING PDN-0178] Remaining channel (0.5400, 0.2610) - (578.3400, 6.2190)
      on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Short M5 straps in the channels and regions, at the partitions' pitch, now
carry the rails up to M6. The M6 to M7 vias use a cut pitch of 0.078 um,
which the kit's spacing rule needs.

==========  ===============  =====================  ==================
Level       Grid layers      check_power_grid       Written
==========  ===============  =====================  ==================
are_lane    M1 M2 M5         VDD and VSS connected  ``4_pdn.odb``
are_combine M1 M2 M5         VDD and VSS connected  ``4_pdn.odb``
are_top     M1 M2 M5 M6 M7   VDD and VSS connected  ``4_pdn.odb``
==========  ===============  =====================  ==================

3. Not checked here
===================

Static IR drop is not measured yet, neither the partitions' 1.0% nor the
top's 2.0%. The strap density over the SRAMs (one pair per SRAM) is the
first place to look if the partition's drop misses. The M6/M7 via spacing is
judged only by the deck at sign-off.
