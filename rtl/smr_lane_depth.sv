// Depth request, depth test and masked write

module smr_lane_depth (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic        request_pass2,
  input  logic        request_bank,
  input  logic [8:0]  request_addr,
  input  logic [1:0]  request_mask,
  input  logic [31:0] request_new,

  output logic        dp_valid,
  output logic        dp_bank,
  output logic [8:0]  dp_addr,
  output logic [1:0]  dp_mask,
  output logic [31:0] dp_new,
  input  logic [31:0] dp_old,

  output logic        wr_valid,
  output logic        wr_bank,
  output logic [8:0]  wr_addr,
  output logic [1:0]  wr_mask,
  output logic [31:0] wr_data
);

  localparam int STAGES = 7;

  // Request register, cycle 0
  logic request_clk;
  logic dp_pass2;

  smr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dp_valid <= 1'b0;
    else
      dp_valid <= request_valid;
  end

  always_ff @(posedge request_clk) begin
    dp_pass2 <= request_pass2;
    dp_bank  <= request_bank;
    dp_addr  <= request_addr;
    dp_mask  <= request_mask;
    dp_new   <= request_new;
  end

  // Requests in flight, cycles 1 to 7
  logic [STAGES:1]        flight_valid;
  logic [STAGES:1][44:0]  flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flight_valid <= '0;
    else
      flight_valid <= {flight_valid[STAGES-1:1], dp_valid};
  end

  always_ff @(posedge clk) begin
    flight <= {flight[STAGES-1:1], {dp_pass2, dp_bank, dp_addr, dp_mask, dp_new}};
  end

  // Stored word: lane input register in cycle 6, compare input in cycle 7
  logic [31:0] old_input;
  logic [31:0] old_compare;

  always_ff @(posedge clk) begin
    old_input   <= dp_old;
    old_compare <= old_input;
  end

  // Depth test: 16-bit sun depth in pass 1, 12-bit camera depth in pass 2
  logic        test_pass2;
  logic [1:0]  test_mask;
  logic [31:0] test_new;
  logic [1:0]  passed;

  assign test_pass2 = flight[STAGES][44];
  assign test_mask  = flight[STAGES][33:32];
  assign test_new   = flight[STAGES][31:0];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [15:0] new_half;
    logic [15:0] old_half;
    logic        nearer;

    assign new_half = test_new[16*h +: 16];
    assign old_half = old_compare[16*h +: 16];
    assign nearer   = test_pass2 ? (new_half[15:4] < old_half[15:4]) : (new_half < old_half);
    assign passed[h] = flight_valid[STAGES] && test_mask[h] && nearer;
  end

  // Write register, cycle 8
  logic write_clk;

  smr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (|passed),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wr_valid <= 1'b0;
    else
      wr_valid <= |passed;
  end

  always_ff @(posedge write_clk) begin
    wr_bank <= flight[STAGES][43];
    wr_addr <= flight[STAGES][42:34];
    wr_mask <= passed;
    wr_data <= test_new;
  end

endmodule
