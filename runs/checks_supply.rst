Global placement: supplies of added cells
=========================================

The flow's checks on the first globally placed slice failed on 10,432 supply pins::

    FAIL supply: place1143/VSS is not connected
    FAIL supply: place1249/VDD is not connected
    checks: 10432 failures

The timing-driven placer's buffers and the scan-out buffers are created after ``global_connect`` ran in the floorplan. Both placement scripts now run ``global_connect`` before writing, and the check passed.

``check_power_grid`` without ``-floorplanning`` then failed with PSM-0069 on every net, because cells off their rows touch no rail before legalization. At global placement the check uses ``-floorplanning``, which holds the grid's own shapes together, and the supply pins are checked by net.

Each of the four checks was then run once on a bad input (``make check-cases``), and each failed as it must:

.. list-table::
   :header-rows: 1

   * - Bad input
     - First failure reported
   * - ``tests/cases/unconstrained_endpoint.sdc``
     - ``check_setup: Warning: There are 298 unconstrained endpoints.``
   * - ``tests/cases/unmatched_name.sdc``
     - ``sdc: [WARNING STA-0366] port 'mask_enable' not found.``
   * - ``tests/cases/overlapping_macro.tcl``
     - ``macro: u_history_0.u_macro overlaps u_history_1.u_macro``
   * - ``tests/cases/open_supply.tcl``
     - ``supply: u_history_2.u_macro/VDD is not connected``
