// Verden-SMR top-level testbench

`timescale 1ns / 1ps

module smr_tb;

  localparam int MAX_VERTICES = 16384;
  localparam int MAX_TILES = 8;
  localparam int MAX_CONFIG = 1024;
  localparam int BEATS = 1024;
  localparam int MAX_ERRORS = 40;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_DISCARDS = 12'h00C;
  localparam logic [11:0] ADDR_W_NEAR = 12'h010;
  localparam logic [11:0] ADDR_W_FAR = 12'h014;
  localparam logic [11:0] ADDR_BIAS = 12'h018;
  localparam logic [11:0] ADDR_SLOPE_SHIFT = 12'h01C;
  localparam logic [11:0] ADDR_FRAGMENTS = 12'h020;
  localparam logic [11:0] ADDR_CYCLES = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h534D5231;

  localparam int FE_WAIT = 0;
  localparam int FE_PASS1 = 1;
  localparam int FE_PASS2 = 2;

  // run options
  string       test_name = "workload";
  string       case_root = "tests/cases";
  string       case_names = "";
  int unsigned seed = 1;
  real         period_ns = 9.524;
  int          watchdog_cycles = 400000;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;
  logic         vtx_valid = 1'b0;
  logic         vtx_ready;
  logic [127:0] vtx_data = '0;
  logic         tile_valid;
  logic         tile_ready = 1'b0;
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
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         axi_phase;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [47:0]  scan_in = '0;
  logic [47:0]  scan_out;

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

  int axi_errors;

  bit axi_checks_on = 1'b1;

  smr_tb_axi_check axi_check (
    .clk       (clk),
    .enable    (axi_checks_on),
    .axi_rst_n (axi_rst_n),
    .axi_phase (axi_phase),
    .scan_mode (scan_mode),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .awaddr    (s_axi_awaddr),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .bresp     (s_axi_bresp),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .araddr    (s_axi_araddr),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp),
    .errors    (axi_errors)
  );

  // ---------------------------------------------------------------------
  // Bookkeeping

  int cycle = 0;
  int errors = 0;
  bit core_checks_on = 1'b1;
  bit prelude = 1'b0;
  bit finished = 1'b0;
  int unsigned rng = 32'h2545F491;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return (rand32() % 100) < percent;
  endfunction

  function automatic logic [127:0] rand128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, text);
  endtask

  task automatic note(input string text);
    $display("[%0d] %s", cycle, text);
  endtask

  task automatic finish_run();
    int total;
    if (finished)
      return;
    finished = 1'b1;
    total = errors + axi_errors;
    $display("%s: %0d bench errors, %0d AXI port errors, %0d cycles", test_name, errors, axi_errors, cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // stop early once the log says enough
  always @(posedge clk)
    if (errors + axi_errors > MAX_ERRORS && !finished) begin
      $display("too many errors, stopping");
      finish_run();
    end

  task automatic tick(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Tasks drive the ports a tenth of a cycle after the edge at which they
  // sampled, because Verilator runs a non-blocking assignment made outside
  // an always block as a blocking one, which would race with the DUT.
  task automatic settle();
    #(period_ns * 0.1);
  endtask

  // ---------------------------------------------------------------------
  // Reset view

  // The logic behind each pin enters and leaves reset two core edges after
  // the pin changes, so the bench keeps its own two-register model of that.
  logic [1:0] core_sync = 2'b11;
  logic [1:0] axi_sync = 2'b11;
  wire        core_in_reset = !core_sync[1];
  wire        axi_in_reset = !axi_sync[1];
  int         core_fall_cycle = -1000;
  int         core_rise_cycle = -1000;
  int         axi_fall_cycle = -1000;
  int         axi_rise_cycle = -1000;
  logic       rst_n_seen = 1'b0;
  logic       axi_rst_n_seen = 1'b0;

  always @(posedge clk) begin
    core_sync <= {core_sync[0], rst_n};
    axi_sync <= {axi_sync[0], axi_rst_n};
    if (rst_n_seen && !rst_n)
      core_fall_cycle <= cycle;
    if (!rst_n_seen && rst_n)
      core_rise_cycle <= cycle;
    if (axi_rst_n_seen && !axi_rst_n)
      axi_fall_cycle <= cycle;
    if (!axi_rst_n_seen && axi_rst_n)
      axi_rise_cycle <= cycle;
    rst_n_seen <= rst_n;
    axi_rst_n_seen <= axi_rst_n;
  end

  realtime reset_fall_time = 0;

  // Pull one or both reset pins low at a random point of the current cycle.
  task automatic reset_fall(input bit core, input bit axi);
    real offset;
    offset = period_ns * (0.2 + 0.6 * real'(rand32() % 1000) / 1000.0);
    #(offset);
    reset_fall_time = $realtime;
    if (core)
      rst_n = 1'b0;
    if (axi)
      axi_rst_n = 1'b0;
  endtask

  // Release the pins a number of core cycles after they fell.
  task automatic reset_rise(input bit core, input bit axi, input int cycles);
    realtime release_time;
    release_time = reset_fall_time + period_ns * cycles;
    if ($realtime < release_time)
      #(release_time - $realtime);
    if (core)
      rst_n = 1'b1;
    if (axi)
      axi_rst_n = 1'b1;
  endtask


  // ---------------------------------------------------------------------
  // Test cases

  logic [127:0] vertex_mem [MAX_VERTICES];
  logic [63:0]  expected_mem [MAX_TILES * BEATS];
  logic [47:0]  config_mem [MAX_CONFIG];
  logic [127:0] vertex_file [MAX_VERTICES];
  logic [63:0]  expected_file [MAX_TILES * BEATS];
  logic [47:0]  config_file [MAX_CONFIG];
  logic [31:0]  info_file [16];
  int           vertex_total = 0;
  int           tile_total = 0;
  int           config_total = 0;
  int           tile_segment [MAX_TILES + 1];
  bit           tile_new_case [MAX_TILES];
  int           tile_fragments [MAX_TILES];
  int           tile_pass2_first [MAX_TILES];
  int           tile_pass2_last [MAX_TILES];
  string        tile_case [MAX_TILES];
  longint       expected_fragments = 0;
  int           expected_discards = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Append one case folder to the run's stream, tiles and expected beats.
  task automatic load_case(input string name);
    string folder;
    int vertices;
    int tiles;
    int writes;
    int state;
    int starts;
    int discards;
    int first_tile;
    logic [127:0] beat;

    folder = {case_root, "/", name};
    foreach (info_file[i])
      info_file[i] = '0;
    if (!file_exists({folder, "/info.hex"}) || !file_exists({folder, "/vertices.hex"})
        || !file_exists({folder, "/config.hex"}) || !file_exists({folder, "/expected.hex"})) begin
      fail($sformatf("case %s is missing a file in %s", name, folder));
      finish_run();
    end
    $readmemh({folder, "/info.hex"}, info_file);
    writes = info_file[0];
    vertices = info_file[1];
    tiles = info_file[2];
    if (tiles < 1 || tile_total + tiles > MAX_TILES || vertex_total + vertices > MAX_VERTICES
        || config_total + writes > MAX_CONFIG) begin
      fail($sformatf("case %s does not fit the bench (%0d tiles, %0d vertices, %0d writes)",
                     name, tiles, vertices, writes));
      finish_run();
    end
    $readmemh({folder, "/vertices.hex"}, vertex_file, 0, vertices - 1);
    $readmemh({folder, "/expected.hex"}, expected_file, 0, tiles * BEATS - 1);
    if (writes > 0)
      $readmemh({folder, "/config.hex"}, config_file, 0, writes - 1);

    first_tile = tile_total;
    for (int i = 0; i < writes; i++) begin
      config_mem[config_total] = config_file[i];
      config_mem[config_total][47:44] = 4'(first_tile + int'(config_file[i][47:44]));
      config_total++;
    end
    for (int i = 0; i < tiles * BEATS; i++)
      expected_mem[first_tile * BEATS + i] = expected_file[i];

    // Split the stream into tiles by the front end's order rules. Each
    // tile's segment starts after the previous tile's last pass-2 vertex.
    state = FE_WAIT;
    starts = 0;
    discards = 0;
    for (int t = first_tile; t < MAX_TILES; t++)
      tile_pass2_first[t] = -1;
    tile_segment[first_tile] = vertex_total;
    for (int i = 0; i < vertices; i++) begin
      beat = vertex_file[i];
      vertex_mem[vertex_total + i] = beat;
      case (state)
        FE_WAIT:
          if (beat[99] && !beat[98]) begin
            state = FE_PASS1;
            starts++;
          end else
            discards++;
        FE_PASS1:
          if (beat[99] || beat[98])
            discards++;
          else if (beat[97])
            state = FE_PASS2;
        default:
          if (beat[99] || !beat[98])
            discards++;
          else begin
            if (first_tile + starts - 1 < MAX_TILES) begin
              if (tile_pass2_first[first_tile + starts - 1] < 0)
                tile_pass2_first[first_tile + starts - 1] = vertex_total + i;
              tile_pass2_last[first_tile + starts - 1] = vertex_total + i;
            end
            if (beat[97]) begin
              state = FE_WAIT;
              if (first_tile + starts < MAX_TILES + 1)
                tile_segment[first_tile + starts] = vertex_total + i + 1;
            end
          end
      endcase
    end
    vertex_total += vertices;
    tile_segment[first_tile + tiles] = vertex_total;
    for (int t = 0; t < tiles; t++) begin
      tile_new_case[first_tile + t] = (t == 0);
      tile_case[first_tile + t] = name;
      tile_fragments[first_tile + t] = tiles == 1 ? int'(info_file[3] + info_file[4]) : -1;
    end
    tile_total += tiles;

    if (starts != tiles)
      fail($sformatf("case %s: the stream holds %0d tile starts, info.hex says %0d tiles", name, starts, tiles));
    if (discards != int'(info_file[5]))
      fail($sformatf("case %s: the order rules discard %0d vertices, info.hex says %0d",
                     name, discards, info_file[5]));
    expected_fragments += longint'(info_file[3]) + longint'(info_file[4]);
    expected_discards += int'(info_file[5]);
    note($sformatf("case %s: %0d tiles, %0d vertices, %0d configuration writes, fragments %0d + %0d, discards %0d",
                   name, tiles, vertices, writes, info_file[3], info_file[4], info_file[5]));
  endtask

  task automatic load_cases(input string names);
    string name;
    name = "";
    for (int i = 0; i < names.len(); i++) begin
      if (names[i] == ",") begin
        load_case(name);
        name = "";
      end else
        name = {name, names.substr(i, i)};
    end
    if (name.len() > 0)
      load_case(name);
  endtask

  // ---------------------------------------------------------------------
  // Vertex source

  int src_index = 0;
  int src_end = 0;
  int src_gap_percent = 0;

  // The source pauses this many cycles before the last triangle of each
  // pass, so that the lanes run dry before it and the end-of-pass marker.
  int pass_gap = 0;
  int gap_left = 0;
  int gap_index = -1;
  bit src_hold = 1'b0;

  // front-end order model
  int fe_state = FE_WAIT;
  int fe_tile = 0;
  int fe_discards = 0;
  int tiles_started = 0;
  int tiles_in_flight = 0;
  bit go_pending = 1'b0;
  int tile_start_cycle [MAX_TILES];
  int pass1_end_cycle [MAX_TILES];
  int pass2_first_cycle [MAX_TILES];
  int pass2_end_cycle [MAX_TILES];
  int tile_first_valid_cycle [MAX_TILES];
  int tile_done_cycle [MAX_TILES];

  function automatic int tile_of_vertex(input int index);
    for (int t = 0; t < tile_total; t++)
      if (index >= tile_segment[t] && index < tile_segment[t + 1])
        return t;
    return tile_total;
  endfunction

  task automatic vertex_accepted(input int index, input logic [127:0] beat);
    if (core_in_reset && core_checks_on)
      fail($sformatf("vertex %0d accepted while the core domain is in reset", index));
    case (fe_state)
      FE_WAIT:
        if (beat[99] && !beat[98]) begin
          fe_tile = tile_of_vertex(index);
          if (!go_pending)
            fail($sformatf("tile %0d started at vertex %0d without CTRL.GO set since the last start or reset",
                           fe_tile, index));
          if (axi_in_reset)
            fail($sformatf("tile %0d started while the AXI domain is in reset", fe_tile));
          go_pending = 1'b0;
          fe_state = FE_PASS1;
          if (fe_tile < MAX_TILES) begin
            tile_start_cycle[fe_tile] = cycle;
            tile_first_valid_cycle[fe_tile] = -1;
          end
          tiles_started++;
          tiles_in_flight++;
          note($sformatf("tile %0d started at vertex %0d", fe_tile, index));
        end else
          fe_discards++;
      FE_PASS1:
        if (beat[99] || beat[98])
          fe_discards++;
        else if (beat[97]) begin
          fe_state = FE_PASS2;
          if (fe_tile < MAX_TILES) begin
            pass1_end_cycle[fe_tile] = cycle;
            pass2_first_cycle[fe_tile] = -1;
          end
        end
      default:
        if (beat[99] || !beat[98])
          fe_discards++;
        else begin
          if (fe_tile < MAX_TILES && pass2_first_cycle[fe_tile] < 0)
            pass2_first_cycle[fe_tile] = cycle;
          if (beat[97]) begin
            fe_state = FE_WAIT;
            if (fe_tile < MAX_TILES)
              pass2_end_cycle[fe_tile] = cycle;
          end
        end
    endcase
  endtask

  always @(posedge clk) begin
    if (vtx_valid && vtx_ready && !prelude) begin
      vertex_accepted(src_index, vtx_data);
      src_index = src_index + 1;
    end

    // vtx_ready low while the core logic is in reset
    if (core_in_reset && vtx_ready !== 1'b0 && core_checks_on)
      fail($sformatf("vtx_ready %b while the core domain is in reset", vtx_ready));

    // the source shares rst_n, so its beat in flight is dropped
    if (prelude) begin
      vtx_valid <= chance(50);
      vtx_data <= rand128();
    end else if (!rst_n) begin
      vtx_valid <= 1'b0;
      vtx_data <= rand128();
    end else if (!vtx_valid || vtx_ready) begin
      if (pass_gap > 0 && src_index + 2 < src_end && vertex_mem[src_index + 2][97]
          && gap_index != src_index) begin
        gap_left = pass_gap;
        gap_index = src_index;
        note($sformatf("source pauses %0d cycles before vertex %0d", pass_gap, src_index));
      end
      if (!src_hold && gap_left == 0 && src_index < src_end && !chance(src_gap_percent)) begin
        vtx_valid <= 1'b1;
        vtx_data <= {rand32() & 32'hFFFFFFF0, vertex_mem[src_index][95:0]} | {vertex_mem[src_index][127:96], 96'd0};
      end else begin
        vtx_valid <= 1'b0;
        vtx_data <= rand128();
      end
    end

    if (gap_left > 0)
      gap_left--;

    // scan inputs carry noise in functional mode
    scan_in <= 48'({rand32(), rand32()});

    // the order model restarts with the core domain
    if (!rst_n) begin
      fe_state = FE_WAIT;
      fe_discards = 0;
      tiles_in_flight = 0;
    end

    // either reset clears CTRL.GO once it reaches the logic
    if (core_in_reset || axi_in_reset)
      go_pending = 1'b0;
  end

  // Point the source at a range of the stream. Call only while the source
  // is held or in reset, so that no beat is in flight.
  task automatic source_range(input int first, input int last);
    src_index = first;
    src_end = last;
  endtask

  // A core reset as the vertex source sees it: the source restarts at the
  // first vertex of tile t, once its beat in flight has been dropped.
  task automatic core_reset_restart(input bit axi, input int cycles, input int t);
    reset_fall(1'b1, axi);
    @(posedge clk);
    @(posedge clk);
    source_range(tile_segment[t], tile_segment[t + 1]);
    reset_rise(1'b1, axi, cycles);
  endtask

  // ---------------------------------------------------------------------
  // Tile receiver

  int  rx_tile = 0;
  int  rx_beat = 0;
  int  rx_ready_percent = 100;
  int  tiles_done = 0;
  int  tile_mismatches [MAX_TILES];
  bit  rx_waiting = 1'b0;
  logic [64:0] rx_held = '0;
  bit  irq_allowed = 1'b0;
  int  irq_quiet_from = 0;
  bit  irq_enabled = 1'b0;
  bit  hold_last = 1'b0;
  int  last_beat_cycle = -1;

  task automatic report_pixel_mismatch(input int tile, input int beat, input logic [63:0] got,
                                       input logic [63:0] want);
    for (int p = 0; p < 4; p++)
      if (got[16 * p +: 16] !== want[16 * p +: 16])
        $display("  tile %0d pixel (%0d, %0d): depth %03x lit %0d, expected depth %03x lit %0d",
                 tile, 4 * (beat % 16) + p, beat / 16, got[16 * p + 4 +: 12], got[16 * p +: 4],
                 want[16 * p + 4 +: 12], want[16 * p +: 4]);
  endtask

  always @(posedge clk) begin
    if (core_in_reset && tile_valid !== 1'b0 && core_checks_on)
      fail($sformatf("tile_valid %b while the core domain is in reset", tile_valid));

    // the beat held back must stay on the port
    if (rx_waiting && rst_n && !core_in_reset && core_checks_on)
      if (!tile_valid || {tile_last, tile_data} !== rx_held)
        fail($sformatf("tile beat %0d changed or was withdrawn before tile_ready", rx_beat));

    if (tile_valid && rx_tile < MAX_TILES && rx_tile < tile_total && tile_first_valid_cycle[rx_tile] < 0
        && rx_beat == 0)
      tile_first_valid_cycle[rx_tile] = cycle;

    if (tile_valid && tile_ready && core_checks_on) begin
      if (rx_tile >= tile_total)
        fail($sformatf("unexpected tile beat after %0d tiles", tile_total));
      else begin
        if (tile_data !== expected_mem[rx_tile * BEATS + rx_beat]) begin
          tile_mismatches[rx_tile]++;
          if (tile_mismatches[rx_tile] <= 4) begin
            fail($sformatf("tile %0d (%s) beat %0d: %016x, expected %016x", rx_tile, tile_case[rx_tile], rx_beat,
                           tile_data, expected_mem[rx_tile * BEATS + rx_beat]));
            report_pixel_mismatch(rx_tile, rx_beat, tile_data, expected_mem[rx_tile * BEATS + rx_beat]);
          end
        end
        if (tile_last !== (rx_beat == BEATS - 1))
          fail($sformatf("tile %0d beat %0d: tile_last is %0d", rx_tile, rx_beat, tile_last));
        rx_beat++;
        if (rx_beat == BEATS) begin
          tile_done_cycle[rx_tile] = cycle;
          last_beat_cycle = cycle;
          hold_last = 1'b0;
          if (tile_mismatches[rx_tile] > 0)
            fail($sformatf("tile %0d (%s): %0d of %0d beats differ", rx_tile, tile_case[rx_tile],
                           tile_mismatches[rx_tile], BEATS));
          else
            note($sformatf("tile %0d (%s) matches", rx_tile, tile_case[rx_tile]));
          rx_tile++;
          rx_beat = 0;
          tiles_done++;
          tiles_in_flight--;
          irq_allowed = 1'b1;
        end
      end
    end

    rx_waiting = tile_valid && !tile_ready;
    rx_held = {tile_last, tile_data};

    // the receiver shares rst_n and starts again at beat 0
    if (prelude)
      tile_ready <= chance(50);
    else if (!rst_n) begin
      rx_beat = 0;
      rx_waiting = 1'b0;
      tile_ready <= 1'b0;
    end else if (hold_last && rx_beat == BEATS - 1) begin
      // Hold the last beat until a write is sure to be accepted at the next
      // AXI edge, then let the beat move at that same edge.
      tile_ready <= axi_phase === 1'b0 && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
    end else
      tile_ready <= chance(rx_ready_percent);

    // irq only after a finished tile, until DONE or IRQ_EN is cleared
    if (!rst_n || !axi_rst_n) begin
      irq_allowed = 1'b0;
      irq_quiet_from = cycle + 8;
    end
    if (!axi_rst_n)
      irq_enabled = 1'b0;
    if (core_checks_on && axi_checks_on) begin
      if (irq !== 1'b0 && !irq_allowed && cycle >= irq_quiet_from)
        fail($sformatf("irq %b with no finished tile pending", irq));
      if (irq !== 1'b0 && !irq_enabled && cycle >= irq_quiet_from)
        fail($sformatf("irq %b with CTRL.IRQ_EN clear", irq));
    end
  end

  // ---------------------------------------------------------------------
  // AXI4-Lite master

  // The master runs on the core clock and moves only at AXI edges, which
  // are the core edges that end a cycle with axi_phase high, or every core
  // edge while scan_mode is high.
  bit axi_lock = 1'b0;
  int axi_aw_delay = 0;
  int axi_w_delay = 0;
  int axi_b_delay = 0;
  int axi_ar_delay = 0;
  int axi_r_delay = 0;
  bit axi_random_delays = 1'b0;
  int axi_timeout = 400;

  task automatic axi_acquire();
    while (axi_lock)
      @(posedge clk);
    axi_lock = 1'b1;
  endtask

  task automatic axi_release();
    axi_lock = 1'b0;
  endtask

  // Wait for the next AXI edge; give up when axi_rst_n is low.
  task automatic axi_edge(output bit aborted);
    int waited;
    waited = 0;
    aborted = 1'b0;
    forever begin
      @(posedge clk);
      if (!axi_rst_n) begin
        aborted = 1'b1;
        return;
      end
      if (axi_phase === 1'b1 || scan_mode)
        return;
      waited++;
      if (waited > 8) begin
        fail("axi_phase stayed low for 8 core cycles");
        aborted = 1'b1;
        return;
      end
    end
  endtask

  task automatic axi_write_raw(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               input int aw_delay, input int w_delay, input int b_delay, input bit immediate,
                               output int accept_cycle, output int b_cycle, output bit ok);
    bit aw_done;
    bit w_done;
    bit aborted;
    int edges;
    int since_accept;
    aw_done = 1'b0;
    w_done = 1'b0;
    edges = 0;
    since_accept = 0;
    accept_cycle = -1;
    b_cycle = -1;
    ok = 1'b0;
    if (!immediate) begin
      axi_edge(aborted);
      if (aborted) begin
        axi_write_idle();
        return;
      end
    end
    forever begin
      // handshakes at this edge
      if (s_axi_awvalid && s_axi_awready)
        aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        w_done = 1'b1;
      if (aw_done && w_done && accept_cycle < 0) begin
        accept_cycle = cycle;
        write_accepted(addr, data, strb);
      end
      if (s_axi_bvalid && s_axi_bready) begin
        b_cycle = cycle;
        ok = 1'b1;
        axi_write_idle();
        return;
      end
      if (accept_cycle >= 0)
        since_accept++;

      // drive for the next edge
      settle();
      s_axi_awvalid = !aw_done && edges >= aw_delay;
      s_axi_awaddr = (!aw_done && edges >= aw_delay) ? addr : 12'(rand32());
      s_axi_wvalid = !w_done && edges >= w_delay;
      s_axi_wdata = (!w_done && edges >= w_delay) ? data : rand32();
      s_axi_wstrb = (!w_done && edges >= w_delay) ? strb : 4'(rand32());
      s_axi_bready = accept_cycle >= 0 && since_accept > b_delay;
      edges++;
      if (edges > axi_timeout) begin
        fail($sformatf("AXI write to %03x got no response", addr));
        axi_write_idle();
        return;
      end
      axi_edge(aborted);
      if (aborted) begin
        // the slave may still have taken the write at this edge
        if (axi_phase === 1'b1 && accept_cycle < 0 && (aw_done || (s_axi_awvalid && s_axi_awready))
            && (w_done || (s_axi_wvalid && s_axi_wready))) begin
          accept_cycle = cycle;
          write_accepted(addr, data, strb);
        end
        axi_write_idle();
        return;
      end
    end
  endtask

  task automatic axi_write_idle();
    settle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read_raw(input logic [11:0] addr, input int ar_delay, input int r_delay, input bit immediate,
                              output logic [31:0] data, output int accept_cycle, output bit ok);
    bit ar_done;
    bit aborted;
    int edges;
    int since_accept;
    ar_done = 1'b0;
    edges = 0;
    since_accept = 0;
    accept_cycle = -1;
    data = '0;
    ok = 1'b0;
    if (!immediate) begin
      axi_edge(aborted);
      if (aborted) begin
        axi_read_idle();
        return;
      end
    end
    forever begin
      if (s_axi_arvalid && s_axi_arready) begin
        ar_done = 1'b1;
        accept_cycle = cycle;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        ok = 1'b1;
        axi_read_idle();
        return;
      end
      if (ar_done)
        since_accept++;
      settle();
      s_axi_arvalid = !ar_done && edges >= ar_delay;
      s_axi_araddr = (!ar_done && edges >= ar_delay) ? addr : 12'(rand32());
      s_axi_rready = ar_done && since_accept > r_delay;
      edges++;
      if (edges > axi_timeout) begin
        fail($sformatf("AXI read of %03x got no response", addr));
        axi_read_idle();
        return;
      end
      axi_edge(aborted);
      if (aborted) begin
        axi_read_idle();
        return;
      end
    end
  endtask

  task automatic axi_read_idle();
    settle();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic pick_delays();
    if (axi_random_delays) begin
      axi_aw_delay = rand_range(0, 3);
      axi_w_delay = rand_range(0, 3);
      axi_b_delay = rand_range(0, 2);
      axi_ar_delay = rand_range(0, 2);
      axi_r_delay = rand_range(0, 2);
    end
  endtask

  // Register access as software does it: one at a time, complete.
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    int accept_cycle;
    int b_cycle;
    bit ok;
    axi_acquire();
    pick_delays();
    axi_write_raw(addr, data, strb, axi_aw_delay, axi_w_delay, axi_b_delay, 1'b0, accept_cycle, b_cycle, ok);
    axi_release();
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int accept_cycle;
    bit ok;
    axi_acquire();
    pick_delays();
    axi_read_raw(addr, axi_ar_delay, axi_r_delay, 1'b0, data, accept_cycle, ok);
    axi_release();
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] want, input string what,
                           input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: register %03x reads %08x, expected %08x (mask %08x)", what, addr, data, want, mask));
  endtask

  // Track the bench's view of what a write did.
  task automatic write_accepted(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    if (addr[11:2] == ADDR_CTRL[11:2] && strb[0]) begin
      if (data[0] && !core_in_reset && !axi_in_reset) begin
        go_pending = 1'b1;
      end
      if (!data[1])
        irq_enabled = 1'b0;
      else
        irq_enabled = 1'b1;
      irq_quiet_from = cycle + 8;
    end
    if (addr[11:2] == ADDR_STATUS[11:2] && strb[0] && data[0]) begin
      irq_allowed = 1'b0;
      irq_quiet_from = cycle + 8;
    end
  endtask

  // ---------------------------------------------------------------------
  // Register model

  logic [31:0] config_model [64];
  int          config_addresses [32];

  function automatic bit is_config(input logic [11:0] addr);
    int word;
    word = int'(addr[11:2]);
    return (word >= 4 && word <= 7) || (word >= 16 && word <= 27) || (word >= 32 && word <= 47);
  endfunction

  function automatic bit is_matrix(input logic [11:0] addr);
    int word;
    word = int'(addr[11:2]);
    return (word >= 16 && word <= 27) || (word >= 32 && word <= 47);
  endfunction

  function automatic bit is_mapped(input logic [11:0] addr);
    int word;
    word = int'(addr[11:2]);
    return word <= 9 || is_config(addr);
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] addr);
    case (addr[11:2])
      ADDR_ID[11:2]: return ID_VALUE;
      ADDR_W_NEAR[11:2]: return 32'h00100;
      ADDR_W_FAR[11:2]: return 32'h1FF00;
      ADDR_BIAS[11:2]: return 32'h0020;
      ADDR_SLOPE_SHIFT[11:2]: return 32'h3;
      default: return 32'h0;
    endcase
  endfunction

  // bits that a register holds, as read back
  function automatic logic [31:0] read_back(input logic [11:0] addr, input logic [31:0] value);
    case (addr[11:2])
      ADDR_CTRL[11:2]: return value & 32'h3;
      ADDR_W_NEAR[11:2], ADDR_W_FAR[11:2]: return value & 32'h3FFFF;
      ADDR_BIAS[11:2]: return value & 32'hFFFF;
      ADDR_SLOPE_SHIFT[11:2]: return value & 32'hF;
      default:
        if (is_matrix(addr))
          return {{14{value[17]}}, value[17:0]};
        else
          return value;
    endcase
  endfunction

  function automatic logic [31:0] merge_strobes(input logic [31:0] old_value, input logic [31:0] data,
                                                 input logic [3:0] strb);
    logic [31:0] merged;
    merged = old_value;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        merged[8 * b +: 8] = data[8 * b +: 8];
    return merged;
  endfunction

  task automatic config_defaults();
    int n;
    n = 0;
    for (int word = 0; word < 64; word++) begin
      config_model[word] = reset_value(12'(word * 4));
      if (is_config(12'(word * 4))) begin
        config_addresses[n] = word * 4;
        n++;
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Software flow

  bit  garbage_between_tiles = 1'b0;
  bit  use_irq = 1'b1;
  int  fragments_read [MAX_TILES];
  int  cycles_read [MAX_TILES];
  longint fragments_sum = 0;

  // Write tile t's configuration: the whole register set as the case expects
  // it, so that earlier cases and stray writes leave no trace.
  task automatic program_tile(input int t);
    logic [11:0] addr;
    if (tile_new_case[t])
      config_defaults();
    if (garbage_between_tiles)
      for (int i = 0; i < 32; i++)
        reg_write(12'(config_addresses[i]), rand32());
    for (int i = 0; i < config_total; i++)
      if (int'(config_mem[i][47:44]) == t) begin
        addr = config_mem[i][43:32];
        if (is_config(addr))
          config_model[addr[7:2]] = config_mem[i][31:0];
      end
    for (int i = 0; i < 32; i++)
      reg_write(12'(config_addresses[i]), config_model[config_addresses[i] / 4]);
    for (int i = 0; i < config_total; i++)
      if (int'(config_mem[i][47:44]) == t && !is_config(config_mem[i][43:32])
          && config_mem[i][43:32] != ADDR_CTRL)
        reg_write(config_mem[i][43:32], config_mem[i][31:0]);
  endtask

  task automatic set_go();
    reg_write(ADDR_CTRL, {30'd0, use_irq, 1'b1}, 4'h1);
  endtask

  // Wait for a condition on bench state, counting core cycles.
  task automatic wait_tiles_done(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (tiles_done < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: tile %0d not received after %0d cycles", what, count - 1, limit));
        finish_run();
      end
    end
  endtask

  // Poll CTRL until GO reads 0, which says that tile t captured its configuration.
  task automatic wait_capture(input int t, input int limit);
    logic [31:0] data;
    int started;
    started = cycle;
    forever begin
      reg_read(ADDR_CTRL, data);
      if (!data[0])
        break;
      if (cycle - started > limit) begin
        fail($sformatf("tile %0d: CTRL.GO still reads 1 after %0d cycles", t, limit));
        finish_run();
      end
      tick(8);
    end
    if (tiles_started == 0 || fe_tile != t)
      fail($sformatf("tile %0d: CTRL.GO reads 0 but no tile start was accepted", t));
  endtask

  // Check STATUS, irq and the counters after tile t's last beat.
  task automatic after_tile(input int t);
    logic [31:0] data;
    tick(8);
    if (use_irq && irq_enabled && irq !== 1'b1)
      fail($sformatf("tile %0d: irq low 8 cycles after the last beat with IRQ_EN set", t));
    reg_read(ADDR_STATUS, data);
    if (!data[0])
      fail($sformatf("tile %0d: STATUS.DONE reads 0 after the last beat", t));
    if (tiles_in_flight == 0 && data[1])
      fail($sformatf("tile %0d: STATUS.BUSY reads 1 after the last beat with no tile running", t));
    reg_read(ADDR_FRAGMENTS, data);
    fragments_read[t] = int'(data);
    fragments_sum += longint'(data);
    if (tile_fragments[t] >= 0 && int'(data) != tile_fragments[t])
      fail($sformatf("tile %0d (%s): FRAGMENTS reads %0d, expected %0d", t, tile_case[t], data, tile_fragments[t]));
    reg_read(ADDR_CYCLES, data);
    cycles_read[t] = int'(data);
    check_cycles(t);
    reg_write(ADDR_STATUS, 32'h1, 4'h1);
    reg_check(ADDR_STATUS, 32'h0, $sformatf("tile %0d: STATUS.DONE after write 1 to clear", t), 32'h1);
    tick(8);
    if (irq !== 1'b0)
      fail($sformatf("tile %0d: irq still high after STATUS.DONE was cleared", t));
  endtask

  // CYCLES runs from the tile start to the last pass-2 depth write, which
  // comes before the first tile beat. The last vertices may give no
  // fragment, so the only lower bound is the peak of 8 fragments a cycle.
  task automatic check_cycles(input int t);
    int low;
    int high;
    low = (fragments_read[t] + 7) / 8;
    high = tile_first_valid_cycle[t] - tile_start_cycle[t] + 1;
    if (cycles_read[t] < low || cycles_read[t] > high)
      fail($sformatf("tile %0d: CYCLES reads %0d, the ports bound it to %0d .. %0d", t, cycles_read[t], low, high));
  endtask

  // Render tiles first .. last of the plan, the next tile's configuration
  // written after the previous tile has captured its own.
  task automatic render(input int first, input int last, input int limit);
    src_hold = 1'b1;
    source_range(tile_segment[first], tile_segment[last + 1]);
    program_tile(first);
    set_go();
    src_hold = 1'b0;
    for (int t = first; t <= last; t++) begin
      wait_capture(t, limit);
      reg_check(ADDR_STATUS, 32'h2, $sformatf("tile %0d: STATUS.BUSY after the tile start", t), 32'h2);
      if (t < last) begin
        program_tile(t + 1);
        set_go();
      end
      wait_tiles_done(t + 1, limit, "render");
      after_tile(t);
    end
  endtask

  task automatic check_totals(input string what);
    logic [31:0] data;
    if (fragments_sum != expected_fragments)
      fail($sformatf("%s: FRAGMENTS adds up to %0d over the tiles, expected %0d", what, fragments_sum,
                     expected_fragments));
    reg_read(ADDR_DISCARDS, data);
    if (data != 32'(expected_discards))
      fail($sformatf("%s: DISCARDS reads %0d, expected %0d", what, data, expected_discards));
    if (fe_discards != expected_discards)
      fail($sformatf("%s: the bench counted %0d discarded vertices, expected %0d", what, fe_discards,
                     expected_discards));
  endtask

  task automatic print_figures(input int t);
    real rate;
    rate = cycles_read[t] > 0 ? real'(fragments_read[t]) / real'(cycles_read[t]) : 0.0;
    $display("FIGURE fragments_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", cycles_read[t]);
    $display("FIGURE fragments %0d", fragments_read[t]);
    $display("FIGURE pass1_intake_cycles %0d", pass1_end_cycle[t] - tile_start_cycle[t] + 1);
    $display("FIGURE pass2_intake_cycles %0d", pass2_end_cycle[t] - pass2_first_cycle[t] + 1);
    $display("FIGURE drain_cycles %0d", tile_first_valid_cycle[t] - pass2_end_cycle[t]);
    $display("FIGURE readout_cycles %0d", tile_done_cycle[t] - tile_first_valid_cycle[t] + 1);
  endtask

  // ---------------------------------------------------------------------
  // Start of every run

  // The pins start high and fall after three cycles. A synchronizer that
  // starts at 0 from a random state would otherwise give the asynchronous
  // resets behind it no falling edge, and a simulator would not apply them.
  task automatic power_on();
    core_checks_on = 1'b0;
    axi_checks_on = 1'b0;
    tick(3);
    reset_fall(1'b1, 1'b1);
    arm_checks(1'b1, 1'b1);
    tick(4);
    #(period_ns * 0.4);
    axi_rst_n = 1'b1;
    #(period_ns * 1.0);
    rst_n = 1'b1;
    tick(2);
  endtask

  // Judge the outputs of a domain only once its reset has reached the
  // logic, two edges after the pin fell; before that they come from the
  // random start.
  task automatic arm_checks(input bit core, input bit axi);
    tick(2);
    if (core)
      core_checks_on = 1'b1;
    if (axi)
      axi_checks_on = 1'b1;
  endtask

  // Wait for the memory clear that follows rst_n.
  task automatic wait_clear(input string what);
    logic [31:0] data;
    int started;
    started = cycle;
    forever begin
      reg_read(ADDR_STATUS, data);
      if (!data[2])
        break;
      if (cycle - started > 2000) begin
        fail($sformatf("%s: STATUS.CLEARING still high after 2000 cycles", what));
        break;
      end
      tick(16);
    end
  endtask

  // ---------------------------------------------------------------------
  // Runs

  task automatic run_render_case(input string names, input int ready_percent, input int gap_percent);
    load_cases(names);
    rx_ready_percent = ready_percent;
    src_gap_percent = gap_percent;
    power_on();
    render(0, tile_total - 1, 60000);
    check_totals(test_name);
  endtask

  task automatic run_workload();
    load_cases(case_names == "" ? "reference" : case_names);
    power_on();
    render(0, tile_total - 1, 60000);
    check_totals("workload");
    print_figures(tile_total - 1);
  endtask

  // Tile 1's configuration is written while tile 0 renders, and its GO set
  // before tile 0 ends. The last tile's configuration is written only after
  // the tile before it has finished, while its first vertex waits on the
  // port. Stray values are written between tiles to show that a tile keeps
  // what it captured.
  task automatic run_two_tiles();
    int accept_cycle;
    int b_cycle;
    bit ok;
    int last;

    load_cases(case_names == "" ? "two_tiles,border" : case_names);
    if (tile_total < 3)
      fail("two_tiles needs at least three tiles");
    last = tile_total - 1;
    garbage_between_tiles = 1'b1;
    use_irq = 1'b0;
    irq_enabled = 1'b0;
    power_on();
    src_hold = 1'b1;
    source_range(tile_segment[0], tile_segment[tile_total]);
    program_tile(0);
    set_go();
    src_hold = 1'b0;
    for (int t = 0; t < last - 1; t++) begin
      wait_capture(t, 60000);
      reg_check(ADDR_STATUS, 32'h2, $sformatf("tile %0d: STATUS.BUSY after the tile start", t), 32'h2);
      program_tile(t + 1);
      set_go();
      wait_tiles_done(t + 1, 60000, "two_tiles");
      after_tile(t);
    end

    note("configuration written after the previous tile ended");
    wait_capture(last - 1, 60000);
    wait_tiles_done(last, 60000, "two_tiles");
    after_tile(last - 1);
    tick(50);
    program_tile(last);
    if (fe_state != FE_WAIT || tiles_in_flight != 0)
      fail("a tile started while its configuration was being written");
    set_go();
    wait_capture(last, 60000);

    // STATUS.DONE cleared at the edge where the last beat sets it stays set
    note("write 1 to clear STATUS.DONE at the edge of the last beat");
    hold_last = 1'b1;
    while (!(rx_tile == last && rx_beat == BEATS - 1 && tile_valid))
      @(posedge clk);
    tick(4);
    axi_acquire();
    axi_write_raw(ADDR_STATUS, 32'h1, 4'h1, 0, 0, 0, 1'b0, accept_cycle, b_cycle, ok);
    axi_release();
    wait_tiles_done(last + 1, 2000, "two_tiles");
    if (accept_cycle != last_beat_cycle)
      fail($sformatf("the clear was accepted in cycle %0d, the last beat moved in cycle %0d", accept_cycle,
                     last_beat_cycle));
    reg_check(ADDR_STATUS, 32'h1, "STATUS.DONE cleared in the cycle that sets it", 32'h1);
    after_tile(last);
    check_totals("two_tiles");
  endtask

  task automatic run_stalls();
    load_cases(case_names == "" ? "reference" : case_names);
    rx_ready_percent = 60;
    src_gap_percent = 30;
    axi_random_delays = 1'b1;
    power_on();
    render(0, tile_total - 1, 120000);
    check_totals("stalls");
  endtask

  // Read every mapped register and compare with the model of its contents.
  task automatic check_register_file(input logic [31:0] model [64], input string what);
    for (int word = 0; word < 48; word++)
      if (is_config(12'(word * 4)) || word == 0)
        reg_check(12'(word * 4), read_back(12'(word * 4), model[word]), what);
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] model [64];
    logic [31:0] before_value;
    logic [31:0] after_value;
    logic [3:0]  strb;
    logic [11:0] addr;
    int          accept_cycle;
    int          b_cycle;
    int          read_cycle;
    bit          ok;
    bit          read_ok;
    bit          aborted;
    bit          same_edge_seen;
    int          order [6][3];

    load_cases(case_names == "" ? "border" : case_names);
    power_on();

    // reset values, STATUS.CLEARING aside
    note("reset values");
    for (int word = 0; word < 48; word++) begin
      addr = 12'(word * 4);
      if (is_mapped(addr))
        reg_check(addr, reset_value(addr), "reset value", addr == ADDR_STATUS ? 32'hFFFFFFFB : 32'hFFFFFFFF);
    end
    wait_clear("axi");
    reg_check(ADDR_STATUS, 32'h0, "STATUS after the memory clear");
    for (int word = 0; word < 64; word++)
      model[word] = reset_value(12'(word * 4));

    // write and read back every writable register
    note("read and write");
    for (int word = 0; word < 48; word++) begin
      addr = 12'(word * 4);
      if (is_config(addr)) begin
        value = rand32();
        reg_write(addr, value);
        model[word] = read_back(addr, value);
        reg_check(addr, model[word], "read back");
      end
    end
    reg_write(ADDR_CTRL, 32'hFFFFFFFE);
    reg_check(ADDR_CTRL, 32'h2, "CTRL with IRQ_EN written");
    reg_write(ADDR_CTRL, 32'h0);
    reg_check(ADDR_CTRL, 32'h0, "CTRL cleared");

    // byte strobes
    note("byte strobes");
    for (int word = 0; word < 48; word++) begin
      addr = 12'(word * 4);
      if (is_config(addr))
        for (int k = 0; k < 3; k++) begin
          value = rand32();
          strb = k == 0 ? 4'(rand_range(1, 14)) : 4'(rand32());
          reg_write(addr, value, strb);
          model[word] = read_back(addr, merge_strobes(model[word], value, strb));
          reg_check(addr, model[word], $sformatf("after a write with strobes %04b", strb));
        end
    end
    reg_write(ADDR_CTRL, 32'h2, 4'h0);
    reg_write(ADDR_CTRL, 32'h2, 4'hE);
    reg_check(ADDR_CTRL, 32'h0, "CTRL after writes without byte 0");

    // read-only registers ignore writes
    note("read-only registers");
    reg_write(ADDR_ID, rand32());
    reg_write(ADDR_STATUS, 32'hFFFFFFFE);
    reg_write(ADDR_DISCARDS, rand32());
    reg_write(ADDR_FRAGMENTS, rand32());
    reg_write(ADDR_CYCLES, rand32());
    reg_check(ADDR_ID, ID_VALUE, "ID after a write");
    reg_check(ADDR_STATUS, 32'h0, "STATUS after a write");
    reg_check(ADDR_DISCARDS, 32'h0, "DISCARDS after a write");
    reg_check(ADDR_FRAGMENTS, 32'h0, "FRAGMENTS after a write");
    reg_check(ADDR_CYCLES, 32'h0, "CYCLES after a write");

    // address bits 1:0 are ignored
    note("byte offsets in the address");
    for (int offset = 1; offset < 4; offset++) begin
      value = rand32();
      reg_write(ADDR_BIAS | 12'(offset), value);
      model[ADDR_BIAS / 4] = read_back(ADDR_BIAS, value);
      reg_check(ADDR_BIAS | 12'(3 - offset), model[ADDR_BIAS / 4], "BIAS through an unaligned address");
    end
    reg_check(ADDR_ID | 12'h3, ID_VALUE, "ID through an unaligned address");

    // unmapped addresses read 0 and ignore writes
    note("unmapped addresses");
    for (int word = 0; word < 1024; word++) begin
      addr = 12'(word * 4);
      if (!is_mapped(addr))
        reg_write(addr, rand32(), 4'(rand32()) | 4'h1);
    end
    for (int word = 0; word < 1024; word++) begin
      addr = 12'(word * 4);
      if (!is_mapped(addr))
        reg_check(addr, 32'h0, "unmapped address");
    end
    check_register_file(model, "after writes to unmapped addresses");
    reg_check(ADDR_CTRL, 32'h0, "CTRL after writes to unmapped addresses");

    // AW and W in either order, responses taken late
    note("AW and W order");
    order = '{'{0, 0, 0}, '{0, 3, 1}, '{3, 0, 0}, '{1, 2, 3}, '{2, 1, 2}, '{0, 5, 0}};
    for (int k = 0; k < 6; k++) begin
      value = rand32();
      axi_acquire();
      axi_write_raw(ADDR_W_FAR, value, 4'hF, order[k][0], order[k][1], order[k][2], 1'b0, accept_cycle, b_cycle, ok);
      axi_release();
      if (!ok)
        fail($sformatf("write with AW delay %0d and W delay %0d failed", order[k][0], order[k][1]));
      model[ADDR_W_FAR / 4] = read_back(ADDR_W_FAR, value);
      axi_acquire();
      axi_read_raw(ADDR_W_FAR, order[k][2], order[k][0], 1'b0, data, read_cycle, read_ok);
      axi_release();
      if (data !== model[ADDR_W_FAR / 4])
        fail($sformatf("W_FAR reads %08x after a write with AW delay %0d and W delay %0d, expected %08x",
                       data, order[k][0], order[k][1], model[ADDR_W_FAR / 4]));
    end

    // A read accepted with the write, or before it, returns the old value;
    // a read accepted after the write response returns the new one.
    note("read and write of one register together");
    same_edge_seen = 1'b0;
    for (int offset = -2; offset <= 3; offset++) begin
      before_value = read_back(ADDR_SLOPE_SHIFT, rand32());
      reg_write(ADDR_SLOPE_SHIFT, before_value);
      after_value = read_back(ADDR_SLOPE_SHIFT, before_value ^ 32'h5);
      axi_acquire();
      fork
        axi_write_raw(ADDR_SLOPE_SHIFT, after_value, 4'hF, offset < 0 ? -offset : 0, offset < 0 ? -offset : 0, 0,
                      1'b0, accept_cycle, b_cycle, ok);
        axi_read_raw(ADDR_SLOPE_SHIFT, offset > 0 ? offset : 0, 0, 1'b0, data, read_cycle, read_ok);
      join
      axi_release();
      if (!ok || !read_ok)
        fail("read beside a write did not complete");
      else if (read_cycle <= accept_cycle) begin
        same_edge_seen |= read_cycle == accept_cycle;
        if (data !== before_value)
          fail($sformatf("read accepted %0d cycles before the write returned %08x, expected the old value %08x",
                         accept_cycle - read_cycle, data, before_value));
      end else if (read_cycle > b_cycle && data !== after_value)
        fail($sformatf("read accepted after the write response returned %08x, expected %08x", data, after_value));
      model[ADDR_SLOPE_SHIFT / 4] = after_value;
      reg_check(ADDR_SLOPE_SHIFT, after_value, "SLOPE_SHIFT after a write beside a read");
    end
    if (!same_edge_seen)
      fail("no offset brought a read and a write of one register to the same AXI edge");

    // Inputs that are high only in the core cycle between two AXI edges
    // are never sampled, so they must not start a transfer.
    note("inputs between AXI edges");
    for (int k = 0; k < 4; k++) begin
      axi_acquire();
      axi_edge(aborted);
      settle();
      s_axi_arvalid = 1'b1;
      s_axi_araddr = ADDR_ID;
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = ADDR_BIAS;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = ~model[ADDR_BIAS / 4];
      s_axi_wstrb = 4'hF;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      @(posedge clk);
      if (axi_phase !== 1'b0)
        fail("axi_phase high in two core cycles in a row");
      axi_write_idle();
      axi_read_idle();
      for (int c = 0; c < 12; c++) begin
        @(posedge clk);
        if (s_axi_bvalid || s_axi_rvalid)
          fail("a request held only between AXI edges got a response");
      end
      axi_release();
    end
    check_register_file(model, "after requests between AXI edges");

    // A render gives STATUS.DONE, then W1C and irq are checked.
    note("render for STATUS and irq");
    src_hold = 1'b1;
    source_range(tile_segment[0], tile_segment[1]);
    program_tile(0);
    src_hold = 1'b0;
    tick(40);
    if (tiles_started != 0)
      fail("tile started before CTRL.GO");
    reg_check(ADDR_STATUS, 32'h0, "STATUS before CTRL.GO");
    set_go();
    wait_capture(0, 60000);
    reg_check(ADDR_CTRL, 32'h2, "CTRL after the tile start");
    reg_check(ADDR_STATUS, 32'h2, "STATUS.BUSY during the render", 32'h3);
    wait_tiles_done(1, 60000, "axi");
    tick(8);
    if (irq !== 1'b1)
      fail("irq low with STATUS.DONE and CTRL.IRQ_EN set");
    reg_check(ADDR_STATUS, 32'h1, "STATUS after the render");
    reg_write(ADDR_STATUS, 32'h0);
    reg_write(ADDR_STATUS, 32'h1, 4'h0);
    reg_write(ADDR_STATUS, 32'h6);
    reg_write(ADDR_STATUS, 32'hFFFFFFFF, 4'hE);
    reg_check(ADDR_STATUS, 32'h1, "STATUS.DONE after writes that do not clear it");
    reg_write(ADDR_CTRL, 32'h0);
    tick(8);
    if (irq !== 1'b0)
      fail("irq high with CTRL.IRQ_EN clear");
    reg_write(ADDR_CTRL, 32'h2);
    irq_allowed = 1'b1;
    tick(8);
    if (irq !== 1'b1)
      fail("irq low after CTRL.IRQ_EN was set again");
    reg_write(ADDR_STATUS, 32'h1);
    reg_check(ADDR_STATUS, 32'h0, "STATUS after write 1 to clear");
    tick(8);
    if (irq !== 1'b0)
      fail("irq high after STATUS.DONE was cleared");
    reg_write(ADDR_STATUS, 32'h1);
    reg_check(ADDR_STATUS, 32'h0, "STATUS after a second write 1 to clear");
    reg_read(ADDR_FRAGMENTS, data);
    if (tile_fragments[0] >= 0 && int'(data) != tile_fragments[0])
      fail($sformatf("FRAGMENTS reads %0d, expected %0d", data, tile_fragments[0]));
    reg_check(ADDR_DISCARDS, 32'(expected_discards), "DISCARDS after the render");
    check_register_file(config_model, "configuration after the render");
    scan_mode_access();
  endtask

  // In test mode clk replaces the divider, so the AXI port must move at
  // every core edge. Switch the mode while clk is low to avoid a glitch on
  // the AXI clock.
  task automatic scan_mode_access();
    logic [31:0] data;
    int          accept_cycle;
    int          b_cycle;
    bit          ok;

    note("AXI accesses with scan_mode high");
    axi_acquire();
    @(negedge clk);
    scan_mode = 1'b1;
    scan_en = 1'b0;

    // back-to-back accesses, one handshake a core edge
    for (int k = 0; k < 6; k++) begin
      logic [31:0] value;
      value = 32'(16'h5A00 + k * 16'h0111);
      axi_write_raw(ADDR_BIAS, value, 4'hF, k % 2, (k / 2) % 2, k % 3, 1'b1, accept_cycle, b_cycle, ok);
      if (!ok)
        fail($sformatf("scan_mode write %0d got no response", k));
      axi_read_raw(ADDR_BIAS, k % 2, (k + 1) % 3, 1'b1, data, accept_cycle, ok);
      if (!ok || data !== value)
        fail($sformatf("scan_mode read %0d of BIAS: %08x, expected %08x, ok %0d", k, data, value, ok));
      axi_read_raw(ADDR_ID, k % 3, 0, 1'b1, data, accept_cycle, ok);
      if (!ok || data !== ID_VALUE)
        fail($sformatf("scan_mode read %0d of ID: %08x, ok %0d", k, data, ok));
    end
    config_model[ADDR_BIAS / 4] = 32'h5A00 + 5 * 32'h0111;

    @(negedge clk);
    scan_mode = 1'b0;
    axi_release();
    tick(4);
    check_register_file(config_model, "configuration after scan_mode accesses");
  endtask

  // Wait until the source has passed a vertex index.
  task automatic wait_vertex(input int index, input int limit, input string what);
    int waited;
    waited = 0;
    while (src_index < index) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: vertex %0d not reached after %0d cycles", what, index, limit));
        finish_run();
      end
    end
  endtask

  // What a core reset must leave behind, read in the first AXI cycles after it.
  task automatic check_after_core_reset(input string what);
    reg_check(ADDR_STATUS, 32'h4, {what, ": STATUS with the memory clear running"});
    reg_check(ADDR_CTRL, {30'd0, use_irq, 1'b0}, {what, ": CTRL.GO cleared, IRQ_EN kept"});
    reg_check(ADDR_DISCARDS, 32'h0, {what, ": DISCARDS cleared"});
    reg_check(ADDR_FRAGMENTS, 32'h0, {what, ": FRAGMENTS cleared"});
    reg_check(ADDR_CYCLES, 32'h0, {what, ": CYCLES cleared"});
    check_register_file(config_model, {what, ": configuration kept"});
  endtask

  // Set GO while the memories are still being cleared; the tile start must
  // wait for the end of the 512-cycle clear.
  task automatic restart_after_core_reset(input int t, input string what);
    int release_cycle;
    release_cycle = core_rise_cycle;
    set_go();
    wait_capture(t, 60000);
    if (tile_start_cycle[t] < release_cycle + 512)
      fail($sformatf("%s: tile start accepted %0d cycles after rst_n rose, before the memory clear ended", what,
                     tile_start_cycle[t] - release_cycle));
    wait_tiles_done(t + 1, 60000, what);
    after_tile(t);
  endtask

  task automatic run_reset_core();
    int mid;
    load_cases(case_names == "" ? "border,border" : case_names);
    if (tile_total < 2)
      fail("reset_core needs two tiles");
    power_on();

    // rst_n in mid pass 2, with GO already set again for the next tile
    note("rst_n in mid pass 2");
    src_hold = 1'b1;
    source_range(tile_segment[0], tile_segment[1]);
    program_tile(0);
    set_go();
    src_hold = 1'b0;
    wait_capture(0, 60000);
    set_go();
    mid = (tile_pass2_first[0] + tile_pass2_last[0]) / 2;
    wait_vertex(mid, 60000, "reset_core");
    if (fe_state != FE_PASS2 || tiles_done != 0)
      fail("the reset point is not in pass 2");
    core_reset_restart(1'b0, 4, 0);
    check_after_core_reset("rst_n in pass 2");
    restart_after_core_reset(0, "rst_n in pass 2");

    // rst_n in mid read-out
    note("rst_n in mid read-out");
    src_hold = 1'b1;
    source_range(tile_segment[1], tile_segment[2]);
    program_tile(1);
    set_go();
    src_hold = 1'b0;
    wait_capture(1, 60000);
    while (!(rx_tile == 1 && rx_beat >= 400))
      @(posedge clk);
    core_reset_restart(1'b0, 4, 1);
    if (tiles_done != 1)
      fail("tile 1 finished although its read-out was cut");
    check_after_core_reset("rst_n in the read-out");

    // A GO written while the core domain is in reset is ignored.
    note("CTRL.GO written in reset");
    reset_fall(1'b1, 1'b0);
    tick(3);
    reg_write(ADDR_CTRL, {30'd0, use_irq, 1'b1}, 4'h1);
    reset_rise(1'b1, 1'b0, 40);
    tick(4);
    reg_check(ADDR_CTRL, {30'd0, use_irq, 1'b0}, "CTRL.GO written in reset");
    tick(700);
    if (fe_state != FE_WAIT)
      fail("a tile started after a CTRL.GO written in reset");
    restart_after_core_reset(1, "rst_n in the read-out");

    reg_check(ADDR_DISCARDS, 32'(fe_discards), "DISCARDS since the last rst_n");
  endtask

  task automatic run_reset_axi();
    logic [31:0] defaults [64];
    logic [31:0] data;
    int          accept_cycle;
    int          b_cycle;
    bit          ok;

    load_cases(case_names == "" ? "border,border" : case_names);
    if (tile_total < 2)
      fail("reset_axi needs two tiles");
    for (int word = 0; word < 64; word++)
      defaults[word] = reset_value(12'(word * 4));
    power_on();

    // axi_rst_n in mid render: the render goes on with what it captured
    note("axi_rst_n in mid render");
    src_hold = 1'b1;
    source_range(tile_segment[0], tile_segment[2]);
    program_tile(0);
    set_go();
    src_hold = 1'b0;
    wait_capture(0, 60000);
    wait_vertex(tile_segment[0] + 12, 60000, "reset_axi");
    reset_fall(1'b0, 1'b1);
    reset_rise(1'b0, 1'b1, 4);

    // a read in the first AXI cycle after the reset ends
    axi_acquire();
    axi_read_raw(ADDR_ID, 0, 0, 1'b1, data, accept_cycle, ok);
    axi_release();
    if (!ok || data !== ID_VALUE)
      fail($sformatf("first read after axi_rst_n: ID %08x, ok %0d", data, ok));
    reg_check(ADDR_CTRL, 32'h0, "CTRL after axi_rst_n");
    check_register_file(defaults, "registers after axi_rst_n");
    wait_tiles_done(1, 60000, "reset_axi");
    after_tile(0);

    // the next tile waits for GO
    tick(600);
    if (fe_state != FE_WAIT)
      fail("the next tile started without CTRL.GO after axi_rst_n");

    // axi_rst_n between W and B: no response, registers at their defaults
    note("axi_rst_n between W and B");
    axi_acquire();
    fork
      axi_write_raw(ADDR_BIAS, 32'h1234, 4'hF, 0, 0, 1000, 1'b0, accept_cycle, b_cycle, ok);
      begin
        for (int c = 0; c < 200 && !s_axi_bvalid; c++)
          @(posedge clk);
        if (!s_axi_bvalid)
          fail("no BVALID to cut with axi_rst_n");
        reset_fall(1'b0, 1'b1);
        reset_rise(1'b0, 1'b1, 4);
      end
    join
    if (ok)
      fail("the write cut by axi_rst_n completed");

    // a write in the first AXI cycle after the reset ends
    axi_write_raw(ADDR_W_NEAR, 32'h180, 4'hF, 0, 0, 0, 1'b1, accept_cycle, b_cycle, ok);
    axi_release();
    if (!ok)
      fail("first write after axi_rst_n failed");
    defaults[ADDR_W_NEAR / 4] = 32'h180;
    for (int c = 0; c < 40; c++) begin
      @(posedge clk);
      if (s_axi_bvalid)
        fail("BVALID after axi_rst_n for a write that the reset cut");
    end
    check_register_file(defaults, "registers after axi_rst_n between W and B");

    // then a whole render
    note("render after axi_rst_n");
    program_tile(1);
    set_go();
    wait_capture(1, 60000);
    wait_tiles_done(2, 60000, "reset_axi");
    after_tile(1);
    reg_check(ADDR_DISCARDS, 32'(fe_discards), "DISCARDS");
  endtask

  // Drive every input at random, scan shift included, so that the first
  // reset starts from whatever state the ports can put the block in.
  task automatic random_prelude();
    prelude = 1'b1;
    core_checks_on = 1'b0;
    axi_checks_on = 1'b0;
    repeat (rand_range(40, 80)) begin
      @(posedge clk);
      settle();
      rst_n = chance(70);
      axi_rst_n = chance(70);
      scan_mode = chance(30);
      scan_en = chance(30);
      random_axi_inputs();
    end

    // Shift random data into every scan chain, which reaches every register
    // of a netlist; in RTL the chains are not stitched yet.
    @(posedge clk);
    settle();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (1500) begin
      @(posedge clk);
      settle();
      random_axi_inputs();
    end
    @(posedge clk);
    settle();
    scan_mode = 1'b0;
    scan_en = 1'b0;
    axi_write_idle();
    axi_read_idle();
    repeat (4) begin
      @(posedge clk);
      settle();
      random_axi_inputs();
    end
    @(posedge clk);
    axi_write_idle();
    axi_read_idle();
    prelude = 1'b0;
  endtask

  task automatic random_axi_inputs();
    s_axi_awvalid = chance(50);
    s_axi_awaddr = 12'(rand32());
    s_axi_wvalid = chance(50);
    s_axi_wdata = rand32();
    s_axi_wstrb = 4'(rand32());
    s_axi_bready = chance(50);
    s_axi_arvalid = chance(50);
    s_axi_araddr = 12'(rand32());
    s_axi_rready = chance(50);
  endtask

  // One reset of the given kind (0 both, 1 rst_n, 2 axi_rst_n) a number of
  // core cycles into the GO write of a small render, then the render.
  task automatic reset_in_go_write(input int kind, input int offset);
    bit          core;
    bit          axi;
    bit          running;
    int          started_before;
    bit          ok;
    int          accept_cycle;
    int          b_cycle;
    logic [31:0] data;
    logic [31:0] defaults [64];
    string       what;

    core = kind != 2;
    axi = kind != 1;
    if (kind == 0)
      what = "both resets";
    else if (core)
      what = "rst_n";
    else
      what = "axi_rst_n";
    what = $sformatf("%s %0d cycles into the GO write", what, offset);
    for (int word = 0; word < 64; word++)
      defaults[word] = reset_value(12'(word * 4));
    note(what);
    rx_tile = 0;
    tiles_done = 0;
    tile_mismatches[0] = 0;
    src_hold = 1'b1;
    source_range(tile_segment[0], tile_segment[1]);
    program_tile(0);
    src_hold = 1'b0;

    running = 1'b0;
    started_before = tiles_started;
    axi_acquire();
    fork
      axi_write_raw(ADDR_CTRL, {30'd0, use_irq, 1'b1}, 4'h1, 0, 0, 0, 1'b0, accept_cycle, b_cycle, ok);
      begin
        tick(offset);
        reset_fall(core, axi);
        @(posedge clk);
        @(posedge clk);
        if (core)
          source_range(tile_segment[0], tile_segment[1]);
        reset_rise(core, axi, 4);
      end
    join
    axi_release();
    if (!axi && !ok)
      fail({what, ": rst_n alone dropped the AXI write"});
    tick(10);
    if (tiles_started > started_before)
      note($sformatf("  tile start %0d cycles after the pins fell", tile_start_cycle[0] - (axi ? axi_fall_cycle : core_fall_cycle)));

    // A tile that started and survived the reset is still in flight. GO
    // reads 0 unless the write was taken after a core reset had ended.
    running = tiles_in_flight > 0 || tiles_done > 0;
    reg_read(ADDR_CTRL, data);
    if (running) begin
      if (data[0])
        fail({what, ": CTRL.GO reads 1 with the tile started"});
    end else if (axi || accept_cycle < 0 || accept_cycle <= core_rise_cycle + 1) begin
      if (data[0])
        fail({what, ": CTRL.GO reads 1 after the reset"});
    end else if (accept_cycle >= core_rise_cycle + 3 && !data[0])
      fail({what, ": CTRL.GO written after the reset reads 0"});
    if (axi)
      check_register_file(defaults, {what, ": registers after axi_rst_n"});
    else
      check_register_file(config_model, {what, ": configuration kept"});

    // finish the render, setting GO again where the reset took it
    if (!running && !data[0]) begin
      if (axi)
        program_tile(0);
      set_go();
    end else if (!running)
      go_pending = 1'b1;
    if (!running)
      wait_capture(0, 60000);
    wait_tiles_done(1, 60000, what);
    after_tile(0);
  endtask

  task automatic run_reset_both();
    int order;
    int offsets;
    string what;
    logic [31:0] data;
    int accept_cycle;
    bit ok;

    load_cases(case_names == "" ? "border" : case_names);
    offsets = 12;
    void'($value$plusargs("offsets=%d", offsets));
    random_prelude();

    // first resets from the random state, in an order chosen by the seed
    order = int'(seed % 3);
    if (order == 0)
      what = "both together";
    else if (order == 1)
      what = "rst_n, then axi_rst_n";
    else
      what = "axi_rst_n, then rst_n";
    note({"first resets from a random state: ", what});
    @(posedge clk);
    if (order == 0) begin
      reset_fall(1'b1, 1'b1);
      arm_checks(1'b1, 1'b1);
      reset_rise(1'b1, 1'b1, 4);
    end else begin
      reset_fall(order == 1, order == 2);
      arm_checks(order == 1, order == 2);
      reset_rise(order == 1, order == 2, 4);
      tick(rand_range(3, 20));
      reset_fall(order == 2, order == 1);
      arm_checks(order == 2, order == 1);
      reset_rise(order == 2, order == 1, 4);
    end

    // an access in the first AXI cycle after the reset ends
    axi_acquire();
    axi_read_raw(ADDR_ID, 0, 0, 1'b1, data, accept_cycle, ok);
    axi_release();
    if (!ok || data !== ID_VALUE)
      fail($sformatf("first read after the resets: ID %08x, ok %0d", data, ok));
    wait_clear("reset_both");
    for (int word = 0; word < 48; word++)
      if (is_mapped(12'(word * 4)))
        reg_check(12'(word * 4), reset_value(12'(word * 4)), "register after the first resets");
    irq_quiet_from = cycle;
    rx_tile = 0;
    rx_beat = 0;
    tiles_done = 0;
    render(0, 0, 60000);

    // each kind of reset in each core cycle of a GO write
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < offsets; offset++)
        reset_in_go_write(kind, offset);
    reg_check(ADDR_DISCARDS, 32'(fe_discards), "DISCARDS");
  endtask

  // ---------------------------------------------------------------------
  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("case=%s", case_names));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("pass_gap=%d", pass_gap));
    rng = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (rng == 0)
      rng = 1;
    config_defaults();
    foreach (tile_mismatches[i])
      tile_mismatches[i] = 0;
    $display("%s: seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        tick(watchdog_cycles);
        fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "two_tiles": run_two_tiles();
      "stalls": run_stalls();
      "axi": run_axi();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_both": run_reset_both();
      "border": run_render_case(case_names == "" ? "border" : case_names, 100, 0);
      "near": run_render_case(case_names == "" ? "near" : case_names, 100, 0);
      "grazing": run_render_case(case_names == "" ? "grazing" : case_names, 100, 0);
      "same_pixel": run_render_case(case_names == "" ? "same_pixel,barrier" : case_names, 100, 0);
      "realign": run_render_case(case_names == "" ? "realign" : case_names, 100, 0);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    tick(20);
    finish_run();
  end

endmodule
