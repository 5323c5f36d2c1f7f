// Verden-SMR lane testbench

`timescale 1ns / 1ps

module smr_lane_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_REQUESTS = 16384;
  localparam int SHADOW_WORDS = 8 * 512;
  localparam int MAX_ERRORS = 40;
  localparam int SLOTS = 32;

  // run options
  string       test_name = "pass2";
  string       case_root = "tests/cases";
  string       case_name = "";
  int unsigned seed = 1;
  real         period_ns = 9.524;
  int          watchdog_cycles = 200000;
  int          gap_percent = 20;
  int          deny_percent = 0;
  bit          deny_alternate = 1'b0;
  int          close_percent = 0;
  bit          full_rate = 1'b0;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [1:0]   lane_id = '0;
  logic [15:0]  cfg_bias = '0;
  logic [30:0]  cfg_q_min = '0;
  logic [30:0]  cfg_q_max = '0;
  logic         bcast_valid;
  logic         bcast_offer = 1'b0;
  logic         others_ready = 1'b1;
  logic [1:0]   bcast_kind = '0;
  logic [383:0] bcast_data = '0;
  logic         bcast_ready;
  logic         lookup_open = 1'b0;
  logic         lk_valid;
  logic [1:0]   lk_mask;
  logic [51:0]  lk_footprint;
  logic         lk_grant = 1'b0;
  logic [127:0] lk_texels = '0;
  logic         dp_valid;
  logic         dp_bank;
  logic [8:0]   dp_addr;
  logic [1:0]   dp_mask;
  logic [31:0]  dp_new;
  logic [31:0]  dp_old = '0;
  logic         wr_valid;
  logic         wr_bank;
  logic [8:0]   wr_addr;
  logic [1:0]   wr_mask;
  logic [31:0]  wr_data;
  logic         lane_eop;

  smr_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .lane_id      (lane_id),
    .cfg_bias     (cfg_bias),
    .cfg_q_min    (cfg_q_min),
    .cfg_q_max    (cfg_q_max),
    .bcast_valid  (bcast_valid),
    .bcast_kind   (bcast_kind),
    .bcast_data   (bcast_data),
    .bcast_ready  (bcast_ready),
    .lookup_open  (lookup_open),
    .lk_valid     (lk_valid),
    .lk_mask      (lk_mask),
    .lk_footprint (lk_footprint),
    .lk_grant     (lk_grant),
    .lk_texels    (lk_texels),
    .dp_valid     (dp_valid),
    .dp_bank      (dp_bank),
    .dp_addr      (dp_addr),
    .dp_mask      (dp_mask),
    .dp_new       (dp_new),
    .dp_old       (dp_old),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_mask      (wr_mask),
    .wr_data      (wr_data),
    .lane_eop     (lane_eop)
  );

  // ---------------------------------------------------------------------
  // Bookkeeping

  int cycle = 0;
  int errors = 0;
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

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, text);
  endtask

  task automatic note(input string text);
    $display("[%0d] %s", cycle, text);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: %0d errors, %0d cycles", test_name, errors, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk)
    if (errors > MAX_ERRORS && !finished) begin
      $display("too many errors, stopping");
      finish_run();
    end

  // ---------------------------------------------------------------------
  // Case files

  logic [385:0] beat_mem [MAX_BEATS];
  logic [43:0]  depth_mem [MAX_REQUESTS];
  logic [53:0]  lookup_mem [MAX_REQUESTS];
  logic [31:0]  shadow_mem [SHADOW_WORDS];
  logic [31:0]  info_mem [16];
  int           beat_total = 0;
  int           depth_total = 0;
  int           lookup_total = 0;
  int           marker_total = 0;
  int           marker_pass [4];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    foreach (info_mem[i])
      info_mem[i] = '0;
    foreach (shadow_mem[i])
      shadow_mem[i] = '0;
    if (!file_exists({folder, "/info.hex"}) || !file_exists({folder, "/bcast.hex"})
        || !file_exists({folder, "/expected_dp.hex"}) || !file_exists({folder, "/expected_lk.hex"})
        || !file_exists({folder, "/shadow.hex"})) begin
      fail($sformatf("case %s is missing a file in %s", name, folder));
      finish_run();
    end
    $readmemh({folder, "/info.hex"}, info_mem);
    beat_total = info_mem[0];
    depth_total = info_mem[1];
    lookup_total = info_mem[2];
    if (beat_total < 1 || beat_total > MAX_BEATS || depth_total > MAX_REQUESTS || lookup_total > MAX_REQUESTS) begin
      fail($sformatf("case %s does not fit the bench", name));
      finish_run();
    end
    $readmemh({folder, "/bcast.hex"}, beat_mem, 0, beat_total - 1);
    if (depth_total > 0)
      $readmemh({folder, "/expected_dp.hex"}, depth_mem, 0, depth_total - 1);
    if (lookup_total > 0)
      $readmemh({folder, "/expected_lk.hex"}, lookup_mem, 0, lookup_total - 1);
    $readmemh({folder, "/shadow.hex"}, shadow_mem);
    lane_id = info_mem[3][1:0];
    cfg_bias = info_mem[4][15:0];
    cfg_q_min = info_mem[5][30:0];
    cfg_q_max = info_mem[6][30:0];

    marker_total = 0;
    for (int i = 0; i < beat_total; i++)
      if (beat_mem[i][385:384] == 2'd3) begin
        if (marker_total < 4)
          marker_pass[marker_total] = int'(beat_mem[i][0]);
        marker_total++;
      end
    if (marker_total < 1 || marker_total > 2)
      fail($sformatf("case %s holds %0d end-of-pass markers", name, marker_total));
    note($sformatf("case %s: lane %0d, %0d beats, %0d depth requests, %0d lookups, %0d passes", name, lane_id,
                   beat_total, depth_total, lookup_total, marker_total));
  endtask

  // ---------------------------------------------------------------------
  // Broadcast

  int beat_index = 0;
  int markers_moved = 0;
  int marker_cycle [4];

  // As in the top, bcast_valid is raised only while every lane is ready;
  // the other three lanes' readiness is drawn at random.
  assign bcast_valid = bcast_offer && bcast_ready === 1'b1 && others_ready;

  always @(posedge clk) begin
    if (bcast_valid) begin
      if (bcast_kind == 2'd3) begin
        marker_cycle[markers_moved] = cycle;
        markers_moved++;
      end
      beat_index++;
    end
    if (!rst_n) begin
      bcast_offer <= 1'b0;
    end else if (!bcast_offer || bcast_valid) begin
      if (beat_index < beat_total && !chance(gap_percent)) begin
        bcast_offer <= 1'b1;
        bcast_kind <= beat_mem[beat_index][385:384];
        bcast_data <= beat_mem[beat_index][383:0];
      end else begin
        bcast_offer <= 1'b0;
        bcast_kind <= 2'(rand32());
        bcast_data <= {12{rand32()}};
      end
    end
    others_ready <= !chance(gap_percent / 2);
    scan_in <= 8'(rand32());
  end

  // A lane whose triangles each hold at most one pixel pair in its rows keeps
  // pace with the front end, which sends a beat every cycle.
  int rate_stalls = 0;

  always @(posedge clk)
    if (full_rate && rst_n && bcast_offer && bcast_ready !== 1'b1) begin
      rate_stalls++;
      if (rate_stalls == 1)
        fail("bcast_ready low while a beat waits in the full-rate run");
    end

  // ---------------------------------------------------------------------
  // Hub: lookups

  // Slots hold what the hub drives in a later cycle, indexed by that cycle.
  logic         grant_slot [SLOTS];
  logic         texel_set [SLOTS];
  logic [127:0] texel_slot [SLOTS];
  logic         old_set [SLOTS];
  logic [31:0]  old_slot [SLOTS];

  // The hub keeps the lane's requests in order. The oldest arbitrates in
  // each cycle after the one in which it was presented; after a denial the
  // next arbitration comes two cycles later.
  int lookup_next = 0;
  int presentations = 0;
  int grant_cycle [MAX_REQUESTS];
  int ready_cycle [MAX_REQUESTS];
  int confirmed = 0;
  int retry_cycle = 0;
  int decisions = 0;
  int denials = 0;
  int most_waiting = 0;
  int open_cycle = -1;
  int closed_until = 0;
  int closed_denials = 0;
  bit open_before = 1'b0;

  // texel (x, y): word column x / 2, bank 2 (y mod 4) + column mod 2
  function automatic logic [15:0] texel(input int x, input int y);
    int column;
    int bank;
    int addr;
    column = x / 2;
    bank = 2 * (y % 4) + column % 2;
    addr = 32 * (y / 4) + column / 2;
    return shadow_mem[512 * bank + addr][16 * (x % 2) +: 16];
  endfunction

  task automatic footprint_texels(input logic [51:0] footprint, input logic [1:0] mask, output logic [127:0] texels);
    logic [25:0]  pipe;
    int x0;
    int x1;
    int y0;
    int y1;
    texels = {rand32(), rand32(), rand32(), rand32()};
    for (int p = 0; p < 2; p++)
      if (mask[p]) begin
        pipe = footprint[26 * p +: 26];
        x0 = int'(pipe[6:0]);
        x1 = int'(pipe[13:7]);
        y0 = int'(pipe[19:14]);
        y1 = int'(pipe[25:20]);
        if (x0 > 127 || x1 > 127 || y0 > 63 || y1 > 63 || (x1 != x0 && x1 != x0 + 1) || (y1 != y0 && y1 != y0 + 1))
          fail($sformatf("pipe %0d footprint not adjacent texels in the map: (%0d, %0d) to (%0d, %0d)", p, x0, y0,
                         x1, y1));
        texels[64 * p +: 64] = {texel(x1 % 128, y1 % 64), texel(x0 % 128, y1 % 64), texel(x1 % 128, y0 % 64),
                                texel(x0 % 128, y0 % 64)};
      end
  endtask

  function automatic bit decide_grant();
    bit grant;
    if (deny_alternate)
      grant = decisions < 9 ? 1'b0 : decisions[0];
    else
      grant = !chance(deny_percent);
    decisions++;
    return grant;
  endfunction

  // Arbitrate the oldest waiting request in the cycle that ends at this edge
  task automatic arbitrate();
    bit grant;
    if (lookup_next >= presentations || ready_cycle[lookup_next] > cycle || cycle < retry_cycle)
      return;
    grant = decide_grant();
    if (grant) begin
      grant_cycle[lookup_next] = cycle + 1;
      grant_slot[(cycle + 1) % SLOTS] = 1'b1;
      texel_set[(cycle + 4) % SLOTS] = 1'b1;
      footprint_texels(lookup_mem[lookup_next][51:0], lookup_mem[lookup_next][53:52],
                       texel_slot[(cycle + 4) % SLOTS]);
      lookup_next++;
    end else begin
      denials++;
      if (!lookup_open)
        closed_denials++;
      retry_cycle = cycle + 2;
    end
  endtask

  // A request is presented in order, with lookups open, and only while the
  // lane holds a credit: at most four presented through this cycle beyond
  // the grants that reached the lane two cycles before.
  task automatic lookup_presented(input logic [1:0] mask, input logic [51:0] footprint);
    if (!open_before)
      fail("lookup presented after a cycle with lookup_open low");
    if (mask == 2'b00)
      fail("lookup presented with an empty mask");
    if (presentations >= lookup_total) begin
      fail($sformatf("more lookups than the %0d expected", lookup_total));
      return;
    end
    if ({mask, footprint} !== lookup_mem[presentations])
      fail($sformatf("lookup %0d: mask %b footprint %013x, expected mask %b footprint %013x", presentations, mask,
                     footprint, lookup_mem[presentations][53:52], lookup_mem[presentations][51:0]));
    while (confirmed < lookup_next && grant_cycle[confirmed] <= cycle - 2)
      confirmed++;
    if (presentations + 1 - confirmed > 4)
      fail($sformatf("lookup %0d presented with %0d requests not yet granted to the lane", presentations,
                     presentations - confirmed));
    if (presentations + 1 - lookup_next > most_waiting)
      most_waiting = presentations + 1 - lookup_next;
    ready_cycle[presentations] = cycle + 1;
    presentations++;
  endtask

  // ---------------------------------------------------------------------
  // Hub: depth requests, forwarding and writes

  // words by pass and bank: shadow banks 0 and 1 of the lane, then its camera bank
  logic [31:0] memory [4][512];
  logic [31:0] final_memory [4][512];
  int          request_cycle [MAX_REQUESTS];
  logic        request_bank [MAX_REQUESTS];
  logic [8:0]  request_addr [MAX_REQUESTS];
  logic [1:0]  request_mask [MAX_REQUESTS];
  logic [31:0] request_new [MAX_REQUESTS];
  logic [31:0] request_old [MAX_REQUESTS];
  int          request_pass [MAX_REQUESTS];
  int          request_total = 0;
  int          depth_index = 0;
  int          expected_pass [MAX_REQUESTS];
  int          packed_requests = 0;
  int          read_index = 0;
  int          check_index = 0;
  int          last_depth_cycle = -1;
  int          write_land_cycle [MAX_REQUESTS];
  int          write_bank [MAX_REQUESTS];
  logic [8:0]  write_addr [MAX_REQUESTS];
  logic [1:0]  write_mask [MAX_REQUESTS];
  logic [31:0] write_data [MAX_REQUESTS];
  int          write_total = 0;
  int          write_landed = 0;
  int          eop_count = 0;
  logic        eop_last = 1'b0;

  function automatic int current_pass();
    if (eop_count < marker_total)
      return marker_pass[eop_count];
    return marker_pass[marker_total - 1];
  endfunction

  function automatic logic [31:0] cleared_word(input int pass);
    return pass == 0 ? 32'hFFFFFFFF : 32'hFFF0FFF0;
  endfunction

  // a half passes the depth test when its depth is strictly smaller
  function automatic bit nearer(input int pass, input logic [15:0] candidate, input logic [15:0] stored);
    if (pass == 0)
      return candidate < stored;
    return candidate[15:4] < stored[15:4];
  endfunction

  // Land the writes whose SRAM edge is at or before the given cycle. A
  // write that lands at the edge where a read samples is seen by the read.
  task automatic land_writes(input int upto);
    while (write_landed < write_total && write_land_cycle[write_landed] <= upto) begin
      for (int h = 0; h < 2; h++)
        if (write_mask[write_landed][h])
          memory[write_bank[write_landed]][write_addr[write_landed]][16 * h +: 16] =
            write_data[write_landed][16 * h +: 16];
      write_landed++;
    end
  endtask

  // The old word that the hub returns: the SRAM as read in cycle 3, each
  // half lowered by this lane's masked requests of the eight cycles before.
  function automatic logic [31:0] forwarded_old(input int index);
    logic [31:0] word;
    int          c;
    int          first;
    int          pass;
    pass = request_pass[index];
    word = memory[2 * pass + int'(request_bank[index])][request_addr[index]];
    c = request_cycle[index];
    first = index;
    while (first > 0 && request_cycle[first - 1] >= c - 8)
      first--;
    for (int j = first; j < index; j++)
      if (request_bank[j] == request_bank[index] && request_addr[j] == request_addr[index]
          && request_pass[j] == pass)
        for (int h = 0; h < 2; h++)
          if (request_mask[j][h] && nearer(pass, request_new[j][16 * h +: 16], word[16 * h +: 16]))
            word[16 * h +: 16] = request_new[j][16 * h +: 16];
    return word;
  endfunction

  // A request matches the next expected one, or in pass 1 the next two
  // merged: the end of one triangle's run and the start of the next on the
  // same pair, each with its own pixel.
  function automatic bit request_is(input int index);
    return {dp_bank, dp_addr, dp_mask} === depth_mem[index][43:32]
        && (!dp_mask[0] || dp_new[15:0] === depth_mem[index][15:0])
        && (!dp_mask[1] || dp_new[31:16] === depth_mem[index][31:16]);
  endfunction

  function automatic bit request_is_packed(input int index);
    logic [1:0] first_mask;
    logic [1:0] second_mask;
    if (index + 1 >= depth_total)
      return 1'b0;
    first_mask = depth_mem[index][33:32];
    second_mask = depth_mem[index + 1][33:32];
    if (depth_mem[index][43:34] !== depth_mem[index + 1][43:34] || (first_mask & second_mask) != 2'b00)
      return 1'b0;
    if ({dp_bank, dp_addr} !== depth_mem[index][43:34] || dp_mask !== (first_mask | second_mask))
      return 1'b0;
    for (int h = 0; h < 2; h++)
      if (dp_new[16 * h +: 16] !== (first_mask[h] ? depth_mem[index][16 * h +: 16] : depth_mem[index + 1][16 * h +: 16]))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic depth_presented();
    int pass;
    pass = current_pass();
    if (depth_index >= depth_total) begin
      fail($sformatf("more depth requests than the %0d expected", depth_total));
      return;
    end
    if (pass == 1 && dp_bank !== 1'b0)
      fail("pass-2 depth request with dp_bank 1");
    if (dp_mask == 2'b00)
      fail("depth request with an empty mask");
    if (request_is(depth_index)) begin
      expected_pass[depth_index] = pass;
      depth_index++;
    end else if (pass == 0 && request_is_packed(depth_index)) begin
      expected_pass[depth_index] = pass;
      expected_pass[depth_index + 1] = pass;
      depth_index += 2;
      packed_requests++;
    end else begin
      fail($sformatf("depth request %0d: bank %0d address %0d mask %b new %08x, expected bank %0d address %0d mask %b new %08x",
                     depth_index, dp_bank, dp_addr, dp_mask, dp_new, depth_mem[depth_index][43],
                     depth_mem[depth_index][42:34], depth_mem[depth_index][33:32], depth_mem[depth_index][31:0]));
      depth_index++;
    end
    request_cycle[request_total] = cycle;
    request_bank[request_total] = dp_bank;
    request_addr[request_total] = dp_addr;
    request_mask[request_total] = dp_mask;
    request_new[request_total] = dp_new;
    request_pass[request_total] = pass;
    request_total++;
    last_depth_cycle = cycle;
  endtask

  // The write of request i comes in its cycle 8 with the halves that passed.
  task automatic check_write(input int index);
    logic [1:0] passed;
    int pass;
    pass = request_pass[index];
    passed = 2'b00;
    for (int h = 0; h < 2; h++)
      passed[h] = request_mask[index][h] && nearer(pass, request_new[index][16 * h +: 16],
                                                   request_old[index][16 * h +: 16]);
    if (!wr_valid) begin
      if (passed != 2'b00)
        fail($sformatf("depth request %0d: no write, expected mask %b", index, passed));
      return;
    end
    if (wr_bank !== request_bank[index] || wr_addr !== request_addr[index] || wr_mask !== passed
        || (passed[0] && wr_data[15:0] !== request_new[index][15:0])
        || (passed[1] && wr_data[31:16] !== request_new[index][31:16]))
      fail($sformatf("depth request %0d: write bank %0d address %0d mask %b data %08x, expected bank %0d address %0d mask %b data %08x",
                     index, wr_bank, wr_addr, wr_mask, wr_data, request_bank[index], request_addr[index], passed,
                     request_new[index]));
    write_land_cycle[write_total] = request_cycle[index] + 11;
    write_bank[write_total] = 2 * pass + int'(wr_bank);
    write_addr[write_total] = wr_addr;
    write_mask[write_total] = wr_mask;
    write_data[write_total] = wr_data;
    write_total++;
  endtask

  always @(posedge clk) begin
    int slot;

    if (rst_n) begin
      // the hub's arbitration, then the requests of this cycle
      arbitrate();
      if (lk_valid === 1'b1)
        lookup_presented(lk_mask, lk_footprint);
      if (dp_valid === 1'b1)
        depth_presented();

      // the read of a request samples the SRAM in its cycle 3
      while (read_index < request_total && request_cycle[read_index] + 3 <= cycle) begin
        land_writes(request_cycle[read_index] + 3);
        request_old[read_index] = forwarded_old(read_index);
        old_set[(request_cycle[read_index] + 5) % SLOTS] = 1'b1;
        old_slot[(request_cycle[read_index] + 5) % SLOTS] = request_old[read_index];
        read_index++;
      end

      // writes in cycle 8 of their request
      if (check_index < request_total && request_cycle[check_index] + 8 == cycle) begin
        check_write(check_index);
        check_index++;
      end else if (wr_valid === 1'b1)
        fail("write with no depth request eight cycles before");

      // end of pass
      if (lane_eop === 1'b1) begin
        if (eop_last)
          fail("lane_eop high for more than one cycle");
        else begin
          if (eop_count >= marker_total)
            fail("more lane_eop pulses than passes");
          else if (markers_moved <= eop_count || marker_cycle[eop_count] >= cycle)
            fail("lane_eop before its end-of-pass marker moved");
          if (last_depth_cycle >= cycle)
            fail("lane_eop in the cycle of a depth request");
          eop_count++;
        end
      end
      if (dp_valid === 1'b1 && eop_count > 0 && eop_count >= marker_total)
        fail("depth request after the last lane_eop");
      eop_last = lane_eop === 1'b1;
    end

    // drive the hub's side for the next cycle
    slot = (cycle + 1) % SLOTS;
    lk_grant <= grant_slot[slot];
    lk_texels <= texel_set[slot] ? texel_slot[slot] : {rand32(), rand32(), rand32(), rand32()};
    dp_old <= old_set[slot] ? old_slot[slot] : rand32();
    grant_slot[slot] = 1'b0;
    texel_set[slot] = 1'b0;
    old_set[slot] = 1'b0;
  end

  // Lookups open after a random delay, and in a two-pass case only after
  // the pass-1 barrier: every eop seen and 11 cycles without requests.
  // Once open, the gaps run closes them for 1 to 8 cycles at random.
  always @(posedge clk) begin
    open_before <= lookup_open;
    if (!rst_n)
      lookup_open <= 1'b0;
    else if (!lookup_open && open_cycle >= 0 && cycle >= open_cycle && cycle >= closed_until)
      lookup_open <= 1'b1;
    else if (lookup_open && close_percent > 0 && chance(close_percent)) begin
      lookup_open <= 1'b0;
      closed_until = cycle + rand_range(1, 8);
    end
  end

  // ---------------------------------------------------------------------
  // Main

  task automatic clear_memory(output logic [31:0] words [4][512]);
    for (int b = 0; b < 4; b++)
      for (int a = 0; a < 512; a++)
        words[b][a] = cleared_word(b / 2);
  endtask

  // Apply the expected requests one at a time in stream order.
  task automatic expected_final();
    int bank;
    logic [31:0] word;
    clear_memory(final_memory);
    for (int b = 0; b < 2; b++)
      for (int a = 0; a < 512; a++)
        final_memory[b][a] = shadow_mem[512 * (2 * lane_id + b) + a];
    for (int i = 0; i < depth_total && i < depth_index; i++) begin
      bank = 2 * expected_pass[i] + int'(depth_mem[i][43]);
      word = final_memory[bank][depth_mem[i][42:34]];
      for (int h = 0; h < 2; h++)
        if (depth_mem[i][32 + h] && nearer(expected_pass[i], depth_mem[i][16 * h +: 16], word[16 * h +: 16]))
          word[16 * h +: 16] = depth_mem[i][16 * h +: 16];
      final_memory[bank][depth_mem[i][42:34]] = word;
    end
  endtask

  task automatic check_final_memory();
    int wrong;
    wrong = 0;
    expected_final();
    for (int b = 0; b < 4; b++)
      for (int a = 0; a < 512; a++)
        if (memory[b][a] !== final_memory[b][a]) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("bank %0d address %0d holds %08x after the pass, in-order execution gives %08x", b, a,
                           memory[b][a], final_memory[b][a]));
        end
    if (wrong > 0)
      fail($sformatf("%0d memory words differ from in-order execution", wrong));
  endtask

  initial begin
    int waited;
    int quiet;
    string folder;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    rng = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (rng == 0)
      rng = 1;
    foreach (grant_slot[i]) begin
      grant_slot[i] = 1'b0;
      texel_set[i] = 1'b0;
      old_set[i] = 1'b0;
    end

    case (test_name)
      "pass1": begin
        folder = "lane_pass1";
        gap_percent = 20;
      end
      "pass2": begin
        folder = "lane_pass2";
        deny_percent = 25;
      end
      "alternate": begin
        folder = "lane_pass2";
        deny_alternate = 1'b1;
      end
      "stalls": begin
        folder = "lane_pass2";
        gap_percent = 70;
        deny_percent = 50;
      end
      "gaps": begin
        folder = "lane_pass2";
        deny_percent = 40;
        close_percent = 8;
      end
      "corners1": begin
        folder = "lane_corners1";
      end
      "corners2": begin
        folder = "lane_corners2";
        deny_percent = 25;
      end
      "clamps1": begin
        folder = "lane_clamps1";
      end
      "clamps2": begin
        folder = "lane_clamps2";
        deny_percent = 25;
      end
      "rate": begin
        folder = "lane_rate";
        gap_percent = 0;
        full_rate = 1'b1;
      end
      default: begin
        folder = "lane_pass2";
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    if (case_name != "")
      folder = case_name;
    $display("%s: seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        repeat (watchdog_cycles) @(posedge clk);
        fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
        finish_run();
      end
    join_none

    load_case(folder);
    clear_memory(memory);

    // the lane's own shadow banks start from the case's map
    for (int b = 0; b < 2; b++)
      for (int a = 0; a < 512; a++)
        memory[b][a] = shadow_mem[512 * (2 * lane_id + b) + a];

    // reset, then open lookups for pass 2 when the barrier allows
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    if (marker_pass[0] == 1)
      open_cycle = full_rate ? cycle : cycle + rand_range(10, 60);
    else if (marker_total > 1) begin
      while (eop_count < 1)
        @(posedge clk);
      quiet = 0;
      while (quiet < 11) begin
        @(posedge clk);
        quiet = (dp_valid === 1'b1 || wr_valid === 1'b1) ? 0 : quiet + 1;
      end
      open_cycle = cycle + rand_range(1, 30);
    end

    // wait for every pass to end and its writes to land
    waited = 0;
    while (eop_count < marker_total || check_index < request_total || write_landed < write_total) begin
      @(posedge clk);
      land_writes(cycle);
      waited++;
      if (waited > watchdog_cycles)
        break;
    end
    repeat (20) @(posedge clk);
    land_writes(cycle);

    if (beat_index != beat_total)
      fail($sformatf("the lane took %0d of %0d broadcast beats", beat_index, beat_total));
    if (depth_index != depth_total)
      fail($sformatf("%0d of %0d depth requests seen", depth_index, depth_total));
    if (lookup_next != lookup_total)
      fail($sformatf("%0d of %0d lookups granted in order", lookup_next, lookup_total));
    if (eop_count != marker_total)
      fail($sformatf("%0d lane_eop pulses for %0d passes", eop_count, marker_total));
    check_final_memory();
    note($sformatf("%0d lookups presented, %0d denials, at most %0d waiting; %0d depth requests, %0d of them packed, %0d writes",
                   presentations, denials, most_waiting, request_total, packed_requests, write_total));
    if (deny_alternate && denials < 9)
      fail("the alternate run denied fewer than nine requests");
    if (close_percent > 0) begin
      note($sformatf("%0d denials while lookups were closed", closed_denials));
      if (closed_denials < 5)
        fail("the gaps run closed lookups during fewer than five denials");
    end
    if (full_rate && rate_stalls > 0)
      fail($sformatf("the lane held back %0d beats in the full-rate run", rate_stalls));
    finish_run();
  end

endmodule
