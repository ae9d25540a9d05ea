Spare cells at every level
==========================

Each level now carries groups of ten spare cells (two inverters, a buffer, NAND2, NOR2, AOI21, OAI21, AO22 as a mux, an SDFH scan flop and a TIELO), which ``flow/common/spare_cells.tcl`` places and fixes right after global placement. The integration notes (section Spare cells) describe the groups and how a change uses them. This run took the three levels of release 1.1 through placement again with the spares, and the slice through its clock tree and repair. Routing, the ECO stage, the final layouts and views were not built, and no level had a whole sign-off run.

Sizing
------

Standard-cell area was measured on the final layouts of release 1.1, without macros, partitions and taps: 3,030.1 um2 in the slice, 1,964.8 um2 in the corrector and 1,835.9 um2 at the top. A group covers 1.108 um2, so 1% is about 27 groups in the slice, 18 in the corrector and 17 at the top. Over the core, 1% adds 0.151 point to the slice and 0.207 point to the corrector.

The slice's final utilization was 54.30%, and ``scripts/partition_area.tcl`` passes it below 54.5%. With 27 groups it would reach about 54.45%, and the hold repair of a new build would have 0.05 point (10 um2, about 100 of its HB4 hold cells) to move in. The slice was given 18 groups (19.9 um2, 0.66%) in this run, which add 0.10 point and leave 0.10 point, and every group keeps the whole mix. The corrector at 53.69% takes its 1% with room to spare. The slice's clock tree and repair in this run then took 62 fewer hold cells than release 1.1 (about 0.03 point), so release 1.2 gives the slice 24 groups (26.6 um2, 0.88%, 0.13 point), which leave 0.07 point for its hold repair. The figures below are for 18 groups.

Faults met and fixed
--------------------

The first trial legalization of the slice refused the spares::

    [WARNING DPL-0011] Padding check failed (108).
     spare_0_flop
    [ERROR DPL-0033] detailed placement checks failed.

With one site of padding, the legalizer's check wants the padding of both neighbours between two cells, so the gap inside a group is twice the level's padding. The same trial found groups placed off their row, because fixed cells were collected by height only and the free spans of a cut row ran past its end. Spans now end at the row's end.

Setting ``dont_touch`` on the tie net before connecting it stopped the script (``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_0_tie``), so it is set once the group is wired. The flow's checks on the placed corrector then failed on the spares' supplies::

    FAIL supply: spare_12_ao22/VSS is not connected
    FAIL supply: spare_2_tie/VDD is not connected
    checks: 324 failures

``global_connect`` skips ``dont_touch`` instances, which were 9 cells in each of 18 groups with two supply pins each. The script now runs ``global_connect`` before it sets ``dont_touch``. The scan shift simulation of that corrector then stopped in Icarus (``error: 'spare_0_tie' has already been declared in this scope.``), because the tie cell and its net had the same name, which Verilog does not allow. The net is now ``spare_G_low``.

The slice's bad input for the open-chain item of CI (``tests/cases/floorplan_bad_slice.tcl``) took the first scan flop that it found, which was now a spare (``[ERROR ODB-0372] Attempt to disconnect iterm spare_14_flop/SI of dont_touch net spare_14_low``). It now skips spares, and the floorplan check still fails that database on the same four items as on release 1.1 (``chain 2 is open; 574 scan flops on no chain``).

The spare settings stand in ``flow/LEVEL/settings.tcl``, which is an input of every floorplan stamp, and the top's floorplan depends on the partitions' views. ``make gpl-tdi_feeder`` therefore began to rebuild the slice from its floorplan toward its final layout, and it was stopped. The top's global placement and placement were run with the Makefile's own command lines on the top floorplan and partition views of release 1.1, which have no spares inside the partitions.

Results
-------

Figures are from ``build/LEVEL/logs/place.log`` (slow corner, placement parasitics, ideal clocks) and from the databases. Release 1.1 is the clean build of run 18. The top's setup is given before and after the 450 ps of insertion that the flow models at its array ports.

.. list-table::
   :header-rows: 1

   * - Level
     - Build
     - Cells
     - Spare cells
     - Setup (ps)
     - Hold (ps)
     - Utilization, placed
   * - ``tdi_slice``
     - release 1.1
     - 14,165
     - 0
     - 43.3
     - 9.0
     - 51.88%
   * - ``tdi_slice``
     - spares
     - 14,345
     - 180
     - 43.3
     - 9.0
     - 51.98%
   * - ``dose_corrector``
     - release 1.1
     - 13,799
     - 0
     - 6.7
     - 7.2
     - 52.83%
   * - ``dose_corrector``
     - spares
     - 13,979
     - 180
     - 6.7
     - 7.2
     - 53.04%
   * - ``tdi_feeder``
     - release 1.1
     - 12,617
     - 0
     - -180.1, 70.6
     - 29.1
     - 75.76%
   * - ``tdi_feeder``
     - spares
     - 12,787
     - 170
     - -180.1, 70.6
     - 29.1
     - 75.78%

On the slice's tree (``make cts-tdi_slice``) the tree builder took the 18 spare flops as sinks, each on a leaf buffer, and neither the tree nor repair moved, sized or removed a spare. Between ``3_gpl.odb``, ``3_place.odb`` and ``4_cts.odb`` every spare kept its place, orientation, master, ``FIRM`` status, ``dont_touch`` and connections.

.. list-table::
   :header-rows: 1

   * - Slice after the tree
     - Release 1.1
     - Spares
   * - registers moved off trunks
     - 1
     - 3
   * - long leaves split
     - 81
     - 77
   * - delay stages
     - 175
     - 160
   * - cells added by hold repair
     - 1,965
     - 1,903
   * - utilization of ``4_cts.odb``
     - 53.91%
     - 53.97%

With the spares' 0.10 point on the final 54.30% of release 1.1, the slice should end near 54.40% and the corrector near 53.90%. Neither figure was measured, because no level was routed.

Stage times with 4 threads, while the three levels and other work shared the machine, were 128 s, 22 s and 57 s for the slice's global placement, placement and tree (repair 35 s more), 86 s and 21 s for the corrector, and 184 s and 20 s for the top. In trial sessions on the release databases, placing the spares took 1.9 s, 0.9 s and 3.5 s.

Checks
------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make checks-tdi_slice``, ``make checks-dose_corrector``, and ``flow/common/checks.tcl`` on the top
     - ``checks: passed`` at every level
   * - ``scripts/check_floorplan.tcl`` on the slice's ``3_gpl.odb`` and ``3_place.odb``
     - 11 items, 0 failed, ``4502 scan flops and 18 spares``
   * - ``scripts/check_floorplan.tcl`` on the corrector's ``3_gpl.odb`` and ``3_place.odb``
     - 10 items, 0 failed, ``1697 scan flops and 18 spares``
   * - ``scripts/scan_shift.tcl`` on ``3_place.v`` of the slice and the corrector
     - PASS, ``18 off the chains with inputs tied``, every chain shifted
   * - ``scripts/scan_shift.tcl`` at the top, on the ``3_place.v`` of all three levels
     - PASS, ``21717 on 22 chains, 0 left out`` and ``107 off the chains with inputs tied`` (17 at the top, 18 in each partition copy), 1,226 shifts in 365 s
   * - ``signoff run ... --early`` on each level's ``3_place.odb``
     - SIGNOFF PARTIAL, placement, exceptions, constrained and sdc passed
   * - ``signoff run ... --only structure`` on the corrector's and the top's ``3_place.odb`` and the slice's ``4_cts.odb`` (``-D odb=``)
     - PASS, 6 of 6 items in the partitions and 7 of 7 at the top
   * - ``signoff run ... --only equiv`` on the same databases
     - PASS, in 16 s, 17 s and 24 s
   * - ``make hold-buffers slvt-share STAGE=3_place``
     - PASS (no hold buffers before the tree, 0.04% SLVT in the slice)
   * - ``make partition-area STAGE=3_place``
     - FAIL on utilization at 51.98% and 53.04%, as on the placed databases of release 1.1, because the tree and hold repair bring the partitions to 54%

A trial configuration that listed the spares as ``undriven`` under ``[[allow]]`` failed the structure check (``1 [[allow]] names that match no finding: undriven spare_*``). The same trial with ``constant_output`` on run 28's final slice failed in the same way::

    FAIL  structure    6 of 7 items passed, 28 s
            fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

The spares' outputs have no net, so neither kind of finding can arise. Each sign-off configuration therefore names the spares in a comment beside its allowances, with the reason that they have no row.

The new rule of the scan checks was seen to fail on ``tests/cases/scan_spare_on_chain.tcl``, which stitches ``spare_0_flop`` into a chain of the placed slice with that chain's scan enable::

    FAIL  spare flops              17 off the chains with inputs tied, 1 faults {spare_0_flop on chain 2}
    FAIL  scan_chains                  own chains {clk 4}, 4 in all, 4503 scan flops and 17 spares spare_0_flop is a spare on a chain

The chain itself still shifted, so the spare rule alone failed the simulation check.

``make ci`` passed all 16 of its steps in 807 s, and ``make check-cases`` failed each of its four bad inputs as it must. After the last change to the slice's settings, ``make ci-flow THREADS=4`` rebuilt the slice's floorplan and global placement with the same 18 groups and passed its checks in 102 s. The top's equivalence check holds the partitions as macros, so the spares inside them were compared only in each partition's own run.
