Release 1.3 testbench: a fork whose two alternatives expect the same records fails the run

diff -ruN a/tb/tsu_tb.sv b/tb/tsu_tb.sv
--- a/tb/tsu_tb.sv
+++ b/tb/tsu_tb.sv
@@ -145,6 +145,12 @@
   int           chose_a = 0;
   int           chose_b = 0;
 
+  // Every record of each alternative since the last drain, to judge whether a fork
+  // of two configuration sets can tell them apart
+  logic [383:0] fork_a [$];
+  logic [383:0] fork_b [$];
+  bit           forked = 1'b0;
+
   longint accept_edge [int];
   bit     head_offered = 1'b0;
 
@@ -507,6 +513,9 @@
     tag_a.delete();
     expect_b.delete();
     tag_b.delete();
+    fork_a.delete();
+    fork_b.delete();
+    forked = 1'b0;
     alive_a = 1'b1;
     alive_b = 1'b1;
     head_offered = 1'b0;
@@ -900,6 +909,7 @@
       end
     end
     do_idle(8);
+    check_fork();
     if (alive_a && expect_a.size() == 0 && !(alive_b && expect_b.size() == 0)) begin
       chose_a++;
     end else if (alive_b && expect_b.size() == 0 && !(alive_a && expect_a.size() == 0)) begin
@@ -908,6 +918,22 @@
     clear_expected();
   endtask
 
+  // A fork whose alternatives expect the same records cannot show which set the core used
+  task automatic check_fork();
+    bit same;
+    if (!forked) begin
+      return;
+    end
+    same = fork_a.size() == fork_b.size();
+    for (int index = 0; same && index < fork_a.size(); index++) begin
+      same = fork_a[index] === fork_b[index];
+    end
+    if (same) begin
+      fail($sformatf("both alternatives expect the same %0d records, so the case does not tell the two sets apart",
+                     fork_a.size()));
+    end
+  endtask
+
   // Core reset, optionally with a ring reset, each at a random sub-cycle offset
   task automatic core_reset(int length_cycles, bit with_ring, int ring_length_ps, int ring_delay_ps);
     int offset_ps;
@@ -1010,10 +1036,15 @@
           if (word[496]) begin
             expect_a.push_back(word[383:0]);
             tag_a.push_back(int'(word[495:464]));
+            fork_a.push_back(word[383:0]);
           end
           if (word[497]) begin
             expect_b.push_back(word[383:0]);
             tag_b.push_back(int'(word[495:464]));
+            fork_b.push_back(word[383:0]);
+          end
+          if (word[497:496] != 2'b11) begin
+            forked = 1'b1;
           end
         end
         OP_IDLE: begin
