// Front-end vertex transform

module smr_fe_transform (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,

  input  logic [215:0] sun,
  input  logic [287:0] cam,
  input  logic [17:0]  w_near,
  input  logic [17:0]  w_far,
  input  logic         start_taken,

  input  logic [4:0]   issue_token,
  input  logic [53:0]  issue_vertex,
  input  logic         issue_strip_start,
  input  logic         issue_pass_end,

  output logic [4:0]   vertex_token,
  output logic         vertex_strip_start,
  output logic         vertex_pass_end,
  output logic [105:0] vertex_data,

  output logic [30:0]  q_min,
  output logic [30:0]  q_max
);

  localparam int TOKEN_VERTEX = 0;
  localparam int TOKEN_PASS2  = 1;
  localparam int TOKEN_SECOND = 2;

  // Token pipeline, stages 0 to 7

  logic [4:0] token [0:7];
  logic       strip_start [0:7];
  logic       pass_end [0:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= 7; stage++) begin
        token[stage]       <= '0;
        strip_start[stage] <= 1'b0;
        pass_end[stage]    <= 1'b0;
      end
    end else if (advance) begin
      token[0]       <= issue_token;
      strip_start[0] <= issue_strip_start;
      pass_end[0]    <= issue_pass_end;
      for (int stage = 1; stage <= 7; stage++) begin
        token[stage]       <= token[stage - 1];
        strip_start[stage] <= strip_start[stage - 1];
        pass_end[stage]    <= pass_end[stage - 1];
      end
    end
  end

  assign vertex_token       = token[7];
  assign vertex_strip_start = strip_start[7];
  assign vertex_pass_end    = pass_end[7];

  // Matrix entries

  function automatic logic signed [17:0] sun_entry(input logic [215:0] matrix, input int row, input int column);
    sun_entry = matrix[18 * (row * 4 + column) +: 18];
  endfunction

  function automatic logic signed [17:0] cam_entry(input logic [287:0] matrix, input int row, input int column);
    cam_entry = matrix[18 * (row * 4 + column) +: 18];
  endfunction

  // Stage 0: the vertex and the matrix rows of its slot
  // Slot A takes the camera rows x, y, w and the sun depth row; slot B and pass 1 take the rest.

  logic issue_first;
  logic issue_second;

  assign issue_first  = issue_token[TOKEN_PASS2] && !issue_token[TOKEN_SECOND];
  assign issue_second = issue_token[TOKEN_PASS2] && issue_token[TOKEN_SECOND];

  // Encode the coordinate halves in radix-4 Booth digits

  logic signed [17:0] coordinate [0:2];
  logic [11:0]        multiplier [0:2][0:1];
  logic [2:0]         issue_digit [0:2][0:1][0:4];

  always_comb begin
    for (int column = 0; column < 3; column++) begin
      coordinate[column]    = issue_vertex[18 * column +: 18];
      multiplier[column][0] = {2'b00, coordinate[column][8:0], 1'b0};
      multiplier[column][1] = {{2{coordinate[column][17]}}, coordinate[column][17:9], 1'b0};
      for (int half = 0; half < 2; half++) begin
        for (int position = 0; position < 5; position++) begin
          issue_digit[column][half][position] = booth_digit(multiplier[column][half][2 * position +: 3]);
        end
      end
    end
  end

  logic               stage0_clk;
  logic [2:0]         digit [0:2][0:1][0:4];
  logic signed [17:0] coefficient [0:2][0:2];

  smr_clock_gate u_gate_stage0 (
    .clk         (clk),
    .enable      (advance && issue_token[TOKEN_VERTEX]),
    .test_enable (scan_en),
    .gated_clk   (stage0_clk)
  );

  always_ff @(posedge stage0_clk) begin
    digit <= issue_digit;
    for (int column = 0; column < 3; column++) begin
      coefficient[0][column] <= issue_first ? cam_entry(cam, 0, column) : sun_entry(sun, 0, column);
      coefficient[1][column] <= issue_first ? cam_entry(cam, 1, column) : sun_entry(sun, 1, column);
      coefficient[2][column] <= issue_second ? cam_entry(cam, 2, column) : sun_entry(sun, 2, column);
    end
  end

  // Stage 1: row products in two halves of the vertex coordinate

  logic signed [17:0] row_coefficient [0:3][0:2];

  always_comb begin
    for (int column = 0; column < 3; column++) begin
      for (int row = 0; row < 3; row++) begin
        row_coefficient[row][column] = coefficient[row][column];
      end
      row_coefficient[3][column] = cam_entry(cam, 3, column);
    end
  end

  localparam int PRODUCT_ROWS = 16;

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

  localparam int PRODUCT_LEVELS = levels_for(PRODUCT_ROWS);

  // Booth digit {negative, double, single} of bits {2j+1, 2j, 2j-1}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    booth_digit[0] = bits[1] ^ bits[0];
    booth_digit[1] = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
    booth_digit[2] = bits[2] && !(bits[1] && bits[0]);
  endfunction

  // Booth row with its sign bit inverted
  function automatic logic [18:0] booth_row(input logic signed [17:0] multiplicand, input logic [2:0] code);
    logic [18:0] selected;
    if (code[0])
      selected = 19'(multiplicand);
    else if (code[1])
      selected = {multiplicand, 1'b0};
    else
      selected = '0;
    if (code[2])
      selected = ~selected;
    booth_row = {~selected[18], selected[17:0]};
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


  // Build the partial products of each half
  // A negative digit adds its one in the free low bits of the next row, and the last digits add theirs in the constant row.
  // The high half keeps 29 bits, since only those reach the 38-bit row total after its shift by 9.

  localparam logic [37:0] EXTENSION = 38'(booth_extension(18, 5, 3));

  logic [37:0] product_row [0:3][0:1][0:PRODUCT_ROWS-1];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int half = 0; half < 2; half++) begin
        for (int column = 0; column < 3; column++) begin
          for (int position = 0; position < 5; position++) begin
            product_row[row][half][5 * column + position] = 38'(booth_row(row_coefficient[row][column], digit[column][half][position])) << (2 * position);
            if (position > 0)
              product_row[row][half][5 * column + position][2 * position - 2] = digit[column][half][position - 1][2];
          end
        end
        product_row[row][half][15] = EXTENSION | ((38'(digit[0][half][4][2]) + 38'(digit[1][half][4][2]) + 38'(digit[2][half][4][2])) << 8);
      end
    end
  end

  // Reduce each half to carry-save form

  logic [37:0] half_sum [0:3][0:1];
  logic [37:0] half_carry [0:3][0:1];

  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar half = 0; half < 2; half++) begin : g_half
      for (genvar level = 0; level <= PRODUCT_LEVELS; level++) begin : g_level
        localparam int COUNT = rows_after(PRODUCT_ROWS, level);

        logic [37:0] value [0:COUNT-1];

        if (level == 0) begin : g_load
          for (genvar index = 0; index < COUNT; index++) begin : g_index
            assign value[index] = product_row[row][half][index];
          end
        end else begin : g_compress
          localparam int PREVIOUS = rows_after(PRODUCT_ROWS, level - 1);

          for (genvar group = 0; group < PREVIOUS / 3; group++) begin : g_group
            logic [37:0] a;
            logic [37:0] b;
            logic [37:0] c;
            logic [37:0] majority;

            assign a        = g_level[level - 1].value[3 * group];
            assign b        = g_level[level - 1].value[3 * group + 1];
            assign c        = g_level[level - 1].value[3 * group + 2];
            assign majority = (a & b) | (a & c) | (b & c);
            assign value[2 * group]     = a ^ b ^ c;
            assign value[2 * group + 1] = {majority[36:0], 1'b0};
          end
          for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_rest
            assign value[2 * (PREVIOUS / 3) + rest] = g_level[level - 1].value[3 * (PREVIOUS / 3) + rest];
          end
        end
      end

      assign half_sum[row][half]   = g_level[PRODUCT_LEVELS].value[0];
      assign half_carry[row][half] = g_level[PRODUCT_LEVELS].value[1];
    end
  end

  logic        stage1_clk;
  logic [37:0] low_sum1 [0:3];
  logic [37:0] low_carry1 [0:3];
  logic [28:0] high_sum1 [0:3];
  logic [28:0] high_carry1 [0:3];

  smr_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (advance && token[0][TOKEN_VERTEX]),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    for (int row = 0; row < 4; row++) begin
      low_sum1[row]    <= half_sum[row][0];
      low_carry1[row]  <= half_carry[row][0];
      high_sum1[row]   <= half_sum[row][1][28:0];
      high_carry1[row] <= half_carry[row][1][28:0];
    end
  end

  // Stage 2: row sums with translation, saturated to 18 bits

  logic stage1_first;
  logic stage1_second;

  assign stage1_first  = token[1][TOKEN_PASS2] && !token[1][TOKEN_SECOND];
  assign stage1_second = token[1][TOKEN_PASS2] && token[1][TOKEN_SECOND];

  logic signed [17:0] translation [0:3];

  always_comb begin
    translation[0] = stage1_first ? cam_entry(cam, 0, 3) : sun_entry(sun, 0, 3);
    translation[1] = stage1_first ? cam_entry(cam, 1, 3) : sun_entry(sun, 1, 3);
    translation[2] = stage1_second ? cam_entry(cam, 2, 3) : sun_entry(sun, 2, 3);
    translation[3] = cam_entry(cam, 3, 3);
  end

  logic signed [37:0] row_total [0:3];
  logic signed [26:0] row_shifted [0:3];
  logic signed [17:0] row_value [0:3];

  // Add halves and translation
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      row_total[row]   = low_sum1[row] + low_carry1[row] + {high_sum1[row], 9'd0} + {high_carry1[row], 9'd0} + (38'(translation[row]) <<< 12);
      row_shifted[row] = 27'(row_total[row] >>> 12);
      if (row_shifted[row] < -27'sd131072)
        row_value[row] = -18'sd131072;
      else if (row_shifted[row] > 27'sd131071)
        row_value[row] = 18'sd131071;
      else
        row_value[row] = row_shifted[row][17:0];
    end
  end

  logic               stage2_clk;
  logic signed [17:0] row2 [0:3];

  smr_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (advance && token[1][TOKEN_VERTEX]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    for (int row = 0; row < 4; row++) begin
      row2[row] <= row_value[row];
    end
  end

  // Stage 3: clamp w for the reciprocal, clamp the sun coordinates, project pass 1
  // Slot fields: A {near, dc, cy, cx}, B {cz, sv, su}, pass 1 {dc, Y, X}.

  logic stage2_pass2;
  logic stage2_first;

  assign stage2_pass2 = token[2][TOKEN_PASS2];
  assign stage2_first = token[2][TOKEN_PASS2] && !token[2][TOKEN_SECOND];

  logic signed [18:0] w_value;
  logic               near;
  logic [17:0]        w_clamped;
  logic [15:0]        depth_code;
  logic [54:0]        slot3_in;

  function automatic logic signed [17:0] clamp17(input logic signed [17:0] value);
    if (value < -18'sd65536)
      clamp17 = -18'sd65536;
    else if (value > 18'sd65535)
      clamp17 = 18'sd65535;
    else
      clamp17 = value;
  endfunction

  assign w_value = 19'(row2[3]);
  assign near    = w_value < $signed({1'b0, w_near});

  always_comb begin
    if (near)
      w_clamped = w_near;
    else if (w_value > $signed({1'b0, w_far}))
      w_clamped = w_far;
    else
      w_clamped = row2[3][17:0];
  end

  always_comb begin
    if (row2[2] < 0)
      depth_code = '0;
    else if (row2[2] > 18'sd65535)
      depth_code = 16'hffff;
    else
      depth_code = row2[2][15:0];
  end

  always_comb begin
    if (stage2_first)
      slot3_in = {near, 2'b00, depth_code, row2[1], row2[0]};
    else if (stage2_pass2)
      slot3_in = {1'b0, row2[2], clamp17(row2[1]), clamp17(row2[0])};
    else
      slot3_in = {1'b0, 2'b00, depth_code, 18'(row2[1] >>> 4), 18'(row2[0] >>> 4)};
  end

  // Reciprocal of w; idle slots compute the q of W_FAR and W_NEAR after a tile start

  // Slot B repeats the w of slot A, so both slots leave the reciprocal with the same r and p.
  // The q of W_FAR and W_NEAR take two other slots, which pass 1 always provides before pass 2.

  logic        stage2_second;
  logic        pending_far;
  logic        pending_near;
  logic        inject_far;
  logic        inject_near;
  logic [17:0] recip_in;
  logic [17:0] w_first;
  logic [1:0]  tag [3:5];
  logic [16:0] recip_r;
  logic [5:0]  recip_p;

  assign stage2_second = token[2][TOKEN_PASS2] && token[2][TOKEN_SECOND];
  assign inject_far    = !stage2_pass2 && pending_far;
  assign inject_near   = !stage2_pass2 && !pending_far && pending_near;

  always_comb begin
    if (stage2_first)
      recip_in = w_clamped;
    else if (stage2_second)
      recip_in = w_first;
    else if (pending_far)
      recip_in = w_far;
    else
      recip_in = w_near;
  end

  logic w_first_clk;

  smr_clock_gate u_gate_w_first (
    .clk         (clk),
    .enable      (advance && stage2_first),
    .test_enable (scan_en),
    .gated_clk   (w_first_clk)
  );

  always_ff @(posedge w_first_clk) begin
    w_first <= w_clamped;
  end

  smr_recip #(
    .WIDTH (18)
  ) u_recip (
    .clk     (clk),
    .advance (advance),
    .x       (recip_in),
    .r       (recip_r),
    .p       (recip_p)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_far  <= 1'b0;
      pending_near <= 1'b0;
      tag[3]       <= 2'b00;
      tag[4]       <= 2'b00;
      tag[5]       <= 2'b00;
    end else begin
      if (start_taken) begin
        pending_far  <= 1'b1;
        pending_near <= 1'b1;
      end else if (advance) begin
        pending_far  <= pending_far && !inject_far;
        pending_near <= pending_near && !inject_near;
      end
      if (advance) begin
        tag[3] <= {inject_near, inject_far};
        tag[4] <= tag[3];
        tag[5] <= tag[4];
      end
    end
  end

  // Shift of q = r << (22 - p), counted as k = p - 8 for w from 1.0 up

  logic [3:0]  shift_k;
  logic [30:0] q_value;

  assign shift_k = 4'(recip_p - 6'd8);
  assign q_value = 31'({14'd0, recip_r} << (4'd14 - shift_k));

  logic q_clk;

  smr_clock_gate u_gate_q (
    .clk         (clk),
    .enable      (advance && (tag[5] != 2'b00)),
    .test_enable (scan_en),
    .gated_clk   (q_clk)
  );

  always_ff @(posedge q_clk) begin
    if (tag[5][0])
      q_min <= q_value;
    if (tag[5][1])
      q_max <= q_value;
  end

  // Stages 3 to 5: hold the slot while the reciprocal runs

  logic        slot3_clk;
  logic        slot4_clk;
  logic        slot5_clk;
  logic [54:0] slot3;
  logic [54:0] slot4;
  logic [54:0] slot5;

  smr_clock_gate u_gate_slot3 (
    .clk         (clk),
    .enable      (advance && token[2][TOKEN_VERTEX]),
    .test_enable (scan_en),
    .gated_clk   (slot3_clk)
  );

  smr_clock_gate u_gate_slot4 (
    .clk         (clk),
    .enable      (advance && token[3][TOKEN_VERTEX]),
    .test_enable (scan_en),
    .gated_clk   (slot4_clk)
  );

  smr_clock_gate u_gate_slot5 (
    .clk         (clk),
    .enable      (advance && token[4][TOKEN_VERTEX]),
    .test_enable (scan_en),
    .gated_clk   (slot5_clk)
  );

  always_ff @(posedge slot3_clk) begin
    slot3 <= slot3_in;
  end

  always_ff @(posedge slot4_clk) begin
    slot4 <= slot3;
  end

  always_ff @(posedge slot5_clk) begin
    slot5 <= slot4;
  end

  // Stage 6: products by r
  // Fields: A {near, dc, k, r, p2, p1, p0}, B {k, p2, p1, p0}, pass 1 {dc, Y, X} in p0..p2.

  logic stage5_pass2;

  assign stage5_pass2 = token[5][TOKEN_PASS2];

  logic [142:0]       stage6;
  logic [16:0]        r_operand;
  logic [3:0]         k_operand;
  logic [142:0]       stage6_in;

  assign r_operand = recip_r;
  assign k_operand = shift_k;

  // Build the partial products by r

  // The sign extensions are folded into the rows as {~s, s, s} above the first row and {1, ~s} above the others.

  localparam int SCALE_ROWS   = 9;
  localparam int SCALE_LEVELS = levels_for(SCALE_ROWS);

  logic [34:0] scale_row [0:2][0:SCALE_ROWS-1];
  logic [34:0] scale_sum [0:2];
  logic [34:0] scale_carry [0:2];
  logic [19:0] scale_multiplier;
  logic [2:0]  scale_digit [0:8];
  logic [18:0] scale_selected;

  // Encode r, whose last digit is never negative because r is unsigned
  always_comb begin
    scale_multiplier = {2'b00, r_operand, 1'b0};
    for (int position = 0; position < 9; position++) begin
      scale_digit[position] = booth_digit(scale_multiplier[2 * position +: 3]);
    end
    for (int index = 0; index < 3; index++) begin
      for (int position = 0; position < 9; position++) begin
        scale_selected = booth_row(slot5[18 * index +: 18], scale_digit[position]);
        if (position == 0)
          scale_row[index][position] = 35'({scale_selected[18], {2{~scale_selected[18]}}, scale_selected[17:0]});
        else
          scale_row[index][position] = 35'({1'b1, scale_selected}) << (2 * position);
        if (position > 0)
          scale_row[index][position][2 * position - 2] = scale_digit[position - 1][2];
      end
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_scale
    for (genvar level = 0; level <= SCALE_LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(SCALE_ROWS, level);

      logic [34:0] value [0:COUNT-1];

      if (level == 0) begin : g_load
        for (genvar row = 0; row < COUNT; row++) begin : g_index
          assign value[row] = scale_row[index][row];
        end
      end else begin : g_compress
        localparam int PREVIOUS = rows_after(SCALE_ROWS, level - 1);

        for (genvar group = 0; group < PREVIOUS / 3; group++) begin : g_group
          logic [34:0] a;
          logic [34:0] b;
          logic [34:0] c;
          logic [34:0] majority;

          assign a        = g_level[level - 1].value[3 * group];
          assign b        = g_level[level - 1].value[3 * group + 1];
          assign c        = g_level[level - 1].value[3 * group + 2];
          assign majority = (a & b) | (a & c) | (b & c);
          assign value[2 * group]     = a ^ b ^ c;
          assign value[2 * group + 1] = {majority[33:0], 1'b0};
        end
        for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_rest
          assign value[2 * (PREVIOUS / 3) + rest] = g_level[level - 1].value[3 * (PREVIOUS / 3) + rest];
        end
      end
    end

    assign scale_sum[index]   = g_level[SCALE_LEVELS].value[0];
    assign scale_carry[index] = g_level[SCALE_LEVELS].value[1];
  end

  // Pass 1 keeps its fields in the sum with a zero carry
  logic [104:0] carry6_in;

  always_comb begin
    stage6_in = '0;
    carry6_in = '0;
    if (stage5_pass2) begin
      stage6_in[104:0]   = {scale_sum[2], scale_sum[1], scale_sum[0]};
      carry6_in          = {scale_carry[2], scale_carry[1], scale_carry[0]};
      stage6_in[121:105] = r_operand;
      stage6_in[125:122] = k_operand;
      stage6_in[141:126] = slot5[51:36];
      stage6_in[142]     = slot5[54];
    end else begin
      stage6_in[104:0]   = {35'(slot5[53:36]), 35'($signed(slot5[35:18])), 35'($signed(slot5[17:0]))};
    end
  end

  logic stage6_clk;

  smr_clock_gate u_gate_stage6 (
    .clk         (clk),
    .enable      (advance && token[5][TOKEN_VERTEX]),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  logic [104:0] carry6;

  always_ff @(posedge stage6_clk) begin
    stage6 <= stage6_in;
    carry6 <= carry6_in;
  end

  // Stage 7: scale the products by q and clamp
  // Fields: A and pass 1 {near, dc, dq, q, Y, X}, B {z, vq, uq}.

  logic stage6_pass2;
  logic stage6_first;

  assign stage6_pass2 = token[6][TOKEN_PASS2];
  assign stage6_first = token[6][TOKEN_PASS2] && !token[6][TOKEN_SECOND];

  logic signed [34:0] product6 [0:2];
  logic [3:0]         k6;
  logic [16:0]        r6;

  assign product6[0] = stage6[34:0] + carry6[34:0];
  assign product6[1] = stage6[69:35] + carry6[69:35];
  assign product6[2] = stage6[104:70] + carry6[104:70];
  assign r6          = stage6[121:105];
  assign k6          = stage6[125:122];

  function automatic logic signed [13:0] screen_of(input logic signed [34:0] value, input logic [3:0] k);
    logic signed [14:0] shifted;
    shifted = 15'(value >>> 20) >>> k;
    if (shifted < -15'sd8192)
      screen_of = -14'sd8192;
    else if (shifted > 15'sd8191)
      screen_of = 14'sd8191;
    else
      screen_of = shifted[13:0];
  endfunction

  function automatic logic signed [30:0] ratio_of(input logic signed [34:0] value, input logic [3:0] k);
    ratio_of = 31'(33'(value >>> 2) >>> k);
  endfunction

  function automatic logic [23:0] depth_of(input logic signed [34:0] value, input logic [3:0] k);
    logic signed [34:0] shifted;
    shifted = value >>> k;
    if (shifted < 0)
      depth_of = '0;
    else if (shifted > 35'sd16777215)
      depth_of = 24'hffffff;
    else
      depth_of = shifted[23:0];
  endfunction

  logic [105:0] stage7_in;

  always_comb begin
    stage7_in = '0;
    if (stage6_first) begin
      stage7_in[13:0]   = screen_of(product6[0], k6);
      stage7_in[27:14]  = screen_of(product6[1], k6);
      stage7_in[58:28]  = 31'({14'd0, r6} << (4'd14 - k6));
      stage7_in[88:59]  = 30'(ratio_of(product6[2], k6));
      stage7_in[104:89] = stage6[141:126];
      stage7_in[105]    = stage6[142];
    end else if (stage6_pass2) begin
      stage7_in[30:0]   = ratio_of(product6[0], k6);
      stage7_in[61:31]  = ratio_of(product6[1], k6);
      stage7_in[85:62]  = depth_of(product6[2], k6);
    end else begin
      stage7_in[13:0]   = product6[0][13:0];
      stage7_in[27:14]  = product6[1][13:0];
      stage7_in[104:89] = product6[2][15:0];
    end
  end

  logic stage7_clk;

  smr_clock_gate u_gate_stage7 (
    .clk         (clk),
    .enable      (advance && token[6][TOKEN_VERTEX]),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    vertex_data <= stage7_in;
  end

endmodule
