Release 1.3: disable-map writes during a stripe, as a metal-only change
======================================================================

Release 1.3 accepts ``DISABLE`` reads and writes while a stripe is active (specification, Control and errors). The change lies in ``core_registers`` at the top, so the partitions keep release 1.2's layouts and the top's routed layout of release 1.2 is changed in its metal layers with one spare cell. This record covers run 29, which made the change on run 28's databases in a working build and rebuilt the base from a fresh clone, and the figures of the change itself. The release build from one commit is run 30 (run record "Release 1.3").

The RTL change
--------------

Two lines of ``core_registers`` change (``eco/disable_map.patch``). ``map_start`` no longer waits for ``active``, and ``memory_refused`` no longer decodes ``DISABLE``. The patch also restores release 1.2's RTL: the Makefile copies ``rtl/`` to ``build/base_rtl``, applies the patch in reverse and checks every file against release 1.2's checksums (``eco/release_1_2.sha1``), and every base layout is synthesized from that copy. The bench's register test failed on release 1.2's RTL with 20 errors, the first of them::

    ERROR 21104500 DISABLE[3] write completes with pslverr
    ERROR 22518500 no disable-map write during the stripe changed a mask bit of the step after it
    20 errors
    BENCH FAIL

On the changed RTL every bench test passed, line coverage is 100% and branch coverage 99.6%, and the top's mutants run caught 43 of 50, with the same seven survivors as run 28. No drawn mutant fell on the changed lines, so 17 hand mutants of them were run in scratch copies. 16 were caught, and the survivor (``idle_command`` forced to 1 inside ``memory_refused``) cannot change an output, because ``memory_refused`` is read only under ``idle_command``. One of them, ``rows_pending`` dropped from ``active``, first survived every test, and the register test now also checks a one-row stripe that the gearbox has taken but not yet written.

Deriving the change
-------------------

``eco/compare.py`` simulates two netlists on the same 65,536 random values at their leaves (input ports, register states and macro outputs, matched by instance name) and compares every register input, macro input and output port. Between the synthesis of release 1.2's RTL and that of ``rtl/`` it finds 46 endpoints of ``core_registers``, every one behind ``map_start`` or ``memory_refused``: 32 ``cfg_wdata``, 3 ``cfg_addr``, 4 ``cfg_write``, 2 ``map_slice``, ``map_write``, 2 of the ``access`` state bits, ``command_done`` and ``command_error``.

The routed base shares one net between the map, coefficient and stripe commands. ``_17459_`` (OR2) drives ``_06135_`` = ``active | !idle_command``, which reaches 25 pins. Trials in the simulator, each moving a set of pins, showed that three of them belong to the coefficient and stripe commands (``_17461_/B``, ``_17487_/C``, ``_18089_/B``) and the rest to the map command. The change therefore turns ``_06135_`` into ``!idle_command`` at its driver and rebuilds the old signal for those three pins in a spare. ``memory_refused`` comes from ``_18213_`` (AO22), whose ``B1`` carried ``!is_disable``. Moved onto ``B2``'s net (``!address[10]``), it leaves ``!is_coef``, so no spare is needed there.

.. list-table::
   :header-rows: 1

   * - Pin
     - Old net
     - New net
     - Reason
   * - ``_17459_/A``
     - ``_06133_``
     - ``_06134_``
     - ``_06135_`` becomes ``!idle_command``, so a map command starts during a stripe
   * - ``spare_7_ao22/A1``, ``A2``
     - ``spare_7_low``
     - ``_06133_``
     - ``active``
   * - ``spare_7_ao22/B1``, ``B2``
     - ``spare_7_low``
     - ``_06134_``
     - ``!idle_command``
   * - ``spare_7_ao22/Y``
     - none
     - ``eco_active_or_busy``
     - the old ``_06135_``
   * - ``_17461_/B``, ``_17487_/C``
     - ``_06135_``
     - ``eco_active_or_busy``
     - a stripe start still waits for the end of the stripe
   * - ``_18089_/B``
     - ``_06135_``
     - ``eco_active_or_busy``
     - ``coef_start`` still waits for the end of the stripe
   * - ``_18213_/B1``
     - ``net1710``
     - ``_00078_``
     - ``memory_refused`` no longer decodes ``DISABLE``

Group 7 is the nearest, 20 um from the centre of the touched pins, and its AO22 stands at (138.19, 14.04) um. Applied to the routed base netlist in the simulator, the description gives the changed synthesis at every endpoint except ``scan_out[18]`` to ``scan_out[21]``, which the routed base also shows against its own synthesis, because the flow inserts the top's chains. A description without the ``_18213_`` line fails this comparison (``make eco-compare-case``).

Routing
-------

``flow/common/eco_metal.tcl`` applied the description to ``6_final.odb``, removed the wires of the seven touched nets and routed them again on M2 to M7::

    change: 7 nets routed again: _00078_ _06133_ _06134_ _06135_ eco_active_or_busy net1710 spare_7_low
    [INFO DRT-0199]   Number of violations = 44.
    [INFO DRT-0199]   Number of violations = 0.
    change: routed in 577 s
    [INFO ANT-0002] Found 0 net violations.

The new routes use M1 to M5 (``VIA12`` at each pin, M2 to M5 above). The first iteration found 44 violations between the new wires and their neighbours, which the later ones cleared. In the window 5 um around group 7 on the routed base, M2 has 1 free track of 266 and M3 13 of 392, against 51 of 214 on M4 and 197 of 294 on M5, and no M3 track is free on the way to the touched pins, so the routes rise to M4 within a few microns. ``make eco-metal`` repeated the stage in the working build and gave the same DEF and netlist, byte for byte.

Sign-off's ``frozen`` check on the changed database, with run 28's final database as its start:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 7
   * - items kept
     - ``ports``, ``clock_tree``, ``placement``, ``base_layers``, ``pins``, ``pin_order``, ``outline``, and layers V5 to M9: 15 of 15 passed

Two trials set the configuration. With M1 among the kept layers the check failed on the new ``VIA12`` cuts (``fail layer/M1: 7 changes: _00078_ (VIA12 new at 116.181 19.629) ...``), so M1 to M5 are left out. A copy of the changed database with the spare renamed failed ``placement`` with ``spare_7_ao22 (removed)``, so a used spare keeps its name.

Timing of the changed paths
---------------------------

Worst slack through each moved pin, from the flow's extraction of each database (``make build/tdi_feeder/reports/eco_paths.txt``), ``func`` mode. ``shift`` gives the same hold figures and 9 ns more setup on every one of these paths.

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup at SS, before / after (ps)
     - Hold at FF, before / after (ps)
   * - ``_17459_/A``
     - +372.2 / +447.0
     - +102.4 / +113.6
   * - ``spare_7_ao22/Y``
     - unconnected / +353.3
     - unconnected / +100.4
   * - ``_17461_/B``
     - +426.8 / +433.5
     - +141.0 / +140.8
   * - ``_17487_/C``
     - +351.3 / +353.3
     - +130.9 / +131.4
   * - ``_18089_/B``
     - +475.8 / +486.3
     - +102.4 / +100.4
   * - ``_18213_/B1``
     - +320.9 / +519.6
     - +119.5 / +83.9

Every changed path keeps more than 350 ps of setup and 83 ps of hold, so no buffer was needed and no path is left open.

Stage times
-----------

On 7 threads, with other runs sharing the machine: synthesis of ``rtl/`` 28 s, the three comparisons about half a minute, the change with its routing, extraction and outputs 641 s (577 s of it detailed routing), and the GDS about a minute. The base check (``build/base_check.txt``) reads the five layouts in 7 s.

The base rebuilt
----------------

A fresh clone at 1dcdbca built both partitions from ``build/base_rtl``. Every synthesized netlist equals run 28's, and so do the corrector's final DEF and its GDS content. The base check failed as it must on a list with the top's DEF checksum altered in its last digit (``make base-check-case``)::

    < 465bdf326b850dd7ad2f8e8d9c454e2d58b1f866  tdi_feeder/6_final.def
    ---
    > 465bdf326b850dd7ad2f8e8d9c454e2d58b1f865  tdi_feeder/6_final.def
    base: the layouts differ from release 1.2's

KLayout writes the time into a GDS file, so the check compares GDS files by their content with the dates of the library and its structures cleared (``eco/layout_digest.py``). Runs 27 and 28 wrote GDS files that differ in those bytes alone.
