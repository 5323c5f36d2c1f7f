// Lookup grant in rank order

module smr_hub_grant (
  input  logic [3:0] valid,
  input  logic [7:0] rank,
  input  logic [5:0] pair_conflict,
  input  logic [3:0] triple_conflict,
  output logic [3:0] grant
);

  // pair_conflict holds lane pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3);
  // triple_conflict[n] needs one word from each lane except n. Both hold
  // only for valid lanes.
  logic slot [4][4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < 4; l++) begin
        slot[s][l] = (rank[2*l +: 2] == 2'(s));
      end
    end
  end

  // Map the conflicts onto slots
  logic [3:0] slot_valid;
  logic       slot_pair [4][4];
  logic [3:0] slot_triple;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_valid[s] = 1'b0;
      slot_triple[s] = 1'b0;
      for (int l = 0; l < 4; l++) begin
        slot_valid[s] |= slot[s][l] & valid[l];
        slot_triple[s] |= slot[s][l] & triple_conflict[l];
      end
      for (int t = 0; t < 4; t++) begin
        int pair;
        slot_pair[s][t] = 1'b0;
        pair = 0;
        for (int l = 0; l < 4; l++) begin
          for (int m = l + 1; m < 4; m++) begin
            slot_pair[s][t] |= slot[s][l] & slot[t][m] & pair_conflict[pair];
            slot_pair[s][t] |= slot[s][m] & slot[t][l] & pair_conflict[pair];
            pair++;
          end
        end
      end
    end
  end

  // Grant in slot order. The first slot always fits, and slot_triple[s] is
  // the triple without slot s.
  logic [3:0] slot_grant;

  always_comb begin
    slot_grant[0] = slot_valid[0];
    slot_grant[1] = slot_valid[1] & ~slot_pair[0][1];
    slot_grant[2] = slot_valid[2] & ~slot_pair[0][2]
                  & ~(slot_grant[1] & (slot_pair[1][2] | slot_triple[3]));
    slot_grant[3] = slot_valid[3] & ~slot_pair[0][3]
                  & ~(slot_grant[1] & (slot_pair[1][3] | slot_triple[2]))
                  & ~(slot_grant[2] & (slot_pair[2][3] | slot_triple[1]))
                  & ~(slot_grant[1] & slot_grant[2] & slot_triple[0]);
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      grant[l] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        grant[l] |= slot[s][l] & slot_grant[s];
      end
    end
  end

endmodule
