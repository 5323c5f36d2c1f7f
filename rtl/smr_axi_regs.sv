// AXI4-Lite register file

module smr_axi_regs
  import smr_pkg::*;
(
  input  logic                             axi_clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // AXI4-Lite slave
  input  logic                             s_axi_awvalid,
  output logic                             s_axi_awready,
  input  logic [AXI_ADDR_WIDTH-1:0]        s_axi_awaddr,
  input  logic                             s_axi_wvalid,
  output logic                             s_axi_wready,
  input  logic [AXI_DATA_WIDTH-1:0]        s_axi_wdata,
  input  logic [AXI_STRB_WIDTH-1:0]        s_axi_wstrb,
  output logic                             s_axi_bvalid,
  input  logic                             s_axi_bready,
  output logic [1:0]                       s_axi_bresp,
  input  logic                             s_axi_arvalid,
  output logic                             s_axi_arready,
  input  logic [AXI_ADDR_WIDTH-1:0]        s_axi_araddr,
  output logic                             s_axi_rvalid,
  input  logic                             s_axi_rready,
  output logic [AXI_DATA_WIDTH-1:0]        s_axi_rdata,
  output logic [1:0]                       s_axi_rresp,

  // core-domain state, read as levels
  input  logic                             core_rst_n,
  input  logic                             go,
  input  logic                             done,
  input  logic                             busy,
  input  logic                             clearing,
  input  logic [DISCARDS_WIDTH-1:0]        discards,
  input  logic [COUNT_WIDTH-1:0]           fragments,
  input  logic [COUNT_WIDTH-1:0]           cycles,

  // requests to the core domain, one AXI cycle long
  output logic                             go_set,
  output logic                             done_clear,

  // configuration
  output logic                             irq_en,
  output logic [SUN_ENTRIES*MATRIX_WIDTH-1:0] cfg_sun,
  output logic [CAM_ENTRIES*MATRIX_WIDTH-1:0] cfg_cam,
  output logic [W_WIDTH-1:0]               cfg_w_near,
  output logic [W_WIDTH-1:0]               cfg_w_far,
  output logic [BIAS_WIDTH-1:0]            cfg_bias,
  output logic [SLOPE_WIDTH-1:0]           cfg_slope_shift
);

  // Register map, word index
  localparam logic [9:0] ID_INDEX          = 10'h000;
  localparam logic [9:0] CTRL_INDEX        = 10'h001;
  localparam logic [9:0] STATUS_INDEX      = 10'h002;
  localparam logic [9:0] DISCARDS_INDEX    = 10'h003;
  localparam logic [9:0] W_NEAR_INDEX      = 10'h004;
  localparam logic [9:0] W_FAR_INDEX       = 10'h005;
  localparam logic [9:0] BIAS_INDEX        = 10'h006;
  localparam logic [9:0] SLOPE_INDEX       = 10'h007;
  localparam logic [9:0] FRAGMENTS_INDEX   = 10'h008;
  localparam logic [9:0] CYCLES_INDEX      = 10'h009;
  localparam logic [5:0] SUN_GROUP         = 6'h01;
  localparam logic [5:0] CAM_GROUP         = 6'h02;

  localparam logic [31:0] ID_VALUE         = 32'h534D_5231;
  localparam logic [W_WIDTH-1:0]     W_NEAR_RESET = 18'h00100;
  localparam logic [W_WIDTH-1:0]     W_FAR_RESET  = 18'h1FF00;
  localparam logic [BIAS_WIDTH-1:0]  BIAS_RESET   = 16'h0020;
  localparam logic [SLOPE_WIDTH-1:0] SLOPE_RESET  = 4'd3;

  // Write channel

  logic       write_ready;
  logic       write_fire;
  logic [9:0] write_index;
  logic [31:0] write_mask;

  // Take AW and W together, one write at a time
  always_ff @(posedge axi_clk or negedge rst_n)
    if (!rst_n)
      write_ready <= 1'b0;
    else
      write_ready <= s_axi_awvalid & s_axi_wvalid & ~write_ready & ~s_axi_bvalid;

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign write_fire    = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign write_index   = s_axi_awaddr[11:2];

  always_ff @(posedge axi_clk or negedge rst_n)
    if (!rst_n)
      s_axi_bvalid <= 1'b0;
    else if (write_fire)
      s_axi_bvalid <= 1'b1;
    else if (s_axi_bready)
      s_axi_bvalid <= 1'b0;

  assign s_axi_bresp = 2'b00;

  // Expand the byte strobes to a bit mask
  always_comb
    for (int b = 0; b < AXI_STRB_WIDTH; b++)
      write_mask[8*b +: 8] = {8{s_axi_wstrb[b]}};

  // Control and status requests

  always_ff @(posedge axi_clk or negedge rst_n)
    if (!rst_n) begin
      go_set     <= 1'b0;
      done_clear <= 1'b0;
    end else begin
      // Ignore a GO write while the core domain is in reset
      go_set     <= write_fire & (write_index == CTRL_INDEX) & s_axi_wstrb[0] & s_axi_wdata[0] & core_rst_n;
      done_clear <= write_fire & (write_index == STATUS_INDEX) & s_axi_wstrb[0] & s_axi_wdata[0];
    end

  always_ff @(posedge axi_clk or negedge rst_n)
    if (!rst_n)
      irq_en <= 1'b0;
    else if (write_fire & (write_index == CTRL_INDEX) & s_axi_wstrb[0])
      irq_en <= s_axi_wdata[1];

  // Scalar configuration registers

  logic [W_WIDTH-1:0]     w_near_q;
  logic [W_WIDTH-1:0]     w_far_q;
  logic [BIAS_WIDTH-1:0]  bias_q;
  logic [SLOPE_WIDTH-1:0] slope_q;
  logic                   w_near_load;
  logic                   w_far_load;
  logic                   bias_load;
  logic                   w_near_clk;
  logic                   w_far_clk;
  logic                   bias_clk;

  assign w_near_load = write_fire & (write_index == W_NEAR_INDEX);
  assign w_far_load  = write_fire & (write_index == W_FAR_INDEX);
  assign bias_load   = write_fire & (write_index == BIAS_INDEX);

  smr_clock_gate u_w_near_gate (
    .clk         (axi_clk),
    .enable      (w_near_load),
    .test_enable (scan_en),
    .gated_clk   (w_near_clk)
  );

  smr_clock_gate u_w_far_gate (
    .clk         (axi_clk),
    .enable      (w_far_load),
    .test_enable (scan_en),
    .gated_clk   (w_far_clk)
  );

  smr_clock_gate u_bias_gate (
    .clk         (axi_clk),
    .enable      (bias_load),
    .test_enable (scan_en),
    .gated_clk   (bias_clk)
  );

  // Merge the strobed bytes into each register. Each update keeps its load
  // condition, because the gates are open whenever scan_en is high.
  always_ff @(posedge w_near_clk or negedge rst_n)
    if (!rst_n)
      w_near_q <= W_NEAR_RESET;
    else if (w_near_load)
      w_near_q <= (s_axi_wdata[W_WIDTH-1:0] & write_mask[W_WIDTH-1:0]) | (w_near_q & ~write_mask[W_WIDTH-1:0]);

  always_ff @(posedge w_far_clk or negedge rst_n)
    if (!rst_n)
      w_far_q <= W_FAR_RESET;
    else if (w_far_load)
      w_far_q <= (s_axi_wdata[W_WIDTH-1:0] & write_mask[W_WIDTH-1:0]) | (w_far_q & ~write_mask[W_WIDTH-1:0]);

  always_ff @(posedge bias_clk or negedge rst_n)
    if (!rst_n)
      bias_q <= BIAS_RESET;
    else if (bias_load)
      bias_q <= (s_axi_wdata[BIAS_WIDTH-1:0] & write_mask[BIAS_WIDTH-1:0]) | (bias_q & ~write_mask[BIAS_WIDTH-1:0]);

  always_ff @(posedge axi_clk or negedge rst_n)
    if (!rst_n)
      slope_q <= SLOPE_RESET;
    else if (write_fire & (write_index == SLOPE_INDEX) & s_axi_wstrb[0])
      slope_q <= s_axi_wdata[SLOPE_WIDTH-1:0];

  assign cfg_w_near      = w_near_q;
  assign cfg_w_far       = w_far_q;
  assign cfg_bias        = bias_q;
  assign cfg_slope_shift = slope_q;

  // Matrix registers

  logic [MATRIX_WIDTH-1:0] sun_view [16];
  logic [MATRIX_WIDTH-1:0] cam_view [16];

  for (genvar i = 0; i < 16; i++) begin : g_cam
    logic                    load;
    logic                    gated_clk;
    logic [MATRIX_WIDTH-1:0] value_q;

    assign load = write_fire & (write_index == {CAM_GROUP, 4'(i)});

    smr_clock_gate u_gate (
      .clk         (axi_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n)
      if (!rst_n)
        value_q <= '0;
      else if (load)
        value_q <= (s_axi_wdata[MATRIX_WIDTH-1:0] & write_mask[MATRIX_WIDTH-1:0]) | (value_q & ~write_mask[MATRIX_WIDTH-1:0]);

    assign cam_view[i] = value_q;
    assign cfg_cam[MATRIX_WIDTH*i +: MATRIX_WIDTH] = value_q;
  end

  for (genvar i = 0; i < 16; i++) begin : g_sun
    if (i < SUN_ENTRIES) begin : g_entry
      logic                    load;
      logic                    gated_clk;
      logic [MATRIX_WIDTH-1:0] value_q;

      assign load = write_fire & (write_index == {SUN_GROUP, 4'(i)});

      smr_clock_gate u_gate (
        .clk         (axi_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n)
        if (!rst_n)
          value_q <= '0;
        else if (load)
          value_q <= (s_axi_wdata[MATRIX_WIDTH-1:0] & write_mask[MATRIX_WIDTH-1:0]) | (value_q & ~write_mask[MATRIX_WIDTH-1:0]);

      assign sun_view[i] = value_q;
      assign cfg_sun[MATRIX_WIDTH*i +: MATRIX_WIDTH] = value_q;
    end else begin : g_hole
      // Row 3 of the sun matrix does not exist and reads 0
      assign sun_view[i] = '0;
    end
  end

  // Read channel

  logic        read_ready;
  logic        read_fire;
  logic [9:0]  read_index;
  logic [31:0] read_data;
  logic        rdata_clk;

  // Take one read at a time
  always_ff @(posedge axi_clk or negedge rst_n)
    if (!rst_n)
      read_ready <= 1'b0;
    else
      read_ready <= s_axi_arvalid & ~read_ready & ~s_axi_rvalid;

  assign s_axi_arready = read_ready;
  assign read_fire     = read_ready & s_axi_arvalid;
  assign read_index    = s_axi_araddr[11:2];

  always_ff @(posedge axi_clk or negedge rst_n)
    if (!rst_n)
      s_axi_rvalid <= 1'b0;
    else if (read_fire)
      s_axi_rvalid <= 1'b1;
    else if (s_axi_rready)
      s_axi_rvalid <= 1'b0;

  assign s_axi_rresp = 2'b00;

  // Select the addressed register, sign-extending the matrices
  always_comb begin
    read_data = '0;
    case (read_index)
      ID_INDEX:        read_data = ID_VALUE;
      CTRL_INDEX:      read_data = {30'd0, irq_en, go};
      STATUS_INDEX:    read_data = {29'd0, clearing, busy, done};
      DISCARDS_INDEX:  read_data = {{(32 - DISCARDS_WIDTH){1'b0}}, discards};
      W_NEAR_INDEX:    read_data = {{(32 - W_WIDTH){1'b0}}, w_near_q};
      W_FAR_INDEX:     read_data = {{(32 - W_WIDTH){1'b0}}, w_far_q};
      BIAS_INDEX:      read_data = {{(32 - BIAS_WIDTH){1'b0}}, bias_q};
      SLOPE_INDEX:     read_data = {{(32 - SLOPE_WIDTH){1'b0}}, slope_q};
      FRAGMENTS_INDEX: read_data = fragments;
      CYCLES_INDEX:    read_data = cycles;
      default:
        if (read_index[9:4] == SUN_GROUP)
          read_data = {{(32 - MATRIX_WIDTH){sun_view[read_index[3:0]][MATRIX_WIDTH-1]}}, sun_view[read_index[3:0]]};
        else if (read_index[9:4] == CAM_GROUP)
          read_data = {{(32 - MATRIX_WIDTH){cam_view[read_index[3:0]][MATRIX_WIDTH-1]}}, cam_view[read_index[3:0]]};
    endcase
  end

  smr_clock_gate u_rdata_gate (
    .clk         (axi_clk),
    .enable      (read_fire),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n)
    if (!rst_n)
      s_axi_rdata <= '0;
    else if (read_fire)
      s_axi_rdata <= read_data;

endmodule
