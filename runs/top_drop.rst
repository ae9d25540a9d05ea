Top: static drop at the corrector and the FIFO row
==================================================

Sign-off's drop analysis of the routed top (run 13) read 2.39% on VDD and 2.10% on VSS against the top's 2% share, worst at the corrector's supply pins::

    fail drop/VDD: 2.3947 % (at most 2), 16.8 mV at u_corrector (244.119, 33.557)
    fail drop/VSS: 2.0989 % (at most 2), 14.7 mV at u_corrector (244.119, 33.173)

The grid was rebuilt on a copy of ``6_final.odb`` with the old supply wires and pins removed, and the analysis was repeated with ``signoff run signoff/tdi_feeder.toml --only ir -D odb=...`` on each copy. The locked macro power (4 mW per ``fakeram7_64x256`` and 1 mW per ``fakeregfile_32x46`` on top of Liberty's) was kept throughout.

Cause
-----

The solver models a partition as one load. Each of the corrector's nine M6 pins of a net is joined by a 1 mOhm link to a single node at the pins' average position, so the corrector's whole 25.5 mA enters every pin at its middle (x = 244.119). The M7 straps of the old grid crossed the corrector every 12.8 um per net, at 236.68 and 249.48 um for VDD, 7.4 and 5.4 um from that point. The M6 pin is 0.288 um wide (1.32 Ohm per um), so most of the drop lay along it. Node drops recovered from the solver's segment currents and the written network (``write_pg_spice``) give, at the worst VDD node:

.. list-table::
   :header-rows: 1

   * - Section of the path
     - Drop (mV)
   * - Bump feed point to the M6 pin under the M7 strap at x = 236.68, through M9, M8 and the via arrays
     - 4.6
   * - Along 7.44 um of the corrector's M6 pin (9.8 Ohm, 1.27 mA)
     - 12.5
   * - Total, at ``u_corrector``
     - 17.0

The bump feed points are not the cause. The nearest VDD bump (225, 25) lies 21 um from the corrector's middle, and the mesh and vias above the pin take only 4.6 mV, so ``scripts/bump_sources.tcl`` is unchanged.

The FIFO row was close behind. With all partitions loaded, ``u_row_fifo.u_bank_2`` read 13.5 mV on VDD and ``u_row_fifo.u_bank_4`` 13.7 mV on VSS, of which about 9 mV was already reached on M8 and M9 above the macros. The top's own cells between the FIFO macros read 14.5 mV on VSS at ``clkbuf_3_5_0_clk`` (101.36, 42.12). There 7.2 mV was reached on M5, 2.5 mV lay in the single-cut stack from M5 to the M2 rail, and 4.3 mV along 3 um of rail to the nearest VSS strap on M5. That spot fails 2% on its own once the corrector is fixed.

Partition power in sign-off's drop script
-----------------------------------------

Sign-off writes each instance's power into its drop script and sets it on the solver::

    set ::so::watts [list ... "u_corrector" "0.017885627220642582" ... "u_slice_0" "0.0" ...]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $::so::watts $name]} { psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name] }
    }

In run 13 the four slices were listed at 0 W and the corrector at its own run's 17.89 mW, 58.2 mW in all. The power check said so in its notes::

    each dose_corrector counts with the 17.89 mW of its own run
    the power of fakeregfile_32x46, tdi_slice is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

and the levels check gave the reason, that no run of the slice's own had judged its GDS. A block counts at its own run's power only while that run matches its GDS. Otherwise it counts at 0 W, and the drop check still passes or fails on that figure. The repeated runs showed all three cases (see the table below). ``scripts/top_drop_loaded.tcl`` therefore repeats the analysis with every partition at the power of its last sign-off report, and prints ``top_drop_loaded_pct_VDD`` and ``top_drop_loaded_pct_VSS``. It reproduces sign-off's 2.43% and 2.16% when sign-off loads all five partitions. It stops when a report is missing or gives no power, as it did on ``tests/cases/top_drop_slice_without_power.json``::

    Error: top_drop_loaded.tcl, 51 tests/cases/top_drop_slice_without_power.json gives no power for tdi_slice

and notes a report that judged an older GDS than the one in the build folder.

Fix
---

Three changes were made in ``flow/tdi_feeder/pdn.tcl``:

- A second core grid, ``partition_middles``, adds two M7 straps of each net across every partition next to its middle. Each lies under one of the two M9 straps of its net around the middle and is moved toward the middle by up to 0.728 um, which keeps it inside the M9 strap. The straps run the full height of the core. A macro-grid version, with M7 straps over each partition alone, stopped with PDN-0179 on the floorplan for some of the trial moves of the partitions 2, 4 and 6 um south, because cut straps left the M6 straps of the row band beside the partitions with no way up. The partitions' macro grid must follow this grid in the script, or pdngen leaves out the vias from these straps onto the pins (144 instead of 189 via arrays between M6 and M7 over the corrector on VDD).
- The FIFO grid has M5 straps every 0.54 um, a pair of M5 and of M6 straps centred on the macro's middle, and two pairs of M7 straps over it instead of one.
- The core grid's M5 straps come every 2.7 um instead of 5.4 um, which halves the rail run to the nearest strap.

Cut pitches are unchanged, every partition strap lies under an M9 strap of its own net, and pdngen completes without PDN-0178 or PDN-0179 on ``2_floorplan.odb`` with the partitions in place and moved 2, 3.78 (the planned port band), 4 and 6 um south. At 6 um, where the corrector comes within 3 um of the core's edge, it warns of vias left out (PDN-0110, PDN-0195) as the old grid does there, twice as often because of the denser M5. ``check_power_grid`` passes on both nets on each of those and on the routed copy. M7 carries 13,370 um2 of supply metal against 11,167 um2 before.

Each step was measured with every partition loaded:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (%)
     - VSS (%)
     - Worst
   * - Run 13
     - 2.43
     - 2.16
     - corrector, both nets
   * - M7 under every M9 strap over the partitions
     - 1.95
     - 2.07
     - FIFO row (VDD), ``clkbuf_3_5_0_clk`` (VSS)
   * - and FIFO straps centred, core M5 every 2.7 um
     - 1.92
     - 1.91
     - FIFO row, corrector
   * - and partition straps moved toward the middle
     - 1.92
     - 1.80
     - FIFO row, FIFO row
   * - and FIFO M5 every 0.54 um, two FIFO M7 pairs
     - 1.63
     - 1.73
     - FIFO row, corrector
   * - Full-height pairs at the partition middles in place of the partition straps (final)
     - 1.61
     - 1.64
     - FIFO row, corrector

Results
-------

.. list-table::
   :header-rows: 1

   * - Analysis
     - Partitions counted
     - Grid
     - VDD (%)
     - VSS (%)
   * - Sign-off, run 13
     - slices 0 W, corrector 17.9 mW (58.2 mW in all)
     - before
     - 2.39
     - 2.10
   * - Sign-off, ``build/hir/signoff_0``
     - all at their own runs' power (215.7 mW)
     - before
     - 2.43
     - 2.16
   * - Sign-off, ``build/hir/signoff_4``
     - all at 0 W (40.3 mW)
     - before
     - 1.89
     - 2.00
   * - Sign-off, ``build/hir/signoff_6``
     - all at 0 W (40.3 mW)
     - after
     - 1.55
     - 1.45
   * - ``top_drop_loaded``, ``build/hir/loaded_orig``
     - 215.7 mW
     - before
     - 2.43
     - 2.16
   * - ``top_drop_loaded``, ``build/hir/loaded_6``
     - 215.7 mW
     - after
     - 1.61
     - 1.64

The report of sign-off's own run on the new grid, with the partitions at 0 W, holds these items::

    pass drop/VDD: 1.5521 % (at most 2), 10.9 mV at u_row_fifo.u_bank_2.u_macro (75.04, 38.544)
    pass drop/VSS: 1.4486 % (at most 2), 10.1 mV at u_row_fifo.u_bank_4.u_macro (107.04, 37.776)
    fail pending/drop/*: nothing fails under the pending row tdi_feeder:ir:drop/*: remove the row

With every partition loaded the worst nodes are ``u_row_fifo.u_bank_2`` on VDD (11.2 mV) and the corrector on VSS (11.5 mV), and the slices read at most 7.1 mV. The pending row for the top's drop is to be removed once the top is rebuilt with this grid.

Not checked
-----------

The grid was rebuilt on the routed database, so the signal routing was not redone. On that database the denser core M5 straps come within spacing of 175 routed M5 segments on 162 nets, and the new M7 straps come within spacing of three nets (``clknet_3_3_0_clk`` over ``u_row_fifo.u_bank_3``, ``net1928`` and ``net1961`` over the east edge of ``u_row_fifo.u_bank_1``). The flow has not been run through placement and routing with this grid, so its cost in congestion and timing, and DRC of the new via arrays, are unknown. Sign-off's drop check on a fully signed-off set of partitions has not been run, because both partitions' GDS were rebuilt during this work and their reports no longer match. The figures rest on the assumed bump array of the specification and on the locked macro power.
