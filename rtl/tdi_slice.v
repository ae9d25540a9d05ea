module tdi_slice (
    clk,
    rst_n,
    in_data,
    in_valid,
    in_chunk,
    op_valid,
    op_write,
    op_blank,
    op_addr,
    op_entry,
    cfg_write,
    cfg_addr,
    cfg_wdata,
    cfg_rdata,
    mask_bits,
    mask_entry,
    mask_valid,
    scan_en,
    scan_in,
    scan_out
);

    `include "tdi_config.vh"

    localparam integer CHUNK_COLUMNS = SLICE_COLUMNS / 32;
    localparam integer GROUP_BITS = 5 * CHUNK_COLUMNS;
    localparam integer ROW_BITS = 5 * SLICE_COLUMNS;
    localparam integer DISABLE_WORDS = SLICE_COLUMNS / 32;

    input  wire                     clk;
    input  wire                     rst_n;
    input  wire [GROUP_BITS-1:0]    in_data;
    input  wire                     in_valid;
    input  wire [4:0]               in_chunk;
    input  wire                     op_valid;
    input  wire                     op_write;
    input  wire                     op_blank;
    input  wire [5:0]               op_addr;
    input  wire [4:0]               op_entry;
    input  wire                     cfg_write;
    input  wire [2:0]               cfg_addr;
    input  wire [31:0]              cfg_wdata;
    output reg  [31:0]              cfg_rdata;
    output reg  [SLICE_COLUMNS-1:0] mask_bits;
    output reg  [4:0]               mask_entry;
    output reg                      mask_valid;
    input  wire                     scan_en;
    input  wire [3:0]               scan_in;
    output wire [3:0]               scan_out;

    genvar buffer;
    genvar group;
    genvar column;
    genvar word;

    // reset register
    // The reset is registered at the port like every other input, so that
    // its wire across the top and its fanout inside get a cycle each.
    reg reset_n;

    always @(posedge clk)
        reset_n <= rst_n;

    // input registers
    reg                  in_valid_q;
    reg [4:0]            in_chunk_q;
    reg [GROUP_BITS-1:0] in_data_q;
    reg                  op_valid_q;
    reg                  op_write_q;
    reg                  op_blank_q;
    reg [5:0]            op_addr_q;
    reg [4:0]            op_entry_q;
    reg                  cfg_write_q;
    reg [2:0]            cfg_addr_q;
    reg [31:0]           cfg_wdata_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            in_valid_q <= 1'b0;
            op_valid_q <= 1'b0;
            cfg_write_q <= 1'b0;
        end else begin
            in_valid_q <= in_valid;
            op_valid_q <= op_valid;
            cfg_write_q <= cfg_write;
        end
    end

    always @(posedge clk) begin
        in_chunk_q <= in_chunk;
        in_data_q <= in_data;
        op_write_q <= op_write;
        op_blank_q <= op_blank;
        op_addr_q <= op_addr;
        op_entry_q <= op_entry;
        cfg_addr_q <= cfg_addr;
        cfg_wdata_q <= cfg_wdata;
    end

    // fill buffer select
    reg fill_buffer;

    always @(posedge clk) begin
        if (!reset_n)
            fill_buffer <= 1'b0;
        else if (in_valid_q && in_chunk_q == 5'd31)
            fill_buffer <= ~fill_buffer;
    end

    // row buffers, column c at bits 5c+4:5c
    wire [2*ROW_BITS-1:0] row_data;

    generate
        for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : row_buffer
            localparam [0:0] BUFFER = buffer;

            for (group = 0; group < 32; group = group + 1) begin : chunk
                localparam [4:0] CHUNK = group;

                wire group_load;
                wire group_clk;
                reg [GROUP_BITS-1:0] group_data;

                assign group_load = in_valid_q && in_chunk_q == CHUNK && fill_buffer == BUFFER;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (group_load),
                    .test_enable (scan_en),
                    .gclk        (group_clk)
                );

                always @(posedge group_clk)
                    group_data <= in_data_q;

                assign row_data[buffer*ROW_BITS+group*GROUP_BITS +: GROUP_BITS] = group_data;
            end
        end
    endgenerate

    // history write data
    wire                select_0;
    wire                select_1;
    wire [ROW_BITS-1:0] write_row;
    wire [5*256-1:0]    write_planes;
    wire [5*256-1:0]    read_planes;

    assign select_0 = !op_blank_q && !op_entry_q[0];
    assign select_1 = !op_blank_q && op_entry_q[0];
    assign write_row = ({ROW_BITS{select_0}} & row_data[0 +: ROW_BITS]) | ({ROW_BITS{select_1}} & row_data[ROW_BITS +: ROW_BITS]);

    generate
        for (column = 0; column < 256; column = column + 1) begin : write_column
            if (column < SLICE_COLUMNS) begin : used
                assign write_planes[column] = write_row[5*column];
                assign write_planes[256+column] = write_row[5*column+1];
                assign write_planes[512+column] = write_row[5*column+2];
                assign write_planes[768+column] = write_row[5*column+3];
                assign write_planes[1024+column] = write_row[5*column+4];
            end else begin : unused
                assign write_planes[column] = 1'b0;
                assign write_planes[256+column] = 1'b0;
                assign write_planes[512+column] = 1'b0;
                assign write_planes[768+column] = 1'b0;
                assign write_planes[1024+column] = 1'b0;
            end
        end
    endgenerate

    // history, one SRAM per gray-level bit
    sram_64x256 u_history_0 (
        .clk   (clk),
        .ce    (op_valid_q),
        .we    (op_write_q),
        .addr  (op_addr_q),
        .wdata (write_planes[0 +: 256]),
        .rdata (read_planes[0 +: 256])
    );

    sram_64x256 u_history_1 (
        .clk   (clk),
        .ce    (op_valid_q),
        .we    (op_write_q),
        .addr  (op_addr_q),
        .wdata (write_planes[256 +: 256]),
        .rdata (read_planes[256 +: 256])
    );

    sram_64x256 u_history_2 (
        .clk   (clk),
        .ce    (op_valid_q),
        .we    (op_write_q),
        .addr  (op_addr_q),
        .wdata (write_planes[512 +: 256]),
        .rdata (read_planes[512 +: 256])
    );

    sram_64x256 u_history_3 (
        .clk   (clk),
        .ce    (op_valid_q),
        .we    (op_write_q),
        .addr  (op_addr_q),
        .wdata (write_planes[768 +: 256]),
        .rdata (read_planes[768 +: 256])
    );

    sram_64x256 u_history_4 (
        .clk   (clk),
        .ce    (op_valid_q),
        .we    (op_write_q),
        .addr  (op_addr_q),
        .wdata (write_planes[1024 +: 256]),
        .rdata (read_planes[1024 +: 256])
    );

    // read pipeline control
    reg       access_read;
    reg       access_blank;
    reg [4:0] access_entry;
    reg       data_valid;
    reg       data_blank;
    reg [4:0] data_entry;

    always @(posedge clk) begin
        if (!reset_n) begin
            access_read <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            access_read <= op_valid_q && !op_write_q;
            data_valid <= access_read;
        end
    end

    always @(posedge clk) begin
        access_blank <= op_blank_q;
        access_entry <= op_entry_q;
        data_blank <= access_blank;
        data_entry <= access_entry;
    end

    // read data register
    wire [ROW_BITS-1:0] read_row;
    reg  [ROW_BITS-1:0] read_data;

    generate
        for (column = 0; column < SLICE_COLUMNS; column = column + 1) begin : read_column
            assign read_row[5*column] = read_planes[column];
            assign read_row[5*column+1] = read_planes[256+column];
            assign read_row[5*column+2] = read_planes[512+column];
            assign read_row[5*column+3] = read_planes[768+column];
            assign read_row[5*column+4] = read_planes[1024+column];
        end
    endgenerate

    always @(posedge clk)
        read_data <= read_row;

    // disable map
    reg  [SLICE_COLUMNS-1:0] disable_bits;
    wire [255:0]             disable_padded;

    generate
        for (word = 0; word < DISABLE_WORDS; word = word + 1) begin : disable_word
            localparam [2:0] WORD = word;

            always @(posedge clk)
                if (cfg_write_q && cfg_addr_q == WORD)
                    disable_bits[32*word +: 32] <= cfg_wdata_q;
        end

        for (column = 0; column < 256; column = column + 1) begin : disable_column
            if (column < SLICE_COLUMNS) begin : used
                assign disable_padded[column] = disable_bits[column];
            end else begin : unused
                assign disable_padded[column] = 1'b0;
            end
        end
    endgenerate

    always @(posedge clk)
        cfg_rdata <= disable_padded[{cfg_addr_q, 5'd0} +: 32];

    // comparators
    wire [SLICE_COLUMNS-1:0] level_above;
    wire [SLICE_COLUMNS-1:0] mask_next;

    generate
        for (column = 0; column < SLICE_COLUMNS; column = column + 1) begin : threshold
            assign level_above[column] = read_data[5*column +: 5] > data_entry;
        end
    endgenerate

    assign mask_next = level_above & ~disable_bits & {SLICE_COLUMNS{!data_blank}};

    // mask register
    always @(posedge clk) begin
        if (!reset_n)
            mask_valid <= 1'b0;
        else
            mask_valid <= data_valid;
    end

    always @(posedge clk) begin
        if (data_valid) begin
            mask_bits <= mask_next;
            mask_entry <= data_entry;
        end
    end

    // scan chains are stitched after synthesis
    assign scan_out = 4'b0000;

endmodule
