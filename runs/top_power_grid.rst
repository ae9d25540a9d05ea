Top: supply grid
================

The first top grid had horizontal M8 straps (1.6 um, pitch 20 um) under upright M9 straps, and stacks from M6 to M9. pdngen stopped::

    [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (153.7600, 12.9210) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The M8 straps were moved between the M6 straps (pitch 21.6 um, offset 2.749 um), which left the same bands on VDD alone. Without M8 straps the grid builds, so the top's grid is M1 and M2 rails, M5 and M6 straps between the blocks, and M9 straps (1.6 um, pitch 20 um) that drop through M7 and M8 to the top's M6 straps and to the partitions' M6 pins. Every stack uses a cut pitch of 0.114 um.

Not checked: the via arrays against the kit's spacing rules (DRC is run at sign-off), and IR drop. The horizontal M8 mesh is still open work.
