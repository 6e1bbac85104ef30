module dsp_alu
  import dsp_pkg::*;
(
  input  logic [3:0]  op,
  input  logic [3:0]  adder_control,   // invert a, invert b, clear b, carry in; decoded in RR
  input  logic        dual,
  input  logic        saturate,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,       // holds the immediate when alu_imm_en
  input  logic [1:0]  bypass_a,        // bit 0: ALU result, bit 1: shifter result
  input  logic [1:0]  bypass_b,
  input  logic [31:0] alu_result_q,
  input  logic [31:0] shf_result_q,
  output logic [31:0] result,
  output logic        saturated
);

  logic [31:0] value_a;
  logic [31:0] value_b;
  logic [31:0] other_a;
  logic [31:0] other_b;

  logic is_add;
  logic is_sub;
  logic is_rsub;
  logic is_neg;
  logic is_abs;
  logic is_min;
  logic is_max;
  logic is_cmpeq;
  logic is_cmplt;
  logic is_cmpltu;
  logic is_mov;
  logic is_pack;

  logic invert_a;
  logic invert_b;
  logic clear_b;
  logic carry_in;
  logic [31:0] adder_x;
  logic [31:0] adder_y;
  logic spacer_x;
  logic spacer_y;
  // bit 0 and the spacer bit 17 carry no result
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] wide_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] sum;

  logic overflow_hi;
  logic overflow_lane_lo;
  logic overflow_lo;
  logic negative_limit_hi;
  logic negative_limit_lo;
  logic [15:0] limit_hi;
  logic [15:0] limit_lo;
  logic [15:0] clamped_hi;
  logic [15:0] clamped_lo;

  logic less_hi;
  logic less_unsigned_hi;
  logic less_lane_lo;
  logic less_unsigned_lane_lo;
  logic less_lo;
  logic less_unsigned_lo;
  logic equal_hi;
  logic equal_lane_lo;
  logic equal_lo;
  logic flag_hi;
  logic flag_lo;

  logic arithmetic;
  logic negative_a_hi;
  logic negative_a_lo;
  logic use_sum_hi;
  logic use_sum_lo;
  logic pick_a_hi;
  logic pick_a_lo;
  logic [31:0] logic_result;
  logic [31:0] plain_result;

  // late bypass; the ALU result register enters at the last mux level
  assign other_a = bypass_a[1] ? shf_result_q : operand_a;
  assign other_b = bypass_b[1] ? shf_result_q : operand_b;
  assign value_a = bypass_a[0] ? alu_result_q : other_a;
  assign value_b = bypass_b[0] ? alu_result_q : other_b;

  // operation decode
  assign is_add = op == ALU_ADD;
  assign is_sub = op == ALU_SUB;
  assign is_rsub = op == ALU_RSUB;
  assign is_neg = op == ALU_NEG;
  assign is_abs = op == ALU_ABS;
  assign is_min = op == ALU_MIN;
  assign is_max = op == ALU_MAX;
  assign is_cmpeq = op == ALU_CMPEQ;
  assign is_cmplt = op == ALU_CMPLT;
  assign is_cmpltu = op == ALU_CMPLTU;
  assign is_mov = op == ALU_MOV;
  assign is_pack = op == ALU_PACK;

  // adder inputs: x + y + carry_in
  assign invert_a = adder_control[3];
  assign invert_b = adder_control[2];
  assign clear_b = adder_control[1];
  assign carry_in = adder_control[0];
  assign adder_x = value_a ^ {32{invert_a}};
  assign adder_y = clear_b ? 32'd0 : (value_b ^ {32{invert_b}});

  // one adder for both lane modes
  // bit 0 turns carry_in into a carry. the spacer bit between the lanes
  // propagates the low carry in word mode and injects carry_in in dual mode.
  assign spacer_x = dual ? carry_in : 1'b1;
  assign spacer_y = dual ? carry_in : 1'b0;
  assign wide_sum = {adder_x[31:16], spacer_x, adder_x[15:0], carry_in}
                  + {adder_y[31:16], spacer_y, adder_y[15:0], carry_in};
  assign sum = {wide_sum[33:18], wide_sum[16:1]};

  // signed overflow per lane
  assign overflow_hi = (adder_x[31] ~^ adder_y[31]) && (sum[31] ^ adder_x[31]);
  assign overflow_lane_lo = (adder_x[15] ~^ adder_y[15]) && (sum[15] ^ adder_x[15]);
  assign overflow_lo = dual ? overflow_lane_lo : overflow_hi;

  // saturation limits, chosen from the operand signs ahead of the sum
  assign negative_limit_hi = adder_x[31];
  assign negative_limit_lo = dual ? adder_x[15] : adder_x[31];
  assign limit_hi = negative_limit_hi ? 16'h8000 : 16'h7fff;

  always_comb begin
    if (dual) begin
      limit_lo = negative_limit_lo ? 16'h8000 : 16'h7fff;
    end else begin
      limit_lo = negative_limit_lo ? 16'h0000 : 16'hffff;
    end
  end

  assign clamped_hi = (saturate && overflow_hi) ? limit_hi : sum[31:16];
  assign clamped_lo = (saturate && overflow_lo) ? limit_lo : sum[15:0];

  // compares from the subtraction a - b
  assign less_hi = (value_a[31] ^ value_b[31]) ? value_a[31] : sum[31];
  assign less_unsigned_hi = (value_a[31] ^ value_b[31]) ? value_b[31] : sum[31];
  assign less_lane_lo = (value_a[15] ^ value_b[15]) ? value_a[15] : sum[15];
  assign less_unsigned_lane_lo = (value_a[15] ^ value_b[15]) ? value_b[15] : sum[15];
  assign less_lo = dual ? less_lane_lo : less_hi;
  assign less_unsigned_lo = dual ? less_unsigned_lane_lo : less_unsigned_hi;

  assign equal_hi = value_a[31:16] == value_b[31:16];
  assign equal_lane_lo = value_a[15:0] == value_b[15:0];
  assign equal_lo = dual ? equal_lane_lo : (equal_lane_lo && equal_hi);

  always_comb begin
    if (is_cmpeq) begin
      flag_lo = equal_lo;
      flag_hi = equal_hi;
    end else if (is_cmplt) begin
      flag_lo = less_lo;
      flag_hi = less_hi;
    end else begin
      flag_lo = less_unsigned_lo;
      flag_hi = less_unsigned_hi;
    end
  end

  // lane controls
  assign arithmetic = is_add || is_sub || is_rsub || is_neg;
  assign negative_a_hi = value_a[31];
  assign negative_a_lo = dual ? value_a[15] : value_a[31];
  assign use_sum_hi = arithmetic || (is_abs && negative_a_hi);
  assign use_sum_lo = arithmetic || (is_abs && negative_a_lo);
  assign pick_a_hi = is_min ? less_hi : !less_hi;
  assign pick_a_lo = is_min ? less_lo : !less_lo;

  // results that need no adder
  always_comb begin
    case (op)
      ALU_AND: logic_result = value_a & value_b;
      ALU_OR: logic_result = value_a | value_b;
      ALU_XOR: logic_result = value_a ^ value_b;
      ALU_ANDN: logic_result = value_a & ~value_b;
      default: logic_result = 32'd0;
    endcase
  end

  always_comb begin
    if (is_mov) begin
      plain_result = value_b;
    end else if (is_pack) begin
      plain_result = {value_b[15:0], value_a[15:0]};
    end else if (is_abs) begin
      plain_result = value_a;
    end else begin
      plain_result = logic_result;
    end
  end

  // result select, late signals last
  always_comb begin
    if (use_sum_hi) begin
      result[31:16] = clamped_hi;
    end else if (is_min || is_max) begin
      result[31:16] = pick_a_hi ? value_a[31:16] : value_b[31:16];
    end else if (is_cmpeq || is_cmplt || is_cmpltu) begin
      result[31:16] = {15'd0, dual && flag_hi};
    end else begin
      result[31:16] = plain_result[31:16];
    end

    if (use_sum_lo) begin
      result[15:0] = clamped_lo;
    end else if (is_min || is_max) begin
      result[15:0] = pick_a_lo ? value_a[15:0] : value_b[15:0];
    end else if (is_cmpeq || is_cmplt || is_cmpltu) begin
      result[15:0] = {15'd0, flag_lo};
    end else begin
      result[15:0] = plain_result[15:0];
    end
  end

  // saturation event
  assign saturated = saturate && ((use_sum_hi && overflow_hi) || (dual && use_sum_lo && overflow_lane_lo));

endmodule
