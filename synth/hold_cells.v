// Techmap for the clock-gating pass: a flip-flop with a reset or set whose value an a22o holds, as a generic
// flip-flop with an enable. The pass rewires its data and enable from the a22o's inputs, and the a22o goes.
module \sky130_fd_sc_hd__dfrtp_1 (input CLK, input D, input RESET_B, output Q);
  \$_DFFE_PN0P_ _TECHMAP_REPLACE_ (.C(CLK), .D(D), .E(1'b1), .R(RESET_B), .Q(Q));
endmodule
module \sky130_fd_sc_hd__dfrtp_2 (input CLK, input D, input RESET_B, output Q);
  \$_DFFE_PN0P_ _TECHMAP_REPLACE_ (.C(CLK), .D(D), .E(1'b1), .R(RESET_B), .Q(Q));
endmodule
module \sky130_fd_sc_hd__dfrtp_4 (input CLK, input D, input RESET_B, output Q);
  \$_DFFE_PN0P_ _TECHMAP_REPLACE_ (.C(CLK), .D(D), .E(1'b1), .R(RESET_B), .Q(Q));
endmodule
module \sky130_fd_sc_hd__dfstp_1 (input CLK, input D, input SET_B, output Q);
  \$_DFFE_PN1P_ _TECHMAP_REPLACE_ (.C(CLK), .D(D), .E(1'b1), .R(SET_B), .Q(Q));
endmodule
module \sky130_fd_sc_hd__dfstp_2 (input CLK, input D, input SET_B, output Q);
  \$_DFFE_PN1P_ _TECHMAP_REPLACE_ (.C(CLK), .D(D), .E(1'b1), .R(SET_B), .Q(Q));
endmodule
module \sky130_fd_sc_hd__dfstp_4 (input CLK, input D, input SET_B, output Q);
  \$_DFFE_PN1P_ _TECHMAP_REPLACE_ (.C(CLK), .D(D), .E(1'b1), .R(SET_B), .Q(Q));
endmodule
