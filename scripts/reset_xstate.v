`timescale 1ns/1ps

module reset_xstate_bench;

    reg clk = 1'b0;
    reg link_clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n = 1'b1;
    reg link_rst_n = 1'b1;
    reg presetn = 1'b1;

    wire          link_ready;
    wire [1023:0] arr_mask;
    wire [19:0]   arr_entry;
    wire [3:0]    arr_valid;
    wire [31:0]   prdata;
    wire          pready;
    wire          pslverr;
    wire [21:0]   scan_out;

    tdi_feeder dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .link_clk      (link_clk),
        .link_rst_n    (link_rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .link_data     (256'd0),
        .link_valid    (1'b0),
        .link_ready    (link_ready),
        .arr_shift_req (1'b0),
        .arr_mask      (arr_mask),
        .arr_entry     (arr_entry),
        .arr_valid     (arr_valid),
        .paddr         (13'd0),
        .psel          (1'b0),
        .penable       (1'b0),
        .pwrite        (1'b0),
        .pwdata        (32'd0),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (22'd0),
        .scan_out      (scan_out)
    );

    // clocks at their functional periods
    always #0.5 clk = ~clk;
    always #0.6665 link_clk = ~link_clk;
    always #5 pclk = ~pclk;

    // Each reset is held for exactly the 80 ns minimum. The three fall at
    // different phases of their clocks and rise in a different order.
    localparam real RESET_NS = 80.0;
    initial begin
        #10.3 presetn = 1'b0;
        #(RESET_NS) presetn = 1'b1;
    end
    initial begin
        #12.1 rst_n = 1'b0;
        #(RESET_NS) rst_n = 1'b1;
    end
    initial begin
        #7.7 link_rst_n = 1'b0;
        #(RESET_NS) link_rst_n = 1'b1;
    end

    // control outputs sampled at every clk edge from 100 ns after the last release
    localparam real CHECK_FROM_NS = 192.1;
    localparam real CHECK_UNTIL_NS = 692.1;
    integer samples = 0;
    integer unknown_link_ready = 0;
    integer unknown_arr_valid = 0;
    integer unknown_pready = 0;
    integer unknown_pslverr = 0;
    integer index;
    integer unknown_bits;

    always @(negedge clk) begin
        if ($realtime >= CHECK_FROM_NS && $realtime < CHECK_UNTIL_NS) begin
            samples = samples + 1;
            if (^link_ready === 1'bx)
                unknown_link_ready = unknown_link_ready + 1;
            if (^arr_valid === 1'bx)
                unknown_arr_valid = unknown_arr_valid + 1;
            if (^pready === 1'bx)
                unknown_pready = unknown_pready + 1;
            if (^pslverr === 1'bx)
                unknown_pslverr = unknown_pslverr + 1;
        end
    end

    task report_bits;
        input [8*10-1:0] name;
        input [1023:0] value;
        input integer width;
        begin
            unknown_bits = 0;
            for (index = 0; index < width; index = index + 1)
                if (value[index] !== 1'b0 && value[index] !== 1'b1)
                    unknown_bits = unknown_bits + 1;
            $display("OTHER %0s %0d of %0d bits unknown", name, unknown_bits, width);
        end
    endtask

    initial begin
        #(CHECK_UNTIL_NS);
        $display("CONTROL link_ready %0d samples %0d unknown", samples, unknown_link_ready);
        $display("CONTROL arr_valid %0d samples %0d unknown", samples, unknown_arr_valid);
        $display("CONTROL pready %0d samples %0d unknown", samples, unknown_pready);
        $display("CONTROL pslverr %0d samples %0d unknown", samples, unknown_pslverr);
        report_bits("arr_mask", arr_mask, 1024);
        report_bits("arr_entry", {1004'd0, arr_entry}, 20);
        report_bits("prdata", {992'd0, prdata}, 32);
        report_bits("scan_out", {1002'd0, scan_out}, 22);
        $finish;
    end

endmodule
