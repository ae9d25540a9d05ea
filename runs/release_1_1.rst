Run 18: release 1.1 from a clean checkout
=========================================

Run 18 is one ``make -j2 THREADS=7 signoff`` in a fresh clone with an empty build folder, started at 356f3fc, the flow of run 17 (run record "Run 17: the flat clock window and the top's slews"). While it built, the clone took d11ae0e and 7d832a8, which remove the rows of ``signoff/pending`` that run 17 had cleared and record the figures that run 17 moved (``runs/signoff.csv``). Neither is an input of a flow stage, and both were in the clone before its first ``signoff run`` started. Every stage ran once, and every database, the GDS excepted for its time stamp, is identical to run 17's.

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
     - 15
     - 6
     - 73
     - 14
     - 43
     - 876
     - 596
     - 18
   * - ``dose_corrector``
     - 29
     - 5
     - 43
     - 11
     - 28
     - 555
     - 531
     - 14
   * - ``tdi_feeder``
     - 14
     - 17
     - 113
     - 14
     - 66
     - 622
     - 1,540
     - 27

The synthesis time is that of the ORFS step that the flow times, without the scan netlist. The partitions reached their views in about 28 minutes and the top its GDS 42 minutes later. Each partition's ECO made two func passes. The top's made three (func, shift, func), and its first pass was routed three times, because the detailed router stopped twice on a pin without an access point (DRT-1231) and the pass started again with that pin's net unrouted as well::

    eco: func attempt 1 stopped on u_gearbox.slot_0\[60\]$_DFFE_PP_/SE
    eco: func attempt 2 stopped on u_gearbox.chunk_data\[8\]$_SDFFCE_PP0P_/SI

Sign-off took about 9 minutes for the partitions, side by side, and 45 minutes for the top, almost all of it in DRC (2,680 s).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Items
   * - ``tdi_slice``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``dose_corrector``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``tdi_feeder``
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``levels`` item read both partitions' own runs on the GDS that the top merged. ``signoff run --release`` was not run again, because no item was pending.

The project's own checks, ``make -k own-checks`` inside the same ``make signoff``, all passed: hold buffers (flat 7.38%; slice 8.82%, corrector 2.08%, top 3.50%), SLVT share, utilization, outline and channels, flat timing, scan shift on all 22 chains and the four-state reset. The whole ``make signoff`` took 7,985 s, about 2 hours 13 minutes, and ended without an error. ``make handoff`` then wrote 35 files and their manifest in 82 s, naming commit 7d832a8 with a clean working tree.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tdi_slice``
     - ``dose_corrector``
     - ``tdi_feeder``
   * - setup slack at SS
     - +6.2 ps
     - +9.0 ps
     - +0.2 ps (``arr_shift_req``), mask outputs +25.3 ps
   * - hold slack, worst of SS, TT and FF
     - +6.5 ps
     - +1.2 ps
     - +12.0 ps
   * - clock skew inside the level, sign-off
     - 56.2 ps
     - 47.8 ps
     - 42.2 ps
   * - clock-pin slew at TT, worst (limit 60 ps)
     - 49.1 ps
     - 27.3 ps
     - 28.2 ps
   * - data slew, worst of SS, TT and FF (limit 320 ps)
     - 297.4 ps (FF)
     - 249.5 ps (SS)
     - 275.4 ps (SS)
   * - static drop, VDD and VSS
     - 0.45%, 0.43%
     - 0.42%, 0.42%
     - 1.61%, 1.65%
   * - power in the workload, TT
     - 39.83 mW
     - 17.98 mW
     - 218.0 mW (whole block)
   * - cell area
     - 3,030.1 um\ :sup:`2`
     - 1,964.8 um\ :sup:`2`
     - 1,835.9 um\ :sup:`2`
   * - utilization
     - 54.30%
     - 53.69%
     -
   * - DRC, LVS
     - pass
     - pass
     - pass

Flat timing over both levels, from the final netlists and sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - skew across the ``clk`` domain (limit 100 ps)
     - 81.5 ps
     - 87.5 ps
   * - insertion, latest sink (limit 595 ps at SS)
     - 508.7 ps
     - 337.9 ps
   * - setup, func
     - +0.2 ps
     - +21.3 ps
   * - hold, func
     - +30.0 ps
     - +6.5 ps
   * - hold, shift
     - +31.0 ps
     - +6.5 ps

The figures that the record check compares were taken from run 17 (``runs/signoff.csv``), and run 18's lie within them.
