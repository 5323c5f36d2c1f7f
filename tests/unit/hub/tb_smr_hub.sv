// Hub unit testbench

module tb_smr_hub;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Hub ports
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic         start_taken = 1'b0;
  logic         tile_idle;
  logic         clearing;
  logic         busy;
  logic         done_pulse;
  logic [31:0]  fragments;
  logic [31:0]  cycles;
  logic [3:0]   lookup_open;
  logic [3:0]   lk_valid = '0;
  logic [7:0]   lk_mask = '0;
  logic [207:0] lk_footprint = '0;
  logic [3:0]   lk_grant;
  logic [511:0] lk_texels;
  logic [3:0]   dp_valid = '0;
  logic [3:0]   dp_bank = '0;
  logic [35:0]  dp_addr = '0;
  logic [7:0]   dp_mask = '0;
  logic [127:0] dp_new = '0;
  logic [127:0] dp_old;
  logic [3:0]   wr_valid = '0;
  logic [3:0]   wr_bank = '0;
  logic [35:0]  wr_addr = '0;
  logic [7:0]   wr_mask = '0;
  logic [127:0] wr_data = '0;
  logic [3:0]   lane_eop = '0;
  logic         tile_valid;
  logic [63:0]  tile_data;
  logic         tile_last;
  logic         tile_ready = 1'b0;

  smr_hub u_hub (.*);

  // Cycle count. Stimulus written at an edge belongs to the next cycle.
  int cycle = 0;

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("hub: FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // Options: +write_delay=N sends every lane write N cycles late, a protocol
  // fault that the forwarding checks must catch from N = 2 on. A write one
  // cycle late still meets its read at the SRAM edge and is replaced there.
  int write_delay;
  int seed;

  // Reference memories, updated in stream order at request time
  logic [31:0] shadow_model [8][512];
  logic [31:0] camera_model [4][512];
  bit          pass_two = 1'b0;

  function automatic bit below(input logic [15:0] a, input logic [15:0] b);
    if (pass_two) begin
      return a[15:4] < b[15:4];
    end
    return a < b;
  endfunction

  function automatic void clear_models();
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 512; a++) begin
        shadow_model[b][a] = 32'hFFFF_FFFF;
      end
    end
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 512; a++) begin
        camera_model[b][a] = 32'hFFF0_FFF0;
      end
    end
  endfunction

  // Depth traffic
  typedef struct {
    int         at;
    bit         bank;
    logic [8:0] address;
    logic [1:0] mask;
    logic [31:0] value;
  } depth_request_t;

  typedef struct {
    bit          valid;
    bit          bank;
    logic [8:0]  address;
    logic [1:0]  mask;
    logic [31:0] value;
    logic [31:0] expected;
  } depth_flight_t;

  typedef struct {
    bit          valid;
    bit          bank;
    logic [8:0]  address;
    logic [1:0]  mask;
    logic [31:0] data;
  } write_slot_t;

  depth_request_t depth_queue [4][$];
  depth_flight_t  depth_flight [4][16];
  write_slot_t    write_plan [4][16];
  int             eop_at [4][2];
  int             fragment_count = 0;
  int             last_write_cycle = 0;
  int             start_cycle = 0;
  int             last_activity = 0;

  function automatic void add_depth(input int lane, input int at, input bit bank, input int address,
                                    input logic [1:0] mask, input logic [31:0] value);
    depth_request_t request;
    request.at = at;
    request.bank = bank;
    request.address = 9'(address);
    request.mask = mask;
    request.value = value;
    depth_queue[lane].push_back(request);
  endfunction

  // Lookup traffic
  typedef struct {
    int          at;
    int          ready;
    logic [1:0]  mask;
    logic [2:0]  level;
    logic [51:0] footprint;
    bit          has_expected;
    bit          expected;
    bit          tie;
  } lookup_request_t;

  typedef struct {
    bit              valid;
    lookup_request_t request;
    bit              granted;
  } lookup_flight_t;

  // lookup_queue holds what each lane will present; hub_queue models the
  // hub's queue of presented requests, whose oldest arbitrates in every
  // cycle but the one after its denial, with a level that counts its denials
  lookup_request_t lookup_queue [4][$];
  lookup_request_t hub_queue [4][$];
  lookup_flight_t  lookup_flight [4][16];
  int              masked_cycle [4] = '{-1, -1, -1, -1};
  int              presented [4] = '{0, 0, 0, 0};
  int              grant_pulses [4][$];
  logic [1:0]      rotation_model = 2'd0;
  bit              rotation_step = 1'b0;
  bit              rotation_step2 = 1'b0;
  int              most_waiting = 0;
  int              lookup_granted = 0;
  int              lookup_denied = 0;
  int              lookup_merged = 0;
  int              tie_wins [2] = '{0, 0};

  function automatic logic [25:0] footprint_at(input int bu, input int bv);
    int x0;
    int x1;
    int y0;
    int y1;
    x0 = (bu < 0) ? 0 : (bu > 127) ? 127 : bu;
    x1 = (bu + 1 < 0) ? 0 : (bu + 1 > 127) ? 127 : bu + 1;
    y0 = (bv < 0) ? 0 : (bv > 63) ? 63 : bv;
    y1 = (bv + 1 < 0) ? 0 : (bv + 1 > 63) ? 63 : bv + 1;
    return {6'(y1), 6'(y0), 7'(x1), 7'(x0)};
  endfunction

  function automatic void add_lookup(input int lane, input int at, input logic [1:0] mask,
                                     input logic [25:0] pipe0, input logic [25:0] pipe1, input int expected);
    lookup_request_t request;
    request.at = at;
    request.ready = 0;
    request.mask = mask;
    request.level = 3'd0;
    request.footprint = {pipe1, pipe0};
    request.has_expected = (expected >= 0);
    request.expected = (expected > 0);
    request.tie = 1'b0;
    lookup_queue[lane].push_back(request);
  endfunction

  // Word of texel (x, y): bank, address and half
  function automatic int texel_bank(input int x, input int y);
    return 2 * (y % 4) + (x / 2) % 2;
  endfunction

  function automatic int texel_address(input int x, input int y);
    return 32 * (y / 4) + x / 4;
  endfunction

  // Reference arbitration: lanes in order of priority, then distance from
  // the rotation pointer; a lane is granted when every bank still needs at
  // most two distinct words
  function automatic logic [3:0] arbitrate(input bit valid [4], input lookup_request_t request [4]);
    int          order [4];
    int          used [8][$];
    logic [3:0]  grant;
    grant = 4'd0;
    for (int i = 0; i < 4; i++) begin
      order[i] = i;
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        int a;
        int b;
        bit swap;
        a = order[i];
        b = order[j];
        swap = (request[b].level > request[a].level)
            || (request[b].level == request[a].level && 2'(b - rotation_model) < 2'(a - rotation_model));
        if (swap) begin
          order[i] = b;
          order[j] = a;
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      int lane;
      int trial [8][$];
      bit fits;
      lane = order[i];
      if (!valid[lane]) begin
        continue;
      end
      trial = used;
      for (int p = 0; p < 2; p++) begin
        if (request[lane].mask[p]) begin
          logic [25:0] f;
          f = request[lane].footprint[26*p +: 26];
          for (int r = 0; r < 2; r++) begin
            for (int c = 0; c < 2; c++) begin
              int x;
              int y;
              int bank;
              int address;
              x = c ? int'(f[13:7]) : int'(f[6:0]);
              y = r ? int'(f[25:20]) : int'(f[19:14]);
              bank = texel_bank(x, y);
              address = texel_address(x, y);
              if (!(address inside {trial[bank]})) begin
                trial[bank].push_back(address);
              end
            end
          end
        end
      end
      fits = 1'b1;
      for (int b = 0; b < 8; b++) begin
        if (trial[b].size() > 2) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        grant[lane] = 1'b1;
        used = trial;
      end
    end
    return grant;
  endfunction

  // Read-out
  int          beat = 0;
  int          tiles = 0;
  int          tile_beats = 0;
  int          done_seen = 0;
  int          ready_percent = 70;

  // Stimulus and checks, one step per cycle
  always @(posedge clk) begin
    int now;
    now = cycle;

    if (rst_n) begin
      // Check the returned depth words and plan the writes
      for (int l = 0; l < 4; l++) begin
        depth_flight_t flight;
        flight = depth_flight[l][(now - 5) & 15];
        depth_flight[l][(now - 5) & 15].valid = 1'b0;
        if (flight.valid) begin
          logic [31:0] old;
          write_slot_t slot;
          old = dp_old[32*l +: 32];
          check(old === flight.expected,
                $sformatf("lane %0d dp_old %h, expected %h (bank %0d address %0d)", l, old, flight.expected,
                          flight.bank, flight.address));
          slot.valid = 1'b0;
          slot.bank = flight.bank;
          slot.address = flight.address;
          slot.mask = 2'b00;
          slot.data = flight.value;
          for (int h = 0; h < 2; h++) begin
            if (flight.mask[h] && below(flight.value[16*h +: 16], old[16*h +: 16])) begin
              slot.mask[h] = 1'b1;
              slot.valid = 1'b1;
            end
          end
          write_plan[l][(now + 3 + write_delay) & 15] = slot;
        end
      end

      // Check grants one cycle after their arbitration and texels four
      for (int l = 0; l < 4; l++) begin
        lookup_flight_t flight;
        flight = lookup_flight[l][(now - 1) & 15];
        if (flight.valid) begin
          check(lk_grant[l] === flight.granted,
                $sformatf("lane %0d grant %b, expected %b", l, lk_grant[l], flight.granted));
          if (flight.request.tie && flight.granted) begin
            tie_wins[l]++;
          end
          if (flight.request.has_expected) begin
            check(lk_grant[l] === flight.request.expected,
                  $sformatf("lane %0d directed grant %b, expected %b", l, lk_grant[l], flight.request.expected));
          end
        end
        flight = lookup_flight[l][(now - 4) & 15];
        lookup_flight[l][(now - 4) & 15].valid = 1'b0;
        if (flight.valid && flight.granted) begin
          for (int p = 0; p < 2; p++) begin
            if (flight.request.mask[p]) begin
              logic [25:0] f;
              f = flight.request.footprint[26*p +: 26];
              for (int t = 0; t < 4; t++) begin
                int x;
                int y;
                logic [31:0] word;
                logic [15:0] expected;
                x = t[0] ? int'(f[13:7]) : int'(f[6:0]);
                y = t[1] ? int'(f[25:20]) : int'(f[19:14]);
                word = shadow_model[texel_bank(x, y)][texel_address(x, y)];
                expected = (x % 2) ? word[31:16] : word[15:0];
                check(lk_texels[128*l + 64*p + 16*t +: 16] === expected,
                      $sformatf("lane %0d pipe %0d texel (%0d, %0d) %h, expected %h", l, p, x, y,
                                lk_texels[128*l + 64*p + 16*t +: 16], expected));
              end
            end
          end
        end
      end

      // Check the tile beats
      if (tile_valid && tile_ready) begin
        logic [63:0] expected;
        int row;
        int column;
        row = beat / 16;
        column = 4 * (beat % 16);
        expected = {camera_model[row % 4][32 * (row / 4) + column / 2 + 1],
                    camera_model[row % 4][32 * (row / 4) + column / 2]};
        check(tile_data === expected, $sformatf("beat %0d data %h, expected %h", beat, tile_data, expected));
        check(tile_last === (beat == 1023), $sformatf("beat %0d tile_last %b", beat, tile_last));
        beat++;
        if (tile_last) begin
          tile_beats = beat;
          beat = 0;
          tiles++;
        end
      end
      if (done_pulse) begin
        done_seen++;
      end
    end

    // Drive the next cycle
    dp_valid <= '0;
    wr_valid <= '0;
    lk_valid <= '0;
    lane_eop <= '0;
    tile_ready <= ($urandom_range(99) < ready_percent);
    if (rst_n) begin
      bit              present [4];
      lookup_request_t request [4];
      logic [3:0]      grant;

      for (int l = 0; l < 4; l++) begin
        write_slot_t slot;

        // Depth request
        if (depth_queue[l].size() > 0 && depth_queue[l][0].at <= now + 1) begin
          depth_request_t next;
          depth_flight_t flight;
          logic [31:0] word;
          next = depth_queue[l].pop_front();
          dp_valid[l] <= 1'b1;
          dp_bank[l] <= next.bank;
          dp_addr[9*l +: 9] <= next.address;
          dp_mask[2*l +: 2] <= next.mask;
          dp_new[32*l +: 32] <= next.value;
          word = pass_two ? camera_model[l][next.address] : shadow_model[2*l + next.bank][next.address];
          flight.valid = 1'b1;
          flight.bank = next.bank;
          flight.address = next.address;
          flight.mask = next.mask;
          flight.value = next.value;
          flight.expected = word;
          for (int h = 0; h < 2; h++) begin
            if (next.mask[h] && below(next.value[16*h +: 16], word[16*h +: 16])) begin
              word[16*h +: 16] = next.value[16*h +: 16];
            end
          end
          if (pass_two) begin
            camera_model[l][next.address] = word;
          end else begin
            shadow_model[2*l + next.bank][next.address] = word;
          end
          depth_flight[l][(now + 1) & 15] = flight;
          fragment_count += int'(next.mask[0]) + int'(next.mask[1]);
          last_activity = now + 1;
        end

        // Depth write
        slot = write_plan[l][(now + 1) & 15];
        write_plan[l][(now + 1) & 15].valid = 1'b0;
        if (slot.valid) begin
          wr_valid[l] <= 1'b1;
          wr_bank[l] <= slot.bank;
          wr_addr[9*l +: 9] <= slot.address;
          wr_mask[2*l +: 2] <= slot.mask;
          wr_data[32*l +: 32] <= slot.data;
          last_write_cycle = now + 1;
          last_activity = now + 1;
        end

        // End-of-pass marker
        if (eop_at[l][0] == now + 1 || eop_at[l][1] == now + 1) begin
          lane_eop[l] <= 1'b1;
        end

        // Lookup request, only while the hub keeps lookups open and the
        // lane holds one of its four credits: at most four presented beyond
        // the grants that reached the lane two cycles before
        while (grant_pulses[l].size() > 0 && grant_pulses[l][0] <= now - 1) begin
          void'(grant_pulses[l].pop_front());
          presented[l]--;
        end
        if (lookup_open[l] && lookup_queue[l].size() > 0 && lookup_queue[l][0].at <= now + 1
            && presented[l] < 4) begin
          lookup_request_t next;
          next = lookup_queue[l].pop_front();
          next.ready = now + 2;
          next.level = 3'd0;
          hub_queue[l].push_back(next);
          presented[l]++;
          lk_valid[l] <= 1'b1;
          lk_mask[2*l +: 2] <= next.mask;
          lk_footprint[52*l +: 52] <= next.footprint;
          if (hub_queue[l].size() > most_waiting) begin
            most_waiting = hub_queue[l].size();
          end
        end
      end

      // Arbitration two cycles ahead. The tie-break pointer steps at the
      // end of the cycle after a cycle with a denial.
      for (int l = 0; l < 4; l++) begin
        present[l] = hub_queue[l].size() > 0 && hub_queue[l][0].ready <= now + 2 && masked_cycle[l] != now + 2;
        if (present[l]) begin
          request[l] = hub_queue[l][0];
        end
      end
      if (rotation_step2) begin
        rotation_model = rotation_model + 2'd1;
      end
      rotation_step2 = rotation_step;
      grant = arbitrate(present, request);
      rotation_step = |({present[3], present[2], present[1], present[0]} & ~grant);
      for (int l = 0; l < 4; l++) begin
        lookup_flight[l][(now + 2) & 15].valid = present[l];
        lookup_flight[l][(now + 2) & 15].request = request[l];
        lookup_flight[l][(now + 2) & 15].granted = grant[l];
        if (present[l]) begin
          if (grant[l]) begin
            void'(hub_queue[l].pop_front());
            grant_pulses[l].push_back(now + 3);
            lookup_granted++;
          end else begin
            hub_queue[l][0].level = (hub_queue[l][0].level == 3'd7) ? 3'd7 : hub_queue[l][0].level + 3'd1;
            masked_cycle[l] = now + 3;
            lookup_denied++;
          end
        end
      end
      if ($countones(grant) > 1) begin
        lookup_merged++;
      end
    end

    cycle <= now + 1;
  end

  // Count the forwarding cases that the traffic reached
  int forwarded = 0;
  int replaced = 0;

  always @(posedge clk) begin
    logic [3:0] forward;
    logic [3:0] replace;
    forward = {|u_hub.g_depth[3].u_depth.pending2_q & u_hub.g_depth[3].u_depth.valid2_q,
               |u_hub.g_depth[2].u_depth.pending2_q & u_hub.g_depth[2].u_depth.valid2_q,
               |u_hub.g_depth[1].u_depth.pending2_q & u_hub.g_depth[1].u_depth.valid2_q,
               |u_hub.g_depth[0].u_depth.pending2_q & u_hub.g_depth[0].u_depth.valid2_q};
    replace = {|u_hub.g_depth[3].u_depth.replace2_q & u_hub.g_depth[3].u_depth.valid2_q,
               |u_hub.g_depth[2].u_depth.replace2_q & u_hub.g_depth[2].u_depth.valid2_q,
               |u_hub.g_depth[1].u_depth.replace2_q & u_hub.g_depth[1].u_depth.valid2_q,
               |u_hub.g_depth[0].u_depth.replace2_q & u_hub.g_depth[0].u_depth.valid2_q};
    forwarded += $countones(forward);
    replaced += $countones(replace);
  end

  // Wait helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (!tile_idle && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(tile_idle === 1'b1, $sformatf("tile_idle after %s", what));
  endtask

  task automatic wait_queues_empty();
    bit busy_lanes;
    do begin
      @(posedge clk);
      busy_lanes = 1'b0;
      for (int l = 0; l < 4; l++) begin
        if (depth_queue[l].size() > 0 || lookup_queue[l].size() > 0 || hub_queue[l].size() > 0) begin
          busy_lanes = 1'b1;
        end
      end
    end while (busy_lanes);
  endtask

  task automatic start_render();
    // Change inputs from initial code just after an edge, so no register
    // sees them at that edge
    @(posedge clk);
    #1;
    start_taken = 1'b1;
    start_cycle = cycle;
    @(posedge clk);
    #1;
    start_taken = 1'b0;
    fragment_count = 0;
    last_write_cycle = 0;
    for (int l = 0; l < 4; l++) begin
      eop_at[l][0] = -1;
      eop_at[l][1] = -1;
    end
  endtask

  // Send each lane's marker a few cycles after its last request
  task automatic end_pass(input int pass, input int spread);
    for (int l = 0; l < 4; l++) begin
      if (eop_at[l][pass] < 0) begin
        eop_at[l][pass] = cycle + 2 + l * spread;
      end
    end
  endtask

  // Check that lookup_open rises exactly when the barrier allows
  task automatic check_barrier_open(input string what);
    int last_eop;
    int expected;
    int opened;
    last_eop = 0;
    for (int l = 0; l < 4; l++) begin
      last_eop = (eop_at[l][0] > last_eop) ? eop_at[l][0] : last_eop;
    end
    opened = -1;
    for (int i = 0; i < 200 && opened < 0; i++) begin
      @(posedge clk);
      if (lookup_open === 4'hF) begin
        opened = cycle;
      end
    end
    // The specification's barrier (doc/plan.rst, Phase barrier): 15 cycles after
    // the last depth write request or 4 after the last marker, whichever is later
    expected = (last_activity + 15 > last_eop + 4) ? last_activity + 15 : last_eop + 4;
    check(opened == expected, $sformatf("%s: lookup_open rose in cycle %0d, expected %0d (last request %0d, last marker %0d)",
                                        what, opened, expected, last_activity, last_eop));
    check(opened - last_activity >= 9, $sformatf("%s: lookups open %0d cycles after the last request", what,
                                                 opened - last_activity));
  endtask

  // Read the tile out and check it
  task automatic read_tile(input string what, input int tile);
    int waited;
    waited = 0;
    while (tiles < tile && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(3);
    check(tiles == tile && tile_beats == 1024, $sformatf("%s: tile %0d of %0d beats", what, tiles, tile_beats));
    check(done_seen == tile, $sformatf("%s: %0d done pulses", what, done_seen));
    check(busy === 1'b0, $sformatf("%s: busy after the last beat", what));
    clear_models();
  endtask

  // Pass-1 traffic: forwarding cases on lanes 0 and 1, random requests on
  // every lane
  task automatic pass_one_traffic(input int length, input bit directed);
    int base;
    base = cycle + 4;
    if (directed) begin
      // Back to back, then at every distance from 2 to 9, on one word
      add_depth(0, base, 0, 5, 2'b11, 32'h8000_9000);
      add_depth(0, base + 1, 0, 5, 2'b11, 32'h7000_9500);
      add_depth(0, base + 2, 0, 5, 2'b01, 32'h0000_8800);
      for (int d = 2; d <= 9; d++) begin
        add_depth(0, base + 10 * d, 0, 6, 2'b11, 32'h9000_9000 - 32'h0100_0100 * d);
        add_depth(0, base + 10 * d + d, 0, 6, 2'b11, 32'h9000_9000 - 32'h0100_0100 * d - 32'h0010_0010);
      end
      // Exactly eight cycles apart, where the write meets the read at one edge
      add_depth(0, base + 120, 1, 7, 2'b10, 32'h4000_0000);
      add_depth(0, base + 128, 1, 7, 2'b11, 32'h5000_3000);
      add_depth(0, base + 136, 1, 7, 2'b11, 32'h3000_2000);
      // Word columns k and k + 1 of one row in successive cycles (banks 2
      // and 3 address 0)
      add_depth(1, base, 0, 0, 2'b11, 32'h8000_8000);
      add_depth(1, base + 1, 1, 0, 2'b11, 32'h9000_9000);
      add_depth(1, base + 2, 0, 0, 2'b11, 32'h8800_7000);
      add_depth(1, base + 3, 1, 0, 2'b11, 32'h9000_8fff);
      base = base + 150;
    end
    for (int l = 0; l < 4; l++) begin
      int at;
      at = base;
      while (at < base + length) begin
        add_depth(l, at, 1'($urandom_range(1)), $urandom_range(7), 2'($urandom_range(1, 3)),
                  {16'($urandom_range(16'h0800, 16'hFFFF)), 16'($urandom_range(16'h0800, 16'hFFFF))});
        at += ($urandom_range(3) == 0) ? $urandom_range(2, 12) : 1;
      end
    end
  endtask

  // Pass-2 depth traffic on the camera banks of the given lanes, with equal
  // depths of different lit fractions
  task automatic pass_two_depth(input int lanes, input int length);
    int base;
    base = cycle + 4;
    for (int l = 0; l < lanes; l++) begin
      int at;
      at = base;
      while (at < base + length) begin
        logic [15:0] value0;
        logic [15:0] value1;
        value0 = {12'($urandom_range(12'h7F0, 12'h800)), 4'($urandom_range(15))};
        value1 = {12'($urandom_range(12'h100, 12'hFFE)), 4'($urandom_range(15))};
        add_depth(l, at, 0, $urandom_range(40, 47), 2'($urandom_range(1, 3)), {value1, value0});
        at += ($urandom_range(3) == 0) ? $urandom_range(2, 10) : 1;
      end
    end
  endtask

  // Directed lookup cases on the bottom row, where a footprint with an even
  // column 4m reads one word: bank 6, address 480 + m
  function automatic logic [25:0] bottom(input int m);
    return footprint_at(4 * m, 63);
  endfunction

  task automatic lookup_cases();
    int at;
    logic [25:0] wide;
    at = cycle + 4;

    // Merge: one four-word footprint on every lane and pipe
    wide = footprint_at(37, 21);
    for (int l = 0; l < 4; l++) begin
      add_lookup(l, at, 2'b11, wide, wide, 1);
    end

    // Three words in bank 6 from four lanes: one lane is denied, and the
    // lanes that need a granted word merge with it
    at += 8;
    add_lookup(0, at, 2'b01, bottom(0), bottom(0), -1);
    add_lookup(1, at, 2'b01, bottom(1), bottom(0), -1);
    add_lookup(2, at, 2'b01, bottom(2), bottom(0), -1);
    add_lookup(3, at, 2'b01, bottom(0), bottom(0), -1);

    // A lane whose two pipes need two words of the bank
    at += 8;
    add_lookup(0, at, 2'b11, bottom(0), bottom(1), -1);
    add_lookup(1, at, 2'b01, bottom(2), bottom(0), -1);
    add_lookup(2, at, 2'b01, bottom(0), bottom(0), -1);

    // Four lanes, four words, twice: the two denied lanes come back with a
    // higher level and win the second round
    at += 8;
    for (int r = 0; r < 2; r++) begin
      for (int l = 0; l < 4; l++) begin
        add_lookup(l, at + r, 2'b01, bottom(l + 4 * r), bottom(l + 4 * r), -1);
      end
    end

    // A denied request is retried by the hub before the lane's next one
    at += 12;
    add_lookup(0, at, 2'b11, bottom(0), bottom(1), -1);
    add_lookup(1, at, 2'b11, bottom(2), bottom(3), -1);
    add_lookup(1, at + 1, 2'b01, bottom(4), bottom(4), -1);
    add_lookup(1, at + 2, 2'b01, bottom(5), bottom(5), -1);

    // Lanes that keep meeting take turns
    at += 12;
    for (int i = 0; i < 4; i++) begin
      add_lookup(0, at + i, 2'b11, bottom(0), bottom(1), -1);
      add_lookup(1, at + i, 2'b01, bottom(2), bottom(2), -1);
      lookup_queue[0][$].tie = 1'b1;
      lookup_queue[1][$].tie = 1'b1;
    end

    // Footprints clamped at the map corners
    at += 12;
    add_lookup(0, at, 2'b11, footprint_at(127, 63), footprint_at(-1, -1), 1);
    add_lookup(1, at, 2'b11, footprint_at(127, -1), footprint_at(-1, 63), 1);

    // Shared words on the second row. Two pipes read one word of a bank
    // through row y1 and a third lane reads another word of it through row
    // y0, for every bank and every pair of pipes. Two ports serve each
    // bank, so every request must be granted at its first arbitration.
    at += 12;
    for (int bank = 0; bank < 8; bank++) begin
      int y1;
      int x0;
      y1 = 4 * (2 + bank % 3) + bank / 2;
      x0 = 4 * (3 + bank) + 2 * (bank % 2);
      for (int j = 0; j < 8; j++) begin
        for (int k = j + 1; k < 8; k++) begin
          logic [25:0] shared;
          logic [25:0] other;
          logic [1:0]  mask [4];
          int          third;
          shared = footprint_at(x0, y1 - 1);
          other = footprint_at(x0 + 4, y1);
          mask = '{2'b00, 2'b00, 2'b00, 2'b00};
          mask[j / 2][j % 2] = 1'b1;
          mask[k / 2][k % 2] = 1'b1;
          third = 0;
          while (third == j / 2 || third == k / 2) begin
            third++;
          end
          for (int l = 0; l < 4; l++) begin
            if (mask[l] != 2'b00) begin
              add_lookup(l, at, mask[l], shared, shared, 1);
            end
          end
          add_lookup(third, at, 2'b01, other, other, 1);
          at += 2;
        end
      end
    end
  endtask

  // Random lookups around a moving point, so lanes meet on banks often
  task automatic lookup_traffic(input int length);
    int base;
    base = cycle + 4;
    for (int at = base; at < base + length; at++) begin
      int cx;
      int cy;
      cx = $urandom_range(0, 124);
      cy = $urandom_range(0, 60);
      for (int l = 0; l < 4; l++) begin
        if ($urandom_range(9) < 7) begin
          int bu;
          int bv;
          bu = cx + $urandom_range(4) - 2;
          bv = cy + $urandom_range(4) - 2;
          if ($urandom_range(19) == 0) begin
            bu = $urandom_range(0, 1) ? -1 : 127;
          end
          add_lookup(l, at, 2'($urandom_range(1, 3)), footprint_at(bu, bv),
                     footprint_at(bu + $urandom_range(2), bv + $urandom_range(1)), -1);
        end
      end
    end
  endtask


  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("write_delay=%d", write_delay)) begin
      write_delay = 0;
    end
    void'($urandom(seed));
    for (int l = 0; l < 4; l++) begin
      eop_at[l][0] = -1;
      eop_at[l][1] = -1;
      for (int i = 0; i < 16; i++) begin
        depth_flight[l][i].valid = 1'b0;
        write_plan[l][i].valid = 1'b0;
        lookup_flight[l][i].valid = 1'b0;
      end
    end
    clear_models();

    // Reset and memory clear
    $display("hub: reset and memory clear");
    wait_cycles(4);
    #1;
    rst_n = 1'b1;
    begin
      int clearing_cycles;
      clearing_cycles = 0;
      wait_cycles(1);
      check(clearing === 1'b1 && tile_idle === 1'b0, "clearing after reset");
      while (clearing === 1'b1 && clearing_cycles < 1000) begin
        @(posedge clk);
        clearing_cycles++;
      end
      check(clearing_cycles >= 511 && clearing_cycles <= 516, $sformatf("clear took %0d cycles", clearing_cycles));
      check(lookup_open === 4'h0 && tile_valid === 1'b0 && busy === 1'b0, "outputs quiet after the clear");
    end
    wait_until_idle(10, "the clear");

    // First render, pass 1
    $display("hub: render 1, pass 1 depth traffic");
    start_render();
    check(busy === 1'b1, "busy after start_taken");
    pass_one_traffic(400, 1'b1);
    wait_queues_empty();
    // Lane 3 has no pass-2 depth traffic and sends both markers before the
    // pass-1 barrier closes
    eop_at[3][0] = cycle + 2;
    eop_at[3][1] = cycle + 4;
    // The last pass-1 request writes texels that the first lookups read
    add_depth(0, cycle + 6, 0, 480 + 2, 2'b11, 32'h0123_0456);
    wait_queues_empty();
    end_pass(0, 3);
    check(lookup_open === 4'h0, "lookups closed during pass 1");
    check_barrier_open("pass-1 barrier");
    pass_two = 1'b1;

    // Pass 2
    $display("hub: render 1, pass 2 lookups and depth traffic");
    begin
      int at;
      at = cycle + 1;
      add_lookup(0, at, 2'b11, footprint_at(8, 60), footprint_at(9, 61), 1);
      add_lookup(1, at, 2'b01, footprint_at(8, 62), footprint_at(8, 62), 1);
    end
    wait_queues_empty();
    wait_cycles(8);
    lookup_cases();
    wait_queues_empty();
    wait_cycles(8);
    check(tie_wins[0] > 0 && tie_wins[1] > 0,
          $sformatf("tie-break turns: lane 0 won %0d, lane 1 won %0d", tie_wins[0], tie_wins[1]));
    begin
      int granted_before;
      int denied_before;
      granted_before = lookup_granted;
      denied_before = lookup_denied;
      lookup_traffic(300);
      pass_two_depth(3, 300);
      wait_queues_empty();
      wait_cycles(10);
      $display("hub: %0d lookups granted, %0d denials, %0d cycles with merged grants, at most %0d waiting in a lane",
               lookup_granted - granted_before, lookup_denied - denied_before, lookup_merged, most_waiting);
      check(lookup_denied - denied_before > 20, "random lookups met conflicts");
    end
    check(tile_valid === 1'b0 && lookup_open === 4'hF, "no read-out before the pass-2 barrier");
    end_pass(1, 5);
    begin
      int waited;
      waited = 0;
      while (lookup_open !== 4'h0 && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      check(lookup_open === 4'h0, "pass-2 barrier closed lookups");
    end
    wait_cycles(2);
    check(fragments == 32'(fragment_count), $sformatf("fragments %0d, expected %0d", fragments, fragment_count));
    check(cycles == 32'(last_write_cycle + 1 - start_cycle),
          $sformatf("cycles %0d, expected %0d", cycles, last_write_cycle + 1 - start_cycle));

    // Read-out
    $display("hub: render 1 read-out");
    read_tile("render 1", 1);
    wait_until_idle(200, "render 1");
    pass_two = 1'b0;

    // Second render: every word must read as cleared
    $display("hub: render 2 on cleared memories");
    start_render();
    pass_one_traffic(200, 1'b0);
    wait_queues_empty();
    end_pass(0, 1);
    check_barrier_open("render 2 pass-1 barrier");
    pass_two = 1'b1;
    lookup_traffic(100);
    pass_two_depth(4, 200);
    wait_queues_empty();
    wait_cycles(10);
    end_pass(1, 1);
    wait_cycles(40);
    check(fragments == 32'(fragment_count), $sformatf("render 2 fragments %0d, expected %0d", fragments, fragment_count));
    $display("hub: render 2 read-out");
    read_tile("render 2", 2);
    wait_until_idle(200, "render 2");
    pass_two = 1'b0;

    $display("hub: %0d requests forwarded from the window, %0d read halves replaced at the SRAM edge",
             forwarded, replaced);
    check(forwarded > 100 && replaced > 10, "traffic reached the forwarding window and the same-edge case");
    $display("hub: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "hub: unit test failed");
    end
    $finish;
  end

endmodule
