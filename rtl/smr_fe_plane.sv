// Front-end plane gradient lane

module smr_fe_plane #(
  parameter int VALUE_WIDTH = 32
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic [5:0]                   load,

  input  logic signed [VALUE_WIDTH-1:0] first_value_in,
  input  logic signed [14:0]            first_span_in,
  input  logic signed [VALUE_WIDTH-1:0] second_value_in,
  input  logic signed [14:0]            second_span_in,
  input  logic [16:0]                  recip_r,
  input  logic [4:0]                   recip_p,
  input  logic signed [14:0]           corner_offset_in,

  output logic [31:0]                  corner_part,
  output logic [31:0]                  step
);

  // Operands

  logic                         operand_clk;
  logic signed [VALUE_WIDTH-1:0] first_value;
  logic signed [14:0]            first_span;
  logic signed [VALUE_WIDTH-1:0] second_value;
  logic signed [14:0]            second_span;

  smr_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (load[0]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    first_value  <= first_value_in;
    first_span   <= first_span_in;
    second_value <= second_value_in;
    second_span  <= second_span_in;
  end

  // Gradient G = first_value * first_span - second_value * second_span, in two halves of the span

  logic signed [8:0]  first_low;
  logic signed [6:0]  first_high;
  logic signed [8:0]  second_low;
  logic signed [6:0]  second_high;
  logic signed [VALUE_WIDTH+8:0] low_sum;
  logic signed [VALUE_WIDTH+7:0] high_sum;

  assign first_low   = {1'b0, first_span[7:0]};
  assign first_high  = first_span[14:8];
  assign second_low  = {1'b0, second_span[7:0]};
  assign second_high = second_span[14:8];

  assign low_sum  = (VALUE_WIDTH+9)'(first_value * first_low) - (VALUE_WIDTH+9)'(second_value * second_low);
  assign high_sum = (VALUE_WIDTH+8)'(first_value * first_high) - (VALUE_WIDTH+8)'(second_value * second_high);

  logic               gradient_low_clk;
  logic signed [VALUE_WIDTH+8:0] gradient_low;
  logic signed [VALUE_WIDTH+7:0] gradient_high;

  smr_clock_gate u_gate_gradient_low (
    .clk         (clk),
    .enable      (load[1]),
    .test_enable (scan_en),
    .gated_clk   (gradient_low_clk)
  );

  always_ff @(posedge gradient_low_clk) begin
    gradient_low  <= low_sum;
    gradient_high <= high_sum;
  end

  // Join the halves

  logic               gradient_clk;
  logic signed [VALUE_WIDTH+14:0] gradient;

  smr_clock_gate u_gate_gradient (
    .clk         (clk),
    .enable      (load[2]),
    .test_enable (scan_en),
    .gated_clk   (gradient_clk)
  );

  always_ff @(posedge gradient_clk) begin
    gradient <= (VALUE_WIDTH+15)'(((VALUE_WIDTH+16)'(gradient_high) <<< 8) + (VALUE_WIDTH+16)'(gradient_low));
  end

  // Scale by r in two halves of r

  logic signed [9:0]  r_low;
  logic signed [8:0]  r_high;
  logic               scaled_clk;
  logic signed [VALUE_WIDTH+23:0] scaled_low;
  logic signed [VALUE_WIDTH+22:0] scaled_high;

  assign r_low  = {1'b0, recip_r[8:0]};
  assign r_high = {1'b0, recip_r[16:9]};

  smr_clock_gate u_gate_scaled (
    .clk         (clk),
    .enable      (load[3]),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_low  <= (VALUE_WIDTH+24)'(gradient * r_low);
    scaled_high <= (VALUE_WIDTH+23)'(gradient * r_high);
  end

  // Join, then shift right by 12 + p; 36 bits are enough for the corner product modulo 2^36

  logic signed [63:0] scaled;
  logic signed [51:0] scaled_fixed;
  logic signed [51:0] scaled_shifted;
  logic               step_clk;
  logic [35:0]        step_wide;

  assign scaled         = (64'(scaled_high) <<< 9) + 64'(scaled_low);
  assign scaled_fixed   = 52'(scaled >>> 12);
  assign scaled_shifted = scaled_fixed >>> recip_p;

  smr_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (load[4]),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  logic signed [14:0] corner_offset;

  always_ff @(posedge step_clk) begin
    step_wide     <= scaled_shifted[35:0];
    corner_offset <= corner_offset_in;
  end

  // Step times the offset of the corner pixel centre, modulo 2^36, then divided by 16

  logic [13:0] offset_low;
  logic [35:0] corner_product;
  logic        corner_clk;

  assign offset_low     = corner_offset[13:0];
  assign corner_product = 36'(step_wide * offset_low) - (corner_offset[14] ? 36'(step_wide << 14) : 36'd0);

  smr_clock_gate u_gate_corner (
    .clk         (clk),
    .enable      (load[5]),
    .test_enable (scan_en),
    .gated_clk   (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    corner_part <= corner_product[35:4];
    step        <= step_wide[31:0];
  end

endmodule
