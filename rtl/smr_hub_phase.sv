// Phase control and render counters

module smr_hub_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_rst_n,
  input  logic        scan_en,
  input  logic        start_taken,
  input  logic [3:0]  lane_eop,
  input  logic [3:0]  depth_valid,
  input  logic [7:0]  depth_mask,
  input  logic [3:0]  write_valid,
  input  logic        readout_finished,
  input  logic        readout_idle,
  output logic        lookup_open,
  output logic [5:0]  pass_two,
  output logic        readout_start,
  output logic        clear_shadow,
  output logic        clear_camera,
  output logic [8:0]  clear_address,
  output logic        tile_idle,
  output logic        clearing,
  output logic        busy,
  output logic        done_pulse,
  output logic [31:0] fragments,
  output logic [31:0] cycles
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    PASS_ONE,
    PASS_TWO,
    READOUT
  } phase_t;

  phase_t phase_q;

  // Barrier inputs
  logic [3:0] eop_q;
  logic [1:0] eop_count_q [4];
  logic [3:0] quiet_q;
  logic       quiet;
  logic       pass_one_done;
  logic       pass_two_done;
  logic       activity;

  assign activity = |depth_valid | |write_valid;
  assign quiet = (quiet_q == 4'd11);

  always_comb begin
    pass_one_done = quiet;
    pass_two_done = quiet;
    for (int l = 0; l < 4; l++) begin
      pass_one_done &= (eop_count_q[l] != 2'd0);
      pass_two_done &= (eop_count_q[l] == 2'd2);
    end
  end

  // The barrier's decisions are registered beside the counts, so the phase
  // sequence reads them one cycle later. Within a phase they only rise, and
  // a tile start clears them with the counts.
  logic pass_one_done_q;
  logic pass_two_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_one_done_q <= 1'b0;
      pass_two_done_q <= 1'b0;
    end else begin
      pass_one_done_q <= pass_one_done && !(start_taken && phase_q == IDLE);
      pass_two_done_q <= pass_two_done && !(start_taken && phase_q == IDLE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eop_q <= 4'd0;
      quiet_q <= 4'd0;
      for (int l = 0; l < 4; l++) begin
        eop_count_q[l] <= 2'd0;
      end
    end else begin
      eop_q <= lane_eop;
      if (activity) begin
        quiet_q <= 4'd0;
      end else if (!quiet) begin
        quiet_q <= quiet_q + 4'd1;
      end
      // Count each lane's markers from the tile start, because a lane
      // without pass-2 fragments can send its second marker before the
      // pass-1 barrier has closed
      for (int l = 0; l < 4; l++) begin
        if (start_taken && phase_q == IDLE) begin
          eop_count_q[l] <= 2'd0;
        end else if (eop_q[l] && eop_count_q[l] != 2'd2) begin
          eop_count_q[l] <= eop_count_q[l] + 2'd1;
        end
      end
    end
  end

  // Clear sweep
  logic       sweep_q;
  logic [8:0] sweep_address_q;
  logic       sweep_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_q <= 1'b1;
      sweep_address_q <= 9'd0;
    end else if (sweep_start) begin
      sweep_q <= 1'b1;
      sweep_address_q <= 9'd0;
    end else if (sweep_q) begin
      sweep_q <= (sweep_address_q != 9'd511);
      sweep_address_q <= sweep_address_q + 9'd1;
    end
  end

  assign clear_shadow = sweep_q;
  assign clear_camera = sweep_q & (phase_q == CLEAR);
  assign clear_address = sweep_address_q;

  // Phase sequence
  phase_t phase_next;

  always_comb begin
    phase_next = phase_q;
    sweep_start = 1'b0;
    case (phase_q)
      CLEAR: begin
        if (!sweep_q) begin
          phase_next = IDLE;
        end
      end
      IDLE: begin
        if (start_taken) begin
          phase_next = PASS_ONE;
        end
      end
      PASS_ONE: begin
        if (pass_one_done_q) begin
          phase_next = PASS_TWO;
        end
      end
      PASS_TWO: begin
        if (pass_two_done_q) begin
          phase_next = READOUT;
          sweep_start = 1'b1;
        end
      end
      READOUT: begin
        if (readout_idle && !sweep_q) begin
          phase_next = IDLE;
        end
      end
      default: begin
        phase_next = CLEAR;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= CLEAR;
      lookup_open <= 1'b0;
      pass_two <= '0;
      readout_start <= 1'b0;
      tile_idle <= 1'b0;
      clearing <= 1'b1;
    end else begin
      phase_q <= phase_next;
      lookup_open <= (phase_next == PASS_TWO);
      pass_two <= {6{phase_next == PASS_TWO}};
      readout_start <= sweep_start;
      tile_idle <= (phase_next == IDLE);
      clearing <= (phase_next == CLEAR);
    end
  end

  // Busy from the tile start to the last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      done_pulse <= readout_finished;
      if (start_taken && phase_q == IDLE) begin
        busy <= 1'b1;
      end else if (readout_finished) begin
        busy <= 1'b0;
      end
    end
  end

  // Fragment and cycle counts of the running render
  // The counters and their result registers stand beside the AXI registers
  // that read them, far from the phase sequence, so they take a reset of
  // their own (count_rst_n), released in the same cycle as rst_n
  logic        start;
  logic        running_q;
  logic [3:0]  fragment_step;
  logic [31:0] fragment_total_q;
  logic [31:0] cycle_total_q;
  logic [31:0] last_write_q;
  logic        fragment_clk;
  logic        cycle_clk;
  logic        last_write_clk;
  logic        result_clk;

  assign start = start_taken && phase_q == IDLE;

  always_comb begin
    fragment_step = 4'd0;
    for (int i = 0; i < 8; i++) begin
      fragment_step += {3'd0, depth_valid[i/2] & depth_mask[i]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
    end else if (sweep_start) begin
      running_q <= 1'b0;
    end
  end

  smr_clock_gate u_fragment_gate (
    .clk         (clk),
    .enable      (start | (running_q & |fragment_step)),
    .test_enable (scan_en),
    .gated_clk   (fragment_clk)
  );

  always_ff @(posedge fragment_clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      fragment_total_q <= 32'd0;
    end else if (start) begin
      fragment_total_q <= 32'd0;
    end else begin
      fragment_total_q <= fragment_total_q + {28'd0, fragment_step};
    end
  end

  smr_clock_gate u_cycle_gate (
    .clk         (clk),
    .enable      (start | running_q),
    .test_enable (scan_en),
    .gated_clk   (cycle_clk)
  );

  // Count in two halves. The upper half steps on a flag that the lower
  // half sets one count ahead, so no carry crosses all 32 bits in a cycle.
  logic low_full_q;

  always_ff @(posedge cycle_clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      cycle_total_q <= 32'd0;
      low_full_q    <= 1'b0;
    end else if (start) begin
      cycle_total_q <= 32'd1;
      low_full_q    <= 1'b0;
    end else begin
      cycle_total_q[15:0]  <= cycle_total_q[15:0] + 16'd1;
      cycle_total_q[31:16] <= cycle_total_q[31:16] + {15'd0, low_full_q};
      low_full_q           <= cycle_total_q[15:0] == 16'hfffe;
    end
  end

  // Note the cycle of each depth write in the hub write register
  smr_clock_gate u_last_write_gate (
    .clk         (clk),
    .enable      (start | (running_q & |write_valid)),
    .test_enable (scan_en),
    .gated_clk   (last_write_clk)
  );

  always_ff @(posedge last_write_clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      last_write_q <= 32'd0;
    end else if (start) begin
      last_write_q <= 32'd0;
    end else begin
      last_write_q <= cycle_total_q;
    end
  end

  smr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sweep_start),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      fragments <= 32'd0;
      cycles <= 32'd0;
    end else begin
      fragments <= fragment_total_q;
      cycles <= last_write_q;
    end
  end

endmodule
