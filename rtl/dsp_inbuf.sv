module dsp_inbuf
  import dsp_pkg::*;
(
  input  logic    clk,
  input  logic    rst,
  input  logic    rst_next,
  input  logic    scan_en,
  input  logic    in_valid,
  input  bundle_t in_data,
  output logic    in_ready,
  input  logic    pop,
  output logic    head_valid,
  output bundle_t head
);

  logic    tail_valid;
  bundle_t tail;
  logic    push;
  logic    head_from_tail;
  logic    head_load;
  logic    tail_load;
  logic    head_valid_next;
  logic    tail_valid_next;
  logic    head_clk;
  logic    tail_clk;

  // transfers
  // the tail is only filled behind a valid head, and ready is low while both
  // entries are full, so a push always finds the tail empty
  assign push = in_valid & in_ready;
  assign head_from_tail = pop & tail_valid;
  assign head_load = head_from_tail | (push & (!head_valid | pop));
  assign tail_load = push & head_valid & !pop;
  assign head_valid_next = tail_valid | push | (head_valid & !pop);
  assign tail_valid_next = !pop & (tail_valid | (push & head_valid));

  // occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  // ready
  // rst_next is the reset pin before retiming, so ready is already low in the
  // first cycle of the retimed reset and no bundle is taken on a reset edge
  always_ff @(posedge clk) begin
    in_ready <= !rst_next & (rst | !(head_valid_next & tail_valid_next));
  end

  // head entry
  dsp_clock_gate u_head_gate (
    .clk(clk),
    .en(head_load),
    .test_en(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_tail) begin
      head <= tail;
    end else begin
      head <= in_data;
    end
  end

  // tail entry
  dsp_clock_gate u_tail_gate (
    .clk(clk),
    .en(tail_load),
    .test_en(scan_en),
    .gclk(tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= in_data;
  end

  // occupancy rules
  tail_behind_head: assert property (@(posedge clk) disable iff (rst)
    tail_valid |-> head_valid);

  no_push_when_full: assert property (@(posedge clk) disable iff (rst)
    head_valid && tail_valid |-> !in_ready);

  pop_needs_head: assert property (@(posedge clk) disable iff (rst)
    pop |-> head_valid);

  reset_empties: assert property (@(posedge clk)
    rst |=> !head_valid && !tail_valid);

  no_ready_in_reset: assert property (@(posedge clk)
    rst_next |=> !in_ready);

endmodule
