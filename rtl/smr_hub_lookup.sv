// Lookup requests and texel return

module smr_hub_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         open,
  input  logic [3:0]   lk_valid,
  input  logic [7:0]   lk_mask,
  input  logic [207:0] lk_footprint,
  output logic [3:0]   lk_grant,
  output logic [511:0] lk_texels,
  output logic [63:0]  word_active,
  output logic [575:0] word_address,
  output logic [223:0] word_same,
  output logic [19:0]  grant_terms,
  input  logic [511:0] bank_data,
  input  logic [63:0]  bank_word_port
);

  // Request queues. Each lane's requests wait here in order until they are
  // granted: the head arbitrates, the prior register holds the request that
  // arbitrated in the cycle before, and a skid of two takes what arrives
  // behind them. The head moves on after every arbitration as if it had
  // been granted, because the grant is known too late in the cycle to steer
  // 54 bits. A denial, registered beside the grant, then masks the new head
  // for one cycle and swaps it with the prior register, so the denied
  // request arbitrates again two cycles after its denial and no later
  // request of its lane is granted before it. While a denied request
  // cycles this way, head and prior hold it and the request behind it, and
  // the lane's four credits leave at most two for the skid.
  logic [3:0]   valid_q;
  logic [207:0] footprint_q;
  logic [3:0]   next_load;
  logic [7:0]   next_mask;
  logic [207:0] next_footprint;
  logic [11:0]  next_level;
  logic [3:0]   deny;
  logic [3:0]   arbitrate;
  logic [3:0]   grant;

  assign arbitrate = valid_q & ~deny;

  for (genvar l = 0; l < 4; l++) begin : g_queue
    logic        incoming;
    logic [53:0] incoming_data;
    logic        head_valid;
    logic        swap_q;
    logic        use_prior;
    logic [1:0]  skid_count;
    logic [1:0]  skid_count_next;
    logic        skid_read;
    logic        skid_read_next;
    logic        skid_write;
    logic        take_skid;
    logic        to_skid;
    logic [53:0] skid_data [2];
    logic [2:0]  rest;
    logic [2:0]  rest_next;
    logic [53:0] head_rest;
    logic        head_load;
    logic [53:0] head_next;
    logic [53:0] head_data;
    logic [2:0]  level_next;
    logic [2:0]  level;
    logic        prior_valid;
    logic [53:0] prior_data;
    logic [2:0]  prior_level;
    logic [2:0]  raised;

    assign incoming      = lk_valid[l] & open;
    assign incoming_data = {lk_mask[2*l +: 2], lk_footprint[52*l +: 52]};
    assign use_prior     = deny[l] | swap_q;
    assign take_skid     = !use_prior && skid_count != 2'd0;
    assign to_skid       = incoming && (use_prior || skid_count != 2'd0);
    assign raised        = (prior_level == 3'd7) ? 3'd7 : prior_level + 3'd1;
    assign head_load     = use_prior || skid_count != 2'd0 || incoming;

    // Skid entries
    for (genvar i = 0; i < 2; i++) begin : g_skid
      logic        skid_clk;
      logic [53:0] data;

      smr_clock_gate u_gate (
        .clk         (clk),
        .enable      (incoming && skid_write == 1'(i)),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        data <= incoming_data;
      end

      assign skid_data[i] = data;
    end

    // Head and prior registers
    logic head_clk;
    logic prior_clk;

    smr_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    smr_clock_gate u_prior_gate (
      .clk         (clk),
      .enable      (head_valid || prior_valid),
      .test_enable (scan_en),
      .gated_clk   (prior_clk)
    );

    // Select the next head: the prior register after a denial and in the
    // swap, else the oldest skid entry, else the incoming request. The choice
    // between the skid and the incoming request is made a cycle early and
    // registered one-hot, and the swap, one gate after the denial register,
    // comes last. The arbiter compares these 54 bits ahead of the head
    // register.
    assign skid_count_next = skid_count + 2'(to_skid) - 2'(take_skid);
    assign skid_read_next  = skid_read ^ take_skid;

    always_comb begin
      if (skid_count_next == 2'd0)
        rest_next = 3'b100;
      else if (skid_read_next)
        rest_next = 3'b010;
      else
        rest_next = 3'b001;
    end

    assign head_rest = ({54{rest[0]}} & skid_data[0])
                     | ({54{rest[1]}} & skid_data[1])
                     | ({54{rest[2]}} & incoming_data);
    assign head_next = use_prior ? prior_data : head_rest;

    always_ff @(posedge head_clk) begin
      head_data <= head_next;
    end

    always_ff @(posedge prior_clk) begin
      prior_data <= head_data;
    end

    // Raise the level of a denied request, and carry it with the swap
    always_comb begin
      if (deny[l])
        level_next = raised;
      else if (swap_q)
        level_next = prior_level;
      else
        level_next = 3'd0;
    end

    // Queue state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid  <= 1'b0;
        level       <= 3'd0;
        prior_valid <= 1'b0;
        prior_level <= 3'd0;
        swap_q      <= 1'b0;
        rest        <= 3'b100;
        skid_count  <= 2'd0;
        skid_read   <= 1'b0;
        skid_write  <= 1'b0;
      end else begin
        head_valid  <= use_prior || take_skid || incoming;
        level       <= level_next;
        prior_valid <= head_valid;
        prior_level <= level;
        swap_q      <= deny[l] & head_valid;
        rest        <= rest_next;
        skid_count  <= skid_count_next;
        skid_read   <= skid_read_next;
        if (to_skid)
          skid_write <= !skid_write;
      end
    end

    assign valid_q[l]                 = head_valid;
    assign footprint_q[52*l +: 52]    = head_data[51:0];
    assign next_load[l]               = head_load;
    assign next_mask[2*l +: 2]        = head_next[53:52];
    assign next_footprint[52*l +: 52] = head_next[51:0];
    assign next_level[3*l +: 3]       = level_next;
  end

  // Arbitration
  logic [1:0] rotation_q;
  logic [1:0] rotation_next;

  smr_hub_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .next_load         (next_load),
    .next_mask         (next_mask),
    .next_footprint    (next_footprint),
    .next_level        (next_level),
    .next_rotation     (rotation_next),
    .request_valid     (arbitrate),
    .request_footprint (footprint_q),
    .grant             (grant),
    .grant_terms       (grant_terms),
    .word_active       (word_active),
    .word_address      (word_address),
    .word_same         (word_same)
  );

  // Grant register, and the denials beside it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_grant <= 4'd0;
      deny     <= 4'd0;
    end else begin
      lk_grant <= grant;
      deny     <= arbitrate & ~grant;
    end
  end

  // Move the tie-break after every cycle with a denial, so two lanes that
  // keep meeting take turns. The step follows the grant register, one cycle
  // late, to keep it off the arbitration path.
  assign rotation_next = rotation_q + 2'(|deny);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_q <= 2'd0;
    end else begin
      rotation_q <= rotation_next;
    end
  end

  // Carry the texel positions (low row and column bits) to the return stage
  logic [63:0] place2_q;
  logic [63:0] place3_q;
  logic [63:0] place4_q;
  logic [3:0]  granted3_q;
  logic [3:0]  granted4_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      place2_q[8*j +: 8] <= {footprint_q[26*j + 20 +: 2], footprint_q[26*j + 14 +: 2],
                             footprint_q[26*j + 7 +: 2], footprint_q[26*j +: 2]};
    end
    place3_q <= place2_q;
    place4_q <= place3_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted3_q <= 4'd0;
      granted4_q <= 4'd0;
    end else begin
      granted3_q <= lk_grant;
      granted4_q <= granted3_q;
    end
  end

  // Select the texels. Each pipe takes its word of every bank from the port
  // the bank chose, then the row's bank pair, then the half.
  logic [511:0] texels;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [31:0] word [8];
      logic [1:0]  x [2];
      logic [1:0]  y [2];
      x[0] = place4_q[8*j +: 2];
      x[1] = place4_q[8*j + 2 +: 2];
      y[0] = place4_q[8*j + 4 +: 2];
      y[1] = place4_q[8*j + 6 +: 2];
      for (int b = 0; b < 8; b++) begin
        word[b] = bank_word_port[8*b + j] ? bank_data[64*b + 32 +: 32] : bank_data[64*b +: 32];
      end
      for (int r = 0; r < 2; r++) begin
        logic [31:0] even;
        logic [31:0] odd;
        even = word[{y[r], 1'b0}];
        odd = word[{y[r], 1'b1}];
        for (int c = 0; c < 2; c++) begin
          logic [31:0] pair;
          pair = x[c][1] ? odd : even;
          texels[64*j + 32*r + 16*c +: 16] = x[c][0] ? pair[31:16] : pair[15:0];
        end
      end
    end
  end

  // Return registers
  for (genvar l = 0; l < 4; l++) begin : g_return
    logic         return_clk;
    logic [127:0] texels_q;

    smr_clock_gate u_gate (
      .clk         (clk),
      .enable      (granted4_q[l]),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      texels_q <= texels[128*l +: 128];
    end

    assign lk_texels[128*l +: 128] = texels_q;
  end

endmodule
