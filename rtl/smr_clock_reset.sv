// Clocks and resets

module smr_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  output logic core_rst_n,
  output logic axi_rst_sync_n,
  output logic axi_clk,
  output logic axi_phase
);

  logic core_rst_sync_n;
  logic axi_rst_pin_sync_n;
  logic divided_clk;

  // Synchronize both reset pins on both edges. The pin is the data input, so
  // every register enters and leaves reset at a core edge.
  smr_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_rst_sync_n)
  );

  smr_sync u_axi_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (axi_rst_n),
    .q     (axi_rst_pin_sync_n)
  );

  // Take the resets from the pins in test mode
  assign core_rst_n     = scan_mode ? rst_n : core_rst_sync_n;
  assign axi_rst_sync_n = scan_mode ? axi_rst_n : axi_rst_pin_sync_n;

  // Divide the core clock, stopped by the AXI reset alone
  smr_clock_divider u_divider (
    .clk         (clk),
    .rst_n       (axi_rst_sync_n),
    .test_enable (scan_en),
    .phase       (axi_phase),
    .divided_clk (divided_clk)
  );

  // Replace the divided clock by clk in test mode
  smr_clock_mux u_clock_mux (
    .func_clk  (divided_clk),
    .test_clk  (clk),
    .scan_mode (scan_mode),
    .clk_out   (axi_clk)
  );

endmodule
