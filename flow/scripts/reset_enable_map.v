// Techmap for synthesis: a flop whose synchronous reset overrides its enable ($_SDFFE_*) becomes one
// whose enable overrides its reset ($_SDFFCE_*), with the reset folded into the enable. Both load
// the reset value while the reset is active and D while only the enable is, so the function is the
// same; the clock gating pass gates only the second kind, because with the first the reset must act
// while the enable is low. Cell names: $_SDFFE_<clock><reset><value><enable>_, polarities P or N.
module \$_SDFFE_PP0P_ (input C, R, E, D, output Q); \$_SDFFCE_PP0P_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(E | R), .D(D), .Q(Q)); endmodule
module \$_SDFFE_PP1P_ (input C, R, E, D, output Q); \$_SDFFCE_PP1P_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(E | R), .D(D), .Q(Q)); endmodule
module \$_SDFFE_PN0P_ (input C, R, E, D, output Q); \$_SDFFCE_PN0P_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(E | ~R), .D(D), .Q(Q)); endmodule
module \$_SDFFE_PN1P_ (input C, R, E, D, output Q); \$_SDFFCE_PN1P_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(E | ~R), .D(D), .Q(Q)); endmodule
module \$_SDFFE_PP0N_ (input C, R, E, D, output Q); \$_SDFFCE_PP0N_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(E & ~R), .D(D), .Q(Q)); endmodule
module \$_SDFFE_PP1N_ (input C, R, E, D, output Q); \$_SDFFCE_PP1N_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(E & ~R), .D(D), .Q(Q)); endmodule
module \$_SDFFE_PN0N_ (input C, R, E, D, output Q); \$_SDFFCE_PN0N_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(E & R), .D(D), .Q(Q)); endmodule
module \$_SDFFE_PN1N_ (input C, R, E, D, output Q); \$_SDFFCE_PN1N_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(E & R), .D(D), .Q(Q)); endmodule
module \$_SDFFE_NP0P_ (input C, R, E, D, output Q); \$_SDFFCE_NP0P_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(E | R), .D(D), .Q(Q)); endmodule
module \$_SDFFE_NP1P_ (input C, R, E, D, output Q); \$_SDFFCE_NP1P_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(E | R), .D(D), .Q(Q)); endmodule
module \$_SDFFE_NN0P_ (input C, R, E, D, output Q); \$_SDFFCE_NN0P_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(E | ~R), .D(D), .Q(Q)); endmodule
module \$_SDFFE_NN1P_ (input C, R, E, D, output Q); \$_SDFFCE_NN1P_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(E | ~R), .D(D), .Q(Q)); endmodule
module \$_SDFFE_NP0N_ (input C, R, E, D, output Q); \$_SDFFCE_NP0N_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(E & ~R), .D(D), .Q(Q)); endmodule
module \$_SDFFE_NP1N_ (input C, R, E, D, output Q); \$_SDFFCE_NP1N_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(E & ~R), .D(D), .Q(Q)); endmodule
module \$_SDFFE_NN0N_ (input C, R, E, D, output Q); \$_SDFFCE_NN0N_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(E & R), .D(D), .Q(Q)); endmodule
module \$_SDFFE_NN1N_ (input C, R, E, D, output Q); \$_SDFFCE_NN1N_ _TECHMAP_REPLACE_ (.C(C), .R(R), .E(E & R), .D(D), .Q(Q)); endmodule
