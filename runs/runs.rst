Runs
====

Every figure is at the slow corner (SS, 0.63 V, 100 C) with the level's functional SDC, its 5% derates and 30 ps of setup uncertainty. Up to run 9 the clocks are ideal and the parasitics are those of placement, hold before the tree is given for completeness only, and overflow is that of a trial global route of the placed database (``flow/common/route_trial.tcl``), which is not kept. Run 10 has the built tree. Its setup is at the slow corner and its hold at the fast corner, with extracted parasitics where the level was routed and global-route parasitics otherwise, and its DRC count is the detailed router's. From run 12 the levels are routed, and a figure marked sign-off is read from a ``signoff run`` of the level with its own extracted parasitics, setup at SS and hold at the worst of the three corners. Area is cells, taps and macros, and utilization is that area over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
     - Record
   * - 1
     - ``tdi_slice``
     - placed
     - +40.6
     - 0
     - 8.9
     - not run
     - not routed
     - 10,321
     - 51.6%
     - :doc:`slice_mask_registers`
   * - 2
     - ``tdi_slice``
     - placed
     - -65.9
     - -65.9
     - 9.0
     - not run
     - not routed
     - 10,332
     - 51.6%
     - :doc:`slice_mask_registers`
   * - 3
     - ``tdi_slice``
     - global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`checks_supply`
   * - 4
     - ``tdi_feeder``
     - floorplan failed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top_power_grid`
   * - 5
     - ``tdi_feeder``
     - detailed placement failed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top_north_buffers`
   * - 6
     - ``tdi_feeder``
     - placed
     - -267.6
     - -267.6
     - 29.7
     - not run
     - not routed
     - 95,246
     - 76.9%
     - :doc:`test_controls`
   * - 7
     - ``tdi_slice``
     - placed
     - +2.8
     - 0
     - 8.9
     - 0
     - not routed
     - 10,385
     - 51.9%
     - :doc:`top_corrector_pins`
   * - 7
     - ``dose_corrector``
     - placed
     - +15.6
     - 0
     - 8.9
     - 0
     - not routed
     - 4,959
     - 51.5%
     - :doc:`top_corrector_pins`
   * - 7
     - ``tdi_feeder``
     - placed
     - -269.2
     - -269.2
     - 35.7
     - 0
     - not routed
     - 95,286
     - 76.9%
     - :doc:`top_corrector_pins`
   * - 8
     - ``tdi_slice``
     - placed
     - +2.8
     - 0
     - 8.9
     - 0
     - not routed
     - 10,385
     - 51.9%
     - :doc:`timing`
   * - 8
     - ``dose_corrector``
     - placed
     - +4.2
     - 0
     - 6.2
     - 0
     - not routed
     - 4,993
     - 51.7%
     - :doc:`timing`
   * - 8
     - ``tdi_feeder``
     - placed
     - -175.8
     - -175.8
     - 35.6
     - 0
     - not routed
     - 95,335
     - 77.0%
     - :doc:`timing`
   * - 9
     - ``tdi_feeder``
     - placed
     - -180.1 (+69.9 with 250 ps at the array ports)
     - -180.1 (0)
     - 35.6
     - not run
     - not routed
     - 95,335
     - 77.0%
     - :doc:`request_insertion`
   * - 10
     - ``tdi_slice``
     - global route
     - +3.0
     - 0
     - -8.6
     - 0
     - not finished
     - 10,847 after the tree
     - 54%
     - :doc:`partition_clock_tree`, :doc:`partition_routing`
   * - 10
     - ``dose_corrector``
     - routed, GDS
     - +4.8 (+15.0 in sign-off)
     - 0
     - +6.4 (-2.2 in sign-off)
     - 0
     - 0
     - 5,143
     - 53%
     - :doc:`partition_clock_tree`, :doc:`partition_routing`
   * - 11
     - ``tdi_slice``
     - placed
     - +63.1 (+1.4 with 250 ps at the mask ports)
     - 0
     - 8.9
     - not run
     - not routed
     - 
     - 
     - :doc:`synthesis`
   * - 11
     - ``dose_corrector``
     - placed
     - +18.8
     - 0
     - 6.4
     - not run
     - not routed
     - 
     - 
     - :doc:`synthesis`
   * - 11
     - ``tdi_feeder``
     - placed
     - -180.1 (+69.9 with 250 ps at the array ports)
     - -180.1 (0)
     - 36.0
     - not run
     - not routed
     - 
     - 
     - :doc:`request_insertion`
   * - 12
     - ``tdi_slice``
     - routed, GDS, trial sign-off
     - +0.7 (sign-off)
     - 0
     - +4.8 (sign-off, FF)
     - 0
     - 0
     - 10,798
     - 53.9%
     - :doc:`slice_routing`
   * - 12
     - ``dose_corrector``
     - routed, GDS, trial sign-off
     - >= 0 (sign-off)
     - 0
     - >= 0 (sign-off, FF)
     - 0
     - 0
     - 5,131
     - 53.2%
     - :doc:`slice_routing`
   * - 12
     - ``tdi_feeder``
     - routed, GDS, trial sign-off
     - -7.7 (sign-off, ``arr_mask``)
     - -7.7
     - -183.6 (sign-off, shift, ``arr_shift_req``)
     - 0
     - 0
     - 
     - 
     - :doc:`top_clock_tree`, :doc:`top_power_grid`
   * - 13
     - ``tdi_slice``
     - routed, GDS, sign-off OPEN
     - -5.5 (sign-off, 2 scan-in paths)
     - -8.2
     - +6.4 (sign-off)
     - 0
     - 0
     - 10,798
     - 53.9%
     - :doc:`full_pass`
   * - 13
     - ``dose_corrector``
     - routed, GDS, sign-off PASS
     - +13.0 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 5,131
     - 53.2%
     - :doc:`full_pass`
   * - 13
     - ``tdi_feeder``
     - routed, GDS, sign-off FAIL
     - >= 0 in func (sign-off)
     - 0 in func
     - -151.8 (sign-off, shift, ``arr_shift_req``)
     - 0
     - 0
     - 
     - 
     - :doc:`full_pass`
   * - 14
     - ``dose_corrector``
     - routed, GDS, sign-off FAIL
     - -61.2 (sign-off, ``scan_in[0]``, after a shift-mode hold pass)
     - -281.5
     - +11.5 (sign-off)
     - 0
     - 0
     - 
     - 
     - :doc:`clock_balance`
   * - 15
     - ``tdi_slice``
     - routed, GDS, sign-off FAIL
     - -1.8 (sign-off, ``cfg_wdata[15]``)
     - -2.8
     - +9.9 (sign-off)
     - 0
     - 0
     - 
     - 
     - :doc:`clock_balance`
   * - 15
     - ``dose_corrector``
     - routed, GDS, sign-off PASS
     - +3.4 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 
     - 
     - :doc:`clock_balance`
   * - 15
     - ``tdi_feeder``
     - routed, GDS, sign-off without drc and lvs
     - -23.9 (sign-off, mask outputs)
     - -448.8
     - +11.9 (sign-off)
     - 0
     - not run
     - 
     - 
     - :doc:`clock_balance`
   * - 16
     - ``tdi_slice``
     - routed, GDS, sign-off OPEN
     - +8.2 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0
     - 10,844
     - 54.2%
     - :doc:`release_1_0`
   * - 16
     - ``dose_corrector``
     - routed, GDS, sign-off PASS
     - +8.0 (sign-off)
     - 0
     - +0.9 (sign-off)
     - 0
     - 0
     - 5,107
     - 53.8%
     - :doc:`release_1_0`
   * - 16
     - ``tdi_feeder``
     - routed, GDS, sign-off FAIL
     - +0.6 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0
     - 
     - 
     - :doc:`release_1_0`
   * - 17
     - ``tdi_slice``
     - routed, GDS, sign-off PASS
     - +6.2 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - 0
     - 10,869
     - 54.3%
     - :doc:`flat_clock`
   * - 17
     - ``dose_corrector``
     - routed, GDS, sign-off PASS
     - +9.0 (sign-off)
     - 0
     - +1.2 (sign-off)
     - 0
     - 0
     - 5,101
     - 53.7%
     - :doc:`flat_clock`
   * - 17
     - ``tdi_feeder``
     - routed, GDS, sign-off FAIL (two stale pending rows)
     - +0.2 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 
     - 
     - :doc:`flat_clock`
   * - 18
     - ``tdi_slice``
     - routed, GDS, sign-off PASS
     - +6.2 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - 0
     - 10,869
     - 54.3%
     - :doc:`release_1_1`
   * - 18
     - ``dose_corrector``
     - routed, GDS, sign-off PASS
     - +9.0 (sign-off)
     - 0
     - +1.2 (sign-off)
     - 0
     - 0
     - 5,101
     - 53.7%
     - :doc:`release_1_1`
   * - 18
     - ``tdi_feeder``
     - routed, GDS, sign-off PASS
     - +0.2 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 
     - 
     - :doc:`release_1_1`
   * - 19
     - ``tdi_slice``
     - ECO routed
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - :doc:`eco_route`
   * - 19
     - ``dose_corrector``
     - ECO routed
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - :doc:`eco_route`
   * - 19
     - ``tdi_feeder``
     - ECO routed
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - :doc:`eco_route`
   * - 20
     - ``tdi_slice``
     - tree and repair, with spares
     - +43.3 (placed)
     - 0
     - +9.0 (placed)
     - not run
     - not routed
     - not read
     - 51.98% placed
     - :doc:`spare_cells`
   * - 20
     - ``dose_corrector``
     - placed, with spares
     - +6.7
     - 0
     - +7.2
     - not run
     - not routed
     - not read
     - 53.04%
     - :doc:`spare_cells`
   * - 20
     - ``tdi_feeder``
     - placed, with spares
     - +70.6 (insertion modelled)
     - 0
     - +29.1
     - not run
     - not routed
     - not read
     - 75.78%
     - :doc:`spare_cells`
   * - 21
     - ``tdi_feeder``
     - ECO from run 18's route
     - +55.0 (sign-off timing)
     - 0
     - +12.0 (sign-off timing)
     - not read
     - 0
     - not read
     - not read
     - :doc:`request_margin`
   * - 22
     - ``tdi_feeder``
     - placed to ECO
     - +22.7 (sign-off timing)
     - 0
     - +12.0 (sign-off timing)
     - not read
     - 0
     - not read
     - not read
     - :doc:`request_margin`
   * - 23
     - ``tdi_slice``
     - routed, GDS, sign-off FAIL
     - -10.2 (sign-off)
     - -35.8
     - +9.5 (sign-off)
     - 0
     - 0
     - 3,062 cells
     - 54.46%
     - :doc:`release_1_2`
   * - 23
     - ``dose_corrector``
     - routed, GDS, sign-off FAIL
     - -1.7 (sign-off)
     - -1.7
     - +12.0 (sign-off)
     - 0
     - 0
     - 1,979 cells
     - 53.84%
     - :doc:`release_1_2`
   * - 23
     - ``tdi_feeder``
     - routed, GDS, sign-off FAIL
     - -25.9 (sign-off)
     - -1,085
     - +9.9 (sign-off)
     - 0
     - 0
     - 1,842 cells
     - 
     - :doc:`release_1_2`
   * - 24
     - ``tdi_slice``
     - routed, GDS, sign-off PASS
     - +11.9 (sign-off)
     - 0
     - +10.5 (sign-off)
     - 0
     - 0
     - 3,065 cells
     - 54.47%
     - :doc:`release_1_2`
   * - 24
     - ``dose_corrector``
     - routed, GDS, sign-off PASS
     - +17.1 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 1,980 cells
     - 53.84%
     - :doc:`release_1_2`
   * - 24
     - ``tdi_feeder``
     - routed, GDS, judged after these notes
     - -13.2 (ECO's own)
     - not read
     - +12.1 (ECO's own)
     - 0
     - 0
     - not read
     - 
     - :doc:`release_1_2`
   * - 25
     - ``tdi_feeder``
     - tree to finish, sign-off timing
     - +13.4 (sign-off timing)
     - 0
     - +11.9 (sign-off timing)
     - not read
     - 0
     - 1,839 cells
     - 
     - :doc:`release_1_2`
   * - 26
     - ``tdi_feeder``
     - tree to finish, sign-off timing
     - +21.0 (sign-off timing)
     - 0
     - +12.0 (sign-off timing)
     - 0
     - not judged
     - 1,840 cells
     - 
     - :doc:`release_1_2`
   * - 27
     - ``tdi_slice``
     - routed, GDS, sign-off PASS (recording run)
     - +11.9 (sign-off)
     - 0
     - +10.5 (sign-off)
     - 0
     - 0
     - 3,065 cells
     - 54.47%
     - :doc:`release_1_2`
   * - 27
     - ``dose_corrector``
     - routed, GDS, sign-off PASS (recording run)
     - +17.1 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 1,979 cells
     - 53.84%
     - :doc:`release_1_2`
   * - 27
     - ``tdi_feeder``
     - routed, GDS, sign-off PASS (recording run)
     - +21.0 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 1,840 cells
     - 
     - :doc:`release_1_2`
   * - 28
     - ``tdi_slice``
     - routed, GDS, sign-off PASS
     - +11.9 (sign-off)
     - 0
     - +10.5 (sign-off)
     - 0
     - 0
     - 3,065 cells
     - 54.47%
     - :doc:`release_1_2`
   * - 28
     - ``dose_corrector``
     - routed, GDS, sign-off PASS
     - +17.1 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 1,979 cells
     - 53.84%
     - :doc:`release_1_2`
   * - 28
     - ``tdi_feeder``
     - routed, GDS, sign-off PASS
     - +21.0 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 1,840 cells
     - 
     - :doc:`release_1_2`
   * - 29
     - ``tdi_feeder``
     - metal-only change on run 28's top, GDS, trial sign-off (fails ``levels`` and ``record`` only)
     - +21.0 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 1,840 cells
     - 
     - :doc:`disable_map_eco`
   * - 30
     - ``tdi_slice``
     - routed, GDS, sign-off PASS (release 1.2's layout)
     - +11.9 (sign-off)
     - 0
     - +10.5 (sign-off)
     - 0
     - 0
     - 3,065 cells
     - 54.47%
     - :doc:`release_1_3`
   * - 30
     - ``dose_corrector``
     - routed, GDS, sign-off PASS (release 1.2's layout)
     - +17.1 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 1,979 cells
     - 53.84%
     - :doc:`release_1_3`
   * - 30
     - ``tdi_feeder``
     - metal-only change on the rebuilt base, GDS, sign-off PASS
     - +21.0 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 1,840 cells
     - 
     - :doc:`release_1_3`

Run 20 placed every level of release 1.1 again with spare cells and took the slice through its tree (run record "Spare cells at every level"). Runs 21 and 22 rebuilt the top's ECO, and in run 22 its placement and tree too, with the partitions' views of release 1.1, for the request's margin and the clock window at both corners (run record "Request margin and clock corners"). Only sign-off's timing groups judged them.

Runs 23, 24, 27 and 28 are ``make signoff`` from fresh clones on the flow of release 1.2, run 28 being release 1.2 itself, and runs 25 and 26 rebuilt the top alone from its tree on run 24's partitions (run record "Runs 23 to 28: the builds of release 1.2"). Run 27's figures come from ``signoff run --record`` on its layouts. Their area column gives standard-cell area in um2.

Run 29 made release 1.3's metal-only change on run 28's databases in a working build and rebuilt both partitions from release 1.2's RTL in a fresh clone, which matched run 28's layouts (run record "Release 1.3: disable-map writes during a stripe, as a metal-only change"). Its trial sign-off of the top failed only on ``levels``, because the partitions' sign-off of run 28 read release 1.2's RTL, and on ``record``, because the changed RTL synthesizes to 10,646 cells where 10,901 were recorded. Run 30 is ``make signoff`` from a fresh clone at 8bdfead, release 1.3 (run record "Release 1.3"). A first start of it at ebbdd92 was stopped in the top's tree to renew that record.

Run 19 ran the hold ECO of every level again on the routed databases of release 1.1, with the nets whose wires are cut on their own pins routed again, and every pass routed in one attempt (run record "Top ECO: wire cuts on scan pins stopped the detailed route").

Runs 14 to 16 rebuilt the clock at both levels to the clock budget (run record "Clock balance across the levels"). Run 16 is ``make signoff`` from a fresh clone, the layouts of release 1.0. Run 17 rebuilt the levels from the tree stage in the working build to close the flat clock window and the top's slews (run record "Run 17: the flat clock window and the top's slews"), and run 18 is ``make signoff`` from a fresh clone on the same flow, the layouts of release 1.1.

Run 11 is ``make place`` at commit a52d2c0, after ``rst_n`` was registered at the partition ports. The reset path that limited the slice in run 8 now has a whole cycle, and the slice's worst path with ideal clocks moved from +2.8 ps to +63.1 ps. With 250 ps assumed at the mask ports its worst path is a mask output at +1.4 ps. Area and utilization were not read for this run.

Run 8 is ``make place abstracts``, two levels side by side with four threads each. Synthesis was not repeated there, and its times are those of run 7. Stage run-times:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Floorplan
     - Global placement
     - Placement
     - Trial route
   * - ``tdi_slice``
     - 20 s
     - 6 s
     - 51 s
     - 14 s
     - 15 s
   * - ``dose_corrector``
     - 30 s
     - 5 s
     - 30 s
     - 11 s
     - 11 s
   * - ``tdi_feeder``
     - 19 s
     - 11 s
     - 53 s
     - 13 s
     - 25 s

Each partition's two timing views and its abstract take about 6 s a corner. SLVT cells number 7, 0 and 2 at the three levels. Pictures of the placed levels: ``tdi_slice.png``, ``dose_corrector.png`` and ``tdi_feeder.png`` (macros purple, registers orange, logic blue, buffers green).
