// Lookup arbiter

module smr_hub_arbiter (
  input  logic [3:0]   request_valid,
  input  logic [7:0]   request_mask,
  input  logic [11:0]  request_priority,
  input  logic [207:0] request_footprint,
  input  logic [1:0]   rotation,
  output logic [3:0]   grant,
  output logic [21:0]  grant_terms,
  output logic [63:0]  word_active,
  output logic [575:0] word_address,
  output logic [223:0] word_same
);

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
      footprint = request_footprint[26*j +: 26];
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

  // Decode the word of each candidate in each bank
  logic       active  [8][8];
  logic       row     [8][8];
  logic       column  [8][8];
  logic [8:0] address [8][8];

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
        active[b][j] = request_valid[j/2] & request_mask[j] & (row_hit0 | row_hit1) & (column_hit0 | column_hit1);
        row[b][j] = ~row_hit0;
        column[b][j] = ~column_hit0;
        address[b][j] = {row_word[j][row[b][j]], column_word[j][column[b][j]]};
      end
    end
  end

  logic same [8][8][8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 8; j++) begin
        for (int k = j + 1; k < 8; k++) begin
          same[b][j][k] = row_equal[j][k][row[b][j]][row[b][k]]
                        & column_equal[j][k][column[b][j]][column[b][k]];
        end
      end
    end
  end

  // Hand the words to the banks, which pick their ports after the grant
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      int pair;
      pair = 0;
      for (int j = 0; j < 8; j++) begin
        word_active[8*b + j] = active[b][j];
        word_address[72*b + 9*j +: 9] = address[b][j];
        for (int k = j + 1; k < 8; k++) begin
          word_same[28*b + pair] = same[b][j][k];
          pair++;
        end
      end
    end
  end

  // Find lane sets that need three ports of one bank. pair_conflict[L][M]
  // (L < M) needs only lanes L and M; triple_conflict[N] needs one word from
  // each lane except N.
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
            distinct = active[b][j] & active[b][k] & active[b][l]
                     & ~same[b][j][k] & ~same[b][j][l] & ~same[b][k][l];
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

  // Rank the lanes by priority, then by distance from the rotation pointer
  logic [7:0] rank;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      rank[2*l +: 2] = 2'd0;
      for (int m = 0; m < 4; m++) begin
        if (m != l) begin
          logic [2:0] priority_l;
          logic [2:0] priority_m;
          logic [1:0] distance_l;
          logic [1:0] distance_m;
          priority_l = request_priority[3*l +: 3];
          priority_m = request_priority[3*m +: 3];
          distance_l = 2'(l) - rotation;
          distance_m = 2'(m) - rotation;
          if (priority_m > priority_l || (priority_m == priority_l && distance_m < distance_l)) begin
            rank[2*l +: 2] += 2'd1;
          end
        end
      end
    end
  end

  // Hand the conflicts to the banks, which grant again beside the SRAM, so
  // the long wires carry early terms
  always_comb begin
    int pair;
    pair = 0;
    for (int l = 0; l < 4; l++) begin
      triple_conflict_out[l] = triple_conflict[l];
      for (int m = l + 1; m < 4; m++) begin
        pair_conflict_out[pair] = pair_conflict[l][m];
        pair++;
      end
    end
  end

  assign grant_terms = {triple_conflict_out, pair_conflict_out, rank, request_valid};

  smr_hub_grant u_grant (
    .valid           (request_valid),
    .rank            (rank),
    .pair_conflict   (pair_conflict_out),
    .triple_conflict (triple_conflict_out),
    .grant           (grant)
  );

endmodule
