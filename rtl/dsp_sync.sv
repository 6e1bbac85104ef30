module dsp_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  // no reset: the output must show the other domain's live level
  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
