// Techmap after the clock-gating pass: a gated flip-flop is the kit's plain flip-flop, with its reset or set where it
// has one, and a flip-flop left with its enable (a group below the least size) is the kit's enable flip-flop again,
// each under its own instance name. A held register that the pass left with its enable has no cell here, so the
// pass fails on it.
module \$_DFF_P_ (input C, input D, output Q);
  \sky130_fd_sc_hd__dfxtp_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .Q(Q));
endmodule
module \$_DFFE_PP_ (input C, input D, input E, output Q);
  \sky130_fd_sc_hd__edfxtp_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .DE(E), .Q(Q));
endmodule
module \$_DFF_PN0_ (input C, input D, input R, output Q);
  \sky130_fd_sc_hd__dfrtp_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .RESET_B(R), .Q(Q));
endmodule
module \$_DFF_PN1_ (input C, input D, input R, output Q);
  \sky130_fd_sc_hd__dfstp_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .SET_B(R), .Q(Q));
endmodule
module \$_NOT_ (input A, output Y);
  \sky130_fd_sc_hd__inv_1 _TECHMAP_REPLACE_ (.A(A), .Y(Y));
endmodule
