// Divide-by-two clock

module smr_clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  output logic phase,
  output logic divided_clk
);

  // Toggle the phase register on every core edge while out of reset
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= ~phase;

  // Gate clk with the phase register rather than using the register as the
  // clock. The divided edges then coincide with core edges in zero-delay
  // simulation as in silicon, and a reset never cuts a high phase short.
  smr_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (test_enable),
    .gated_clk   (divided_clk)
  );

endmodule
