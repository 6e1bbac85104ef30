module dsp_mac
  import dsp_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          freeze,       // hold every stage and accumulator (reset overrides)
  input  logic          mode_frac,
  // EX1 (cycle c2): the bundle's MAC slot, operands after the late bypass
  input  logic          ex1_valid,    // EX1 holds a bundle whose mac_op != NONE or mac_ext
  input  logic [1:0]    ex1_op,
  input  logic          ex1_cross,
  input  logic [1:0]    ex1_acc0,
  input  logic [1:0]    ex1_acc1,
  input  logic          ex1_ext,
  input  logic [RB-1:0] ex1_dst,
  input  logic [31:0]   ex1_a,        // R2 value
  input  logic [31:0]   ex1_b,        // R3 value
  // shifter access to the accumulators
  input  logic [1:0]    shf_rd_idx,   // read in EX1 (combinational)
  output logic [39:0]   shf_rd_data,
  input  logic          shf_wr_en,    // presented in EX3 by the cluster, written at the same edge as the MAC's own EX3 write; shifter wins
  input  logic [1:0]    shf_wr_idx,
  input  logic [39:0]   shf_wr_data,
  // W2, from EX4 (cycle c5), written by the register file at E6 unless frozen
  output logic          w2_en,
  output logic [RB-1:0] w2_addr,
  output logic [31:0]   w2_data,
  output logic          sat_event,    // EX3 accumulate or EX4 extract saturated (qualified: not frozen)
  output logic [1:0]    mac_count     // products accumulated at EX3 this cycle (qualified: not frozen)
);

  // stage clocks
  logic stage_enable;
  logic ex2_clock;
  logic ex3_clock;
  logic ex4_clock;

  assign stage_enable = ~freeze | rst;

  dsp_clock_gate u_ex2_gate (
    .clk    (clk),
    .en     (stage_enable),
    .test_en(scan_en),
    .gclk   (ex2_clock)
  );

  dsp_clock_gate u_ex3_gate (
    .clk    (clk),
    .en     (stage_enable),
    .test_en(scan_en),
    .gclk   (ex3_clock)
  );

  dsp_clock_gate u_ex4_gate (
    .clk    (clk),
    .en     (stage_enable),
    .test_en(scan_en),
    .gclk   (ex4_clock)
  );

  // EX1: operand halves
  // the cross select is on the multiplicand side, which is the shorter path into the partial products
  logic [15:0] multiplicand0;
  logic [15:0] multiplicand1;

  assign multiplicand0 = ex1_cross ? ex1_b[31:16] : ex1_b[15:0];
  assign multiplicand1 = ex1_cross ? ex1_b[15:0] : ex1_b[31:16];

  // EX1: partial products to carry-save form
  logic [31:0] product0_sum;
  logic [31:6] product0_carry;
  logic        product0_carry_low;
  logic [31:0] product1_sum;
  logic [31:6] product1_carry;
  logic        product1_carry_low;

  dsp_multiplier u_product0 (
    .multiplier  (ex1_a[15:0]),
    .multiplicand(multiplicand0),
    .sum         (product0_sum),
    .carry       (product0_carry),
    .carry_low   (product0_carry_low)
  );

  dsp_multiplier u_product1 (
    .multiplier  (ex1_a[31:16]),
    .multiplicand(multiplicand1),
    .sum         (product1_sum),
    .carry       (product1_carry),
    .carry_low   (product1_carry_low)
  );

  // EX2 registers, at E3
  logic          ex2_accumulate;
  logic          ex2_extract;
  logic [1:0]    ex2_op;
  logic [1:0]    ex2_acc0;
  logic [1:0]    ex2_acc1;
  logic [RB-1:0] ex2_dst;
  logic [31:0]   ex2_sum0;
  logic [31:6]   ex2_carry0;
  logic          ex2_carry_low0;
  logic [31:0]   ex2_sum1;
  logic [31:6]   ex2_carry1;
  logic          ex2_carry_low1;

  always_ff @(posedge ex2_clock) begin
    if (rst) begin
      ex2_accumulate <= 1'b0;
      ex2_extract <= 1'b0;
    end else begin
      ex2_accumulate <= ex1_valid & (ex1_op != MAC_NONE);
      ex2_extract <= ex1_valid & ex1_ext;
    end
  end

  always_ff @(posedge ex2_clock) begin
    ex2_op <= ex1_op;
    ex2_acc0 <= ex1_acc0;
    ex2_acc1 <= ex1_acc1;
    ex2_dst <= ex1_dst;
    ex2_sum0 <= product0_sum;
    ex2_carry0 <= product0_carry;
    ex2_carry_low0 <= product0_carry_low;
    ex2_sum1 <= product1_sum;
    ex2_carry1 <= product1_carry;
    ex2_carry_low1 <= product1_carry_low;
  end

  // EX2: signed Q30 products
  logic [31:0] product0;
  logic [31:0] product1;

  assign product0 = ex2_sum0 + {ex2_carry0, 1'b0, ex2_carry_low0, 4'b0000};
  assign product1 = ex2_sum1 + {ex2_carry1, 1'b0, ex2_carry_low1, 4'b0000};

  // EX2: products as 40-bit addends, Q31 with FRAC
  logic [39:0] wide0;
  logic [39:0] wide1;

  assign wide0 = mode_frac ? {{7{product0[31]}}, product0, 1'b0} : {{8{product0[31]}}, product0};
  assign wide1 = mode_frac ? {{7{product1[31]}}, product1, 1'b0} : {{8{product1[31]}}, product1};

  // EX2: accumulator targets
  logic [3:0] target0;
  logic [3:0] target1;
  logic       subtract;
  logic       load;

  assign subtract = ex2_op == MAC_MSU;
  assign load = ex2_op == MAC_MPY;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      target1[i] = ex2_accumulate & (ex2_acc1 == i[1:0]);
      target0[i] = ex2_accumulate & (ex2_acc0 == i[1:0]);
    end
  end

  // EX3 registers, at E4
  // the addend of each accumulator is selected and inverted here, so that the
  // accumulate loop in EX3 holds only the adder, the saturation and one select
  logic          ex3_extract;
  logic [3:0]    ex3_write;
  logic          ex3_subtract;
  logic          ex3_load;
  logic [1:0]    ex3_acc0;
  logic [1:0]    ex3_acc1;
  logic [RB-1:0] ex3_dst;
  logic [3:0][39:0] ex3_addend;

  always_ff @(posedge ex3_clock) begin
    if (rst) begin
      ex3_extract <= 1'b0;
      ex3_write <= 4'b0000;
    end else begin
      ex3_extract <= ex2_extract;
      ex3_write <= target0 | target1;
    end
  end

  always_ff @(posedge ex3_clock) begin
    ex3_subtract <= subtract;
    ex3_load <= load;
    ex3_acc0 <= ex2_acc0;
    ex3_acc1 <= ex2_acc1;
    ex3_dst <= ex2_dst;
  end

  for (genvar i = 0; i < 4; i++) begin : g_addend
    logic addend_enable;
    logic addend_clock;

    assign addend_enable = ~freeze & (target0[i] | target1[i]);

    dsp_clock_gate u_gate (
      .clk    (clk),
      .en     (addend_enable),
      .test_en(scan_en),
      .gclk   (addend_clock)
    );

    logic [39:0] addend;

    // product 1 takes an accumulator that both products name
    always_ff @(posedge addend_clock) begin
      addend <= (target1[i] ? wide1 : wide0) ^ {40{subtract}};
    end

    assign ex3_addend[i] = addend;
  end

  // EX3: accumulate and saturate (loop L2)
  // one adder per accumulator; msu adds the inverted product with a carry in of one
  logic [3:0][39:0] accumulator;
  logic [3:0][40:0] total;
  logic [3:0][39:0] saturated;
  logic [3:0][39:0] accumulator_next;
  logic [3:0]       overflow;
  logic [3:0]       shifter_hit;
  logic [3:0]       accumulator_enable;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      total[i] = {accumulator[i], 1'b1} + {ex3_addend[i], ex3_subtract};
      overflow[i] = (accumulator[i][39] == ex3_addend[i][39]) & (total[i][40] != accumulator[i][39]);
      saturated[i] = overflow[i] ? {accumulator[i][39], {39{~accumulator[i][39]}}} : total[i][40:1];
      shifter_hit[i] = shf_wr_en & (shf_wr_idx == i[1:0]);
      accumulator_enable[i] = ~freeze & (ex3_write[i] | shifter_hit[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (shifter_hit[i]) begin
        accumulator_next[i] = shf_wr_data;
      end else if (ex3_load) begin
        accumulator_next[i] = ex3_addend[i];
      end else begin
        accumulator_next[i] = saturated[i];
      end
    end
  end

  // accumulators, at E5
  for (genvar i = 0; i < 4; i++) begin : g_accumulator
    logic accumulator_clock;

    dsp_clock_gate u_gate (
      .clk    (clk),
      .en     (accumulator_enable[i]),
      .test_en(scan_en),
      .gclk   (accumulator_clock)
    );

    logic [39:0] value;

    always_ff @(posedge accumulator_clock) begin
      value <= accumulator_next[i];
    end

    assign accumulator[i] = value;
  end

  // EX4 registers, at E5
  logic          ex4_extract;
  logic [1:0]    ex4_acc0;
  logic [1:0]    ex4_acc1;
  logic [RB-1:0] ex4_dst;

  always_ff @(posedge ex4_clock) begin
    if (rst) begin
      ex4_extract <= 1'b0;
    end else begin
      ex4_extract <= ex3_extract;
    end
  end

  always_ff @(posedge ex4_clock) begin
    ex4_acc0 <= ex3_acc0;
    ex4_acc1 <= ex3_acc1;
    ex4_dst <= ex3_dst;
  end

  // EX4: extract, straight to W2
  logic [16:0] extract0;
  logic [16:0] extract1;

  assign extract0 = round_and_saturate(accumulator[ex4_acc0]);
  assign extract1 = round_and_saturate(accumulator[ex4_acc1]);

  assign w2_en = ex4_extract;
  assign w2_addr = ex4_dst;
  assign w2_data = {extract1[15:0], extract0[15:0]};

  // shifter read
  assign shf_rd_data = accumulator[shf_rd_idx];

  // events, counted on edges that are not frozen
  logic accumulate_saturated;
  logic extract_saturated;

  assign accumulate_saturated = |(ex3_write & ~{4{ex3_load}} & overflow);
  assign extract_saturated = ex4_extract & (extract0[16] | extract1[16]);
  assign sat_event = ~freeze & (accumulate_saturated | extract_saturated);
  assign mac_count = {~freeze & (|ex3_write), 1'b0};

  // round half to even of x / 2^16, saturated to 16 bits; bit 16 flags the saturation
  function automatic logic [16:0] round_and_saturate(input logic [39:0] x);
    logic        round_up;
    logic        above;
    logic        below;
    logic [15:0] rounded;
    round_up = x[15] & ((|x[14:0]) | x[16]);
    rounded = x[31:16] + {15'd0, round_up};
    above = ~x[39] & ((|x[38:31]) | ((&x[30:16]) & round_up));
    below = x[39] & ~(&x[38:31]) & ~((&x[38:32]) & (&x[30:16]) & round_up);
    if (above) begin
      return {1'b1, 16'h7fff};
    end else if (below) begin
      return {1'b1, 16'h8000};
    end else begin
      return {1'b0, rounded};
    end
  endfunction

endmodule
