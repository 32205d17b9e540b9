module result_monitor (
  input  logic        sys_clk,
  input  logic        res_valid,
  input  logic [31:0] res_data,
  output logic        res_ready
);

  typedef struct packed {
    logic [7:0][31:0] words;
    int               length;
    longint           shown_ps;        // when the header first stood on res_data
  } packet_t;

  packet_t packets [$];                // whole packets, oldest first
  real drive_ns = 2.0;
  int ready_percent = 100;
  int stall_after = -1;                // drop res_ready after this many words of a packet
  bit enabled = 1'b0;                  // off until reset has acted on the outputs
  bit stalled = 1'b0;

  packet_t current;
  int expected_length = 0;
  int taken = 0;                       // words of the current packet taken so far
  longint words_taken = 0;
  bit waiting = 1'b0;                  // a word stood without moving at the last edge
  logic [31:0] waiting_data = '0;
  bit shown = 1'b0;
  longint shown_ps = 0;
  longint cut_packets = 0;
  logic [31:0] cut_header = '0;
  int errors = 0;

  initial begin
    res_ready = 1'b0;
    current = '0;
  end

  function automatic void error(string text);
    errors++;
    if (errors <= 10)
      $display("ERROR at %0.3f ns: results: %s", $realtime, text);
  endfunction

  // The MAC's own reset: a packet in progress is cut and the stream starts again at a header.
  function automatic void abort();
    if (taken > 0) begin
      cut_packets++;
      cut_header = current.words[0];
    end
    taken = 0;
    waiting = 1'b0;
    shown = 1'b0;
  endfunction

  function automatic void take(logic [31:0] word);
    if (taken == 0) begin
      current = '0;
      current.shown_ps = shown_ps;
      case (word[31:16])
        16'h8107: expected_length = 8;
        16'h8202: expected_length = 3;
        16'h8303: expected_length = 4;
        default: begin
          error($sformatf("header %08x has an unknown type or length", word));
          expected_length = 1;
        end
      endcase
    end
    current.words[taken] = word;
    taken++;
    words_taken++;
    if (taken == expected_length) begin
      current.length = expected_length;
      if (expected_length > 1)
        packets.push_back(current);
      taken = 0;
    end
  endfunction

  always @(posedge sys_clk) begin
    longint edge_ps;
    bit moved;
    edge_ps = longint'($realtime * 1000.0);
    moved = enabled && res_valid && res_ready;
    if (enabled && waiting && !(res_valid && res_data == waiting_data))
      error($sformatf("word %08x was withdrawn or changed before it moved (now valid %b, %08x)",
                      waiting_data, res_valid, res_data));
    if (moved)
      take(res_data);
    waiting = res_valid && !res_ready;
    waiting_data = res_data;
    #(drive_ns);
    if (res_valid && (moved || !shown))
      shown_ps = edge_ps;
    shown = res_valid;
    if (stall_after >= 0 && taken >= stall_after && taken > 0)
      stalled = 1'b1;
    if (stall_after < 0)
      stalled = 1'b0;
    res_ready = enabled && !stalled && ($urandom_range(99) < ready_percent);
  end

endmodule
