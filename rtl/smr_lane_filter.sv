// Filtered shadow compare

module smr_lane_filter #(
  parameter int PIPES       = 2,
  parameter int CARRY_WIDTH = 35
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        compare_valid,
  input  logic [PIPES-1:0][17:0]      margin,
  input  logic [PIPES-1:0][3:0]       frac_u,
  input  logic [PIPES-1:0][3:0]       frac_v,
  input  logic [PIPES*64-1:0]         texels,
  input  logic [CARRY_WIDTH-1:0]      carry,

  output logic                        sum_valid,
  output logic [PIPES-1:0][8:0]       lit_sum,
  output logic [CARRY_WIDTH-1:0]      sum_carry
);

  logic [PIPES-1:0][8:0] weighted;

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    logic [3:0]  lit;
    logic [4:0]  left;
    logic [4:0]  right;
    logic [4:0]  bottom;
    logic [4:0]  top;
    logic [3:0][8:0] weight;

    // Texel k is lit when d - b <= T
    for (genvar k = 0; k < 4; k++) begin : g_texel
      assign lit[k] = ($signed(margin[p]) <= $signed({2'b00, texels[64*p + 16*k +: 16]}));
    end

    // Bilinear weights in sixteenths
    assign left   = 5'd16 - {1'b0, frac_u[p]};
    assign right  = {1'b0, frac_u[p]};
    assign bottom = 5'd16 - {1'b0, frac_v[p]};
    assign top    = {1'b0, frac_v[p]};

    assign weight[0] = {4'd0, left} * {4'd0, bottom};
    assign weight[1] = {4'd0, right} * {4'd0, bottom};
    assign weight[2] = {4'd0, left} * {4'd0, top};
    assign weight[3] = {4'd0, right} * {4'd0, top};

    assign weighted[p] = (lit[0] ? weight[0] : 9'd0)
                       + (lit[1] ? weight[1] : 9'd0)
                       + (lit[2] ? weight[2] : 9'd0)
                       + (lit[3] ? weight[3] : 9'd0);
  end

  // Sum register
  logic sum_clk;

  smr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= compare_valid;
  end

  always_ff @(posedge sum_clk) begin
    lit_sum   <= weighted;
    sum_carry <= carry;
  end

endmodule
