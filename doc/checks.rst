Own sign-off checks
===================

The sign-off command judges each level on its own. Six scripts of the project cover what it does not measure: the targets that span the hierarchy, the scan chains, and unknown values after reset. Each script reads the final databases or netlists by default, takes other paths from environment variables, prints one line per item and a verdict line, and exits with 1 on any failed item. An item that cannot be evaluated (a missing file, a tool error, a line that does not parse) is a failed item. Figures are written under ``build/checks/`` as lines of a key and a text, ready for ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Script
     - Measures
     - Limit
     - Figures
   * - ``scripts/hold_buffers.tcl``
     - hold-buffer area over standard-cell area, per level and flat, by cause
     - under 10%
     - ``hold_buffer_pct_LEVEL``, ``hold_buffer_pct_flat``
   * - ``scripts/slvt_share.tcl``
     - SLVT cells over all standard cells, per level
     - at most 25%
     - ``slvt_pct_LEVEL``
   * - ``scripts/partition_area.tcl``
     - utilization of each partition, outlines, channels between partitions
     - 54%, rectangles, at most 12 um
     - ``utilization_pct_LEVEL``, ``channel_um_widest``
   * - ``scripts/flat_timing.tcl``
     - flat setup and hold slack, insertion, skew, clock arrival report
     - slack 0 ps, 595 ps, 100 ps
     - ``flat_setup_slack_ps_MODE_CORNER``, ``flat_hold_slack_ps_MODE_CORNER``, ``flat_insertion_ps``, ``flat_skew_ps_CORNER``
   * - ``scripts/scan_shift.tcl``
     - a shift through every chain of a level in simulation
     - every chain passes
     - ``scan_shift_failed_chains_LEVEL``
   * - ``scripts/reset_xstate.tcl``
     - unknown control outputs after every reset, RTL and netlist
     - none
     - ``reset_xstate_failed_items``

The limits are the specification's. Every command is run from the project's root with the tools on the path.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Read by
   * - ``SLICE_DB``, ``CORRECTOR_DB``, ``TOP_DB``
     - ``build/LEVEL/6_final.odb``
     - hold buffers, SLVT share, partition area
   * - ``SLICE_NETLIST``, ``CORRECTOR_NETLIST``, ``TOP_NETLIST``
     - ``build/LEVEL/6_final.v``
     - flat timing, scan shift, reset
   * - ``SLICE_SPEF``, ``CORRECTOR_SPEF``, ``TOP_SPEF``
     - ``build/signoff/LEVEL/parasitics/CORNER.spef``
     - flat timing, with ``CORNER`` replaced by ``SS`` or ``FF``, the names that sign-off writes
   * - ``PARASITICS=none``
     - unset
     - flat timing, on netlists that have no parasitics yet

Hold buffers
------------

::

    openroad -exit -no_init -threads 4 scripts/hold_buffers.tcl

A hold buffer is an instance whose name starts with ``hold`` or whose master is one of the kit's ``HB`` cells. OpenROAD's ``repair_timing -hold`` names every buffer it inserts ``holdN``, as the corrector database repaired for the bad input below shows (over 14,000 buffers, every one a ``BUFx2_ASAP7_75t_L`` named ``holdN``). A flow that inserts hold cells under another name must pass that prefix in ``HOLD_PREFIX``, which takes a list.

Standard-cell area excludes macros, partitions, taps, end caps, fill and decaps. The cause of each buffer is read from what its tree of buffers and inverters drives, in this order: an SRAM pin (SRAM inputs), the scan input of a scan flop or a partition's ``scan_in`` pin (scan shift), a cell that the ECO's shift pass added (shift mode on functional inputs, named ``shift_*``), an output port or a partition pin, or a buffer tree fed from an input port or a partition output (partition ports), and otherwise other. The shift pass repairs hold with the ``shift`` SDC alone, where every port has a minimum delay of 0 ps, so its cells on functional paths (the link inputs, for example, which have 530 ps of minimum delay in ``func``) are there for the shift check only. The flat share adds the top to four times the slice and once the corrector, as many as the top database places.

SLVT share
----------

::

    openroad -exit -no_init -threads 4 scripts/slvt_share.tcl

Cells whose master ends in ``_ASAP7_75t_SL`` are SLVT and those ending in ``_ASAP7_75t_L`` are LVT. Cells are counted as for the hold buffers, so taps and fill, which are LVT, do not dilute the share.

Utilization and channels
------------------------

::

    openroad -exit -no_init -threads 4 scripts/partition_area.tcl

Utilization is counted as OpenROAD's ``report_design_area`` counts it: the area of every instance except fill (standard cells, taps and macros) over the core area. On a placed corrector database the script gave 51.43%, the same as ``rsz::utilization``. The item passes within half a point of 54%, that is from 53.5% to 54.5%. The target is a whole percent, as ``report_design_area`` prints it, so the tolerance is the rounding of that figure.

Each partition's die must be a rectangle, and the abstract that the top places must have the partition's own outline. Two partitions at the top are neighbours when their facing edges overlap and no third partition stands between them. The gap between every pair of neighbours must be at most 12 um, and overlapping outlines fail. The top's outline and aspect ratio are printed.

Flat timing
-----------

::

    sta -no_init -exit scripts/flat_timing.tcl

The script starts four sessions of ``sta`` on one thread each, for the slow and fast corners in the ``func`` and ``shift`` modes. A session reads the kit's LVT and SLVT Liberty of its corner and the macros' typical-only Liberty, links the three netlists into one flat design (the partitions as netlists, not as their abstracts), sources the top's SDC with ``clock_tree_built`` set, so that clocks are propagated and the 10% macro derate applies, and then reads the top's SPEF and one SPEF per partition instance with ``-path``. A loaded net without parasitics, or with parasitics on one side of a partition pin only, fails the run, and so does any endpoint that ``check_setup -unconstrained_endpoints`` finds in either mode.

In ``shift`` the sessions read copies of the kit's sequential libraries (``clock_gate_copy`` in ``scripts/kit_liberty.tcl``) in which the clock-gate cells' ``CLK`` to ``GCLK`` arc has no condition. OpenSTA disables that arc under its condition ``(ENA) + (!ENA * SE)`` once ``SE`` is held at 1, and the 2,560 registers behind each slice's row-buffer gates would then have no clock in ``shift``. Sign-off reads the kit in the same way.

Insertion is the late arrival of the rising ``clk`` edge at every flop and SRAM clock pin of the ``clk`` domain, counted from the ``clk`` pin. Skew is the largest minus the smallest of the same late arrivals over every sink, early SRAM taps included. Insertion is judged at the slow corner and skew at both. Setup and hold slack must not be negative at either corner in either mode.

The arrival report, ``build/checks/flat_timing/arrival.txt``, gives the early and late arrival at both corners for every partition clock pin (measured at the cells that the pin drives inside the partition), every SRAM clock pin, and every array-port flop: the mask, entry and valid registers of the slices, found as the startpoints of the array outputs, and the capture flop of ``arr_shift_req``. The session fails if it finds other than one flop per array output plus one.

Without SPEF (``PARASITICS=none``) the run still completes, prints that its figures are without parasitics and without a built tree, and fails on that item. On placed netlists, where ``clk`` drives every sink of a level directly, its slack, insertion and skew figures mean nothing.

Scan shift
----------

::

    LEVEL=tdi_slice openroad -exit -no_init -threads 4 scripts/scan_shift.tcl

The level is ``tdi_slice``, ``dose_corrector`` or ``tdi_feeder``. At the top the partitions' netlists are linked in, so the 22 chains run through the partitions. Each chain is traced in the linked netlist from ``scan_in[i]`` through buffers, inverters and the scan inputs of scan flops to ``scan_out[i]``. The trace gives the chain's length, its clock port and whether it inverts (each ``SDFH`` stage inverts, since the cell has only ``QN``). A chain that forks, ends at another port or mixes clocks fails, and so does any scan flop left off the chains, except the spare flops (``spare_*_flop``). A spare flop must be on no chain, with its ``D``, ``SI`` and ``SE`` on its group's tie net, and the script counts the spares in its summary, so an unchained flop cannot pass as a spare.

The simulation runs in Icarus on the netlist with a run-time copy of the kit's cell models under ``build/checks/models`` (the R suffix changed to L and SL, specify blocks removed, and the delayed inputs of the timing checks tied to the inputs) and the project's macro models. With ``scan_en`` and ``scan_mode`` at 1, resets inactive and every chain's clock at 10 ns, a random stream enters each chain for the longest chain's length plus 100 shifts. Every bit that leaves a chain must equal the bit that entered it one chain length earlier, inverted where the chain inverts, so each chain shows at least 100 bits.

Reset
-----

::

    tclsh scripts/reset_xstate.tcl

The bench (``scripts/reset_xstate.v``) starts the top from an all-unknown state with all three clocks at their functional periods and the other inputs at 0. Each reset is held low for exactly 80 ns. The three fall at different clock phases between 7.7 and 12.1 ns and rise in a different order. From 100 ns after the last release, for 500 ns, ``link_ready``, ``arr_valid``, ``pready`` and ``pslverr`` are sampled at every ``clk`` cycle and must never be unknown. Unknown bits on ``arr_mask``, ``arr_entry``, ``prdata`` and ``scan_out`` are printed for information. The mask and entry registers have no reset and keep their values between steps, so they stay unknown until the first step, and the coefficient and disable-map memories have no reset by design.

The bench runs on the RTL (``VIEWS=rtl``, with ``RTL_DIR`` for another copy) and on the linked netlists (``VIEWS=netlist``), both by default. The netlist run matters because RTL hides some unknowns. A case statement whose state is unknown takes its default branch, which can clear an output that the reset left alone.

Bad inputs
----------

Every check was seen to fail on a bad input that the script in ``tests/cases/`` makes from a placed database or from the RTL, under ``build/checks/bad``. Each case script gives its command line in its first lines.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Result
   * - ``hold_buffers_margin.tcl``
     - the corrector repaired for hold against an 80 ps margin
     - 36.2% hold buffers in the corrector, FAIL
   * - ``slvt_share_swap.tcl``
     - every second LVT cell of the slice swapped to SLVT
     - 50.0% SLVT in the slice, FAIL
   * - ``partition_area_wide_channel.tcl``
     - ``u_slice_1`` moved 4 um east
     - 13.978 um between ``u_slice_0`` and ``u_slice_1``, FAIL
   * - ``flat_timing_late_sram_clock.tcl``
     - sixteen buffers in front of one history SRAM's clock pin
     - fast-corner skew from 94.5 to 340.5 ps, FAIL
   * - ``scan_shift_open_enable.tcl``
     - one flop's scan enable tied low in the slice netlist
     - chain 1 wrong from its first bit, FAIL
   * - ``scan_spare_on_chain.tcl``
     - the first spare flop of the placed slice stitched into a chain
     - ``spare_0_flop`` on chain 2, FAIL in the scan check and the floorplan check
   * - ``reset_xstate_unknown_pslverr.tcl``
     - an RTL copy whose APB reset loads ``pslverr`` with an unknown
     - ``pslverr`` unknown in all 500 samples, FAIL

The flat timing script also failed with the slice's SPEF given for the corrector, on every loaded net of the corrector. It also failed when it looked for sign-off's parasitics under the names ``slow`` and ``fast``, since the files are named by corner (``SS``, ``FF``): every session stopped on the missing file. It has run on the final netlists with sign-off's extracted parasitics of every release build since run 13 (``runs/full_pass.rst``), last in run 28. On run 28's netlists with the kit's own sequential libraries in ``shift``, the unconstrained-endpoint item failed with 10,240 endpoints at both corners, the registers behind the row-buffer gates of the four slices (run record "Shift timing through the clock gates").

Checks of a metal-only change
-----------------------------

Release 1.3's change adds three checks to ``make eco-metal``, which ``make signoff`` runs ahead of the top's sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Measures
     - Fails on
   * - ``build/base_check.txt``
     - the base's final DEF of every level and GDS of each partition against release 1.2's checksums (``eco/release_1_2.sha1``), GDS compared with KLayout's dates cleared (``eco/layout_digest.py``)
     - any file that differs, and ``make base-check-case`` must fail on a list with one checksum altered
   * - ``build/tdi_feeder/7_compare.txt``
     - the change description applied to the routed base netlist against the synthesis of ``rtl/``, by simulation on 65,536 random values at every register input, macro input and output port (``eco/compare.py``)
     - any endpoint that differs beyond those where the routed base differs from its own synthesis, and ``make eco-compare-case`` must fail on a description without its ``memory_refused`` line
   * - ``make spare-tracks``
     - free routing tracks on M2 to M7 in a window 5 um around each spare group of the routed base (``scripts/spare_tracks.tcl``)
     - a database without routed wires, a group without its ten cells, a layer without a track grid or a window that no track crosses

The comparison is a simulation and no proof. Sign-off's ``equiv`` and ``rtl`` items prove the changed top against the synthesis of ``rtl/`` and against ``rtl/``.
