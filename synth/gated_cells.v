// Techmap after the clock-gating pass: a gated flip-flop is the kit's plain flip-flop, and a flip-flop left with its
// enable (a group below the least size) is the kit's enable flip-flop again, each under its own instance name.
module \$_DFF_P_ (input C, input D, output Q);
  \sky130_fd_sc_hd__dfxtp_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .Q(Q));
endmodule
module \$_DFFE_PP_ (input C, input D, input E, output Q);
  \sky130_fd_sc_hd__edfxtp_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .DE(E), .Q(Q));
endmodule
