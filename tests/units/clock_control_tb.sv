// Stop, restart, loss of lock and reset order of the ref-domain control units.
module clock_control_tb;

  localparam real REF_HALF = 13.021;
  localparam real SMP_PERIOD = 12.019;
  localparam real SYS_HALF = 10.0;
  localparam real TEST_HALF = 20.0;
  localparam int RESTART_LIMIT = 64;

  // PORTS OF THE UNITS
  logic ref_pin = 1'b0;
  logic sys_pin = 1'b0;
  logic smp_pin = 1'b0;
  logic test_pin = 1'b0;
  logic test_mode = 1'b0;
  logic por_n = 1'b1;
  logic smp_rst_n = 1'b1;
  logic sys_rst_n = 1'b1;
  logic pm_lock = 1'b0;
  logic pm_stop_req = 1'b0;

  logic ref_clock;
  logic sys_clock;
  logic smp_clock;
  logic smp_gated_clock;
  logic pm_stop_ack;
  logic smp_running;
  logic lock_fail;
  logic load_allowed;
  logic time_load_busy;
  logic time_load_toggle;
  logic [39:0] time_load_value;
  logic ref_core_rst_n;
  logic smp_cfg_rst_n;
  logic smp_core_rst_n;
  logic sys_core_rst_n;

  clock_mux u_ref_clock_mux (.clock(ref_pin), .test_clock(test_pin), .test_mode(test_mode), .muxed_clock(ref_clock));
  clock_mux u_sys_clock_mux (.clock(sys_pin), .test_clock(test_pin), .test_mode(test_mode), .muxed_clock(sys_clock));
  clock_mux u_smp_clock_mux (.clock(smp_pin), .test_clock(test_pin), .test_mode(test_mode), .muxed_clock(smp_clock));

  clock_control u_clock_control (
    .ref_clock       (ref_clock),
    .ref_rst_n       (ref_core_rst_n),
    .smp_clock       (smp_clock),
    .test_mode       (test_mode),
    .pm_lock         (pm_lock),
    .pm_stop_req     (pm_stop_req),
    .pm_stop_ack     (pm_stop_ack),
    .smp_gated_clock (smp_gated_clock),
    .smp_running     (smp_running),
    .lock_fail       (lock_fail),
    .load_allowed    (load_allowed),
    .time_load_busy  (time_load_busy)
  );

  reset_control u_reset_control (
    .ref_clock      (ref_clock),
    .smp_clock      (smp_gated_clock),
    .sys_clock      (sys_clock),
    .test_mode      (test_mode),
    .por_n          (por_n),
    .smp_rst_n      (smp_rst_n),
    .sys_rst_n      (sys_rst_n),
    .lock_fail      (lock_fail),
    .ref_core_rst_n (ref_core_rst_n),
    .smp_cfg_rst_n  (smp_cfg_rst_n),
    .smp_core_rst_n (smp_core_rst_n),
    .sys_core_rst_n (sys_core_rst_n)
  );

  ref_time u_ref_time (
    .ref_clock        (ref_clock),
    .ref_rst_n        (ref_core_rst_n),
    .test_mode        (test_mode),
    .smp_core_rst_n   (smp_core_rst_n),
    .smp_running      (smp_running),
    .load_allowed     (load_allowed),
    .time_load_busy   (time_load_busy),
    .time_load_toggle (time_load_toggle),
    .time_load_value  (time_load_value)
  );

  // CLOCKS
  always #(REF_HALF) ref_pin = ~ref_pin;

  bit sys_running = 1'b1;
  always begin
    #(SYS_HALF);
    if (sys_running)
      sys_pin = ~sys_pin;
  end

  bit test_running = 1'b0;
  always begin
    #(TEST_HALF);
    if (test_running)
      test_pin = ~test_pin;
  end

  // SYNTHESIZER
  // LOCKED and FREE give whole pulses, the stalls hold the pin from the end
  // of a whole period, and RELOCK gives runts.
  typedef enum int {LOCKED, FREE, STALL_LOW, STALL_HIGH, RELOCK} synthesizer_t;
  synthesizer_t synthesizer = STALL_LOW;
  real free_period = SMP_PERIOD;

  always begin
    case (synthesizer)
      LOCKED: begin
        smp_pin = 1'b1;
        #(SMP_PERIOD / 2.0);
        smp_pin = 1'b0;
        #(SMP_PERIOD / 2.0);
      end
      FREE: begin
        smp_pin = 1'b1;
        #(free_period / 2.0);
        smp_pin = 1'b0;
        #(free_period / 2.0);
      end
      RELOCK: begin
        smp_pin = 1'b1;
        #(uniform(0.05, 3.0));
        smp_pin = 1'b0;
        #(uniform(0.05, 4.0));
      end
      STALL_HIGH: begin
        smp_pin = 1'b1;
        #(0.5);
      end
      default:
        #(0.5);
    endcase
  end

  // RANDOM NUMBERS
  function automatic real uniform(real low, real high);
    return low + (high - low) * real'($urandom_range(0, 1000000)) / 1000000.0;
  endfunction

  // FAILURES AND FIGURES
  int failures = 0;
  int restarts = 0;
  int requested_stops = 0;
  int lock_losses = 0;
  int resets_alone = 0;
  int time_checks = 0;
  real restart_worst = 0.0;
  real load_error_low = 1.0e9;
  real load_error_high = -1.0e9;

  task automatic fail(string what);
    failures++;
    $display("FAIL at %0.3f ns: %s", $realtime, what);
  endtask

  // SMP SIDE OF THE TIME LOAD
  // Follows the smp copy as the timestamp unit keeps it: a synchronized
  // toggle, a load of the value plus 3072, and 768 per gated edge.
  logic [1:0] toggle_sync;
  logic toggle_last;
  logic [39:0] smp_time;
  real last_ref_edge = 0.0;

  always @(posedge ref_clock)
    last_ref_edge = $realtime;

  function automatic real ref_time_now();
    return real'(u_ref_time.system_time) + 1664.0 * ($realtime - last_ref_edge) / (2.0 * REF_HALF);
  endfunction

  always_ff @(posedge smp_gated_clock or negedge smp_core_rst_n) begin
    if (!smp_core_rst_n) begin
      toggle_sync <= '0;
      toggle_last <= 1'b0;
      smp_time <= '0;
    end else begin
      toggle_sync <= {toggle_sync[0], time_load_toggle};
      toggle_last <= toggle_sync[1];
      if (toggle_sync[1] != toggle_last)
        smp_time <= time_load_value + 40'd3072;
      else
        smp_time <= smp_time + 40'd768;
    end
  end

  // Every load must be fresh, taken at its edge
  int loads = 0;

  always @(posedge smp_gated_clock) begin
    if (smp_core_rst_n && toggle_sync[1] != toggle_last) begin
      real error;
      #0.002;
      error = real'(smp_time) - ref_time_now();
      loads++;
      if (error < 640.0 || error > 1664.0)
        fail($sformatf("a load of an old time, off by %0.1f steps", error));
    end
  end

  // The error of the smp copy is sampled just after a gated edge, some time
  // after each load, and must lie in one window no wider than one smp step.
  task automatic check_time(string after);
    real error;
    @(posedge smp_gated_clock);
    #0.002;
    error = real'(smp_time) - ref_time_now();
    time_checks++;
    if (error < load_error_low)
      load_error_low = error;
    if (error > load_error_high)
      load_error_high = error;
    if (error < 0.0 || error > 2304.0)
      fail($sformatf("smp time off by %0.1f steps after %s", error, after));
  endtask

  // MONITORS
  always @(posedge smp_gated_clock) begin
    if (synthesizer == RELOCK)
      fail("a gated edge while the synthesizer relocks");
    if (pm_stop_ack && pm_stop_req && !test_mode)
      fail("a gated edge while a stop is acknowledged");
  end

  always @(posedge smp_pin) begin
    if (synthesizer == RELOCK && u_clock_control.gate_clear_n)
      fail("a runt reaches the enable flops outside their clear");
  end

  always @(posedge pm_stop_ack) begin
    if (!pm_stop_req)
      fail("acknowledge without a request");
    if (u_clock_control.gate_clear_n && !test_mode)
      fail("acknowledge ahead of the clear");
  end

  always @(negedge pm_stop_ack)
    if (pm_stop_req)
      fail("acknowledge fell while the request is high");

  always @(posedge smp_core_rst_n)
    if (!ref_core_rst_n)
      fail("smp core left reset before ref");

  always @(posedge smp_cfg_rst_n)
    if (!ref_core_rst_n)
      fail("smp configuration reset left before ref");

  always @(posedge sys_core_rst_n)
    if (!ref_core_rst_n && !test_mode)
      fail("sys left reset before ref");

  // No control output is unknown once ref has left reset
  bit ref_started = 1'b0;

  always @(posedge ref_clock) begin
    if (ref_started && $isunknown({pm_stop_ack, smp_gated_clock, smp_running, lock_fail, load_allowed,
                                    time_load_busy, time_load_toggle, ref_core_rst_n, smp_cfg_rst_n,
                                    smp_core_rst_n, sys_core_rst_n}))
      fail("a control output is unknown");
    if (ref_core_rst_n && !test_mode)
      ref_started <= 1'b1;
  end

  // SEQUENCES
  task automatic wait_ref(int cycles);
    repeat (cycles) @(posedge ref_pin);
  endtask

  task automatic relock(real lock_at_least);
    synthesizer = RELOCK;
    #(uniform(300.0, 2000.0));
    synthesizer = STALL_LOW;
    #(uniform(0.0, SMP_PERIOD));
    synthesizer = LOCKED;
    #(lock_at_least);
  endtask

  // The later of the lock and the request falling starts the count.
  task automatic measure_restart(real start);
    real cycles;
    @(posedge smp_gated_clock);
    cycles = ($realtime - start) / (2.0 * REF_HALF);
    restarts++;
    if (cycles > restart_worst)
      restart_worst = cycles;
    if (cycles > real'(RESTART_LIMIT))
      fail($sformatf("restart took %0.1f ref cycles", cycles));
  endtask

  // A quick stop follows the restart at once, so that it meets the time load.
  bit quick_stop = 1'b0;

  task automatic requested_stop();
    real lock_rise;
    real request_fall;
    real start;
    wait (!pm_stop_ack);
    if (quick_stop)
      #(uniform(0.0, 150.0));
    else
      #(uniform(200.0, 3000.0));
    pm_stop_req = 1'b1;
    fork
      wait (pm_stop_ack);
      begin
        #5000.0;
        fail("no acknowledge");
      end
    join_any
    disable fork;
    requested_stops++;

    // Synthesizer stops at any level, then relocks
    #(uniform(0.0, 200.0));
    pm_lock = 1'b0;
    synthesizer = $urandom_range(0, 1) ? STALL_HIGH : STALL_LOW;
    #(uniform(0.0, 400.0));
    relock(uniform(20.0, 300.0));

    // Both orders of lock and request
    lock_rise = $realtime;
    request_fall = lock_rise + uniform(-600.0, 600.0);
    if (request_fall < lock_rise) begin
      pm_stop_req = 1'b0;
      #(lock_rise - request_fall);
      start = $realtime;
      pm_lock = 1'b1;
    end else begin
      pm_lock = 1'b1;
      #(request_fall - lock_rise);
      start = $realtime;
      pm_stop_req = 1'b0;
    end
    measure_restart(start);
    wait (!pm_stop_ack);
    quick_stop = $urandom_range(0, 2) == 0;
    if (!quick_stop) begin
      wait_ref(12);
      check_time("a restart");
    end
  endtask

  task automatic loss_of_lock();
    real start;
    bit requested;
    #(uniform(200.0, 3000.0));
    pm_lock = 1'b0;
    if ($urandom_range(0, 1)) begin
      synthesizer = FREE;
      free_period = SMP_PERIOD * uniform(0.95, 1.05);
    end else begin
      synthesizer = $urandom_range(0, 1) ? STALL_HIGH : STALL_LOW;
    end

    // The clock stays whole or stopped for 13 ref cycles before it may break up
    #(uniform(340.0, 600.0));
    if (smp_core_rst_n || !lock_fail)
      fail("smp core not in reset after a loss of lock");
    if (u_clock_control.gate_clear_n)
      fail("gate not cleared after a loss of lock");
    requested = $urandom_range(0, 3) == 0;
    if (requested)
      pm_stop_req = 1'b1;
    relock(uniform(20.0, 300.0));
    if (requested) begin
      if (!pm_stop_ack)
        fail("stop during a loss of lock not acknowledged");
      #(uniform(0.0, 300.0));
      pm_stop_req = 1'b0;
    end
    start = $realtime;
    pm_lock = 1'b1;
    measure_restart(start);
    lock_losses++;
    wait (smp_core_rst_n);
    quick_stop = $urandom_range(0, 2) == 0;
    if (!quick_stop) begin
      wait_ref(16);
      check_time("a loss of lock");
    end
  endtask

  // sys resets alone, with its clock stopped for part of the time
  task automatic sys_reset();
    sys_running = 1'b0;
    #(uniform(0.0, 100.0));
    sys_rst_n = 1'b0;
    #(uniform(0.5, 20.0));
    if (sys_core_rst_n)
      fail("sys_rst_n did not reset at once");
    sys_rst_n = 1'b1;
    #(uniform(0.0, 200.0));
    if (sys_core_rst_n)
      fail("sys left reset without its clock");
    sys_running = 1'b1;
    repeat (3) @(posedge sys_clock);
    #0.1;
    if (!sys_core_rst_n)
      fail("sys still in reset three edges after its clock returned");
  endtask

  task automatic reset_alone();
    #(uniform(200.0, 3000.0));
    if ($urandom_range(0, 1))
      sys_reset();
    smp_rst_n = 1'b0;
    #(uniform(0.5, 60.0));
    if (smp_core_rst_n || smp_cfg_rst_n)
      fail("smp_rst_n did not reset at once");
    smp_rst_n = 1'b1;
    resets_alone++;
    wait (smp_core_rst_n);
    quick_stop = $urandom_range(0, 2) == 0;
    if (!quick_stop) begin
      wait_ref(16);
      check_time("an smp reset");
    end
  endtask

  // Shift mode: every reset inactive and the gate open to the test clock
  task automatic shift_mode();
    int edges;
    test_mode = 1'b1;
    por_n = 1'b0;
    smp_rst_n = 1'b0;
    sys_rst_n = 1'b0;
    pm_stop_req = 1'b1;
    test_running = 1'b1;
    #200.0;
    if (!ref_core_rst_n || !smp_cfg_rst_n || !smp_core_rst_n || !sys_core_rst_n)
      fail("a reset is active in shift mode");
    edges = 0;
    fork
      forever @(posedge smp_gated_clock) edges++;
      #(40.0 * 2.0 * TEST_HALF);
    join_any
    disable fork;
    if (edges < 39)
      fail($sformatf("stop gate passed %0d of 40 test clock edges", edges));
  endtask

  // MAIN SEQUENCE
  initial begin
    int seed;
    int count;
    string test;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test))
      test = "stops";
    if (!$value$plusargs("count=%d", count))
      count = 100;

    // Power-up: runts before lock while por_n is low
    #0.5;
    por_n = 1'b0;
    smp_rst_n = 1'b0;
    sys_rst_n = 1'b0;
    if (test == "shift") begin
      shift_mode();
    end else begin
      synthesizer = RELOCK;
      #300.0;
      por_n = 1'b1;
      #100.0;
      smp_rst_n = 1'b1;
      sys_rst_n = 1'b1;
      relock(uniform(20.0, 300.0));
      pm_lock = 1'b1;
      measure_restart($realtime);
      wait (smp_core_rst_n);
      wait_ref(16);
      check_time("power-up");

      // A stop that meets the settling count or the start
      pm_lock = 1'b0;
      synthesizer = STALL_LOW;
      wait_ref(40);
      relock(uniform(20.0, 300.0));
      pm_lock = 1'b1;
      #(uniform(0.0, 900.0));
      pm_stop_req = 1'b1;
      wait (pm_stop_ack);
      #(uniform(0.0, 300.0));
      pm_stop_req = 1'b0;
      measure_restart($realtime);
      wait (!pm_stop_ack);
      wait_ref(16);
      check_time("a stop during the start");

      for (int index = 0; index < count; index++) begin
        requested_stop();
        if (!quick_stop && index % 5 == 2)
          loss_of_lock();
        else if (!quick_stop && index % 7 == 3)
          reset_alone();
      end
    end

    $display("requested stops %0d, losses of lock %0d, smp resets %0d, loads %0d, checked times %0d",
             requested_stops, lock_losses, resets_alone, loads, time_checks);
    $display("FIGURE restart_ref_cycles %0.1f", restart_worst);
    $display("smp time less ref time after a load: %0.1f to %0.1f steps", load_error_low, load_error_high);
    if (time_checks > 1 && load_error_high - load_error_low > 832.0)
      fail("load error spread wider than one smp step");
    if (failures == 0)
      $display("PASS");
    else
      $fatal(1, "%0d failures", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $fatal(1, "watchdog");
  end

endmodule
