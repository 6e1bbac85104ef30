// Behavioural models of the three ASAP7 cells that the RTL's ASAP7 wrappers instantiate
// (the clock gate of dsp_clock_gate and the tie cells of dsp_rev_bit), for the RTL
// simulation of r14/power/windows.py in Verilator (its --models option; release 1.5).
// Written from the cells' function as the kit's Liberty states it: the latch of the clock
// gate is open while CLK is low and passes ENA or SE; GCLK is CLK and the latched enable.
`timescale 1ns/1ps

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;
endmodule

module TIEHIx1_ASAP7_75t_L (
  output logic H
);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_L (
  output logic L
);
  assign L = 1'b0;
endmodule
