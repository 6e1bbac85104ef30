module dsp_core
  import dsp_pkg::*;
(
  input  logic          clk,
  input  logic          cfg_clk,
  input  logic          rst_n,
  input  logic          cfg_rst_n,
  input  logic          bnd0_valid,
  input  logic [BW-1:0] bnd0_data,
  output logic          bnd0_ready,
  input  logic          bnd1_valid,
  input  logic [BW-1:0] bnd1_data,
  output logic          bnd1_ready,
  input  logic          stall,
  output logic          mem0_req,
  output logic          mem0_we,
  output logic [3:0]    mem0_be,
  output logic [31:0]   mem0_addr,
  output logic [31:0]   mem0_wdata,
  input  logic [31:0]   mem0_rdata,
  output logic          mem1_req,
  output logic          mem1_we,
  output logic [3:0]    mem1_be,
  output logic [31:0]   mem1_addr,
  output logic [31:0]   mem1_wdata,
  input  logic [31:0]   mem1_rdata,
  input  logic          pt_in_valid,
  input  logic [127:0]  pt_in_data,
  output logic          pt_out_valid,
  output logic [127:0]  pt_out_data,
  input  logic          cfg_req,
  input  logic          cfg_we,
  input  logic [11:0]   cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  logic                    rst;
  logic                    rst_next;
  logic                    cfg_rst;
  bundle_t [1:0]           head;
  logic [1:0]              head_valid;
  logic [1:0]              head_xrd_en;
  logic [1:0][2:0]         head_xrd_port;
  logic [1:0][5:0][RB-1:0] head_sources;
  logic                    stall_q;
  logic                    freeze;
  logic                    pair_valid;
  logic                    pop;
  logic [1:0]              xrd_use;
  logic [1:0][31:0]        xrd_data;
  logic [1:0]              r5_ext_en;
  logic [1:0][RB-1:0]      r5_ext_addr;
  logic [1:0][31:0]        r5_rdata;
  logic [RB-1:0]           port_r5_addr;
  logic                    mode_frac;
  logic [1:0]              sat_event;
  logic [1:0][1:0]         mac_count;
  logic                    req_level;
  logic                    hold_we;
  logic [11:0]             hold_addr;
  logic [2:0]              hold_wdata;
  logic                    ack_level;
  logic                    core_hold;
  logic [31:0]             read_data;
  logic                    unused_scan_in;
  logic                    unused_wdata;

  // reset retiming
  assign rst_next = !rst_n;

  always_ff @(posedge clk) begin
    rst <= rst_next;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst <= !cfg_rst_n;
  end

  // sample bus
  dsp_passthrough u_pass (
    .clk(clk),
    .in_valid(pt_in_valid),
    .in_data(pt_in_data),
    .out_valid(pt_out_valid),
    .out_data(pt_out_data)
  );

  // input buffers
  dsp_inbuf u_buf0 (
    .clk(clk),
    .rst(rst),
    .rst_next(rst_next),
    .scan_en(scan_en),
    .in_valid(bnd0_valid),
    .in_data(bnd0_data),
    .in_ready(bnd0_ready),
    .pop(pop),
    .head_valid(head_valid[0]),
    .head(head[0])
  );

  dsp_inbuf u_buf1 (
    .clk(clk),
    .rst(rst),
    .rst_next(rst_next),
    .scan_en(scan_en),
    .in_valid(bnd1_valid),
    .in_data(bnd1_data),
    .in_ready(bnd1_ready),
    .pop(pop),
    .head_valid(head_valid[1]),
    .head(head[1])
  );

  // cross-read fields of the heads, indexed by read port
  for (genvar k = 0; k < 2; k++) begin : g_head
    assign head_xrd_en[k] = head[k].xrd_en;
    assign head_xrd_port[k] = head[k].xrd_port;
    assign head_sources[k][0] = head[k].alu_a;
    assign head_sources[k][1] = head[k].alu_b;
    assign head_sources[k][2] = head[k].mac_a;
    assign head_sources[k][3] = head[k].mac_b;
    assign head_sources[k][4] = head[k].shf_src;
    assign head_sources[k][5] = head[k].lsu_reg;
  end

  // pairing, freeze and cross read
  dsp_control u_control (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .head_valid(head_valid),
    .head_xrd_en(head_xrd_en),
    .head_xrd_port(head_xrd_port),
    .head_sources(head_sources),
    .r5_rdata(r5_rdata),
    .port_r5_addr(port_r5_addr),
    .stall_q(stall_q),
    .freeze(freeze),
    .pair_valid(pair_valid),
    .pop(pop),
    .xrd_use(xrd_use),
    .xrd_data(xrd_data),
    .r5_ext_en(r5_ext_en),
    .r5_ext_addr(r5_ext_addr)
  );

  // clusters
  dsp_cluster u_cl0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .mode_frac(mode_frac),
    .freeze(freeze),
    .rr_valid(pair_valid),
    .rr_bundle(head[0]),
    .xrd_use(xrd_use[0]),
    .xrd_data(xrd_data[0]),
    .r5_ext_en(r5_ext_en[0]),
    .r5_ext_addr(r5_ext_addr[0]),
    .r5_rdata(r5_rdata[0]),
    .mem_req(mem0_req),
    .mem_we(mem0_we),
    .mem_be(mem0_be),
    .mem_addr(mem0_addr),
    .mem_wdata(mem0_wdata),
    .mem_rdata(mem0_rdata),
    .sat_event(sat_event[0]),
    .mac_count(mac_count[0])
  );

  dsp_cluster u_cl1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .mode_frac(mode_frac),
    .freeze(freeze),
    .rr_valid(pair_valid),
    .rr_bundle(head[1]),
    .xrd_use(xrd_use[1]),
    .xrd_data(xrd_data[1]),
    .r5_ext_en(r5_ext_en[1]),
    .r5_ext_addr(r5_ext_addr[1]),
    .r5_rdata(r5_rdata[1]),
    .mem_req(mem1_req),
    .mem_we(mem1_we),
    .mem_be(mem1_be),
    .mem_addr(mem1_addr),
    .mem_wdata(mem1_wdata),
    .mem_rdata(mem1_rdata),
    .sat_event(sat_event[1]),
    .mac_count(mac_count[1])
  );

  // register port, cfg_clk side
  dsp_cfg_port u_cfg (
    .cfg_clk(cfg_clk),
    .cfg_rst(cfg_rst),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata[2:0]),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .req_level(req_level),
    .hold_we(hold_we),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .ack_level(ack_level),
    .core_hold(core_hold),
    .read_data(read_data)
  );

  // register port, clk side
  dsp_cfg_core u_cfg_core (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .req_level(req_level),
    .hold_we(hold_we),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .ack_level(ack_level),
    .core_hold(core_hold),
    .read_data(read_data),
    .stall_q(stall_q),
    .r5_rdata(r5_rdata),
    .port_r5_addr(port_r5_addr),
    .mode_frac(mode_frac),
    .sat_event(sat_event),
    .mac_count(mac_count)
  );

  // scan chains are stitched by the flow
  assign scan_out = 16'h0000;
  assign unused_scan_in = ^scan_in;

  // only MODE and STATUS take write data, in bits 2:0
  assign unused_wdata = ^cfg_wdata[31:3];

endmodule
