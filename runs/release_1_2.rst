Runs 23 to 28: the builds of release 1.2
========================================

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

The other member was the request register beside its pin at the north edge, which the tree builder had put on the same leaf and which then moved to a tap of its own, leaving the gearbox register alone behind a 126 um wire. The top's own ``signoff run`` of run 24 then failed on that one register and on the mask outputs::

    fail slew/func/SS: 2 pins over; worst u_gearbox.chunk_data[151]$_SDFFCE_PP0P_/CLK 0.7271 ns (at most 0.32)
    fail setup/func/SS: -0.055012 ns, u_gearbox.position[1]$_SDFFE_PP0P_/QN to u_gearbox.chunk_data[151]$_SDFFCE_PP0P_/D
    fail output_setup/func/SS: -0.018203 ns, u_slice_0/mask_bits[251] to arr_mask[251]; 229 of 1105 endpoints miss
    fail pulse_width/func/SS: -0.28114 ns, u_gearbox.chunk_data[151]$_SDFFCE_PP0P_/CLK

The capture registers of pin-timed inputs are now taken off the tree before it is built, as the memory clock pins are, and hung on their taps afterwards (aed8caf, with 89eb113 for the scan restitch, which met a register without a clock net).

What was not run
----------------

``signoff run --release``, ``make handoff`` and ``make handoff-check`` were not run on runs 23 and 24, because no build signed off every level. The hand-off scripts were run on release 1.1's databases (run record "Hand-off views that stand alone").

Run 25: the top from its tree with the capture register off the tree
--------------------------------------------------------------------

Run 25 rebuilt the top alone from its placement of run 24, at 89eb113, with run 24's partition views and 12 threads, through the tree, route, ECO and finish, and was judged by ``signoff run --only timing`` and ``make flat-timing``. It is a working-build run, not a release: the other sign-off checks were not run on it.

Off the tree, the request register no longer drew the top's tree to the north edge. The top's registers came at 245.3 ps at the tree stage against 366.4 ps in run 24, and at 481.5 ps at SS and 301.7 ps at FF after the route, as close as the partitions' feeds to the corners' ratio, so the trim's window estimate read 80.4 ps at SS and 71.1 ps at FF. The request's tap now starts among the clock port's delay stages at the south edge and came 23 ps late at SS, and the shift pass gave the request three cells (HB4, HB4, HB1) and left it 53.9 ps of ``func`` setup in the ECO's timing.

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.1 (run 18)
     - Run 23
     - Run 24
     - Run 25
   * - worst setup at SS, sign-off
     - +0.2 ps (``arr_shift_req``)
     - -25.9 ps (``arr_mask``)
     - -55.0 ps (``chunk_data[151]``), ``arr_mask`` -18.2 ps
     - +13.4 ps (``arr_mask``)
   * - ``arr_shift_req`` at SS, sign-off
     - +0.2 ps
     - not the worst path
     - not the worst path
     - +51.0 ps
   * - worst hold, sign-off
     - +12.0 ps
     - +9.9 ps
     - passed
     - +11.9 ps
   * - flat skew SS / FF
     - 81.5 / 87.5 ps
     - 92.9 / 86.3 ps
     - not run
     - 88.7 / 72.6 ps
   * - flat insertion at SS
     - 508.7 ps
     - 562.7 ps
     - not run
     - 530.9 ps
   * - flat setup SS, hold FF
     - +0.2, +6.5 ps
     - -23.4, +12.0 ps
     - not run
     - +15.9, +11.9 ps
   * - hold buffers, top / flat
     - 3.50 / 7.38%
     - 3.11 / 7.43%
     - not run
     - 3.08 / 7.46%, of which 300 cells (30.5 um2) are shift cells on functional inputs

The one failure of run 25's timing groups is the slew at the input of the request tap's repeater, 479 ps against 320 ps at every corner: the tap's first buffer drives about 250 um of wire with nothing between. That item stands in ``signoff/pending``. A clean ``make signoff`` of this flow has not been run.

Run 26: the request tap with repeaters, hung on the clock port
--------------------------------------------------------------

Run 26 rebuilt the top alone from its placement of run 24, with run 24's partition views and 8 threads, in a working build, as run 25 did. It was judged by ``signoff run --only timing``, ``make flat-timing`` and ``make hold-buffers``, and then by a full ``signoff run --record``.

A tap wire longer than 150 um now gets a repeater every 80 um, on the path that the partition feeds take around partitions and macros (2add2c6). On the first start the request tap took that path around the corrector, 258 um in a straight line, over five repeaters. At the tree stage it clocked its register at 326.5 ps against a target of 223.0 ps, although it already hung on the clock port itself: the repeated path took longer than the registers' mean less the lead. The partition feeds then put every load of the port's net behind the root delay, and the tap would have come about 100 ps after its target, so that start was stopped in the route. No tree net runs within 150 um of the register. At 728722e the capture tap is built after the feeds and the root delay: it hangs on the clock port's own net, ahead of the root delay, and delay stages make up the rest::

    cts: u_step_sequencer.request_sample$_DFF_P__clock_tap drives 258.3 um over 5 repeaters
    cts: 5 delay stages in front of the capture taps
    cts: u_step_sequencer.request_sample$_DFF_P__clock_tap clocks its sinks at 423.6 ps, target 420.3 ps, on u_step_sequencer.request_sample$_DFF_P__clock_tap_pad_4_net at 142.9 ps

After the route the routed trim put the tap within 1 ps of its target (``eco: ... at 384.4 ps, target 448.0 ps, 0 stages removed, 2 added, BUFx5_ASAP7_75t_L, now at 449.0 ps``). The shift pass left 1,122 endpoints under 300 ps of ``func`` setup out of repair and gave the request two delay cells::

    eco: HB4xp67_ASAP7_75t_L before u_step_sequencer.request_sample$_DFF_P_/D, 72.2 ps at SS, 145.8 ps of func setup slack left, hold 4.1 ps
    eco: HB1xp67_ASAP7_75t_L before u_step_sequencer.request_sample$_DFF_P_/D, 22.6 ps at SS, 123.2 ps of func setup slack left, hold 14.1 ps

Sign-off's timing groups passed. The only failure left was the pending row of run 25, which has nothing under it any more (``nothing fails under the pending row tdi_feeder:electrical:slew/*: remove the row``). The row is removed.

.. list-table::
   :header-rows: 1

   * - Top
     - Run 25
     - Run 26
   * - request tap at its repeater's input, slew at SS (limit 320 ps)
     - 479 ps
     - passes (electrical: 13 of 13 items)
   * - ``arr_shift_req``, ``func`` setup at SS, sign-off
     - +51.0 ps
     - +120.3 ps
   * - ``arr_shift_req``, shift hold at FF, sign-off
     - met
     - +22.6 ps
   * - port skew of ``clk``, SS / FF (limit 50 ps)
     - met
     - 33.5 / 17.6 ps, the request register before the mean
   * - worst setup at SS, worst hold, sign-off
     - +13.4 ps, +11.9 ps
     - +21.0 ps, +12.0 ps
   * - flat skew SS / FF, insertion at SS
     - 88.7 / 72.6 ps, 530.9 ps
     - 78.4 / 68.9 ps, 523.3 ps
   * - flat setup at SS, hold at FF (func)
     - +15.9, +11.9 ps
     - +23.5, +12.0 ps
   * - hold buffers, top / flat
     - 3.08 / 7.46%
     - 3.00 / 7.45%, of which 299 cells (30.5 um2) are shift cells on functional inputs

Run 27: the clean build of 728722e
----------------------------------

Run 27 is ``make -j2 THREADS=7 signoff`` in a fresh clone of 728722e with an empty build folder. Stage times, wall seconds, as for run 23:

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
     - 18
     - 9
     - 89
     - 20
     - 48
     - 711
     - 825
     - 29
   * - ``dose_corrector``
     - 30
     - 8
     - 56
     - 16
     - 42
     - 451
     - 507
     - 19
   * - ``tdi_feeder``
     - 24
     - 29
     - 136
     - 19
     - 110
     - 794
     - 1,721
     - 48

The partitions came out as in run 24: the same placement figures, tree and ECO lines, and clock files. The top came out as in run 26, which ran with 8 threads: the same DEF and netlist, and the same SPEF but for its date line. The build was stopped when its sign-off began, because the commit's ``runs/signoff.csv`` still held release 1.1's figures, which the record check compares within 2%, and ``signoff/pending`` still held the row with nothing under it. With the row removed, ``signoff run --record`` was run on run 27's three levels, the partitions side by side with 4 cores each and then the top with 14 (the top's drc took 2,547 s of its run). Each gave SIGNOFF PASS, with the record check not applicable in a recording run, and the figures were committed with the row removed, for the release build. A first recording of the top on run 26's working build failed its levels, size, equiv, gatesim, drc and lvs checks, because that build held the partitions' final files only, without their synthesis netlists or sign-off runs, and its figures were not kept.

Run 28: release 1.2
-------------------

Run 28 is ``make -j2 THREADS=7 signoff`` in a fresh clone of 9144840 with an empty build folder, started at 01:15 with nothing committed until it ended. The partitions were built side by side in 32 minutes (01:15 to 01:47) and the top in 52 more (GDS at 02:39). Stage times, wall seconds, as for run 23:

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
     - 21
     - 10
     - 103
     - 22
     - 53
     - 715
     - 861
     - 34
   * - ``dose_corrector``
     - 38
     - 9
     - 56
     - 14
     - 43
     - 432
     - 536
     - 20
   * - ``tdi_feeder``
     - 24
     - 34
     - 196
     - 21
     - 137
     - 863
     - 1,728
     - 44

Every ECO pass at every level routed in one attempt. The final DEF of every level is the same file as run 27's, and the partitions' clock files are those of run 24.

Sign-off of the partitions took 13 minutes side by side and that of the top 76, side by side with the ``--release`` runs, which were started as soon as the partitions' runs had ended. Every level gave SIGNOFF PASS, with the record check against run 27's figures among the items:

    tdi_slice: SIGNOFF PASS tdi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    dose_corrector: SIGNOFF PASS dose_corrector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    tdi_feeder: SIGNOFF PASS tdi_feeder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tdi_slice``
     - ``dose_corrector``
     - ``tdi_feeder``
   * - setup slack at SS
     - +11.9 ps
     - +17.1 ps
     - +21.0 ps (``arr_mask[1019]``)
   * - ``arr_shift_req``, ``func`` setup at SS
     - 
     - 
     - +120.3 ps
   * - hold slack, worst of SS, TT and FF
     - +10.5 ps
     - +12.0 ps
     - +12.0 ps
   * - static drop, worst rail
     - 0.41%
     - 0.42%
     - 1.66% (VSS)
   * - standard-cell area
     - 3,064.8 um2
     - 1,979.5 um2
     - 1,840.1 um2
   * - hold buffers
     - 9.05%
     - 1.72%
     - 3.00% (flat 7.45%)
   * - SLVT cells
     - 0.91%
     - 0.12%
     - 0.09%

The project's own checks: flat timing passed with skew 78.4 ps at SS and 68.9 ps at FF, insertion 523.3 ps, setup +23.5 ps at SS and hold +12.0 ps at FF in ``func`` and +11.9 ps in ``shift``; hold buffers, SLVT share, utilization (54.47% and 53.84%), channels (10.03 um at most), scan shift (slice 4, corrector 2, top 22 chains, every spare flop off them) and the four-state reset runs passed.

An earlier invocation of ``make handoff`` on run 28's final databases, started while the own checks still ran, wrote the views between 04:02 and 04:07 with 4 threads (about 300 s). Once ``make signoff`` had ended, ``make handoff`` collected the folder and its manifest in 2 s, and ``make handoff-check`` passed on it in 56 s (40 files, 31 items). ``signoff run --release`` gave SIGNOFF PASS on every level: the partitions with 3 cores each, and the top with 5 in 96 minutes, side by side with the top's sign-off and own checks::

    SIGNOFF PASS tdi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dose_corrector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tdi_feeder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
