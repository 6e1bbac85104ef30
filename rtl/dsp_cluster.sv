module dsp_cluster
  import dsp_pkg::*;
(
  input  logic          clk,
  input  logic          rst,          // retimed core reset, active high, synchronous
  input  logic          scan_en,      // test enable of every clock gate
  input  logic          mode_frac,    // MODE.FRAC
  // pipeline control from the top
  input  logic          freeze,       // stall_q or cross-read cycle: hold every pipeline register and RF/acc write
  input  logic          rr_valid,     // the pair at the buffer heads is valid (RR stage holds a bundle)
  input  bundle_t       rr_bundle,    // own input buffer's head
  // cross-cluster read
  input  logic          xrd_use,      // RR repeats with xrd_data in place of the port named by rr_bundle.xrd_port
  input  logic [31:0]   xrd_data,     // xrd_q at the boundary, read from the other cluster
  input  logic          r5_ext_en,    // R5 is taken by the other cluster's cross read or by the register port
  input  logic [RB-1:0] r5_ext_addr,
  output logic [31:0]   r5_rdata,     // raw register-file read of R5 (no bypass)
  // data memory port
  output logic          mem_req,
  output logic          mem_we,
  output logic [3:0]    mem_be,
  output logic [31:0]   mem_addr,
  output logic [31:0]   mem_wdata,
  input  logic [31:0]   mem_rdata,
  // status
  output logic          sat_event,    // a saturation happened this cycle (ALU, MAC accumulate or extract)
  output logic [1:0]    mac_count     // products accumulated this cycle (at EX3, MPY/MAC/MSU halves)
);

  // stage clocks
  logic stage_enable;
  logic ex1_clk;
  logic ex2_clk;
  logic ex3_clk;

  // RR
  logic [5:0][RB-1:0] source;
  logic [5:0][RB-1:0] read_addr;
  logic [5:0][31:0] read_data;
  logic [5:0] cross_hit;
  logic [5:0] early_alu_hit;
  logic [5:0] early_shf_hit;
  logic [5:0] early_load_hit;
  logic [5:0] late_alu_hit;
  logic [5:0] late_shf_hit;
  logic [5:0][31:0] rr_value;
  logic [31:0] immediate;
  logic [3:0] adder_control;

  // EX1
  logic ex1_alu_valid;
  logic ex1_shf_reg_valid;
  logic ex1_shf_acc_valid;
  logic ex1_mac_valid;
  logic ex1_lsu_valid;
  logic [5:0][31:0] ex1_operand;
  logic [5:0] ex1_late_alu;
  logic [5:0] ex1_late_shf;
  logic [5:2][31:0] ex1_value;
  logic [3:0] ex1_alu_op;
  logic [3:0] ex1_adder_control;
  logic ex1_alu_dual;
  logic ex1_alu_sat;
  logic [RB-1:0] ex1_alu_dst;
  logic [1:0] ex1_shf_op;
  logic ex1_shf_src_acc;
  logic [1:0] ex1_shf_src_idx;
  logic [RB-1:0] ex1_shf_dst;
  logic [5:0] ex1_shf_amt;
  logic [1:0] ex1_mac_op;
  logic ex1_mac_cross;
  logic [1:0] ex1_mac_acc0;
  logic [1:0] ex1_mac_acc1;
  logic ex1_mac_ext;
  logic [RB-1:0] ex1_mac_dst;
  logic [2:0] ex1_lsu_op;
  logic [1:0] ex1_lsu_areg;
  logic [7:0] ex1_lsu_inc;
  logic [RB-1:0] ex1_lsu_reg;
  logic [31:0] alu_result;
  logic alu_saturated;
  logic [39:0] shf_result;
  logic [39:0] acc_read_data;

  // EX2
  logic ex2_alu_valid;
  logic ex2_shf_reg_valid;
  logic ex2_shf_acc_valid;
  logic [RB-1:0] ex2_alu_dst;
  logic [RB-1:0] ex2_shf_dst;
  logic [31:0] alu_result_q;
  logic [39:0] shf_result_q;
  logic alu_saturated_q;

  // EX3
  logic ex3_shf_acc_valid;
  logic [1:0] ex3_shf_acc_idx;
  logic [39:0] ex3_shf_acc_data;

  // register-file writes
  logic [3:0] write_en;
  logic [3:0][RB-1:0] write_addr;
  logic [3:0][31:0] write_data;
  logic mac_w2_en;
  logic [RB-1:0] mac_w2_addr;
  logic [31:0] mac_w2_data;
  logic load_w3_en;
  logic [RB-1:0] load_w3_addr;
  logic [31:0] load_w3_data;
  logic mac_sat_event;

  // stage clock gates; reset overrides freeze
  assign stage_enable = !freeze || rst;

  dsp_clock_gate u_gate_ex1 (
    .clk     (clk),
    .en      (stage_enable),
    .test_en (scan_en),
    .gclk    (ex1_clk)
  );

  dsp_clock_gate u_gate_ex2 (
    .clk     (clk),
    .en      (stage_enable),
    .test_en (scan_en),
    .gclk    (ex2_clk)
  );

  dsp_clock_gate u_gate_ex3 (
    .clk     (clk),
    .en      (stage_enable),
    .test_en (scan_en),
    .gclk    (ex3_clk)
  );

  // read ports
  assign source[0] = rr_bundle.alu_a;
  assign source[1] = rr_bundle.alu_b;
  assign source[2] = rr_bundle.mac_a;
  assign source[3] = rr_bundle.mac_b;
  assign source[4] = rr_bundle.shf_src;
  assign source[5] = rr_bundle.lsu_reg;

  always_comb begin
    read_addr = source;
    if (r5_ext_en) begin
      read_addr[5] = r5_ext_addr;
    end
  end

  dsp_regfile u_regfile (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_addr (read_addr),
    .rd_data (read_data),
    .wr_en   (write_en),
    .wr_addr (write_addr),
    .wr_data (write_data)
  );

  assign r5_rdata = read_data[5];

  // cross-read value replaces the port it names
  assign cross_hit[0] = xrd_use && rr_bundle.xrd_en && (rr_bundle.xrd_port == PORT_R0);
  assign cross_hit[1] = xrd_use && rr_bundle.xrd_en && (rr_bundle.xrd_port == PORT_R1);
  assign cross_hit[2] = xrd_use && rr_bundle.xrd_en && (rr_bundle.xrd_port == PORT_R2);
  assign cross_hit[3] = xrd_use && rr_bundle.xrd_en && (rr_bundle.xrd_port == PORT_R3);
  assign cross_hit[4] = xrd_use && rr_bundle.xrd_en && (rr_bundle.xrd_port == PORT_R4);
  assign cross_hit[5] = xrd_use && rr_bundle.xrd_en && (rr_bundle.xrd_port == PORT_R5);

  // early bypass in RR: W0 > W1 > W3
  always_comb begin
    for (int p = 0; p < 6; p++) begin
      early_alu_hit[p] = ex2_alu_valid && (ex2_alu_dst == source[p]);
      early_shf_hit[p] = ex2_shf_reg_valid && (ex2_shf_dst == source[p]);
      early_load_hit[p] = load_w3_en && (load_w3_addr == source[p]);
      if (cross_hit[p]) begin
        rr_value[p] = xrd_data;
      end else if (early_alu_hit[p]) begin
        rr_value[p] = alu_result_q;
      end else if (early_shf_hit[p]) begin
        rr_value[p] = shf_result_q[31:0];
      end else if (early_load_hit[p]) begin
        rr_value[p] = load_w3_data;
      end else begin
        rr_value[p] = read_data[p];
      end
    end
  end

  // late-bypass selects for EX1, decoded one stage early against the bundle now in EX1
  always_comb begin
    for (int p = 0; p < 6; p++) begin
      late_alu_hit[p] = ex1_alu_valid && (ex1_alu_dst == source[p]) && !cross_hit[p];
      late_shf_hit[p] = ex1_shf_reg_valid && (ex1_shf_dst == source[p]) && !cross_hit[p];
    end
    if (rr_bundle.alu_imm_en) begin
      late_alu_hit[1] = 1'b0;
      late_shf_hit[1] = 1'b0;
    end
  end

  // immediate, sign-extended or repeated in both lanes
  assign immediate = rr_bundle.alu_dual ? {2{rr_bundle.alu_imm}} : {{16{rr_bundle.alu_imm[15]}}, rr_bundle.alu_imm};

  // adder controls for EX1: invert a, invert b, clear b, carry in
  always_comb begin
    case (rr_bundle.alu_op)
      ALU_ADD: adder_control = 4'b0000;
      ALU_SUB: adder_control = 4'b0101;
      ALU_MIN: adder_control = 4'b0101;
      ALU_MAX: adder_control = 4'b0101;
      ALU_CMPLT: adder_control = 4'b0101;
      ALU_CMPLTU: adder_control = 4'b0101;
      ALU_RSUB: adder_control = 4'b1001;
      ALU_NEG: adder_control = 4'b1011;
      ALU_ABS: adder_control = 4'b1011;
      default: adder_control = 4'b0000;
    endcase
  end

  // EX1 valid bits; a bubble enters when RR is empty
  always_ff @(posedge ex1_clk) begin
    if (rst) begin
      ex1_alu_valid <= 1'b0;
      ex1_shf_reg_valid <= 1'b0;
      ex1_shf_acc_valid <= 1'b0;
      ex1_mac_valid <= 1'b0;
      ex1_lsu_valid <= 1'b0;
    end else begin
      ex1_alu_valid <= rr_valid && rr_bundle.alu_en;
      ex1_shf_reg_valid <= rr_valid && rr_bundle.shf_en && !rr_bundle.shf_dst_acc;
      ex1_shf_acc_valid <= rr_valid && rr_bundle.shf_en && rr_bundle.shf_dst_acc;
      ex1_mac_valid <= rr_valid && ((rr_bundle.mac_op != MAC_NONE) || rr_bundle.mac_ext);
      ex1_lsu_valid <= rr_valid && rr_bundle.lsu_en;
    end
  end

  // operand registers
  always_ff @(posedge ex1_clk) begin
    ex1_operand[0] <= rr_value[0];
    ex1_operand[1] <= rr_bundle.alu_imm_en ? immediate : rr_value[1];
    ex1_operand[2] <= rr_value[2];
    ex1_operand[3] <= rr_value[3];
    ex1_operand[4] <= rr_value[4];
    ex1_operand[5] <= rr_value[5];
    ex1_late_alu <= late_alu_hit;
    ex1_late_shf <= late_shf_hit;
  end

  // EX1 bundle fields
  always_ff @(posedge ex1_clk) begin
    ex1_alu_op <= rr_bundle.alu_op;
    ex1_adder_control <= adder_control;
    ex1_alu_dual <= rr_bundle.alu_dual;
    ex1_alu_sat <= rr_bundle.alu_sat;
    ex1_alu_dst <= rr_bundle.alu_dst;
    ex1_shf_op <= rr_bundle.shf_op;
    ex1_shf_src_acc <= rr_bundle.shf_src_acc;
    ex1_shf_src_idx <= rr_bundle.shf_src[1:0];
    ex1_shf_dst <= rr_bundle.shf_dst;
    ex1_shf_amt <= rr_bundle.shf_amt;
    ex1_mac_op <= rr_bundle.mac_op;
    ex1_mac_cross <= rr_bundle.mac_cross;
    ex1_mac_acc0 <= rr_bundle.mac_acc0;
    ex1_mac_acc1 <= rr_bundle.mac_acc1;
    ex1_mac_ext <= rr_bundle.mac_ext;
    ex1_mac_dst <= rr_bundle.mac_dst;
    ex1_lsu_op <= rr_bundle.lsu_op;
    ex1_lsu_areg <= rr_bundle.lsu_areg;
    ex1_lsu_inc <= rr_bundle.lsu_inc;
    ex1_lsu_reg <= rr_bundle.lsu_reg;
  end

  // late bypass for R2 to R5; R0 and R1 take it inside the ALU
  always_comb begin
    for (int p = 2; p < 6; p++) begin
      if (ex1_late_alu[p]) begin
        ex1_value[p] = alu_result_q;
      end else if (ex1_late_shf[p]) begin
        ex1_value[p] = shf_result_q[31:0];
      end else begin
        ex1_value[p] = ex1_operand[p];
      end
    end
  end

  // ALU (loop L1)
  dsp_alu u_alu (
    .op            (ex1_alu_op),
    .adder_control (ex1_adder_control),
    .dual          (ex1_alu_dual),
    .saturate      (ex1_alu_sat),
    .operand_a     (ex1_operand[0]),
    .operand_b     (ex1_operand[1]),
    .bypass_a      ({ex1_late_shf[0], ex1_late_alu[0]}),
    .bypass_b      ({ex1_late_shf[1], ex1_late_alu[1]}),
    .alu_result_q  (alu_result_q),
    .shf_result_q  (shf_result_q[31:0]),
    .result        (alu_result),
    .saturated     (alu_saturated)
  );

  // shifter
  dsp_shf u_shf (
    .op              (ex1_shf_op),
    .amount          (ex1_shf_amt),
    .source_acc      (ex1_shf_src_acc),
    .source_reg      (ex1_value[4]),
    .source_acc_data (acc_read_data),
    .result          (shf_result)
  );

  // MAC
  dsp_mac u_mac (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .freeze      (freeze),
    .mode_frac   (mode_frac),
    .ex1_valid   (ex1_mac_valid),
    .ex1_op      (ex1_mac_op),
    .ex1_cross   (ex1_mac_cross),
    .ex1_acc0    (ex1_mac_acc0),
    .ex1_acc1    (ex1_mac_acc1),
    .ex1_ext     (ex1_mac_ext),
    .ex1_dst     (ex1_mac_dst),
    .ex1_a       (ex1_value[2]),
    .ex1_b       (ex1_value[3]),
    .shf_rd_idx  (ex1_shf_src_idx),
    .shf_rd_data (acc_read_data),
    .shf_wr_en   (ex3_shf_acc_valid && !freeze),
    .shf_wr_idx  (ex3_shf_acc_idx),
    .shf_wr_data (ex3_shf_acc_data),
    .w2_en       (mac_w2_en),
    .w2_addr     (mac_w2_addr),
    .w2_data     (mac_w2_data),
    .sat_event   (mac_sat_event),
    .mac_count   (mac_count)
  );

  // load/store
  dsp_lsu u_lsu (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .freeze    (freeze),
    .ex1_valid (ex1_lsu_valid),
    .ex1_op    (ex1_lsu_op),
    .ex1_areg  (ex1_lsu_areg),
    .ex1_inc   (ex1_lsu_inc),
    .ex1_reg   (ex1_lsu_reg),
    .ex1_r5    (ex1_value[5]),
    .mem_req   (mem_req),
    .mem_we    (mem_we),
    .mem_be    (mem_be),
    .mem_addr  (mem_addr),
    .mem_wdata (mem_wdata),
    .mem_rdata (mem_rdata),
    .w3_en     (load_w3_en),
    .w3_addr   (load_w3_addr),
    .w3_data   (load_w3_data)
  );

  // EX2 valid bits
  always_ff @(posedge ex2_clk) begin
    if (rst) begin
      ex2_alu_valid <= 1'b0;
      ex2_shf_reg_valid <= 1'b0;
      ex2_shf_acc_valid <= 1'b0;
      alu_saturated_q <= 1'b0;
    end else begin
      ex2_alu_valid <= ex1_alu_valid;
      ex2_shf_reg_valid <= ex1_shf_reg_valid;
      ex2_shf_acc_valid <= ex1_shf_acc_valid;
      alu_saturated_q <= ex1_alu_valid && alu_saturated;
    end
  end

  // EX2 result registers
  always_ff @(posedge ex2_clk) begin
    ex2_alu_dst <= ex1_alu_dst;
    ex2_shf_dst <= ex1_shf_dst;
    alu_result_q <= alu_result;
    shf_result_q <= shf_result;
  end

  // EX3 shifter write to an accumulator, in step with the MAC's own EX3 write
  always_ff @(posedge ex3_clk) begin
    if (rst) begin
      ex3_shf_acc_valid <= 1'b0;
    end else begin
      ex3_shf_acc_valid <= ex2_shf_acc_valid;
    end
  end

  always_ff @(posedge ex3_clk) begin
    ex3_shf_acc_idx <= ex2_shf_dst[1:0];
    ex3_shf_acc_data <= shf_result_q;
  end

  // register-file writes: W0 ALU, W1 shifter, W2 MAC extract, W3 load
  assign write_en[0] = ex2_alu_valid && !freeze;
  assign write_en[1] = ex2_shf_reg_valid && !freeze;
  assign write_en[2] = mac_w2_en && !freeze;
  assign write_en[3] = load_w3_en && !freeze;
  assign write_addr[0] = ex2_alu_dst;
  assign write_addr[1] = ex2_shf_dst;
  assign write_addr[2] = mac_w2_addr;
  assign write_addr[3] = load_w3_addr;
  assign write_data[0] = alu_result_q;
  assign write_data[1] = shf_result_q[31:0];
  assign write_data[2] = mac_w2_data;
  assign write_data[3] = load_w3_data;

  // status; the ALU's saturation is reported from EX2, once the bundle has left EX1
  assign sat_event = alu_saturated_q || mac_sat_event;

endmodule
