// Test clock select

module smr_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // Instantiate the cell so that synthesis keeps the select on the clock path
  sky130_fd_sc_hd__mux2_1 u_cell (
    .A0 (func_clk),
    .A1 (test_clk),
    .S  (scan_mode),
    .X  (clk_out)
  );

endmodule
