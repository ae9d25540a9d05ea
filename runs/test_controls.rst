Tie cells and test controls
===========================

After the first complete placement of the top, the slew report held nine violations over 880 ps on the reset synchronizers and others near 450 ps::

    u_core_reset.sync_stage[0]$_DFF_PN0_/SETN  320.00 1368.82 -1048.82 (VIOLATED)
    _10927_/A                             320.00  455.55 -135.55 (VIOLATED)

Synthesis leaves one tie cell for every constant pin of a kind, so a single ``TIEHI`` drove pins across the whole lower band. The other nets hung off ``scan_mode``, and ``scan_en`` had 4,566 loads in the slice without a buffer, because the SDC holds both at 0 and repair leaves a constant net alone.

The floorplan now gives each tied pin its own tie cell (``repair_tie_fanout``), and the placement stages free ``scan_en`` and ``scan_mode`` from case analysis, so that repair buffers them and the shift paths are repaired as well. Reports put the case analysis back. The electrical reports of all three levels are now empty.
