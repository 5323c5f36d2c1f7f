// Shadow lookup latency bench

`timescale 1ns / 1ps

module latency_tb;
  import smr_pkg::*;

  // Clock, reset and cycle count (the index of the last rising edge)
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Hub, connected by name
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
  logic [3:0]   lk_valid;
  logic [7:0]   lk_mask;
  logic [207:0] lk_footprint;
  logic [3:0]   lk_grant;
  logic [511:0] lk_texels;
  logic [3:0]   dp_valid;
  logic [3:0]   dp_bank;
  logic [35:0]  dp_addr;
  logic [7:0]   dp_mask;
  logic [127:0] dp_new;
  logic [127:0] dp_old;
  logic [3:0]   wr_valid;
  logic [3:0]   wr_bank;
  logic [35:0]  wr_addr;
  logic [7:0]   wr_mask;
  logic [127:0] wr_data;
  logic [3:0]   lane_eop;
  logic         tile_valid;
  logic [63:0]  tile_data;
  logic         tile_last;
  logic         tile_ready = 1'b1;

  smr_hub u_hub (.*);

  // Offer the broadcast to all four lanes or to none, as the top does
  logic             bcast_valid = 1'b0;
  logic [1:0]       bcast_kind = '0;
  logic [383:0]     bcast_data = '0;
  logic [LANES-1:0] bcast_ready;

  // Measurements per lane and bank at the compare input and the lane input register
  int samples       [LANES][SHADOW_BANKS];
  int compare_first [LANES][SHADOW_BANKS];
  int compare_last  [LANES][SHADOW_BANKS];
  int input_first   [LANES][SHADOW_BANKS];
  int input_last    [LANES][SHADOW_BANKS];
  int lost          [LANES][SHADOW_BANKS];
  int errors = 0;
  int epoch = 0;
  int probe = 0;
  int compares [LANES];
  int requests [LANES];

  function automatic void fail(input string what);
    errors++;
    if (errors <= 30)
      $display("latency: ERROR at cycle %0d: %s", cycle, what);
  endfunction

  // Word of texel slot k of a footprint, and the tag that the bench stores there
  function automatic void texel_place(input logic [25:0] footprint, input int slot,
                                      output int bank, output int address, output int half);
    int x;
    int y;
    x = (slot % 2 == 0) ? int'(footprint[6:0]) : int'(footprint[13:7]);
    y = (slot / 2 == 0) ? int'(footprint[19:14]) : int'(footprint[25:20]);
    bank = 2 * (y % 4) + (x / 2) % 2;
    address = 32 * (y / 4) + x / 4;
    half = x % 2;
  endfunction

  function automatic logic [15:0] tag(input int tag_epoch, input int bank, input int address, input int half);
    return {3'(tag_epoch), 3'(bank), 9'(address), 1'(half)};
  endfunction

  function automatic string tag_text(input logic [15:0] value);
    return $sformatf("epoch %0d bank %0d address %0d half %0d", value[15:13], value[12:10], value[9:1], value[0]);
  endfunction

  function automatic void note(input int lane, input int bank, input int compare_cycles, input int input_cycles);
    if (samples[lane][bank] == 0) begin
      compare_first[lane][bank] = compare_cycles;
      compare_last[lane][bank] = compare_cycles;
      input_first[lane][bank] = input_cycles;
      input_last[lane][bank] = input_cycles;
    end
    samples[lane][bank]++;
    if (compare_cycles < compare_first[lane][bank]) compare_first[lane][bank] = compare_cycles;
    if (compare_cycles > compare_last[lane][bank]) compare_last[lane][bank] = compare_cycles;
    if (input_cycles < input_first[lane][bank]) input_first[lane][bank] = input_cycles;
    if (input_cycles > input_last[lane][bank]) input_last[lane][bank] = input_cycles;
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    smr_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .scan_in      ('0),
      .scan_out     (),
      .lane_id      (2'(l)),
      .cfg_bias     (16'h0020),
      .cfg_q_min    (31'd1),
      .cfg_q_max    (31'h4000_0000),
      .bcast_valid  (bcast_valid && (&bcast_ready)),
      .bcast_kind   (bcast_kind),
      .bcast_data   (bcast_data),
      .bcast_ready  (bcast_ready[l]),
      .lookup_open  (lookup_open[l]),
      .lk_valid     (lk_valid[l]),
      .lk_mask      (lk_mask[2*l +: 2]),
      .lk_footprint (lk_footprint[52*l +: 52]),
      .lk_grant     (lk_grant[l]),
      .lk_texels    (lk_texels[128*l +: 128]),
      .dp_valid     (dp_valid[l]),
      .dp_bank      (dp_bank[l]),
      .dp_addr      (dp_addr[9*l +: 9]),
      .dp_mask      (dp_mask[2*l +: 2]),
      .dp_new       (dp_new[32*l +: 32]),
      .dp_old       (dp_old[32*l +: 32]),
      .wr_valid     (wr_valid[l]),
      .wr_bank      (wr_bank[l]),
      .wr_addr      (wr_addr[9*l +: 9]),
      .wr_mask      (wr_mask[2*l +: 2]),
      .wr_data      (wr_data[32*l +: 32]),
      .lane_eop     (lane_eop[l])
    );

    // Count the loads of the request register and of the compare input
    // register at their own gated clocks. Edges in reset are left out,
    // because a clock gate's latch starts unknown.
    int request_edges = 0;
    int compare_edges = 0;
    int request_seen = 0;
    int compare_seen = 0;
    int log_probe = 0;

    initial retries = 0;

    always @(posedge u_lane.u_lookup.request_clk) if (rst_n) request_edges++;
    always @(posedge u_lane.u_lookup.compare_clk) if (rst_n) compare_edges++;

    // Every load of the request register in this probe, newest last. The
    // hub retries a denied request itself, two cycles after each denial, so
    // a request's cycle 0 is taken as two cycles before its grant: the load
    // of the lane's request register when the first arbitration grants it.
    int          request_at [$];
    logic [53:0] request_word [$];
    int          arrival [8];
    int          start_at;
    int          retries;

    // Registers are stable at the falling edge
    always @(negedge clk) begin
      logic [53:0]  word;
      logic [127:0] held;
      int           bank;
      int           address;
      int           half;
      bit           matched;

      // Start each probe with an empty log
      if (probe != log_probe) begin
        log_probe = probe;
        request_at.delete();
        request_word.delete();
      end

      if (request_edges != request_seen) begin
        request_seen = request_edges;
        request_at.push_back(cycle);
        request_word.push_back({u_lane.u_lookup.lk_request});
        requests[l]++;
        start_at = cycle;
        for (int k = 0; k < 8; k++)
          arrival[k] = -1;
      end
      if (u_lane.lk_grant === 1'b1 && request_at.size() > 0) begin
        if (cycle - 2 < request_at[$])
          fail($sformatf("lane %0d probe %0d: grant %0d cycles after the request", l, probe, cycle - request_at[$]));
        start_at = cycle - 2;
        retries += (start_at - request_at[$]) / 2;
      end

      // First arrival of each texel at the lane input register
      if (request_at.size() > 0) begin
        word = request_word[$];
        held = u_lane.u_lookup.texels_q;
        for (int k = 0; k < 8; k++) begin
          texel_place(word[26*(k/4) +: 26], k % 4, bank, address, half);
          if (word[52 + k/4] && arrival[k] < 0 && held[16*k +: 16] == tag(epoch, bank, address, half))
            arrival[k] = cycle - start_at;
        end
      end

      // A compare input load answers the newest request whose texels it holds
      if (compare_edges != compare_seen) begin
        compare_seen = compare_edges;
        compares[l]++;
        held = u_lane.u_lookup.compare_texels;
        matched = 1'b0;
        for (int r = request_at.size() - 1; r >= 0 && !matched; r--) begin
          word = request_word[r];
          matched = 1'b1;
          for (int k = 0; k < 8; k++) begin
            texel_place(word[26*(k/4) +: 26], k % 4, bank, address, half);
            if (word[52 + k/4] && held[16*k +: 16] != tag(epoch, bank, address, half))
              matched = 1'b0;
          end
          if (matched) begin
            for (int k = 0; k < 8; k++) begin
              if (word[52 + k/4]) begin
                texel_place(word[26*(k/4) +: 26], k % 4, bank, address, half);
                note(l, bank, cycle - (r == request_at.size() - 1 ? start_at : request_at[r]), arrival[k]);
              end
            end
          end
        end
        // Otherwise the newest request is the one answered. Every texel that
        // missed the load counts one cycle behind its arrival at the lane
        // input register.
        if (!matched && request_at.size() > 0) begin
          word = request_word[$];
          for (int k = 0; k < 8; k++) begin
            if (word[52 + k/4]) begin
              texel_place(word[26*(k/4) +: 26], k % 4, bank, address, half);
              if (held[16*k +: 16] == tag(epoch, bank, address, half)) begin
                note(l, bank, cycle - start_at, arrival[k]);
              end else begin
                fail($sformatf("lane %0d probe %0d: compare input slot %0d holds %s, the request wants %s",
                               l, probe, k, tag_text(held[16*k +: 16]), tag_text(tag(epoch, bank, address, half))));
                if (arrival[k] >= 0)
                  note(l, bank, arrival[k] + 1, arrival[k]);
                else
                  lost[l][bank]++;
              end
            end
          end
        end else if (!matched) begin
          fail($sformatf("lane %0d probe %0d: compare input loaded with no request", l, probe));
        end
      end
    end

  end

  // Tag every shadow word with its bank, address and the probe's epoch, so
  // the compare input shows where and when its data came from
  task automatic tag_memories();
    for (int a = 0; a < BANK_WORDS; a++) begin
      u_hub.u_shadow0.u_sram.u_macro.memory[a] = {tag(epoch, 0, a, 1), tag(epoch, 0, a, 0)};
      u_hub.u_shadow1.u_sram.u_macro.memory[a] = {tag(epoch, 1, a, 1), tag(epoch, 1, a, 0)};
      u_hub.u_shadow2.u_sram.u_macro.memory[a] = {tag(epoch, 2, a, 1), tag(epoch, 2, a, 0)};
      u_hub.u_shadow3.u_sram.u_macro.memory[a] = {tag(epoch, 3, a, 1), tag(epoch, 3, a, 0)};
      u_hub.u_shadow4.u_sram.u_macro.memory[a] = {tag(epoch, 4, a, 1), tag(epoch, 4, a, 0)};
      u_hub.u_shadow5.u_sram.u_macro.memory[a] = {tag(epoch, 5, a, 1), tag(epoch, 5, a, 0)};
      u_hub.u_shadow6.u_sram.u_macro.memory[a] = {tag(epoch, 6, a, 1), tag(epoch, 6, a, 0)};
      u_hub.u_shadow7.u_sram.u_macro.memory[a] = {tag(epoch, 7, a, 1), tag(epoch, 7, a, 0)};
    end
  endtask

  // Offer one beat until all four lanes take it. The bench drives and
  // samples at the falling edge, so no input changes at a rising edge.
  task automatic send_beat(input logic [1:0] kind, input logic [383:0] data);
    @(negedge clk);
    bcast_valid = 1'b1;
    bcast_kind = kind;
    bcast_data = data;
    while (!(&bcast_ready))
      @(negedge clk);
    @(negedge clk);
    bcast_valid = 1'b0;
  endtask

  // Plane value of a texel coordinate. The lane takes u = (uq * r) >> 16
  // with r = 65524 for q = 2^16, so the bench scales by 65536 / 65524.
  localparam int Q_PROBE = 1 << 16;

  function automatic logic [31:0] plane_of(input int texel_units);
    return 32'($rtoi($itor(texel_units) * 65536.0 / 65524.0) + 1);
  endfunction

  // Send one pixel pair to each lane (rows 0 to 3, columns 0 and 1), with
  // every fragment aimed at texel (x, y). Pipe 1 lies pipe_step texels right
  // of pipe 0, and lane l lies l * lane_step texels right of lane 0. Edges
  // and planes are flat, so all pixels are covered.
  task automatic send_probe(input int x, input int y, input int pipe_step, input int lane_step);
    logic [383:0] first;
    logic [383:0] second;

    first = '0;
    first[6:0] = 7'd0;
    first[13:7] = 7'd1;
    first[19:14] = 6'd0;
    first[25:20] = 6'd3;
    for (int i = 0; i < 3; i++)
      first[26 + 80*i +: 32] = 32'd1000;
    first[266 +: 32] = 32'(Q_PROBE);

    second = '0;
    second[0 +: 32] = plane_of(256 * x + 192);
    second[32 +: 32] = plane_of(256 * pipe_step) - 1;
    second[64 +: 32] = plane_of(256 * lane_step) - 1;
    second[96 +: 32] = plane_of(256 * y + 192);

    send_beat(2'd1, first);
    send_beat(2'd2, second);
  endtask

  // Run one probe to the compare input of every lane
  task automatic run_probe(input int x, input int y, input int pipe_step, input int lane_step);
    int start [LANES];
    int waited;
    bit done;

    epoch = probe % 8;
    tag_memories();
    for (int l = 0; l < LANES; l++)
      start[l] = compares[l];

    send_probe(x, y, pipe_step, lane_step);

    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      done = 1'b1;
      for (int l = 0; l < LANES; l++)
        if (compares[l] == start[l])
          done = 1'b0;
    end while (!done && waited < 400);

    if (!done)
      fail($sformatf("probe %0d: not every lane loaded its compare input within 400 cycles", probe));

    // Let every lane settle, and see that no second load follows
    repeat (16) @(negedge clk);
    for (int l = 0; l < LANES; l++)
      if (compares[l] != start[l] + 1)
        fail($sformatf("probe %0d: lane %0d loaded its compare input %0d times", probe, l, compares[l] - start[l]));

    $display("latency: probe %0d texel (%0d, %0d), pipe step %0d, lane step %0d: %0d request loads, %0d cycles",
             probe, x, y, pipe_step, lane_step, requests[0] + requests[1] + requests[2] + requests[3], waited);
    for (int l = 0; l < LANES; l++)
      requests[l] = 0;
    probe++;
  endtask

  // Figures of one lane and bank, with "lost" for texels that never
  // reached the lane
  function automatic string span(input int lane, input int bank, input bit compare);
    string text;
    int low;
    int high;

    low = compare ? compare_first[lane][bank] : input_first[lane][bank];
    high = compare ? compare_last[lane][bank] : input_last[lane][bank];
    if (samples[lane][bank] == 0)
      text = "";
    else if (low == high)
      text = $sformatf("%0d", low);
    else
      text = $sformatf("%0d-%0d", low, high);
    if (lost[lane][bank] > 0)
      text = (text == "") ? "lost" : {text, "/lost"};
    return (text == "") ? "-" : text;
  endfunction

  // Table of the figures, one row a lane
  task automatic print_table(input string title, input bit compare);
    string line;

    $display("latency: %s", title);
    line = "latency:        ";
    for (int b = 0; b < SHADOW_BANKS; b++)
      line = {line, $sformatf("  bank%0d", b)};
    $display("%s", line);
    for (int l = 0; l < LANES; l++) begin
      line = $sformatf("latency: lane %0d  ", l);
      for (int b = 0; b < SHADOW_BANKS; b++)
        line = {line, $sformatf("%7s", span(l, b, compare))};
      $display("%s", line);
    end
  endtask

  // Send four-bank footprints at every row phase, merged across the lanes,
  // split over the pipes, and spread over the lanes so that ports run out
  // and the hub denies requests and retries them
  initial begin
    int timeout;

    for (int l = 0; l < LANES; l++) begin
      compares[l] = 0;
      requests[l] = 0;
      for (int b = 0; b < SHADOW_BANKS; b++) begin
        samples[l][b] = 0;
        lost[l][b] = 0;
      end
    end

    $display("latency: reset, then the memory clear");
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    timeout = 0;
    while (!tile_idle && timeout < 2000) begin
      @(negedge clk);
      timeout++;
    end

    // Pass 1 without triangles, then wait for the barrier
    start_taken = 1'b1;
    @(negedge clk);
    start_taken = 1'b0;
    send_beat(2'd3, 384'd0);
    timeout = 0;
    while (lookup_open != 4'hF && timeout < 2000) begin
      @(negedge clk);
      timeout++;
    end
    if (lookup_open != 4'hF) begin
      fail("lookups never opened");
    end else begin
      $display("latency: lookups open at cycle %0d", cycle);

      for (int x = 1; x <= 3; x += 2) begin
        for (int y = 0; y < 4; y++) begin
          run_probe(x, y, 0, 0);
          run_probe(x, y, 2, 0);
          run_probe(x, y, 0, 4);
        end
      end
      run_probe(0, 0, 1, 2);
      run_probe(2, 5, 0, 1);
      run_probe(61, 29, 2, 4);
      run_probe(125, 62, 1, 0);
      run_probe(127, 63, 0, 0);

      send_beat(2'd3, 384'd1);
    end

    // Results
    print_table("compare input, cycles from the request register load", 1'b1);
    print_table("lane input register, cycles from the request register load", 1'b0);
    begin
      int retried;
      retried = g_lane[0].retries + g_lane[1].retries + g_lane[2].retries + g_lane[3].retries;
      $display("latency: %0d arbitrations repeated by the hub after a denial", retried);
      if (retried == 0)
        fail("no probe made the hub retry a request");
    end
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < SHADOW_BANKS; b++) begin
        if (samples[l][b] == 0 && lost[l][b] == 0)
          fail($sformatf("lane %0d bank %0d: no lookup traced", l, b));
        if (samples[l][b] > 0 && compare_first[l][b] != compare_last[l][b])
          fail($sformatf("lane %0d bank %0d: compare input after %0d to %0d cycles", l, b,
                         compare_first[l][b], compare_last[l][b]));
        if (samples[l][b] > 0 && compare_first[l][b] != LOOKUP_LATENCY)
          fail($sformatf("lane %0d bank %0d: compare input after %0d cycles, the schedule has %0d", l, b,
                         compare_first[l][b], LOOKUP_LATENCY));
        $display("latency: lane %0d bank %0d compare %s input %s samples %0d", l, b,
                 span(l, b, 1'b1), span(l, b, 1'b0), samples[l][b]);
      end
    end

    if (errors == 0)
      $display("latency: PASS");
    else
      $display("latency: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
