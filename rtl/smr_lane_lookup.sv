// Lookup issue and retire

module smr_lane_lookup #(
  parameter int ISSUE_WIDTH   = 54,
  parameter int COMPARE_WIDTH = 87,
  parameter int TEXEL_WIDTH   = 128,
  parameter int DEPTH         = 6,
  parameter int CREDITS       = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     write,
  input  logic [ISSUE_WIDTH-1:0]   write_issue,
  input  logic [COMPARE_WIDTH-1:0] write_compare,
  output logic                     full,
  output logic                     idle,

  input  logic                     lookup_open,
  output logic                     lk_valid,
  output logic [ISSUE_WIDTH-1:0]   lk_request,
  input  logic                     lk_grant,
  input  logic [TEXEL_WIDTH-1:0]   lk_texels,

  output logic                     compare_valid,
  output logic [COMPARE_WIDTH-1:0] compare_data,
  output logic [TEXEL_WIDTH-1:0]   compare_texels
);

  localparam int PTR_WIDTH    = $clog2(DEPTH);
  localparam int COUNT_WIDTH  = $clog2(DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  logic [PTR_WIDTH-1:0]    tail;
  logic [PTR_WIDTH-1:0]    head;
  logic [PTR_WIDTH-1:0]    issue;
  logic [COUNT_WIDTH-1:0]  count;
  logic [CREDIT_WIDTH-1:0] pending;
  logic                    grant_q;

  function automatic logic [PTR_WIDTH-1:0] next_ptr(input logic [PTR_WIDTH-1:0] ptr);
    return (ptr == PTR_WIDTH'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // Entries live from the write to their grant
  logic [ISSUE_WIDTH-1:0]   issue_column   [DEPTH];
  logic [COMPARE_WIDTH-1:0] compare_column [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                     entry_clk;
    logic [ISSUE_WIDTH-1:0]   issue_data;
    logic [COMPARE_WIDTH-1:0] compare_part;

    smr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && tail == PTR_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      issue_data   <= write_issue;
      compare_part <= write_compare;
    end

    assign issue_column[i]   = issue_data;
    assign compare_column[i] = compare_part;
  end

  // The hub keeps a lane's requests in order until each is granted, so the
  // grant registered in cycle 3 answers the oldest request presented. A
  // request is presented only with a credit, and a credit comes back with
  // the registered grant.
  logic confirm;
  logic available;
  logic credit;
  logic fresh;

  assign confirm   = grant_q;
  assign available = (count > COUNT_WIDTH'(pending));
  assign credit    = (pending < CREDIT_WIDTH'(CREDITS)) || confirm;
  assign fresh     = lookup_open && available && credit;
  assign full      = (count == COUNT_WIDTH'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail     <= '0;
      head     <= '0;
      issue    <= '0;
      count    <= '0;
      pending  <= '0;
      lk_valid <= 1'b0;
      grant_q  <= 1'b0;
    end else begin
      if (write)
        tail <= next_ptr(tail);
      if (confirm)
        head <= next_ptr(head);
      if (fresh)
        issue <= next_ptr(issue);
      count    <= count + COUNT_WIDTH'(write) - COUNT_WIDTH'(confirm);
      pending  <= pending + CREDIT_WIDTH'(fresh) - CREDIT_WIDTH'(confirm);
      lk_valid <= fresh;
      grant_q  <= lk_grant;
    end
  end

  // Entry selects for the request and for retirement
  logic [ISSUE_WIDTH-1:0]   request_entry;
  logic [COMPARE_WIDTH-1:0] retire_entry;

  always_comb begin
    request_entry = '0;
    retire_entry  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (issue == PTR_WIDTH'(i))
        request_entry = issue_column[i];
      if (head == PTR_WIDTH'(i))
        retire_entry = compare_column[i];
    end
  end

  // Request register
  logic request_clk;

  smr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (fresh),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    lk_request <= request_entry;
  end

  // Carry the compare fields of granted entries to cycle 6
  logic                     retire4;
  logic                     retire5;
  logic                     retire6;
  logic [COMPARE_WIDTH-1:0] retire4_data;
  logic [COMPARE_WIDTH-1:0] retire5_data;
  logic [COMPARE_WIDTH-1:0] retire6_data;
  logic                     retire4_clk;
  logic                     retire5_clk;
  logic                     retire6_clk;
  logic                     compare_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire4       <= 1'b0;
      retire5       <= 1'b0;
      retire6       <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      retire4       <= confirm;
      retire5       <= retire4;
      retire6       <= retire5;
      compare_valid <= retire6;
    end
  end

  smr_clock_gate u_retire4_gate (
    .clk         (clk),
    .enable      (confirm),
    .test_enable (scan_en),
    .gated_clk   (retire4_clk)
  );

  smr_clock_gate u_retire5_gate (
    .clk         (clk),
    .enable      (retire4),
    .test_enable (scan_en),
    .gated_clk   (retire5_clk)
  );

  smr_clock_gate u_retire6_gate (
    .clk         (clk),
    .enable      (retire5),
    .test_enable (scan_en),
    .gated_clk   (retire6_clk)
  );

  smr_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (retire6),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge retire4_clk) begin
    retire4_data <= retire_entry;
  end

  always_ff @(posedge retire5_clk) begin
    retire5_data <= retire4_data;
  end

  always_ff @(posedge retire6_clk) begin
    retire6_data <= retire5_data;
  end

  // Lane input register for the texels, then the compare input register
  logic [TEXEL_WIDTH-1:0] texels_q;

  always_ff @(posedge clk) begin
    texels_q <= lk_texels;
  end

  always_ff @(posedge compare_clk) begin
    compare_data   <= retire6_data;
    compare_texels <= texels_q;
  end

  assign idle = (count == '0) && !retire4 && !retire5 && !retire6 && !compare_valid;

endmodule
