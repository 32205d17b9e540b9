// High in the first step of a proof only.
module first_step (
  output active
);

  assign active = $initstate;

endmodule
