diff -ruN a/tb/dsp_core_tb.sv b/tb/dsp_core_tb.sv
--- a/tb/dsp_core_tb.sv	2026-12-23 16:30:12.230985633 +0000
+++ b/tb/dsp_core_tb.sv	2026-12-23 16:49:16.226724103 +0000
@@ -245,6 +245,12 @@
   logic last_ack;
   logic cfg_reset_seen;
 
+  // release 1.1 counter writes under cfg_rst_n: runs that left the old word
+  // and runs that left the written one
+  int counter_reset_runs;
+  int counter_reset_old;
+  int counter_reset_new;
+
   // clk edge times, for the phase of the register-port clock
   realtime last_clk_rise;
   realtime clk_rise_before;
@@ -1446,10 +1452,398 @@
     cfg_access(1'b1, 12'h002, 32'h7, rdata);
   endtask
 
+  // release 1.1: CYCLES and MACS take writes and stop at all ones
+  // (interface document, section 8.7). The checks use the register port
+  // only, so that they also run on the routed netlists
+
+  // a counter after `counted` counting cycles from a written word
+  function automatic logic [31:0] counted_from(input logic [31:0] word, input longint counted);
+    longint total;
+
+    total = longint'(word) + counted;
+    if (total > 64'sh0000_0000_FFFF_FFFF) begin
+      return 32'hFFFF_FFFF;
+    end
+    return total[31:0];
+  endfunction
+
+  function automatic string counter_name(input logic [11:0] addr);
+    return addr == 12'h003 ? "CYCLES" : (addr == 12'h004 ? "MACS" : $sformatf("%h", addr));
+  endfunction
+
+  // one bundle pair offered at the next edge, with empty buffers
+  task automatic drive_pair(input logic [BW-1:0] bundle0, input logic [BW-1:0] bundle1);
+    if (bnd0_ready !== 1'b1 || bnd1_ready !== 1'b1) begin
+      fail("bundle ready low with empty buffers");
+    end
+    bnd0_valid = 1'b1;
+    bnd0_data = bundle0;
+    bnd1_valid = 1'b1;
+    bnd1_data = bundle1;
+    @(negedge clk);
+    bnd0_valid = 1'b0;
+    bnd1_valid = 1'b0;
+  endtask
+
+  // an access raised at a register-port clock edge in the fixed phase
+  // window: the clk side performs it a fixed number of clk cycles after
+  // `raised`, the same for every access raised this way. With offset >= 0 a
+  // pair is offered at clk cycle raised + offset
+  task automatic phased_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata, input int offset, input logic [BW-1:0] bundle0, input logic [BW-1:0] bundle1, output logic [31:0] rdata, output longint raised);
+    longint start;
+
+    repeat (4) @(negedge cfg_clk);
+    wait_cfg_phase();
+    start = cycle;
+    raised = start;
+    cfg_raise(we, addr, wdata);
+    fork
+      cfg_finish(rdata);
+      begin
+        if (offset >= 0) begin
+          @(negedge clk);
+          while (cycle < start + offset) begin
+            @(negedge clk);
+          end
+          drive_pair(bundle0, bundle1);
+        end
+      end
+    join
+    if (access_abandoned) begin
+      fail($sformatf("register port: phased access to %h cut by a reset", addr));
+    end
+  endtask
+
+  // countwrite ADDR WORD COUNTING WAIT READS GAP: a write, then WAIT clk
+  // cycles, then READS reads GAP cycles apart, all at the fixed phase. A
+  // counting counter reads the word plus the cycles between the write's
+  // cycle and the read's cycle, both excluded (the write drops its cycle's
+  // count, the read returns the value before its cycle's count), stopping
+  // at all ones; otherwise the word exactly
+
+  task automatic counter_write_test();
+    logic [11:0] addr;
+    logic [31:0] word;
+    logic counting;
+    int wait_after;
+    int reads;
+    int gap;
+    logic [31:0] rdata;
+    logic [31:0] want;
+    longint written;
+    longint raised;
+    string seen;
+
+    addr = 12'(read_hex());
+    word = 32'(read_hex());
+    counting = 1'(read_number());
+    wait_after = int'(read_number());
+    reads = int'(read_number());
+    gap = int'(read_number());
+    phased_access(1'b1, addr, word, -1, '0, '0, rdata, written);
+    if (rdata !== 32'd0) begin
+      fail($sformatf("%s write of %h returned %h, not 0", counter_name(addr), word, rdata));
+    end
+    repeat (wait_after) @(negedge clk);
+    seen = "";
+    for (int index = 0; index < reads; index++) begin
+      phased_access(1'b0, addr, 32'd0, -1, '0, '0, rdata, raised);
+      want = counting ? counted_from(word, raised - written - 1) : word;
+      if (rdata !== want) begin
+        fail($sformatf("%s written %h (stall %0d): read %h %0d cycles after the write, expected %h", counter_name(addr), word, stall, rdata, raised - written, want));
+      end
+      seen = {seen, $sformatf(" %h after %0d cycles", rdata, raised - written)};
+      repeat (gap) @(negedge clk);
+    end
+    if (reads > 1) begin
+      $display("%s written %h:%s", counter_name(addr), word, seen);
+    end
+  endtask
+
+  // macpair WRITE WORD EXPECT B0 B1: while frozen MACS is written with WORD
+  // (if WRITE) and read back, then stall falls for one pair of products,
+  // then MACS is read frozen and must be EXPECT (the model's value)
+
+  task automatic counter_mac_pair();
+    logic write;
+    logic [31:0] word;
+    logic [31:0] want;
+    logic [BW-1:0] bundle0;
+    logic [BW-1:0] bundle1;
+    logic [31:0] rdata;
+
+    write = 1'(read_number());
+    word = 32'(read_hex());
+    want = 32'(read_hex());
+    bundle0 = BW'(read_hex());
+    bundle1 = BW'(read_hex());
+    stall_level = 1'b1;
+    repeat (3) @(negedge clk);
+    if (write) begin
+      cfg_access(1'b1, 12'h004, word, rdata);
+      cfg_access(1'b0, 12'h004, 32'd0, rdata);
+      if (rdata !== word) begin
+        fail($sformatf("MACS written %h while frozen: read %h", word, rdata));
+      end
+    end
+    stall_level = 1'b0;
+    repeat (3) @(negedge clk);
+    drive_pair(bundle0, bundle1);
+    repeat (24) @(negedge clk);
+    stall_level = 1'b1;
+    repeat (3) @(negedge clk);
+    cfg_access(1'b0, 12'h004, 32'd0, rdata);
+    if (rdata !== want) begin
+      fail($sformatf("MACS %s then one pair of products: read %h, the model gives %h", write ? $sformatf("written %h", word) : "not written", rdata, want));
+    end
+  endtask
+
+  // macsweep FIRST LAST OLD WORD DMIN DMAX B0 B1, then for d = DMIN..DMAX
+  // the model's read and write outcomes for products made d cycles after
+  // the access's cycle. For each offset of the pair from a phase-fixed
+  // request, MACS is set to OLD and (1) read, (2) written with WORD and read
+  // later. The reads must match the model's table at exactly one alignment
+  // d = offset - shift; the writes are then checked at that alignment
+
+  function automatic int clamp(input int value, input int low, input int high);
+    if (value < low) begin
+      return low;
+    end
+    if (value > high) begin
+      return high;
+    end
+    return value;
+  endfunction
+
+  task automatic counter_mac_sweep();
+    int first;
+    int last;
+    logic [31:0] old;
+    logic [31:0] word;
+    int dmin;
+    int dmax;
+    logic [BW-1:0] bundle0;
+    logic [BW-1:0] bundle1;
+    logic [31:0] read_expect [int];
+    logic [31:0] write_expect [int];
+    logic [31:0] read_seen [int];
+    logic [31:0] write_seen [int];
+    logic [31:0] rdata;
+    logic [31:0] want;
+    longint raised;
+    int alignments;
+    int shift;
+    logic aligned;
+    string outcomes;
+
+    first = int'(read_number());
+    last = int'(read_number());
+    old = 32'(read_hex());
+    word = 32'(read_hex());
+    dmin = int'(read_number());
+    dmax = int'(read_number());
+    bundle0 = BW'(read_hex());
+    bundle1 = BW'(read_hex());
+    for (int distance = dmin; distance <= dmax; distance++) begin
+      read_expect[distance] = 32'(read_hex());
+      write_expect[distance] = 32'(read_hex());
+    end
+    for (int offset = first; offset <= last; offset++) begin
+      cfg_access(1'b1, 12'h004, old, rdata);
+      phased_access(1'b0, 12'h004, 32'd0, offset, bundle0, bundle1, rdata, raised);
+      read_seen[offset] = rdata;
+      repeat (24) @(negedge clk);
+    end
+    for (int offset = first; offset <= last; offset++) begin
+      cfg_access(1'b1, 12'h004, old, rdata);
+      phased_access(1'b1, 12'h004, word, offset, bundle0, bundle1, rdata, raised);
+      repeat (24) @(negedge clk);
+      cfg_access(1'b0, 12'h004, 32'd0, rdata);
+      write_seen[offset] = rdata;
+    end
+    alignments = 0;
+    shift = 0;
+    for (int candidate = first - dmax - 1; candidate <= last - dmin + 1; candidate++) begin
+      aligned = 1'b1;
+      for (int offset = first; offset <= last; offset++) begin
+        if (read_seen[offset] !== read_expect[clamp(offset - candidate, dmin, dmax)]) begin
+          aligned = 1'b0;
+        end
+      end
+      if (aligned) begin
+        alignments = alignments + 1;
+        shift = candidate;
+      end
+    end
+    outcomes = "";
+    for (int offset = first; offset <= last; offset++) begin
+      outcomes = {outcomes, $sformatf(" %0d:%h/%h", offset, read_seen[offset], write_seen[offset])};
+    end
+    if (alignments != 1) begin
+      fail($sformatf("MACS reads against a pair of products: %0d alignments with the model's table, not one (offset:read/after write)%s", alignments, outcomes));
+      return;
+    end
+    for (int offset = first; offset <= last; offset++) begin
+      want = write_expect[clamp(offset - shift, dmin, dmax)];
+      if (write_seen[offset] !== want) begin
+        fail($sformatf("MACS %h written over %h with products %0d cycles after the write's cycle: read %h, the model gives %h (offset:read/after write)%s", word, old, offset - shift, write_seen[offset], want, outcomes));
+      end
+    end
+    $display("MACS write %h over %h against products: access cycle at offset %0d; products of the cycle before the write lost at offset %0d, write's own cycle added at offset %0d", word, old, shift, shift - 1, shift);
+  endtask
+
+  // cntreset WHICH DELAY ADDR OLD WORD OTHER MODE: MODE, the counter (OLD)
+  // and the other counter (OTHER) are written, stall high; then a write of
+  // WORD to the counter, with rst_n (WHICH 0) or cfg_rst_n (WHICH 1) at its
+  // minimum length from DELAY clk cycles after the request. During the
+  // register-port reset the host drives a MODE write of 0 on the pins from
+  // the reset's second cycle. After rst_n: the host got cfg_ack, both
+  // counters read 0 and MODE 1. After cfg_rst_n: the counter reads OLD or
+  // WORD, the other counter OTHER, MODE and STATUS as before.
+  // WHICH 2: cfg_rst_n falls at the cfg_clk edge at which the request rises,
+  // and the request is held high across the reset for 16 cycles: it is
+  // never served (interface document, section 10.4), so the counter must
+  // keep OLD; this is the branch in which the write is not performed
+
+  task automatic counter_reset_access();
+    int which;
+    int delay;
+    logic [11:0] addr;
+    logic [11:0] other_addr;
+    logic [31:0] old;
+    logic [31:0] word;
+    logic [31:0] other;
+    logic [31:0] mode;
+    logic [31:0] rdata;
+    logic [31:0] value;
+
+    which = int'(read_number());
+    delay = int'(read_number());
+    addr = 12'(read_hex());
+    old = 32'(read_hex());
+    word = 32'(read_hex());
+    other = 32'(read_hex());
+    mode = 32'(read_hex());
+    other_addr = addr == 12'h003 ? 12'h004 : 12'h003;
+    cfg_access(1'b1, 12'h001, mode, rdata);
+    cfg_access(1'b1, addr, old, rdata);
+    cfg_access(1'b1, other_addr, other, rdata);
+
+    if (which == 2) begin
+      @(negedge cfg_clk);
+      while (cfg_sampled[0] !== 1'b1) begin
+        @(negedge cfg_clk);
+      end
+      cfg_raise(1'b1, addr, word);
+      cfg_rst_n = 1'b0;
+      cfg_reset_falls = cfg_reset_falls + 1;
+      repeat (cfg_reset_min) @(negedge cfg_clk);
+      cfg_rst_n = 1'b1;
+      repeat (16) begin
+        @(negedge cfg_clk);
+        if (cfg_ack !== 1'b0) begin
+          fail("register port: a counter write held across its reset was served");
+        end
+      end
+      cfg_req = 1'b0;
+      repeat (4) @(negedge cfg_clk);
+    end else begin
+    cfg_start(1'b1, addr, word);
+    fork
+      cfg_finish(rdata);
+      begin
+        repeat (delay) @(negedge clk);
+        if (which == 0) begin
+          reset_both(0, -1, 0);
+        end else begin
+          fork
+            reset_both(-1, 0, 0);
+            begin
+              repeat (2) @(negedge cfg_clk);
+              cfg_we = 1'b1;
+              cfg_addr = 12'h001;
+              cfg_wdata = 32'h0;
+            end
+          join
+        end
+      end
+    join
+    end
+    counter_reset_runs = counter_reset_runs + 1;
+
+    if (which == 0) begin
+      if (access_abandoned) begin
+        fail("register port: a write under rst_n was abandoned");
+      end else if (rdata !== 32'd0) begin
+        fail($sformatf("register port: a write under rst_n returned %h", rdata));
+      end
+      cfg_access(1'b0, 12'h003, 32'd0, value);
+      if (value !== 32'd0) begin
+        fail($sformatf("rst_n %0d cycles into a %s write of %h: CYCLES %h, expected 0", delay, counter_name(addr), word, value));
+      end
+      cfg_access(1'b0, 12'h004, 32'd0, value);
+      if (value !== 32'd0) begin
+        fail($sformatf("rst_n %0d cycles into a %s write of %h: MACS %h, expected 0", delay, counter_name(addr), word, value));
+      end
+      cfg_access(1'b0, 12'h001, 32'd0, value);
+      if (value !== 32'h1) begin
+        fail($sformatf("rst_n %0d cycles into a counter write: MODE %h, expected 1", delay, value));
+      end
+    end else begin
+      cfg_access(1'b0, addr, 32'd0, value);
+      if (which == 2 && value !== old) begin
+        fail($sformatf("cfg_rst_n with a %s write of %h held across it: read %h, expected the old word %h", counter_name(addr), word, value, old));
+      end else if (value === old) begin
+        counter_reset_old = counter_reset_old + 1;
+      end else if (value === word) begin
+        counter_reset_new = counter_reset_new + 1;
+      end else begin
+        fail($sformatf("cfg_rst_n %0d cycles into a %s write of %h over %h: read %h", delay, counter_name(addr), word, old, value));
+      end
+      cfg_access(1'b0, other_addr, 32'd0, value);
+      if (value !== other) begin
+        fail($sformatf("cfg_rst_n %0d cycles into a %s write: %s %h, expected %h", delay, counter_name(addr), counter_name(other_addr), value, other));
+      end
+      cfg_access(1'b0, 12'h001, 32'd0, value);
+      if (value !== (mode & 32'h3)) begin
+        fail($sformatf("cfg_rst_n %0d cycles into a %s write: MODE %h, expected %h", delay, counter_name(addr), value, mode & 32'h3));
+      end
+      cfg_access(1'b0, 12'h002, 32'd0, value);
+      if ((value & 32'h107) !== 32'h100) begin
+        fail($sformatf("cfg_rst_n %0d cycles into a %s write: STATUS %h, expected FROZEN alone", delay, counter_name(addr), value));
+      end
+    end
+  endtask
+
+  // cntresetcheck WHICH: the register-port reset runs (WHICH 1 and 2) must
+  // have left the written word in some runs and the old word in others, or
+  // they did not cross the performing of the write. With this port an
+  // access that has started is always performed, so the old word comes
+  // from the WHICH 2 runs
+
+  task automatic counter_reset_summary();
+    int which;
+
+    which = int'(read_number());
+    if (which == 1) begin
+      if (counter_reset_old == 0 || counter_reset_new == 0) begin
+        fail($sformatf("cfg_rst_n across counter writes: %0d runs kept the old word, %0d the written one; the runs must show both", counter_reset_old, counter_reset_new));
+      end
+      $display("cfg_rst_n across counter writes: %0d runs, %0d kept the old word, %0d the written one, MODE and STATUS unchanged", counter_reset_runs, counter_reset_old, counter_reset_new);
+    end else begin
+      $display("rst_n across counter writes: %0d runs, each acknowledged, both counters 0 after the reset", counter_reset_runs);
+    end
+    counter_reset_runs = 0;
+    counter_reset_old = 0;
+    counter_reset_new = 0;
+  endtask
+
   // main sequence
 
   initial begin
     string path;
+    string cases;
+    logic release_seen;
     string word;
     int core_length;
     int cfg_length;
@@ -1462,6 +1856,9 @@
     last_ack = 1'b0;
     zero_endings = 0;
     abandoned_accesses = 0;
+    counter_reset_runs = 0;
+    counter_reset_old = 0;
+    counter_reset_new = 0;
     rst_n = 1'b0;
     cfg_rst_n = 1'b0;
     bnd0_valid = 1'b0;
@@ -1515,11 +1912,27 @@
     core_reset_min = $rtoi(4.0 + 3.0 * cfg_period_ns / period_ns) + 1;
     cfg_reset_min = $rtoi(3.0 + 5.0 * period_ns / cfg_period_ns) + 1;
     $display("minimum reset lengths: rst_n %0d clk cycles, cfg_rst_n %0d cfg_clk cycles", core_reset_min, cfg_reset_min);
-    path = {"tests/cases/", test_name, ".txt"};
-    case_file = $fopen(path, "r");
+    // release 1.1: this bench lives in the ECO's patched tree, whose case
+    // files are build/eco1/src/tests/cases from the repository root (where
+    // sign-off runs the bench) and tests/cases from the patched tree itself;
+    // +cases=DIR names another folder. The release 1.0 files in the
+    // repository's tests/cases carry no 'release 1.1' record and are refused
+    release_seen = 1'b0;
+    if ($value$plusargs("cases=%s", cases)) begin
+      path = {cases, "/", test_name, ".txt"};
+      case_file = $fopen(path, "r");
+    end else begin
+      path = {"build/eco1/src/tests/cases/", test_name, ".txt"};
+      case_file = $fopen(path, "r");
+      if (case_file == 0) begin
+        path = {"tests/cases/", test_name, ".txt"};
+        case_file = $fopen(path, "r");
+      end
+    end
     if (case_file == 0) begin
       fail($sformatf("cannot open %s", path));
     end
+    $display("case file %s", path);
     $display("test %s: clk period %0.5f ns, cfg_clk period %0.3f ns", test_name, period_ns, cfg_period_ns);
 
     forever begin
@@ -1534,6 +1947,12 @@
         end
       end else if (word == "watchdog") begin
         watchdog_cycles = read_number();
+      end else if (word == "release") begin
+        word = read_word();
+        if (word != "1.1") begin
+          fail($sformatf("case file %s is for release %s, the bench for 1.1", path, word));
+        end
+        release_seen = 1'b1;
       end else if (word == "reset") begin
         core_length = int'(read_number());
         cfg_length = int'(read_number());
@@ -1555,12 +1974,25 @@
         cycles_test();
       end else if (word == "satclear") begin
         sat_clear_sweep();
+      end else if (word == "countwrite") begin
+        counter_write_test();
+      end else if (word == "macpair") begin
+        counter_mac_pair();
+      end else if (word == "macsweep") begin
+        counter_mac_sweep();
+      end else if (word == "cntreset") begin
+        counter_reset_access();
+      end else if (word == "cntresetcheck") begin
+        counter_reset_summary();
       end else if (word == "program") begin
         read_program();
         run_program();
       end else if (word == "figure") begin
         print_figure();
       end else if (word == "finish") begin
+        if (!release_seen) begin
+          fail($sformatf("case file %s has no 'release 1.1' record: it was not written by the release 1.1 generator", path));
+        end
         break;
       end else begin
         fail($sformatf("case file: unknown record '%s'", word));
diff -ruN a/tb/gen_vectors.py b/tb/gen_vectors.py
--- a/tb/gen_vectors.py	2026-12-23 16:30:12.231158667 +0000
+++ b/tb/gen_vectors.py	2026-12-23 16:49:16.227276930 +0000
@@ -17,7 +17,7 @@
 sys.path.insert(0, str(ROOT / "model"))
 
 import dsp_model as model  # noqa: E402
-from dsp_model import Bundle, Core, TimingHazard  # noqa: E402
+from dsp_model import Bundle, Core, Counters, TimingHazard  # noqa: E402
 
 COMMAND = "python3 tb/gen_vectors.py"
 CASES = ROOT / "tests" / "cases"
@@ -131,7 +131,9 @@
 class CaseFile:
     def __init__(self, name, watchdog):
         self.name = name
-        self.lines = [f"# generated by {COMMAND}; do not edit", f"nregs {NREGS} {BW}", f"watchdog {watchdog}"]
+        # release 1.1: the bench refuses case files without this record
+        self.lines = [f"# generated by {COMMAND}; do not edit", f"nregs {NREGS} {BW}", "release 1.1",
+                      f"watchdog {watchdog}"]
         self.programs = 0
 
     def add(self, line):
@@ -1134,7 +1136,7 @@
 
 
 def build_cfg(rng):
-    case = CaseFile("register_port", 800000)
+    case = CaseFile("register_port", 2000000)
     case.reset()
     case.add(case.access(0, ADDR_ID, 0, 0xD5C0_0000 + NREGS, 0xFFFF_FFFF))
     case.add(case.access(0, ADDR_MODE, 0, model.MODE_FRAC, 0x3))
@@ -1159,9 +1161,18 @@
         case.add(case.access(0, ADDR_STATUS, 0, 0, 0xFFFF_FFFF))
 
     # writes to read-only and unmapped addresses change nothing and set no
-    # ERR; unmapped reads give 0
-    for address in (ADDR_ID, ADDR_CYCLES, ADDR_MACS, ADDR_RF[0], ADDR_RF[1] + 5, 0x005, 0x7FF):
+    # ERR; unmapped reads give 0. Release 1.1: CYCLES and MACS take writes
+    # (interface document, section 8.7); they are loaded first, with CNT_EN
+    # clear, and must keep their words over the ignored writes
+    counters = Counters()
+    for address, word in ((ADDR_CYCLES, 0x1357_9BDF), (ADDR_MACS, 0x2468_ACE0)):
+        case.add(case.access(1, address, word, 0, 0xFFFF_FFFF))
+        counters.cycle(write=(address, word))
+    for address in (ADDR_ID, ADDR_RF[0], ADDR_RF[1] + 5, 0x005, 0x7FF):
         case.add(case.access(1, address, 0xFFFF_FFFF, 0, 0xFFFF_FFFF))
+        counters.cycle(write=(address, 0xFFFF_FFFF))
+    for address in (ADDR_CYCLES, ADDR_MACS):
+        case.add(case.access(0, address, 0, counters.read(address), 0xFFFF_FFFF))
     case.add(case.access(0, ADDR_STATUS, 0, 0, 0xFFFF_FFFF))
     case.add(case.access(0, ADDR_MODE, 0, model.MODE_FRAC, 0xFFFF_FFFF))
     case.add(case.access(0, ADDR_ID, 0, 0xD5C0_0000 + NREGS, 0xFFFF_FFFF))
@@ -1253,9 +1264,174 @@
                 accesses.append(case.access(0, ADDR_RF[cluster] + index, 0, value or 0, mask))
         program.holds.append((start, offset, accesses))
         emit_program(case, program)
+
+    build_counters(case)
     return case.write()
 
 
+# release 1.1: CYCLES and MACS written through the register port, stopping
+# at all ones (interface document, section 8.7). Only the register port is
+# used, so that the same checks run on the routed netlists. Expected values
+# come from the model's Counters, except where the bench must count the clk
+# cycles between two accesses (record countwrite with counting set)
+
+COUNTER_PATTERNS = (0xA5A5_5A5A, 0x5A5A_A5A5, 0xFFFF_FFF8, 0x0000_0007)
+WALKING_ONES = tuple(1 << bit for bit in range(32))
+
+# a seed of its own, so that the other case files stay as release 1.0 wrote them
+COUNTER_SEED = 20261224
+
+# products of one pair: an MPY in one cluster gives two, in both four; r0
+# holds REGION_BASE[0] after the prologue, so no product saturates
+MPY = model.mac(model.MAC_MPY, 0, 0, acc0=0, acc1=1)
+
+
+def encoded(bundle):
+    return f"{bundle.encode(RB):x}"
+
+
+def counter_read_backs(case, counters, address, words):
+    """Writes and reads back with CNT_EN clear: the word exactly."""
+    for word in words:
+        case.add(case.access(1, address, word, 0, 0xFFFF_FFFF))
+        counters.cycle(write=(address, word))
+        case.add(case.access(0, address, 0, counters.read(address), 0xFFFF_FFFF))
+
+
+def macs_after_pair(start, products, write=True, counters=None):
+    """MACS after a write of start (if write) and one pair's products."""
+    if counters is None:
+        counters = Counters()
+    if write:
+        counters.cycle(cnt_en=True, write=(model.ADDR_MACS, start))
+    counters.cycle(cnt_en=True, products=products)
+    for _ in range(4):
+        counters.cycle(cnt_en=True)
+    return counters.read(model.ADDR_MACS)
+
+
+def mac_timing_table(old, word, products, first, last):
+    """For products made in cycle d (first <= d <= last) against an access
+    performed in cycle 0, with MACS at old: what a read returns, and MACS
+    after a write of word."""
+    rows = []
+    for distance in range(first, last + 1):
+        reader = Counters()
+        writer = Counters()
+        reader.cycle(write=(model.ADDR_MACS, old))
+        writer.cycle(write=(model.ADDR_MACS, old))
+        seen = None
+        for cycle in range(first - 2, last + 3):
+            made = products if cycle == distance else 0
+            write = (model.ADDR_MACS, word) if cycle == 0 else None
+            if cycle == 0:
+                seen = reader.read(model.ADDR_MACS)
+            reader.cycle(cnt_en=True, products=made)
+            writer.cycle(cnt_en=True, products=made, write=write)
+        rows.append((seen, writer.read(model.ADDR_MACS)))
+    return rows
+
+
+def build_counters(case):
+    rng = random.Random(COUNTER_SEED)
+    case.reset()
+    # registers defined for the MPY pairs below
+    program = Program("counter_setup", (image_for(rng), image_for(rng)))
+    program.segment(mirror(prologue()))
+    emit_program(case, program)
+
+    # CNT_EN clear: each word read back exactly, running and frozen; all 32
+    # write data bits as walking ones, both counters while running, MACS
+    # while frozen
+    counters = Counters()
+    case.add("stallpin 0")
+    for address in (ADDR_CYCLES, ADDR_MACS):
+        counter_read_backs(case, counters, address, COUNTER_PATTERNS + WALKING_ONES)
+    case.add(case.access(0, ADDR_STATUS, 0, 0, STATUS_MASK))
+    case.add("stallpin 1")
+    counter_read_backs(case, counters, ADDR_CYCLES, COUNTER_PATTERNS)
+    counter_read_backs(case, counters, ADDR_MACS, COUNTER_PATTERNS + WALKING_ONES)
+    case.add(case.access(0, ADDR_STATUS, 0, STATUS_FROZEN, STATUS_MASK))
+
+    # CNT_EN set, frozen and running. countwrite ADDR WORD COUNTING WAIT
+    # READS GAP: a write and READS reads at a fixed clock phase; with
+    # COUNTING the bench expects the word plus the cycles counted between
+    # the two accesses, the write's own cycle not counted, stopping at all
+    # ones. MACS makes no products here and must read back exactly
+    case.add(case.access(1, ADDR_MODE, model.MODE_FRAC | model.MODE_CNT_EN, 0, 0xFFFF_FFFF))
+    for stall in (1, 0):
+        case.add(f"stallpin {stall}")
+        for address in (ADDR_CYCLES, ADDR_MACS):
+            for word in COUNTER_PATTERNS:
+                case.add(f"countwrite {address:x} {word:x} {int(address == ADDR_CYCLES)} 0 1 0")
+        case.add(case.access(0, ADDR_STATUS, 0, STATUS_FROZEN if stall else 0, STATUS_MASK))
+
+    # CYCLES stops at all ones and stays there: read after at least 40
+    # counted cycles and again 600 cycles later; then a write of 0 counts
+    # on from 0 (stopping is not a state)
+    stopped = Counters()
+    stopped.cycle(cnt_en=True, write=(ADDR_CYCLES, 0xFFFF_FFF0))
+    for _ in range(20):
+        stopped.cycle(cnt_en=True)
+    assert stopped.read(ADDR_CYCLES) == model.COUNTER_MAX
+    for word in (0xFFFF_FFF0, 0xFFFF_FFFE, 0xFFFF_FFFF, 0x0000_0000):
+        case.add(f"countwrite {ADDR_CYCLES:x} {word:x} 1 40 2 600")
+
+    # MACS from near all ones plus one pair's products, the sum on 33 bits.
+    # macpair WRITE WORD EXPECT B0 B1: while frozen the word is written and
+    # read back, then stall falls for one pair, then MACS is read frozen
+    case.add("stallpin 1")
+    pairs = {2: (MPY, nop()), 4: (MPY, MPY)}
+    running = Counters()
+    # the last five carry out of bits 2:0 without reaching all ones
+    for start, products in ((0xFFFF_FFFD, 4), (0xFFFF_FFFB, 4), (0xFFFF_FFFC, 4), (0xFFFF_FFFF, 4),
+                            (0xFFFF_FFFA, 4), (0xFFFF_FFF9, 4), (0xFFFF_FFFE, 2), (0xFFFF_FFFC, 2),
+                            (0xFFFF_FFF6, 4), (0xFFFF_FFF7, 2), (0xFFFF_FFEF, 4), (0x7FFF_FFFE, 4),
+                            (0x0000_0007, 4), (0xFFFF_FFFD, 4)):
+        expect = macs_after_pair(start, products, counters=running)
+        bundle0, bundle1 = pairs[products]
+        case.add(f"macpair 1 {start:x} {expect:x} {encoded(bundle0)} {encoded(bundle1)}")
+    # stopped: a pair without a write stays at all ones, then a write of 0
+    # counts on
+    expect = macs_after_pair(0, 4, write=False, counters=running)
+    case.add(f"macpair 0 0 {expect:x} {encoded(MPY)} {encoded(MPY)}")
+    expect = macs_after_pair(0, 4, counters=running)
+    case.add(f"macpair 1 0 {expect:x} {encoded(MPY)} {encoded(MPY)}")
+    # stopping sets no STATUS flag
+    case.add(case.access(0, ADDR_STATUS, 0, STATUS_FROZEN, STATUS_MASK))
+
+    # a write in the cycle in which MACS counts. macsweep FIRST LAST OLD WORD
+    # DMIN DMAX B0 B1, then per d from DMIN to DMAX the model's read and
+    # write outcomes for products made d cycles after the access's cycle.
+    # The bench sweeps the pair's offset from a phase-fixed request, once
+    # with a read and once with a write of WORD over OLD; the reads fix the
+    # offset of the access's cycle against the products, the writes are
+    # then checked against the table
+    case.add("stallpin 0")
+    first, last = -6, 6
+    for old, word in ((0x0000_1000, 0xA5A5_5A58), (0x0000_2000, 0xFFFF_FFFD)):
+        rows = mac_timing_table(old, word, 4, first, last)
+        table = " ".join(f"{seen:x} {after:x}" for seen, after in rows)
+        case.add(f"macsweep 0 40 {old:x} {word:x} {first} {last} {encoded(MPY)} {encoded(MPY)} {table}")
+    case.add(case.access(0, ADDR_STATUS, 0, 0, STATUS_MASK))
+
+    # rst_n (which 0, counting) and cfg_rst_n (which 1, CNT_EN clear) alone,
+    # starting in each clk cycle of a counter write, stall high. cntreset
+    # WHICH DELAY ADDR OLD WORD OTHER MODE. After rst_n both counters read 0
+    # and MODE 1; after cfg_rst_n the counter holds OLD or WORD, the other
+    # counter OTHER, MODE and STATUS unchanged. Which 2: cfg_rst_n falls with
+    # the request, which is held across it and never served: OLD
+    case.add("stallpin 1")
+    for which, mode in ((0, model.MODE_FRAC | model.MODE_CNT_EN), (1, model.MODE_FRAC)):
+        for address in (ADDR_CYCLES, ADDR_MACS):
+            for delay in range(ACCESS_CYCLES + 1):
+                case.add(f"cntreset {which} {delay} {address:x} 11111111 a5a55a5a 22222222 {mode:x}")
+            if which == 1:
+                case.add(f"cntreset 2 0 {address:x} 11111111 a5a55a5a 22222222 {mode:x}")
+        case.add(f"cntresetcheck {which}")
+    case.add("stallpin 0")
+
+
 # resets
 
 
