// Core-domain control

module smr_control
  import smr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      axi_rst_sync_n,
  input  logic                      scan_en,
  input  logic                      axi_phase_q,

  // render events
  input  logic                      start_taken,
  input  logic                      discard_pulse,
  input  logic                      done_pulse,

  // requests and settings from the AXI domain
  input  logic                      go_set,
  input  logic                      done_clear,
  input  logic                      irq_en,

  output logic                      go,
  output logic                      done,
  output logic [DISCARDS_WIDTH-1:0] discards,
  output logic                      start_allowed,
  output logic                      irq
);

  // Take each AXI request at the core edge after the AXI edge that set it.
  // A request register holds for one AXI cycle, so it is taken exactly once,
  // and a read accepted at the next AXI edge already sees the result.
  logic axi_request_edge;
  logic go_next;
  logic done_next;

  assign axi_request_edge = ~axi_phase_q;

  // GO: set by software, cleared by a tile start or either reset. A set
  // wins over a tile start at the same edge, so the later write is kept.
  assign go_next = axi_rst_sync_n & ((go_set & axi_request_edge) | (go & ~start_taken));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      go <= 1'b0;
    else
      go <= go_next;

  // Block a tile start from the edge at which the AXI reset asserts, so
  // that a capture never sees the registers at their defaults
  assign start_allowed = go & axi_rst_sync_n;

  // DONE: set by the last tile beat, which wins over a clear in the same cycle
  assign done_next = axi_rst_sync_n & (done_pulse | (done & ~(done_clear & axi_request_edge)));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      done <= 1'b0;
      irq  <= 1'b0;
    end else begin
      done <= done_next;
      irq  <= done_next & irq_en;
    end

  // Count discarded vertices, saturating
  logic discard_count;
  logic discard_clk;

  assign discard_count = discard_pulse & ~&discards;

  smr_clock_gate u_discards_gate (
    .clk         (clk),
    .enable      (discard_count),
    .test_enable (scan_en),
    .gated_clk   (discard_clk)
  );

  always_ff @(posedge discard_clk or negedge rst_n)
    if (!rst_n)
      discards <= '0;
    else if (discard_count)
      discards <= discards + 1'b1;

endmodule
