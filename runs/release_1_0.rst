Run 16: release 1.0 from a clean checkout
=========================================

Run 16 is one ``make -j2 THREADS=7 signoff`` in a fresh clone with an empty build folder, followed by ``signoff run --release`` on every level and ``make handoff``. It started at 078d927. The top's synthesis then stopped, because ``make -j2`` handed its job server to ORFS, which read the canonicalized RTL before writing it::

    ERROR: File `.../build/tdi_feeder/orfs/results/asap7/tdi_feeder/base/1_1_yosys_canonicalize.rtlil' not found or is a directory

ORFS now runs serially (76804c5), and the same ``make signoff`` was started again in the same clone, where the partitions' stages were already complete and were not run again. Before the partitions were judged, the clone took 148e883, which changes ``signoff/pending`` and the partitions' ECO passes for later runs, and no stage input of this run. Every figure of release 1.0 therefore comes from the flow of 76804c5.

Stage times
-----------

Wall time in seconds, 7 threads a level, both partitions side by side.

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
     - 8
     - 109
     - 18
     - 50
     - 768
     - 338
     - 25
   * - ``dose_corrector``
     - 34
     - 9
     - 53
     - 19
     - 40
     - 487
     - 278
     - 16
   * - ``tdi_feeder``
     - 25
     - 33
     - 171
     - 19
     - 92
     - 717
     - 1,386
     - 38

The partitions reached their views in 22 minutes and the top its GDS 41 minutes later; the top's ECO made three passes (func, shift, func). The two ``make signoff`` invocations took 1,432 s (to the failed synthesis) and 7,249 s, about 2 hours 25 minutes in all, and ended with an error because not every level gave SIGNOFF PASS and flat timing failed. ``make handoff`` then wrote 35 files with their manifest in 76 s. Sign-off took about 12 minutes for each partition, side by side, and 58 minutes for the top, 47 of them in DRC on 265 windows.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - ``--release``
     - Failed or open
   * - ``tdi_slice``
     - SIGNOFF OPEN
     - SIGNOFF FAIL
     - slew of 9 to 10 SE pins on one scan-enable net, 330 ps at SS and 352 ps at FF against 320 ps (listed)
   * - ``dose_corrector``
     - SIGNOFF PASS
     - SIGNOFF PASS
     -
   * - ``tdi_feeder``
     - SIGNOFF FAIL
     - SIGNOFF FAIL
     - clock-pin slew 124.1 ps at TT against 60 ps at ``u_core_registers.map_slice[0]``; 3 data pins over 320 ps at SS, worst 347.3 ps; the figures recorded from run 13 (cell area, hold slack, power), which moved by more than 2%; the slice's open run (listed)

The release run admits no open item, so the slice's listed miss fails it there. The top's two slew items were listed in ``signoff/pending`` after the top was judged.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tdi_slice``
     - ``dose_corrector``
     - ``tdi_feeder``
   * - setup slack, SS
     - +8.2 ps
     - +8.0 ps
     - +0.6 ps (mask outputs +8.3 ps)
   * - hold slack, worst corner and mode
     - +6.7 ps
     - +0.9 ps
     - +10.6 ps
   * - clock latency, skew (partition alone)
     - 250.4 ps, 56.0 ps
     - 153.0 ps, 47.8 ps
     - 456.9 ps, 66.8 ps (the partitions through their views)
   * - port skew
     - 18.1 ps
     - 24.4 ps
     - 10.9 ps
   * - static drop
     - 0.45%
     - 0.42%
     - 1.61% VDD, 1.66% VSS
   * - placed cells
     - 17,735
     - 14,455
     - 13,579
   * - die
     - 111.51 x 185.22 um (20,653.9 um2, goal 20,654)
     - 197.64 x 50.76 um (10,032.2 um2, goal 10,033)
     - 488.16 x 260.82 um

The top's drop analysis counted each slice at its own run's 39.83 mW and the corrector at its 17.99 mW.

Own checks
----------

.. code-block:: text

   PASS  flat             10864 buffers, 1097.5 of 15803.8 um2, 6.94% (under 10%): SRAM inputs 3017 (307.9 um2), scan shift 3121 (318.5 um2), partition ports 1147 (106.3 um2), other 3579 (364.8 um2)
   PASS  tdi_slice utilization        54.17% (10844 of 20018 um2), +0.17 points from 54%
   PASS  dose_corrector utilization   53.75% (5107 of 9500 um2), -0.25 points from 54%
   PASS  tdi_feeder outline           488.160 x 260.820 um, 1.87:1
   PASS  insertion slow             532.5 ps at u_core_registers.map_slice[0]$_DFFE_PP_/CLK, 21362 sinks (at most 595 ps)
   FAIL  skew slow                  106.1 ps, from 426.4 ps at u_slice_1/u_history_1.u_macro/clk (at most 100 ps)
   FAIL  skew fast                  110.4 ps, from 270.6 ps at u_corrector/u_coef_a.u_macro/clk (at most 100 ps)
   FAIL  hold func fast             worst slack -16.2 ps

Hold buffers by level are 8.20% (slice), 2.35% (corrector) and 3.61% (top), SLVT 0.58%, 0.06% and 0.15%, and every scan chain shifts in simulation. The four-state reset check passed.

Flat timing
-----------

The latest sink at SS is ``u_core_registers.map_slice[0]``, the register whose leaf the tree builder drove from 160 um away, and which also fails the clock-pin slew. The earliest are an SRAM clock pin of ``u_slice_1`` at SS and one of the corrector at FF, so the domain spans 106 ps and 110 ps. The FF hold miss is ``scan_in[19]`` to ``u_gearbox.chunk_data[19]`` in the func mode: the port's minimum delay counts from the mean arrival over both levels, which flat timing takes at a slice register (251.9 ps at FF), while the capture register hangs on a top leaf that drives 74.5 ps of wire (346.5 ps)::

   40.3  161.2 ^ u_slice_2/clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
  ...
   74.5  344.8 ^ clkbuf_leaf_45_clk/Y (BUFx12f_ASAP7_75t_L)
    1.7  346.5 ^ u_gearbox.chunk_data[19]$_SDFFCE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        -16.2   slack (VIOLATED)

The top's own sign-off holds the same path, against the top's own mean. Both misses rest on two long leaves of the top's tree, which a clock ECO on the routed top would split. That ECO was not written in this pass.

.. list-table::
   :header-rows: 1

   * - Flat figure
     - Run 13
     - Run 15
     - Run 16
   * - insertion at SS (limit 595 ps)
     - 713.4 ps
     - 560.2 ps
     - 532.5 ps
   * - skew at SS / FF (limit 100 ps)
     - 347.3 / 243.4 ps
     - 109.0 / 114.1 ps
     - 106.1 / 110.4 ps
   * - hold func, SS / FF
     - -2.6 / -3.3 ps
     - +26.8 / +9.3 ps
     - +25.7 / -16.2 ps
   * - hold shift, SS / FF
     - -182.1 / -129.4 ps
     - +26.8 / +11.9 ps
     - +25.7 / +4.5 ps
   * - setup func, SS
     - +9.8 ps
     - -22.7 ps
     - +0.6 ps
