module config_driver (
  input  logic        sys_clk,
  input  logic        cfg_ready,
  output logic        cfg_valid,
  output logic [31:0] cfg_data
);

  logic [31:0] words [$];              // words not yet accepted, in order
  real drive_ns = 2.0;
  int gap_percent = 0;                 // chance of an idle cycle before a new word
  bit paused = 1'b0;                   // no new word is shown, even inside a packet
  longint accepted = 0;
  longint queued = 0;

  initial begin
    cfg_valid = 1'b0;
    cfg_data = '0;
  end

  function automatic void push(logic [31:0] word);
    words.push_back(word);
    queued++;
  endfunction

  // The MAC's own reset: whatever it had not handed over is forgotten.
  function automatic void flush();
    queued -= words.size();
    words.delete();
    cfg_valid = 1'b0;
  endfunction

  // The MAC stops after the packet on the port, so only the words that finish it stay.
  function automatic void keep(int count);
    while (words.size() > count) begin
      void'(words.pop_back());
      queued--;
    end
  endfunction

  function automatic bit idle();
    return words.size() == 0;
  endfunction

  // A word that is shown stays until it moves. A new word comes only after that.
  always @(posedge sys_clk) begin
    bit moved;
    moved = cfg_valid && cfg_ready;
    if (moved && words.size() > 0) begin
      void'(words.pop_front());
      accepted++;
    end
    #(drive_ns);
    if (moved || !cfg_valid) begin
      if (words.size() > 0 && !paused && $urandom_range(99) >= gap_percent) begin
        cfg_valid = 1'b1;
        cfg_data = words[0];
      end else begin
        cfg_valid = 1'b0;
        cfg_data = $urandom;
      end
    end
  end

endmodule
