// Techmap for the clock-gating pass: a held register that loads on a low enable, as one that loads on the
// inverse of it, so that the pass can give it a gate. Equal inverters merge afterwards.
module \$_DFFE_PN0N_ (input C, input D, input E, input R, output Q);
  wire enable;
  \$_NOT_ inverter (.A(E), .Y(enable));
  \$_DFFE_PN0P_ _TECHMAP_REPLACE_ (.C(C), .D(D), .E(enable), .R(R), .Q(Q));
endmodule
module \$_DFFE_PN1N_ (input C, input D, input E, input R, output Q);
  wire enable;
  \$_NOT_ inverter (.A(E), .Y(enable));
  \$_DFFE_PN1P_ _TECHMAP_REPLACE_ (.C(C), .D(D), .E(enable), .R(R), .Q(Q));
endmodule
