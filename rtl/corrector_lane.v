module corrector_lane (
    input  wire        clk,
    input  wire [4:0]  gray,
    input  wire [15:0] coefficient,
    output reg  [4:0]  level
);

    reg  [4:0]  gray_d1;
    reg  [4:0]  gray_d2;
    wire [14:0] product;
    reg  [6:0]  scaled;
    reg  [5:0]  offset;
    wire [7:0]  sum;

    // align with the coefficient register
    always @(posedge clk) begin
        gray_d1 <= gray;
        gray_d2 <= gray_d1;
    end

    // gain
    assign product = gray_d2 * coefficient[9:0];

    // only product bits 14:8 are kept, bit 8 being the rounding half
    always @(posedge clk) begin
        scaled <= product[14:8];
        offset <= coefficient[15:10];
    end

    // round, offset and clamp
    assign sum = {2'b00, scaled[6:1]} + {{2{offset[5]}}, offset} + {7'd0, scaled[0]};

    always @(posedge clk) begin
        if (sum[7])
            level <= 5'd0;
        else if (sum[6:5] != 2'b00)
            level <= 5'd31;
        else
            level <= sum[4:0];
    end

endmodule
