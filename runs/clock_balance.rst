Clock balance across the levels
===============================

Run 13 read a flat insertion of 713.4 ps against 595 ps and a flat skew of 347.3 ps at SS against 100 ps. Runs 14 and 15 rebuilt the partitions' trees and the top's clock to the clock budget (doc/budgets.rst, Clock budget) and judged them on routed parasitics.

Partitions
----------

Run 13's slice, read with sign-off's SS parasitics and the port's driving cell, had its free registers at 231 to 293 ps, its row-buffer registers under the 64 clock gates at 230 to 312 ps (mean 273 ps), and its five SRAM clock pins at 179 to 229 ps. Four causes were found.

* The gated branches were never balanced. ``get_fanout -endpoints_only`` from a gate's output returns the data endpoints that its registers drive, not their clock pins, so the stage compared data arrivals with clock arrivals, and the free mean also held the gated registers. The gated sinks are now found by walking the tree's buffers from the gate's output.
* A gate's tree is three buffer levels deep for its 40 registers, so the gated registers come 22 to 38 ps after the free ones. No tap of the free tree is early enough to make up a whole gated tree (the gate's clock pin would have to be clocked 115 ps before the registers), so the registers' target is now the mean of the gated registers. Free leaves and gates that lead it get ``BUFx4`` stages in front until they are within 8 ps (175 stages in the slice), and a gate that lags it is fed from an earlier tap where one exists.
* Each SRAM was aimed at the mean of its own launch registers, from the discrete levels of the tree. Every memory of a partition now has one target, the mean of all launch registers less the 40 ps lead, and a tap is chosen by its predicted arrival, with a late tap weighted three times an early one, and then padded with delay stages. The clock port's own net is a tap too.
* One ``BUFx12f`` next to the tap's driver drove the whole wire to the macro. In run 14's corrector that was the port net, and the macro pin saw 35 to 44 fF, a 162 to 227 ps edge and 71 to 99 ps of wire delay::

     1   35.3   15.4   25.4   41.1 ^ u_coef_a.u_macro_clk_buffer/Y (BUFx12f_ASAP7_75t_L)
               162.5   71.2  112.3 ^ u_coef_a.u_macro/clk (fakeram7_64x256)

  A tap is now a pair of ``BUFx12f``, one next to the tap's driver and a repeater next to the sink.

The hold ECO then trims each tap on the extracted parasitics by whole stages of about 22 ps (``flow/common/clock_trim.tcl``). In run 15 the slice's taps stood within 5 ps of their target there, and none was changed.

Figures from each partition's views stage, on the flow's extraction of the final layout, from the partition's ``clk`` pin without a driving cell, at SS:

.. list-table::
   :header-rows: 1

   * - Group (ps)
     - Run 14
     - Run 15
   * - slice registers, min / mean / max
     - 224.5 / 248.3 / 305.7
     - 218.6 / 243.9 / 278.9
   * - slice SRAM clock pins, min / max
     - 166.9 / 204.4
     - 198.8 / 206.2
   * - corrector registers, min / mean / max
     - 132.4 / 149.5 / 180.4
     - 134.4 / 153.1 / 186.7
   * - corrector SRAM clock pins, min / max
     - 87.7 / 93.8
     - 98.3 / 99.2

Sign-off of run 15 read the slice's skew as 56.0 ps (75.6 ps in run 13) and the corrector's as 47.8 ps (44.7 ps). The slice's remaining spread lies inside the gated trees: a gate's 40 registers spread over 30 to 40 ps, and the latest gate (``row_buffer[0].chunk[30]``) clocks its registers at 295 to 334 ps with the port's driving cell, 34 ps after the mean.

Two misses of run 14 came from the new ECO passes, not from the tree. A shift-mode hold pass in the corrector put hold cells on ``scan_in`` paths that then missed setup in the func mode by 61 ps, so the shift pass now runs at the top only, where the array ports need it. Hold repair with ``scan_en`` free put hold cells in front of the slice's SE pins (run 15: 8 pins over the 320 ps slew limit at SS, ``mask_bits[123]$_DFFE_PP_/SE`` at 326.4 ps), though sign-off holds ``scan_en`` constant in both modes, so the ECO now repairs hold with the test controls held. An ECO delay cell on ``cfg_wdata[15]`` missed setup by 1.8 ps at sign-off while the ECO's own reading, with no parasitics on the new net, gave over 5 ps, so a delay cell now has to leave 15 ps. These three fixes were not yet in run 15's partitions.

Top
---

Run 13's top registers spread from 475 to 713 ps after routing. The clock path of the latest one showed the cause at the root::

     1   36.4  125.2   39.6  198.1 ^ clk_root_delay_0/Y (BUFx4_ASAP7_75t_L)
               292.1   94.4  292.5 ^ wire3697/A (BUFx16f_ASAP7_75t_L)
    16   60.8   72.8   30.2  504.0 ^ clkbuf_3_4_0_clk/Y (BUFx12f_ASAP7_75t_L)
               181.1   58.6  562.6 ^ clkbuf_leaf_0_clk/A (BUFx12f_ASAP7_75t_L)

The root's delay stages stood at the port, so the last ``BUFx4`` drove the wire to the tree's first buffer (94 ps of wire, a 292 ps edge), and the upper levels drove 60 to 70 fF each. The placement estimate missed both, so the tree that had been aligned to the partitions at 499 ps came out at 575 ps on average. The top's tree now gets its own repeater chain from the port, with its delay stages in front of the first repeater, and the tree builder puts repeaters every 30 um on the top's branches. The request register ``request_sample`` stands at the north edge beside its pin and had been clocked 82 ps after the array-port registers' mean; it now hangs on a tap of its own aimed at the registers' mean.

On the routed layout the hold ECO reads each group on its extracted parasitics and moves it by whole stages. In run 15 it read the top's registers at 505.3 ps and the partitions' registers at 442.6 to 472.7 ps, and added one to three stages to the feeds. That trim aimed at the top's registers, which made the slices' mask outputs miss setup at the port by 23.9 ps (the slice pin at 282 ps, 463 ps inside the slice, 48 ps in the port buffer, against 770 ps). The trim now aims at the latest partition and moves the top's registers to it, earlier where it must. The stages that the trim added were also left unrouted (11 nets without parasitics in sign-off), because they were made before the incremental route started. The trim now runs inside it.

Flat timing of run 15, with each level's sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 15
   * - insertion at SS (limit 595 ps)
     - 713.4 ps
     - 560.2 ps
   * - skew at SS (limit 100 ps)
     - 347.3 ps
     - 109.0 ps
   * - skew at FF (limit 100 ps)
     - 243.4 ps
     - 114.1 ps
   * - hold, func, SS / FF
     - -2.6 / -3.3 ps
     - +26.8 / +9.3 ps
   * - hold, shift, SS / FF
     - -182.1 / -129.4 ps
     - +26.8 / +11.9 ps
   * - setup, func, SS
     - +9.8 ps
     - -22.7 ps (the mask outputs above)

At SS the earliest sink was ``u_slice_0/u_history_1.u_macro/clk`` at 451.2 ps and the latest a gated row-buffer register of slice 2 at 560.2 ps, whose feed the trim had delayed by three stages. At FF the earliest was the corrector's SRAM at 269.5 ps and the latest a top register (``u_apb_bridge.command_address[8]``) at 383.6 ps, since the trim aligns the groups at SS only and the top's long feeds and tree scale less from SS to FF than the partitions' trees.
