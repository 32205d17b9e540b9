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

  logic [7:0] remaining;   // payload words still to come
  logic       dropping;    // the FIFO closed inside this packet
  logic       counted;     // the FIFO has counted it and opened again
  logic       header;
  logic       take;
  logic       last;

  // STREAM
  // While the rest of a cut packet is dropped, words are taken without a
  // push, so the MAC is never held by a packet that can no longer arrive.
  assign header = remaining == '0;
  assign cfg_ready = command_open && (dropping || !command_full);
  assign take = cfg_valid && cfg_ready;
  assign last = header ? cfg_data[23:16] == '0 : remaining == 8'd1;

  assign command_valid = cfg_valid && !dropping;
  assign command_data = {header, cfg_data};
  assign command_partial = !header && !counted;

  // PACKET FRAMING
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      remaining <= '0;
      dropping <= 1'b0;
      counted <= 1'b0;
    end else begin
      if (take) begin
        remaining <= header ? cfg_data[23:16] : remaining - 1'b1;
      end

      if (take && last) begin
        dropping <= 1'b0;
        counted <= 1'b0;
      end else begin
        if (!command_open && !header) begin
          dropping <= 1'b1;
        end
        if (command_open && dropping) begin
          counted <= 1'b1;
        end
      end
    end
  end

  // LOST_CFG
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lost_cfg <= '0;
    end else if (command_lost && lost_cfg != 8'hff) begin
      lost_cfg <= lost_cfg + 1'b1;
    end
  end

endmodule
