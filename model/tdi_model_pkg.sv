`timescale 1ns/1ps

package tdi_model_pkg;

  localparam int COLUMNS = 1024;
  localparam int SLICES = 4;
  localparam int SLICE_COLUMNS = 256;
  localparam int ENTRIES = 31;
  localparam int ROW_WORDS = 20;
  localparam int FILL_MAX = 63;
  localparam int COMPLETE_CYCLES = 48;
  localparam int SEEN_CYCLES = 4;

  // a flag or counter changes some cycles after the edge that causes it
  localparam int LAND_CYCLES = 10;

  localparam realtime NEVER = 1.0e18;

  typedef bit [COLUMNS-1:0] row_bits_t;

  // xorshift generator, so that expected values never depend on the simulator
  class tdi_random;
    bit [31:0] state;

    function new(bit [31:0] seed);
      state = seed ^ 32'h2545_f491;
      if (state == 0)
        state = 32'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // link order of a row: bit p of the 5,120-bit string
  class tdi_link_order;
    static int column_of_bit [ROW_WORDS * 256];
    static int level_bit_of_bit [ROW_WORDS * 256];
    static bit built = 0;

    static function void build();
      int chunk;
      int pixel;
      if (built)
        return;
      for (int p = 0; p < ROW_WORDS * 256; p++) begin
        chunk = p / 160;
        pixel = (p % 160) / 5;
        column_of_bit[p] = 256 * (pixel / 8) + 8 * chunk + (pixel % 8);
        level_bit_of_bit[p] = p % 5;
      end
      built = 1;
    endfunction
  endclass

  class tdi_row;
    int id;
    bit [4:0] gray [COLUMNS];
    int words;
    realtime first_time;
    realtime last_time;
    bit lost;
    bit cut;

    function new(int id, tdi_random random);
      this.id = id;
      words = 0;
      lost = 0;
      cut = 0;
      first_time = NEVER;
      last_time = NEVER;
      for (int c = 0; c < COLUMNS; c++)
        gray[c] = 5'(random.next());
    endfunction

    function bit [255:0] word(int index);
      bit [255:0] value;
      int p;
      tdi_link_order::build();
      for (int b = 0; b < 256; b++) begin
        p = 256 * index + b;
        value[b] = gray[tdi_link_order::column_of_bit[p]][tdi_link_order::level_bit_of_bit[p]];
      end
      return value;
    endfunction

    function bit complete();
      return words == ROW_WORDS && !cut;
    endfunction
  endclass

  class tdi_stripe;
    int number;
    int rows;
    int set;
    bit [15:0] coef [COLUMNS];
    bit coef_known [COLUMNS];
    realtime start_low;
    realtime start_time;
    int taken;
    int written;
    bit ended;
    bit link_cut;
    bit seen_low;
    bit tentative;
    tdi_stripe previous;
    int first_cycle;
    int last_cycle;
    tdi_row slot_row [$];
    realtime slot_written [$];
    bit slot_maybe [$];
  endclass

  class tdi_written;
    bit blank;
    int row_id;
    int stripe;
    byte unsigned level [COLUMNS];
  endclass

  class tdi_step;
    int index;
    int sample_cycle;
    realtime sample_time;
    int fill;
    bit resolved;
    tdi_written row;
  endclass

  // a DISABLE write, in doubt while end_time is NEVER
  class tdi_map_write;
    int word;
    bit [31:0] value;
    bit [31:0] previous;
    realtime start_time;
    realtime end_time;
    bit landed;
  endclass

  // a one-bit flag whose changes are known to lie in time windows
  class tdi_flag;
    string name;
    int kind [$];
    realtime from_time [$];
    realtime to_time [$];

    function new(string name);
      this.name = name;
      unknown(-2.0, -1.0);
    endfunction

    // kind 1 clears, 2 sets, 3 leaves the value open
    function void event_at(int k, realtime a, realtime b);
      int i;
      i = kind.size();
      while (i > 0 && from_time[i - 1] > a)
        i--;
      kind.insert(i, k);
      from_time.insert(i, a);
      to_time.insert(i, b);
    endfunction

    function void set(realtime a, realtime b);
      event_at(2, a, b);
    endfunction

    function void clear(realtime a, realtime b);
      event_at(1, a, b);
    endfunction

    function void unknown(realtime a, realtime b);
      event_at(3, a, b);
    endfunction

    // a reset that holds the flag clear ends every doubt from before it
    function void restart(realtime a, realtime b);
      kind.delete();
      from_time.delete();
      to_time.delete();
      clear(a, b);
    endfunction

    function void close_open(realtime t);
      for (int i = 0; i < kind.size(); i++)
        if (to_time[i] >= NEVER)
          to_time[i] = t;
    endfunction

    // bit 0: the flag may read 0 at time t, bit 1: it may read 1
    function int possible_at(realtime t);
      int value;
      int open_bits;
      int bits;
      bit clash;
      realtime latest_end [4];
      value = 3;
      open_bits = 0;
      for (int k = 0; k < 4; k++)
        latest_end[k] = -1.0;
      for (int i = 0; i < kind.size(); i++) begin
        if (from_time[i] > t)
          break;
        bits = (kind[i] == 2) ? 2 : (kind[i] == 1) ? 1 : 3;
        if (to_time[i] < t) begin
          clash = 0;
          for (int k = 1; k < 4; k++)
            if (k != kind[i] && latest_end[k] >= from_time[i])
              clash = 1;
          value = clash ? 3 : bits;
          if (to_time[i] > latest_end[kind[i]])
            latest_end[kind[i]] = to_time[i];
        end else begin
          open_bits = open_bits | bits;
        end
      end
      return value | open_bits;
    endfunction

    function int possible(realtime read_start, realtime read_end);
      int value;
      value = possible_at(read_start) | possible_at(read_end);
      for (int i = 0; i < kind.size(); i++)
        if (from_time[i] <= read_end && to_time[i] >= read_start)
          value = value | ((kind[i] == 2) ? 2 : (kind[i] == 1) ? 1 : 3);
      return value;
    endfunction
  endclass

  typedef enum int {REQ_IGNORED, REQ_ACCEPTED, REQ_DROPPED, REQ_MAYBE} request_t;

  class tdi_model;
    realtime period;
    bit verbose;
    int errors;
    bit strict_rows;
    int strict_blanks;

    // configuration memories, which have no reset
    bit [15:0] coef [2][COLUMNS];
    bit coef_known [2][COLUMNS];
    row_bits_t disable_map;
    row_bits_t disable_base;
    tdi_map_write map_writes [$];

    // link side
    tdi_row waiting [$];

    // stripes
    tdi_stripe stripe;
    int stripe_count;
    bit [31:0] stripe_register;
    tdi_stripe pending_stripe [$];
    int pending_slot [$];

    // history and steps
    tdi_written history [64];
    int history_step [64];
    int step_index;
    int fill;
    int last_accept_cycle;
    bit accept_any;
    realtime step_log [$];
    realtime image_log [$];
    int image_extra;
    int image_rows_total;
    int blank_rows_total;
    realtime core_fall;

    // status
    tdi_flag active;
    tdi_flag underrun;
    tdi_flag overrun;
    tdi_flag link_reset;
    tdi_flag core_reset;

    function new(realtime period);
      this.period = period;
      verbose = $test$plusargs("verbose");
      errors = 0;
      strict_rows = 0;
      strict_blanks = 0;
      for (int s = 0; s < 2; s++)
        for (int c = 0; c < COLUMNS; c++) begin
          coef[s][c] = 0;
          coef_known[s][c] = 0;
        end
      disable_map = '0;
      disable_base = '0;
      for (int i = 0; i < 64; i++) begin
        history[i] = null;
        history_step[i] = -1;
      end
      stripe = null;
      stripe_count = 0;
      stripe_register = 0;
      step_index = 0;
      fill = 0;
      accept_any = 1;
      last_accept_cycle = 0;
      image_extra = 0;
      image_rows_total = 0;
      blank_rows_total = 0;
      active = new("ACTIVE");
      underrun = new("UNDERRUN");
      overrun = new("REQ_OVERRUN");
      link_reset = new("LINK_RESET");
      core_reset = new("CORE_RESET");
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR %0t model: %s", $realtime, text);
    endfunction

    // correction
    static function int correct(int level, bit [15:0] value);
      int gain;
      int offset;
      int result;
      gain = int'(value[9:0]);
      offset = int'($signed(value[15:10]));
      result = ((level * gain + 256) >>> 9) + offset;
      if (result < 0)
        result = 0;
      if (result > 31)
        result = 31;
      return result;
    endfunction

    // coefficients
    function void write_coef_word(int n, bit [31:0] value);
      int set;
      int column;
      set = n / 512;
      column = 2 * (n % 512);
      coef[set][column] = value[15:0];
      coef[set][column + 1] = value[31:16];
      coef_known[set][column] = 1;
      coef_known[set][column + 1] = 1;
    endfunction

    function bit [31:0] coef_word(int n);
      int set;
      int column;
      set = n / 512;
      column = 2 * (n % 512);
      return {coef[set][column + 1], coef[set][column]};
    endfunction

    function bit coef_word_known(int n);
      return coef_known[n / 512][2 * (n % 512)] && coef_known[n / 512][2 * (n % 512) + 1];
    endfunction

    // disable map, as read and as before the listed writes
    function tdi_map_write propose_disable_word(int i, bit [31:0] value, realtime t);
      tdi_map_write w;
      prune_disable(t);
      w = new();
      w.word = i;
      w.value = value;
      w.previous = disable_map[32 * i +: 32];
      w.start_time = t;
      w.end_time = NEVER;
      w.landed = 0;
      map_writes.push_back(w);
      return w;
    endfunction

    // landed before t
    function void land_disable_word(tdi_map_write w, realtime t);
      w.previous = disable_map[32 * w.word +: 32];
      w.landed = 1;
      w.end_time = t;
      disable_map[32 * w.word +: 32] = w.value;
    endfunction

    // never landed, but steps sampled up to t may show it
    function void refuse_disable_word(tdi_map_write w, realtime t);
      w.landed = 0;
      w.end_time = t;
    endfunction

    function void drop_disable_word(tdi_map_write w);
      foreach (map_writes[i])
        if (map_writes[i] == w) begin
          map_writes.delete(i);
          break;
        end
    endfunction

    // a step ends 37 cycles after its request
    function void prune_disable(realtime t);
      tdi_map_write w;
      while (map_writes.size() > 0) begin
        w = map_writes[0];
        if (w.end_time >= NEVER || w.end_time + 64 * period > t)
          break;
        if (w.landed)
          disable_base[32 * w.word +: 32] = w.value;
        void'(map_writes.pop_front());
      end
    endfunction

    function tdi_map_write disable_doubt(int i);
      for (int k = map_writes.size() - 1; k >= 0; k--)
        if (map_writes[k].word == i && map_writes[k].end_time >= NEVER)
          return map_writes[k];
      return null;
    endfunction

    function bit [31:0] disable_word(int i);
      return disable_map[32 * i +: 32];
    endfunction

    // map for a mask of step s seen at t, where bits set in free may show either value. A write
    // applies in full to steps sampled after it completes, and to a step in progress bit by bit.
    function void mask_map(tdi_step s, realtime t, output row_bits_t map, output row_bits_t free);
      tdi_map_write w;
      map = disable_base;
      free = '0;
      foreach (map_writes[k]) begin
        w = map_writes[k];
        if (t < w.start_time)
          break;
        if (w.landed && s.sample_time > w.end_time) begin
          map[32 * w.word +: 32] = w.value;
          free[32 * w.word +: 32] = '0;
        end else if (w.landed) begin
          free[32 * w.word +: 32] = free[32 * w.word +: 32] | (map[32 * w.word +: 32] ^ w.value);
          map[32 * w.word +: 32] = w.value;
        end else if (s.sample_time <= w.end_time) begin
          free[32 * w.word +: 32] = free[32 * w.word +: 32] | (map[32 * w.word +: 32] ^ w.value);
        end
      end
    endfunction

    // map without the writes of the last 32 cycles before the request
    function bit map_before_fresh(tdi_step s, row_bits_t map, output row_bits_t undone);
      bit fresh;
      fresh = 0;
      undone = map;
      foreach (map_writes[k])
        if (map_writes[k].landed && map_writes[k].end_time < s.sample_time &&
            map_writes[k].end_time + 32 * period >= s.sample_time) begin
          undone[32 * map_writes[k].word +: 32] = map_writes[k].previous;
          fresh = 1;
        end
      return fresh;
    endfunction

    // link words, in the order transferred
    function void link_word(tdi_row row, int index, realtime t);
      if (index == 0) begin
        row.first_time = t;
        waiting.push_back(row);
      end
      row.words = index + 1;
      if (index == ROW_WORDS - 1) begin
        row.last_time = t;
        if (verbose)
          $display("%0t row %0d transferred, first word at %0t", t, row.id, row.first_time);
      end
      take_rows();
    endfunction

    function void take_rows();
      tdi_row row;
      forever begin
        if (stripe == null)
          break;
        if (stripe.ended || stripe.taken >= stripe.rows || waiting.size() == 0)
          break;
        row = waiting.pop_front();
        stripe.slot_row.push_back(row);
        stripe.slot_written.push_back(-1.0);
        stripe.slot_maybe.push_back(0);
        pending_stripe.push_back(stripe);
        pending_slot.push_back(stripe.taken);
        stripe.taken++;
      end
    endfunction

    // a STRIPE write may take effect at any time until it completes
    function tdi_stripe propose_stripe(int rows, int set, realtime t_start);
      tdi_stripe s;
      if (stripe != null)
        if (!stripe.ended && stripe.taken < stripe.rows)
          return null;
      s = start_stripe(rows, set, t_start, NEVER);
      s.tentative = 1;
      return s;
    endfunction

    function void confirm_stripe(tdi_stripe s, realtime t_end);
      s.start_time = t_end;
      s.tentative = 0;
      stripe_register = {15'd0, 1'(s.set), 16'(s.rows)};
      if (verbose)
        $display("%0t stripe %0d starts: %0d rows, set %0d, written between %0t and %0t",
                 $realtime, s.number, s.rows, s.set, s.start_low, t_end);
    endfunction

    // the write failed: its rows go back to the FIFO
    function void cancel_stripe(tdi_stripe s);
      if (s.written > 0)
        error($sformatf("a row of stripe %0d was written although its STRIPE write failed", s.number));
      for (int i = pending_stripe.size() - 1; i >= 0; i--)
        if (pending_stripe[i] == s) begin
          pending_stripe.delete(i);
          pending_slot.delete(i);
        end
      for (int i = s.slot_row.size() - 1; i >= 0; i--)
        waiting.push_front(s.slot_row[i]);
      stripe = s.previous;
      stripe_count--;
    endfunction

    function tdi_stripe start_stripe(int rows, int set, realtime t_start, realtime t_end);
      tdi_stripe s;
      s = new();
      stripe_count++;
      s.number = stripe_count;
      s.rows = rows;
      s.set = set;
      s.start_low = t_start;
      s.start_time = t_end;
      s.taken = 0;
      s.written = 0;
      s.ended = 0;
      s.link_cut = 0;
      s.seen_low = 0;
      s.first_cycle = -1;
      s.last_cycle = -1;
      for (int c = 0; c < COLUMNS; c++) begin
        s.coef[c] = coef[set][c];
        s.coef_known[c] = coef_known[set][c];
      end
      s.previous = stripe;
      s.tentative = 0;
      stripe = s;
      take_rows();
      return s;
    endfunction

    function bit stripe_running();
      if (stripe == null)
        return 0;
      return stripe.written < stripe.rows && !stripe.link_cut;
    endfunction

    function bit stripe_done();
      if (stripe == null)
        return 1;
      return stripe.written == stripe.rows;
    endfunction

    // the request rule, applied at every sampled rising edge
    function request_t request(int cycle, realtime t, int core_state);
      if (core_state == 1)
        return REQ_IGNORED;
      if (core_state == 2)
        return REQ_MAYBE;
      if (accept_any || cycle - last_accept_cycle >= 32) begin
        accept_any = 0;
        last_accept_cycle = cycle;
        return REQ_ACCEPTED;
      end
      overrun.set(t, t + LAND_CYCLES * period);
      return REQ_DROPPED;
    endfunction

    function tdi_step new_step(int cycle, realtime t);
      tdi_step s;
      s = new();
      step_index++;
      s.index = step_index;
      s.sample_cycle = cycle;
      s.sample_time = t;
      s.resolved = 0;
      s.fill = 0;
      s.row = null;
      step_log.push_back(t);
      return s;
    endfunction

    // a request whose acceptance was in doubt turned out to start a step
    function void confirm_step(int cycle);
      accept_any = 0;
      last_accept_cycle = cycle;
    endfunction

    static function bit row_ready(tdi_row row);
      if (row == null)
        return 0;
      return row.complete();
    endfunction

    // a row is due 48 cycles after the latest of its last word, the step that freed its buffer and its
    // stripe's start; the start counts because a row that waited in the FIFO cannot begin before it
    function realtime deadline(tdi_stripe s, int slot);
      realtime t;
      tdi_row row;
      if (s == null)
        return NEVER;
      row = s.slot_row[slot];
      if (!row.complete())
        return NEVER;
      t = row.last_time;
      if (s.start_time > t)
        t = s.start_time;
      if (slot >= 2) begin
        if (s.slot_written[slot - 2] < 0.0)
          return NEVER;
        if (s.slot_written[slot - 2] > t)
          t = s.slot_written[slot - 2];
      end
      return t + COMPLETE_CYCLES * period;
    endfunction

    function tdi_written make_written(tdi_stripe s, tdi_row row, row_bits_t map, row_bits_t free);
      tdi_written w;
      w = new();
      w.blank = 0;
      w.row_id = row.id;
      w.stripe = s.number;
      for (int c = 0; c < COLUMNS; c++) begin
        if (!s.coef_known[c] && !map[c] && !free[c])
          error($sformatf("column %0d of set %0d is used but its coefficient was never written", c, s.set));
        w.level[c] = byte'(correct(int'(row.gray[c]), s.coef[c]));
      end
      return w;
    endfunction

    function row_bits_t mask_of(tdi_written w, int entry, int fill_count, row_bits_t map);
      row_bits_t m;
      m = '0;
      if (w == null)
        return m;
      if (w.blank || 2 * entry >= fill_count)
        return m;
      for (int c = 0; c < COLUMNS; c++)
        m[c] = (int'(w.level[c]) > entry) && !map[c];
      return m;
    endfunction

    // bits where the two candidates differ may show either
    static function bit agrees(row_bits_t seen, row_bits_t first, row_bits_t second);
      row_bits_t firm;
      firm = ~(first ^ second);
      return ((seen ^ first) & firm) == '0;
    endfunction

    function tdi_written blank_row();
      tdi_written w;
      w = new();
      w.blank = 1;
      w.row_id = -1;
      w.stripe = 0;
      return w;
    endfunction

    // entry 0 shows which candidate the step wrote: the oldest row still to be written, a blank row,
    // or, past rows that a link reset left in doubt, the next row of a later stripe
    function void resolve(tdi_step s, row_bits_t seen, realtime t);
      int first;
      int later;
      int chosen;
      int must_slot;
      tdi_written image;
      tdi_written chosen_image;
      tdi_stripe head_stripe;
      int head_slot;
      int image_fill;
      int chosen_fill;
      row_bits_t image_mask;
      row_bits_t image_mask_alt;
      row_bits_t map;
      row_bits_t free;
      tdi_row explain_row;
      tdi_stripe explain_stripe;
      row_bits_t explain_mask;
      explain_row = null;
      explain_stripe = null;
      explain_mask = '0;
      mask_map(s, t, map, free);
      first = pending_stripe.size() > 0 ? 0 : -1;
      later = -1;
      for (int i = 0; i < pending_stripe.size(); i++)
        if (!pending_stripe[i].slot_maybe[pending_slot[i]]) begin
          later = i;
          break;
        end
      if (later == first)
        later = -1;
      must_slot = -1;
      if (first >= 0 && !pending_stripe[0].slot_maybe[pending_slot[0]])
        must_slot = 0;
      else if (later >= 0)
        must_slot = later;
      chosen = -1;
      chosen_image = null;
      chosen_fill = 0;
      for (int pass = 0; pass < 2; pass++) begin
        int index;
        index = (pass == 0) ? first : later;
        if (index < 0 || chosen >= 0)
          continue;
        head_stripe = pending_stripe[index];
        head_slot = pending_slot[index];
        if (!row_ready(head_stripe.slot_row[head_slot]))
          continue;
        image = make_written(head_stripe, head_stripe.slot_row[head_slot], map, free);
        image_fill = (head_slot == 0) ? 1 : (fill >= FILL_MAX) ? FILL_MAX : fill + 1;
        image_mask = mask_of(image, 0, image_fill, map);
        image_mask_alt = mask_of(image, 0, image_fill, map ^ free);
        if (image_mask == '0 || image_mask_alt == '0)
          error($sformatf("step %0d: row %0d cannot be told from a blank row at entry 0", s.index, image.row_id));
        if (agrees(seen, image_mask, image_mask_alt)) begin
          chosen = index;
          chosen_image = image;
          chosen_fill = image_fill;
        end else if (explain_row == null) begin
          explain_row = head_stripe.slot_row[head_slot];
          explain_stripe = head_stripe;
          explain_mask = image_mask;
        end
      end

      if (chosen >= 0) begin
        for (int i = 0; i < chosen; i++) begin
          image_extra++;
          void'(pending_stripe.pop_front());
          void'(pending_slot.pop_front());
        end
        head_stripe = pending_stripe[0];
        head_slot = pending_slot[0];
        s.row = chosen_image;
        fill = chosen_fill;
        head_stripe.slot_written[head_slot] = s.sample_time;
        head_stripe.written++;
        if (head_stripe.first_cycle < 0)
          head_stripe.first_cycle = s.sample_cycle;
        head_stripe.last_cycle = s.sample_cycle;
        if (!head_stripe.link_cut && head_stripe.written == head_stripe.rows)
          active.clear(s.sample_time, s.sample_time + LAND_CYCLES * period);
        void'(pending_stripe.pop_front());
        void'(pending_slot.pop_front());
        image_log.push_back(s.sample_time);
        image_rows_total++;
      end else begin
        if (must_slot >= 0 && deadline(pending_stripe[must_slot], pending_slot[must_slot]) < s.sample_time)
          error($sformatf("step %0d (request at cycle %0d) wrote a blank row, but row %0d of stripe %0d was complete at %0t",
                          s.index, s.sample_cycle, pending_stripe[must_slot].slot_row[pending_slot[must_slot]].id,
                          pending_stripe[must_slot].number, deadline(pending_stripe[must_slot], pending_slot[must_slot])));
        else if (seen != '0) begin
          error($sformatf("step %0d (request at cycle %0d): entry 0 matches neither a blank row nor a row that is due",
                          s.index, s.sample_cycle));
          if (explain_row != null)
            explain(seen, explain_mask, explain_row, explain_stripe);
        end
        s.row = blank_row();
        if (fill > 0)
          fill = (fill >= FILL_MAX) ? FILL_MAX : fill + 1;
        blank_rows_total++;
        if (stripe == null)
          ;
        else if (stripe.written > 0 && stripe.written < stripe.rows) begin
          if (stripe.link_cut) begin
            if (!stripe.seen_low)
              underrun.unknown(s.sample_time, s.sample_time + LAND_CYCLES * period);
          end else begin
            underrun.set(s.sample_time, s.sample_time + LAND_CYCLES * period);
            if (strict_rows) begin
              strict_blanks++;
              error($sformatf("step %0d (request at cycle %0d): blank row after the first row of stripe %0d",
                              s.index, s.sample_cycle, stripe.number));
            end
          end
        end
      end
      s.fill = fill;
      if (verbose)
        $display("%0t step %0d at cycle %0d writes %s, fill %0d", $realtime, s.index, s.sample_cycle,
                 s.row.blank ? "a blank row" : $sformatf("row %0d", s.row.row_id), fill);
      history[s.index % 64] = s.row;
      history_step[s.index % 64] = s.index;
      s.resolved = 1;
    endfunction

    // the first few columns where entry 0 differs from the candidate row
    function void explain(row_bits_t seen, row_bits_t want, tdi_row row, tdi_stripe s);
      int shown;
      int wrong;
      shown = 0;
      wrong = 0;
      for (int c = 0; c < COLUMNS; c++)
        if (seen[c] != want[c]) begin
          wrong++;
          if (shown < 4) begin
            shown++;
            $display("  column %0d: gray %0d, coefficient %h, corrected %0d, disabled %0b, seen %0b",
                     c, row.gray[c], s.coef[c], correct(int'(row.gray[c]), s.coef[c]), disable_map[c], seen[c]);
          end
        end
      $display("  %0d of %0d columns differ from row %0d", wrong, COLUMNS, row.id);
    endfunction

    function row_bits_t expected(tdi_step s, int entry, row_bits_t map);
      int back;
      back = s.index - 2 * entry;
      if (2 * entry >= s.fill)
        return '0;
      if (back <= 0 || history_step[back % 64] != back) begin
        error($sformatf("step %0d entry %0d: the model has no row for step %0d", s.index, entry, back));
        return '0;
      end
      return mask_of(history[back % 64], entry, s.fill, map);
    endfunction

    // core reset: STATUS is held clear until the release is seen
    function void core_reset_fall(realtime t);
      core_fall = t;
      stripe_register = 0;
      active.clear(t, NEVER);
      underrun.clear(t, NEVER);
      overrun.clear(t, NEVER);
      link_reset.clear(t, NEVER);
      core_reset.set(t, NEVER);
    endfunction

    // the core has acted on the reset
    function void core_reset_seen();
      while (pending_stripe.size() > 0) begin
        void'(pending_stripe.pop_front());
        void'(pending_slot.pop_front());
      end
      if (stripe != null)
        stripe.ended = 1;
      stripe = null;
      fill = 0;
      accept_any = 1;
    endfunction

    function void core_reset_rise(realtime t, realtime apb_period);
      tdi_row row;
      while (waiting.size() > 0) begin
        if (waiting[0].first_time >= t)
          break;
        row = waiting.pop_front();
        row.lost = 1;
      end
      fill = 0;
      accept_any = 1;
      step_log.delete();
      image_log.delete();
      image_extra = 0;
      active.restart(core_fall, t + SEEN_CYCLES * period);
      underrun.restart(core_fall, t + SEEN_CYCLES * period);
      overrun.restart(core_fall, t + SEEN_CYCLES * period);
      link_reset.close_open(t + SEEN_CYCLES * period);
      core_reset.close_open(t + 5 * apb_period);
    endfunction

    function void apb_reset_fall(realtime t);
      core_reset.clear(t, NEVER);
    endfunction

    function void apb_reset_rise(realtime t, realtime apb_period);
      core_reset.close_open(t + 4 * apb_period);
    endfunction

    // rows of the stripe that are not surely complete when the link reset falls may be lost or cut
    function void link_reset_fall(realtime t);
      tdi_row row;
      while (waiting.size() > 0) begin
        row = waiting.pop_front();
        row.lost = 1;
      end
      link_reset.set(t, NEVER);
      if (stripe != null && stripe_running()) begin
        for (int i = 0; i < pending_stripe.size(); i++)
          if (pending_stripe[i] == stripe && deadline(stripe, pending_slot[i]) > t)
            stripe.slot_maybe[pending_slot[i]] = 1;
        stripe.ended = 1;
        stripe.link_cut = 1;
        active.unknown(t, NEVER);
        underrun.unknown(t, NEVER);
      end else if (stripe != null) begin
        stripe.ended = 1;
      end
    endfunction

    function void link_reset_rise(realtime t);
      link_reset.close_open(t + LAND_CYCLES * period);
    endfunction

    // software read ACTIVE as 0 in [t_start, t_end] after a link reset ended the stripe
    function void active_seen_low(realtime t_start, realtime t_end);
      active.close_open(t_start);
      active.clear(t_end, t_end);
      if (stripe != null)
        stripe.seen_low = 1;
      underrun.close_open(t_end + LAND_CYCLES * period);
      for (int i = 0; i < pending_stripe.size(); i++)
        if (!pending_stripe[i].slot_maybe[pending_slot[i]])
          error($sformatf("ACTIVE reads 0 while row %0d of stripe %0d is still to be written",
                          pending_slot[i], pending_stripe[i].number));
    endfunction

    // counters, for a read whose core-side sampling lies in [read_start, read_end]
    function void step_count_range(realtime read_start, realtime read_end, output int low, output int high);
      low = 0;
      high = 0;
      foreach (step_log[i]) begin
        if (step_log[i] + LAND_CYCLES * period < read_start)
          low++;
        if (step_log[i] <= read_end)
          high++;
      end
    endfunction

    function void row_count_range(realtime read_start, realtime read_end, output int low, output int high);
      low = 0;
      high = 0;
      foreach (image_log[i]) begin
        if (image_log[i] + LAND_CYCLES * period < read_start)
          low++;
        if (image_log[i] <= read_end)
          high++;
      end
      high = high + image_extra;
      for (int i = 0; i < pending_stripe.size(); i++)
        if (pending_stripe[i].slot_maybe[pending_slot[i]])
          high++;
    endfunction

    function void rows_left_range(realtime read_start, realtime read_end, output int low, output int high);
      int certain;
      int possible;
      realtime earliest;
      if (stripe == null) begin
        low = 0;
        high = 0;
        return;
      end
      certain = 0;
      possible = 0;
      for (int i = 0; i < stripe.slot_row.size(); i++) begin
        earliest = stripe.slot_row[i].first_time;
        if (stripe.start_low > earliest)
          earliest = stripe.start_low;
        if (earliest <= read_end)
          possible++;
        if ((stripe.slot_written[i] >= 0.0 && stripe.slot_written[i] < read_start) ||
            deadline(stripe, i) < read_start)
          certain++;
      end
      high = stripe.rows - certain;
      low = stripe.rows - possible;
      if (stripe.link_cut)
        low = 0;
    endfunction
  endclass

endpackage
