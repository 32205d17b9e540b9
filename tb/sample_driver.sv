module sample_driver (
  input  logic        smp_clk,
  input  logic        runt,
  input  logic [39:0] fr_time,
  output logic        fe_valid,
  output logic [35:0] fe_i,
  output logic [35:0] fe_q,
  output logic        fr_delim
);

  localparam int WORDS_MAX = 32768;
  localparam logic [39:0] STEP = 40'd768;

  logic [75:0] stim [WORDS_MAX];       // bit 73 delimiter, 72 valid, 71:36 Q, 35:0 I
  bit idle_noise = 1'b0;               // random samples with random valid between receptions
  bit playing = 1'b0;
  bit abort = 1'b0;
  bit word0_seen = 1'b0;
  int word_index = 0;
  logic [39:0] stamp0 = '0;
  realtime delim_edge_ns = 0.0;
  logic [39:0] stray_stamp = '0;       // stamp of the word that carried the last stray delimiter
  int errors = 0;

  initial begin
    fe_valid = 1'b0;
    fe_i = '0;
    fe_q = '0;
    fr_delim = 1'b0;
  end

  function automatic void error(string text);
    errors++;
    if (errors <= 10)
      $display("ERROR at %0.3f ns: samples: %s", $realtime, text);
  endfunction

  // Inputs change anywhere in their window of 0.8 to 4.8 ns after the edge, and a quarter of
  // the time within 0.1 ns of its start.
  function automatic real drive_delay();
    if ($urandom_range(3) == 0)
      return 0.8 + $urandom_range(100) / 1000.0;
    return 0.8 + $urandom_range(4000) / 1000.0;
  endfunction

  function automatic void drive_idle();
    fr_delim = 1'b0;
    if (idle_noise) begin
      fe_valid = 1'($urandom_range(1));
      fe_i = {4'($urandom), $urandom};
      fe_q = {4'($urandom), $urandom};
    end else begin
      fe_valid = 1'b0;
      fe_i = '0;
      fe_q = '0;
    end
  endfunction

  function automatic void drive_word(logic [75:0] word);
    fr_delim = word[73];
    fe_valid = word[72];
    fe_q = word[71:36];
    fe_i = word[35:0];
  endfunction

  // IDLE STREAM
  always @(posedge smp_clk) begin
    if (!playing && !runt) begin
      #(drive_delay());
      if (!playing)
        drive_idle();
    end
  end

  // CASE STIMULUS
  function automatic void reset_progress();
    word0_seen = 1'b0;
    word_index = 0;
  endfunction

  task automatic load(input string path, input int words);
    for (int w = 0; w < WORDS_MAX; w++)
      stim[w] = '0;
    $readmemh(path, stim);
    if (words > WORDS_MAX)
      error($sformatf("%s has %0d words, more than %0d", path, words, WORDS_MAX));
  endtask

  // Word 0 goes to the first edge whose stamp is at or after start_time. The stamp of each
  // following edge is predicted as 768 more and checked against fr_time after the edge.
  task automatic play(input logic [39:0] start_time, input int words, input bit drop_delimiter,
                      output bit completed);
    logic [39:0] shown;
    logic [75:0] word;
    completed = 1'b0;
    word0_seen = 1'b0;
    word_index = 0;
    playing = 1'b1;
    forever begin
      @(posedge smp_clk iff !runt);
      #(drive_delay());
      shown = fr_time;
      if (abort)
        break;
      if (shown + STEP >= start_time)
        break;
      drive_idle();
    end
    if (!abort && shown >= start_time)
      error($sformatf("start time %0d had passed (fr_time %0d) before word 0", start_time, shown));
    for (int w = 0; w < words && !abort; w++) begin
      word = stim[w];
      if (drop_delimiter)
        word[73] = 1'b0;
      drive_word(word);
      @(posedge smp_clk iff !runt);
      if (abort)
        break;
      if (word[73])
        delim_edge_ns = $realtime;
      #(drive_delay());
      word_index = w + 1;
      if (w == 0) begin
        stamp0 = shown + STEP;
        word0_seen = 1'b1;
      end
      if (fr_time != stamp0 + STEP * 40'(w))
        error($sformatf("word %0d: fr_time %0d after its edge, predicted %0d", w, fr_time,
                        stamp0 + STEP * 40'(w)));
      if (w == words - 1)
        completed = 1'b1;
    end
    drive_idle();
    playing = 1'b0;
    abort = 1'b0;
  endtask

  // A delimiter with no reception open, which must be dropped and counted.
  task automatic stray_delimiter();
    playing = 1'b1;
    @(posedge smp_clk iff !runt);
    #(drive_delay());
    drive_idle();
    fr_delim = 1'b1;
    @(posedge smp_clk iff !runt);
    #(drive_delay());
    stray_stamp = fr_time;
    drive_idle();
    playing = 1'b0;
  endtask

endmodule
