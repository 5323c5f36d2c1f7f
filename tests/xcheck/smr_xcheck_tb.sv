// Unknown-output check after reset

`timescale 1ns / 1ps

module smr_xcheck_tb;

  localparam real PERIOD_NS = 9.524;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 600;
  localparam int CONTROLS = 14;

  // ports, every input at a fixed value
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         vtx_valid = 1'b0;
  logic         vtx_ready;
  logic [127:0] vtx_data = '0;
  logic         tile_valid;
  logic         tile_ready = 1'b1;
  logic [63:0]  tile_data;
  logic         tile_last;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         axi_phase;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  smr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .vtx_valid     (vtx_valid),
    .vtx_ready     (vtx_ready),
    .vtx_data      (vtx_data),
    .tile_valid    (tile_valid),
    .tile_ready    (tile_ready),
    .tile_data     (tile_data),
    .tile_last     (tile_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .axi_phase     (axi_phase),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Control outputs under check
  string names [CONTROLS] = '{
    "vtx_ready", "tile_valid", "tile_last", "s_axi_awready", "s_axi_wready",
    "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "irq", "axi_phase",
    "s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"
  };

  function automatic logic [CONTROLS-1:0] controls();
    return {s_axi_rresp, s_axi_bresp, axi_phase, irq, s_axi_rvalid, s_axi_arready,
            s_axi_bvalid, s_axi_wready, s_axi_awready, tile_last, tile_valid, vtx_ready};
  endfunction

  int first_unknown [CONTROLS];
  int unknown_cycles [CONTROLS];
  int cycle = 0;
  logic checking = 1'b0;
  logic [CONTROLS-1:0] sample;

  // Sample every control output between core edges
  always @(negedge clk) begin
    if (checking) begin
      sample = controls();
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(sample[i])) begin
          if (first_unknown[i] < 0)
            first_unknown[i] = cycle;
          unknown_cycles[i]++;
        end
      end
      cycle++;
      if (cycle % 100 == 0)
        $display("xcheck: %0d cycles checked", cycle);
    end
  end

  int failures = 0;
  int wait_cycles;
  logic [31:0] status;
  logic responded;

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      first_unknown[i] = -1;
      unknown_cycles[i] = 0;
    end

    // Hold both resets with the clock running
    $display("xcheck: both resets low for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;
    $display("xcheck: resets released, checking %0d control outputs", CONTROLS);
    repeat (CHECK_CYCLES) @(negedge clk);

    // Read STATUS to see that the memory clear is over
    s_axi_araddr = 12'h008;
    s_axi_arvalid = 1'b1;
    wait_cycles = 0;
    while (!(axi_phase === 1'b1 && s_axi_arready === 1'b1) && wait_cycles < 20) begin
      @(negedge clk);
      wait_cycles++;
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && wait_cycles < 40) begin
      @(negedge clk);
      wait_cycles++;
    end
    responded = s_axi_rvalid === 1'b1;
    status = s_axi_rdata;
    repeat (4) @(negedge clk);
    checking = 1'b0;

    if (!responded) begin
      failures++;
      $display("xcheck: no read response to STATUS");
    end else if (status[2] !== 1'b0) begin
      failures++;
      $display("xcheck: STATUS reads 0x%08h, CLEARING not low after %0d cycles", status, CHECK_CYCLES);
    end else begin
      $display("xcheck: STATUS reads 0x%08h, memory clear over", status);
    end

    // Report each output that was ever unknown
    for (int i = 0; i < CONTROLS; i++) begin
      if (first_unknown[i] >= 0) begin
        failures++;
        $display("xcheck: %s unknown in %0d cycles, first in cycle %0d after reset",
                 names[i], unknown_cycles[i], first_unknown[i]);
      end
    end

    if (failures == 0) begin
      $display("xcheck: PASS, %0d control outputs known for %0d core cycles", CONTROLS, cycle);
    end else begin
      $error("xcheck: FAIL, %0d findings", failures);
    end
    $finish;
  end

endmodule
