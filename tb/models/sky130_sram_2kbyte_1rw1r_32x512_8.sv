// Simulation model of the 512 x 32 dual-port SRAM macro

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [512];

  // Sample the inputs at the rising edge
  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [8:0]  address0;
  logic [31:0] data0;
  logic        select1;
  logic [8:0]  address1;

  always @(posedge clk0) begin
    select0 <= ~csb0;
    write0 <= ~web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  always @(posedge clk1) begin
    select1 <= ~csb1;
    address1 <= addr1;
  end

  // Write and read port 0 at the falling edge
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (int i = 0; i < 4; i++) begin
        if (mask0[i]) begin
          memory[address0][8*i +: 8] <= data0[8*i +: 8];
        end
      end
    end
    if (select0 && !write0) begin
      dout0 <= memory[address0];
    end
  end

  // Read port 1 at the falling edge. The bytes that port 0 writes to the
  // same word in the same cycle are unknown.
  always @(negedge clk1) begin
    if (select1) begin
      for (int i = 0; i < 4; i++) begin
        if (select0 && write0 && mask0[i] && address0 == address1) begin
          dout1[8*i +: 8] <= 8'bx;
        end else begin
          dout1[8*i +: 8] <= memory[address1][8*i +: 8];
        end
      end
    end
  end

endmodule
