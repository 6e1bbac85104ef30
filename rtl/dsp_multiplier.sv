module dsp_multiplier (
  input  logic [15:0] multiplier,
  input  logic [15:0] multiplicand,
  output logic [31:0] sum,
  output logic [31:6] carry,
  output logic        carry_low
);

  // radix-4 booth digits
  logic [7:0] one;
  logic [7:0] two;
  logic [7:0] negative;
  logic [16:0] digit_bits;

  assign digit_bits = {multiplier, 1'b0};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      one[j] = digit_bits[2 * j + 1] ^ digit_bits[2 * j];
      two[j] = (digit_bits[2 * j + 2] & ~digit_bits[2 * j + 1] & ~digit_bits[2 * j])
             | (~digit_bits[2 * j + 2] & digit_bits[2 * j + 1] & digit_bits[2 * j]);
      negative[j] = digit_bits[2 * j + 2];
    end
  end

  // partial products
  // each row holds the ones' complement for a negative digit; the missing one is
  // added at the row's lowest column through the negative bit placed in the next row
  logic [17:0] extended;
  logic [7:0][16:0] partial;

  assign extended = {multiplicand[15], multiplicand, 1'b0};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 17; i++) begin
        partial[j][i] = ((one[j] & extended[i + 1]) | (two[j] & extended[i])) ^ negative[j];
      end
    end
  end

  // rows with sign extension by constant
  // the sign bit of each row is inverted and the constant 0xAAAB_0000 (minus the sum of
  // 2^(16 + 2j) over the eight rows) is added in row 8, which also carries the last negative bit
  logic [8:0][31:0] row;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      row[j] = '0;
      row[j][2 * j +: 16] = partial[j][15:0];
      row[j][2 * j + 16] = ~partial[j][16];
      if (j > 0) begin
        row[j][2 * j - 2] = negative[j - 1];
      end
    end
    row[8] = 32'hAAAB_0000;
    row[8][14] = negative[7];
  end

  // carry-save tree, nine rows to two
  logic [2:0][31:0] level1_sum;
  logic [2:0][31:0] level1_carry;
  logic [1:0][31:0] level2_sum;
  logic [1:0][31:0] level2_carry;
  logic [31:0] level3_sum;
  logic [31:0] level3_carry;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      level1_sum[k] = row[3 * k] ^ row[3 * k + 1] ^ row[3 * k + 2];
      level1_carry[k] = {majority(row[3 * k][30:0], row[3 * k + 1][30:0], row[3 * k + 2][30:0]), 1'b0};
    end

    level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    level2_carry[0] = {majority(level1_sum[0][30:0], level1_carry[0][30:0], level1_sum[1][30:0]), 1'b0};
    level2_sum[1] = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
    level2_carry[1] = {majority(level1_carry[1][30:0], level1_sum[2][30:0], level1_carry[2][30:0]), 1'b0};

    level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
    level3_carry = {majority(level2_sum[0][30:0], level2_carry[0][30:0], level2_sum[1][30:0]), 1'b0};

    sum = level3_sum ^ level3_carry ^ level2_carry[1];
  end

  // last carry row
  // its bits 5 and 3:1 are always zero, so they are left out
  always_comb begin
    for (int i = 6; i < 32; i++) begin
      carry[i] = (level3_sum[i - 1] & level3_carry[i - 1])
               | (level3_sum[i - 1] & level2_carry[1][i - 1])
               | (level3_carry[i - 1] & level2_carry[1][i - 1]);
    end
    carry_low = (level3_sum[3] & level3_carry[3])
              | (level3_sum[3] & level2_carry[1][3])
              | (level3_carry[3] & level2_carry[1][3]);
  end

  function automatic logic [30:0] majority(input logic [30:0] x, input logic [30:0] y, input logic [30:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

endmodule
