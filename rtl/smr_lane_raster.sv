// Edge stepping and plane stepping over the lane's rows

module smr_lane_raster (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             step,

  input  logic             prep_valid,
  input  logic             prep_marker,
  input  logic             prep_pass2,
  input  logic [5:0]       prep_xstart,
  input  logic             prep_odd,
  input  logic [6:0]       prep_span,
  input  logic [5:0]       prep_first_row,
  input  logic [5:0]       prep_ymax,
  input  logic [16:0]      prep_bias,
  input  logic [2:0][31:0] prep_edge_start,
  input  logic [2:0][23:0] prep_edge_sx,
  input  logic [2:0][25:0] prep_edge_sx3,
  input  logic [2:0][26:0] prep_edge_sx5,
  input  logic [2:0][26:0] prep_edge_sx7,
  input  logic [2:0][23:0] prep_edge_sy,
  input  logic [4:0][31:0] prep_plane_start,
  input  logic [4:0][31:0] prep_plane_sx,
  input  logic [4:0][31:0] prep_plane_sx6,
  input  logic [4:0][31:0] prep_plane_sy,
  output logic             take,

  input  logic             eop_done,
  output logic             eop_wait,

  output logic             emit_valid,
  output logic             emit_pass2,
  output logic [6:0]       emit_x,
  output logic [5:0]       emit_y,
  output logic [1:0]       emit_mask,
  output logic [16:0]      emit_bias,
  output logic [4:0][31:0] emit_value,
  output logic [4:0][31:0] emit_step
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [1:0] WAIT   = 2'd2;

  logic [1:0]  state;
  logic [5:0]  pair_index;
  logic [5:0]  row;

  // Triangle parameters
  logic        pass2;
  logic [5:0]  xstart;
  logic        odd;
  logic [6:0]  span;
  logic [5:0]  ymax;
  logic [16:0] bias;
  logic [2:0][23:0] edge_sx;
  logic [2:0][25:0] edge_sx3;
  logic [2:0][26:0] edge_sx5;
  logic [2:0][26:0] edge_sx7;
  logic [2:0][23:0] edge_sy;
  logic [4:0][31:0] plane_sx;
  logic [4:0][31:0] plane_sx6;
  logic [4:0][31:0] plane_sy;
  logic [31:0]      plane_a_sx;
  logic [31:0]      plane_a_sx6;
  logic [31:0]      plane_a_sy;
  logic [3:0][31:0] plane_b_sx;
  logic [3:0][31:0] plane_b_sx6;
  logic [3:0][31:0] plane_b_sy;

  // Stepping state
  logic [2:0][31:0] edge_value;
  logic [2:0][31:0] edge_row;
  logic [4:0][31:0] plane_value;
  logic [4:0][31:0] plane_row;
  logic [31:0]      plane_a_value;
  logic [31:0]      plane_a_row;
  logic [3:0][31:0] plane_b_value;
  logic [3:0][31:0] plane_b_row;

  // Edge values at the eight pixels of the window and at the next window
  logic [2:0][8:0][31:0] edge_at;

  for (genvar i = 0; i < 3; i++) begin : g_edge
    logic [31:0] sx1;
    logic [31:0] sx3;
    logic [31:0] sx5;
    logic [31:0] sx7;

    assign sx1 = {{8{edge_sx[i][23]}}, edge_sx[i]};
    assign sx3 = {{6{edge_sx3[i][25]}}, edge_sx3[i]};
    assign sx5 = {{5{edge_sx5[i][26]}}, edge_sx5[i]};
    assign sx7 = {{5{edge_sx7[i][26]}}, edge_sx7[i]};

    assign edge_at[i][0] = edge_value[i];
    assign edge_at[i][1] = edge_value[i] + sx1;
    assign edge_at[i][2] = edge_value[i] + {sx1[30:0], 1'b0};
    assign edge_at[i][3] = edge_value[i] + sx3;
    assign edge_at[i][4] = edge_value[i] + {sx1[29:0], 2'b0};
    assign edge_at[i][5] = edge_value[i] + sx5;
    assign edge_at[i][6] = edge_value[i] + {sx3[30:0], 1'b0};
    assign edge_at[i][7] = edge_value[i] + sx7;
    assign edge_at[i][8] = edge_value[i] + {sx1[28:0], 3'b0};
  end

  // Coverage of the window's four pairs, in_edges the box only
  logic [3:0][1:0] covered;
  logic [3:0]      useful;

  for (genvar j = 0; j < 4; j++) begin : g_pair
    for (genvar h = 0; h < 2; h++) begin : g_half
      localparam int K = 2 * j + h;
      logic [7:0] offset;
      logic       in_edges;

      assign offset = {1'b0, pair_index, 1'b0} + 8'(K);
      assign in_edges = ~edge_at[0][K][31] & ~edge_at[1][K][31] & ~edge_at[2][K][31];
      assign covered[j][h] = in_edges && offset >= {7'd0, odd} && offset <= {1'b0, span};
    end
    assign useful[j] = |covered[j];
  end

  // Pick the first useful pair and the next window start
  logic [1:0] first;
  logic       found;
  logic       tail_empty;
  logic       last_window;
  logic       row_done;
  logic       more_rows;
  logic       triangle_done;
  logic [1:0] stride;

  always_comb begin
    if (useful[0])
      first = 2'd0;
    else if (useful[1])
      first = 2'd1;
    else if (useful[2])
      first = 2'd2;
    else
      first = 2'd3;
  end

  always_comb begin
    case (first)
      2'd0:    tail_empty = ~|useful[3:1];
      2'd1:    tail_empty = ~|useful[3:2];
      2'd2:    tail_empty = ~useful[3];
      default: tail_empty = 1'b1;
    endcase
  end

  assign found         = |useful;
  assign last_window   = ({1'b0, pair_index} + 7'd3 >= {1'b0, span[6:1]});
  assign row_done      = (!found || tail_empty) && last_window;
  assign more_rows     = ({1'b0, row} + 7'd4 <= {1'b0, ymax});
  assign triangle_done = row_done && !more_rows;

  // Stride in pairs minus one: past the chosen pair, or the whole window
  assign stride = (found && !tail_empty) ? first : 2'd3;

  // Control
  logic active;
  logic load;
  logic move;
  logic next_row;

  assign active   = (state == ACTIVE);
  assign take     = step && prep_valid && (state == IDLE || (active && triangle_done));
  assign load     = take && !prep_marker;
  assign move     = step && active;
  assign next_row = move && row_done && more_rows;
  assign eop_wait = (state == WAIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      pair_index <= '0;
      row        <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take)
            state <= prep_marker ? WAIT : ACTIVE;
        end
        ACTIVE: begin
          if (step && triangle_done) begin
            if (take)
              state <= prep_marker ? WAIT : ACTIVE;
            else
              state <= IDLE;
          end
        end
        default: begin
          if (eop_done)
            state <= IDLE;
        end
      endcase

      if (load) begin
        pair_index <= '0;
        row        <= prep_first_row;
      end else if (next_row) begin
        pair_index <= '0;
        row        <= row + 6'd4;
      end else if (move && !row_done) begin
        pair_index <= pair_index + {4'd0, stride} + 6'd1;
      end
    end
  end

  // Triangle parameters, plane 0 always and planes 1 to 4 in pass 2
  logic parameter_clk;
  logic parameter_pass2_clk;

  smr_clock_gate u_parameter_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  smr_clock_gate u_parameter_pass2_gate (
    .clk         (clk),
    .enable      (load && prep_pass2),
    .test_enable (scan_en),
    .gated_clk   (parameter_pass2_clk)
  );

  always_ff @(posedge parameter_clk) begin
    pass2        <= prep_pass2;
    xstart       <= prep_xstart;
    odd          <= prep_odd;
    span         <= prep_span;
    ymax         <= prep_ymax;
    bias         <= prep_bias;
    edge_sx      <= prep_edge_sx;
    edge_sx3     <= prep_edge_sx3;
    edge_sx5     <= prep_edge_sx5;
    edge_sx7     <= prep_edge_sx7;
    edge_sy      <= prep_edge_sy;
    plane_a_sx   <= prep_plane_sx[0];
    plane_a_sx6  <= prep_plane_sx6[0];
    plane_a_sy   <= prep_plane_sy[0];
  end

  always_ff @(posedge parameter_pass2_clk) begin
    plane_b_sx  <= prep_plane_sx[4:1];
    plane_b_sx6 <= prep_plane_sx6[4:1];
    plane_b_sy  <= prep_plane_sy[4:1];
  end

  assign plane_sx  = {plane_b_sx, plane_a_sx};
  assign plane_sx6 = {plane_b_sx6, plane_a_sx6};
  assign plane_sy  = {plane_b_sy, plane_a_sy};

  // Edge stepping
  logic step_clk;
  logic row_clk;

  smr_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (load || move),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  smr_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (load || next_row),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  logic [2:0][31:0] edge_next_row;

  for (genvar i = 0; i < 3; i++) begin : g_edge_row
    assign edge_next_row[i] = edge_row[i] + {{6{edge_sy[i][23]}}, edge_sy[i], 2'b0};
  end

  always_ff @(posedge step_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (load)
        edge_value[i] <= prep_edge_start[i];
      else if (row_done)
        edge_value[i] <= edge_next_row[i];
      else
        edge_value[i] <= edge_at[i][2 * stride + 2];
    end
  end

  always_ff @(posedge row_clk) begin
    for (int i = 0; i < 3; i++)
      edge_row[i] <= load ? prep_edge_start[i] : edge_next_row[i];
  end

  // Plane stepping in lockstep with the edges
  logic [4:0][4:0][31:0] plane_at;
  logic [4:0][31:0]      plane_next_row;

  for (genvar k = 0; k < 5; k++) begin : g_plane
    assign plane_at[k][0]    = plane_value[k];
    assign plane_at[k][1]    = plane_value[k] + {plane_sx[k][30:0], 1'b0};
    assign plane_at[k][2]    = plane_value[k] + {plane_sx[k][29:0], 2'b0};
    assign plane_at[k][3]    = plane_value[k] + plane_sx6[k];
    assign plane_at[k][4]    = plane_value[k] + {plane_sx[k][28:0], 3'b0};
    assign plane_next_row[k] = plane_row[k] + {plane_sy[k][29:0], 2'b0};
  end

  logic plane_step_clk;
  logic plane_row_clk;

  smr_clock_gate u_plane_step_gate (
    .clk         (clk),
    .enable      ((load && prep_pass2) || (move && pass2)),
    .test_enable (scan_en),
    .gated_clk   (plane_step_clk)
  );

  smr_clock_gate u_plane_row_gate (
    .clk         (clk),
    .enable      ((load && prep_pass2) || (next_row && pass2)),
    .test_enable (scan_en),
    .gated_clk   (plane_row_clk)
  );

  always_ff @(posedge step_clk) begin
    if (load)
      plane_a_value <= prep_plane_start[0];
    else if (row_done)
      plane_a_value <= plane_next_row[0];
    else
      plane_a_value <= plane_at[0][stride + 1];
  end

  always_ff @(posedge row_clk) begin
    plane_a_row <= load ? prep_plane_start[0] : plane_next_row[0];
  end

  always_ff @(posedge plane_step_clk) begin
    for (int k = 1; k < 5; k++) begin
      if (load)
        plane_b_value[k - 1] <= prep_plane_start[k];
      else if (row_done)
        plane_b_value[k - 1] <= plane_next_row[k];
      else
        plane_b_value[k - 1] <= plane_at[k][stride + 1];
    end
  end

  always_ff @(posedge plane_row_clk) begin
    for (int k = 1; k < 5; k++)
      plane_b_row[k - 1] <= load ? prep_plane_start[k] : plane_next_row[k];
  end

  assign plane_value = {plane_b_value, plane_a_value};
  assign plane_row   = {plane_b_row, plane_a_row};

  // Emit register
  logic             emit;
  logic             emit_clk;
  logic             emit_pass2_clk;
  logic [31:0]      emit_a_value;
  logic [31:0]      emit_a_step;
  logic [3:0][31:0] emit_b_value;
  logic [3:0][31:0] emit_b_step;

  assign emit = move && found;

  smr_clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  smr_clock_gate u_emit_pass2_gate (
    .clk         (clk),
    .enable      (emit && pass2),
    .test_enable (scan_en),
    .gated_clk   (emit_pass2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      emit_valid <= 1'b0;
    else if (step)
      emit_valid <= active && found;
  end

  always_ff @(posedge emit_clk) begin
    emit_pass2    <= pass2;
    emit_x        <= {xstart + pair_index + {4'd0, first}, 1'b0};
    emit_y        <= row;
    emit_mask     <= covered[first];
    emit_bias     <= bias;
    emit_a_value  <= plane_at[0][first];
    emit_a_step   <= plane_sx[0];
  end

  always_ff @(posedge emit_pass2_clk) begin
    for (int k = 1; k < 5; k++) begin
      emit_b_value[k - 1] <= plane_at[k][first];
      emit_b_step[k - 1]  <= plane_sx[k];
    end
  end

  assign emit_value = {emit_b_value, emit_a_value};
  assign emit_step  = {emit_b_step, emit_a_step};

endmodule
