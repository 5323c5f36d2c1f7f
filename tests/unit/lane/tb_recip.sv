// Reciprocal unit testbench

module tb_recip;

  localparam int DEPTH = 131072;

  logic        clk;
  logic        advance;
  logic [31:0] x;
  logic [16:0] r;
  logic [5:0]  p;

  smr_recip #(.WIDTH(32)) dut (
    .clk(clk),
    .advance(advance),
    .x(x),
    .r(r),
    .p(p)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [59:0] vectors [DEPTH];
  int          count;
  int          issued;
  int          checked;
  int          errors;
  int          stage [3];
  string       path;

  initial begin
    advance = 1'b0;
    x = 32'd1;
    for (int i = 0; i < DEPTH; i++)
      vectors[i] = '0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $error("tb_recip: no +vectors=FILE given");
      $finish;
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < DEPTH && vectors[count][59:28] != 32'd0)
      count++;
    if (count == 0) begin
      $error("tb_recip: no vectors read from %s", path);
      $finish;
    end
    $display("tb_recip: %0d vectors", count);

    issued  = 0;
    checked = 0;
    errors  = 0;
    stage   = '{-1, -1, -1};

    // Present a vector each cycle and stall the pipeline at random
    while (checked < count) begin
      @(negedge clk);
      advance = ($urandom_range(0, 7) != 0);
      x = (issued < count) ? vectors[issued][59:28] : 32'd1;
      @(posedge clk);
      if (advance) begin
        stage[2] = stage[1];
        stage[1] = stage[0];
        stage[0] = (issued < count) ? issued : -1;
        if (issued < count)
          issued++;
      end
      #1;
      if (advance && stage[2] >= 0) begin
        if (r !== vectors[stage[2]][24:8] || p !== vectors[stage[2]][5:0]) begin
          errors++;
          if (errors <= 10)
            $display("tb_recip: MISMATCH x=%08h r=%05h p=%0d expected r=%05h p=%0d",
                     vectors[stage[2]][59:28], r, p,
                     vectors[stage[2]][24:8], vectors[stage[2]][5:0]);
        end
        checked++;
        if (checked % 20000 == 0)
          $display("tb_recip: %0d checked", checked);
      end
    end

    if (errors != 0)
      $error("tb_recip: FAIL, %0d of %0d mismatched", errors, checked);
    else
      $display("tb_recip: PASS, %0d vectors", checked);
    $finish;
  end

endmodule
