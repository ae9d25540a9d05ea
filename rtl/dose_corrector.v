module dose_corrector (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [159:0] pix_data,
    input  wire         pix_valid,
    input  wire [4:0]   pix_chunk,
    input  wire         pix_set,
    input  wire         coef_req,
    input  wire         coef_write,
    input  wire [9:0]   coef_addr,
    input  wire [31:0]  coef_wdata,
    output reg  [31:0]  coef_rdata,
    output reg          busy,
    output wire [159:0] out_data,
    output wire [3:0]   out_valid,
    output wire [19:0]  out_chunk,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out
);

    reg  [159:0] pix_data_q;
    reg          pix_valid_q;
    reg  [4:0]   pix_chunk_q;
    reg          pix_set_q;
    reg          coef_req_q;
    reg          coef_write_q;
    reg  [9:0]   coef_addr_q;
    reg  [31:0]  coef_wdata_q;
    reg          read_pending;
    reg          word_ready;
    wire         start;
    wire         write_back;
    wire         access;
    wire [5:0]   sram_addr;
    wire         ce_a;
    wire         ce_b;
    wire         we_a;
    wire         we_b;
    wire [255:0] wdata_a;
    wire [255:0] wdata_b;
    wire [255:0] rdata_a;
    wire [255:0] rdata_b;
    reg  [511:0] coef_word;
    wire [3:0]   word_slot;
    reg          valid_d1;
    reg          valid_d2;
    reg          valid_d3;
    reg  [4:0]   chunk_d1;
    reg  [4:0]   chunk_d2;
    reg  [4:0]   chunk_d3;

    // reset register
    // The reset is registered at the port like every other input, so that
    // its wire across the top and its fanout inside get a cycle each.
    reg reset_n;

    always @(posedge clk)
        reset_n <= rst_n;

    // pixel input registers
    always @(posedge clk) begin
        if (!reset_n)
            pix_valid_q <= 1'b0;
        else
            pix_valid_q <= pix_valid;
    end

    always @(posedge clk) begin
        pix_data_q <= pix_data;
        pix_chunk_q <= pix_chunk;
        pix_set_q <= pix_set;
    end

    // access input registers
    always @(posedge clk) begin
        if (!reset_n)
            coef_req_q <= 1'b0;
        else
            coef_req_q <= coef_req;
    end

    // The access fields are held while the read is in flight, because the
    // write-back two edges later still needs them and the top may move them.
    always @(posedge clk) begin
        if (!(coef_req_q || read_pending)) begin
            coef_write_q <= coef_write;
            coef_addr_q <= coef_addr;
            coef_wdata_q <= coef_wdata;
        end
    end

    // access sequence
    // A request sampled while an access is in flight is ignored, so the
    // memory word being rewritten is never read or written by a second one.
    assign start = coef_req_q && !read_pending && !word_ready;
    assign write_back = word_ready && coef_write_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_pending <= 1'b0;
            word_ready <= 1'b0;
            busy <= 1'b0;
        end else begin
            read_pending <= start;
            word_ready <= read_pending;
            busy <= start || read_pending;
        end
    end

    // memory ports
    // The access wins the address over the pixel stream, so a chunk sent
    // during an access gets wrong coefficients but never corrupts one.
    assign access = start || write_back;
    assign sram_addr = access ? {coef_addr_q[9], coef_addr_q[6:2]} : {pix_set_q, pix_chunk_q};
    assign ce_a = pix_valid_q || (access && !coef_addr_q[8]);
    assign ce_b = pix_valid_q || (access && coef_addr_q[8]);
    assign we_a = write_back && !coef_addr_q[8];
    assign we_b = write_back && coef_addr_q[8];

    sram_64x256 u_coef_a (
        .clk   (clk),
        .ce    (ce_a),
        .we    (we_a),
        .addr  (sram_addr),
        .wdata (wdata_a),
        .rdata (rdata_a)
    );

    sram_64x256 u_coef_b (
        .clk   (clk),
        .ce    (ce_b),
        .we    (we_b),
        .addr  (sram_addr),
        .wdata (wdata_b),
        .rdata (rdata_b)
    );

    // coefficient register, pixel j in bits 16j+15:16j
    always @(posedge clk) begin
        coef_word <= {rdata_b, rdata_a};
    end

    // read-modify-write of one 32-bit slot
    assign word_slot = {coef_addr_q[8], coef_addr_q[7], coef_addr_q[1:0]};

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_merge
            assign wdata_a[32*slot+31:32*slot] = (word_slot[2:0] == slot) ? coef_wdata_q : coef_word[32*slot+31:32*slot];
            assign wdata_b[32*slot+31:32*slot] = (word_slot[2:0] == slot) ? coef_wdata_q : coef_word[256+32*slot+31:256+32*slot];
        end
    endgenerate

    always @(posedge clk) begin
        if (word_ready)
            coef_rdata <= coef_word[32*word_slot +: 32];
    end

    // pixel lanes
    genvar pixel;
    generate
        for (pixel = 0; pixel < 32; pixel = pixel + 1) begin : g_lane
            corrector_lane u_lane (
                .clk         (clk),
                .gray        (pix_data_q[5*pixel+4:5*pixel]),
                .coefficient (coef_word[16*pixel+15:16*pixel]),
                .level       (out_data[5*pixel+4:5*pixel])
            );
        end
    endgenerate

    // valid and chunk alongside the lanes
    always @(posedge clk) begin
        if (!reset_n) begin
            valid_d1 <= 1'b0;
            valid_d2 <= 1'b0;
            valid_d3 <= 1'b0;
        end else begin
            valid_d1 <= pix_valid_q;
            valid_d2 <= valid_d1;
            valid_d3 <= valid_d2;
        end
    end

    always @(posedge clk) begin
        chunk_d1 <= pix_chunk_q;
        chunk_d2 <= chunk_d1;
        chunk_d3 <= chunk_d2;
    end

    // one output register per slice
    // The keep stops synthesis from merging the four copies, which exist so
    // that each slice's stream starts from its own flop across the top.
    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
            reg       valid_copy;
            reg [4:0] chunk_copy;

            (* keep *)
            always @(posedge clk) begin
                if (!reset_n)
                    valid_copy <= 1'b0;
                else
                    valid_copy <= valid_d3;
            end

            (* keep *)
            always @(posedge clk) begin
                chunk_copy <= chunk_d3;
            end

            assign out_valid[slice] = valid_copy;
            assign out_chunk[5*slice+4:5*slice] = chunk_copy;
        end
    endgenerate

    // chains are stitched after synthesis
    assign scan_out = 2'b00;

endmodule
