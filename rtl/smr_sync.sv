// Two-register synchronizer

module smr_sync #(
  parameter int   WIDTH       = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      first_q <= {WIDTH{RESET_VALUE}};
      q       <= {WIDTH{RESET_VALUE}};
    end else begin
      first_q <= d;
      q       <= first_q;
    end

endmodule
