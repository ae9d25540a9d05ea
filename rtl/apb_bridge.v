module apb_bridge (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        apb_rst_n,
    input  wire        request,
    input  wire        request_write,
    input  wire [10:0] request_address,
    input  wire [31:0] request_data,
    output reg         ack,
    output reg  [31:0] response_data,
    output reg         response_error,
    output reg         command_valid,
    output reg         command_write,
    output reg  [10:0] command_address,
    output reg  [31:0] command_data,
    input  wire        command_ready,
    input  wire        command_done,
    input  wire [31:0] command_result,
    input  wire        command_error
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] BUSY = 2'd1;
    localparam [1:0] HOLD = 2'd2;

    // APB side request and reset
    wire request_sync;
    wire apb_up;
    wire bridge_rst_n;

    sync_2ff u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    sync_2ff u_reset_sync (
        .clk (clk),
        .d   (apb_rst_n),
        .q   (apb_up)
    );

    assign bridge_rst_n = rst_n && apb_up;

    // The request fields have been held since before the request rose, so
    // they are stable once the synchronized request is seen.
    reg [1:0] state;
    wire      take;

    assign take = state == IDLE && request_sync && command_ready && !command_valid;

    always @(posedge clk) begin
        if (take) begin
            command_write <= request_write;
            command_address <= request_address;
            command_data <= request_data;
        end
    end

    always @(posedge clk) begin
        if (!bridge_rst_n) begin
            state <= IDLE;
            ack <= 1'b0;
            command_valid <= 1'b0;
        end else begin
            command_valid <= take;
            case (state)
                IDLE: begin
                    if (take)
                        state <= BUSY;
                end
                BUSY: begin
                    if (command_done) begin
                        state <= HOLD;
                        ack <= 1'b1;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        state <= IDLE;
                        ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == BUSY && command_done) begin
            response_data <= command_result;
            response_error <= command_error;
        end
    end

endmodule
