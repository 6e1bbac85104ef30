module dsp_shf
  import dsp_pkg::*;
(
  input  logic [1:0]  op,
  input  logic [5:0]  amount,
  input  logic        source_acc,
  input  logic [31:0] source_reg,
  input  logic [39:0] source_acc_data,
  output logic [39:0] result
);

  logic [39:0] source;
  logic [39:0] reversed;
  logic [39:0] shift_in;
  logic [39:0] shifted;
  logic [39:0] shift_out;
  logic fill;
  logic [38:0] differs;
  logic [5:0] count;

  // source, extended to 40 bits
  always_comb begin
    if (source_acc) begin
      source = source_acc_data;
    end else if (op == SHF_LSR) begin
      source = {8'd0, source_reg};
    end else begin
      source = {{8{source_reg[31]}}, source_reg};
    end
  end

  // one right shifter; a left shift runs on the bit-reversed source
  always_comb begin
    for (int i = 0; i < 40; i++) begin
      reversed[i] = source[39 - i];
    end
  end

  assign shift_in = (op == SHF_LSL) ? reversed : source;
  assign fill = (op == SHF_ASR) && source[39];
  assign shifted = 40'($signed({fill, shift_in}) >>> amount);

  always_comb begin
    for (int i = 0; i < 40; i++) begin
      shift_out[i] = shifted[39 - i];
    end
  end

  // leading sign count
  assign differs = source[38:0] ^ {39{source[39]}};

  always_comb begin
    count = 6'd39;
    for (int i = 0; i < 39; i++) begin
      if (differs[i]) begin
        count = 6'(38 - i);
      end
    end
  end

  // result select
  always_comb begin
    if (op == SHF_NORM) begin
      result = {34'd0, count};
    end else if (op == SHF_LSL) begin
      result = shift_out;
    end else begin
      result = shifted;
    end
  end

endmodule
