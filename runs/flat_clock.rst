Run 17: the flat clock window and the top's slews
=================================================

Run 17 rebuilt the three levels in the working build from the tree stage on, with the flow of 356f3fc, and judged them with ``signoff run`` and ``make flat-timing``. Its aim was the misses that release 1.0 left open: the flat skew at both corners, flat hold at FF, the top's clock-pin and data-pin slews, and the slice's scan-enable slew.

Diagnosis
---------

The flat arrival of every ``clk`` sink of run 16 was grouped by level and by the top's tree branches. Three causes stood out.

The latest sink of the domain, ``u_core_registers.map_slice[0]`` at 532.5 ps, was the only register of a branch 160 um long. The tree builder had left it on a trunk and then put wire repeaters on that trunk, so the flow's own rule for registers on trunks never saw it::

    wire3714/Y (BUFx12f_ASAP7_75t_L)            49.38  426.71
    u_core_registers.map_slice[0]$_DFFE_PP_/CLK   125.90 (slew)  464.11

The same register set the top's clock-pin slew miss, 124 ps at TT.

One buffer of the top's tree, ``clkbuf_3_2_0_clk``, drove 21 leaves over 88 um (34 to 46 fF of pins and 24 fF of wire). Its 332 registers came about 30 ps after the rest of the top at the tree stage and 40 ps after on the routed layout, 520 ps against 473 to 490 ps at SS and up to 381 ps at FF. The tree stage balanced the top's leaves to the mean of its registers, and only early leaves get delay stages, so that branch stayed late.

The routed trim moved each group by whole stages of about 22 ps. In run 16 it left slices 1 and 2 at 472 and 474 ps and slices 0 and 3 at 491 and 493 ps, and the corrector's SRAM taps at a lead of 27 ps against 40. A first rebuild of the partitions in this run, with two func passes but still the whole-stage trim, moved the corrector's taps one stage later in the first pass and one stage earlier in the second, and ended at a lead of 56 ps. That rebuild was discarded.

The top's three data-slew misses were nets driven by the corrector's ``coef_rdata`` pins, about 70 um long, which repair cannot buffer because their driver is inside the partition. The slice's scan-enable miss was a net that the ECO's route lengthened after repair had read it within its 10% margin.

The flat hold miss at FF was ``scan_in[19]`` to the gearbox. Flat timing counts the scan input from the mean of the whole domain, set by the slices' registers, and the capture register hung on the late branch above.

Fixes
-----

- A register alone on a branch more than 60 um from its driver moves to the nearest leaf under the same root, and the repeaters left without a load are removed (``move_far_registers`` in ``flow/common/clock_leaves.tcl``).
- The top, which has no clock gates, balances its leaves to the 90th percentile of its registers (``clock_target_percentile``). The tree stage then put 206 delay stages in front of 107 early leaves and took one of the two stages at the root.
- The trim first brings a group to within one stage before its time, and then sizes the buffer that drives its longest wire, the first feed repeater or the tap's first buffer, among eight buffers from ``BUFx12f`` to ``BUFx2``. On the routed corrector that buffer moved the SRAM pins over 31 ps in steps of 2 to 7 ps.
- Partition outputs whose slowest load comes within 25% of the slew limit at the tree's repair, or within 20% in the ECO, get a ``BUFx6f`` just outside the pin (46 at the repair, 10 in the ECO). The ECO repairs slew and capacitance with a 20% margin.
- The top's scan inputs keep 40 ps of hold margin in the ECO's func passes (4 delay cells).
- The ECO's passes are numbered, so that the second func pass of a partition keeps its own database and log.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - flat skew, SS
     - 106.1 ps
     - 81.5 ps
   * - flat skew, FF
     - 110.4 ps
     - 87.5 ps
   * - flat insertion, SS
     - 532.5 ps
     - 508.7 ps
   * - flat hold, func, FF
     - -16.2 ps
     - +6.5 ps
   * - flat setup, func, SS
     - +0.6 ps
     - +0.2 ps
   * - top registers at SS
     - 463.7 to 532.5 ps
     - 449.9 to 494.6 ps
   * - top registers at FF
     - 315.9 to 381.0 ps
     - 299.2 to 337.9 ps
   * - partition register means at SS (slices 0 to 3, corrector)
     - 491.1, 471.5, 474.3, 493.0, 486.6 ps
     - 474.1, 472.6, 472.7, 472.0, 469.1 ps
   * - corrector SRAM lead over its register mean (views, SS)
     - 27 ps
     - 42 ps
   * - slice SE slew, worst
     - 352 ps (FF)
     - 297 ps (FF)
   * - slice hold buffers
     - 8.20%
     - 8.82%
