package dsp_pkg;

  // register-file entries per cluster (sizing parameter, 12 to 24)
  localparam int NREGS = 24;
  localparam int RB = $clog2(NREGS);

  // ALU operations
  localparam logic [3:0] ALU_ADD = 4'd0;
  localparam logic [3:0] ALU_SUB = 4'd1;
  localparam logic [3:0] ALU_AND = 4'd2;
  localparam logic [3:0] ALU_OR = 4'd3;
  localparam logic [3:0] ALU_XOR = 4'd4;
  localparam logic [3:0] ALU_ANDN = 4'd5;
  localparam logic [3:0] ALU_MIN = 4'd6;
  localparam logic [3:0] ALU_MAX = 4'd7;
  localparam logic [3:0] ALU_CMPEQ = 4'd8;
  localparam logic [3:0] ALU_CMPLT = 4'd9;
  localparam logic [3:0] ALU_CMPLTU = 4'd10;
  localparam logic [3:0] ALU_ABS = 4'd11;
  localparam logic [3:0] ALU_NEG = 4'd12;
  localparam logic [3:0] ALU_MOV = 4'd13;
  localparam logic [3:0] ALU_PACK = 4'd14;
  localparam logic [3:0] ALU_RSUB = 4'd15;

  // MAC operations, applied to both halves
  // MAC_MAC is the default arm of the decode, so nothing names it
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [1:0] MAC_NONE = 2'd0;
  localparam logic [1:0] MAC_MPY = 2'd1;
  localparam logic [1:0] MAC_MAC = 2'd2;
  localparam logic [1:0] MAC_MSU = 2'd3;
  /* verilator lint_on UNUSEDPARAM */

  // shifter operations
  localparam logic [1:0] SHF_LSL = 2'd0;
  localparam logic [1:0] SHF_ASR = 2'd1;
  localparam logic [1:0] SHF_LSR = 2'd2;
  localparam logic [1:0] SHF_NORM = 2'd3;

  // load/store operations
  localparam logic [2:0] LSU_LW = 3'd0;
  localparam logic [2:0] LSU_LH = 3'd1;
  localparam logic [2:0] LSU_LHU = 3'd2;
  localparam logic [2:0] LSU_SW = 3'd3;
  localparam logic [2:0] LSU_SH = 3'd4;
  localparam logic [2:0] LSU_SETA = 3'd5;
  localparam logic [2:0] LSU_SETB = 3'd6;
  localparam logic [2:0] LSU_SETL = 3'd7;

  // read ports, as named by a cross-cluster read
  localparam logic [2:0] PORT_R0 = 3'd0;
  localparam logic [2:0] PORT_R1 = 3'd1;
  localparam logic [2:0] PORT_R2 = 3'd2;
  localparam logic [2:0] PORT_R3 = 3'd3;
  localparam logic [2:0] PORT_R4 = 3'd4;
  localparam logic [2:0] PORT_R5 = 3'd5;

  // decoded bundle, most significant field first
  typedef struct packed {
    logic xrd_en;
    logic [2:0] xrd_port;
    logic lsu_en;
    logic [2:0] lsu_op;
    logic [1:0] lsu_areg;
    logic [7:0] lsu_inc;
    logic [RB-1:0] lsu_reg;
    logic shf_en;
    logic [1:0] shf_op;
    logic shf_src_acc;
    logic [RB-1:0] shf_src;
    logic shf_dst_acc;
    logic [RB-1:0] shf_dst;
    logic [5:0] shf_amt;
    logic [1:0] mac_op;
    logic mac_cross;
    logic [1:0] mac_acc0;
    logic [1:0] mac_acc1;
    logic mac_ext;
    logic [RB-1:0] mac_dst;
    logic [RB-1:0] mac_a;
    logic [RB-1:0] mac_b;
    logic alu_en;
    logic [3:0] alu_op;
    logic alu_dual;
    logic alu_sat;
    logic alu_imm_en;
    logic [RB-1:0] alu_dst;
    logic [RB-1:0] alu_a;
    logic [RB-1:0] alu_b;
    logic [15:0] alu_imm;
  } bundle_t;

  localparam int BW = $bits(bundle_t);

endpackage
