// Front-end unit testbench

`timescale 1ns / 1ps

module tb_front_end;

  localparam int MAX_TILES    = 64;
  localparam int MAX_VERTICES = 1 << 16;
  localparam int MAX_BEATS    = 1 << 16;
  localparam int COPIES       = 4;

  // Case files

  string       case_dir;
  int          seed;
  int          stall_percent;
  int          gap_percent;
  bit          check_rate;

  logic [31:0]  info [0:3];
  logic [559:0] config_words [0:MAX_TILES-1];
  logic [127:0] vertex_words [0:MAX_VERTICES-1];
  logic [387:0] beat_words [0:MAX_BEATS-1];
  logic [79:0]  lane_words [0:MAX_TILES-1];

  int tiles;
  int vertices;
  int beats;
  int discards_expected;

  // Device under test

  logic         clk;
  logic         rst_n;
  logic         vtx_valid;
  logic [127:0] vtx_data;
  logic         vtx_ready;
  logic [559:0] config_live;
  logic         start_allowed;
  logic         tile_idle;
  logic         start_taken;
  logic         discard_pulse;
  logic [15:0]  lane_bias;
  logic [30:0]  lane_q_min;
  logic [30:0]  lane_q_max;
  logic         bcast_valid;
  logic [1:0]   bcast_kind;
  logic [383:0] bcast_data;
  logic         bcast_ready;

  logic [COPIES-1:0]     copy_valid;
  logic [2*COPIES-1:0]   copy_kind;
  logic [384*COPIES-1:0] copy_data;

  smr_front_end #(
    .COPIES (COPIES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .vtx_valid       (vtx_valid),
    .vtx_data        (vtx_data),
    .vtx_ready       (vtx_ready),
    .cfg_sun         (config_live[215:0]),
    .cfg_cam         (config_live[503:216]),
    .cfg_w_near      (config_live[521:504]),
    .cfg_w_far       (config_live[539:522]),
    .cfg_bias        (config_live[555:540]),
    .cfg_slope_shift (config_live[559:556]),
    .start_allowed   (start_allowed),
    .tile_idle       (tile_idle),
    .start_taken     (start_taken),
    .discard_pulse   (discard_pulse),
    .lane_bias       (lane_bias),
    .lane_q_min      (lane_q_min),
    .lane_q_max      (lane_q_max),
    .bcast_valid     (copy_valid),
    .bcast_kind      (copy_kind),
    .bcast_data      (copy_data),
    .bcast_ready     (bcast_ready)
  );

  // Check beats on copy 0 of the beat register
  assign bcast_valid = copy_valid[0];
  assign bcast_kind  = copy_kind[1:0];
  assign bcast_data  = copy_data[383:0];

  initial begin
    clk = 1'b0;
    forever #4.762 clk = ~clk;
  end

  // Control and hub stand-ins: GO is set for the next tile after a random delay,
  // and the hub reports idle a random time after the pass-2 marker

  int  tiles_started;
  int  go_delay;
  int  idle_delay;
  bit  render_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_allowed <= 1'b0;
      tile_idle     <= 1'b0;
      tiles_started <= 0;
      go_delay      <= 20;
      idle_delay    <= 30;
      render_open   <= 1'b0;
      config_live   <= config_words[0];
    end else begin
      if (start_taken) begin
        start_allowed <= 1'b0;
        tile_idle     <= 1'b0;
        tiles_started <= tiles_started + 1;
        go_delay      <= $urandom_range(0, 40);
        render_open   <= 1'b1;
        if (tiles_started + 1 < tiles)
          config_live <= config_words[tiles_started + 1];
      end else begin
        if (go_delay > 0)
          go_delay <= go_delay - 1;
        else
          start_allowed <= 1'b1;
        if (!render_open) begin
          if (idle_delay > 0)
            idle_delay <= idle_delay - 1;
          else
            tile_idle <= 1'b1;
        end
      end
      if (bcast_valid && bcast_ready && (bcast_kind == 2'd3) && bcast_data[0]) begin
        render_open <= 1'b0;
        idle_delay  <= $urandom_range(0, 30);
      end
    end
  end

  // Vertex source

  int sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent      <= 0;
      vtx_valid <= 1'b0;
      vtx_data  <= '0;
    end else begin
      if (vtx_valid && vtx_ready)
        sent <= sent + 1;
      if (!vtx_valid || vtx_ready) begin
        if ((sent + (vtx_valid ? 1 : 0) < vertices) && ($urandom_range(0, 99) >= gap_percent)) begin
          vtx_valid <= 1'b1;
          vtx_data  <= vertex_words[sent + (vtx_valid ? 1 : 0)];
        end else begin
          vtx_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    bcast_ready <= ($urandom_range(0, 99) >= stall_percent);
  end

  // Beat checker

  int cycle;
  int received;
  int errors;
  int discards_seen;
  int tiles_checked;

  task automatic report_mismatch(input logic [1:0] kind, input logic [383:0] data, input logic [387:0] expected);
    $display("MISMATCH beat %0d: kind %0d expected %0d", received, kind, expected[385:384]);
    for (int word = 0; word < 12; word++) begin
      if (data[32 * word +: 32] !== expected[32 * word +: 32])
        $display("  bits %0d..%0d: got %08h expected %08h", 32 * word + 31, 32 * word, data[32 * word +: 32],
                 expected[32 * word +: 32]);
    end
  endtask

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received      <= 0;
      errors        <= 0;
      discards_seen <= 0;
      tiles_checked <= 0;
    end else begin
      if (discard_pulse)
        discards_seen <= discards_seen + 1;
      if (bcast_valid && bcast_ready) begin
        if (received >= beats) begin
          $display("ERROR: beat %0d beyond the %0d expected", received, beats);
          errors <= errors + 1;
        end else if ({bcast_kind, bcast_data} !== beat_words[received][385:0]) begin
          report_mismatch(bcast_kind, bcast_data, beat_words[received]);
          errors <= errors + 1;
        end
        if ((bcast_kind == 2'd3) && bcast_data[0]) begin
          if ({lane_bias, lane_q_max, lane_q_min} !== lane_words[tiles_checked][77:0]) begin
            $display("ERROR: tile %0d lane constants bias %h q_min %h q_max %h, expected %h", tiles_checked,
                     lane_bias, lane_q_min, lane_q_max, lane_words[tiles_checked][77:0]);
            errors <= errors + 1;
          end
          $display("tile %0d: pass 2 ended at beat %0d, cycle %0d", tiles_checked, received, cycle);
          tiles_checked <= tiles_checked + 1;
        end
        received <= received + 1;
      end
    end
  end

  // Copy checker: every copy of the beat register must equal copy 0 on
  // every cycle. Data is compared only while valid, since a copy holds no
  // value before its first beat.

  int copy_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_errors <= 0;
    end else begin
      for (int copy = 1; copy < COPIES; copy++) begin
        if ((copy_valid[copy] !== bcast_valid) ||
            (bcast_valid && ({copy_kind[2 * copy +: 2], copy_data[384 * copy +: 384]} !== {bcast_kind, bcast_data}))) begin
          $display("MISMATCH copy %0d of the beat register differs from copy 0 at cycle %0d", copy, cycle);
          copy_errors <= copy_errors + 1;
        end
      end
    end
  end

  // Vertex rate of each pass, counted between consecutive accepted vertices of one pass

  int          last_accept;
  logic        last_pass;
  int          pass_cycles [0:1];
  int          pass_vertices [0:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle            <= 0;
      last_accept      <= -1;
      last_pass        <= 1'b0;
      pass_cycles[0]   <= 0;
      pass_cycles[1]   <= 0;
      pass_vertices[0] <= 0;
      pass_vertices[1] <= 0;
    end else begin
      cycle <= cycle + 1;
      if (vtx_valid && vtx_ready) begin
        if ((last_accept >= 0) && (last_pass == vtx_data[98]) && !vtx_data[99] && (cycle - last_accept < 8)) begin
          pass_cycles[vtx_data[98]]   <= pass_cycles[vtx_data[98]] + (cycle - last_accept);
          pass_vertices[vtx_data[98]] <= pass_vertices[vtx_data[98]] + 1;
        end
        last_accept <= cycle;
        last_pass   <= vtx_data[98];
      end
    end
  end

  // Run

  initial begin
    int limit;
    int failures;
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "build/front_end/random1";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 30;
    if (!$value$plusargs("gap=%d", gap_percent))
      gap_percent = 10;
    check_rate = $test$plusargs("rate");
    void'($urandom(seed));

    $readmemh({case_dir, "/info.hex"}, info);
    tiles             = info[0];
    vertices          = info[1];
    beats             = info[2];
    discards_expected = info[3];
    $readmemh({case_dir, "/config.hex"}, config_words);
    $readmemh({case_dir, "/vertices.hex"}, vertex_words);
    $readmemh({case_dir, "/beats.hex"}, beat_words);
    $readmemh({case_dir, "/lane.hex"}, lane_words);
    $display("case %s: %0d tiles, %0d vertex beats, %0d broadcast beats, stall %0d%%, gap %0d%%, seed %0d",
             case_dir, tiles, vertices, beats, stall_percent, gap_percent, seed);

    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    limit = 40 * (vertices + beats) + 2000;
    while (((received < beats) || (sent < vertices)) && (errors + copy_errors < 10) && (cycle < limit)) begin
      @(posedge clk);
      if ((cycle % 5000) == 0)
        $display("cycle %0d: %0d of %0d vertices sent, %0d of %0d beats received", cycle, sent, vertices,
                 received, beats);
    end
    repeat (50) @(posedge clk);

    failures = 0;
    if (cycle >= limit) begin
      $display("ERROR: time-out at cycle %0d with %0d of %0d beats", cycle, received, beats);
      failures++;
    end
    if (sent != vertices) begin
      $display("ERROR: %0d of %0d vertex beats were taken", sent, vertices);
      failures++;
    end
    if (received != beats) begin
      $display("ERROR: %0d broadcast beats, expected %0d", received, beats);
      failures++;
    end
    if (discards_seen != discards_expected) begin
      $display("ERROR: %0d discards, expected %0d", discards_seen, discards_expected);
      failures++;
    end
    if (tiles_started != tiles) begin
      $display("ERROR: %0d tile starts, expected %0d", tiles_started, tiles);
      failures++;
    end
    $display("pass 1: %0d vertices in %0d cycles; pass 2: %0d vertices in %0d cycles", pass_vertices[0],
             pass_cycles[0], pass_vertices[1], pass_cycles[1]);
    if (check_rate) begin
      if ((pass_cycles[0] > pass_vertices[0]) || (pass_cycles[1] > 2 * pass_vertices[1])) begin
        $display("ERROR: the front end took vertices slower than one a cycle in pass 1 or one in two in pass 2");
        failures++;
      end
    end
    if (copy_errors != 0) begin
      $display("ERROR: %0d cycles with a copy of the beat register apart from copy 0", copy_errors);
      failures += copy_errors;
    end
    failures += errors;
    if (failures == 0) begin
      $display("PASS: %0d beats matched, %0d discards, %0d tiles, %0d cycles", received, discards_seen, tiles, cycle);
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors", failures);
    end
  end

endmodule
