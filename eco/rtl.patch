Release 1.3 RTL: the emitter drops a view record whose clipped bounding box is empty

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -17,6 +17,7 @@
     "rtl/det_mul.sv",
     "rtl/setup_shared.sv",
     "rtl/view_pipe.sv",
+    "rtl/box_empty.sv",
     "rtl/emitter.sv",
     "rtl/ring_node.sv",
     "rtl/cfg_cdc.sv",
diff -ruN a/rtl/box_empty.sv b/rtl/box_empty.sv
--- a/rtl/box_empty.sv
+++ b/rtl/box_empty.sv
@@ -0,0 +1,13 @@
+// Empty test of a clipped bounding box: on either axis the minimum lies above
+// the maximum, compared as signed 12-bit pixel coordinates.
+module box_empty (
+  input  logic [11:0] xmin,
+  input  logic [11:0] ymin,
+  input  logic [11:0] xmax,
+  input  logic [11:0] ymax,
+  output logic        empty
+);
+
+  assign empty = ($signed(xmin) > $signed(xmax)) | ($signed(ymin) > $signed(ymax));
+
+endmodule
diff -ruN a/rtl/emitter.sv b/rtl/emitter.sv
--- a/rtl/emitter.sv
+++ b/rtl/emitter.sv
@@ -1,9 +1,10 @@
 // Output stage of the setup pipeline: view record queue, rasterizer register and freeze.
 // Every edge with freeze_q low takes the record in the pipe's last register and drops
-// it if culled. Other records are written at the queue tail and go straight on into the
-// output register when the queue is empty, so the queue and the output register act as
-// one FIFO of OUT_QUEUE_DEPTH + 1 records. The freeze holds the pipe while that FIFO
-// could not take the record that still enters after the decision plus one more.
+// it if culled or if its clipped box is empty. Other records are written at the queue
+// tail and go straight on into the output register when the queue is empty, so the
+// queue and the output register act as one FIFO of OUT_QUEUE_DEPTH + 1 records. The
+// freeze holds the pipe while that FIFO could not take the record that still enters
+// after the decision plus one more.
 module emitter #(
   parameter int OUT_QUEUE_DEPTH = 4
 ) (
@@ -38,9 +39,21 @@
   logic                   output_clock;
   logic                   output_enable;
   logic                   output_load;
+  logic                   box_is_empty;
+
+  // A record whose box covers no pixel is dropped like a culled one. The box
+  // is compared here on the output register rather than ahead of it, because
+  // the box logic of stage 8 has only some 20 ps to spare at the slow corner.
+  box_empty empty_test (
+    .xmin  (rec_data[347:336]),
+    .ymin  (rec_data[359:348]),
+    .xmax  (rec_data[371:360]),
+    .ymax  (rec_data[383:372]),
+    .empty (box_is_empty)
+  );
 
   // Record taken from the pipe
-  assign push = rec_valid & ~rec_culled & ~freeze_q;
+  assign push = rec_valid & ~rec_culled & ~box_is_empty & ~freeze_q;
 
   // Occupancy
   assign queue_empty = (write_index == read_index) & (write_wrap == read_wrap);
