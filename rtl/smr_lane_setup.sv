// Triangle start values for the lane

module smr_lane_setup (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          lane_id,
  input  logic [15:0]         cfg_bias,

  input  logic                head_valid,
  input  logic [1:0]          head_kind,
  input  logic [1:0]          head_kind_copy,
  input  logic [383:0]        head_data,
  output logic                pop,

  input  logic                take,
  output logic                prep_valid,
  output logic                prep_marker,
  output logic                prep_pass2,
  output logic [5:0]          prep_xstart,
  output logic                prep_odd,
  output logic [6:0]          prep_span,
  output logic [5:0]          prep_first_row,
  output logic [5:0]          prep_ymax,
  output logic [16:0]         prep_bias,
  output logic [2:0][31:0]    prep_edge_start,
  output logic [2:0][23:0]    prep_edge_sx,
  output logic [2:0][25:0]    prep_edge_sx3,
  output logic [2:0][26:0]    prep_edge_sx5,
  output logic [2:0][26:0]    prep_edge_sx7,
  output logic [2:0][23:0]    prep_edge_sy,
  output logic [4:0][31:0]    prep_plane_start,
  output logic [4:0][31:0]    prep_plane_sx,
  output logic [4:0][31:0]    prep_plane_sx6,
  output logic [4:0][31:0]    prep_plane_sy
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] HALF  = 2'd1;
  localparam logic [1:0] FULL  = 2'd2;

  localparam logic [1:0] KIND_FIRST  = 2'd1;
  localparam logic [1:0] KIND_SECOND = 2'd2;
  localparam logic [1:0] KIND_MARKER = 2'd3;

  logic [1:0] state;
  logic       load_first;
  logic       load_second;
  logic       drop_stray;
  logic       free;

  // Box of the head beat
  logic [6:0] xmin;
  logic [6:0] xmax;
  logic [5:0] ymin;
  logic [5:0] ymax;
  logic [1:0] head_row_offset;
  logic [6:0] first_row;
  logic       has_rows;
  logic [1:0] prep_row_offset;
  logic       prep_has_rows;

  assign xmin            = head_data[6:0];
  assign xmax            = head_data[13:7];
  assign ymin            = head_data[19:14];
  assign ymax            = head_data[25:20];
  assign head_row_offset = lane_id - ymin[1:0];
  assign first_row       = {1'b0, ymin} + {5'd0, head_row_offset};
  assign has_rows        = (first_row <= {1'b0, ymax});

  // Handshake with the queue and the raster
  assign free        = (state == EMPTY) || (state == FULL && take);
  assign load_first  = head_valid && head_kind != KIND_SECOND && free;
  assign load_second = head_valid && head_kind == KIND_SECOND && state == HALF;
  assign drop_stray  = head_valid && head_kind == KIND_SECOND && state != HALF && free;
  assign pop         = load_first || load_second || drop_stray;
  assign prep_valid  = (state == FULL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= EMPTY;
      prep_marker <= 1'b0;
      prep_pass2  <= 1'b0;
    end else begin
      if (load_first) begin
        prep_marker <= (head_kind == KIND_MARKER);
        prep_pass2  <= (head_kind == KIND_FIRST);
        if (head_kind == KIND_FIRST)
          state <= HALF;
        else if (head_kind == KIND_MARKER || has_rows)
          state <= FULL;
        else
          state <= EMPTY;
      end else if (load_second) begin
        state <= prep_has_rows ? FULL : EMPTY;
      end else if (state == HALF && head_valid) begin
        // A first beat without its second is abandoned
        state <= EMPTY;
      end else if (state == FULL && take) begin
        state <= EMPTY;
      end
    end
  end

  // Shared start units: three edges and plane A from a first beat, planes 1 to 4 from a second
  logic [3:0][31:0] unit_value;
  logic [3:0][31:0] unit_sx;
  logic [3:0][31:0] unit_sy;
  logic [3:0][31:0] unit_start;
  logic [3:0][31:0] unit_sx3;
  logic [2:0][31:0] unit_sx5;
  logic [2:0][31:0] unit_sx7;
  logic [1:0]       row_offset;
  logic             odd;
  logic             second;

  assign second     = (head_kind_copy == KIND_SECOND);
  assign row_offset = second ? prep_row_offset : head_row_offset;
  assign odd        = second ? prep_odd : xmin[0];

  for (genvar u = 0; u < 3; u++) begin : g_edge_unit
    localparam int BASE = 26 + 80 * u;

    assign unit_value[u] = second ? head_data[96*u +: 32]      : head_data[BASE +: 32];
    assign unit_sx[u]    = second ? head_data[96*u + 32 +: 32] : {{8{head_data[BASE + 55]}}, head_data[BASE + 32 +: 24]};
    assign unit_sy[u]    = second ? head_data[96*u + 64 +: 32] : {{8{head_data[BASE + 79]}}, head_data[BASE + 56 +: 24]};
    assign unit_sx5[u]   = unit_sx[u] * 32'd5;
    assign unit_sx7[u]   = unit_sx[u] * 32'd7;
  end

  assign unit_value[3] = second ? head_data[288 +: 32] : head_data[266 +: 32];
  assign unit_sx[3]    = second ? head_data[320 +: 32] : head_data[298 +: 32];
  assign unit_sy[3]    = second ? head_data[352 +: 32] : head_data[330 +: 32];

  // Step to the lane's first row and back to the even column of the first pair
  for (genvar u = 0; u < 4; u++) begin : g_unit
    assign unit_start[u] = unit_value[u]
                         + (row_offset[1] ? {unit_sy[u][30:0], 1'b0} : 32'd0)
                         + (row_offset[0] ? unit_sy[u] : 32'd0)
                         - (odd ? unit_sx[u] : 32'd0);
    assign unit_sx3[u]   = unit_sx[u] * 32'd3;
  end

  // First-beat registers
  logic        first_clk;
  logic [31:0] plane_a_start;
  logic [31:0] plane_a_sx;
  logic [31:0] plane_a_sx6;
  logic [31:0] plane_a_sy;

  smr_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    prep_xstart     <= xmin[6:1];
    prep_odd        <= xmin[0];
    prep_span       <= xmax - {xmin[6:1], 1'b0};
    prep_first_row  <= first_row[5:0];
    prep_ymax       <= ymax;
    prep_row_offset <= head_row_offset;
    prep_has_rows   <= has_rows;
    prep_bias       <= {1'b0, cfg_bias} + {1'b0, head_data[362 +: 16]};
    for (int i = 0; i < 3; i++) begin
      prep_edge_start[i] <= unit_start[i];
      prep_edge_sx[i]    <= unit_sx[i][23:0];
      prep_edge_sx3[i]   <= unit_sx3[i][25:0];
      prep_edge_sx5[i]   <= unit_sx5[i][26:0];
      prep_edge_sx7[i]   <= unit_sx7[i][26:0];
      prep_edge_sy[i]    <= unit_sy[i][23:0];
    end
    plane_a_start <= unit_start[3];
    plane_a_sx    <= unit_sx[3];
    plane_a_sx6   <= {unit_sx3[3][30:0], 1'b0};
    plane_a_sy    <= unit_sy[3];
  end

  // Second-beat registers
  logic             second_clk;
  logic [3:0][31:0] plane_b_start;
  logic [3:0][31:0] plane_b_sx;
  logic [3:0][31:0] plane_b_sx6;
  logic [3:0][31:0] plane_b_sy;

  smr_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    for (int k = 0; k < 4; k++) begin
      plane_b_start[k] <= unit_start[k];
      plane_b_sx[k]    <= unit_sx[k];
      plane_b_sx6[k]   <= {unit_sx3[k][30:0], 1'b0};
      plane_b_sy[k]    <= unit_sy[k];
    end
  end

  assign prep_plane_start = {plane_b_start, plane_a_start};
  assign prep_plane_sx    = {plane_b_sx, plane_a_sx};
  assign prep_plane_sx6   = {plane_b_sx6, plane_a_sx6};
  assign prep_plane_sy    = {plane_b_sy, plane_a_sy};

endmodule
