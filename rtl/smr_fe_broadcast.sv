// Front-end triangle broadcast

module smr_fe_broadcast #(
  parameter int COPIES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         advance,

  input  logic [4:0]   final_token,
  input  logic [25:0]  final_box,
  input  logic [95:0]  final_edge_value,
  input  logic [89:0]  final_edge_step,
  input  logic [31:0]  final_base_low,
  input  logic [31:0]  final_base_high,
  input  logic [15:0]  final_slope,
  input  logic [23:0]  final_z_base,
  input  logic [159:0] final_corner_part,
  input  logic [159:0] final_step,

  output logic [COPIES-1:0]     bcast_valid,
  output logic [2*COPIES-1:0]   bcast_kind,
  output logic [384*COPIES-1:0] bcast_data,
  input  logic                  bcast_ready
);

  localparam int TOKEN_VERTEX = 0;
  localparam int TOKEN_PASS2  = 1;
  localparam int TOKEN_SECOND = 2;
  localparam int TOKEN_MARKER = 3;
  localparam int TOKEN_KEEP   = 4;

  // Every stage of the front end moves only when the beat register can take a new beat.
  // The copies load together, so the valid bit of copy 0 stands for all of them.

  assign advance = !bcast_valid[0] || bcast_ready;

  logic first_pass;
  logic first_part;
  logic second_part;
  logic marker;

  assign first_pass  = final_token[TOKEN_VERTEX] && !final_token[TOKEN_PASS2];
  assign first_part  = final_token[TOKEN_VERTEX] && final_token[TOKEN_PASS2] && !final_token[TOKEN_SECOND];
  assign second_part = final_token[TOKEN_VERTEX] && final_token[TOKEN_SECOND];
  assign marker      = final_token[TOKEN_MARKER];

  logic [31:0] part [0:4];
  logic [31:0] step [0:4];

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      part[lane] = final_corner_part[32 * lane +: 32];
      step[lane] = final_step[32 * lane +: 32];
    end
  end

  // Held from slot A for the second beat: the second plane and half of the z plane

  logic [95:0] held_plane;
  logic [31:0] held_z_part;
  logic [31:0] held_z_step;
  logic        held_keep;

  // Plane values at the corner pixel

  logic [31:0] value_low;
  logic [31:0] value_high;
  logic [31:0] value_z;

  assign value_low  = final_base_low + part[0] + part[1];
  assign value_high = final_base_high + part[2] + part[3];
  assign value_z    = {8'd0, final_z_base} + held_z_part + part[4];

  // Assemble the beats

  function automatic logic [23:0] step24(input logic [14:0] value);
    step24 = {value[14], value[14], value[14], value[14], value[14], value, 4'd0};
  endfunction

  logic [239:0] edges;

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      edges[80 * index +: 80] = {step24(final_edge_step[30 * index + 15 +: 15]),
                                 step24(final_edge_step[30 * index +: 15]),
                                 final_edge_value[32 * index +: 32]};
    end
  end

  logic [383:0] data_next;
  logic [1:0]   kind_next;
  logic         valid_next;

  always_comb begin
    data_next  = '0;
    kind_next  = 2'd3;
    valid_next = 1'b0;
    if (marker) begin
      data_next[0] = final_token[TOKEN_PASS2];
      valid_next   = 1'b1;
    end else if (second_part) begin
      data_next  = {step[4], held_z_step, value_z, held_plane, step[3], step[2], value_high,
                    step[1], step[0], value_low};
      kind_next  = 2'd2;
      valid_next = held_keep;
    end else begin
      data_next  = {6'd0, final_slope, step[1], step[0], value_low, edges, final_box};
      kind_next  = first_part ? 2'd1 : 2'd0;
      valid_next = (first_pass || first_part) && final_token[TOKEN_KEEP];
    end
  end

  logic held_clk;

  smr_clock_gate u_gate_held (
    .clk         (clk),
    .enable      (advance && first_part),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_plane  <= {step[3], step[2], value_high};
    held_z_part <= part[4];
    held_z_step <= step[4];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held_keep <= 1'b0;
    else if (advance && first_part)
      held_keep <= final_token[TOKEN_KEEP];
  end

  // Beat register, one copy a lane

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic         beat_valid;
    logic [1:0]   beat_kind;
    logic [383:0] beat_data;
    logic         beat_clk;

    // The copies are always equal, and synthesis would join them. Keep them
    // apart, so that each copy is placed beside its lane and drives only
    // that lane's pins.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        beat_valid <= 1'b0;
      else if (advance)
        beat_valid <= valid_next;
    end

    smr_clock_gate u_gate_beat (
      .clk         (clk),
      .enable      (advance && valid_next),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    (* keep *)
    always_ff @(posedge beat_clk) begin
      beat_kind <= kind_next;
      beat_data <= data_next;
    end

    assign bcast_valid[copy]             = beat_valid;
    assign bcast_kind[2 * copy +: 2]     = beat_kind;
    assign bcast_data[384 * copy +: 384] = beat_data;
  end

endmodule
