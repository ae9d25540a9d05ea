module link_input (
    input  wire         link_clk,
    input  wire         rst_n,
    input  wire [255:0] link_data,
    input  wire         link_valid,
    output reg          link_ready,
    output wire         fifo_write,
    output wire [4:0]   fifo_address,
    output wire [256:0] fifo_word,
    output reg  [5:0]   write_gray,
    output reg          flush_request,
    output reg          flush_ack,
    input  wire [5:0]   read_gray,
    input  wire         read_stop
);

    `include "tdi_config.vh"

    localparam integer LAST_WORD = 20 * SLICE_COLUMNS / 256 - 1;

    genvar bit_index;

    // read side state
    wire [5:0] read_gray_sync;
    wire [5:0] read_pointer;
    wire       read_stop_sync;

    generate
        for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : read_sync
            sync_2ff u_sync (
                .clk (link_clk),
                .d   (read_gray[bit_index]),
                .q   (read_gray_sync[bit_index])
            );

            assign read_pointer[bit_index] = ^read_gray_sync[5:bit_index];
        end
    endgenerate

    sync_2ff u_stop_sync (
        .clk (link_clk),
        .d   (read_stop),
        .q   (read_stop_sync)
    );

    // word count from the link reset
    reg [4:0] word_count;
    wire      take;

    assign take = link_valid && link_ready;

    always @(posedge link_clk) begin
        if (!rst_n)
            word_count <= 5'd0;
        else if (take && word_count == LAST_WORD[4:0])
            word_count <= 5'd0;
        else if (take)
            word_count <= word_count + 5'd1;
    end

    // pin registers
    reg [255:0] word_data;
    reg         word_mark;
    reg         word_valid;
    reg         write_stop;
    reg [5:0]   write_pointer;
    wire        both_stopped;

    // The ready test below keeps a word in the pin register only while
    // the FIFO has room for it, so the write needs no full test.
    assign both_stopped = write_stop && read_stop_sync;
    assign fifo_write = word_valid && !write_stop;

    always @(posedge link_clk) begin
        if (link_ready) begin
            word_data <= link_data;
            word_mark <= word_count == 5'd0;
        end
    end

    always @(posedge link_clk) begin
        if (!rst_n)
            word_valid <= 1'b0;
        else if (both_stopped)
            word_valid <= 1'b0;
        else if (link_ready)
            word_valid <= link_valid;
        else if (fifo_write)
            word_valid <= 1'b0;
    end

    assign fifo_address = write_pointer[4:0];
    assign fifo_word = {word_mark, word_data};

    // write pointer
    // The pointer is cleared only while the read side is stopped, and is
    // never reset, because the read side could see a cleared pointer
    // before it sees the reset and read stale words.
    wire [5:0] write_next;

    assign write_next = both_stopped ? 6'd0 : write_pointer + {5'd0, fifo_write};

    always @(posedge link_clk) begin
        write_pointer <= write_next;
        write_gray <= write_next ^ {1'b0, write_next[5:1]};
    end

    // emptying handshake
    // The acknowledge rises a cycle after the pointer has been cleared, so
    // the read side never sees it ahead of the cleared pointer.
    reg cleared;

    always @(posedge link_clk) begin
        cleared <= both_stopped;
        flush_ack <= both_stopped && cleared;
    end

    always @(posedge link_clk) begin
        if (!rst_n)
            flush_request <= 1'b1;
        else if (flush_ack)
            flush_request <= 1'b0;
    end

    wire stop_next;

    assign stop_next = read_stop_sync || (write_stop && (flush_request || flush_ack));

    always @(posedge link_clk) begin
        if (!rst_n)
            write_stop <= 1'b1;
        else
            write_stop <= stop_next;
    end

    // ready
    // Counted are the words in the FIFO after this edge, the word that may
    // still sit in the pin register, and the word that ready can admit.
    wire       held;
    wire [6:0] committed;

    assign held = (word_valid && !fifo_write) || link_ready;
    assign committed = {1'b0, write_next - read_pointer} + {6'd0, held};

    always @(posedge link_clk) begin
        if (!rst_n)
            link_ready <= 1'b0;
        else
            link_ready <= !stop_next && committed < 7'd32;
    end

endmodule
