module dsp_regfile
  import dsp_pkg::*;
(
  input  logic          clk,
  input  logic          scan_en,
  input  logic [5:0][RB-1:0] rd_addr,  // R0..R5
  output logic [5:0][31:0]   rd_data,
  input  logic [3:0]         wr_en,    // W0..W3, already qualified by !freeze; W0 > W1 > W2 > W3 on one entry
  input  logic [3:0][RB-1:0] wr_addr,
  input  logic [3:0][31:0]   wr_data
);

  logic [NREGS-1:0][31:0] entry;
  logic [NREGS-1:0][31:0] entry_next;
  logic [NREGS-1:0][3:0] hit;
  logic [NREGS-1:0] entry_enable;
  logic [NREGS-1:0] entry_clk;

  for (genvar r = 0; r < NREGS; r++) begin : g_entry

    // write select, youngest port first
    for (genvar w = 0; w < 4; w++) begin : g_hit
      assign hit[r][w] = wr_en[w] && (wr_addr[w] == RB'(r));
    end

    assign entry_enable[r] = |hit[r];

    always_comb begin
      if (hit[r][0]) begin
        entry_next[r] = wr_data[0];
      end else if (hit[r][1]) begin
        entry_next[r] = wr_data[1];
      end else if (hit[r][2]) begin
        entry_next[r] = wr_data[2];
      end else begin
        entry_next[r] = wr_data[3];
      end
    end

    dsp_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_enable[r]),
      .test_en (scan_en),
      .gclk    (entry_clk[r])
    );

    logic [31:0] value;

    always_ff @(posedge entry_clk[r]) begin
      value <= entry_next[r];
    end

    assign entry[r] = value;

  end

  // read ports; an index past the last entry reads 0
  always_comb begin
    for (int p = 0; p < 6; p++) begin
      rd_data[p] = 32'd0;
      for (int r = 0; r < NREGS; r++) begin
        if (rd_addr[p] == RB'(r)) begin
          rd_data[p] = entry[r];
        end
      end
    end
  end

endmodule
