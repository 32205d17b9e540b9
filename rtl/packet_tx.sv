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

  localparam logic [7:0] TYPE_STATUS = 8'h83;
  localparam int WORDS = 8;

  logic [31:0] buffer [WORDS];   // buffer[0] drives res_data
  logic [3:0]  held;             // words collected of the packet
  logic [3:0]  length;           // header and payload words
  logic        status;           // the packet is a status result
  logic        sent_header;
  logic        discarding;       // words up to the next header are dropped
  logic        cut;              // a part packet was dropped while the FIFO is closed
  logic [7:0]  lost_res;

  logic        word_first;
  logic [7:0]  word_length;
  logic        fill;
  logic        complete;
  logic        shift;
  logic        lost_now;
  logic [3:0]  store_index;

  // COLLECT
  // A whole packet is collected before res_valid rises, so a reset of smp can
  // never cut a packet that has started on res_.
  assign word_first = result_data[32];
  assign word_length = result_data[23:16];
  assign result_pop = !res_valid && !result_empty;
  assign fill = result_pop && (word_first ? word_length < 8'(WORDS) : held != '0);
  assign store_index = word_first ? 4'd0 : held;
  assign complete = fill && store_index + 1'b1 == (word_first ? 4'(word_length) + 1'b1 : length);
  assign shift = res_valid && res_ready;
  assign result_partial = (held != '0 && !res_valid) || cut;

  always_ff @(posedge clock) begin
    if (shift) begin
      for (int i = 0; i < WORDS - 1; i++) begin
        buffer[i] <= buffer[i + 1];
      end
      if (status && !sent_header) begin
        buffer[0] <= {buffer[1][31:16], lost_res, lost_cfg};
      end
    end else if (fill) begin
      buffer[store_index[2:0]] <= result_data[31:0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      held <= '0;
      length <= '0;
      status <= 1'b0;
      sent_header <= 1'b0;
      discarding <= 1'b0;
      cut <= 1'b0;
    end else begin
      if (fill) begin
        held <= store_index + 1'b1;
        discarding <= 1'b0;
        if (word_first) begin
          length <= 4'(word_length) + 1'b1;
          status <= result_data[31:24] == TYPE_STATUS;
        end
      end else if (result_pop) begin
        held <= '0;
        discarding <= 1'b1;
      end

      if (complete) begin
        res_valid <= 1'b1;
        sent_header <= 1'b0;
      end else if (shift) begin
        sent_header <= 1'b1;
        length <= length - 1'b1;
        if (length == 4'd1) begin
          res_valid <= 1'b0;
          held <= '0;
        end
      end

      // The FIFO counts a part packet through result_partial, so it is only dropped here.
      if (!result_open) begin
        if (held != '0 && !res_valid) begin
          held <= '0;
          cut <= 1'b1;
        end
      end else begin
        cut <= 1'b0;
      end
    end
  end

  // LOST_RES
  // Besides the FIFO's count, a packet is lost here when a header arrives
  // before the packet in hand is complete, and once for each run of words
  // without a header.
  assign lost_now = result_pop && (word_first ? held != '0 || !fill : !fill && !discarding);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lost_res <= '0;
    end else if (lost_res != 8'hff) begin
      if (result_lost && lost_now && lost_res != 8'hfe) begin
        lost_res <= lost_res + 8'd2;
      end else if (result_lost || lost_now) begin
        lost_res <= lost_res + 1'b1;
      end
    end
  end

  assign res_data = buffer[0];

endmodule
