module row_fifo (
    input  wire         link_clk,
    input  wire         write_enable,
    input  wire [4:0]   write_address,
    input  wire [256:0] write_word,
    input  wire         clk,
    input  wire         read_enable,
    input  wire [4:0]   read_address,
    output wire [256:0] read_word
);

    // data and row-start mark, the remaining macro bits written as zero
    wire [275:0] write_data;
    wire [275:0] read_data;

    assign write_data = {19'd0, write_word};
    assign read_word = read_data[256:0];

    regfile_32x46 u_bank_0 (
        .wclk  (link_clk),
        .wen   (write_enable),
        .waddr (write_address),
        .wdata (write_data[45:0]),
        .rclk  (clk),
        .ren   (read_enable),
        .raddr (read_address),
        .rdata (read_data[45:0])
    );

    regfile_32x46 u_bank_1 (
        .wclk  (link_clk),
        .wen   (write_enable),
        .waddr (write_address),
        .wdata (write_data[91:46]),
        .rclk  (clk),
        .ren   (read_enable),
        .raddr (read_address),
        .rdata (read_data[91:46])
    );

    regfile_32x46 u_bank_2 (
        .wclk  (link_clk),
        .wen   (write_enable),
        .waddr (write_address),
        .wdata (write_data[137:92]),
        .rclk  (clk),
        .ren   (read_enable),
        .raddr (read_address),
        .rdata (read_data[137:92])
    );

    regfile_32x46 u_bank_3 (
        .wclk  (link_clk),
        .wen   (write_enable),
        .waddr (write_address),
        .wdata (write_data[183:138]),
        .rclk  (clk),
        .ren   (read_enable),
        .raddr (read_address),
        .rdata (read_data[183:138])
    );

    regfile_32x46 u_bank_4 (
        .wclk  (link_clk),
        .wen   (write_enable),
        .waddr (write_address),
        .wdata (write_data[229:184]),
        .rclk  (clk),
        .ren   (read_enable),
        .raddr (read_address),
        .rdata (read_data[229:184])
    );

    regfile_32x46 u_bank_5 (
        .wclk  (link_clk),
        .wen   (write_enable),
        .waddr (write_address),
        .wdata (write_data[275:230]),
        .rclk  (clk),
        .ren   (read_enable),
        .raddr (read_address),
        .rdata (read_data[275:230])
    );

endmodule
