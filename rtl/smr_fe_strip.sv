// Front-end strip assembly

module smr_fe_strip (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,

  input  logic [4:0]   vertex_token,
  input  logic         vertex_strip_start,
  input  logic         vertex_pass_end,
  input  logic [105:0] vertex_data,
  input  logic [4:0]   next_token,
  input  logic         next_strip_start,

  output logic [4:0]   triangle_token,
  output logic [7:0]   triangle_second,
  output logic         triangle_pass2,
  output logic [105:0] triangle_vertex0,
  output logic [105:0] triangle_vertex1,
  output logic [105:0] triangle_vertex2
);

  localparam int TOKEN_VERTEX = 0;
  localparam int TOKEN_PASS2  = 1;
  localparam int TOKEN_SECOND = 2;
  localparam int TOKEN_KEEP   = 4;

  // Slot A and pass-1 vertices carry the screen position; slot B the sun-space planes

  logic first_part;
  logic second_part;

  assign first_part  = vertex_token[TOKEN_VERTEX] && !vertex_token[TOKEN_SECOND];
  assign second_part = vertex_token[TOKEN_VERTEX] && vertex_token[TOKEN_SECOND];

  // Count the strip and alternate the winding

  logic [1:0] count;
  logic       parity;
  logic [1:0] count_now;
  logic       parity_now;
  logic       formed;
  logic       swap_second;

  assign count_now  = vertex_strip_start ? 2'd0 : count;
  assign parity_now = vertex_strip_start ? 1'b0 : parity;
  assign formed     = (count_now == 2'd2);

  logic [1:0] count_next;
  logic       parity_next;
  logic       swap_second_next;

  always_comb begin
    count_next       = count;
    parity_next      = parity;
    swap_second_next = swap_second;
    if (first_part) begin
      swap_second_next = parity_now;
      if (vertex_pass_end) begin
        count_next  = 2'd0;
        parity_next = 1'b0;
      end else begin
        count_next  = formed ? 2'd2 : count_now + 2'd1;
        parity_next = parity_now ^ formed;
      end
    end
  end

  // Order selects of the triangle, registered a stage ahead from the next token
  // The selects fan out to every vertex bit of the setup, so each group of
  // bits has registers of its own.

  localparam int COPIES     = 8;
  localparam int COPY_WIDTH = (106 + COPIES - 1) / COPIES;

  logic [COPIES-1:0] select_second;
  logic [COPIES-1:0] select_swap;
  logic              select_pass2;
  logic [7:0]        setup_second;
  logic              select_second_next;
  logic              select_swap_next;

  assign select_second_next = next_token[TOKEN_VERTEX] && next_token[TOKEN_SECOND];
  assign select_swap_next   = select_second_next ? swap_second_next : (!next_strip_start && parity_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= 2'd0;
      parity        <= 1'b0;
      swap_second   <= 1'b0;
      select_second <= '0;
      select_swap   <= '0;
      setup_second  <= '0;
      select_pass2  <= 1'b0;
    end else if (advance) begin
      count         <= count_next;
      parity        <= parity_next;
      swap_second   <= swap_second_next;
      select_second <= {COPIES{select_second_next}};
      setup_second  <= {8{select_second_next}};
      select_swap   <= {COPIES{select_swap_next}};
      select_pass2  <= next_token[TOKEN_PASS2];
    end
  end

  // Keep the last two vertices of each part

  logic         first_clk;
  logic         second_clk;
  logic [105:0] first_older;
  logic [105:0] first_newer;
  logic [85:0]  second_older;
  logic [85:0]  second_newer;

  smr_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (advance && first_part),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  smr_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (advance && second_part),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_older <= first_newer;
    first_newer <= vertex_data;
  end

  always_ff @(posedge second_clk) begin
    second_older <= second_newer;
    second_newer <= vertex_data[85:0];
  end

  // Order the triangle: the first two vertices swap on odd triangles

  logic [105:0] older;
  logic [105:0] newer;

  always_comb begin
    for (int bit_index = 0; bit_index < 106; bit_index++) begin
      logic second;
      logic swap;
      second = select_second[bit_index / COPY_WIDTH];
      swap   = select_swap[bit_index / COPY_WIDTH];
      if (bit_index < 86) begin
        older[bit_index]            = second ? second_older[bit_index] : first_older[bit_index];
        newer[bit_index]            = second ? second_newer[bit_index] : first_newer[bit_index];
        triangle_vertex2[bit_index] = vertex_data[bit_index];
      end else begin
        older[bit_index]            = !second && first_older[bit_index];
        newer[bit_index]            = !second && first_newer[bit_index];
        triangle_vertex2[bit_index] = !second && vertex_data[bit_index];
      end
      triangle_vertex0[bit_index] = swap ? newer[bit_index] : older[bit_index];
      triangle_vertex1[bit_index] = swap ? older[bit_index] : newer[bit_index];
    end
  end

  assign triangle_second  = setup_second;
  assign triangle_pass2   = select_pass2;

  always_comb begin
    triangle_token = vertex_token;
    triangle_token[TOKEN_KEEP] = vertex_token[TOKEN_VERTEX] && !vertex_token[TOKEN_SECOND] && formed;
  end

endmodule
