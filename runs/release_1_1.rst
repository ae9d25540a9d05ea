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

Sign-off took about 18 minutes for the partitions, side by side, and TOP_SIGNOFF for the top.

Verdicts
--------

VERDICTS

Figures
-------

FIGURES
