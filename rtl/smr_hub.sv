// Crossbar hub

module smr_hub (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         start_taken,
  output logic         tile_idle,
  output logic         clearing,
  output logic         busy,
  output logic         done_pulse,
  output logic [31:0]  fragments,
  output logic [31:0]  cycles,
  output logic [3:0]   lookup_open,
  input  logic [3:0]   lk_valid,
  input  logic [7:0]   lk_mask,
  input  logic [207:0] lk_footprint,
  output logic [3:0]   lk_grant,
  output logic [511:0] lk_texels,
  input  logic [3:0]   dp_valid,
  input  logic [3:0]   dp_bank,
  input  logic [35:0]  dp_addr,
  input  logic [7:0]   dp_mask,
  input  logic [127:0] dp_new,
  output logic [127:0] dp_old,
  input  logic [3:0]   wr_valid,
  input  logic [3:0]   wr_bank,
  input  logic [35:0]  wr_addr,
  input  logic [7:0]   wr_mask,
  input  logic [127:0] wr_data,
  input  logic [3:0]   lane_eop,
  output logic         tile_valid,
  output logic [63:0]  tile_data,
  output logic         tile_last,
  input  logic         tile_ready
);

  localparam logic [31:0] SHADOW_CLEAR = 32'hFFFF_FFFF;
  localparam logic [31:0] CAMERA_CLEAR = 32'hFFF0_FFF0;

  // Phase control
  logic        open;
  // Copies of pass_two: one for each depth path, one for the shadow banks
  // and one for the camera banks, so that each copy stands by its loads
  logic [5:0]  pass_two;
  logic        readout_start;
  logic        clear_shadow;
  logic        clear_camera;
  logic [8:0]  clear_address;
  logic        readout_finished;
  logic        readout_idle;
  logic [3:0]  read_valid;
  logic [3:0]  read_bank;
  logic [35:0] read_address;
  logic [7:0]  read_mask;
  logic [3:0]  store_valid;
  logic [3:0]  store_bank;
  logic [35:0] store_address;
  logic [15:0] store_mask;
  logic [127:0] store_data;

  // Reset pipeline
  // The hub's registers spread over most of the die, so its reset passes a
  // register of the hub's own and one more for each unit. No recovery path
  // then crosses the die in one cycle. The phase unit's result counters,
  // which stand by the AXI registers below the lanes, have their own.
  logic       hub_rst_n;
  logic       phase_rst_n;
  logic       count_rst_n;
  logic       lookup_rst_n;
  logic       readout_rst_n;
  logic [3:0] depth_rst_n;
  logic [7:0] shadow_rst_n;
  logic [3:0] camera_rst_n;

  smr_reset_pipe u_reset_pipe (
    .clk       (clk),
    .scan_mode (scan_mode),
    .rst_n     (rst_n),
    .rst_out_n (hub_rst_n)
  );

  smr_reset_pipe u_phase_reset (
    .clk       (clk),
    .scan_mode (scan_mode),
    .rst_n     (hub_rst_n),
    .rst_out_n (phase_rst_n)
  );

  smr_reset_pipe u_count_reset (
    .clk       (clk),
    .scan_mode (scan_mode),
    .rst_n     (hub_rst_n),
    .rst_out_n (count_rst_n)
  );

  smr_reset_pipe u_lookup_reset (
    .clk       (clk),
    .scan_mode (scan_mode),
    .rst_n     (hub_rst_n),
    .rst_out_n (lookup_rst_n)
  );

  smr_reset_pipe u_readout_reset (
    .clk       (clk),
    .scan_mode (scan_mode),
    .rst_n     (hub_rst_n),
    .rst_out_n (readout_rst_n)
  );

  for (genvar l = 0; l < 4; l++) begin : g_depth_reset
    smr_reset_pipe u_pipe (
      .clk       (clk),
      .scan_mode (scan_mode),
      .rst_n     (hub_rst_n),
      .rst_out_n (depth_rst_n[l])
    );
  end

  for (genvar b = 0; b < 8; b++) begin : g_shadow_reset
    smr_reset_pipe u_pipe (
      .clk       (clk),
      .scan_mode (scan_mode),
      .rst_n     (hub_rst_n),
      .rst_out_n (shadow_rst_n[b])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_camera_reset
    smr_reset_pipe u_pipe (
      .clk       (clk),
      .scan_mode (scan_mode),
      .rst_n     (hub_rst_n),
      .rst_out_n (camera_rst_n[b])
    );
  end

  smr_hub_phase u_phase (
    .clk              (clk),
    .rst_n            (phase_rst_n),
    .count_rst_n      (count_rst_n),
    .scan_en          (scan_en),
    .start_taken      (start_taken),
    .lane_eop         (lane_eop),
    .depth_valid      (read_valid),
    .depth_mask       (read_mask),
    .write_valid      (store_valid),
    .readout_finished (readout_finished),
    .readout_idle     (readout_idle),
    .lookup_open      (open),
    .pass_two         (pass_two),
    .readout_start    (readout_start),
    .clear_shadow     (clear_shadow),
    .clear_camera     (clear_camera),
    .clear_address    (clear_address),
    .tile_idle        (tile_idle),
    .clearing         (clearing),
    .busy             (busy),
    .done_pulse       (done_pulse),
    .fragments        (fragments),
    .cycles           (cycles)
  );

  assign lookup_open = {4{open}};

  // Bank data at cycle 4
  logic [31:0] shadow_data0 [8];
  logic [31:0] shadow_data1 [8];
  logic [7:0]  shadow_port  [8];
  logic [31:0] camera_data0 [4];
  logic [31:0] camera_data1 [4];

  // Lookups
  logic [511:0] lookup_data;
  logic [63:0]  lookup_port;
  logic [63:0]  word_active;
  logic [575:0] word_address;
  logic [223:0] word_same;
  logic [19:0]  grant_terms;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      lookup_data[64*b +: 64] = {shadow_data1[b], shadow_data0[b]};
      lookup_port[8*b +: 8] = shadow_port[b];
    end
  end

  smr_hub_lookup u_lookup (
    .clk            (clk),
    .rst_n          (lookup_rst_n),
    .scan_en        (scan_en),
    .open           (open),
    .lk_valid       (lk_valid),
    .lk_mask        (lk_mask),
    .lk_footprint   (lk_footprint),
    .lk_grant       (lk_grant),
    .lk_texels      (lk_texels),
    .word_active    (word_active),
    .word_address   (word_address),
    .word_same      (word_same),
    .grant_terms    (grant_terms),
    .bank_data      (lookup_data),
    .bank_word_port (lookup_port)
  );

  // Depth paths
  for (genvar l = 0; l < 4; l++) begin : g_depth
    smr_hub_depth u_depth (
      .clk            (clk),
      .rst_n          (depth_rst_n[l]),
      .scan_en        (scan_en),
      .pass_two       (pass_two[l]),
      .dp_valid       (dp_valid[l]),
      .dp_bank        (dp_bank[l]),
      .dp_addr        (dp_addr[9*l +: 9]),
      .dp_mask        (dp_mask[2*l +: 2]),
      .dp_new         (dp_new[32*l +: 32]),
      .wr_valid       (wr_valid[l]),
      .wr_bank        (wr_bank[l]),
      .wr_addr        (wr_addr[9*l +: 9]),
      .wr_mask        (wr_mask[2*l +: 2]),
      .wr_data        (wr_data[32*l +: 32]),
      .read_valid     (read_valid[l]),
      .read_bank      (read_bank[l]),
      .read_address   (read_address[9*l +: 9]),
      .read_mask      (read_mask[2*l +: 2]),
      .store_valid    (store_valid[l]),
      .store_bank     (store_bank[l]),
      .store_address  (store_address[9*l +: 9]),
      .store_mask     (store_mask[4*l +: 4]),
      .store_data     (store_data[32*l +: 32]),
      .stored_shadow0 (shadow_data1[2*l]),
      .stored_shadow1 (shadow_data1[2*l + 1]),
      .stored_camera  (camera_data1[l]),
      .dp_old         (dp_old[32*l +: 32])
    );
  end

  // Read-out
  logic [3:0]   readout_enable0;
  logic [3:0]   readout_write0;
  logic [35:0]  readout_address0;
  logic [3:0]   readout_enable1;
  logic [35:0]  readout_address1;
  logic [255:0] readout_data;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      readout_data[64*c +: 64] = {camera_data1[c], camera_data0[c]};
    end
  end

  smr_readout u_readout (
    .clk           (clk),
    .rst_n         (readout_rst_n),
    .scan_en       (scan_en),
    .start         (readout_start),
    .port0_enable  (readout_enable0),
    .port0_write   (readout_write0),
    .port0_address (readout_address0),
    .port1_enable  (readout_enable1),
    .port1_address (readout_address1),
    .camera_data   (readout_data),
    .tile_valid    (tile_valid),
    .tile_data     (tile_data),
    .tile_last     (tile_last),
    .tile_ready    (tile_ready),
    .finished      (readout_finished),
    .idle          (readout_idle)
  );

  // Shadow banks: clear writes on port 0, pass-1 depth reads on port 1 and
  // writes on port 0, pass-2 lookups on both ports
  for (genvar b = 0; b < 8; b++) begin : g_shadow
    logic        enable0;
    logic        write0;
    logic [3:0]  mask0;
    logic [8:0]  address0;
    logic [31:0] data0;
    logic        enable1;
    logic        depth_write;

    assign depth_write = ~pass_two[4] & store_valid[b/2] & (store_bank[b/2] == 1'(b % 2));
    assign enable0 = clear_shadow | depth_write;
    assign write0 = 1'b1;
    assign mask0 = clear_shadow ? 4'hF : store_mask[4*(b/2) +: 4];
    assign address0 = clear_shadow ? clear_address : store_address[9*(b/2) +: 9];
    assign data0 = clear_shadow ? SHADOW_CLEAR : store_data[32*(b/2) +: 32];
    assign enable1 = ~pass_two[4] & read_valid[b/2] & (read_bank[b/2] == 1'(b % 2));
  end

  smr_bank #(
    .LOOKUP (1'b1)
  ) u_shadow0 (
    .clk             (clk),
    .rst_n           (shadow_rst_n[0]),
    .scan_en         (scan_en),
    .port0_enable    (g_shadow[0].enable0),
    .port0_write     (g_shadow[0].write0),
    .port0_mask      (g_shadow[0].mask0),
    .port0_address   (g_shadow[0].address0),
    .port0_data      (g_shadow[0].data0),
    .port1_enable    (g_shadow[0].enable1),
    .port1_address   (read_address[0 +: 9]),
    .lookup_enable   (pass_two[4]),
    .word_active     (word_active[0 +: 8]),
    .word_address    (word_address[0 +: 72]),
    .word_same       (word_same[0 +: 28]),
    .grant_terms     (grant_terms),
    .port0_read_data (shadow_data0[0]),
    .port1_read_data (shadow_data1[0]),
    .word_port       (shadow_port[0])
  );

  smr_bank #(
    .LOOKUP (1'b1)
  ) u_shadow1 (
    .clk             (clk),
    .rst_n           (shadow_rst_n[1]),
    .scan_en         (scan_en),
    .port0_enable    (g_shadow[1].enable0),
    .port0_write     (g_shadow[1].write0),
    .port0_mask      (g_shadow[1].mask0),
    .port0_address   (g_shadow[1].address0),
    .port0_data      (g_shadow[1].data0),
    .port1_enable    (g_shadow[1].enable1),
    .port1_address   (read_address[0 +: 9]),
    .lookup_enable   (pass_two[4]),
    .word_active     (word_active[8 +: 8]),
    .word_address    (word_address[72 +: 72]),
    .word_same       (word_same[28 +: 28]),
    .grant_terms     (grant_terms),
    .port0_read_data (shadow_data0[1]),
    .port1_read_data (shadow_data1[1]),
    .word_port       (shadow_port[1])
  );

  smr_bank #(
    .LOOKUP (1'b1)
  ) u_shadow2 (
    .clk             (clk),
    .rst_n           (shadow_rst_n[2]),
    .scan_en         (scan_en),
    .port0_enable    (g_shadow[2].enable0),
    .port0_write     (g_shadow[2].write0),
    .port0_mask      (g_shadow[2].mask0),
    .port0_address   (g_shadow[2].address0),
    .port0_data      (g_shadow[2].data0),
    .port1_enable    (g_shadow[2].enable1),
    .port1_address   (read_address[9 +: 9]),
    .lookup_enable   (pass_two[4]),
    .word_active     (word_active[16 +: 8]),
    .word_address    (word_address[144 +: 72]),
    .word_same       (word_same[56 +: 28]),
    .grant_terms     (grant_terms),
    .port0_read_data (shadow_data0[2]),
    .port1_read_data (shadow_data1[2]),
    .word_port       (shadow_port[2])
  );

  smr_bank #(
    .LOOKUP (1'b1)
  ) u_shadow3 (
    .clk             (clk),
    .rst_n           (shadow_rst_n[3]),
    .scan_en         (scan_en),
    .port0_enable    (g_shadow[3].enable0),
    .port0_write     (g_shadow[3].write0),
    .port0_mask      (g_shadow[3].mask0),
    .port0_address   (g_shadow[3].address0),
    .port0_data      (g_shadow[3].data0),
    .port1_enable    (g_shadow[3].enable1),
    .port1_address   (read_address[9 +: 9]),
    .lookup_enable   (pass_two[4]),
    .word_active     (word_active[24 +: 8]),
    .word_address    (word_address[216 +: 72]),
    .word_same       (word_same[84 +: 28]),
    .grant_terms     (grant_terms),
    .port0_read_data (shadow_data0[3]),
    .port1_read_data (shadow_data1[3]),
    .word_port       (shadow_port[3])
  );

  smr_bank #(
    .LOOKUP (1'b1)
  ) u_shadow4 (
    .clk             (clk),
    .rst_n           (shadow_rst_n[4]),
    .scan_en         (scan_en),
    .port0_enable    (g_shadow[4].enable0),
    .port0_write     (g_shadow[4].write0),
    .port0_mask      (g_shadow[4].mask0),
    .port0_address   (g_shadow[4].address0),
    .port0_data      (g_shadow[4].data0),
    .port1_enable    (g_shadow[4].enable1),
    .port1_address   (read_address[18 +: 9]),
    .lookup_enable   (pass_two[4]),
    .word_active     (word_active[32 +: 8]),
    .word_address    (word_address[288 +: 72]),
    .word_same       (word_same[112 +: 28]),
    .grant_terms     (grant_terms),
    .port0_read_data (shadow_data0[4]),
    .port1_read_data (shadow_data1[4]),
    .word_port       (shadow_port[4])
  );

  smr_bank #(
    .LOOKUP (1'b1)
  ) u_shadow5 (
    .clk             (clk),
    .rst_n           (shadow_rst_n[5]),
    .scan_en         (scan_en),
    .port0_enable    (g_shadow[5].enable0),
    .port0_write     (g_shadow[5].write0),
    .port0_mask      (g_shadow[5].mask0),
    .port0_address   (g_shadow[5].address0),
    .port0_data      (g_shadow[5].data0),
    .port1_enable    (g_shadow[5].enable1),
    .port1_address   (read_address[18 +: 9]),
    .lookup_enable   (pass_two[4]),
    .word_active     (word_active[40 +: 8]),
    .word_address    (word_address[360 +: 72]),
    .word_same       (word_same[140 +: 28]),
    .grant_terms     (grant_terms),
    .port0_read_data (shadow_data0[5]),
    .port1_read_data (shadow_data1[5]),
    .word_port       (shadow_port[5])
  );

  smr_bank #(
    .LOOKUP (1'b1)
  ) u_shadow6 (
    .clk             (clk),
    .rst_n           (shadow_rst_n[6]),
    .scan_en         (scan_en),
    .port0_enable    (g_shadow[6].enable0),
    .port0_write     (g_shadow[6].write0),
    .port0_mask      (g_shadow[6].mask0),
    .port0_address   (g_shadow[6].address0),
    .port0_data      (g_shadow[6].data0),
    .port1_enable    (g_shadow[6].enable1),
    .port1_address   (read_address[27 +: 9]),
    .lookup_enable   (pass_two[4]),
    .word_active     (word_active[48 +: 8]),
    .word_address    (word_address[432 +: 72]),
    .word_same       (word_same[168 +: 28]),
    .grant_terms     (grant_terms),
    .port0_read_data (shadow_data0[6]),
    .port1_read_data (shadow_data1[6]),
    .word_port       (shadow_port[6])
  );

  smr_bank #(
    .LOOKUP (1'b1)
  ) u_shadow7 (
    .clk             (clk),
    .rst_n           (shadow_rst_n[7]),
    .scan_en         (scan_en),
    .port0_enable    (g_shadow[7].enable0),
    .port0_write     (g_shadow[7].write0),
    .port0_mask      (g_shadow[7].mask0),
    .port0_address   (g_shadow[7].address0),
    .port0_data      (g_shadow[7].data0),
    .port1_enable    (g_shadow[7].enable1),
    .port1_address   (read_address[27 +: 9]),
    .lookup_enable   (pass_two[4]),
    .word_active     (word_active[56 +: 8]),
    .word_address    (word_address[504 +: 72]),
    .word_same       (word_same[196 +: 28]),
    .grant_terms     (grant_terms),
    .port0_read_data (shadow_data0[7]),
    .port1_read_data (shadow_data1[7]),
    .word_port       (shadow_port[7])
  );

  // Camera banks: clear writes on port 0, pass-2 depth reads on port 1 and
  // writes on port 0, read-out on both ports with clear writes on port 0
  for (genvar c = 0; c < 4; c++) begin : g_camera
    logic        enable0;
    logic        write0;
    logic [3:0]  mask0;
    logic [8:0]  address0;
    logic [31:0] data0;
    logic        enable1;
    logic [8:0]  address1;
    logic        depth_write;
    logic        depth_read;

    assign depth_write = pass_two[5] & store_valid[c];
    assign depth_read = pass_two[5] & read_valid[c];
    assign enable0 = clear_camera | readout_enable0[c] | depth_write;
    assign write0 = clear_camera | readout_write0[c] | depth_write;
    assign mask0 = depth_write ? store_mask[4*c +: 4] : 4'hF;
    assign address0 = clear_camera ? clear_address
                    : readout_enable0[c] ? readout_address0[9*c +: 9]
                    : store_address[9*c +: 9];
    assign data0 = depth_write ? store_data[32*c +: 32] : CAMERA_CLEAR;
    assign enable1 = readout_enable1[c] | depth_read;
    assign address1 = readout_enable1[c] ? readout_address1[9*c +: 9] : read_address[9*c +: 9];
  end

  smr_bank #(
    .LOOKUP (1'b0)
  ) u_camera0 (
    .clk             (clk),
    .rst_n           (camera_rst_n[0]),
    .scan_en         (scan_en),
    .port0_enable    (g_camera[0].enable0),
    .port0_write     (g_camera[0].write0),
    .port0_mask      (g_camera[0].mask0),
    .port0_address   (g_camera[0].address0),
    .port0_data      (g_camera[0].data0),
    .port1_enable    (g_camera[0].enable1),
    .port1_address   (g_camera[0].address1),
    .lookup_enable   (1'b0),
    .word_active     (8'd0),
    .word_address    (72'd0),
    .word_same       (28'd0),
    .grant_terms     (20'd0),
    .port0_read_data (camera_data0[0]),
    .port1_read_data (camera_data1[0]),
    .word_port       ()
  );

  smr_bank #(
    .LOOKUP (1'b0)
  ) u_camera1 (
    .clk             (clk),
    .rst_n           (camera_rst_n[1]),
    .scan_en         (scan_en),
    .port0_enable    (g_camera[1].enable0),
    .port0_write     (g_camera[1].write0),
    .port0_mask      (g_camera[1].mask0),
    .port0_address   (g_camera[1].address0),
    .port0_data      (g_camera[1].data0),
    .port1_enable    (g_camera[1].enable1),
    .port1_address   (g_camera[1].address1),
    .lookup_enable   (1'b0),
    .word_active     (8'd0),
    .word_address    (72'd0),
    .word_same       (28'd0),
    .grant_terms     (20'd0),
    .port0_read_data (camera_data0[1]),
    .port1_read_data (camera_data1[1]),
    .word_port       ()
  );

  smr_bank #(
    .LOOKUP (1'b0)
  ) u_camera2 (
    .clk             (clk),
    .rst_n           (camera_rst_n[2]),
    .scan_en         (scan_en),
    .port0_enable    (g_camera[2].enable0),
    .port0_write     (g_camera[2].write0),
    .port0_mask      (g_camera[2].mask0),
    .port0_address   (g_camera[2].address0),
    .port0_data      (g_camera[2].data0),
    .port1_enable    (g_camera[2].enable1),
    .port1_address   (g_camera[2].address1),
    .lookup_enable   (1'b0),
    .word_active     (8'd0),
    .word_address    (72'd0),
    .word_same       (28'd0),
    .grant_terms     (20'd0),
    .port0_read_data (camera_data0[2]),
    .port1_read_data (camera_data1[2]),
    .word_port       ()
  );

  smr_bank #(
    .LOOKUP (1'b0)
  ) u_camera3 (
    .clk             (clk),
    .rst_n           (camera_rst_n[3]),
    .scan_en         (scan_en),
    .port0_enable    (g_camera[3].enable0),
    .port0_write     (g_camera[3].write0),
    .port0_mask      (g_camera[3].mask0),
    .port0_address   (g_camera[3].address0),
    .port0_data      (g_camera[3].data0),
    .port1_enable    (g_camera[3].enable1),
    .port1_address   (g_camera[3].address1),
    .lookup_enable   (1'b0),
    .word_active     (8'd0),
    .word_address    (72'd0),
    .word_same       (28'd0),
    .grant_terms     (20'd0),
    .port0_read_data (camera_data0[3]),
    .port1_read_data (camera_data1[3]),
    .word_port       ()
  );

endmodule
