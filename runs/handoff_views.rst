Hand-off views that stand alone
===============================

This run rewrote the hand-off of release 1.1 from the final databases of run 18 (copies in the working build, ``build/<level>/6_final.odb`` with sign-off's ``build/signoff/<level>/parasitics/{SS,FF}.spef``) so that a receiving team can read every view without the project's checkout or the sign-off installation. No stage of the flow was run again. The commands were, in this order:

- the partitions' view sessions, by the command of the Makefile's view rule (``LEVEL=<partition> CORNER=<corner> SDC_FILE=constraints/<partition>.func.sdc THREADS=4 openroad -no_init -exit flow/common/final_views.tcl`` for slow, fast and typical), 78 s for the slice and 48 s for the corrector. ``make views-<partition>`` was not used, because in the copied build folder its stamps would have started the flow again from synthesis.
- ``make flat-timing``, 114 s, PASS with the figures of run 18 unchanged (flat setup 0.2 ps at SS, hold 6.5 ps at FF, skew 81.5 and 87.5 ps, insertion 508.7 ps).
- ``make handoff THREADS=4`` with an empty ``build/handoff_logs/``, 212 s, then ``make handoff-check``, 49 s, and ``make handoff-check-cases``, 40 s. A second ``make handoff`` with nothing changed took 2 s and started no session.

Causes and fixes
----------------

**Constraints.** The delivered SDC files were copies of ``constraints/*.sdc``. They begin with ``source /opt/signoff/sdc.tcl`` and place the port delays with ``set outside [at_mean_arrival clk]``, which needs the loaded layout, so no other timer could read them. ``flow/common/handoff_sdc.tcl`` now reads the project SDC over the final database and sign-off's parasitics, as sign-off does (``clock_tree_built`` set, recovery, removal and gated-clock checks on), and writes it out with OpenSTA's ``write_sdc`` under a two-line note of its source and ``set_units -time ps -capacitance fF``. A second session reads the written file over the same database and must give the same worst setup and hold slack to 0.001 ps, or ``make handoff`` stops.

The register that ``at_mean_arrival`` picks depends on the corner. For the slice's ``func`` port delays it is ``disable_bits[0]$_DFFE_PP_/CLK`` at SS and ``mask_bits[3]$_DFFE_PP_/CLK`` at FF::

    set_input_delay 770.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {disable_bits[0]$_DFFE_PP_/CLK}] [get_ports {cfg_addr[0]}]

In a separate OpenROAD session on the same database, the slice's SS file read at FF gave a worst setup slack of 102.421 ps, against 104.667 ps with the project SDC, so one file per level and mode could not match sign-off at both corners. Each corner has its own file (``LEVEL.MODE.CORNER.sdc``). The second sessions gave these figures, equal to those of the project SDC in every case.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``tdi_slice``
     - ``func``
     - 6.170
     - 27.881
     - 104.667
     - 6.521
   * - ``tdi_slice``
     - ``shift``
     - 4728.058
     - 31.587
     - 4824.782
     - 6.521
   * - ``dose_corrector``
     - ``func``
     - 8.957
     - 31.026
     - 93.461
     - 1.183
   * - ``dose_corrector``
     - ``shift``
     - 4778.956
     - 31.026
     - 4859.399
     - 1.183
   * - ``tdi_feeder``
     - ``func``
     - 0.195
     - 33.197
     - 21.285
     - 12.049
   * - ``tdi_feeder``
     - ``shift``
     - 691.671
     - 33.197
     - 821.583
     - 12.049

OpenSTA on the delivered netlists, parasitics and models (``make handoff-check``) gave the same twelve pairs. Paths through the SRAMs rest on the typical-only SRAM views, so these slacks are estimates.

**Abstracts.** ``write_abstract_lef -bloat_occupied_layers`` writes the bounding box of the block's shapes as the obstruction, not the die. The top's abstract had ``RECT 0 0 487.08 260.82`` on every layer, open over the 1.08 um core margin of its east edge, which has no pins. Neither partition abstract covered its outline either: the slice had ``RECT 0.181 0 111.299 185.22`` and the corrector ``RECT 1.08 0 196.56 50.76``. The top's own router had used those margins. In the top's final DEF, 215 routed shapes of 50 nets (M2 to M7) lie in the corrector's west margin and 3 shapes of ``clknet_1_1_0_clk`` (M4, M5) in slice 1's west margin. ``cover_outline`` in ``flow/common/view_outline.tcl`` widens every obstruction that stops short to the outline, and leaves one that covers it unchanged. It is called from ``final_views.tcl`` and ``handoff_views.tcl``, and the new file is named in the Makefile's ``VIEW_INPUTS``.

Only the obstruction lines of the partitions' abstracts changed, and every pin is as it was. The pins nearest the widened strips are the slice's ``mask_bits[0]`` and ``mask_bits[255]``, 0.011 um from them. An OpenROAD session that was not kept in the repository built a 130 by 200 um block holding one slice at the top's offset from the north edge and routed ``mask_bits[0]``, ``mask_bits[255]`` and ``in_data[39]`` to pins above and below them. With the old and the new abstract the router drew the same three M5 wires (for example ``( 6300 195088 ) ( * 199824 )``, ending 0.052 um inside the slice as in the top's own route) and reported no violation.

**Timing models.** ``write_timing_model`` writes ``area : 10618.342`` (slice) and ``area : 4999.602`` (corrector) without a semicolon, and the figure is the area of the instances. OpenSTA and Yosys both read the line as it was. ``mend_model_area`` now writes the outline's area with its semicolon (20,653.8822, 10,032.2064 and 127,321.8912 um²) in every model. The models were written for ``func`` only, while the top's ``shift`` mode crosses the partitions' scan ports, so ``handoff_views.tcl`` now also writes ``shift`` models of every level at SS and FF, one corner a session, with ``scan_en`` (and at the top ``scan_mode``) at 1, and the top's over the partitions' ``shift`` models. Compared arc by arc, the ``shift`` models equal the ``func`` models at every data port except the slice's ``scan_in[0]`` and ``scan_out[3]`` (at the top, those of the four slices) and the top's resets, and the clock insertion at the clock pins differs.

**Parasitics.** ``cmp build/signoff/<level>/parasitics/SS.spef FF.spef`` found the two files identical at every level, as the kit's single RC set implies. ``make handoff`` now makes that comparison and delivers one file, ``LEVEL.spef``.

**Arrival report.** ``flat_timing.tcl`` kept a memory clock pin only when the ``clk`` edge reached it, so the six ``wclk`` pins on ``link_clk`` were dropped without a word. Every memory clock pin is now reported under the clock that reaches it, a pin that neither clock reaches stops the script, and each corner has a ``link_clk`` section::

    Arrival of the link_clk edge at the slow corner (SS), in ps after the link_clk pin
      u_row_fifo.u_bank_0.u_macro/wclk                                 94.7    112.4
      u_row_fifo.u_bank_5.u_macro/wclk                                139.4    162.7

The checks of the ``clk`` domain are unchanged. ``make handoff`` fails when either corner's ``link_clk`` section is missing.

**Sources.** Each written view now names the script and database that made it: a comment line at the head of every abstract and SDC file, the ``comment`` attribute of every model, and the first line of the arrival report. The partitions' abstracts get their line when ``make handoff`` copies them, so the files that the top's flow reads differ from before in their obstructions alone.

**Manifest.** The view logs and the top's input checksums were kept in ``build/handoff/logs/`` and listed in the manifest. They now go to ``build/handoff_logs/``, and ``make handoff`` removes any file of the folder that it does not deliver before writing the manifest. In this run it removed the six old SDC copies, the six per-corner SPEF copies and the four files under ``logs/``.

Check and bad inputs
--------------------

``make handoff-check`` passed all 31 items, the manifest's checksums included::

    PASS  outline tdi_feeder               size and 9 metal layers cover the layout's outline
    PASS  liberty tdi_slice_shift_slow.lib read by OpenSTA and Yosys, area 20653.8828 um2 as the outline
    PASS  sdc tdi_feeder.func.slow.sdc     read without a message, every loaded net annotated, worst setup 0.195 ps, hold 33.197 ps
    PASS  manifest                         40 files, every checksum matches
    handoff-check: PASS, 31 items

``make handoff-check-cases`` saw each bad input fail::

    tests/cases/handoff_unmended_area.lib: failed as it must, FAIL  liberty handoff_unmended_area.lib line 28 ends without its semicolon: area : 10618.342
    tests/cases/handoff_short_obstruction.lef: failed as it must, FAIL  outline tdi_feeder               M1 obstruction leaves 281.686 um2 of the outline open, within (487.08,0;488.16,260.82)
    tests/cases/handoff_sourced_file.sdc: failed as it must, FAIL  sdc handoff_sourced_file.sdc     line 1: source is not a plain SDC command
    tests/cases/handoff_unmatched_port.sdc: failed as it must, FAIL  sdc handoff_unmatched_port.sdc   1 messages while reading the constraints, first: Warning 366: handoff_unmatched_port.sdc line 5, port 'mask_ready' not found.
    tests/cases/handoff_wrong_checksums.txt: failed as it must, FAIL  manifest                         clock_arrival.txt differs from its checksum

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 hand-off
     - This run
   * - files in the folder
     - 36 (31 views, the manifest, 4 logs)
     - 41 (40 views and the manifest)
   * - SDC
     - 6 copies that source ``/opt/signoff/sdc.tcl``
     - 12 plain files, one per level, mode and corner, each equal to the project SDC in worst slack
   * - obstruction, top
     - 1.08 um short of the east edge on M1 to M9
     - the outline on every layer
   * - obstruction, partitions
     - 0.181 and 0.211 um short (slice), 1.08 um short on both sides (corrector)
     - the outline on every layer, pins unchanged
   * - model area
     - instance area, no semicolon (10,618.342, 4,999.602 and 49,803.367 um²)
     - outline area with its semicolon
   * - ``shift`` models
     - none
     - SS and FF for every level
   * - SPEF
     - ``LEVEL_slow.spef`` and ``LEVEL_fast.spef``, identical
     - ``LEVEL.spef``
   * - ``wclk`` in the arrival report
     - missing
     - 6 pins at each corner under ``link_clk``
   * - ``make handoff`` time
     - 82 s (2 threads)
     - 212 s, and 49 s for ``make handoff-check`` (4 threads, 3 sessions side by side)

Release 1.2
-----------

On run 28, the build of release 1.2 at 9144840, ``make handoff`` wrote the views from the final databases in about 300 s (4 threads, 04:02 to 04:07), a second invocation after ``make signoff`` ended collected the folder and manifest in 2 s, and ``make handoff-check`` passed on it in 56 s: 40 files, 31 items, every SDC read over the delivered netlist, SPEF and Liberty without a message, with the top's ``func`` hold at FF read there as +12.049 ps, as sign-off reads it.

What was not checked
--------------------

The paragraph below was written for release 1.1's databases, before run 28. ``make signoff`` was not run then. The top's database, GDS and sign-off still come from the old partition abstracts, so the layout of this hand-off keeps the top's wires in the partitions' former margins, which passed the top's DRC in run 18. The next build of the top reads the new abstracts and its floorplan stamp will start it again, and its routing will change there. Sign-off reads the partitions' models for the top, so their new area may move any figure that sign-off derives from model area. That was not measured.

With ``scan_en`` at 1, OpenSTA propagates no clock through the slice's ``ICGx1_ASAP7_75t_L`` clock gates, so in ``shift`` the 2,560 row-buffer registers behind them are neither launched nor checked (``check_setup -unconstrained_endpoints`` lists 2,560 endpoints on the slice's ``shift`` SDC, none in ``func`` and none on the corrector). The project SDC on the final database behaves the same way, and so does the flat ``shift`` timing of ``make flat-timing``, which reads the same constraints. That is why the slice's ``shift`` model has no arcs on ``scan_in[0]`` and ``scan_out[3]``, and it was left to the constraints' owners.

The hand-off check does not compare the netlist with the GDS, the SPEF with the layout, or the abstracts' pins with the GDS pin shapes. Stand-alone SDC files were written for SS and FF alone, not for the typical corner of the models.
