// Reciprocal unit

module smr_recip #(
  parameter int WIDTH  = 32,
  parameter int COPIES = 1
) (
  input  logic                   clk,
  input  logic                   advance,
  input  logic [WIDTH-1:0]       x,
  output logic [COPIES-1:0][16:0] r,
  output logic [5:0]             p
);

  // Stage 1: leading one and mantissa

  logic [63:0] wide;
  logic [63:0] shift32;
  logic [63:0] shift16;
  logic [63:0] shift8;
  logic [63:0] shift4;
  logic [63:0] shift2;
  logic [63:0] shift1;
  logic [5:0]  zeros;

  assign wide = {{(64 - WIDTH){1'b0}}, x};

  // Normalize in halving steps, each step adding one bit of the zero count
  assign zeros[5]  = ~|wide[63:32];
  assign shift32   = zeros[5] ? {wide[31:0], 32'd0} : wide;
  assign zeros[4]  = ~|shift32[63:48];
  assign shift16   = zeros[4] ? {shift32[47:0], 16'd0} : shift32;
  assign zeros[3]  = ~|shift16[63:56];
  assign shift8    = zeros[3] ? {shift16[55:0], 8'd0} : shift16;
  assign zeros[2]  = ~|shift8[63:60];
  assign shift4    = zeros[2] ? {shift8[59:0], 4'd0} : shift8;
  assign zeros[1]  = ~|shift4[63:62];
  assign shift2    = zeros[1] ? {shift4[61:0], 2'd0} : shift4;
  assign zeros[0]  = ~shift2[63];
  assign shift1    = zeros[0] ? {shift2[62:0], 1'd0} : shift2;

  // The square has a copy of the mantissa of its own, since each bit of
  // the offset feeds both products
  logic [14:0] mantissa_q;
  logic [11:0] square_mantissa_q;
  logic [5:0]  position_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      mantissa_q        <= shift1[62:48];
      square_mantissa_q <= shift1[59:48];
      position_q        <= ~zeros;
    end
  end

  // Stage 2: constant and linear terms, and the square of the offset

  logic [2:0]         segment;
  logic signed [11:0] offset;
  logic signed [11:0] square_offset;
  logic [15:0]        k0;
  logic [15:0]        k1;

  assign segment = mantissa_q[14:12];
  assign offset  = {~mantissa_q[11], mantissa_q[10:0]};
  assign square_offset = {~square_mantissa_q[11], square_mantissa_q[10:0]};

  always_comb begin
    case (segment)
      3'd0:    begin k0 = 16'd61681; k1 = 16'd58052; end
      3'd1:    begin k0 = 16'd55188; k1 = 16'd46472; end
      3'd2:    begin k0 = 16'd49932; k1 = 16'd38044; end
      3'd3:    begin k0 = 16'd45590; k1 = 16'd31715; end
      3'd4:    begin k0 = 16'd41943; k1 = 16'd26844; end
      3'd5:    begin k0 = 16'd38836; k1 = 16'd23016; end
      3'd6:    begin k0 = 16'd36158; k1 = 16'd19949; end
      default: begin k0 = 16'd33825; k1 = 16'd17458; end
    endcase
  end

  // Fold K0 - floor(K1 t / 2^15) into one floor, using -floor(a / 2^15) = floor((2^15 - 1 - a) / 2^15)
  logic signed [32:0] linear_sum;
  logic signed [23:0] square;

  assign linear_sum = $signed({1'b0, k0, 15'h7fff}) - $signed({1'b0, k1}) * offset;
  assign square     = square_offset * square_offset;

  logic [16:0] linear_q;
  logic [7:0]  square_q;
  logic [2:0]  segment_q;
  logic [5:0]  position2_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      linear_q    <= linear_sum[31:15];
      square_q    <= square[22:15];
      segment_q   <= segment;
      position2_q <= position_q;
    end
  end

  // Stage 3: quadratic term and clamp

  logic [15:0] k2;

  always_comb begin
    case (segment_q)
      3'd0:    k2 = 16'd54784;
      3'd1:    k2 = 16'd39168;
      3'd2:    k2 = 16'd28992;
      3'd3:    k2 = 16'd22016;
      3'd4:    k2 = 16'd17184;
      3'd5:    k2 = 16'd13568;
      3'd6:    k2 = 16'd11008;
      default: k2 = 16'd9024;
    endcase
  end

  logic [32:0] full_sum;
  logic [17:0] estimate;
  logic [16:0] clamped;

  assign full_sum = {1'b0, linear_q, 15'd0} + k2 * square_q;
  assign estimate = full_sum[32:15];

  always_comb begin
    if (estimate < 18'h08000)
      clamped = 17'h08000;
    else if (estimate > 18'h10000)
      clamped = 17'h10000;
    else
      clamped = estimate[16:0];
  end

  // Register r once for each group of loads, where these spread wide
  always_ff @(posedge clk) begin
    if (advance) begin
      r <= {COPIES{clamped}};
      p <= position2_q;
    end
  end

endmodule
