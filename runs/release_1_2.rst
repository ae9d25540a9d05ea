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
