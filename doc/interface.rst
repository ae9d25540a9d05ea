Interface of tdi_feeder
=======================

The feeder receives image rows on the data link, corrects them with each column's gain and offset, keeps the last 64 corrected rows, and returns 31 exposure masks to the pixel array after every row-shift request. This document gives everything that can be seen at the ports of ``tdi_feeder`` and at its registers. The figures are for ``SLICE_COLUMNS`` = 256, the value that the design is built with. Where a figure depends on the parameter, the formula is given in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``link_clk``
     - in
     - 1
     -
     - data link clock, 750 MHz
   * - ``link_rst_n``
     - in
     - 1
     - async
     - link reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``link_data``
     - in
     - 256
     - ``link_clk``
     - image word
   * - ``link_valid``
     - in
     - 1
     - ``link_clk``
     - ``link_data`` holds a word
   * - ``link_ready``
     - out
     - 1
     - ``link_clk``
     - the feeder accepts a word at the next edge
   * - ``arr_shift_req``
     - in
     - 1
     - ``clk``
     - row-shift request from the array
   * - ``arr_mask``
     - out
     - 1024
     - ``clk``
     - mask of slice ``s`` in bits ``256s+255:256s``
   * - ``arr_entry``
     - out
     - 20
     - ``clk``
     - entry index of slice ``s`` in bits ``5s+4:5s``
   * - ``arr_valid``
     - out
     - 4
     - ``clk``
     - slice ``s`` presents a mask
   * - ``paddr``
     - in
     - 13
     - ``pclk``
     - byte address, word aligned
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - transfer completes
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - transfer completes with an error
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - shift
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 22
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 22
     - shift
     - chain outputs

The three clocks are asynchronous to each other. Every output is driven by a register, and every input is sampled by a register, except that ``arr_mask``, ``arr_entry`` and ``arr_valid`` come straight from registers inside the slices.

Scan chains never cross a clock domain. The chains are numbered as follows.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chains of
     - Clock
   * - ``4s+3:4s``
     - slice ``s``
     - ``clk``
   * - ``17:16``
     - dose corrector
     - ``clk``
   * - ``19:18``
     - top level
     - ``clk``
   * - ``20``
     - top level
     - ``link_clk``
   * - ``21``
     - top level
     - ``pclk``

Resets
------

Each reset is asserted asynchronously and released synchronously to its own clock. Every reset must be held low for at least 80 ns. That covers eight ``pclk`` cycles, so that each of the other domains sees it through its synchronizers, and every handshake between the clocks can be cleared. All three resets may be asserted together, in any order, and released in any order. Until every reset has been released once, only ``pready`` and ``link_ready`` are defined. ``pready`` is 0 until ``presetn`` has been released, and ``link_ready`` until ``rst_n`` and ``link_rst_n`` have been released, as given below.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it keeps
   * - ``rst_n`` alone
     - the slices' row-buffer fill state (row-buffer contents are discarded, not cleared) and mask pipelines (``arr_mask`` and ``arr_entry`` keep their values), the corrector pipeline, the sequencer, the gearbox, the fill count, the row FIFO (it is emptied), the core side of the APB bridge, ``STATUS``, ``STRIPE``, ``ROW_COUNT`` and ``STEP_COUNT``. Any stripe ends.
     - the coefficients, the disable map and the row history contents. ``RESET_FLAGS.CORE_RESET`` is set.
   * - ``link_rst_n`` alone
     - the FIFO write side, the link word count and the FIFO contents. A row that the gearbox has started is finished with zero pixels and written as a blank row. The stripe ends: rows already complete in the row buffers are still written by the following steps, and the gearbox takes no further row. ``STATUS.LINK_RESET`` is set.
     - everything in the core and APB domains
   * - ``presetn`` alone
     - the APB registers and both sides of the bridge. A transfer in flight is dropped. ``RESET_FLAGS`` is cleared.
     - the coefficients, the disable map, the stripe and everything else in the core domain

After a core reset that overlaps a link reset, ``STATUS.LINK_RESET`` may be set or clear.

Port behaviour during and after a reset:

* ``link_ready`` falls within 10 ns of ``link_rst_n`` or ``rst_n`` falling, because each reset reaches its logic through synchronizers. It stays 0 until the row FIFO has been emptied after the later of the two releases, and rises within 40 ``link_clk`` cycles of the last release.
* ``pready`` falls within 3 ``pclk`` cycles of ``presetn`` falling. After ``presetn`` rises it stays 0 through the fourth ``pclk`` edge, and from the fifth edge on every transfer is handled as usual, also one whose setup phase came earlier.
* While the core is in reset, and until the APB side has seen its release (at most 4 ``pclk`` cycles after ``rst_n`` rises), every access to a core-side register completes with ``pslverr`` = 1, changes nothing and reads 0. A transfer that completes within 4 ``pclk`` cycles of ``rst_n`` falling may complete normally, with the outcome of its access before the reset. Accesses to ``RESET_FLAGS`` complete normally.
* ``arr_valid`` is 0 from the first ``clk`` edge at which the core reset is seen (at most 4 cycles after ``rst_n`` falls) until the first step after the release. A request that arrives during a core reset is ignored, and so is one sampled at any of the first three ``clk`` edges after ``rst_n`` rises. A request sampled at the fourth edge may start a step or be ignored, and one sampled at the fifth edge or later is handled as usual.

The figures in ns assume every clock at its functional period. Where ``link_clk`` or ``pclk`` runs slower, they grow by the same ratio, the larger one if both do.

Data link
---------

A word is transferred on a rising edge of ``link_clk`` at which ``link_valid`` and ``link_ready`` are both 1. ``link_ready`` may fall or rise at any edge. The source must hold ``link_data`` and ``link_valid`` until the word is transferred.

A row is 1,024 gray levels of 5 bits (0 to 31), sent as 20 words. There is no row marker. The feeder counts transferred words from the release of the link reset, and word ``20m`` is the first word of a row, for every whole number ``m``. A source that stops in the middle of a row must resume with the next word of that row.

The row is a string of 5,120 bits. Bit ``b`` of word ``i`` (``0 <= i < 20``) is bit ``p = 256i + b`` of the string. The string is cut into 32 chunks of 160 bits and each chunk into 32 pixels of 5 bits, lowest bits first, so bit ``p`` is bit ``p mod 5`` of pixel ``j = (p mod 160) div 5`` of chunk ``k = p div 160``. Pixel ``j`` of chunk ``k`` is the gray level of column

``c = 256 (j div 8) + 8k + (j mod 8)``

so each chunk carries eight adjacent columns of every slice. This interleaved order belongs to the link's definition because the feeder regroups a row at one chunk per cycle and cannot reorder it.

The row FIFO holds 32 words. With the gearbox stalled, ``link_ready`` falls early enough that no word is lost, and the link stalls. Words sent while no stripe takes rows wait in the FIFO and the gearbox, which hold 36 words together, and the link then stalls.

Array interface
---------------

``arr_shift_req`` is sampled on every rising edge of ``clk``. A rising edge of the sampled value (1 at this edge, 0 at the previous one) is a request. A request 32 or more cycles after the last accepted request is accepted and starts a step. A request 31 or fewer cycles after the last accepted one is dropped and sets ``STATUS.REQ_OVERRUN``. The first request after a core reset is always accepted. A request held high is one request.

Each accepted request starts a step of 32 slots. If the request is first sampled high at edge ``N``, slice ``s`` presents the masks for entries 0 to 30 after edges ``N+6`` to ``N+36``, one per cycle with ``arr_valid[s]`` = 1 and ``arr_entry[5s+4:5s]`` = the entry index. The mask latency is therefore 6 cycles from the sampling edge, and at most 7 cycles from the rise of ``arr_shift_req`` at the pin. The four slices present the same entry in the same cycle. At every other edge ``arr_valid`` is 0, and ``arr_mask`` and ``arr_entry`` keep their last values.

Every step first writes one row to the history, then reads 31 rows from it. The row written is the oldest image row that is complete in the row buffers, or a blank row (every gray level 0) when none is complete. Let row ``t`` be the row written by this step, and row ``t - i`` the one written ``i`` steps earlier, blank rows included. Bit ``c`` of the mask of slice ``s`` for entry ``e`` is 1 exactly when all of these hold:

* the corrected gray level of column ``256s + c`` in row ``t - 2e`` is greater than ``e``,
* bit ``256s + c`` of the disable map is 0,
* ``2e`` is less than the fill count.

The fill count is the number of rows written since the first row of the latest stripe, the current step's row included, and stops at 63. Writing a stripe's first row sets it to 1. A core reset sets it to 0, so no mask shows a row from before a reset or from before the stripe.

The feeder holds up to two rows in its row buffers. It starts a row of the active stripe when the row's first word is in the FIFO and a row buffer is free, and a step frees the buffer whose row it writes. A started row is complete 48 ``clk`` cycles after the latest of its last word's transfer on the link, the completion of the ``STRIPE`` write that started its stripe and the edge that sampled the request of the step that freed its buffer, or 32 cycles after the row before it in the stripe is complete, if that is later. A step whose request is sampled after that writes the row. A step whose request is sampled earlier may write the row or a blank row. With the link at full rate or at 20 words in 24 ``link_clk`` cycles, and requests every 32 cycles, every step of a stripe after its first row finds a complete row.

Correction
----------

Every column ``c`` has a 16-bit coefficient in each of two sets. Bits ``9:0`` are an unsigned gain, in which 512 means 1.0, and bits ``15:10`` a two's-complement offset. The corrected gray level of a pixel with gray level ``g`` is

``clamp(((g * gain + 256) >> 9) + offset, 0, 31)``

Each row is corrected with the set that its stripe names. The coefficients have no reset and are undefined until written.

Stripes
-------

A stripe is a fixed number of rows, exposed with one coefficient set. Writing ``STRIPE`` with no stripe active starts one. The feeder then takes exactly ``STRIPE.ROWS`` rows from the link, in the order received, and takes no more until the next stripe starts. Rows that arrive while no stripe takes rows wait in the FIFO and the gearbox, which hold 36 words together, and the link then stalls. The stripe is active (``STATUS.ACTIVE`` = 1) from the write until its last row has been written to the history. After a link reset the stripe stays active until every row that the gearbox had started, the cut row included, has been written.

Steps continue between stripes and write blank rows, so the masks of a stripe empty out over the following 61 steps. If a new stripe's first row is written before that, it sets the fill count to 1 and the old stripe's remaining rows are no longer read.

``STATUS.UNDERRUN`` is set by a step that writes a blank row after the active stripe's first row has been written and before its last row has been written. After a link reset the last row is the last one that the gearbox started, and the write of the cut row does not set UNDERRUN.

Registers
---------

Registers are 32 bits wide. ``paddr`` is a byte address and bits ``1:0`` are ignored. Every transfer takes at least two and at most eight ``pclk`` cycles in the access phase, with ``clk`` at its functional period, because core-side registers are reached through a request and acknowledge bridge to ``clk``. For a transfer that waits across the release of ``presetn``, the cycles count from the fifth ``pclk`` edge after it (Resets). A write takes effect in the core domain before ``pready`` rises. Bits not listed read 0 and ignore writes. An address not listed reads 0, ignores writes and completes without error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Access
     - Description
   * - ``0x0000``
     - ``STRIPE``
     - core
     - RW
     - ``15:0`` ROWS, ``16`` SET. A write starts a stripe of ROWS rows with coefficient set SET. A read returns the fields of the latest stripe started.
   * - ``0x0004``
     - ``STATUS``
     - core
     - RO, W1C
     - ``0`` ACTIVE (RO), ``1`` UNDERRUN, ``2`` REQ_OVERRUN, ``3`` LINK_RESET. Writing 1 to a flag clears it.
   * - ``0x0008``
     - ``RESET_FLAGS``
     - APB
     - W1C
     - ``0`` CORE_RESET, set by every core reset and held set until the APB side has seen its release
   * - ``0x000C``
     - ``ROWS_LEFT``
     - core
     - RO
     - ``15:0`` rows that the gearbox has still to take in the active stripe
   * - ``0x0010``
     - ``ROW_COUNT``
     - core
     - RO
     - ``31:0`` image rows written to the history since the core reset, wrapping. A row cut by a link reset is not counted.
   * - ``0x0014``
     - ``STEP_COUNT``
     - core
     - RO
     - ``31:0`` steps started since the core reset, wrapping
   * - ``0x0100`` to ``0x017C``
     - ``DISABLE[i]``
     - core
     - RW
     - word ``i`` holds columns ``32i`` to ``32i+31``, bit ``b`` for column ``32i+b``. A bit of 1 keeps the column's mask bit at 0. Words ``8s`` to ``8s+7`` belong to slice ``s``. No reset.
   * - ``0x1000`` to ``0x1FFC``
     - ``COEF[n]``
     - core
     - RW
     - word ``n`` (``0 <= n < 1024``) holds set ``n div 512``, columns ``2 (n mod 512)`` in bits ``15:0`` and ``2 (n mod 512) + 1`` in bits ``31:16``. No reset.

Errors and order
----------------

A transfer completes with ``pslverr`` = 1, changes nothing and reads 0 in these cases.

.. list-table::
   :header-rows: 1

   * - Access
     - Condition
   * - any core-side register
     - the core is in reset, or its release has not yet reached the APB side, except a transfer that completes within 4 ``pclk`` cycles of ``rst_n`` falling (Resets)
   * - write to ``STRIPE``
     - a stripe is active, or ROWS is 0
   * - read or write of ``COEF``
     - a stripe is active, because the coefficient memories are read in every cycle of a stripe

``DISABLE`` reads and writes are accepted whether or not a stripe is active, so that a pixel whose blanker fails during a stripe can be masked without ending the stripe. The disable map is held in registers and takes no memory cycle.

A coefficient write performs a read-modify-write of the memory word that holds 16 columns, so one APB word can be written alone. A disable-map write takes effect in the ``clk`` cycle after it lands, which is before ``pready`` rises. Every step whose request is first sampled at a ``clk`` edge after the ``pclk`` edge at which the write completes uses the new map in all 31 masks.

Where two events meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Events
     - Outcome
   * - disable-map write during a step, with or without a stripe active
     - masks of that step may show the old or the new map, bit by bit per entry. The order is free. Every later step shows the new map.
   * - coefficient access during a stripe
     - error, as above
   * - request during a step in progress
     - dropped, with REQ_OVERRUN
   * - a flag set by hardware in the cycle that a write of 1 clears it
     - the flag stays set
   * - stripe start write and the last row of the previous stripe
     - the write is accepted only once ``STATUS.ACTIVE`` reads 0
   * - core reset during an APB transfer to a core-side register
     - the transfer completes with ``pslverr`` = 1, except that one completing within 4 ``pclk`` cycles of ``rst_n`` falling may complete normally (Resets). A write may or may not have taken effect.
   * - stripe start write and a link reset
     - the order is free. A stripe that the core starts before it sees the link reset ends with it, and one started later, also while ``link_rst_n`` is low, takes its rows counted from the release.
   * - APB reset during a transfer
     - the transfer is dropped. A write may or may not have taken effect.
