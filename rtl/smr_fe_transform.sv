// Front-end vertex transform

module smr_fe_transform (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,

  input  logic [215:0] sun,
  input  logic [215:0] cam,
  input  logic [71:0]  cfg_cam_w,
  input  logic         config_capture,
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
  output logic [4:0]   next_token,
  output logic         next_strip_start,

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
  assign next_token         = token[6];
  assign next_strip_start   = strip_start[6];

  // Matrix entries

  function automatic logic signed [17:0] matrix_entry(input logic [215:0] matrix, input int row, input int column);
    matrix_entry = matrix[18 * (row * 4 + column) +: 18];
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

  // Row products: three columns of nine radix-4 digits and one constant row
  // A negative digit adds its one in the free low bits of the next row, and the last digits add theirs in the constant row.

  localparam int          PRODUCT_ROWS   = 28;
  localparam int          FIRST_LEVELS   = 3;
  localparam int          PARTIAL_ROWS   = rows_after(PRODUCT_ROWS, FIRST_LEVELS);
  localparam int          SECOND_LEVELS  = levels_for(PARTIAL_ROWS);
  localparam logic [37:0] EXTENSION      = 38'(booth_extension(18, 9, 3));

  // Bits of a reduced row that can be non-zero, for registers without constant bits
  function automatic logic [37:0] product_support(input int levels, input int row_index);
    logic [37:0] rows [0:PRODUCT_ROWS-1];
    logic [37:0] reduced [0:PRODUCT_ROWS-1];
    int          count;
    for (int column = 0; column < 3; column++) begin
      for (int position = 0; position < 9; position++) begin
        rows[9 * column + position] = (38'h7ffff << (2 * position)) | ((position > 0) ? (38'd1 << (2 * position - 2)) : 38'd0);
      end
    end
    rows[PRODUCT_ROWS - 1] = EXTENSION | (38'd3 << 16);
    count = PRODUCT_ROWS;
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
      for (int index = 0; index < count; index++) begin
        rows[index] = reduced[index];
      end
    end
    for (int slot = 0; slot < PRODUCT_ROWS; slot++) begin
      if (slot == row_index)
        return rows[slot];
    end
    return '0;
  endfunction

  function automatic int lowest_bit(input logic [37:0] mask);
    for (int position = 0; position < 38; position++) begin
      if (mask[position])
        return position;
    end
    return 0;
  endfunction

  function automatic int highest_bit(input logic [37:0] mask);
    for (int position = 37; position >= 0; position--) begin
      if (mask[position])
        return position;
    end
    return 0;
  endfunction

  // Issue stage: Booth digits of the vertex, and the w row
  // Slot A takes the camera rows x, y and the sun depth row; slot B and pass 1 take the rest.
  // The w row is always the camera's last row. It starts in the issue stage, one stage ahead of
  // the others, because w must reach the reciprocal in stage 2 while each row takes three stages.

  logic issue_first;
  logic issue_second;

  assign issue_first  = issue_token[TOKEN_PASS2] && !issue_token[TOKEN_SECOND];
  assign issue_second = issue_token[TOKEN_PASS2] && issue_token[TOKEN_SECOND];

  logic signed [17:0] coordinate [0:2];
  logic [18:0]        multiplier [0:2];
  logic [2:0]         issue_digit [0:2][0:8];

  always_comb begin
    for (int column = 0; column < 3; column++) begin
      coordinate[column] = issue_vertex[18 * column +: 18];
      multiplier[column] = {coordinate[column], 1'b0};
      for (int position = 0; position < 9; position++) begin
        issue_digit[column][position] = booth_digit(multiplier[column][2 * position +: 3]);
      end
    end
  end

  // Capture the w row at a tile start, beside its multiplier
  logic               w_matrix_clk;
  logic signed [17:0] w_matrix [0:3];

  smr_clock_gate u_gate_w_matrix (
    .clk         (clk),
    .enable      (config_capture),
    .test_enable (scan_en),
    .gated_clk   (w_matrix_clk)
  );

  always_ff @(posedge w_matrix_clk) begin
    for (int column = 0; column < 4; column++) begin
      w_matrix[column] <= cfg_cam_w[18 * column +: 18];
    end
  end

  // Stage 0: digits and the coefficients of the slot

  logic               stage0_clk;
  logic [2:0]         digit [0:2][0:8];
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
      coefficient[0][column] <= issue_first ? matrix_entry(cam, 0, column) : matrix_entry(sun, 0, column);
      coefficient[1][column] <= issue_first ? matrix_entry(cam, 1, column) : matrix_entry(sun, 1, column);
      coefficient[2][column] <= issue_second ? matrix_entry(cam, 2, column) : matrix_entry(sun, 2, column);
    end
  end

  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

  smr_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (advance && token[0][TOKEN_VERTEX]),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  smr_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (advance && token[1][TOKEN_VERTEX]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  smr_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (advance && token[2][TOKEN_VERTEX]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  // Build the partial products of each row
  // Rows 0 to 2 multiply in stage 1 and the w row (3) in the issue stage.

  logic signed [17:0] row_multiplicand [0:3][0:2];
  logic [2:0]         row_digit [0:3][0:2][0:8];
  logic [37:0]        product_row [0:3][0:PRODUCT_ROWS-1];

  always_comb begin
    for (int column = 0; column < 3; column++) begin
      for (int row = 0; row < 3; row++) begin
        row_multiplicand[row][column] = coefficient[row][column];
        row_digit[row][column]        = digit[column];
      end
      row_multiplicand[3][column] = w_matrix[column];
      row_digit[3][column]        = issue_digit[column];
    end
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 3; column++) begin
        for (int position = 0; position < 9; position++) begin
          product_row[row][9 * column + position] = 38'(booth_row(row_multiplicand[row][column], row_digit[row][column][position]))
                                                    << (2 * position);
          if (position > 0)
            product_row[row][9 * column + position][2 * position - 2] = row_digit[row][column][position - 1][2];
        end
      end
      product_row[row][PRODUCT_ROWS - 1] = EXTENSION | ((38'(row_digit[row][0][8][2]) + 38'(row_digit[row][1][8][2])
                                                        + 38'(row_digit[row][2][8][2])) << 16);
    end
  end

  // Reduce each row in two register stages: three levels after the selection, then four

  logic [37:0] row_sum [0:3];
  logic [37:0] row_carry [0:3];

  for (genvar row = 0; row < 4; row++) begin : g_row
    logic partial_clk;
    logic total_clk;

    assign partial_clk = (row < 3) ? stage1_clk : stage0_clk;
    assign total_clk   = (row < 3) ? stage2_clk : stage1_clk;

    for (genvar level = 0; level <= FIRST_LEVELS; level++) begin : g_first
      localparam int COUNT = rows_after(PRODUCT_ROWS, level);

      logic [37:0] value [0:COUNT-1];

      if (level == 0) begin : g_load
        for (genvar index = 0; index < COUNT; index++) begin : g_index
          assign value[index] = product_row[row][index];
        end
      end else begin : g_compress
        localparam int PREVIOUS = rows_after(PRODUCT_ROWS, level - 1);

        for (genvar group = 0; group < PREVIOUS / 3; group++) begin : g_group
          logic [37:0] a;
          logic [37:0] b;
          logic [37:0] c;
          logic [37:0] majority;

          assign a        = g_first[level - 1].value[3 * group];
          assign b        = g_first[level - 1].value[3 * group + 1];
          assign c        = g_first[level - 1].value[3 * group + 2];
          assign majority = (a & b) | (a & c) | (b & c);
          assign value[2 * group]     = a ^ b ^ c;
          assign value[2 * group + 1] = {majority[36:0], 1'b0};
        end
        for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_rest
          assign value[2 * (PREVIOUS / 3) + rest] = g_first[level - 1].value[3 * (PREVIOUS / 3) + rest];
        end
      end
    end

    // Register the partial rows, leaving out their constant bits
    logic [37:0] partial [0:PARTIAL_ROWS-1];

    for (genvar index = 0; index < PARTIAL_ROWS; index++) begin : g_partial
      localparam logic [37:0] SUPPORT = product_support(FIRST_LEVELS, index);
      localparam int          LOW     = lowest_bit(SUPPORT);
      localparam int          HIGH    = highest_bit(SUPPORT);

      logic [HIGH:LOW] bits;

      always_ff @(posedge partial_clk) begin
        bits <= g_first[FIRST_LEVELS].value[index][HIGH:LOW];
      end

      assign partial[index] = 38'(bits) << LOW;
    end

    for (genvar level = 0; level <= SECOND_LEVELS; level++) begin : g_second
      localparam int COUNT = rows_after(PARTIAL_ROWS, level);

      logic [37:0] value [0:COUNT-1];

      if (level == 0) begin : g_load
        for (genvar index = 0; index < COUNT; index++) begin : g_index
          assign value[index] = partial[index];
        end
      end else begin : g_compress
        localparam int PREVIOUS = rows_after(PARTIAL_ROWS, level - 1);

        for (genvar group = 0; group < PREVIOUS / 3; group++) begin : g_group
          logic [37:0] a;
          logic [37:0] b;
          logic [37:0] c;
          logic [37:0] majority;

          assign a        = g_second[level - 1].value[3 * group];
          assign b        = g_second[level - 1].value[3 * group + 1];
          assign c        = g_second[level - 1].value[3 * group + 2];
          assign majority = (a & b) | (a & c) | (b & c);
          assign value[2 * group]     = a ^ b ^ c;
          assign value[2 * group + 1] = {majority[36:0], 1'b0};
        end
        for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_rest
          assign value[2 * (PREVIOUS / 3) + rest] = g_second[level - 1].value[3 * (PREVIOUS / 3) + rest];
        end
      end
    end

    // Register sum and carry, leaving out their constant bits
    localparam logic [37:0] SUM_SUPPORT   = product_support(FIRST_LEVELS + SECOND_LEVELS, 0);
    localparam logic [37:0] CARRY_SUPPORT = product_support(FIRST_LEVELS + SECOND_LEVELS, 1);
    localparam int          SUM_LOW       = lowest_bit(SUM_SUPPORT);
    localparam int          SUM_HIGH      = highest_bit(SUM_SUPPORT);
    localparam int          CARRY_LOW     = lowest_bit(CARRY_SUPPORT);
    localparam int          CARRY_HIGH    = highest_bit(CARRY_SUPPORT);

    logic [SUM_HIGH:SUM_LOW]     sum_bits;
    logic [CARRY_HIGH:CARRY_LOW] carry_bits;

    always_ff @(posedge total_clk) begin
      sum_bits   <= g_second[SECOND_LEVELS].value[0][SUM_HIGH:SUM_LOW];
      carry_bits <= g_second[SECOND_LEVELS].value[1][CARRY_HIGH:CARRY_LOW];
    end

    assign row_sum[row]   = 38'(sum_bits) << SUM_LOW;
    assign row_carry[row] = 38'(carry_bits) << CARRY_LOW;
  end

  // Row totals with translation, shifted by 12 and saturated to 18 bits
  // The w row is added in stage 1 and rows 0 to 2 a stage later.

  function automatic logic signed [17:0] row_of(input logic [37:0] sum, input logic [37:0] carry,
                                                input logic signed [17:0] translation);
    logic signed [37:0] total;
    logic signed [26:0] shifted;
    total   = sum + carry + (38'(translation) <<< 12);
    shifted = 27'(total >>> 12);
    if (shifted < -27'sd131072)
      row_of = -18'sd131072;
    else if (shifted > 27'sd131071)
      row_of = 18'sd131071;
    else
      row_of = shifted[17:0];
  endfunction

  logic stage2_first;
  logic stage2_second;
  logic stage2_pass2;

  assign stage2_pass2  = token[2][TOKEN_PASS2];
  assign stage2_first  = token[2][TOKEN_PASS2] && !token[2][TOKEN_SECOND];
  assign stage2_second = token[2][TOKEN_PASS2] && token[2][TOKEN_SECOND];

  logic signed [17:0] translation [0:2];

  always_comb begin
    translation[0] = stage2_first ? matrix_entry(cam, 0, 3) : matrix_entry(sun, 0, 3);
    translation[1] = stage2_first ? matrix_entry(cam, 1, 3) : matrix_entry(sun, 1, 3);
    translation[2] = stage2_second ? matrix_entry(cam, 2, 3) : matrix_entry(sun, 2, 3);
  end

  logic signed [17:0] w_value;
  logic signed [17:0] row_value [0:2];

  always_ff @(posedge stage2_clk) begin
    w_value <= row_of(row_sum[3], row_carry[3], w_matrix[3]);
  end

  // Stage 3: clamp w for the reciprocal, hold the rows and the near flag

  logic signed [18:0] w_wide;
  logic               near;
  logic               near3;
  logic [17:0]        w_clamped;

  assign w_wide = 19'(w_value);
  assign near   = w_wide < $signed({1'b0, w_near});

  always_comb begin
    if (near)
      w_clamped = w_near;
    else if (w_wide > $signed({1'b0, w_far}))
      w_clamped = w_far;
    else
      w_clamped = w_value[17:0];
  end

  always_ff @(posedge stage3_clk) begin
    for (int row = 0; row < 3; row++) begin
      row_value[row] <= row_of(row_sum[row], row_carry[row], translation[row]);
    end
    near3 <= near;
  end

  // Reciprocal of w; idle slots compute the q of W_FAR and W_NEAR after a tile start

  // Slot B repeats the w of slot A, so both slots leave the reciprocal with the same r and p.
  // The q of W_FAR and W_NEAR take two other slots, which pass 1 always provides before pass 2.

  logic        pending_far;
  logic        pending_near;
  logic        inject_far;
  logic        inject_near;
  logic [17:0] recip_in;
  logic [17:0] w_first;
  logic [1:0]  tag [3];  // stages 3 to 5

  // One copy of r for each product and one for the carried r
  logic [3:0][16:0] recip_r;
  logic [5:0]       recip_p;

  assign inject_far  = !stage2_pass2 && pending_far;
  assign inject_near = !stage2_pass2 && !pending_far && pending_near;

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

  // Lift of the products, 9 - k for k = p - 8, from the leading one of the reciprocal input
  logic [3:0] lift_in;
  logic [3:0] lift3;

  always_comb begin
    lift_in = 4'd0;
    for (int position = 8; position <= 17; position++) begin
      if (recip_in[position])
        lift_in = 4'(17 - position);
    end
  end

  always_ff @(posedge stage3_clk) begin
    lift3 <= lift_in;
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

  logic recip_clk;

  smr_clock_gate u_gate_recip (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (recip_clk)
  );

  smr_recip #(
    .WIDTH  (18),
    .COPIES (4)
  ) u_recip (
    .clk     (recip_clk),
    .advance (1'b1),
    .x       (recip_in),
    .r       (recip_r),
    .p       (recip_p)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_far  <= 1'b0;
      pending_near <= 1'b0;
      tag[0]       <= 2'b00;
      tag[1]       <= 2'b00;
      tag[2]       <= 2'b00;
    end else begin
      if (start_taken) begin
        pending_far  <= 1'b1;
        pending_near <= 1'b1;
      end else if (advance) begin
        pending_far  <= pending_far && !inject_far;
        pending_near <= pending_near && !inject_near;
      end
      if (advance) begin
        tag[0] <= {inject_near, inject_far};
        tag[1] <= tag[0];
        tag[2] <= tag[1];
      end
    end
  end

  // Shift of q = r << (22 - p), counted as k = p - 8 for w from 1.0 up

  logic [3:0]  shift_k;
  logic [30:0] q_value;

  assign shift_k = 4'(recip_p - 6'd8);
  assign q_value = 31'({14'd0, recip_r[3]} << (4'd14 - shift_k));

  logic q_clk;

  smr_clock_gate u_gate_q (
    .clk         (clk),
    .enable      (advance && (tag[2] != 2'b00)),
    .test_enable (scan_en),
    .gated_clk   (q_clk)
  );

  always_ff @(posedge q_clk) begin
    if (tag[2][0])
      q_min <= q_value;
    if (tag[2][1])
      q_max <= q_value;
  end

  // Stage 4: clamp the sun coordinates, project pass 1
  // Slot fields: A {near, dc, cy, cx}, B {cz, sv, su}, pass 1 {dc, Y, X}.

  logic stage3_pass2;
  logic stage3_first;

  assign stage3_pass2 = token[3][TOKEN_PASS2];
  assign stage3_first = token[3][TOKEN_PASS2] && !token[3][TOKEN_SECOND];

  logic [15:0] depth_code;
  logic [54:0] slot4_in;

  function automatic logic signed [17:0] clamp17(input logic signed [17:0] value);
    if (value < -18'sd65536)
      clamp17 = -18'sd65536;
    else if (value > 18'sd65535)
      clamp17 = 18'sd65535;
    else
      clamp17 = value;
  endfunction

  always_comb begin
    if (row_value[2] < 0)
      depth_code = '0;
    else if (row_value[2] > 18'sd65535)
      depth_code = 16'hffff;
    else
      depth_code = row_value[2][15:0];
  end

  always_comb begin
    if (stage3_first)
      slot4_in = {near3, 2'b00, depth_code, row_value[1], row_value[0]};
    else if (stage3_pass2)
      slot4_in = {1'b0, row_value[2], clamp17(row_value[1]), clamp17(row_value[0])};
    else
      slot4_in = {1'b0, 2'b00, depth_code, 18'(row_value[1] >>> 4), 18'(row_value[0] >>> 4)};
  end

  // Stages 4 and 5: hold the slot while the reciprocal runs, and lift the pass-2 fields
  // Pass 2 shifts its fields left by 9 - k here, so that stage 7 takes every result at a fixed shift.
  // Slot 5 fields: A {near, dc, p2, p1, p0}, B {p2, p1, p0}, pass 1 {dc, Y, X} in p0..p2, each p 27 bits.

  logic        slot4_clk;
  logic        slot5_clk;
  logic [58:0] slot4;
  logic [97:0] slot5;
  logic [97:0] slot5_in;
  logic [3:0]  lift4;

  assign lift4 = slot4[58:55];

  always_comb begin
    slot5_in = '0;
    for (int index = 0; index < 3; index++) begin
      if (token[4][TOKEN_PASS2])
        slot5_in[27 * index +: 27] = 27'($signed(slot4[18 * index +: 18])) << lift4;
      else
        slot5_in[27 * index +: 27] = 27'($signed(slot4[18 * index +: 18]));
    end
    slot5_in[96:81] = slot4[51:36];
    slot5_in[97]    = slot4[54];
  end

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

  always_ff @(posedge slot4_clk) begin
    slot4 <= {lift3, slot4_in};
  end

  always_ff @(posedge slot5_clk) begin
    slot5 <= slot5_in;
  end

  // Stage 6: products by r
  // Fields: A {near, dc, k, r, p2, p1, p0}, B {k, p2, p1, p0}, pass 1 {dc, Y, X} in p0..p2, each p 44 bits.

  logic stage5_pass2;

  assign stage5_pass2 = token[5][TOKEN_PASS2];

  localparam int PRODUCT_WIDTH = 44;

  logic [PRODUCT_WIDTH*3+37:0] stage6;
  logic [PRODUCT_WIDTH*3+37:0] stage6_in;

  // Booth row of a lifted field, with its sign bit inverted
  function automatic logic [27:0] lifted_row(input logic signed [26:0] multiplicand, input logic [2:0] code);
    logic [27:0] selected;
    if (code[0])
      selected = 28'(multiplicand);
    else if (code[1])
      selected = {multiplicand, 1'b0};
    else
      selected = '0;
    if (code[2])
      selected = ~selected;
    lifted_row = {~selected[27], selected[26:0]};
  endfunction

  // Build the partial products by r

  // The sign extensions are folded into the rows as {~s, s, s} above the first row and {1, ~s} above the others.

  localparam int SCALE_ROWS   = 9;
  localparam int SCALE_LEVELS = levels_for(SCALE_ROWS);

  logic [PRODUCT_WIDTH-1:0] scale_row [0:2][0:SCALE_ROWS-1];
  logic [PRODUCT_WIDTH-1:0] scale_sum [0:2];
  logic [PRODUCT_WIDTH-1:0] scale_carry [0:2];
  logic [19:0]              scale_multiplier [0:2];
  logic [2:0]               scale_digit [0:2][0:8];
  logic [27:0]              scale_selected;

  // Encode r, whose last digit is never negative because r is unsigned
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      scale_multiplier[index] = {2'b00, recip_r[index], 1'b0};
      for (int position = 0; position < 9; position++) begin
        scale_digit[index][position] = booth_digit(scale_multiplier[index][2 * position +: 3]);
      end
    end
    for (int index = 0; index < 3; index++) begin
      for (int position = 0; position < 9; position++) begin
        scale_selected = lifted_row(slot5[27 * index +: 27], scale_digit[index][position]);
        if (position == 0)
          scale_row[index][position] = PRODUCT_WIDTH'({scale_selected[27], {2{~scale_selected[27]}}, scale_selected[26:0]});
        else
          scale_row[index][position] = PRODUCT_WIDTH'({1'b1, scale_selected}) << (2 * position);
        if (position > 0)
          scale_row[index][position][2 * position - 2] = scale_digit[index][position - 1][2];
      end
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_scale
    for (genvar level = 0; level <= SCALE_LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(SCALE_ROWS, level);

      logic [PRODUCT_WIDTH-1:0] value [0:COUNT-1];

      if (level == 0) begin : g_load
        for (genvar row = 0; row < COUNT; row++) begin : g_index
          assign value[row] = scale_row[index][row];
        end
      end else begin : g_compress
        localparam int PREVIOUS = rows_after(SCALE_ROWS, level - 1);

        for (genvar group = 0; group < PREVIOUS / 3; group++) begin : g_group
          logic [PRODUCT_WIDTH-1:0] a;
          logic [PRODUCT_WIDTH-1:0] b;
          logic [PRODUCT_WIDTH-1:0] c;
          logic [PRODUCT_WIDTH-1:0] majority;

          assign a        = g_level[level - 1].value[3 * group];
          assign b        = g_level[level - 1].value[3 * group + 1];
          assign c        = g_level[level - 1].value[3 * group + 2];
          assign majority = (a & b) | (a & c) | (b & c);
          assign value[2 * group]     = a ^ b ^ c;
          assign value[2 * group + 1] = {majority[PRODUCT_WIDTH-2:0], 1'b0};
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
  logic [PRODUCT_WIDTH*3-1:0] carry6_in;

  always_comb begin
    stage6_in = '0;
    carry6_in = '0;
    if (stage5_pass2) begin
      stage6_in[PRODUCT_WIDTH*3-1:0]      = {scale_sum[2], scale_sum[1], scale_sum[0]};
      carry6_in                           = {scale_carry[2], scale_carry[1], scale_carry[0]};
      stage6_in[PRODUCT_WIDTH*3 +: 17]    = recip_r[3];
      stage6_in[PRODUCT_WIDTH*3+17 +: 4]  = shift_k;
      stage6_in[PRODUCT_WIDTH*3+21 +: 16] = slot5[96:81];
      stage6_in[PRODUCT_WIDTH*3+37]       = slot5[97];
    end else begin
      for (int index = 0; index < 3; index++) begin
        stage6_in[PRODUCT_WIDTH * index +: PRODUCT_WIDTH] = PRODUCT_WIDTH'($signed(slot5[27 * index +: 27]));
      end
    end
  end

  logic stage6_clk;

  smr_clock_gate u_gate_stage6 (
    .clk         (clk),
    .enable      (advance && token[5][TOKEN_VERTEX]),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  logic [PRODUCT_WIDTH*3-1:0] carry6;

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

  logic signed [PRODUCT_WIDTH-1:0] product6 [0:2];
  logic [3:0]                      k6;
  logic [16:0]                     r6;

  for (genvar index = 0; index < 3; index++) begin : g_product
    assign product6[index] = stage6[PRODUCT_WIDTH * index +: PRODUCT_WIDTH] + carry6[PRODUCT_WIDTH * index +: PRODUCT_WIDTH];
  end

  assign r6 = stage6[PRODUCT_WIDTH*3 +: 17];
  assign k6 = stage6[PRODUCT_WIDTH*3+17 +: 4];

  // The lift of 9 - k turns the shifts by 20 + k, 2 + k and k into fixed shifts by 29, 11 and 9
  function automatic logic signed [13:0] screen_of(input logic signed [PRODUCT_WIDTH-1:0] value);
    logic signed [14:0] shifted;
    shifted = 15'(value >>> 29);
    if (shifted < -15'sd8192)
      screen_of = -14'sd8192;
    else if (shifted > 15'sd8191)
      screen_of = 14'sd8191;
    else
      screen_of = shifted[13:0];
  endfunction

  function automatic logic signed [30:0] ratio_of(input logic signed [PRODUCT_WIDTH-1:0] value);
    ratio_of = 31'(value >>> 11);
  endfunction

  function automatic logic [23:0] depth_of(input logic signed [PRODUCT_WIDTH-1:0] value);
    logic signed [PRODUCT_WIDTH-1:0] shifted;
    shifted = value >>> 9;
    if (shifted < 0)
      depth_of = '0;
    else if (shifted > PRODUCT_WIDTH'(24'hffffff))
      depth_of = 24'hffffff;
    else
      depth_of = shifted[23:0];
  endfunction

  logic [105:0] stage7_in;

  always_comb begin
    stage7_in = '0;
    if (stage6_first) begin
      stage7_in[13:0]   = screen_of(product6[0]);
      stage7_in[27:14]  = screen_of(product6[1]);
      stage7_in[58:28]  = 31'({14'd0, r6} << (4'd14 - k6));
      stage7_in[88:59]  = 30'(ratio_of(product6[2]));
      stage7_in[104:89] = stage6[PRODUCT_WIDTH*3+21 +: 16];
      stage7_in[105]    = stage6[PRODUCT_WIDTH*3+37];
    end else if (stage6_pass2) begin
      stage7_in[30:0]   = ratio_of(product6[0]);
      stage7_in[61:31]  = ratio_of(product6[1]);
      stage7_in[85:62]  = depth_of(product6[2]);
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
