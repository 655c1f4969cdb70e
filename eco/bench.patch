Release 1.1 testbench: the issue_control run writes and reads register 3, sets and clears the
pairing-disable bit around pairable pairs, conflicts and resets, and measures the issue rate of
pairable streams under both values. Every run checks that n_credit never shows 2 while the bit
is 1, and the config run clears the bit again after its write of 16'hFFFF. The reset run sends
two register reads with different values and samples n_rst_n low first at E3 to E7 of the
second, so that n_ext_data must hold its last return when the reset discards a read at its E6.

diff --git a/tb/mdp_slice_tb.sv b/tb/mdp_slice_tb.sv
index aaa6b61..8734c3b 100644
--- a/tb/mdp_slice_tb.sv
+++ b/tb/mdp_slice_tb.sv
@@ -93,6 +93,15 @@ module mdp_slice_tb;
   int                first_four_dot;
   int                last_four_dot;
   int                per_kcycle;      // four-vector groups per 1,000 cycles
+  int                disabled_edges;  // edges taken with pairing disabled
+  int                streak_groups;   // two-vector DOTs issued since any other command
+  int                streak_first;
+  int                streak_last;
+  bit                streak_pairing_off;
+  int                longest_groups [2];  // longest streak, by the pairing-disable bit
+  int                longest_first [2];
+  int                longest_last [2];
+  int                pair_rate [2];
 
   localparam int HISTORY = 24;
   string             history [HISTORY];
@@ -130,6 +139,33 @@ module mdp_slice_tb;
     $finish;
   endtask
 
+  // The longest stream of two-vector DOTs issued under one value of the
+  // pairing-disable bit, for the issue rate. Any other command or a reset ends a stream.
+  function automatic void record_pair_streak(bit pairing_off);
+    if (!n_rst_n)
+      streak_groups = 0;
+    for (int k = 0; k < model.issued; k++) begin
+      bit [63:0] word;
+      word = model.issued_word[k];
+      if (word[2:0] == OP_DOT && !word[6]) begin
+        if (streak_groups == 0 || streak_pairing_off != pairing_off) begin
+          streak_groups = 0;
+          streak_first = cycle;
+          streak_pairing_off = pairing_off;
+        end
+        streak_groups++;
+        streak_last = cycle;
+        if (streak_groups > longest_groups[pairing_off]) begin
+          longest_groups[pairing_off] = streak_groups;
+          longest_first[pairing_off] = streak_first;
+          longest_last[pairing_off] = streak_last;
+        end
+      end else begin
+        streak_groups = 0;
+      end
+    end
+  endfunction
+
   // Distances in issue cycles from a group to later groups and extracts on its rows.
   function automatic void record_distances();
     for (int k = 0; k < model.issued; k++) begin
@@ -173,7 +209,9 @@ module mdp_slice_tb;
   // Every output after one edge, against the model and the stated latencies.
   function automatic void observe();
     bit accepted;
+    bit pairing_off;
     cycle++;
+    pairing_off = model.pairing_disable;
     model.clock(n_rst_n, w_cmd_valid, w_cmd_data, n_op_valid, n_op_data, w_inst_idx);
     history[cycle % HISTORY] = $sformatf("cycle %0d rst_n %b cmd %b %h op %b idx %0d | credit %0d ext %b",
                                          cycle, n_rst_n, w_cmd_valid, w_cmd_data, n_op_valid,
@@ -181,6 +219,7 @@ module mdp_slice_tb;
     if (trace)
       $display("%s", history[cycle % HISTORY]);
     record_distances();
+    record_pair_streak(pairing_off);
 
     // PASS-THROUGH
     compare("e_cmd_valid", 288'(e_cmd_valid), 288'(w_cmd_valid));
@@ -195,6 +234,11 @@ module mdp_slice_tb;
     if (model.control_known()) begin
       compare("n_credit", 288'(n_credit), 288'(model.credit));
       compare("n_ext_valid", 288'(n_ext_valid), 288'(model.ext_valid));
+      if (pairing_off) begin
+        disabled_edges++;
+        if (n_credit === 2'd2)
+          mismatch("two credits at one edge with pairing disabled");
+      end
     end
     if (model.ext_data_known)
       compare("n_ext_data", 288'(n_ext_data), 288'(model.ext_data));
@@ -332,6 +376,13 @@ module mdp_slice_tb;
     four_dot_issued = 0;
     first_four_dot = 0;
     last_four_dot = 0;
+    disabled_edges = 0;
+    streak_groups = 0;
+    for (int value = 0; value < 2; value++) begin
+      longest_groups[value] = 0;
+      longest_first[value] = 0;
+      longest_last[value] = 0;
+    end
     for (int r = 0; r < 256; r++) begin
       last_write_cycle[r] = -100;
       last_write_four[r] = 0;
@@ -369,6 +420,7 @@ module mdp_slice_tb;
       "gates":      stimulus.gates();
       "reset":      stimulus.resets();
       "random":     stimulus.random_mix(seed);
+      "issue_control": stimulus.issue_control();
       default:      finish_fail($sformatf("no test named %s", test_name));
     endcase
     running = 1;
@@ -416,10 +468,26 @@ module mdp_slice_tb;
               finish_fail($sformatf("distance %0d of kind %0d met only %0d times", distance, kind,
                                     distance_count[kind][distance]));
       end
+      "issue_control": begin
+        for (int value = 0; value < 2; value++)
+          pair_rate[value] = longest_groups[value] * 1000 / (longest_last[value] - longest_first[value] + 1);
+        $display("pairable two-vector groups per 1,000 cycles: %0d with pairing disabled, %0d with it enabled",
+                 pair_rate[1], pair_rate[0]);
+        if (longest_groups[0] < 2000 || longest_groups[1] < 2000 || pair_rate[0] < 990 || pair_rate[1] < 990)
+          finish_fail($sformatf("pairable streams of %0d and %0d groups issue below one group a cycle",
+                                longest_groups[1], longest_groups[0]));
+        if (model.pair_count < 1200 || model.held_pair_count < 2200 || model.conflict_count < 100
+            || model.held_conflict_count < 50 || max_credit_seen != 2)
+          finish_fail($sformatf("only %0d pairs and %0d held, %0d conflicts and %0d held, largest credit %0d",
+                                model.pair_count, model.held_pair_count, model.conflict_count,
+                                model.held_conflict_count, max_credit_seen));
+      end
       default: ;
     endcase
     $display("%s: %0d commands, %0d pairs, %0d conflicts", test_name, model.command_count,
              model.pair_count, model.conflict_count);
+    $display("pairing disabled at %0d of %0d edges, %0d pairs and %0d conflicts held", disabled_edges, cycle,
+             model.held_pair_count, model.held_conflict_count);
     $display("FIGURE cycles %0d", cycle);
     $display("BENCH PASS");
     $finish;
diff --git a/tb/mdp_slice_test_pkg.sv b/tb/mdp_slice_test_pkg.sv
index edcb1da..556861f 100644
--- a/tb/mdp_slice_test_pkg.sv
+++ b/tb/mdp_slice_test_pkg.sv
@@ -33,6 +33,7 @@ package mdp_slice_test_pkg;
     bit        word_noise;
     bit [5:0]  gate_value;         // clock-gate overrides written by random traffic
     int        reset_per_mille;    // chance of a reset before each random command
+    int        issue_percent;      // share of random CONFIGs aimed at issue control
     bit [63:0] recent[$];          // words of the last steps, 0 where no group
     bit [63:0] reset_groups[$];    // groups just ahead of a reset
 
@@ -47,6 +48,7 @@ package mdp_slice_test_pkg;
       word_noise = 1;
       gate_value = '0;
       reset_per_mille = 0;
+      issue_percent = 0;
     endfunction
 
     // RANDOM NUMBERS
@@ -190,7 +192,7 @@ package mdp_slice_test_pkg;
       bit [15:0] data;
       int        target;
       bit        broadcast;
-      address = below(4);
+      address = chance(issue_percent) ? int'(REG_ISSUE) : below(4);
       data = 16'(random64());
       if (address == 0 && chance(70))
         data[3:0] = 4'hF;
@@ -649,8 +651,10 @@ package mdp_slice_test_pkg;
         send(config_word(target, chance(25), 1, ANY, ANY));
         read_register(below(4));
       end
-      write_register(3, 16'hFFFF);
-      read_register(3);
+      write_register(REG_ISSUE, 16'hFFFF);
+      read_register(REG_ISSUE);
+      write_register(REG_ISSUE, 16'hFFFE);
+      read_register(REG_ISSUE);
       write_register(REG_GATES, 16'h0000);
       write_register(REG_CONTEXT, 16'h000F);
 
@@ -782,6 +786,21 @@ package mdp_slice_test_pkg;
       extract_reset_rows();
       extract_all();
 
+      // register reads in flight, n_rst_n first sampled low at E3 to E7 of the second
+      // The two reads return different values, so a read that the reset discards at
+      // its E6 shows on n_ext_data if the slice loads it anyway.
+      for (int round = 0; round < 10; round++) begin
+        int low_edge;
+        low_edge = 3 + round % 5;
+        write_register(REG_GATES, 16'(6'h20 | 6'(below(32))));
+        idle(8);
+        read_register(REG_CONTEXT);
+        read_register(REG_GATES);
+        idle(low_edge - 1);
+        reset(round < 5 ? 8 : 1);
+        read_register(REG_GATES);
+      end
+
       // reset in mid-traffic, each kind of first command
       for (int round = 0; round < 18; round++) begin
         random_traffic(30 + below(30), 80);
@@ -790,6 +809,157 @@ package mdp_slice_test_pkg;
       extract_all();
     endfunction
 
+    // A pairable pair of two-vector groups
+    function void send_pair(int core, int v);
+      bit bank;
+      bank = chance(50);
+      send_group(dot_word(core, 0, v, bank));
+      send_group(chance(85) ? dot_word(ANY, 0, ANY, !bank) : zero_word(ANY, 0, ANY, !bank));
+    endfunction
+
+    function void write_issue_control(bit value);
+      int        target;
+      bit [15:0] data;
+      target = chance(60) ? int'(own_index) : ANY;
+      data = 16'(random64() & 64'hFFFE) | 16'(value);
+      send(config_word(target, target == ANY, 1, REG_ISSUE, int'(data)));
+    endfunction
+
+    function void issue_control();
+      start(1);
+      zero_all();
+
+      // read back by broadcast and by target
+      read_register(REG_ISSUE);
+      send(config_word(ANY, 1, 0, REG_ISSUE, ANY));
+      send(config_word(ANY, 1, 1, REG_ISSUE, 16'h0001));
+      read_register(REG_ISSUE);
+      send(config_word(ANY, 1, 0, REG_ISSUE, ANY));
+      send(config_word(other_index(), 0, 1, REG_ISSUE, 16'h0000));
+      read_register(REG_ISSUE);
+      send(config_word(other_index(), 0, 0, REG_ISSUE, ANY));
+      write_register(REG_ISSUE, 16'hFFFE);
+      read_register(REG_ISSUE);
+      send(config_word(other_index(), 0, 1, REG_ISSUE, 16'hFFFF));
+      read_register(REG_ISSUE);
+      write_register(REG_ISSUE, 16'h8001);
+      read_register(REG_ISSUE);
+      write_register(REG_ISSUE, 16'h0000);
+      read_all_registers();
+      for (int n = 0; n < 40; n++) begin
+        int target;
+        target = chance(50) ? int'(own_index) : other_index();
+        idle(pick_gap(60));
+        send(config_word(target, chance(30), 1, REG_ISSUE, ANY));
+        if (chance(50))
+          read_register(REG_ISSUE);
+        else
+          send(config_word(ANY, 1, 0, REG_ISSUE, ANY));
+      end
+
+      // pairable stream with the bit at 1, then cleared
+      for (int pass = 0; pass < 2; pass++) begin
+        write_issue_control(pass == 0);
+        for (int n = 0; n < 150; n++)
+          send_group(chance(85) ? dot_word(ANY, 0, ANY, n % 2) : zero_word(ANY, 0, ANY, n % 2));
+        read_register(REG_STALLS);
+        read_register(REG_ISSUE);
+      end
+      extract_all();
+
+      // a write of the bit just ahead of a pair, behind one, and between its groups
+      for (int n = 0; n < 80; n++) begin
+        bit value;
+        int core;
+        int v;
+        value = n % 2 == 0;
+        core = below(4);
+        v = below(16);
+        case (n / 2 % 4)
+          0: begin
+            write_issue_control(value);
+            send_pair(core, v);
+          end
+          1: begin
+            send_pair(core, v);
+            write_issue_control(value);
+          end
+          2: begin
+            send_group(dot_word(core, 0, v, 0));
+            write_issue_control(value);
+            send_group(dot_word(core, 0, v, 1));
+          end
+          default: begin
+            write_issue_control(value);
+            idle(1);
+            send_pair(core, v);
+          end
+        endcase
+        send_pair(core, v);
+        send(extract_word(core, 16 * below(4) + v));
+        idle(pick_gap(50));
+      end
+      write_issue_control(0);
+      extract_all();
+
+      // conflicts: counted with the bit at 0, held at 1, counted again once cleared
+      write_register(REG_STALLS, ANY);
+      for (int pass = 0; pass < 3; pass++) begin
+        bit bank;
+        bank = chance(50);
+        write_issue_control(pass == 1);
+        for (int n = 0; n < 60; n++)
+          send_group(dot_word(ANY, 0, ANY, n < 50 ? int'(bank) : ANY));
+        read_register(REG_STALLS);
+        read_register(REG_ISSUE);
+      end
+      extract_all();
+
+      // reset returns the bit to 0, with n_rst_n first sampled low at E3 to E6 of a pair's second group
+      for (int round = 0; round < 32; round++) begin
+        int core;
+        int v;
+        int low_edge;
+        core = below(4);
+        v = below(16);
+        low_edge = 3 + round / 2 % 4;
+        write_issue_control(round % 2 == 1);
+        idle(2);
+        for (int n = 0; n < 4; n++)
+          send_group(dot_word(ANY, 0, ANY, ANY));
+        send(zero_word(core, 1, v, ANY));
+        send(dot_word(core, 0, v, 0), 1, random_operands());
+        send(dot_word(core, 0, v, 1), chance(50), random_operands());
+        idle(low_edge - 1);
+        reset(round < 24 ? 8 : 1);
+        read_register(REG_ISSUE);
+        send_pair(core, v);
+        read_register(REG_STALLS);
+        extract_reset_rows();
+      end
+
+      // random traffic with frequent writes of the bit
+      issue_percent = 50;
+      reset_per_mille = 3;
+      random_traffic(800, 60);
+      reset_per_mille = 0;
+      write_register(REG_CONTEXT, 16'h000F);
+      read_all_registers();
+      extract_reset_rows();
+      extract_all();
+
+      // long pairable streams for the issue rate, with the bit at 1 and then at 0
+      for (int pass = 0; pass < 2; pass++) begin
+        write_register(REG_ISSUE, pass == 0 ? 16'h0001 : 16'h0000);
+        idle(6);
+        for (int n = 0; n < 2000; n++)
+          send_with_operands(group_word(OP_DOT, ANY, 0, ANY, n % 2, 25), 90);
+        idle(6);
+        read_register(REG_STALLS);
+      end
+      extract_all();
+    endfunction
+
     function void random_mix(int seed);
       start(seed % 4);
       reset_per_mille = 2;
