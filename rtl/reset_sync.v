module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg [1:0] sync_stage;
    reg [1:0] hold_stage;

    // synchronizer, cleared at once
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in)
            sync_stage <= 2'b00;
        else
            sync_stage <= {sync_stage[0], 1'b1};
    end

    // Two plain stages follow the synchronizer, so that assertion also
    // reaches the functional flops at a clock edge and never mid-cycle.
    always @(posedge clk) begin
        hold_stage <= {hold_stage[0], sync_stage[1]};
    end

    // scan bypass
    assign rst_n_out = scan_mode ? rst_n_in : hold_stage[1];

endmodule
