// 256 x 32 SRAM with a read-write port 0 and a read-only port 1.
module sram_256x32 (
  input  logic        clock,
  input  logic        csb0,
  input  logic        web0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  // Every write in this block is a whole word, so the byte mask is tied high.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clock),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (4'b1111),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clock),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
