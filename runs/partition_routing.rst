Partition routing
=================

Both partitions were taken from their trees (``partition_clock_tree``) through ``flow/common/route.tcl``, which routes globally with a layer adjustment of 0.25 on M2 to M6, repairs setup and hold on the global-route parasitics with both corners loaded, and routes in detail on M2 to M6 (the cells' pins are on M1). ``flow/common/finish.tcl`` fills the rows, writes ``6_final.odb``, its DEF and netlists, and extracts ``6_final.spef`` with the platform's RC rules. The GDS is streamed by the platform's ``def2stream.py`` with the layer map of its KLayout setup and the cells kept as instances.

Corrector
---------

Global routing had no overflow, and detailed routing ended clean::

    Total           990280        202057           20.40%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Sign-off's timing (``--only timing``) then failed hold at the fast corner by 23 to 28 ps, on 151 to 217 endpoints at the three corners, all on input ports against their port registers. That database came from an earlier tree whose hold repair had run at the fast corner alone with the platform's clock wire RC. Built again with the flow above, it failed on 11 endpoints by 2.0 ps, while the flow's own extraction read +4.7 ps at the fast corner.

``flow/common/eco_hold.tcl`` repairs hold on the routed database against its extracted parasitics, with a margin of 12 ps, and routes again only the nets that the repair or the legalizer changed (1,063 of them). Repair reached +6.6 ps there and stopped with 20 buffers (``RSZ-0064``), most likely because the same port paths have little setup left at the slow corner. Sign-off still reads -2.2 ps on 13 endpoints:

.. code-block:: text

   slack fail hold/func/FF -0.002153 ns (at least 0), pix_data[139] to pix_data_q[139]$_DFF_P_/D;
         13 of 3920 endpoints miss, by 0.01457 ns in all

At the fast corner the capture register of ``pix_data[139]`` is clocked at 115.1 ps and the reference register of the port budget at 81.7 ps, because the capture register's leaf buffer hangs at the far end of a branch net with 17 loads and 65 fF. A second round put a delay cell in front of each of 40 port registers by ``odb`` edits. The router then left 36 of those nets open at the register's pin while it reported no violation, and sign-off's parasitics check named them. That database was set aside, and the one above is the final one.

Slice
-----

Global routing had no overflow, and repair on its parasitics added 1,021 cells, leaving setup at +3.0 ps and hold at -8.6 ps at the fast corner::

    Total          1847564        380364           20.59%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 257435 um

Detailed routing was much slower than the corrector's. Its first pass ended with 9,938 markers after 17 minutes on four threads, the second with 1,769 after another 38 minutes, and the third stood at 1,601 at 30% when it was stopped. The slice therefore has no routed database, GDS or sign-off run. Where the markers lie was not examined, because the router writes its report only at the end.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dose_corrector``
     - ``tdi_slice``
   * - global-route overflow
     - 0
     - 0
   * - detailed-route markers
     - 0
     - not finished
   * - antenna violations
     - 0
     - not routed
   * - setup, slow corner (ps), flow / sign-off
     - +4.8 / +15.0
     - +3.0 at global route
   * - hold, fast corner (ps), flow / sign-off
     - +6.4 / -2.2 (13 endpoints)
     - -8.6 at global route
   * - hold, slow and typical corners, sign-off (ps)
     - +26.6, +10.5
     - not run
   * - clock latency, skew, port skew, clock-pin slew, sign-off
     - 143.7 ps, 35.1 ps, 16.3 ps, 23.0 ps
     - not run
   * - hold cells and their area
     - 1,145 cells, 116.9 um2, 5.8% of cell area
     - 3,030 cells after the tree, 309.2 um2, 10.3%
   * - cell area with taps and macros
     - 5,143 um2 (53%)
     - 10,847 um2 after the tree (54%)

Of the corrector's hold cells, 82 serve SRAM inputs, 397 scan shift, 211 the partition ports and 455 other paths. Of the slice's, counted after the tree, 404 serve SRAM inputs, 2,363 scan shift, 96 the ports and 167 other paths, and global-route repair added 634 more. Scan shift dominates. A chain links registers by place, not by leaf of the tree, so each shift path sees the skew between two leaves. The counts are from ``scripts/hold_buffers.tcl``.

The corrector's views (``dose_corrector.lef`` and ``dose_corrector_slow.lib``, ``_fast.lib`` and ``_typical.lib``) were written from the routed database and its parasitics by ``flow/common/final_views.tcl``, one corner a session and without the SDC's driving cells. The registered output ``out_valid[0]`` gives 248, 179 and 141 ps from the clock pin into 1.44 fF at the three corners. The slice keeps the views of its placed database.

Sign-off's layout group passed on the corrector: placement, grid, macros, routing (no router marker, open or short, nothing above M6), power (17.8 mW in the workload) and static drop (0.34% on VSS and 0.32% on VDD, under the partition's 1%). The kit has no antenna rules. Sign-off's drc (on 36 of 126 windows, with 8,684 markers in the 12 rules that stock blocks also break) and lvs (the GDS's metal and vias traced to every pin) passed as well.

Not run: sign-off's layout group on the slice, and flat timing.
