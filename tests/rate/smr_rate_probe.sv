// Cycle accounting of a render

module smr_rate_probe (
  input logic clk
);

  localparam logic [2:0] PASS_ONE = 3'd2;
  localparam logic [2:0] PASS_TWO = 3'd3;

  logic [2:0] phase;
  logic [1:0] window;
  logic       last_write;

  assign phase      = smr_tb.dut.u_hub.u_phase.phase_q;
  assign window     = (phase == PASS_ONE) ? 2'd1 : (phase == PASS_TWO) ? 2'd2 : 2'd0;
  assign last_write = (phase == PASS_TWO) && (|smr_tb.dut.u_hub.u_phase.write_valid);

  // Lanes
  smr_rate_lane u_lane0 (
    .clk             (clk),
    .window          (window),
    .raster_state    (smr_tb.dut.u_lane0.u_raster.state),
    .raster_step     (smr_tb.dut.u_lane0.u_raster.step),
    .emit_valid      (smr_tb.dut.u_lane0.emit_valid),
    .advance         (smr_tb.dut.u_lane0.advance),
    .setup_state     (smr_tb.dut.u_lane0.u_setup.state),
    .fifo_empty      (!smr_tb.dut.u_lane0.queue_valid),
    .bcast_ready     (smr_tb.dut.u_lane0.bcast_ready),
    .lk_valid        (smr_tb.dut.u_lane0.lk_valid),
    .lk_confirm      (smr_tb.dut.u_lane0.u_lookup.confirm),
    .lk_deny         (smr_tb.dut.u_hub.u_lookup.valid2_q[0] && !smr_tb.dut.u_hub.u_lookup.lk_grant[0]),
    .lk_full         (smr_tb.dut.u_lane0.lookup_full),
    .dp_valid        (smr_tb.dut.u_lane0.dp_valid),
    .dp_mask         (smr_tb.dut.u_lane0.dp_mask),
    .eop             (smr_tb.dut.u_lane0.lane_eop)
  );

  smr_rate_lane u_lane1 (
    .clk             (clk),
    .window          (window),
    .raster_state    (smr_tb.dut.u_lane1.u_raster.state),
    .raster_step     (smr_tb.dut.u_lane1.u_raster.step),
    .emit_valid      (smr_tb.dut.u_lane1.emit_valid),
    .advance         (smr_tb.dut.u_lane1.advance),
    .setup_state     (smr_tb.dut.u_lane1.u_setup.state),
    .fifo_empty      (!smr_tb.dut.u_lane1.queue_valid),
    .bcast_ready     (smr_tb.dut.u_lane1.bcast_ready),
    .lk_valid        (smr_tb.dut.u_lane1.lk_valid),
    .lk_confirm      (smr_tb.dut.u_lane1.u_lookup.confirm),
    .lk_deny         (smr_tb.dut.u_hub.u_lookup.valid2_q[1] && !smr_tb.dut.u_hub.u_lookup.lk_grant[1]),
    .lk_full         (smr_tb.dut.u_lane1.lookup_full),
    .dp_valid        (smr_tb.dut.u_lane1.dp_valid),
    .dp_mask         (smr_tb.dut.u_lane1.dp_mask),
    .eop             (smr_tb.dut.u_lane1.lane_eop)
  );

  smr_rate_lane u_lane2 (
    .clk             (clk),
    .window          (window),
    .raster_state    (smr_tb.dut.u_lane2.u_raster.state),
    .raster_step     (smr_tb.dut.u_lane2.u_raster.step),
    .emit_valid      (smr_tb.dut.u_lane2.emit_valid),
    .advance         (smr_tb.dut.u_lane2.advance),
    .setup_state     (smr_tb.dut.u_lane2.u_setup.state),
    .fifo_empty      (!smr_tb.dut.u_lane2.queue_valid),
    .bcast_ready     (smr_tb.dut.u_lane2.bcast_ready),
    .lk_valid        (smr_tb.dut.u_lane2.lk_valid),
    .lk_confirm      (smr_tb.dut.u_lane2.u_lookup.confirm),
    .lk_deny         (smr_tb.dut.u_hub.u_lookup.valid2_q[2] && !smr_tb.dut.u_hub.u_lookup.lk_grant[2]),
    .lk_full         (smr_tb.dut.u_lane2.lookup_full),
    .dp_valid        (smr_tb.dut.u_lane2.dp_valid),
    .dp_mask         (smr_tb.dut.u_lane2.dp_mask),
    .eop             (smr_tb.dut.u_lane2.lane_eop)
  );

  smr_rate_lane u_lane3 (
    .clk             (clk),
    .window          (window),
    .raster_state    (smr_tb.dut.u_lane3.u_raster.state),
    .raster_step     (smr_tb.dut.u_lane3.u_raster.step),
    .emit_valid      (smr_tb.dut.u_lane3.emit_valid),
    .advance         (smr_tb.dut.u_lane3.advance),
    .setup_state     (smr_tb.dut.u_lane3.u_setup.state),
    .fifo_empty      (!smr_tb.dut.u_lane3.queue_valid),
    .bcast_ready     (smr_tb.dut.u_lane3.bcast_ready),
    .lk_valid        (smr_tb.dut.u_lane3.lk_valid),
    .lk_confirm      (smr_tb.dut.u_lane3.u_lookup.confirm),
    .lk_deny         (smr_tb.dut.u_hub.u_lookup.valid2_q[3] && !smr_tb.dut.u_hub.u_lookup.lk_grant[3]),
    .lk_full         (smr_tb.dut.u_lane3.lookup_full),
    .dp_valid        (smr_tb.dut.u_lane3.dp_valid),
    .dp_mask         (smr_tb.dut.u_lane3.dp_mask),
    .eop             (smr_tb.dut.u_lane3.lane_eop)
  );

  // Front end
  int cycles [3];
  int accepted [3];
  int vertex_stall [3];
  int beats [3];
  int beat_stall [3];
  int no_beat [3];
  int pass2_cycles_at_write;
  int first_write_cycle;

  initial begin
    for (int w = 0; w < 3; w++) begin
      cycles[w] = 0;
      accepted[w] = 0;
      vertex_stall[w] = 0;
      beats[w] = 0;
      beat_stall[w] = 0;
      no_beat[w] = 0;
    end
    pass2_cycles_at_write = 0;
  end

  always @(posedge clk) begin
    if (window != 2'd0) begin
      cycles[window]++;
      if (smr_tb.vtx_valid && smr_tb.vtx_ready)
        accepted[window]++;
      if (smr_tb.vtx_valid && !smr_tb.vtx_ready)
        vertex_stall[window]++;
      if (smr_tb.dut.bcast_valid[0] && smr_tb.dut.bcast_ready)
        beats[window]++;
      else if (smr_tb.dut.bcast_valid[0])
        beat_stall[window]++;
      else
        no_beat[window]++;
    end
    if (last_write)
      pass2_cycles_at_write = cycles[2];
  end

  // Print one line a lane and a counter
  task automatic show(input string label, input int counts [4]);
    $display("RATE %-24s %6d %6d %6d %6d", label, counts[0], counts[1], counts[2], counts[3]);
  endtask

  function automatic int sum4(input int counts [4]);
    return counts[0] + counts[1] + counts[2] + counts[3];
  endfunction

  final begin
    for (int w = 1; w < 3; w++) begin
      int counts [4];
      int fragments;
      $display("RATE pass %0d: %0d cycles%s", w, cycles[w],
               w == 2 ? $sformatf(" (%0d up to the last depth write)", pass2_cycles_at_write) : "");
      $display("RATE front end: %0d vertices, %0d vertex stalls, %0d beats, %0d beat stalls, %0d cycles without a beat",
               accepted[w], vertex_stall[w], beats[w], beat_stall[w], no_beat[w]);
      $display("RATE %-24s %6s %6s %6s %6s", "lane", "0", "1", "2", "3");
      counts = '{u_lane0.fragments[w], u_lane1.fragments[w], u_lane2.fragments[w], u_lane3.fragments[w]};
      fragments = sum4(counts);
      show("fragments", counts);
      counts = '{u_lane0.pairs[w], u_lane1.pairs[w], u_lane2.pairs[w], u_lane3.pairs[w]};
      show("pairs issued", counts);
      counts = '{u_lane0.search[w], u_lane1.search[w], u_lane2.search[w], u_lane3.search[w]};
      show("raster search, no pair", counts);
      counts = '{u_lane0.load[w], u_lane1.load[w], u_lane2.load[w], u_lane3.load[w]};
      show("triangle loads", counts);
      counts = '{u_lane0.stall[w], u_lane1.stall[w], u_lane2.stall[w], u_lane3.stall[w]};
      show("pair held by the pipe", counts);
      counts = '{u_lane0.setup_wait[w], u_lane1.setup_wait[w], u_lane2.setup_wait[w], u_lane3.setup_wait[w]};
      show("setup waits", counts);
      counts = '{u_lane0.starved[w], u_lane1.starved[w], u_lane2.starved[w], u_lane3.starved[w]};
      show("starved, FIFO empty", counts);
      counts = '{u_lane0.marker[w], u_lane1.marker[w], u_lane2.marker[w], u_lane3.marker[w]};
      show("marker drain", counts);
      counts = '{u_lane0.after_eop[w], u_lane1.after_eop[w], u_lane2.after_eop[w], u_lane3.after_eop[w]};
      show("after end of pass", counts);
      counts = '{u_lane0.fifo_empty_cycles[w], u_lane1.fifo_empty_cycles[w], u_lane2.fifo_empty_cycles[w],
                 u_lane3.fifo_empty_cycles[w]};
      show("FIFO empty", counts);
      counts = '{u_lane0.not_ready[w], u_lane1.not_ready[w], u_lane2.not_ready[w], u_lane3.not_ready[w]};
      show("bcast_ready low", counts);
      counts = '{u_lane0.requests[w], u_lane1.requests[w], u_lane2.requests[w], u_lane3.requests[w]};
      show("lookup requests", counts);
      counts = '{u_lane0.grants[w], u_lane1.grants[w], u_lane2.grants[w], u_lane3.grants[w]};
      show("lookup grants", counts);
      counts = '{u_lane0.denials[w], u_lane1.denials[w], u_lane2.denials[w], u_lane3.denials[w]};
      show("denials at the hub", counts);
      counts = '{u_lane0.full_cycles[w], u_lane1.full_cycles[w], u_lane2.full_cycles[w], u_lane3.full_cycles[w]};
      show("lookup buffer full", counts);
      begin
        int span;
        span = (w == 2) ? pass2_cycles_at_write : cycles[w];
        $display("RATE pass %0d: %0d fragments, %0.3f a cycle", w, fragments,
                 span > 0 ? real'(fragments) / real'(span) : 0.0);
      end
    end
  end

endmodule

bind smr_tb smr_rate_probe u_rate_probe (.clk(clk));
