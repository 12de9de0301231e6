release 1.3: a flat curve no longer sets the search-edge flag of the record

diff --git a/rtl/pdaf_estimator.sv b/rtl/pdaf_estimator.sv
index 915ad81..f068d47 100644
--- a/rtl/pdaf_estimator.sv
+++ b/rtl/pdaf_estimator.sv
@@ -398,7 +398,8 @@ module pdaf_estimator
       record.flags.disabled <= !enabled;
       if (enabled) begin
         record.flags.empty <= count == '0;
-        record.flags.search_edge <= at_edge;
+        // a flat curve has no minimum, so it never sets the search-edge flag (release 1.3)
+        record.flags.search_edge <= at_edge && !flat;
         record.flags.flat <= flat;
         record.flags.sums_saturated <= saturated || any_full;
         record.defocus <= defocus;
