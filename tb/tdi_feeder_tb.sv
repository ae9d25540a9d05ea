`timescale 1ns/1ps

module tdi_feeder_tb;

  import tdi_bench_pkg::*;

  tdi_feeder_pins pins ();
  tdi_bench bench;
  real clk_period = 1.0;
  wire [21:0] scan_out;

  tdi_feeder dut (
    .clk           (pins.clk),
    .rst_n         (pins.rst_n),
    .link_clk      (pins.link_clk),
    .link_rst_n    (pins.link_rst_n),
    .pclk          (pins.pclk),
    .presetn       (pins.presetn),
    .link_data     (pins.link_data),
    .link_valid    (pins.link_valid),
    .link_ready    (pins.link_ready),
    .arr_shift_req (pins.arr_shift_req),
    .arr_mask      (pins.arr_mask),
    .arr_entry     (pins.arr_entry),
    .arr_valid     (pins.arr_valid),
    .paddr         (pins.paddr),
    .psel          (pins.psel),
    .penable       (pins.penable),
    .pwrite        (pins.pwrite),
    .pwdata        (pins.pwdata),
    .prdata        (pins.prdata),
    .pready        (pins.pready),
    .pslverr       (pins.pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (22'd0),
    .scan_out      (scan_out)
  );

  // clocks: the core's period comes from +period_ns, the others are fixed
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    pins.clk = 0;
    forever begin
      #(clk_period / 2.0);
      pins.clk = ~pins.clk;
    end
  end

  initial begin
    pins.link_clk = 0;
    #0.21;
    forever begin
      pins.link_clk = 1;
      #(LINK_HIGH);
      pins.link_clk = 0;
      #(LINK_LOW);
    end
  end

  initial begin
    pins.pclk = 0;
    #0.37;
    forever begin
      pins.pclk = 1;
      #(APB_PERIOD / 2.0);
      pins.pclk = 0;
      #(APB_PERIOD / 2.0);
    end
  end

  // edge work of the bench
  always @(posedge pins.clk)
    if (bench != null)
      bench.clk_rise();

  always @(negedge pins.clk)
    if (bench != null)
      bench.clk_fall();

  always @(posedge pins.link_clk)
    if (bench != null)
      bench.link_clk_rise();

  always @(negedge pins.link_clk)
    if (bench != null)
      bench.link_clk_fall();

  always @(posedge pins.pclk)
    if (bench != null)
      bench.pclk_rise();

  always @(negedge pins.pclk)
    if (bench != null)
      bench.pclk_fall();

  // the resets start high and fall here at time zero. The flop models of a netlist apply an
  // asynchronous reset on its falling edge, so a reset that is low from the start would act only
  // at the first clock edge.
  initial begin
    pins.rst_n = 0;
    pins.link_rst_n = 0;
    pins.presetn = 0;
    bench = new(pins);
    bench.run();
  end

endmodule
