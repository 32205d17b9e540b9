// Result packet formatter on sys, the read side of the result FIFO.
module packet_tx (
  input  logic        clock,
  input  logic        reset_n,

  // RESULT STREAM
  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        res_ready,

  // RESULT FIFO, READ SIDE
  input  logic [32:0] result_data,       // bit 32 marks the header
  input  logic        result_empty,
  input  logic        result_open,
  input  logic        result_lost,
  output logic        result_pop,
  output logic        result_partial,

  input  logic [7:0]  lost_cfg
);

  assign res_valid = 1'b0;
  assign res_data = '0;
  assign result_pop = 1'b0;
  assign result_partial = 1'b0;

endmodule
