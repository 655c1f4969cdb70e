Release 1.1: configuration register 3 becomes issue control, and its bit 0
turns pairing off. make eco-src applies this patch to a copy of rtl/ in
build/eco/src. Reason: the specification's change after release 1.0
(specification, Release 1.1; interface, Pairing disabled).

--- a/rtl/mdp_config.v
+++ b/rtl/mdp_config.v
@@ -13,6 +13,7 @@
     input      [3:0]  extract_return,
     output reg [3:0]  context_enable,
     output reg [5:0]  clock_override,
+    output reg        pair_disable,
     output            counter_clear,
     output            return_valid,
     output reg [15:0] return_data,
@@ -43,6 +44,15 @@
 
 assign counter_clear = write & (config_register == 2'd2);
 
+// Issue control: bit 0 turns pairing off.
+always @(posedge clk) begin
+    if (rst) begin
+        pair_disable <= 1'b0;
+    end else if (write & (config_register == 2'd3)) begin
+        pair_disable <= config_write_data[0];
+    end
+end
+
 // Read value at issue
 reg [15:0] read_value;
 
@@ -51,7 +61,7 @@
         2'd0: read_value = {12'd0, context_enable};
         2'd1: read_value = {10'd0, clock_override};
         2'd2: read_value = stall_count;
-        default: read_value = 16'd0;
+        default: read_value = {15'd0, pair_disable};
     endcase
 end
 
--- a/rtl/mdp_issue.v
+++ b/rtl/mdp_issue.v
@@ -7,6 +7,7 @@
     input      [63:0] cmd_data,
     input      [3:0]  context_enable,
     input             counter_clear,
+    input             pair_disable,
     output reg [1:0]  n_credit,
     output reg [15:0] stall_count,
     output            config_issue,
@@ -90,7 +91,9 @@
 wire [3:0] pending_word = pending_base[3:0] + {1'b0, pending_word_offset};
 
 // PAIRING
-wire candidates = pending_valid & pending_two_vector & accepted & west_two_vector;
+// With pairing disabled no two groups are candidates, so none pair and none
+// conflict.
+wire candidates = pending_valid & pending_two_vector & accepted & west_two_vector & ~pair_disable;
 wire bases_differ = pending_base[4] ^ west_base[4];
 wire conflict = candidates & ~bases_differ;
 
--- a/rtl/mdp_slice.v
+++ b/rtl/mdp_slice.v
@@ -55,6 +55,7 @@
 wire [3:0]  context_enable;
 wire [5:0]  clock_override;
 wire        counter_clear;
+wire        pair_disable;
 wire [15:0] stall_count;
 wire        config_issue;
 wire [1:0]  config_target;
@@ -90,6 +91,7 @@
     .cmd_data                 (cmd_data),
     .context_enable           (context_enable),
     .counter_clear            (counter_clear),
+    .pair_disable             (pair_disable),
     .n_credit                 (n_credit),
     .stall_count              (stall_count),
     .config_issue             (config_issue),
@@ -138,6 +140,7 @@
     .extract_return    (extract_return),
     .context_enable    (context_enable),
     .clock_override    (clock_override),
+    .pair_disable      (pair_disable),
     .counter_clear     (counter_clear),
     .return_valid      (return_valid),
     .return_data       (return_data),
