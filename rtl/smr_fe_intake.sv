// Front-end vertex intake

module smr_fe_intake (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          advance,

  input  logic          vtx_valid,
  input  logic [127:0]  vtx_data,
  output logic          vtx_ready,

  input  logic [215:0]  cfg_sun,
  input  logic [215:0]  cfg_cam,
  input  logic [17:0]   cfg_w_near,
  input  logic [17:0]   cfg_w_far,
  input  logic [15:0]   cfg_bias,
  input  logic [3:0]    cfg_slope_shift,
  input  logic          start_allowed,
  input  logic          tile_idle,
  output logic          start_taken,
  output logic          discard_pulse,
  output logic          config_capture,

  output logic [215:0]  sun,
  output logic [215:0]  cam,
  output logic [17:0]   w_near,
  output logic [17:0]   w_far,
  output logic [15:0]   bias,
  output logic [3:0]    slope_shift,

  output logic [4:0]    issue_token,
  output logic [53:0]   issue_vertex,
  output logic          issue_strip_start,
  output logic          issue_pass_end
);

  localparam int TOKEN_VERTEX = 0;
  localparam int TOKEN_PASS2  = 1;
  localparam int TOKEN_SECOND = 2;
  localparam int TOKEN_MARKER = 3;

  localparam logic [1:0] WAIT_START = 2'd0;
  localparam logic [1:0] IN_PASS1   = 2'd1;
  localparam logic [1:0] IN_PASS2   = 2'd2;

  // Decode the beat at the port

  logic flag_strip_start;
  logic flag_pass_end;
  logic flag_pass;
  logic flag_tile_start;

  assign flag_strip_start = vtx_data[96];
  assign flag_pass_end    = vtx_data[97];
  assign flag_pass        = vtx_data[98];
  assign flag_tile_start  = vtx_data[99];

  function automatic logic [17:0] sat18_of(input logic [31:0] value);
    logic [23:0] upper;
    upper = value[31:8];
    if (upper[23] && !(&upper[23:17]))
      sat18_of = 18'h20000;
    else if (!upper[23] && (|upper[23:17]))
      sat18_of = 18'h1ffff;
    else
      sat18_of = upper[17:0];
  endfunction

  // Realign on the accepted beat

  logic [1:0] state;
  logic       room;
  logic       accept;
  logic       fits;
  logic       push;
  logic       capture;
  logic [1:0] state_next;

  assign vtx_ready = room && ((state != WAIT_START) || (start_allowed && tile_idle));
  assign accept    = vtx_valid && vtx_ready;

  always_comb begin
    case (state)
      WAIT_START: fits = flag_tile_start && !flag_pass;
      IN_PASS1:   fits = !flag_tile_start && !flag_pass;
      default:    fits = !flag_tile_start && flag_pass;
    endcase
  end

  assign push    = accept && fits;
  assign capture = push && (state == WAIT_START);

  always_comb begin
    state_next = state;
    if (push) begin
      if (state == IN_PASS2)
        state_next = flag_pass_end ? WAIT_START : IN_PASS2;
      else
        state_next = flag_pass_end ? IN_PASS2 : IN_PASS1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= WAIT_START;
      start_taken   <= 1'b0;
      discard_pulse <= 1'b0;
    end else begin
      state         <= state_next;
      start_taken   <= capture;
      discard_pulse <= accept && !fits;
    end
  end

  // Capture the configuration at an accepted tile start
  // The transform captures the last camera row itself, beside its multiplier.

  logic config_clk;

  assign config_capture = capture;

  smr_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    sun         <= cfg_sun;
    cam         <= cfg_cam;
    w_near      <= cfg_w_near;
    w_far       <= cfg_w_far;
    bias        <= cfg_bias;
    slope_shift <= cfg_slope_shift;
  end

  // Vertex queue, two entries

  logic [56:0] entry_in;
  logic [56:0] entry0;
  logic [56:0] entry1;
  logic        write_pointer;
  logic        read_pointer;
  logic [3:0]  read_select;
  logic [1:0]  count;
  logic        pop;
  logic [1:0]  count_next;

  assign entry_in = {flag_pass, flag_pass_end, flag_strip_start || flag_tile_start,
                     sat18_of(vtx_data[95:64]), sat18_of(vtx_data[63:32]),
                     sat18_of(vtx_data[31:0])};

  logic entry0_clk;
  logic entry1_clk;

  smr_clock_gate u_gate_entry0 (
    .clk         (clk),
    .enable      (push && !write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  smr_clock_gate u_gate_entry1 (
    .clk         (clk),
    .enable      (push && write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= entry_in;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= entry_in;
  end

  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      read_select   <= '0;
      count         <= 2'd0;
      room          <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      read_select   <= {4{read_pointer ^ pop}};
      count         <= count_next;
      room          <= (count_next != 2'd2);
    end
  end

  // Issue one token a cycle: a pass-2 vertex takes two, an end of pass adds a marker

  logic [56:0] head;
  logic        head_valid;
  logic        head_pass2;
  logic        head_pass_end;
  logic        second_due;
  logic        marker_due;
  logic        marker_pass2;

  // Each quarter of the head word has a copy of the read pointer, since
  // the head fans out to the whole transform
  always_comb begin
    for (int bit_index = 0; bit_index < 57; bit_index++) begin
      head[bit_index] = read_select[bit_index / 15] ? entry1[bit_index] : entry0[bit_index];
    end
  end

  assign head_valid    = (count != 2'd0);
  assign head_pass2    = head[56];
  assign head_pass_end = head[55];

  assign issue_vertex      = head[53:0];
  assign issue_strip_start = head[54];
  assign issue_pass_end    = head_pass_end;

  always_comb begin
    issue_token = '0;
    if (marker_due) begin
      issue_token[TOKEN_MARKER] = 1'b1;
      issue_token[TOKEN_PASS2]  = marker_pass2;
    end else if (head_valid) begin
      issue_token[TOKEN_VERTEX] = 1'b1;
      issue_token[TOKEN_PASS2]  = head_pass2;
      issue_token[TOKEN_SECOND] = head_pass2 && second_due;
    end
  end

  assign pop = advance && !marker_due && head_valid && (!head_pass2 || second_due);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_due   <= 1'b0;
      marker_due   <= 1'b0;
      marker_pass2 <= 1'b0;
    end else if (advance) begin
      if (marker_due) begin
        marker_due <= 1'b0;
      end else if (head_valid) begin
        second_due <= head_pass2 && !second_due;
        if (pop && head_pass_end) begin
          marker_due   <= 1'b1;
          marker_pass2 <= head_pass2;
        end
      end
    end
  end

endmodule
