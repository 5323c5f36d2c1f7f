// Scan shift check

`timescale 1ns / 1ps

module scan_flush #(
  parameter int CHAINS = 1
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // 25 MHz shift clock
  localparam real PERIOD_NS = 40.0;
  localparam int  REPORTED = 3;

  initial clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  int lengths [CHAINS];
  int longest;
  int cycles;

  // Read the traced chain lengths, one a line
  task automatic read_lengths();
    string path;
    int file;
    int value;
    int count;
    if (!$value$plusargs("scan_lengths=%s", path))
      $fatal(1, "scan_flush: no +scan_lengths=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_flush: cannot open %s", path);
    count = 0;
    while ($fscanf(file, "%d", value) == 1) begin
      if (count < CHAINS)
        lengths[count] = value;
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "scan_flush: %s holds %0d lengths for %0d chains", path, count, CHAINS);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (lengths[k] < 1)
        $fatal(1, "scan_flush: chain %0d has length %0d", k, lengths[k]);
      if (lengths[k] > longest)
        longest = lengths[k];
    end
  endtask

  // Pattern bit t: a single one, as many zeros as the longest chain holds,
  // then a pseudo-random sequence longer than that. The sender and the
  // checker each keep a generator state and ask for the bits in order.
  function automatic bit pattern_bit(int t, ref logic [31:0] state);
    if (t == 0)
      return 1'b1;
    if (t <= longest)
      return 1'b0;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  logic [31:0] send_state [CHAINS];
  logic [31:0] check_state [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int failed_chains;
  bit expected;

  initial begin
    read_lengths();
    cycles = 3 * longest + 33;
    for (int k = 0; k < CHAINS; k++) begin
      send_state[k] = 32'h9e37_79b9 ^ (k + 1);
      check_state[k] = send_state[k];
      checked[k] = 0;
      mismatches[k] = 0;
      unknown[k] = 0;
    end
    $display("scan_flush: %0d chains, longest %0d flops, %0d shift cycles of %0.1f ns",
             CHAINS, longest, cycles, PERIOD_NS);

    // Drive between rising edges, then compare what the last flop holds
    // after m + 1 edges with the bit that entered length edges earlier
    for (int m = 0; m < cycles; m++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern_bit(m, send_state[k]);
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (m + 1 >= lengths[k]) begin
          expected = pattern_bit(m + 1 - lengths[k], check_state[k]);
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if ($isunknown(scan_out[k]))
              unknown[k]++;
            if (mismatches[k] < REPORTED)
              $display("scan_flush: chain %0d, cycle %0d, bit %0d: expected %b, got %b",
                       k, m + 1, m + 1 - lengths[k], expected, scan_out[k]);
            mismatches[k]++;
          end
        end
      end
      if ((m + 1) % 1000 == 0)
        $display("scan_flush: %0d of %0d cycles shifted", m + 1, cycles);
    end

    // Report each chain
    failed_chains = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan_flush: chain %0d, length %0d, %0d bits shifted, %0d checked, %0d mismatches (%0d unknown)",
               k, lengths[k], cycles, checked[k], mismatches[k], unknown[k]);
      if (mismatches[k] != 0)
        failed_chains++;
    end
    if (failed_chains == 0)
      $display("scan_flush: PASS, %0d chains shifted %0d cycles without a mismatch", CHAINS, cycles);
    else
      $error("scan_flush: FAIL, %0d of %0d chains with mismatches", failed_chains, CHAINS);
    $finish;
  end

endmodule
