Partition clock trees
=====================

The partitions' trees are built by ``flow/common/cts.tcl`` at the slow corner from the placed databases of run 8, with the clock wires estimated on M5 and routed on M4 to M6. The SRAM clock pins are taken off the net before the tree is built, and each macro is then hung on a ``BUFx12f`` of its own, fed from the register tree net whose arrival leads the registers that launch the macro's inputs by 65 ps. Setup and hold are then repaired in ``flow/common/repair.tcl`` with the slow and fast corners loaded together. The figures below come from ``flow/common/stage_report.tcl``, one corner a session, with placement parasitics.

Cause and fix
-------------

The first tree hung each SRAM buffer at the macro's clock pin. Its input wire, up to 100 um long, loaded nets high in the register tree, and the registers below them moved late. At the slow corner the registers spread from 236.5 to 312.9 ps, against 221.5 to 261.7 ps for the same tree without the taps. The buffer now stands next to the driver of its tap, so the long wire loads the buffer alone. A ``BUFx4`` on the macro's 25 fF clock pin took 120 ps at the slow corner, so the buffer is a ``BUFx12f``.

With both corners in one session, ``set_wire_rc -clock`` reached the slow corner only, and the fast corner kept the platform's clock wire RC. Hold repair there saw the fast corner 20 to 35 ps better than a session of that corner alone (+6.5 ps against -28.0 ps). Each corner now gets its own ``set_wire_rc -clock -corner``, after which the two-corner session and the single-corner sessions agree to 0.1 ps. Repairing hold in a fast session alone was tried in between. Its buffers broke setup at the slow corner by up to 111 ps on ``rst_n`` and the input port paths, which that session cannot see.

Hold repair with buffers only stopped at the buffer limit (``RSZ-0060``) after 5,059 buffers, with 41 ps still missing. The kit's delay cells (``HB1xp67`` to ``HB4xp67``) give about twice a buffer's delay for the same area, and the platform bars them only with the other ``*xp*`` cells, so repair may use them. The slice then needed 3,030 cells.

The row buffers' clock gates needed no balancing. The gated registers of the slice lie at 240.9 ps on average, the registers as a whole at 240.3 ps, and the stage puts a buffer in front of a gate only where its registers lead the free ones by 8 ps or more.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, slow corner (fast corner)
     - ``tdi_slice``
     - ``dose_corrector``
   * - insertion at registers, min / max / mean (ps)
     - 229.3 / 261.7 / 240.3 (136.1 / 166.3 / 144.5)
     - 148.9 / 180.4 / 164.6 (86.6 / 112.3 / 98.7)
   * - insertion at SRAM clock pins, min / max / mean (ps)
     - 146.8 / 193.5 / 173.4 (101.4 / 146.8 / 124.5)
     - 148.9 / 150.9 / 149.9 (112.1 / 114.0 / 113.0)
   * - insertion at mask registers, min / max / mean (ps)
     - 230.0 / 257.3 / 240.9 (138.7 / 157.7 / 146.2)
     -
   * - setup after repair (ps)
     - +6.0 (+84.7)
     - +6.0 (+75.3)
   * - hold after repair (ps)
     - -0.7 (-18.4, 434.6 ps in all)
     - +27.7 (+5.6)
   * - cells added by hold repair
     - 3,030
     - 731

The SRAM taps are coarse. In the slice the macros lead their launching registers by 40 to 90 ps where 65 ps was asked, because the tap is one net of the tree and the nets near a macro are few. In the corrector no net near the macros arrives early enough, and they are clocked only 15 ps ahead of the registers' mean. Their hold time is met by buffers. The slice's skew from the earliest SRAM clock pin to the latest register is 115 ps at the slow corner, over the 100 ps allowed across the domain.

The fast-corner hold misses that repair left in the slice are on ``rst_n`` to the port registers ``in_valid_q`` and ``op_valid_q``. These registers hang on a branch of the tree whose last wire runs about 80 um from the middle of the slice to the south edge, and they are clocked 17 ps after the mean at the fast corner. ``rst_n`` is not registered at the port. It reaches the synchronous reset of many registers through one gate each, so hold buffers on its net also delay its setup paths at the slow corner, and repair stopped where the two met.
