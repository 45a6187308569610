diff --git a/rtl/kenora_core.sv b/rtl/kenora_core.sv
index 3932194..0474c19 100644
--- a/rtl/kenora_core.sv
+++ b/rtl/kenora_core.sv
@@ -308,6 +308,7 @@ module kenora_core #(
   logic [7:0]  up_a_address;
   logic [31:0] up_a_data_in;
   logic [31:0] up_a_data_out;
+  logic        port_a_hold;  // from the memory BIST section
 
   slot_line_port u_line_port (
     .clk              (line_clk),
@@ -332,6 +333,7 @@ module kenora_core #(
     .a_index_gray     (a_index_gray),
     .write_index_gray (write_index_gray),
     .core_in_reset    (core_in_reset_line),
+    .bist_hold        (port_a_hold),
     .dn_enable        (dn_a_enable),
     .dn_write         (dn_a_write),
     .dn_read          (dn_a_read),
@@ -423,8 +425,31 @@ module kenora_core #(
   logic                       line_bist_value;
   logic [1:0]                 line_bist_mismatch;
   logic                       bist_done_core_line;
+  logic                       port_a_idle;
+  logic                       port_a_idle_core;
+
+  // The line port's last functional access is performed on the edge after bist_en_line rises, however late
+  // that edge comes, so the core side starts only once this flag, set on that edge, has crossed to core_clk.
+  // The flag also stretches the hold by one edge. The core sees a low pulse of bist_en_line a line edge later
+  // through it, and without the stretch the line port would release port A while the core run still stops.
+  always_ff @(posedge line_clk or negedge line_por_n) begin
+    if (!line_por_n) begin
+      port_a_idle <= 1'b0;
+    end else begin
+      port_a_idle <= bist_en_line;
+    end
+  end
+
+  assign port_a_hold = bist_en_line | port_a_idle;
+
+  synchronizer u_bist_hold_sync (
+    .clk   (core_clk),
+    .rst_n (core_por_n),
+    .d     (port_a_idle),
+    .q     (port_a_idle_core)
+  );
 
-  assign core_bist_start = bist_en_core;
+  assign core_bist_start = bist_en_core & port_a_idle_core;
 
   mbist_controller #(
     .PORTS (CORE_BIST_PORTS)
diff --git a/rtl/slot_line_port.sv b/rtl/slot_line_port.sv
index da2be82..d57da69 100644
--- a/rtl/slot_line_port.sv
+++ b/rtl/slot_line_port.sv
@@ -22,6 +22,7 @@ module slot_line_port (
   output logic [2:0]  a_index_gray,
   input  logic [2:0]  write_index_gray,
   input  logic        core_in_reset,
+  input  logic        bist_hold,       // bist_en on the line clock, one edge longer
   output logic        dn_enable,
   output logic        dn_write,
   output logic        dn_read,
@@ -83,7 +84,8 @@ module slot_line_port (
   assign write_index[0] = write_gray_sync[2] ^ write_gray_sync[1] ^ write_gray_sync[0];
 
   // VALID FLAGS
-  // Flag s is set when the write index steps from s to s + 1, and all flags clear while the core is in reset.
+  // Flag s is set when the write index steps from s to s + 1. All flags clear while the core is in reset, and
+  // during BIST, which leaves its own pattern in every row.
   logic [7:0] row_valid;
 
   always_ff @(posedge clk or negedge por_n) begin
@@ -92,7 +94,7 @@ module slot_line_port (
       row_valid <= '0;
     end else begin
       write_index_seen <= write_index;
-      if (core_in_reset) begin
+      if (core_in_reset || bist_hold) begin
         row_valid <= '0;
       end else if (write_index == write_index_seen + 3'd1) begin
         row_valid[write_index_seen] <= 1'b1;
@@ -101,7 +103,8 @@ module slot_line_port (
   end
 
   // DOWNSTREAM PIN REGISTERS
-  // The framers never write and read one direction in the same cycle.
+  // The framers never write and read one direction in the same cycle. During BIST only the enable is held low,
+  // so the macro does nothing, and a held read still runs through the valid pipeline and returns zero.
   logic        dn_row_valid;
   logic        dn_word_valid;
 
@@ -116,7 +119,7 @@ module slot_line_port (
       dn_word_valid <= 1'b0;
       dn_ins_word <= '0;
     end else begin
-      dn_enable <= dn_ext_write || dn_ins_read;
+      dn_enable <= (dn_ext_write || dn_ins_read) && !bist_hold;
       dn_write <= dn_ext_write;
       dn_read <= dn_ins_read;
       if (dn_ext_write) begin
@@ -124,7 +127,7 @@ module slot_line_port (
         dn_data_in <= dn_ext_word;
       end else if (dn_ins_read) begin
         dn_address <= dn_ins_address;
-        dn_row_valid <= row_valid[dn_ins_address[7:5]];
+        dn_row_valid <= row_valid[dn_ins_address[7:5]] && !bist_hold;
       end
       if (dn_read) begin
         dn_word_valid <= dn_row_valid;
@@ -148,7 +151,7 @@ module slot_line_port (
       up_word_valid <= 1'b0;
       up_ins_word <= '0;
     end else begin
-      up_enable <= up_ext_write || up_ins_read;
+      up_enable <= (up_ext_write || up_ins_read) && !bist_hold;
       up_write <= up_ext_write;
       up_read <= up_ins_read;
       if (up_ext_write) begin
@@ -156,7 +159,7 @@ module slot_line_port (
         up_data_in <= up_ext_word;
       end else if (up_ins_read) begin
         up_address <= up_ins_address;
-        up_row_valid <= row_valid[up_ins_address[7:5]];
+        up_row_valid <= row_valid[up_ins_address[7:5]] && !bist_hold;
       end
       if (up_read) begin
         up_word_valid <= up_row_valid;
