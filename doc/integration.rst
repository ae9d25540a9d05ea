Integration notes
=================

The feeder is delivered as one hardened block, ``tdi_feeder``, which is placed four times on the pattern-generator die, once under each 1,024-column quarter of the pixel array. The array lies to the north of each copy and the sibling feeders to the east and west. The block contains four ``tdi_slice`` partitions and one ``dose_corrector`` partition, and its layout and netlist hold them. Its ports and registers are described in the interface specification (Interface of tdi_feeder).

The figures on this page come from run 13, the first full pass, or from views that ``make handoff`` built from its databases. The block is not signed off. The next full run will move the slices south to make room for the array ports' buffers (run record "First full pass", section What follows), so the outline height, the north pin positions and every timing figure below will be taken again from that run.

Outline and pins
----------------

The outline is a rectangle of 488.16 by 257.04 um, 1.90:1 with its long side along the array, and the core is inset by 1.08 um on every side. The abstract obstructs every layer from M1 to M9 over the outline, up to 1.08 um short of the east edge, so chip wiring passes around the block and reaches it only at its pins. Signal pins are 0.024 by 0.192 um, on M5 along the north and south edges and on M4 along the west edge. Positions below are pin centres, measured from the south-west corner along the edge (run 13, ``tdi_feeder.lef``).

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
     - 249.32 to 360.40
   * - north
     - ``arr_mask[1023:768]`` (slice 3)
     - 370.81 to 481.88
   * - north
     - ``arr_entry[5s+4:5s]`` and ``arr_valid[s]`` of slice ``s``
     - 61.1 to 62.8, 182.3 to 184.3, 303.6 to 305.9 and 425.3 to 427.4
   * - north
     - ``arr_shift_req``
     - 244.09
   * - south
     - ``link_clk``, ``link_rst_n``, ``link_ready``, ``link_valid``
     - 20.22 to 21.56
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

The mask bits of each slice run from west to east in bit order, each above the column that it drives, so the array's column wiring can leave the pins straight to the north. The east edge has no pins, and the eastern sibling can stand against it with only the die's channel between them. The 130 west pins are reached through the channel to the western sibling, whose own east edge carries no pins.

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
     - south edge, 20.22 um
     - 1.333 ns
     - 10 ns
   * - ``pclk``
     - west edge, 1.36 um
     - 10 ns
     - 10 ns

The three clocks are asynchronous to each other. The sibling feeders need no phase relation to this one.

The array ports are timed against the array's own flops, which are assumed to be clocked 450 ps after the ``clk`` edge reaches this block's ``clk`` pin, at every corner. The chip's clock tree must keep that offset between the feeder's pin and the flops of the array quarter above it. Counted from the feeder's pin, a mask must then be valid at its port 200 ps before the next edge, and ``arr_shift_req`` arrives 1,100 ps after the edge that launched it. If the array is clocked earlier than that, the difference is taken from the mask outputs' setup margin, and if it is clocked later, from the request's.

The clock arrivals inside the block are given in the delivered report ``clock_arrival.txt``. Its summary for run 13 (``make flat-timing`` on the final netlists and sign-off's parasitics) is below, as the late arrival after the ``clk`` pin. Neither the insertion limit of 595 ps nor the skew limit of 100 ps is met yet.

.. list-table::
   :header-rows: 1

   * - Clock pins
     - SS (ps)
     - FF (ps)
   * - partition clock pins, at the cells that each drives
     - 238.0 to 350.8
     - 157.5 to 203.7
   * - SRAM clock pins in the partitions
     - 366.2 to 469.7
     - 248.3 to 295.0
   * - row FIFO macros (``rclk``)
     - 493.2 to 561.0
     - 331.7 to 409.2
   * - slice registers that drive the array ports
     - 419.5 to 516.0
     - 265.2 to 327.6
   * - ``arr_shift_req`` capture register
     - 663.9
     - 448.1
   * - largest insertion, any register
     - 713.4
     - 491.7
   * - skew across the ``clk`` domain
     - 347.3
     - 243.4

Resets
------

Each domain has its own active-low reset, which is asserted asynchronously and released through a synchronizer in its own clock. The resets may be asserted alone or together and released in any order. Until every reset has been released once, no output other than ``pready`` and ``link_ready`` (both 0) is defined. What each reset clears and keeps, and when the ports respond again, is given in the interface specification (Interface of tdi_feeder, section Resets).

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

The minimum length assumes that every clock runs at its functional period while the reset is low, because the reset has to cross into the other domains through their synchronizers (Goldeneye-TDI specification, section Resets).

Scan and test mode
------------------

In functional operation ``scan_en`` and ``scan_mode`` must be held at 0. For shift, both are set to 1 and all three clocks run at 10 ns. ``scan_en`` opens every clock gate through its test enable, and ``scan_mode`` bypasses the reset synchronizers so that the tester controls each reset pin directly. In shift the scan ports are timed with a delay of at most half the period against the mean clock arrival of their registers.

There are 22 chains, each within one clock domain, so no lockup latches are needed. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. A chain can invert between its ends, so patterns must be generated from the delivered netlists, which fix the order and polarity of every chain. The lengths below are those that the scan shift simulation found on the final netlists of run 13 (``make scan-shift``), where every chain shifted without error.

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

Supplies and bumps
------------------

The block has one supply domain, ``VDD`` and ``VSS``, at the kit's nominal 0.70 V, and it is timed at 0.63 V (SS) and 0.77 V (FF). Its supply pins are the M9 straps of its mesh, 76 of each net, 2 um wide, with one ``VDD`` and ``VSS`` pair every 6.4 um across the whole width. The mesh is on M8 and M9 and drops to the partitions' M6 pins. Static drop is limited to 3% on each rail, of which 2% is in the top's mesh and 1% inside a partition. It is measured from the bumps, which the analysis takes as ideal sources, so any drop above the bumps belongs to the chip's own budget.

The die's bump map belongs to the chip, so the top's analysis assumes a flip-chip array over the feeder. It has 10 by 5 bump sites on a 50 um grid, at x = 25 to 475 um and y = 25 to 225 um in the block's coordinates, with ``VDD`` and ``VSS`` alternating and ``VDD`` at the south-west site. Each bump is a 16 um pad that lands on every M9 strap of its own net under it, and each such strap is fed at the bump's centre and 7 um to either side, which gives 189 feed points for each net. ``scripts/bump_sources.tcl`` writes these points from the top's floorplan database into ``signoff/tdi_feeder.bumps.toml``, which sign-off's drop analysis reads.

At integration the chip's bump map replaces the assumed array. The chip supplies the centre and net of every bump over the feeder, in the block's own coordinates (origin at the south-west corner of the outline, as in the abstract), and these sites take the place of the assumed grid in ``scripts/bump_sources.tcl``. ``make signoff/tdi_feeder.bumps.toml`` then writes the feed points again, and the top's sign-off is run again for its drop. Every bump must land on at least one M9 strap of its own net, or the script stops. With the assumed array, run 13 gave 2.39% on ``VDD`` and 2.10% on ``VSS`` in the top's mesh, at the corrector's supply pins, which is over its 2%. A chip map that is sparser over the feeder than the assumed array will generally raise them.

In the sustained workload of run 13, sign-off gave 39.4 mW for a slice and 17.9 mW for the corrector, and 58.2 mW for the top with the corrector's figure included but the slices counted only with what their timing models state. These figures rest on the typical-only SRAM views and are estimates. A figure for the whole block has not been measured yet.

Hand-off views
--------------

``make handoff`` collects the views of every level into ``build/handoff/`` from the final databases as they stand, and it runs no stage of the flow. It needs the levels built to GDS with their sign-off parasitics (``make signoff``) and the flat arrival report (``make flat-timing``). If any input is missing or older than the final database that it belongs to, the target names every such file, removes the manifest and fails. The top's abstract and timing models are written by OpenROAD from its final database, one corner in each session, because with several corners loaded the fast model takes the slow delays. They are written again only when an input changes. On the databases of run 13 the target wrote 35 files in about one minute on 4 threads.

In the table, ``LEVEL`` stands for ``tdi_feeder``, ``tdi_slice`` and ``dose_corrector``.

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
     - the final database, by the flow for a partition and by ``make handoff`` for the top
   * - timing models
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - the final database and the flow's own extraction, in the ``func`` mode and without the SDC's driving cells
   * - netlist
     - ``LEVEL.v``
     - the final netlist. The top instantiates ``tdi_slice`` four times and ``dose_corrector`` once, and their modules are in their own files.
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - sign-off's extraction of the final layout at SS and FF, which flat timing also reads. The kit has one set of RC rules for both corners, so the two files are identical.
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the project's constraints of each mode
   * - clock arrival
     - ``clock_arrival.txt``
     - the flat timing of all three levels at SS and FF
   * - manifest
     - ``manifest.txt``
     - the SHA-256 checksum of every other file, the commit of the checkout with any paths that differ from it, and the checksum of each final database

The checksums can be verified with ``grep -v '^#' manifest.txt | sha256sum -c`` in the hand-off folder. The logs of the top's view sessions are kept in ``logs/``.

The kit's memory macros (``fakeram7_64x256``, ``fakeregfile_32x46``) have no layout, so the GDS holds them only as references to cells without content, and the chip's memories must be merged in their place. Their timing views are typical only, so every path through a macro is an estimate. The SDC files source the port-budget procedures of the sign-off installation (``/opt/signoff/sdc.tcl``), which place the link, APB and scan port delays on the register nearest the mean clock arrival, so the files cannot be read by a timer without them. The timing models are written for the ``func`` mode only and do not cover shift.

Open items
----------

These misses of run 13 stand in ``signoff/pending`` and will be measured again in the next full run.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure, run 13
   * - flat insertion and skew
     - insertion 713.4 ps at SS against 595 ps, skew 347.3 ps (SS) and 243.4 ps (FF) against 100 ps
   * - flat hold
     - -2.6 ps (SS) and -3.3 ps (FF) in ``func``, -182.1 ps and -129.4 ps in ``shift``
   * - array-port buffers
     - 1,052 array ports meet the slices' pins with no buffer between
   * - shift hold at the request
     - -151.8 ps at SS from ``arr_shift_req`` to its capture register, 253 endpoints at FF
   * - shift hold at the mask outputs
     - -27.0 ps at FF on 309 of 1,105 mask outputs
   * - request register port skew
     - 81.5 ps at SS against 50 ps
   * - slew
     - 7 pins over 320 ps at SS, worst 345.4 ps
   * - static drop in the top's mesh
     - 2.39% (``VDD``) and 2.10% (``VSS``) against 2%, with the assumed bumps
   * - SRAM power in the drop analysis
     - the locked limits add 4 mW and 1 mW to each macro's own Liberty power, about 6.8 mW per history SRAM and 5.84 mW per FIFO macro in all
   * - slice setup
     - -5.5 ps at SS on 2 paths from ``scan_in[0]``, which carries no data in ``func``
   * - levels
     - the slice's own sign-off run is open, so the top's check of its levels is open too
   * - corrector utilization
     - 53.17% against 54%
   * - cell count
     - 84,609 at first synthesis against about 109,000 planned

Four of them bear on integration. The repair of the array-port buffers moves the slices south, which changes the outline height and the north pin positions. The drop in the top's mesh depends on the chip's bump map. The hold misses at the array ports in the ``shift`` mode stand until the top's hold repair covers that mode, and the clock arrivals will change with the alignment of the top's tree.
