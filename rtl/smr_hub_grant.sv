// Lookup grant in rank order

module smr_hub_grant (
  input  logic [3:0] valid,
  input  logic [5:0] order,
  input  logic [5:0] pair_conflict,
  input  logic [3:0] triple_conflict,
  output logic [3:0] grant
);

  // order, like pair_conflict, holds lane pairs (0,1) (0,2) (0,3) (1,2)
  // (1,3) (2,3), and order[L][M] is set when lane M ranks ahead of lane L.
  // triple_conflict[n] needs one word from each lane except n. The
  // conflicts hold only for valid lanes.
  //
  // A lane is granted when it is valid and meets no conflict with the
  // granted lanes ahead of it. The grant of a lane never depends on the
  // lanes behind it, so each lane works out the grants of the lanes ahead
  // of it as if it were absent. The conflicts then pass three and-or
  // stages, with no mapping from lanes to rank slots and back.
  logic ahead [4][4];
  logic pair  [4][4];

  always_comb begin
    int index;
    index = 0;
    for (int l = 0; l < 4; l++) begin
      ahead[l][l] = 1'b0;
      pair[l][l] = 1'b0;
      for (int m = l + 1; m < 4; m++) begin
        ahead[l][m] = order[index];
        ahead[m][l] = ~order[index];
        pair[l][m] = pair_conflict[index];
        pair[m][l] = pair_conflict[index];
        index++;
      end
    end
  end

  // Grant lane n among lanes n and k alone
  logic duo [4][4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 4; k++) begin
        duo[n][k] = valid[n] & ~(ahead[n][k] & valid[k] & pair[n][k]);
      end
    end
  end

  // Grant lane m among all lanes but x
  logic trio [4][4];

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      for (int m = 0; m < 4; m++) begin
        int n;
        int k;
        n = ((m + 1) % 4 == x) ? (m + 2) % 4 : (m + 1) % 4;
        k = 6 - x - m - n;
        if (m == x) begin
          trio[x][m] = 1'b0;
        end else begin
          trio[x][m] = valid[m]
                     & ~(ahead[m][n] & duo[n][k] & pair[m][n])
                     & ~(ahead[m][k] & duo[k][n] & pair[m][k])
                     & ~(ahead[m][n] & ahead[m][k] & duo[n][k] & duo[k][n] & triple_conflict[x]);
        end
      end
    end
  end

  // Grant every lane among all four
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      grant[l] = valid[l];
      for (int m = 0; m < 4; m++) begin
        if (m != l) begin
          grant[l] &= ~(ahead[l][m] & trio[l][m] & pair[l][m]);
          for (int n = m + 1; n < 4; n++) begin
            if (n != l) begin
              grant[l] &= ~(ahead[l][m] & ahead[l][n] & trio[l][m] & trio[l][n] & triple_conflict[6 - l - m - n]);
            end
          end
        end
      end
    end
  end

endmodule
