// Reset pipeline stage

module smr_reset_pipe (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_n,
  output logic rst_out_n
);

  logic rst_q;

  // Pass the reset on at once and release it one core cycle later, so the
  // release leaves this register as a short path. In test mode the reset
  // comes straight from the pin, as at the synchronizers.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      rst_q <= 1'b0;
    else
      rst_q <= 1'b1;

  assign rst_out_n = scan_mode ? rst_n : rst_q;

endmodule
