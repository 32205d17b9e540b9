// Reset order and the reset synchronizers of every domain.
module reset_control (
  input  logic ref_clock,
  input  logic smp_clock,          // gated, the clock of the smp registers
  input  logic sys_clock,
  input  logic test_mode,
  input  logic por_n,
  input  logic smp_rst_n,
  input  logic sys_rst_n,
  input  logic lock_fail,          // ref domain
  output logic ref_core_rst_n,
  output logic smp_cfg_rst_n,
  output logic smp_core_rst_n,
  output logic sys_core_rst_n
);

  logic smp_request_n;
  logic smp_core_request_n;
  logic sys_request_n;

  // REF FIRST
  reset_sync u_ref_reset (
    .clock       (ref_clock),
    .reset_n     (por_n),
    .test_mode   (test_mode),
    .reset_out_n (ref_core_rst_n)
  );

  // SMP AND SYS AFTER REF
  // smp_core_rst_n is also held through a loss of lock, so the sample path
  // and banks restart clean while the registers keep their values.
  assign smp_request_n = smp_rst_n & ref_core_rst_n;
  assign smp_core_request_n = smp_request_n & ~lock_fail;
  assign sys_request_n = sys_rst_n & ref_core_rst_n;

  reset_sync u_smp_cfg_reset (
    .clock       (smp_clock),
    .reset_n     (smp_request_n),
    .test_mode   (test_mode),
    .reset_out_n (smp_cfg_rst_n)
  );

  reset_sync u_smp_core_reset (
    .clock       (smp_clock),
    .reset_n     (smp_core_request_n),
    .test_mode   (test_mode),
    .reset_out_n (smp_core_rst_n)
  );

  reset_sync u_sys_reset (
    .clock       (sys_clock),
    .reset_n     (sys_request_n),
    .test_mode   (test_mode),
    .reset_out_n (sys_core_rst_n)
  );

endmodule
