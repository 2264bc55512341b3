// Flops of register arrays whose synchronous reset synthesis did not extract, as a plain flop
// behind a reset gate cell

module reset_gated_flop_0 (input C, input D, input R, output Q);
  wire release = ~R;
  wire next;
  `RESET_AND gate (.A(D), .B(release), .Y(next));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

module reset_gated_flop_1 (input C, input D, input R, output Q);
  wire next;
  `RESET_OR gate (.A(D), .B(R), .Y(next));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule
