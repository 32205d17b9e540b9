// Configuration packet parser on sys, the write side of the configuration FIFO.
module packet_rx (
  input  logic        clock,
  input  logic        reset_n,

  // CONFIGURATION STREAM
  input  logic        cfg_valid,
  input  logic [31:0] cfg_data,
  output logic        cfg_ready,

  // CONFIGURATION FIFO, WRITE SIDE
  output logic        command_valid,
  output logic [32:0] command_data,      // bit 32 marks the header
  output logic        command_partial,
  input  logic        command_full,
  input  logic        command_open,
  input  logic        command_lost,

  output logic [7:0]  lost_cfg
);

  assign cfg_ready = 1'b0;
  assign command_valid = 1'b0;
  assign command_data = '0;
  assign command_partial = 1'b0;
  assign lost_cfg = '0;

endmodule
