module gearbox (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         run,
    input  wire         fifo_read,
    input  wire [256:0] fifo_word,
    output wire         room,
    input  wire         buffer_free,
    input  wire         rows_available,
    input  wire         stripe_set,
    output wire         row_start,
    output reg  [159:0] chunk_data,
    output reg          chunk_valid,
    output reg  [4:0]   chunk_index,
    output reg          chunk_set,
    output reg          row_end,
    output reg          row_cut
);

    `include "tdi_config.vh"

    // A chunk starts at a multiple of GRAIN bits within a word, so its
    // place in the two oldest words is one of WORD_BITS / GRAIN positions.
    localparam integer WORD_BITS = 256;
    localparam integer CHUNK_BITS = 20 * SLICE_COLUMNS / 32;
    localparam integer GRAIN = (CHUNK_BITS % 64 == 0) ? 64 : (CHUNK_BITS % 32 == 0) ? 32 : (CHUNK_BITS % 16 == 0) ? 16 : 8;
    localparam integer POSITIONS = WORD_BITS / GRAIN;
    localparam integer POSITION_BITS = (POSITIONS > 16) ? 5 : (POSITIONS > 8) ? 4 : 3;
    localparam integer WINDOW_BITS = WORD_BITS - GRAIN + CHUNK_BITS;
    localparam integer STEP = CHUNK_BITS / GRAIN;
    localparam integer LAST_INSIDE = (WORD_BITS - CHUNK_BITS) / GRAIN;

    // word queue, oldest in slot 0
    reg  [256:0] slot_0;
    reg  [256:0] slot_1;
    reg  [256:0] slot_2;
    reg  [256:0] slot_3;
    reg  [2:0]   count;
    reg          pending;
    wire         have_first;
    wire         have_second;
    wire         arrive;

    assign have_first = count != 3'd0;
    assign have_second = count[2] || count[1];
    assign arrive = pending && run;
    assign room = {1'b0, count} + {3'd0, pending} < 4'd4;

    // row state
    reg                     row_active;
    reg                     cutting;
    reg  [4:0]              chunk;
    reg  [POSITION_BITS:0]  position;
    reg                     row_set;
    wire [POSITION_BITS:0]  position_sum;
    wire                    spans;
    wire                    retires;
    wire                    cut_now;
    wire                    start;
    wire                    discard;
    wire                    advance;
    wire                    emit;
    wire                    retire;

    assign position_sum = position + STEP[POSITION_BITS:0];
    assign spans = position > LAST_INSIDE[POSITION_BITS:0];
    assign retires = position_sum >= POSITIONS[POSITION_BITS:0];

    assign cut_now = row_active && (cutting || !run);
    assign start = !row_active && run && have_first && slot_0[256] && buffer_free && rows_available;
    assign discard = !row_active && run && have_first && !slot_0[256];
    assign advance = row_active && !cut_now && have_first && (!spans || have_second);
    assign emit = start || advance || cut_now;
    assign retire = discard || ((start || advance) && retires);
    assign row_start = start;

    // queue update
    wire [2:0] kept;

    assign kept = count - {2'd0, retire};

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 3'd0;
            pending <= 1'b0;
        end else begin
            count <= run ? kept + {2'd0, arrive} : 3'd0;
            pending <= fifo_read;
        end
    end

    always @(posedge clk) begin
        if (arrive && kept == 3'd0)
            slot_0 <= fifo_word;
        else if (retire)
            slot_0 <= slot_1;
    end

    always @(posedge clk) begin
        if (arrive && kept == 3'd1)
            slot_1 <= fifo_word;
        else if (retire)
            slot_1 <= slot_2;
    end

    always @(posedge clk) begin
        if (arrive && kept == 3'd2)
            slot_2 <= fifo_word;
        else if (retire)
            slot_2 <= slot_3;
    end

    always @(posedge clk) begin
        if (arrive && kept == 3'd3)
            slot_3 <= fifo_word;
    end

    // row sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            row_active <= 1'b0;
            cutting <= 1'b0;
            chunk <= 5'd0;
            position <= {(POSITION_BITS + 1){1'b0}};
        end else begin
            if (emit) begin
                chunk <= chunk + 5'd1;
                row_active <= chunk != 5'd31;
            end

            // A row cut by a link reset is finished with zero chunks, so
            // every slice still receives all 32 and stays in step.
            cutting <= cut_now && chunk != 5'd31;

            if (cut_now)
                position <= {(POSITION_BITS + 1){1'b0}};
            else if (start || advance)
                position <= retires ? position_sum - POSITIONS[POSITION_BITS:0] : position_sum;
        end
    end

    always @(posedge clk) begin
        if (start)
            row_set <= stripe_set;
    end

    // chunk select
    wire [WINDOW_BITS-1:0] window;
    wire [CHUNK_BITS-1:0]  aligned [0:POSITIONS-1];

    assign window = {slot_1[WINDOW_BITS-WORD_BITS-1:0], slot_0[255:0]};

    genvar place;

    generate
        for (place = 0; place < POSITIONS; place = place + 1) begin : alignment
            assign aligned[place] = window[place*GRAIN +: CHUNK_BITS];
        end
    endgenerate

    // output register
    always @(posedge clk) begin
        if (!rst_n) begin
            chunk_valid <= 1'b0;
            row_end <= 1'b0;
        end else begin
            chunk_valid <= emit;
            row_end <= emit && chunk == 5'd31;
        end
    end

    always @(posedge clk) begin
        if (emit) begin
            chunk_data <= cut_now ? {CHUNK_BITS{1'b0}} : aligned[position[POSITION_BITS-1:0]];
            chunk_index <= chunk;
            chunk_set <= start ? stripe_set : row_set;
            row_cut <= cut_now;
        end
    end

endmodule
