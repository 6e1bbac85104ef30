// Port VCD of dsp_core for r14/power/port_vcd.py: bound into dsp_core of the locked bench's
// RTL simulation, it dumps the signals of dsp_core's own scope (its ports among them) to the
// file that +h1_vcd=FILE names, from the start of the run. port_vcd.py then keeps the ports
// alone and cuts the windows. It only reads: the bench is not changed.
`timescale 1ns/1ps

module h1_port_dump;
  string file;

  initial begin
    if ($value$plusargs("h1_vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(1, dsp_core_tb.dut);
    end
  end
endmodule

bind dsp_core h1_port_dump u_h1_port_dump ();
