Integration notes
=================

The feeder is delivered as one hardened block, ``tdi_feeder``, which is placed four times on the pattern-generator die, once under each 1,024-column quarter of the pixel array. The array lies to the north of each copy and the sibling feeders to the east and west. The block contains four ``tdi_slice`` partitions and one ``dose_corrector`` partition, and its layout and netlist hold them. Its ports and registers are described in the interface specification (Interface of tdi_feeder).

Release 1.3 (run 30, run record "Release 1.3") keeps release 1.2's partitions, whose layouts it rebuilt bit for bit, and changes the top's routed layout in seven nets with one spare cell (section Using a spare). Its sign-off and own checks gave the same figures as run 28, which built release 1.2 from a clean checkout (run record "Runs 23 to 28: the builds of release 1.2"), so the figures on this page are run 28's unless a section names run 30. They include the views that ``make handoff`` collected from run 28's databases. In both runs every level gave SIGNOFF PASS and every own check of the project passed, flat timing across the levels included.

Outline and pins
----------------

The outline is a rectangle of 488.16 by 260.82 um, 1.87:1 with its long side along the array, and the core is inset by 1.08 um on every side. The four slices stand in a row 4.86 um below the north edge, under a 3.78 um band of rows that holds the buffers of the array ports, and the corrector sits below the middle of that row. The abstract obstructs every layer from M1 to M9 over the whole outline, so chip wiring passes around the block and reaches it only at its pins. Signal pins are 0.024 by 0.192 um, on M5 along the north and south edges and on M4 along the west edge. There are 1,049 pins on the north edge, 262 on the south edge and 130 on the west edge. Positions below are pin centres, measured from the south-west corner along the edge, as the abstract of run 28 (``tdi_feeder.lef``) gives them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position (um)
   * - north
     - ``arr_mask[255:0]`` (slice 0)
     - 6.30 to 117.37
   * - north
     - ``arr_mask[511:256]`` (slice 1)
     - 127.79 to 238.86
   * - north
     - ``arr_mask[767:512]`` (slice 2)
     - 249.32 to 360.35
   * - north
     - ``arr_mask[1023:768]`` (slice 3)
     - 370.81 to 481.88
   * - north
     - ``arr_entry[5s+4:5s]`` and ``arr_valid[s]`` of slice ``s``
     - 60.44 to 62.84, 182.12 to 184.33, 303.61 to 305.87 and 425.10 to 427.36
   * - north
     - ``arr_shift_req``
     - 244.09
   * - south
     - ``link_clk``, ``link_rst_n``, ``link_ready``, ``link_valid``
     - 20.17 to 21.56
   * - south
     - ``link_data``
     - 22.00 to 135.85
   * - south
     - ``clk``, ``rst_n``
     - 244.09, 246.06
   * - west
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``
     - 1.36 to 10.19
   * - west
     - ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - 10.72 to 44.56
   * - west
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 45.04 to 68.46
   * - east
     - none
     -

The mask bits of each slice run from west to east in bit order, each above the column that it drives, so the array's column wiring can leave the pins straight to the north. The east edge has no pins, and the eastern sibling can stand against it with only the die's channel between them. The west pins are reached through the channel to the western sibling, whose own east edge carries no pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, func
     - Period, shift
   * - ``clk``
     - south edge, 244.09 um (middle)
     - 1.000 ns
     - 10 ns
   * - ``link_clk``
     - south edge, 20.17 um
     - 1.333 ns
     - 10 ns
   * - ``pclk``
     - west edge, 1.36 um
     - 10 ns
     - 10 ns

The three clocks are asynchronous to each other. The sibling feeders need no phase relation to this one.

The array ports are timed against the array's own flops, which are assumed to be clocked 450 ps after the ``clk`` edge reaches this block's ``clk`` pin, at every corner. The chip's clock tree must keep that insertion between the feeder's pin and the flops of the array quarter above it. Counted from the feeder's pin, a mask must then be valid at its port 200 ps before the next edge, and ``arr_shift_req`` arrives 1,100 ps after the edge that launched it. If the array is clocked earlier than that, the difference is taken from the mask outputs' setup margin, and if it is clocked later, from the request's. In run 28 the top's sign-off leaves 21.0 ps of setup slack at SS on the mask outputs and 120.3 ps on the request, so the chip may clock the array up to about 20 ps earlier than assumed, or up to about 120 ps later. Release 1.1 left 0.2 ps on the request and allowed no later array clock.

The clock arrivals inside the block are given in the delivered report ``clock_arrival.txt``, which ``make flat-timing`` wrote from the final netlists of all three levels and sign-off's parasitics. Its summary for run 28 is below, as the late arrival after the ``clk`` pin. Both limits are met, the insertion of 595 ps at SS and the skew of 100 ps at SS and FF.

.. list-table::
   :header-rows: 1

   * - Clock pins
     - SS (ps)
     - FF (ps)
   * - partition clock pins, at the cells that each drives
     - 259.6 to 344.5
     - 172.4 to 200.4
   * - SRAM clock pins in the partitions
     - 444.9 to 457.7
     - 267.3 to 301.0
   * - row FIFO macros (``rclk``)
     - 446.6 to 447.8
     - 269.3 to 272.0
   * - slice registers that drive the array ports
     - 474.7 to 504.2
     - 297.8 to 326.9
   * - ``arr_shift_req`` capture register
     - 449.3
     - 276.7
   * - largest insertion, any register
     - 523.3 (``u_slice_3/row_buffer[0].chunk[22].group_data[21]``)
     - 336.2 (``u_slice_0/row_buffer[0].chunk[22].group_data[21]``)
   * - skew across the ``clk`` domain
     - 78.4
     - 68.9

The earliest sink of the domain is a slice's SRAM clock pin at SS (``u_slice_0/u_history_0``) and a corrector's SRAM clock pin at FF (``u_corrector/u_coef_b``).

Resets
------

Each domain has its own active-low reset, which is asserted asynchronously and released through a synchronizer in its own clock. The resets may be asserted alone or together and released in any order. Until every reset has been released once, only ``pready`` and ``link_ready`` are defined. The interface specification (Interface of tdi_feeder, section Resets) gives when each of them is defined, what each reset clears and keeps, and when the ports respond again.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum low time
   * - ``rst_n``
     - ``clk``
     - 80 ns
   * - ``link_rst_n``
     - ``link_clk``
     - 80 ns
   * - ``presetn``
     - ``pclk``
     - 80 ns

The minimum length holds with every clock at its functional period while the reset is low, because the reset has to cross into the other domains through their synchronizers (Goldeneye-TDI specification, section Resets). With a slower ``link_clk`` or ``pclk`` it grows as the interface specification gives. In the four-state simulation of run 28 (``make reset-xstate``), ``link_ready``, ``arr_valid``, ``pready`` and ``pslverr`` were known after reset in the RTL and in the final netlist. ``arr_mask`` and ``arr_entry`` stay unknown until the first step writes them, so the array must qualify them with ``arr_valid``.

Scan and test mode
------------------

In functional operation ``scan_en`` and ``scan_mode`` must be held at 0. For shift, both are set to 1 and all three clocks run at 10 ns. ``scan_en`` opens every clock gate through its test enable, and ``scan_mode`` bypasses the reset synchronizers so that the tester controls each reset pin directly. In shift the scan ports are timed with a delay of at most half the period against the mean clock arrival of their registers.

There are 22 chains, each within one clock domain, so no lockup latches are needed. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. A chain can invert between its ends, so patterns must be generated from the delivered netlists, which fix the order and polarity of every chain. The lengths below are those that the scan shift simulation of run 28 (``make scan-shift``) found on the final netlists. Every chain of the three levels shifted without error.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers of
     - Clock
     - Flops per chain
   * - ``4s`` to ``4s+3``
     - slice ``s``
     - ``clk``
     - 1,125 and 1,126 in turn
   * - 16, 17
     - dose corrector
     - ``clk``
     - 848, 849
   * - 18, 19
     - top level
     - ``clk``
     - 818, 809
   * - 20
     - top level
     - ``link_clk``
     - 295
   * - 21
     - top level
     - ``pclk``
     - 90

The chains hold 21,717 flops in all.

Supplies and bumps
------------------

The block has one supply domain, ``VDD`` and ``VSS``, at the kit's nominal 0.70 V, and it is timed at 0.63 V (SS) and 0.77 V (FF). Its supply pins are the M9 straps of its mesh, 76 of each net, 2 um wide, with one ``VDD`` and ``VSS`` pair every 6.4 um across the whole width. The mesh is on M8 and M9 and drops to the partitions' M6 pins. Static drop is limited to 3% on each rail, of which 2% is in the top's mesh and 1% inside a partition. It is measured from the bumps, which the analysis takes as ideal sources, so any drop above the bumps belongs to the chip's own budget.

The top's analysis counts each partition at the power of its own sign-off run, 39.85 mW for every slice and 18.03 mW for the corrector. Run 28 gave these drops.

.. list-table::
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
     - Limit
   * - ``tdi_feeder`` mesh
     - 1.61% (11.3 mV), at ``u_row_fifo.u_bank_2``
     - 1.66% (11.6 mV), at ``u_corrector``
     - 2%
   * - ``tdi_slice``
     - 0.41% (2.85 mV)
     - 0.39% (2.72 mV)
     - 1%
   * - ``dose_corrector``
     - 0.41% (2.88 mV)
     - 0.42% (2.97 mV)
     - 1%

Even with the worst figures of the two levels added, the drop stays at 2.08% or less against 3%.

The die's bump map belongs to the chip, so these figures rest on an assumed flip-chip array over the feeder. It has 10 by 5 bump sites on a 50 um grid, at x = 25 to 475 um and y = 25 to 225 um in the block's coordinates, with ``VDD`` and ``VSS`` alternating and ``VDD`` at the south-west site. Each bump is a 16 um pad that lands on every M9 strap of its own net under it, and each such strap is fed at the bump's centre and 7 um to either side, which gives 189 feed points for each net. ``scripts/bump_sources.tcl`` writes these points from the top's floorplan database into ``signoff/tdi_feeder.bumps.toml``, which sign-off's drop analysis reads.

At integration the chip's bump map replaces the assumed array. The chip supplies the centre and net of every bump over the feeder, in the block's own coordinates (origin at the south-west corner of the outline, as in the abstract), and these sites take the place of the assumed grid in ``scripts/bump_sources.tcl``. ``make signoff/tdi_feeder.bumps.toml`` then writes the feed points again, and the top's sign-off is run again for its drop. Every bump must land on at least one M9 strap of its own net, or the script stops. A chip map that is sparser over the feeder than the assumed array will generally raise the drop, and the top's mesh has 0.34 points of its 2% left on ``VSS``.

Power
-----

In the sustained workload of run 28 (``func`` mode, TT, every clock at its functional period), sign-off gave these figures. The top's figure is the whole block, with each partition counted at its own run's figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
   * - ``tdi_slice``, each
     - 39.85
   * - ``dose_corrector``
     - 18.03
   * - ``tdi_feeder``, whole block
     - 218.1

That leaves about 40.6 mW for the top's own cells and its six FIFO macros. The figures rest on the typical-only SRAM views and on the macro power that the drop analysis assumes (4 mW for each ``fakeram7_64x256`` and 1 mW for each ``fakeregfile_32x46`` over the Liberty power), so they are estimates. Glitch power is left out, because the activity comes from a simulation without cell delays.

Hand-off views
--------------

``make handoff`` writes the views of every level into ``build/handoff/`` from the final databases, sign-off's extraction and the flat arrival report, all of which ``make signoff`` leaves behind. It runs no stage of the flow. If an input is missing or older than the final database that it belongs to, the target names every such file, removes the manifest and fails. The folder holds the views and the manifest alone. Logs, slack figures and input checksums go to ``build/handoff_logs/``, and a file of an earlier hand-off that is no longer delivered is removed before the manifest is written. Views that an OpenROAD session writes are written again only when the checksum of one of their inputs changes. On the databases of run 28, with ``THREADS=4`` and three sessions side by side, ``make handoff`` wrote the views in about 300 s and ``make handoff-check`` took 56 s (runs/handoff_views.rst).

In the table, ``LEVEL`` stands for ``tdi_feeder``, ``tdi_slice`` and ``dose_corrector``, ``MODE`` for ``func`` and ``shift``, and ``CORNER`` for ``slow`` and ``fast``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written from
   * - layout
     - ``LEVEL.gds``
     - the final layout of the level. The top's GDS contains the partitions' layouts.
   * - abstract
     - ``LEVEL.lef``
     - the final database, by the flow for a partition (``flow/common/final_views.tcl``) and by ``make handoff`` for the top (``flow/common/handoff_views.tcl``)
   * - timing models, ``func``
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - the final database and the flow's own extraction, with ``scan_en`` and ``scan_mode`` at 0 and without the SDC's driving cells
   * - timing models, ``shift``
     - ``LEVEL_shift_slow.lib``, ``LEVEL_shift_fast.lib``
     - as the ``func`` models, with ``scan_en`` and ``scan_mode`` at 1 and the constants of ``constraints/LEVEL.shift.sdc``, over the clock-gate copies of the kit's sequential libraries described below. The top's shift models are written over the partitions' shift models.
   * - netlist
     - ``LEVEL.v``
     - the final netlist. The top instantiates ``tdi_slice`` four times and ``dose_corrector`` once, and their modules are in their own files.
   * - parasitics
     - ``LEVEL.spef``
     - sign-off's extraction of the final layout, which flat timing also reads
   * - constraints
     - ``LEVEL.MODE.CORNER.sdc``
     - the project's constraints of the mode, read over the final database and sign-off's extraction at the corner and written out by OpenSTA
   * - clock arrival
     - ``clock_arrival.txt``
     - the flat timing of all three levels at SS and FF
   * - manifest
     - ``manifest.txt``
     - the SHA-256 checksum of every other file, the commit of the checkout with any paths that differ from it, and the checksum of each final database

Release 1.3's hand-off (run 30, 40 files, ``make handoff-check`` 31 items) differs from the one that this checkout writes from release 1.2's databases (run 28) in the top's files alone, where the change is:

.. list-table::
   :header-rows: 1

   * - Files
     - Against release 1.2
   * - ``tdi_feeder.gds``, ``tdi_feeder.v``, ``tdi_feeder.spef``
     - changed: the spare AO22 of group 7 connected, eleven pins moved and seven nets routed again
   * - ``tdi_feeder_*.lib``, ``tdi_feeder.*.sdc``, ``tdi_feeder.lef``
     - changed in the comment that names their database (``7_final.odb``). The models' arcs move by at most 0.02 ps, and the abstract's pins and obstructions and the constraints are otherwise the same.
   * - ``clock_arrival.txt``
     - the first line alone, which names the top's netlist
   * - ``tdi_slice.*``, ``dose_corrector.*``
     - the same checksum, except that the GDS files differ in the dates that KLayout writes and the SPEF files in their ``*DATE`` line

Against the hand-off delivered with release 1.2 at 9144840, the partitions' models differ as well, because they now give ``VDD`` and ``VSS`` as supply pins (section Hand-off views above).

The checksums can be verified with ``grep -v '^#' manifest.txt | sha256sum -c`` in the hand-off folder. Every written view names the script and the database that it came from, the abstracts and SDC files in a comment at their head, the models in their ``comment`` attribute and the arrival report in its first line. The GDS, netlists and SPEF are copied unchanged.

Every abstract obstructs each layer that its level uses over the whole outline, M1 to M6 for a partition and M1 to M9 for the top, so a parent router reaches the block only at its pins. The pins of the partitions' abstracts are the same as those that the top's flow has always read. The cell area of every timing model is the area of its outline (20,653.88 um² for the slice, 10,032.21 um² for the corrector and 127,321.89 um² for the top), not the area of the cells inside it.

The top must be timed in ``shift`` over the partitions' ``shift`` models, because the ``func`` models do not time ``shift`` as the partitions' netlists do. The two sets have the same arcs and values at every data port, with two exceptions. The clock insertion of each model (``min_clock_tree_path`` and ``max_clock_tree_path``) is taken over the registers that the clock reaches in its own mode, and the slice's differ by less than 0.3 ps. The top's ``shift`` models have no setup arcs on ``rst_n``, ``link_rst_n`` and ``presetn``, which the tester holds at 1 while shifting.

OpenSTA disables the ``CLK`` to ``GCLK`` arc of the kit's clock gates (``ICGx1_ASAP7_75t_L``), whose condition is ``(ENA) + (!ENA * SE)``, once ``SE`` is held at 1. With the kit's Liberty as it is, the 2,560 registers behind each slice's row-buffer gates have no clock in ``shift``, and the scan ports whose chains start or end among them (the slice's ``scan_in[0]``, ``scan_out[0]``, ``scan_out[2]`` and ``scan_out[3]``) get no arcs. The ``shift`` models are therefore written over copies of the kit's sequential libraries in which that arc has no condition, as sign-off reads them (``clock_gate_copy`` in ``scripts/kit_liberty.tcl``), and ``make handoff-check`` reads the ``shift`` SDC files over the same copies. A receiving team that times a slice's netlist in ``shift`` with OpenSTA needs the same copy, or it leaves those registers untimed.

Every model gives ``VDD`` and ``VSS`` as supply pins (``pg_pin``) at the model's nominal voltage, as the abstract gives them, and the netlists do not connect them. ``write_timing_model`` writes them as signal inputs, and ``flow/common/handoff_liberty.tcl`` rewrites them as the hand-off is written. The top's flow reads the partitions' models as ``write_timing_model`` wrote them.

The kit has one set of RC rules, so sign-off's slow and fast extractions are the same file. ``make handoff`` compares them and fails if they differ, and one copy is delivered for both corners.

The kit's memory macros (``fakeram7_64x256``, ``fakeregfile_32x46``) have no layout, so the GDS holds them only as references to cells without content, and the chip's memories must be merged in their place. Their timing views are typical only, so every path through a macro is an estimate.

Constraints
~~~~~~~~~~~

The project's own SDC files (``constraints/LEVEL.MODE.sdc``) compute the port delays of the link, APB, scan and partition interfaces from the loaded layout. They source the port-budget procedures of the sign-off installation, which place each such delay on the clock pin of the register nearest the mean clock arrival. The delivered SDC files hold the result as plain commands, with that register's clock pin named in ``-reference_pin`` and every value written out, so any SDC timer can read them with the delivered netlist. Each file begins with ``set_units -time ps -capacitance fF``, and it sets propagated clocks, so it is meant for the routed layout with its parasitics. The reasons for the exceptions (the bound on the reset inputs and on the crossings between the asynchronous clocks) are given as comments in the project's SDC.

The register nearest the mean differs between the corners, so each corner has its own file, and the slow file must be used at SS and the fast file at FF. ``make handoff`` reads each written file again over the same database and parasitics, and stops unless it gives the same worst setup and hold slack as the project's SDC, to 0.001 ps. Paths through the SRAMs rest on the typical-only SRAM views, so their slacks are estimates at both corners.

Clock arrival
~~~~~~~~~~~~~

``clock_arrival.txt`` gives, at SS and at FF, the arrival of the ``clk`` edge at every partition clock pin, SRAM clock pin and array-port register, and the arrival of the ``link_clk`` edge at the write clock pins (``wclk``) of the six row FIFO macros, each counted from its own clock pin. The read clock pins (``rclk``) are reported under ``clk``. In the arrival report of run 28, ``wclk`` is reached 118.9 to 165.9 ps after the ``link_clk`` pin at SS and 65.8 to 99.1 ps at FF (late arrival).

Checking the hand-off
~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads the hand-off folder alone with the kit, in fresh KLayout, OpenSTA and Yosys sessions, and prints one line for each item.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - outline, each level
     - the abstract's size equals the GDS outline (``DIEAREA``), and for every metal layer that has shapes in the GDS the abstract's obstruction covers the outline
   * - Liberty, each model
     - every attribute ends with its semicolon, ``VDD`` and ``VSS`` are supply pins, OpenSTA and Yosys (``read_liberty -lib``) read it without a message, and the cell's area equals the outline's
   * - SDC, each level, mode and corner
     - every command is a plain SDC command with object queries alone inside brackets (no ``source``, procedure, variable or expression), and OpenSTA reads it over the delivered netlist, parasitics and models (kit cells and SRAM views, and for the top the partitions' models of the mode and corner) with no warning or error, except that the kit's tap and filler cells, which have no Liberty, are linked as empty boxes, every loaded net is annotated, and no endpoint is unconstrained. The ``shift`` files are read over the clock-gate copies of the kit's sequential libraries.
   * - manifest
     - every file of the folder is listed and matches its checksum
   * - the folder
     - no model or SDC file other than those above is present

It exits with a non-zero status if any item fails. ``make handoff-check-cases`` runs it on the bad inputs in ``tests/cases/`` (a model with the area line that ``write_timing_model`` writes, a model with its supply pins as signal inputs, the top's abstract with its obstruction 1.08 um short of the east edge, an SDC that sources the sign-off procedures, an SDC that names a port that does not exist, an SDC without port delays, and a manifest whose checksums were not taken from the files) and fails if any of them passes.

Spare cells
-----------

Every level carries groups of spare cells, so that a later logic change can be made in the metal layers alone. A group is ten LVT cells side by side in one row, with every input on the group's own tie cell and every output open. The groups are created right after global placement by ``flow/common/spare_cells.tcl`` and fixed there (placement status ``FIRM``), so legalization, repair and the tree builder never move them. Their centres are spread evenly by k-means over sample points of the free rows that have at least four registers within about 20 um, which keeps them among the logic that a change would touch and out of the macro and partition halos, where the rows are cut. A spare flop is a clock sink, and spares in empty corners or in the channels between slices widened the top's tree by 150 ps in a first build. At the top they also stay out of the port band along the north edge. Group ``G`` is numbered from south to north. Release 1.2 is the first with spares, and the figures in this section are those of run 28's final layouts. The run record "Spare cells at every level" gives the trials that set the groups.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Use
   * - ``spare_G_inv_0``, ``spare_G_inv_1``
     - ``INVx1_ASAP7_75t_L``
     - inverters
   * - ``spare_G_buf``
     - ``BUFx2_ASAP7_75t_L``
     - buffer
   * - ``spare_G_nand2``, ``spare_G_nor2``
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - two-input gates
   * - ``spare_G_aoi21``, ``spare_G_oai21``
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - complex gates
   * - ``spare_G_ao22``
     - ``AO22x1_ASAP7_75t_L``
     - 2:1 mux, with one of the inverters on its select, because the kit has no mux cell
   * - ``spare_G_flop``
     - ``SDFHx1_ASAP7_75t_L``
     - scan flop, clocked by ``clk``
   * - ``spare_G_tie``
     - ``TIELOx1_ASAP7_75t_L``
     - drives ``spare_G_low``, which holds every other input of the group

A group covers 1.108 um2 and 4.10 um of row, plus twice the level's cell padding between its cells (one site each side in the slice).

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area (um2)
     - Share of standard-cell area
     - Utilization added
   * - ``tdi_slice``
     - 24
     - 240
     - 26.6
     - 0.87%
     - 0.13 point
   * - ``dose_corrector``
     - 18
     - 180
     - 19.9
     - 1.01%
     - 0.21 point
   * - ``tdi_feeder``
     - 17
     - 170
     - 18.8
     - 1.02%
     - not judged

Release 1.3 puts one of them to use, the top's ``spare_7_ao22``, so 169 spares are left at the top and every spare of the partitions. The share is taken over the standard cells of the final layouts of run 28, without taps and macros (3,064.8 um2 in the slice, 1,979.5 um2 in the corrector and 1,840.1 um2 at the top). The corrector and the top carry about 1%. The slice carries less, because its utilization check passes below 54.5% and release 1.1's final slice stood at 54.30%, where 1% (27 groups, 0.15 point) would have left 0.05 point for the hold repair of a new build. With 24 groups of the full mix the final slice of run 28 stands at 54.47%. The global placement log of each level lists every group's position.

Only the flops are left without ``dont_touch``, because a ``dont_touch`` sink stops the tree builder (ODB-0370). The other cells and the tie nets are ``dont_touch``, so repair neither sizes, buffers nor removes them. A flop's clock pin is on ``clk``, so the tree builder hangs it on a leaf like any other register. Its ``D``, ``SI`` and ``SE`` are tied low, so it launches and captures nothing. A flop with a tied clock pin would be reported as an unclocked register by ``check_setup``, which the flow's checks and sign-off's ``constrained`` check both run. Scan stitching at global placement and the relinking after the tree skip every ``spare_*`` flop. ``scripts/scan_shift.tcl`` and the chain item of ``scripts/check_floorplan.tcl`` count them as spares, and fail a ``spare_*`` flop that is on a chain or has an input off its tie. The hold-buffer, SLVT and utilization checks count the spares as the ordinary LVT cells that they are.

The spares need no ``[[allow]]`` entry in sign-off. Its structure and equivalence checks passed on placed databases of all three levels, on the slice after its tree, and on the final layouts of every level in runs 27 and 28, and an entry that names them fails as matching no finding.

Using a spare
~~~~~~~~~~~~~

A metal-only change is a change description applied to the level's final database by ``flow/common/eco_metal.tcl``, as a stage after the final one. Release 1.3's change (``eco/disable_map.eco``) is the example. The description names each spare that it uses with its group, and each pin that it moves with the pin's old net, its new net and the reason. The script stops if a pin is not on the old net that the description gives, so a description written for another database cannot be applied. A change is derived from the changed RTL: ``eco/compare.py`` simulates the synthesis of the changed RTL and the base netlist on the same random values and lists every register input, macro input and output port that differs (46 endpoints of ``core_registers`` for release 1.3). It then applies the description to the routed base netlist and must find it equal to the changed synthesis wherever the routed base equals its own synthesis. The scan chains that the flow inserts are the only endpoints excepted, through the ``scan_out`` ports.

The group nearest the logic is taken, by the distance from the group's cell to the centre of the pins that the change touches. For each cell that it uses, the script clears ``dont_touch`` on the instance and on ``spare_G_low`` (``setDoNotTouch 0``), because OpenROAD refuses to connect or disconnect a pin of either (ODB-0369 to ODB-0373). The tie net gets its ``dont_touch`` back afterwards. Each input that the change needs is disconnected from ``spare_G_low`` and connected to its new net, and the output is connected to its load. Inputs that the change leaves unused stay on the tie. The kit has no OR2 among the spares, so release 1.3 uses the group's AO22 with both inputs of each AND pair on one net.

A cell that is put to use keeps its name. Sign-off's ``frozen`` check matches cells by name, and a trial that renamed ``spare_7_ao22`` failed its ``placement`` item with ``spare_7_ao22 (removed)``. The scan checks hold every ``spare_*`` flop to its tie, so a change that needs a flop must first teach ``scripts/scan_shift.tcl`` and ``scripts/check_floorplan.tcl`` which spare flops it uses. Such a flop must also join a chain of its clock domain through ``SI`` and ``SE``, because an unchained flop fails the scan checks. Its clock pin is already on a leaf of ``clk``, and at the top a flop for ``link_clk`` or ``pclk`` logic is moved to a leaf of that tree. Release 1.3 uses no flop.

Only the nets whose pins changed are routed again. Their wires are removed (``odb::dbWire_destroy``) between ``global_route -start_incremental`` and ``-end_incremental``, and ``detailed_route`` then routes them on the level's signal layers, M2 to M7 at the top. The router still visits every tile of the block in its first iteration, so a change of seven nets took 733 s of detailed routing on 7 threads at the top, about as long as one pass of the flow's hold ECO. Should the router stop with DRT-1231, ``flow/common/eco_metal.sh`` routes the named pin's net afresh too and starts again. The cells and their places do not change, which sign-off's ``frozen`` check confirms with ``base_layers``, ``placement`` and ``clock_tree`` kept and its count of rerouted nets. Signals in a partition route on M2 to M6, and a change inside a partition must stay there, because M7 and above belong to the top. It is made once in the partition's layout, which all four slices share. The supply straps occupy M5 and M6 in the partitions and M8 and M9 at the top.

The free tracks around each group are counted on the routed base by ``make spare-tracks`` (``scripts/spare_tracks.tcl``), in a window 5 um around the group's cells. A track is free when no wire or via of any net touches its centre line over the window. At the top most groups among the logic have almost no free M2 and M3 track, so a change rises to M4 or M5 within a few microns of the group.

Open items
----------

Release 1.3 (run 30), like release 1.2 (run 28), left no open item, so the project has no ``signoff/pending`` list. The margins that bear on integration: the mask outputs meet setup at SS by 21.0 ps and the request input ``arr_shift_req`` by 120.3 ps, against the array's assumed 450 ps; hold at FF is met by 10.5 ps in the slice, 12.0 ps in the corrector and 12.0 ps at the top; and the flat clock window is 78.4 ps at SS and 68.9 ps at FF against 100 ps. In release 1.1 (run 18) the request met setup by 0.2 ps and the corrector's hold by 1.2 ps.
