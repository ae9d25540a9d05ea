module step_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        arr_shift_req,
    input  wire        row_start,
    input  wire        row_first,
    input  wire        row_end,
    input  wire        row_cut,
    input  wire        rows_remaining,
    output wire        buffer_free,
    output wire        rows_pending,
    output reg         op_valid,
    output reg         op_write,
    output reg         op_blank,
    output reg  [5:0]  op_addr,
    output reg  [4:0]  op_entry,
    output reg         step_started,
    output reg         row_written,
    output reg         underrun,
    output reg         overrun
);

    // request capture, placed at the north edge
    reg request_sample;
    reg request_last;

    always @(posedge clk) begin
        request_sample <= arr_shift_req;
        request_last <= request_sample;
    end

    // spacing from the last accepted request, saturating at 32
    reg  [5:0] request_gap;
    wire       request_rise;
    wire       accept;
    wire       drop;

    assign request_rise = request_sample && !request_last;
    assign accept = request_rise && request_gap[5];
    assign drop = request_rise && !request_gap[5];

    always @(posedge clk) begin
        if (!rst_n)
            request_gap <= 6'd32;
        else if (accept)
            request_gap <= 6'd1;
        else if (!request_gap[5])
            request_gap <= request_gap + 6'd1;
    end

    // row queue, oldest in entry 0
    reg  [1:0] entry_valid;
    reg  [1:0] entry_first;
    reg  [1:0] entry_cut;
    reg  [1:0] entry_done;
    reg        head_buffer;
    wire       head_ready;
    wire       pop;

    assign head_ready = entry_valid[0] && entry_done[0];
    assign pop = accept && head_ready;
    assign buffer_free = !entry_valid[1];
    assign rows_pending = entry_valid[0];

    // A row is complete six cycles after its last chunk leaves the
    // gearbox: slot 0 issued at that edge is sampled by the slices at the
    // edge that loads chunk 31 into the row buffer.
    reg [2:0] settle;
    reg       settle_cut;
    wire      finish;

    assign finish = settle == 3'd1;

    always @(posedge clk) begin
        if (!rst_n)
            settle <= 3'd0;
        else if (row_end)
            settle <= 3'd4;
        else if (settle != 3'd0)
            settle <= settle - 3'd1;
    end

    always @(posedge clk) begin
        if (row_end)
            settle_cut <= row_cut;
    end

    wire [1:0] valid_kept;
    wire [1:0] first_kept;
    wire [1:0] cut_kept;
    wire [1:0] done_kept;
    wire [1:0] finished;
    wire [1:0] pushed;

    assign valid_kept = pop ? {1'b0, entry_valid[1]} : entry_valid;
    assign first_kept = pop ? {1'b0, entry_first[1]} : entry_first;
    assign cut_kept = pop ? {1'b0, entry_cut[1]} : entry_cut;
    assign done_kept = pop ? {1'b0, entry_done[1]} : entry_done;

    // rows finish in order, so the oldest unfinished entry is the one
    assign finished[0] = finish && valid_kept[0] && !done_kept[0];
    assign finished[1] = finish && !finished[0] && valid_kept[1] && !done_kept[1];
    assign pushed[0] = row_start && !valid_kept[0];
    assign pushed[1] = row_start && valid_kept[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
            entry_done <= 2'b00;
            head_buffer <= 1'b0;
        end else begin
            entry_valid <= valid_kept | pushed;
            entry_done <= (done_kept | finished) & ~pushed;
            if (pop)
                head_buffer <= !head_buffer;
        end
    end

    always @(posedge clk) begin
        entry_first <= (first_kept & ~pushed) | (pushed & {2{row_first}});
        entry_cut <= (cut_kept | (finished & {2{settle_cut}})) & ~pushed;
    end

    // step
    reg  [4:0] slot;
    reg        stepping;
    reg  [5:0] head;
    reg  [5:0] read_address;
    reg  [5:0] fill;
    wire [4:0] entry;
    wire       read_blank;
    wire       write_blank;
    wire [5:0] fill_next;

    assign entry = slot - 5'd1;
    assign read_blank = {entry, 1'b0} >= fill;
    assign write_blank = !pop || entry_cut[0];
    assign fill_next = (pop && entry_first[0]) ? 6'd1 : (fill == 6'd0 || fill == 6'd63) ? fill : fill + 6'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            stepping <= 1'b0;
            slot <= 5'd0;
            head <= 6'd0;
            fill <= 6'd0;
        end else if (accept) begin
            stepping <= 1'b1;
            slot <= 5'd1;
            head <= head + 6'd1;
            fill <= fill_next;
        end else if (stepping) begin
            stepping <= slot != 5'd31;
            slot <= slot + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (accept)
            read_address <= head;
        else if (stepping)
            read_address <= read_address - 6'd2;
    end

    // operation register
    always @(posedge clk) begin
        if (!rst_n)
            op_valid <= 1'b0;
        else
            op_valid <= accept || stepping;
    end

    always @(posedge clk) begin
        if (accept || stepping) begin
            op_write <= accept;
            op_blank <= accept ? write_blank : read_blank;
            op_addr <= accept ? head : read_address;
            op_entry <= accept ? {4'd0, head_buffer} : entry;
        end
    end

    // events
    reg exposing;

    always @(posedge clk) begin
        if (!rst_n)
            exposing <= 1'b0;
        else if (pop && entry_first[0])
            exposing <= 1'b1;
        else if (!entry_valid[0] && !rows_remaining)
            exposing <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            step_started <= 1'b0;
            row_written <= 1'b0;
            underrun <= 1'b0;
            overrun <= 1'b0;
        end else begin
            step_started <= accept;
            row_written <= pop && !entry_cut[0];
            underrun <= accept && !head_ready && exposing;
            overrun <= drop;
        end
    end

endmodule
