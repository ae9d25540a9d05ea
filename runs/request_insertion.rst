Request capture before the tree
===============================

``arr_shift_req`` has 1,100 ps of input delay against the ``clk`` pin, because the array launches it on its own clock 450 ps after our edge and it has 650 ps of the cycle outside. It is captured by one register beside its pin. With ideal clocks that register is clocked at 1,000 ps, so run 8 reported the top at -175.8 ps on this one path, with every other path at +30.4 ps or better.

The capture register only meets setup once the tree delays its clock, so the check is one for the tree rather than for the layout. The placement stages already moved the slice's mask outputs by an expected insertion of 250 ps. They now do the same for pin-timed inputs, in the opposite direction, and the top's array ports (``arr_*``) are pin-timed with 250 ps expected, the figure used for the slice's mask registers. The placed report gives both figures.

.. code-block:: text

   placement: 1048 ports at 450 ps of output delay
   placement: 1 ports at 850 ps of input delay
   figures: setup -180.1 ps, wns -180.1 ps, tns -180.1 ps, hold 35.6 ps, cells 11561, slvt 0 (0.0%)
   figures: pin-timed ports -180.1 ps of slack before insertion
   figures: with 250 ps of insertion at pin-timed ports: setup 69.9 ps, tns 0.0 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Top WNS, ideal clocks
     - Top WNS, 250 ps at the array ports
   * - 8
     - -175.8 ps
     - not reported
   * - 9
     - -180.1 ps
     - +69.9 ps

The request path therefore needs at least about 180 ps of insertion at its capture register at the slow corner, and the mask path at most 250 ps at the slices' mask registers plus their own margin (251.3 ps at the slice level). The clock tree stage has to confirm both. The figure of 250 ps is an estimate and was not measured.
