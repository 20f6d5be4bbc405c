// ============================================================================
// reset_cell_models.v : ASAP7 cells of the reset bypass, for RTL simulation
// ============================================================================

`timescale 1ns/1ps

// The reset synchronizers build their scan bypass from kit cells. Their
// platform models exist for RVT names only, so these give the function.
module INVx1_ASAP7_75t_L (Y, A);
  output Y;
  input  A;

  assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_L (Y, A1, A2, B1, B2);
  output Y;
  input  A1;
  input  A2;
  input  B1;
  input  B2;

  assign Y = (A1 & A2) | (B1 & B2);
endmodule
