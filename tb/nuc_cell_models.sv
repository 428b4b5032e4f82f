// ----------------------------------------------------------------------
// nuc_cell_models.sv
// Behavioural models of the kit cells in the RTL
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// Clock gate: the enable latch is open while CLK is low
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
