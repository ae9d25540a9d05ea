`timescale 1ns/1ps

module dose_corrector_tb;

  logic clk = 0;
  logic rst_n = 0;
  logic [159:0] pix_data = '0;
  logic pix_valid = 0;
  logic [4:0] pix_chunk = '0;
  logic pix_set = 0;
  logic coef_req = 0;
  logic coef_write = 0;
  logic [9:0] coef_addr = '0;
  logic [31:0] coef_wdata = '0;
  wire [31:0] coef_rdata;
  wire busy;
  wire [159:0] out_data;
  wire [3:0] out_valid;
  wire [19:0] out_chunk;
  wire [1:0] scan_out;

  dose_corrector dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .pix_chunk  (pix_chunk),
    .pix_set    (pix_set),
    .coef_req   (coef_req),
    .coef_write (coef_write),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_rdata (coef_rdata),
    .busy       (busy),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_chunk  (out_chunk),
    .scan_en    (1'b0),
    .scan_in    (2'd0),
    .scan_out   (scan_out)
  );

  real period = 1.0;
  string test_name = "access";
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

  // coefficient memories: lane l of address a in memory m
  bit [15:0] lane_value [2][64][16];
  bit lane_known [2][64][16];

  function automatic int word_memory(int n);
    return (n >> 8) & 1;
  endfunction

  function automatic int word_address(int n);
    return ((n >> 9) & 1) * 32 + ((n >> 2) & 31);
  endfunction

  function automatic int word_lane(int n);
    return ((n >> 7) & 1) * 8 + 2 * (n & 3);
  endfunction

  function automatic bit word_known(int n);
    return lane_known[word_memory(n)][word_address(n)][word_lane(n)] &&
           lane_known[word_memory(n)][word_address(n)][word_lane(n) + 1];
  endfunction

  function automatic bit [31:0] word_value(int n);
    return {lane_value[word_memory(n)][word_address(n)][word_lane(n) + 1],
            lane_value[word_memory(n)][word_address(n)][word_lane(n)]};
  endfunction

  function automatic void word_store(int n, bit [31:0] value);
    lane_value[word_memory(n)][word_address(n)][word_lane(n)] = value[15:0];
    lane_value[word_memory(n)][word_address(n)][word_lane(n) + 1] = value[31:16];
    lane_known[word_memory(n)][word_address(n)][word_lane(n)] = 1;
    lane_known[word_memory(n)][word_address(n)][word_lane(n) + 1] = 1;
  endfunction

  function automatic bit [4:0] corrected(bit [4:0] gray, bit [15:0] coefficient);
    int level;
    level = ((int'(gray) * int'(coefficient[9:0]) + 256) >>> 9) + int'($signed(coefficient[15:10]));
    if (level < 0)
      return 5'd0;
    if (level > 31)
      return 5'd31;
    return 5'(level);
  endfunction

  // pixel pipeline model: a chunk sampled at edge P is on the outputs after P+4
  bit model_on = 0;
  int edge_count = 0;
  bit took_valid = 0;
  bit [159:0] took_data;
  bit [4:0] took_chunk;
  bit took_set;
  bit due_valid [8];
  bit [159:0] due_data [8];
  bit [159:0] due_known [8];
  bit [4:0] due_chunk [8];
  int quiet_cycles = 0;
  int chunks_checked = 0;
  bit hold_on = 0;
  bit [31:0] hold_value;

  always @(posedge clk) begin
    int slot;
    int memory;
    int lane;
    edge_count++;
    if (model_on) begin
      slot = (edge_count + 3) % 8;
      due_valid[slot] = took_valid;
      if (took_valid) begin
        due_chunk[slot] = took_chunk;
        for (int j = 0; j < 32; j++) begin
          memory = j / 16;
          lane = j % 16;
          due_data[slot][5 * j +: 5] = corrected(took_data[5 * j +: 5], lane_value[memory][{took_set, took_chunk}][lane]);
          due_known[slot][5 * j +: 5] = {5{lane_known[memory][{took_set, took_chunk}][lane]}};
        end
      end
    end
    took_valid = pix_valid;
    took_data = pix_data;
    took_chunk = pix_chunk;
    took_set = pix_set;
    quiet_cycles = pix_valid ? 0 : quiet_cycles + 1;
  end

  always @(negedge clk) begin
    int slot;
    if (model_on) begin
      slot = edge_count % 8;
      if (out_valid !== {4{due_valid[slot]}})
        error($sformatf("out_valid is %b, expected %b", out_valid, {4{due_valid[slot]}}));
      else if (due_valid[slot]) begin
        chunks_checked++;
        for (int s = 0; s < 4; s++)
          if (out_chunk[5 * s +: 5] !== due_chunk[slot])
            error($sformatf("out_chunk of slice %0d is %0d, expected %0d", s, out_chunk[5 * s +: 5], due_chunk[slot]));
        for (int j = 0; j < 32; j++)
          if (due_known[slot][5 * j] && out_data[5 * j +: 5] !== due_data[slot][5 * j +: 5]) begin
            error($sformatf("chunk %0d pixel %0d is %0d, expected %0d", due_chunk[slot], j, out_data[5 * j +: 5],
                            due_data[slot][5 * j +: 5]));
            break;
          end
      end
      if (hold_on && coef_rdata !== hold_value)
        error($sformatf("coef_rdata moved from %h to %h before the next request", hold_value, coef_rdata));
    end
  end

  // stimulus, applied after the falling edge for the next rising edge

  function automatic bit [15:0] coefficient_value();
    int gain;
    int offset;
    case (random_range(0, 9))
      0: gain = 0;
      1: gain = 1023;
      2: gain = 512;
      3: gain = 1;
      default: gain = random_range(200, 1023);
    endcase
    case (random_range(0, 9))
      0: offset = -32;
      1: offset = 31;
      2: offset = -1;
      default: offset = random_range(-6, 6);
    endcase
    return {6'(offset), 10'(gain)};
  endfunction

  function automatic bit [159:0] gray_row();
    bit [159:0] value;
    for (int j = 0; j < 32; j++)
      case (random_range(0, 7))
        0: value[5 * j +: 5] = 5'd0;
        1: value[5 * j +: 5] = 5'd31;
        default: value[5 * j +: 5] = 5'(random_next());
      endcase
    return value;
  endfunction

  task automatic next_cycle();
    @(negedge clk);
    pix_valid = 0;
    pix_data = {5{random_next()}};
    pix_chunk = 5'(random_next());
    pix_set = 1'(random_next());
  endtask

  // The corrector keeps its own copy of the access fields, so they are
  // changed in the cycle after the request.
  task automatic access(bit write, int n, bit [31:0] value);
    bit known;
    bit [31:0] old_value;
    int cycles;
    while (quiet_cycles < 6)
      next_cycle();
    known = word_known(n);
    old_value = word_value(n);
    coef_req = 1;
    coef_write = write;
    coef_addr = 10'(n);
    coef_wdata = value;
    hold_on = 0;
    next_cycle();
    coef_req = 0;
    coef_write = 1'(random_next());
    coef_addr = 10'(random_next());
    coef_wdata = random_next();
    next_cycle();
    if (busy !== 1'b1)
      error($sformatf("busy is %b in the cycle after the request", busy));
    cycles = 1;
    while (busy !== 1'b0) begin
      next_cycle();
      cycles++;
      if (cycles > 6) begin
        error("busy stays high for more than 6 cycles");
        break;
      end
    end
    if (known && coef_rdata !== old_value)
      error($sformatf("access of word %0d (write %b) returns %h, expected %h", n, write, coef_rdata, old_value));
    if (write)
      word_store(n, value);
    hold_value = coef_rdata;
    hold_on = 1;
  endtask

  task automatic send_row(bit set, int gap_percent);
    for (int k = 0; k < 32; k++) begin
      while (random_range(0, 99) < gap_percent)
        next_cycle();
      pix_valid = 1;
      pix_chunk = 5'(k);
      pix_set = set;
      pix_data = gray_row();
      next_cycle();
    end
  endtask

  task automatic send_chunks(int count);
    for (int i = 0; i < count; i++) begin
      pix_valid = 1;
      pix_chunk = 5'(random_next());
      pix_set = 1'(random_next());
      pix_data = gray_row();
      next_cycle();
    end
  endtask

  task automatic start();
    random_state = 32'(seed) * 32'd2246822519 ^ 32'h27d4_eb2f;
    if (random_state == 0)
      random_state = 1;
    next_cycle();
    repeat (4)
      next_cycle();
    rst_n = 1;
    repeat (3)
      next_cycle();
    model_on = 1;
  endtask

  task automatic load_all();
    for (int n = 0; n < 1024; n++)
      access(1, n, {coefficient_value(), coefficient_value()});
  endtask

  // every word written and read back, chunks passing between accesses, and
  // single words rewritten among their neighbours
  task automatic test_access();
    int n;
    start();
    load_all();
    for (int i = 0; i < 1024; i++) begin
      access(0, (i * 389) % 1024, 32'd0);
      if (random_range(0, 3) == 0)
        send_chunks(random_range(1, 8));
    end
    for (int i = 0; i < 600; i++) begin
      n = random_range(0, 1023);
      if (random_range(0, 2) == 0)
        access(1, n, {coefficient_value(), coefficient_value()});
      else
        access(0, n, 32'd0);
      if (random_range(0, 1) == 0)
        send_chunks(random_range(1, 8));
    end
  endtask

  // rows of both sets with and without gaps, then rewritten coefficients
  task automatic test_stream();
    start();
    load_all();
    for (int row = 0; row < 8; row++)
      send_row(row % 2, (row < 4) ? 0 : 30);
    repeat (6)
      next_cycle();
    for (int i = 0; i < 64; i++)
      access(1, random_range(0, 1023), {coefficient_value(), coefficient_value()});
    for (int row = 0; row < 8; row++)
      send_row(row / 4, 10);
    repeat (6)
      next_cycle();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "access";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, period);
    fork
      begin
        #(60000 * period);
        error("watchdog: the run did not finish");
        finish_bench();
      end
    join_none
    case (test_name)
      "access": test_access();
      "stream": test_stream();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d chunks checked", chunks_checked);
    if (chunks_checked < 200)
      error("too few chunks checked");
    finish_bench();
  end

endmodule
