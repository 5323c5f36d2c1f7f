// Front end: vertex intake, transform, triangle setup and broadcast

module smr_front_end #(
  parameter int COPIES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          vtx_valid,
  input  logic [127:0]  vtx_data,
  output logic          vtx_ready,

  input  logic [215:0]  cfg_sun,
  input  logic [287:0]  cfg_cam,
  input  logic [17:0]   cfg_w_near,
  input  logic [17:0]   cfg_w_far,
  input  logic [15:0]   cfg_bias,
  input  logic [3:0]    cfg_slope_shift,
  input  logic          start_allowed,
  input  logic          tile_idle,
  output logic          start_taken,
  output logic          discard_pulse,

  output logic [15:0]   lane_bias,
  output logic [30:0]   lane_q_min,
  output logic [30:0]   lane_q_max,

  output logic [COPIES-1:0]     bcast_valid,
  output logic [2*COPIES-1:0]   bcast_kind,
  output logic [384*COPIES-1:0] bcast_data,
  input  logic                  bcast_ready
);

  logic advance;

  // Intake and configuration

  logic [215:0] sun;
  logic [215:0] cam;
  logic         config_capture;
  logic [17:0]  w_near;
  logic [17:0]  w_far;
  logic [3:0]   slope_shift;
  logic [4:0]   issue_token;
  logic [53:0]  issue_vertex;
  logic         issue_strip_start;
  logic         issue_pass_end;

  smr_fe_intake u_intake (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .vtx_valid         (vtx_valid),
    .vtx_data          (vtx_data),
    .vtx_ready         (vtx_ready),
    .cfg_sun           (cfg_sun),
    .cfg_cam           (cfg_cam[215:0]),
    .cfg_w_near        (cfg_w_near),
    .cfg_w_far         (cfg_w_far),
    .cfg_bias          (cfg_bias),
    .cfg_slope_shift   (cfg_slope_shift),
    .start_allowed     (start_allowed),
    .tile_idle         (tile_idle),
    .start_taken       (start_taken),
    .discard_pulse     (discard_pulse),
    .config_capture    (config_capture),
    .sun               (sun),
    .cam               (cam),
    .w_near            (w_near),
    .w_far             (w_far),
    .bias              (lane_bias),
    .slope_shift       (slope_shift),
    .issue_token       (issue_token),
    .issue_vertex      (issue_vertex),
    .issue_strip_start (issue_strip_start),
    .issue_pass_end    (issue_pass_end)
  );

  // Vertex transform

  logic [4:0]   vertex_token;
  logic         vertex_strip_start;
  logic         vertex_pass_end;
  logic [105:0] vertex_data;
  logic [4:0]   next_token;
  logic         next_strip_start;

  smr_fe_transform u_transform (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .sun                (sun),
    .cam                (cam),
    .cfg_cam_w          (cfg_cam[287:216]),
    .config_capture     (config_capture),
    .w_near             (w_near),
    .w_far              (w_far),
    .start_taken        (start_taken),
    .issue_token        (issue_token),
    .issue_vertex       (issue_vertex),
    .issue_strip_start  (issue_strip_start),
    .issue_pass_end     (issue_pass_end),
    .vertex_token       (vertex_token),
    .vertex_strip_start (vertex_strip_start),
    .vertex_pass_end    (vertex_pass_end),
    .vertex_data        (vertex_data),
    .next_token         (next_token),
    .next_strip_start   (next_strip_start),
    .q_min              (lane_q_min),
    .q_max              (lane_q_max)
  );

  // Strip assembly

  logic [4:0]   triangle_token;
  logic [7:0]   triangle_second;
  logic         triangle_pass2;
  logic [105:0] triangle_vertex0;
  logic [105:0] triangle_vertex1;
  logic [105:0] triangle_vertex2;

  smr_fe_strip u_strip (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .vertex_token       (vertex_token),
    .vertex_strip_start (vertex_strip_start),
    .vertex_pass_end    (vertex_pass_end),
    .vertex_data        (vertex_data),
    .next_token         (next_token),
    .next_strip_start   (next_strip_start),
    .triangle_token     (triangle_token),
    .triangle_second    (triangle_second),
    .triangle_pass2     (triangle_pass2),
    .triangle_vertex0   (triangle_vertex0),
    .triangle_vertex1   (triangle_vertex1),
    .triangle_vertex2   (triangle_vertex2)
  );

  // Triangle setup

  logic [4:0]   final_token;
  logic [25:0]  final_box;
  logic [95:0]  final_edge_value;
  logic [89:0]  final_edge_step;
  logic [31:0]  final_base_low;
  logic [31:0]  final_base_high;
  logic [15:0]  final_slope;
  logic [23:0]  final_z_base;
  logic [159:0] final_corner_part;
  logic [159:0] final_step;

  smr_fe_setup u_setup (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .slope_shift       (slope_shift),
    .triangle_token    (triangle_token),
    .triangle_second   (triangle_second),
    .triangle_pass2    (triangle_pass2),
    .triangle_vertex0  (triangle_vertex0),
    .triangle_vertex1  (triangle_vertex1),
    .triangle_vertex2  (triangle_vertex2),
    .final_token       (final_token),
    .final_box         (final_box),
    .final_edge_value  (final_edge_value),
    .final_edge_step   (final_edge_step),
    .final_base_low    (final_base_low),
    .final_base_high   (final_base_high),
    .final_slope       (final_slope),
    .final_z_base      (final_z_base),
    .final_corner_part (final_corner_part),
    .final_step        (final_step)
  );

  // Broadcast

  smr_fe_broadcast #(
    .COPIES (COPIES)
  ) u_broadcast (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .final_token       (final_token),
    .final_box         (final_box),
    .final_edge_value  (final_edge_value),
    .final_edge_step   (final_edge_step),
    .final_base_low    (final_base_low),
    .final_base_high   (final_base_high),
    .final_slope       (final_slope),
    .final_z_base      (final_z_base),
    .final_corner_part (final_corner_part),
    .final_step        (final_step),
    .bcast_valid       (bcast_valid),
    .bcast_kind        (bcast_kind),
    .bcast_data        (bcast_data),
    .bcast_ready       (bcast_ready)
  );

endmodule
