module dsp_control
  import dsp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    stall,
  input  logic [1:0]              head_valid,
  input  logic [1:0]              head_xrd_en,
  input  logic [1:0][2:0]         head_xrd_port,
  input  logic [1:0][5:0][RB-1:0] head_sources,
  input  logic [1:0][31:0]        r5_rdata,
  input  logic [RB-1:0]           port_r5_addr,
  output logic                    stall_q,
  output logic                    freeze,
  output logic                    pair_valid,
  output logic                    pop,
  output logic [1:0]              xrd_use,
  output logic [1:0][31:0]        xrd_data,
  output logic [1:0]              r5_ext_en,
  output logic [1:0][RB-1:0]      r5_ext_addr
);

  logic               xrd_done;
  logic               xfreeze;
  logic [1:0]         xrd_load;
  logic [1:0][RB-1:0] xrd_index;
  logic [31:0]        xrd_q0;
  logic [31:0]        xrd_q1;
  logic               xrd_clk0;
  logic               xrd_clk1;

  function automatic logic [RB-1:0] source_of(logic [2:0] port, logic [5:0][RB-1:0] sources);
    case (port)
      PORT_R1: return sources[1];
      PORT_R2: return sources[2];
      PORT_R3: return sources[3];
      PORT_R4: return sources[4];
      PORT_R5: return sources[5];
      default: return sources[0];
    endcase
  endfunction

  // stall retiming
  always_ff @(posedge clk) begin
    stall_q <= stall;
  end

  // pairing and freeze
  assign pair_valid = head_valid[0] & head_valid[1];
  assign xrd_done = xrd_use[0] | xrd_use[1];
  assign xfreeze = pair_valid & (head_xrd_en[0] | head_xrd_en[1]) & !xrd_done & !stall_q;
  assign freeze = stall_q | xfreeze;
  assign pop = pair_valid & !freeze;

  // cross-read state, held until the pair leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      xrd_use <= 2'b00;
    end else if (xfreeze) begin
      xrd_use <= head_xrd_en;
    end else if (pop) begin
      xrd_use <= 2'b00;
    end
  end

  // register read for the other cluster
  assign xrd_index[0] = source_of(head_xrd_port[0], head_sources[0]);
  assign xrd_index[1] = source_of(head_xrd_port[1], head_sources[1]);
  assign xrd_load[0] = xfreeze & head_xrd_en[0];
  assign xrd_load[1] = xfreeze & head_xrd_en[1];

  // R5 ownership
  // while stall_q is high the register port owns R5 of both clusters and no
  // cross-read cycle can start
  assign r5_ext_en[0] = stall_q | xrd_load[1];
  assign r5_ext_en[1] = stall_q | xrd_load[0];
  assign r5_ext_addr[0] = stall_q ? port_r5_addr : xrd_index[1];
  assign r5_ext_addr[1] = stall_q ? port_r5_addr : xrd_index[0];

  // cross-read registers
  dsp_clock_gate u_xrd_gate0 (
    .clk(clk),
    .en(xrd_load[0]),
    .test_en(scan_en),
    .gclk(xrd_clk0)
  );

  always_ff @(posedge xrd_clk0) begin
    xrd_q0 <= r5_rdata[1];
  end

  dsp_clock_gate u_xrd_gate1 (
    .clk(clk),
    .en(xrd_load[1]),
    .test_en(scan_en),
    .gclk(xrd_clk1)
  );

  always_ff @(posedge xrd_clk1) begin
    xrd_q1 <= r5_rdata[0];
  end

  assign xrd_data[0] = xrd_q0;
  assign xrd_data[1] = xrd_q1;

  // cross-read rules
  cross_read_held_with_pair: assert property (@(posedge clk) disable iff (rst)
    xrd_done |-> pair_valid);

  one_cross_read_cycle: assert property (@(posedge clk) disable iff (rst)
    xfreeze |=> !xfreeze);

endmodule
