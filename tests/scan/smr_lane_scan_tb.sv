// Scan shift bench of the lane

`timescale 1ns / 1ps

module smr_lane_scan_tb #(
  parameter int CHAINS = 8
);

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift mode with the reset inactive and every other input low
  smr_lane dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .lane_id      ('0),
    .cfg_bias     ('0),
    .cfg_q_min    ('0),
    .cfg_q_max    ('0),
    .bcast_valid  (1'b0),
    .bcast_kind   ('0),
    .bcast_data   ('0),
    .bcast_ready  (),
    .lookup_open  (1'b0),
    .lk_valid     (),
    .lk_mask      (),
    .lk_footprint (),
    .lk_grant     (1'b0),
    .lk_texels    ('0),
    .dp_valid     (),
    .dp_bank      (),
    .dp_addr      (),
    .dp_mask      (),
    .dp_new       (),
    .dp_old       ('0),
    .wr_valid     (),
    .wr_bank      (),
    .wr_addr      (),
    .wr_mask      (),
    .wr_data      (),
    .lane_eop     ()
  );

  scan_flush #(
    .CHAINS (CHAINS)
  ) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
