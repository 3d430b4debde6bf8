diff -ruN a/rtl/essexite_iq.sv b/rtl/essexite_iq.sv
--- a/rtl/essexite_iq.sv
+++ b/rtl/essexite_iq.sv
@@ -58,6 +58,8 @@
   logic [3:0] ev_relink;
   logic [3:0] ev_cam;
   logic ev_stall;
+  logic mode_fp_limit;
+  logic ev_fp_hold;
 
   // flush
   logic flush1_valid;
@@ -279,6 +281,7 @@
     .w2_lane_valid     (w2_lane_valid),
     .w2_lane_reg       (w2_lane_reg),
     .hold_single       (hold_single),
+    .mode_fp_limit     (mode_fp_limit),
     .flush_kill        (flush_kill),
     .ent_free          (ent_free),
     .ent_valid         (ent_valid),
@@ -289,7 +292,8 @@
     .p_grant           (p_grant),
     .p_lane_valid      (p_lane_valid),
     .p_lane_reg        (p_lane_reg),
-    .p_lane_rob        (p_lane_rob)
+    .p_lane_rob        (p_lane_rob),
+    .ev_fp_hold        (ev_fp_hold)
   );
 
   iq_flush #(.ENTRIES(ENTRIES)) u_flush (
@@ -365,8 +369,10 @@
     .ev_relink  (ev_relink),
     .ev_cam     (ev_cam),
     .ev_stall   (ev_stall),
+    .ev_fp_hold (ev_fp_hold),
     .mode_ptr_en(mode_ptr_en),
-    .mode_steer (mode_steer)
+    .mode_steer (mode_steer),
+    .mode_fp_limit(mode_fp_limit)
   );
 
   assign scan_out = '0;
diff -ruN a/rtl/iq_entries.sv b/rtl/iq_entries.sv
--- a/rtl/iq_entries.sv
+++ b/rtl/iq_entries.sv
@@ -27,6 +27,7 @@
   input  logic [LANES-1:0]                       w2_lane_valid,
   input  logic [LANES-1:0][REG_W-1:0]            w2_lane_reg,
   input  logic                                   hold_single,
+  input  logic                                   mode_fp_limit,
   input  logic [ENTRIES-1:0]                     flush_kill,
 
   output logic [ENTRIES-1:0]                     ent_free,
@@ -39,7 +40,8 @@
   output logic [PORTS-1:0][ENTRIES-1:0]          p_grant,
   output logic [1:0]                             p_lane_valid,
   output logic [1:0][REG_W-1:0]                  p_lane_reg,
-  output logic [1:0][ROB_W-1:0]                  p_lane_rob
+  output logic [1:0][ROB_W-1:0]                  p_lane_rob,
+  output logic                                   ev_fp_hold
 );
 
   localparam int SIDE_W = 1 + FILL_W;
@@ -244,6 +246,7 @@
   logic [ENTRIES-1:0][ENTRIES-1:0] older;
   logic [PORTS-1:0][ENTRIES-1:0]   request;
   logic [PORTS-1:0][ENTRIES-1:0]   grant;
+  logic                            fp_hold;
 
   iq_age_matrix #(
     .ENTRIES     (ENTRIES)
@@ -261,6 +264,9 @@
         if ((2'(p) == PORT_ALU0) || (2'(p) == PORT_ALU1)) begin
           request[p][e] = request[p][e] & ~(hold_single & single[e]);
         end
+        if (2'(p) == PORT_FP) begin
+          request[p][e] = request[p][e] & ~fp_hold;
+        end
       end
     end
   end
@@ -277,6 +283,24 @@
 
   assign p_grant = grant;
 
+  // fp/simd issue limit: a port-3 grant that the flush does not kill is registered beside the picker, so that the
+  // mask reaches the requests through one gate and not from the register port core or the issue register
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fp_hold <= 1'b0;
+    end else begin
+      fp_hold <= mode_fp_limit & (|grant[PORT_FP]) & ~|(grant[PORT_FP] & flush_kill);
+    end
+  end
+
+  // held back while an fp/simd uop is ready
+  always_comb begin
+    ev_fp_hold = 1'b0;
+    for (int e = 0; e < ENTRIES; e++) begin
+      ev_fp_hold = ev_fp_hold | (fp_hold & on_port[e][PORT_FP] & ready[e][0] & ready[e][1]);
+    end
+  end
+
   // valid, one flop a port
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/iq_regport.sv b/rtl/iq_regport.sv
--- a/rtl/iq_regport.sv
+++ b/rtl/iq_regport.sv
@@ -16,8 +16,10 @@
   input  logic [3:0]  ev_relink,
   input  logic [3:0]  ev_cam,
   input  logic        ev_stall,
+  input  logic        ev_fp_hold,
   output logic        mode_ptr_en,
-  output logic        mode_steer
+  output logic        mode_steer,
+  output logic        mode_fp_limit
 );
 
   logic start;
@@ -26,7 +28,7 @@
   logic acknowledge;
   logic held_we;
   logic [3:0] held_addr;
-  logic [2:0] held_wdata;
+  logic [3:0] held_wdata;
   logic [15:0] read_data;
   logic ack_sync;
   logic core_request;
@@ -50,7 +52,7 @@
     if (start) begin
       held_we <= reg_we;
       held_addr <= reg_addr;
-      held_wdata <= reg_wdata[2:0];
+      held_wdata <= reg_wdata[3:0];
     end
   end
 
@@ -115,8 +117,10 @@
     .ev_relink  (ev_relink),
     .ev_cam     (ev_cam),
     .ev_stall   (ev_stall),
+    .ev_fp_hold (ev_fp_hold),
     .mode_ptr_en(mode_ptr_en),
-    .mode_steer (mode_steer)
+    .mode_steer (mode_steer),
+    .mode_fp_limit(mode_fp_limit)
   );
 
 endmodule
diff -ruN a/rtl/iq_regport_core.sv b/rtl/iq_regport_core.sv
--- a/rtl/iq_regport_core.sv
+++ b/rtl/iq_regport_core.sv
@@ -5,27 +5,31 @@
   input  logic        request,
   input  logic        held_we,
   input  logic [3:0]  held_addr,
-  input  logic [2:0]  held_wdata,
+  input  logic [3:0]  held_wdata,
   output logic        acknowledge,
   output logic [15:0] read_data,
   input  logic [3:0]  ev_relink,
   input  logic [3:0]  ev_cam,
   input  logic        ev_stall,
+  input  logic        ev_fp_hold,
   output logic        mode_ptr_en,
-  output logic        mode_steer
+  output logic        mode_steer,
+  output logic        mode_fp_limit
 );
 
   localparam logic [3:0] ADDR_MODE = 4'd0;
   localparam logic [3:0] ADDR_OVERFLOW = 4'd1;
   localparam logic [3:0] ADDR_CONFLICT = 4'd2;
   localparam logic [3:0] ADDR_STALL = 4'd3;
+  localparam logic [3:0] ADDR_FPHOLD = 4'd4;
 
   logic access;
   logic write;
-  logic [2:0] mode;
+  logic [3:0] mode;
   logic [15:0] overflow;
   logic [15:0] conflict;
   logic [15:0] stall;
+  logic [15:0] fphold;
   logic [15:0] selected;
 
   // access and acknowledge
@@ -44,10 +48,11 @@
   // read data, held until the next access
   always_comb begin
     case (held_addr)
-      ADDR_MODE: selected = {13'd0, mode};
+      ADDR_MODE: selected = {12'd0, mode};
       ADDR_OVERFLOW: selected = overflow;
       ADDR_CONFLICT: selected = conflict;
       ADDR_STALL: selected = stall;
+      ADDR_FPHOLD: selected = fphold;
       default: selected = '0;
     endcase
   end
@@ -61,7 +66,7 @@
   // mode register
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      mode <= 3'b001;
+      mode <= 4'b0001;
     end else if (write & (held_addr == ADDR_MODE)) begin
       mode <= held_wdata;
     end
@@ -69,6 +74,7 @@
 
   assign mode_ptr_en = mode[0];
   assign mode_steer = mode[1];
+  assign mode_fp_limit = mode[3];
 
   // counters
   iq_regport_counter #(.EVENT_W(4)) u_overflow (
@@ -101,4 +107,14 @@
     .count  (stall)
   );
 
+  iq_regport_counter #(.EVENT_W(1)) u_fphold (
+    .clk    (clk),
+    .rst_n  (rst_n),
+    .scan_en(scan_en),
+    .clear  (write & (held_addr == ADDR_FPHOLD)),
+    .freeze (mode[2]),
+    .events (ev_fp_hold),
+    .count  (fphold)
+  );
+
 endmodule
