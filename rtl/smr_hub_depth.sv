// Depth path of one lane

module smr_hub_depth (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_two,
  input  logic        dp_valid,
  input  logic        dp_bank,
  input  logic [8:0]  dp_addr,
  input  logic [1:0]  dp_mask,
  input  logic [31:0] dp_new,
  input  logic        wr_valid,
  input  logic        wr_bank,
  input  logic [8:0]  wr_addr,
  input  logic [1:0]  wr_mask,
  input  logic [31:0] wr_data,
  output logic        read_valid,
  output logic        read_bank,
  output logic [8:0]  read_address,
  output logic [1:0]  read_mask,
  output logic        store_valid,
  output logic        store_bank,
  output logic [8:0]  store_address,
  output logic [3:0]  store_mask,
  output logic [31:0] store_data,
  input  logic [31:0] stored_shadow0,
  input  logic [31:0] stored_shadow1,
  input  logic [31:0] stored_camera,
  output logic [31:0] dp_old
);

  // Pass 1 orders halves by all 16 bits, pass 2 by the 12-bit depth above
  // the lit fraction
  function automatic logic below(input logic [15:0] a, input logic [15:0] b, input logic depth_only);
    logic upper_below;
    logic upper_equal;
    upper_below = a[15:4] < b[15:4];
    upper_equal = a[15:4] == b[15:4];
    return upper_below | (~depth_only & upper_equal & (a[3:0] < b[3:0]));
  endfunction

  // Request register
  logic        valid1_q;
  logic        bank1_q;
  logic [8:0]  address1_q;
  logic [1:0]  mask1_q;
  logic [31:0] new1_q;
  logic        request_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1_q <= 1'b0;
    end else begin
      valid1_q <= dp_valid;
    end
  end

  smr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (dp_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    bank1_q <= dp_bank;
    address1_q <= dp_addr;
    mask1_q <= dp_mask;
    new1_q <= dp_new;
  end

  assign read_valid = valid1_q;
  assign read_bank = bank1_q;
  assign read_address = address1_q;
  assign read_mask = mask1_q;

  // Write register
  logic        write_valid_q;
  logic        write_bank_q;
  logic [8:0]  write_address_q;
  logic [1:0]  write_mask_q;
  logic [31:0] write_data_q;
  logic        write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= wr_valid;
    end
  end

  smr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank_q <= wr_bank;
    write_address_q <= wr_addr;
    write_mask_q <= wr_mask;
    write_data_q <= wr_data;
  end

  assign store_valid = write_valid_q;
  assign store_bank = write_bank_q;
  assign store_address = write_address_q;
  assign store_mask = {{2{write_mask_q[1]}}, {2{write_mask_q[0]}}};
  assign store_data = write_data_q;

  // Window entries. Entry k is pipeline stage k + 3 and holds the request
  // issued k + 1 cycles before the one in stage 2, with the value that its
  // own window and its own new value leave in each half. Stages 3 to 10 are
  // kept, since a request picks its entry in cycle 1 and reads it one cycle
  // later.
  logic        entry_valid_q   [8];
  logic        entry_bank_q    [8];
  logic [8:0]  entry_address_q [8];
  logic [1:0]  entry_has_q     [8];
  logic [31:0] entry_value_q   [8];

  // Stage 2 registers
  logic        valid2_q;
  logic        bank2_q;
  logic [8:0]  address2_q;
  logic [1:0]  mask2_q;
  logic [31:0] new2_q;
  logic [7:0]  pick2_q [2];
  logic [1:0]  pending2_q;
  logic [1:0]  replace2_q;
  logic [31:0] replace_data2_q;
  logic        stage2_clk;
  logic [1:0]  has2;

  assign has2 = mask2_q | pending2_q;

  // Match the window in cycle 1: the nearest earlier request to the same
  // bank and address that carries a value for the half
  logic [7:0] match [2];
  logic [7:0] pick  [2];
  logic [1:0] replace;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic taken;
      match[h][0] = valid2_q & has2[h] & (bank2_q == bank1_q) & (address2_q == address1_q);
      for (int k = 1; k < 8; k++) begin
        match[h][k] = entry_valid_q[k - 1] & entry_has_q[k - 1][h]
                    & (entry_bank_q[k - 1] == bank1_q) & (entry_address_q[k - 1] == address1_q);
      end
      taken = 1'b0;
      for (int k = 0; k < 8; k++) begin
        pick[h][k] = match[h][k] & ~taken;
        taken |= match[h][k];
      end
    end
  end

  // A write that reaches the SRAM at the read's edge replaces the halves it
  // writes, because the SRAM returns them unknown
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      replace[h] = write_valid_q & write_mask_q[h] & (write_bank_q == bank1_q) & (write_address_q == address1_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2_q <= 1'b0;
    end else begin
      valid2_q <= valid1_q;
    end
  end

  smr_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1_q),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    bank2_q <= bank1_q;
    address2_q <= address1_q;
    mask2_q <= mask1_q;
    new2_q <= new1_q;
    pick2_q[0] <= pick[0];
    pick2_q[1] <= pick[1];
    pending2_q <= {|match[1], |match[0]};
    replace2_q <= replace;
    replace_data2_q <= write_data_q;
  end

  // Fold the picked entry in cycle 2
  logic [31:0] entry_value;
  logic [31:0] return_value;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [15:0] pending_half;
      logic [15:0] new_half;
      logic [15:0] replace_half;
      pending_half = 16'd0;
      for (int k = 0; k < 8; k++) begin
        pending_half |= {16{pick2_q[h][k]}} & entry_value_q[k][16*h +: 16];
      end
      new_half = new2_q[16*h +: 16];
      replace_half = replace_data2_q[16*h +: 16];
      if (pending2_q[h] && !(mask2_q[h] && below(new_half, pending_half, pass_two))) begin
        entry_value[16*h +: 16] = pending_half;
      end else begin
        entry_value[16*h +: 16] = new_half;
      end
      if (replace2_q[h] && !(pending2_q[h] && below(pending_half, replace_half, pass_two))) begin
        return_value[16*h +: 16] = replace_half;
      end else begin
        return_value[16*h +: 16] = pending_half;
      end
    end
  end

  // Shift the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        entry_valid_q[k] <= 1'b0;
      end
    end else begin
      entry_valid_q[0] <= valid2_q;
      for (int k = 1; k < 8; k++) begin
        entry_valid_q[k] <= entry_valid_q[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_bank_q[0] <= bank2_q;
    entry_address_q[0] <= address2_q;
    entry_has_q[0] <= has2;
    entry_value_q[0] <= entry_value;
    for (int k = 1; k < 8; k++) begin
      entry_bank_q[k] <= entry_bank_q[k - 1];
      entry_address_q[k] <= entry_address_q[k - 1];
      entry_has_q[k] <= entry_has_q[k - 1];
      entry_value_q[k] <= entry_value_q[k - 1];
    end
  end

  // Carry the forwarded value to the return stage
  logic        valid3_q;
  logic        valid4_q;
  logic        bank3_q;
  logic        bank4_q;
  logic [1:0]  forward3_q;
  logic [1:0]  forward4_q;
  logic [1:0]  replace3_q;
  logic [1:0]  replace4_q;
  logic [31:0] return3_q;
  logic [31:0] return4_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3_q <= 1'b0;
      valid4_q <= 1'b0;
    end else begin
      valid3_q <= valid2_q;
      valid4_q <= valid3_q;
    end
  end

  always_ff @(posedge clk) begin
    bank3_q <= bank2_q;
    bank4_q <= bank3_q;
    forward3_q <= pending2_q | replace2_q;
    forward4_q <= forward3_q;
    replace3_q <= replace2_q;
    replace4_q <= replace3_q;
    return3_q <= return_value;
    return4_q <= return3_q;
  end

  // Return register
  logic [31:0] stored;
  logic [31:0] old_value;
  logic        return_clk;

  assign stored = pass_two ? stored_camera : (bank4_q ? stored_shadow1 : stored_shadow0);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [15:0] forward_half;
      logic [15:0] stored_half;
      forward_half = return4_q[16*h +: 16];
      stored_half = stored[16*h +: 16];
      if (replace4_q[h] || (forward4_q[h] && below(forward_half, stored_half, pass_two))) begin
        old_value[16*h +: 16] = forward_half;
      end else begin
        old_value[16*h +: 16] = stored_half;
      end
    end
  end

  smr_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (valid4_q),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    dp_old <= old_value;
  end

endmodule
