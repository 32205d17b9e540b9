module ptu_tb;

  // CLOCKS AND CONSTANTS
  localparam real REF_PERIOD_NS = 26.042;
  localparam real SMP_PERIOD_NS = REF_PERIOD_NS * 6.0 / 13.0;
  localparam real SYS_PERIOD_NS = 20.0;
  localparam real TEST_PERIOD_NS = 40.0;
  localparam real STEPS_PER_NS = 1664.0 / REF_PERIOD_NS;
  localparam logic [39:0] STEP = 40'd768;          // system time per smp cycle
  localparam int CASES_MAX = 12;
  localparam int CONFIG_MAX = 64;
  localparam int ARM_LEAD = 300;                   // smp cycles from ARM to start time
  localparam int WINDOW_MARGIN = 2800;             // smp cycles from a delimiter to the next start
  localparam int ABANDONED_WORDS = 1500;           // words of a reception that never gets its delimiter
  localparam real TIME_TOLERANCE = 1536.0;         // steps between the smp copy and the bench's clock

  // The lag accumulator count has no port, so the bench reports the value of the specification.
  localparam int LAG_ACCUMULATORS = 12;

  logic ref_clk = 1'b0;
  logic sys_clk = 1'b0;
  logic test_clk = 1'b0;
  logic sys_hold = 1'b0;
  logic smp_clk;
  logic runt;
  logic smp_running;

  always #(REF_PERIOD_NS / 2.0) ref_clk = ~ref_clk;
  always #(TEST_PERIOD_NS / 2.0) test_clk = ~test_clk;

  // The MAC may hold sys at either level for any time. The next edge comes when it lets go.
  always begin
    #(SYS_PERIOD_NS / 2.0);
    wait (!sys_hold);
    sys_clk = ~sys_clk;
  end

  // PORTS
  logic        smp_rst_n = 1'b1;
  logic        sys_rst_n = 1'b1;
  logic        por_n = 1'b1;
  logic        pm_lock = 1'b0;
  logic        pm_stop_req = 1'b0;
  logic        pm_stop_ack;
  logic        fe_valid;
  logic [35:0] fe_i;
  logic [35:0] fe_q;
  logic        fr_delim;
  logic [39:0] fr_time;
  logic        fr_rmarker;
  logic [2:0]  fr_chip;
  logic        cfg_valid;
  logic [31:0] cfg_data;
  logic        cfg_ready;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_ready;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // DESIGN
  ptu dut (
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_n),
    .fe_valid    (fe_valid),
    .fe_i        (fe_i),
    .fe_q        (fe_q),
    .fr_delim    (fr_delim),
    .fr_time     (fr_time),
    .fr_rmarker  (fr_rmarker),
    .fr_chip     (fr_chip),
    .sys_clk     (sys_clk),
    .sys_rst_n   (sys_rst_n),
    .cfg_valid   (cfg_valid),
    .cfg_data    (cfg_data),
    .cfg_ready   (cfg_ready),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .ref_clk     (ref_clk),
    .por_n       (por_n),
    .pm_lock     (pm_lock),
    .pm_stop_req (pm_stop_req),
    .pm_stop_ack (pm_stop_ack),
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // BENCH PARTS
  smp_synthesizer #(.REF_PERIOD_NS(REF_PERIOD_NS)) u_synthesizer (
    .smp_clk (smp_clk),
    .runt    (runt),
    .running (smp_running)
  );

  sample_driver u_samples (
    .smp_clk  (smp_clk),
    .runt     (runt),
    .fr_time  (fr_time),
    .fe_valid (fe_valid),
    .fe_i     (fe_i),
    .fe_q     (fe_q),
    .fr_delim (fr_delim)
  );

  config_driver u_config (
    .sys_clk   (sys_clk),
    .cfg_ready (cfg_ready),
    .cfg_valid (cfg_valid),
    .cfg_data  (cfg_data)
  );

  result_monitor u_results (
    .sys_clk   (sys_clk),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready)
  );

  // SMP TIME AS SEEN AT THE PORT
  logic [39:0] seen_time = '0;         // fr_time in the current smp cycle
  realtime smp_edge_ns = 0.0;          // the rising edge that began it
  bit smp_edge_runt = 1'b0;
  bit jump_allowed = 1'b1;             // a load of the smp copy may come
  bit frozen = 1'b0;                   // smp is stopped and must not move
  bit change_mark = 1'b0;              // note the next change of fr_time
  bit outputs_checked = 1'b0;          // reset has acted on the outputs
  realtime first_change_ns = 0.0;

  // ERRORS
  int errors = 0;
  string first_error = "";

  function automatic void error(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 30)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // CASES
  string cases_dir = "tests/cases";
  string case_names [CASES_MAX];
  logic [31:0] case_config [CASES_MAX][CONFIG_MAX];
  int case_config_words [CASES_MAX];
  logic [31:0] case_expect [CASES_MAX][40];
  int case_words [CASES_MAX];
  int case_delim [CASES_MAX];
  int case_unique [CASES_MAX];
  int cases_loaded = 0;
  logic [31:0] read_config [CONFIG_MAX];
  logic [31:0] read_expect [40];
  logic [31:0] read_meta [3];

  function automatic string case_file(int slot, string name);
    return {cases_dir, "/", case_names[slot], "/", name};
  endfunction

  task automatic load_case(input string name, output int slot);
    int index;
    slot = cases_loaded;
    cases_loaded++;
    case_names[slot] = name;
    for (int w = 0; w < CONFIG_MAX; w++)
      read_config[w] = '0;
    for (int w = 0; w < 40; w++)
      read_expect[w] = '0;
    for (int w = 0; w < 3; w++)
      read_meta[w] = '0;
    $readmemh(case_file(slot, "config.hex"), read_config);
    $readmemh(case_file(slot, "expect.hex"), read_expect);
    $readmemh(case_file(slot, "meta.hex"), read_meta);
    index = 0;
    while (index < CONFIG_MAX && read_config[index] != 0)
      index += 1 + int'(read_config[index][23:16]);
    case_config_words[slot] = index;
    for (int w = 0; w < CONFIG_MAX; w++)
      case_config[slot][w] = read_config[w];
    for (int w = 0; w < 40; w++)
      case_expect[slot][w] = read_expect[w];
    case_words[slot] = int'(read_meta[0]);
    case_delim[slot] = int'(read_meta[1]);
    case_unique[slot] = int'(read_meta[2]);
    if (case_words[slot] == 0 || index == 0 || index > CONFIG_MAX)
      error($sformatf("case %s is missing or unreadable in %s", name, cases_dir));
  endtask

  // SCOREBOARD
  typedef struct packed {
    logic [7:0][31:0] words;
    int               length;
    longint           shown_ps;
  } packet_t;

  typedef struct {
    int          slot;
    logic [39:0] stamp0;
    bit          failed;                 // loss of lock: header and zeros
    realtime     delim_ns;
    bit          measure;                // counts towards result_cycles
    bit          waited;                 // flag bit 3, the start waited for a bank clear
  } receive_t;

  typedef struct {
    logic [39:0] rmarker;
    bit          late;
  } transmit_t;

  typedef struct {
    int          lost_cfg_min;
    int          lost_cfg_max;
    int          lost_res_min;
    int          lost_res_max;
    int          err_min;
    int          err_max;
    logic [4:0]  state_mask;
    logic [4:0]  state_value;
    bit          check_time;
    logic [39:0] time_low;
  } status_t;

  receive_t receive_expected [$];
  transmit_t transmit_expected [$];
  status_t status_expected [$];
  logic [7:0] order_expected [$];        // result types in the order they must leave
  logic [39:0] strobe_times [$];

  int next_sequence = 0;
  bit sequence_restart = 1'b1;           // an smp reset since the last result
  bit sequence_gap = 1'b0;               // a sys reset since the last result
  int results_checked = 0;
  int loop_latency = -1;
  int result_cycles = -1;
  int restart_ref_cycles = -1;
  logic [15:0] antenna_delay = '0;       // as the design holds it, for transmit results

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic void check_sequence(logic [31:0] header);
    logic [7:0] sequence_number;
    logic [7:0] distance;
    sequence_number = header[7:0];
    distance = sequence_number - 8'(next_sequence);
    if (distance == 0) begin
    end else if (sequence_restart && sequence_number == 0) begin
    end else if (sequence_gap && distance < 8) begin
    end else begin
      error($sformatf("result %08x has sequence number %0d, expected %0d", header, sequence_number,
                      next_sequence[7:0]));
    end
    if (sequence_number == 0 && distance != 0)
      sequence_restart = 1'b0;
    sequence_gap = 1'b0;
    next_sequence = int'(sequence_number) + 1;
  endfunction

  function automatic logic [7:0][31:0] expected_receive(int slot, int latency, logic [39:0] stamp0, bit waited);
    logic [7:0][31:0] words;
    logic [39:0] rmarker;
    for (int w = 0; w < 8; w++)
      words[w] = case_expect[slot][8 * latency + w];
    words[0][11] = waited;
    rmarker = {words[2][7:0], words[1]} + stamp0;
    words[1] = rmarker[31:0];
    words[2] = {words[2][31:8], rmarker[39:32]};
    words[7] = words[7] + stamp0[31:0];
    return words;
  endfunction

  function automatic void check_receive(packet_t packet);
    receive_t entry;
    logic [7:0][31:0] expected;
    int matched;
    int measured;
    if (receive_expected.size() == 0) begin
      error($sformatf("receive result %08x %08x %08x with no reception pending", packet.words[0],
                      packet.words[1], packet.words[2]));
      return;
    end
    entry = receive_expected.pop_front();
    if (entry.failed) begin
      if (!packet.words[0][9])
        error($sformatf("receive result after a loss of lock has flags %02x, not the failed flag",
                        packet.words[0][15:8]));
      for (int w = 1; w < 8; w++)
        if (packet.words[w] != 0)
          error($sformatf("failed receive result has word %0d = %08x, not 0", w, packet.words[w]));
      return;
    end
    matched = 0;
    for (int latency = 0; latency < 5; latency++) begin
      expected = expected_receive(entry.slot, latency, entry.stamp0, entry.waited);
      if ((packet.words[0] & 32'hFFFF_FF00) == (expected[0] & 32'hFFFF_FF00)
          && packet.words[7:1] == expected[7:1])
        matched |= 1 << latency;
    end
    if (matched == 0) begin
      expected = expected_receive(entry.slot, 1, entry.stamp0, entry.waited);
      error($sformatf("case %s: receive result matched the model at no loop latency (stamp of word 0 %0d)",
                      case_names[entry.slot], entry.stamp0));
      for (int w = 0; w < 8; w++)
        if (w > 0 ? packet.words[w] != expected[w] : packet.words[0][31:8] != expected[0][31:8])
          $display("  case %s word %0d: got %08x, model at latency 9 gives %08x", case_names[entry.slot],
                   w, packet.words[w], expected[w]);
      return;
    end
    measured = -1;
    for (int latency = 0; latency < 5; latency++)
      if (matched[latency] && case_unique[entry.slot][latency])
        measured = 8 + latency;
    if (measured >= 0) begin
      if (loop_latency >= 0 && measured != loop_latency)
        error($sformatf("case %s: loop update latency %0d, earlier cases gave %0d", case_names[entry.slot],
                        measured, loop_latency));
      if (measured > loop_latency)
        loop_latency = measured;
    end
    if (entry.measure)
      result_cycles = max_int(result_cycles,
                              int'($ceil((packet.shown_ps / 1000.0 - entry.delim_ns) / SMP_PERIOD_NS)));
    $display("case %s: result matched the model (latencies %05b, stamp of word 0 %0d)",
             case_names[entry.slot], matched, entry.stamp0);
  endfunction

  function automatic void check_transmit(packet_t packet);
    transmit_t entry;
    if (transmit_expected.size() == 0) begin
      error($sformatf("transmit result %08x %08x with no transmit pending", packet.words[0], packet.words[1]));
      return;
    end
    entry = transmit_expected.pop_front();
    if (packet.words[0][8] != entry.late)
      error($sformatf("transmit result late flag %0d, expected %0d", packet.words[0][8], entry.late));
    if ({packet.words[2][7:0], packet.words[1]} != entry.rmarker)
      error($sformatf("TX RMARKER %02x%08x, expected %010x", packet.words[2][7:0], packet.words[1],
                      entry.rmarker));
  endfunction

  function automatic void check_status(packet_t packet);
    status_t entry;
    int lost_cfg;
    int lost_res;
    int err;
    logic [31:0] elapsed;
    if (status_expected.size() == 0) begin
      error($sformatf("status result %08x with no STATUS pending", packet.words[0]));
      return;
    end
    entry = status_expected.pop_front();
    lost_cfg = int'(packet.words[1][7:0]);
    lost_res = int'(packet.words[1][15:8]);
    err = int'(packet.words[1][23:16]);
    if (lost_cfg < entry.lost_cfg_min || lost_cfg > entry.lost_cfg_max)
      error($sformatf("LOST_CFG %0d, expected %0d to %0d", lost_cfg, entry.lost_cfg_min, entry.lost_cfg_max));
    if (lost_res < entry.lost_res_min || lost_res > entry.lost_res_max)
      error($sformatf("LOST_RES %0d, expected %0d to %0d", lost_res, entry.lost_res_min, entry.lost_res_max));
    if (err < entry.err_min || err > entry.err_max)
      error($sformatf("ERR %0d, expected %0d to %0d", err, entry.err_min, entry.err_max));
    if ((packet.words[2][4:0] & entry.state_mask) != entry.state_value)
      error($sformatf("status state %05b, expected %05b under mask %05b", packet.words[2][4:0],
                      entry.state_value, entry.state_mask));
    elapsed = seen_time[31:0] - entry.time_low[31:0];
    if (entry.check_time && packet.words[3] - entry.time_low[31:0] > elapsed)
      error($sformatf("status time %0d lies outside %0d to %0d", packet.words[3], entry.time_low[31:0],
                      seen_time[31:0]));
  endfunction

  function automatic void check_packet(packet_t packet);
    logic [7:0] kind;
    results_checked++;
    check_sequence(packet.words[0]);
    if (order_expected.size() > 0) begin
      kind = order_expected.pop_front();
      if (packet.words[0][31:24] != kind)
        error($sformatf("result of type %02x came where type %02x was formed first", packet.words[0][31:24],
                        kind));
    end
    case (packet.words[0][31:24])
      8'h81: check_receive(packet);
      8'h82: check_transmit(packet);
      8'h83: check_status(packet);
      default: ;
    endcase
  endfunction

  always @(posedge ref_clk)
    while (u_results.packets.size() > 0)
      check_packet(u_results.packets.pop_front());

  // SMP MONITOR
  // Outputs are read at the falling edge, when a netlist has settled too. A change of fr_time
  // belongs to the rising edge before it.

  always @(posedge smp_clk) begin
    smp_edge_ns = $realtime;
    smp_edge_runt = runt;
  end

  always @(negedge smp_clk) begin
    if (fr_time != seen_time) begin
      if (outputs_checked) begin
        if (smp_edge_runt && fr_time - seen_time == STEP)
          error($sformatf("fr_time stepped from %0d to %0d on a runt pulse", seen_time, fr_time));
        else if (frozen)
          error($sformatf("fr_time changed from %0d to %0d while smp was stopped", seen_time, fr_time));
        else if (!jump_allowed && fr_time - seen_time != STEP)
          error($sformatf("fr_time stepped from %0d to %0d", seen_time, fr_time));
      end
      if (change_mark) begin
        first_change_ns = smp_edge_ns;
        change_mark = 1'b0;
      end
    end
    seen_time = fr_time;
    if (fr_rmarker && !smp_edge_runt && outputs_checked) begin
      if (strobe_times.size() == 0) begin
        error($sformatf("fr_rmarker at fr_time %0d with no transmit pending", seen_time));
      end else begin
        logic [39:0] rounded;
        rounded = strobe_times.pop_front();
        if (!(seen_time <= rounded && rounded < seen_time + STEP))
          error($sformatf("fr_rmarker at fr_time %0d for a transmit at %0d", seen_time, rounded));
        else if (fr_chip != 3'((rounded - seen_time) / 128))
          error($sformatf("fr_chip %0d for a transmit at %0d in the cycle at %0d", fr_chip, rounded, seen_time));
      end
    end else if (strobe_times.size() > 0 && !jump_allowed && seen_time > strobe_times[0] + STEP) begin
      error($sformatf("no fr_rmarker for the transmit at %0d (fr_time now %0d)", strobe_times[0], seen_time));
      void'(strobe_times.pop_front());
    end
  end

  // OUTPUTS MOVE ONLY AT THEIR OWN CLOCK
  // Apart from an asynchronous reset, every output changes at a rising edge of its domain.
  realtime sys_edge_ns = 0.0;
  realtime ref_edge_ns = 0.0;

  always @(posedge sys_clk)
    sys_edge_ns = $realtime;

  always @(posedge ref_clk)
    ref_edge_ns = $realtime;

  always @(fr_time or fr_rmarker or fr_chip)
    if (outputs_checked && !jump_allowed && smp_rst_n && $realtime != smp_edge_ns)
      error("an fr_ output changed away from a rising edge of smp_clk");

  always @(cfg_ready or res_valid or res_data)
    if (reset_checks && sys_rst_n && por_n && $realtime != sys_edge_ns)
      error("a cfg_ or res_ output changed away from a rising edge of sys_clk");

  always @(pm_stop_ack)
    if (reset_checks && por_n && $realtime != ref_edge_ns)
      error("pm_stop_ack changed away from a rising edge of ref_clk");

  // RESET AND HANDSHAKE CHECKS
  bit reset_checks = 1'b0;
  bit stop_window = 1'b0;
  int smp_reset_edges = 0;

  always @(posedge sys_clk) begin
    smp_reset_edges = smp_rst_n ? 0 : smp_reset_edges + 1;
    if (reset_checks) begin
      if ((!sys_rst_n || !por_n) && cfg_ready)
        error("cfg_ready is high while sys is in reset");
      if ((!sys_rst_n || !por_n) && res_valid)
        error("res_valid is high while sys is in reset");
      if (smp_reset_edges >= 4 && cfg_ready)
        error("cfg_ready is high while smp is in reset");
    end
  end

  always @(posedge ref_clk)
    if (reset_checks && pm_stop_ack && !stop_window)
      error("pm_stop_ack is high with no stop requested");

  // WAITS
  task automatic wait_ref(input int cycles);
    repeat (cycles) @(posedge ref_clk);
  endtask

  task automatic wait_smp(input int cycles);
    repeat (cycles) @(negedge smp_clk iff !runt);
  endtask

  task automatic wait_config_sent(input string what);
    int limit;
    limit = 4000;
    while (!u_config.idle() && limit > 0) begin
      @(posedge ref_clk);
      limit--;
    end
    if (!u_config.idle())
      error($sformatf("%s: the configuration port took no word for 100 us", what));
  endtask

  task automatic wait_results(input string what, input int limit_us = 120);
    int limit;
    limit = limit_us * 39;
    while ((receive_expected.size() > 0 || transmit_expected.size() > 0 || status_expected.size() > 0)
           && limit > 0) begin
      @(posedge ref_clk);
      limit--;
    end
    if (limit == 0)
      error($sformatf("%s: results missing after %0d us: %0d receive, %0d transmit, %0d status", what,
                      limit_us, receive_expected.size(), transmit_expected.size(), status_expected.size()));
    receive_expected.delete();
    transmit_expected.delete();
    status_expected.delete();
    order_expected.delete();
  endtask

  // Waits for the first change of fr_time after the mark, and returns its edge.
  task automatic wait_first_change(input string what, input int limit_ref, output bit seen);
    int limit;
    limit = limit_ref;
    while (change_mark && limit > 0) begin
      @(posedge ref_clk);
      limit--;
    end
    seen = !change_mark;
    if (!seen) begin
      change_mark = 1'b0;
      error($sformatf("%s: smp did not run within %0d ref cycles", what, limit_ref));
    end
  endtask

  // TIME BASE
  bit anchored = 1'b0;
  real anchor_offset = 0.0;
  real offset_worst = 0.0;

  // After a load of the smp copy, fr_time must agree with the time that the bench has seen pass.
  task automatic settle_time(input string what);
    real offset;
    jump_allowed = 1'b1;
    wait_smp(48);
    jump_allowed = 1'b0;
    wait_smp(4);
    #0.1;
    offset = real'(seen_time) - smp_edge_ns * STEPS_PER_NS;
    if (!anchored) begin
      anchored = 1'b1;
      anchor_offset = offset;
    end else begin
      if (offset - anchor_offset > offset_worst || anchor_offset - offset > offset_worst)
        offset_worst = offset > anchor_offset ? offset - anchor_offset : anchor_offset - offset;
      if (offset - anchor_offset > TIME_TOLERANCE || anchor_offset - offset > TIME_TOLERANCE)
        error($sformatf("%s: fr_time %0d is %0.0f steps from the time that passed", what, seen_time,
                        offset - anchor_offset));
    end
  endtask

  // PACKETS
  function automatic void send(logic [31:0] word);
    u_config.push(word);
  endfunction

  function automatic void send_config(int slot);
    logic [31:0] header;
    int index;
    for (int w = 0; w < case_config_words[slot]; w++)
      send(case_config[slot][w]);
    index = 0;
    while (index < case_config_words[slot]) begin
      header = case_config[slot][index];
      if (header[31:24] == 8'h01)
        for (int n = 0; n < int'(header[23:16]); n++)
          if (int'(header[7:0]) + n == 7)
            antenna_delay = case_config[slot][index + 1 + n][15:0];
      index += 1 + int'(header[23:16]);
    end
  endfunction

  function automatic void send_write(int address, logic [31:0] value);
    send(32'h0101_0000 | 32'(address));
    send(value);
    if (address == 7)
      antenna_delay = value[15:0];
  endfunction

  function automatic void send_arm(logic [39:0] start_time);
    send(32'h0202_0000);
    send(start_time[31:0]);
    send({24'd0, start_time[39:32]});
  endfunction

  function automatic void send_transmit(logic [39:0] transmit_time, bit late);
    transmit_t entry;
    logic [39:0] rounded;
    send(32'h0302_0000);
    send(transmit_time[31:0]);
    send({24'd0, transmit_time[39:32]});
    rounded = (transmit_time + 40'd64) & ~40'd127;
    entry.rmarker = rounded + 40'(antenna_delay);
    entry.late = late;
    transmit_expected.push_back(entry);
    if (!late)
      strobe_times.push_back(rounded);
  endfunction

  function automatic status_t status_idle(int err);
    status_t entry;
    entry.lost_cfg_min = 0;
    entry.lost_cfg_max = 0;
    entry.lost_res_min = 0;
    entry.lost_res_max = 0;
    entry.err_min = err;
    entry.err_max = err;
    entry.state_mask = 5'b11111;
    entry.state_value = 5'b10000;
    entry.check_time = 1'b1;
    entry.time_low = seen_time;
    return entry;
  endfunction

  // The clear that follows every window pass runs for 254 cycles after the result, so an idle
  // status waits for it.
  task automatic check_idle(input int err, input string what);
    wait_smp(300);
    send_status(status_idle(err));
    wait_results(what);
  endtask

  function automatic void send_status(status_t entry);
    send(32'h0400_0000);
    status_expected.push_back(entry);
  endfunction

  // RECEPTIONS
  task automatic play_case(input int slot, input logic [39:0] start_time, input bit measure,
                           output bit completed, input bit waited = 1'b0);
    receive_t entry;
    u_samples.load(case_file(slot, "stim.hex"), case_words[slot]);
    u_samples.play(start_time, case_words[slot], 1'b0, completed);
    if (completed) begin
      entry.slot = slot;
      entry.stamp0 = u_samples.stamp0;
      entry.failed = 1'b0;
      entry.delim_ns = u_samples.delim_edge_ns;
      entry.measure = measure;
      entry.waited = waited;
      receive_expected.push_back(entry);
    end
  endtask

  task automatic receive(input int slot, input bit with_config, input bit measure);
    logic [39:0] start_time;
    bit completed;
    if (with_config)
      send_config(slot);
    wait_config_sent({"configuration of ", case_names[slot]});
    start_time = seen_time + STEP * ARM_LEAD;
    send_arm(start_time);
    play_case(slot, start_time, measure, completed);
  endtask

  // POWER AND CLOCK CONTROL
  task automatic power_on();
    bit seen;
    #1.0;
    por_n = 1'b0;
    smp_rst_n = 1'b0;
    sys_rst_n = 1'b0;
    wait_ref(2);

    // A clear that starts asserted gives no edge in simulation, so the stop gate's enable flops
    // from a random start state are cleared only by a clock edge. One full pulse comes first,
    // so that no runt meets an enable that was never cleared.
    u_synthesizer.full_pulse();
    fork
      u_synthesizer.power_up(3);
    join_none
    wait_ref(6);
    #($urandom_range(20000) / 1000.0);
    por_n = 1'b1;
    wait (smp_running);
    #($urandom_range(50000) / 1000.0);
    pm_lock = 1'b1;
    wait_ref(4);
    #($urandom_range(20000) / 1000.0);
    sys_rst_n = 1'b1;
    #($urandom_range(20000) / 1000.0);
    smp_rst_n = 1'b1;
    change_mark = 1'b1;
    wait_first_change("power-on", 200, seen);

    // A reset that starts low gives no edge in simulation, and smp has no clock edge until the
    // gate opens, so from a random start state the domain behind it may not be reset yet.
    // Both resets are applied once more now that every clock runs.
    wait_smp(8);
    #($urandom_range(5000) / 1000.0);
    smp_rst_n = 1'b0;
    sys_rst_n = 1'b0;
    wait_smp(8);
    #($urandom_range(5000) / 1000.0);
    sys_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    wait_smp(8);
    outputs_checked = 1'b1;
    settle_time("power-on");
    u_results.enabled = 1'b1;
    wait_smp(300);
    reset_checks = 1'b1;
  endtask

  task automatic stop_and_restart(input bit power_cycle, input bit lock_first, input bit cut_restart);
    realtime later_ns;
    int limit;
    int cycles;
    bit seen;
    #($urandom_range(26042) / 1000.0);
    stop_window = 1'b1;
    pm_stop_req = 1'b1;
    limit = 100;
    while (!pm_stop_ack && limit > 0) begin
      @(posedge ref_clk);
      limit--;
    end
    if (!pm_stop_ack)
      error("pm_stop_ack did not rise within 100 ref cycles of pm_stop_req");
    frozen = 1'b1;
    jump_allowed = 1'b1;
    if (power_cycle) begin
      u_synthesizer.power_down();
      #(1.0 + $urandom_range(5000) / 1000.0);
      pm_lock = 1'b0;
      #(150.0 + $urandom_range(450000) / 1000.0);
      if (lock_first) begin
        u_synthesizer.power_up(2 + $urandom_range(3));
        #(20.0 + $urandom_range(180000) / 1000.0);
        pm_lock = 1'b1;
        #(20.0 + $urandom_range(480000) / 1000.0);
        pm_stop_req = 1'b0;
      end else begin
        pm_stop_req = 1'b0;
        u_synthesizer.power_up(2 + $urandom_range(3));
        #(20.0 + $urandom_range(300000) / 1000.0);
        pm_lock = 1'b1;
      end
    end else begin
      #(50.0 + $urandom_range(550000) / 1000.0);
      pm_stop_req = 1'b0;
    end
    later_ns = $realtime;

    // A new request before smp reaches the registers ends the restart as a stop.
    if (cut_restart) begin
      wait_ref(2 + $urandom_range(8));
      #($urandom_range(26042) / 1000.0);
      pm_stop_req = 1'b1;
      limit = 100;
      while (!pm_stop_ack && limit > 0) begin
        @(posedge ref_clk);
        limit--;
      end
      if (!pm_stop_ack)
        error("a stop request during a restart was not acknowledged");
      wait_ref(4 + $urandom_range(20));
      #($urandom_range(26042) / 1000.0);
      pm_stop_req = 1'b0;
      later_ns = $realtime;
    end

    frozen = 1'b0;
    change_mark = 1'b1;
    wait_first_change("restart", 200, seen);
    if (seen) begin
      cycles = int'($ceil((first_change_ns - later_ns) / REF_PERIOD_NS));
      restart_ref_cycles = max_int(restart_ref_cycles, cycles);
    end
    limit = 100;
    while (pm_stop_ack && limit > 0) begin
      @(posedge ref_clk);
      limit--;
    end
    if (pm_stop_ack)
      error("pm_stop_ack stayed high after smp ran again");
    stop_window = 1'b0;
    settle_time("restart");
  endtask

  // Lock is lost while smp runs. The output runs slow for a few edges, or dies at once. It is never
  // made fast, because timing is closed at the locked period only.
  task automatic lose_lock(input int edges_before_death);
    realtime later_ns;
    bit seen;
    jump_allowed = 1'b1;
    sequence_restart = 1'b1;
    #($urandom_range(12000) / 1000.0);
    pm_lock = 1'b0;
    u_synthesizer.lose_lock(edges_before_death, 1.08);

    // No runt may come within 12 ref cycles of pm_lock falling.
    #(12.0 * REF_PERIOD_NS + $urandom_range(700000) / 1000.0);
    u_synthesizer.power_up(3);
    #(50.0 + $urandom_range(250000) / 1000.0);
    pm_lock = 1'b1;
    later_ns = $realtime;
    change_mark = 1'b1;
    wait_first_change("restart after a loss of lock", 200, seen);
    if (seen)
      restart_ref_cycles = max_int(restart_ref_cycles,
                                   int'($ceil((first_change_ns - later_ns) / REF_PERIOD_NS)));
    settle_time("restart after a loss of lock");
  endtask

  bit sys_stops_done = 1'b0;

  task automatic sys_stops(input int count, input int spacing_ns);
    sys_stops_done = 1'b0;
    repeat (count) begin
      #($urandom_range(spacing_ns * 1000) / 1000.0 + 100.0);
      sys_hold = 1'b1;
      #(30.0 + $urandom_range(700000) / 1000.0);
      sys_hold = 1'b0;
    end
    sys_stops_done = 1'b1;
  endtask

  // Starts a configuration packet and lets it stop halfway, with the result port stalled in
  // the middle of a status result.
  task automatic half_packets(input bit expect_status);
    longint accepted;
    int limit;
    u_results.stall_after = 1;
    if (expect_status)
      send_status(status_idle(0));
    else
      send(32'h0400_0000);
    limit = 2000;
    while (!u_results.stalled && limit > 0) begin
      @(posedge ref_clk);
      limit--;
    end
    if (!u_results.stalled)
      error("no status result came to stall on");
    accepted = u_config.accepted;
    send(32'h0508_0000);
    repeat (8)
      send($urandom);
    limit = 2000;
    while (u_config.accepted < accepted + 4 && limit > 0) begin
      @(posedge ref_clk);
      limit--;
    end
    if (u_config.accepted < accepted + 4)
      error("the configuration port stalled in the CODE packet");
    #($urandom_range(20000) / 1000.0);
  endtask

  // Starts a CODE packet and holds back its words after the fourth has moved.
  task automatic pause_in_packet();
    longint accepted;
    int limit;
    accepted = u_config.accepted;
    send(32'h0508_0000);
    repeat (8)
      send($urandom);
    limit = 2000;
    while (u_config.accepted < accepted + 4 && limit > 0) begin
      @(posedge ref_clk);
      limit--;
    end
    u_config.paused = 1'b1;
    if (u_config.accepted < accepted + 4)
      error("the configuration port stalled in the CODE packet");
  endtask

  // TESTS
  int slot_of [string];
  int words_before = 0;                // reception progress at which a test steps in

  task automatic load(input string name);
    int slot;
    load_case(name, slot);
    slot_of[name] = slot;
  endtask

  task automatic test_workload();
    string names [3];
    logic [39:0] start_time;
    bit completed;
    names = '{"workload_1", "workload_2", "workload_3"};
    foreach (names[n])
      load(names[n]);
    u_samples.idle_noise = 1'b1;
    power_on();
    send_status(status_idle(0));
    send_config(slot_of[names[0]]);
    foreach (names[n]) begin
      wait_config_sent(names[n]);
      start_time = seen_time + STEP * ARM_LEAD;
      send_arm(start_time);
      u_samples.reset_progress();
      fork
        play_case(slot_of[names[n]], start_time, 1'b1, completed);
        begin
          wait (u_samples.word0_seen);
          wait_smp(50);
          send_transmit(seen_time + STEP * (200 + $urandom_range(100)) + 40'($urandom_range(767)), 1'b0);
          wait_smp(10);
          send_transmit(seen_time + STEP * (1200 + $urandom_range(100)) + 40'($urandom_range(767)), 1'b0);
          if (n < 2)
            send_config(slot_of[names[n + 1]]);
        end
      join
      wait_results(names[n]);
    end
    check_idle(0, "final status");
  endtask

  task automatic test_slips();
    logic [39:0] start_time;
    bit completed;
    status_t status;
    load("late_slip");
    load("early_slip");
    load("short");
    u_samples.idle_noise = 1'b1;
    u_results.ready_percent = 60;
    u_config.gap_percent = 30;
    power_on();

    // late slips from the first frame on, with a status while the reception is open
    send_config(slot_of["late_slip"]);
    wait_config_sent("late_slip");
    words_before = case_words[slot_of["late_slip"]] / 3;
    start_time = seen_time + STEP * ARM_LEAD;
    send_arm(start_time);
    u_samples.reset_progress();
    fork
      play_case(slot_of["late_slip"], start_time, 1'b0, completed);
      begin
        wait (u_samples.word_index >= words_before);
        status = status_idle(0);
        status.state_value = 5'b10001;
        send_status(status);
      end
    join
    wait_results("late_slip");

    // early slips from the first frame on, then a delimiter before the third symbol
    receive(slot_of["early_slip"], 1'b1, 1'b0);
    wait_results("early_slip");
    receive(slot_of["short"], 1'b1, 1'b0);
    wait_results("short");
  endtask

  task automatic test_rearm();
    logic [39:0] first_start;
    logic [39:0] second_start;
    bit completed;
    load("basic");
    load("channel_b");
    load("short");
    u_samples.idle_noise = 1'b1;
    u_results.ready_percent = 80;
    u_config.gap_percent = 20;
    power_on();
    send_status(status_idle(0));
    wait_results("status after power-on");

    // basic then channel_b, the second ARM held in the FIFO behind the first window pass
    send_config(slot_of["basic"]);
    wait_config_sent("basic");
    first_start = seen_time + STEP * ARM_LEAD;
    second_start = first_start + STEP * (case_delim[slot_of["basic"]] + WINDOW_MARGIN);
    send_arm(first_start);
    play_case(slot_of["basic"], first_start, 1'b0, completed);
    send_config(slot_of["channel_b"]);
    send_arm(second_start);
    play_case(slot_of["channel_b"], second_start, 1'b0, completed);
    wait_results("basic and channel_b");

    // an ARM whose start time falls in the clear after that window pass, with no valid word
    // until well after the clear, starts at the first valid word and sets flag bit 3
    u_samples.idle_noise = 1'b0;
    first_start = seen_time + STEP * 40;
    second_start = first_start + STEP * 400;
    send_arm(first_start);
    play_case(slot_of["channel_b"], second_start, 1'b0, completed, 1'b1);
    u_samples.idle_noise = 1'b1;
    wait_results("channel_b after a start in the clear");

    // packets that must be dropped and counted, and a delimiter with no reception
    send(32'h0000_0000);
    send(32'h0602_0000);
    send($urandom);
    send($urandom);
    send(32'h0401_0000);
    send($urandom);
    send(32'h0201_0000);
    send($urandom);
    send(32'h0507_0000);
    repeat (7)
      send($urandom);
    send(32'h0100_0000);
    send(32'h0111_0000);
    repeat (17)
      send($urandom);
    send(32'h0101_0009);
    send($urandom);
    wait_config_sent("error packets");
    u_samples.stray_delimiter();
    wait_smp(20);
    check_idle(9, "error count");

    // a status holds the counters of its own turn, even when it waits for room in the result
    // FIFO and a bad packet right behind it has been counted by the time it is written
    u_results.ready_percent = 0;
    repeat (6)
      send_status(status_idle(9));
    send(32'h0000_0000);
    wait_config_sent("statuses and a bad packet");
    wait_smp(100);
    u_results.ready_percent = 80;
    wait_results("statuses ahead of a bad packet");
    check_idle(10, "error count after it");

    // channel_b again on the registers that survived the dropped packets, its ARM replacing
    // one that still waits for a later start
    first_start = seen_time + STEP * (ARM_LEAD + case_delim[slot_of["channel_b"]] + WINDOW_MARGIN);
    second_start = seen_time + STEP * ARM_LEAD;
    send_arm(first_start);
    send_arm(second_start);
    play_case(slot_of["channel_b"], second_start, 1'b0, completed);
    wait_results("channel_b on the replacing ARM");
    while (seen_time < first_start + STEP * 100)
      wait_smp(100);
    check_idle(10, "no reception at the replaced start time");

    // a reception that never gets its delimiter, abandoned by the next ARM, which clears the
    // banks before short starts
    send_config(slot_of["basic"]);
    wait_config_sent("basic without its delimiter");
    first_start = seen_time + STEP * ARM_LEAD;
    send_arm(first_start);
    u_samples.load(case_file(slot_of["basic"], "stim.hex"), ABANDONED_WORDS);
    u_samples.play(first_start, ABANDONED_WORDS, 1'b1, completed);
    send_config(slot_of["short"]);
    wait_config_sent("short");
    second_start = seen_time + STEP * (2 * ARM_LEAD);
    send_arm(second_start);
    play_case(slot_of["short"], second_start, 1'b0, completed);
    wait_results("short after the abandoned reception");
    check_idle(11, "error count after the abandoned reception");
  endtask

  task automatic test_paths();
    load("weak_path");
    load("frame_end");
    u_samples.idle_noise = 1'b1;
    power_on();
    receive(slot_of["weak_path"], 1'b1, 1'b0);
    wait_results("weak_path");

    // a delimiter on the last word of a frame, and a peak tap with negative Q
    receive(slot_of["frame_end"], 1'b1, 1'b0);
    wait_results("frame_end");
  endtask

  task automatic test_transmit();
    logic [39:0] first_time;
    status_t status;
    power_on();
    send_write(7, $urandom_range(16'hFFFF));
    wait_config_sent("antenna delay");

    // off the cycle grid: exact half chips, both ends of a cycle, random times
    first_time = seen_time + STEP * 400;
    send_transmit((first_time & ~40'd127) + 40'd64, 1'b0);
    status = status_idle(0);
    status.state_value = 5'b11000;
    send_status(status);
    send_transmit((first_time & ~40'd127) + 40'd63 + STEP * 45, 1'b0);
    send_transmit(first_time + STEP * 90 + 40'($urandom_range(767)), 1'b0);
    send_transmit(first_time + STEP * 135 + 40'd767, 1'b0);
    send_transmit((first_time & ~40'd127) + STEP * 180, 1'b0);
    send_transmit(first_time + STEP * 225 + 40'($urandom_range(767)), 1'b0);
    wait_results("transmits");

    // one long past, and a new antenna delay for the next
    send_transmit(seen_time - seen_time / 4 + 40'($urandom_range(767)), 1'b1);
    send_write(7, $urandom_range(16'hFFFF));
    send_transmit(seen_time + STEP * 300 + 40'($urandom_range(767)), 1'b0);
    wait_results("late transmit");
    check_idle(0, "final status");
  endtask

  task automatic test_stops();
    string names [2];
    names = '{"basic", "late_slip"};
    foreach (names[n])
      load(names[n]);
    u_samples.idle_noise = 1'b1;
    u_results.ready_percent = 70;
    u_config.gap_percent = 20;
    power_on();
    fork
      sys_stops(100, 3000);
    join_none
    for (int round = 0; round < 4; round++) begin
      receive(slot_of[names[round % 2]], 1'b1, 1'b0);
      wait_results(names[round % 2]);
      for (int stop = 0; stop < 25; stop++) begin
        stop_and_restart($urandom_range(3) != 0, stop % 2 == 0, stop % 7 == 3);
        if (stop == 12) begin
          send_transmit(seen_time + STEP * (150 + $urandom_range(50)) + 40'($urandom_range(767)), 1'b0);
          wait_results("transmit after a restart");
        end
      end
    end
    wait (sys_stops_done);
    check_idle(0, "final status");
  endtask

  task automatic test_lock();
    logic [39:0] start_time;
    bit completed;
    receive_t failed;
    load("basic");
    load("channel_b");
    power_on();

    // lock lost in the middle of a reception, which then fails
    send_config(slot_of["basic"]);
    wait_config_sent("basic");
    start_time = seen_time + STEP * ARM_LEAD;
    send_arm(start_time);
    words_before = case_words[slot_of["basic"]] / 2;
    failed.slot = slot_of["basic"];
    failed.stamp0 = '0;
    failed.failed = 1'b1;
    failed.delim_ns = 0.0;
    failed.measure = 1'b0;
    u_samples.reset_progress();
    fork
      play_case(slot_of["basic"], start_time, 1'b0, completed);
      begin
        wait (u_samples.word_index >= words_before);
        receive_expected.push_back(failed);
        u_samples.abort = 1'b1;
        lose_lock(6);
      end
    join
    if (completed)
      error("the reception went on through a loss of lock");
    wait_results("failed reception");

    // the configuration is kept, and the banks start clean
    wait_smp(300);
    receive(slot_of["basic"], 1'b0, 1'b0);
    wait_results("basic after the loss of lock");

    // lock lost while idle, with the output dying at once
    lose_lock(0);
    wait_smp(300);
    receive(slot_of["channel_b"], 1'b1, 1'b0);
    wait_results("channel_b");
    check_idle(0, "final status");
  endtask

  task automatic test_sysstop();
    int slot;
    logic [39:0] start_time;
    bit completed;
    status_t status;
    load("basic");
    slot = slot_of["basic"];
    power_on();
    send_config(slot);
    wait_config_sent("basic");

    // two statuses wait at the result port, so the FIFO has room for one receive result
    u_results.ready_percent = 0;
    send_status(status_idle(0));
    send_status(status_idle(0));
    order_expected = '{8'h83, 8'h83, 8'h81, 8'h81, 8'h83, 8'h81};

    // sys stops once the second ARM waits behind the first window pass
    start_time = seen_time + STEP * ARM_LEAD;
    send_arm(start_time);
    play_case(slot, start_time, 1'b0, completed);
    start_time += STEP * (case_delim[slot] + WINDOW_MARGIN);
    send_arm(start_time);
    wait_config_sent("second ARM");
    #($urandom_range(20000) / 1000.0);
    sys_hold = 1'b1;
    play_case(slot, start_time, 1'b0, completed);
    wait_smp(WINDOW_MARGIN);

    // the second result finds no room, so a status formed after it must leave after it
    sys_hold = 1'b0;
    status = status_idle(0);
    status.state_mask = 5'b0;
    status.state_value = 5'b0;
    send_status(status);
    wait_config_sent("status behind a held result");
    wait_smp(100);
    u_results.ready_percent = 80;
    wait_smp(WINDOW_MARGIN);
    if (status_expected.size() != 0 || receive_expected.size() != 0)
      error("results did not leave after sys ran again");

    // a third reception with sys stopped throughout
    start_time = seen_time + STEP * ARM_LEAD;
    send_arm(start_time);
    wait_config_sent("third ARM");
    #($urandom_range(20000) / 1000.0);
    sys_hold = 1'b1;
    play_case(slot, start_time, 1'b0, completed);
    wait_smp(WINDOW_MARGIN);
    if (receive_expected.size() != 1)
      error("a result arrived while sys was stopped");
    sys_hold = 1'b0;
    wait_results("results after sys ran again");
    check_idle(0, "final status");
  endtask

  task automatic test_resets();
    int slot;
    bit seen;
    bit completed;
    logic [39:0] start_time;
    status_t status;
    load("basic");
    slot = slot_of["basic"];
    power_on();
    send_config(slot);
    wait_config_sent("basic");

    // smp reset in the middle of a packet each way
    half_packets(1'b1);
    smp_rst_n = 1'b0;
    antenna_delay = '0;
    sequence_restart = 1'b1;
    jump_allowed = 1'b1;
    repeat (20) @(posedge smp_clk);
    #($urandom_range(12000) / 1000.0);
    smp_rst_n = 1'b1;
    @(posedge sys_clk);
    u_results.stall_after = -1;
    settle_time("smp reset");
    wait_config_sent("rest of the cut CODE packet");
    status = status_idle(0);
    status.lost_cfg_min = 1;
    status.lost_cfg_max = 1;
    status.state_mask = 5'b0;
    status.state_value = 5'b0;
    send_status(status);
    wait_results("results across the smp reset");
    wait_smp(300);
    receive(slot, 1'b1, 1'b0);
    wait_results("basic after the smp reset");

    // smp reset alone while the MAC pauses inside a packet that smp has read to its last word,
    // then a transmit that needs the reloaded time
    pause_in_packet();
    wait_smp(50);
    #($urandom_range(12000) / 1000.0);
    smp_rst_n = 1'b0;
    antenna_delay = '0;
    sequence_restart = 1'b1;
    jump_allowed = 1'b1;
    repeat (5) @(posedge smp_clk);
    #($urandom_range(12000) / 1000.0);
    smp_rst_n = 1'b1;
    settle_time("smp reset alone");
    u_config.paused = 1'b0;
    wait_config_sent("rest of the paused CODE packet");
    send_write(7, $urandom_range(16'hFFFF));
    send_transmit(seen_time + STEP * 500 + 40'($urandom_range(767)), 1'b0);
    wait_results("transmit after the smp reset");
    status = status_idle(0);
    status.lost_cfg_min = 2;
    status.lost_cfg_max = 2;
    send_status(status);
    wait_results("status after the smp resets");
    send_config(slot);
    wait_config_sent("basic again");

    // sys reset in the middle of a packet each way, then an ARM from the first cycle after it
    half_packets(1'b0);
    sys_rst_n = 1'b0;
    u_config.flush();
    u_results.abort();
    u_results.stall_after = -1;
    if (u_results.cut_packets > 0)
      next_sequence = int'(u_results.cut_header[7:0]) + 1;
    sequence_gap = 1'b1;
    start_time = seen_time + STEP * ARM_LEAD;
    send_arm(start_time);
    repeat (10) @(posedge sys_clk);
    #($urandom_range(12000) / 1000.0);
    sys_rst_n = 1'b1;
    play_case(slot, start_time, 1'b0, completed);
    wait_results("basic after the sys reset");
    check_idle(0, "status after the sys reset");

    // power-on reset in the middle of a packet each way, with a STATUS waiting at the port
    half_packets(1'b0);
    por_n = 1'b0;
    u_config.flush();
    u_results.abort();
    u_results.stall_after = -1;
    antenna_delay = '0;
    next_sequence = 0;
    sequence_restart = 1'b1;
    jump_allowed = 1'b1;
    anchored = 1'b0;
    status = status_idle(0);
    status.state_mask = 5'b0;
    status.state_value = 5'b0;
    status.check_time = 1'b0;
    send_status(status);
    wait_ref(6);
    #($urandom_range(20000) / 1000.0);
    por_n = 1'b1;
    change_mark = 1'b1;
    wait_first_change("restart after the power-on reset", 200, seen);
    settle_time("power-on reset");
    wait_results("status after the power-on reset");
    wait_smp(300);
    receive(slot, 1'b1, 1'b0);
    wait_results("basic after the power-on reset");
    check_idle(0, "final status");
  endtask

  task automatic test_long();
    load("long");
    u_samples.idle_noise = 1'b1;
    power_on();
    receive(slot_of["long"], 1'b1, 1'b0);
    wait_results("long", 400);
  endtask

  // RUN
  string test_name = "";
  real watchdog_us = 0.0;

  task automatic finish_run();
    int total;
    total = errors + u_samples.errors + u_results.errors;
    if (strobe_times.size() > 0) begin
      error($sformatf("%0d transmit strobes never came", strobe_times.size()));
      total++;
    end
    if (offset_worst > 0.0)
      $display("fr_time after loads: worst %0.0f steps from the time that passed", offset_worst);
    if (test_name == "workload") begin
      $display("FIGURE lag_accumulators %0d", LAG_ACCUMULATORS);
      if (result_cycles >= 0)
        $display("FIGURE result_cycles %0d", result_cycles);
    end
    if (loop_latency >= 0)
      $display("FIGURE loop_update_cycles %0d", loop_latency);
    if (restart_ref_cycles >= 0)
      $display("FIGURE restart_ref_cycles %0d", restart_ref_cycles);
    $display("%0d results checked", results_checked);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, the first: %s", total, first_error.len() > 0 ? first_error : "in a bench part");
    $finish;
  endtask

  initial begin
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    error($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("cases=%s", cases_dir));
    case (test_name)
      "stops":      watchdog_us = 900.0;
      "long":       watchdog_us = 700.0;
      "resets":     watchdog_us = 600.0;
      default:      watchdog_us = 400.0;
    endcase
    case (test_name)
      "workload":   test_workload();
      "slips":      test_slips();
      "rearm":      test_rearm();
      "paths":      test_paths();
      "transmit":   test_transmit();
      "stops":      test_stops();
      "lock":       test_lock();
      "sysstop":    test_sysstop();
      "resets":     test_resets();
      "long":       test_long();
      default:      error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
