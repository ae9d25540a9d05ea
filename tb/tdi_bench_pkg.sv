`timescale 1ns/1ps

package tdi_bench_pkg;

  import tdi_model_pkg::*;

  localparam bit [12:0] STRIPE_ADDR = 13'h0000;
  localparam bit [12:0] STATUS_ADDR = 13'h0004;
  localparam bit [12:0] RESET_FLAGS_ADDR = 13'h0008;
  localparam bit [12:0] ROWS_LEFT_ADDR = 13'h000c;
  localparam bit [12:0] ROW_COUNT_ADDR = 13'h0010;
  localparam bit [12:0] STEP_COUNT_ADDR = 13'h0014;
  localparam bit [12:0] DISABLE_ADDR = 13'h0100;
  localparam bit [12:0] COEF_ADDR = 13'h1000;

  localparam real LINK_HIGH = 0.666;
  localparam real LINK_LOW = 0.667;
  localparam real APB_PERIOD = 10.0;
  localparam real RESET_MIN = 80.0;

  // link_ready falls this long after either reset, and pready is released this many pclk cycles
  // after presetn rises
  localparam real READY_FALL = 10.0;
  localparam int APB_RELEASE = 5;

  localparam int LINK_OFF = 0;
  localparam int LINK_FULL = 1;
  localparam int LINK_SLOW = 2;
  localparam int LINK_GAPS = 3;

  localparam int EXPECT_OK = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  class tdi_transfer;
    bit write;
    bit [12:0] address;
    bit [31:0] data;
    bit failed;
    bit aborted;
    realtime start_time;
    realtime end_time;
    int cycles;
  endclass

  class tdi_bench;

    virtual tdi_feeder_pins pins;

    // run settings
    string test_name = "";
    int seed = 1;
    real clk_period = 1.0;
    tdi_model model;
    tdi_random random;
    tdi_random data_random;
    tdi_random bus_random;
    int errors = 0;
    bit finished = 0;
    bit [1:0] sets_used = 2'b01;

    function new(virtual tdi_feeder_pins pins);
      this.pins = pins;
      if (!$value$plusargs("period_ns=%f", clk_period))
        clk_period = 1.0;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      model = new(clk_period);
      random = new(32'(seed) * 32'd7919 + 32'd17);
      data_random = new(32'(seed) * 32'd104729 + 32'd3);
      bus_random = new(32'(seed) * 32'd1299709 + 32'd11);
      link_row = null;
      step_now = null;
    endfunction

    // results
    function void error(string text);
      errors++;
      $display("ERROR %0t %s", $realtime, text);
      if (errors + model.errors >= 20)
        finish_bench();
    endfunction

    function void finish_bench();
      if (finished)
        return;
      finished = 1;
      if (errors + model.errors == 0)
        $display("BENCH PASS");
      else begin
        $display("%0d errors", errors + model.errors);
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    // cycle counts
    int core_cycle = 0;
    int link_cycle = 0;
    int apb_cycle = 0;
    realtime link_edge_time = 0.0;
    realtime core_edge_time [64];

    function void link_clk_rise();
      link_cycle++;
      link_edge_time = $realtime;
    endfunction

    function void pclk_rise();
      apb_cycle++;
    endfunction

    // reset bookkeeping
    int core_fall_cycle = 0;
    int core_rise_cycle = -1000;
    int release_link = 0;
    bit ready_watch = 0;
    int apb_fall_apb = 0;
    int apb_rise_apb = -1000;
    realtime core_fall_time = 0.0;
    realtime link_fall_time = 0.0;
    realtime core_falls [$];
    realtime core_rises [$];
    bit core_released_once = 0;

    // request driver: edges at which the request is sampled high
    bit request_plan [int];
    int request_period = 0;
    int request_next = 0;
    int request_rise_edge = 0;

    // request tracker and array monitor
    bit request_seen = 0;
    tdi_step step_queue [$];
    int step_rise [$];
    tdi_step step_now;
    int step_first = 0;
    int step_rise_now = 0;
    bit step_cut = 0;
    bit maybe_open = 0;
    int maybe_rise = 0;
    int maybe_low = 0;
    int maybe_high = 0;
    bit monitor_on = 0;
    int hold_from = 1 << 30;
    bit hold_set = 0;
    logic [1023:0] hold_mask;
    logic [19:0] hold_entry;
    int steps_done = 0;
    int steps_accepted = 0;
    int steps_dropped = 0;
    int latency_max = 0;
    int mask_reports = 0;
    int map_bits_shown = 0;

    // link source
    int link_mode = LINK_OFF;
    int link_rows_allowed = 0;
    int link_rows_started = 0;
    int link_hold_row = -1;
    int link_hold_word = -1;
    int link_gap_percent = 30;
    int next_row_id = 1;
    tdi_row link_row;
    int link_index = 0;
    bit link_offer = 0;
    bit link_take = 0;
    realtime link_take_time = 0.0;
    int link_words = 0;
    int link_stalls = 0;

    // apb master
    bit apb_busy = 0;
    realtime apb_idle_time = -1.0;
    tdi_transfer last_transfer;

    // resets

    task core_reset_assert();
      if (model.verbose)
        $display("%0t core reset assert", $realtime);
      pins.drive_rst_n = 0;
      -> pins.drive;
      core_fall_cycle = core_cycle;
      core_fall_time = $realtime;
      core_falls.push_back($realtime);
      core_rises.push_back(NEVER);
      hold_from = 1 << 30;
      model.core_reset_fall($realtime);
      fork
        begin
          repeat (SEEN_CYCLES + 1)
            @(posedge pins.clk);
          model.core_reset_seen();
        end
      join_none
    endtask

    task core_reset_release();
      if (model.verbose)
        $display("%0t core reset release", $realtime);
      link_settle();
      pins.drive_rst_n = 1;
      -> pins.drive;
      core_rise_cycle = core_cycle;
      core_rises[core_rises.size() - 1] = $realtime;
      core_released_once = 1;
      step_cut = 0;
      hold_set = 0;
      hold_from = core_cycle + SEEN_CYCLES + 2;
      model.core_reset_rise($realtime, APB_PERIOD);
      note_release();
    endtask

    task link_reset_assert();
      if (model.verbose)
        $display("%0t link reset assert", $realtime);
      link_settle();
      link_take = 0;
      pins.drive_link_rst_n = 0;
      link_fall_time = $realtime;
      link_offer = 0;
      pins.drive_link_valid = 0;
      -> pins.drive;
      if (link_row != null) begin
        if (link_index > 0)
          link_row.cut = 1;
        link_row = null;
        link_index = 0;
      end
      model.link_reset_fall($realtime);
    endtask

    task link_reset_release();
      if (model.verbose)
        $display("%0t link reset release", $realtime);
      pins.drive_link_rst_n = 1;
      -> pins.drive;
      model.link_reset_rise($realtime);
      note_release();
    endtask

    task apb_reset_assert();
      if (model.verbose)
        $display("%0t apb reset assert", $realtime);
      pins.drive_presetn = 0;
      -> pins.drive;
      apb_fall_apb = apb_cycle;
      model.apb_reset_fall($realtime);
    endtask

    task apb_reset_release();
      if (model.verbose)
        $display("%0t apb reset release", $realtime);
      pins.drive_presetn = 1;
      -> pins.drive;
      apb_rise_apb = apb_cycle;
      model.apb_reset_rise($realtime, APB_PERIOD);
    endtask

    function void note_release();
      if (pins.drive_rst_n && pins.drive_link_rst_n) begin
        ready_watch = 1;
        release_link = link_cycle;
      end
    endfunction

    // 0: the core handles requests, 1: it ignores them, 2: either
    function int core_state(int edge_number);
      if (!core_released_once)
        return 1;
      if (!pins.drive_rst_n)
        return (edge_number <= core_fall_cycle + SEEN_CYCLES) ? 2 : 1;

      // The synchronized reset rises at the fourth edge after the pin at the
      // earliest, so a request sampled before that edge is never acted on.
      if (edge_number < core_rise_cycle + SEEN_CYCLES)
        return 1;
      if (edge_number == core_rise_cycle + SEEN_CYCLES)
        return 2;
      return 0;
    endfunction

    // APB view of core resets: 0 normal, 1 error, 2 either
    function int core_expect(realtime t_start, realtime t_end);
      realtime seen_fall;
      realtime seen_rise;
      for (int i = 0; i < core_falls.size(); i++) begin
        seen_fall = core_falls[i] + 4 * APB_PERIOD;
        seen_rise = core_rises[i] + 4 * APB_PERIOD;
        if (t_end < core_falls[i])
          continue;
        if (t_start > seen_rise)
          continue;
        if (t_end >= seen_fall && t_start < core_rises[i])
          return 1;
        return 2;
      end
      return 0;
    endfunction

    // an access that starts after the APB side has seen the reset reads 0
    function bit core_reads_zero(realtime t_start);
      for (int i = 0; i < core_falls.size(); i++)
        if (t_start >= core_falls[i] + 4 * APB_PERIOD && t_start < core_rises[i])
          return 1;
      return 0;
    endfunction

    // array side

    function void clk_fall();
      int next_edge;
      int key;
      next_edge = core_cycle + 1;
      if (request_period > 0)
        while (request_next <= next_edge) begin
          request_plan[request_next] = 1;
          request_next = request_next + request_period;
        end
      while (request_plan.first(key) != 0 && key < next_edge)
        request_plan.delete(key);
      if (request_plan.exists(next_edge) && !pins.drive_arr_shift_req)
        request_rise_edge = next_edge;
      pins.drive_arr_shift_req = request_plan.exists(next_edge);
      -> pins.drive;
      if (monitor_on && !finished)
        array_check();
      if (errors + model.errors >= 20)
        finish_bench();
    endfunction

    task request_pulse(int start_edge, int width);
      for (int i = 0; i < width; i++)
        request_plan[start_edge + i] = 1;
    endtask

    task start_requests(int period);
      request_next = core_cycle + 4;
      request_period = period;
    endtask

    task stop_requests();
      request_period = 0;
    endtask

    function void clk_rise();
      request_t verdict;
      tdi_step step;
      core_cycle++;
      core_edge_time[core_cycle % 64] = $realtime;
      if (pins.drive_arr_shift_req && !request_seen) begin
        verdict = model.request(core_cycle, $realtime, core_state(core_cycle));
        case (verdict)
          REQ_ACCEPTED: begin
            step = model.new_step(core_cycle, $realtime);
            step_queue.push_back(step);
            step_rise.push_back(request_rise_edge);
            steps_accepted++;
          end
          REQ_DROPPED:
            steps_dropped++;
          REQ_MAYBE: begin
            maybe_open = 1;
            maybe_rise = request_rise_edge;
            maybe_low = core_cycle + 6;
            maybe_high = core_cycle + 6 + SEEN_CYCLES + 2;
          end
          default: ;
        endcase
      end
      request_seen = pins.drive_arr_shift_req;
    endfunction

    function void report_mask(int entry, row_bits_t seen, row_bits_t want, row_bits_t want_alt);
      row_bits_t wrong;
      int column;
      int count;
      wrong = (seen ^ want) & ~(want ^ want_alt);
      column = -1;
      count = 0;
      for (int c = 0; c < COLUMNS; c++)
        if (wrong[c]) begin
          count++;
          if (column < 0)
            column = c;
        end
      mask_reports++;
      error($sformatf("step %0d (request at cycle %0d) entry %0d: %0d mask bits wrong, first slice %0d column %0d (seen %0b, expected %0b), fill %0d, row %0d",
                      step_now.index, step_now.sample_cycle, entry, count, column / SLICE_COLUMNS,
                      column % SLICE_COLUMNS, seen[column], want[column], step_now.fill,
                      (entry == 0) ? step_now.row.row_id : -2));
    endfunction

    function void array_check();
      int now_edge;
      int entry;
      row_bits_t seen;
      row_bits_t want;
      row_bits_t want_alt;
      row_bits_t map;
      row_bits_t free;
      row_bits_t undone;
      now_edge = core_cycle;

      // core reset seen: nothing is presented
      if (!pins.drive_rst_n && now_edge > core_fall_cycle + SEEN_CYCLES) begin
        step_now = null;
        step_queue.delete();
        step_rise.delete();
        maybe_open = 0;
        hold_set = 0;
        if (pins.arr_valid !== 4'b0)
          error($sformatf("arr_valid %b during the core reset", pins.arr_valid));
        return;
      end
      if (!pins.drive_rst_n && step_cut) begin
        if (pins.arr_valid !== 4'b0)
          error($sformatf("arr_valid %b after the core reset stopped the step", pins.arr_valid));
        return;
      end

      // next step
      if (step_now == null && step_queue.size() > 0)
        if (step_queue[0].sample_cycle + 6 <= now_edge) begin
          step_now = step_queue.pop_front();
          step_rise_now = step_rise.pop_front();
          step_first = step_now.sample_cycle + 6;
        end
      if (step_now == null && maybe_open) begin
        if (now_edge > maybe_high || !pins.drive_rst_n)
          maybe_open = 0;
        else if (now_edge >= maybe_low && pins.arr_valid !== 4'b0) begin
          step_now = model.new_step(now_edge - 6, core_edge_time[(now_edge - 6) % 64]);
          model.confirm_step(now_edge - 6);
          step_first = now_edge;
          step_rise_now = maybe_rise;
          maybe_open = 0;
        end
      end

      if (step_now != null) begin
        entry = now_edge - step_first;
        if (!pins.drive_rst_n && pins.arr_valid === 4'b0) begin
          step_cut = 1;
          step_now = null;
          step_queue.delete();
          step_rise.delete();
          return;
        end
        seen = pins.arr_mask;
        if (entry == 0) begin
          model.resolve(step_now, seen, $realtime);
          if (step_first - step_rise_now + 1 > latency_max)
            latency_max = step_first - step_rise_now + 1;
        end
        for (int s = 0; s < SLICES; s++) begin
          if (pins.arr_valid[s] !== 1'b1)
            error($sformatf("step %0d entry %0d: arr_valid[%0d] is %b", step_now.index, entry, s, pins.arr_valid[s]));
          if (pins.arr_entry[5 * s +: 5] !== 5'(entry))
            error($sformatf("step %0d: arr_entry of slice %0d is %0d, expected %0d", step_now.index, s,
                            pins.arr_entry[5 * s +: 5], entry));
        end
        model.mask_map(step_now, $realtime, map, free);
        want = model.expected(step_now, entry, map);
        want_alt = model.expected(step_now, entry, map ^ free);
        if (!tdi_model::agrees(seen, want, want_alt) && mask_reports < 8)
          report_mask(entry, seen, want, want_alt);

        // bits changed by a fresh map write
        if (model.map_before_fresh(step_now, map, undone))
          map_bits_shown += $countones((want ^ model.expected(step_now, entry, undone)) & ~(want ^ want_alt));
        hold_mask = pins.arr_mask;
        hold_entry = pins.arr_entry;
        hold_set = 1;
        if (entry == ENTRIES - 1) begin
          step_now = null;
          steps_done++;
        end
      end else begin
        if (pins.arr_valid !== 4'b0)
          error($sformatf("arr_valid %b at cycle %0d with no step", pins.arr_valid, now_edge));
        if (pins.drive_rst_n && now_edge > hold_from) begin
          if (!hold_set) begin
            hold_mask = pins.arr_mask;
            hold_entry = pins.arr_entry;
            hold_set = 1;
          end else if (pins.arr_mask !== hold_mask || pins.arr_entry !== hold_entry) begin
            error($sformatf("arr_mask or arr_entry changed at cycle %0d between steps", now_edge));
            hold_mask = pins.arr_mask;
            hold_entry = pins.arr_entry;
          end
        end
      end
    endfunction

    // link side

    function bit link_may_send();
      case (link_mode)
        LINK_FULL: return 1;
        LINK_SLOW: return (link_cycle % 24) < 20;
        LINK_GAPS: return !random.chance(link_gap_percent);
        default: return 0;
      endcase
    endfunction

    // report a word that was transferred at the last rising edge
    function void link_settle();
      if (link_take && link_take_time < $realtime) begin
        link_take = 0;
        link_offer = 0;
        model.link_word(link_row, link_index, link_take_time);
        link_words++;
        link_index++;
        if (link_index == ROW_WORDS) begin
          link_row = null;
          link_index = 0;
        end
      end
    endfunction

    function void link_clk_fall();
      link_settle();
      if (!pins.drive_link_rst_n) begin
        link_offer = 0;
        link_take = 0;
      end else if (!link_offer) begin
        if (link_row == null && link_mode != LINK_OFF && link_rows_started < link_rows_allowed) begin
          link_row = new(next_row_id, data_random);
          next_row_id++;
          link_rows_started++;
          link_index = 0;
        end
        if (link_row != null)
          if (!(link_row.id == link_hold_row && link_index == link_hold_word) && link_may_send()) begin
            link_offer = 1;
            pins.drive_link_data = link_row.word(link_index);
          end
      end
      pins.drive_link_valid = link_offer;
      -> pins.drive;
      if (link_offer && pins.link_ready !== 1'b1)
        link_stalls++;
      link_take = link_offer && (pins.link_ready === 1'b1);
      link_take_time = $realtime + LINK_LOW;

      // link_ready while a reset is low, and its return afterwards
      if ((!pins.drive_link_rst_n && link_edge_time >= link_fall_time + READY_FALL) ||
          (!pins.drive_rst_n && link_edge_time >= core_fall_time + READY_FALL))
        if (pins.link_ready !== 1'b0)
          error($sformatf("link_ready is high while a reset is low (%0.3f ns after the core reset fell, %0.3f ns after the link reset fell)",
                          link_edge_time - core_fall_time, link_edge_time - link_fall_time));
      if (ready_watch && pins.drive_rst_n && pins.drive_link_rst_n) begin
        if (pins.link_ready === 1'b1)
          ready_watch = 0;
        else if (link_cycle > release_link + 40) begin
          error($sformatf("link_ready still low %0d link cycles after the last release", link_cycle - release_link));
          ready_watch = 0;
        end
      end
    endfunction

    // APB side

    function void pclk_fall();
      if (!apb_busy) begin
        pins.drive_paddr = 13'(bus_random.next());
        pins.drive_pwdata = bus_random.next();
        pins.drive_pwrite = bus_random.chance(50);
        -> pins.drive;
      end
      if ((!pins.drive_presetn && apb_cycle >= apb_fall_apb + 3) || (pins.drive_presetn && apb_cycle <= apb_rise_apb + 4))
        if (pins.pready !== 1'b0)
          error($sformatf("pready is high before the APB reset's synchronized release (presetn %b, %0d pclk edges after its fall, %0d after its rise)",
                          pins.drive_presetn, apb_cycle - apb_fall_apb, apb_cycle - apb_rise_apb));
    endfunction

    task apb_transfer(input bit write, input bit [12:0] address, input bit [31:0] data, output tdi_transfer x);
      int waits;
      x = new();
      x.write = write;
      x.address = address;
      x.aborted = 1;
      x.start_time = $realtime;
      x.end_time = $realtime;
      while (apb_busy)
        @(negedge pins.pclk);
      apb_busy = 1;
      if ($realtime != apb_idle_time)
        @(negedge pins.pclk);
      if (pins.drive_presetn) begin
        pins.drive_psel = 1;
        pins.drive_penable = 0;
        pins.drive_pwrite = write;
        pins.drive_paddr = address;
        pins.drive_pwdata = write ? data : bus_random.next();
        -> pins.drive;
        @(posedge pins.pclk);
        x.start_time = $realtime;
        @(negedge pins.pclk);
        pins.drive_penable = 1;
        -> pins.drive;
        waits = apb_cycle - apb_cycle;
        forever begin
          if (!pins.drive_presetn)
            break;
          if (pins.pready === 1'b1) begin
            if (waits == 0)
              error($sformatf("pready in the first access cycle (address %h)", address));
            x.data = pins.prdata;
            x.failed = (pins.pslverr === 1'b1);
            if (pins.pslverr !== 1'b0 && pins.pslverr !== 1'b1)
              error("pslverr unknown at completion");
            @(posedge pins.pclk);
            x.aborted = !pins.drive_presetn;
            break;
          end
          waits++;
          x.cycles = waits + 1;
          if (waits > 60) begin
            error($sformatf("transfer to %h never completes", address));
            break;
          end
          @(negedge pins.pclk);
        end
        x.cycles = waits + 1;
        x.end_time = $realtime;
      end
      if (x.aborted) begin
        pins.drive_psel = 0;
        pins.drive_penable = 0;
        -> pins.drive;
        apb_idle_time = -1.0;
      end else begin
        @(negedge pins.pclk);
        pins.drive_psel = 0;
        pins.drive_penable = 0;
        -> pins.drive;
        apb_idle_time = $realtime;
      end
      apb_busy = 0;
    endtask

    function bit core_side(bit [12:0] address);
      bit [12:0] a;
      a = address & 13'h1ffc;
      return a == STRIPE_ADDR || a == STATUS_ADDR || a == ROWS_LEFT_ADDR || a == ROW_COUNT_ADDR ||
             a == STEP_COUNT_ADDR || (a >= DISABLE_ADDR && a <= 13'h017c) || a >= COEF_ADDR;
    endfunction

    // checks the completion against the core reset; returns 1 when the access took place
    function bit completion_ok(tdi_transfer x, string what, int access_expect);
      int core;
      int want;
      if (x.aborted)
        return 0;
      core = core_side(x.address) ? core_expect(x.start_time, x.end_time) : 0;
      want = access_expect;
      if (core == 1)
        want = EXPECT_ERROR;
      else if (core == 2)
        want = EXPECT_EITHER;
      if (want == EXPECT_OK && x.failed)
        error($sformatf("%s completes with pslverr", what));
      if (want == EXPECT_ERROR && !x.failed)
        error($sformatf("%s completes without pslverr", what));
      if (core == 1 && !x.write && core_reads_zero(x.start_time) && x.data != 0)
        error($sformatf("%s during the core reset reads %h", what, x.data));
      return !x.failed;
    endfunction

    task wait_core(int cycles);
      repeat (cycles)
        @(posedge pins.clk);
    endtask

    // steps resolve six cycles after their request, so the model is complete after this
    task settle();
      wait_core(LAND_CYCLES);
    endtask

    // EXPECT_OK, EXPECT_ERROR or EXPECT_EITHER for COEF and STRIPE while ACTIVE may change
    function int active_expect(realtime t_start, realtime t_end);
      int possible;
      possible = model.active.possible(t_start, t_end);
      if (possible == 1)
        return EXPECT_OK;
      if (possible == 2)
        return EXPECT_ERROR;
      return EXPECT_EITHER;
    endfunction

    function void check_flag(tdi_flag flag, bit value, realtime t_start, realtime t_end);
      int possible;
      possible = flag.possible(t_start, t_end);
      if (((possible >> value) & 1) == 0)
        error($sformatf("%s reads %0d", flag.name, value));
    endfunction

    function void check_range(string what, bit [31:0] value, int low, int high);
      if (int'(value) < low || int'(value) > high)
        error($sformatf("%s reads %0d, expected %0d to %0d", what, value, low, high));
    endfunction

    // registers

    task status_check(output tdi_transfer x);
      apb_transfer(0, STATUS_ADDR, 0, x);
      if (!completion_ok(x, "STATUS read", EXPECT_OK))
        return;
      settle();
      if (x.data[31:4] != 0)
        error($sformatf("STATUS reads %h", x.data));
      check_flag(model.active, x.data[0], x.start_time, x.end_time);
      check_flag(model.underrun, x.data[1], x.start_time, x.end_time);
      check_flag(model.overrun, x.data[2], x.start_time, x.end_time);
      check_flag(model.link_reset, x.data[3], x.start_time, x.end_time);
    endtask

    task status_expect(bit [3:0] flags);
      tdi_transfer x;
      status_check(x);
      if (!x.aborted && !x.failed && x.data[3:0] != flags)
        error($sformatf("STATUS reads %h, expected %h", x.data, flags));
    endtask

    task flags_clear(bit [31:0] bits);
      tdi_transfer x;
      apb_transfer(1, STATUS_ADDR, bits, x);
      if (!completion_ok(x, "STATUS write", EXPECT_OK))
        return;
      if (bits[1])
        model.underrun.clear(x.start_time, x.end_time);
      if (bits[2])
        model.overrun.clear(x.start_time, x.end_time);
      if (bits[3])
        model.link_reset.clear(x.start_time, x.end_time);
    endtask

    task reset_flags_check();
      tdi_transfer x;
      apb_transfer(0, RESET_FLAGS_ADDR, 0, x);
      if (!completion_ok(x, "RESET_FLAGS read", EXPECT_OK))
        return;
      if (x.data[31:1] != 0)
        error($sformatf("RESET_FLAGS reads %h", x.data));
      check_flag(model.core_reset, x.data[0], x.start_time, x.end_time);
    endtask

    task reset_flags_clear();
      tdi_transfer x;
      apb_transfer(1, RESET_FLAGS_ADDR, 32'hffff_ffff, x);
      if (completion_ok(x, "RESET_FLAGS write", EXPECT_OK))
        model.core_reset.clear(x.start_time, x.end_time);
    endtask

    // the model learns of the stripe at completion, the checks wait for the steps to resolve
    task stripe_write(int rows, int set, int expect_result);
      tdi_transfer x;
      tdi_stripe s;
      int want;
      s = null;
      if (rows != 0)
        s = model.propose_stripe(rows, set, $realtime);
      apb_transfer(1, STRIPE_ADDR, {15'h7fff, 1'(set), 16'(rows)}, x);
      if (s != null) begin
        if (!x.failed && !x.aborted)
          model.confirm_stripe(s, x.end_time);
        else
          model.cancel_stripe(s);
      end else if (!x.failed && !x.aborted)
        error("STRIPE write accepted while the last stripe still takes rows");
      if (x.aborted)
        return;
      settle();
      want = active_expect(x.start_time, x.end_time);
      if (rows == 0)
        want = EXPECT_ERROR;
      if (core_expect(x.start_time, x.end_time) == 0) begin
        if (expect_result == EXPECT_OK && want != EXPECT_OK)
          error($sformatf("STRIPE write expected to be accepted, but ACTIVE may be 1 (%0d)", want));
        if (expect_result == EXPECT_ERROR && want == EXPECT_OK)
          error("STRIPE write expected to fail, but ACTIVE is 0");
      end
      if (completion_ok(x, $sformatf("STRIPE write (%0d rows, set %0d)", rows, set), want))
        model.active.set(x.start_time, x.end_time);
    endtask

    task stripe_check();
      tdi_transfer x;
      apb_transfer(0, STRIPE_ADDR, 0, x);
      if (completion_ok(x, "STRIPE read", EXPECT_OK) && x.data != model.stripe_register)
        error($sformatf("STRIPE reads %h, expected %h", x.data, model.stripe_register));
    endtask

    task counters_check();
      tdi_transfer x [3];
      bit done [3];
      int low;
      int high;
      bit [12:0] addresses [3];
      addresses[0] = ROWS_LEFT_ADDR;
      addresses[1] = ROW_COUNT_ADDR;
      addresses[2] = STEP_COUNT_ADDR;
      for (int i = 0; i < 3; i++) begin
        apb_transfer(0, addresses[i], 0, x[i]);
        done[i] = completion_ok(x[i], $sformatf("read of %h", addresses[i]), EXPECT_OK);
      end
      settle();
      if (done[0]) begin
        model.rows_left_range(x[0].start_time, x[0].end_time, low, high);
        check_range("ROWS_LEFT", x[0].data, low, high);
      end
      if (done[1]) begin
        model.row_count_range(x[1].start_time, x[1].end_time, low, high);
        check_range("ROW_COUNT", x[1].data, low, high);
      end
      if (done[2]) begin
        model.step_count_range(x[2].start_time, x[2].end_time, low, high);
        check_range("STEP_COUNT", x[2].data, low, high);
      end
    endtask

    task disable_write(int word, bit [31:0] value);
      tdi_transfer x;
      tdi_map_write w;
      w = model.propose_disable_word(word, value, $realtime);
      apb_transfer(1, DISABLE_ADDR + 13'(4 * word), value, x);
      last_transfer = x;
      if (x.aborted)
        return;
      if (!x.failed)
        model.land_disable_word(w, x.end_time);
      else if (core_expect(x.start_time, x.end_time) == 0 || core_reads_zero(x.start_time))
        model.drop_disable_word(w);
      settle();
      void'(completion_ok(x, $sformatf("DISABLE[%0d] write", word), EXPECT_OK));
    endtask

    // a write that a reset may have dropped is settled by this read
    task disable_check(int word);
      tdi_transfer x;
      tdi_map_write doubt;
      bit [31:0] old_word;
      apb_transfer(0, DISABLE_ADDR + 13'(4 * word), 0, x);
      if (x.aborted)
        return;
      settle();
      if (!completion_ok(x, $sformatf("DISABLE[%0d] read", word), EXPECT_OK))
        return;
      old_word = model.disable_word(word);
      doubt = model.disable_doubt(word);
      if (doubt != null) begin
        if (x.data == doubt.value && x.data != old_word)
          model.land_disable_word(doubt, x.end_time);
        else if (x.data == old_word)
          model.refuse_disable_word(doubt, x.end_time);
        else
          error($sformatf("DISABLE[%0d] reads %h, neither %h nor %h", word, x.data, old_word, doubt.value));
      end else if (x.data != old_word)
        error($sformatf("DISABLE[%0d] reads %h, expected %h", word, x.data, old_word));
    endtask

    task coef_write(int n, bit [31:0] value);
      tdi_transfer x;
      apb_transfer(1, COEF_ADDR + 13'(4 * n), value, x);
      last_transfer = x;
      if (x.aborted)
        return;
      if (!x.failed)
        model.write_coef_word(n, value);
      settle();
      void'(completion_ok(x, $sformatf("COEF[%0d] write", n), active_expect(x.start_time, x.end_time)));
    endtask

    task coef_check(int n);
      tdi_transfer x;
      apb_transfer(0, COEF_ADDR + 13'(4 * n), 0, x);
      if (x.aborted)
        return;
      settle();
      if (!completion_ok(x, $sformatf("COEF[%0d] read", n), active_expect(x.start_time, x.end_time)))
        return;
      if (!model.coef_word_known(n))
        error($sformatf("COEF[%0d] read before it was written", n));
      else if (x.data != model.coef_word(n))
        error($sformatf("COEF[%0d] reads %h, expected %h", n, x.data, model.coef_word(n)));
    endtask

    // common sequences

    // a third of the columns take corner cases, in an order that gives every corrector lane each of
    // them across its chunks
    function bit [15:0] coef_for(int column);
      int corner;
      bit [9:0] gains [8];
      bit [5:0] offsets [8];
      gains = '{10'd1023, 10'd0, 10'd1, 10'd511, 10'd512, 10'd900, 10'd1023, 10'd600};
      offsets = '{6'd31, 6'd31, 6'h20, 6'h3f, 6'd0, 6'd31, 6'd2, 6'h20};
      corner = (column % SLICE_COLUMNS) / 8 + column % 8 + column / SLICE_COLUMNS;
      if (corner % 3 != 0)
        return coef_value();
      corner = (corner / 3) % 8;
      return {offsets[corner], gains[corner]};
    endfunction

    function bit [15:0] coef_value();
      int pick;
      int gain;
      int offset;
      pick = int'(data_random.next() % 32);
      case (pick)
        0: gain = 0;
        1: gain = 1023;
        2: gain = 1;
        default: gain = data_random.range(300, 1000);
      endcase
      case (pick)
        3: offset = -32;
        4: offset = 31;
        5: offset = -1;
        default: offset = data_random.range(-5, 5);
      endcase
      return {6'(offset), 10'(gain)};
    endfunction

    // columns without a coefficient in a set that the run uses stay disabled
    function bit [31:0] unusable(int word);
      bit [31:0] value;
      value = '0;
      for (int b = 0; b < 32; b++)
        for (int set = 0; set < 2; set++)
          if (sets_used[set] && !model.coef_known[set][32 * word + b])
            value[b] = 1;
      return value;
    endfunction

    task load_disable(int percent);
      bit [31:0] value;
      for (int i = 0; i < COLUMNS / 32; i++) begin
        value = unusable(i);
        for (int b = 0; b < 32; b++)
          if (data_random.chance(percent))
            value[b] = 1;
        disable_write(i, value);
      end
    endtask

    function bit [31:0] random_map(int word);
      return (data_random.next() & data_random.next()) | unusable(word);
    endfunction

    // no stripe runs during the load, so the writes are checked at once
    task load_word(int n);
      tdi_transfer x;
      bit [31:0] value;
      value = {coef_for(2 * (n % 512) + 1), coef_for(2 * (n % 512))};
      apb_transfer(1, COEF_ADDR + 13'(4 * n), value, x);
      if (completion_ok(x, $sformatf("COEF[%0d] write", n), EXPECT_OK))
        model.write_coef_word(n, value);
    endtask

    // every word of the set, or one word per memory and chunk: that reaches every
    // memory address, both slices of each memory and every lane pair
    function int sparse_word(int set, int memory, int chunk);
      return 512 * set + 256 * memory + 128 * (chunk % 2) + 4 * chunk + (chunk / 2) % 4;
    endfunction

    task load_coef(int set, bit full);
      int n;
      if (full)
        for (int i = 0; i < 512; i++)
          load_word(512 * set + i);
      else
        for (int memory = 0; memory < 2; memory++)
          for (int chunk = 0; chunk < 32; chunk++) begin
            n = sparse_word(set, memory, chunk);
            load_word(n);
          end
    endtask

    task init_run(int sets, bit full, int percent);
      model.core_reset_fall(0.0);
      model.apb_reset_fall(0.0);
      model.link_reset_fall(0.0);
      core_falls.push_back(0.0);
      core_rises.push_back(NEVER);
      #(RESET_MIN + 0.3);
      apb_reset_release();
      #(7.1);
      link_reset_release();
      #(5.3);
      core_reset_release();
      wait_core(SEEN_CYCLES + 3);
      monitor_on = 1;
      repeat (6)
        @(posedge pins.pclk);
      flags_clear(32'he);
      reset_flags_clear();
      status_expect(4'h0);
      for (int set = 0; set < 2; set++)
        if (sets[set])
          load_coef(set, full);
      sets_used = 2'(sets);
      load_disable(percent);
    endtask

    // waits end the run when the design stops making progress
    function void stuck(string what);
      error($sformatf("no progress while waiting for %s", what));
      finish_bench();
    endfunction

    task wait_steps(int count);
      int target;
      int limit;
      target = steps_done + count;
      limit = core_cycle + 64 * count + 400;
      while (steps_done < target) begin
        if (core_cycle > limit)
          stuck($sformatf("%0d steps", count));
        @(posedge pins.clk);
      end
    endtask

    task wait_images(int count);
      int target;
      int limit;
      target = model.image_rows_total + count;
      limit = core_cycle + 400 * count + 4000;
      while (model.image_rows_total < target) begin
        if (core_cycle > limit)
          stuck($sformatf("%0d image rows", count));
        @(posedge pins.clk);
      end
    endtask

    // the stripe's rows are written, then ACTIVE must read 0
    task wait_stripe_end();
      tdi_transfer x;
      int polls;
      int limit;
      limit = core_cycle + 4000;
      if (model.stripe != null)
        limit = limit + 400 * (model.stripe.rows - model.stripe.written);
      while (!model.stripe_done()) begin
        if (core_cycle > limit)
          stuck("the stripe's last row");
        @(posedge pins.clk);
      end
      polls = 0;
      forever begin
        status_check(x);
        if (!x.failed && !x.aborted && x.data[0] == 0)
          break;
        polls++;
        if (polls > 4) begin
          error("ACTIVE stays 1 after the stripe's last row");
          break;
        end
      end
    endtask

    // after a link reset ended the stripe
    task wait_active_low();
      tdi_transfer x;
      int polls;
      polls = 0;
      forever begin
        apb_transfer(0, STATUS_ADDR, 0, x);
        if (completion_ok(x, "STATUS read", EXPECT_OK) && x.data[0] == 0) begin
          settle();
          model.active_seen_low(x.start_time, x.end_time);
          break;
        end
        wait_core(32);
        polls++;
        if (polls > 40) begin
          error("ACTIVE never falls after the link reset");
          break;
        end
      end
    endtask

    task run_stripe(int rows, int set);
      stripe_write(rows, set, EXPECT_OK);
      wait_stripe_end();
    endtask

    task link_stream(int mode, int rows);
      link_mode = mode;
      link_rows_allowed = link_rows_started + rows;
    endtask

    // a moment in mid cycle, away from every clock edge
    task core_moment();
      @(negedge pins.clk);
      #(clk_period * 0.3);
    endtask

    function real cycles_per_row(tdi_stripe s);
      if (s == null)
        return 0.0;
      if (s.written < 2)
        return 0.0;
      return real'(s.last_cycle - s.first_cycle) / real'(s.written - 1);
    endfunction

    // tests

    task request_now();
      request_plan[core_cycle + 1] = 1;
      if (!pins.clk) begin
        request_rise_edge = core_cycle + 1;
        pins.drive_arr_shift_req = 1;
        -> pins.drive;
      end
    endtask

    function bit held_row_waiting();
      if (link_row == null)
        return 0;
      return link_row.id == link_hold_row && link_index == ROW_WORDS - 1;
    endfunction

    task link_moment();
      @(negedge pins.link_clk);
      #0.17;
    endtask

    task rows_left_zero();
      tdi_transfer x;
      apb_transfer(0, ROWS_LEFT_ADDR, 0, x);
      if (completion_ok(x, "ROWS_LEFT read", EXPECT_OK) && x.data != 0)
        error($sformatf("ROWS_LEFT reads %0d after the link reset ended the stripe", x.data));
    endtask

    task expect_flag_set(int bit_number, string name);
      tdi_transfer x;
      status_check(x);
      if (!x.failed && !x.aborted && !x.data[bit_number])
        error($sformatf("%s is not set", name));
    endtask

    task test_workload();
      int rows;
      int stalls;
      real full_rate;
      real slow_rate;
      rows = 40;
      init_run(1, 1, 3);
      start_requests(32);
      wait_steps(2);
      model.strict_rows = 1;

      // full link rate: the FIFO fills and the link stalls once per row
      stalls = link_stalls;
      link_stream(LINK_FULL, rows);
      stripe_write(rows, 0, EXPECT_OK);
      wait_stripe_end();
      stalls = link_stalls - stalls;
      full_rate = cycles_per_row(model.stripe);
      if (model.stripe.written != rows)
        error("the full-rate stripe lost rows");
      if (stalls == 0)
        error("the link never stalled at full rate");
      $display("full rate: %0.3f cycles per row, %0d link stall cycles", full_rate, stalls);

      // twenty words in twenty-four link cycles
      while (link_row != null)
        @(posedge pins.clk);
      link_stream(LINK_SLOW, rows);
      stripe_write(rows, 0, EXPECT_OK);
      wait_stripe_end();
      slow_rate = cycles_per_row(model.stripe);
      if (model.stripe.written != rows)
        error("the slow-rate stripe lost rows");
      $display("20 words in 24 link cycles: %0.3f cycles per row", slow_rate);
      model.strict_rows = 0;

      wait_steps(2);
      status_expect(4'h0);
      counters_check();
      $display("FIGURE cycles_per_row %0.3f", (full_rate > slow_rate) ? full_rate : slow_rate);
      $display("FIGURE mask_latency_cycles %0d", latency_max);
    endtask

    task test_spacing();
      int base;
      tdi_transfer x;
      bit [31:0] value;
      init_run(1, 0, 3);
      link_stream(LINK_FULL, 1000);
      stripe_write(60, 0, EXPECT_OK);

      // 31 apart is dropped, 32 apart is accepted
      base = core_cycle + 20;
      request_pulse(base, 1);
      request_pulse(base + 31, 1);
      request_pulse(base + 64, 1);
      request_pulse(base + 96, 1);
      request_pulse(base + 127, 1);
      request_pulse(base + 129, 1);

      // held high for 40 cycles: one request
      request_pulse(base + 161, 40);
      request_pulse(base + 203, 1);

      // a dropped request does not move the reference
      request_pulse(base + 235, 1);
      request_pulse(base + 265, 1);
      request_pulse(base + 267, 1);

      // a rising edge every other cycle
      for (int i = 0; i < 40; i++)
        request_pulse(base + 300 + 2 * i, 1);
      request_pulse(base + 420, 1);
      request_pulse(base + 436, 1);
      request_pulse(base + 450, 1);
      request_pulse(base + 452, 1);
      wait_core(base + 500 - core_cycle);
      expect_flag_set(2, "REQ_OVERRUN");
      flags_clear(32'h4);
      status_check(x);
      if (!x.failed && x.data[2])
        error("REQ_OVERRUN still set after its clear");

      // drops keep coming while the flag is cleared
      base = core_cycle + 10;
      for (int i = 0; i < 80; i++)
        request_pulse(base + 2 * i, 1);
      wait_core(12);
      flags_clear(32'h4);
      wait_core(base + 180 - core_cycle);
      expect_flag_set(2, "REQ_OVERRUN");
      flags_clear(32'h4);

      // exactly 32 apart: nothing is dropped
      start_requests(32);
      wait_stripe_end();
      status_check(x);
      if (!x.failed && x.data[2])
        error("REQ_OVERRUN set by requests 32 cycles apart");
      counters_check();
    endtask

    task test_stripes();
      tdi_transfer x;
      bit [31:0] value;
      init_run(3, 0, 4);
      start_requests(32);
      link_stream(LINK_FULL, 100000);

      // a start while a stripe is active fails and changes nothing
      stripe_write(10, 0, EXPECT_OK);
      wait_images(3);
      stripe_write(5, 1, EXPECT_ERROR);
      stripe_check();
      counters_check();
      wait_stripe_end();

      // back to back with the other set: the new first row cuts the old tail short
      stripe_write(12, 1, EXPECT_OK);
      stripe_check();
      wait_stripe_end();
      counters_check();

      // a pause, in which the tail empties out
      wait_steps(64);
      stripe_write(0, 1, EXPECT_ERROR);
      stripe_check();
      status_check(x);

      // longer than the history, so the fill count saturates
      stripe_write(70, 0, EXPECT_OK);
      wait_images(40);
      counters_check();
      wait_stripe_end();
      counters_check();
      wait_steps(62);

      // one row, then three
      run_stripe(1, 1);
      wait_steps(3);
      run_stripe(3, 0);
      wait_steps(6);
      counters_check();
      status_check(x);
    endtask

    task test_underrun();
      tdi_transfer x;
      bit [31:0] value;
      init_run(1, 0, 4);
      start_requests(32);

      // no stripe: blank rows without UNDERRUN
      wait_steps(3);
      status_expect(4'h0);

      // blank rows before the stripe's first row do not count
      stripe_write(16, 0, EXPECT_OK);
      wait_steps(3);
      status_expect(4'h1);
      link_stream(LINK_SLOW, 4);
      wait_images(4);

      // the link stops between rows
      wait_steps(4);
      expect_flag_set(1, "UNDERRUN");

      // the link stops in mid-row; the flag is set again after its clear
      link_hold_row = next_row_id;
      link_hold_word = 11;
      link_stream(LINK_FULL, 3);
      while (!(link_row != null && link_index == 11))
        @(negedge pins.link_clk);
      flags_clear(32'h2);
      wait_steps(3);
      expect_flag_set(1, "UNDERRUN");

      // the row lands when the link resumes
      link_hold_row = -1;
      wait_images(3);
      flags_clear(32'h2);
      status_check(x);

      // gaps on the link
      link_gap_percent = 45;
      link_stream(LINK_GAPS, 9);
      wait_stripe_end();
      flags_clear(32'h2);

      // after the last row, blank rows set nothing
      wait_steps(4);
      status_expect(4'h0);
      link_stream(LINK_FULL, 5);
      run_stripe(5, 0);
      wait_steps(2);
      status_check(x);
      counters_check();
    endtask

    task test_access();
      int group;
      int member [8];
      int n;
      int word;
      int shown;
      tdi_transfer x;
      bit [31:0] value;
      bit [12:0] unmapped [12];
      init_run(1, 0, 4);
      start_requests(32);
      link_stream(LINK_FULL, 100000);

      // the disable map reads back
      for (int i = 0; i < COLUMNS / 32; i++)
        disable_check(i);

      // one coefficient word written alone keeps its neighbours and the
      // words of the other memory at the same address; the first two picks
      // write memory A and memory B
      for (int pick = 0; pick < 3; pick++) begin
        group = int'(data_random.next() % 1024) & ~32'h83;
        if (pick < 2)
          group = (group & ~32'h100) | (pick << 8);
        for (int i = 0; i < 8; i++)
          member[i] = group | ((i / 4) << 7) | (i % 4);
        for (int i = 0; i < 8; i++) begin
          if (!model.coef_word_known(member[i]))
            load_word(member[i]);
          if (!model.coef_word_known(member[i] ^ 32'h100))
            load_word(member[i] ^ 32'h100);
        end
        for (int i = 0; i < 8; i++)
          coef_check(member[i]);
        n = member[random.range(0, 7)];
        coef_write(n, {coef_value(), coef_value()});
        for (int i = 0; i < 8; i++) begin
          coef_check(member[i]);
          coef_check(member[i] ^ 32'h100);
        end
      end

      // address bits 1:0 are ignored
      apb_transfer(0, DISABLE_ADDR + 13'd2, 0, x);
      if (completion_ok(x, "DISABLE[0] read at offset 2", EXPECT_OK) && x.data != model.disable_word(0))
        error("a read with paddr[1:0] = 2 does not return DISABLE[0]");
      n = sparse_word(0, 1, 9);
      value = {coef_value(), coef_value()};
      apb_transfer(1, COEF_ADDR + 13'(4 * n + 3), value, x);
      if (completion_ok(x, "COEF write at offset 3", EXPECT_OK))
        model.write_coef_word(n, value);
      coef_check(n);

      // unmapped addresses read 0, ignore writes and complete without error
      unmapped = '{13'h0018, 13'h001c, 13'h0020, 13'h0040, 13'h0080, 13'h00fc,
                   13'h0180, 13'h0184, 13'h0200, 13'h0400, 13'h0800, 13'h0ffc};
      foreach (unmapped[i]) begin
        apb_transfer(0, unmapped[i], 0, x);
        if (completion_ok(x, $sformatf("read of %h", unmapped[i]), EXPECT_OK) && x.data != 0)
          error($sformatf("unmapped address %h reads %h", unmapped[i], x.data));
        apb_transfer(1, unmapped[i], 32'hffff_ffff, x);
        void'(completion_ok(x, $sformatf("write of %h", unmapped[i]), EXPECT_OK));
      end
      settle();
      status_expect(4'h0);
      stripe_check();
      disable_check(0);
      disable_check(1);
      reset_flags_check();

      // ACTIVE cannot be written
      apb_transfer(1, STATUS_ADDR, 32'h1, x);
      void'(completion_ok(x, "STATUS write", EXPECT_OK));
      status_expect(4'h0);

      // during a stripe, coefficient accesses fail and change nothing
      stripe_write(80, 0, EXPECT_OK);
      wait_images(2);
      n = sparse_word(0, 0, 21);
      coef_check(n);
      coef_write(n, ~model.coef_word(n));

      // disable-map writes and reads at random points of a step
      shown = map_bits_shown;
      for (int i = 0; i < 8; i++) begin
        word = 8 * (i % 4) + random.range(0, 7);
        wait_core(random.range(0, 31));
        if (i % 2 == 0)
          value = model.disable_word(word) ^ ~unusable(word);
        else
          value = random_map(word);
        disable_write(word, value);
        disable_check(word);
      end
      disable_check(random.range(0, 31));
      wait_steps(2);
      if (model.active.possible_at($realtime) != 2)
        error("the stripe ended before its accesses did");
      if (map_bits_shown == shown)
        error("no disable-map write during the stripe changed a mask bit of the step after it");
      $display("disable-map writes during the stripe changed %0d mask bits of the steps after them", map_bits_shown - shown);
      wait_stripe_end();
      coef_check(n);

      // the gearbox has taken the last row, but no step has written it
      stop_requests();
      stripe_write(1, 0, EXPECT_OK);
      wait_core(100);
      status_expect(4'h1);
      coef_check(n);
      coef_write(n, ~model.coef_word(n));
      stripe_write(5, 0, EXPECT_ERROR);
      start_requests(32);
      wait_stripe_end();
      coef_check(n);

      // across the end of a stripe, an access takes effect exactly when it completes without pslverr
      for (int pass = 0; pass < 4; pass++) begin
        stripe_write(2 + pass % 2, 0, EXPECT_OK);
        wait_core(random.range(0, 40));
        for (int i = 0; i < 8; i++)
          if (i % 2 == 0)
            disable_write(8 * pass + i, random_map(8 * pass + i));
          else
            coef_write(sparse_word(0, i % 4 / 2, 8 * pass + i), {coef_value(), coef_value()});
        for (int i = 0; i < 8; i++)
          if (i % 2 == 0)
            disable_check(8 * pass + i);
          else
            coef_check(sparse_word(0, i % 4 / 2, 8 * pass + i));
      end

      // disable-map writes during flush steps
      for (int i = 0; i < 6; i++) begin
        wait_core(random.range(0, 40));
        word = random.range(0, 31);
        disable_write(word, random_map(word));
      end
      wait_steps(2);

      // changed coefficients show in the masks of the next stripe
      for (int i = 0; i < 24; i++)
        coef_write(sparse_word(0, random.range(0, 1), random.range(0, 31)), {coef_value(), coef_value()});
      run_stripe(6, 0);
      stripe_check();
      wait_steps(2);
      counters_check();
    endtask

    task test_core_reset();
      tdi_transfer x;
      bit [31:0] value;
      realtime fall;
      init_run(1, 0, 5);
      start_requests(32);
      link_stream(LINK_FULL, 100000);

      // in mid-stripe with the link streaming
      stripe_write(40, 0, EXPECT_OK);
      wait_images(8);
      wait_core(random.range(0, 31));
      core_moment();
      core_reset_assert();
      fall = $realtime;

      // accesses to core-side registers fail and change nothing
      #(45.0);
      status_check(x);
      disable_write(3, ~model.disable_word(3));
      coef_write(sparse_word(0, 0, 3), ~model.coef_word(sparse_word(0, 0, 3)));
      stripe_write(5, 0, EXPECT_ERROR);
      reset_flags_check();
      if (fall + 160.0 > $realtime)
        #(fall + 160.0 - $realtime);
      core_reset_release();
      repeat (6)
        @(posedge pins.pclk);

      // nothing of the stripe is left, the map and the coefficients are
      status_expect(4'h0);
      stripe_check();
      counters_check();
      reset_flags_check();
      apb_transfer(0, RESET_FLAGS_ADDR, 0, x);
      if (completion_ok(x, "RESET_FLAGS read", EXPECT_OK) && x.data != 1)
        error($sformatf("RESET_FLAGS reads %h after a core reset", x.data));
      reset_flags_clear();
      reset_flags_check();
      disable_check(0);
      disable_check(3);
      disable_check(31);
      coef_check(sparse_word(0, 0, 3));
      coef_check(sparse_word(0, 1, 30));
      wait_steps(3);

      // rows after the reset land exactly
      run_stripe(6, 0);

      // minimum length, then an access and a request in the first cycle after the release
      stripe_write(32'habcd, 0, EXPECT_OK);
      wait_images(2);
      stripe_check();
      counters_check();
      stop_requests();
      @(posedge pins.pclk);
      #1.0;
      core_reset_assert();
      #(RESET_MIN);
      core_reset_release();
      request_now();

      // edges 1 and 3 after the release are still in reset, edge 5 is not
      request_pulse(core_rise_cycle + 3, 1);
      request_pulse(core_rise_cycle + 5, 1);
      status_check(x);
      repeat (4)
        @(posedge pins.pclk);
      status_expect(4'h0);
      stripe_check();
      wait_core(40);
      start_requests(32);
      run_stripe(5, 0);
      counters_check();
      reset_flags_check();
    endtask

    task test_link_reset();
      tdi_transfer x;
      bit [31:0] value;
      int rows;
      init_run(1, 0, 5);
      start_requests(32);

      // in mid-row, with the FIFO nearly empty
      link_stream(LINK_SLOW, 100000);
      stripe_write(12, 0, EXPECT_OK);
      wait_images(4);
      while (link_index < 4 || link_index > 15)
        @(negedge pins.link_clk);
      link_moment();
      link_reset_assert();
      #(100.0);
      link_reset_release();
      wait_active_low();
      expect_flag_set(3, "LINK_RESET");
      rows_left_zero();
      counters_check();
      flags_clear(32'ha);
      status_expect(4'h0);

      // the rows after a cut row land from the right buffer
      run_stripe(4, 0);

      // whole rows in the FIFO are lost and the stripe ends
      link_stream(LINK_FULL, 100000);
      stripe_write(20, 0, EXPECT_OK);
      wait_images(5);
      while (!(link_offer && pins.link_ready !== 1'b1))
        @(negedge pins.link_clk);
      link_moment();
      link_reset_assert();
      #(RESET_MIN + random.range(0, 40));
      link_reset_release();
      wait_active_low();
      rows_left_zero();
      flags_clear(32'ha);
      run_stripe(3, 0);

      // the gearbox waits for the last word of a row when the link reset comes
      link_rows_allowed = link_rows_started;
      rows = model.waiting.size() + ((link_row != null && link_index == 0) ? 1 : 0) + 2;
      link_hold_row = next_row_id + 1;
      link_hold_word = ROW_WORDS - 1;
      link_rows_allowed = link_rows_started + 2;
      stripe_write(rows, 0, EXPECT_OK);
      while (!held_row_waiting())
        @(posedge pins.clk);
      wait_core(200);
      link_moment();
      link_reset_assert();
      #(RESET_MIN);
      link_hold_row = -1;
      link_stream(LINK_FULL, 100000);
      link_reset_release();
      wait_active_low();
      flags_clear(32'ha);
      run_stripe(4, 0);

      // no stripe: the waiting rows are lost
      wait_core(100);
      link_moment();
      link_reset_assert();
      #(RESET_MIN);
      link_reset_release();
      wait_core(30);
      expect_flag_set(3, "LINK_RESET");
      flags_clear(32'h8);
      run_stripe(3, 0);
      wait_steps(2);
      status_expect(4'h0);
      counters_check();
    endtask

    task test_apb_reset();
      tdi_transfer x;
      bit [31:0] value;
      int word;
      init_run(1, 0, 5);
      start_requests(32);
      link_stream(LINK_FULL, 100000);

      // a core reset alone sets CORE_RESET, which the APB reset clears
      core_moment();
      core_reset_assert();
      #(RESET_MIN + 7.0);
      core_reset_release();
      repeat (6)
        @(posedge pins.pclk);
      apb_transfer(0, RESET_FLAGS_ADDR, 0, x);
      if (completion_ok(x, "RESET_FLAGS read", EXPECT_OK) && x.data != 1)
        error("CORE_RESET is not set after a core reset");

      // in mid-transfer while a stripe runs
      stripe_write(30, 0, EXPECT_OK);
      wait_images(3);
      fork
        begin
          tdi_transfer y;
          apb_transfer(0, ROW_COUNT_ADDR, 0, y);
          last_transfer = y;
        end
      join_none
      wait (pins.psel === 1'b1);
      @(negedge pins.pclk);
      @(negedge pins.pclk);
      #1.3;
      apb_reset_assert();
      #(150.0);
      apb_reset_release();
      wait (apb_busy == 0);
      if (!last_transfer.aborted)
        error("the transfer was not dropped by the APB reset");
      while (apb_cycle < apb_rise_apb + APB_RELEASE)
        @(posedge pins.pclk);

      // the first cycle after the reset ends
      apb_transfer(0, RESET_FLAGS_ADDR, 0, x);
      if (completion_ok(x, "RESET_FLAGS read", EXPECT_OK) && x.data != 0)
        error($sformatf("RESET_FLAGS reads %h after the APB reset", x.data));
      status_check(x);
      if (!x.failed && !x.data[0])
        error("the stripe did not survive the APB reset");
      stripe_check();
      counters_check();
      wait_stripe_end();

      // minimum length during a disable-map write, then an access in the first cycle after
      word = random.range(0, 31);
      fork
        disable_write(word, random_map(word));
      join_none
      wait (pins.psel === 1'b1);
      @(negedge pins.pclk);
      @(negedge pins.pclk);
      #2.1;
      apb_reset_assert();
      #(RESET_MIN);
      apb_reset_release();
      wait (apb_busy == 0);

      // an access presented at once waits for the synchronized release
      apb_transfer(0, RESET_FLAGS_ADDR, 0, x);
      if (completion_ok(x, "RESET_FLAGS read at the release", EXPECT_OK) && x.data != 0)
        error($sformatf("RESET_FLAGS reads %h after the APB reset", x.data));
      disable_check(word);
      run_stripe(5, 0);
      wait_steps(2);
      status_expect(4'h0);
      reset_flags_check();
      counters_check();
    endtask

    task assert_reset(int which);
      case (which)
        0: core_reset_assert();
        1: link_reset_assert();
        default: apb_reset_assert();
      endcase
    endtask

    task release_reset(int which);
      case (which)
        0: core_reset_release();
        1: link_reset_release();
        default: apb_reset_release();
      endcase
    endtask

    task shuffle(ref int order [3]);
      int j;
      int keep;
      for (int i = 2; i > 0; i--) begin
        j = random.range(0, i);
        keep = order[i];
        order[i] = order[j];
        order[j] = keep;
      end
    endtask

    task combined_resets(real hold);
      int order [3];
      order = '{0, 1, 2};
      fork
        begin
          tdi_transfer y;
          apb_transfer(0, STATUS_ADDR, 0, y);
          void'(completion_ok(y, "STATUS read across the resets", EXPECT_OK));
        end
      join_none
      wait (pins.psel === 1'b1);
      #(random.range(1, 25) + 0.13);
      shuffle(order);
      for (int i = 0; i < 3; i++) begin
        assert_reset(order[i]);
        #(random.range(0, 4) + 0.21);
      end
      #(hold);
      shuffle(order);
      for (int i = 0; i < 3; i++) begin
        release_reset(order[i]);
        #(random.range(0, 30) + 0.19);
      end
      wait (apb_busy == 0);
      repeat (6)
        @(posedge pins.pclk);
      flags_clear(32'he);
      reset_flags_clear();
      status_expect(4'h0);
    endtask

    task clean_stripe(int rows);
      model.strict_rows = 1;
      run_stripe(rows, 0);
      model.strict_rows = 0;
      wait_steps(2);
      status_expect(4'h0);
    endtask

    // a reset in each pclk cycle of a disable-map write
    task bridge_sweep();
      int cycles;
      int word;
      disable_write(7, model.disable_word(7));
      cycles = last_transfer.cycles + 1;
      $display("bridge transfer: %0d pclk cycles", cycles);
      for (int which = 0; which < 3; which += 2)
        for (int k = 0; k <= cycles; k++) begin
          word = random.range(0, 31);
          fork
            disable_write(word, random_map(word));
          join_none
          wait (pins.psel === 1'b1);
          repeat (k)
            @(negedge pins.pclk);
          #2.3;
          assert_reset(which);
          #(RESET_MIN + 0.1);
          release_reset(which);
          wait (apb_busy == 0);
          repeat (5)
            @(posedge pins.pclk);
          disable_check(word);
          if (which == 0) begin
            flags_clear(32'he);
            clean_stripe(2);
          end
        end
      reset_flags_clear();
      clean_stripe(2);
    endtask

    // a reset in each clk cycle after a word crosses the link
    task fifo_sweep();
      int words;
      for (int which = 0; which < 2; which++)
        for (int k = 0; k < 8; k++) begin
          stripe_write(4, 0, EXPECT_OK);
          wait_images(1);
          words = link_words;
          while (link_words == words)
            @(negedge pins.link_clk);
          wait_core(k);
          #(clk_period * 0.3);
          assert_reset(which);
          #(RESET_MIN + 0.1);
          release_reset(which);
          if (which == 1)
            wait_active_low();
          else
            repeat (5)
              @(posedge pins.pclk);
          flags_clear(32'he);
          clean_stripe(2);
        end
      reset_flags_clear();
    endtask

    // each reset alone at its minimum length, at a random point of a stripe
    task lone_resets();
      int order [3];
      order = '{0, 1, 2};
      shuffle(order);
      for (int i = 0; i < 3; i++) begin
        stripe_write(12, 0, EXPECT_OK);
        wait_images(random.range(1, 4));
        wait_core(random.range(0, 200));
        #(random.range(0, 9) * 0.1 + 0.05);
        assert_reset(order[i]);
        #(RESET_MIN);
        release_reset(order[i]);
        case (order[i])
          0: repeat (6) @(posedge pins.pclk);
          1: wait_active_low();
          default: begin
            while (apb_cycle < apb_rise_apb + APB_RELEASE)
              @(posedge pins.pclk);
            wait_stripe_end();
          end
        endcase
        flags_clear(32'he);
        reset_flags_clear();
        clean_stripe(2);
      end
    endtask

    task test_resets();
      init_run(1, 0, 5);
      start_requests(32);
      link_stream(LINK_FULL, 100000);

      // all three together from a random running state, at the minimum length and longer
      stripe_write(30, 0, EXPECT_OK);
      wait_images(random.range(2, 6));
      wait_core(random.range(0, 200));
      combined_resets(RESET_MIN);
      clean_stripe(3);
      wait_core(random.range(0, 100));
      combined_resets(RESET_MIN + random.range(0, 120));
      clean_stripe(3);
      lone_resets();

      if (seed % 2 == 1)
        bridge_sweep();
      else
        fifo_sweep();
      counters_check();
    endtask

    task run();
      int limit;
      $display("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period);
      case (test_name)
        "workload": limit = 90000;
        "stripes", "access", "resets": limit = 60000;
        default: limit = 40000;
      endcase
      fork
        begin
          #(limit * 1.0);
          error($sformatf("watchdog: the run did not finish in %0d ns", limit));
          finish_bench();
        end
      join_none
      case (test_name)
        "workload": test_workload();
        "spacing": test_spacing();
        "stripes": test_stripes();
        "underrun": test_underrun();
        "access": test_access();
        "core_reset": test_core_reset();
        "link_reset": test_link_reset();
        "apb_reset": test_apb_reset();
        "resets": test_resets();
        default: error($sformatf("unknown test %s", test_name));
      endcase
      wait_core(40);
      $display("steps %0d accepted, %0d dropped, %0d image rows, %0d blank rows, %0d link words, %0d link stalls",
               steps_accepted, steps_dropped, model.image_rows_total, model.blank_rows_total, link_words, link_stalls);
      finish_bench();
    endtask

  endclass

endpackage
