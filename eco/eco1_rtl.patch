diff -ruN a/rtl/anc_ahb_slave.sv b/rtl/anc_ahb_slave.sv
--- a/rtl/anc_ahb_slave.sv
+++ b/rtl/anc_ahb_slave.sv
@@ -24,7 +24,8 @@
   input  logic        smp_in_reset
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h414E_4300 | 32'(NOTCHES);
+  // Revision 1 in [7:4]: CLIP_COUNT is present
+  localparam logic [31:0] ID_VALUE = 32'h414E_4310 | 32'(NOTCHES);
 
   logic accept;
   logic is_id;
@@ -38,7 +39,7 @@
   // Address phase decode
   assign accept = ahb_hsel & ahb_htrans_active & ahb_hready;
   assign is_id = ahb_haddr[11:2] == 10'd0;
-  assign is_register = ahb_haddr[11:5] == 7'd0 && ahb_haddr[4:2] <= 3'd4;
+  assign is_register = ahb_haddr[11:5] == 7'd0 && ahb_haddr[4:2] <= 3'd5;
   assign is_tile = ahb_haddr[11:9] == 3'b010;
   assign is_sram = ahb_haddr[11];
   assign bad = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00 || !(is_register || is_tile || is_sram);
diff -ruN a/rtl/anc_clip_count.sv b/rtl/anc_clip_count.sv
--- a/rtl/anc_clip_count.sv
+++ b/rtl/anc_clip_count.sv
@@ -0,0 +1,41 @@
+// Output clip counter. Counts the samples of valid error groups that sit at
+// full scale (0x7FF or 0x800), one cycle after err_q is loaded, and holds at
+// 0xFFFF. A read clears it: in the cycle that the read samples the count, the
+// count restarts from that cycle's own full-scale samples, so nothing is lost
+// between two reads.
+module anc_clip_count (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic [47:0] err_data,
+  input  logic        err_valid,
+  input  logic        clear,
+  output logic [15:0] count
+);
+
+  logic [3:0]  full_scale;
+  logic [2:0]  clips;
+  logic [15:0] base;
+  logic [16:0] total;
+
+  // Full-scale test per sample
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      full_scale[k] = err_data[12*k +: 12] == 12'h7ff || err_data[12*k +: 12] == 12'h800;
+    end
+  end
+
+  assign clips = err_valid ? 3'(full_scale[0]) + 3'(full_scale[1]) + 3'(full_scale[2]) + 3'(full_scale[3]) : 3'd0;
+  assign base = clear ? 16'd0 : count;
+  assign total = 17'(base) + 17'(clips);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      count <= '0;
+    end else if (total[16]) begin
+      count <= 16'hffff;
+    end else begin
+      count <= total[15:0];
+    end
+  end
+
+endmodule
diff -ruN a/rtl/anc_err_stage.sv b/rtl/anc_err_stage.sv
--- a/rtl/anc_err_stage.sv
+++ b/rtl/anc_err_stage.sv
@@ -9,7 +9,8 @@
   output logic [3:0]  err_sign,
   output logic        err_valid,
   output logic        smp_out_valid,
-  output logic [47:0] smp_out_data
+  output logic [47:0] smp_out_data,
+  output logic [47:0] err_data
 );
 
   logic [47:0] smp_in_q;
@@ -55,6 +56,7 @@
 
   assign err_sign = {err_q[47], err_q[35], err_q[23], err_q[11]};
   assign err_valid = err_valid_q;
+  assign err_data = err_q;
   assign smp_out_data = smp_out_q;
   assign smp_out_valid = smp_out_valid_q;
 
diff -ruN a/rtl/anc_smp_regs.sv b/rtl/anc_smp_regs.sv
--- a/rtl/anc_smp_regs.sv
+++ b/rtl/anc_smp_regs.sv
@@ -1,4 +1,4 @@
-// CTRL, CMD, STATUS and IRQ_EN in the clk_smp domain
+// CTRL, CMD, STATUS, IRQ_EN and CLIP_COUNT in the clk_smp domain
 module anc_smp_regs (
   input  logic        clk,
   input  logic        rst_n,
@@ -29,13 +29,16 @@
   input  logic        context_clear,
   input  logic [1:0]  context_cleared,
   output logic [3:0]  context_valid,
-  output logic        irq_level
+  output logic        irq_level,
+  input  logic [15:0] clip_count,
+  output logic        clip_clear
 );
 
   localparam logic [2:0] CTRL = 3'd1;
   localparam logic [2:0] CMD = 3'd2;
   localparam logic [2:0] STATUS = 3'd3;
   localparam logic [2:0] IRQ_EN = 3'd4;
+  localparam logic [2:0] CLIP_COUNT = 3'd5;
   localparam logic [2:0] STATE_ON = 3'd0;
   localparam logic [2:0] STATE_OFF = 3'd2;
 
@@ -55,6 +58,9 @@
   assign write_cmd = access_start & access_write & (access_address == CMD);
   assign write_status = access_start & access_write & (access_address == STATUS);
 
+  // A read of CLIP_COUNT samples the count and clears it in the same cycle
+  assign clip_clear = access_start & ~access_write & (access_address == CLIP_COUNT);
+
   // Command acceptance
   assign down_ok = access_wdata == 32'd1 && state == STATE_ON && !mbist_busy;
   assign up_ok = access_wdata == 32'd2 && state == STATE_OFF && !mbist_busy;
@@ -96,6 +102,7 @@
         CTRL: access_rdata <= {22'd0, lo_delay, 2'd0, context_select, 2'd0, sync_armed, hold};
         STATUS: access_rdata <= {12'd0, context_valid, 5'd0, mbist_fail, mbist_event, sequence_event, 3'd0, power_good, mbist_busy, state};
         IRQ_EN: access_rdata <= {22'd0, irq_enable, 8'd0};
+        CLIP_COUNT: access_rdata <= {16'd0, clip_count};
         default: access_rdata <= '0;
       endcase
     end
diff -ruN a/rtl/picrite_anc_body.svh b/rtl/picrite_anc_body.svh
--- a/rtl/picrite_anc_body.svh
+++ b/rtl/picrite_anc_body.svh
@@ -154,6 +154,8 @@
   logic       context_clear;
   logic [1:0] context_cleared;
   logic [3:0] context_valid;
+  logic [15:0] clip_count;
+  logic       clip_clear;
 
   anc_smp_regs u_regs (
     .clk(clk_smp),
@@ -185,7 +187,9 @@
     .context_clear(context_clear),
     .context_cleared(context_cleared),
     .context_valid(context_valid),
-    .irq_level(irq_level)
+    .irq_level(irq_level),
+    .clip_count(clip_count),
+    .clip_clear(clip_clear)
   );
 
   // Sample path
@@ -194,6 +198,7 @@
   logic         err_valid;
   logic [75:0]  est_sum;
   logic [511:0] est_clamped;
+  logic [47:0]  err_data;
 
   anc_err_stage u_err_stage (
     .clk(clk_smp),
@@ -205,7 +210,18 @@
     .err_sign(err_sign),
     .err_valid(err_valid),
     .smp_out_valid(smp_out_valid),
-    .smp_out_data(smp_out_data)
+    .smp_out_data(smp_out_data),
+    .err_data(err_data)
+  );
+
+  // Output clip count, on rst_smp_n alone
+  anc_clip_count u_clip_count (
+    .clk(clk_smp),
+    .rst_n(smp_rst_n),
+    .err_data(err_data),
+    .err_valid(err_valid),
+    .clear(clip_clear),
+    .count(clip_count)
   );
 
   anc_est_tree u_est_tree (
