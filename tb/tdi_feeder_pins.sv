`timescale 1ns/1ps

interface tdi_feeder_pins;
  logic clk = 0;
  logic rst_n = 0;
  logic link_clk = 0;
  logic link_rst_n = 0;
  logic pclk = 0;
  logic presetn = 0;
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
endinterface
