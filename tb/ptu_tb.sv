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
    int          delay_change;           // ANTENNA_DELAY less the value of the case's own configuration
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

  // A STATUS sent just before a reset may give its result or not. While statuses_unchecked is set, a status result
  // with no STATUS pending is counted instead of failing the run.
  bit statuses_unchecked = 1'b0;
  int statuses_seen = 0;
  logic [3:0][31:0] last_status = '0;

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

  function automatic logic [7:0][31:0] expected_receive(int slot, int latency, receive_t entry);
    logic [7:0][31:0] words;
    logic [39:0] rmarker;
    for (int w = 0; w < 8; w++)
      words[w] = case_expect[slot][8 * latency + w];
    words[0][11] = entry.waited;
    rmarker = {words[2][7:0], words[1]} + entry.stamp0 - 40'(signed'(entry.delay_change));
    words[1] = rmarker[31:0];
    words[2] = {words[2][31:8], rmarker[39:32]};
    words[7] = words[7] + entry.stamp0[31:0];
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
    if (entry.slot < 0) begin
      check_restart_receive(packet, entry.stamp0);
      return;
    end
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
      expected = expected_receive(entry.slot, latency, entry);
      if ((packet.words[0] & 32'hFFFF_FF00) == (expected[0] & 32'hFFFF_FF00)
          && packet.words[7:1] == expected[7:1])
        matched |= 1 << latency;
    end
    if (matched == 0) begin
      expected = expected_receive(entry.slot, 1, entry);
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
    last_status = packet.words[3:0];
    statuses_seen++;
    if (status_expected.size() == 0 && statuses_unchecked) begin
      return;
    end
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
                           output bit completed, input bit waited = 1'b0, input int delay_change = 0);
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
      entry.delay_change = delay_change;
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
    load("long");
    u_samples.idle_noise = 1'b1;
    power_on();
    receive(slot_of["weak_path"], 1'b1, 1'b0);
    wait_results("weak_path");

    // a delimiter on the last word of a frame, and a peak tap with negative Q
    receive(slot_of["frame_end"], 1'b1, 1'b0);
    wait_results("frame_end");

    // the 256-symbol limit
    receive(slot_of["long"], 1'b1, 1'b0);
    wait_results("long", 400);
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
    int exchange_slot;
    int delay_change;
    logic [15:0] case_delay;
    logic [39:0] start_time;
    bit completed;
    status_t status;
    load("basic");
    load("channel_b");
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
    check_idle(0, "status after the stops");

    // A status waits at the port, the first two receive results fill the result FIFO, and the third
    // waits in first_path. The fourth reception must still start at its own time, after the third
    // one's bank clear. The third takes another antenna delay, which the fourth's configuration undoes,
    // so the held result shows whether it kept its own working set.
    u_results.ready_percent = 0;
    send_status(status_idle(0));
    wait_config_sent("status ahead of four receptions");
    order_expected = '{8'h83, 8'h81, 8'h81, 8'h81, 8'h81};
    start_time = seen_time + STEP * ARM_LEAD;
    for (int n = 0; n < 4; n++) begin
      exchange_slot = n % 2 == 0 ? slot : slot_of["channel_b"];
      send_config(exchange_slot);
      delay_change = 0;
      if (n == 2) begin
        case_delay = antenna_delay;
        send_write(7, $urandom_range(16'hFFFF));
        delay_change = int'(antenna_delay) - int'(case_delay);
      end
      send_arm(start_time);
      play_case(exchange_slot, start_time, 1'b0, completed, 1'b0, delay_change);
      start_time += STEP * (case_delim[exchange_slot] + WINDOW_MARGIN);
    end
    wait_smp(WINDOW_MARGIN);
    if (receive_expected.size() != 4)
      error($sformatf("%0d of four receptions wait for their result while res_ready is low",
                      receive_expected.size()));
    u_results.ready_percent = 80;
    wait_results("four receive results behind a stalled port");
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

  // A status result holds the counters of the cycle in which it is formed, whose stamp is its word 3, and a stray
  // delimiter is counted from the cycle two stamps after the word that carries it. Each trial aims a stray delimiter
  // at one of the cycles around the one in which the STATUS will be taken, from the latency that the trial before
  // it showed, and goes on until every cycle of the window has been hit.
  task automatic test_statuserr();
    int err;
    int latency;
    int aim;
    int delay;
    int distance;
    int expected;
    int seen;
    int reached [int];
    bit missing;
    logic [39:0] start_time;
    status_t status;
    power_on();
    wait_smp(300);
    err = 0;
    latency = 4;
    missing = 1'b1;
    for (int trial = 0; trial < 120 && missing; trial++) begin
      // the next cycle of the window that no trial has reached yet
      aim = trial % 6 - 1;
      for (int step = 5; step >= 0; step--)
        if (!reached.exists((trial + step) % 6 - 1))
          aim = (trial + step) % 6 - 1;
      delay = 6 + latency - aim;
      if (delay < 0)
        delay = 0;
      status = status_idle(err);
      status.err_max = err + 1;
      start_time = seen_time;
      fork
        begin
          wait_smp(delay);
          u_samples.stray_delimiter();
        end
        begin
          wait_smp(8);
          send_status(status);
          wait_results("status around a stray delimiter");
        end
      join

      // which side of the snapshot the delimiter fell on
      latency = int'(last_status[3] - start_time[31:0]) / 768 - 8;
      distance = int'(signed'(last_status[3] - u_samples.stray_stamp[31:0]));
      expected = distance >= 1536 ? err + 1 : err;
      seen = int'(last_status[1][23:16]);
      if (seen != expected)
        error($sformatf("ERR %0d in a status formed at %0d, with a stray delimiter at %0d: expected %0d", seen,
                        last_status[3], u_samples.stray_stamp[31:0], expected));
      if (distance % 768 != 0)
        error($sformatf("status time %0d is not on the stamp grid of the delimiter at %0d", last_status[3],
                        u_samples.stray_stamp[31:0]));
      else
        reached[distance / 768] = reached.exists(distance / 768) ? reached[distance / 768] + 1 : 1;
      err++;
      wait_smp(20 + $urandom_range(7));
      missing = 1'b0;
      for (int cycles = -1; cycles <= 4; cycles++)
        missing |= !reached.exists(cycles);
    end

    foreach (reached[cycles])
      $display("stray delimiter %0d cycles before the status: %0d trials", cycles, reached[cycles]);
    if (missing)
      error("the trials did not reach every cycle from 1 after the status to 4 before it");

    // a bad packet right before a STATUS counts in it, and one right after does not
    u_config.gap_percent = 0;
    for (int trial = 0; trial < 4; trial++) begin
      send(trial % 2 == 0 ? 32'h0000_0000 : 32'h0101_0009);
      if (trial % 2 == 1)
        send($urandom);
      err++;
      send_status(status_idle(err));
      send(32'h0601_0000);
      send($urandom);
      wait_results("status between two bad packets");
      err++;
    end
    check_idle(err, "final status");
  endtask

  // CONFIGURATION WORDS TAKEN
  bit taken_log = 1'b0;
  realtime taken_ns [$];
  realtime sys_edges_ns [$];

  always @(posedge sys_clk)
    if (taken_log) begin
      sys_edges_ns.push_back($realtime);
      if (cfg_valid && cfg_ready)
        taken_ns.push_back($realtime);
    end

  function automatic int edges_between(realtime from_ns, realtime to_ns);
    int count;
    count = 0;
    foreach (sys_edges_ns[n])
      if (sys_edges_ns[n] > from_ns && sys_edges_ns[n] <= to_ns)
        count++;
    return count;
  endfunction

  task automatic smp_reset_pulse();
    smp_rst_n = 1'b0;
    antenna_delay = '0;
    sequence_restart = 1'b1;
    jump_allowed = 1'b1;
    repeat (20) @(posedge smp_clk);
    #($urandom_range(12000) / 1000.0);
    smp_rst_n = 1'b1;
    settle_time("smp reset");
  endtask

  // An smp reset at each phase of a window of sys cycles around the edge at which packet_tx takes the first word of
  // a waiting result, and then while the MAC sends WRITE and STATUS packets back to back.
  task automatic test_smpreset();
    int lost_res;
    int lost_cfg;
    int delivered;
    int seen_before;
    int first_word [$];
    int packet_of [$];
    bit is_write [$];
    logic [15:0] value [$];
    int packets;
    int words;
    int taken;
    int window;
    int cut_min;
    int cut_max;
    int kept;
    int last_write;
    int statuses_after;
    bit window_write;
    int traces_checked;
    bit executed;
    realtime start_ns;
    realtime fall_ns;
    realtime low_ns;
    logic [15:0] delay;
    status_t status;
    power_on();
    wait_smp(300);
    lost_res = 0;
    lost_cfg = 0;

    // RESULT FIFO CLOSING WHILE PACKET_TX TAKES A FIRST WORD
    // Two status results wait: packet_tx holds the first and the second is in the FIFO. res_ready rises at the
    // third sys edge of the trial, and the reset falls 2.5 to 237.5 ns after its first edge, in steps of 5 ns.
    for (int trial = 0; trial < 48; trial++) begin
      u_results.ready_percent = 0;
      statuses_unchecked = 1'b1;
      seen_before = statuses_seen;
      send(32'h0400_0000);
      send(32'h0400_0000);
      wait_config_sent("two statuses");
      wait_smp(60);
      @(posedge sys_clk);
      start_ns = $realtime;
      fork
        begin
          repeat (2) @(posedge sys_clk);
          u_results.ready_percent = 100;
        end
        begin
          #(5.0 * trial + 2.5);
          smp_reset_pulse();
        end
      join
      delivered = statuses_seen - seen_before;
      statuses_unchecked = 1'b0;
      if (delivered > 2)
        error($sformatf("reset %0.0f ns into the trial: %0d status results from two statuses", $realtime - start_ns,
                        delivered));
      lost_res += 2 - delivered;
      status = status_idle(0);
      status.lost_res_min = lost_res;
      status.lost_res_max = lost_res;
      status.state_mask = 5'b0;
      status.state_value = 5'b0;
      send_status(status);
      wait_results("status after a reset in the result FIFO's hand-over");
      if (last_status[0][7:0] != 0)
        error($sformatf("first result after an smp reset has sequence number %0d", last_status[0][7:0]));
      lost_res = int'(last_status[1][15:8]);
    end
    $display("smp resets around a result hand-over: %0d results dropped in 48 trials", lost_res);

    // CONFIGURATION STREAM
    // WRITE and STATUS packets go back to back from the first edge of the trial, and the reset falls 61.25 to
    // 118.75 ns after it, in steps of 2.5 ns and never on an edge, so across three words. Once cfg_ready is low the MAC sends only the rest of the
    // packet on the port. Each WRITE sets ANTENNA_DELAY to a value of its own, which a TX shows.
    u_results.ready_percent = 100;
    traces_checked = 0;
    for (int trial = 0; trial < 24; trial++) begin
      first_word.delete();
      packet_of.delete();
      is_write.delete();
      value.delete();
      taken_ns.delete();
      sys_edges_ns.delete();
      words = 0;
      for (int packet = 0; packet < 6; packet++) begin
        first_word.push_back(words);
        is_write.push_back(packet % 2 == trial % 2);
        value.push_back(16'(1000 * trial + packet + 1));
        packet_of.push_back(packet);
        words++;
        if (is_write[packet]) begin
          packet_of.push_back(packet);
          words++;
        end
      end
      statuses_unchecked = 1'b1;
      @(posedge sys_clk);
      start_ns = $realtime;
      taken_log = 1'b1;
      for (int packet = 0; packet < 6; packet++)
        if (is_write[packet]) begin
          send(32'h0101_0007);
          send({16'd0, value[packet]});
        end else begin
          send(32'h0400_0000);
        end
      fork
        begin
          #(61.25 + 2.5 * trial);
          fall_ns = $realtime;
          smp_rst_n = 1'b0;
          antenna_delay = '0;
          sequence_restart = 1'b1;
          jump_allowed = 1'b1;
          @(posedge sys_clk iff !cfg_ready);
          low_ns = $realtime;
          taken = taken_ns.size();
          kept = taken < words ? 1 : 0;
          for (int word = taken + 1; word < words && packet_of[word] == packet_of[taken]; word++)
            kept++;
          u_config.keep(kept);
          repeat (20) @(posedge smp_clk);
          #($urandom_range(12000) / 1000.0);
          smp_rst_n = 1'b1;
          seen_before = statuses_seen;
          settle_time("smp reset in the configuration stream");
        end
      join
      wait_config_sent("rest of the packet on the port");
      wait_smp(100);
      statuses_unchecked = 1'b0;

      // words taken after the fall, and what was executed after the restart
      window = 0;
      for (int word = 0; word < taken_ns.size(); word++)
        if (taken_ns[word] > fall_ns && taken_ns[word] <= low_ns) begin
          window++;
          if (edges_between(fall_ns, taken_ns[word]) > 3)
            error($sformatf("a word was taken at sys edge %0d after smp_rst_n fell", edges_between(fall_ns,
                            taken_ns[word])));
        end
      cut_min = 0;
      cut_max = 0;
      last_write = -1;
      statuses_after = 0;
      window_write = 0;
      for (int packet = 0; packet < 6; packet++) begin
        int last;
        last = packet < 5 ? first_word[packet + 1] - 1 : words - 1;
        if (first_word[packet] >= taken_ns.size())
          continue;
        executed = taken_ns[first_word[packet]] > low_ns;
        if (executed && is_write[packet])
          last_write = packet;
        if (executed && !is_write[packet])
          statuses_after++;
        if (executed)
          continue;
        if (last >= taken_ns.size() || taken_ns[last] > fall_ns) begin
          cut_min++;
          cut_max++;
          if (is_write[packet])
            window_write = 1;
        end else if (taken_ns[last] > fall_ns - 6 * SYS_PERIOD_NS) begin
          cut_max++;
        end
      end
      if (window > 3)
        error($sformatf("%0d words taken after smp_rst_n fell, before cfg_ready went low", window));
      if (window_write && last_write < 0)
        traces_checked++;
      if (statuses_seen - seen_before != statuses_after)
        error($sformatf("%0d status results after the restart, from %0d STATUS packets taken after it",
                        statuses_seen - seen_before, statuses_after));

      // a TX shows ANTENNA_DELAY as the restart left it, then the first packets after it
      antenna_delay = last_write >= 0 ? value[last_write] : '0;
      delay = antenna_delay;
      send_transmit(seen_time + STEP * 120 + 40'($urandom_range(767)), 1'b0);
      send_write(7, 16'hA000 + 16'(trial));
      send_transmit(seen_time + STEP * 240 + 40'($urandom_range(767)), 1'b0);
      status = status_idle(0);
      status.lost_cfg_min = lost_cfg + cut_min;
      status.lost_cfg_max = lost_cfg + cut_max;
      status.lost_res_min = lost_res;
      status.lost_res_max = lost_res + 3;
      status.state_mask = 5'b0;
      status.state_value = 5'b0;
      send_status(status);
      wait_results($sformatf("packets after an smp reset %0.1f ns into the stream (ANTENNA_DELAY %0d)",
                             fall_ns - start_ns, delay));
      taken_log = 1'b0;
      lost_cfg = int'(last_status[1][7:0]);
      lost_res = int'(last_status[1][15:8]);
      wait_smp(20);
    end
    $display("smp resets in the configuration stream: LOST_CFG %0d, LOST_RES %0d after 24 trials", lost_cfg,
             lost_res);
    $display("%0d trials with a lost WRITE and none executed after the restart", traces_checked);
    if (traces_checked < 8)
      error($sformatf("only %0d trials could show a WRITE taken after smp_rst_n fell", traces_checked));
    wait_smp(300);
    status = status_idle(0);
    status.lost_cfg_min = lost_cfg;
    status.lost_cfg_max = lost_cfg;
    status.lost_res_min = lost_res;
    status.lost_res_max = lost_res;
    send_status(status);
    wait_results("counters after the smp reset trials");
  endtask

  // POWER-ON RESET AROUND LOCK
  function automatic void check_stop_ack(input bit expected, input string what);
    if (pm_stop_ack !== expected)
      error($sformatf("%s: pm_stop_ack is %b, expected %b", what, pm_stop_ack, expected));
  endfunction

  task automatic wait_stop_ack(input bit level, input string what);
    int limit;
    limit = 100;
    while (pm_stop_ack !== level && limit > 0) begin
      @(posedge ref_clk);
      limit--;
    end
    if (pm_stop_ack !== level)
      error($sformatf("%s: pm_stop_ack did not go to %b within 100 ref cycles", what, level));
  endtask

  // A power-on reset pulse while smp is stopped. The bench forgets what the reset clears, and
  // pm_stop_ack must stay low for the whole pulse. A STATUS is queued in the pulse, so that it is
  // the first word on the configuration port after the reset. It may meet the bank clear.
  task automatic power_on_reset(input string what);
    status_t status;
    frozen = 1'b0;
    jump_allowed = 1'b1;
    por_n = 1'b0;
    u_config.flush();
    u_results.abort();
    antenna_delay = '0;
    next_sequence = 0;
    sequence_restart = 1'b1;
    anchored = 1'b0;
    status = status_idle(0);
    status.state_mask = 5'b0;
    status.state_value = 5'b0;
    status.check_time = 1'b0;
    send_status(status);
    #1.0;
    check_stop_ack(1'b0, {what, ", as por_n falls"});
    repeat (6 + $urandom_range(4)) begin
      @(posedge ref_clk);
      #1.0;
      check_stop_ack(1'b0, {what, ", during por_n"});
    end
    #($urandom_range(20000) / 1000.0);
    por_n = 1'b1;
  endtask

  // The synthesizer powers up with runts and locks. The fr_time change that the reset made is
  // taken up on the first edges of the port clock before the restart is timed.
  task automatic relock(input string what);
    realtime later_ns;
    bit seen;
    u_synthesizer.power_up(2 + $urandom_range(3));
    #(50.0 + $urandom_range(250000) / 1000.0);
    check_stop_ack(1'b0, {what, ", before lock"});
    change_mark = 1'b1;
    pm_lock = 1'b1;
    later_ns = $realtime;
    wait_first_change(what, 200, seen);
    if (seen)
      restart_ref_cycles = max_int(restart_ref_cycles,
                                   int'($ceil((first_change_ns - later_ns) / REF_PERIOD_NS)));
    check_stop_ack(1'b0, {what, ", after the restart"});
    settle_time(what);
  endtask

  // Lock is lost while smp runs and the output dies. Returns when pm_lock fell.
  task automatic drop_lock(output realtime fell_ns);
    jump_allowed = 1'b1;
    sequence_restart = 1'b1;
    #($urandom_range(12000) / 1000.0);
    pm_lock = 1'b0;
    fell_ns = $realtime;
    u_synthesizer.lose_lock($urandom_range(1) ? 6 : 0, 1.08);
  endtask

  // No runt may come within 12 ref cycles of pm_lock falling.
  task automatic wait_runt_free(input realtime fell_ns);
    while ($realtime < fell_ns + 12.0 * REF_PERIOD_NS)
      @(posedge ref_clk);
    #($urandom_range(200000) / 1000.0);
  endtask

  task automatic test_lockpor();
    int slot;
    int seen_before;
    int formed;
    int delivered;
    int dropped;
    bit held_at_port;
    bit seen;
    bit completed;
    realtime fell_ns;
    realtime later_ns;
    logic [39:0] start_time;
    receive_t failed;
    status_t status;
    load("basic");
    slot = slot_of["basic"];
    u_samples.idle_noise = 1'b1;
    power_on();
    check_idle(0, "status after power-on");

    // por_n in a loss of lock, with the flag set and the synthesizer not yet relocked
    drop_lock(fell_ns);
    wait_ref(4 + $urandom_range(6));
    check_stop_ack(1'b0, "loss of lock");
    power_on_reset("por_n in a loss of lock");
    wait_ref(2 + $urandom_range(10));
    check_stop_ack(1'b0, "after por_n in a loss of lock");
    wait_runt_free(fell_ns);
    relock("restart after por_n in a loss of lock");
    wait_results("status queued in por_n in a loss of lock");
    check_idle(0, "status after por_n in a loss of lock");
    receive(slot, 1'b1, 1'b0);
    wait_results("basic after por_n in a loss of lock");

    // por_n in the settle wait after a relock, while the flag is still set
    drop_lock(fell_ns);
    wait_runt_free(fell_ns);
    u_synthesizer.power_up(2 + $urandom_range(3));
    #(50.0 + $urandom_range(250000) / 1000.0);
    pm_lock = 1'b1;
    wait_ref(3 + $urandom_range(8));
    power_on_reset("por_n in the settle wait");
    repeat (3)
      @(negedge smp_clk);
    check_stop_ack(1'b0, "after por_n in the settle wait");
    change_mark = 1'b1;
    wait_first_change("restart after por_n in the settle wait", 200, seen);
    check_stop_ack(1'b0, "after the restart from the settle wait");
    settle_time("restart after por_n in the settle wait");
    wait_results("status queued in por_n in the settle wait");
    check_idle(0, "status after por_n in the settle wait");

    // por_n while smp is stopped on request with lock kept, which acknowledges the request again
    #($urandom_range(26042) / 1000.0);
    stop_window = 1'b1;
    pm_stop_req = 1'b1;
    wait_stop_ack(1'b1, "stop before por_n");
    frozen = 1'b1;
    jump_allowed = 1'b1;
    wait_ref(4 + $urandom_range(20));
    power_on_reset("por_n in a requested stop");
    wait_stop_ack(1'b1, "stop request held through por_n");
    repeat (3)
      @(negedge smp_clk);
    frozen = 1'b1;
    wait_ref(4 + $urandom_range(20));
    check_stop_ack(1'b1, "stop request held through por_n");
    #($urandom_range(26042) / 1000.0);
    frozen = 1'b0;
    change_mark = 1'b1;
    pm_stop_req = 1'b0;
    later_ns = $realtime;
    wait_first_change("restart after por_n in a requested stop", 200, seen);
    if (seen)
      restart_ref_cycles = max_int(restart_ref_cycles,
                                   int'($ceil((first_change_ns - later_ns) / REF_PERIOD_NS)));
    wait_stop_ack(1'b0, "restart after por_n in a requested stop");
    stop_window = 1'b0;
    settle_time("restart after por_n in a requested stop");
    wait_results("status queued in por_n in a requested stop");
    check_idle(0, "status after por_n in a requested stop");

    // por_n with pm_lock low throughout. The stop request is withdrawn before it, so the
    // acknowledge stands only until the reset and must not rise again.
    #($urandom_range(26042) / 1000.0);
    stop_window = 1'b1;
    pm_stop_req = 1'b1;
    wait_stop_ack(1'b1, "stop before the synthesizer is off");
    frozen = 1'b1;
    jump_allowed = 1'b1;
    u_synthesizer.power_down();
    #(1.0 + $urandom_range(5000) / 1000.0);
    pm_lock = 1'b0;
    wait_ref(4 + $urandom_range(10));
    pm_stop_req = 1'b0;
    wait_ref(4 + $urandom_range(10));
    check_stop_ack(1'b1, "stop request withdrawn with lock low");
    power_on_reset("por_n with lock low");
    @(posedge ref_clk);
    stop_window = 1'b0;
    wait_ref(20 + $urandom_range(40));
    check_stop_ack(1'b0, "after por_n with lock low");
    relock("restart after por_n with lock low");
    wait_results("status queued in por_n with lock low");
    check_idle(0, "status after por_n with lock low");

    // Loss of lock in a reception while three status results wait behind a low res_ready. A result
    // that stands at the port must still leave whole, and the others must be dropped and counted.
    send_config(slot);
    wait_config_sent("basic before the stalled results");
    start_time = seen_time + STEP * ARM_LEAD;
    send_arm(start_time);
    words_before = case_words[slot] / 2;
    failed.slot = slot;
    failed.stamp0 = '0;
    failed.failed = 1'b1;
    failed.delim_ns = 0.0;
    failed.measure = 1'b0;
    u_samples.reset_progress();
    seen_before = statuses_seen;
    fork
      play_case(slot, start_time, 1'b0, completed);
      begin
        wait (u_samples.word0_seen);
        u_results.ready_percent = 0;
        statuses_unchecked = 1'b1;
        formed = 3;
        repeat (formed)
          send(32'h0400_0000);
        wait_config_sent("statuses behind a low res_ready");
        wait (u_samples.word_index >= words_before);
        if (statuses_seen != seen_before)
          error("a status result moved while res_ready was low");
        held_at_port = res_valid;
        if (res_valid && res_data[31:16] != 16'h8303)
          error($sformatf("word %08x stands at the port instead of a status header", res_data));
        receive_expected.push_back(failed);
        u_samples.abort = 1'b1;
        lose_lock($urandom_range(1) ? 6 : 0);
      end
    join
    if (completed)
      error("the reception went on through a loss of lock");
    u_results.ready_percent = 100;
    wait_results("failed reception after the stalled results");
    wait_smp(300);
    statuses_unchecked = 1'b0;
    delivered = statuses_seen - seen_before;
    dropped = formed - delivered;
    if (delivered != int'(held_at_port))
      error($sformatf("%0d status results left after the loss of lock, %0d stood at the port", delivered,
                      held_at_port));
    if (dropped < 1)
      error("every status result formed before the loss of lock was delivered, so none was dropped");

    // The sys side's counters in a status result are those that stand when its header leaves, after the drops.
    if (delivered > 0 && (last_status[0][31:16] != 16'h8303 || last_status[1][23:16] != 0
                          || last_status[1][7:0] != 0 || last_status[2][4:0] != 5'b10001
                          || int'(last_status[1][15:8]) != dropped))
      error($sformatf("held status result %08x %08x %08x is not the one formed", last_status[0],
                      last_status[1], last_status[2]));
    if (next_sequence != 1)
      error($sformatf("the failed result after the loss of lock was not number 0 (next %0d)",
                      next_sequence));
    status = status_idle(0);
    status.lost_res_min = dropped;
    status.lost_res_max = dropped;
    send_status(status);
    wait_results("LOST_RES after the loss of lock");
    if (u_results.taken != 0)
      error($sformatf("a result packet stopped after %0d words", u_results.taken));
  endtask

  // TIME ORDER
  // Times are ordered modulo 2^40. A time less than half the range ahead is in the future and one less than half the
  // range behind has passed. At exactly half the range a start is waited for and a transmit has passed.
  localparam logic [39:0] HALF_RANGE = 40'h80_0000_0000;
  localparam int RESTART_START_WORDS = 32;  // words after the reload within which a passed start takes word 0

  function automatic bit start_reached(logic [39:0] stamp, logic [39:0] start_time);
    return 40'(stamp - start_time) < HALF_RANGE;
  endfunction

  function automatic bit transmit_passed(logic [39:0] transmit_time, logic [39:0] effect_stamp);
    logic [39:0] ahead;
    ahead = ((transmit_time + 40'd64) & ~40'd127) - effect_stamp;
    return ahead == 0 || ahead >= HALF_RANGE;
  endfunction

  // A TX takes effect between 3 and 100 words after it is sent here. Each time sent from the port must give the same
  // outcome for every word of that window, or the run fails.
  function automatic void send_transmit_ruled(input string what, input logic [39:0] transmit_time);
    bit late;
    string outcome;
    late = transmit_passed(transmit_time, seen_time + STEP * 3);
    if (late != transmit_passed(transmit_time, seen_time + STEP * 100))
      error($sformatf("%s: a transmit at %010x has no outcome of its own", what, transmit_time));
    send_transmit(transmit_time, late);
    outcome = late ? "late" : "strobed";
    $display("%s: TX at %010x sent at %010x, %s", what, transmit_time, seen_time, outcome);
  endfunction

  // WORDS AFTER A RESTART
  // The port shows the reload only as the jump of fr_time, so the restart checks keep the stamp and fe_valid of
  // every word that the block captures.
  bit word_log_on = 1'b0;
  bit captured_valid = 1'b0;
  logic [39:0] log_last = '0;
  logic [39:0] logged_stamp [$];
  bit logged_valid [$];
  bit reload_seen = 1'b0;
  logic [39:0] reload_stamp = '0;        // first stamp after the reload

  always @(posedge smp_clk)
    captured_valid = fe_valid;

  always @(negedge smp_clk)
    if (word_log_on && fr_time != log_last) begin
      logged_stamp.push_back(fr_time);
      logged_valid.push_back(captured_valid);
      if (!reload_seen && fr_time - log_last != STEP) begin
        reload_seen = 1'b1;
        reload_stamp = fr_time;
      end
      log_last = fr_time;
    end

  // An ARM whose start passed during a stop takes word 0 at a valid word from the reload on. The interface notes give
  // no latency for a command, and commands ahead of the ARM delay it, so any valid word in the first 32 is taken.
  function automatic void check_restart_receive(packet_t packet, logic [39:0] reload);
    logic [39:0] latest;
    bit bounded;
    bit accepted;
    string pattern;
    latest = '0;
    bounded = 1'b0;
    foreach (logged_stamp[n])
      if (!bounded && logged_valid[n] && start_reached(logged_stamp[n], reload + STEP * RESTART_START_WORDS)) begin
        latest = logged_stamp[n];
        bounded = 1'b1;
      end
    accepted = 1'b0;
    foreach (logged_stamp[n])
      if (logged_valid[n] && logged_stamp[n][31:0] == packet.words[7] && start_reached(logged_stamp[n], reload)
          && (!bounded || start_reached(latest, logged_stamp[n])))
        accepted = 1'b1;
    if (!accepted)
      error($sformatf("receive result after a restart has word 0 at %0d, not a valid word from the reload at %0d on",
                      packet.words[7], reload[31:0]));
    if (!packet.words[0][8] || packet.words[0][9])
      error($sformatf("receive result after a restart has flags %02x, expected bit 0 alone", packet.words[0][15:8]));
    pattern = "";
    foreach (logged_stamp[n])
      if (start_reached(logged_stamp[n], reload) && pattern.len() < RESTART_START_WORDS)
        pattern = {pattern, logged_valid[n] ? "1" : "0"};
    $display("receive result after a restart: word 0 at %0d, reload at %0d, fe_valid from the reload on %s",
             packet.words[7], reload[31:0], pattern);
  endfunction

  // STARTS AGAINST THE FIRST VALID WORD
  // fe_valid is low outside the played words, and short is played from the stamp first on with lead valid words
  // ahead of its word 0. The case's result must come from the first played word that the start rule accepts. With
  // none, the ARM waits, and the case's delimiter is a stray one that ERR counts.
  task automatic arm_trial(input string what, input logic [39:0] start_time, input logic [39:0] first, inout int err);
    int slot;
    int lead;
    int words;
    bit completed;
    receive_t entry;
    slot = slot_of["short"];
    words = case_words[slot];
    lead = -1;
    for (int w = 0; w < words && lead < 0; w++)
      if (start_reached(first + STEP * 40'(w), start_time))
        lead = w;
    if (lead > 2)
      error($sformatf("%s: the rule starts the reception %0d words into the play", what, lead));
    u_samples.load(case_file(slot, "stim.hex"), words);
    if (lead > 0) begin
      for (int w = words - 1; w >= 0; w--)
        u_samples.stim[w + lead] = u_samples.stim[w];
      for (int w = 0; w < lead; w++)
        u_samples.stim[w] = {3'b000, 1'b1, 4'($urandom), $urandom, 4'($urandom), $urandom};
    end
    send_arm(start_time);
    wait_config_sent(what);
    u_samples.play(first, words + (lead > 0 ? lead : 0), 1'b0, completed);
    if (u_samples.stamp0 != first)
      error($sformatf("%s: the play began at %010x, not at %010x", what, u_samples.stamp0, first));
    $display("%s: start %010x, first valid word %010x, word 0 %s", what, start_time, first,
             lead < 0 ? "none" : $sformatf("%010x", first + STEP * 40'(lead)));
    if (lead >= 0) begin
      entry.slot = slot;
      entry.stamp0 = first + STEP * 40'(lead);
      entry.failed = 1'b0;
      entry.delim_ns = u_samples.delim_edge_ns;
      entry.measure = 1'b0;
      entry.waited = 1'b0;
      entry.delay_change = 0;
      if (completed)
        receive_expected.push_back(entry);
      wait_results(what);
      wait_smp(300);
    end else begin
      err++;
      wait_smp(20);
      send_status(status_idle(err));
      wait_results({what, ", status after the stray delimiter"});
    end
  endtask

  task automatic test_wrap();
    int err;
    logic [39:0] first;
    logic [39:0] pending_time;
    status_t status;
    load("short");
    power_on();
    send_config(slot_of["short"]);
    wait_config_sent("short");
    err = 0;

    // STARTS
    u_samples.idle_noise = 1'b0;
    first = seen_time + STEP * 200;
    arm_trial("start at the first valid word", first, first, err);
    first = seen_time + STEP * 200;
    arm_trial("start one step after a valid word", first + 40'd1, first, err);
    first = seen_time + STEP * 200;
    arm_trial("start long past", seen_time - STEP * 1000, first, err);
    first = seen_time + STEP * 200;
    arm_trial("start 1000 steps before the wrap", 40'd0 - 40'd1000, first, err);
    first = seen_time + STEP * 200;
    arm_trial("start 2^39 - 1 behind", first - HALF_RANGE + 40'd1, first, err);
    first = seen_time + STEP * 200;
    arm_trial("start 2^39 away", first + HALF_RANGE, first, err);
    first = seen_time + STEP * 200;
    arm_trial("start 2^39 - 1 ahead", first + HALF_RANGE - 40'd1, first, err);

    // TRANSMITS
    send_write(7, $urandom_range(16'hFFFF));
    send_transmit_ruled("transmit 1000 steps before the wrap", 40'd0 - 40'd1000);
    send_transmit_ruled("transmit after it", seen_time + STEP * 300 + 40'($urandom_range(767)));
    wait_results("transmits before and after the wrap");
    send_transmit_ruled("transmit more than 2^39 ahead", seen_time + HALF_RANGE + STEP * 200);
    send_transmit_ruled("transmit 2^38 behind", seen_time - (HALF_RANGE >> 1));
    send_transmit_ruled("transmit after them", seen_time + STEP * 300 + 40'($urandom_range(767)));
    wait_results("transmits half the range away");

    // A TX sent 2^39 ahead of the word at the port is less than that ahead when it takes effect, so it waits.
    pending_time = seen_time + HALF_RANGE;
    if (transmit_passed(pending_time, seen_time + STEP * 3) || transmit_passed(pending_time, seen_time + STEP * 100))
      error("the pending transmit would be late");
    send(32'h0302_0000);
    send(pending_time[31:0]);
    send({24'd0, pending_time[39:32]});
    wait_config_sent("transmit 2^39 ahead");
    wait_smp(200);
    status = status_idle(err);
    status.state_value = 5'b11000;
    send_status(status);
    wait_results("status with a transmit pending 2^39 ahead");
  endtask

  // COMMANDS DURING A STOP
  // A STATUS, an ARM, two TX and a STATUS are sent while smp is stopped on request, with the first TX or the first
  // STATUS at the head. The start time passed before the stop. The first transmit time passes during it, 11 words
  // after the held time, so that a TX executed on the held time would strobe before the reload, which comes about 14
  // words after the restart. The second transmit time lies after the restart. Time valid is low from the restart to
  // the reload, so the ARM and TX wait for the reloaded time and the last status comes after them.
  task automatic stop_with_commands(input bit power_cycle, input bit transmit_first, input string what);
    logic [39:0] held;
    logic [39:0] now;
    logic [39:0] passed_time;
    logic [3:0][31:0] statuses [2];
    int seen_before;
    int limit;
    bit seen;
    bit captured;
    bit valid;
    bit after;
    receive_t entry;
    status_t status;

    #($urandom_range(26042) / 1000.0);
    stop_window = 1'b1;
    pm_stop_req = 1'b1;
    wait_stop_ack(1'b1, what);
    frozen = 1'b1;
    jump_allowed = 1'b1;
    held = seen_time;
    if (power_cycle) begin
      u_synthesizer.power_down();
      #(1.0 + $urandom_range(5000) / 1000.0);
      pm_lock = 1'b0;
    end
    #(2000.0 + $urandom_range(500000) / 1000.0);

    // COMMANDS
    now = 40'(longint'(anchor_offset + $realtime * STEPS_PER_NS));
    passed_time = held + STEP * 11;
    if (!transmit_passed(passed_time, now))
      error($sformatf("%s: the stop is too short for the transmit at %010x to pass in it", what, passed_time));
    status = status_idle(0);
    status.state_mask = 5'b0;
    status.state_value = 5'b0;
    status.check_time = 1'b0;
    seen_before = statuses_seen;
    captured = 1'b0;
    fork
      begin
        while (statuses_seen < seen_before + 1)
          @(posedge ref_clk);
        statuses[0] = last_status;
        while (statuses_seen < seen_before + 2)
          @(posedge ref_clk);
        statuses[1] = last_status;
        captured = 1'b1;
      end
    join_none
    if (transmit_first)
      send_transmit(passed_time, 1'b1);
    send_status(status);
    send_arm(held - STEP * 50);
    if (!transmit_first)
      send_transmit(passed_time, 1'b1);
    send_transmit(now + STEP * 1200 + 40'($urandom_range(767)), 1'b0);
    send_status(status);
    wait_config_sent(what);
    #(500.0 + $urandom_range(500000) / 1000.0);

    // RESTART
    if (power_cycle) begin
      u_synthesizer.power_up(2 + $urandom_range(3));
      #(20.0 + $urandom_range(180000) / 1000.0);
      pm_lock = 1'b1;
      #(20.0 + $urandom_range(180000) / 1000.0);
    end
    logged_stamp.delete();
    logged_valid.delete();
    reload_seen = 1'b0;
    log_last = seen_time;
    word_log_on = 1'b1;
    pm_stop_req = 1'b0;
    frozen = 1'b0;
    change_mark = 1'b1;
    wait_first_change(what, 200, seen);
    limit = 100;
    while (pm_stop_ack && limit > 0) begin
      @(posedge ref_clk);
      limit--;
    end
    if (pm_stop_ack)
      error($sformatf("%s: pm_stop_ack stayed high after smp ran again", what));
    stop_window = 1'b0;
    settle_time(what);
    if (!reload_seen)
      error($sformatf("%s: no reload of fr_time after the restart", what));
    $display("%s: held %0d, %0d words before the reload", what, held, (reload_stamp - held) / STEP);

    // the reception ends on a delimiter a little after the reload
    wait_smp(20);
    u_samples.stray_delimiter();
    word_log_on = 1'b0;
    entry.slot = -1;                     // checked against the reload, not a case
    entry.stamp0 = reload_stamp;
    entry.failed = 1'b0;
    entry.delim_ns = 0.0;
    entry.measure = 1'b0;
    entry.waited = 1'b0;
    entry.delay_change = 0;
    receive_expected.push_back(entry);
    wait_results(what);

    // STATUS RESULTS
    // Time valid high needs a word 3 from the reload on, and time valid low one before it.
    if (!captured)
      error($sformatf("%s: %0d of two status results", what, statuses_seen - seen_before));
    for (int n = 0; n < 2 && captured; n++) begin
      valid = statuses[n][2][4];
      after = 32'(statuses[n][3] - reload_stamp[31:0]) < 32'h8000_0000;
      $display("%s: status %0d formed at %0d with time valid %0d, reload at %0d", what, n + 1, statuses[n][3], valid,
               reload_stamp[31:0]);
      if (valid && !after)
        error($sformatf("%s: status %0d shows time valid at %0d, before the reload at %0d", what, n + 1,
                        statuses[n][3], reload_stamp[31:0]));
      if (!valid && after)
        error($sformatf("%s: status %0d shows time valid low at %0d, after the reload at %0d", what, n + 1,
                        statuses[n][3], reload_stamp[31:0]));
      if (n == 1 && !valid)
        error($sformatf("%s: the status behind the ARM and TX was formed before the reload", what));
    end
    wait_smp(300);
  endtask

  task automatic test_stoptime();
    power_on();
    u_samples.idle_noise = 1'b1;
    send_write(7, $urandom_range(16'hFFFF));
    send_status(status_idle(0));
    wait_results("status before the stops");
    stop_with_commands(1'b0, 1'b0, "stop with a STATUS first");
    stop_with_commands(1'b1, 1'b1, "stop with the synthesizer off and a TX first");
    check_idle(0, "final status");
  endtask

  // PRESET NEAR THE WRAP
  // The wrapnear run needs system time near 2^40, which takes 17.2 s to reach from reset. The preset testbench in
  // tests/units deposits time_preset on the ref copy when asked, and an smp reset then loads the smp copy from it,
  // so both copies agree. That testbench also reports the effect stamp T_e of each TX, from the word in which
  // timestamp sees tx_valid. Without it, as in sign-off's runs, the wrapnear run stops at its first preset.
  bit time_preset_wanted = 1'b0;
  bit time_preset_done = 1'b0;
  logic [39:0] time_preset = '0;
  logic [39:0] transmit_effect [$];

  task automatic preset_time(input int words_before_wrap, input string what, input bit inside_word = 1'b0);
    // The smp reset, the settling of fr_time and the bank clear take about 400 words.
    time_preset = 40'd0 - STEP * 40'(words_before_wrap + 400);
    for (int attempt = 0; attempt < 6; attempt++) begin
      preset_once(what);
      if (!inside_word || (40'd0 - seen_time) % STEP != 0)
        break;
      time_preset += 40'd384;
    end
    if (inside_word && (40'd0 - seen_time) % STEP == 0)
      error($sformatf("%s: the wrap falls between two words after six presets", what));
    $display("%s: fr_time %010x, %0d words before the wrap", what, seen_time, (40'd0 - seen_time) / STEP);
  endtask

  // The ref copy counts from the preset for a varying number of ref cycles before the load, which moves the wrap
  // within a word by multiples of 128 steps.
  task automatic preset_once(input string what);
    time_preset_done = 1'b0;
    time_preset_wanted = 1'b1;
    wait_ref(4);
    time_preset_wanted = 1'b0;
    if (!time_preset_done) begin
      error($sformatf("%s: nothing preset system time; run wrapnear from tests/units/run_wrap_preset.sh", what));
      finish_run();
    end
    anchored = 1'b0;
    smp_reset_pulse();
    wait_smp(300);
    transmit_effect.delete();
    if (40'(seen_time - time_preset) > STEP * 1000)
      error($sformatf("%s: fr_time %010x after a preset of the ref copy to %010x", what, seen_time, time_preset));
  endtask

  // stamp of the word whose span holds the wrap
  function automatic logic [39:0] wrap_word();
    logic [39:0] left;
    left = 40'd0 - seen_time;
    return seen_time + STEP * ((left - 40'd1) / STEP);
  endfunction

  task automatic wait_wrap();
    while (fr_time >= HALF_RANGE)
      @(negedge smp_clk);
  endtask

  task automatic wait_words_before_wrap(input int words);
    while (40'd0 - fr_time > STEP * 40'(words))
      @(negedge smp_clk);
  endtask

  // The port monitor compares strobe times as plain numbers, and its check that a strobe came would fire before the
  // wrap for a strobe after it. Such a strobe enters its queue once the wrap has passed.
  function automatic void defer_strobe_past_wrap();
    logic [39:0] deferred;
    if (strobe_times.size() == 0 || strobe_times[$] >= HALF_RANGE || fr_time < HALF_RANGE)
      return;
    deferred = strobe_times.pop_back();
    fork
      begin
        wait_wrap();
        strobe_times.push_back(deferred);
      end
    join_none
  endfunction

  // STROBE IN THE WORD OF THE WRAP
  // That strobe is checked here modulo 2^40, with the port monitor's strobe check off around its word.
  bit wrap_strobe_armed = 1'b0;
  logic [39:0] wrap_strobe_word = '0;
  logic [39:0] wrap_strobe_time = '0;

  always @(negedge smp_clk)
    if (wrap_strobe_armed && !smp_edge_runt) begin
      if (fr_rmarker) begin
        if (fr_time != wrap_strobe_word)
          error($sformatf("fr_rmarker at fr_time %010x for a transmit at %010x", fr_time, wrap_strobe_time));
        else if (fr_chip != 3'(40'(wrap_strobe_time - fr_time) / 128))
          error($sformatf("fr_chip %0d for a transmit at %010x in the word at %010x", fr_chip, wrap_strobe_time,
                          fr_time));
        else
          $display("strobe in the word of the wrap at %010x, fr_chip %0d", fr_time, fr_chip);
        wrap_strobe_armed = 1'b0;
      end else if (fr_time == wrap_strobe_word + STEP) begin
        error($sformatf("no fr_rmarker in the word of the wrap at %010x", wrap_strobe_word));
        wrap_strobe_armed = 1'b0;
      end
    end

  task automatic watch_wrap_strobe();
    while (40'(wrap_strobe_word - fr_time) > STEP * 3)
      @(negedge smp_clk);
    outputs_checked = 1'b0;
    wrap_strobe_armed = 1'b1;
    wait (!wrap_strobe_armed);
    wait_smp(3);
    outputs_checked = 1'b1;
  endtask

  // TRANSMIT PAIRS
  // A first TX strobes at chip 0 of the word strobe_word, and a second one waits behind it. The block takes the second
  // a fixed number of words after that strobe, which the first pair measures, so later pairs can aim its T_e. The
  // second one's outcome is the rule's at the predicted T_e, and the pair fails if T_e came elsewhere.
  int pair_words = -1;

  task automatic transmit_pair(input string what, input logic [39:0] strobe_word, input logic [39:0] second_time,
                               input bit expect_pending);
    logic [39:0] effect;
    logic [39:0] predicted;
    bit late;
    string outcome;
    status_t status;
    predicted = strobe_word + STEP * 40'(pair_words);
    transmit_effect.delete();
    send_transmit(strobe_word, 1'b0);
    defer_strobe_past_wrap();
    if (pair_words < 0) begin
      late = 1'b1;                       // 50 words before the strobe, so past for any T_e after it
    end else begin
      late = transmit_passed(second_time, predicted);
      if (expect_pending && late)
        error($sformatf("%s: the rule makes the pending transmit late", what));
    end
    if (expect_pending) begin
      send(32'h0302_0000);
      send(second_time[31:0]);
      send({24'd0, second_time[39:32]});
    end else begin
      send_transmit(second_time, late);
      defer_strobe_past_wrap();
    end
    wait_results(what);
    if (expect_pending) begin
      wait_smp(50);
      status = status_idle(0);
      status.state_value = 5'b11000;
      send_status(status);
      wait_results({what, ", status"});
    end
    if (transmit_effect.size() != 2) begin
      error($sformatf("%s: %0d transmits taken, not two", what, transmit_effect.size()));
      return;
    end
    effect = transmit_effect[1];
    if (pair_words < 0) begin
      pair_words = int'((effect - strobe_word) / STEP);
      $display("%s: the second transmit takes effect %0d words after the strobe", what, pair_words);
    end else if (effect != predicted) begin
      error($sformatf("%s: the second transmit took effect at %010x, not at %010x", what, effect, predicted));
    end
    outcome = expect_pending ? "pending" : late ? "late" : "strobed";
    $display("%s: strobe word %010x, second TX at %010x, T_e %010x, %s", what, strobe_word, second_time, effect,
             outcome);
  endtask

  task automatic test_wrapnear();
    int slot;
    int err;
    bit completed;
    logic [39:0] start_time;
    logic [39:0] straddle;
    logic [39:0] first;
    logic [39:0] strobe_word;
    load("short");
    slot = slot_of["short"];
    power_on();

    // CASE A, AND AN ARM BEFORE THE WRAP FOR A START AFTER IT
    preset_time(1300, "preset for a transmit across the wrap");
    send_config(slot);
    wait_config_sent("short");
    u_samples.idle_noise = 1'b1;
    wait_words_before_wrap(1000);
    send_transmit_ruled("transmit 1000 words before the wrap for a time after it", 40'd500000);
    defer_strobe_past_wrap();
    start_time = STEP * 300 + 40'd100;
    send_arm(start_time);
    wait_config_sent("ARM before the wrap");
    wait_wrap();
    play_case(slot, start_time, 1'b0, completed);
    wait_results("transmit and reception after the wrap");
    wait_smp(300);

    // CASES B AND C JUST AFTER THE WRAP
    err = 0;
    send_transmit_ruled("transmit 1000 steps before the wrap, sent after it", 40'd0 - 40'd1000);
    send_transmit_ruled("transmit after it", seen_time + STEP * 300 + 40'($urandom_range(767)));
    wait_results("transmits just after the wrap");
    u_samples.idle_noise = 1'b0;
    first = seen_time + STEP * 200;
    arm_trial("start 1000 steps before the wrap, sent after it", 40'd0 - 40'd1000, first, err);

    // A START ONE STEP AFTER THE WORD OF THE WRAP, AND A STROBE IN THAT WORD
    preset_time(400, "preset for the word of the wrap", 1'b1);
    send_config(slot);
    wait_config_sent("short");
    u_samples.idle_noise = 1'b0;
    straddle = wrap_word();
    send_transmit_ruled("transmit at chip 5 of the word of the wrap", straddle + 40'd640);
    wrap_strobe_time = strobe_times.pop_back();
    wrap_strobe_word = straddle;
    fork
      watch_wrap_strobe();
    join_none
    err = 0;
    arm_trial("start one step after the word of the wrap", straddle + 40'd1, straddle, err);
    if (wrap_strobe_armed)
      error("the strobe in the word of the wrap was not checked");

    // A START EQUAL TO THE FIRST WORD AFTER THE WRAP
    preset_time(400, "preset for a start after the wrap", 1'b1);
    send_config(slot);
    wait_config_sent("short");
    straddle = wrap_word();
    err = 0;
    arm_trial("start equal to the first word after the wrap", straddle + STEP, straddle, err);

    // A START EQUAL TO A WORD BEFORE THE WRAP, WITH THE RECEPTION ACROSS IT
    preset_time(400, "preset for a reception across the wrap");
    send_config(slot);
    wait_config_sent("short");
    first = wrap_word() - STEP * 100;
    err = 0;
    arm_trial("start equal to a word 100 words before the wrap", first, first, err);

    // EXACT TRANSMIT TIMES ON BOTH SIDES OF THE WRAP
    preset_time(1400, "preset for exact transmit times", 1'b1);
    send_write(7, $urandom_range(16'hFFFF));
    wait_config_sent("antenna delay");
    strobe_word = seen_time + STEP * 120;
    transmit_pair("first pair", strobe_word, strobe_word - STEP * 50, 1'b0);
    if (pair_words < 3 || pair_words > 100) begin
      error($sformatf("the second transmit of a pair takes effect %0d words after the strobe", pair_words));
      return;
    end
    strobe_word = seen_time + STEP * 120;
    transmit_pair("T_r equal to T_e before the wrap", strobe_word,
                  strobe_word + STEP * 40'(pair_words), 1'b0);
    strobe_word = seen_time + STEP * 120;
    transmit_pair("T_r one chip after T_e before the wrap", strobe_word,
                  strobe_word + STEP * 40'(pair_words) + 40'd128, 1'b0);
    strobe_word = seen_time + STEP * 120;
    transmit_pair("T_r 2^39 after T_e before the wrap", strobe_word,
                  strobe_word + STEP * 40'(pair_words) + HALF_RANGE, 1'b0);
    strobe_word = seen_time + STEP * 120;
    transmit_pair("T_r 2^39 and a chip after T_e before the wrap", strobe_word,
                  strobe_word + STEP * 40'(pair_words) + HALF_RANGE + 40'd128, 1'b0);
    straddle = wrap_word();
    strobe_word = straddle - STEP * 40'(pair_words);
    if (40'(strobe_word - seen_time) < STEP * 60 || strobe_word - seen_time >= HALF_RANGE)
      error("no room before the wrap for the pair at the word of the wrap");
    transmit_pair("T_e in the word of the wrap and T_r two words later", strobe_word, straddle + STEP * 2, 1'b0);
    wait_wrap();
    strobe_word = seen_time + STEP * 120;
    transmit_pair("T_r equal to T_e after the wrap", strobe_word,
                  strobe_word + STEP * 40'(pair_words), 1'b0);
    strobe_word = seen_time + STEP * 120;
    transmit_pair("T_r one chip after T_e after the wrap", strobe_word,
                  strobe_word + STEP * 40'(pair_words) + 40'd128, 1'b0);
    strobe_word = seen_time + STEP * 120;
    transmit_pair("T_r 2^39 after T_e after the wrap", strobe_word,
                  strobe_word + STEP * 40'(pair_words) + HALF_RANGE, 1'b0);
    strobe_word = seen_time + STEP * 120;
    transmit_pair("T_r 2^39 and a chip after T_e after the wrap", strobe_word,
                  strobe_word + STEP * 40'(pair_words) + HALF_RANGE + 40'd128, 1'b0);
    strobe_word = seen_time + STEP * 120;
    transmit_pair("T_r a chip less than 2^39 after T_e", strobe_word,
                  strobe_word + STEP * 40'(pair_words) + HALF_RANGE - 40'd128, 1'b1);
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
      "paths":      watchdog_us = 800.0;
      "resets":     watchdog_us = 600.0;
      "sysstop":    watchdog_us = 800.0;
      "wrap":       watchdog_us = 600.0;
      "wrapnear":   watchdog_us = 900.0;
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
      "statuserr":  test_statuserr();
      "smpreset":   test_smpreset();
      "lockpor":    test_lockpor();
      "wrap":       test_wrap();
      "stoptime":   test_stoptime();
      "wrapnear":   test_wrapnear();
      default:      error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
