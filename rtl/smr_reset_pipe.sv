// Reset pipeline stage

module smr_reset_pipe (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_n,
  output logic rst_out_n
);

  logic rst_q;

  // Delay the synchronized reset by one core cycle. In test mode the reset
  // comes straight from the pin, as at the synchronizers.
  always_ff @(posedge clk)
    rst_q <= rst_n;

  assign rst_out_n = scan_mode ? rst_n : rst_q;

endmodule
