// Behavioural models of the three IHP SG13G2 cells that the release 1.3 RTL instantiates
// (the clock gate of dsp_clock_gate and the tie cells of dsp_rev_bit), for the RTL
// simulation of r14/power/windows.py in Verilator. Written from the cells' function as
// the kit's Liberty states it: the latch of the clock gate is open while CLK is low and
// passes GATE or SCE; GCLK is CLK and the latched enable.
`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic SCE,
  input  logic CLK
);
  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;
endmodule

module sg13g2_tiehi (
  output logic L_HI
);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (
  output logic L_LO
);
  assign L_LO = 1'b0;
endmodule
