// ============================================================================
// clock_gate_model.v : ASAP7 clock gate for RTL simulation
// ============================================================================

`timescale 1ns/1ps

// The RTL instantiates the kit's clock gate, whose platform model is a gate
// netlist with timing checks. This one keeps only its function: the enable
// is latched while CLK is low and gates the high phase.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
