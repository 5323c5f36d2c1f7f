// Lane unit testbench: broadcast source and hub model

module tb_lane;
  import smr_pkg::*;

  localparam int MAX_BEATS    = 4096;
  localparam int MAX_REQUESTS = 16384;
  localparam int HISTORY      = 32;
  localparam int CAMERA_BANK  = 8;

  logic                        clk;
  logic                        rst_n;
  logic                        scan_en;
  logic [LANE_SCAN_CHAINS-1:0] scan_in;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;
  logic [1:0]                  lane_id;
  logic [15:0]                 cfg_bias;
  logic [30:0]                 cfg_q_min;
  logic [30:0]                 cfg_q_max;
  logic                        bcast_valid;
  logic [1:0]                  bcast_kind;
  logic [383:0]                bcast_data;
  logic                        bcast_ready;
  logic                        lookup_open;
  logic                        lk_valid;
  logic [LK_MASK_WIDTH-1:0]    lk_mask;
  logic [LK_FOOT_WIDTH-1:0]    lk_footprint;
  logic                        lk_grant;
  logic [LK_TEXELS_WIDTH-1:0]  lk_texels;
  logic                        dp_valid;
  logic                        dp_bank;
  logic [8:0]                  dp_addr;
  logic [1:0]                  dp_mask;
  logic [31:0]                 dp_new;
  logic [31:0]                 dp_old;
  logic                        wr_valid;
  logic                        wr_bank;
  logic [8:0]                  wr_addr;
  logic [1:0]                  wr_mask;
  logic [31:0]                 wr_data;
  logic                        lane_eop;

  smr_lane dut (.*);

  // Case files
  logic [387:0] beats       [MAX_BEATS];
  logic [43:0]  expected_dp [MAX_REQUESTS];
  logic [55:0]  expected_lk [MAX_REQUESTS];
  logic [31:0]  shadow      [4096];
  logic [31:0]  info        [8];

  // Hub memory with the write schedule, and the in-order reference memory
  logic [31:0]  hub_memory [9][512];
  logic [31:0]  ref_memory [9][512];

  // Per-cycle records, kept for HISTORY cycles
  logic         grant_at          [HISTORY];
  logic [127:0] texels_at         [HISTORY];
  logic         request_valid     [HISTORY];
  logic [3:0]   request_bank      [HISTORY];
  logic [8:0]   request_addr      [HISTORY];
  logic [1:0]   request_mask      [HISTORY];
  logic [31:0]  request_new       [HISTORY];
  logic [1:0]   request_expect_wr [HISTORY];
  logic [31:0]  request_read      [HISTORY];
  logic         land_valid        [HISTORY];
  logic [3:0]   land_bank         [HISTORY];
  logic [8:0]   land_addr         [HISTORY];
  logic [1:0]   land_mask         [HISTORY];
  logic [31:0]  land_data         [HISTORY];

  int  beat_count;
  int  dp_count;
  int  lk_count;
  int  pass1_count;
  int  marker_count;
  int  marker_pass [16];
  int  beat_index;
  int  dp_index;
  int  lk_index;
  int  eop_count;
  int  errors;
  int  cycle;
  int  deny_percent;
  int  gap_percent;
  int  timeout;
  int  eop_limit;
  int  lk_granted;
  int  lk_confirmed;
  int  lk_ready   [MAX_REQUESTS];
  int  lk_grant_cycle [MAX_REQUESTS];
  logic [LK_MASK_WIDTH+LK_FOOT_WIDTH-1:0] lk_request [MAX_REQUESTS];
  int  retry_cycle;
  int  decisions;
  int  streak;
  int  denials;
  int  packed_requests;
  int  open_cycle;
  int  first_dp [3];
  int  last_dp  [3];
  int  pass_pairs [3];
  logic has_pass1;
  logic moved;
  string folder;

  function automatic int ring(input int c);
    return c % HISTORY;
  endfunction

  function automatic logic [15:0] texel(input int x, input int y);
    int bank;
    int address;
    bank    = 2 * (y % 4) + ((x >> 1) % 2);
    address = 32 * (y >> 2) + (x >> 2);
    return shadow[bank * 512 + address][16 * (x % 2) +: 16];
  endfunction

  function automatic logic [63:0] texels_of(input logic [25:0] footprint);
    int x0;
    int x1;
    int y0;
    int y1;
    x0 = footprint[6:0];
    x1 = footprint[13:7];
    y0 = footprint[19:14];
    y1 = footprint[25:20];
    return {texel(x1, y1), texel(x0, y1), texel(x1, y0), texel(x0, y0)};
  endfunction

  // Split pair requests and lookups into one per pixel, in pixel order
  task automatic split_pixels();
    logic [43:0] requests [$];
    logic [55:0] lookups [$];
    int          split_pass1;
    split_pass1 = 0;
    for (int i = 0; i < dp_count; i++) begin
      for (int h = 0; h < 2; h++) begin
        if (expected_dp[i][32 + h]) begin
          logic [43:0] single;
          single = expected_dp[i];
          single[33:32] = 2'b01 << h;
          single[31:0]  = expected_dp[i][31:0] & (h == 0 ? 32'h0000ffff : 32'hffff0000);
          requests.push_back(single);
          if (i < pass1_count)
            split_pass1++;
        end
      end
    end
    for (int i = 0; i < lk_count; i++)
      for (int h = 0; h < 2; h++)
        if (expected_lk[i][52 + h])
          lookups.push_back({29'd0, 1'b1, expected_lk[i][26*h +: 26]});
    dp_count    = requests.size();
    lk_count    = lookups.size();
    pass1_count = split_pass1;
    for (int i = 0; i < dp_count; i++)
      expected_dp[i] = requests[i];
    for (int i = 0; i < lk_count; i++)
      expected_lk[i] = lookups[i];
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("tb_lane: ERROR cycle %0d: %s", cycle, message);
  endtask

  // Read the case
  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $error("tb_lane: no +case=FOLDER given");
      $finish;
    end
    if (!$value$plusargs("deny=%d", deny_percent))
      deny_percent = 15;
    if (!$value$plusargs("gap=%d", gap_percent))
      gap_percent = 10;
    if (!$value$plusargs("timeout=%d", timeout))
      timeout = 200000;
    if (!$value$plusargs("eop_limit=%d", eop_limit))
      eop_limit = 0;

    for (int i = 0; i < 8; i++)
      info[i] = '1;
    $readmemh({folder, "/info.hex"}, info);
    $readmemh({folder, "/bcast.hex"}, beats);
    $readmemh({folder, "/shadow.hex"}, shadow);
    beat_count = info[0];
    dp_count   = info[1];
    lk_count   = info[2];
    if (beat_count <= 0 || info[0] === 'x) begin
      $error("tb_lane: no beats in %s", folder);
      $finish;
    end
    if (dp_count > 0)
      $readmemh({folder, "/expected_dp.hex"}, expected_dp);
    if (lk_count > 0)
      $readmemh({folder, "/expected_lk.hex"}, expected_lk);

    marker_count = 0;
    has_pass1 = 1'b0;
    for (int i = 0; i < beat_count; i++) begin
      if (beats[i][385:384] == 2'd3) begin
        marker_pass[marker_count] = beats[i][0] + 1;
        marker_count++;
      end
      if (beats[i][385:384] == 2'd0)
        has_pass1 = 1'b1;
    end
    if (info[7] != '1)
      pass1_count = info[7];
    else
      pass1_count = has_pass1 ? dp_count : 0;

    // One pipe takes a pair as one pixel after the other
    if (PIPES_PER_LANE == 1)
      split_pixels();
    $display("tb_lane: %s lane %0d, %0d beats, %0d depth requests (%0d in pass 1), %0d lookups, deny %0d%%, gap %0d%%",
             folder, info[3], beat_count, dp_count, pass1_count, lk_count, deny_percent, gap_percent);
  end

  // Clock and reset
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    rst_n       = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    bcast_valid = 1'b0;
    bcast_kind  = '0;
    bcast_data  = '0;
    lookup_open = 1'b0;
    lk_grant    = 1'b0;
    lk_texels   = '0;
    dp_old      = '0;
    #1;
    lane_id   = info[3][1:0];
    cfg_bias  = info[4][15:0];
    cfg_q_min = info[5][30:0];
    cfg_q_max = info[6][30:0];
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
  end

  // Hub, once a cycle at the falling edge
  initial begin
    for (int b = 0; b < 9; b++) begin
      for (int a = 0; a < 512; a++) begin
        hub_memory[b][a] = (b == CAMERA_BANK) ? 32'hfff0fff0 : 32'hffffffff;
        ref_memory[b][a] = hub_memory[b][a];
      end
    end
    for (int i = 0; i < HISTORY; i++) begin
      grant_at[i]      = 1'b0;
      request_valid[i] = 1'b0;
      land_valid[i]    = 1'b0;
    end
    beat_index      = 0;
    moved           = 1'b0;
    dp_index        = 0;
    lk_index        = 0;
    eop_count       = 0;
    errors          = 0;
    lk_granted      = 0;
    lk_confirmed    = 0;
    retry_cycle     = 0;
    decisions       = 0;
    streak          = 0;
    denials         = 0;
    packed_requests = 0;
    open_cycle      = -1;
    first_dp        = '{-1, -1, -1};
    last_dp         = '{-1, -1, -1};
    pass_pairs      = '{0, 0, 0};

    @(posedge rst_n);
    cycle = 100;
    if (!has_pass1)
      open_cycle = cycle + 40;

    forever begin
      @(negedge clk);
      cycle++;

      // Broadcast beats: hold a beat until it is taken
      if (moved) begin
        beat_index++;
        bcast_valid = 1'b0;
      end
      if (beat_index < beat_count) begin
        if (!bcast_valid)
          bcast_valid = ($urandom_range(0, 99) >= gap_percent);
        bcast_kind = beats[beat_index][385:384];
        bcast_data = beats[beat_index][383:0];
      end else begin
        bcast_valid = 1'b0;
      end

      // Lookups open after the pass-1 barrier and close after pass 2
      if (open_cycle >= 0 && cycle >= open_cycle)
        lookup_open = 1'b1;

      // Hub arbitration of this cycle: the oldest request presented in an
      // earlier cycle, two cycles after its last denial
      grant_at[ring(cycle + 1)]  = 1'b0;
      texels_at[ring(cycle + 4)] = {$urandom, $urandom, $urandom, $urandom};
      if (lk_granted < lk_index && lk_ready[lk_granted] <= cycle && cycle >= retry_cycle) begin
        decisions++;
        if (decisions == 20)
          streak = 9;
        if (streak > 0 || $urandom_range(0, 99) < deny_percent) begin
          if (streak > 0)
            streak--;
          denials++;
          retry_cycle = cycle + 2;
        end else begin
          grant_at[ring(cycle + 1)] = 1'b1;
          for (int p = 0; p < PIPES_PER_LANE; p++)
            if (lk_request[lk_granted][LK_FOOT_WIDTH + p])
              texels_at[ring(cycle + 4)][64*p +: 64] = texels_of(lk_request[lk_granted][26*p +: 26]);
          lk_grant_cycle[lk_granted] = cycle + 1;
          lk_granted++;
        end
      end

      // Lookup presented in this cycle: in order, and only with a credit
      if (lk_valid) begin
        while (lk_confirmed < lk_granted && lk_grant_cycle[lk_confirmed] <= cycle - 2)
          lk_confirmed++;
        if (lk_index >= lk_count)
          fail("more lookups than expected");
        else if (56'({lk_mask, lk_footprint}) !== expected_lk[lk_index])
          fail($sformatf("lookup %0d is %h, expected %h", lk_index, {lk_mask, lk_footprint},
                         expected_lk[lk_index]));
        if (lk_index + 1 - lk_confirmed > LK_CREDITS)
          fail($sformatf("lookup %0d presented with %0d not yet granted to the lane", lk_index,
                         lk_index - lk_confirmed));
        lk_request[lk_index] = {lk_mask, lk_footprint};
        lk_ready[lk_index]   = cycle + 1;
        lk_index++;
      end

      // Grant of the arbitration one cycle before, texels four cycles after it
      lk_grant  = grant_at[ring(cycle)];
      lk_texels = texels_at[ring(cycle)];

      // Depth request presented in this cycle, against the in-order reference
      request_valid[ring(cycle)] = dp_valid;
      if (dp_valid) begin
        logic [3:0]  bank;
        logic        pass2;
        logic [31:0] word;
        logic [1:0]  passed;
        pass2 = (dp_index >= pass1_count);
        bank  = pass2 ? 4'(CAMERA_BANK) : 4'(2 * lane_id + dp_bank);
        // In pass 1 a request may merge the next two: the end of one
        // triangle's run and the start of the next, each with its own pixel
        if (dp_index >= dp_count)
          fail("more depth requests than expected");
        else if ({dp_bank, dp_addr, dp_mask, dp_new} === expected_dp[dp_index])
          ;
        else if (!pass2 && dp_index + 1 < pass1_count && dp_mask == 2'b11
                 && expected_dp[dp_index][43:34] == {dp_bank, dp_addr}
                 && expected_dp[dp_index + 1][43:34] == {dp_bank, dp_addr}
                 && (expected_dp[dp_index][33:32] ^ expected_dp[dp_index + 1][33:32]) == 2'b11
                 && dp_new == (expected_dp[dp_index][31:0] | expected_dp[dp_index + 1][31:0])) begin
          packed_requests++;
          dp_index++;
        end else
          fail($sformatf("depth request %0d is %h, expected %h", dp_index,
                         {dp_bank, dp_addr, dp_mask, dp_new}, expected_dp[dp_index]));
        word   = ref_memory[bank][dp_addr];
        passed = 2'b00;
        for (int h = 0; h < 2; h++) begin
          if (dp_mask[h]) begin
            if (pass2 ? dp_new[16*h+4 +: 12] < word[16*h+4 +: 12] : dp_new[16*h +: 16] < word[16*h +: 16]) begin
              passed[h] = 1'b1;
              word[16*h +: 16] = dp_new[16*h +: 16];
            end
          end
        end
        ref_memory[bank][dp_addr] = word;
        request_bank[ring(cycle)]      = bank;
        request_addr[ring(cycle)]      = dp_addr;
        request_mask[ring(cycle)]      = dp_mask;
        request_new[ring(cycle)]       = dp_new;
        request_expect_wr[ring(cycle)] = passed;
        if (first_dp[pass2 ? 2 : 1] < 0)
          first_dp[pass2 ? 2 : 1] = cycle;
        last_dp[pass2 ? 2 : 1] = cycle;
        pass_pairs[pass2 ? 2 : 1]++;
        dp_index++;
      end

      // Write of cycle 8 against the reference outcome
      if (request_valid[ring(cycle - 8)]) begin
        int r;
        r = ring(cycle - 8);
        if (wr_valid !== |request_expect_wr[r] || (wr_valid && wr_mask !== request_expect_wr[r]))
          fail($sformatf("write mask %b (valid %b), expected %b", wr_mask, wr_valid, request_expect_wr[r]));
        if (wr_valid) begin
          if (wr_addr !== request_addr[r] || 4'(CAMERA_BANK) != request_bank[r] && 4'(2 * lane_id + wr_bank) !== request_bank[r])
            fail("write address or bank differs from its request");
          for (int h = 0; h < 2; h++)
            if (wr_mask[h] && wr_data[16*h +: 16] !== request_new[r][16*h +: 16])
              fail("write data differs from the request");
        end
      end else if (wr_valid) begin
        fail("write without a request eight cycles before");
      end
      land_valid[ring(cycle + 3)] = wr_valid;
      if (wr_valid) begin
        land_bank[ring(cycle + 3)] = request_bank[ring(cycle - 8)];
        land_addr[ring(cycle + 3)] = wr_addr;
        land_mask[ring(cycle + 3)] = wr_mask;
        land_data[ring(cycle + 3)] = wr_data;
      end

      // SRAM edge: writes land before the read of the same edge
      if (land_valid[ring(cycle)]) begin
        int b;
        b = land_bank[ring(cycle)];
        for (int h = 0; h < 2; h++)
          if (land_mask[ring(cycle)][h])
            hub_memory[b][land_addr[ring(cycle)]][16*h +: 16] = land_data[ring(cycle)][16*h +: 16];
        land_valid[ring(cycle)] = 1'b0;
      end
      if (request_valid[ring(cycle - 3)])
        request_read[ring(cycle - 3)] = hub_memory[request_bank[ring(cycle - 3)]][request_addr[ring(cycle - 3)]];

      // Stored word of cycle 5, forwarded from the eight requests before
      if (request_valid[ring(cycle - 5)]) begin
        int r;
        logic [31:0] word;
        r    = ring(cycle - 5);
        word = request_read[r];
        for (int k = 1; k <= 8; k++) begin
          int o;
          o = ring(cycle - 5 - k);
          if (request_valid[o] && request_bank[o] == request_bank[r] && request_addr[o] == request_addr[r])
            for (int h = 0; h < 2; h++)
              if (request_mask[o][h] && request_new[o][16*h +: 16] < word[16*h +: 16])
                word[16*h +: 16] = request_new[o][16*h +: 16];
        end
        dp_old = word;
      end else begin
        dp_old = $urandom;
      end

      // End of pass
      if (lane_eop) begin
        int expected;
        if (eop_count >= marker_count) begin
          fail("more end-of-pass markers than passes");
        end else begin
          expected = (marker_pass[eop_count] == 1) ? pass1_count : dp_count;
          if (dp_index != expected || dp_valid)
            fail($sformatf("end of pass %0d after %0d depth requests, expected %0d before it",
                           marker_pass[eop_count], dp_index, expected));
          $display("tb_lane: end of pass %0d at cycle %0d", marker_pass[eop_count], cycle);
          if (eop_limit > 0 && cycle > eop_limit)
            fail($sformatf("end of pass %0d after cycle %0d", marker_pass[eop_count], eop_limit));
          if (marker_pass[eop_count] == 1)
            open_cycle = cycle + 12;
          else
            lookup_open = 1'b0;
        end
        eop_count++;
      end

      // Beat handshake at the coming edge
      moved = bcast_valid && bcast_ready;

      if (eop_count == marker_count && beat_index + (moved ? 1 : 0) == beat_count && cycle > last_dp[1] + 20
          && cycle > last_dp[2] + 20)
        break;
      if (cycle > timeout) begin
        fail($sformatf("time-out: %0d of %0d beats, %0d of %0d depth requests, %0d of %0d lookups, %0d markers",
                       beat_index, beat_count, dp_index, dp_count, lk_index, lk_count, eop_count));
        break;
      end
    end

    // Totals and the memories
    if (dp_index != dp_count)
      fail($sformatf("%0d of %0d depth requests seen", dp_index, dp_count));
    if (lk_index != lk_count)
      fail($sformatf("%0d of %0d lookups seen", lk_index, lk_count));
    if (lk_granted != lk_index)
      fail($sformatf("%0d of %0d lookups granted", lk_granted, lk_index));
    for (int b = 0; b < 9; b++)
      for (int a = 0; a < 512; a++)
        if (hub_memory[b][a] !== ref_memory[b][a])
          fail($sformatf("bank %0d word %0d is %h, in order it is %h", b, a, hub_memory[b][a], ref_memory[b][a]));
    for (int p = 1; p <= 2; p++)
      if (pass_pairs[p] > 0)
        $display("tb_lane: pass %0d: %0d pairs in %0d cycles from the first depth request to the last",
                 p, pass_pairs[p], last_dp[p] - first_dp[p] + 1);
    $display("tb_lane: %0d lookups, %0d denials; %0d depth requests packed", lk_index, denials, packed_requests);
    if (errors != 0)
      $error("tb_lane: FAIL, %0d errors", errors);
    else
      $display("tb_lane: PASS");
    $finish;
  end

endmodule
