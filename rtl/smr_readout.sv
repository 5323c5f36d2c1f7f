// Tile read-out

module smr_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  output logic [3:0]   port0_enable,
  output logic [3:0]   port0_write,
  output logic [35:0]  port0_address,
  output logic [3:0]   port1_enable,
  output logic [35:0]  port1_address,
  input  logic [255:0] camera_data,
  output logic         tile_valid,
  output logic [63:0]  tile_data,
  output logic         tile_last,
  input  logic         tile_ready,
  output logic         finished,
  output logic         idle
);

  // Beat b reads row b / 16 from camera bank (b / 16) mod 4, both ports,
  // words 2 (b mod 16) and 2 (b mod 16) + 1 of that row
  localparam int CAPACITY = 5;

  logic        active_q;
  logic [10:0] beat_q;
  logic [2:0]  credit_q;
  logic        issue;
  logic [1:0]  issue_bank;
  logic [8:0]  issue_address;
  logic        pop;

  assign issue = active_q & ~beat_q[10] & (credit_q != 3'd0);
  assign issue_bank = beat_q[5:4];
  assign issue_address = {beat_q[9:6], beat_q[3:0], 1'b0};
  assign pop = tile_valid & tile_ready;
  assign finished = pop & tile_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      beat_q <= 11'd0;
      credit_q <= 3'(CAPACITY);
    end else begin
      if (start) begin
        active_q <= 1'b1;
        beat_q <= 11'd0;
      end else begin
        if (finished) begin
          active_q <= 1'b0;
        end
        if (issue) begin
          beat_q <= beat_q + 11'd1;
        end
      end
      credit_q <= credit_q - {2'd0, issue} + {2'd0, pop};
    end
  end

  // Clear the words of each bank that were already read, while another
  // bank is being read
  logic [9:0] sweep_q [4];
  logic [3:0] sweep;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [9:0] read_words;
      logic [4:0] row_beats;
      if (2'(c) < beat_q[5:4]) begin
        row_beats = 5'd16;
      end else if (2'(c) == beat_q[5:4]) begin
        row_beats = {1'b0, beat_q[3:0]};
      end else begin
        row_beats = 5'd0;
      end
      read_words = {beat_q[10:6], 5'd0} + {4'd0, row_beats, 1'b0};
      sweep[c] = (sweep_q[c] < read_words) & ~(issue & issue_bank == 2'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        sweep_q[c] <= 10'd512;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (start) begin
          sweep_q[c] <= 10'd0;
        end else if (sweep[c]) begin
          sweep_q[c] <= sweep_q[c] + 10'd1;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic reading;
      reading = issue & (issue_bank == 2'(c));
      port0_enable[c] = reading | sweep[c];
      port0_write[c] = ~reading;
      port0_address[9*c +: 9] = reading ? issue_address : sweep_q[c][8:0];
      port1_enable[c] = reading;
      port1_address[9*c +: 9] = issue_address | 9'd1;
    end
  end

  assign idle = ~active_q & sweep_q[0][9] & sweep_q[1][9] & sweep_q[2][9] & sweep_q[3][9];

  // Follow each beat through the bank to its data register, in stages 2 to 4
  logic       valid_q [3];
  logic [1:0] bank_q  [3];
  logic       last_q  [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        valid_q[s] <= 1'b0;
      end
    end else begin
      valid_q[0] <= issue;
      valid_q[1] <= valid_q[0];
      valid_q[2] <= valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    bank_q[0] <= issue_bank;
    last_q[0] <= (beat_q[9:0] == 10'd1023);
    for (int s = 1; s < 3; s++) begin
      bank_q[s] <= bank_q[s - 1];
      last_q[s] <= last_q[s - 1];
    end
  end

  logic [64:0] arriving;

  assign arriving = {last_q[2], camera_data[64*bank_q[2] +: 64]};

  // Hold beats that arrive while the receiver stalls. Issue waits for a
  // credit, so the buffer never overflows and the read words can be cleared.
  logic [64:0] buffer_q [4];
  logic [1:0]  head_q;
  logic [1:0]  tail_q;
  logic [2:0]  count_q;
  logic        take;
  logic        push;
  logic        from_buffer;

  assign take = ~tile_valid | tile_ready;
  assign from_buffer = (count_q != 3'd0);
  assign push = valid_q[2] & (from_buffer | ~take);

  for (genvar e = 0; e < 4; e++) begin : g_buffer
    logic        entry_clk;
    logic [64:0] entry_q;

    smr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (tail_q == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= arriving;
    end

    assign buffer_q[e] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 2'd1;
      end
      if (take && from_buffer) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_q + {2'd0, push} - {2'd0, take & from_buffer};
    end
  end

  // Output register
  logic output_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else if (take) begin
      tile_valid <= from_buffer | valid_q[2];
    end
  end

  smr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take & (from_buffer | valid_q[2])),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Select the next beat
  logic [64:0] next_beat;
  assign next_beat = from_buffer ? buffer_q[head_q] : arriving;

  always_ff @(posedge output_clk) begin
    tile_data <= next_beat[63:0];
  end

  // Keep tile_last on its own reset register, so it is never unknown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_last <= 1'b0;
    end else if (take & (from_buffer | valid_q[2])) begin
      tile_last <= next_beat[64];
    end
  end

endmodule
