// Broadcast beat queue

module smr_lane_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 386,
  parameter int COPY  = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             ready,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [COPY-1:0]  head_copy
);

  // The head is a register of its own and the other entries queue behind it
  localparam int STORE        = DEPTH - 1;
  localparam int PTR_WIDTH    = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int STORED_WIDTH = $clog2(STORE + 1);
  localparam int COUNT_WIDTH  = $clog2(DEPTH + 1);

  logic [PTR_WIDTH-1:0]    write_ptr;
  logic [PTR_WIDTH-1:0]    read_ptr;
  logic [STORED_WIDTH-1:0] stored;
  logic [COUNT_WIDTH-1:0]  count;
  logic [COUNT_WIDTH-1:0]  count_next;
  logic [WIDTH-1:0]        column [STORE];

  function automatic logic [PTR_WIDTH-1:0] next_ptr(input logic [PTR_WIDTH-1:0] ptr);
    return (ptr == PTR_WIDTH'(STORE - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // A beat goes straight to the head when the head is free and nothing waits
  logic refill;
  logic from_store;
  logic to_store;
  logic take_store;

  assign refill     = !head_valid || pop;
  assign from_store = (stored != '0);
  assign to_store   = push && !(refill && !from_store);
  assign take_store = refill && from_store;

  // Storage, one clock gate an entry. The free entry at the write pointer
  // loads every cycle while there is room, and push only counts it in, so
  // the late bcast_valid reaches no clock gate.
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    smr_clock_gate u_gate (
      .clk         (clk),
      .enable      (ready && write_ptr == PTR_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign column[i] = data;
  end

  // Select the oldest stored entry
  logic [WIDTH-1:0] oldest;

  always_comb begin
    oldest = '0;
    for (int i = 0; i < STORE; i++)
      if (read_ptr == PTR_WIDTH'(i))
        oldest = column[i];
  end

  // Head register
  logic head_clk;

  smr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (refill),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= from_store ? oldest : push_data;
  end

  // The top bits load a copy of their own, so that a select that many bits
  // wait for has a driver apart from the rest of the logic
  always_ff @(posedge head_clk) begin
    head_copy <= from_store ? oldest[WIDTH-1 -: COPY] : push_data[WIDTH-1 -: COPY];
  end

  // Pointers, counts and registered ready. The late push only selects
  // between counts and ready values formed ahead of it from count and pop.
  logic [COUNT_WIDTH-1:0] count_kept;

  logic [STORED_WIDTH-1:0] stored_kept;

  assign count_kept  = count - COUNT_WIDTH'(pop);
  assign stored_kept = stored - STORED_WIDTH'(take_store);
  assign count_next = push ? count_kept + 1'b1 : count_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      stored     <= '0;
      count      <= '0;
      head_valid <= 1'b0;
      ready      <= 1'b0;
    end else begin
      if (to_store)
        write_ptr <= next_ptr(write_ptr);
      if (take_store)
        read_ptr <= next_ptr(read_ptr);
      stored <= to_store ? stored_kept + 1'b1 : stored_kept;
      if (refill)
        head_valid <= from_store || push;
      count <= count_next;
      ready <= push ? (count_kept < COUNT_WIDTH'(DEPTH - 1)) : (count_kept < COUNT_WIDTH'(DEPTH));
    end
  end

endmodule
