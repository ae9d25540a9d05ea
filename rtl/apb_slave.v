module apb_slave (
    input  wire        pclk,
    input  wire        rst_n,
    input  wire [12:0] paddr,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,
    input  wire        core_rst_n,
    output reg         request,
    output reg         request_write,
    output reg  [10:0] request_address,
    output reg  [31:0] request_data,
    input  wire        ack,
    input  wire [31:0] response_data,
    input  wire        response_error
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] LAUNCH = 2'd1;
    localparam [1:0] WAIT = 2'd2;
    localparam [1:0] DONE = 2'd3;

    // core domain state
    wire core_up;
    wire ack_sync;

    sync_2ff u_core_sync (
        .clk (pclk),
        .d   (core_rst_n),
        .q   (core_up)
    );

    sync_2ff u_ack_sync (
        .clk (pclk),
        .d   (ack),
        .q   (ack_sync)
    );

    // decode
    wire [10:0] word;
    wire        core_side;
    wire        reset_flags;

    assign word = paddr[12:2];
    assign core_side = word == 11'd0 || word == 11'd1 || word == 11'd3 || word == 11'd4 || word == 11'd5 || word[10:5] == 6'b000010 || word[10];
    assign reset_flags = word == 11'd2;

    // reset flags
    reg  core_reset_flag;
    reg  [1:0] state;
    wire access;
    wire flags_clear;

    assign access = state == IDLE && psel && penable;
    assign flags_clear = access && !core_side && reset_flags && pwrite && pwdata[0];

    always @(posedge pclk) begin
        if (!rst_n)
            core_reset_flag <= 1'b0;
        else
            core_reset_flag <= !core_up || (core_reset_flag && !flags_clear);
    end

    // transfer
    // A core-side access completes only through the bridge, or with an
    // error while the core is seen in reset. A new request waits for the
    // acknowledge of the previous one to fall.
    always @(posedge pclk) begin
        if (!rst_n) begin
            state <= IDLE;
            request <= 1'b0;
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (access && !core_side) begin
                        state <= DONE;
                        pready <= 1'b1;
                        pslverr <= 1'b0;
                        prdata <= (reset_flags && !pwrite) ? {31'd0, core_reset_flag} : 32'd0;
                    end else if (access && !core_up) begin
                        state <= DONE;
                        pready <= 1'b1;
                        pslverr <= 1'b1;
                        prdata <= 32'd0;
                    end else if (access && !ack_sync) begin
                        state <= LAUNCH;
                    end
                end
                LAUNCH: begin
                    state <= WAIT;
                    request <= 1'b1;
                end
                WAIT: begin
                    if (ack_sync) begin
                        state <= DONE;
                        request <= 1'b0;
                        pready <= 1'b1;
                        pslverr <= response_error;
                        prdata <= pwrite ? 32'd0 : response_data;
                    end else if (!core_up) begin
                        state <= DONE;
                        request <= 1'b0;
                        pready <= 1'b1;
                        pslverr <= 1'b1;
                        prdata <= 32'd0;
                    end
                end
                default: begin
                    state <= IDLE;
                    pready <= 1'b0;
                    pslverr <= 1'b0;
                end
            endcase
        end
    end

    // request fields, loaded a cycle before the request rises
    always @(posedge pclk) begin
        if (state == IDLE && access) begin
            request_write <= pwrite;
            request_address <= word;
            request_data <= pwdata;
        end
    end

endmodule
