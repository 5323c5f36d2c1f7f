// Verden-SMR top level

module smr_top
  import smr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        axi_rst_n,

  // vertex stream
  input  logic                        vtx_valid,
  output logic                        vtx_ready,
  input  logic [VERTEX_WIDTH-1:0]     vtx_data,

  // tile stream
  output logic                        tile_valid,
  input  logic                        tile_ready,
  output logic [TILE_WIDTH-1:0]       tile_data,
  output logic                        tile_last,

  // AXI4-Lite slave
  input  logic                        s_axi_awvalid,
  output logic                        s_axi_awready,
  input  logic [AXI_ADDR_WIDTH-1:0]   s_axi_awaddr,
  input  logic                        s_axi_wvalid,
  output logic                        s_axi_wready,
  input  logic [AXI_DATA_WIDTH-1:0]   s_axi_wdata,
  input  logic [AXI_STRB_WIDTH-1:0]   s_axi_wstrb,
  output logic                        s_axi_bvalid,
  input  logic                        s_axi_bready,
  output logic [1:0]                  s_axi_bresp,
  input  logic                        s_axi_arvalid,
  output logic                        s_axi_arready,
  input  logic [AXI_ADDR_WIDTH-1:0]   s_axi_araddr,
  output logic                        s_axi_rvalid,
  input  logic                        s_axi_rready,
  output logic [AXI_DATA_WIDTH-1:0]   s_axi_rdata,
  output logic [1:0]                  s_axi_rresp,

  output logic                        irq,
  output logic                        axi_phase,

  // test
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // Clocks and resets

  logic core_rst_n;
  logic axi_rst_sync_n;
  logic axi_clk;

  smr_clock_reset u_clock_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .core_rst_n     (core_rst_n),
    .axi_rst_sync_n (axi_rst_sync_n),
    .axi_clk        (axi_clk),
    .axi_phase      (axi_phase)
  );

  // Register file

  logic                               go;
  logic                               done;
  logic                               busy;
  logic                               clearing;
  logic [DISCARDS_WIDTH-1:0]          discards;
  logic [COUNT_WIDTH-1:0]             fragments;
  logic [COUNT_WIDTH-1:0]             cycles;
  logic                               go_set;
  logic                               done_clear;
  logic                               irq_en;
  logic [SUN_ENTRIES*MATRIX_WIDTH-1:0] cfg_sun;
  logic [CAM_ENTRIES*MATRIX_WIDTH-1:0] cfg_cam;
  logic [W_WIDTH-1:0]                 cfg_w_near;
  logic [W_WIDTH-1:0]                 cfg_w_far;
  logic [BIAS_WIDTH-1:0]              cfg_bias;
  logic [SLOPE_WIDTH-1:0]             cfg_slope_shift;

  smr_axi_regs u_axi_regs (
    .axi_clk         (axi_clk),
    .rst_n           (axi_rst_sync_n),
    .scan_en         (scan_en),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .core_rst_n      (core_rst_n),
    .go              (go),
    .done            (done),
    .busy            (busy),
    .clearing        (clearing),
    .discards        (discards),
    .fragments       (fragments),
    .cycles          (cycles),
    .go_set          (go_set),
    .done_clear      (done_clear),
    .irq_en          (irq_en),
    .cfg_sun         (cfg_sun),
    .cfg_cam         (cfg_cam),
    .cfg_w_near      (cfg_w_near),
    .cfg_w_far       (cfg_w_far),
    .cfg_bias        (cfg_bias),
    .cfg_slope_shift (cfg_slope_shift)
  );

  // Core-domain control

  logic start_allowed;
  logic start_taken;
  logic discard_pulse;
  logic done_pulse;

  smr_control u_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .axi_rst_sync_n (axi_rst_sync_n),
    .scan_en        (scan_en),
    .axi_phase_q    (axi_phase),
    .start_taken    (start_taken),
    .discard_pulse  (discard_pulse),
    .done_pulse     (done_pulse),
    .go_set         (go_set),
    .done_clear     (done_clear),
    .irq_en         (irq_en),
    .go             (go),
    .done           (done),
    .discards       (discards),
    .start_allowed  (start_allowed),
    .irq            (irq)
  );

  // Reset pipelines
  // The front end and each lane take the core reset through a register of
  // their own, so the reset's wide fan-out leaves the clock and reset unit
  // as a few short register paths.
  logic             front_end_rst_n;
  logic [LANES-1:0] lane_rst_n;

  smr_reset_pipe u_front_end_reset (
    .clk       (clk),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n),
    .rst_out_n (front_end_rst_n)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane_reset
    smr_reset_pipe u_pipe (
      .clk       (clk),
      .scan_mode (scan_mode),
      .rst_n     (core_rst_n),
      .rst_out_n (lane_rst_n[l])
    );
  end

  // Front end

  logic                         tile_idle;
  logic [BIAS_WIDTH-1:0]        lane_bias;
  logic [Q_WIDTH-1:0]           lane_q_min;
  logic [Q_WIDTH-1:0]           lane_q_max;
  logic [LANES-1:0]                   bcast_valid;
  logic [LANES*BCAST_KIND_WIDTH-1:0]  bcast_kind;
  logic [LANES*BCAST_WIDTH-1:0]       bcast_data;
  logic                               bcast_ready;

  smr_front_end #(
    .COPIES (LANES)
  ) u_front_end (
    .clk             (clk),
    .rst_n           (front_end_rst_n),
    .scan_en         (scan_en),
    .vtx_valid       (vtx_valid),
    .vtx_data        (vtx_data),
    .vtx_ready       (vtx_ready),
    .cfg_sun         (cfg_sun),
    .cfg_cam         (cfg_cam),
    .cfg_w_near      (cfg_w_near),
    .cfg_w_far       (cfg_w_far),
    .cfg_bias        (cfg_bias),
    .cfg_slope_shift (cfg_slope_shift),
    .start_allowed   (start_allowed),
    .tile_idle       (tile_idle),
    .start_taken     (start_taken),
    .discard_pulse   (discard_pulse),
    .lane_bias       (lane_bias),
    .lane_q_min      (lane_q_min),
    .lane_q_max      (lane_q_max),
    .bcast_valid     (bcast_valid),
    .bcast_kind      (bcast_kind),
    .bcast_data      (bcast_data),
    .bcast_ready     (bcast_ready)
  );

  // Lanes

  logic [LANES-1:0]                   lane_bcast_ready;
  logic [LANES-1:0]                   lookup_open;
  logic [LANES-1:0]                   lk_valid;
  logic [LANES*LK_MASK_WIDTH-1:0]     lk_mask;
  logic [LANES*LK_FOOT_WIDTH-1:0]     lk_footprint;
  logic [LANES-1:0]                   lk_grant;
  logic [LANES*LK_TEXELS_WIDTH-1:0]   lk_texels;
  logic [LANES-1:0]                   dp_valid;
  logic [LANES-1:0]                   dp_bank;
  logic [LANES*BANK_ADDR_WIDTH-1:0]   dp_addr;
  logic [LANES*DP_MASK_WIDTH-1:0]     dp_mask;
  logic [LANES*WORD_WIDTH-1:0]        dp_new;
  logic [LANES*WORD_WIDTH-1:0]        dp_old;
  logic [LANES-1:0]                   wr_valid;
  logic [LANES-1:0]                   wr_bank;
  logic [LANES*BANK_ADDR_WIDTH-1:0]   wr_addr;
  logic [LANES*DP_MASK_WIDTH-1:0]     wr_mask;
  logic [LANES*WORD_WIDTH-1:0]        wr_data;
  logic [LANES-1:0]                   lane_eop;

  // Move a broadcast beat only when every lane can take it
  assign bcast_ready = &lane_bcast_ready;

  // Offer each beat to the lanes only when all four can take it, so a lane
  // that is ready early never takes the same beat twice. Each lane takes
  // its own copy of the beat register.
  logic [LANES-1:0] lane_bcast_valid;
  assign lane_bcast_valid = bcast_valid & {LANES{bcast_ready}};

  smr_lane u_lane0 (
    .clk          (clk),
    .rst_n        (lane_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .lane_id      (2'd0),
    .cfg_bias     (lane_bias),
    .cfg_q_min    (lane_q_min),
    .cfg_q_max    (lane_q_max),
    .bcast_valid  (lane_bcast_valid[0]),
    .bcast_kind   (bcast_kind[0*BCAST_KIND_WIDTH +: BCAST_KIND_WIDTH]),
    .bcast_data   (bcast_data[0*BCAST_WIDTH +: BCAST_WIDTH]),
    .bcast_ready  (lane_bcast_ready[0]),
    .lookup_open  (lookup_open[0]),
    .lk_valid     (lk_valid[0]),
    .lk_mask      (lk_mask[0*LK_MASK_WIDTH +: LK_MASK_WIDTH]),
    .lk_footprint (lk_footprint[0*LK_FOOT_WIDTH +: LK_FOOT_WIDTH]),
    .lk_grant     (lk_grant[0]),
    .lk_texels    (lk_texels[0*LK_TEXELS_WIDTH +: LK_TEXELS_WIDTH]),
    .dp_valid     (dp_valid[0]),
    .dp_bank      (dp_bank[0]),
    .dp_addr      (dp_addr[0*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH]),
    .dp_mask      (dp_mask[0*DP_MASK_WIDTH +: DP_MASK_WIDTH]),
    .dp_new       (dp_new[0*WORD_WIDTH +: WORD_WIDTH]),
    .dp_old       (dp_old[0*WORD_WIDTH +: WORD_WIDTH]),
    .wr_valid     (wr_valid[0]),
    .wr_bank      (wr_bank[0]),
    .wr_addr      (wr_addr[0*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH]),
    .wr_mask      (wr_mask[0*DP_MASK_WIDTH +: DP_MASK_WIDTH]),
    .wr_data      (wr_data[0*WORD_WIDTH +: WORD_WIDTH]),
    .lane_eop     (lane_eop[0])
  );

  smr_lane u_lane1 (
    .clk          (clk),
    .rst_n        (lane_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .lane_id      (2'd1),
    .cfg_bias     (lane_bias),
    .cfg_q_min    (lane_q_min),
    .cfg_q_max    (lane_q_max),
    .bcast_valid  (lane_bcast_valid[1]),
    .bcast_kind   (bcast_kind[1*BCAST_KIND_WIDTH +: BCAST_KIND_WIDTH]),
    .bcast_data   (bcast_data[1*BCAST_WIDTH +: BCAST_WIDTH]),
    .bcast_ready  (lane_bcast_ready[1]),
    .lookup_open  (lookup_open[1]),
    .lk_valid     (lk_valid[1]),
    .lk_mask      (lk_mask[1*LK_MASK_WIDTH +: LK_MASK_WIDTH]),
    .lk_footprint (lk_footprint[1*LK_FOOT_WIDTH +: LK_FOOT_WIDTH]),
    .lk_grant     (lk_grant[1]),
    .lk_texels    (lk_texels[1*LK_TEXELS_WIDTH +: LK_TEXELS_WIDTH]),
    .dp_valid     (dp_valid[1]),
    .dp_bank      (dp_bank[1]),
    .dp_addr      (dp_addr[1*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH]),
    .dp_mask      (dp_mask[1*DP_MASK_WIDTH +: DP_MASK_WIDTH]),
    .dp_new       (dp_new[1*WORD_WIDTH +: WORD_WIDTH]),
    .dp_old       (dp_old[1*WORD_WIDTH +: WORD_WIDTH]),
    .wr_valid     (wr_valid[1]),
    .wr_bank      (wr_bank[1]),
    .wr_addr      (wr_addr[1*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH]),
    .wr_mask      (wr_mask[1*DP_MASK_WIDTH +: DP_MASK_WIDTH]),
    .wr_data      (wr_data[1*WORD_WIDTH +: WORD_WIDTH]),
    .lane_eop     (lane_eop[1])
  );

  smr_lane u_lane2 (
    .clk          (clk),
    .rst_n        (lane_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .lane_id      (2'd2),
    .cfg_bias     (lane_bias),
    .cfg_q_min    (lane_q_min),
    .cfg_q_max    (lane_q_max),
    .bcast_valid  (lane_bcast_valid[2]),
    .bcast_kind   (bcast_kind[2*BCAST_KIND_WIDTH +: BCAST_KIND_WIDTH]),
    .bcast_data   (bcast_data[2*BCAST_WIDTH +: BCAST_WIDTH]),
    .bcast_ready  (lane_bcast_ready[2]),
    .lookup_open  (lookup_open[2]),
    .lk_valid     (lk_valid[2]),
    .lk_mask      (lk_mask[2*LK_MASK_WIDTH +: LK_MASK_WIDTH]),
    .lk_footprint (lk_footprint[2*LK_FOOT_WIDTH +: LK_FOOT_WIDTH]),
    .lk_grant     (lk_grant[2]),
    .lk_texels    (lk_texels[2*LK_TEXELS_WIDTH +: LK_TEXELS_WIDTH]),
    .dp_valid     (dp_valid[2]),
    .dp_bank      (dp_bank[2]),
    .dp_addr      (dp_addr[2*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH]),
    .dp_mask      (dp_mask[2*DP_MASK_WIDTH +: DP_MASK_WIDTH]),
    .dp_new       (dp_new[2*WORD_WIDTH +: WORD_WIDTH]),
    .dp_old       (dp_old[2*WORD_WIDTH +: WORD_WIDTH]),
    .wr_valid     (wr_valid[2]),
    .wr_bank      (wr_bank[2]),
    .wr_addr      (wr_addr[2*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH]),
    .wr_mask      (wr_mask[2*DP_MASK_WIDTH +: DP_MASK_WIDTH]),
    .wr_data      (wr_data[2*WORD_WIDTH +: WORD_WIDTH]),
    .lane_eop     (lane_eop[2])
  );

  smr_lane u_lane3 (
    .clk          (clk),
    .rst_n        (lane_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .lane_id      (2'd3),
    .cfg_bias     (lane_bias),
    .cfg_q_min    (lane_q_min),
    .cfg_q_max    (lane_q_max),
    .bcast_valid  (lane_bcast_valid[3]),
    .bcast_kind   (bcast_kind[3*BCAST_KIND_WIDTH +: BCAST_KIND_WIDTH]),
    .bcast_data   (bcast_data[3*BCAST_WIDTH +: BCAST_WIDTH]),
    .bcast_ready  (lane_bcast_ready[3]),
    .lookup_open  (lookup_open[3]),
    .lk_valid     (lk_valid[3]),
    .lk_mask      (lk_mask[3*LK_MASK_WIDTH +: LK_MASK_WIDTH]),
    .lk_footprint (lk_footprint[3*LK_FOOT_WIDTH +: LK_FOOT_WIDTH]),
    .lk_grant     (lk_grant[3]),
    .lk_texels    (lk_texels[3*LK_TEXELS_WIDTH +: LK_TEXELS_WIDTH]),
    .dp_valid     (dp_valid[3]),
    .dp_bank      (dp_bank[3]),
    .dp_addr      (dp_addr[3*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH]),
    .dp_mask      (dp_mask[3*DP_MASK_WIDTH +: DP_MASK_WIDTH]),
    .dp_new       (dp_new[3*WORD_WIDTH +: WORD_WIDTH]),
    .dp_old       (dp_old[3*WORD_WIDTH +: WORD_WIDTH]),
    .wr_valid     (wr_valid[3]),
    .wr_bank      (wr_bank[3]),
    .wr_addr      (wr_addr[3*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH]),
    .wr_mask      (wr_mask[3*DP_MASK_WIDTH +: DP_MASK_WIDTH]),
    .wr_data      (wr_data[3*WORD_WIDTH +: WORD_WIDTH]),
    .lane_eop     (lane_eop[3])
  );

  // Crossbar hub, banks and read-out

  smr_hub u_hub (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .start_taken  (start_taken),
    .tile_idle    (tile_idle),
    .clearing     (clearing),
    .busy         (busy),
    .done_pulse   (done_pulse),
    .fragments    (fragments),
    .cycles       (cycles),
    .lookup_open  (lookup_open),
    .lk_valid     (lk_valid),
    .lk_mask      (lk_mask),
    .lk_footprint (lk_footprint),
    .lk_grant     (lk_grant),
    .lk_texels    (lk_texels),
    .dp_valid     (dp_valid),
    .dp_bank      (dp_bank),
    .dp_addr      (dp_addr),
    .dp_mask      (dp_mask),
    .dp_new       (dp_new),
    .dp_old       (dp_old),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_mask      (wr_mask),
    .wr_data      (wr_data),
    .lane_eop     (lane_eop),
    .tile_valid   (tile_valid),
    .tile_data    (tile_data),
    .tile_last    (tile_last),
    .tile_ready   (tile_ready)
  );

  // Leave the top's own chains open until they are stitched after synthesis
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
