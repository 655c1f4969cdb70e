Release 1.1 model: configuration register 3 holds the pairing-disable bit, which stops pairing
and conflicts from the edge after its write and returns to 0 in reset. The known-answer test
gains register 3, held pairs and conflicts, and a reset at the second group's E5 under both values.

diff --git a/model/mdp_model_pkg.sv b/model/mdp_model_pkg.sv
index 5602413..2f1fc11 100644
--- a/model/mdp_model_pkg.sv
+++ b/model/mdp_model_pkg.sv
@@ -12,6 +12,7 @@ package mdp_model_pkg;
   localparam bit [1:0] REG_CONTEXT = 2'd0;
   localparam bit [1:0] REG_GATES   = 2'd1;
   localparam bit [1:0] REG_STALLS  = 2'd2;
+  localparam bit [1:0] REG_ISSUE   = 2'd3;
 
   localparam int RETURN_DELAY = 4;  // issue edge E2 to return at E6
 
@@ -94,6 +95,7 @@ package mdp_model_pkg;
     bit [3:0]   context_enable;
     bit [5:0]   gate_override;
     bit [15:0]  stall_count;
+    bit         pairing_disable;  // issue control bit 0
     bit [639:0] operands;
     bit         operands_known;
 
@@ -123,6 +125,8 @@ package mdp_model_pkg;
     int         command_count;
     int         pair_count;
     int         conflict_count;
+    int         held_pair_count;      // pairable with the bit at 0, issued apart
+    int         held_conflict_count;  // no conflict only because the bit is 1
 
     function new();
       power_up();
@@ -142,6 +146,7 @@ package mdp_model_pkg;
       context_enable = '0;
       gate_override = '0;
       stall_count = '0;
+      pairing_disable = 0;
       operands = '0;
       operands_known = 0;
       west = '{default: '0};
@@ -162,6 +167,8 @@ package mdp_model_pkg;
       command_count = 0;
       pair_count = 0;
       conflict_count = 0;
+      held_pair_count = 0;
+      held_conflict_count = 0;
     endfunction
 
     // FUNCTION IN STREAM ORDER
@@ -170,7 +177,7 @@ package mdp_model_pkg;
         REG_CONTEXT: return {12'b0, context_enable};
         REG_GATES:   return {10'b0, gate_override};
         REG_STALLS:  return stall_count;
-        default:     return '0;
+        REG_ISSUE:   return {15'b0, pairing_disable};
       endcase
     endfunction
 
@@ -179,7 +186,7 @@ package mdp_model_pkg;
         REG_CONTEXT: context_enable = data[3:0];
         REG_GATES:   gate_override = data[5:0];
         REG_STALLS:  stall_count = '0;
-        default:     ;
+        REG_ISSUE:   pairing_disable = data[0];
       endcase
     endfunction
 
@@ -285,13 +292,20 @@ package mdp_model_pkg;
     endfunction
 
     // PAIRING AND ISSUE
+    // The decision takes the bit as it stood before this edge, so a CONFIG that
+    // writes it here changes only the decisions from the next edge on.
     function void issue();
       command_t order[2];
       issued = 0;
       if (pending.valid) begin
         order[0] = pending;
         issued = 1;
-        if (west.valid && groups_pair(pending.word, west.word)) begin
+        if (pairing_disable) begin
+          if (west.valid && groups_pair(pending.word, west.word))
+            held_pair_count++;
+          if (west.valid && groups_conflict(pending.word, west.word))
+            held_conflict_count++;
+        end else if (west.valid && groups_pair(pending.word, west.word)) begin
           order[1] = west;
           issued = 2;
           west.valid = 0;
@@ -341,6 +355,7 @@ package mdp_model_pkg;
         context_enable = 4'b1111;
         gate_override = '0;
         stall_count = '0;
+        pairing_disable = 0;
         credit = '0;
         ext_valid = 0;
         in_reset = 1;
diff --git a/model/mdp_model_test.sv b/model/mdp_model_test.sv
index 4781803..3756556 100644
--- a/model/mdp_model_test.sv
+++ b/model/mdp_model_test.sv
@@ -143,6 +143,97 @@ module mdp_model_test;
     end
   endtask
 
+  // ISSUE CONTROL
+  task automatic check_issue_control();
+    mdp_slice_model model;
+    bit [1:0]       credits[6];
+    model = new();
+    repeat (9)
+      model.clock(0, 0, '0, 0, '0, 2'd2);
+    expect_equal("issue control after reset", 128'(model.pairing_disable), 0);
+
+    // broadcast, another target, own target; bits 15:1 ignored
+    model.clock(1, 1, 64'h0000_FFFE_0000_03C4, 0, '0, 2'd2);
+    model.clock(1, 1, 64'h0000_0001_0000_0394, 0, '0, 2'd2);
+    repeat (3)
+      model.clock(1, 0, '0, 0, '0, 2'd2);
+    expect_equal("issue control, broadcast 16'hFFFE and target 1", 128'(model.pairing_disable), 0);
+    model.clock(1, 1, 64'h0000_0003_0000_03A4, 0, '0, 2'd2);
+    model.clock(1, 1, 64'h0000_0000_0000_0324, 0, '0, 2'd2);
+    repeat (6)
+      model.clock(1, 0, '0, 0, '0, 2'd2);
+    expect_equal("issue control read valid", 128'(model.ext_valid), 1);
+    expect_equal("issue control read", model.ext_data, 128'h1);
+
+    // a pairable pair issues one group an edge
+    model.clock(1, 1, 64'h0000_0000_0000_5002, 0, '0, 2'd2);
+    model.clock(1, 1, 64'h0000_0000_0001_5002, 0, '0, 2'd2);
+    for (int k = 0; k < 4; k++) begin
+      model.clock(1, 0, '0, 0, '0, 2'd2);
+      credits[k] = model.credit;
+    end
+    expect_equal("credits of a held pair", {credits[0], credits[1], credits[2]}, 6'b01_01_00);
+    expect_equal("pairs with the bit at 1", 128'(model.pair_count), 0);
+    expect_equal("held pairs", 128'(model.held_pair_count), 1);
+
+    // no conflict while the bit is 1
+    repeat (3)
+      model.clock(1, 1, 64'h0000_0000_0000_5012, 0, '0, 2'd2);
+    repeat (4)
+      model.clock(1, 0, '0, 0, '0, 2'd2);
+    expect_equal("stall counter with the bit at 1", 128'(model.stall_count), 0);
+    expect_equal("held conflicts", 128'(model.held_conflict_count), 2);
+
+    // cleared, pairs and conflicts return
+    model.clock(1, 1, 64'h0000_0000_0000_03C4, 0, '0, 2'd2);
+    model.clock(1, 1, 64'h0000_0000_0000_5002, 0, '0, 2'd2);
+    model.clock(1, 1, 64'h0000_0000_0001_5002, 0, '0, 2'd2);
+    for (int k = 0; k < 6; k++) begin
+      model.clock(1, 0, '0, 0, '0, 2'd2);
+      credits[k] = model.credit;
+    end
+    expect_equal("credits of a pair after clearing", {credits[0], credits[1], credits[2]}, 6'b10_00_00);
+    repeat (3)
+      model.clock(1, 1, 64'h0000_0000_0000_5012, 0, '0, 2'd2);
+    repeat (4)
+      model.clock(1, 0, '0, 0, '0, 2'd2);
+    expect_equal("stall counter after clearing", 128'(model.stall_count), 2);
+
+    // reset returns the bit to 0
+    model.clock(1, 1, 64'h0000_0001_0000_03C4, 0, '0, 2'd2);
+    repeat (3)
+      model.clock(1, 0, '0, 0, '0, 2'd2);
+    expect_equal("issue control set again", 128'(model.pairing_disable), 1);
+    model.clock(0, 0, '0, 0, '0, 2'd2);
+    expect_equal("issue control at the edge that samples reset", 128'(model.pairing_disable), 1);
+    model.clock(0, 0, '0, 0, '0, 2'd2);
+    expect_equal("issue control in reset", 128'(model.pairing_disable), 0);
+  endtask
+
+  // Two pairable DOTs of ones into zeroed rows, with n_rst_n first sampled low at the second's E<low_edge>
+  task automatic check_reset_pair_edge(bit pairing_off, int low_edge, bit first_written, bit second_written);
+    mdp_slice_model model;
+    model = new();
+    repeat (9)
+      model.clock(0, 0, '0, 0, '0, 2'd0);
+    model.clock(1, 1, 64'h0000_0000_0000_5062, 0, '0, 2'd0);
+    model.clock(1, 1, {31'b0, pairing_off, 32'h0000_03C4}, 0, '0, 2'd0);
+    repeat (8)
+      model.clock(1, 0, '0, 0, '0, 2'd0);
+    model.clock(1, 1, 64'h0000_0000_0000_5021, 1, {80{8'h01}}, 2'd0);
+    model.clock(1, 1, 64'h0000_0000_0001_5021, 0, '0, 2'd0);
+    repeat (low_edge - 1)
+      model.clock(1, 0, '0, 0, '0, 2'd0);
+    repeat (8)
+      model.clock(0, 0, '0, 0, '0, 2'd0);
+    for (int q = 0; q < 4; q++) begin
+      bit written;
+      written = q % 2 == 0 ? first_written : second_written;
+      expect_equal($sformatf("row %0d of core 2, bit %0d, reset low at E%0d", 16 * q + 5, pairing_off, low_edge),
+                   model.row_value[128 + 16 * q + 5], written ? {4{32'd4}} : '0);
+    end
+  endtask
+
   initial begin
     for (int k = 0; k < 256; k++) begin
       row_cases[k] = 32'hFFFF_FFFF;
@@ -164,6 +255,11 @@ module mdp_model_test;
     check_reset_rows();
     check_reset_write_edge(5, 0);
     check_reset_write_edge(6, 1);
+    check_issue_control();
+    check_reset_pair_edge(0, 4, 0, 0);
+    check_reset_pair_edge(0, 5, 1, 1);
+    check_reset_pair_edge(1, 5, 1, 0);
+    check_reset_pair_edge(1, 6, 1, 1);
 
     if (cases < 150 || failures != 0) begin
       $display("MODEL FAIL: %0d of %0d checks failed", failures, cases);
