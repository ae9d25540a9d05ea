Request margin and clock corners
================================

Runs 21 and 22 took the top of release 1.1 through its hold ECO again, run 21 from the routed database of run 18 and run 22 from placement, to give ``arr_shift_req`` back its ``func`` setup margin and to balance the flat clock window between the corners. Both used the partitions' views of release 1.1 and 12 threads, and each was judged by ``signoff run --only timing`` on the top. Run 21 was also judged by ``make flat-timing``. Neither ran the other sign-off checks, and neither is kept: release 1.2 (run 23) rebuilt every level with the flow that came out of them.

The request path
----------------

Release 1.1 met ``func`` setup at SS on the request by 0.2 ps::

    1.1000  1.1000 v input external delay
    0.0787  1.1801 v hold4444/Y (HB4xp67_ASAP7_75t_L)
    0.0814  1.2615 v hold4141/Y (HB4xp67_ASAP7_75t_L)
    0.0271  1.2886 v input2295/Y (BUFx2_ASAP7_75t_L)
    0.0761  1.3648 v hold4142/Y (HB4xp67_ASAP7_75t_L)
            1.3648   u_step_sequencer.request_sample$_DFF_P_/D
    slack 0.0002

The three ``HB4`` cells came from the ECO's shift pass, which repairs hold with the ``shift`` SDC alone. There the input counts from the mean register (``-reference_pin u_gearbox.slot_2[78]/CLK``) with no minimum delay, and setup is judged against 10 ns. The capture register stands beside its pin at the north edge. Its tap branched off at ``clkbuf_1_0_0_clk`` and crossed 275 um to a repeater beside the register, and at FF the register came 54 ps after the reference pin, 5% derate included::

      0.0000  279.2712 ^ input external delay
     28.8798  308.7450 ^ hold4444/Y (HB4xp67_ASAP7_75t_L)
    ...
     94.1750  333.0023 ^ u_step_sequencer.request_sample$_DFF_P__clock_tap_repeater/Y (BUFx12f_ASAP7_75t_L)
              41.3308   slack (MET)

Run 21 aimed the tap 40 ps before the register mean at SS (``capture_tap_lead``, in the tree and in the routed trim), and the pass in another mode than ``func`` left out of its repair the endpoints under the ECO's setup margin of 15 ps, which were none. The tap reached 431.1 ps against a mean of 474.5 ps, and sign-off's port skew read 37.5 ps against its 50 ps. The long tap wire barely shrinks at FF (94 to 103 ps of the repeater's stage at both corners), so the lead shrank there to about 10 ps against the reference pin, and the shift pass still put two ``HB4`` cells on the path. Without them, shift hold at FF reads about -23 ps.

Run 22 placed the register among its two loads, 110 um south of the pin, on a tap 20 ps before the mean. The tap came out 9 ps late with its fastest buffer, the longer input wire cost setup, and the shift pass again added two ``HB4`` cells: ``func`` setup at SS fell to +22.7 ps. The register stays beside its pin, as the specification's step table has it.

The cause is the repair itself. ``repair_timing -hold`` adds the cells that the ``shift`` check asks for, and an ``HB4`` costs about 75 ps at SS for 29 ps at FF. The shift pass now reads the ``func`` setup slack of every endpoint under 300 ps (``eco_guarded_slack``) in a session of its own before it starts (``flow/common/eco_critical.tcl``), leaves those endpoints out of repair, and gives each one still short of the hold margin delay cells one at a time, the smallest that restores the margin within its ``func`` slack less the 15 ps setup margin, or else the largest that slack can pay. The cells of a pass in another mode are renamed ``shift_*``, and ``make hold-buffers`` counts them as a cause of their own.

Shift cells on functional inputs
--------------------------------

In both runs the shift pass added about 300 cells, and only two of them on the request. The rest stand on ``link_data`` inputs, which have 530 ps of minimum delay in ``func`` but none in ``shift``. In release 1.1 the hold-buffer count put them under partition ports, since they are fed from an input port. They are now listed as shift mode on functional inputs:

.. list-table::
   :header-rows: 1

   * - Top's shift pass
     - Release 1.1 (run 18)
     - Run 21
   * - cells added
     - 304 ``HB4`` and 3 ``BUFx2``, 31.2 um2
     - 303, 30.8 um2
   * - on ``arr_shift_req``
     - 3 ``HB4``
     - 2 ``HB4``
   * - listed by ``make hold-buffers`` as
     - partition ports (302)
     - shift mode on functional inputs (302)

The partitions have no shift pass.

The clock corners
-----------------

The routed trim aligned every group at SS alone. On the routed top of release 1.1 the top's registers came 4 ps after the latest partition at SS and 14 ps after at FF, and the flat window read 81.5 ps at SS and 87.5 ps at FF, from the corrector's SRAM clock pins to a gearbox register at FF. The window of the whole domain can be estimated in the ECO's session from the top's own sinks and each partition's pin arrival plus the spread in its clock file. The fast corner's arrival is read from the pin's fast path, since the pin property gives the latest over both corners. On the final top of release 1.1 the estimate read 85.7 and 88.7 ps against the flat 81.5 and 87.5 ps.

The trim now aligns the top first, trims the top's taps, and then aligns each partition at SS as before. It then chooses again, for each partition, one stage less, as is or one more, and the size of the first repeater, for the narrowest window at the worse corner. In both runs the corrector took one more stage. The estimate (SS / FF) went from 83.9 / 89.0 ps to 85.6 / 80.6 ps in run 21, and from 86.5 / 80.1 ps to 78.8 / 68.7 ps in run 22::

    eco: window 83.9 / 89.0 ps with the partitions aligned at the slow corner
    eco: pass 1, u_corrector +1 stage(s), BUFx6f_ASAP7_75t_L first, at 482.2 / 288.8 ps, window 85.6 / 80.6 ps

Flat timing of run 21:

.. list-table::
   :header-rows: 1

   * - Flat ``clk`` domain
     - Release 1.1 (run 18)
     - Run 21
   * - skew at SS
     - 81.5 ps
     - 84.2 ps
   * - skew at FF
     - 87.5 ps
     - 78.7 ps
   * - insertion at SS
     - 508.7 ps
     - 522.4 ps
   * - setup at SS, hold at FF
     - +0.2 ps, +6.5 ps
     - +15.0 ps, +6.5 ps

The fast window now lies under the slow one. The slow window grew by 2.7 ps, because the corrector, one stage later, now holds the latest register at SS.

Results
-------

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - Release 1.1 (run 18)
     - Run 21
     - Run 22
   * - ``func`` setup at SS on ``arr_shift_req``
     - +0.2 ps
     - +55.0 ps
     - +22.7 ps
   * - shift hold at FF on ``arr_shift_req``
     - +41.3 ps
     - +34.4 ps
     - not read
   * - port skew of ``clk`` at SS
     - 10.5 ps
     - 37.5 ps
     - 16.5 ps
   * - hold at FF, worst
     - +12.0 ps
     - +12.0 ps
     - +12.0 ps
   * - ECO, three passes
     - 1,540 s, first pass routed three times
     - one attempt a pass
     - 948 s, one attempt a pass

Release 1.2 (run 23) is the first build with the guarded endpoints, and its figures are in its run record.

The request tap in release 1.2
------------------------------

With the capture register off the tree (run 25), its tap started among the clock port's delay stages at the south edge and drove 258 um of wire to the repeater beside the register, whose input read a 479 ps slew at SS. In run 26 the tap is built after the partition feeds, hangs on the clock port's own net ahead of the root delay, and drives five repeaters on the feeds' path around the corrector, with delay stages in front to reach its target (run record "Runs 23 to 28: the builds of release 1.2"). Run 27, the clean build of the same flow, gave the same top layout.

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - Release 1.1 (run 18)
     - Run 25
     - Run 26
   * - ``func`` setup at SS on ``arr_shift_req``
     - +0.2 ps
     - +51.0 ps
     - +120.3 ps
   * - shift hold at FF on ``arr_shift_req``
     - +41.3 ps
     - met
     - +22.6 ps
   * - port skew of ``clk``, SS / FF (limit 50 ps)
     - 10.5 ps at SS
     - met
     - 33.5 / 17.6 ps, the request register before the mean
   * - shift pass cells on ``arr_shift_req``
     - 3 ``HB4``
     - 2 ``HB4``, 1 ``HB1``
     - 1 ``HB4``, 1 ``HB1`` (94.8 ps at SS)
   * - shift pass cells in all
     - 304 ``HB4`` and 3 ``BUFx2``, 31.2 um2
     - 300
     - 299 ``HB4`` and 1 ``HB1``, 30.6 um2
   * - request tap's slew at its repeater, SS (limit 320 ps)
     - met
     - 479 ps
     - met

The partitions have no shift pass.
