Goldeneye-TDI specification
===========================

Goldeneye-TDI is the time-delay-integration pattern feeder for one 1,024-column quarter of the pixel array of a reflective e-beam writer. It receives image rows of 5-bit gray levels over a data link, corrects every column with its own gain and offset, keeps the last 64 corrected rows, and answers every row-shift request of the array with 31 exposure masks, one per entry row. The array lies north of the feeder, and the sibling feeders of the other quarters lie east and west of it. The design is built in ASAP7 for a 1.0 GHz core clock as a top level, ``tdi_feeder``, and two kinds of hardened partition, ``tdi_slice`` and ``dose_corrector``.

The ports and registers are defined in the interface specification (Interface of tdi_feeder), and the partition ports cycle by cycle in Partition interfaces. Where a figure of theirs is repeated here, those two documents govern.


Function and data flow
----------------------

Rows arrive on ``link_clk`` (750 MHz) as 20 words of 256 bits. The words are registered at the south edge, marked where a row starts and written into a 32-word asynchronous FIFO, which carries them into the core clock ``clk``. A gearbox regroups each row into 32 chunks of 160 bits (32 pixels) and sends one chunk per cycle to the dose corrector. The corrector applies the coefficients of the 32 columns that the chunk carries, eight columns of every slice, and sends each of the four slices its 40 bits. A slice collects the row in one of its two row buffers.

When the array raises ``arr_shift_req``, the step sequencer at the top runs a step of 32 slots. In the first slot every slice writes the oldest complete row into its history memory, and in the other 31 it reads older rows and turns each into the mask of one entry row. The feeder therefore consumes one image row per step, and a step can start every 32 cycles, so the sustained rate is one row per 32 core cycles, or 32 pixels per cycle.

At full rate the link delivers a row in 20 x 1.333 ns = 26.7 ns, against the 32 ns that the core spends on it, so the array uses 83% of the link's rate. The gearbox, on the other hand, has no cycle to spare. It sends one chunk per cycle and a row is 32 chunks, so rows must leave it back to back.


Levels and instances
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - top
     - ``tdi_feeder``
     - 1
     - 10,000
     - 6 ``fakeregfile_32x46`` (row FIFO)
   * - slice partition
     - ``tdi_slice``
     - ``u_slice_0`` to ``u_slice_3``, west to east
     - 20,000 each
     - 5 ``fakeram7_64x256`` each (row history)
   * - corrector partition
     - ``dose_corrector``
     - ``u_corrector``
     - 19,000
     - 2 ``fakeram7_64x256`` (coefficients)

The feeder holds about 109,000 cells and 28 macros. The four slices are one netlist and one layout, placed four times with no parameter override, and no logic in them depends on the instance.

Every macro is reached through a wrapper (``sram_64x256``, ``regfile_32x46``). Clock gates are instances of ``clock_gate``, an integrated clock gate whose test enable is ``scan_en``. Signals between clocks pass through ``sync_2ff`` and resets through ``reset_sync``. The kit's model of ``fakeram7_64x256`` is an empty black box, and its model of ``fakeregfile_32x46`` does not compile with Icarus, so the project keeps its own simulation models of both.


Sizing parameter
----------------

``SLICE_COLUMNS`` (C below) is the number of columns per slice. It is set once, after the first synthesis, to bring the total nearest 109,000 cells, and the design is built with C = 256. The row rate of one row per 32 cycles does not depend on C. Every width and ratio that does depend on it follows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
     - C = 256
     - C = 192
   * - columns per row (per feeder)
     - 4C
     - 1,024
     - 768
   * - pixels per cycle (per chunk)
     - 4C/32
     - 32
     - 24
   * - chunk width
     - 5 x 4C/32 = 5C/8 bits
     - 160
     - 120
   * - chunk width per slice (one corrector stream)
     - 5C/32 bits
     - 40
     - 30
   * - columns of one slice per chunk
     - C/32
     - 8
     - 6
   * - link words per row
     - 20C/256 = 5C/64
     - 20
     - 15
   * - row buffer and history read per cycle
     - 5C bits
     - 1,280
     - 960
   * - mask per slice
     - C bits
     - 256
     - 192
   * - coefficient memory word (two slices)
     - 2 x C/32 x 16 = C bits
     - 256
     - 192
   * - disable-map words per slice
     - C/32
     - 8
     - 6

The history and coefficient macros are 256 bits wide at either value, so at 192 a quarter of every word would be unused. The number of chunks per row (32), the history depth (64 rows), the number of entries (31) and the FIFO depth (32 words) are fixed.

In general, pixel ``j`` of chunk ``k`` is the gray level of column ``C (j div (C/32)) + (C/32) k + (j mod (C/32))``, which at C = 256 is the formula of the interface specification.

C may lie from 192 to 256. A row must be a whole number of link words, so 5C/64 must be an integer, and since 5 and 64 have no common factor, C must be a multiple of 64. A chunk must carry a whole number of columns of each slice, so C/32 must be an integer, which a multiple of 64 already is. The multiples of 64 from 192 to 256 are 192 and 256, and only these two values are legal. The register map and the link's pixel order in the interface specification are written for 256.


Clocks, modes and resets
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period, func
     - Period, shift
     - Contents
   * - ``clk``
     - port ``clk``
     - 1.000 ns
     - 10 ns
     - FIFO read side, gearbox, sequencer, bridge core side, both partitions
   * - ``link_clk``
     - port ``link_clk``
     - 1.333 ns
     - 10 ns
     - link input register, word count, FIFO write side
   * - ``pclk``
     - port ``pclk``
     - 10 ns
     - 10 ns
     - APB registers, bridge APB side
   * - ``array_vclk``
     - virtual
     - 1.000 ns
     - none
     - the array's flops, 450 ps source latency at every corner

``array_vclk`` stands for the array's clock and does not appear in the SDC. Its 450 ps latency is the same at every corner, so the array budgets are restated against the ``clk`` pin edge: the masks must be valid 200 ps before the next edge (650 ps before the array's edge at 1,450 ps), and the request arrives 1,100 ps after the edge that launched it. The SDC applies these two figures against ``clk`` as both maximum and minimum delay. The timing is the same as with a virtual clock, and the figures are the ones that sign-off compares with the specification.

The three real clocks are asynchronous to each other. Every path between them passes through a ``sync_2ff``, the two-clock FIFO macros with their Gray-coded pointers, or the request and acknowledge bridge, and each crossing is constrained with its reason in the SDC. Uncertainty is 30 ps for setup and 10 ps for hold on every clock in both modes. Derates are 5% early and late on cells and wires, and 10% on the macros, whose timing views are typical only.

Modes
~~~~~

The design is timed in two modes. In ``func``, ``scan_en`` and ``scan_mode`` are held at 0 by case analysis. In ``shift``, both are held at 1 and all three clocks run at 10 ns, which makes every clock gate transparent through its test enable. In ``scan_mode`` every ``reset_sync`` is bypassed and its output follows the reset pin, so the tester controls each reset directly.

Scan
~~~~

Full scan is used, and every functional flop is a scan flop. A chain never crosses a clock domain, so no lockup latch is needed. Each partition declares its own chains as ``scan_in`` and ``scan_out`` ports and the top brings every chain out to its own pair of top-level ports. The allocation is given in the interface specification: four chains per slice, two in the corrector, two top chains on ``clk``, one on ``link_clk`` and one on ``pclk``, 22 in all.

Resets
~~~~~~

Each domain has its own active-low reset pin (``rst_n``, ``link_rst_n``, ``presetn``) and its own ``reset_sync``. A ``reset_sync`` holds two flops with asynchronous clear, which catch the assertion at once and release it after two edges, and after them two flops without asynchronous clear. Every functional flop uses the result synchronously. The partitions receive the synchronized core reset on their ``rst_n`` pin.

The two plain flops are there because assertion must be synchronous as well as release. If the asynchronous assertion of the first two flops fanned out directly, it could reach some synchronously reset flops before a ``clk`` edge and others after it. A coefficient write presented at that edge, for example, could see its address flops reset but not its write enable, and would write word 0 with the data meant for word 5. Neither timing analysis, which starts at the asynchronous pin, nor RTL simulation, which resets every flop at one edge, shows such a race. With the plain flops, the reset changes only just after an edge and is timed like any other path.

A domain learns of another domain's reset only through a ``sync_2ff`` or a handshake.

.. list-table::
   :header-rows: 1

   * - Reset
     - Seen in the other domains through
   * - ``rst_n``
     - ``pclk``: the synchronized core reset through a ``sync_2ff``, which makes core-side accesses fail and sets CORE_RESET. ``link_clk``: the FIFO read side's stop signal through a ``sync_2ff``, which holds the write side and lowers ``link_ready``.
   * - ``link_rst_n``
     - ``clk``: the write side's emptying request, set while the link side is in reset and held until the read side has acknowledged it, through a ``sync_2ff``.
   * - ``presetn``
     - ``clk``: the synchronized APB reset through a ``sync_2ff``, which resets the bridge's core side.

**Reset timing.** A level that changes is at the output of a ``sync_2ff`` after the second edge of the receiving clock, or after the third if the first stage resolves to the old value. Through a ``reset_sync``, a reset takes effect in functional flops at the third edge after its pin falls (two plain flops, then the synchronous reset). Note that a port register therefore follows a reset up to three edges of its clock after the pin falls. On release the synchronized reset rises at the fourth edge after the pin rises (two synchronizer flops and two plain flops), or at the fifth if the first flop resolves late, and a flop that uses it leaves reset at the following edge. The edges at which the ports follow a release are given in the interface specification, section Resets.

**Minimum length.** The interface specification requires every reset to be held low for at least 80 ns. A reset must be seen in every domain that reacts to it, and every handshake between two domains must have come to rest before either side leaves reset, so that neither side starts from a half-finished transfer. The longest chain is that of the core reset and the APB side of the bridge, with T the time that ``rst_n`` is held low:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case after ``rst_n`` falls
   * - synchronized core reset low (two plain flops)
     - 2 x 1 = 2 ns
   * - APB side sees it through its ``sync_2ff`` (three ``pclk`` edges)
     - 2 + 30 = 32 ns
   * - APB side ends a waiting transfer with ``pslverr`` and withdraws its request (next ``pclk`` edge)
     - 32 + 10 = 42 ns
   * - core side sees the withdrawal through its ``sync_2ff`` (three ``clk`` edges)
     - 42 + 3 = 45 ns

The core side of the bridge is released when its synchronized reset rises, at the fourth ``clk`` edge after ``rst_n`` rises at the earliest (Reset timing) and so no sooner than T + 3 ns, and it must not be released while the old request is still high. Hence T + 3 >= 45, or T >= 42 ns, a little over four ``pclk`` periods.

The other chains are shorter. An APB reset clears the APB side's request at the third ``pclk`` edge (30 ns), and the core side sees that within 33 ns, while the core side stays in reset until the APB side's own release has crossed, more than T + 30 ns after ``presetn`` falls. The link reset's emptying handshake and the core reset's stop of the FIFO write side both run to the end after the release, with ``link_ready`` low, so they set no minimum length. The 80 ns of the interface specification, eight ``pclk`` periods, leaves 38 ns over the longest chain.


Data path
---------

Link input and row FIFO
~~~~~~~~~~~~~~~~~~~~~~~

``link_data`` and ``link_valid`` are registered next to their pins at the south edge. The write side counts transferred words from the release of the link reset and marks word ``20m`` of the count as the first word of a row. A FIFO word is the 256 data bits and the row-start mark, and the six ``fakeregfile_32x46`` macros side by side give 6 x 46 = 276 bits, so 19 bits are written as zero and never read. The FIFO is 32 words deep. Its write and read pointers are Gray-coded and each crosses to the other side through ``sync_2ff``.

``link_ready`` is a register, so one more word can be transferred at the edge where it falls. The full test therefore counts every word that is committed or can still arrive. ``link_ready`` is set for the next edge only if the words in the FIFO after this edge, plus one for the input register when it holds an unwritten word or can still take one under the present ``link_ready``, plus the word that the new value would admit, come to at most 32. The FIFO's occupancy is computed with the synchronized read pointer, which lags, so it is never lower than the true occupancy, and no word is ever written over an unread one.

``link_ready`` is also 0 while either side of the FIFO is in reset, and after a reset until the FIFO has been emptied (see Control and errors).

Gearbox
~~~~~~~

The gearbox reads five FIFO words for every eight chunks (5C/64 words per row in general) and sends one 160-bit chunk per cycle with its chunk index. It starts a row when the row's first word can be read, a row buffer is free in the sequencer's queue, and the active stripe has rows left to take. It carries the stripe's coefficient set and a first-row flag with each row.

Rows leave back to back with no idle cycle between them, because one idle cycle per row would bring the gearbox below the rate of one row per 32 cycles. Within a row the chunks normally leave on consecutive cycles. If the FIFO runs empty in the middle of a row (a link slower than the array), the next chunk waits for its word, and a slice, which loads each chunk by its index, is not disturbed by the gap.

After any reset of the read side the gearbox discards words until one that carries a row-start mark. It takes exactly ``STRIPE.ROWS`` rows per stripe and then stops by itself.

Dose corrector
~~~~~~~~~~~~~~

Every column has a 16-bit coefficient in each of two sets, one per stripe direction. Bits ``9:0`` are an unsigned gain in which 512 stands for 1.0, and bits ``15:10`` are a two's-complement offset. The corrected level of gray level ``g`` is ``clamp(((g * gain + 256) >> 9) + offset, 0, 31)``.

The coefficients of the 32 columns that chunk ``k`` carries are read at address ``{set, k}`` from two ``fakeram7_64x256`` memories read together. Memory A holds the sixteen columns of slices 0 and 1, and memory B those of slices 2 and 3, so 2 sets x 32 chunks fill the 64 addresses exactly. The pipeline has a fixed latency of four cycles from its input register to its output register, with no stall. Every cycle it sends each slice its 40 bits (eight columns), a valid and the chunk index.

A coefficient access from the register bridge is taken only while no stripe is active. A write reads the memory word, replaces one APB word of it and writes it back. The memory mapping is given in Partition interfaces.

Slice
~~~~~

A slice fills a row into one of two row buffers of 1,280 flops. Each 40-bit group (one chunk's eight columns) has its own clock gate, which opens only in the cycle when that chunk is loaded. The slice fills buffer 0 first after reset and switches to the other buffer after loading chunk 31. It keeps no count of free buffers. The write of slot 0 takes the buffer that ``op_entry[0]`` names, or zero when ``op_blank`` is set, so only the sequencer needs to know which buffer holds which row. The top always sends whole rows (a cut row is completed with zero chunks), so the alternation in every slice stays in step with the sequencer's queue.

The history is five ``fakeram7_64x256`` macros, one per gray-level bit plane, so one address holds a whole row of 256 columns and a read returns 1,280 bits. The read data are registered, and the threshold unit then compares all 256 columns in one cycle into the mask register. A disable map of 256 flops with no reset is written over the configuration port.

Threshold rule
~~~~~~~~~~~~~~

Let row ``t`` be the row written by the current step. Bit ``c`` of the mask for entry ``e`` is 1 when the corrected gray level of column ``c`` in row ``t - 2e`` is greater than ``e``, column ``c`` is not disabled, and ``2e`` is less than the fill count. Over the 31 entries a pixel of level ``g`` is therefore exposed ``g`` times (entries 0 to ``g - 1``), and a blank row, whose levels are all 0, is never exposed.


The step
--------

The sequencer turns each accepted request into a step of 32 slots on consecutive cycles. Slot 0 writes row ``t`` at history address ``w``. Slot ``1 + e`` reads address ``(w - 2e) mod 64`` for entries ``e`` = 0 to 30, with the same ``w``, and ``w`` advances by one after the step. The 31 reads and the write fill the step, so the history memories have no spare cycle.

In every slot the sequencer sends each slice ``op_valid``, ``op_write``, ``op_blank``, ``op_addr[5:0]`` and ``op_entry[4:0]``. For the write, ``op_entry[0]`` names the row buffer, and ``op_blank`` asks for a blank row. For a read, ``op_entry`` is the entry and ``op_blank`` asks for an all-zero mask, which the sequencer sets when ``2e`` is not less than the fill count.

With the request first sampled high at edge N, the step runs as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - N
     - ``arr_shift_req`` sampled high by the capture flop at the north edge
   * - N+1
     - sequencer's operation register launches slot 0 (write of row ``t`` at ``w``)
   * - N+2
     - slices sample slot 0, sequencer launches slot 1 (entry 0)
   * - N+3
     - history macros write row ``t``, slices sample slot 1
   * - N+4
     - history macros capture the read address of entry 0
   * - N+5
     - 1,280 read bits registered
   * - N+6
     - mask of entry 0 in the mask register, ``arr_valid`` = 1
   * - N+6+e
     - mask of entry ``e``
   * - N+36
     - mask of entry 30, the last of the step

The first mask is at the port 6 cycles after the sampling edge, and at most 7 cycles after the request rises at the pin, within the limit of 8 cycles. The read of entry 0 captures its address at N+4, one edge after the write of the same address at N+3, so it returns the new row. The 31 masks leave on consecutive cycles.

A rising edge of the sampled request is accepted if it comes 32 or more edges after the last accepted one, and is dropped with REQ_OVERRUN if it comes 31 or fewer edges after it. The spacing is measured between sampling edges, not from the start of a step. A request accepted at N+32 launches its slot 0 at N+33, directly after slot 31 of the step before, so steps at the minimum spacing never overlap.

Flow control by row buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has two row buffers, and the sequencer keeps a two-entry queue of the rows in flight or complete, each tagged with its first-row flag and whether it was cut short. The gearbox starts a row only into a buffer that the queue holds free, so no slice ever receives more rows than it has buffers. The latency from the gearbox's output register to the row buffer is L = 7 cycles (corrector input register, four pipeline cycles, slice input register, load), so the sequencer knows the cycle when each row becomes complete. Slot 0 of every step writes the oldest complete row and frees its buffer, and writes a blank row only when no row is complete.

**Credit loop budget.** A buffer that step ``k`` frees must hold the next row but one in time for step ``k + 2``. The buffer is emptied when the history macros take its row at edge N+3. Let D be the cycles from that edge to the edge at which the next row's first chunk leaves the gearbox. That row's chunk 31 leaves 31 cycles later and is loaded L cycles after that, at N + 3 + D + 31 + L. Step ``k + 2`` is sampled no earlier than N+64, and the slices sample its slot 0 at N+66 at the earliest. The row must be loaded by then, so 3 + D + 31 + L <= 66, that is

``D + L <= 32``

With L = 7 the gearbox may take up to D = 25 cycles to start the next row. With requests every 32 cycles and rows back to back, each row then starts D cycles after the write that freed its buffer, and the gearbox never waits. The interface specification bounds when a started row is complete (Interface of tdi_feeder, section Array interface), and the RTL must meet that bound.

The buffer may be handed to the gearbox as soon as slot 0 is launched. The first chunk of the new row reaches the buffer L = 7 cycles after leaving the gearbox, which is after the history macros have taken the old row at N+3.

Fill count
~~~~~~~~~~

The fill count gives the number of rows written since the first row of the latest stripe, the current step's row included. Writing a stripe's first row sets it to 1, every later write adds 1, and it saturates at 63. A core reset clears it. An entry whose row lies before the stripe (``2e`` not less than the count) gives an all-zero mask with ``arr_valid`` = 1, so after a reset or at a stripe start the array sees no stale history. Once the count reaches 61 every entry is in use, since the oldest row read is ``t - 60``.


Control and errors
------------------

Software controls the feeder over APB3. The register map and the outcome of every access are given in the interface specification. Every access to a core-side register crosses to ``clk`` through one request and acknowledge bridge, whose address and data are held stable while the request is high, so a command and its fields always arrive together.

A stripe is a fixed number of rows with one coefficient set. One write of ``STRIPE`` gives the row count and the set and starts the stripe. The gearbox then takes exactly that many rows from the link, and the stripe is active until its last row has been written to the history. The stripe's first row sets the fill count to 1 when it is written. After the last row, steps write blank rows and the masks empty out over the next 61 steps. A new stripe whose first row is written sooner cuts the old stripe's tail short.

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - Request with no complete row
     - Slot 0 writes a blank row and ``w`` still advances. UNDERRUN is set only if the active stripe's first row has been written and its last row has not. After a link reset the last row is the last one that the gearbox started.
   * - Request 31 or fewer cycles after the last accepted one
     - Dropped, and REQ_OVERRUN is set. A request held high counts once.
   * - ``STRIPE`` write while a stripe is active, or with ROWS = 0
     - Completes with ``pslverr`` and changes nothing.
   * - Coefficient access while a stripe is active
     - Completes with ``pslverr`` and changes nothing, because the coefficient memories are read in every cycle of a stripe.
   * - Coefficient write with no stripe active
     - Read-modify-write of the memory word, so that one APB word can be written alone. Coefficients can be read back.
   * - Disable-map read or write, with or without a stripe
     - Accepted whenever the core is out of reset. A write takes effect in the cycle after it lands. Masks of a step in progress may show either map, and this order is free. Every step sampled after the write has landed uses the new map in full.
   * - Core reset alone
     - Partitions, sequencer, gearbox, fill count, both FIFO pointers (the FIFO is emptied) and the bridge's core side are reset, and any stripe ends. Coefficients, the disable map and the history contents are kept. ``link_ready`` is 0 and CORE_RESET is set. An access to a core-side register that completes later than 4 ``pclk`` cycles after ``rst_n`` falls, and before the APB side has seen the release, completes with ``pslverr``.
   * - Link reset alone
     - The input register, word count and FIFO write side are reset, and through the ``clk`` synchronizer the read side too. A row that the gearbox has started is finished with zero chunks and written as a blank row. The stripe ends, and stays active until every row that the gearbox had started, the cut row included, has been written. Rows already complete in the row buffers are still written by the following steps, the rows left to take are cleared and the gearbox takes no further row. LINK_RESET is set. The gearbox resumes at the next row-start mark when a new stripe starts.
   * - APB reset alone
     - APB registers and both sides of the bridge are reset, and a transfer in flight is dropped. ``pready`` stays 0 until the APB side's reset is released. Coefficients, the disable map and the stripe are kept.

**Disable-map writes during a stripe.** A pixel whose blanker fails during a stripe must be masked from the following steps on, and a stripe can carry up to 65,535 rows, so ending it is no remedy. Coefficient accesses stay refused, because both coefficient memories are read in every cycle of a stripe. The disable map is held in flops in each slice and read by the threshold unit alone, so a write needs no free cycle. Until release 1.2 a disable-map access during a stripe was refused like a coefficient access. Release 1.3 accepts it, and that change to ``core_registers`` is the one change made after RTL freeze.

The core registers take a disable-map command at a ``clk`` edge ``I``. The slice's input registers take it at ``I + 1``, and the map word is loaded at edge ``L = I + 2``, where the write lands. ``command_done`` rises at ``I + 3``, so the write has landed before ``pready`` rises. The mask register of entry ``e`` of a step whose request is first sampled at edge ``N`` loads at edge ``N + 6 + e`` from the map as it stands before that edge. Entry ``e`` therefore shows the new word when ``N + 6 + e > L``, and every step whose request is first sampled at edge ``L - 5`` or later uses the new map in all 31 masks. Each of the step's masks shows exactly one version of the 32 columns that the word holds, which the interface specification's bit-by-bit rule includes.

**Why a link reset ends the stripe.** A link reset empties the FIFO, and any rows in it are lost. Take a stripe of 100 rows with the array paused, rows 1 and 2 in the row buffers and the FIFO holding row 3 and part of row 4. After the reset the source resumes with row 4, so only 99 rows will ever arrive. A stripe that stayed active would wait for ever for its 100th row, and every later stripe start and coefficient access would fail. Ending the stripe keeps the rows that are whole, writes the cut row blank and lets software start again.

**Emptying the FIFO after a link reset.** The write side must not clear its pointer on its own. If the cleared write pointer reached the read side before the reset did, a FIFO holding no word (both pointers at 19, say) would look as if it held words, and a stale word would complete a row. The write pointer is therefore held until the read side has acknowledged the reset through the synchronizers, and only then are both pointers set equal. ``link_ready`` stays 0 meanwhile and rises within the 40 ``link_clk`` cycles that the interface specification allows.


Floorplan
---------

Partition outlines
~~~~~~~~~~~~~~~~~~

Utilization counts standard cells, taps and macros over the core area, as OpenROAD reports it, and must be 54% in both partitions on the final layout. The outlines of the first pass were sized from the first synthesis with the scan swap and an allowance of 15% for the tree and repair (run record "First synthesis", section Partition outlines). At RTL freeze they were fixed at 54% of the final area of run 13, and the table gives that derivation and the final layout of release 1.1 (run 18, ``make partition-area``). Each core keeps a margin of 1.08 um to its die, and its sides are whole numbers of sites (0.054 um) and rows (0.27 um).

.. list-table::
   :header-rows: 1

   * - Item
     - ``tdi_slice``
     - ``dose_corrector``
   * - macros
     - 5 x 33.25 x 46.8 = 7,781 um\ :sup:`2`
     - 2 x 1,556 = 3,112 um\ :sup:`2`
   * - cells, taps and macros, run 13
     - 10,798 um\ :sup:`2`
     - 5,131 um\ :sup:`2`
   * - core at 54% of run 13
     - 109.35 x 183.06 um
     - 195.48 x 48.60 um
   * - die
     - 111.51 x 185.22 um (20,653.9 um\ :sup:`2`)
     - 197.64 x 50.76 um (10,032.2 um\ :sup:`2`)
   * - cells, taps and macros, run 18
     - 10,869 um\ :sup:`2` (54.30%)
     - 5,101 um\ :sup:`2` (53.69%)

The slice's width holds two columns of history macros (2 x 33.25 um) and the channel of comparators between them, and its height a stack of three macros (3 x 46.8 = 140.4 um) with the band above for the mask registers. The corrector keeps the height of one macro with its halos.

Top level
~~~~~~~~~

The four slices stand in a row along the north edge in slice order, with channels of 10 um between them. Their width sets the top's width, 4 x 111.51 + 3 x 10 = 476.04 um, plus about 5 um at each end for the west-edge pins and the corner, so the core is 486.00 um wide. Between the slices and the north edge lies a band of 14 rows (3.78 um, the slices' 2 um halo included) for the buffers of the 1,049 array ports, so that no array port is driven straight from a partition pin. The corrector stands under the slices with a 10 um channel between, centred on the middle of the core, and below it a band of about 9 um carries the clock entry and the wiring between the top's west and east halves. The core is therefore 3.78 + 185.22 + 10 + 50.76 + 8.9 = 258.66 um tall, and the die of 488.16 by 260.82 um is 1.87:1 along the array. A 2:1 outline at this width would be 243 um tall and leave no band under the corrector.

.. list-table::
   :header-rows: 1

   * - Block
     - x (um)
     - y (um)
   * - ``u_slice_0``
     - 6.1 to 117.6
     - 70.7 to 256.0
   * - ``u_slice_1``
     - 127.6 to 239.1
     - 70.7 to 256.0
   * - ``u_slice_2``
     - 249.1 to 360.6
     - 70.7 to 256.0
   * - ``u_slice_3``
     - 370.6 to 482.1
     - 70.7 to 256.0
   * - ``u_corrector``
     - 145.3 to 342.9
     - 10.0 to 60.7
   * - row FIFO, link registers, gearbox, APB registers
     - west of the corrector
     - 1 to 61

A partition output drives its top-level net from inside the partition, through a cell that the top's repair cannot resize, and the top's timing view gives only its output slew. Every partition output whose slowest load comes within 20% of the 320 ps slew limit therefore gets a ``BUFx6f`` just outside its pin, at the tree's repair and again in the routed ECO (``flow/common/partition_outputs.tcl``). The corrector's coefficient read data, which cross about 70 um of the top, reached 347 ps without it.

The six FIFO macros stand in a row 16 um apart west of the corrector, with the link registers between them and the link pins. The coordinates are those of the flow's settings (``flow/tdi_feeder/settings.tcl`` and ``macros.tcl``), which govern where they differ.

Partitions route on M1 to M6 and bring their supply pins out on M6. The top routes signals on M1 to M7 and its grid on M8 and M9.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - top
     - north
     - ``arr_mask``, ``arr_entry`` and ``arr_valid`` above their slices in slice order (slice ``s``'s mask bits above its columns, bit 0 at the west), ``arr_shift_req`` at the middle of the edge
   * - top
     - south
     - ``link_data``, ``link_valid``, ``link_ready`` under the FIFO, west of the corrector (258 pins in about 110 um), ``link_clk`` and ``link_rst_n`` next to them, ``clk`` at the middle of the edge, ``rst_n`` next to it
   * - top
     - west
     - APB (``pclk``, ``presetn``, ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``), ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
   * - top
     - east
     - none (sibling feeder)
   * - ``tdi_slice``
     - north
     - ``mask_bits`` in bit order above the column each drives, ``mask_entry``, ``mask_valid``
   * - ``tdi_slice``
     - south
     - every other pin, ``clk`` at the middle of the edge
   * - ``dose_corrector``
     - south
     - ``pix_*``, coefficient port, ``busy``, ``scan_*``, ``rst_n``, ``clk`` at the middle of the edge
   * - ``dose_corrector``
     - north
     - ``out_data``, ``out_valid``, ``out_chunk``, the group of slice ``s`` nearest that slice

Macro placement
~~~~~~~~~~~~~~~

In a slice the five history macros stand in two columns, three at the west edge and two at the east, with their pin edges facing a central channel of 110 - 2 x 33.25 = 43.5 um. A macro's read data occupy the lowest 12.3 um of its pin edge, so the macros are flipped in y in turn to bring those groups to one height. Four of the five groups then meet in a band of 24.6 um at the middle of the stack. The fifth, at the foot of the west column, has its read register next to it and a full cycle to reach the comparators. The comparators sit in the channel next to the read groups and the mask registers between them and the north edge.

The corrector's two macros face each other across its centre, pins inward, memory A in the west half (slices 0 and 1) and memory B in the east half (slices 2 and 3). The stream enters on the south side and the four outputs leave on the north side.


Clock tree
----------

``clk`` enters at the middle of the south edge. Each of the five partition clock pins, which sit at the middle of each partition's south edge, has a feed of its own: a chain of ``BUFx12f`` repeaters about 60 um apart that starts at the clock pin, runs along the south edge, up a column clear of the corrector and along the channel under the slices, and ends next to the partition's pin. The top's own flops have an ordinary tree. The flops inside every partition and those of the top are then clocked at one time. That time is the latest of the partitions' pin arrivals plus their internal insertion, which is read from the partition's timing view. The top's tree is delayed at its root, and each feed is padded at its first repeater, until both reach it (``flow/common/partition_feeds.tcl``).

The flow keeps a register off the tree's trunk nets and splits any leaf whose registers spread more than 20 um, because either gave clock pins a slew over 60 ps at the typical corner. A register that the tree builder leaves alone on a branch more than 60 um from its driver moves to the nearest leaf under the same root, and the repeaters of that branch are removed. Clock nets are routed at the normal spacing.

After the tree is built, its leaves and clock gates are balanced by delay stages in front of the early ones. A partition with clock gates is balanced to the mean of its gated registers, whose trees are the deepest. The top has no clock gates, and its builder's tree drove 21 leaves from one buffer, which came about 30 ps after the rest, so the top is balanced to the 90th percentile of its registers rather than their mean.

On the routed layout, with the parasitics extracted for the hold ECO, each group is moved back to its time: the partition feeds and the top's root to the common time, and the SRAM taps to the register mean less the lead. A group is first brought to within one delay stage (about 22 ps at SS) before its time, and the buffer that drives its longest wire is then sized, from ``BUFx12f`` down to ``BUFx2``, which moves it by up to about 30 ps in steps of 2 to 7 ps (``flow/common/clock_trim.tcl``).

SRAM clock pins are on the register tree, not on a separate tree, and are taken from an early tap about 50 ps ahead of the flops that drive their inputs. The macros need 50 ps of hold time, which does not shrink at the fast corner, and a slice has 1,320 macro inputs (5 x (256 + 6 + 2)). Clocking the macro 50 ps early meets most of that hold time without hold cells. The paths into the macro lose the same 50 ps of setup, which they can afford because each runs from a register straight to the macro pins, with about 1000 - 50 - 30 - 1.1 x 50 = 865 ps for clock-to-output and wire. The read path gains 50 ps. The macro's clock-to-output is 218 ps in its typical view, 240 ps with the 10% derate, so the read register has about 1000 + 50 - 30 - 240 = 780 ps, less its setup time, for the wires. Both figures are estimates that rest on the typical-only macro view.

Insertion from the top's clock pin to every flop and SRAM clock pin is at most 595 ps at the slow corner. Skew across the whole ``clk`` domain, both levels together and the early SRAM taps included, is at most 100 ps. The early taps take 50 ps of that, so the flops of the domain must lie within a window of about 50 ps. Clock-pin slew at the typical corner is at most 60 ps. The split of the insertion between the top's trunk and each partition's own tree is part of the partition budgets.

A flat script of the project reads every level's final netlist and extracted parasitics and reports, at the slow and fast corners, the clock arrival at every partition clock pin, SRAM clock pin and array-port flop, with the largest insertion and the skew.


Power grid
----------

Each partition has M1 and M2 rails on the cell rows, vertical M5 straps and horizontal M6 straps. The M5 straps cross the macros' horizontal M4 supply pins and connect to them, and the partition's supply pins are its M6 straps. The top's mesh is on M8 (horizontal) and M9 (vertical), 2 um straps (the kit's widest) with one pair of VDD and VSS straps every 6.4 um on each layer. M6 and M8 are both horizontal, so they are joined by upright M7 straps of 0.544 um, one pair every 12.8 um, each under an M9 strap of its own net. The M7 straps cross the partitions' M6 pins and the M6 straps over the top's own cells. Each FIFO macro has a grid of its own over it, M5 straps every 1.08 um and M6 straps every 2.16 um on its M4 supply bars and a pair of M7 straps over its middle, because the analysis draws a macro's current from the middle of its bars, and a single M5 strap across the macro left 38.8 mV of drop there (``runs/top_power_grid.rst``).

Static drop is at most 3% of the supply on each rail in total. The drops of the two levels add, so the top's grid gets 2% and each partition 1%, which is 14 mV and 7 mV at the kit's nominal 0.7 V. A partition is analysed from its M6 supply pins. The requirements assume 4 mW for each ``fakeram7_64x256`` and 1 mW for each ``fakeregfile_32x46`` in this analysis. Sign-off adds that assumed power to the macro's own Liberty power rather than using it in place of it, which is the conservative reading, so its drop analysis draws about 6.8 mW for each history SRAM and about 5.8 mW for each FIFO macro (run 13). The grids are designed to meet their limits with those figures. The power of the standard cells comes from the sign-off workload.

The die's bump map belongs to the chip, so the top's analysis assumes a flip-chip array over the feeder: VDD and VSS bumps alternating on a 50 um grid, 10 by 5 sites at x = 25 to 475 um and y = 25 to 225 um, 25 of each net, with VDD at the south-west site. Each bump is taken as a 16 um pad that lands on every M9 strap of its own net under it, and each such strap is fed at the bump's centre and 7 um to either side along it. ``scripts/bump_sources.tcl`` writes these points from the top's grid into the sign-off configuration. At that pitch every point of the feeder lies within 50 um of a bump of each net, except near the corners of the die, where the distance grows to 80 um, and every partition lies under at least two bumps of each net, so a partition's M6 pins are fed from almost directly above. The array must be replaced by the chip's bump map at integration.


Budgets
-------

Mask outputs
~~~~~~~~~~~~

The array captures the masks on ``array_vclk``, whose edges reach the array's flops 450 ps late. The output delay of 650 ps is counted back from that capture. A mask launched by the ``clk`` edge at 0 is captured at 1000 + 450 = 1450 ps and must be at the pin 650 ps before, at 800 ps. Against the ``clk`` pin edge this is 200 ps before the next edge. Setup uncertainty takes 30 ps, and the late derate of 5% applies to the whole launch path, so

``1.05 x (launch insertion + clock-to-output + wire and buffer to the pin) <= 1000 + 450 - 650 - 30 = 770 ps``

and the launch path may take at most 770 / 1.05 = 733 ps at SS. The mask registers' clock-to-output at SS is about 90 ps and the output buffer with its 10 fF load about 50 ps (estimates from the kit's SS tables for ``DFFHQNx1`` and ``BUFx4``), so the mask registers must sit at an insertion of about 590 ps or less. The minimum output delay is also 650 ps, so hold at the mask pins needs only an arrival later than 450 + 10 - 650 = -190 ps and never binds.

Request input
~~~~~~~~~~~~~

``arr_shift_req`` is launched by the array on ``array_vclk`` and arrives 450 + 650 = 1,100 ps after the launching edge, which is 100 ps after the next ``clk`` edge at the pin. That edge still captures it, because it reaches the capture flop only after the tree's insertion delay. Setup at the capture flop needs

``1000 + 0.95 x insertion >= 1100 + 30 + setup + 1.05 x input path``

so the capture flop must not be clocked early. With a setup time of about 15 ps and an input path of about 60 ps (buffer and wire from the pin, estimates), its insertion must be at least about 220 ps at SS and about 180 ps at FF. Hold needs the arrival of 1,100 ps to come after the launching edge's own arrival at the flop plus the hold time and 10 ps, which holds for any insertion under about 1,080 ps.

In ``shift`` the request counts from the mean clock arrival with no minimum delay, like every other port, so hold binds there instead. The capture flop hangs on a tap of its own that leads the mean of the top's registers by 40 ps at SS. The tap's wire runs about 275 um from the tree to the north edge and shrinks little at FF, where the lead falls to about 10 ps. The ECO's shift pass gives the path delay cells one at a time, the smallest that restores its hold margin, within the ``func`` setup slack that the path keeps above 15 ps (``eco_guarded_slack`` in the flow's settings).

Link, APB and scan ports
~~~~~~~~~~~~~~~~~~~~~~~~

These ports count from the mean clock arrival at their registers, and each delay is applied as both maximum and minimum.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay
     - Path budget at SS
   * - ``link_data``, ``link_valid`` (in)
     - 530 ps of 1,333 ps
     - (1333 - 530 - 30) / 1.05 = 736 ps, less the register's setup
   * - ``link_ready`` (out)
     - 530 ps of 1,333 ps
     - (1333 - 530 - 30) / 1.05 = 736 ps for clock-to-output and wire
   * - APB inputs and outputs
     - 5 ns of 10 ns
     - (10000 - 5000 - 30) / 1.05 = 4,733 ps
   * - scan and shift ports (shift mode)
     - 0 to 50% of 10 ns
     - (10000 - 5000 - 30) / 1.05 = 4,733 ps

In ``shift`` mode the array ports are timed against ``clk`` with the same half-period delay, so no port is left unconstrained in either mode. The minimum delay of 0 on the shift ports gives the only top-level port hold checks that can need hold cells.

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, so a top-level wire between two partitions has a whole cycle less the two registers' own delays. The figures for each partition port, derived from the top floorplan, are given in the partition budgets.

Area, hold cells and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Measured by
   * - cells
     - 109,000 planned in all, each level held to its own figure
     - ``signoff`` size check per level, own count for the total
   * - hold buffers
     - under 10% of standard-cell area, at every level and flat, counted by level and by cause (SRAM inputs, partition ports, scan shift)
     - own script
   * - SLVT cells
     - at most 25% of cells at every level
     - own script
   * - channels between partitions
     - at most 12 um
     - own floorplan check
   * - insertion and skew
     - 595 ps and 100 ps, flat, both corners
     - own flat script
   * - static drop
     - 2% top, 1% partition
     - ``signoff`` ir check

LVT is the base threshold voltage, with no limit on its share. SLVT is used only where a path needs it. On the estimated slice area of 2,400 um\ :sup:`2`, the hold-buffer limit is about 240 um\ :sup:`2`, some 4,000 of the smallest buffer cells.


Verification
------------

The specification and a reference model come before the RTL. The model computes, from the stimulus of a run, every mask that the feeder must present and the state of its status flags and counters. The self-checking top-level testbench is written from the specification independently of the RTL. It drives the three clocks at their periods and checks every mask against the model.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``test=workload``
     - a stripe with the link at full rate and again at 20 words in 24 ``link_clk`` cycles, requests exactly every 32 cycles. UNDERRUN and REQ_OVERRUN must stay clear. It prints ``FIGURE cycles_per_row`` (core cycles between the first and last image-row writes over the rows between them) and ``FIGURE mask_latency_cycles`` (the longest delay from a request to its first mask), and gives the activity for power.
   * - ``test=spacing``
     - requests 31 and 32 cycles apart, and a request held high
   * - ``test=stripes``
     - back-to-back stripes with the array stepping, a stripe after a pause, a stripe start that changes the set, a stripe longer than 64 rows, a new stripe that cuts the old one's tail
   * - ``test=underrun``
     - requests with no complete row, inside and outside a stripe, then rows
   * - ``test=access``
     - every register, the error cases, a coefficient read-modify-write, a disable-map write during a flush step. During a stripe with the link at full rate and requests every 32 cycles, disable-map writes to every slice, each checked exactly in the masks of every step sampled after the write completes and under the either-map rule in the step in progress, disable-map reads, and a coefficient read and write that must fail and change nothing
   * - ``test=core_reset``
     - a core reset alone in the middle of a row with the link streaming, checking the kept disable map, the ended stripe and exact rows after restart, accesses during the reset and in the first cycle after it. After a reset of 80 ns, requests sampled at the first and third ``clk`` edges after ``rst_n`` rises must be ignored and one at the fifth must start a step.
   * - ``test=link_reset``
     - a link reset alone in the middle of a row, with a cut row followed by a good row, and with an empty FIFO while the gearbox waits for a row's last word
   * - ``test=apb_reset``
     - an APB reset alone during a transfer, and an access in the first cycle after it. After a reset of 80 ns, an access is presented at once, and ``pready`` must stay 0 through the fourth ``pclk`` edge after ``presetn`` rises.
   * - ``test=resets``
     - all three resets together at 80 ns from a random point of a stripe, and again longer, then each reset alone at 80 ns from a random point of a stripe. Seed 1 adds the APB and the core reset at 80 ns in each ``pclk`` cycle of a bridge transfer, and seed 2 the core and the link reset at 80 ns in each of the eight ``clk`` cycles after a word crosses the link.

Every run starts with all three resets held low together for 80 ns from the simulator's start state, which in the gate-level runs of sign-off is random or all ones. The edges that ``test=core_reset`` and ``test=apb_reset`` check after a release are those of the interface specification, section Resets. A request sampled at the fourth ``clk`` edge is not checked, because it may start a step or be ignored.

The goals ``bench_cycles_per_row`` (at most 32.0) and ``bench_mask_latency_cycles`` (at most 8) are read from the workload's figures.

The disable-map writes during a stripe in ``test=access`` have known limits. At the ports the bench bounds the landing of a write only by its completion, about 35 ns later, so a map applied up to 40 cycles late would still pass, and the edge given under Control and errors is met by construction, not by a test. With a 10 ns ``pclk`` against a 32-cycle step, the step in progress first shows a new word at odd entries only. Only columns with a loaded coefficient can show a mask bit, so a word has few visible bits, and the test fails if its writes change no mask bit at all. The read data of a refused coefficient read is not checked, and that a refused write changes nothing is checked on one coefficient word.

Sign-off runs the testbench on the RTL and on the synthesized and final netlists, measures line, branch and toggle coverage, and plants mutants, which the testbench must catch. It proves the final netlist equal to the synthesized one and to the RTL, and checks every clock-domain crossing and asynchronous input against its listed scheme. That check is the only cover for the reset race described under Resets, which no simulation can show.

The project's own scripts cover the rest:

* a scan shift simulation through every chain at every level,
* a short four-state simulation (Icarus) in which no control output is unknown after reset,
* flat timing of both levels with extracted parasitics at both corners, with the clock arrival report,
* the hold-buffer count by level and by cause,
* the SLVT share,
* the floorplan check of utilization, keep-outs, pin edges, macro orientation, scan chains, routing layers and channel widths.

Every fault found by the design review is listed, with its covering run, in the design review table.

Partition testbenches
~~~~~~~~~~~~~~~~~~~~~

Each partition also has a testbench at its own ports, written from Partition interfaces with a model of its own. They drive cases that the top never creates but the partition interface defines, and sign-off counts them in the coverage and mutant checks of the partition's level (``[[extra_bench]]``), though not at a release.

.. list-table::
   :header-rows: 1

   * - Bench and run
     - Content
   * - ``tdi_slice_tb``, ``test=refill``
     - rows on consecutive cycles, each buffer written to the history in the slot in which chunk ``k`` of its next row arrives, for every ``k`` and both buffers. The history must hold the new chunks 0 to ``k - 1`` and the old chunks ``k`` to 31. The other 31 slots read the row before back with entries 0 to 30, and every mask is checked.
   * - ``tdi_slice_tb``, ``test=traffic``
     - rows with random gaps, writes of either buffer at any time, blank writes and reads, disable-map writes and ``cfg_rdata`` among the masks, checked at every edge, held values included
   * - ``dose_corrector_tb``, ``test=access``
     - every coefficient word written and read back, then random reads and read-modify-writes. The access fields are changed in the cycle after ``coef_req``, ``busy`` is checked, and ``coef_rdata`` must keep its value until the next request while chunks pass.
   * - ``dose_corrector_tb``, ``test=stream``
     - rows of both sets with and without gaps, corner gains and offsets, then rewritten coefficients and more rows. Every corrected pixel, ``out_valid`` and ``out_chunk`` copy is checked four cycles after its input edge.

Mutants
~~~~~~~

Sign-off plants mutants at each level (``signoff run signoff/LEVEL.toml --only bench,mutants``). A mutant that survives gets a test that kills it, or, where no test at the ports of its level can tell it from the design, a reason below. The partition testbenches and the reset checks above were added for the survivors of the first runs. Both runs drew the same mutants.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivors before
     - Survivors after
     - Caught after, of 50
   * - ``tdi_slice``
     - 3
     - 0
     - 50 (47 by the top-level testbench alone)
   * - ``dose_corrector``
     - 9
     - 5
     - 45 (41 by the top-level testbench alone)
   * - ``tdi_feeder``
     - 6
     - 7
     - 43

At ``tdi_feeder`` the reset check kills one survivor. Two mutants that no input can tell from the design count as survivors, because the equivalence proof does not finish on the whole top: one that an earlier run had proved equivalent, and one in the gearbox's span test that run 28 drew first. The figures after are run 28's. The top's mutants check on a4726b3, and those of runs 29 and 30 on release 1.3's RTL, drew the same 50 with the same verdicts. Every survivor is listed below with the run that kills it or the reason that none can.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Level
     - Mutant
     - Killed by, or reason
   * - ``tdi_slice``
     - clock of one row-buffer group's clock gate inverted
     - ``tdi_slice_tb test=refill``
   * - ``tdi_slice``
     - ``in_chunk_q == CHUNK`` stuck at 1 in one group's load enable, and one bit of it stuck at 1
     - ``tdi_slice_tb test=refill``
   * - ``dose_corrector``
     - hold condition of ``coef_wdata_q`` inverted or stuck at 0, ``read_pending`` stuck at 0 in the hold of ``coef_addr_q``
     - ``dose_corrector_tb test=stream`` and ``test=access``
   * - ``dose_corrector``
     - ``coef_rdata`` loaded in every cycle
     - ``dose_corrector_tb test=stream`` and ``test=access``
   * - ``dose_corrector``
     - ``ce_a`` or ``ce_b`` held at 1
     - Reason. An idle memory then reads the pixel address, which changes ``out_data`` only while ``out_valid`` is 0, where Partition interfaces leaves it undefined and no slice loads it. The read data of an access is taken before the extra read arrives. Only power changes.
   * - ``dose_corrector``
     - ``coef_addr_q[8]`` dropped from ``we_a``
     - Reason. A write enable without the chip enable does nothing, and ``ce_a`` is high in a write-back to memory B only if a chunk is in the input register. Partition interfaces gives no outcome for a chunk during an access, and the top sends none, because accesses are refused while a stripe is active.
   * - ``dose_corrector``
     - ``!word_ready`` dropped from ``start``
     - Reason. It matters only for a request while an access is in flight, which the partition interface forbids (``coef_req`` only after ``busy`` has fallen).
   * - ``tdi_feeder``
     - first stage of ``u_core_reset`` stuck at 1
     - ``test=core_reset``: the request sampled at the third edge after the release starts a step.
   * - ``tdi_feeder``
     - clock of one row-buffer group's clock gate inverted in ``u_slice_3``
     - Reason at this level. The group takes the same chunk half a cycle early. The top writes a buffer at least one edge after its chunk 31 is loaded, and the next row's first chunk reaches the buffer several cycles after the write (Partition interfaces, Top-level timing), so the early load is never seen. Killed at the ``tdi_slice`` level.
   * - ``tdi_feeder``
     - ``in_valid_q`` stuck at 1 in the load enable of group 4 of buffer 1 in ``u_slice_3``
     - Reason at this level. In a gap between chunks the gearbox holds its chunk and index and the corrector holds its read data, so the stream repeats the last chunk and the group takes the value it already holds. A proof in an earlier run found it equivalent.
   * - ``tdi_feeder``
     - ``entry_valid[0]`` stuck at 1 in the sequencer's ``head_ready``
     - Reason. ``entry_done[0]`` is 1 only while ``entry_valid[0]`` is 1: a core reset clears both, an entry is marked done only while it is valid, a push clears done, and a pop moves both bits of entry 1 together.
   * - ``tdi_feeder``
     - response registers of ``apb_bridge`` loaded in every cycle
     - Reason. ``command_result`` and ``command_error`` change only while a command is in progress, and hold from the edge at which ``command_done`` rises until the next command, which needs a new request. ``ack`` rises at the edge at which both versions load that value, and the APB side reads the response only after ``ack``.
   * - ``tdi_feeder``
     - ``request_write`` of ``apb_slave`` inverted
     - Reason. The mutated register also feeds its inverted value back while it holds, so it toggles in every ``pclk`` cycle. The core side takes the fields about three ``clk`` cycles after the request rises, always within the ``pclk`` cycle in which the toggled value equals ``pwrite``. A later take would need a core reset shorter than 80 ns.
   * - ``tdi_feeder``
     - ``u_gearbox.position[0]`` inverted in ``position > LAST_INSIDE`` (``u_gearbox.spans``, ``rtl/gearbox.v`` line 66)
     - Reason. At 256 columns ``position`` has four bits and ``LAST_INSIDE`` is 3, so ``position > 3`` is ``position[3] | position[2]``. Bit 0 never enters the result, and ``spans`` keeps its value in every state. The proof for it stops at its 20 s CPU limit on the whole top without a result.


Risks
-----

.. list-table::
   :header-rows: 1

   * - Risk
     - Mitigation
   * - 1,280 read bits per cycle into 256 comparators
     - read groups face one channel at one height, and the read data are registered before the comparators
   * - mask ports have 733 ps of launch path at SS
     - mask registers next to the north edge with their pins above them, and an insertion at those registers at the low end of the tree
   * - macro clock pins against flop insertion
     - macros on the register tree with an early tap, hold repair at macro inputs, flat timing of both levels
   * - corrector streams and request fanout cross the top
     - registered at both ends, corrector centred under the slices
