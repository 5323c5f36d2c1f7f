// Lookup requests and texel return

module smr_hub_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         open,
  input  logic [3:0]   lk_valid,
  input  logic [7:0]   lk_mask,
  input  logic [11:0]  lk_prio,
  input  logic [207:0] lk_footprint,
  output logic [3:0]   lk_grant,
  output logic [511:0] lk_texels,
  output logic [63:0]  word_active,
  output logic [575:0] word_address,
  output logic [223:0] word_same,
  output logic [21:0]  grant_terms,
  input  logic [511:0] bank_data,
  input  logic [63:0]  bank_word_port
);

  // Request registers
  logic [3:0]   valid_q;
  logic [7:0]   mask_q;
  logic [11:0]  priority_q;
  logic [207:0] footprint_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 4'd0;
    end else begin
      valid_q <= lk_valid & {4{open}};
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_request
    logic        request_clk;
    logic [1:0]  mask;
    logic [2:0]  level;
    logic [51:0] footprint;

    smr_clock_gate u_gate (
      .clk         (clk),
      .enable      (lk_valid[l] & open),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      mask <= lk_mask[2*l +: 2];
      level <= lk_prio[3*l +: 3];
      footprint <= lk_footprint[52*l +: 52];
    end

    assign mask_q[2*l +: 2] = mask;
    assign priority_q[3*l +: 3] = level;
    assign footprint_q[52*l +: 52] = footprint;
  end

  // Arbitration
  logic [1:0] rotation_q;
  logic [3:0] grant;

  smr_hub_arbiter u_arbiter (
    .request_valid     (valid_q),
    .request_mask      (mask_q),
    .request_priority  (priority_q),
    .request_footprint (footprint_q),
    .rotation          (rotation_q),
    .grant             (grant),
    .grant_terms       (grant_terms),
    .word_active       (word_active),
    .word_address      (word_address),
    .word_same         (word_same)
  );

  // Grant register
  logic [3:0] valid2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_grant <= 4'd0;
      valid2_q <= 4'd0;
    end else begin
      lk_grant <= grant;
      valid2_q <= valid_q;
    end
  end

  // Move the tie-break after every cycle with a denial, so two lanes that
  // keep meeting take turns. The step follows the grant register, one cycle
  // late, to keep it off the arbitration path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_q <= 2'd0;
    end else if (|(valid2_q & ~lk_grant)) begin
      rotation_q <= rotation_q + 2'd1;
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
