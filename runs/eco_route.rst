Top ECO: wire cuts on scan pins stopped the detailed route
==========================================================

In release 1.1 (run 18) the first pass of the top's hold ECO (``5_eco_1_func``) was routed three times. Its detailed route stopped twice on a pin without an access point, and ``flow/common/eco.sh`` started the pass again each time with the named pin's net unrouted::

    eco: func attempt 1 stopped on u_gearbox.slot_0\[60\]$_DFFE_PP_/SE
    eco: func attempt 2 stopped on u_gearbox.chunk_data\[8\]$_SDFFCE_PP0P_/SI

The third attempt overwrote the logs of the first two. Both stops were reproduced on a checkpoint of the pass. A copy of ``eco_hold.tcl`` that ends after ``global_route -end_incremental`` wrote the database, and ``detailed_route`` was run on it in a separate session with 4 threads::

    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1231] Pin u_gearbox.slot_0\[60\]$_DFFE_PP_/SE does not have access point

With ``net2239`` unrouted as well, as in the second attempt::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_gearbox.chunk_data\[8\]$_SDFFCE_PP0P_/SI does not have access point

Cause
-----

Nothing covers the two pins. Both flops are ``SDFHx1`` cells in orientation MX, and neither moved in the ECO. Their neighbours, the rails and the nearby M3 and M5 supply straps are the same in ``5_route.odb`` and in the first pass's output. Within a row of ``chunk_data[8]`` the only changes are ``_10423_``, resized to ``INVx2``, and a new slew buffer ``load_slew4017``, and neither reaches the pin. Pin access finds access points on every pin (``#stdCellPinNoAp = 0`` in every run).

The stop comes from the nets' own wires. The SE and SI pins of ``SDFHx1`` carry M2 shapes, 1.018 um and 0.123 um long. In ``5_route.odb`` each net reaches its pin on that M2 shape in two collinear pieces, and the second piece begins 3 nm past the access point with no end extension:

.. list-table::
   :header-rows: 1

   * - Pin
     - Net
     - Access point (um)
     - Cut (um)
     - Worker edge
   * - ``u_gearbox.slot_0[60]$_DFFE_PP_/SE``
     - ``net2239``
     - (63.837, 18.855)
     - (63.840, 18.855)
     - gcell 112, iteration 0
   * - ``u_gearbox.chunk_data[8]$_SDFFCE_PP0P_/SI``
     - ``_00487_``
     - (128.817, 9.603)
     - (128.820, 9.603)
     - gcell 226, iteration 2

The detailed router works in boxes of 7 gcells of 0.57 um, shifted by 0, 2 and 5 gcells in its first three iterations, and it cuts every wire at a box edge. The main route writes both pieces to the database. When the ECO reads the wire back, a box whose edge lies on the cut takes the second piece's end as the net's connection to the pin. Every access point of the pin lies outside that box, 3 nm away, and the router stops with DRT-1231.

In iteration 0 every box is routed, so the SE pin stopped every first attempt. From iteration 1 on, a box is routed only where violations remain. The SI pin stopped because the ECO's changes left a violation near it, which is why a hold cell nearby looked like the cause.

Fix
---

Before its route, each ECO pass now clears every net whose wire has two collinear pieces that meet without a via on a shape of one of the net's own pins (``flow/common/eco_hold.tcl``). These nets are routed again with the others. In the top's ``5_route.odb`` the search finds 9 nets, all at the SE or SI M2 shapes of scan flops, the two pins above included::

    eco: net2239 cut at (63840, 18855) on M2 over u_gearbox.slot_0\[60\]$_DFFE_PP_/SE
    eco: _00487_ cut at (128820, 9603) on M2 over u_gearbox.chunk_data\[8\]$_SDFFCE_PP0P_/SI
    eco: 9 nets cut on their own pins
    eco: 538 nets routed again

The router cuts the new wires again (3 of the 9 nets in the first pass's output), so every pass repeats the search on the wires that it reads. The retry in ``eco.sh`` stays for a stop of any other kind, and it now keeps the log of a failed attempt as ``eco_STAGE_attempt_N.log``.

Results
-------

On the checkpoint, with 4 threads (the second probe shared the machine with two other routes):

.. list-table::
   :header-rows: 1

   * - Nets cleared on the checkpoint
     - Detailed route
   * - none, as in the release's first attempt
     - stopped at the start of iteration 0 (SE), 90 s
   * - ``net2239``, as in the release's second attempt
     - stopped at the start of iteration 2 (SI), 774 s
   * - the 9 cut nets
     - 4 iterations without a stop, 1 violation left at the iteration limit

The first pass was then run alone with ``LEVEL=tdi_feeder SDC_FILE=constraints/tdi_feeder.func.sdc THREADS=4 ECO_MODES=func flow/common/eco.sh`` on the release's ``5_route.odb``. It routed in one attempt, and ``eco_attempts.log`` was not written. Hold repair, ahead of the change, added the same cells as in the release (108 hold buffers, 15 slew buffers and 4 port delay cells).

.. list-table::
   :header-rows: 1

   * - First pass
     - Release 1.1 (run 18)
     - This run
   * - Attempts
     - 3
     - 1
   * - Nets routed again in the last attempt
     - 531
     - 538
   * - Violations after iteration 0
     - 1,622
     - 1,653
   * - Violations at the end, antenna violations
     - 0, 0
     - 0, 0
   * - Wire length (um), vias
     - 186,092, 147,353
     - 186,090, 147,327
   * - Wall time
     - about 29 min, estimated
     - 734 s (12.2 min)

The release timed only the whole ECO stage (1,540 s for three passes and five routes with 7 threads). The 29 minutes are the sum of this run's and the probes' figures at 4 threads: 16 s of extraction, 69 s of repair before each failed route, 90 s and 774 s for the two failed routes, and 718 s for the full attempt.

The whole ECO was then run on the release's routed databases of every level, with the ECO modes of the Makefile and 4 threads a level. The top's three passes took 1,988 s, and the slice's and the corrector's ECOs ran beside it for part of that time. Every pass routed in one attempt and ended with no violations and no antenna violations:

.. list-table::
   :header-rows: 1

   * - Level and pass
     - Cut nets cleared
     - Nets routed again, release 1.1
     - Nets routed again, this run
     - Attempts, release 1.1
     - Attempts, this run
   * - ``tdi_feeder`` func
     - 9
     - 531
     - 538
     - 3
     - 1
   * - ``tdi_feeder`` shift
     - 3
     - 916
     - 919
     - 1
     - 1
   * - ``tdi_feeder`` func
     - 2
     - 14
     - 16
     - 1
     - 1
   * - ``tdi_slice`` func
     - 17
     - 2,156
     - 2,173
     - 1
     - 1
   * - ``tdi_slice`` func
     - 9
     - 451
     - 450
     - 1
     - 1
   * - ``dose_corrector`` func
     - 7
     - 348
     - 355
     - 1
     - 1
   * - ``dose_corrector`` func
     - 4
     - 4
     - 8
     - 1
     - 1

The partitions' passes had also routed once in the release, although their wires carried such cuts too. The slice's ECO took 1,030 s and the corrector's 566 s, against 596 s and 531 s with 7 threads in the release. The search for cuts takes about 8 s on the top.

Not run
-------

Sign-off, the finish stage, the GDS and the partitions' views were not run on the new ECO databases, and their timing after the route was not read. No pass stopped, so the retry in ``eco.sh`` and its kept log were not exercised. The partitions' ``5_eco.odb`` will differ from release 1.1 on the next ``make signoff``, because their cut nets are now routed again too.

