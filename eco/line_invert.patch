diff --git a/model/prx_channel_model.sv b/model/prx_channel_model.sv
index bae0f85..bcd5ed3 100644
--- a/model/prx_channel_model.sv
+++ b/model/prx_channel_model.sv
@@ -56,6 +56,7 @@ module prx_channel_model #(
   logic        ctrl_cdr_en;
   logic        ctrl_adapt_en;
   logic        ctrl_prbs_sel;
+  logic        ctrl_line_invert;
   logic [7:0]  thresh;
   logic [7:0]  slicer_level;
   logic [4:0]  kp_shift;
@@ -304,7 +305,7 @@ module prx_channel_model #(
     logic [31:0] value;
     value = '0;
     case (addr)
-      12'h000: value = {28'd0, ctrl_prbs_sel, ctrl_adapt_en, ctrl_cdr_en, ctrl_chan_en};
+      12'h000: value = {25'd0, ctrl_line_invert, 2'd0, ctrl_prbs_sel, ctrl_adapt_en, ctrl_cdr_en, ctrl_chan_en};
       12'h001: value = {16'd0, log_wp[7:0], 5'd0, mbist_en, log_frozen, locked};
       12'h002: value = {24'd0, thresh};
       12'h003: value = {24'd0, slicer_level};
@@ -632,6 +633,8 @@ module prx_channel_model #(
           default: r[2*k +: 2] = 2'b01;
         endcase
       end
+      if (ctrl_line_invert)
+        r = r ^ {LANES{2'b01}};
       nbits = s6_slip ? 38 : 36;
       state = prbs_state;
       for (int b = 0; b < nbits; b++) begin
@@ -1023,7 +1026,7 @@ module prx_channel_model #(
 
     // Control register writes
     if (ctrl_written) begin
-      if (ctrl_write[3] != ctrl_prbs_sel) begin
+      if (ctrl_write[3] != ctrl_prbs_sel || ctrl_write[6] != ctrl_line_invert) begin
         locked = 1'b0;
         run = 0;
         block_count = 0;
@@ -1033,6 +1036,7 @@ module prx_channel_model #(
       ctrl_cdr_en = ctrl_write[1];
       ctrl_adapt_en = ctrl_write[2];
       ctrl_prbs_sel = ctrl_write[3];
+      ctrl_line_invert = ctrl_write[6];
       if (ctrl_write[4]) begin
         log_wp = 0;
         log_frozen = 1'b0;
@@ -1076,6 +1080,7 @@ module prx_channel_model #(
       ctrl_cdr_en = 1'b1;
       ctrl_adapt_en = 1'b1;
       ctrl_prbs_sel = 1'b1;
+      ctrl_line_invert = 1'b0;
       thresh <= 8'd16;
       slicer_level <= 8'd32;
       kp_shift <= 5'd2;
diff --git a/rtl/prx_cfg_regs.sv b/rtl/prx_cfg_regs.sv
index 901a933..b630716 100644
--- a/rtl/prx_cfg_regs.sv
+++ b/rtl/prx_cfg_regs.sv
@@ -21,6 +21,7 @@ module prx_cfg_regs #(
   output logic             adapt_en,
   output logic             prbs_sel,
   output logic             prbs_change,
+  output logic             line_invert,
   output logic             log_clear,
   output logic             count_clear,
   output logic [7:0]       threshold,
@@ -105,7 +106,8 @@ module prx_cfg_regs #(
   assign is_log = addr_q[11:8] == 4'h8;
   assign memory_read = req_q & ~we_q & (is_history | is_log) & ~mbist_en;
 
-  assign prbs_change = write && addr_q == 12'h000 && wdata_q[3] != prbs_sel;
+  // A new line polarity restarts the checker as a new pattern does
+  assign prbs_change = write && addr_q == 12'h000 && (wdata_q[3] != prbs_sel || wdata_q[6] != line_invert);
   assign log_clear = write && addr_q == 12'h000 && wdata_q[4];
   assign count_clear = write && addr_q == 12'h000 && wdata_q[5];
   assign coef_write = write && addr_q[11:3] == 9'h002 && int'(addr_q[2:0]) < FFE_TAPS;
@@ -123,6 +125,7 @@ module prx_cfg_regs #(
       cdr_en <= 1'b1;
       adapt_en <= 1'b1;
       prbs_sel <= 1'b1;
+      line_invert <= 1'b0;
       threshold <= 8'd16;
       slicer_level <= 8'd32;
       kp_shift <= 5'd2;
@@ -142,6 +145,7 @@ module prx_cfg_regs #(
           cdr_en <= wdata_q[1];
           adapt_en <= wdata_q[2];
           prbs_sel <= wdata_q[3];
+          line_invert <= wdata_q[6];
         end
         12'h002: begin
           threshold <= wdata_q[7:0];
@@ -208,7 +212,7 @@ module prx_cfg_regs #(
   always_comb begin
     register_value = '0;
     case (addr_q)
-      12'h000: register_value[3:0] = {prbs_sel, adapt_en, cdr_en, chan_en};
+      12'h000: register_value[6:0] = {line_invert, 2'd0, prbs_sel, adapt_en, cdr_en, chan_en};
       12'h001: register_value[15:0] = {write_pointer, 5'd0, mbist_en, log_frozen, locked};
       12'h002: register_value[7:0] = threshold;
       12'h003: register_value[7:0] = slicer_level;
diff --git a/rtl/prx_channel.sv b/rtl/prx_channel.sv
index 47e725a..d5ff261 100644
--- a/rtl/prx_channel.sv
+++ b/rtl/prx_channel.sv
@@ -65,6 +65,7 @@ module prx_channel #(
   logic             adapt_en;
   logic             prbs_sel;
   logic             prbs_change;
+  logic             line_invert;
   logic             log_clear;
   logic             count_clear;
   logic [7:0]       threshold;
@@ -152,6 +153,7 @@ module prx_channel #(
     .chan_en(chan_en),
     .prbs_sel(prbs_sel),
     .prbs_change(prbs_change),
+    .line_invert(line_invert),
     .dec_valid(dec_valid),
     .dec_code(dec_code),
     .dec_time(dec_time),
@@ -318,6 +320,7 @@ module prx_channel #(
     .adapt_en(adapt_en),
     .prbs_sel(prbs_sel),
     .prbs_change(prbs_change),
+    .line_invert(line_invert),
     .log_clear(log_clear),
     .count_clear(count_clear),
     .threshold(threshold),
diff --git a/rtl/prx_prbs_checker.sv b/rtl/prx_prbs_checker.sv
index 3db78ce..d6abc1f 100644
--- a/rtl/prx_prbs_checker.sv
+++ b/rtl/prx_prbs_checker.sv
@@ -14,6 +14,7 @@ module prx_prbs_checker (
   input  logic        chan_en,
   input  logic        prbs_sel,
   input  logic        prbs_change,
+  input  logic        line_invert,
   input  logic        dec_valid,
   input  logic [35:0] dec_code,
   input  logic [9:0]  dec_time,
@@ -63,10 +64,11 @@ module prx_prbs_checker (
   logic        unchecked;
   logic        unlock_request;
 
-  // Gray decode, first bit of a symbol first
+  // Gray decode, first bit of a symbol first. An inverted line negates every decision, which
+  // inverts the first bit and keeps the second.
   always_comb begin
     for (int lane = 0; lane < 18; lane++) begin
-      received[2 * lane] = dec_code[2 * lane + 1];
+      received[2 * lane] = dec_code[2 * lane + 1] ^ line_invert;
       received[2 * lane + 1] = dec_code[2 * lane + 1] ^ dec_code[2 * lane];
     end
   end
@@ -92,7 +94,7 @@ module prx_prbs_checker (
   end
 
   assign difference = received ^ predicted;
-  assign all_zero = ~|dec_code;
+  assign all_zero = ~|received;
   assign clean = ~|difference;
   assign unchecked = dec_slip | dec_pre_slip;
   assign unlock_request = prbs_change | ~chan_en;
