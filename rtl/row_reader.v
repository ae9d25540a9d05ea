module row_reader (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [5:0] write_gray,
    input  wire       flush_request,
    input  wire       flush_ack,
    input  wire       room,
    output reg  [5:0] read_gray,
    output reg        read_stop,
    output wire       fifo_read,
    output wire [4:0] fifo_address,
    output wire       run,
    output wire       link_reset
);

    localparam [1:0] RUN = 2'd0;
    localparam [1:0] STOP = 2'd1;
    localparam [1:0] CLEAR = 2'd2;
    localparam [1:0] DROP = 2'd3;

    genvar bit_index;

    // write side state
    wire [5:0] write_gray_sync;
    wire       request_sync;
    wire       ack_sync;

    generate
        for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : write_sync
            sync_2ff u_sync (
                .clk (clk),
                .d   (write_gray[bit_index]),
                .q   (write_gray_sync[bit_index])
            );
        end
    endgenerate

    sync_2ff u_request_sync (
        .clk (clk),
        .d   (flush_request),
        .q   (request_sync)
    );

    sync_2ff u_ack_sync (
        .clk (clk),
        .d   (flush_ack),
        .q   (ack_sync)
    );

    // link reset seen
    reg request_seen;

    always @(posedge clk) begin
        if (!rst_n)
            request_seen <= 1'b0;
        else
            request_seen <= request_sync;
    end

    assign link_reset = request_sync && !request_seen;

    // emptying sequence
    // The read pointer is held at zero from the stop on. Once the write
    // side has stopped and cleared its own pointer, the stop is held four
    // more cycles, so the cleared read pointer has settled in the write
    // side's synchronizers before it writes again.
    reg [1:0] state;
    reg [1:0] settle;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STOP;
            read_stop <= 1'b1;
        end else begin
            case (state)
                RUN: begin
                    if (request_sync) begin
                        state <= STOP;
                        read_stop <= 1'b1;
                    end
                end
                STOP: begin
                    if (ack_sync)
                        state <= CLEAR;
                end
                CLEAR: begin
                    if (settle == 2'd0) begin
                        state <= DROP;
                        read_stop <= 1'b0;
                    end
                end
                default: begin
                    if (!ack_sync)
                        state <= RUN;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == STOP)
            settle <= 2'd3;
        else if (settle != 2'd0)
            settle <= settle - 2'd1;
    end

    // read pointer
    reg  [5:0] read_pointer;
    wire [5:0] read_next;

    assign run = state == RUN && !request_sync;
    assign fifo_read = run && room && read_gray != write_gray_sync;
    assign fifo_address = read_pointer[4:0];
    assign read_next = (!rst_n || state == STOP) ? 6'd0 : read_pointer + {5'd0, fifo_read};

    always @(posedge clk) begin
        read_pointer <= read_next;
        read_gray <= read_next ^ {1'b0, read_next[5:1]};
    end

endmodule
