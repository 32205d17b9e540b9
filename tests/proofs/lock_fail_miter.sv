// The clock and reset control of ptu beside a copy with a changed clock_control, compared at every output.
module lock_fail_miter (
  input  logic ref_clock,
  input  logic smp_clock,
  input  logic sys_clock,
  input  logic por_n,
  input  logic smp_rst_n,
  input  logic sys_rst_n,
  input  logic pm_lock,
  input  logic pm_stop_req,
  input  logic time_load_busy
);

  logic first;

  logic [7:0] original_out;   // outputs to the rest of ptu, one bit each
  logic [7:0] mutant_out;

  logic original_lock_fail;
  logic mutant_lock_fail;

  first_step u_first_step (
    .active (first)
  );

  // ORIGINAL
  clock_control original_control (
    .ref_clock       (ref_clock),
    .ref_rst_n       (original_out[0]),
    .smp_clock       (smp_clock),
    .test_mode       (1'b0),
    .pm_lock         (pm_lock),
    .pm_stop_req     (pm_stop_req),
    .pm_stop_ack     (original_out[4]),
    .smp_gated_clock (original_out[5]),
    .smp_running     (original_out[6]),
    .lock_fail       (original_lock_fail),
    .load_allowed    (original_out[7]),
    .time_load_busy  (time_load_busy)
  );

  reset_control original_reset (
    .ref_clock      (ref_clock),
    .smp_clock      (original_out[5]),
    .sys_clock      (sys_clock),
    .test_mode      (1'b0),
    .por_n          (por_n),
    .smp_rst_n      (smp_rst_n),
    .sys_rst_n      (sys_rst_n),
    .lock_fail      (original_lock_fail),
    .ref_core_rst_n (original_out[0]),
    .smp_cfg_rst_n  (original_out[1]),
    .smp_core_rst_n (original_out[2]),
    .sys_core_rst_n (original_out[3])
  );

  // MUTANT
  clock_control_mutant mutant_control (
    .ref_clock       (ref_clock),
    .ref_rst_n       (mutant_out[0]),
    .smp_clock       (smp_clock),
    .test_mode       (1'b0),
    .pm_lock         (pm_lock),
    .pm_stop_req     (pm_stop_req),
    .pm_stop_ack     (mutant_out[4]),
    .smp_gated_clock (mutant_out[5]),
    .smp_running     (mutant_out[6]),
    .lock_fail       (mutant_lock_fail),
    .load_allowed    (mutant_out[7]),
    .time_load_busy  (time_load_busy)
  );

  reset_control mutant_reset (
    .ref_clock      (ref_clock),
    .smp_clock      (mutant_out[5]),
    .sys_clock      (sys_clock),
    .test_mode      (1'b0),
    .por_n          (por_n),
    .smp_rst_n      (smp_rst_n),
    .sys_rst_n      (sys_rst_n),
    .lock_fail      (mutant_lock_fail),
    .ref_core_rst_n (mutant_out[0]),
    .smp_cfg_rst_n  (mutant_out[1]),
    .smp_core_rst_n (mutant_out[2]),
    .sys_core_rst_n (mutant_out[3])
  );

  // START
  // Both copies start from free and unrelated register values, and por_n clears every register with a reset
  // at once. The gate latch has none and shows its value on the gated clock from the start, so it starts
  // equal in both.
  always_comb begin
    if (first) begin
      assume (!por_n);
      assume (original_control.u_stop_gate.open == mutant_control.u_stop_gate.open);
    end
  end

  // OUTPUTS
  always_comb assert (original_out == mutant_out);

endmodule
