diff -u a/rtl/band_detector.sv b/rtl/band_detector.sv
--- a/rtl/band_detector.sv
+++ b/rtl/band_detector.sv
@@ -160,12 +160,12 @@ module band_detector
   logic                   table_disabled;
   logic [SLOTS-1:0][1:0]  miss_run;
   logic                   search_busy;
-  logic                   count_pending;
+  logic                   tracker_busy;
   logic                   finder_hold;
 
-  // a table write waits for the tracker's count of the previous one, which
-  // would otherwise read the new write's flags
-  assign finder_hold = search_busy | count_pending;
+  // a table write waits for the tracker to apply the last result and to count
+  // the previous table, whose count would otherwise read the new write's flags
+  assign finder_hold = search_busy | tracker_busy;
 
   band_finder u_band_finder (
     .gclk_edge      (gclk_edge),
@@ -292,7 +292,7 @@ module band_detector
     .profile_fresh     (profile_fresh),
     .measurements      (measurements),
     .agreed_this_frame (agreed_this_frame),
-    .count_pending     (count_pending),
+    .busy              (tracker_busy),
     .wake              (wake_tracker)
   );
 
diff -u a/rtl/band_tracker.sv b/rtl/band_tracker.sv
--- a/rtl/band_tracker.sv
+++ b/rtl/band_tracker.sv
@@ -31,7 +31,7 @@ module band_tracker
   output logic [SLOTS-1:0]       profile_fresh,
   output logic [SLOTS-1:0][7:0]  measurements,
   output logic [SLOTS-1:0]       agreed_this_frame,
-  output logic                   count_pending,
+  output logic                   busy,
   output logic                   wake
 );
 
@@ -96,16 +96,25 @@ module band_tracker
     else
       update_pending <= update_delayed || (update_pending && search_busy);
 
+  // no search starts within the few cycles of a count, so a count never
+  // waits on a staged result
+  always_ff @(posedge gclk_search)
+    if (rst_n)
+      assert (!(update_pending && staged))
+        else $error("a result was staged while the count waited");
+
   always_ff @(posedge gclk_search)
     if (!rst_n)
       previous_beats <= '0;
     else if (update_now)
       previous_beats <= ended_beats;
 
-  // the band finder holds its next table write until this count is made
-  assign count_pending = update_captured || update_delayed || update_pending;
+  // The band finder holds its next table write until this count is made and
+  // the last result is applied, because the override saves the speeds at the
+  // write. The search's busy signal falls before the second step.
+  assign busy = update_captured || update_delayed || update_pending || staged;
 
-  assign wake = count_pending || staged;
+  assign wake = busy;
 
   // result, first step
   always_ff @(posedge gclk_search)
