// Fragment pipe: interpolation, reciprocal, perspective and footprint

module smr_lane_fragment (
  input  logic             clk,
  input  logic             scan_en,

  input  logic             load_value,
  input  logic             pass2,
  input  logic             offset,
  input  logic [4:0][31:0] plane_value,
  input  logic [4:0][31:0] plane_step,
  input  logic [30:0]      q_min,
  input  logic [30:0]      q_max,
  output logic [15:0]      depth_value,

  input  logic             load_recip,
  input  logic             load_carry1,
  input  logic             load_carry2,
  input  logic             load_carry3,
  input  logic             load_product,
  input  logic             load_coord,

  input  logic [16:0]      bias,
  output logic [25:0]      footprint,
  output logic [3:0]       frac_u,
  output logic [3:0]       frac_v,
  output logic [17:0]      margin,
  output logic [11:0]      depth_camera
);

  // Plane values at this pipe's pixel
  logic [4:0][31:0] pixel;

  for (genvar k = 0; k < 5; k++) begin : g_pixel
    assign pixel[k] = plane_value[k] + (offset ? plane_step[k] : 32'd0);
  end

  // Sun depth in pass 1, camera depth in pass 2
  logic signed [31:0] plane_a;
  logic signed [17:0] sun_depth;
  logic signed [19:0] camera_depth;
  logic [15:0]        depth;

  assign plane_a      = pixel[0];
  assign sun_depth    = 18'(plane_a >>> 14);
  assign camera_depth = 20'($signed(pixel[4]) >>> 12);

  always_comb begin
    if (!pass2) begin
      if (sun_depth < 0)
        depth = 16'd0;
      else if (sun_depth > 18'sd65535)
        depth = 16'hffff;
      else
        depth = sun_depth[15:0];
    end else begin
      if (camera_depth < 0)
        depth = 16'd0;
      else if (camera_depth > 20'sd4095)
        depth = 16'h0fff;
      else
        depth = {4'd0, camera_depth[11:0]};
    end
  end

  // Clamp 1/w to its range
  logic signed [32:0] q;
  logic [30:0]        q_clamped;

  assign q = {pixel[0][31], pixel[0]};

  always_comb begin
    if (q < $signed({2'b0, q_min}))
      q_clamped = q_min;
    else if (q > $signed({2'b0, q_max}))
      q_clamped = q_max;
    else
      q_clamped = q[30:0];
  end

  // Value register
  logic        value_clk;
  logic        value_pass2_clk;
  logic [30:0] value_q;
  logic [2:0][31:0] value_coord;

  smr_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (load_value),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  smr_clock_gate u_value_pass2_gate (
    .clk         (clk),
    .enable      (load_value && pass2),
    .test_enable (scan_en),
    .gated_clk   (value_pass2_clk)
  );

  always_ff @(posedge value_clk) begin
    depth_value <= depth;
  end

  always_ff @(posedge value_pass2_clk) begin
    value_q     <= q_clamped;
    value_coord <= pixel[3:1];
  end

  // Reciprocal of the clamped 1/w
  logic        recip_clk;
  logic [16:0] recip;
  logic [5:0]  position;

  smr_clock_gate u_recip_gate (
    .clk         (clk),
    .enable      (load_recip),
    .test_enable (scan_en),
    .gated_clk   (recip_clk)
  );

  smr_recip #(.WIDTH(31)) u_recip (
    .clk     (recip_clk),
    .advance (1'b1),
    .x       (value_q),
    .r       (recip),
    .p       (position)
  );

  // Carry u/w, v/w, d/w and the camera depth beside the reciprocal
  logic             carry1_clk;
  logic             carry2_clk;
  logic             carry3_clk;
  logic [2:0][31:0] carry1_coord;
  logic [2:0][31:0] carry2_coord;
  logic [2:0][31:0] carry3_coord;
  logic [11:0]      carry1_depth;
  logic [11:0]      carry2_depth;
  logic [11:0]      carry3_depth;

  smr_clock_gate u_carry1_gate (
    .clk         (clk),
    .enable      (load_carry1),
    .test_enable (scan_en),
    .gated_clk   (carry1_clk)
  );

  smr_clock_gate u_carry2_gate (
    .clk         (clk),
    .enable      (load_carry2),
    .test_enable (scan_en),
    .gated_clk   (carry2_clk)
  );

  smr_clock_gate u_carry3_gate (
    .clk         (clk),
    .enable      (load_carry3),
    .test_enable (scan_en),
    .gated_clk   (carry3_clk)
  );

  always_ff @(posedge carry1_clk) begin
    carry1_coord <= value_coord;
    carry1_depth <= depth_value[11:0];
  end

  always_ff @(posedge carry2_clk) begin
    carry2_coord <= carry1_coord;
    carry2_depth <= carry1_depth;
  end

  always_ff @(posedge carry3_clk) begin
    carry3_coord <= carry2_coord;
    carry3_depth <= carry2_depth;
  end

  // Perspective products, first half: split the reciprocal at bit 9
  logic               product_clk;
  logic [4:0]         product_shift;
  logic [11:0]        product_depth;

  smr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (load_product),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar i = 0; i < 3; i++) begin : g_partial
    logic signed [40:0] low;
    logic signed [39:0] high;
    logic [40:0]        low_q;
    logic [39:0]        high_q;

    assign low  = $signed(carry3_coord[i]) * $signed({1'b0, recip[8:0]});
    assign high = $signed(carry3_coord[i]) * $signed({1'b0, recip[16:9]});

    always_ff @(posedge product_clk) begin
      low_q  <= low;
      high_q <= high;
    end
  end

  always_ff @(posedge product_clk) begin
    product_shift <= position[4:0];
    product_depth <= carry3_depth;
  end

  // Perspective products, second half: sum, shift and clamp
  logic [15:0] u;
  logic [15:0] v;
  logic [15:0] d;

  for (genvar i = 0; i < 3; i++) begin : g_product
    logic signed [48:0] product;
    logic signed [48:0] scaled;
    logic [15:0]        clamped;

    assign product = $signed({{8{g_partial[i].low_q[40]}}, g_partial[i].low_q})
                   + $signed({g_partial[i].high_q, 9'd0});
    assign scaled  = product >>> product_shift;

    // u and v saturate to signed 16 bits, d to unsigned 16 bits
    if (i < 2) begin : g_signed
      always_comb begin
        if (scaled < -49'sd32768)
          clamped = 16'h8000;
        else if (scaled > 49'sd32767)
          clamped = 16'h7fff;
        else
          clamped = scaled[15:0];
      end
    end else begin : g_unsigned
      always_comb begin
        if (scaled < 0)
          clamped = 16'd0;
        else if (scaled > 49'sd65535)
          clamped = 16'hffff;
        else
          clamped = scaled[15:0];
      end
    end
  end

  assign u = g_product[0].clamped;
  assign v = g_product[1].clamped;
  assign d = g_product[2].clamped;

  logic        coord_clk;
  logic [15:0] coord_u;
  logic [15:0] coord_v;
  logic [15:0] coord_d;

  smr_clock_gate u_coord_gate (
    .clk         (clk),
    .enable      (load_coord),
    .test_enable (scan_en),
    .gated_clk   (coord_clk)
  );

  always_ff @(posedge coord_clk) begin
    coord_u      <= u;
    coord_v      <= v;
    coord_d      <= d;
    depth_camera <= product_depth;
  end

  // Footprint, clamped to the map
  logic signed [16:0] shifted_u;
  logic signed [16:0] shifted_v;
  logic signed [8:0]  base_u;
  logic signed [8:0]  base_v;
  logic signed [9:0]  next_u;
  logic signed [9:0]  next_v;
  logic [6:0]         x0;
  logic [6:0]         x1;
  logic [5:0]         y0;
  logic [5:0]         y1;

  assign shifted_u = $signed({coord_u[15], coord_u}) - 17'sd128;
  assign shifted_v = $signed({coord_v[15], coord_v}) - 17'sd128;
  assign base_u    = shifted_u[16:8];
  assign base_v    = shifted_v[16:8];
  assign next_u    = {base_u[8], base_u} + 10'sd1;
  assign next_v    = {base_v[8], base_v} + 10'sd1;
  assign frac_u    = shifted_u[7:4];
  assign frac_v    = shifted_v[7:4];

  always_comb begin
    if (base_u < 0)
      x0 = 7'd0;
    else if (base_u > 9'sd127)
      x0 = 7'd127;
    else
      x0 = base_u[6:0];

    if (next_u < 0)
      x1 = 7'd0;
    else if (next_u > 10'sd127)
      x1 = 7'd127;
    else
      x1 = next_u[6:0];

    if (base_v < 0)
      y0 = 6'd0;
    else if (base_v > 9'sd63)
      y0 = 6'd63;
    else
      y0 = base_v[5:0];

    if (next_v < 0)
      y1 = 6'd0;
    else if (next_v > 10'sd63)
      y1 = 6'd63;
    else
      y1 = next_v[5:0];
  end

  assign footprint = {y1, y0, x1, x0};

  // Lit when d - b <= T, so keep d - b signed
  assign margin = {2'b00, coord_d} - {1'b0, bias};

endmodule
