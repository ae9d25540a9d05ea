Runs 23 and 24: release 1.2 from a clean checkout
=================================================

Each run is one ``make -j2 THREADS=7 signoff`` in a fresh clone with an empty build folder, with nothing committed to the clone while it built. Run 23 started at 9cb53e6, the first flow with spare cells, the request guard of the shift pass, the trim for both corners, the ECO's cut-wire clearing and the new views. Run 24 started at 087d381, which adds a setup repair to the ECO's func passes. An earlier start at c0a275e was stopped in the top's route: spare flops in the channels between slices had widened the top's tree, which aligned every group at 600 ps, and 9cb53e6 keeps spares among registers (run record "Request margin and clock corners" and the integration notes, section Spare cells).

Run 23
------

Stage times, wall seconds, 7 threads a level, both partitions side by side:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Floorplan
     - Global placement
     - Placement
     - Tree
     - Route
     - ECO
     - Finish
   * - ``tdi_slice``
     - 20
     - 8
     - 83
     - 15
     - 50
     - 684
     - 775
     - 23
   * - ``dose_corrector``
     - 33
     - 7
     - 41
     - 17
     - 37
     - 423
     - 497
     - 18
   * - ``tdi_feeder``
     - 21
     - 25
     - 126
     - 19
     - 79
     - 771
     - 1,554
     - 39

Every ECO pass routed in one attempt. The top's shift pass left 1,145 endpoints under 300 ps of ``func`` setup slack out of repair and gave the request two delay cells::

    eco: HB4xp67_ASAP7_75t_L before u_step_sequencer.request_sample$_DFF_P_/D, 73.7 ps at SS, 137.4 ps of func setup slack left, hold 5.8 ps
    eco: HB1xp67_ASAP7_75t_L before u_step_sequencer.request_sample$_DFF_P_/D, 22.1 ps at SS, 115.3 ps of func setup slack left, hold 16.0 ps

Sign-off failed on setup at every level, each time on a port path and by little::

    tdi_slice   fail output_setup/func/SS: -0.010209 ns, mask_bits[198]$_DFFE_PP_/QN to mask_bits[198]; 6 of 298 endpoints miss
    dose_corrector  fail setup/func/SS: -0.001678 ns, coef_wdata[29] to coef_wdata_q[29]$_DFFE_PN_/D; 1 of 3922 endpoints miss
    tdi_feeder  fail output_setup/func/SS: -0.025938 ns, u_slice_0/mask_bits[198] to arr_mask[198]; 132 of 1105 endpoints miss

The slice's mask register hung on a leaf that the tree had padded with two delay stages (57 ps), and its output path had been sized at placement on estimated wires. The hold passes of the ECO repair hold only, so nothing sized that path again on the routed wires. The slices also came 7 ps later inside (register mean 251.3 ps against 244.0 ps at SS) and the top aligned every group at 491 ps against 475 ps, so the array's mask ports, which are timed from the ``clk`` pin, lost about 50 ps against release 1.1. Every other check at the partitions passed, among them hold (slice +9.5 ps, corrector +12.0 ps at FF), drop (0.41% and 0.42%) and utilization (54.46% and 53.84%). Run 24 repairs setup on the extracted wires to the ECO's 15 ps margin before each func pass's hold repair. On the slice that pass took the mask outputs from -8.9 ps to +15.3 ps in the flow's own timing, with 85 cells resized.

Run 24
------

Stage times, wall seconds, as for run 23:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Floorplan
     - Global placement
     - Placement
     - Tree
     - Route
     - ECO
     - Finish
   * - ``tdi_slice``
     - 22
     - 10
     - 107
     - 24
     - 53
     - 723
     - 677
     - 20
   * - ``dose_corrector``
     - 38
     - 8
     - 64
     - 18
     - 44
     - 463
     - 495
     - 15
   * - ``tdi_feeder``
     - 17
     - 17
     - 97
     - 12
     - 63
     - 759
     - 1,450
     - 31

Both partitions gave SIGNOFF PASS, every item passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tdi_slice``
     - ``dose_corrector``
   * - setup slack at SS
     - +11.9 ps
     - +17.1 ps
   * - hold slack, worst of SS, TT and FF
     - +10.5 ps
     - +12.0 ps
   * - clock skew inside the level
     - 57.7 ps
     - 36.2 ps
   * - clock-pin slew at TT, worst (limit 60 ps)
     - 50.6 ps
     - 23.7 ps
   * - static drop, worst rail
     - 0.41%
     - 0.42%
   * - utilization (54%, within half a point)
     - 54.47%
     - 53.84%
   * - standard-cell area
     - 3,064.8 um2
     - 1,979.5 um2
   * - spare cells
     - 240 (24 groups)
     - 180 (18 groups)

The slice's first ECO pass repaired its mask outputs from -8.9 ps to +15.3 ps in the flow's timing, resizing 85 cells.

The top did not recover. After its route its registers came at 528.3 ps at SS with the root chain's fastest buffer, against 479.3 ps at the tree stage (run 23: 470.4 ps at the tree, 491.5 ps after the route), and the trim aligned every partition to that. The window estimate of the trim read 558 ps, which means that one of the top's own sinks has an arrival near zero, and the setup repair of the first pass resized 1,482 cells on the mask outputs without closing them. After the third pass the flow read -13.2 ps on ``arr_mask[763]``, with the common time at 540 ps. The sink behind the estimate is ``u_gearbox.chunk_data[151]``, at the south edge, whose clock arrives at 1,045.8 ps at SS on the routed top, with its neighbours of ``chunk_data`` at 599 to 604 ps. Its leaf had been split as too long (``repair_clock_leaves``), and the split buffer ``clknet_leaf_1_clk_split_12`` stands at the mean of its two members, 126 um north of the register::

    net clknet_leaf_1_clk_split_12_clock loads 2 driver clknet_leaf_1_clk_split_12 BUFx6f_ASAP7_75t_L (241.596, 133.110)
    net clknet_leaf_1_clk loads 14 driver clkbuf_leaf_1_clk BUFx12f_ASAP7_75t_L (234.900, 6.480)

The other member was the request register beside its pin at the north edge, which the tree builder had put on the same leaf and which then moved to a tap of its own, leaving the gearbox register alone behind a 126 um wire. The capture registers of pin-timed inputs should be taken off the tree before it is built, as the memory clock pins are. That fix was not made in this session.

What was not run
----------------

``signoff run --release``, ``make handoff`` and ``make handoff-check`` were not run on either build, because no build signed off every level and the session's time ran out. The hand-off scripts were run on release 1.1's databases (run record "Hand-off views that stand alone").
