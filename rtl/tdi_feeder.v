module tdi_feeder (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          link_clk,
    input  wire          link_rst_n,
    input  wire          pclk,
    input  wire          presetn,
    input  wire [255:0]  link_data,
    input  wire          link_valid,
    output wire          link_ready,
    input  wire          arr_shift_req,
    output wire [1023:0] arr_mask,
    output wire [19:0]   arr_entry,
    output wire [3:0]    arr_valid,
    input  wire [12:0]   paddr,
    input  wire          psel,
    input  wire          penable,
    input  wire          pwrite,
    input  wire [31:0]   pwdata,
    output wire [31:0]   prdata,
    output wire          pready,
    output wire          pslverr,
    input  wire          scan_en,
    input  wire          scan_mode,
    input  wire [21:0]   scan_in,
    output wire [21:0]   scan_out
);

    // resets, one per domain
    wire core_rst_n;
    wire link_side_rst_n;
    wire apb_rst_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_link_reset (
        .clk       (link_clk),
        .rst_n_in  (link_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (link_side_rst_n)
    );

    reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .scan_mode (scan_mode),
        .rst_n_out (apb_rst_n)
    );

    // link input and FIFO write side
    wire         fifo_write;
    wire [4:0]   fifo_write_address;
    wire [256:0] fifo_write_word;
    wire [5:0]   write_gray;
    wire         flush_request;
    wire         flush_ack;
    wire [5:0]   read_gray;
    wire         read_stop;

    link_input u_link_input (
        .link_clk      (link_clk),
        .rst_n         (link_side_rst_n),
        .link_data     (link_data),
        .link_valid    (link_valid),
        .link_ready    (link_ready),
        .fifo_write    (fifo_write),
        .fifo_address  (fifo_write_address),
        .fifo_word     (fifo_write_word),
        .write_gray    (write_gray),
        .flush_request (flush_request),
        .flush_ack     (flush_ack),
        .read_gray     (read_gray),
        .read_stop     (read_stop)
    );

    // row FIFO
    wire         fifo_read;
    wire [4:0]   fifo_read_address;
    wire [256:0] fifo_read_word;

    row_fifo u_row_fifo (
        .link_clk      (link_clk),
        .write_enable  (fifo_write),
        .write_address (fifo_write_address),
        .write_word    (fifo_write_word),
        .clk           (clk),
        .read_enable   (fifo_read),
        .read_address  (fifo_read_address),
        .read_word     (fifo_read_word)
    );

    // FIFO read side
    wire read_room;
    wire read_run;
    wire link_reset_seen;

    row_reader u_row_reader (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .write_gray    (write_gray),
        .flush_request (flush_request),
        .flush_ack     (flush_ack),
        .room          (read_room),
        .read_gray     (read_gray),
        .read_stop     (read_stop),
        .fifo_read     (fifo_read),
        .fifo_address  (fifo_read_address),
        .run           (read_run),
        .link_reset    (link_reset_seen)
    );

    // gearbox
    wire         buffer_free;
    wire         rows_available;
    wire         stripe_set;
    wire         first_pending;
    wire         row_start;
    wire [159:0] chunk_data;
    wire         chunk_valid;
    wire [4:0]   chunk_index;
    wire         chunk_set;
    wire         row_end;
    wire         row_cut;

    gearbox u_gearbox (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .run            (read_run),
        .fifo_read      (fifo_read),
        .fifo_word      (fifo_read_word),
        .room           (read_room),
        .buffer_free    (buffer_free),
        .rows_available (rows_available),
        .stripe_set     (stripe_set),
        .row_start      (row_start),
        .chunk_data     (chunk_data),
        .chunk_valid    (chunk_valid),
        .chunk_index    (chunk_index),
        .chunk_set      (chunk_set),
        .row_end        (row_end),
        .row_cut        (row_cut)
    );

    // step sequencer
    wire        rows_pending;
    wire        op_valid;
    wire        op_write;
    wire        op_blank;
    wire [5:0]  op_addr;
    wire [4:0]  op_entry;
    wire        step_started;
    wire        row_written;
    wire        underrun;
    wire        overrun;

    step_sequencer u_step_sequencer (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .arr_shift_req  (arr_shift_req),
        .row_start      (row_start),
        .row_first      (first_pending),
        .row_end        (row_end),
        .row_cut        (row_cut),
        .rows_remaining (rows_available),
        .buffer_free    (buffer_free),
        .rows_pending   (rows_pending),
        .op_valid       (op_valid),
        .op_write       (op_write),
        .op_blank       (op_blank),
        .op_addr        (op_addr),
        .op_entry       (op_entry),
        .step_started   (step_started),
        .row_written    (row_written),
        .underrun       (underrun),
        .overrun        (overrun)
    );

    // APB and bridge
    wire        request;
    wire        request_write;
    wire [10:0] request_address;
    wire [31:0] request_data;
    wire        ack;
    wire [31:0] response_data;
    wire        response_error;

    apb_slave u_apb_slave (
        .pclk            (pclk),
        .rst_n           (apb_rst_n),
        .paddr           (paddr),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .core_rst_n      (core_rst_n),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .ack             (ack),
        .response_data   (response_data),
        .response_error  (response_error)
    );

    wire        command_valid;
    wire        command_write;
    wire [10:0] command_address;
    wire [31:0] command_data;
    wire        command_ready;
    wire        command_done;
    wire [31:0] command_result;
    wire        command_error;

    apb_bridge u_apb_bridge (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .apb_rst_n       (apb_rst_n),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .ack             (ack),
        .response_data   (response_data),
        .response_error  (response_error),
        .command_valid   (command_valid),
        .command_write   (command_write),
        .command_address (command_address),
        .command_data    (command_data),
        .command_ready   (command_ready),
        .command_done    (command_done),
        .command_result  (command_result),
        .command_error   (command_error)
    );

    // core registers
    wire [3:0]   cfg_write;
    wire [2:0]   cfg_addr;
    wire [31:0]  cfg_wdata;
    wire [127:0] cfg_rdata;
    wire         coef_req;
    wire         coef_write;
    wire [9:0]   coef_addr;
    wire [31:0]  coef_wdata;
    wire [31:0]  coef_rdata;
    wire         coef_busy;

    core_registers u_core_registers (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .command_valid   (command_valid),
        .command_write   (command_write),
        .command_address (command_address),
        .command_data    (command_data),
        .command_ready   (command_ready),
        .command_done    (command_done),
        .command_result  (command_result),
        .command_error   (command_error),
        .row_start       (row_start),
        .link_reset      (link_reset_seen),
        .rows_pending    (rows_pending),
        .step_started    (step_started),
        .row_written     (row_written),
        .underrun        (underrun),
        .overrun         (overrun),
        .rows_available  (rows_available),
        .stripe_set      (stripe_set),
        .first_pending   (first_pending),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .coef_req        (coef_req),
        .coef_write      (coef_write),
        .coef_addr       (coef_addr),
        .coef_wdata      (coef_wdata),
        .coef_rdata      (coef_rdata),
        .coef_busy       (coef_busy)
    );

    // dose corrector
    wire [159:0] corrected_data;
    wire [3:0]   corrected_valid;
    wire [19:0]  corrected_chunk;

    dose_corrector u_corrector (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .pix_data   (chunk_data),
        .pix_valid  (chunk_valid),
        .pix_chunk  (chunk_index),
        .pix_set    (chunk_set),
        .coef_req   (coef_req),
        .coef_write (coef_write),
        .coef_addr  (coef_addr),
        .coef_wdata (coef_wdata),
        .coef_rdata (coef_rdata),
        .busy       (coef_busy),
        .out_data   (corrected_data),
        .out_valid  (corrected_valid),
        .out_chunk  (corrected_chunk),
        .scan_en    (scan_en),
        .scan_in    (scan_in[17:16]),
        .scan_out   (scan_out[17:16])
    );

    // slices, west to east
    tdi_slice u_slice_0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .in_data    (corrected_data[39:0]),
        .in_valid   (corrected_valid[0]),
        .in_chunk   (corrected_chunk[4:0]),
        .op_valid   (op_valid),
        .op_write   (op_write),
        .op_blank   (op_blank),
        .op_addr    (op_addr),
        .op_entry   (op_entry),
        .cfg_write  (cfg_write[0]),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (cfg_rdata[31:0]),
        .mask_bits  (arr_mask[255:0]),
        .mask_entry (arr_entry[4:0]),
        .mask_valid (arr_valid[0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[3:0]),
        .scan_out   (scan_out[3:0])
    );

    tdi_slice u_slice_1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .in_data    (corrected_data[79:40]),
        .in_valid   (corrected_valid[1]),
        .in_chunk   (corrected_chunk[9:5]),
        .op_valid   (op_valid),
        .op_write   (op_write),
        .op_blank   (op_blank),
        .op_addr    (op_addr),
        .op_entry   (op_entry),
        .cfg_write  (cfg_write[1]),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (cfg_rdata[63:32]),
        .mask_bits  (arr_mask[511:256]),
        .mask_entry (arr_entry[9:5]),
        .mask_valid (arr_valid[1]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:4]),
        .scan_out   (scan_out[7:4])
    );

    tdi_slice u_slice_2 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .in_data    (corrected_data[119:80]),
        .in_valid   (corrected_valid[2]),
        .in_chunk   (corrected_chunk[14:10]),
        .op_valid   (op_valid),
        .op_write   (op_write),
        .op_blank   (op_blank),
        .op_addr    (op_addr),
        .op_entry   (op_entry),
        .cfg_write  (cfg_write[2]),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (cfg_rdata[95:64]),
        .mask_bits  (arr_mask[767:512]),
        .mask_entry (arr_entry[14:10]),
        .mask_valid (arr_valid[2]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[11:8]),
        .scan_out   (scan_out[11:8])
    );

    tdi_slice u_slice_3 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .in_data    (corrected_data[159:120]),
        .in_valid   (corrected_valid[3]),
        .in_chunk   (corrected_chunk[19:15]),
        .op_valid   (op_valid),
        .op_write   (op_write),
        .op_blank   (op_blank),
        .op_addr    (op_addr),
        .op_entry   (op_entry),
        .cfg_write  (cfg_write[3]),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (cfg_rdata[127:96]),
        .mask_bits  (arr_mask[1023:768]),
        .mask_entry (arr_entry[19:15]),
        .mask_valid (arr_valid[3]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[15:12]),
        .scan_out   (scan_out[15:12])
    );

    // the top's own chains are stitched after synthesis
    assign scan_out[21:18] = 4'd0;

endmodule
