Partition interfaces
====================

Both partitions are hardened once and placed by the top, ``tdi_slice`` four times and ``dose_corrector`` once. Every partition input is sampled by a register inside the partition at the next ``clk`` edge, and every partition output comes from a register, so a top-level wire between partitions has a full cycle. The partitions see only the synchronized core reset on ``rst_n``. Like every other input it is registered at the port, and the registered copy is used synchronously, so a partition's state is reset from the second edge at which ``rst_n`` is low. Cycle numbers below count ``clk`` edges.

tdi_slice
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock, synchronized core reset (active low, used synchronously)
   * - ``in_data``
     - in
     - 40
     - eight corrected pixels of one chunk, pixel ``i`` (column ``8k+i`` of the slice) in bits ``5i+4:5i``
   * - ``in_valid``
     - in
     - 1
     - ``in_data`` holds a chunk
   * - ``in_chunk``
     - in
     - 5
     - chunk index ``k``
   * - ``op_valid``
     - in
     - 1
     - an operation for this slot
   * - ``op_write``
     - in
     - 1
     - 1 for the write of slot 0, 0 for a read
   * - ``op_blank``
     - in
     - 1
     - write: write a blank row. Read: give an all-zero mask.
   * - ``op_addr``
     - in
     - 6
     - history address
   * - ``op_entry``
     - in
     - 5
     - read: entry index ``e``. Write: bit 0 names the row buffer to write from, the other bits are 0.
   * - ``cfg_write``
     - in
     - 1
     - write ``cfg_wdata`` to disable-map word ``cfg_addr``
   * - ``cfg_addr``
     - in
     - 3
     - disable-map word, bits ``32a+31:32a`` of the slice's 256 columns
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - disable-map word at the sampled ``cfg_addr``
   * - ``mask_bits``
     - out
     - 256
     - mask, bit ``c`` for column ``c`` of the slice
   * - ``mask_entry``
     - out
     - 5
     - entry index of the mask
   * - ``mask_valid``
     - out
     - 1
     - a mask is presented
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains, stitched after synthesis

Row fill. A row arrives as chunks 0 to 31 in order, on consecutive cycles unless the row FIFO runs short, in which case gaps of any length can occur. The chunk sampled at edge ``Q`` is loaded into the 40-bit group ``in_chunk`` of the fill buffer at edge ``Q+1``, through that group's clock gate. The fill buffer is buffer 0 after reset, and the slice switches to the other buffer after loading chunk 31. The top always sends whole rows, so the fill buffer of every slice alternates 0, 1, 0, 1 from the core reset on. A buffer whose last chunk was loaded at edge ``Q+1`` can be written to the history by an operation sampled at edge ``Q+1`` or later.

Write. An operation sampled at edge ``Q`` with ``op_write`` = 1 is captured by all five history SRAMs at edge ``Q+1`` at address ``op_addr``. The data are the row buffer that ``op_entry[0]`` names, or zero when ``op_blank`` = 1. The history holds one row per address, gray-level bit ``b`` of column ``c`` in bit ``c`` of SRAM ``b``.

Read. An operation sampled at edge ``Q`` with ``op_write`` = 0 is captured by the SRAMs at edge ``Q+1``. The 1,280 read bits are registered at edge ``Q+2``. At edge ``Q+3`` the mask register takes bit ``c`` = (gray level of column ``c`` > ``op_entry``) and not disable bit ``c``, or 0 when ``op_blank`` = 1, with ``mask_entry`` = ``op_entry`` and ``mask_valid`` = 1. At every edge with no read to present, ``mask_valid`` is 0 and ``mask_bits`` and ``mask_entry`` keep their values. A write and a read of the same address in consecutive slots are in order, since the SRAM completes the write at the edge before it captures the read.

A chunk 31 switches the fill buffer whether or not the other chunks of the row arrived, and on a write bits 4:1 of ``op_entry`` are ignored.

Configuration. ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are sampled at edge ``Q``, and the disable map changes at edge ``Q+1``, in time for a mask registered at edge ``Q+2``. ``cfg_rdata`` is registered at every edge from the sampled address, so it is valid two edges after ``cfg_addr`` is presented. A read and a write of the same word sampled at the same edge return the old word. The disable map has no reset.

dose_corrector
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock, synchronized core reset
   * - ``pix_data``
     - in
     - 160
     - 32 gray levels of chunk ``pix_chunk``, pixel ``j`` in bits ``5j+4:5j``
   * - ``pix_valid``
     - in
     - 1
     - ``pix_data`` holds a chunk
   * - ``pix_chunk``
     - in
     - 5
     - chunk index ``k``
   * - ``pix_set``
     - in
     - 1
     - coefficient set of the row
   * - ``coef_req``
     - in
     - 1
     - one-cycle request for a coefficient access, only when no chunk is in the pipeline and ``busy`` has fallen after the previous request. The corrector keeps its own copy of ``coef_write``, ``coef_addr`` and ``coef_wdata``.
   * - ``coef_write``
     - in
     - 1
     - the access is a write
   * - ``coef_addr``
     - in
     - 10
     - APB word ``n`` of the coefficient window
   * - ``coef_wdata``
     - in
     - 32
     - two coefficients, column ``2 (n mod 512)`` in bits ``15:0``
   * - ``coef_rdata``
     - out
     - 32
     - the word at ``coef_addr`` before the access, valid from the cycle in which ``busy`` falls until the next request
   * - ``busy``
     - out
     - 1
     - 1 from the edge after ``coef_req`` is sampled until the access has completed, at most 6 cycles
   * - ``out_data``
     - out
     - 160
     - corrected pixels, bits ``40s+39:40s`` for slice ``s`` (pixels ``8s`` to ``8s+7`` of the chunk)
   * - ``out_valid``
     - out
     - 4
     - one copy of the valid for each slice
   * - ``out_chunk``
     - out
     - 20
     - one copy of the chunk index for each slice, bits ``5s+4:5s``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - scan chains, stitched after synthesis

Pipeline. A chunk sampled at its input pins at edge ``P`` appears on ``out_data``, ``out_valid`` and ``out_chunk`` after edge ``P+4``, with no stall. While ``out_valid`` is 0, ``out_data`` and ``out_chunk`` are undefined. The coefficient memories are two ``fakeram7_64x256``. Memory A holds columns of slices 0 and 1, memory B those of slices 2 and 3. Address ``{set, k}`` holds the sixteen columns that chunk ``k`` carries, lane ``l`` (bits ``16l+15:16l``) for slice ``2m + (l div 8)`` of memory ``m``, column ``8k + (l mod 8)`` of that slice. The address captured by both memories at edge ``P+1`` is ``{pix_set, pix_chunk}`` from the input register.

Coefficient access. APB word ``n`` lives in memory ``n[8]`` at address ``{n[9], n[6:2]}``, lanes ``(n[7] * 8 + 2 n[1:0])`` and the next one. A read returns those 32 bits. A write reads the memory word, replaces the 32 bits and writes it back.

Top-level timing
----------------

The gearbox's output register launches a chunk at edge ``G``. The corrector samples it at ``G+1`` and presents it after ``G+5``, the slice samples it at ``G+6`` and loads it at ``G+7``. The latency from the gearbox register to the row buffer is therefore ``L`` = 7 cycles. The sequencer's operation register launches slot 0 at edge ``S`` and the slice samples it at ``S+1``, so a row whose chunk 31 left the gearbox at edge ``G`` can be written by slot 0 when ``G+7 <= S+1``. A request sampled at edge ``N`` gives slot 0 at ``S = N+1``, slot ``1+e`` at ``N+2+e``, the SRAM write at ``N+3``, and the mask of entry ``e`` in the slices' mask registers at ``N+6+e``.
