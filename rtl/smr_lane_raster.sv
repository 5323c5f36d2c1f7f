// Edge stepping and plane stepping over the lane's rows

module smr_lane_raster #(
  parameter bit PACK = 1'b1
) (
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
  output logic [4:0][31:0] emit_step,
  output logic [31:0]      emit_a_pixel1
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

  // First and last useful pair of the window
  logic [1:0] first;
  logic [1:0] last;
  logic       found;
  logic       last_window;
  logic       tail_open;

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
    if (useful[3])
      last = 2'd3;
    else if (useful[2])
      last = 2'd2;
    else if (useful[1])
      last = 2'd1;
    else
      last = 2'd0;
  end

  assign found = |useful;

  // End the row also where an edge that does not rise to the right is
  // already negative at the window's last pixel
  logic [2:0] edge_closed;
  logic       row_closed;

  for (genvar i = 0; i < 3; i++) begin : g_closed
    assign edge_closed[i] = edge_at[i][7][31] && (edge_sx[i][23] || edge_sx[i] == 24'd0);
  end

  assign row_closed  = |edge_closed;
  assign last_window = ({1'b0, pair_index} + 7'd3 >= {1'b0, span[6:1]}) || row_closed;
  assign tail_open   = useful[3] && !last_window;

  // Row records. A triangle covers one run of pixels in a row, so the walk
  // finds the run's first pair, follows it to its end and leaves the rest of
  // the row unread. A run that reaches the end of the window stays open into
  // the next window.
  logic       run_open;
  logic       start_record;
  logic       finish_record;
  logic       empty_row;
  logic       slot_free;
  logic       records_held;
  logic       blocked;
  logic       row_done;
  logic       more_rows;
  logic       triangle_done;

  assign start_record  = !run_open && found;
  assign finish_record = run_open ? !tail_open || !useful[0] : found && !tail_open;
  assign empty_row     = !run_open && !found && last_window;
  assign blocked       = !slot_free;
  assign row_done      = finish_record || empty_row;
  assign more_rows     = ({1'b0, row} + 7'd4 <= {1'b0, ymax});
  assign triangle_done = row_done && !more_rows;

  // Control
  logic active;
  logic load;
  logic move;
  logic next_row;
  logic next_window;

  assign active      = (state == ACTIVE);
  assign take        = step && prep_valid && (state == IDLE || (move && triangle_done));
  assign load        = take && !prep_marker;
  assign move        = step && active && !blocked;
  assign next_row    = move && row_done && more_rows;
  assign next_window = move && !row_done;
  assign eop_wait    = (state == WAIT) && !records_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      pair_index <= '0;
      row        <= '0;
      run_open   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take)
            state <= prep_marker ? WAIT : ACTIVE;
        end
        ACTIVE: begin
          if (move && triangle_done) begin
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
      end else if (next_window) begin
        pair_index <= pair_index + 6'd4;
      end

      if (load || (move && row_done))
        run_open <= 1'b0;
      else if (next_window && found)
        run_open <= 1'b1;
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
        edge_value[i] <= edge_at[i][8];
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
      plane_a_value <= plane_at[0][4];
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
        plane_b_value[k - 1] <= plane_at[k][4];
    end
  end

  always_ff @(posedge plane_row_clk) begin
    for (int k = 1; k < 5; k++)
      plane_b_row[k - 1] <= load ? prep_plane_start[k] : plane_next_row[k];
  end

  assign plane_value = {plane_b_value, plane_a_value};
  assign plane_row   = {plane_b_row, plane_a_row};

  // Record slots: the run's first pair, its values and its end. The scout
  // fills the slot at the write pointer and the walker reads from the read
  // pointer, so the scout can work up to two rows ahead.
  logic       write_slot;
  logic       read_slot;
  logic [1:0] complete;
  logic [1:0] consumed;
  logic [1:0] open_mask;
  logic       write_start;
  logic       write_end;

  assign write_start  = move && start_record;
  assign write_end    = move && finish_record;
  assign records_held = |complete;

  logic             slot_pass2     [2];
  logic [5:0]       slot_first     [2];
  logic [5:0]       slot_y         [2];
  logic [1:0]       slot_mask      [2];
  logic [16:0]      slot_bias      [2];
  logic [31:0]      slot_a_value   [2];
  logic [31:0]      slot_a_step    [2];
  logic [3:0][31:0] slot_b_value   [2];
  logic [3:0][31:0] slot_b_step    [2];
  logic [5:0]       slot_last      [2];
  logic [1:0]       slot_last_mask [2];

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic             start_clk;
    logic             start_pass2_clk;
    logic             end_clk;
    logic             pass2_q;
    logic [5:0]       first_q;
    logic [5:0]       y_q;
    logic [1:0]       mask_q;
    logic [16:0]      bias_q;
    logic [31:0]      a_value_q;
    logic [31:0]      a_step_q;
    logic [3:0][31:0] b_value_q;
    logic [3:0][31:0] b_step_q;
    logic [5:0]       last_q;
    logic [1:0]       last_mask_q;

    smr_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (write_start && write_slot == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    smr_clock_gate u_start_pass2_gate (
      .clk         (clk),
      .enable      (write_start && pass2 && write_slot == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (start_pass2_clk)
    );

    smr_clock_gate u_end_gate (
      .clk         (clk),
      .enable      (write_end && write_slot == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge start_clk) begin
      pass2_q   <= pass2;
      first_q   <= xstart + pair_index + {4'd0, first};
      y_q       <= row;
      mask_q    <= covered[first];
      bias_q    <= bias;
      a_value_q <= plane_at[0][first];
      a_step_q  <= plane_sx[0];
    end

    always_ff @(posedge start_pass2_clk) begin
      for (int k = 1; k < 5; k++) begin
        b_value_q[k - 1] <= plane_at[k][first];
        b_step_q[k - 1]  <= plane_sx[k];
      end
    end

    // An open run whose window starts uncovered ended with the window before
    always_ff @(posedge end_clk) begin
      if (run_open && !useful[0]) begin
        last_q      <= xstart + pair_index - 6'd1;
        last_mask_q <= open_mask;
      end else begin
        last_q      <= xstart + pair_index + {4'd0, last};
        last_mask_q <= covered[last];
      end
    end

    assign slot_pass2[i]     = pass2_q;
    assign slot_first[i]     = first_q;
    assign slot_y[i]         = y_q;
    assign slot_mask[i]      = mask_q;
    assign slot_bias[i]      = bias_q;
    assign slot_a_value[i]   = a_value_q;
    assign slot_a_step[i]    = a_step_q;
    assign slot_b_value[i]   = b_value_q;
    assign slot_b_step[i]    = b_step_q;
    assign slot_last[i]      = last_q;
    assign slot_last_mask[i] = last_mask_q;
  end

  assign slot_free = !complete[write_slot] || consumed[write_slot];

  always_ff @(posedge clk) begin
    if (next_window)
      open_mask <= covered[3];
  end

  // The walker's slot and the slot behind it
  logic        head;
  logic        behind;
  logic        head_pass2;
  logic [5:0]  head_first;
  logic [5:0]  head_y;
  logic [1:0]  head_mask;
  logic [31:0] head_a_value;
  logic [31:0] head_a_step;
  logic [5:0]  head_last;
  logic [1:0]  head_last_mask;
  logic [31:0] head_a_pixel1;
  logic [31:0] behind_a_value;
  logic [31:0] behind_a_step;
  logic [5:0]  behind_last;
  logic [1:0]  behind_last_mask;
  logic [31:0] behind_a_pixel1;

  assign head             = complete[read_slot];
  assign behind           = complete[!read_slot];
  assign head_pass2       = slot_pass2[read_slot];
  assign head_first       = slot_first[read_slot];
  assign head_y           = slot_y[read_slot];
  assign head_mask        = slot_mask[read_slot];
  assign head_a_value     = slot_a_value[read_slot];
  assign head_a_step      = slot_a_step[read_slot];
  assign head_last        = slot_last[read_slot];
  assign head_last_mask   = slot_last_mask[read_slot];
  assign head_a_pixel1    = head_a_value + head_a_step;
  assign behind_a_value   = slot_a_value[!read_slot];
  assign behind_a_step    = slot_a_step[!read_slot];
  assign behind_last      = slot_last[!read_slot];
  assign behind_last_mask = slot_last_mask[!read_slot];
  assign behind_a_pixel1  = behind_a_value + behind_a_step;

  // Walker: the emit register steps along the run, one pair a cycle. In
  // pass 1 the pair that ends a run also takes the next record's first
  // pixel when that record starts on the same pair of the same row. Pipe 1
  // then interpolates plane A of the other triangle, so plane A is kept per
  // pipe.
  logic             walking;
  logic             at_last;
  logic             pack_walk;
  logic             take_head;
  logic             single;
  logic             pack_take;
  logic             pack_left;
  logic             walk_clk;
  logic             walk_pass2_clk;
  logic [5:0]       emit_pair;
  logic [5:0]       emit_last;
  logic [1:0]       emit_last_mask;
  logic [31:0]      emit_a_value;
  logic [31:0]      emit_a_step;
  logic [3:0][31:0] emit_b_value;
  logic [3:0][31:0] emit_b_step;
  logic [5:0]       pair_after;

  assign walking    = emit_valid && (emit_pair != emit_last);
  assign pair_after = emit_pair + 6'd1;
  assign at_last    = walking && (pair_after == emit_last);
  assign pack_walk  = PACK && at_last && head && !emit_pass2 && !head_pass2 && head_y == emit_y
                   && head_first == emit_last && !(|(head_mask & emit_last_mask));
  assign take_head  = !walking && head;
  assign single     = (head_first == head_last);
  assign pack_take  = PACK && take_head && single && behind && !head_pass2 && !slot_pass2[!read_slot]
                   && slot_y[!read_slot] == head_y && slot_first[!read_slot] == head_first
                   && !(|(slot_mask[!read_slot] & head_mask));
  assign pack_left  = head_mask[0];

  // Slots leave as the walker takes them
  always_comb begin
    consumed = 2'b00;
    if (step && (pack_walk || take_head))
      consumed[read_slot] = 1'b1;
    if (step && pack_take)
      consumed[!read_slot] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      complete   <= 2'b00;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      if (step)
        emit_valid <= walking || head;
      for (int i = 0; i < 2; i++) begin
        if (write_end && write_slot == 1'(i))
          complete[i] <= 1'b1;
        else if (consumed[i])
          complete[i] <= 1'b0;
      end
      if (write_end)
        write_slot <= !write_slot;
      if (^consumed)
        read_slot <= !read_slot;
    end
  end

  // Step the values every cycle of a run and load the run's own fields only
  // with a record, so that neither group needs a hold
  logic load_run;
  logic run_clk;
  logic run_pass2_clk;

  assign load_run = step && (pack_walk || take_head);

  smr_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (step && (walking || head)),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  smr_clock_gate u_walk_pass2_gate (
    .clk         (clk),
    .enable      (step && (walking ? emit_pass2 : head && head_pass2)),
    .test_enable (scan_en),
    .gated_clk   (walk_pass2_clk)
  );

  smr_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (load_run),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  smr_clock_gate u_run_pass2_gate (
    .clk         (clk),
    .enable      (step && take_head && head_pass2),
    .test_enable (scan_en),
    .gated_clk   (run_pass2_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (pack_walk) begin
      emit_pair     <= pair_after;
      emit_mask     <= 2'b11;
      emit_a_value  <= emit_a_pixel1 + emit_a_step;
      emit_a_pixel1 <= head_a_pixel1;
    end else if (walking) begin
      emit_pair     <= pair_after;
      emit_mask     <= (pair_after == emit_last) ? emit_last_mask : 2'b11;
      emit_a_value  <= emit_a_pixel1 + emit_a_step;
      emit_a_pixel1 <= emit_a_pixel1 + {emit_a_step[30:0], 1'b0};
    end else begin
      emit_pair <= head_first;
      if (pack_take && pack_left) begin
        // This record has the left pixel and the one behind runs on
        emit_mask     <= 2'b11;
        emit_a_value  <= head_a_value;
        emit_a_pixel1 <= behind_a_pixel1;
      end else if (pack_take) begin
        // The record behind has the left pixel alone
        emit_mask     <= 2'b11;
        emit_a_value  <= behind_a_value;
        emit_a_pixel1 <= head_a_pixel1;
      end else begin
        emit_mask     <= head_mask;
        emit_a_value  <= head_a_value;
        emit_a_pixel1 <= head_a_pixel1;
      end
    end
  end

  always_ff @(posedge run_clk) begin
    if (pack_walk) begin
      emit_last      <= head_last;
      emit_last_mask <= head_last_mask;
      emit_a_step    <= head_a_step;
    end else begin
      emit_pass2 <= head_pass2;
      emit_y     <= head_y;
      emit_bias  <= slot_bias[read_slot];
      if (pack_take && pack_left) begin
        emit_last      <= behind_last;
        emit_last_mask <= behind_last_mask;
        emit_a_step    <= behind_a_step;
      end else begin
        emit_last      <= head_last;
        emit_last_mask <= head_last_mask;
        emit_a_step    <= head_a_step;
      end
    end
  end

  always_ff @(posedge walk_pass2_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (walking)
        emit_b_value[k] <= emit_b_value[k] + {emit_b_step[k][30:0], 1'b0};
      else
        emit_b_value[k] <= slot_b_value[read_slot][k];
    end
  end

  always_ff @(posedge run_pass2_clk) begin
    emit_b_step <= slot_b_step[read_slot];
  end

  assign emit_x     = {emit_pair, 1'b0};
  assign emit_value = {emit_b_value, emit_a_value};
  assign emit_step  = {emit_b_step, emit_a_step};

endmodule
