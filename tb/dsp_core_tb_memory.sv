module dsp_core_tb_memory (
  input logic clk,
  input logic req,
  input logic we,
  input logic [3:0] be,
  input logic [31:0] addr,
  input logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] words [logic [29:0]];

  logic first_valid;
  logic [31:0] first_data;
  logic second_valid;
  logic [31:0] second_data;

  initial begin
    first_valid = 1'b0;
    second_valid = 1'b0;
    rdata = 32'd0;
  end

  function automatic logic [31:0] peek(logic [29:0] word_address);
    if (words.exists(word_address)) begin
      return words[word_address];
    end
    return 32'd0;
  endfunction

  function automatic void preload(logic [29:0] word_address, logic [31:0] value);
    words[word_address] = value;
  endfunction

  function automatic void clear();
    words.delete();
  endfunction

  // inputs are driven and outputs sampled at the falling edge, so the
  // read data of a request in cycle t is on the pins for cycle t + 2 only
  always @(negedge clk) begin
    logic [31:0] merged;

    if (second_valid) begin
      rdata = second_data;
    end else begin
      rdata = $urandom;
    end
    second_valid = first_valid;
    second_data = first_data;
    first_valid = 1'b0;

    if (req) begin
      merged = peek(addr[31:2]);
      if (we) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (be[lane]) begin
            merged[8*lane +: 8] = wdata[8*lane +: 8];
          end
        end
        words[addr[31:2]] = merged;
      end else begin
        first_valid = 1'b1;
        first_data = merged;
      end
    end
  end

endmodule
