`timescale 1ns/1ps

interface tdi_feeder_pins;
  logic clk = 0;
  logic rst_n = 1;
  logic link_clk = 0;
  logic link_rst_n = 1;
  logic pclk = 0;
  logic presetn = 1;
  logic [255:0] link_data = '0;
  logic link_valid = 0;
  logic link_ready;
  logic arr_shift_req = 0;
  logic [1023:0] arr_mask;
  logic [19:0] arr_entry;
  logic [3:0] arr_valid;
  logic [12:0] paddr = '0;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // levels requested by the bench classes
  logic drive_rst_n = 0;
  logic drive_link_rst_n = 0;
  logic drive_presetn = 0;
  logic [255:0] drive_link_data = '0;
  logic drive_link_valid = 0;
  logic drive_arr_shift_req = 0;
  logic [12:0] drive_paddr = '0;
  logic drive_psel = 0;
  logic drive_penable = 0;
  logic drive_pwrite = 0;
  logic [31:0] drive_pwdata = '0;
  event drive;

  // the classes never write a design input through the virtual interface, because Verilator
  // 5.046 then leaves the continuous assigns behind that input stale. They set the levels above
  // and trigger drive, and this process copies them onto the inputs in the same time step.
  always @(drive) begin
    rst_n = drive_rst_n;
    link_rst_n = drive_link_rst_n;
    presetn = drive_presetn;
    link_data = drive_link_data;
    link_valid = drive_link_valid;
    arr_shift_req = drive_arr_shift_req;
    paddr = drive_paddr;
    psel = drive_psel;
    penable = drive_penable;
    pwrite = drive_pwrite;
    pwdata = drive_pwdata;
  end
endinterface
