// Fragment lane

module smr_lane
  import smr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,
  input  logic [1:0]                  lane_id,
  input  logic [BIAS_WIDTH-1:0]       cfg_bias,
  input  logic [Q_WIDTH-1:0]          cfg_q_min,
  input  logic [Q_WIDTH-1:0]          cfg_q_max,

  input  logic                        bcast_valid,
  input  logic [BCAST_KIND_WIDTH-1:0] bcast_kind,
  input  logic [BCAST_WIDTH-1:0]      bcast_data,
  output logic                        bcast_ready,

  input  logic                        lookup_open,
  output logic                        lk_valid,
  output logic [LK_MASK_WIDTH-1:0]    lk_mask,
  output logic [LK_FOOT_WIDTH-1:0]    lk_footprint,
  input  logic                        lk_grant,
  input  logic [LK_TEXELS_WIDTH-1:0]  lk_texels,

  output logic                        dp_valid,
  output logic                        dp_bank,
  output logic [BANK_ADDR_WIDTH-1:0]  dp_addr,
  output logic [DP_MASK_WIDTH-1:0]    dp_mask,
  output logic [WORD_WIDTH-1:0]       dp_new,
  input  logic [WORD_WIDTH-1:0]       dp_old,

  output logic                        wr_valid,
  output logic                        wr_bank,
  output logic [BANK_ADDR_WIDTH-1:0]  wr_addr,
  output logic [DP_MASK_WIDTH-1:0]    wr_mask,
  output logic [WORD_WIDTH-1:0]       wr_data,

  output logic                        lane_eop
);

  localparam int PIPES         = PIPES_PER_LANE;
  localparam int QUEUE_DEPTH   = 24;
  localparam int LOOKUP_DEPTH  = 8;
  localparam int PIPE_COMPARE  = 38;
  localparam int ISSUE_WIDTH   = LK_MASK_WIDTH + LK_FOOT_WIDTH;
  localparam int COMPARE_WIDTH = 11 + PIPE_COMPARE * PIPES;
  localparam int CARRY_WIDTH   = 11 + 12 * PIPES;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Register the tile settings at the port, as every other input
  logic [BIAS_WIDTH-1:0] bias_q;
  logic [Q_WIDTH-1:0]    q_min_q;
  logic [Q_WIDTH-1:0]    q_max_q;

  always_ff @(posedge clk) begin
    bias_q  <= cfg_bias;
    q_min_q <= cfg_q_min;
    q_max_q <= cfg_q_max;
  end

  // Broadcast beat queue
  logic         queue_valid;
  logic [1:0]   queue_kind;
  logic [1:0]   queue_kind_copy;
  logic [383:0] queue_data;
  logic         queue_pop;

  smr_lane_fifo #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH (BCAST_KIND_WIDTH + BCAST_WIDTH)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (bcast_valid && bcast_ready),
    .push_data  ({bcast_kind, bcast_data}),
    .ready      (bcast_ready),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  ({queue_kind, queue_data}),
    .head_copy  (queue_kind_copy)
  );

  // Triangle start values
  logic             take;
  logic             prep_valid;
  logic             prep_marker;
  logic             prep_pass2;
  logic [5:0]       prep_xstart;
  logic             prep_odd;
  logic [6:0]       prep_span;
  logic [5:0]       prep_first_row;
  logic [5:0]       prep_ymax;
  logic [16:0]      prep_bias;
  logic [2:0][31:0] prep_edge_start;
  logic [2:0][23:0] prep_edge_sx;
  logic [2:0][25:0] prep_edge_sx3;
  logic [2:0][26:0] prep_edge_sx5;
  logic [2:0][26:0] prep_edge_sx7;
  logic [2:0][23:0] prep_edge_sy;
  logic [4:0][31:0] prep_plane_start;
  logic [4:0][31:0] prep_plane_sx;
  logic [4:0][31:0] prep_plane_sx6;
  logic [4:0][31:0] prep_plane_sy;

  smr_lane_setup u_setup (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lane_id          (lane_id),
    .cfg_bias         (bias_q),
    .head_valid       (queue_valid),
    .head_kind        (queue_kind),
    .head_kind_copy   (queue_kind_copy),
    .head_data        (queue_data),
    .pop              (queue_pop),
    .take             (take),
    .prep_valid       (prep_valid),
    .prep_marker      (prep_marker),
    .prep_pass2       (prep_pass2),
    .prep_xstart      (prep_xstart),
    .prep_odd         (prep_odd),
    .prep_span        (prep_span),
    .prep_first_row   (prep_first_row),
    .prep_ymax        (prep_ymax),
    .prep_bias        (prep_bias),
    .prep_edge_start  (prep_edge_start),
    .prep_edge_sx     (prep_edge_sx),
    .prep_edge_sx3    (prep_edge_sx3),
    .prep_edge_sx5    (prep_edge_sx5),
    .prep_edge_sx7    (prep_edge_sx7),
    .prep_edge_sy     (prep_edge_sy),
    .prep_plane_start (prep_plane_start),
    .prep_plane_sx    (prep_plane_sx),
    .prep_plane_sx6   (prep_plane_sx6),
    .prep_plane_sy    (prep_plane_sy)
  );

  // Pipeline control: every stage up to the lookup buffer moves together
  logic advance;
  logic step;
  logic hold;
  logic coord_valid;
  logic lookup_full;
  logic eop_wait;
  logic eop_done;

  assign advance = !(coord_valid && lookup_full);
  assign step    = advance && !hold;

  // Raster and emit register (E)
  logic             emit_valid;
  logic             emit_pass2;
  logic [6:0]       emit_x;
  logic [5:0]       emit_y;
  logic [1:0]       emit_mask;
  logic [16:0]      emit_bias;
  logic [4:0][31:0] emit_value;
  logic [4:0][31:0] emit_step;
  logic [31:0]      emit_a_pixel1;

  // A packed pair gains nothing with one pipe, which takes its pixels in turn
  smr_lane_raster #(
    .PACK (PIPES == 2)
  ) u_raster (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .step             (step),
    .prep_valid       (prep_valid),
    .prep_marker      (prep_marker),
    .prep_pass2       (prep_pass2),
    .prep_xstart      (prep_xstart),
    .prep_odd         (prep_odd),
    .prep_span        (prep_span),
    .prep_first_row   (prep_first_row),
    .prep_ymax        (prep_ymax),
    .prep_bias        (prep_bias),
    .prep_edge_start  (prep_edge_start),
    .prep_edge_sx     (prep_edge_sx),
    .prep_edge_sx3    (prep_edge_sx3),
    .prep_edge_sx5    (prep_edge_sx5),
    .prep_edge_sx7    (prep_edge_sx7),
    .prep_edge_sy     (prep_edge_sy),
    .prep_plane_start (prep_plane_start),
    .prep_plane_sx    (prep_plane_sx),
    .prep_plane_sx6   (prep_plane_sx6),
    .prep_plane_sy    (prep_plane_sy),
    .take             (take),
    .eop_done         (eop_done),
    .eop_wait         (eop_wait),
    .emit_valid       (emit_valid),
    .emit_pass2       (emit_pass2),
    .emit_x           (emit_x),
    .emit_y           (emit_y),
    .emit_mask        (emit_mask),
    .emit_bias        (emit_bias),
    .emit_value       (emit_value),
    .emit_step        (emit_step),
    .emit_a_pixel1    (emit_a_pixel1)
  );

  // Pixels of a pair: both at once with two pipes, one after the other with one
  logic             second;
  logic             half;
  logic [1:0]       item_mask;
  logic [PIPES-1:0] pipe_offset;

  if (PIPES == 2) begin : g_two_pipes
    assign hold        = 1'b0;
    assign half        = 1'b0;
    assign item_mask   = emit_mask;
    assign pipe_offset = 2'b10;
  end else begin : g_one_pipe
    assign hold        = emit_valid && emit_mask == 2'b11 && !second;
    assign half        = second || !emit_mask[0];
    assign item_mask   = half ? 2'b10 : 2'b01;
    assign pipe_offset = half;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      second <= 1'b0;
    else if (advance)
      second <= hold;
  end

  // Stage valid bits: value (V), reciprocal (R1 to R3), product (M1), coordinate (M2)
  logic value_valid;
  logic value_pass2;
  logic recip1_valid;
  logic recip2_valid;
  logic recip3_valid;
  logic product_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid   <= 1'b0;
      recip1_valid  <= 1'b0;
      recip2_valid  <= 1'b0;
      recip3_valid  <= 1'b0;
      product_valid <= 1'b0;
      coord_valid   <= 1'b0;
    end else if (advance) begin
      value_valid   <= emit_valid;
      recip1_valid  <= value_valid && value_pass2;
      recip2_valid  <= recip1_valid;
      recip3_valid  <= recip2_valid;
      product_valid <= recip3_valid;
      coord_valid   <= product_valid;
    end
  end

  logic load_value;
  logic load_recip1;
  logic load_recip2;
  logic load_recip3;
  logic load_product;
  logic load_coord;

  assign load_value   = advance && emit_valid;
  assign load_recip1  = advance && value_valid && value_pass2;
  assign load_recip2  = advance && recip1_valid;
  assign load_recip3  = advance && recip2_valid;
  assign load_product = advance && recip3_valid;
  assign load_coord   = advance && product_valid;

  // Pair fields beside the pipes
  logic        value_clk;
  logic [6:0]  value_x;
  logic [5:0]  value_y;
  logic [1:0]  value_mask;
  logic [16:0] value_bias;

  smr_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (load_value),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value_pass2 <= emit_pass2;
    value_x     <= emit_x;
    value_y     <= emit_y;
    value_mask  <= item_mask;
    value_bias  <= emit_bias;
  end

  // Camera address {y / 4, x / 2} and mask travel with pass-2 pairs
  localparam int SIDE_WIDTH = 28;

  logic [SIDE_WIDTH-1:0] side_value;
  logic [SIDE_WIDTH-1:0] side_recip1;
  logic [SIDE_WIDTH-1:0] side_recip2;
  logic [SIDE_WIDTH-1:0] side_recip3;
  logic [SIDE_WIDTH-1:0] side_product;
  logic [SIDE_WIDTH-1:0] side_coord;
  logic                  side_recip1_clk;
  logic                  side_recip2_clk;
  logic                  side_recip3_clk;
  logic                  side_product_clk;
  logic                  side_coord_clk;

  assign side_value = {value_bias, value_mask, value_y[5:2], value_x[5:1]};

  smr_clock_gate u_side_recip1_gate (
    .clk         (clk),
    .enable      (load_recip1),
    .test_enable (scan_en),
    .gated_clk   (side_recip1_clk)
  );

  smr_clock_gate u_side_recip2_gate (
    .clk         (clk),
    .enable      (load_recip2),
    .test_enable (scan_en),
    .gated_clk   (side_recip2_clk)
  );

  smr_clock_gate u_side_recip3_gate (
    .clk         (clk),
    .enable      (load_recip3),
    .test_enable (scan_en),
    .gated_clk   (side_recip3_clk)
  );

  smr_clock_gate u_side_product_gate (
    .clk         (clk),
    .enable      (load_product),
    .test_enable (scan_en),
    .gated_clk   (side_product_clk)
  );

  smr_clock_gate u_side_coord_gate (
    .clk         (clk),
    .enable      (load_coord),
    .test_enable (scan_en),
    .gated_clk   (side_coord_clk)
  );

  always_ff @(posedge side_recip1_clk)  side_recip1  <= side_value;
  always_ff @(posedge side_recip2_clk)  side_recip2  <= side_recip1;
  always_ff @(posedge side_recip3_clk)  side_recip3  <= side_recip2;
  always_ff @(posedge side_product_clk) side_product <= side_recip3;
  always_ff @(posedge side_coord_clk)   side_coord   <= side_product;

  logic [16:0] coord_bias;
  logic [1:0]  coord_mask;
  logic [8:0]  coord_addr;

  assign {coord_bias, coord_mask, coord_addr} = side_coord;

  // Fragment pipes
  logic [PIPES-1:0][15:0] depth_value;
  logic [PIPES-1:0][25:0] footprint;
  logic [PIPES-1:0][3:0]  frac_u;
  logic [PIPES-1:0][3:0]  frac_v;
  logic [PIPES-1:0][17:0] margin;
  logic [PIPES-1:0][11:0] depth_camera;

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    // Plane A comes per pixel from the raster, since a packed pair can mix
    // two triangles
    logic [4:0][31:0] pipe_value;
    logic [4:0][31:0] pipe_step;

    assign pipe_value = {emit_value[4:1], pipe_offset[p] ? emit_a_pixel1 : emit_value[0]};
    assign pipe_step  = {emit_step[4:1], 32'd0};

    smr_lane_fragment u_fragment (
      .clk          (clk),
      .scan_en      (scan_en),
      .load_value   (load_value),
      .pass2        (emit_pass2),
      .offset       (pipe_offset[p]),
      .plane_value  (pipe_value),
      .plane_step   (pipe_step),
      .q_min        (q_min_q),
      .q_max        (q_max_q),
      .depth_value  (depth_value[p]),
      .load_recip   (load_recip1 || load_recip2 || load_recip3),
      .load_carry1  (load_recip1),
      .load_carry2  (load_recip2),
      .load_carry3  (load_recip3),
      .load_product (load_product),
      .load_coord   (load_coord),
      .bias         (coord_bias),
      .footprint    (footprint[p]),
      .frac_u       (frac_u[p]),
      .frac_v       (frac_v[p]),
      .margin       (margin[p]),
      .depth_camera (depth_camera[p])
    );
  end

  // Lookup buffer entry: footprints of the pipes with a fragment, compare fields
  logic [PIPES-1:0]             lookup_mask;
  logic [LK_FOOT_WIDTH-1:0]     write_footprint;
  logic [COMPARE_WIDTH-1:0]     write_compare;
  logic [PIPES*PIPE_COMPARE-1:0] write_pipes;

  if (PIPES == 2) begin : g_lookup_mask_two
    assign lookup_mask = coord_mask;
  end else begin : g_lookup_mask_one
    assign lookup_mask = 1'b1;
  end

  for (genvar p = 0; p < PIPES; p++) begin : g_write
    assign write_footprint[26*p +: 26]                = lookup_mask[p] ? footprint[p] : 26'd0;
    assign write_pipes[PIPE_COMPARE*p +: PIPE_COMPARE] = {margin[p], frac_u[p], frac_v[p], depth_camera[p]};
  end

  assign write_compare = {coord_mask, coord_addr, write_pipes};

  logic                     lookup_idle;
  logic                     compare_valid;
  logic [COMPARE_WIDTH-1:0] compare_data;
  logic [LK_TEXELS_WIDTH-1:0] compare_texels;

  smr_lane_lookup #(
    .ISSUE_WIDTH   (ISSUE_WIDTH),
    .COMPARE_WIDTH (COMPARE_WIDTH),
    .TEXEL_WIDTH   (LK_TEXELS_WIDTH),
    .DEPTH         (LOOKUP_DEPTH),
    .CREDITS       (LK_CREDITS)
  ) u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write          (advance && coord_valid),
    .write_issue    ({lookup_mask, write_footprint}),
    .write_compare  (write_compare),
    .full           (lookup_full),
    .idle           (lookup_idle),
    .lookup_open    (lookup_open),
    .lk_valid       (lk_valid),
    .lk_request     ({lk_mask, lk_footprint}),
    .lk_grant       (lk_grant),
    .lk_texels      (lk_texels),
    .compare_valid  (compare_valid),
    .compare_data   (compare_data),
    .compare_texels (compare_texels)
  );

  // Filtered compare (cycle 7) into the sum register (cycle 8)
  logic [1:0]               compare_mask;
  logic [8:0]               compare_addr;
  logic [PIPES-1:0][17:0]   compare_margin;
  logic [PIPES-1:0][3:0]    compare_frac_u;
  logic [PIPES-1:0][3:0]    compare_frac_v;
  logic [PIPES-1:0][11:0]   compare_depth;
  logic [CARRY_WIDTH-1:0]   compare_carry;

  assign compare_mask = compare_data[COMPARE_WIDTH-1 -: 2];
  assign compare_addr = compare_data[COMPARE_WIDTH-3 -: 9];

  for (genvar p = 0; p < PIPES; p++) begin : g_compare
    assign {compare_margin[p], compare_frac_u[p], compare_frac_v[p], compare_depth[p]} =
      compare_data[PIPE_COMPARE*p +: PIPE_COMPARE];
  end

  assign compare_carry = {compare_mask, compare_addr, compare_depth};

  logic                   sum_valid;
  logic [PIPES-1:0][8:0]  lit_sum;
  logic [CARRY_WIDTH-1:0] sum_carry;

  smr_lane_filter #(
    .PIPES       (PIPES),
    .CARRY_WIDTH (CARRY_WIDTH)
  ) u_filter (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .compare_valid (compare_valid),
    .margin        (compare_margin),
    .frac_u        (compare_frac_u),
    .frac_v        (compare_frac_v),
    .texels        (compare_texels),
    .carry         (compare_carry),
    .sum_valid     (sum_valid),
    .lit_sum       (lit_sum),
    .sum_carry     (sum_carry)
  );

  // Lit fraction and the camera word of each half
  logic [1:0]             sum_mask;
  logic [8:0]             sum_addr;
  logic [PIPES-1:0][11:0] sum_depth;
  logic [31:0]            camera_new;

  assign {sum_mask, sum_addr, sum_depth} = sum_carry;

  for (genvar h = 0; h < 2; h++) begin : g_camera_half
    localparam int P = (PIPES == 2) ? h : 0;
    logic [12:0] scaled;

    assign scaled = {lit_sum[P], 4'd0} - {4'd0, lit_sum[P]} + 13'd128;
    assign camera_new[16*h +: 16] = sum_mask[h] ? {sum_depth[P], scaled[11:8]} : 16'd0;
  end

  // Sun depths of pass-1 pairs leave the value stage straight for the depth request
  logic        sun_request;
  logic [31:0] sun_new;

  assign sun_request = advance && value_valid && !value_pass2;

  for (genvar h = 0; h < 2; h++) begin : g_sun_half
    localparam int P = (PIPES == 2) ? h : 0;

    assign sun_new[16*h +: 16] = value_mask[h] ? depth_value[P] : 16'd0;
  end

  // Depth request, test and write
  smr_lane_depth u_depth (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .request_valid (sun_request || sum_valid),
    .request_pass2 (sum_valid),
    .request_bank  (sum_valid ? 1'b0 : value_x[1]),
    .request_addr  (sum_valid ? sum_addr : {value_y[5:2], value_x[6:2]}),
    .request_mask  (sum_valid ? sum_mask : value_mask),
    .request_new   (sum_valid ? camera_new : sun_new),
    .dp_valid      (dp_valid),
    .dp_bank       (dp_bank),
    .dp_addr       (dp_addr),
    .dp_mask       (dp_mask),
    .dp_new        (dp_new),
    .dp_old        (dp_old),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_mask       (wr_mask),
    .wr_data       (wr_data)
  );

  // End of pass once the marker has reached the raster and every earlier pair has left for the hub
  logic drained;

  assign drained = !emit_valid && !value_valid && !recip1_valid && !recip2_valid
                && !recip3_valid && !product_valid && !coord_valid && lookup_idle && !sum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lane_eop <= 1'b0;
    else
      lane_eop <= eop_wait && drained && !lane_eop;
  end

  assign eop_done = lane_eop;

endmodule
