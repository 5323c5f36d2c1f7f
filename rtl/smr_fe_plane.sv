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

  // Operands, the spans already in Booth digits

  logic                          operand_clk;
  logic signed [VALUE_WIDTH-1:0] first_value;
  logic signed [VALUE_WIDTH-1:0] second_value;
  logic [16:0]                   first_multiplier;
  logic [16:0]                   second_multiplier;
  logic [2:0]                    first_digit_in [0:7];
  logic [2:0]                    second_digit_in [0:7];
  logic [2:0]                    first_digit [0:7];
  logic [2:0]                    second_digit [0:7];

  always_comb begin
    first_multiplier  = {first_span_in[14], first_span_in, 1'b0};
    second_multiplier = {second_span_in[14], second_span_in, 1'b0};
    for (int position = 0; position < 8; position++) begin
      first_digit_in[position]     = booth_digit(first_multiplier[2 * position +: 3]);
      second_digit_in[position]    = booth_digit(second_multiplier[2 * position +: 3]);
      second_digit_in[position][2] = (second_digit_in[position][0] || second_digit_in[position][1]) && !second_digit_in[position][2];
    end
  end

  smr_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (load[0]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    first_value  <= first_value_in;
    first_digit  <= first_digit_in;
    second_value <= second_value_in;
    second_digit <= second_digit_in;
  end

  // Rows left after levels of 3:2 compressors

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      if (count > 2)
        count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_for(input int rows);
    int count;
    int levels;
    count  = rows;
    levels = 0;
    while (count > 2) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // Booth digit {negative, double, single} of bits {2j+1, 2j, 2j-1}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    booth_digit[0] = bits[1] ^ bits[0];
    booth_digit[1] = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
    booth_digit[2] = bits[2] && !(bits[1] && bits[0]);
  endfunction

  // Sign extension constant of the rows
  function automatic logic [63:0] booth_extension(input int width, input int digits, input int copies);
    logic [63:0] total;
    total = '0;
    for (int position = 0; position < digits; position++) begin
      total = total + (64'(copies) << (width + 2 * position));
    end
    booth_extension = -total;
  endfunction

  // Gradient G = first_value * first_span - second_value * second_span, in Booth digits of the spans
  // Each row has its sign bit inverted, and one constant row holds every sign extension. The second product takes
  // its digits negated. A negative digit adds its one in the free low bits of the next row, the last digits in the constant row.

  localparam int                        GRADIENT_WIDTH     = VALUE_WIDTH + 15;
  localparam int                        GRADIENT_ROWS      = 17;
  localparam logic [GRADIENT_WIDTH-1:0] GRADIENT_EXTENSION = GRADIENT_WIDTH'(booth_extension(VALUE_WIDTH, 8, 2));

  logic [GRADIENT_WIDTH-1:0] gradient_row [0:GRADIENT_ROWS-1];
  logic [VALUE_WIDTH:0]      first_selected;
  logic [VALUE_WIDTH:0]      second_selected;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      first_selected  = first_digit[position][0] ? (VALUE_WIDTH+1)'(first_value)
                      : first_digit[position][1] ? {first_value, 1'b0} : '0;
      second_selected = second_digit[position][0] ? (VALUE_WIDTH+1)'(second_value)
                      : second_digit[position][1] ? {second_value, 1'b0} : '0;
      if (first_digit[position][2])
        first_selected = ~first_selected;
      if (second_digit[position][2])
        second_selected = ~second_selected;
      gradient_row[position]     = GRADIENT_WIDTH'({~first_selected[VALUE_WIDTH], first_selected[VALUE_WIDTH-1:0]}) << (2 * position);
      gradient_row[8 + position] = GRADIENT_WIDTH'({~second_selected[VALUE_WIDTH], second_selected[VALUE_WIDTH-1:0]}) << (2 * position);
      if (position > 0) begin
        gradient_row[position][2 * position - 2]     = first_digit[position - 1][2];
        gradient_row[8 + position][2 * position - 2] = second_digit[position - 1][2];
      end
    end
    gradient_row[16] = GRADIENT_EXTENSION | ((GRADIENT_WIDTH'(first_digit[7][2]) + GRADIENT_WIDTH'(second_digit[7][2])) << 14);
  end

  // Reduce to four rows with the products, then to two and add in the next stage

  localparam int GRADIENT_FIRST   = 4;
  localparam int GRADIENT_PARTIAL = rows_after(GRADIENT_ROWS, GRADIENT_FIRST);
  localparam int GRADIENT_SECOND  = levels_for(GRADIENT_PARTIAL);

  // Bits of a reduced gradient row that can be non-zero, for registers without constant bits
  function automatic logic [GRADIENT_WIDTH-1:0] gradient_support(input int levels, input int row_index);
    logic [GRADIENT_WIDTH-1:0] rows [0:GRADIENT_ROWS-1];
    logic [GRADIENT_WIDTH-1:0] reduced [0:GRADIENT_ROWS-1];
    int                        count;
    for (int position = 0; position < 8; position++) begin
      rows[position]     = (GRADIENT_WIDTH'({(VALUE_WIDTH + 1){1'b1}}) << (2 * position))
                         | ((position > 0) ? (GRADIENT_WIDTH'(1) << (2 * position - 2)) : GRADIENT_WIDTH'(0));
      rows[8 + position] = rows[position];
    end
    rows[GRADIENT_ROWS - 1] = GRADIENT_EXTENSION | (GRADIENT_WIDTH'(3) << 14);
    count = GRADIENT_ROWS;
    for (int level = 0; level < levels; level++) begin
      for (int group = 0; group < count / 3; group++) begin
        reduced[2 * group]     = rows[3 * group] | rows[3 * group + 1] | rows[3 * group + 2];
        reduced[2 * group + 1] = ((rows[3 * group] & rows[3 * group + 1]) | (rows[3 * group] & rows[3 * group + 2])
                                 | (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
      end
      for (int rest = 0; rest < count % 3; rest++) begin
        reduced[2 * (count / 3) + rest] = rows[3 * (count / 3) + rest];
      end
      count = 2 * (count / 3) + count % 3;
      for (int slot = 0; slot < count; slot++) begin
        rows[slot] = reduced[slot];
      end
    end
    for (int slot = 0; slot < GRADIENT_ROWS; slot++) begin
      if (slot == row_index)
        return rows[slot];
    end
    return '0;
  endfunction

  function automatic int lowest_bit(input logic [GRADIENT_WIDTH-1:0] mask);
    for (int position = 0; position < GRADIENT_WIDTH; position++) begin
      if (mask[position])
        return position;
    end
    return 0;
  endfunction

  function automatic int highest_bit(input logic [GRADIENT_WIDTH-1:0] mask);
    for (int position = GRADIENT_WIDTH - 1; position >= 0; position--) begin
      if (mask[position])
        return position;
    end
    return 0;
  endfunction

  for (genvar level = 0; level <= GRADIENT_FIRST; level++) begin : g_gradient_level
    localparam int COUNT = rows_after(GRADIENT_ROWS, level);

    logic [GRADIENT_WIDTH-1:0] value [0:COUNT-1];

    if (level == 0) begin : g_load
      for (genvar index = 0; index < COUNT; index++) begin : g_index
        assign value[index] = gradient_row[index];
      end
    end else begin : g_compress
      localparam int PREVIOUS = rows_after(GRADIENT_ROWS, level - 1);

      for (genvar group = 0; group < PREVIOUS / 3; group++) begin : g_group
        logic [GRADIENT_WIDTH-1:0] a;
        logic [GRADIENT_WIDTH-1:0] b;
        logic [GRADIENT_WIDTH-1:0] c;
        logic [GRADIENT_WIDTH-1:0] majority;

        assign a        = g_gradient_level[level - 1].value[3 * group];
        assign b        = g_gradient_level[level - 1].value[3 * group + 1];
        assign c        = g_gradient_level[level - 1].value[3 * group + 2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign value[2 * group]     = a ^ b ^ c;
        assign value[2 * group + 1] = {majority[GRADIENT_WIDTH-2:0], 1'b0};
      end
      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_rest
        assign value[2 * (PREVIOUS / 3) + rest] = g_gradient_level[level - 1].value[3 * (PREVIOUS / 3) + rest];
      end
    end
  end

  logic                      gradient_product_clk;
  logic [GRADIENT_WIDTH-1:0] gradient_partial [0:GRADIENT_PARTIAL-1];

  smr_clock_gate u_gate_gradient_low (
    .clk         (clk),
    .enable      (load[1]),
    .test_enable (scan_en),
    .gated_clk   (gradient_product_clk)
  );

  for (genvar index = 0; index < GRADIENT_PARTIAL; index++) begin : g_gradient_partial
    localparam logic [GRADIENT_WIDTH-1:0] SUPPORT = gradient_support(GRADIENT_FIRST, index);
    localparam int                        LOW     = lowest_bit(SUPPORT);
    localparam int                        HIGH    = highest_bit(SUPPORT);

    logic [HIGH:LOW] bits;

    always_ff @(posedge gradient_product_clk) begin
      bits <= g_gradient_level[GRADIENT_FIRST].value[index][HIGH:LOW];
    end

    assign gradient_partial[index] = GRADIENT_WIDTH'(bits) << LOW;
  end

  for (genvar level = 0; level <= GRADIENT_SECOND; level++) begin : g_gradient_final
    localparam int COUNT = rows_after(GRADIENT_PARTIAL, level);

    logic [GRADIENT_WIDTH-1:0] value [0:COUNT-1];

    if (level == 0) begin : g_load
      for (genvar index = 0; index < COUNT; index++) begin : g_index
        assign value[index] = gradient_partial[index];
      end
    end else begin : g_compress
      localparam int PREVIOUS = rows_after(GRADIENT_PARTIAL, level - 1);

      for (genvar group = 0; group < PREVIOUS / 3; group++) begin : g_group
        logic [GRADIENT_WIDTH-1:0] a;
        logic [GRADIENT_WIDTH-1:0] b;
        logic [GRADIENT_WIDTH-1:0] c;
        logic [GRADIENT_WIDTH-1:0] majority;

        assign a        = g_gradient_final[level - 1].value[3 * group];
        assign b        = g_gradient_final[level - 1].value[3 * group + 1];
        assign c        = g_gradient_final[level - 1].value[3 * group + 2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign value[2 * group]     = a ^ b ^ c;
        assign value[2 * group + 1] = {majority[GRADIENT_WIDTH-2:0], 1'b0};
      end
      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_rest
        assign value[2 * (PREVIOUS / 3) + rest] = g_gradient_final[level - 1].value[3 * (PREVIOUS / 3) + rest];
      end
    end
  end

  // Add the last two rows

  logic                             gradient_clk;
  logic signed [GRADIENT_WIDTH-1:0] gradient;

  smr_clock_gate u_gate_gradient (
    .clk         (clk),
    .enable      (load[2]),
    .test_enable (scan_en),
    .gated_clk   (gradient_clk)
  );

  always_ff @(posedge gradient_clk) begin
    gradient <= g_gradient_final[GRADIENT_SECOND].value[0] + g_gradient_final[GRADIENT_SECOND].value[1];
  end

  // Scale by r in Booth digits of r
  // The last digit is never negative because r is unsigned. The sign extensions are folded into the rows as
  // {~s, s, s} above the first row and {1, ~s} above the others.

  localparam int SCALED_WIDTH  = GRADIENT_WIDTH + 17;
  localparam int SCALED_ROWS   = 9;
  localparam int SCALED_LEVELS = levels_for(SCALED_ROWS);

  logic [SCALED_WIDTH-1:0] scaled_row [0:SCALED_ROWS-1];
  logic [19:0]             scaled_multiplier;
  logic [2:0]              scaled_digit [0:8];
  logic [GRADIENT_WIDTH:0] scaled_selected;

  always_comb begin
    scaled_multiplier = {2'b00, recip_r, 1'b0};
    for (int position = 0; position < 9; position++) begin
      scaled_digit[position] = booth_digit(scaled_multiplier[2 * position +: 3]);
      scaled_selected = scaled_digit[position][0] ? (GRADIENT_WIDTH+1)'(gradient)
                      : scaled_digit[position][1] ? {gradient, 1'b0} : '0;
      if (scaled_digit[position][2])
        scaled_selected = ~scaled_selected;
      if (position == 0)
        scaled_row[position] = SCALED_WIDTH'({~scaled_selected[GRADIENT_WIDTH], {2{scaled_selected[GRADIENT_WIDTH]}},
                                              scaled_selected[GRADIENT_WIDTH-1:0]});
      else
        scaled_row[position] = SCALED_WIDTH'({1'b1, ~scaled_selected[GRADIENT_WIDTH], scaled_selected[GRADIENT_WIDTH-1:0]}) << (2 * position);
      if (position > 0)
        scaled_row[position][2 * position - 2] = scaled_digit[position - 1][2];
    end
  end

  for (genvar level = 0; level <= SCALED_LEVELS; level++) begin : g_scaled_level
    localparam int COUNT = rows_after(SCALED_ROWS, level);

    logic [SCALED_WIDTH-1:0] value [0:COUNT-1];

    if (level == 0) begin : g_load
      for (genvar index = 0; index < COUNT; index++) begin : g_index
        assign value[index] = scaled_row[index];
      end
    end else begin : g_compress
      localparam int PREVIOUS = rows_after(SCALED_ROWS, level - 1);

      for (genvar group = 0; group < PREVIOUS / 3; group++) begin : g_group
        logic [SCALED_WIDTH-1:0] a;
        logic [SCALED_WIDTH-1:0] b;
        logic [SCALED_WIDTH-1:0] c;
        logic [SCALED_WIDTH-1:0] majority;

        assign a        = g_scaled_level[level - 1].value[3 * group];
        assign b        = g_scaled_level[level - 1].value[3 * group + 1];
        assign c        = g_scaled_level[level - 1].value[3 * group + 2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign value[2 * group]     = a ^ b ^ c;
        assign value[2 * group + 1] = {majority[SCALED_WIDTH-2:0], 1'b0};
      end
      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_rest
        assign value[2 * (PREVIOUS / 3) + rest] = g_scaled_level[level - 1].value[3 * (PREVIOUS / 3) + rest];
      end
    end
  end

  logic                    scaled_clk;
  logic [SCALED_WIDTH-1:0] scaled_sum;
  logic [SCALED_WIDTH-1:0] scaled_carry;

  smr_clock_gate u_gate_scaled (
    .clk         (clk),
    .enable      (load[3]),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_sum   <= g_scaled_level[SCALED_LEVELS].value[0];
    scaled_carry <= g_scaled_level[SCALED_LEVELS].value[1];
  end

  // Add sum and carry, then shift right by 12 + p; 36 bits are enough for the corner product modulo 2^36

  logic signed [SCALED_WIDTH-1:0] scaled_total;
  logic signed [63:0] scaled;
  logic signed [51:0] scaled_fixed;
  logic signed [51:0] scaled_shifted;
  logic               step_clk;
  logic [35:0]        step_wide;

  assign scaled_total   = scaled_sum + scaled_carry;
  assign scaled         = 64'(scaled_total);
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
