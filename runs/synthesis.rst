First synthesis
===============

Each level was synthesized alone by ORFS at the slow corner (WC libraries, LVT), with an empty adder map, ``SYNTH_ARGS = -noabc`` and ``DFFHQx4`` in ``DONT_USE_CELLS``, so that every flop maps to ``DFFHQNx1``, which has a scan twin. The top was synthesized with ``tdi_slice`` and ``dose_corrector`` as black boxes. Counts are Yosys's, macros and black boxes included.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Macros
     - Cell area (um2)
     - Run-time
   * - ``tdi_slice``
     - 15,128
     - 4,501
     - 5
     - 2,251 of 9,841
     - 20 s
   * - ``dose_corrector``
     - 13,190
     - 1,696
     - 2
     - 1,679 of 4,715
     - 30 s
   * - ``tdi_feeder``
     - 10,907 own
     - 2,018
     - 6
     - 1,392 of 1,887
     - 19 s

The total is 4 x 15,128 + 13,190 + 10,907 = 84,609 cells with 28 macros at ``SLICE_COLUMNS`` = 256. After placement the levels hold 14,134, 13,401 and 11,577 standard cells (taps left out), 81,514 in all.

Columns per slice
-----------------

The slice was synthesized again with ``SLICE_COLUMNS`` = 192 from a copy of the RTL under ``build/`` and gave 11,394 cells (3,403 flops). The corrector's 32 lanes and the top's gearbox were not synthesized at 192. Scaled to 24 lanes and a narrower gearbox they are estimated at about 10,000 and 9,800 cells, which puts the total near 65,000 (an estimate). 256 columns give the total nearer 109,000, so the parameter stays at 256.

Partition outlines
------------------

Each partition's core is sized for 54% utilization on the final layout, counting cells, taps and macros over the core area. The standard-cell area at the end is taken as the synthesized area, plus the scan swap (``SDFHx1`` is 0.0729 um2 larger than ``DFFHQNx1``), plus 15% of the scanned logic for the clock tree and hold repair. Taps are the 2,009 and 849 tap and end cells of 0.029 um2 that the floorplans hold.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic
     - Scan
     - Tree and repair
     - Taps
     - Macros (LEF)
     - Total
     - Core at 54%
     - Core chosen
   * - ``tdi_slice``
     - 2,251
     - 328
     - 387
     - 58
     - 7,781
     - 10,805
     - 20,009
     - 109.35 x 183.06
   * - ``dose_corrector``
     - 1,679
     - 124
     - 270
     - 25
     - 3,112
     - 5,210
     - 9,648
     - 198.558 x 48.60

The slice's height is set by the west stack of three SRAMs (3 x 46.8 um plus two gaps of 0.048 um) and a band of about 42 um above it for the mask registers. The corrector is one SRAM high with 1.8 um of rows above its SRAMs, because it must fit under the slices in the top's lower band and leave room under itself for the nets that enter its south edge (see :doc:`top_corrector_pins`). Both cores have a margin of 1.08 um to the die, so that the outer M1 and M2 rails and the pins lie inside the die.

The top is 488.16 x 257.04 um (core 486.00 x 254.88). Its width is the four slices (4 x 111.51 um) with three channels of 10 um and about 5 um at each end. Its height is a slice, a 10 um gap, the corrector and 8.9 um below it.
