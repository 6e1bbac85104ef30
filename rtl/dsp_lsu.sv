module dsp_lsu
  import dsp_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          freeze,       // hold the pipeline (reset overrides); request registers load idle while frozen
  // EX1 (cycle c2)
  input  logic          ex1_valid,    // EX1 holds a bundle whose lsu_en is set
  input  logic [2:0]    ex1_op,
  input  logic [1:0]    ex1_areg,
  input  logic [7:0]    ex1_inc,
  input  logic [RB-1:0] ex1_reg,
  input  logic [31:0]   ex1_r5,       // store data or SETx value, after the late bypass
  // memory port; request registers at E3, on the pins for exactly one cycle
  output logic          mem_req,
  output logic          mem_we,
  output logic [3:0]    mem_be,
  output logic [31:0]   mem_addr,
  output logic [31:0]   mem_wdata,
  input  logic [31:0]   mem_rdata,    // valid two cycles after the request cycle
  // W3 from WB (cycle c6): aligned and extended load data; also the early bypass source in RR
  output logic          w3_en,
  output logic [RB-1:0] w3_addr,
  output logic [31:0]   w3_data
);

  // EX1: operation decode
  logic load;
  logic store;
  logic access;
  logic half;
  logic set_address;
  logic set_base;
  logic set_length;

  assign load = ex1_valid & ((ex1_op == LSU_LW) | (ex1_op == LSU_LH) | (ex1_op == LSU_LHU));
  assign store = ex1_valid & ((ex1_op == LSU_SW) | (ex1_op == LSU_SH));
  assign access = load | store;
  assign half = (ex1_op == LSU_LH) | (ex1_op == LSU_LHU) | (ex1_op == LSU_SH);
  assign set_address = ex1_valid & (ex1_op == LSU_SETA);
  assign set_base = ex1_valid & (ex1_op == LSU_SETB);
  assign set_length = ex1_valid & (ex1_op == LSU_SETL);

  // EX1: address register read
  logic [3:0][31:0] address;
  logic [3:0][31:0] base;
  logic [3:0][31:0] length;
  logic [31:0] effective;
  logic [31:0] current_base;
  logic [31:0] current_length;

  assign effective = address[ex1_areg];
  assign current_base = base[ex1_areg];
  assign current_length = length[ex1_areg];

  // EX1: post-increment with modulo
  // both wrapped values are formed beside the compares, so that the compares
  // only drive the final select
  // the compares use the unwrapped sum and limit, so that a buffer based at
  // address 0 wraps downwards to its top
  logic [31:0] increment;
  logic [31:0] stepped;
  logic [33:0] stepped_wide;
  logic [33:0] limit;
  logic [31:0] stepped_down;
  logic [31:0] stepped_up;
  logic        modulo;
  logic        above;
  logic        below;
  logic [31:0] next_address;

  assign increment = {{24{ex1_inc[7]}}, ex1_inc};
  assign stepped = effective + increment;
  assign stepped_wide = {2'b00, effective} + {{26{ex1_inc[7]}}, ex1_inc};
  assign limit = {2'b00, current_base} + {2'b00, current_length};
  assign stepped_down = effective + increment - current_length;
  assign stepped_up = effective + increment + current_length;
  assign modulo = |current_length;
  assign above = $signed(stepped_wide) >= $signed(limit);
  assign below = $signed(stepped_wide) < $signed({2'b00, current_base});

  always_comb begin
    if (modulo & above) begin
      next_address = stepped_down;
    end else if (modulo & below) begin
      next_address = stepped_up;
    end else begin
      next_address = stepped;
    end
  end

  // address registers, at E3
  for (genvar i = 0; i < 4; i++) begin : g_address_register
    logic selected;
    logic address_enable;
    logic base_enable;
    logic length_enable;
    logic address_clock;
    logic base_clock;
    logic length_clock;
    logic [31:0] address_value;
    logic [31:0] base_value;
    logic [31:0] length_value;

    assign selected = ~freeze & (ex1_areg == i[1:0]);
    assign address_enable = rst | (selected & (access | set_address));
    assign base_enable = rst | (selected & set_base);
    assign length_enable = rst | (selected & set_length);

    dsp_clock_gate u_address_gate (
      .clk    (clk),
      .en     (address_enable),
      .test_en(scan_en),
      .gclk   (address_clock)
    );

    dsp_clock_gate u_base_gate (
      .clk    (clk),
      .en     (base_enable),
      .test_en(scan_en),
      .gclk   (base_clock)
    );

    dsp_clock_gate u_length_gate (
      .clk    (clk),
      .en     (length_enable),
      .test_en(scan_en),
      .gclk   (length_clock)
    );

    always_ff @(posedge address_clock) begin
      if (rst) begin
        address_value <= 32'd0;
      end else if (set_address) begin
        address_value <= ex1_r5;
      end else begin
        address_value <= next_address;
      end
    end

    always_ff @(posedge base_clock) begin
      if (rst) begin
        base_value <= 32'd0;
      end else begin
        base_value <= ex1_r5;
      end
    end

    always_ff @(posedge length_clock) begin
      if (rst) begin
        length_value <= 32'd0;
      end else begin
        length_value <= ex1_r5;
      end
    end

    assign address[i] = address_value;
    assign base[i] = base_value;
    assign length[i] = length_value;
  end

  // EX1: request fields
  logic        issue;
  logic [3:0]  byte_enable;
  logic [31:0] write_data;

  assign issue = ~freeze & access;

  always_comb begin
    if (!half) begin
      byte_enable = 4'b1111;
    end else if (effective[1]) begin
      byte_enable = 4'b1100;
    end else begin
      byte_enable = 4'b0011;
    end
  end

  always_comb begin
    if (!store) begin
      write_data = 32'd0;
    end else if (half) begin
      write_data = {ex1_r5[15:0], ex1_r5[15:0]};
    end else begin
      write_data = ex1_r5;
    end
  end

  // request registers, at E3
  // they are clocked on every edge: a frozen edge loads an idle request, so that
  // each access is on the pins for exactly one cycle
  logic request;
  logic request_write;
  logic [3:0] request_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_enable <= 4'b0000;
    end else begin
      request <= issue;
      request_write <= issue & store;
      request_enable <= issue ? byte_enable : 4'b0000;
    end
  end

  // request address and data, loaded only when a request is issued
  logic        request_clock;
  logic [31:2] request_address;
  logic [31:0] request_data;

  dsp_clock_gate u_request_gate (
    .clk    (clk),
    .en     (issue),
    .test_en(scan_en),
    .gclk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_address <= effective[31:2];
    request_data <= write_data;
  end

  assign mem_req = request;
  assign mem_we = request_write;
  assign mem_be = request_enable;
  assign mem_addr = {request_address, 2'b00};
  assign mem_wdata = request_data;

  // load control, EX2 to WB
  logic pipe_enable;
  logic pipe_clock;

  assign pipe_enable = ~freeze | rst;

  dsp_clock_gate u_pipe_gate (
    .clk    (clk),
    .en     (pipe_enable),
    .test_en(scan_en),
    .gclk   (pipe_clock)
  );

  // stages 0 to 3 are EX2, EX3, EX4 and WB
  logic [3:0]          stage_load;
  logic [3:0]          stage_word;
  logic [3:0]          stage_signed;
  logic [3:0]          stage_high;
  logic [3:0][RB-1:0]  stage_reg;

  always_ff @(posedge pipe_clock) begin
    if (rst) begin
      stage_load <= 4'b0000;
    end else begin
      stage_load <= {stage_load[2:0], load};
    end
  end

  always_ff @(posedge pipe_clock) begin
    stage_word <= {stage_word[2:0], ex1_op == LSU_LW};
    stage_signed <= {stage_signed[2:0], ex1_op == LSU_LH};
    stage_high <= {stage_high[2:0], effective[1]};
    stage_reg <= {stage_reg[2:0], ex1_reg};
  end

  // read returns
  logic        read_issued;
  logic [31:0] wb_word;

  assign read_issued = request & ~request_write;

  dsp_load_return u_return (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .freeze     (freeze),
    .read_issued(read_issued),
    .mem_rdata  (mem_rdata),
    .load_stages(stage_load),
    .wb_data    (wb_word)
  );

  // WB: align and extend
  logic [15:0] wb_half;

  assign wb_half = stage_high[3] ? wb_word[31:16] : wb_word[15:0];

  always_comb begin
    if (stage_word[3]) begin
      w3_data = wb_word;
    end else if (stage_signed[3]) begin
      w3_data = {{16{wb_half[15]}}, wb_half};
    end else begin
      w3_data = {16'h0000, wb_half};
    end
  end

  assign w3_en = stage_load[3];
  assign w3_addr = stage_reg[3];

endmodule
