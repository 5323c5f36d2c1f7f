// AXI4-Lite port checker

module smr_tb_axi_check (
  input  logic        clk,
  input  logic        enable,
  input  logic        axi_rst_n,
  input  logic        axi_phase,
  input  logic        scan_mode,
  input  logic        awvalid,
  input  logic        awready,
  input  logic [11:0] awaddr,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [1:0]  bresp,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [11:0] araddr,
  input  logic        rvalid,
  input  logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  output int          errors
);

  // synchronized reset as the port sees it
  logic [1:0] sync = 2'b11;
  logic       in_reset;
  logic       settled;
  int         quiet_edges = 0;

  always @(posedge clk) sync <= {sync[0], axi_rst_n};
  assign in_reset = !sync[1];

  // the pin has been high long enough for the divider to run freely
  always @(posedge clk) quiet_edges <= axi_rst_n ? quiet_edges + 1 : 0;
  assign settled = quiet_edges > 4;

  // state at the previous core edge
  logic        last_axi_edge = 1'b0;
  logic        last_phase = 1'b0;
  logic [40:0] last_outputs = '0;
  logic        last_settled = 1'b0;
  logic        last_scan = 1'b0;
  logic        pending_b = 1'b0;
  logic        pending_r = 1'b0;
  logic [1:0]  held_bresp = '0;
  logic [33:0] held_r = '0;
  logic        held_aw = 1'b0;
  logic        held_w = 1'b0;
  logic        held_ar = 1'b0;
  logic [11:0] held_awaddr = '0;
  logic [35:0] held_wpayload = '0;
  logic [11:0] held_araddr = '0;
  int          aw_count = 0;
  int          w_count = 0;
  int          b_count = 0;
  int          ar_count = 0;
  int          r_count = 0;

  initial errors = 0;

  task automatic fail(input string text);
    if (!enable)
      return;
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR %0t axi: %s", $time, text);
  endtask

  wire [40:0] outputs = {awready, wready, arready, bvalid, bresp, rvalid, rresp, rdata};

  always @(posedge clk) begin
    logic axi_edge;

    // clk replaces the divider in test mode, so every core edge is an AXI edge
    axi_edge = axi_phase || scan_mode;

    // outputs change only just after an AXI edge
    if (last_settled && settled && outputs != last_outputs && !last_axi_edge)
      fail("an AXI output changed at a core edge that is not an AXI edge");

    // the phase alternates while the divider runs
    if (last_settled && settled && !scan_mode && !last_scan && axi_phase == last_phase)
      fail($sformatf("axi_phase did not alternate (stayed %0d)", axi_phase));

    // outputs held low in reset
    if (in_reset && {awready, wready, arready, bvalid, rvalid} !== 5'b00000)
      fail($sformatf("AXI outputs not low in reset (aw %0d w %0d ar %0d b %0d r %0d)",
                     awready, wready, arready, bvalid, rvalid));

    if (in_reset || !axi_rst_n) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      pending_b = 1'b0;
      pending_r = 1'b0;
      held_aw = 1'b0;
      held_w = 1'b0;
      held_ar = 1'b0;
    end else if (axi_edge) begin
      // response rules
      if (bvalid && bresp != 2'b00)
        fail($sformatf("BRESP %0d is not OKAY", bresp));
      if (rvalid && rresp != 2'b00)
        fail($sformatf("RRESP %0d is not OKAY", rresp));
      if (pending_b && !bvalid)
        fail("BVALID fell before BREADY");
      if (pending_b && bvalid && bresp != held_bresp)
        fail("BRESP changed while BVALID waited");
      if (pending_r && !rvalid)
        fail("RVALID fell before RREADY");
      if (pending_r && rvalid && {rdata, rresp} != held_r)
        fail("RDATA or RRESP changed while RVALID waited");

      // master rules, a check of the bench itself
      if (held_aw && (!awvalid || awaddr != held_awaddr))
        fail("bench: AWVALID or AWADDR changed before AWREADY");
      if (held_w && (!wvalid || {wdata, wstrb} != held_wpayload))
        fail("bench: WVALID or W payload changed before WREADY");
      if (held_ar && (!arvalid || araddr != held_araddr))
        fail("bench: ARVALID or ARADDR changed before ARREADY");

      // handshakes
      if (awvalid && awready)
        aw_count = aw_count + 1;
      if (wvalid && wready)
        w_count = w_count + 1;
      if (arvalid && arready)
        ar_count = ar_count + 1;
      if (aw_count - b_count > 1 || w_count - b_count > 1)
        fail("more than one write accepted at a time");
      if (ar_count - r_count > 1)
        fail("more than one read accepted at a time");
      if (bvalid && (aw_count <= b_count || w_count <= b_count))
        fail("BVALID without an accepted write");
      if (rvalid && ar_count <= r_count)
        fail("RVALID without an accepted read");
      if (bvalid && bready)
        b_count = b_count + 1;
      if (rvalid && rready)
        r_count = r_count + 1;

      pending_b = bvalid && !bready;
      held_bresp = bresp;
      pending_r = rvalid && !rready;
      held_r = {rdata, rresp};
      held_aw = awvalid && !awready;
      held_awaddr = awaddr;
      held_w = wvalid && !wready;
      held_wpayload = {wdata, wstrb};
      held_ar = arvalid && !arready;
      held_araddr = araddr;
    end

    last_axi_edge <= axi_edge;
    last_phase <= axi_phase;
    last_outputs <= outputs;
    last_settled <= settled;
    last_scan <= scan_mode;
  end

endmodule
