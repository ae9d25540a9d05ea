Design review
=============

The design was checked by working concrete cases through it, cycle by cycle or with numbers: area and pin counts against the floorplan, timing budgets across the partition boundaries and corners, the clock and power plans, and the design's own hazards. Each row below is a fault that such a case showed. The specification carries every fix, and every serious fault is covered by a testbench run, a ``signoff`` run or a script of the project. Testbench runs are named by their ``+test`` argument, and each covering run named for R1 to R12 passes on the present RTL and on the databases of release 1.3 (run 30), except where the row says what fails.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The gearbox is stalled, the FIFO holds 31 words and the south-edge input register one more, and ``link_ready`` is still high. The next word is the 33rd, and the registered ready admits one more after it, so unread words are overwritten and row framing is lost.
     - serious
     - The full test counts the word in the input register and the word that the registered ``link_ready`` can still admit.
     - ``test=workload`` (full link rate, which fills the FIFO)
   * - R2
     - One or two idle cycles between rows (a buffer credit decided after chunk 31, a registered FIFO read) bring the gearbox down to one row per 33 or 34 cycles. Of 300 steps (9,600 cycles), about 9 to 18 then find no complete row and write blank rows.
     - serious
     - Rows leave back to back, and the specification states the credit loop budget (D + L at most 32 cycles).
     - ``test=workload`` with UNDERRUN required clear
   * - R3
     - The throughput figure was the mean step interval, which the testbench's own request period sets. It reads 32.0 however many rows are lost.
     - serious
     - ``cycles_per_row`` counts core cycles per image-row write, and the workload requires UNDERRUN and REQ_OVERRUN clear at full link rate and at 20 words in 24 ``link_clk`` cycles.
     - ``test=workload``, goal ``bench_cycles_per_row``
   * - R4
     - Requests exactly 32 cycles apart. The capture of the new request (edge 33) against the start of the last step (edge 2) gives 31, so every second request is dropped.
     - serious
     - Spacing is measured between sampling edges. A spacing of 32 is accepted and 31 is dropped.
     - ``test=spacing``
   * - R5
     - Stripe boundaries depended on when software wrote a run bit. Steps with the bit at 0 wrote blank rows, so a stripe's last two rows stayed buffered and were written into the next stripe. Ending a stripe needed an APB write inside a 32 ns window, and every stripe start set UNDERRUN.
     - serious
     - A stripe is one start command with a row count and a set. The gearbox takes exactly that many rows, the set travels with each row, every step writes any complete row, the fill count starts at the stripe's first row and UNDERRUN counts only between the first and last rows.
     - ``test=stripes``
   * - R6
     - The run bit and the set crossed to ``clk`` through separate synchronizers, so a stripe could start with the old set and nothing would show it.
     - serious
     - The start command and its fields cross as one bridge transfer.
     - ``test=stripes`` (a start that changes the set, checked by the model's masks)
   * - R7
     - A core reset alone emptied the FIFO in mid-row while the link was only held off. The link resumed in mid-row, and every later row was rotated by part of a row.
     - serious
     - The write side marks each row's first word in a spare FIFO bit, and after any read-side reset the gearbox discards words until a marked one.
     - ``test=core_reset``, and ``test=resets +seed=2`` (a core reset in each of eight ``clk`` cycles after a word crosses the link, each followed by exact rows)
   * - R8
     - A link reset alone cut a row that the sequencer still counted. Either a stale buffer was sent with ``arr_valid`` high, or the buffer was never freed and the rate halved.
     - serious
     - A started row is finished with zero chunks and written blank, and LINK_RESET is set.
     - ``test=link_reset``
   * - R9
     - A core reset alone cleared the disable map with the partitions while the stripe ran on, so known-bad columns were exposed and software could not reload the map.
     - serious
     - The disable map has no reset, a core reset ends the stripe, and CORE_RESET is set.
     - ``test=core_reset``
   * - R10
     - In shift mode the 1,049 array ports had no delay, so the check for unconstrained paths fails in shift.
     - serious
     - Every port keeps a delay in shift, the array ports against ``clk``.
     - ``signoff run`` of the top in run 28 (release 1.2): no input or output lacks a delay and no endpoint is unconstrained in either mode (constrained 19 of 19, sdc 22 of 22), and shift setup and hold pass at SS, TT and FF (hold +12.0 ps at FF).
   * - R11
     - With a minimum output delay of 0 against a 450 ps virtual clock that does not scale with the corner, the mask launch path may be at most 1.51 times slower at SS than at FF, and the kit's LVT buffers and flops are about 1.7 to 1.9 times slower. The 350 ps quoted for the mask ports also left out derate and uncertainty.
     - serious
     - One delay per interface, applied as both maximum and minimum. The mask budget is 733 ps of launch path at SS.
     - the same ``signoff run`` (slack): every output meets setup and hold at SS, TT and FF in both modes. The worst mask output setup slack is +21.0 ps at SS (``u_slice_3/mask_bits[251]`` to ``arr_mask[1019]``). The run times the slices through their Liberty views. Flat timing of run 28 gives +23.5 ps of setup at SS over both levels.
   * - R12
     - A slice has 1,320 macro inputs with a 50 ps hold time that does not shrink at FF. If each input needs five hold cells, the 6,600 cells take about 16% of the slice's estimated standard-cell area, over the limit of 10%.
     - serious
     - SRAM clock pins are on an early tap ahead of the flops that drive them (40 ps at SS in the clock budget), and hold cells are counted by level and by cause.
     - the project's hold-buffer script on the final databases of run 28: 9.05% in the slice (841 cells at SRAM inputs), 1.72% in the corrector, 3.00% at the top and 7.45% flat, each under 10%
   * - R13
     - A coefficient read during a stripe has no free memory cycle.
     - minor
     - Such an access completes with ``pslverr``.
     - ``test=access``
   * - R14
     - Only 192 and 256 columns per slice keep a row a whole number of link words.
     - minor
     - ``SLICE_COLUMNS`` is limited to those two values.
     - none, the design is built at 256 only
   * - R15
     - The link pins lay under the corrector and crossed the gearbox's stream.
     - minor
     - The link pins are on the south edge under the FIFO, west of the corrector.
     - floorplan check of pin edges
   * - R16
     - APB transfers could complete while the logic behind them was in reset, just after ``presetn`` and in the first cycles of a core reset.
     - minor
     - ``pready`` stays 0 until the synchronized release, and the bridge's core side is reset with the core.
     - ``test=apb_reset``, ``test=core_reset``, ``test=resets``
   * - R17
     - The fill count was undefined at a stripe's first row and at wrap.
     - minor
     - It counts the current row, saturates at 63 and is cleared by a core reset.
     - ``test=stripes`` (first rows, a stripe longer than 64 rows)
   * - R18
     - A disable-map write during a flush step had no stated outcome.
     - minor
     - It takes effect in the next cycle, and its order against a step in progress is free.
     - ``test=access``
   * - R19
     - It was unclear which value of the head pointer the reads use.
     - minor
     - Reads use the address written in slot 0 of the same step.
     - entry 0 checks in every run
   * - R20
     - The interleaved pixel order is a choice of this design, not of the link.
     - minor
     - It is stated as part of the link in the interface specification.
     - every run, which sends rows in that order
   * - C1
     - A link reset loses whole rows. Take a stripe of 100 rows with the array paused, rows 1 and 2 in the row buffers and the FIFO holding row 3 and part of row 4. The reset empties the FIFO and the source resumes at row 4. The gearbox waits for ever for a 100th row, the stripe stays active, and every later stripe start and coefficient access fails.
     - serious
     - A link reset ends the stripe. Rows complete in the buffers are written, the cut row is written blank and the count of rows left is cleared.
     - ``test=link_reset``
   * - C2
     - Resets assert asynchronously into flops that use them synchronously. ``rst_n`` falls shortly before a ``clk`` edge at which a coefficient write is presented. The address flops see the reset and the write flop does not, so the corrector writes word 0 with the data meant for word 5. Timing analysis starts at the asynchronous pin and RTL simulation resets every flop at one edge, so neither shows it.
     - serious
     - Every ``reset_sync`` output passes through two flops without asynchronous clear before it fans out, so assertion is synchronous too. The minimum reset length includes these flops.
     - ``scripts/reset_assertion.tcl`` in CI, which walks the fanout of every asynchronously cleared flop in the top's netlist and fails if it reaches a flop other than a ``reset_sync`` stage without a plain stage between. It fails on ``tests/cases/reset_assertion_direct.v``. No simulation can show the race.
   * - C3
     - A link reset makes an empty FIFO look non-empty. Both pointers are at 19, the write pointer cleared to 0 reaches the read side before the reset does, and a stale word completes the row.
     - serious
     - The write pointer is held until the read side acknowledges the reset, and then the FIFO is emptied, with ``link_ready`` low meanwhile.
     - ``test=link_reset`` (link reset with an empty FIFO while the gearbox waits for a row's last word)
   * - C4
     - A slice cannot tell a blank write that frees a row buffer (a cut row) from one that does not (an underrun), so its buffers fall out of step with the sequencer.
     - serious
     - Slot 0 names the row buffer in ``op_entry[0]``. The slice alternates its fill buffer after every whole row, and the top always sends whole rows.
     - ``test=link_reset`` (a cut row, then a good row) and ``test=underrun`` (an underrun, then rows)
   * - H1
     - Release 1.1 read ``arr_shift_req`` to its register at +0.2 ps of ``func`` setup at SS. The ECO's shift pass, which times setup against 10 ns, put three ``HB4`` cells (236 ps at SS) on the path, because the register stood beside its pin, 275 um from the top's tree, on an unshared clock wire that came 54 ps after the mean register at FF.
     - serious
     - The register stays beside its pin, off the tree, on a tap of its own from the clock port with repeaters, and leads the mean by 40 ps at SS. A pass in another mode leaves out every endpoint with less than 300 ps of ``func`` setup at SS and gives each one delay cells within that slack less the ECO's setup margin; its cells are named ``shift_*`` and counted by cause.
     - runs 26 and 28: one ``HB4`` and one ``HB1`` on the request, +120.3 ps of ``func`` setup at SS and +22.6 ps of shift hold at FF in sign-off, port skew 33.5 ps at SS and 17.6 ps at FF (run records "Request margin and clock corners" and "Runs 23 to 28: the builds of release 1.2")
   * - H2
     - The hand-off SDCs sourced the sign-off installation and computed port delays from the layout, the top's abstract left 1.08 um of its east edge open to a parent router, the partition models had an area without its semicolon and not the footprint, no ``shift`` model was delivered, the two SPEF files were identical, and the arrival report missed the FIFO's write clock pins.
     - serious
     - Stand-alone SDCs written from the final databases and read back against the project's, obstructions over the whole outline, mended models with the footprint area, ``shift`` models, one SPEF per level, the write clocks under ``link_clk``, and ``make handoff-check`` on the hand-off folder alone.
     - ``make handoff-check`` on release 1.1's databases and on run 28, and each of its bad inputs failing (run records "Hand-off views that stand alone" and "Runs 23 to 28: the builds of release 1.2")
   * - H3
     - The partitions' registers were budgeted ±25 ps around their means, and the routed layouts put the latest registers under the gated branches 34.5 ps (slice) and 33.6 ps (corrector) after them.
     - minor
     - The shares are -30 to +40 ps, and the domain window is recomputed with them (``doc/budgets.rst``).
     - runs 24 and 28, the partitions' clock files at both corners (``doc/budgets.rst``), and run 28's flat window of 78.4 ps at SS and 68.9 ps at FF
   * - H4
     - The routed trim aligned the groups at SS only. The top's registers, behind longer wires than the partitions' feeds, came later at FF, and the flat window read 87.5 ps at FF against 81.5 ps at SS.
     - minor
     - Each partition feed's last stage and first size are chosen for the narrowest window at the worse corner, from each corner's own arrivals.
     - run 21 (87.5 to 78.7 ps at FF, 81.5 to 84.2 ps at SS), run 23 (86.3 ps at FF, 92.9 ps at SS, where a spare flop of the corrector is the latest sink) and run 28 (68.9 ps at FF, 78.4 ps at SS), ``make flat-timing``
   * - H5
     - No level carried spare cells, so a late logic change would need new base layers.
     - minor
     - Groups of ten spare cells, tied and fixed, at about 1% of each level's standard-cell area (0.87% in the slice, for its utilization), off the scan chains.
     - runs 23 and 28, the scan checks (every spare flop off the chains with its inputs tied) and ``make partition-area`` (slice 54.47%, corrector 53.84% in run 28)
   * - H6
     - The top ECO's first pass stopped twice on DRT-1231, on scan pins whose own old wires were cut at a router worker's edge, and was routed three times (about 17 minutes each).
     - minor
     - Each pass first clears the nets whose wires are cut on their own pins.
     - runs 19, 23, 24, 27 and 28, one attempt for every pass at every level (run record "Top ECO: wire cuts on scan pins stopped the detailed route")
   * - H7
     - Read in OpenSTA with the kit's clock-gate view, the slice's ``shift`` SDC left 2,560 endpoints unconstrained, because the gates' ``CLK`` to ``GCLK`` arc is disabled with ``SE`` at 1. Four of the slice's scan ports and sixteen of the top's had no arcs in the ``shift`` models, flat timing did not time those registers in ``shift``, and the models gave ``VDD`` and ``VSS`` as signal inputs.
     - serious
     - Flat timing, the ``shift`` models and the hand-off check read copies of the kit's sequential libraries with that arc's condition removed, as sign-off does, and fail on any unconstrained endpoint. The models give the supplies as power and ground pins.
     - ``make flat-timing``, ``make handoff`` and ``make handoff-check`` on run 28's databases, and their failures on the kit's own libraries and on two new bad inputs (run record "Shift timing through the clock gates")
   * - C1
     - A pixel's blanker fails in row 10 of a stripe of 65,535 rows. Release 1.2 refuses every ``DISABLE`` access while a stripe is active, for the same reason as a coefficient access, so the pixel stays exposed until the stripe ends, although the map is held in flops that no memory cycle guards.
     - serious
     - ``DISABLE`` accesses are accepted whenever the core is out of reset, and ``COEF`` accesses are still refused during a stripe. A write lands at the slice's map register two ``clk`` edges after the core registers take it, and every step sampled from five edges before that uses the new map in full (specification, Control and errors). This is release 1.3's one change after RTL freeze.
     - ``test=access``, which fails on release 1.2's RTL (``ERROR 21104500 DISABLE[3] write completes with pslverr``, 20 errors) and passes on release 1.3's, in run 29 and in sign-off's bench of run 30 (run record "Release 1.3: disable-map writes during a stripe, as a metal-only change")
   * - C2
     - The change is made on release 1.2's routed top. A script that resizes a gate, adds a buffer or lets the router move a neighbour would change the base layers that the mask set of release 1.2 already holds.
     - serious
     - One spare AO22 and eleven pin moves, written as a change description, are applied to the base's final database, and only the seven nets whose pins changed are routed again. Sign-off's ``frozen`` check compares the result with the base, keeping its cells, places, ports, pins, clock tree and the layers from V5 up.
     - sign-off's ``frozen`` item in runs 29 and 30: no cell added, removed, resized or moved, 7 nets rerouted
   * - C3
     - A change made by hand from pin moves can match the intent on the paths that were thought of and differ elsewhere, for example on the coefficient command, which shares the moved net with the map command.
     - serious
     - ``eco/compare.py`` simulates the change on the routed base netlist against the synthesis of the changed RTL before anything is routed, and sign-off proves the changed top equal to that synthesis (``equiv``) and to ``rtl/`` (``rtl``).
     - ``make eco-metal`` (the comparison, and its failure on a description without one line), and sign-off's ``equiv`` and ``rtl`` items in runs 29 and 30
   * - C4
     - A design that applied a disable-map write to the masks 40 cycles after it lands, instead of one, still passes the testbench, because at the ports the bench can only bound the landing by the transfer's completion, which comes about 35 ns later.
     - minor
     - None at the ports. The specification gives the exact edge, which the RTL meets by construction (a register stage in the core registers and one in the slice).
     - not covered by a test


Reset tests
-----------

The resets are tested at their minimum length of 80 ns in the following runs of the top-level testbench. They pass on the RTL, and in sign-off's gate-level check on the synthesized and final netlists of run 28.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Runs
   * - each reset alone
     - ``test=core_reset``, ``test=link_reset``, ``test=apb_reset``, and ``test=resets``, which resets each domain once at a random point of a stripe
   * - all three together
     - ``test=resets``, once at 80 ns and once longer, each in a random order of assertion and release, and the start of every run
   * - from a random start state
     - ``test=resets`` (a random point of a stripe, alone and together), and sign-off's gate-level runs of every test on the synthesized and final netlists, which start from random and all-ones states
   * - in each cycle of a transfer between clocks
     - ``test=resets +seed=1`` (the APB and the core reset in each ``pclk`` cycle of a bridge transfer) and ``test=resets +seed=2`` (the core and the link reset in each of the eight ``clk`` cycles after a word crosses the link)

The runs of each reset alone also make an access in the first cycle after it ends, and ``test=core_reset`` and ``test=apb_reset`` check the earliest release at the ports: a request sampled at the third ``clk`` edge after ``rst_n`` rises is ignored, and ``pready`` stays 0 through the fourth ``pclk`` edge after ``presetn`` rises.
