Slice: mask registers and the tree's insertion
==============================================

The mask ports are timed against the ``clk`` pin with 450 ps of output delay, so the launch insertion, the register's clock-to-output and the wire to the north edge share 520 ps. Before the tree the clock is ideal, and placement saw none of the insertion.

Run 1, the SDC alone. Placement met timing with 40.6 ps to spare, but the mask registers sat in the channel about 40 um below their pins, and the worst mask path left 226.8 ps for the whole tree::

     1   24.9  158.0   76.2  167.3 ^ place699/Y (BUFx2_ASAP7_75t_L)
     1   10.2   69.5  125.2  292.5 ^ output1649/Y (BUFx2_ASAP7_75t_L)
                69.6    0.8  293.2 ^ mask_bits[2] (out)
                             226.8   slack (MET)

Run 2 put 250 ps of latency on the clock pins of the 262 registers that drive the mask ports. The placer pulled them north, but the latency also delayed their capture, and it hid the path from ``rst_n`` on the south edge to the ``mask_valid`` register, which then failed by 65.9 ps once the latency was taken away::

     7   23.7  154.7   73.8  845.1 ^ input1452/Y (BUFx2_ASAP7_75t_L)
     1   19.3   82.9   45.5  959.3 ^ place891/Y (BUFx3_ASAP7_75t_L)
               123.5   31.6  990.9 ^ mask_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                             -65.9   slack (VIOLATED)

Run 3 raises the maximum output delay of the pin-timed ports by the expected insertion (``expected_insertion`` in the settings) during global placement and repair, and puts the SDC's value back before the reports. Only the output side is moved, so the reset path keeps its true budget and the placer balances the two.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack
     - Mask ports before insertion
   * - 1, SDC alone
     - +40.6 ps
     - +226.8 ps
   * - 2, latency on the registers
     - -65.9 ps
     - not measured
   * - 3, output delay raised by 250 ps
     - +9.5 ps
     - +251.1 ps
   * - final (ties and test controls repaired)
     - +2.8 ps
     - +251.3 ps

The 250 ps is an estimate of the slice's tree at the slow corner, not a measurement, and the clock-tree stage must check it. The path from ``rst_n`` to ``mask_valid`` stays the slice's worst (+2.8 ps). ``rst_n`` has 770 ps of input delay and reaches ``mask_valid`` through one AND gate without a register, so a register on ``rst_n`` inside the slice would give that path a whole cycle.
