// Broadcast beat queue

module smr_lane_fifo #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 386
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             ready,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_WIDTH   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [PTR_WIDTH-1:0]   write_ptr;
  logic [PTR_WIDTH-1:0]   read_ptr;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [WIDTH-1:0]       column [DEPTH];

  // Storage, one clock gate an entry. The free entry at the write pointer
  // loads every cycle while there is room, and push only counts it in, so
  // the late bcast_valid reaches no clock gate.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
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

  assign head_valid = (count != '0);

  // Select the head entry
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++)
      if (read_ptr == PTR_WIDTH'(i))
        head_data = column[i];
  end
  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  // Pointers, count and registered ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      ready     <= 1'b0;
    end else begin
      if (push)
        write_ptr <= (write_ptr == PTR_WIDTH'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      if (pop)
        read_ptr <= (read_ptr == PTR_WIDTH'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      count <= count_next;
      ready <= (count_next < COUNT_WIDTH'(DEPTH));
    end
  end

endmodule
