// Clock, reset, register file and control testbench

`timescale 1ns/1ps

module tb_clock_control;

  import smr_pkg::*;

  localparam real HALF_PERIOD = 4.762;

  localparam logic [11:0] ID_ADDR        = 12'h000;
  localparam logic [11:0] CTRL_ADDR      = 12'h004;
  localparam logic [11:0] STATUS_ADDR    = 12'h008;
  localparam logic [11:0] DISCARDS_ADDR  = 12'h00C;
  localparam logic [11:0] W_NEAR_ADDR    = 12'h010;
  localparam logic [11:0] W_FAR_ADDR     = 12'h014;
  localparam logic [11:0] BIAS_ADDR      = 12'h018;
  localparam logic [11:0] SLOPE_ADDR     = 12'h01C;
  localparam logic [11:0] FRAGMENTS_ADDR = 12'h020;
  localparam logic [11:0] CYCLES_ADDR    = 12'h024;

  // Pins
  logic clk       = 1'b0;
  logic rst_n     = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en   = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  // AXI master side
  logic        awvalid = 1'b0;
  logic [11:0] awaddr  = '0;
  logic        wvalid  = 1'b0;
  logic [31:0] wdata   = '0;
  logic [3:0]  wstrb   = '0;
  logic        bready  = 1'b0;
  logic        arvalid = 1'b0;
  logic [11:0] araddr  = '0;
  logic        rready  = 1'b0;
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arready;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  // Core-side stand-ins for the front end and the hub
  logic                      start_taken   = 1'b0;
  logic                      discard_pulse = 1'b0;
  logic                      done_pulse    = 1'b0;
  logic                      busy          = 1'b0;
  logic                      clearing      = 1'b0;
  logic [COUNT_WIDTH-1:0]    fragments     = '0;
  logic [COUNT_WIDTH-1:0]    cycles        = '0;

  // Units under test, wired as in smr_top
  logic                               core_rst_n;
  logic                               axi_rst_sync_n;
  logic                               axi_clk;
  logic                               axi_phase;
  logic                               go;
  logic                               done;
  logic [DISCARDS_WIDTH-1:0]          discards;
  logic                               go_set;
  logic                               done_clear;
  logic                               irq_en;
  logic                               start_allowed;
  logic                               irq;
  logic [SUN_ENTRIES*MATRIX_WIDTH-1:0] cfg_sun;
  logic [CAM_ENTRIES*MATRIX_WIDTH-1:0] cfg_cam;
  logic [W_WIDTH-1:0]                 cfg_w_near;
  logic [W_WIDTH-1:0]                 cfg_w_far;
  logic [BIAS_WIDTH-1:0]              cfg_bias;
  logic [SLOPE_WIDTH-1:0]             cfg_slope_shift;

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

  smr_axi_regs u_axi_regs (
    .axi_clk         (axi_clk),
    .rst_n           (axi_rst_sync_n),
    .scan_en         (scan_en),
    .s_axi_awvalid   (awvalid),
    .s_axi_awready   (awready),
    .s_axi_awaddr    (awaddr),
    .s_axi_wvalid    (wvalid),
    .s_axi_wready    (wready),
    .s_axi_wdata     (wdata),
    .s_axi_wstrb     (wstrb),
    .s_axi_bvalid    (bvalid),
    .s_axi_bready    (bready),
    .s_axi_bresp     (bresp),
    .s_axi_arvalid   (arvalid),
    .s_axi_arready   (arready),
    .s_axi_araddr    (araddr),
    .s_axi_rvalid    (rvalid),
    .s_axi_rready    (rready),
    .s_axi_rdata     (rdata),
    .s_axi_rresp     (rresp),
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

  // Bookkeeping

  // The bench samples at the falling edge and drives DRIVE after the rising
  // edge. Non-blocking drives from an initial block are seen early by
  // registers on a gated clock in Verilator, which this timing avoids.
  localparam real DRIVE = 0.5;

  int errors = 0;
  int checks = 0;
  int unsigned cycle = 0;
  int unsigned last_write_cycle = 0;
  int unsigned last_read_cycle  = 0;
  int unsigned writes_accepted  = 0;
  int unsigned reads_accepted   = 0;
  bit protocol_on    = 1'b1;
  bit clock_check_on = 1'b0;
  bit master_reset   = 1'b0;
  logic last_write_core = 1'b0;

  // Number the rising edges: a drive made now is sampled at edge 'cycle'
  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic step(input int unsigned count);
    repeat (count)
      @(posedge clk);
    #(DRIVE);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want)
      fail($sformatf("%s is 0x%08x, expected 0x%08x", what, got, want));
  endtask

  // Register model

  logic [31:0] model [int];

  function automatic logic [31:0] sign_extend18(input logic [31:0] value);
    return {{14{value[17]}}, value[17:0]};
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] mask;
    for (int b = 0; b < 4; b++)
      mask[8*b +: 8] = {8{strb[b]}};
    return (data & mask) | (old & ~mask);
  endfunction

  task automatic model_reset();
    model.delete();
    model[W_NEAR_ADDR] = 32'h0000_0100;
    model[W_FAR_ADDR]  = 32'h0001_FF00;
    model[BIAS_ADDR]   = 32'h0000_0020;
    model[SLOPE_ADDR]  = 32'h0000_0003;
    for (int r = 0; r < 3; r++)
      for (int c = 0; c < 4; c++)
        model[12'h040 + 16 * r + 4 * c] = '0;
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 4; c++)
        model[12'h080 + 16 * r + 4 * c] = '0;
  endtask

  // Apply a write to the model of the configuration registers
  task automatic model_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [11:0] word;
    logic [31:0] merged;
    word = {addr[11:2], 2'b00};
    if (!model.exists(word))
      return;
    merged = merge(model[word], data, strb);
    if (word == SLOPE_ADDR)
      model[word] = {28'd0, merged[3:0]};
    else if (word == BIAS_ADDR)
      model[word] = {16'd0, merged[15:0]};
    else if (word == W_NEAR_ADDR || word == W_FAR_ADDR)
      model[word] = {14'd0, merged[17:0]};
    else
      model[word] = sign_extend18(merged);
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    case (word)
      ID_ADDR:        return 32'h534D_5231;
      CTRL_ADDR:      return {30'd0, irq_en, go};
      STATUS_ADDR:    return {29'd0, clearing, busy, done};
      DISCARDS_ADDR:  return {16'd0, discards};
      FRAGMENTS_ADDR: return fragments;
      CYCLES_ADDR:    return cycles;
      default:        return model.exists(word) ? model[word] : 32'd0;
    endcase
  endfunction

  // Compare the configuration outputs with the model
  task automatic check_config_outputs();
    expect_equal("cfg_w_near", 32'(cfg_w_near), model[W_NEAR_ADDR]);
    expect_equal("cfg_w_far", 32'(cfg_w_far), model[W_FAR_ADDR]);
    expect_equal("cfg_bias", 32'(cfg_bias), model[BIAS_ADDR]);
    expect_equal("cfg_slope_shift", 32'(cfg_slope_shift), model[SLOPE_ADDR]);
    for (int i = 0; i < SUN_ENTRIES; i++)
      expect_equal($sformatf("cfg_sun[%0d]", i), sign_extend18(32'(cfg_sun[18*i +: 18])), model[12'h040 + 4 * i]);
    for (int i = 0; i < CAM_ENTRIES; i++)
      expect_equal($sformatf("cfg_cam[%0d]", i), sign_extend18(32'(cfg_cam[18*i +: 18])), model[12'h080 + 4 * i]);
  endtask

  // Falling-edge samples, the values that the next rising edge sees

  logic        s_phase = 1'b0;
  logic        s_axi_reset = 1'b0;
  logic        s_awready;
  logic        s_wready;
  logic        s_bvalid;
  logic [1:0]  s_bresp;
  logic        s_arready;
  logic        s_rvalid;
  logic [31:0] s_rdata;
  logic [1:0]  s_rresp;
  logic [40:0] s_outputs = '0;
  logic        history_allowed [64];

  logic        bvalid_hold = 1'b0;
  logic [1:0]  bresp_hold  = '0;
  logic        rvalid_hold = 1'b0;
  logic [31:0] rdata_hold  = '0;

  realtime clk_rise_time = 0;
  realtime axi_rise_time = -1;
  int      axi_rises = 0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(posedge axi_clk) begin
    axi_rise_time = $realtime;
    axi_rises++;
  end

  always @(negedge clk) begin
    // Check that axi_clk rose at the last core edge exactly when axi_phase said so
    if (clock_check_on && clk_rise_time > 0) begin
      if (scan_mode) begin
        if (axi_rise_time != clk_rise_time)
          fail("axi_clk did not follow clk in scan mode");
      end else begin
        if ((axi_rise_time == clk_rise_time) != s_phase)
          fail($sformatf("axi_clk rise %0b but axi_phase was %0b", axi_rise_time == clk_rise_time, s_phase));
        if (s_axi_reset && axi_rst_sync_n && s_phase == axi_phase)
          fail("axi_phase did not alternate while the AXI domain runs");
      end
    end

    if (protocol_on && !scan_mode) begin
      // Change AXI outputs only after an AXI edge, or where the AXI reset asserts
      if ({awready, wready, bvalid, bresp, arready, rvalid, rdata, rresp} !== s_outputs
          && !s_phase && s_axi_reset == axi_rst_sync_n)
        fail($sformatf("an AXI output changed at a core edge that is not an AXI edge (%h to %h)",
                       s_outputs, {awready, wready, bvalid, bresp, arready, rvalid, rdata, rresp}));
      if (awready !== wready)
        fail("awready and wready differ");
      if (!axi_rst_sync_n && (awready || wready || arready || bvalid || rvalid))
        fail("an AXI ready or valid is high in reset");

      // Hold a response until it is taken
      if (axi_phase && axi_rst_sync_n) begin
        if (bvalid_hold && (!bvalid || bresp !== bresp_hold))
          fail("bvalid or bresp changed before bready");
        if (rvalid_hold && (!rvalid || rdata !== rdata_hold))
          fail("rvalid or rdata changed before rready");
        bvalid_hold = bvalid && !bready;
        bresp_hold  = bresp;
        rvalid_hold = rvalid && !rready;
        rdata_hold  = rdata;
      end
      if (!axi_rst_sync_n) begin
        bvalid_hold = 1'b0;
        rvalid_hold = 1'b0;
      end
    end

    // Record the handshakes of the coming AXI edge
    if (axi_phase && awvalid && awready && wvalid && wready) begin
      last_write_cycle = cycle;
      last_write_core  = core_rst_n;
      writes_accepted++;
      if (bvalid)
        fail("write accepted while a response is pending");
    end
    if (axi_phase && arvalid && arready) begin
      last_read_cycle = cycle;
      reads_accepted++;
      if (rvalid)
        fail("read accepted while read data is pending");
    end

    s_phase     = axi_phase;
    s_axi_reset = axi_rst_sync_n;
    s_awready   = awready;
    s_wready    = wready;
    s_bvalid    = bvalid;
    s_bresp     = bresp;
    s_arready   = arready;
    s_rvalid    = rvalid;
    s_rdata     = rdata;
    s_rresp     = rresp;
    s_outputs   = {awready, wready, bvalid, bresp, arready, rvalid, rdata, rresp};
    history_allowed[cycle % 64] = start_allowed;
  end

  // AXI master, acting only at AXI edges

  task automatic wait_axi_edge();
    do
      step(1);
    while (!s_phase);
  endtask

  task automatic reset_master();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    arvalid = 1'b0;
    rready  = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int response_delay = 0);
    wait_axi_edge();
    if (master_reset)
      return;
    awvalid = 1'b1;
    awaddr  = addr;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = strb;
    do
      wait_axi_edge();
    while (!(s_awready && s_wready) && !master_reset);
    if (master_reset)
      return;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    awaddr  = 12'($urandom);
    wdata   = $urandom;
    repeat (response_delay)
      wait_axi_edge();
    if (master_reset)
      return;
    bready = 1'b1;
    do
      wait_axi_edge();
    while (!s_bvalid && !master_reset);
    if (master_reset)
      return;
    bready = 1'b0;
    expect_equal("bresp", 32'(s_bresp), 32'd0);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, input int response_delay = 0);
    data = 'x;
    wait_axi_edge();
    if (master_reset)
      return;
    arvalid = 1'b1;
    araddr  = addr;
    do
      wait_axi_edge();
    while (!s_arready && !master_reset);
    if (master_reset)
      return;
    arvalid = 1'b0;
    araddr  = 12'($urandom);
    repeat (response_delay)
      wait_axi_edge();
    if (master_reset)
      return;
    rready = 1'b1;
    do
      wait_axi_edge();
    while (!s_rvalid && !master_reset);
    if (master_reset)
      return;
    data   = s_rdata;
    rready = 1'b0;
    expect_equal("rresp", 32'(s_rresp), 32'd0);
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] data;
    axi_read(addr, data, $urandom_range(0, 2));
    expect_equal($sformatf("read 0x%03x", addr), data, want);
  endtask

  // Core-side pulses, sampled at edge 'cycle'

  task automatic pulse_start();
    start_taken = 1'b1;
    step(1);
    start_taken = 1'b0;
  endtask

  task automatic pulse_done();
    done_pulse = 1'b1;
    step(1);
    done_pulse = 1'b0;
  endtask

  task automatic pulse_discard();
    discard_pulse = 1'b1;
    step(1);
    discard_pulse = 1'b0;
  endtask

  // Hold the reset pins low for whole core cycles, changing them mid-cycle
  task automatic apply_resets(input int core_cycles_low, input int axi_cycles_low);
    int longest;
    longest = (core_cycles_low > axi_cycles_low) ? core_cycles_low : axi_cycles_low;
    @(posedge clk);
    #(HALF_PERIOD * 0.6);
    if (core_cycles_low > 0)
      rst_n = 1'b0;
    if (axi_cycles_low > 0)
      axi_rst_n = 1'b0;
    for (int i = 0; i < longest; i++) begin
      @(posedge clk);
      #(HALF_PERIOD * 0.6);
      if (i + 1 == core_cycles_low)
        rst_n = 1'b1;
      if (i + 1 == axi_cycles_low)
        axi_rst_n = 1'b1;
    end
    step(3);
  endtask

  // Tests

  task automatic test_reset_synchronizers();
    real fractions [4] = '{0.1, 0.35, 0.6, 0.9};
    $display("test reset_synchronizers");
    foreach (fractions[i]) begin
      for (int which = 0; which < 2; which++) begin
        for (int level = 0; level < 2; level++) begin
          @(posedge clk);
          #(2 * HALF_PERIOD * fractions[i]);
          if (which == 0)
            rst_n = level[0];
          else
            axi_rst_n = level[0];
          // Expect the change two core edges after the pin
          @(posedge clk);
          #0.2;
          expect_equal($sformatf("reset %0d one edge after the pin", which),
                       32'(which == 0 ? core_rst_n : axi_rst_sync_n), 32'(!level[0]));
          @(posedge clk);
          #0.2;
          expect_equal($sformatf("reset %0d two edges after the pin", which),
                       32'(which == 0 ? core_rst_n : axi_rst_sync_n), 32'(level[0]));
          repeat (4)
            @(posedge clk);
        end
      end
    end

    // Bypass the synchronizers in scan mode
    protocol_on = 1'b0;
    clock_check_on = 1'b0;
    @(negedge clk);
    scan_mode = 1'b1;
    @(posedge clk);
    clock_check_on = 1'b1;
    repeat (3)
      @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #0.1;
    expect_equal("core reset in scan mode", 32'(core_rst_n), 32'd0);
    expect_equal("AXI reset in scan mode", 32'(axi_rst_sync_n), 32'd0);
    #1.0;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #0.1;
    expect_equal("core release in scan mode", 32'(core_rst_n), 32'd1);
    expect_equal("AXI release in scan mode", 32'(axi_rst_sync_n), 32'd1);
    repeat (4)
      @(posedge clk);
    clock_check_on = 1'b0;
    @(negedge clk);
    scan_mode = 1'b0;
    apply_resets(4, 4);
    clock_check_on = 1'b1;
    protocol_on = 1'b1;
    model_reset();
  endtask

  task automatic test_axi_clock();
    int rises_before;
    $display("test axi_clock");

    // Keep axi_clk running through a core reset
    rises_before = axi_rises;
    fork
      apply_resets(6, 0);
    join
    if (axi_rises - rises_before < 5)
      fail("axi_clk stopped during a core reset");

    // Stop axi_clk during an AXI reset
    @(posedge clk);
    #(HALF_PERIOD);
    axi_rst_n = 1'b0;
    repeat (3)
      @(posedge clk);
    #1.0;
    rises_before = axi_rises;
    repeat (8)
      @(posedge clk);
    #1.0;
    expect_equal("axi_clk rises in AXI reset", 32'(axi_rises - rises_before), 32'd0);
    expect_equal("axi_phase in AXI reset", 32'(axi_phase), 32'd0);

    // Restart two core edges after the release reaches the AXI domain
    axi_rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #0.2;
    expect_equal("AXI reset released", 32'(axi_rst_sync_n), 32'd1);
    rises_before = axi_rises;
    @(posedge clk);
    #0.2;
    expect_equal("axi_phase one edge after release", 32'(axi_phase), 32'd1);
    expect_equal("axi_clk rises one edge after release", 32'(axi_rises - rises_before), 32'd0);
    @(posedge clk);
    #0.2;
    expect_equal("axi_clk rises two edges after release", 32'(axi_rises - rises_before), 32'd1);
    model_reset();
    step(4);
  endtask

  task automatic test_register_access();
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [11:0] unmapped [8] = '{12'h028, 12'h03C, 12'h070, 12'h07C, 12'h0C0, 12'h0FC, 12'h800, 12'hFFC};
    $display("test register_access");

    // Check reset values
    step(1);
    fragments = 32'h1234_5678;
    cycles    = 32'h0000_9ABC;
    busy      = 1'b1;
    clearing  = 1'b1;
    check_read(ID_ADDR, 32'h534D_5231);
    check_read(CTRL_ADDR, 32'd0);
    check_read(STATUS_ADDR, 32'd6);
    check_read(DISCARDS_ADDR, 32'd0);
    check_read(FRAGMENTS_ADDR, 32'h1234_5678);
    check_read(CYCLES_ADDR | 12'd3, 32'h0000_9ABC);
    busy      = 1'b0;
    clearing  = 1'b0;
    foreach (model[a])
      check_read(12'(a), model[a]);
    foreach (unmapped[i])
      check_read(unmapped[i], 32'd0);
    check_config_outputs();

    // Write every configuration register with random data and strobes
    for (int round = 0; round < 3; round++) begin
      foreach (model[a]) begin
        data = $urandom;
        strb = (round == 0) ? 4'hF : 4'($urandom);
        addr = 12'(a) | 12'($urandom_range(0, 3));
        axi_write(addr, data, strb, $urandom_range(0, 2));
        model_write(addr, data, strb);
      end
      foreach (model[a])
        check_read(12'(a) | 12'($urandom_range(0, 3)), model[a]);
      check_config_outputs();
    end

    // Ignore writes to read-only and unmapped addresses
    axi_write(ID_ADDR, 32'hFFFF_FFFF, 4'hF);
    axi_write(DISCARDS_ADDR, 32'hFFFF_FFFF, 4'hF);
    axi_write(FRAGMENTS_ADDR, 32'hFFFF_FFFF, 4'hF);
    foreach (unmapped[i])
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF);
    check_read(ID_ADDR, 32'h534D_5231);
    check_read(DISCARDS_ADDR, 32'd0);
    check_read(FRAGMENTS_ADDR, 32'h1234_5678);
    foreach (unmapped[i])
      check_read(unmapped[i], 32'd0);
    foreach (model[a])
      check_read(12'(a), model[a]);
  endtask

  task automatic test_same_cycle_access();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [11:0] targets [4] = '{W_NEAR_ADDR, 12'h064, 12'h0B8, CTRL_ADDR};
    $display("test same_cycle_access");
    foreach (targets[i]) begin
      logic [31:0] value;
      value = (targets[i] == CTRL_ADDR) ? 32'd3 : $urandom;
      old_value = model_read(targets[i]);
      fork
        axi_write(targets[i], value, 4'hF);
        axi_read(targets[i], data);
      join
      if (last_write_cycle != last_read_cycle)
        fail("write and read were not accepted in the same cycle");
      expect_equal($sformatf("read with a write of 0x%03x", targets[i]), data, old_value);
      model_write(targets[i], value, 4'hF);
    end
    foreach (model[a])
      check_read(12'(a), model[a]);
    check_read(CTRL_ADDR, 32'd3);

    // Return GO and IRQ_EN to 0
    pulse_start();
    axi_write(CTRL_ADDR, 32'd0, 4'hF);
    check_read(CTRL_ADDR, 32'd0);
  endtask

  // Keep a second request valid while the first response waits
  task automatic test_one_outstanding();
    int unsigned writes_before;
    int unsigned reads_before;
    $display("test one_outstanding");
    writes_before = writes_accepted;
    reads_before  = reads_accepted;
    wait_axi_edge();
    awvalid = 1'b1;
    awaddr  = BIAS_ADDR;
    wvalid  = 1'b1;
    wdata   = 32'h0000_0111;
    wstrb   = 4'hF;
    arvalid = 1'b1;
    araddr  = BIAS_ADDR;
    do
      wait_axi_edge();
    while (!(s_awready && s_arready));
    wdata = 32'h0000_0222;
    araddr = SLOPE_ADDR;
    repeat (6)
      wait_axi_edge();
    expect_equal("writes accepted with a response pending", writes_accepted - writes_before, 32'd1);
    expect_equal("reads accepted with read data pending", reads_accepted - reads_before, 32'd1);
    expect_equal("first read data", s_rdata, model[BIAS_ADDR]);
    bready = 1'b1;
    rready = 1'b1;
    do
      wait_axi_edge();
    while (!(s_awready && s_arready));
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    do
      wait_axi_edge();
    while (!(s_bvalid && s_rvalid));
    bready = 1'b0;
    rready = 1'b0;
    expect_equal("second read data", s_rdata, model[SLOPE_ADDR]);
    expect_equal("writes accepted in all", writes_accepted - writes_before, 32'd2);
    expect_equal("reads accepted in all", reads_accepted - reads_before, 32'd2);
    model_write(BIAS_ADDR, 32'h0000_0222, 4'hF);
    check_read(BIAS_ADDR, 32'h0000_0222);
  endtask

  // Sweep a tile start around a GO write, over both phases of axi_clk
  task automatic test_go_phases();
    int unsigned start_cycle;
    int unsigned accept;
    logic        want;
    $display("test go_phases");
    for (int offset = 1; offset <= 9; offset++) begin
      expect_equal("GO before the sweep", 32'(go), 32'd0);
      fork
        axi_write(CTRL_ADDR, 32'd1, 4'h1);
        begin
          step(offset);
          start_cycle = cycle;
          pulse_start();
        end
      join
      accept = last_write_cycle;

      // GO is set at the core edge after the accepting AXI edge, and a start
      // at that same edge leaves it set
      want = (start_cycle <= accept + 1);
      step(4);
      expect_equal($sformatf("GO with a start %0d cycles after the write", int'(start_cycle) - int'(accept)),
                   32'(go), 32'(want));
      expect_equal("start_allowed", 32'(start_allowed), 32'(want));
      check_read(CTRL_ADDR, 32'(want));
      if (want)
        pulse_start();
      step(1);
    end

    // Check the exact edges of start_allowed
    axi_write(CTRL_ADDR, 32'd1, 4'h1);
    expect_equal("start_allowed before the edge after the write",
                 32'(history_allowed[(last_write_cycle + 1) % 64]), 32'd0);
    expect_equal("start_allowed after the edge after the write",
                 32'(history_allowed[(last_write_cycle + 2) % 64]), 32'd1);
    pulse_start();
    expect_equal("start_allowed after a start", 32'(start_allowed), 32'd0);
    expect_equal("GO after a start", 32'(go), 32'd0);
  endtask

  // Sweep the last tile beat around a DONE clear, over both phases of axi_clk
  task automatic test_done_phases();
    int unsigned done_cycle;
    int unsigned accept;
    logic        want;
    $display("test done_phases");
    axi_write(CTRL_ADDR, 32'd2, 4'h1);
    for (int offset = 1; offset <= 9; offset++) begin
      pulse_done();
      step(1);
      expect_equal("DONE before the clear", 32'(done), 32'd1);
      expect_equal("irq before the clear", 32'(irq), 32'd1);
      axi_write(STATUS_ADDR, 32'd0, 4'hF);
      expect_equal("DONE after a write of 0", 32'(done), 32'd1);
      fork
        axi_write(STATUS_ADDR, 32'd1, 4'h1);
        begin
          step(offset);
          done_cycle = cycle;
          pulse_done();
        end
      join
      accept = last_write_cycle;

      // DONE is cleared at the core edge after the accepting AXI edge, and
      // the last beat at that same edge keeps it set
      want = (done_cycle >= accept + 1);
      step(3);
      expect_equal($sformatf("DONE with the last beat %0d cycles after the clear", int'(done_cycle) - int'(accept)),
                   32'(done), 32'(want));
      expect_equal("irq", 32'(irq), 32'(want));
      check_read(STATUS_ADDR, 32'(want));
      if (want)
        axi_write(STATUS_ADDR, 32'd1, 4'h1);
      expect_equal("DONE after the final clear", 32'(done), 32'd0);
    end

    // Follow DONE with irq only while IRQ_EN is set
    pulse_done();
    expect_equal("irq with IRQ_EN", 32'(irq), 32'd1);
    axi_write(CTRL_ADDR, 32'd0, 4'h1);
    step(2);
    expect_equal("irq without IRQ_EN", 32'(irq), 32'd0);
    check_read(STATUS_ADDR, 32'd1);
    axi_write(CTRL_ADDR, 32'd2, 4'h1);
    step(2);
    expect_equal("irq with IRQ_EN again", 32'(irq), 32'd1);
    axi_write(STATUS_ADDR, 32'd1, 4'h1);
    axi_write(CTRL_ADDR, 32'd0, 4'h1);
    step(1);
    expect_equal("irq after the clear", 32'(irq), 32'd0);
  endtask

  task automatic test_discards();
    $display("test discards");
    repeat (5)
      pulse_discard();
    check_read(DISCARDS_ADDR, 32'd5);
    discard_pulse = 1'b1;
    step(65540);
    discard_pulse = 1'b0;
    check_read(DISCARDS_ADDR, 32'hFFFF);
    apply_resets(4, 0);
    check_read(DISCARDS_ADDR, 32'd0);
  endtask

  // Core reset alone: GO cleared and held, AXI registers kept, port working
  task automatic test_core_reset();
    logic [31:0] data;
    $display("test core_reset");
    axi_write(BIAS_ADDR, 32'h0000_0456, 4'hF);
    model_write(BIAS_ADDR, 32'h0000_0456, 4'hF);
    axi_write(CTRL_ADDR, 32'd1, 4'h1);
    pulse_done();
    pulse_discard();
    step(1);
    expect_equal("GO before the core reset", 32'(go), 32'd1);

    @(posedge clk);
    #(HALF_PERIOD);
    rst_n = 1'b0;
    step(3);
    expect_equal("GO in core reset", 32'(go), 32'd0);
    expect_equal("start_allowed in core reset", 32'(start_allowed), 32'd0);
    check_read(STATUS_ADDR, 32'd0);
    check_read(BIAS_ADDR, 32'h0000_0456);
    axi_write(CTRL_ADDR, 32'd1, 4'h1);
    check_read(CTRL_ADDR, 32'd0);
    expect_equal("DISCARDS in core reset", 32'(discards), 32'd0);
    #(HALF_PERIOD * 0.4);
    rst_n = 1'b1;
    step(6);
    expect_equal("GO after the core reset", 32'(go), 32'd0);
    check_read(CTRL_ADDR, 32'd0);
    foreach (model[a])
      check_read(12'(a), model[a]);

    // Sweep the release against a GO write: ignored if the core was in
    // reset at the accepting edge
    for (int offset = 0; offset < 10; offset++) begin
      logic core_at_accept;
      @(posedge clk);
      #(HALF_PERIOD);
      rst_n = 1'b0;
      step(3);
      fork
        axi_write(CTRL_ADDR, 32'd1, 4'h1);
        begin
          step(offset);
          #(HALF_PERIOD * 0.3);
          rst_n = 1'b1;
        end
      join
      core_at_accept = last_write_core;
      step(4);
      data = 32'(go);
      expect_equal($sformatf("GO with the core reset released %0d cycles into the write", offset),
                   data, 32'(core_at_accept));
      check_read(CTRL_ADDR, data);
      if (offset == 0)
        expect_equal("GO with the release long before the write", data, 32'd1);
      if (offset == 9)
        expect_equal("GO with the release after the write", data, 32'd0);
      if (go)
        pulse_start();
    end
  endtask

  // AXI reset alone at each core cycle of a write and of a read
  task automatic test_axi_reset();
    logic [31:0] data;
    $display("test axi_reset");
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 10; offset++) begin
        axi_write(12'h048, 32'h0002_ABCD, 4'hF);
        axi_write(CTRL_ADDR, 32'd3, 4'h1);
        step(1);
        expect_equal("start_allowed before the AXI reset", 32'(start_allowed), 32'd1);
        fork
          begin
            if (kind == 0)
              axi_write(W_FAR_ADDR, 32'h0000_1234, 4'hF, 3);
            else
              axi_read(12'h048, data, 3);
          end
          begin
            step(offset);
            #(HALF_PERIOD * 0.5);
            axi_rst_n = 1'b0;

            // Drop the master's valids, since it shares the reset
            master_reset = 1'b1;
            reset_master();
            @(posedge clk);
            #0.2;
            expect_equal("AXI reset one edge after the pin", 32'(axi_rst_sync_n), 32'd1);
            expect_equal("start_allowed one edge after the pin", 32'(start_allowed), 32'd1);
            @(posedge clk);
            #0.2;
            expect_equal("AXI reset two edges after the pin", 32'(axi_rst_sync_n), 32'd0);
            expect_equal("start_allowed as the AXI reset asserts", 32'(start_allowed), 32'd0);
            expect_equal("irq_en in AXI reset", 32'(irq_en), 32'd0);
            @(posedge clk);
            #0.2;
            expect_equal("GO in AXI reset", 32'(go), 32'd0);
            @(posedge clk);
            #(HALF_PERIOD * 0.5);
            axi_rst_n = 1'b1;
          end
        join
        master_reset = 1'b0;
        model_reset();
        check_config_outputs();

        // Access in the first cycle after the reset ends
        axi_write(12'h048, 32'h0000_0777, 4'h3);
        model_write(12'h048, 32'h0000_0777, 4'h3);
        check_read(12'h048, model[12'h048]);
        check_read(W_FAR_ADDR, 32'h0001_FF00);
        check_read(CTRL_ADDR, 32'd0);
        expect_equal("no response left over", 32'(bvalid | rvalid), 32'd0);
      end
    end
  endtask

  // Both resets at the minimum length, from mid-traffic
  task automatic test_both_resets();
    $display("test both_resets");
    for (int offset = 0; offset < 6; offset++) begin
      axi_write(CTRL_ADDR, 32'd3, 4'h1);
      pulse_done();
      fork
        axi_write(BIAS_ADDR, 32'h0000_0999, 4'hF, 2);
        begin
          step(offset);
          #(HALF_PERIOD * 0.7);
          rst_n = 1'b0;
          axi_rst_n = 1'b0;
          master_reset = 1'b1;
          reset_master();
          repeat (4)
            @(posedge clk);
          #(HALF_PERIOD * 0.7);
          rst_n = 1'b1;
          axi_rst_n = 1'b1;
        end
      join
      master_reset = 1'b0;
      model_reset();
      check_read(CTRL_ADDR, 32'd0);
      check_read(STATUS_ADDR, 32'd0);
      check_read(BIAS_ADDR, 32'h0000_0020);
      expect_equal("irq after both resets", 32'(irq), 32'd0);
    end
  endtask

  // Main sequence

  initial begin
    $display("tb_clock_control: start");
    model_reset();
    protocol_on = 1'b0;
    repeat (3)
      @(posedge clk);
    #(HALF_PERIOD * 0.5);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    step(4);
    protocol_on = 1'b1;
    clock_check_on = 1'b1;

    test_reset_synchronizers();
    test_axi_clock();
    test_register_access();
    test_same_cycle_access();
    test_one_outstanding();
    test_go_phases();
    test_done_phases();
    test_discards();
    test_core_reset();
    test_axi_reset();
    test_both_resets();

    $display("tb_clock_control: %0d checks, %0d writes, %0d reads, %0d errors",
             checks, writes_accepted, reads_accepted, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
