diff -ruN a/tb/essexite_iq_tb.sv b/tb/essexite_iq_tb.sv
--- a/tb/essexite_iq_tb.sv
+++ b/tb/essexite_iq_tb.sv
@@ -3,7 +3,7 @@
 module essexite_iq_tb;
 
   localparam int MAX_UOPS = 131072;
-  localparam int MAX_CYCLES = 65536;
+  localparam int MAX_CYCLES = 262144;
   localparam int MAX_SCRIPT = 8192;
   localparam int MAX_PROGRAM = 8192;
   localparam int REGISTERS = 256;
@@ -288,6 +288,7 @@
   localparam int FLOOD = 1;
   localparam int STORM = 2;
   localparam int CHAIN = 3;
+  localparam int FP_BURST = 4;
   int special_generator;
   int gen_flood_slots;
   int storm_bank_zero_every;
@@ -373,6 +374,33 @@
   int reg_we_prev;
   int reg_access_longest;
 
+  // MODE as the core holds it in each cycle, -1 where a write may or may not have been made
+  int mode_now;
+  int mode_switch_at;
+  int mode_switch_value;
+  int mode_at [MAX_CYCLES];
+
+  // fp/simd issue limit and FPHOLD events, each cycle
+  int iss_fp_at [MAX_CYCLES];
+  int hold_sure_at [MAX_CYCLES];
+  int hold_maybe_at [MAX_CYCLES];
+  int fp_removed [$];
+  int fphold_clear_low;
+  int fphold_clear_high;
+  int stat_fp_held;
+  int stat_fp_pairs;
+
+  // core cycle of an access, from the reg_clk edge that takes its request
+  real clk_rise_ns;
+  int crossing_known;
+  int crossing_cycles;
+  int reg_taken_cycle;
+  int reg_taken_high;
+  int reg_core_low;
+  int reg_core_high;
+  int last_reg_reset;
+  int fphold_exact;
+
   function automatic int urand(int range);
     if (range <= 1) return 0;
     return int'($urandom % range);
@@ -463,6 +491,34 @@
     return c <= contended_until;
   endfunction
 
+  // MODE bit 3 in cycle c: 0, 1, or 2 when not known
+  function automatic int fp_limit_at(int c);
+    if (c < 0 || mode_at[c] < 0) return 2;
+    return (mode_at[c] >> 3) & 1;
+  endfunction
+
+  function automatic int frozen_at(int c);
+    if (c < 0 || mode_at[c] < 0) return 2;
+    return (mode_at[c] >> 2) & 1;
+  endfunction
+
+  // issue limit exception: port 3 grants nothing in the cycle after it issued while bit 3 was set
+  function automatic bit fp_limit_idles(int t);
+    return iss_fp_at[t-1] && fp_limit_at(t-2) != 0;
+  endfunction
+
+  // an FP/SIMD uop that may request port 3 in cycle c
+  function automatic bit fp_request_possible(int id, int c);
+    int q;
+    if (uop_cycle[id] + 3 > c) return 0;
+    for (int s = 0; s < 2; s++) begin
+      if (!uop_src_valid[id][s]) continue;
+      q = uop_producer[id][s];
+      if (q >= 0 && (uop_ready[q] < 0 || uop_ready[q] > c + 1)) return 0;
+    end
+    return 1;
+  endfunction
+
   // an older uop whose sources were surely ready by the latency rules and bounds
   function automatic bit surely_pickable(int id, int t, bit holdback = 1);
     int q;
@@ -470,7 +526,8 @@
     if (t - last_flush < 32 || t - last_reset < 32) return 0;
 
     // hold-back exception: while a completion waits for a lane the ALU pickers skip single-cycle uops,
-    // so neither latency bound holds for them after lane contention
+    // so neither latency bound holds for them after lane contention. The FP/SIMD issue limit is the other
+    // exception, taken per cycle in check_idle, since it only idles port 3 for the cycle after an issue.
     if (holdback && uop_class[id] == ALU && uop_single[id] && holdback_possible(t - 1)) return 0;
     for (int s = 0; s < 2; s++) begin
       if (!uop_src_valid[id][s]) continue;
@@ -893,6 +950,8 @@
       finish_now();
     end
     credit_at[t] = int'(disp_credit);
+    track_mode(t);
+    iss_fp_at[t] = checks_on && !reset_low[t-1] && iss_valid[3] === 1'b1;
     if (checks_on) check_outputs(t);
     if (checks_on && !reset_low[t-1]) begin
       for (int p = 0; p < 4; p++) begin
@@ -902,7 +961,9 @@
         if (!iss_valid[p]) check_idle(t, p);
       end
       account_lanes(t);
+      check_fp_limit(t);
     end
+    account_fp_hold(t);
     free_registers();
     drive_reset(t);
     lane_total[(t+1) & 7] = 0;
@@ -938,6 +999,91 @@
     $finish;
   endtask
 
+  // the write made in cycle W sets MODE from W+1, and a core reset sampled in R gives 0x1 from R+1
+  task automatic track_mode(int t);
+    if (t >= mode_switch_at) begin
+      mode_now = mode_switch_value;
+      mode_switch_at = FOREVER;
+    end
+    if (reset_low[t-1]) begin
+      mode_now = reg_req === 1'b1 && reg_we === 1'b1 && reg_addr == 4'd0 ? -1 : 1;
+      mode_switch_at = FOREVER;
+      fphold_clear_low = t;
+      fphold_clear_high = t;
+    end
+    mode_at[t] = mode_now;
+  endtask
+
+  // port 3 issued in t-1 while bit 3 was set in t-2, so the pick of t-1 was masked
+  task automatic check_fp_limit(int t);
+    if (iss_fp_at[t] && iss_fp_at[t-1]) begin
+      if (fp_limit_at(t-2) == 1) begin
+        fail($sformatf("port 3 issued in cycles %0d and %0d while MODE bit 3 was set (MODE %h in cycle %0d)", t - 1, t,
+                       mode_at[t-2], t - 2));
+      end else if (fp_limit_at(t-2) == 0) begin
+        stat_fp_pairs++;
+      end
+    end
+  endtask
+
+  // FPHOLD event of cycle t: the limit masks port 3 while an FP/SIMD uop requests it. Entries removed by the
+  // flush seen in t still request, and an event is sure only where every request is known.
+  task automatic account_fp_hold(int t);
+    int sure;
+    int maybe;
+    int id;
+    hold_sure_at[t] = 0;
+    hold_maybe_at[t] = 0;
+    while (fp_removed.size() > 0 && uop_removed_at[fp_removed[0]] < t - 1) void'(fp_removed.pop_front());
+    if (!iss_fp_at[t] || fp_limit_at(t-1) == 0) return;
+    sure = 0;
+    maybe = 0;
+    foreach (pending[k]) begin
+      id = pending[k];
+      if (uop_class[id] != FP || uop_state[id] != PENDING) continue;
+      if (fp_request_possible(id, t)) maybe = 1;
+      if (uop_cycle[id] <= newest_issued_group && surely_pickable(id, t + 1)) sure = 1;
+      if (sure) break;
+    end
+    foreach (fp_removed[k]) begin
+      id = fp_removed[k];
+      if (uop_state[id] == REMOVED && uop_removed_at[id] == t - 1 && fp_request_possible(id, t)) maybe = 1;
+    end
+    hold_sure_at[t] = sure && fp_limit_at(t-1) == 1;
+    hold_maybe_at[t] = maybe || sure;
+    stat_fp_held += hold_sure_at[t];
+  endtask
+
+  // FPHOLD bounds for a read made in a core cycle from read_low to read_high. A read in R returns the events up
+  // to R-2, and a clearing write in W drops the events of W-1 and W. An event at the edge of a freeze may or may
+  // not be counted.
+  task automatic fphold_bounds(input int read_low, input int read_high, output int low, output int high);
+    low = 0;
+    high = 0;
+    for (int c = fphold_clear_low + 1; c <= read_high - 2; c++) begin
+      if (hold_sure_at[c] && c > fphold_clear_high && c <= read_low - 2 && frozen_at(c) == 0 && frozen_at(c+1) == 0) begin
+        low++;
+      end
+      if (hold_maybe_at[c] && !(frozen_at(c) == 1 && frozen_at(c+1) == 1)) high++;
+    end
+    if (low > 16'hffff) low = 16'hffff;
+    if (high > 16'hffff) high = 16'hffff;
+  endtask
+
+  task automatic fphold_check(logic [31:0] value, int exact);
+    int low;
+    int high;
+    fphold_bounds(reg_core_low, reg_core_high, low, high);
+    if (exact && reg_core_low == reg_core_high && low != high) begin
+      fail($sformatf("bench: FPHOLD expected from %0d to %0d, not exact (read in cycles %0d to %0d)", low, high,
+                     reg_core_low, reg_core_high));
+    end
+    if (value[31:16] != 0 || int'(value[15:0]) < low || int'(value[15:0]) > high) begin
+      fail($sformatf("FPHOLD read %h in cycle %0d, expected %0s%0d (cleared in cycle %0d)", value, reg_core_low,
+                     low == high ? "" : $sformatf("%0d to ", low), high, fphold_clear_high));
+    end
+  endtask
+
   task automatic check_outputs(int t);
     if ($isunknown(disp_credit) || $isunknown(iss_valid)) fail("X on disp_credit or iss_valid");
     if (reset_low[t-1]) begin
@@ -1100,11 +1246,13 @@
   // of the same or a later group on iss_* shows that the uop holds an entry
   task automatic check_idle(int t, int p);
     int id;
+    if (p == 3 && fp_limit_idles(t)) return;
     for (int k = 0; k < pending.size(); k++) begin
       id = pending[k];
       if (uop_cycle[id] > newest_issued_group) break;
       if (uop_state[id] == PENDING && expected_port(id) == p && surely_pickable(id, t)) begin
-        fail($sformatf("port %0d issued nothing while %s had been ready", p, describe(id)));
+        fail($sformatf("port %0d issued nothing while %s had been ready%s", p, describe(id),
+                       p == 3 ? ", and port 3 had not issued in the previous cycle with MODE bit 3 set" : ""));
         return;
       end
     end
@@ -1328,6 +1476,7 @@
           FLOOD: flood_uop(slot, made);
           STORM: storm_uop(slot, made);
           CHAIN: chain_uop(slot, made);
+          FP_BURST: fp_burst_uop(slot, made);
           default: random_uop(slot, made);
         endcase
         if (!made) break;
@@ -1409,6 +1558,7 @@
         uop_state[id] = REMOVED;
         uop_removed_at[id] = t;
         stat_removed++;
+        if (uop_class[id] == FP) fp_removed.push_back(id);
         for (int s = 0; s < 2; s++) begin
           if (uop_src_valid[id][s]) phys_readers[uop_src[id][s]]--;
         end
@@ -1465,6 +1615,7 @@
       end
     end
     if (!reg_rst_n && !reg_checks_on) reg_checks_on <= 1;
+    if (!reg_rst_n) last_reg_reset = cycle;
     reg_reset_low_prev <= !reg_rst_n;
     reg_ack_prev <= reg_ack;
     reg_req_prev <= reg_req;
@@ -1472,6 +1623,8 @@
     reg_rdata_prev <= reg_rdata;
   end
 
+  always @(posedge clk) clk_rise_ns = $realtime;
+
   // register port master, acting on the falling edge of reg_clk
   task automatic reg_access(input int we, input int address, input logic [31:0] data, output logic [31:0] result);
     int waited;
@@ -1489,6 +1642,7 @@
     reg_wdata = data;
     reg_req = 1'b1;
     reg_raise_cycle = cycle;
+    access_taken(we, address, data);
     waited = 0;
     do begin
       @(negedge reg_clk);
@@ -1498,10 +1652,12 @@
       if (reg_rst_n) fail($sformatf("no reg_ack for the access of address %0d", address));
       result = 'x;
       reg_req = 1'b0;
+      if (we && address == 0) mode_now = -1;
       return;
     end
     result = reg_rdata;
     reg_ack_seen_cycle = cycle;
+    access_done(we, address, data, result);
     @(negedge reg_clk);
     if (!we && reg_rdata !== result) fail("reg_rdata not held while reg_ack is high");
     reg_req = 1'b0;
@@ -1514,6 +1670,51 @@
     if (cycle - reg_raise_cycle > reg_access_longest) reg_access_longest = cycle - reg_raise_cycle;
   endtask
 
+  // The request is taken at the next rising edge of reg_clk. Once the crossing is known, the access is made a
+  // fixed number of core cycles after the first clk edge behind it, unless the two edges are too close to order
+  // or a reset lies in the way.
+  task automatic access_taken(input int we, input int address, input logic [31:0] data);
+    real phase;
+    int clear;
+    @(posedge reg_clk);
+    phase = $realtime - clk_rise_ns;
+    reg_taken_cycle = cycle;
+    reg_taken_high = phase < clk_high_ns;
+    clear = phase > 0.0005 && phase < period_ns - 0.0005 && (phase < clk_high_ns - 0.0005 || phase > clk_high_ns + 0.0005);
+    reg_core_low = reg_raise_cycle;
+    reg_core_high = FOREVER;
+    if (crossing_known && clear && reg_rst_n && rst_n && reset_command == 0 && last_reg_reset < reg_raise_cycle - 40 &&
+        cycle - last_reset > 4) begin
+      reg_core_low = cycle + 1 + reg_taken_high + crossing_cycles;
+      reg_core_high = reg_core_low;
+    end
+    if (we && address == 0) begin
+      if (reg_core_high < FOREVER) begin
+        mode_switch_at = reg_core_low + 1;
+        mode_switch_value = data & 15;
+      end else begin
+        mode_now = -1;
+      end
+    end
+  endtask
+
+  task automatic access_done(input int we, input int address, input logic [31:0] data, input logic [31:0] result);
+    int reset_between;
+    reset_between = last_reset >= reg_raise_cycle - 1;
+    if (reg_core_high == FOREVER) reg_core_high = cycle;
+    if (reset_between) begin
+      reg_core_low = reg_raise_cycle;
+      reg_core_high = cycle;
+    end
+    if (we && address == 0 && reg_core_low != reg_core_high) mode_now = reset_between ? -1 : data & 15;
+    if (!we && address == 0 && mode_now < 0 && !reset_between) mode_now = result & 15;
+    if (we && address == 4) begin
+      fphold_clear_low = reset_between ? fphold_clear_low : reg_core_low;
+      fphold_clear_high = reset_between ? FOREVER : reg_core_high;
+    end
+    if (!we && address == 4 && !reset_between) fphold_check(result, fphold_exact);
+  endtask
+
   task automatic reg_read_check(int address, logic [31:0] expected, logic [31:0] mask);
     logic [31:0] value;
     reg_access(0, address, 32'h0, value);
@@ -1534,7 +1735,7 @@
     end
     steer_unsure = 1;
     reg_write(0, value);
-    mode_value = value & 7;
+    mode_value = value & 15;
     steer_mode = (value >> 1) & 1;
     if (!steer_mode) allocate_epoch(0, 0);
     @(posedge clk);
@@ -1803,6 +2004,22 @@
     if (value == 0) fail("bench: no source took a CAM entry");
   endtask
 
+  // the cases sit beside tb/, which need not be below the working folder
+  function automatic string case_path(string name);
+    string here;
+    string path;
+    int cut;
+    int fd;
+    here = `__FILE__;
+    cut = -1;
+    for (int i = 0; i < here.len(); i++) if (here[i] == "/") cut = i;
+    path = cut < 0 ? {"../tests/cases/", name} : {here.substr(0, cut), "/../tests/cases/", name};
+    fd = $fopen(path, "r");
+    if (fd == 0) return {"tests/cases/", name};
+    $fclose(fd);
+    return path;
+  endfunction
+
   task automatic test_program(string path);
     int count;
     int kind;
@@ -1897,7 +2114,7 @@
     int tag;
     int start;
     int back;
-    test_program("tests/cases/flush.hex");
+    test_program(case_path("flush.hex"));
     drain(400);
     profile_default();
     gen_wait = 60;
@@ -2337,6 +2554,7 @@
     cam_late_free();
     mode_write(32'h1);
     stale_append_rounds();
+    stale_append_pending_rounds();
   endtask
 
   // the first cycle of a relink pause classifies the records with the read made for the group behind, whose
@@ -2386,6 +2604,78 @@
     if (rounds < 8) fail($sformatf("bench: only %0d of 8 relink pauses started in their cycle", rounds));
   endtask
 
+  // The same pause with the load's tag refused a lane. Two single-cycle uops and two ALU tags take the four
+  // lanes in the tag's cycle, and an FP tag of bank 1 is refused with it, so the load's register of bank 2 is
+  // preselected in the second slot unless the turning bank pointer puts bank 2 first. A round in each phase
+  // of the pointer serves the register from the second slot in the cycle that holds the stale appends.
+  task automatic stale_append_pending(input int offset, input int phase, output int aligned);
+    int load;
+    int other;
+    int alu [2];
+    int fp;
+    int first;
+    int single [2];
+    int paused;
+    int behind;
+    int start;
+    int due;
+    aligned = 0;
+    load = script_add(LS, 0, ALLOCATE, 2, NONE, 0, NONE, 0, 400, 1);
+    other = script_add(LS, 0, ALLOCATE, 5, NONE, 0, NONE, 0, 120, 0);
+    alu[0] = script_add(ALU, 0, ALLOCATE, 3, NONE, 0, NONE, 0, 400, 0);
+    alu[1] = script_add(ALU, 0, ALLOCATE, 4, NONE, 0, NONE, 0, 400, 0);
+    fp = script_add(FP, 0, ALLOCATE, 1, NONE, 0, NONE, 0, 400, 1);
+    first = script_count;
+    for (int i = 0; i < 13; i++) begin
+      void'(script_add(i % 3 == 0 ? ALU : (i % 3 == 1 ? LS : FP), 0, NONE, 0, SCRIPTED, load, NONE, 0, 1, i % 4 == 0));
+    end
+    wait_presented(first + 12, 200);
+    wait_issued(load, 100);
+    wait_issued(alu[0], 100);
+    wait_issued(alu[1], 100);
+    wait_issued(fp, 100);
+    wait_cycles(4);
+    start = cycle + 12;
+    while (start % 8 != phase) start++;
+    due = start + offset;
+
+    // the singles reach the lanes one cycle after the tags
+    single[0] = script_add(ALU, 1, ALLOCATE, 6, NONE, 0, NONE, 0, 1, 1);
+    single[1] = script_add(ALU, 1, ALLOCATE, 7, NONE, 0, NONE, 0, 1, 0);
+    script_at[single[0]] = due - 3;
+    paused = script_add(FP, 0, NONE, 0, SCRIPTED, load, NONE, 0, 1, 1);
+    script_at[paused] = start;
+    behind = script_add(LS, 0, NONE, 0, SCRIPTED, other, NONE, 0, 1, 1);
+    script_at[behind] = start + 1;
+    retime_tag(script_uop[load], due);
+    retime_tag(script_uop[alu[0]], due);
+    retime_tag(script_uop[alu[1]], due);
+    retime_tag(script_uop[fp], due);
+    wait_presented(behind, 100);
+    wait_tag(load, 100);
+    wait_cycles(12);
+    aligned = uop_cycle[script_uop[paused]] == start && uop_cycle[script_uop[behind]] == start + 1 &&
+              uop_issue[script_uop[single[0]]] == due + 1 && uop_issue[script_uop[single[1]]] == due + 1 &&
+              uop_tag_cycle[script_uop[alu[0]]] == due && uop_tag_cycle[script_uop[alu[1]]] == due &&
+              uop_tag_cycle[script_uop[fp]] == due && uop_tag_cycle[script_uop[load]] == due;
+    expect_issued_by(first, paused, due + 20, "readers of a pending load at a relink pause");
+    drain(400);
+  endtask
+
+  task automatic stale_append_pending_rounds();
+    int aligned;
+    int rounds;
+    rounds = 0;
+    for (int phase = 0; phase < 8; phase++) begin
+      for (int offset = 0; offset < 3; offset++) begin
+        stale_append_pending(offset, phase, aligned);
+        rounds += aligned;
+      end
+    end
+    $display("FIGURE stale_append_pending_rounds %0d", rounds);
+    if (rounds < 24) fail($sformatf("bench: only %0d of 24 pending-load pauses met their cycles", rounds));
+  endtask
+
   // with pointer wakeup disabled, single-cycle producers whose consumers are classified one, two and three
   // cycles after the pick, so that one consumer meets the lane in D1b and holds a CAM entry for a cycle. The
   // producers' registers are then kept out of use, and every entry must be free again: eight sources waiting
@@ -3215,7 +3505,7 @@
       end
       if (i % 2 == 0 && value !== 32'h1) fail($sformatf("MODE read %h after a core reset, expected 1", value));
       if (i % 2 == 1) reg_read_check(0, written, 32'hffffffff);
-      for (int a = 1; a <= 3; a++) reg_read_check(a, 32'h0, 32'hffffffff);
+      for (int a = 1; a <= 4; a++) reg_read_check(a, 32'h0, 32'hffffffff);
       wait_cycles(20);
     end
   endtask
@@ -3313,6 +3603,378 @@
     generate_on = 0;
   endtask
 
+  // ready FP/SIMD uops without registers, up to four a group
+  task automatic profile_fp_stream();
+    profile_default();
+    gen_full = 1;
+    gen_weight_alu = 0;
+    gen_weight_ls = 0;
+    gen_weight_fp = 100;
+    gen_no_sources = 100;
+    gen_dst_fp = 0;
+  endtask
+
+  // The access latency is learned once, from a write that sets bit 3 while port 3 issues in every cycle. The
+  // write is made in W, and port 3 first stays idle in W+3 after issuing in W+2.
+  task automatic fp_calibrate();
+    logic [31:0] value;
+    int idle;
+    int write;
+    drain(400);
+    profile_fp_stream();
+    generate_on = 1;
+    wait_cycles(20);
+    crossing_known = 0;
+    reg_access(1, 0, 32'h9, value);
+    idle = -1;
+    for (int c = reg_taken_cycle + 1; c <= reg_ack_seen_cycle + 3 && idle < 0; c++) begin
+      if (!iss_fp_at[c]) idle = c;
+    end
+    write = idle - 3;
+    if (idle < 0 || write < reg_taken_cycle || !iss_fp_at[idle-1] || !iss_fp_at[idle-2]) begin
+      fail($sformatf("bench: no held cycle found after the MODE write taken in cycle %0d (reg_ack in cycle %0d)",
+                     reg_taken_cycle, reg_ack_seen_cycle));
+    end else begin
+      crossing_cycles = write - (reg_taken_cycle + 1 + reg_taken_high);
+      crossing_known = 1;
+      $display("request crossing: taken in cycle %0d, write in cycle %0d, %0d cycles behind the first clk edge",
+               reg_taken_cycle, write, crossing_cycles);
+    end
+    mode_now = 9;
+    mode_value = 9;
+    generate_on = 0;
+    drain(400);
+  endtask
+
+  // a sure FPHOLD value, read again where the clock edges were too close to order
+  task automatic fphold_read_exact(output logic [31:0] value);
+    for (int i = 0; i < 4; i++) begin
+      fphold_exact = crossing_known && i < 3;
+      reg_access(0, 4, 32'h0, value);
+      fphold_exact = 0;
+      if (reg_core_low == reg_core_high) return;
+    end
+    fail("bench: FPHOLD read at an unknown cycle");
+  endtask
+
+  // A group of four ready FP/SIMD uops every eight cycles is issued at the limit's rate and never waits for
+  // entries, so every held cycle is known and three in four have a ready uop.
+  task automatic fp_burst_uop(input int slot, output int made);
+    int id;
+    made = 0;
+    if (cycle % 8 != 0) return;
+    create_uop(slot, FP, 0, 0, 0, 0, 0, 0, 0, 1, 0, -1, -1, -1, -1, -1, -1, id);
+    made = 1;
+  endtask
+
+  // four kinds of bursts under the limit: ready uops only, with uops whose other source waits on a load, with
+  // ready load/store and ALU uops only, and an older uop woken while the younger ones are held
+  task automatic fp_bursts(int rounds);
+    int load;
+    int i;
+    for (int round = 0; round < rounds; round++) begin
+      load = script_add(LS, 0, ALLOCATE, -1, NONE, 0, NONE, 0, 20 + round % 4, 1);
+      for (int k = 0; k < 2 + round % 3; k++) begin
+        i = script_add(FP, 0, NONE, 0, round % 4 == 3 && k == 0 ? SCRIPTED : NONE, load, NONE, 0, 1, k == 0);
+      end
+      if (round % 4 == 1) begin
+        void'(script_add(FP, 0, NONE, 0, READY, 0, SCRIPTED, load, 1, 1));
+        void'(script_add(FP, 0, NONE, 0, SCRIPTED, load, READY, 0, 1, 0));
+      end
+      if (round % 4 == 2) begin
+        for (int k = 0; k < 6; k++) void'(script_add(k % 2 ? LS : ALU, k == 0, NONE, 0, NONE, 0, NONE, 0, 1, k == 0));
+      end
+      drain(400);
+    end
+  endtask
+
+  task automatic test_fp_limit();
+    test_program(case_path("fp_limit.hex"));
+    drain(400);
+    fp_calibrate();
+    mode_write(32'h1);
+
+    // bit 3 set and cleared in mid-traffic, with flushes
+    profile_default();
+    gen_full = 1;
+    gen_weight_alu = 40;
+    gen_weight_ls = 20;
+    gen_weight_fp = 40;
+    gen_wait = 50;
+    gen_flush = 6;
+    generate_on = 1;
+    wait_cycles(200);
+    for (int i = 0; i < 10; i++) begin
+      mode_write(i % 4 == 2 ? 32'hb : 32'h9);
+      wait_cycles(urand_range(150, 300));
+      mode_write(i % 4 == 3 ? 32'h3 : 32'h1);
+      wait_cycles(urand_range(80, 160));
+    end
+    gen_flush = 0;
+    generate_on = 0;
+    drain(2000);
+    $display("FIGURE fp_limit_held_cycles %0d", stat_fp_held);
+    $display("FIGURE fp_back_to_back_with_limit_clear %0d", stat_fp_pairs);
+    if (stat_fp_held < 200 || stat_fp_pairs < 200) fail("bench: too few held cycles or back-to-back issues on port 3");
+
+    // the sustained workload with the limit set
+    profile_default();
+    gen_full = 1;
+    gen_balanced = 1;
+    gen_single = 90;
+    gen_wait = 42;
+    gen_window = 32;
+    gen_depth = 1;
+    gen_bank_mode = 0;
+    gen_alu_hi = 3;
+    gen_load_hi = 4;
+    gen_fp_hi = 4;
+    mode_write(32'h9);
+    generate_on = 1;
+    window_issued = 0;
+    window_port[3] = 0;
+    window_start = cycle + 200;
+    window_end = window_start + 2000;
+    wait (cycle >= window_end);
+    generate_on = 0;
+    $display("FIGURE fp_limit_issue_per_cycle %0.3f", real'(window_issued) / 2000.0);
+    $display("FIGURE fp_limit_port3_issue_per_cycle %0.3f", real'(window_port[3]) / 2000.0);
+    if (window_port[3] > 1001) fail($sformatf("port 3 issued %0d uops in 2000 cycles with MODE bit 3 set", window_port[3]));
+    drain(2000);
+    mode_write(32'h1);
+  endtask
+
+  // each reset alone in mid-traffic with bit 3 set, and an access in the first cycle after it
+  task automatic test_fp_reset();
+    logic [31:0] value;
+    int length;
+    int reset_end;
+    fp_calibrate();
+    profile_default();
+    gen_full = 1;
+    gen_weight_alu = 40;
+    gen_weight_ls = 20;
+    gen_weight_fp = 40;
+    gen_wait = 50;
+    generate_on = 1;
+
+    // core reset: the request is raised during the reset, so the access is made in U+1
+    for (int i = 0; i < 8; i++) begin
+      wait_cycles(urand_range(60, 160));
+      if (mode_now != 9) fail($sformatf("bench: MODE %0d before the core reset", mode_now));
+      length = 30 + urand(20);
+      @(posedge clk);
+      reset_command = 1;
+      fork
+        begin
+          wait_cycles(2 + i);
+          case (i % 3)
+            0: reg_access(0, 0, 32'h0, value);
+            1: reg_access(0, 4, 32'h0, value);
+            default: reg_access(1, 0, 32'h9, value);
+          endcase
+        end
+        begin
+          wait_cycles(length);
+          reset_command = 0;
+          reset_end = cycle;
+        end
+      join
+      if (reg_ack_seen_cycle <= reset_end) begin
+        fail($sformatf("reg_ack seen in cycle %0d, before the core reset ended in cycle %0d", reg_ack_seen_cycle,
+                       reset_end));
+      end
+      case (i % 3)
+        0: if (value !== 32'h1) fail($sformatf("MODE read %h in the first cycle after a core reset, expected 1", value));
+        1: if (value !== 32'h0) fail($sformatf("FPHOLD read %h in the first cycle after a core reset, expected 0", value));
+        default: mode_now = 9;
+      endcase
+      if (i % 3 != 2) begin
+        reg_read_check(0, 32'h1, 32'hffffffff);
+        mode_now = 1;
+        wait_cycles(urand_range(40, 80));
+        mode_write(32'h9);
+      end
+      reg_read_check(0, 32'h9, 32'hffffffff);
+    end
+
+    // register-port reset: the core keeps MODE and the limit. A cut write of 0x1 may or may not be made.
+    for (int i = 0; i < 12; i++) begin
+      wait_cycles(urand_range(40, 120));
+      length = 1 + i % 3;
+      @(negedge reg_clk);
+      if (i % 3 != 0) begin
+        reg_we = i % 3 == 2;
+        reg_addr = i % 3 == 2 ? 4'd0 : 4'd4;
+        reg_wdata = 32'h1;
+        reg_req = 1'b1;
+        if (i % 3 == 2) mode_now = -1;
+        repeat (i % 5) @(negedge reg_clk);
+      end
+      reg_rst_n = 1'b0;
+      reg_req = 1'b0;
+      repeat (length) @(negedge reg_clk);
+      reg_rst_n = 1'b1;
+      reg_access(0, 0, 32'h0, value);
+      if (value !== 32'h9 && !(i % 3 == 2 && value === 32'h1)) begin
+        fail($sformatf("MODE read %h in the first access after a register-port reset, expected 9%s", value,
+                       i % 3 == 2 ? " or 1" : ""));
+      end
+      mode_now = value & 15;
+      mode_value = mode_now;
+      reg_access(0, 4, 32'h0, value);
+      if (mode_now != 9) mode_write(32'h9);
+    end
+    generate_on = 0;
+    drain(2000);
+    $display("FIGURE fp_limit_held_cycles %0d", stat_fp_held);
+    mode_write(32'h1);
+  endtask
+
+  // Every entry in turn holds the only ready FP/SIMD uop of a held cycle. Two FP/SIMD uops wake on one tag and
+  // the older issues, so the younger is held. The younger takes the entry above the older one's, behind uops
+  // that wait on loads. Entry 0 is reached by a ready load/store uop that keeps it while the older uop is
+  // placed in entry 1.
+  task automatic fphold_entries();
+    logic [31:0] value;
+    int hold [$];
+    int wake;
+    int ahead;
+    int younger;
+    int behind;
+    int held;
+    reg_write(4, 32'h0);
+    held = stat_fp_held;
+    for (int e = 0; e < 32; e++) begin
+      // four readers a load, which keeps the uops that wait out of relink pauses
+      hold.delete();
+      for (int k = 0; k < (e + 2) / 4; k++) begin
+        hold.push_back(script_add(LS, 0, ALLOCATE, -1, NONE, 0, NONE, 0, 300, k == 0));
+      end
+      wake = script_add(LS, 0, ALLOCATE, -1, NONE, 0, NONE, 0, 300, hold.size() == 0);
+      wait_issued(wake, 100);
+      wait_cycles(4);
+      for (int k = 0; k < e - 1; k++) begin
+        void'(script_add(k % 2 ? LS : ALU, 0, NONE, 0, SCRIPTED, hold[k / 4], NONE, 0, 1, k == 0));
+      end
+      if (e == 0) begin
+        ahead = script_add(LS, 0, NONE, 0, NONE, 0, NONE, 0, 1, 1);
+        void'(script_add(FP, 0, NONE, 0, SCRIPTED, wake, NONE, 0, 1, 0));
+        younger = script_add(FP, 0, NONE, 0, SCRIPTED, wake, NONE, 0, 1, 1);
+        script_at[younger] = FOREVER;
+        behind = script_add(LS, 0, NONE, 0, NONE, 0, NONE, 0, 1, 0);
+        wait_issued(ahead, 100);
+        script_at[younger] = cycle + 3;
+      end else begin
+        void'(script_add(FP, 0, NONE, 0, SCRIPTED, wake, NONE, 0, 1, 1));
+        younger = script_add(FP, 0, NONE, 0, SCRIPTED, wake, NONE, 0, 1, 0);
+        behind = younger;
+      end
+      wait_presented(behind, 200);
+      retime_tag(script_uop[wake], cycle + 4);
+      foreach (hold[k]) retime_tag(script_uop[hold[k]], cycle + 10);
+      drain(400);
+    end
+    if (stat_fp_held - held != 32) begin
+      fail($sformatf("bench: %0d held cycles in the entry rounds, 32 expected", stat_fp_held - held));
+    end
+    fphold_read_exact(value);
+    if (value !== 32'd32) fail($sformatf("FPHOLD read %0d after one held cycle in each entry, expected 32", value));
+  endtask
+
+  // FPHOLD: exact counts, freeze, clearing writes beside events, and saturation
+  task automatic test_fphold();
+    logic [31:0] value;
+    fp_calibrate();
+    profile_default();
+    reg_write(4, 32'h0);
+    fp_bursts(12);
+    fphold_read_exact(value);
+    reg_read_check(4, 32'h0, 32'hffff0000);
+
+    // frozen, cleared while frozen, counting again
+    mode_write(32'hd);
+    reg_access(0, 4, 32'h0, value);
+    fp_bursts(4);
+    fphold_read_exact(value);
+    reg_read_check(4, value, 32'hffffffff);
+    reg_write(4, 32'h5a5a5a5a);
+    fphold_read_exact(value);
+    fp_bursts(2);
+    reg_read_check(4, 32'h0, 32'hffffffff);
+    mode_write(32'h9);
+    fp_bursts(4);
+    fphold_read_exact(value);
+    fphold_entries();
+    mode_write(32'h1);
+  endtask
+
+  // Saturation takes at least 131,070 cycles, since port 3 is held in one cycle of two at most. It runs alone,
+  // outside the runs that every netlist and mutant repeats.
+  task automatic test_fphold_saturation();
+    logic [31:0] value;
+    int saturated;
+    int start;
+    fp_calibrate();
+    profile_default();
+
+    // saturation, with the clearing writes away from events
+    reg_write(4, 32'h0);
+    profile_fp_stream();
+    special_generator = FP_BURST;
+    generate_on = 1;
+    start = cycle;
+    saturated = -1;
+    while (saturated < 0 && cycle - start < 190000) begin
+      wait_cycles(20000);
+      fphold_read_exact(value);
+      if (value == 32'hffff) saturated = cycle - start;
+    end
+    if (saturated < 0) fail($sformatf("FPHOLD read %h after %0d cycles", value, cycle - start));
+    wait_cycles(3000);
+    fphold_read_exact(value);
+    reg_read_check(4, 32'hffff, 32'hffffffff);
+    generate_on = 0;
+    special_generator = 0;
+    drain(1000);
+    reg_write(4, 32'h0);
+    fp_bursts(2);
+    fphold_read_exact(value);
+    $display("FIGURE fphold_saturated_after_cycles %0d", saturated);
+    mode_write(32'h1);
+  endtask
+
+  // clearing writes while port 3 holds, with an event in the cycle before the write or in its own cycle
+  task automatic test_fphold_clear();
+    logic [31:0] value;
+    int write;
+    int at_write [2];
+    fp_calibrate();
+    at_write[0] = 0;
+    at_write[1] = 0;
+    profile_fp_stream();
+    special_generator = FP_BURST;
+    generate_on = 1;
+    wait_cycles(40);
+    for (int i = 0; i < 16; i++) begin
+      wait_cycles(urand_range(20, 60));
+      reg_write(4, $urandom);
+      if (reg_core_low != reg_core_high) continue;
+      write = reg_core_low;
+      at_write[0] += hold_sure_at[write - 1];
+      at_write[1] += hold_sure_at[write];
+      wait_cycles(urand_range(0, 30));
+      fphold_read_exact(value);
+    end
+    $display("FIGURE fphold_clears_with_event_before %0d", at_write[0]);
+    $display("FIGURE fphold_clears_with_event_in_write_cycle %0d", at_write[1]);
+    if (at_write[0] < 3 || at_write[1] < 3) fail("bench: too few clearing writes beside an event");
+    generate_on = 0;
+    special_generator = 0;
+    drain(1000);
+    mode_write(32'h1);
+  endtask
+
 
   // run
   initial begin
@@ -3344,6 +4006,18 @@
     chain_sure_links = 0;
     reg_access_longest = 0;
     reg_ack_seen_cycle = 0;
+    mode_now = 1;
+    mode_switch_at = FOREVER;
+    mode_switch_value = 1;
+    fphold_clear_low = 0;
+    fphold_clear_high = 0;
+    stat_fp_held = 0;
+    stat_fp_pairs = 0;
+    crossing_known = 0;
+    crossing_cycles = 0;
+    last_reg_reset = -1000;
+    fphold_exact = 0;
+    clk_rise_ns = 0.0;
     reg_raise_cycle = 0;
     reg_reset_low_prev = 1;
     reg_ack_prev = 1'b0;
@@ -3393,6 +4067,10 @@
       reset_low[c] = 0;
       credit_zero_expected[c] = 0;
       holdback_at[c] = 0;
+      mode_at[c] = 1;
+      iss_fp_at[c] = 0;
+      hold_sure_at[c] = 0;
+      hold_maybe_at[c] = 0;
     end
     reset_low[0] = 1;
     if (!$value$plusargs("test=%s", test)) test = "workload";
@@ -3406,9 +4084,9 @@
     power_up();
     case (test)
       "workload": test_workload();
-      "latency": test_program("tests/cases/latency.hex");
-      "rows": test_program("tests/cases/rows.hex");
-      "regport": test_program("tests/cases/regport.hex");
+      "latency": test_program(case_path("latency.hex"));
+      "rows": test_program(case_path("rows.hex"));
+      "regport": test_program(case_path("regport.hex"));
       "flush": test_flush();
       "cam_full": test_cam_full();
       "skid": test_skid();
@@ -3417,6 +4095,22 @@
       "reset_core": test_reset_core();
       "reset_reg": test_reset_reg();
       "modes": test_modes();
+      "fp_limit": test_fp_limit();
+      "fp_reset": test_fp_reset();
+      "fphold": test_fphold();
+      "fphold_clear": test_fphold_clear();
+      "fphold_saturation": test_fphold_saturation();
+      // the bench is held to twelve runs, so these run several tests in turn
+      "resets": begin
+        test_reset_core();
+        test_reset_reg();
+        test_fp_reset();
+      end
+      "mode_limit": begin
+        test_modes();
+        test_fphold();
+        test_fphold_clear();
+      end
       default: fail($sformatf("unknown test %s", test));
     endcase
     drain(4000);
@@ -3425,8 +4119,8 @@
   end
 
   initial begin
-    #200000;
-    fail("watchdog: the run took more than 200 us");
+    #270000;
+    fail("watchdog: the run took more than 270 us");
     finish_now();
   end
 
