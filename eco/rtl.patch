diff -ruN a/rtl/dsp_cfg_core.sv b/rtl/dsp_cfg_core.sv
--- a/rtl/dsp_cfg_core.sv	2026-12-23 16:24:48.562750864 +0000
+++ b/rtl/dsp_cfg_core.sv	2026-12-23 17:05:45.903920191 +0000
@@ -7,7 +7,7 @@
   input  logic             req_level,
   input  logic             hold_we,
   input  logic [11:0]      hold_addr,
-  input  logic [2:0]       hold_wdata,
+  input  logic [31:0]      hold_wdata,
   output logic             ack_level,
   output logic             core_hold,
   output logic [31:0]      read_data,
@@ -52,6 +52,12 @@
   logic        macs_load;
   logic        cycles_clk;
   logic        macs_clk;
+  logic        cycles_write;
+  logic        macs_write;
+  logic        cycles_full;
+  logic [3:0]  macs_low;
+  logic [28:0] macs_high_next;
+  logic        macs_full;
 
   // request synchroniser
   dsp_sync u_req_sync (
@@ -98,7 +104,7 @@
   always_ff @(posedge access_clk) begin
     access_we <= hold_we;
     access_addr <= hold_addr;
-    access_wdata <= hold_wdata;
+    access_wdata <= hold_wdata[2:0];
   end
 
   assign port_r5_addr = access_addr[RB-1:0];
@@ -194,9 +200,25 @@
     end
   end
 
-  // counters
-  assign cycles_load = count_enable | rst;
-  assign macs_load = (mac_sum != 3'd0) | rst;
+  // counters (release 1.1): a write loads the held write word, whatever CNT_EN and
+  // FROZEN are, and drops the count of its cycle; each counter stops at all ones.
+  // The write word is read from the cfg_clk side's held registers, which stay stable
+  // from the request until the acknowledge (interface, sections 7 and 12)
+  assign cycles_write = active & is_cycles & access_we;
+  assign macs_write = active & is_macs & access_we;
+  assign cycles_full = &cycles;
+  // MACS adds at most four: the three low bits take the products, and the 29 high bits
+  // take either themselves or their increment, chosen by the low bits' carry, so that
+  // the late products pass a 3-bit adder and one select, not a carry through 32 bits.
+  // The stop at all ones is the carry with a wide AND of the high bits
+  assign macs_low = {1'b0, macs[2:0]} + {1'b0, mac_sum};
+  assign macs_high_next = macs[31:3] + 29'd1;
+  assign macs_full = macs_low[3] & (&macs[31:3]);
+
+  // the stop of CYCLES is taken in the data, not in the clock gate's enable, whose
+  // setup comes earlier in the cycle
+  assign cycles_load = count_enable | cycles_write | rst;
+  assign macs_load = (mac_sum != 3'd0) | macs_write | rst;
 
   dsp_clock_gate u_cycles_gate (
     .clk(clk),
@@ -208,7 +230,9 @@
   always_ff @(posedge cycles_clk) begin
     if (rst) begin
       cycles <= 32'd0;
-    end else begin
+    end else if (cycles_write) begin
+      cycles <= hold_wdata;
+    end else if (!cycles_full) begin
       cycles <= cycles + 32'd1;
     end
   end
@@ -223,8 +247,12 @@
   always_ff @(posedge macs_clk) begin
     if (rst) begin
       macs <= 32'd0;
+    end else if (macs_write) begin
+      macs <= hold_wdata;
+    end else if (macs_full) begin
+      macs <= 32'hFFFF_FFFF;
     end else begin
-      macs <= macs + 32'(mac_sum);
+      macs <= {macs_low[3] ? macs_high_next : macs[31:3], macs_low[2:0]};
     end
   end
 
diff -ruN a/rtl/dsp_cfg_port.sv b/rtl/dsp_cfg_port.sv
--- a/rtl/dsp_cfg_port.sv	2026-12-23 16:24:48.562845541 +0000
+++ b/rtl/dsp_cfg_port.sv	2026-12-23 16:24:54.590324992 +0000
@@ -5,13 +5,13 @@
   input  logic        cfg_req,
   input  logic        cfg_we,
   input  logic [11:0] cfg_addr,
-  input  logic [2:0]  cfg_wdata,
+  input  logic [31:0] cfg_wdata,
   output logic        cfg_ack,
   output logic [31:0] cfg_rdata,
   output logic        req_level,
   output logic        hold_we,
   output logic [11:0] hold_addr,
-  output logic [2:0]  hold_wdata,
+  output logic [31:0] hold_wdata,
   input  logic        ack_level,
   input  logic        core_hold,
   input  logic [31:0] read_data
@@ -70,7 +70,7 @@
     end
   end
 
-  // access held for the clk side
+  // access held for the clk side, the whole write word too (release 1.1: counter writes)
   dsp_clock_gate u_hold_gate (
     .clk(cfg_clk),
     .en(start),
diff -ruN a/rtl/dsp_core.sv b/rtl/dsp_core.sv
--- a/rtl/dsp_core.sv	2026-12-23 16:24:48.563168457 +0000
+++ b/rtl/dsp_core.sv	2026-12-23 16:24:54.589451234 +0000
@@ -63,12 +63,11 @@
   logic                    req_level;
   logic                    hold_we;
   logic [11:0]             hold_addr;
-  logic [2:0]              hold_wdata;
+  logic [31:0]             hold_wdata;
   logic                    ack_level;
   logic                    core_hold;
   logic [31:0]             read_data;
   logic                    unused_scan_in;
-  logic                    unused_wdata;
 
   // reset retiming
   assign rst_next = !rst_n;
@@ -206,7 +205,7 @@
     .cfg_req(cfg_req),
     .cfg_we(cfg_we),
     .cfg_addr(cfg_addr),
-    .cfg_wdata(cfg_wdata[2:0]),
+    .cfg_wdata(cfg_wdata),
     .cfg_ack(cfg_ack),
     .cfg_rdata(cfg_rdata),
     .req_level(req_level),
@@ -242,7 +241,5 @@
   assign scan_out = 16'h0000;
   assign unused_scan_in = ^scan_in;
 
-  // only MODE and STATUS take write data, in bits 2:0
-  assign unused_wdata = ^cfg_wdata[31:3];
 
 endmodule
