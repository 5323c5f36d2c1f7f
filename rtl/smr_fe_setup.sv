// Front-end triangle setup

module smr_fe_setup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic [3:0]   slope_shift,

  input  logic [4:0]   triangle_token,
  input  logic [7:0]   triangle_second,
  input  logic         triangle_pass2,
  input  logic [105:0] triangle_vertex0,
  input  logic [105:0] triangle_vertex1,
  input  logic [105:0] triangle_vertex2,

  output logic [4:0]   final_token,
  output logic [25:0]  final_box,
  output logic [95:0]  final_edge_value,
  output logic [89:0]  final_edge_step,
  output logic [31:0]  final_base_low,
  output logic [31:0]  final_base_high,
  output logic [15:0]  final_slope,
  output logic [23:0]  final_z_base,
  output logic [159:0] final_corner_part,
  output logic [159:0] final_step
);

  localparam int TOKEN_VERTEX = 0;
  localparam int TOKEN_PASS2  = 1;
  localparam int TOKEN_SECOND = 2;
  localparam int TOKEN_KEEP   = 4;

  // Slot A and pass-1 payload layouts; slot B uses the low bits of the same registers

  localparam int S1_X0    = 0;
  localparam int S1_Y0    = 14;
  localparam int S1_DX1   = 28;
  localparam int S1_DX2   = 43;
  localparam int S1_DY1   = 58;
  localparam int S1_DY2   = 73;
  localparam int S1_MINX  = 88;
  localparam int S1_MAXX  = 102;
  localparam int S1_MINY  = 116;
  localparam int S1_MAXY  = 130;
  localparam int S1_P0    = 144;
  localparam int S1_DP1   = 175;
  localparam int S1_DP2   = 207;
  localparam int S1_Q0    = 239;
  localparam int S1_DQ1   = 269;
  localparam int S1_DQ2   = 300;
  localparam int S1_DLOW  = 331;
  localparam int S1_DHIGH = 347;
  localparam int S1_WIDTH = 363;

  localparam int S2_X0    = 0;
  localparam int S2_Y0    = 14;
  localparam int S2_DX1   = 28;
  localparam int S2_DX2   = 43;
  localparam int S2_DY1   = 58;
  localparam int S2_DY2   = 73;
  localparam int S2_DXE0  = 88;
  localparam int S2_DYE0  = 103;
  localparam int S2_D     = 118;
  localparam int S2_BOX   = 149;
  localparam int S2_EMPTY = 175;
  localparam int S2_P0    = 176;
  localparam int S2_DP1   = 207;
  localparam int S2_DP2   = 239;
  localparam int S2_Q0    = 271;
  localparam int S2_DQ1   = 301;
  localparam int S2_DQ2   = 332;
  localparam int S2_SLOPE = 363;
  localparam int S2_WIDTH = 379;

  // Stages 3 to 5 share the first fields
  localparam int S3_DX1   = 0;
  localparam int S3_DX2   = 15;
  localparam int S3_DY1   = 30;
  localparam int S3_DY2   = 45;
  localparam int S3_DXE0  = 60;
  localparam int S3_DYE0  = 75;
  localparam int S3_D     = 90;
  localparam int S3_BOX   = 121;
  localparam int S3_SWAP  = 147;
  localparam int S3_TL    = 148;
  localparam int S3_TLR   = 151;
  localparam int S3_DXC0  = 154;
  localparam int S3_DYC0  = 169;
  localparam int S3_P0    = 184;
  localparam int S3_Q0    = 215;
  localparam int S3_SLOPE = 245;
  localparam int S3_WIDTH = 261;

  localparam int S4_F1    = 261;
  localparam int S4_F2    = 292;
  localparam int S4_WIDTH = 323;

  // Stages 6 to 8 share the first fields, and both slots keep their plane bases in BASE_LOW and BASE_HIGH
  localparam int S6_EDGE      = 0;
  localparam int S6_STEP      = 96;
  localparam int S6_BOX       = 186;
  localparam int S6_DXC0      = 212;
  localparam int S6_DYC0      = 227;
  localparam int S6_BASE_LOW  = 242;
  localparam int S6_BASE_HIGH = 274;
  localparam int S6_SLOPE     = 306;
  localparam int S6_WIDTH     = 322;
  localparam int S6_P         = 322;

  // Slot B layouts
  localparam int B1_Z0    = 0;
  localparam int B1_DZ1   = 24;
  localparam int B1_DZ2   = 49;
  localparam int B1_UQ0   = 74;
  localparam int B1_DUQ1  = 105;
  localparam int B1_DUQ2  = 137;
  localparam int B1_VQ0   = 169;
  localparam int B1_DVQ1  = 200;
  localparam int B1_DVQ2  = 232;
  localparam int B1_WIDTH = 264;
  localparam int B4_Z0    = 0;
  localparam int B4_UQ0   = 24;
  localparam int B4_VQ0   = 55;
  localparam int B4_WIDTH = 86;

  // Token pipeline, indexed by stage; stage 0 is the triangle input and has
  // no register of its own

  logic [4:0] token [0:8];
  logic [4:0] token1_in;
  logic [4:0] token3_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 8; stage++) begin
        token[stage] <= '0;
      end
    end else if (advance) begin
      token[1] <= token1_in;
      token[2] <= token[1];
      token[3] <= token3_in;
      for (int stage = 4; stage <= 8; stage++) begin
        token[stage] <= token[stage - 1];
      end
    end
  end

  assign final_token = token[8];

  function automatic logic is_first(input logic [4:0] value);
    is_first = value[TOKEN_VERTEX] && value[TOKEN_PASS2] && !value[TOKEN_SECOND];
  endfunction

  function automatic logic is_second(input logic [4:0] value);
    is_second = value[TOKEN_VERTEX] && value[TOKEN_SECOND];
  endfunction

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

  function automatic int lowest_bit(input logic [29:0] mask);
    for (int position = 0; position < 30; position++) begin
      if (mask[position])
        return position;
    end
    return 0;
  endfunction

  function automatic int highest_bit(input logic [29:0] mask);
    for (int position = 29; position >= 0; position--) begin
      if (mask[position])
        return position;
    end
    return 0;
  endfunction

  // Stage 1: differences, extents, slope bias

  logic               in_pass2;
  logic [7:0]         in_second;
  logic signed [13:0] x [0:2];
  logic signed [13:0] y [0:2];
  logic [30:0]        first_attribute [0:2];
  logic [29:0]        second_attribute [0:2];
  logic [15:0]        depth_code [0:2];
  logic               near_any;

  assign in_pass2  = triangle_pass2;
  assign in_second = triangle_second;

  always_comb begin
    x[0] = triangle_vertex0[13:0];
    x[1] = triangle_vertex1[13:0];
    x[2] = triangle_vertex2[13:0];
    y[0] = triangle_vertex0[27:14];
    y[1] = triangle_vertex1[27:14];
    y[2] = triangle_vertex2[27:14];
    first_attribute[0] = in_pass2 ? triangle_vertex0[58:28] : {1'b0, triangle_vertex0[104:89], 14'd0};
    first_attribute[1] = in_pass2 ? triangle_vertex1[58:28] : {1'b0, triangle_vertex1[104:89], 14'd0};
    first_attribute[2] = in_pass2 ? triangle_vertex2[58:28] : {1'b0, triangle_vertex2[104:89], 14'd0};
    second_attribute[0] = triangle_vertex0[88:59];
    second_attribute[1] = triangle_vertex1[88:59];
    second_attribute[2] = triangle_vertex2[88:59];
    depth_code[0] = triangle_vertex0[104:89];
    depth_code[1] = triangle_vertex1[104:89];
    depth_code[2] = triangle_vertex2[104:89];
    near_any = triangle_vertex0[105] || triangle_vertex1[105] || triangle_vertex2[105];
  end

  function automatic logic signed [13:0] min3(input logic signed [13:0] a, input logic signed [13:0] b, input logic signed [13:0] c);
    logic signed [13:0] ab;
    ab   = (a < b) ? a : b;
    min3 = (ab < c) ? ab : c;
  endfunction

  function automatic logic signed [13:0] max3(input logic signed [13:0] a, input logic signed [13:0] b, input logic signed [13:0] c);
    logic signed [13:0] ab;
    ab   = (a > b) ? a : b;
    max3 = (ab > c) ? ab : c;
  endfunction

  logic [15:0] depth_low;
  logic [15:0] depth_high;

  always_comb begin
    depth_low  = (depth_code[0] < depth_code[1]) ? depth_code[0] : depth_code[1];
    depth_low  = (depth_low < depth_code[2]) ? depth_low : depth_code[2];
    depth_high = (depth_code[0] > depth_code[1]) ? depth_code[0] : depth_code[1];
    depth_high = (depth_high > depth_code[2]) ? depth_high : depth_code[2];
  end

  function automatic logic [31:0] difference31(input logic [30:0] a, input logic [30:0] b);
    difference31 = {1'b0, a} - {1'b0, b};
  endfunction

  function automatic logic [30:0] difference30(input logic [29:0] a, input logic [29:0] b);
    difference30 = {1'b0, a} - {1'b0, b};
  endfunction

  // The slot select fans out to the whole stage, so each group of bits has
  // a copy of its own
  logic [S1_WIDTH-1:0] stage1_in;
  logic [S1_WIDTH-1:0] slot_b_in;
  logic [S1_WIDTH-1:0] slot_a_in;

  always_comb begin
    slot_b_in = '0;
    slot_b_in[B1_Z0 +: 24]   = triangle_vertex0[85:62];
    slot_b_in[B1_DZ1 +: 25]  = {1'b0, triangle_vertex1[85:62]} - {1'b0, triangle_vertex0[85:62]};
    slot_b_in[B1_DZ2 +: 25]  = {1'b0, triangle_vertex2[85:62]} - {1'b0, triangle_vertex0[85:62]};
    slot_b_in[B1_UQ0 +: 31]  = triangle_vertex0[30:0];
    slot_b_in[B1_DUQ1 +: 32] = 32'($signed(triangle_vertex1[30:0])) - 32'($signed(triangle_vertex0[30:0]));
    slot_b_in[B1_DUQ2 +: 32] = 32'($signed(triangle_vertex2[30:0])) - 32'($signed(triangle_vertex0[30:0]));
    slot_b_in[B1_VQ0 +: 31]  = triangle_vertex0[61:31];
    slot_b_in[B1_DVQ1 +: 32] = 32'($signed(triangle_vertex1[61:31])) - 32'($signed(triangle_vertex0[61:31]));
    slot_b_in[B1_DVQ2 +: 32] = 32'($signed(triangle_vertex2[61:31])) - 32'($signed(triangle_vertex0[61:31]));
  end

  always_comb begin
    slot_a_in = '0;
    slot_a_in[S1_X0 +: 14]    = x[0];
    slot_a_in[S1_Y0 +: 14]    = y[0];
    slot_a_in[S1_DX1 +: 15]   = 15'(x[1]) - 15'(x[0]);
    slot_a_in[S1_DX2 +: 15]   = 15'(x[2]) - 15'(x[0]);
    slot_a_in[S1_DY1 +: 15]   = 15'(y[1]) - 15'(y[0]);
    slot_a_in[S1_DY2 +: 15]   = 15'(y[2]) - 15'(y[0]);
    slot_a_in[S1_MINX +: 14]  = min3(x[0], x[1], x[2]);
    slot_a_in[S1_MAXX +: 14]  = max3(x[0], x[1], x[2]);
    slot_a_in[S1_MINY +: 14]  = min3(y[0], y[1], y[2]);
    slot_a_in[S1_MAXY +: 14]  = max3(y[0], y[1], y[2]);
    slot_a_in[S1_P0 +: 31]    = first_attribute[0];
    slot_a_in[S1_DP1 +: 32]   = difference31(first_attribute[1], first_attribute[0]);
    slot_a_in[S1_DP2 +: 32]   = difference31(first_attribute[2], first_attribute[0]);
    slot_a_in[S1_Q0 +: 30]    = second_attribute[0];
    slot_a_in[S1_DQ1 +: 31]   = difference30(second_attribute[1], second_attribute[0]);
    slot_a_in[S1_DQ2 +: 31]   = difference30(second_attribute[2], second_attribute[0]);
    slot_a_in[S1_DLOW +: 16]  = in_pass2 ? depth_low : 16'd0;
    slot_a_in[S1_DHIGH +: 16] = in_pass2 ? depth_high : 16'd0;
  end

  always_comb begin
    for (int bit_index = 0; bit_index < S1_WIDTH; bit_index++) begin
      stage1_in[bit_index] = in_second[bit_index * 8 / S1_WIDTH] ? slot_b_in[bit_index] : slot_a_in[bit_index];
    end
  end

  always_comb begin
    token1_in = triangle_token;
    token1_in[TOKEN_KEEP] = triangle_token[TOKEN_KEEP] && !(in_pass2 && near_any);
  end

  logic                stage1_clk;
  logic [S1_WIDTH-1:0] stage1;

  smr_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (advance && triangle_token[TOKEN_VERTEX]),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1 <= stage1_in;
  end

  // Stage 2: signed area and bounding box

  logic signed [14:0] dx1_1;
  logic signed [14:0] dx2_1;
  logic signed [14:0] dy1_1;
  logic signed [14:0] dy2_1;
  logic signed [30:0] area;

  assign dx1_1 = stage1[S1_DX1 +: 15];
  assign dx2_1 = stage1[S1_DX2 +: 15];
  assign dy1_1 = stage1[S1_DY1 +: 15];
  assign dy2_1 = stage1[S1_DY2 +: 15];
  assign area  = 31'(dx1_1 * dy2_1) - 31'(dx2_1 * dy1_1);

  logic signed [10:0] column_first;
  logic signed [10:0] column_last;
  logic signed [10:0] row_first;
  logic signed [10:0] row_last;
  logic signed [10:0] column_limit;
  logic signed [10:0] column_low;
  logic signed [10:0] column_high;
  logic signed [10:0] row_low;
  logic signed [10:0] row_high;
  logic               box_empty;

  assign column_first = 11'((15'($signed(stage1[S1_MINX +: 14])) + 15'sd7) >>> 4);
  assign column_last  = 11'((15'($signed(stage1[S1_MAXX +: 14])) - 15'sd8) >>> 4);
  assign row_first    = 11'((15'($signed(stage1[S1_MINY +: 14])) + 15'sd7) >>> 4);
  assign row_last     = 11'((15'($signed(stage1[S1_MAXY +: 14])) - 15'sd8) >>> 4);
  assign column_limit = token[1][TOKEN_PASS2] ? 11'sd63 : 11'sd127;

  assign column_low  = (column_first < 0) ? 11'sd0 : column_first;
  assign column_high = (column_last > column_limit) ? column_limit : column_last;
  assign row_low     = (row_first < 0) ? 11'sd0 : row_first;
  assign row_high    = (row_last > 11'sd63) ? 11'sd63 : row_last;
  assign box_empty   = (column_low > column_high) || (row_low > row_high);

  logic [S2_WIDTH-1:0] stage2_in;

  always_comb begin
    stage2_in = '0;
    if (token[1][TOKEN_SECOND]) begin
      stage2_in[B1_WIDTH-1:0] = stage1[B1_WIDTH-1:0];
    end else begin
      stage2_in[S2_X0 +: 88]    = stage1[S1_X0 +: 88];
      stage2_in[S2_DXE0 +: 15]  = dx2_1 - dx1_1;
      stage2_in[S2_DYE0 +: 15]  = dy2_1 - dy1_1;
      stage2_in[S2_D +: 31]     = area;
      stage2_in[S2_BOX +: 26]   = {row_high[5:0], row_low[5:0], column_high[6:0], column_low[6:0]};
      stage2_in[S2_EMPTY]       = box_empty;
      stage2_in[S2_P0 +: 187]   = stage1[S1_P0 +: 187];
      stage2_in[S2_SLOPE +: 16] = (stage1[S1_DHIGH +: 16] - stage1[S1_DLOW +: 16]) >> slope_shift;
    end
  end

  logic                stage2_clk;
  logic [S2_WIDTH-1:0] stage2;

  smr_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (advance && token[1][TOKEN_VERTEX]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2 <= stage2_in;
  end

  // Stage 3: cull, reciprocal of the area, offsets of the corner pixel centre, top-left rules

  logic signed [30:0] area2;
  logic               area_negative;
  logic [28:0]        area_magnitude;
  logic               keep2;
  logic               swap2;

  // Slot B takes the magnitude held from slot A, so both slots see the same r and p
  // The select has a register of its own, to keep the token's fanout off the reciprocal input.
  logic [28:0] magnitude2;
  logic [28:0] magnitude_held;
  logic        recip_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      recip_held <= 1'b0;
    else if (advance)
      recip_held <= is_second(token[1]);
  end

  assign area2          = stage2[S2_D +: 31];
  assign area_negative  = area2[30];
  assign magnitude2     = area_negative ? 29'(-area2) : 29'(area2);
  assign area_magnitude = recip_held ? magnitude_held : magnitude2;
  assign swap2          = !token[2][TOKEN_PASS2] && area_negative;

  always_comb begin
    if (token[2][TOKEN_PASS2])
      keep2 = token[2][TOKEN_KEEP] && !stage2[S2_EMPTY] && !area_negative && (area2 != 0);
    else
      keep2 = token[2][TOKEN_KEEP] && !stage2[S2_EMPTY] && (area2 != 0);
  end

  always_comb begin
    token3_in = token[2];
    token3_in[TOKEN_KEEP] = keep2;
  end

  logic [4:0][16:0] area_r;
  logic [5:0]       area_p;

  logic recip_clk;

  smr_clock_gate u_gate_recip (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (recip_clk)
  );

  // One copy of r for each plane: r feeds every plane's Booth digits, and
  // the planes spread along the front-end band
  smr_recip #(
    .WIDTH  (29),
    .COPIES (5)
  ) u_recip (
    .clk     (recip_clk),
    .advance (1'b1),
    .x       (area_magnitude),
    .r       (area_r),
    .p       (area_p)
  );

  logic signed [14:0] edge_dx [0:2];
  logic signed [14:0] edge_dy [0:2];
  logic [2:0]         top_left;
  logic [2:0]         top_left_reversed;

  always_comb begin
    edge_dx[0] = stage2[S2_DXE0 +: 15];
    edge_dy[0] = stage2[S2_DYE0 +: 15];
    edge_dx[1] = -$signed(stage2[S2_DX2 +: 15]);
    edge_dy[1] = -$signed(stage2[S2_DY2 +: 15]);
    edge_dx[2] = stage2[S2_DX1 +: 15];
    edge_dy[2] = stage2[S2_DY1 +: 15];
    for (int index = 0; index < 3; index++) begin
      top_left[index]          = (edge_dy[index] < 0) || ((edge_dy[index] == 0) && (edge_dx[index] > 0));
      top_left_reversed[index] = (edge_dy[index] > 0) || ((edge_dy[index] == 0) && (edge_dx[index] < 0));
    end
  end

  logic signed [14:0] corner_dx2;
  logic signed [14:0] corner_dy2;

  assign corner_dx2 = $signed({4'd0, stage2[S2_BOX +: 7], 4'd8}) - 15'($signed(stage2[S2_X0 +: 14]));
  assign corner_dy2 = $signed({5'd0, stage2[S2_BOX + 14 +: 6], 4'd8}) - 15'($signed(stage2[S2_Y0 +: 14]));

  logic [S3_WIDTH-1:0] stage3_in;

  always_comb begin
    stage3_in = '0;
    if (token[2][TOKEN_SECOND]) begin
      stage3_in[B4_Z0 +: 24]  = stage2[B1_Z0 +: 24];
      stage3_in[B4_UQ0 +: 31] = stage2[B1_UQ0 +: 31];
      stage3_in[B4_VQ0 +: 31] = stage2[B1_VQ0 +: 31];
    end else begin
      stage3_in[S3_DX1 +: 90]   = stage2[S2_DX1 +: 90];
      stage3_in[S3_D +: 31]     = area2;
      stage3_in[S3_BOX +: 26]   = stage2[S2_BOX +: 26];
      stage3_in[S3_SWAP]        = swap2;
      stage3_in[S3_TL +: 3]     = top_left;
      stage3_in[S3_TLR +: 3]    = top_left_reversed;
      stage3_in[S3_DXC0 +: 15]  = corner_dx2;
      stage3_in[S3_DYC0 +: 15]  = corner_dy2;
      stage3_in[S3_P0 +: 31]    = stage2[S2_P0 +: 31];
      stage3_in[S3_Q0 +: 30]    = stage2[S2_Q0 +: 30];
      stage3_in[S3_SLOPE +: 16] = stage2[S2_SLOPE +: 16];
    end
  end

  logic                stage3_clk;
  logic [S3_WIDTH-1:0] stage3;

  smr_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (advance && token[2][TOKEN_VERTEX]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3         <= stage3_in;
    magnitude_held <= magnitude2;
  end

  // Stage 4: edge products at the corner pixel centre, reduced to four rows each
  // F1 = dX1 dYc - dY1 dXc and F2 = dX2 dYc - dY2 dXc fit in 30 bits, in Booth digits of the corner offsets.
  // Each row has its sign bit inverted, and one constant row holds every sign extension. The second product takes
  // its digits negated. A negative digit adds its one in the free low bits of the next row, the last digits in the constant row.

  localparam int          EDGE_ROWS      = 17;
  localparam int          EDGE_LEVELS    = 4;
  localparam int          EDGE_PARTIAL   = rows_after(EDGE_ROWS, EDGE_LEVELS);
  localparam int          EDGE_FINAL     = levels_for(EDGE_PARTIAL);
  localparam logic [29:0] EDGE_EXTENSION = 30'(booth_extension(15, 8, 2));

  // Bits of a reduced edge row that can be non-zero, for registers without constant bits
  function automatic logic [29:0] edge_support(input int levels, input int row_index);
    logic [29:0] rows [0:EDGE_ROWS-1];
    logic [29:0] reduced [0:EDGE_ROWS-1];
    int          count;
    for (int position = 0; position < 8; position++) begin
      rows[position]     = (30'hffff << (2 * position)) | ((position > 0) ? (30'd1 << (2 * position - 2)) : 30'd0);
      rows[8 + position] = rows[position];
    end
    rows[EDGE_ROWS - 1] = EDGE_EXTENSION | (30'd3 << 14);
    count = EDGE_ROWS;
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
    for (int slot = 0; slot < EDGE_ROWS; slot++) begin
      if (slot == row_index)
        return rows[slot];
    end
    return '0;
  endfunction

  logic [16:0] corner_y_multiplier;
  logic [16:0] corner_x_multiplier;
  logic [2:0]  corner_y_digit [0:7];
  logic [2:0]  corner_x_digit [0:7];

  // Encode the corner offsets once for both products
  always_comb begin
    corner_y_multiplier = {stage3[S3_DYC0 + 14], stage3[S3_DYC0 +: 15], 1'b0};
    corner_x_multiplier = {stage3[S3_DXC0 + 14], stage3[S3_DXC0 +: 15], 1'b0};
    for (int position = 0; position < 8; position++) begin
      corner_y_digit[position]    = booth_digit(corner_y_multiplier[2 * position +: 3]);
      corner_x_digit[position]    = booth_digit(corner_x_multiplier[2 * position +: 3]);
      corner_x_digit[position][2] = (corner_x_digit[position][0] || corner_x_digit[position][1]) && !corner_x_digit[position][2];
    end
  end

  logic [S3_WIDTH-1:0] stage4_in;
  logic [S3_WIDTH-1:0] stage4;

  always_comb begin
    stage4_in = '0;
    if (token[3][TOKEN_SECOND])
      stage4_in[B4_WIDTH-1:0] = stage3[B4_WIDTH-1:0];
    else
      stage4_in = stage3;
  end

  logic stage4_clk;

  smr_clock_gate u_gate_stage4 (
    .clk         (clk),
    .enable      (advance && token[3][TOKEN_VERTEX]),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4 <= stage4_in;
  end

  logic [29:0] edge_partial [0:1][0:EDGE_PARTIAL-1];

  for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : g_edge
    logic signed [14:0] first_value;
    logic signed [14:0] second_value;
    logic [15:0]        first_selected;
    logic [15:0]        second_selected;
    logic [29:0]        edge_row [0:EDGE_ROWS-1];

    assign first_value  = (edge_index == 0) ? stage3[S3_DX1 +: 15] : stage3[S3_DX2 +: 15];
    assign second_value = (edge_index == 0) ? stage3[S3_DY1 +: 15] : stage3[S3_DY2 +: 15];

    always_comb begin
      for (int position = 0; position < 8; position++) begin
        first_selected  = corner_y_digit[position][0] ? 16'(first_value)
                        : corner_y_digit[position][1] ? {first_value, 1'b0} : '0;
        second_selected = corner_x_digit[position][0] ? 16'(second_value)
                        : corner_x_digit[position][1] ? {second_value, 1'b0} : '0;
        if (corner_y_digit[position][2])
          first_selected = ~first_selected;
        if (corner_x_digit[position][2])
          second_selected = ~second_selected;
        edge_row[position]     = 30'({~first_selected[15], first_selected[14:0]}) << (2 * position);
        edge_row[8 + position] = 30'({~second_selected[15], second_selected[14:0]}) << (2 * position);
        if (position > 0) begin
          edge_row[position][2 * position - 2]     = corner_y_digit[position - 1][2];
          edge_row[8 + position][2 * position - 2] = corner_x_digit[position - 1][2];
        end
      end
      edge_row[16] = EDGE_EXTENSION | ((30'(corner_y_digit[7][2]) + 30'(corner_x_digit[7][2])) << 14);
    end

    for (genvar level = 0; level <= EDGE_LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(EDGE_ROWS, level);

      logic [29:0] value [0:COUNT-1];

      if (level == 0) begin : g_load
        for (genvar index = 0; index < COUNT; index++) begin : g_index
          assign value[index] = edge_row[index];
        end
      end else begin : g_compress
        localparam int PREVIOUS = rows_after(EDGE_ROWS, level - 1);

        for (genvar group = 0; group < PREVIOUS / 3; group++) begin : g_group
          logic [29:0] a;
          logic [29:0] b;
          logic [29:0] c;
          logic [29:0] majority;

          assign a        = g_level[level - 1].value[3 * group];
          assign b        = g_level[level - 1].value[3 * group + 1];
          assign c        = g_level[level - 1].value[3 * group + 2];
          assign majority = (a & b) | (a & c) | (b & c);
          assign value[2 * group]     = a ^ b ^ c;
          assign value[2 * group + 1] = {majority[28:0], 1'b0};
        end
        for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_rest
          assign value[2 * (PREVIOUS / 3) + rest] = g_level[level - 1].value[3 * (PREVIOUS / 3) + rest];
        end
      end
    end

    // Register the rows with the stage, leaving out their constant bits
    for (genvar index = 0; index < EDGE_PARTIAL; index++) begin : g_partial
      localparam logic [29:0] SUPPORT = edge_support(EDGE_LEVELS, index);
      localparam int          LOW     = lowest_bit(SUPPORT);
      localparam int          HIGH    = highest_bit(SUPPORT);

      logic [HIGH:LOW] bits;

      always_ff @(posedge stage4_clk) begin
        bits <= g_level[EDGE_LEVELS].value[index][HIGH:LOW];
      end

      assign edge_partial[edge_index][index] = 30'(bits) << LOW;
    end
  end

  // Plane lanes: A and pass 1 take the first plane (lanes 0, 1), the second plane (2, 3)
  // and z along x (4); B takes u (0, 1), v (2, 3) and z along y (4).
  // Operands are chosen a stage early: A reads the z differences from B one stage behind,
  // B reads the spans from A one stage ahead.

  logic               lane_second;
  logic               lane_swap;
  logic signed [14:0] span_dx1;
  logic signed [14:0] span_dx2;
  logic signed [14:0] span_dy1;
  logic signed [14:0] span_dy2;
  logic signed [31:0] lane_first_value [0:4];
  logic signed [14:0] lane_first_span [0:4];
  logic signed [31:0] lane_second_value [0:4];
  logic signed [14:0] lane_second_span [0:4];
  logic signed [31:0] value_a1 [0:4];
  logic signed [31:0] value_a2 [0:4];

  assign lane_second = token[2][TOKEN_SECOND];
  assign lane_swap   = swap2 && !lane_second;
  assign span_dx1    = lane_second ? stage3[S3_DX1 +: 15] : stage2[S2_DX1 +: 15];
  assign span_dx2    = lane_second ? stage3[S3_DX2 +: 15] : stage2[S2_DX2 +: 15];
  assign span_dy1    = lane_second ? stage3[S3_DY1 +: 15] : stage2[S2_DY1 +: 15];
  assign span_dy2    = lane_second ? stage3[S3_DY2 +: 15] : stage2[S2_DY2 +: 15];

  always_comb begin
    if (lane_second) begin
      value_a1[0] = stage2[B1_DUQ1 +: 32];
      value_a2[0] = stage2[B1_DUQ2 +: 32];
      value_a1[2] = stage2[B1_DVQ1 +: 32];
      value_a2[2] = stage2[B1_DVQ2 +: 32];
      value_a1[4] = 32'($signed(stage2[B1_DZ1 +: 25]));
      value_a2[4] = 32'($signed(stage2[B1_DZ2 +: 25]));
    end else begin
      value_a1[0] = stage2[S2_DP1 +: 32];
      value_a2[0] = stage2[S2_DP2 +: 32];
      value_a1[2] = 32'($signed(stage2[S2_DQ1 +: 31]));
      value_a2[2] = 32'($signed(stage2[S2_DQ2 +: 31]));
      value_a1[4] = 32'($signed(stage1[B1_DZ1 +: 25]));
      value_a2[4] = 32'($signed(stage1[B1_DZ2 +: 25]));
    end
    value_a1[1] = value_a1[0];
    value_a2[1] = value_a2[0];
    value_a1[3] = value_a1[2];
    value_a2[3] = value_a2[2];
  end

  // Gx = a1 dY2 - a2 dY1, Gy = a2 dX1 - a1 dX2; pass 1 swaps the terms when the area is negative
  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      if ((lane == 0) || (lane == 2) || ((lane == 4) && !lane_second)) begin
        lane_first_value[lane]  = value_a1[lane];
        lane_first_span[lane]   = span_dy2;
        lane_second_value[lane] = value_a2[lane];
        lane_second_span[lane]  = span_dy1;
      end else begin
        lane_first_value[lane]  = value_a2[lane];
        lane_first_span[lane]   = span_dx1;
        lane_second_value[lane] = value_a1[lane];
        lane_second_span[lane]  = span_dx2;
      end
    end
    if (lane_swap) begin
      for (int lane = 0; lane < 2; lane++) begin
        {lane_first_value[lane], lane_second_value[lane]} = {lane_second_value[lane], lane_first_value[lane]};
        {lane_first_span[lane], lane_second_span[lane]}   = {lane_second_span[lane], lane_first_span[lane]};
      end
    end
  end

  // Lane operands at the later stages; B takes r, p and the corner offsets from A one stage ahead

  logic [S6_WIDTH+4:0] stage6;
  logic [S6_WIDTH-1:0] stage7;
  logic [S6_WIDTH-1:0] stage8;
  logic [4:0][16:0]    lane_r;
  logic [4:0]          lane_p;
  logic signed [14:0]  lane_corner_dx;
  logic signed [14:0]  lane_corner_dy;
  logic [S6_WIDTH-1:0] stage6_base;
  logic [S6_WIDTH-1:0] stage7_base;

  assign stage6_base    = stage6[S6_WIDTH-1:0];
  assign stage7_base    = stage7;
  assign lane_r         = area_r;
  assign lane_p         = stage6[S6_P +: 5];
  assign lane_corner_dx = is_second(token[6]) ? stage7_base[S6_DXC0 +: 15] : stage6_base[S6_DXC0 +: 15];
  assign lane_corner_dy = is_second(token[6]) ? stage7_base[S6_DYC0 +: 15] : stage6_base[S6_DYC0 +: 15];

  genvar lane_index;
  generate
    for (lane_index = 0; lane_index < 5; lane_index++) begin : g_lane
      localparam int VALUE_WIDTH = (lane_index == 4) ? 25 : 32;

      logic [5:0]         lane_load;
      logic signed [14:0] lane_corner;
      logic               lane_used [2:7];

      for (genvar stage = 2; stage <= 7; stage++) begin : g_used
        assign lane_used[stage] = token[stage][TOKEN_VERTEX] && ((lane_index < 2) || token[stage][TOKEN_PASS2]);
      end

      assign lane_load = {advance && lane_used[7], advance && lane_used[6], advance && lane_used[5],
                          advance && lane_used[4], advance && lane_used[3], advance && lane_used[2]};

      if ((lane_index == 0) || (lane_index == 2)) begin : g_along_x
        assign lane_corner = lane_corner_dx;
      end else if (lane_index == 4) begin : g_mixed
        assign lane_corner = is_second(token[6]) ? lane_corner_dy : lane_corner_dx;
      end else begin : g_along_y
        assign lane_corner = lane_corner_dy;
      end

      smr_fe_plane #(
        .VALUE_WIDTH (VALUE_WIDTH)
      ) u_plane (
        .clk              (clk),
        .scan_en          (scan_en),
        .load             (lane_load),
        .first_value_in   (lane_first_value[lane_index][VALUE_WIDTH-1:0]),
        .first_span_in    (lane_first_span[lane_index]),
        .second_value_in  (lane_second_value[lane_index][VALUE_WIDTH-1:0]),
        .second_span_in   (lane_second_span[lane_index]),
        .recip_r          (lane_r[lane_index]),
        .recip_p          (lane_p),
        .corner_offset_in (lane_corner),
        .corner_part      (final_corner_part[32 * lane_index +: 32]),
        .step             (final_step[32 * lane_index +: 32])
      );
    end
  endgenerate

  // Stage 5: add the edge rows

  logic signed [30:0] edge_f [0:1];

  for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : g_edge_total
    for (genvar level = 0; level <= EDGE_FINAL; level++) begin : g_level
      localparam int COUNT = rows_after(EDGE_PARTIAL, level);

      logic [29:0] value [0:COUNT-1];

      if (level == 0) begin : g_load
        for (genvar index = 0; index < COUNT; index++) begin : g_index
          assign value[index] = edge_partial[edge_index][index];
        end
      end else begin : g_compress
        localparam int PREVIOUS = rows_after(EDGE_PARTIAL, level - 1);

        for (genvar group = 0; group < PREVIOUS / 3; group++) begin : g_group
          logic [29:0] a;
          logic [29:0] b;
          logic [29:0] c;
          logic [29:0] majority;

          assign a        = g_level[level - 1].value[3 * group];
          assign b        = g_level[level - 1].value[3 * group + 1];
          assign c        = g_level[level - 1].value[3 * group + 2];
          assign majority = (a & b) | (a & c) | (b & c);
          assign value[2 * group]     = a ^ b ^ c;
          assign value[2 * group + 1] = {majority[28:0], 1'b0};
        end
        for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_rest
          assign value[2 * (PREVIOUS / 3) + rest] = g_level[level - 1].value[3 * (PREVIOUS / 3) + rest];
        end
      end
    end

    logic [29:0] total;

    assign total              = g_level[EDGE_FINAL].value[0] + g_level[EDGE_FINAL].value[1];
    assign edge_f[edge_index] = 31'($signed(total));
  end

  logic [S4_WIDTH-1:0] stage5_in;
  logic [S4_WIDTH-1:0] stage5;

  always_comb begin
    stage5_in = '0;
    if (token[4][TOKEN_SECOND]) begin
      stage5_in[B4_WIDTH-1:0] = stage4[B4_WIDTH-1:0];
    end else begin
      stage5_in[S3_DX1 +: 261] = stage4[S3_DX1 +: 261];
      stage5_in[S4_F1 +: 31]   = edge_f[0];
      stage5_in[S4_F2 +: 31]   = edge_f[1];
    end
  end

  logic stage5_clk;

  smr_clock_gate u_gate_stage5 (
    .clk         (clk),
    .enable      (advance && token[4][TOKEN_VERTEX]),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5 <= stage5_in;
  end

  // Stage 6: edge values and steps, winding of pass 1 applied
  // E0 = D + F2 - F1, E1 = -F2, E2 = F1 at the corner pixel centre before the top-left rule.

  logic signed [31:0] edge_raw [0:2];
  logic signed [14:0] step_dx [0:2];
  logic signed [14:0] step_dy [0:2];
  logic               swap5;
  logic [2:0]         top_left5;
  logic [2:0]         top_left_reversed5;
  logic [31:0]        edge_value [0:2];
  logic signed [14:0] edge_step_x [0:2];
  logic signed [14:0] edge_step_y [0:2];

  always_comb begin
    edge_raw[0] = 32'($signed(stage5[S3_D +: 31])) + 32'($signed(stage5[S4_F2 +: 31])) - 32'($signed(stage5[S4_F1 +: 31]));
    edge_raw[1] = -32'($signed(stage5[S4_F2 +: 31]));
    edge_raw[2] = 32'($signed(stage5[S4_F1 +: 31]));
    step_dx[0]  = stage5[S3_DXE0 +: 15];
    step_dy[0]  = stage5[S3_DYE0 +: 15];
    step_dx[1]  = -$signed(stage5[S3_DX2 +: 15]);
    step_dy[1]  = -$signed(stage5[S3_DY2 +: 15]);
    step_dx[2]  = stage5[S3_DX1 +: 15];
    step_dy[2]  = stage5[S3_DY1 +: 15];
    swap5              = stage5[S3_SWAP];
    top_left5          = stage5[S3_TL +: 3];
    top_left_reversed5 = stage5[S3_TLR +: 3];
  end

  // Swapped vertices 1 and 2 reverse every edge and exchange edges 1 and 2
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      if (swap5) begin
        edge_value[index]  = top_left_reversed5[(3 - index) % 3] ? -edge_raw[(3 - index) % 3] : ~edge_raw[(3 - index) % 3];
        edge_step_x[index] = step_dy[(3 - index) % 3];
        edge_step_y[index] = -step_dx[(3 - index) % 3];
      end else begin
        edge_value[index]  = top_left5[index] ? edge_raw[index] : edge_raw[index] - 32'sd1;
        edge_step_x[index] = -step_dy[index];
        edge_step_y[index] = step_dx[index];
      end
    end
  end

  // Place the plane bases of both slots in the same fields, so that the broadcast adds without a select
  logic [S6_WIDTH-1:0] stage6_in;

  always_comb begin
    stage6_in = '0;
    if (token[5][TOKEN_SECOND]) begin
      stage6_in[B4_Z0 +: 24]        = stage5[B4_Z0 +: 24];
      stage6_in[S6_BASE_LOW +: 32]  = 32'($signed(stage5[B4_UQ0 +: 31]));
      stage6_in[S6_BASE_HIGH +: 32] = 32'($signed(stage5[B4_VQ0 +: 31]));
    end else begin
      stage6_in[S6_EDGE +: 96]      = {edge_value[2], edge_value[1], edge_value[0]};
      stage6_in[S6_STEP +: 90]      = {edge_step_y[2], edge_step_x[2], edge_step_y[1], edge_step_x[1],
                                       edge_step_y[0], edge_step_x[0]};
      stage6_in[S6_BOX +: 26]       = stage5[S3_BOX +: 26];
      stage6_in[S6_DXC0 +: 15]      = stage5[S3_DXC0 +: 15];
      stage6_in[S6_DYC0 +: 15]      = stage5[S3_DYC0 +: 15];
      stage6_in[S6_BASE_LOW +: 32]  = {1'b0, stage5[S3_P0 +: 31]};
      stage6_in[S6_BASE_HIGH +: 32] = {2'b00, stage5[S3_Q0 +: 30]};
      stage6_in[S6_SLOPE +: 16]     = stage5[S3_SLOPE +: 16];
    end
  end

  // Stages 6 to 8 carry the triangle while the lanes finish; A also carries r and p for B

  logic stage6_clk;
  logic stage7_clk;
  logic stage8_clk;

  smr_clock_gate u_gate_stage6 (
    .clk         (clk),
    .enable      (advance && token[5][TOKEN_VERTEX]),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  smr_clock_gate u_gate_stage7 (
    .clk         (clk),
    .enable      (advance && token[6][TOKEN_VERTEX]),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  smr_clock_gate u_gate_stage8 (
    .clk         (clk),
    .enable      (advance && token[7][TOKEN_VERTEX]),
    .test_enable (scan_en),
    .gated_clk   (stage8_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6 <= {area_p[4:0], stage6_in};
  end

  always_ff @(posedge stage7_clk) begin
    stage7 <= stage6[S6_WIDTH-1:0];
  end

  always_ff @(posedge stage8_clk) begin
    stage8 <= stage7;
  end

  // Fields of the last stage

  assign final_box        = stage8[S6_BOX +: 26];
  assign final_edge_value = stage8[S6_EDGE +: 96];
  assign final_edge_step  = stage8[S6_STEP +: 90];
  assign final_base_low   = stage8[S6_BASE_LOW +: 32];
  assign final_base_high  = stage8[S6_BASE_HIGH +: 32];
  assign final_slope      = stage8[S6_SLOPE +: 16];
  assign final_z_base     = stage8[B4_Z0 +: 24];

endmodule
