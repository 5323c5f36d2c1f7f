// Lookup arbiter

module smr_hub_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   next_load,
  input  logic [7:0]   next_mask,
  input  logic [207:0] next_footprint,
  input  logic [11:0]  next_level,
  input  logic [1:0]   next_rotation,
  input  logic [3:0]   request_valid,
  input  logic [207:0] request_footprint,
  output logic [3:0]   grant,
  output logic [19:0]  grant_terms,
  output logic [63:0]  word_active,
  output logic [575:0] word_address,
  output logic [223:0] word_same
);

  // The footprints are compared in the cycle before they arbitrate, from the
  // requests that enter the queue heads, and the results are registered
  // beside the heads. The arbitration cycle then only joins these registers
  // with the late valid bits, so the terms that cross the avenue to the bank
  // controllers leave a few gates after a register.

  // Candidate j is pipe j mod 2 of lane j / 2. Its footprint spans two
  // adjacent columns and two adjacent rows, so it reads at most one word of
  // a bank. Row r of a candidate is y0 or y1, column c is x0 or x1.
  logic [3:0] row_word    [8][2];
  logic [4:0] column_word [8][2];
  logic [1:0] row_bank    [8][2];
  logic       column_bank [8][2];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [25:0] footprint;
      footprint = next_footprint[26*j +: 26];
      column_word[j][0] = footprint[6:2];
      column_word[j][1] = footprint[13:9];
      column_bank[j][0] = footprint[1];
      column_bank[j][1] = footprint[8];
      row_word[j][0] = footprint[19:16];
      row_word[j][1] = footprint[25:22];
      row_bank[j][0] = footprint[15:14];
      row_bank[j][1] = footprint[21:20];
    end
  end

  // Compare the raw row and column fields of every candidate pair once, for
  // all banks, so the bank decode runs beside the comparators
  logic row_equal    [8][8][2][2];
  logic column_equal [8][8][2][2];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int k = j + 1; k < 8; k++) begin
        for (int r = 0; r < 2; r++) begin
          for (int s = 0; s < 2; s++) begin
            row_equal[j][k][r][s] = (row_word[j][r] == row_word[k][s]);
            column_equal[j][k][r][s] = (column_word[j][r] == column_word[k][s]);
          end
        end
      end
    end
  end

  // Find the banks that each candidate reads, without the valid bits
  logic reach  [8][8];
  logic row    [8][8];
  logic column [8][8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 8; j++) begin
        logic row_hit0;
        logic row_hit1;
        logic column_hit0;
        logic column_hit1;
        row_hit0 = (row_bank[j][0] == b[2:1]);
        row_hit1 = (row_bank[j][1] == b[2:1]);
        column_hit0 = (column_bank[j][0] == b[0]);
        column_hit1 = (column_bank[j][1] == b[0]);
        reach[b][j] = next_mask[j] & (row_hit0 | row_hit1) & (column_hit0 | column_hit1);
        row[b][j] = ~row_hit0;
        column[b][j] = ~column_hit0;
      end
    end
  end

  // Find the pairs of candidates that read two different words of a bank,
  // in the controllers' order
  logic [63:0]  reach_next;
  logic [223:0] differ_next;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      int pair;
      pair = 0;
      for (int j = 0; j < 8; j++) begin
        reach_next[8*b + j] = reach[b][j];
        for (int k = j + 1; k < 8; k++) begin
          logic same;
          same = row_equal[j][k][row[b][j]][row[b][k]]
               & column_equal[j][k][column[b][j]][column[b][k]];
          differ_next[28*b + pair] = reach[b][j] & reach[b][k] & ~same;
          pair++;
        end
      end
    end
  end

  // Order every pair of lanes by level, then by distance from the rotation
  // pointer. order[L][M] (L < M) is set when lane M ranks ahead of lane L.
  logic [5:0] order_next;

  always_comb begin
    int pair;
    pair = 0;
    for (int l = 0; l < 4; l++) begin
      for (int m = l + 1; m < 4; m++) begin
        logic [2:0] level_l;
        logic [2:0] level_m;
        logic [1:0] distance_l;
        logic [1:0] distance_m;
        level_l = next_level[3*l +: 3];
        level_m = next_level[3*m +: 3];
        distance_l = 2'(l) - next_rotation;
        distance_m = 2'(m) - next_rotation;
        order_next[pair] = level_m > level_l || (level_m == level_l && distance_m < distance_l);
        pair++;
      end
    end
  end

  // Compare and order registers. The compare registers load with every head
  // load, since a head is valid only in the cycle after it loads. The bits
  // of a head that is not valid may be stale, and the valid bits mask them.
  logic         compare_clk;
  logic [63:0]  reach_q;
  logic [223:0] differ_q;
  logic [5:0]   order_q;

  smr_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (|next_load),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    reach_q <= reach_next;
    differ_q <= differ_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_q <= 6'd0;
    end else begin
      order_q <= order_next;
    end
  end

  // Hand the words of the heads to the banks, which pick their ports after
  // the grant
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 8; j++) begin
        logic [25:0] footprint;
        logic [3:0]  row_part;
        logic [4:0]  column_part;
        footprint = request_footprint[26*j +: 26];
        row_part = (footprint[15:14] == b[2:1]) ? footprint[19:16] : footprint[25:22];
        column_part = (footprint[1] == b[0]) ? footprint[6:2] : footprint[13:9];
        word_active[8*b + j] = reach_q[8*b + j] & request_valid[j/2];
        word_address[72*b + 9*j +: 9] = {row_part, column_part};
      end
    end
  end

  // Mark the words that a controller may merge onto one port. A pair in
  // which one candidate does not read the bank counts as the same word. The
  // controllers never use such a pair, since they look only at pairs of
  // granted words.
  assign word_same = ~differ_q;

  // Unpack the registered pairs
  logic differ [8][8][8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      int pair;
      pair = 0;
      for (int j = 0; j < 8; j++) begin
        for (int k = j + 1; k < 8; k++) begin
          differ[b][j][k] = differ_q[28*b + pair];
          pair++;
        end
      end
    end
  end

  // Find lane sets that need three ports of one bank. pair_conflict[L][M]
  // (L < M) needs only lanes L and M; triple_conflict[N] needs one word from
  // each lane except N. The valid bits come last, since they are known
  // latest.
  logic       pair_conflict [4][4];
  logic       triple_conflict [4];
  logic [5:0] pair_conflict_out;
  logic [3:0] triple_conflict_out;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      triple_conflict[l] = 1'b0;
      for (int m = 0; m < 4; m++) begin
        pair_conflict[l][m] = 1'b0;
      end
    end
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 8; j++) begin
        for (int k = j + 1; k < 8; k++) begin
          for (int l = k + 1; l < 8; l++) begin
            logic distinct;
            distinct = differ[b][j][k] & differ[b][j][l] & differ[b][k][l];
            if (j/2 == k/2) begin
              pair_conflict[j/2][l/2] |= distinct;
            end else if (k/2 == l/2) begin
              pair_conflict[j/2][k/2] |= distinct;
            end else begin
              triple_conflict[6 - j/2 - k/2 - l/2] |= distinct;
            end
          end
        end
      end
    end
  end

  // Hand the conflicts of valid lanes to the banks, which grant again beside
  // the SRAM
  always_comb begin
    int pair;
    pair = 0;
    for (int l = 0; l < 4; l++) begin
      triple_conflict_out[l] = triple_conflict[l];
      for (int m = 0; m < 4; m++) begin
        if (m != l) begin
          triple_conflict_out[l] &= request_valid[m];
        end
      end
      for (int m = l + 1; m < 4; m++) begin
        pair_conflict_out[pair] = pair_conflict[l][m] & request_valid[l] & request_valid[m];
        pair++;
      end
    end
  end

  assign grant_terms = {triple_conflict_out, pair_conflict_out, order_q, request_valid};

  smr_hub_grant u_grant (
    .valid           (request_valid),
    .order           (order_q),
    .pair_conflict   (pair_conflict_out),
    .triple_conflict (triple_conflict_out),
    .grant           (grant)
  );

endmodule
