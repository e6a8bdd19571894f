diff -ruN a/rtl/larkana_uoc.sv b/rtl/larkana_uoc.sv
--- a/rtl/larkana_uoc.sv
+++ b/rtl/larkana_uoc.sv
@@ -440,7 +440,8 @@
     .fill_entry   (fill_entry),
     .fill_data    (head_uops),
     .victim_owner (victim_owner_lo),
-    .scan_out     (scan_out_lo)
+    .scan_out     (scan_out_lo),
+    .scan_en      (scan_en)
   );
 
   uoc_way_group u_wg_hi (
@@ -461,7 +462,8 @@
     .fill_entry   (fill_entry),
     .fill_data    (head_uops),
     .victim_owner (victim_owner_hi_raw),
-    .scan_out     (scan_out_hi_raw)
+    .scan_out     (scan_out_hi_raw),
+    .scan_en      (scan_en)
   );
 
   // Clamps on everything that leaves the switched domain
@@ -487,13 +489,15 @@
     .sent_count   (sent_count),
     .rn_uop_valid (rn_uop_valid),
     .rn_uop       (rn_uop),
-    .rn_credit    (rn_credit)
+    .rn_credit    (rn_credit),
+    .scan_en      (scan_en)
   );
 
   // Configuration and counters
   uoc_axi_regs u_regs (
     .clk               (clk),
     .aclk              (aclk),
+    .scan_en           (scan_en),
     .rst_n             (rst_q_n),
     .rst_pin_n         (rst_n),
     .s_axi_aresetn     (s_axi_aresetn),
diff -ruN a/rtl/uoc_axi_regs.sv b/rtl/uoc_axi_regs.sv
--- a/rtl/uoc_axi_regs.sv
+++ b/rtl/uoc_axi_regs.sv
@@ -5,9 +5,13 @@
 // the registers at the first core edge after its address is held.
 // Either reset pin drops open transfers at the aclk edge that samples it low and keeps the ready outputs
 // low, but only the core reset clears the registers.
+// Each register that only the port writes (way disables, and each domain's allow mask and quota) takes its
+// clock through a clock gate of its own, enabled by its write or by the core reset. Scan enable opens every
+// gate.
 module uoc_axi_regs (
   input  logic             clk,
   input  logic             aclk,
+  input  logic             scan_en,
   input  logic             rst_n,
   input  logic             rst_pin_n,
   input  logic             s_axi_aresetn,
@@ -206,39 +210,83 @@
   assign write_quota = write_held & (write_word[9:4] == TABLE_QUOTA);
 
   // Configuration
+  // A gated register loads in every cycle that its gate is open: the reset value in reset, else the
+  // written byte lanes. Its gate opens on the reset or on a write to it with a strobe that it takes.
   logic [7:0] allow [16];
   logic [9:0] quota [16];
+  logic       way_disable_load;
+  logic       way_disable_clk;
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
+  assign way_disable_load = !rst_n || (write_way_disable && write_strobe[0]);
+
+  uoc_clock_gate u_way_disable_gate (
+    .clk         (clk),
+    .enable      (way_disable_load),
+    .test_enable (scan_en),
+    .gated_clk   (way_disable_clk)
+  );
+
+  always_ff @(posedge way_disable_clk) begin
+    if (!rst_n)
       way_disable <= 8'h00;
+    else
+      way_disable <= write_data[7:0];
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
       way_disable_flush <= 1'b0;
-    end else begin
-      if (write_way_disable && write_strobe[0])
-        way_disable <= write_data[7:0];
+    else
       way_disable_flush <= write_way_disable & write_strobe[0] & (write_data[7:0] != way_disable);
-    end
   end
 
-  always_ff @(posedge clk) begin
-    for (int d = 0; d < 16; d++) begin
+  for (genvar d = 0; d < 16; d++) begin : g_domain
+    logic       allow_load;
+    logic       allow_clk;
+    logic [7:0] allow_q;
+    logic       quota_load;
+    logic       quota_clk;
+    logic [9:0] quota_q;
+
+    assign allow_load = !rst_n || (write_allow && write_index == d[3:0] && write_strobe[0]);
+    assign quota_load = !rst_n || (write_quota && write_index == d[3:0] && |write_strobe[1:0]);
+
+    uoc_clock_gate u_allow_gate (
+      .clk         (clk),
+      .enable      (allow_load),
+      .test_enable (scan_en),
+      .gated_clk   (allow_clk)
+    );
+
+    uoc_clock_gate u_quota_gate (
+      .clk         (clk),
+      .enable      (quota_load),
+      .test_enable (scan_en),
+      .gated_clk   (quota_clk)
+    );
+
+    always_ff @(posedge allow_clk) begin
+      if (!rst_n)
+        allow_q <= 8'hFF;
+      else
+        allow_q <= write_data[7:0];
+    end
+
+    always_ff @(posedge quota_clk) begin
       if (!rst_n) begin
-        allow[d] <= 8'hFF;
-        quota[d] <= 10'd512;
+        quota_q <= 10'd512;
       end else begin
-        if (write_allow && write_index == d[3:0] && write_strobe[0])
-          allow[d] <= write_data[7:0];
-        if (write_quota && write_index == d[3:0] && write_strobe[0])
-          quota[d][7:0] <= write_data[7:0];
-        if (write_quota && write_index == d[3:0] && write_strobe[1])
-          quota[d][9:8] <= write_data[9:8];
+        if (write_strobe[0])
+          quota_q[7:0] <= write_data[7:0];
+        if (write_strobe[1])
+          quota_q[9:8] <= write_data[9:8];
       end
     end
-  end
 
-  for (genvar d = 0; d < 16; d++) begin : g_domain
-    assign dom_allow[8*d +: 8] = allow[d];
-    assign dom_quota[10*d +: 10] = quota[d];
+    assign allow[d] = allow_q;
+    assign quota[d] = quota_q;
+    assign dom_allow[8*d +: 8] = allow_q;
+    assign dom_quota[10*d +: 10] = quota_q;
   end
 
   // Counters
diff -ruN a/rtl/uoc_clock_gate.sv b/rtl/uoc_clock_gate.sv
--- a/rtl/uoc_clock_gate.sv
+++ b/rtl/uoc_clock_gate.sv
@@ -1,4 +1,5 @@
 // Integrated clock gate of the kit
+// An LVT gate like the cells around it; the layout flow sizes it for the branch that it drives.
 module uoc_clock_gate (
   input  logic clk,
   input  logic enable,
@@ -6,7 +7,7 @@
   output logic gated_clk
 );
 
-  ICGx1_ASAP7_75t_R u_icg (
+  ICGx1_ASAP7_75t_L u_icg (
     .CLK  (clk),
     .ENA  (enable),
     .SE   (test_enable),
diff -ruN a/rtl/uoc_op_queue.sv b/rtl/uoc_op_queue.sv
--- a/rtl/uoc_op_queue.sv
+++ b/rtl/uoc_op_queue.sv
@@ -5,6 +5,8 @@
 // (head + j) mod 8, and loaded into the output register, at most eight micro-ops and never more than the
 // rename credits in hand. A flush drops the edge register and every stored micro-op, while the output
 // register and the credits are left as they are.
+// Each entry (bank and row) takes its clock through a clock gate of its own, enabled in exactly the cycle
+// that writes it, so that an entry takes the clock only when it loads. Scan enable opens every gate.
 module uoc_op_queue #(
   parameter int QUEUE_DEPTH = 128,
   parameter int RENAME_CREDITS = 48
@@ -18,7 +20,8 @@
   output logic [3:0]   sent_count,
   output logic [7:0]   rn_uop_valid,
   output logic [511:0] rn_uop,
-  input  logic [3:0]   rn_credit
+  input  logic [3:0]   rn_credit,
+  input  logic         scan_en
 );
 
   localparam int ROWS = QUEUE_DEPTH / 8;
@@ -94,6 +97,7 @@
 
   logic [63:0]             bank_entry [8][ROWS];
   logic [7:0]              write_mask;
+  logic [ROWS-1:0]         entry_write [8];
   logic [511:0]            write_uops;
   logic [ROWS-1:0]         write_row [8];
   logic [ROWS-1:0]         read_row [8];
@@ -128,13 +132,28 @@
     assign write_row[bank] = tail_wrap[bank] ? tail_row_next : tail_row;
   end
 
-  always_ff @(posedge clk) begin
-    for (int bank = 0; bank < 8; bank++) begin
-      for (int row = 0; row < ROWS; row++) begin
-        if (write_mask[bank] && write_row[bank][row]) begin
-          bank_entry[bank][row] <= write_uops[64*bank +: 64];
-        end
+  // An entry's gate opens in the cycle that writes it; the entry has no reset or clear, so nothing else
+  // opens it. The gate's enable comes from the edge count and the tail registers through the rotation of
+  // the write mask and the row select.
+  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
+    for (genvar row = 0; row < ROWS; row++) begin : g_row
+      logic        entry_clk;
+      logic [63:0] entry;
+
+      assign entry_write[bank][row] = write_mask[bank] & write_row[bank][row];
+
+      uoc_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (entry_write[bank][row]),
+        .test_enable (scan_en),
+        .gated_clk   (entry_clk)
+      );
+
+      always_ff @(posedge entry_clk) begin
+        entry <= write_uops[64*bank +: 64];
       end
+
+      assign bank_entry[bank][row] = entry;
     end
   end
 
diff -ruN a/rtl/uoc_way_group.sv b/rtl/uoc_way_group.sv
--- a/rtl/uoc_way_group.sv
+++ b/rtl/uoc_way_group.sv
@@ -26,7 +26,8 @@
   input  logic [511:0] fill_data,
   output logic [3:0]   victim_owner,
 
-  output logic [1:0]   scan_out
+  output logic [1:0]   scan_out,
+  input  logic         scan_en
 );
 
   // Tag entry {count, entry, priv, dom, ctx, vtag}
@@ -112,15 +113,43 @@
   end
 
   // The tag word read for a fill stays on the macro output until the write, because no other read is
-  // issued in between. The write data are loaded in every cycle and used only after a fill_write.
-  always_ff @(posedge clk) begin
-    for (int w = 0; w < 4; w++) begin
-      tag_wdata_q[w] <= fill_way[w] ? fill_entry : tag_entry[w];
+  // issued in between. The write data are used only after a fill_write, so they load only with it: each
+  // 64-bit word of them takes its clock through a gate of its own, enabled by fill_write. The staging has
+  // no reset, so nothing else opens the gates but scan enable.
+  for (genvar w = 0; w < 4; w++) begin : g_tag_stage
+    logic        stage_clk;
+    logic [63:0] stage;
+
+    uoc_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (fill_write),
+      .test_enable (scan_en),
+      .gated_clk   (stage_clk)
+    );
+
+    always_ff @(posedge stage_clk) begin
+      stage <= fill_way[w] ? fill_entry : tag_entry[w];
     end
+
+    assign tag_wdata_q[w] = stage;
   end
 
-  always_ff @(posedge clk) begin
-    data_wdata_q <= fill_data;
+  for (genvar word = 0; word < 8; word++) begin : g_data_stage
+    logic        stage_clk;
+    logic [63:0] stage;
+
+    uoc_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (fill_write),
+      .test_enable (scan_en),
+      .gated_clk   (stage_clk)
+    );
+
+    always_ff @(posedge stage_clk) begin
+      stage <= fill_data[64*word +: 64];
+    end
+
+    assign data_wdata_q[64*word +: 64] = stage;
   end
 
   assign tag_write = |write_way_q;
