`timescale 1ns / 1ps

// in the kit's cell models, the delayed copies that $recrem names stay undriven under
// the Verilator simulator, unlike those of $setuphold, and hold every flop in reset.
// these binds drive them from the pins.
module reset_copy (
  input  logic pin,
  output logic copy
);

  assign copy = pin;

endmodule

bind sg13g2_sdfrbpq_1 reset_copy u_reset_copy (.pin(RESET_B), .copy(delayed_RESET_B));
bind sg13g2_sdfrbpq_2 reset_copy u_reset_copy (.pin(RESET_B), .copy(delayed_RESET_B));
bind sg13g2_sdfrbp_1 reset_copy u_reset_copy (.pin(RESET_B), .copy(delayed_RESET_B));
bind sg13g2_sdfrbp_2 reset_copy u_reset_copy (.pin(RESET_B), .copy(delayed_RESET_B));
bind sg13g2_sdfbbp_1 reset_copy u_reset_copy (.pin(RESET_B), .copy(delayed_RESET_B));
bind sg13g2_sdfbbp_1 reset_copy u_set_copy (.pin(SET_B), .copy(delayed_SET_B));
