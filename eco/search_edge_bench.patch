release 1.3: the search-edge rule of the record in the reference model, and directed cases of bits 4 and 5

diff --git a/tb/lamoille_pdaf_tb.sv b/tb/lamoille_pdaf_tb.sv
index 23b957a..59ff93d 100644
--- a/tb/lamoille_pdaf_tb.sv
+++ b/tb/lamoille_pdaf_tb.sv
@@ -24,9 +24,9 @@ module lamoille_pdaf_tb;
   //                  after end of frame (finding 5; second review 2), alternate bits of the front-end settings
   //   overlap        all eight windows overlapping, lines of 8192 pixels past every window's bins
   //   shifts         profiles shifted by -16, 0 and +15 bins and blended exposures (finding 4), the minimum
-  //                  at every lane of both arrays
+  //                  at every lane of both arrays, the search-edge flag at lanes 0 and LANES - 1 (release 1.3)
   //   empty_flat     empty, flat and disabled windows, defocus saturation, contrast above 2^18, flat
-  //                  threshold at a window's contrast
+  //                  threshold at a window's contrast, no search-edge flag on a flat curve (release 1.3)
   //   reset_frame    reset in mid-frame, beats in the first cycles of reset and after it (finding 6)
   //   reset_readout  reset in mid-readout and during an output stall (findings 6, 7)
   //   random         random settings, frames, gaps and stalls from a seed
@@ -91,6 +91,8 @@ module lamoille_pdaf_tb;
     frame_entry previous;
     bit delivered;
     longint delivered_cycle;
+    bit flags_case [WINDOWS];
+    logic [1:0] flags_expected [WINDOWS];
   endclass
 
   pdaf_model model;
@@ -328,6 +330,10 @@ module lamoille_pdaf_tb;
                expected[47:40], expected[63:48]);
       fail($sformatf("record mismatch, frame %0d window %0d", entry.result.frame_number, record_index));
     end
+    if (entry.flags_case[record_index] && m_axis_tdata[5:4] !== entry.flags_expected[record_index]) begin
+      fail($sformatf("frame %0d window %0d: flat and search-edge flags %b, the case wants %b", entry.result.frame_number,
+                     record_index, m_axis_tdata[5:4], entry.flags_expected[record_index]));
+    end
     if (verbose) begin
       $display("frame %0d window %0d: flags %b defocus %0d phase %0d confidence %0d count %0d", entry.result.frame_number,
                record_index, expected[7:3], $signed(expected[23:8]), $signed(expected[39:24]), expected[47:40], expected[63:48]);
@@ -1392,6 +1398,28 @@ module lamoille_pdaf_tb;
     end
   endtask
 
+  // a directed case of the search-edge rule: the model's record of window w in the last frame has the flat flag
+  // (bit 5) and the search-edge flag (bit 4) that the case wants, and the record that the design sends is held
+  // to the same two bits together
+  task automatic expect_flags(int w, bit flat_curve, bit search_edge, int lane);
+    frame_entry entry;
+    logic [63:0] expected;
+    if (expected_frames.size() == 0) begin
+      fail("no frame to check the flags of");
+    end
+    entry = expected_frames[expected_frames.size() - 1];
+    expected = entry.result.record[w];
+    if (lane >= 0 && entry.result.minimum_lane[w] != lane) begin
+      fail($sformatf("model: window %0d minimum at lane %0d, the case wants lane %0d", w, entry.result.minimum_lane[w], lane));
+    end
+    if (expected[5:4] !== {flat_curve, search_edge}) begin
+      fail($sformatf("model: window %0d flat and search-edge flags %b, the case wants %b", w, expected[5:4],
+                     {flat_curve, search_edge}));
+    end
+    entry.flags_case[w] = 1;
+    entry.flags_expected[w] = {flat_curve, search_edge};
+  endtask
+
   // every lane of both arrays holds the minimum of one window, and the walk keeps the curve small
   // so that a changed lane sum at or beside the minimum moves the fit or the confidence
   task automatic sweep_lanes(bit high_values);
@@ -1459,6 +1487,11 @@ module lamoille_pdaf_tb;
     check_phase(1, 0);
     check_phase(2, 15);
     check_phase(3, -5);
+    // curves that are not flat: the minimum at lane 0 and at lane LANES - 1 sets the search-edge flag, an
+    // interior one does not
+    expect_flags(0, 0, 1, 0);
+    expect_flags(1, 0, 0, LANES / 2);
+    expect_flags(2, 0, 1, LANES - 1);
     wait_idle();
 
     // short curves win through the saturation weight, long ones without it
@@ -1522,6 +1555,14 @@ module lamoille_pdaf_tb;
     group_constant[1] = 777;
     wait_stimulus();
     push_frame(32, 16, 16);
+    wait_stimulus();
+    wait_cycles(2);
+    // an empty window and a window with samples whose curve is flat, both with the least value at lane 0, set
+    // the flat flag and not the search-edge flag; a curve that is not flat, with an interior minimum, sets
+    // neither
+    expect_flags(0, 1, 0, 0);
+    expect_flags(2, 1, 0, 0);
+    expect_flags(3, 0, 0, -1);
     wait_idle();
 
     // every curve under the flat threshold, and all windows disabled
diff --git a/tb/pdaf_reference.sv b/tb/pdaf_reference.sv
index 0f0e5ef..d3bf771 100644
--- a/tb/pdaf_reference.sv
+++ b/tb/pdaf_reference.sv
@@ -491,7 +491,8 @@ package pdaf_reference;
 
       record[2:0] = 3'(w);
       record[3] = empty;
-      record[4] = at_edge;
+      // release 1.3: a flat curve has no minimum, so it never sets the search-edge flag
+      record[4] = at_edge && !flat;
       record[5] = flat;
       record[6] = clamped;
       record[7] = 1'b0;
