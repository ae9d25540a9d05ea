Partition port budgets
======================

Every port of ``tdi_slice`` and ``dose_corrector`` is timed against ``clk`` alone. Each partition input is sampled by a register inside the partition at the next edge, and each output comes from a register, so a net between two partitions, or between a partition and a top-level register, has one full cycle. That cycle is shared out between the launching side, the top-level wire and the capturing side. The mask outputs of the slice are the exception, because they leave the die at the top's array ports without another register.

The budgets below are used as written in ``constraints/tdi_slice.func.sdc`` and ``constraints/dose_corrector.func.sdc``, and the same figures bind the partitions' sign-off configurations.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Reference
     - Maximum delay
     - Minimum delay
   * - every input but ``clk`` and ``scan_en``
     - in
     - mean clock arrival
     - 770 ps
     - 0 ps
   * - every output but the slice's mask
     - out
     - mean clock arrival
     - 720 ps
     - 0 ps
   * - ``mask_bits``, ``mask_entry``, ``mask_valid`` (slice)
     - out
     - ``clk`` pin
     - 450 ps
     - 200 ps
   * - every port in shift mode
     - in, out
     - mean clock arrival
     - 5,000 ps
     - 0 ps

``scan_en`` is held by case analysis in both modes and has no delay. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs drive 10 fF, as at the top level.

Register-to-register ports
--------------------------

A port budget counts from the mean clock arrival at the partition's registers, so the partition answers only for its own path between the port register and the pin. The top balances its tree to the partitions' internal insertion, and the difference between the mean arrivals at the two ends of a net is charged to the top.

With a 1,000 ps period and 30 ps of setup uncertainty, 970 ps are shared as follows.

.. list-table::
   :header-rows: 1

   * - Share
     - Budget
     - What it covers
   * - launching side, inside the partition
     - 250 ps
     - clock-to-output of the port register (about 55 ps at SS), the output buffer, the wire to the pin, and up to 50 ps by which the port register may be clocked after the mean
   * - top level
     - 520 ps
     - the top-level wire and its repeaters, and the difference between the mean clock arrivals of the two ends (at most 100 ps, the skew target of the ``clk`` domain)
   * - capturing side, inside the partition
     - 200 ps
     - the input buffer, the wire to the port register, its setup time (about 20 ps at SS), and up to 50 ps by which the register may be clocked before the mean

The input delay is therefore 970 - 200 = 770 ps, and the output delay 970 - 250 = 720 ps.

The top's share follows from the floorplan. The longest partition net can run from the register bridge at the west edge to the far slice, about 450 um on a core 486 um wide. The corrector's streams fan out about 150 um each way from the corrector's north side and reach the outer slices' south edges within about 250 um, and the sequencer's operation bus is as long. A ``BUFx4_ASAP7_75t_L`` every 100 um on M4 (about 20 ohm and 0.19 fF per um in the platform's RC table) gives about 45 ps of cell delay at SS into 20 fF, plus 19 ps of wire delay, which is about 0.65 ps/um. The 450 um net then takes about 290 ps, or 305 ps derated by 5%. With 100 ps of skew between the two ends it needs 405 ps of the 520, which leaves 115 ps for detours around the partitions. These wire figures are hand estimates from the Liberty tables and the RC table, not measured on a layout.

Holding is the partition's task at its own ports. A minimum delay of 0 ps on inputs makes the partition hold every input path against its own port registers. A minimum of 0 ps on outputs requires the output to change no earlier than 10 ps (the hold uncertainty) after the mean arrival, which any register meets. What the top adds, the wire and any skew between the two ends, is repaired at the top.

The partition's reset input ``rst_n`` carries the synchronized core reset from the top's ``reset_sync`` and is an ordinary synchronous input with the same budget.

Mask outputs
------------

``mask_bits``, ``mask_entry`` and ``mask_valid`` drive the top's ``arr_mask``, ``arr_entry`` and ``arr_valid`` through a port buffer (``BUFx2_ASAP7_75t_L``) and about 5 um of wire. The buffers stand in a band of rows between the slices and the north edge, 3.78 um high with the slices' 2 um halo, so the slices stand 4.86 um from the die's edge. At the top the array ports have an output delay of 650 ps against ``array_vclk``, whose source latency is 450 ps. Counted from the top's ``clk`` pin, the data must reach the array port by

1,000 + 450 - 650 - 30 = 770 ps

after 5% derate, which is 733 ps before derate. That time holds the top's insertion to the slice's clock pin, the slice's own insertion to the mask registers, their clock-to-output, the path to the slice's pin and the top's port buffer. Because the slice's insertion is in it, this budget is referenced to the slice's ``clk`` pin and not to the mean arrival.

Let ``Itop`` be the top's insertion to the slice's clock pin and ``Ptop`` the top's port buffer and wire, both at SS before derate. The slice's check is

1.05 (Islice + Tcq + Twire) <= 1,000 - 30 - D

and the top's is

1.05 (Itop + Islice + Tcq + Twire + Ptop) <= 770

so the two agree when D = 200 + 1.05 (Itop + Ptop). The top is allotted 185 ps of insertion to the partition clock pins and 50 ps for the port buffer, which gives D = 447 ps, rounded up to 450 ps. The slice then has (970 - 450) / 1.05 = 495 ps for its insertion to the mask registers, their clock-to-output and the path to the pin. With about 55 ps of clock-to-output and 40 ps to the pin, the slice's insertion at the mask registers must stay under about 400 ps, which also keeps the total within the 595 ps insertion limit (185 + 400 = 585 ps).

The minimum delay follows from the array's hold check. At the top, with 650 ps as the minimum output delay and 10 ps of hold uncertainty, the data may change 450 + 10 - 650 = -190 ps after the ``clk`` pin edge. Any positive insertion at the top only adds to that, so a slice output that changes no earlier than -190 ps after its own pin edge is always safe. That is a minimum output delay of 200 ps.

Clock budget
------------

Every flop and SRAM clock pin of the ``clk`` domain, at both levels, is clocked around one common time ``T``, counted from the top's ``clk`` pin. ``T`` is set by the latest partition, whose pin arrival over its feed plus its own register mean cannot be made earlier, and every other group is delayed to meet it. The SRAM clock pins lead ``T`` so that the macros' 50 ps hold time is met mostly without hold cells. The limits are 595 ps of insertion to any sink and 100 ps between the earliest and the latest sink of the domain, both levels together, at SS and at FF.

.. list-table::
   :header-rows: 1

   * - Group
     - Target at SS
     - Tolerance at SS
     - Target at FF
     - Tolerance at FF
   * - common time ``T``
     - at most 520 ps
     -
     - at most 330 ps
     -
   * - slice registers
     - ``T``
     - -30 to +40 ps
     - ``T``
     - -20 to +40 ps
   * - slice SRAM clock pins
     - ``T`` - 40 ps
     - ±15 ps
     - ``T`` - 24 ps
     - ±12 ps
   * - corrector registers
     - ``T``
     - -30 to +40 ps
     - ``T``
     - -20 to +40 ps
   * - corrector SRAM clock pins
     - ``T`` - 40 ps
     - ±15 ps
     - ``T`` - 24 ps
     - ±12 ps
   * - FIFO macros' read clocks (``rclk``)
     - ``T`` - 40 ps
     - ±15 ps
     - ``T`` - 24 ps
     - ±10 ps
   * - top registers
     - ``T``
     - ±25 ps
     - ``T``
     - ±16 ps
   * - mask registers
     - ``T``
     - -30 to +40 ps
     - ``T``
     - -20 to +40 ps
   * - request register (``request_sample``)
     - ``T`` - 40 ps
     - ±15 ps
     - ``T`` - 26 ps
     - ±10 ps

The domain then spans ``T`` - 55 ps to ``T`` + 40 ps, 95 ps at SS, and ``T`` - 36 ps to ``T`` + 40 ps, 76 ps at FF. The SRAM pins' tolerance at FF is 12 ps, because the slice's routed taps of run 24 led by 12.5 to 23.6 ps there. The latest sink stands at most at 560 ps, 35 ps under the insertion limit.

The partitions' registers were first given ±25 ps. The routed layouts of release 1.1 put the latest registers 34.5 ps (slice) and 33.6 ps (corrector) after their means at SS, and 22.2 ps and 36.9 ps at FF. They hang under the row-buffer gates of the slice and the gated registers of the corrector, whose trees are the deepest, and the tree builder balances gated branches against free ones only coarsely. The earliest registers of the slice came 25.9 ps before its mean. The shares are therefore -30 to +40 ps at both corners. The window above still closes, because the latest registers of one partition and the earliest SRAM pins of another never meet the extremes of both tolerances at once: the flat window of release 1.1 read 81.5 ps at SS and 87.5 ps at FF, and the trim now balances the two corners (run record "Request margin and clock corners").

The request register leads ``T`` by 40 ps at SS. In ``shift`` its input is timed from the mean register with no minimum delay, and with the register at ``T`` the two unshared branches and their 5% derates left hold 45 ps short at FF. In ``func`` the request arrives 1,100 ps after the ``clk`` pin edge and is captured at ``T`` + 1,000 ps less 30 ps of uncertainty and the setup time, so the lead costs the ``func`` setup slack 40 ps of the roughly 230 ps that the short path leaves. Sign-off holds the port registers of ``clk`` within 50 ps of their mean, which the four such registers keep with one of them 40 ps early. The register stands alone at the north edge, with no tree net within 150 um, so its tap hangs on the clock port ahead of the root delay, with five repeaters over 258 um and delay stages in front. The lead falls at FF (17.6 ps in run 26, 33.5 ps at SS), so the shift pass gives the path delay cells within its ``func`` slack: in run 26 one ``HB4`` and one ``HB1`` (94.8 ps at SS) left sign-off +120.3 ps of ``func`` setup at SS and +22.6 ps of shift hold at FF.

The SRAM lead is 40 ps at SS, which gives about 24 ps at FF, where the 50 ps hold time of the macro does not shrink. It was chosen from the routed slice of run 13, which had a 65 ps lead: the fast-corner hold slack of its 1,320 SRAM inputs was 13.2 ps at the least, 27.7 ps at the tenth percentile and 47.8 ps at the median. A lead smaller by 25 ps at SS (15 ps at FF) leaves 4 inputs short, by 6 ps in all, so the smaller lead costs almost no hold cells, while the 65 ps lead alone used most of the skew window.

The partitions' shares
~~~~~~~~~~~~~~~~~~~~~~

Each partition answers for its tree from its ``clk`` pin: the mean of its registers ``Ip``, their spread within -30 to +40 ps of that mean, and its SRAM pins at ``Ip`` - 40 ps within ±15 ps. The partition's views stage measures these on the routed layout, at each corner, and writes them beside its timing views (``build/LEVEL/LEVEL_slow_clock.txt`` and ``_fast_clock.txt``). The top's feed delivers the clock to the partition's pin at ``T - Ip``. It is set by whole delay stages of about 25 ps at SS when the tree is built, on placement parasitics. On the routed layout, on the parasitics extracted for the hold ECO, it is trimmed again to within a stage before ``T`` and then to within a few picoseconds of ``T`` by the size of the feed's first repeater (``flow/common/clock_trim.tcl``). The feeds' buffers and the top's longer wires scale differently between the corners, so each feed's size and its last stage are then chosen again for the narrowest window of the whole domain at the worse of SS and FF. The partition's own SRAM taps are trimmed the same way to ``Ip`` - 40 ps.

Static drop and hold margins
----------------------------

Static drop is at most 3% per rail in total. The top's grid takes 2% and each partition 1%, counted from the partition's M6 supply pins with the macros at their Liberty power plus the assumed 4 mW or 1 mW. The partitions hold their own ports: a minimum input and output delay of 0 ps against the mean clock arrival leaves no hold margin to the top, and what the wire and the difference between the two ends add is repaired at the top. The partitions' routed hold is repaired to a margin of 12 ps in the flow (``eco_hold_margin``), which covers the 4 to 6 ps by which flat timing reads hold inside a block worse than the block alone.

The top's scan inputs keep a hold margin of 40 ps in the top's func passes (``input_hold_margin``). Alone, the top counts a scan input from the mean arrival of its own registers. Flat timing counts it from the mean of the whole ``clk`` domain, which the slices' 18,000 registers set, and at FF the top's registers came 35 to 95 ps after that mean in run 16, where ``scan_in[19]`` missed hold by 16.2 ps. The scan inputs have about 700 ps of setup slack in ``func``, so the delay cells cost nothing there.

Budgets against the final layout
--------------------------------

Figures are from run 28, the build of release 1.2 at 9144840, whose partitions came out as in run 24 (runs/release_1_2.rst). Sign-off figures come from the level's own ``signoff run``, clock figures from the partition's views stage (the flow's extraction, from the partition's ``clk`` pin without a driving cell).

.. list-table::
   :header-rows: 1

   * - Budget
     - ``tdi_slice``
     - ``dose_corrector``
   * - port budgets (770 ps in, 720 ps out, mask outputs 450 ps against the pin)
     - met, setup +11.9 ps, hold +10.5 ps
     - met, setup +17.1 ps, hold +12.0 ps
   * - register mean from the ``clk`` pin, SS (FF)
     - 251.3 ps (162.6 ps)
     - 149.5 ps (93.5 ps)
   * - register spread around the mean, SS (budget -30 to +40 ps)
     - -27.2 to +35.7 ps
     - -17.3 to +22.3 ps
   * - register spread around the mean, FF (budget -20 to +40 ps)
     - -18.4 to +22.7 ps
     - -13.6 to +22.0 ps
   * - SRAM clock pins before the register mean, SS (budget 40 ps, within 15 ps)
     - 29.9 to 40.8 ps
     - 38.1 to 39.2 ps
   * - SRAM clock pins before the register mean, FF (budget 24 ps, within 12 ps)
     - 12.5 to 23.6 ps
     - 25.4 to 26.1 ps
   * - skew inside the partition, sign-off
     - 57.7 ps
     - 36.2 ps
   * - static drop inside the partition (budget 1%)
     - 0.41%
     - 0.42%

In the slice the tap of ``u_history_4`` stays 10 ps behind its target on the routed layout (249.8 ps against 238.8 ps in the ECO's trim), with its fastest buffer and no stage left to remove, so that memory leads the mean by 29.9 ps at SS and 12.5 ps at FF, and its inputs take more hold cells. The top's figures and the flat window of run 28 are in the run record.

Shift mode
----------

In shift mode the clock runs at 10 ns, and every port has a delay of half the period against the mean clock arrival, as at the top. The maximum delays leave 4,970 ps on each side of a port, so the shift budgets need no division between the levels. The minimum delay of 0 ps leaves hold to each side as in the functional mode.
