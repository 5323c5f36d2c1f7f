// Cycle accounting of one lane

module smr_rate_lane (
  input  logic       clk,
  input  logic [1:0] window,
  input  logic [1:0] raster_state,
  input  logic       raster_step,
  input  logic       emit_valid,
  input  logic       advance,
  input  logic [1:0] setup_state,
  input  logic       fifo_empty,
  input  logic       bcast_ready,
  input  logic       lk_valid,
  input  logic       lk_confirm,
  input  logic       lk_deny,
  input  logic       lk_full,
  input  logic       dp_valid,
  input  logic [1:0] dp_mask,
  input  logic       eop
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [1:0] WAIT   = 2'd2;

  // Counters per window: 1 is pass 1, 2 is pass 2 up to the last depth write
  int pairs [3];
  int search [3];
  int stall [3];
  int load [3];
  int starved [3];
  int setup_wait [3];
  int marker [3];
  int after_eop [3];
  int fifo_empty_cycles [3];
  int not_ready [3];
  int requests [3];
  int grants [3];
  int denials [3];
  int full_cycles [3];
  int fragments [3];
  int eops;

  initial begin
    for (int w = 0; w < 3; w++) begin
      pairs[w] = 0;
      search[w] = 0;
      stall[w] = 0;
      load[w] = 0;
      starved[w] = 0;
      setup_wait[w] = 0;
      marker[w] = 0;
      after_eop[w] = 0;
      fifo_empty_cycles[w] = 0;
      not_ready[w] = 0;
      requests[w] = 0;
      grants[w] = 0;
      denials[w] = 0;
      full_cycles[w] = 0;
      fragments[w] = 0;
    end
    eops = 0;
  end

  always @(posedge clk) begin
    if (window != 2'd0) begin
      // Judge the cycle by the pair register at the raster's output
      if (emit_valid && advance)
        pairs[window]++;
      else if (emit_valid)
        stall[window]++;
      else if (raster_state == ACTIVE)
        search[window]++;
      else if (raster_state == WAIT)
        marker[window]++;
      else if (setup_state == 2'd2 && raster_step)
        load[window]++;
      else if (setup_state == 2'd2)
        stall[window]++;
      else if (eops >= int'(window))
        after_eop[window]++;
      else if (fifo_empty && setup_state == 2'd0)
        starved[window]++;
      else
        setup_wait[window]++;
      if (fifo_empty)
        fifo_empty_cycles[window]++;
      if (!bcast_ready)
        not_ready[window]++;
      if (lk_valid)
        requests[window]++;
      if (lk_confirm)
        grants[window]++;
      if (lk_deny)
        denials[window]++;
      if (lk_full)
        full_cycles[window]++;
      if (dp_valid)
        fragments[window] += int'(dp_mask[0]) + int'(dp_mask[1]);
    end
    if (eop)
      eops++;
  end

endmodule
