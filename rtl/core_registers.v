module core_registers (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         command_valid,
    input  wire         command_write,
    input  wire [10:0]  command_address,
    input  wire [31:0]  command_data,
    output wire         command_ready,
    output reg          command_done,
    output reg  [31:0]  command_result,
    output reg          command_error,
    input  wire         row_start,
    input  wire         link_reset,
    input  wire         rows_pending,
    input  wire         step_started,
    input  wire         row_written,
    input  wire         underrun,
    input  wire         overrun,
    output reg          rows_available,
    output reg          stripe_set,
    output reg          first_pending,
    output reg  [3:0]   cfg_write,
    output reg  [2:0]   cfg_addr,
    output reg  [31:0]  cfg_wdata,
    input  wire [127:0] cfg_rdata,
    output reg          coef_req,
    output reg          coef_write,
    output reg  [9:0]   coef_addr,
    output reg  [31:0]  coef_wdata,
    input  wire [31:0]  coef_rdata,
    input  wire         coef_busy
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] MAP = 2'd1;
    localparam [1:0] COEF = 2'd2;

    // decode
    wire is_stripe;
    wire is_status;
    wire is_rows_left;
    wire is_row_count;
    wire is_step_count;
    wire is_disable;
    wire is_coef;
    wire active;

    assign is_stripe = command_address == 11'd0;
    assign is_status = command_address == 11'd1;
    assign is_rows_left = command_address == 11'd3;
    assign is_row_count = command_address == 11'd4;
    assign is_step_count = command_address == 11'd5;
    assign is_disable = command_address[10:5] == 6'b000010;
    assign is_coef = command_address[10];
    assign active = rows_available || rows_pending;

    reg  [1:0] access;
    wire       idle_command;
    wire       stripe_start;
    wire       stripe_refused;
    wire       status_clear;
    wire       memory_refused;
    wire       map_start;
    wire       coef_start;

    assign command_ready = access == IDLE && !command_done;
    assign idle_command = command_valid && access == IDLE;
    assign stripe_start = idle_command && is_stripe && command_write && !active && command_data[15:0] != 16'd0;
    assign stripe_refused = idle_command && is_stripe && command_write && !stripe_start;
    assign status_clear = idle_command && is_status && command_write;
    assign memory_refused = idle_command && is_coef && active;
    assign map_start = idle_command && is_disable;
    assign coef_start = idle_command && is_coef && !active;

    // stripe
    reg  [15:0] stripe_rows;
    reg  [15:0] rows_left;
    wire [15:0] rows_left_next;

    assign rows_left_next = stripe_start ? command_data[15:0] : link_reset ? 16'd0 : row_start ? rows_left - 16'd1 : rows_left;

    always @(posedge clk) begin
        if (!rst_n) begin
            stripe_rows <= 16'd0;
            stripe_set <= 1'b0;
            rows_left <= 16'd0;
            rows_available <= 1'b0;
            first_pending <= 1'b0;
        end else begin
            if (stripe_start) begin
                stripe_rows <= command_data[15:0];
                stripe_set <= command_data[16];
            end
            rows_left <= rows_left_next;
            rows_available <= rows_left_next != 16'd0;
            if (stripe_start)
                first_pending <= 1'b1;
            else if (row_start || link_reset)
                first_pending <= 1'b0;
        end
    end

    // status flags, a hardware set wins over a clear
    reg flag_underrun;
    reg flag_overrun;
    reg flag_link_reset;

    always @(posedge clk) begin
        if (!rst_n) begin
            flag_underrun <= 1'b0;
            flag_overrun <= 1'b0;
            flag_link_reset <= 1'b0;
        end else begin
            flag_underrun <= underrun || (flag_underrun && !(status_clear && command_data[1]));
            flag_overrun <= overrun || (flag_overrun && !(status_clear && command_data[2]));
            flag_link_reset <= link_reset || (flag_link_reset && !(status_clear && command_data[3]));
        end
    end

    // counters
    reg [31:0] row_count;
    reg [31:0] step_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            row_count <= 32'd0;
            step_count <= 32'd0;
        end else begin
            if (row_written)
                row_count <= row_count + 32'd1;
            if (step_started)
                step_count <= step_count + 32'd1;
        end
    end

    // memory accesses
    // cfg_rdata follows cfg_addr two edges after this register, and busy
    // follows coef_req two edges after it, hence the two-cycle delay.
    reg [1:0] delay;
    reg [1:0] map_slice;
    reg       map_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            access <= IDLE;
            cfg_write <= 4'd0;
            coef_req <= 1'b0;
        end else begin
            cfg_write <= 4'd0;
            coef_req <= 1'b0;
            case (access)
                IDLE: begin
                    if (map_start) begin
                        access <= MAP;
                        cfg_write[command_address[4:3]] <= command_write;
                    end else if (coef_start) begin
                        access <= COEF;
                        coef_req <= 1'b1;
                    end
                end
                MAP: begin
                    if (delay == 2'd0)
                        access <= IDLE;
                end
                default: begin
                    if (delay == 2'd0 && !coef_busy)
                        access <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (idle_command)
            delay <= 2'd2;
        else if (delay != 2'd0)
            delay <= delay - 2'd1;
    end

    always @(posedge clk) begin
        if (map_start) begin
            cfg_addr <= command_address[2:0];
            cfg_wdata <= command_data;
            map_slice <= command_address[4:3];
            map_write <= command_write;
        end
    end

    always @(posedge clk) begin
        if (coef_start) begin
            coef_write <= command_write;
            coef_addr <= command_address[9:0];
            coef_wdata <= command_data;
        end
    end

    // results
    wire [31:0] status_word;
    wire [31:0] read_word;
    wire        map_done;
    wire        coef_done;

    assign status_word = {28'd0, flag_link_reset, flag_overrun, flag_underrun, active};
    assign read_word = is_stripe ? {15'd0, stripe_set, stripe_rows} : is_status ? status_word : is_rows_left ? {16'd0, rows_left} : is_row_count ? row_count : is_step_count ? step_count : 32'd0;
    assign map_done = access == MAP && delay == 2'd0;
    assign coef_done = access == COEF && delay == 2'd0 && !coef_busy;

    always @(posedge clk) begin
        if (!rst_n)
            command_done <= 1'b0;
        else
            command_done <= (idle_command && !map_start && !coef_start) || map_done || coef_done;
    end

    always @(posedge clk) begin
        if (idle_command) begin
            command_result <= (command_write || memory_refused) ? 32'd0 : read_word;
            command_error <= stripe_refused || memory_refused;
        end else if (map_done) begin
            command_result <= map_write ? 32'd0 : cfg_rdata[32*map_slice +: 32];
        end else if (coef_done) begin
            command_result <= coef_write ? 32'd0 : coef_rdata;
        end
    end

endmodule
