// release 1.3 review, proof of write_beats_reset: the functions of the kit cells that
// the ASAP7 RTL of dsp_cfg_core instantiates, written for the formal tools, which
// cannot read the kit's simulation models. ICGx1_ASAP7_75t_L as the kit's model
// builds it: a latch open while CLK is low takes ENA | SE, and GCLK is CLK and the
// latch. The tie cells give their constants
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic iq;

  always_latch begin
    if (!CLK) begin
      iq = ENA | SE;
    end
  end

  assign GCLK = CLK & iq;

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
