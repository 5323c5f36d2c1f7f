// Bank controller

module smr_bank #(
  parameter bit LOOKUP = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port0_enable,
  input  logic         port0_write,
  input  logic [3:0]   port0_mask,
  input  logic [8:0]   port0_address,
  input  logic [31:0]  port0_data,
  input  logic         port1_enable,
  input  logic [8:0]   port1_address,
  input  logic         lookup_enable,
  input  logic [7:0]   word_active,
  input  logic [71:0]  word_address,
  input  logic [27:0]  word_same,
  input  logic [19:0]  grant_terms,
  output logic [31:0]  port0_read_data,
  output logic [31:0]  port1_read_data,
  output logic [7:0]   word_port
);

  // Port registers
  logic        enable0_q;
  logic        enable1_q;
  logic        write0_q;
  logic [3:0]  mask0_q;
  logic [8:0]  address0_q;
  logic [31:0] data0_q;
  logic [8:0]  address1_q;
  logic        port0_clk;
  logic        port1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable0_q <= 1'b0;
      enable1_q <= 1'b0;
    end else begin
      enable0_q <= port0_enable;
      enable1_q <= port1_enable;
    end
  end

  smr_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (port0_enable),
    .test_enable (scan_en),
    .gated_clk   (port0_clk)
  );

  always_ff @(posedge port0_clk) begin
    write0_q <= port0_write;
    mask0_q <= port0_mask;
    address0_q <= port0_address;
    data0_q <= port0_data;
  end

  smr_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (port1_enable),
    .test_enable (scan_en),
    .gated_clk   (port1_clk)
  );

  always_ff @(posedge port1_clk) begin
    address1_q <= port1_address;
  end

  // Lookup port choice
  logic       sram_select0;
  logic       sram_write0;
  logic [8:0] sram_address0;
  logic       sram_select1;
  logic [8:0] sram_address1;

  if (LOOKUP) begin : g_lookup
    logic        lookup_q;
    logic [19:0] terms_q;
    logic [3:0]  grant;
    logic [7:0]  active_q;
    logic [71:0] address_q;
    logic [27:0] same_q;
    logic        words_clk;
    logic        same [8][8];
    logic        lead [4];
    logic        ahead;
    logic [7:0]  port_choice;
    logic [7:0]  choice3_q;
    logic [7:0]  choice4_q;
    logic        lookup_select0;
    logic        lookup_select1;
    logic [8:0]  lookup_address0;
    logic [8:0]  lookup_address1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lookup_q <= 1'b0;
        terms_q <= 20'd0;
        active_q <= 8'd0;
      end else begin
        lookup_q <= lookup_enable;
        terms_q <= grant_terms & {20{lookup_enable}};
        active_q <= word_active & {8{lookup_enable}};
      end
    end

    smr_clock_gate u_words_gate (
      .clk         (clk),
      .enable      (lookup_enable & |word_active),
      .test_enable (scan_en),
      .gated_clk   (words_clk)
    );

    always_ff @(posedge words_clk) begin
      address_q <= word_address;
      same_q <= word_same;
    end

    // Repeat the arbiter's grant from its registered terms
    smr_hub_grant u_grant (
      .valid           (terms_q[3:0]),
      .order           (terms_q[9:4]),
      .pair_conflict   (terms_q[15:10]),
      .triple_conflict (terms_q[19:16]),
      .grant           (grant)
    );

    // Unpack the pair matrix
    always_comb begin
      int pair;
      pair = 0;
      for (int j = 0; j < 8; j++) begin
        same[j][j] = 1'b1;
        for (int k = j + 1; k < 8; k++) begin
          same[j][k] = same_q[pair];
          same[k][j] = same_q[pair];
          pair++;
        end
      end
    end

    // Port 0 reads the main word of the lowest granted lane that touches
    // the bank (pipe 0 if active, else pipe 1). Port 1 reads every granted
    // word that differs from it, which the arbiter keeps to one address, so
    // an OR of those words selects it. A lead lane is granted, so its main
    // word and the words that differ from it follow from the registered
    // words alone, beside the grant.
    logic [8:0] main_word [4];
    logic       differs [8][4];
    logic       lane_differs [4][4];

    always_comb begin
      for (int f = 0; f < 4; f++) begin
        main_word[f] = active_q[2*f] ? address_q[18*f +: 9] : address_q[18*f + 9 +: 9];
        for (int j = 0; j < 8; j++) begin
          differs[j][f] = active_q[j] & ~(active_q[2*f] ? same[j][2*f] : same[j][2*f+1]);
        end
      end
      for (int f = 0; f < 4; f++) begin
        for (int g = 0; g < 4; g++) begin
          lane_differs[f][g] = differs[2*g][f] | differs[2*g+1][f];
        end
      end
    end

    always_comb begin
      ahead = 1'b0;
      lookup_address0 = 9'd0;
      lookup_address1 = 9'd0;
      lookup_select1 = 1'b0;
      for (int f = 0; f < 4; f++) begin
        logic touch;
        touch = grant[f] & (active_q[2*f] | active_q[2*f+1]);
        lead[f] = touch & ~ahead;
        ahead |= touch;
        lookup_address0 |= {9{lead[f]}} & main_word[f];
        for (int g = 0; g < 4; g++) begin
          lookup_select1 |= lead[f] & grant[g] & lane_differs[f][g];
        end
      end
      for (int j = 0; j < 8; j++) begin
        port_choice[j] = 1'b0;
        for (int f = 0; f < 4; f++) begin
          port_choice[j] |= lead[f] & differs[j][f];
        end
        port_choice[j] &= grant[j/2];
        lookup_address1 |= {9{port_choice[j]}} & address_q[9*j +: 9];
      end
      lookup_select0 = ahead;
    end

    assign sram_select0 = enable0_q | lookup_select0;
    assign sram_write0 = enable0_q & write0_q;
    assign sram_address0 = lookup_q ? lookup_address0 : address0_q;
    assign sram_select1 = enable1_q | lookup_select1;
    assign sram_address1 = lookup_q ? lookup_address1 : address1_q;

    // Carry the port choice beside the read data
    always_ff @(posedge clk) begin
      choice3_q <= port_choice;
      choice4_q <= choice3_q;
    end

    assign word_port = choice4_q;
  end else begin : g_plain
    assign sram_select0 = enable0_q;
    assign sram_write0 = enable0_q & write0_q;
    assign sram_address0 = address0_q;
    assign sram_select1 = enable1_q;
    assign sram_address1 = address1_q;
    assign word_port = 8'd0;
  end

  // SRAM
  logic [31:0] sram_data0;
  logic [31:0] sram_data1;

  smr_sram u_sram (
    .clk              (clk),
    .port0_select     (sram_select0),
    .port0_write      (sram_write0),
    .port0_mask       (mask0_q),
    .port0_address    (sram_address0),
    .port0_write_data (data0_q),
    .port0_read_data  (sram_data0),
    .port1_select     (sram_select1),
    .port1_address    (sram_address1),
    .port1_read_data  (sram_data1)
  );

  // Track the reads through the SRAM cycle
  logic read0_q;
  logic read1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_q <= 1'b0;
      read1_q <= 1'b0;
    end else begin
      read0_q <= sram_select0 & ~sram_write0;
      read1_q <= sram_select1;
    end
  end

  // Data registers
  logic data0_clk;
  logic data1_clk;

  smr_clock_gate u_data0_gate (
    .clk         (clk),
    .enable      (read0_q),
    .test_enable (scan_en),
    .gated_clk   (data0_clk)
  );

  always_ff @(posedge data0_clk) begin
    port0_read_data <= sram_data0;
  end

  smr_clock_gate u_data1_gate (
    .clk         (clk),
    .enable      (read1_q),
    .test_enable (scan_en),
    .gated_clk   (data1_clk)
  );

  always_ff @(posedge data1_clk) begin
    port1_read_data <= sram_data1;
  end

endmodule
