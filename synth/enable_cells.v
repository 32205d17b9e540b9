// Techmap for the clock-gating pass: the kit's flip-flop with an enable pin, as a generic flip-flop with an enable
// that the pass can gate. The cell keeps its instance name (_TECHMAP_REPLACE_).
module \sky130_fd_sc_hd__edfxtp_1 (input CLK, input D, input DE, output Q);
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(CLK), .D(D), .E(DE), .Q(Q));
endmodule
