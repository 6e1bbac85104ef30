module dsp_load_return (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        freeze,
  input  logic        read_issued,   // a read request is on the memory pins this cycle
  input  logic [31:0] mem_rdata,
  input  logic [3:0]  load_stages,   // loads in EX2, EX3, EX4 and WB
  output logic [31:0] wb_data        // read data of the load in WB
);

  // return buffer, four words in issue order
  // a word is held from its arrival until its bundle leaves WB. reads issued and not
  // yet retired belong to the bundles in EX2, EX3, EX4 and WB, so four words suffice.
  // a word arrives two cycles after its request, and its bundle needs three edges
  // from EX2 to WB, so a load never reaches WB before its word.
  localparam int DEPTH = 4;

  // read returns, two cycles after the request cycle
  logic arriving_next;
  logic arriving;

  always_ff @(posedge clk) begin
    if (rst) begin
      arriving_next <= 1'b0;
      arriving <= 1'b0;
    end else begin
      arriving_next <= read_issued;
      arriving <= arriving_next;
    end
  end

  // pointers, one bit wider than the index
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       retire;

  assign retire = ~freeze & load_stages[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (arriving) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (retire) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // entries, loaded straight from the pins
  logic [DEPTH-1:0][31:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_enable;
    logic entry_clock;
    logic [31:0] word;

    assign entry_enable = arriving & (write_pointer[1:0] == i[1:0]);

    dsp_clock_gate u_gate (
      .clk    (clk),
      .en     (entry_enable),
      .test_en(scan_en),
      .gclk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= mem_rdata;
    end

    assign entry[i] = word;
  end

  assign wb_data = entry[read_pointer[1:0]];

  // buffer checks
  // every load from EX2 to WB has exactly one read on the pins, on its way back or
  // in the buffer; a read issued twice or lost breaks the count
  logic [2:0] filled;
  logic [2:0] loads;
  logic [2:0] reads;

  assign filled = write_pointer - read_pointer;
  assign loads = 3'(load_stages[0]) + 3'(load_stages[1]) + 3'(load_stages[2]) + 3'(load_stages[3]);
  assign reads = 3'(read_issued) + 3'(arriving_next) + 3'(arriving) + filled;

  one_read_per_load : assert property (@(posedge clk) disable iff (rst) loads == reads);
  load_has_data : assert property (@(posedge clk) disable iff (rst) !load_stages[3] || (filled != 3'd0));
  no_overflow : assert property (@(posedge clk) disable iff (rst) !arriving || (filled != 3'd4) || retire);

endmodule
