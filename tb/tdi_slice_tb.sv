`timescale 1ns/1ps

module tdi_slice_tb;

  localparam int COLUMNS = 256;
  localparam int ENTRIES = 31;
  localparam int CHUNKS = 32;

  logic clk = 0;
  logic rst_n = 0;
  logic [39:0] in_data = '0;
  logic in_valid = 0;
  logic [4:0] in_chunk = '0;
  logic op_valid = 0;
  logic op_write = 0;
  logic op_blank = 0;
  logic [5:0] op_addr = '0;
  logic [4:0] op_entry = '0;
  logic cfg_write = 0;
  logic [2:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire [31:0] cfg_rdata;
  wire [255:0] mask_bits;
  wire [4:0] mask_entry;
  wire mask_valid;
  wire [3:0] scan_out;

  tdi_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_chunk   (in_chunk),
    .op_valid   (op_valid),
    .op_write   (op_write),
    .op_blank   (op_blank),
    .op_addr    (op_addr),
    .op_entry   (op_entry),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .mask_bits  (mask_bits),
    .mask_entry (mask_entry),
    .mask_valid (mask_valid),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  real period = 1.0;
  string test_name = "refill";
  int seed = 1;
  int errors = 0;
  bit [31:0] random_state;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  function automatic bit [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % 32'(high - low + 1));
  endfunction

  function automatic void error(string text);
    errors++;
    $display("ERROR %0t %s", $realtime, text);
    if (errors >= 20)
      finish_bench();
  endfunction

  function automatic void finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // reference model, updated at every rising edge in the order the slice acts:
  // masks and cfg_rdata from the old state, then the history write from the
  // old buffers, then the disable map and the chunk load
  bit [4:0] buffer_level [2][COLUMNS];
  bit buffer_known [2][CHUNKS];
  bit [4:0] history_level [64][COLUMNS];
  bit history_known [64];
  bit [COLUMNS-1:0] disable_map;
  bit [7:0] disable_known = '0;
  bit fill = 0;
  bit model_on = 0;

  bit took_chunk = 0;
  int took_index;
  bit [39:0] took_data;
  bit took_op = 0;
  bit took_write;
  bit took_blank;
  int took_addr;
  int took_entry;
  bit took_cfg = 0;
  int took_cfg_addr = 0;
  bit [31:0] took_cfg_data;

  bit read_1 = 0;
  bit read_2 = 0;
  bit [4:0] levels_1 [COLUMNS];
  bit [4:0] levels_2 [COLUMNS];
  bit blank_1;
  bit blank_2;
  int entry_1;
  int entry_2;

  bit expect_valid = 0;
  bit mask_seen = 0;
  bit [255:0] expect_mask;
  bit [4:0] expect_entry;
  bit expect_cfg_known = 0;
  bit [31:0] expect_cfg;
  int masks_checked = 0;

  always @(posedge clk) begin
    if (model_on) begin

      // mask register and cfg_rdata
      expect_valid = read_2;
      if (read_2) begin
        for (int c = 0; c < COLUMNS; c++)
          expect_mask[c] = levels_2[c] > 5'(entry_2) && !disable_map[c] && !blank_2;
        expect_entry = 5'(entry_2);
        mask_seen = 1;
      end
      expect_cfg_known = disable_known[took_cfg_addr];
      expect_cfg = disable_map[32 * took_cfg_addr +: 32];

      // read pipeline
      read_2 = read_1;
      levels_2 = levels_1;
      blank_2 = blank_1;
      entry_2 = entry_1;
      read_1 = took_op && !took_write;
      if (read_1) begin
        if (!history_known[took_addr])
          error($sformatf("bench reads history address %0d before writing it", took_addr));
        levels_1 = history_level[took_addr];
        blank_1 = took_blank;
        entry_1 = took_entry;
      end

      // history write
      if (took_op && took_write) begin
        history_known[took_addr] = 1;
        for (int g = 0; g < CHUNKS; g++)
          if (!took_blank && !buffer_known[took_entry % 2][g])
            history_known[took_addr] = 0;
        for (int c = 0; c < COLUMNS; c++)
          history_level[took_addr][c] = took_blank ? 5'd0 : buffer_level[took_entry % 2][c];
      end

      // disable map
      if (took_cfg) begin
        disable_map[32 * took_cfg_addr +: 32] = took_cfg_data;
        disable_known[took_cfg_addr] = 1;
      end

      // row buffer, pixel i of chunk k is column 8k+i
      if (took_chunk) begin
        for (int i = 0; i < 8; i++)
          buffer_level[fill][8 * took_index + i] = took_data[5 * i +: 5];
        buffer_known[fill][took_index] = 1;
        if (took_index == CHUNKS - 1)
          fill = !fill;
      end
    end

    // inputs sampled at this edge
    took_chunk = in_valid;
    took_index = in_chunk;
    took_data = in_data;
    took_op = op_valid;
    took_write = op_write;
    took_blank = op_blank;
    took_addr = op_addr;
    took_entry = op_entry;
    took_cfg = cfg_write;
    took_cfg_addr = cfg_addr;
    took_cfg_data = cfg_wdata;
  end

  always @(negedge clk) begin
    if (model_on) begin
      if (mask_valid !== expect_valid)
        error($sformatf("mask_valid is %b, expected %b", mask_valid, expect_valid));
      else if (mask_seen && mask_bits !== expect_mask) begin
        for (int c = 0; c < COLUMNS; c++)
          if (mask_bits[c] !== expect_mask[c]) begin
            error($sformatf("mask bit %0d is %b, expected %b (entry %0d, valid %b)", c, mask_bits[c], expect_mask[c],
                            expect_entry, expect_valid));
            break;
          end
      end else if (mask_seen && mask_entry !== expect_entry)
        error($sformatf("mask_entry is %0d, expected %0d", mask_entry, expect_entry));
      if (expect_valid)
        masks_checked++;
      if (expect_cfg_known && cfg_rdata !== expect_cfg)
        error($sformatf("cfg_rdata is %h, expected %h", cfg_rdata, expect_cfg));
    end
  end

  // stimulus, applied after the falling edge for the next rising edge

  task automatic quiet();
    in_valid = 0;
    op_valid = 0;
    cfg_write = 0;
    in_data = 40'(random_next());
    op_addr = 6'(random_next());
    op_entry = 5'(random_next());
    cfg_addr = 3'(random_next());
    cfg_wdata = random_next();
  endtask

  task automatic next_cycle();
    @(negedge clk);
    quiet();
  endtask

  task automatic present_chunk(int index);
    in_valid = 1;
    in_chunk = 5'(index);
    in_data = {random_next(), 8'(random_next())};
  endtask

  task automatic present_write(int buffer, int address, bit blank);
    op_valid = 1;
    op_write = 1;
    op_blank = blank;
    op_addr = 6'(address);
    op_entry = 5'(buffer);
  endtask

  task automatic present_read(int address, int entry, bit blank);
    op_valid = 1;
    op_write = 0;
    op_blank = blank;
    op_addr = 6'(address);
    op_entry = 5'(entry);
  endtask

  task automatic present_map(int word, bit [31:0] value);
    cfg_write = 1;
    cfg_addr = 3'(word);
    cfg_wdata = value;
  endtask

  task automatic start();
    random_state = 32'(seed) * 32'd2654435761 ^ 32'h5bd1_e995;
    if (random_state == 0)
      random_state = 1;
    quiet();
    repeat (4)
      @(negedge clk);
    rst_n = 1;
    repeat (3)
      @(negedge clk);
    model_on = 1;

    // every history address blank, so that any address can be read
    for (int a = 0; a < 64; a++) begin
      present_write(a % 2, a, 1);
      if (a < 8)
        present_map(a, 32'd0);
      next_cycle();
    end
  endtask

  function automatic bit buffer_full(int buffer);
    for (int g = 0; g < CHUNKS; g++)
      if (!buffer_known[buffer][g])
        return 0;
    return 1;
  endfunction

  task automatic drain();
    repeat (8)
      next_cycle();
  endtask

  // A buffer written in the slot in which chunk k of its next row arrives
  // must give the new chunks 0 to k-1 and the old chunks k to 31, because
  // the history takes the buffer at the edge that loads chunk k. Each row
  // moves the write one chunk on, so rows 2 to 65 put it at every chunk of
  // both buffers, and the 31 other slots read back the row before.
  task automatic test_refill();
    int position;
    int last_address;
    int entry;
    start();
    last_address = -1;
    for (int row = 0; row < 68; row++) begin
      position = (row / 2) % CHUNKS;
      entry = 0;
      for (int k = 0; k < CHUNKS; k++) begin
        present_chunk(k);
        if (row >= 2 && k == position)
          present_write(row % 2, row % 64, 0);
        else if (last_address >= 0 && entry < ENTRIES) begin
          present_read(last_address, entry, 0);
          entry++;
        end
        next_cycle();
      end
      if (row >= 2)
        last_address = row % 64;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      present_read(last_address, e, 0);
      next_cycle();
    end
    drain();
  endtask

  // rows with gaps, writes of either buffer at any time, blank writes and
  // reads, and disable-map writes and reads among the masks
  task automatic test_traffic();
    int chunk;
    int pick;
    int buffer;
    int written [$];
    start();
    chunk = 0;
    for (int cycle = 0; cycle < 6000; cycle++) begin
      if (random_range(0, 99) < 80) begin
        present_chunk(chunk);
        chunk = (chunk + 1) % CHUNKS;
      end
      pick = random_range(0, 99);
      if (pick < 8) begin
        buffer = random_range(0, 1);
        present_write(buffer, random_range(0, 63), !buffer_full(buffer) || random_range(0, 7) == 0);
        written.push_back(op_addr);
      end else if (pick < 90)
        present_read(random_range(0, 63), random_range(0, ENTRIES - 1), random_range(0, 15) == 0);
      if (random_range(0, 99) < 6)
        present_map(random_range(0, 7), random_next() & random_next() & random_next());
      else
        cfg_addr = 3'(random_range(0, 7));
      next_cycle();
    end
    drain();
    if (written.size() < 300)
      error($sformatf("only %0d history writes", written.size()));
  endtask

  initial begin
    int limit;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "refill";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, period);
    limit = 20000;
    fork
      begin
        #(limit * period);
        error("watchdog: the run did not finish");
        finish_bench();
      end
    join_none
    case (test_name)
      "refill": test_refill();
      "traffic": test_traffic();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d masks checked", masks_checked);
    if (masks_checked < 1000)
      error("too few masks checked");
    finish_bench();
  end

endmodule
