Shift timing through the clock gates
====================================

The hand-off of release 1.2 was read again as a receiving team would read it, on run 28's final databases. Its ``shift`` SDC for the slice, read in OpenSTA over the delivered netlist, SPEF and the kit's Liberty, left most of the slice untimed::

    Warning: There are 2560 unconstrained endpoints.

    row_buffer[0].chunk[0].u_gate.u_cell CLK GCLK constant SE=1

The 2,560 endpoints are the scan inputs of the registers behind the row-buffer clock gates and three ``scan_out`` ports. The kit's clock gate (``ICGx1_ASAP7_75t_L``) has a ``CLK`` to ``GCLK`` fall arc under the condition ``(ENA) + (!ENA * SE)``, and OpenSTA disables it once ``SE`` is held at 1 by ``scan_en``, so no clock reaches the gated registers in ``shift``. Sign-off reads the kit with that condition removed and timed these registers in run 28 (slice hold +10.5 ps). Three things built on OpenSTA did not:

- The partitions' ``shift`` models had no arcs on the slice's ``scan_in[0]``, ``scan_out[0]``, ``scan_out[2]`` and ``scan_out[3]``. The integration notes named two of the four. In the top's ``shift`` models, ``scan_in[4s]`` and twelve ``scan_out`` ports had none, and the top's ``shift`` SDC left those twelve ports unconstrained.
- ``make flat-timing`` left the same registers of all four slices untimed in ``shift`` and did not count unconstrained endpoints, so its ``shift`` figures passed without them.
- ``make handoff-check`` did not look for unconstrained endpoints.

The flow's own shift-hold pass of the ECO reads the kit's Liberty too, but it runs only at the top, which has no clock gates.

Fix
---

``clock_gate_copy`` (``scripts/kit_liberty.tcl``) writes a run-time copy of a kit sequential library with that one condition removed from each of its ten clock-gate cells, and stops unless it finds exactly one for each. No kit file is committed. The copy is read in ``shift`` by the flat timing sessions, by the hand-off's ``shift`` model sessions (``flow/common/handoff_views.tcl``), and by the hand-off check's ``shift`` SDC sessions. The flat timing script and the hand-off check now fail on any unconstrained endpoint (``check_setup -unconstrained_endpoints``), and an unreadable answer fails them too.

The same reading found the models' supply pins written by ``write_timing_model`` as signal inputs (``pin("VDD") { direction : input; }``), which the top's netlist leaves floating on every partition instance, while the abstracts give them as power and ground. The hand-off now writes them as ``pg_pin`` with a ``voltage_map`` at the model's nominal voltage (``flow/common/handoff_liberty.tcl``), and the hand-off check fails a model whose ``VDD`` or ``VSS`` is a signal pin. The flow's own partition views, which the top's flow reads, are unchanged.

Both scripts also pass over an unannotated driver that has no net at all, such as a spare cell's output. Querying its net had printed ``object 'NULL' not found`` 2,010 times in each flat timing session and 179 times in each of the top's SDC checks, without changing a figure.

No layout changed. The flat timing, ``make handoff`` and ``make handoff-check`` were run again on run 28's databases.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - unconstrained endpoints, slice ``shift`` SDC over the delivered views (FF)
     - 2,560
     - 0
   * - unconstrained endpoints, flat ``shift`` at SS and FF
     - not counted (10,240 with the kit's Liberty)
     - 0
   * - flat ``shift`` hold, SS / FF
     - +30.6 / +11.9 ps
     - +30.6 / +11.9 ps
   * - flat ``shift`` setup, SS / FF
     - +697.8 / +832.0 ps
     - +697.8 / +832.0 ps
   * - scan ports without arcs in the slice's ``shift`` models
     - 4 of 8
     - 0
   * - scan ports without arcs in the top's ``shift`` models
     - 16 of 44
     - 0
   * - slice ``shift`` hold over the delivered views, FF
     - +11.5 ps
     - +11.5 ps
   * - models with ``VDD`` and ``VSS`` as supply pins
     - 0 of 15
     - 15 of 15
   * - ``make handoff-check``
     - PASS, 31 items
     - PASS, 31 items, every SDC with every endpoint constrained

The registers behind the gates do not set the worst slack in either mode, so no slack moved. The slice's ``shift`` models now differ from its ``func`` models only in the clock insertion (less than 0.3 ps) and the comment line. Apart from the supply pins, the corrector's ``shift`` models and the top's ``func`` models and abstract did not change.

With the sign-off configurations of 3ea77b4, whose only changes since the release are comments, ``signoff run --release`` was run again on run 28's layouts (4, 4 and 7 cores, the top in 73 minutes)::

    SIGNOFF PASS tdi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dose_corrector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tdi_feeder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Failures seen
-------------

- Flat timing with the kit's own sequential libraries in ``shift``, on run 28's netlists: ``FAIL constrained shift slow 10240 unconstrained endpoints`` and the same at FF, with the four other items of each mode passing.
- ``make handoff-check-cases``, with two new bad inputs: ``tests/cases/handoff_supply_inputs.lib`` (``VDD is a signal pin, not a supply pin``) and ``tests/cases/handoff_no_port_delays.sdc`` (``4962 unconstrained endpoints``). The five earlier cases still fail for their own causes.

The hand-off check used to judge OpenSTA's messages only while the parasitics and the constraints were read, because linking a netlist warns about the kit's tap and filler cells, which have no Liberty. It now also judges the link and passes only those warnings (``module TAPCELL_ASAP7_75t_L not found. Creating black box``, and the same for ``FILLER*`` and ``DECAP*``). A hand-off copy whose slice netlist named ``INVx1_ASAP7_75t_Q`` for one spare inverter failed the four SDC items of the slice on that message, and the manifest, while every other item passed.
