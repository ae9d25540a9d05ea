Release 1.3
===========

Run 30 is one ``make -j2 THREADS=7 signoff`` in a fresh clone of 8bdfead with an empty build folder, with nothing committed to the clone while it built. A first start at ebbdd92 was stopped in the top's tree, because the trial sign-off of run 29 had shown that the top's record still held the cell count of release 1.2's synthesis, and 8bdfead renews it. The change itself is described in the run record "Release 1.3: disable-map writes during a stripe, as a metal-only change".

The base
--------

Every level was built from ``build/base_rtl``, release 1.2's RTL restored from ``rtl/`` by reversing ``eco/disable_map.patch``, and every file of that copy matched release 1.2's checksums. The base check then compared the layouts with run 28's::

    base: every layout equals release 1.2's

That covers the final DEF of every level and the GDS content of both partitions, so the partitions of release 1.3 are those of release 1.2, and the top's change starts from release 1.2's routed top.

Stage times, wall seconds, 7 threads a level, both partitions side by side:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Floorplan
     - Global placement
     - Placement
     - Tree
     - Route
     - ECO
     - Finish
   * - ``tdi_slice``
     - 23
     - 10
     - 108
     - 22
     - 51
     - 713
     - 772
     - 28
   * - ``dose_corrector``
     - 40
     - 9
     - 57
     - 18
     - 42
     - 438
     - 509
     - 15
   * - ``tdi_feeder``
     - 20
     - 27
     - 167
     - 20
     - 135
     - 762
     - 1,646
     - 37

The change
----------

``make eco-metal`` synthesized ``rtl/`` in 22 s, found the 46 endpoints that the RTL change moves, confirmed that ``eco/disable_map.eco`` gives the changed synthesis on the routed base, and applied it in 458 s, of which the detailed route took 409 s. The route's first iteration found 44 violations between the new wires and their neighbours and the later ones cleared them, with no DRT-1231 stop::

    compare: synthesis of rtl/ against the base synthesis, endpoints: 3243 base, 3243 changed, 46 differ
    compare: the change gives the changed synthesis on the routed base
    change: 7 nets routed again: _00078_ _06133_ _06134_ _06135_ eco_active_or_busy net1710 spare_7_low
    change: routed in 409 s

The changed top's DEF and netlist equal those of run 29, byte for byte, and so does the slack through every moved pin (``build/tdi_feeder/reports/eco_paths.txt``, tabled in the change's run record). The free tracks around every spare group were counted on the base (``make spare-tracks``).

Sign-off
--------

Every level gave SIGNOFF PASS. The partitions' sign-off read the same layouts as run 28 and gave the same figures. At the top, ``frozen``, ``equiv`` and ``rtl`` passed with the other 28 checks::

    tdi_slice: SIGNOFF PASS tdi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    dose_corrector: SIGNOFF PASS dose_corrector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    tdi_feeder: SIGNOFF PASS tdi_feeder: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tdi_slice``
     - ``dose_corrector``
     - ``tdi_feeder``, release 1.2 (run 28)
     - ``tdi_feeder``, release 1.3 (run 30)
   * - setup slack at SS
     - +11.9 ps
     - +17.1 ps
     - +21.0 ps
     - +21.0 ps
   * - hold slack, worst of SS, TT and FF
     - +10.5 ps
     - +12.0 ps
     - +12.0 ps
     - +12.0 ps
   * - port skew at SS, ``clk``
     - 
     - 
     - 33.5 ps
     - 33.5 ps
   * - static drop, worst rail
     - 0.41%
     - 0.42%
     - 1.66%
     - 1.66%
   * - power, workload at TT
     - 39.85 mW
     - 18.03 mW
     - 218.06 mW
     - 218.06 mW
   * - wire length
     - 
     - 
     - 186,362 um
     - 186,410 um
   * - synthesized cells (``files.synth``)
     - 
     - 
     - 10,901
     - 10,646
   * - ``frozen``: cells added, removed, resized, moved; nets rerouted
     - 
     - 
     - 
     - 0, 0, 0, 0; 7
   * - DRC, LVS
     - pass
     - pass
     - pass
     - pass

The partitions' sign-off took about 13 minutes side by side and the top's 67 minutes, with the DRC deck the last check to finish (3,986 s after the start), while the ``--release`` runs of all three levels ran beside it. The bench, coverage and mutants gave the figures of run 29: every test passed, 100% of lines and 99.6% of branches, and 43 of 50 mutants caught with the survivors of run 28.

Own checks and hand-off
-----------------------

Every own check passed, and each wrote the same figures file as in run 28: hold buffers 7.45% flat (slice 9.05%, corrector 1.72%, top 3.00%), SLVT 0.91%, 0.12% and 0.09%, utilization 54.47% and 53.84%, flat timing with setup +23.5 ps at SS, hold +12.0 ps (``func``) and +11.9 ps (``shift``) at FF, insertion 523.3 ps and skew 78.4 ps at SS and 68.9 ps at FF, every chain of the three levels in the scan shift simulation and the four-state reset check. The arrival report equals run 28's but for its first line.

``make handoff`` wrote 40 files in 248 s and ``make handoff-check`` passed its 31 items in 62 s. ``make handoff-check-cases`` failed each of its seven bad inputs as it must. Against the hand-off written from run 28's databases, only the top's files changed (integration notes, section Hand-off views). The partitions' files have the same checksums, except for the dates in the GDS files and the ``*DATE`` line of the SPEF files, and their GDS content equals run 28's.

``signoff run --release`` gave SIGNOFF PASS on every level. The partitions' runs took 37 minutes (slice) and 25 minutes (corrector) on 2 threads each, and the top's 103 minutes on 4 threads, beside the top's sign-off::

    SIGNOFF PASS tdi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dose_corrector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tdi_feeder: 31 passed; not applicable: antenna, rebuilt, faults

Not run in this record: ``make base-check-case`` and ``make eco-compare-case``, which failed as they must in run 29's build (run record of the change).
