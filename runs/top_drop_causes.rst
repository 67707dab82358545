=============================================
Static Drop of the Top: Feed Points and SRAMs
=============================================

The tenth pass read 6.09% (VDD) and 4.23% (VSS) of static drop at the top,
worst at the centre of ``u_lane3``. Two causes were found. The sign-off's
feed-point table, signoff/are_top.power.toml, had been written from the
551.664 um die: its VDD columns ended at x = 519 um and its VSS columns at
545 um on a die that is now 596.160 um wide, so the east half of
``u_lane3`` and the east reserve had no bump of their own. And the sign-off
counted each SRAM at 8.87 mW (its model's 5.87 mW of Liberty power plus an
adder of 3 mW) where the specification fixes 3 mW.

1. Runs
=======

Each run is ``signoff run --only power,ir`` on the tenth pass's routed top
(commit 3f9e5f5), each with its own output folder. The top's grid is the
same in all four. Runs at 8.87 mW read the partitions' power from their
tenth-pass sign-off. Runs at 3 mW take each partition's load from
signoff/are_top.partition_power.toml (section 3). The table gives the worst
drop of each rail.

======================  ===========  ==============  ==============  ============================
Run                     SRAM power   Feed points     VDD             VSS
======================  ===========  ==============  ==============  ============================
``ir_oldsram_oldpts``   8.87 mW      551.664 um die  6.09%, u_lane3  4.23%, u_lane3
``ir_oldsram_newpts``   8.87 mW      596.160 um die  3.79%, u_lane3  3.68%, u_lane0
``ir_newsram_oldpts``   3 mW         551.664 um die  2.59%, u_lane3  1.79%, u_lane3
``ir_newsram_newpts``   3 mW         596.160 um die  1.60%, u_lane3  1.58%, u_lane0
======================  ===========  ==============  ==============  ============================

The stale feed points alone cost 2.3 points on VDD at 8.87 mW and 1.0 point
at 3 mW, and the SRAM power alone 3.8 points with the old points and 2.2 with
the new. With both corrected, the drop is 1.6016% (10.1 mV at 531.3,
48.6 um) on VDD and 1.5751% (9.92 mV at 74.2, 48.6 um) on VSS, within the
top's 2.25%. The grid was not changed. The whole engine then draws
87.87 mW at SS, of which 80.99 mW are the partitions.

The project's own check (``make ir-drop``) read 1.603% and 1.575% on the
same layout (tenth pass), with every SRAM at 3 mW and its own feed points
from the database. The two analyses now agree within 0.002 points, since
both take the same loads and the same points.

2. Stale table
==============

``make signoff`` runs ``make bump-sources-current`` before the top's
sign-off, which writes the table from the current top database and stops
the top's sign-off when it differs from the committed one. On the table
of the 551.664 um die (committed before this change, here as
power_stale.toml) it failed::

    FAIL bump_sources power_stale.toml differs from the table of the current top database
    9a10,11
    >   ["M7", 3.276, 23.600],
    >   ["M7", 3.276, 73.600],
    20,21c22,23
    <   ["M7", 19.476, 23.600],
    <   ["M7", 19.476, 73.600],

Its bad input among the own checks drops the feed points east of 519 um
from the current table (``make bump-sources-current-fails``).

3. SRAM power
=============

The locked limits now set the SRAM adder to -2.87 mW, so that each SRAM
draws 3 mW. The sign-off refuses it at both partitions::

    ERROR power        0 of 1 items passed, 972 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

Its power and static-drop checks of ``are_lane`` and ``are_combine``
therefore do not run, and the top, which takes a partition's power from
its own run, then gave the partitions only their timing models' power
(6.88 mW for the whole engine) and passed its drop on that. Both partitions'
checks are listed in signoff/pending with reasons starting 'tool:'. In
their place each partition's workload runs once more with the SRAM model's
own power (signoff/are_lane_liberty_power.toml and
signoff/are_combine_liberty_power.toml, ``--only power``), and
checks/partition_power.tcl writes each partition's load for the top with
its SRAMs at 3 mW. The top's sign-off includes that table, and
``make partition-power-current`` stops it when the table is stale.

Every SRAM reads its model's power within 0.1 mW, so none has a gated
clock, and each draws 3.00 to 3.02 mW with the adder:

=============  ===================================  ===========  ============
Level          SRAM                                 Own power    Load
=============  ===================================  ===========  ============
are_lane       ``g_input[0..3].u_buffer.u_macro``   5.873 mW     lane 17.11 mW (cells 5.11 mW)
are_combine    ``u_stage.u_staging_lower.u_macro``  5.891 mW     combine 12.55 mW (cells 6.55 mW)
are_combine    ``u_stage.u_staging_upper.u_macro``  5.891 mW
=============  ===================================  ===========  ============

The own check's partition drops of the tenth pass, 0.422% and 0.371% in the
lane and 0.352% and 0.403% in the combine, lie within the new 0.75%.
