--- a/scripts/bench/soak.sh
+++ b/scripts/bench/soak.sh
@@ -1,6 +1,6 @@
 #!/bin/bash
-# Bench soak: the twelve runs, tracker_two_writes and tracker_three_ends from
-# many seeds.
+# Bench soak: the twelve runs, tracker_two_writes, tracker_three_ends and
+# tracker_late_field from many seeds.
 #
 # usage: scripts/bench/soak.sh PROGRAM OUT FIRST LAST [JOBS]
 #
@@ -20,7 +20,7 @@
 last=$4
 jobs=${5:-8}
 period=${PERIOD_NS:-1}
-runs="workload partial idle ring bands tracker override errors gaps core_reset ring_reset both_resets tracker_two_writes tracker_three_ends"
+runs="workload partial idle ring bands tracker override errors gaps core_reset ring_reset both_resets tracker_two_writes tracker_three_ends tracker_late_field"
 root=$(cd "$(dirname "$0")/../.." && pwd)
 
 [ -x "$program" ] || { echo "no bench at $program"; exit 2; }
--- a/tb/band_test_pkg.sv
+++ b/tb/band_test_pkg.sv
@@ -889,6 +889,12 @@
       configure(band_config_reset());
       two_writes();
       three_ends();
+
+      config_set = band_config_reset();
+      config_set.detector_enable = 1'b0;
+      configure(config_set);
+      play(new_frame(19, 256, 16), null, -1);
+      late_field();
       drain();
       closing_frame();
     endtask
@@ -1425,6 +1431,90 @@
       two_writes();
     endtask
 
+    // The band at rows 20 to 47 ends at the last row, and every frame starts 12 cycles after the band's
+    // last beat, while the search of that row runs on for about 110 cycles. Block rows 1 and 2 of each
+    // field belong to the band and arrive at the holdoff, after the next frame's count, so they take the
+    // values saved for a late field. The text moves 6 pixels east in each frame, so the slot locks at 24
+    // at the end of frame 6, and 10 pixels west in frame 8. That measurement of -40 disagrees and moves
+    // the speed to 8 as the search ends, which the late block rows of frame 8 must take.
+    task late_field();
+      video_frame frame;
+      vector_field field;
+      band_config_t config_set;
+      band_measurement latest;
+      int frame_ids[10];
+      longint reference;
+      longint count_row_end;
+      longint key;
+
+      config_set = band_config_reset();
+      config_set.low_count = 12'h100;
+      config_set.agree_threshold = 8'h08;
+      configure(config_set);
+
+      for (int index = 1; index <= 9; index++) begin
+        frame = new_frame(luma_frame + 1, 256, 48);
+        frame.hblank = 0;
+        frame.vblank = 0;
+        frame.add_band(20, 28, scroll(76, index == 8 ? -10 : 6), 76, 1'b0, 0, 1'b1);
+        field = new_field(frame, 0);
+        field.row_vectors = '{2, 3, 3};
+        field.start_row = 1;
+        field.lag_rows = -1;
+        field.speed_offset = 100;
+        if (index == 1) begin
+          play(frame, field, 2);
+        end else begin
+          reference = row_end(frame_ids[index - 1], 47);
+          play(frame, field, 2, reference + 12);
+          expect_scene(luma_start_cycle == reference + 12,
+                       $sformatf("frame %0d starts 12 cycles after the band's last beat", index));
+        end
+        frame_ids[index] = luma_frame;
+
+        latest = model.measurement(0);
+        case (index)
+          2: expect_scene(slot_at(20) == 0 && model.slot(0).last_row == 47, "band at rows 20 to 47 in slot 0");
+          7: expect_scene(latest != null && latest.frame == model.frames_ended() && latest.valid && latest.speed == 24
+                          && model.slot(0).locked && model.slot(0).speed == 24,
+                          "slot 0 locked at 24 and measured at 24 in frame 7");
+          8: begin
+            expect_scene(latest != null && latest.frame == model.frames_ended() && latest.valid && !latest.agreed
+                         && latest.speed == -40 && latest.speed_before == 24 && latest.speed_after == 8 && model.slot(0).locked,
+                         "slot 0 locked and measured at -40 in frame 8, speed from 24 to 8");
+            expect_scene(model.block_row_slot(1) == 0 && model.block_row_slot(2) == 0,
+                         "block rows 1 and 2 of the field of frame 8 belong to slot 0");
+          end
+          9: begin
+            count_row_end = row_end(frame_ids[9], 0);
+            expect_scene(model.slot(0).locked && model.slot(0).miss_run == 1, "slot 0 locked with one miss after frame 8");
+          end
+          default: ;
+        endcase
+      end
+      drain();
+
+      // block rows 1 and 2 of the fields of frames 7 and 8
+      for (int row = 1; row <= 2; row++) begin
+        key = monitor.row_key(frame_ids[8], row);
+        if (trace) begin
+          note($sformatf("late field: block row %0d of frame 8 in at cycle %0d, %0d cycles after row 0 of frame 9 ended",
+                         row, monitor.row_first_cycle[key], monitor.row_first_cycle[key] - count_row_end));
+        end
+        expect_scene(monitor.row_first_cycle.exists(key) && monitor.row_first_cycle[key] > count_row_end,
+                     $sformatf("block row %0d of the field of frame 8 sent after the count of frame 8", row));
+        expect_equal(monitor.row_last_out[monitor.row_key(frame_ids[7], row)], 32'h0000_0018,
+                     $sformatf("block row %0d of the field of frame 7", row));
+        expect_equal(monitor.row_last_out[key], 32'h0000_0008, $sformatf("block row %0d of the field of frame 8", row));
+      end
+      configure(band_config_reset());
+    endtask
+
+    task run_tracker_late_field();
+      late_field();
+      closing_frame();
+    endtask
+
     // A lane's sum reaches the result only when that lane or a neighbour is the minimum, so four bands
     // take a new shift in every frame until each lane from -32 to +31 has been the minimum once. The
     // strokes are faint, so that the sums beside the minimum stay small enough for an error in one
@@ -2102,6 +2192,7 @@
         "both_resets": run_both_resets();
         "tracker_two_writes": run_tracker_two_writes();
         "tracker_three_ends": run_tracker_three_ends();
+        "tracker_late_field": run_tracker_late_field();
         default: fail($sformatf("unknown test %s", name));
       endcase
       drain();
--- a/tb/port_monitor_pkg.sv
+++ b/tb/port_monitor_pkg.sv
@@ -34,6 +34,10 @@
     // one decision per probed block row
     bit       probe_row_updated[longint];
 
+    // first vector in and latest vector out of each block row, by row_key
+    longint    row_first_cycle[longint];
+    bit [31:0] row_last_out[longint];
+
     bit [31:0] out_tdata;
     logic      out_tvalid;
     logic      out_tuser;
@@ -130,10 +134,22 @@
       end
     endfunction
 
+    function longint row_key(int field_frame, int block_row);
+      return longint'(field_frame) * 4096 + block_row;
+    endfunction
+
     function void check_vector(pending_t entry);
       bit updated;
       longint key;
 
+      if (entry.tag.field_frame != 0) begin
+        key = row_key(entry.tag.field_frame, entry.tag.block_row);
+        if (!row_first_cycle.exists(key)) begin
+          row_first_cycle[key] = entry.in_cycle;
+        end
+        row_last_out[key] = out_tdata;
+      end
+
       check_count++;
       if (entry.tag.probe && out_tdata === entry.tag.old_tdata) begin
         updated = entry.tdata == entry.tag.old_tdata;
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -27,7 +27,7 @@
 RUN_ARGS ?=
 
 .PHONY: bench bench-misses build bench-ranges-fails bench-two-writes-fails bench-three-ends-fails \
-  bench-fold-fails bench-period-fails bench-soak bench-soak-fails $(addprefix run-,$(RUNS))
+  bench-late-field-fails bench-fold-fails bench-period-fails bench-soak bench-soak-fails $(addprefix run-,$(RUNS))
 
 # a run passes when its last line is BENCH PASS and it printed no error
 bench: $(addprefix run-,$(RUNS))
@@ -52,7 +52,7 @@
 # Runs outside sign-off's twelve. Those listed in MISSES fail on the design,
 # each a miss in signoff/pending, and every other one must pass, so that a
 # listed run that passes is taken off the list and joins sign-off's runs.
-EXTRA_RUNS := tracker_two_writes tracker_three_ends
+EXTRA_RUNS := tracker_two_writes tracker_three_ends tracker_late_field
 MISSES :=
 
 bench-misses: $(PROGRAM)
@@ -96,14 +96,14 @@
 	fi
 
 # The two-write cases must fail on a copy of the RTL whose band finder writes
-# its table without waiting for the tracker's count, and their scene check on a
+# its table without waiting for the tracker, and their scene check on a
 # copy of the bench that shows the band in the frame before the cut.
 TWO_WRITES_RTL := $(BUILD)/two_writes_rtl
 TWO_WRITES_BENCH := $(BUILD)/two_writes_bench
 
 bench-two-writes-fails:
 	rm -rf $(TWO_WRITES_RTL) && mkdir -p $(TWO_WRITES_RTL) && cp -r $(ROOT)/rtl $(TWO_WRITES_RTL)/rtl
-	sed -i 's/assign finder_hold = search_busy | count_pending;/assign finder_hold = search_busy;/' $(TWO_WRITES_RTL)/rtl/band_detector.sv
+	sed -i 's/assign finder_hold = search_busy | tracker_busy;/assign finder_hold = search_busy;/' $(TWO_WRITES_RTL)/rtl/band_detector.sv
 	grep -q 'assign finder_hold = search_busy;' $(TWO_WRITES_RTL)/rtl/band_detector.sv
 	$(MAKE) -f $(ROOT)/tb/tb.mk build BUILD=$(TWO_WRITES_RTL) RTL_DIR=$(TWO_WRITES_RTL)/rtl
 	-cd $(ROOT) && timeout 600 $(TWO_WRITES_RTL)/obj/Vband_detector_tb +test=tracker_two_writes +period_ns=$(PERIOD_NS) > $(TWO_WRITES_RTL)/run.log 2>&1
@@ -171,6 +171,28 @@
 	fi; \
 	exit $$status
 
+# The late-field case must fail on a copy of the RTL with release 1.2's table
+# hold, which lets the band finder write its table while a result is still
+# staged, so that the override saves the speed from before that result. The
+# copy still wakes the search clock for a staged result, as release 1.2 does.
+# Block row 1 or 2 of the field of frame 8 then leaves with the speed of 24
+# instead of 8.
+LATE_FIELD_RTL := $(BUILD)/late_field_rtl
+
+bench-late-field-fails:
+	rm -rf $(LATE_FIELD_RTL) && mkdir -p $(LATE_FIELD_RTL) && cp -r $(ROOT)/rtl $(LATE_FIELD_RTL)/rtl
+	sed -i -e 's/assign busy = update_captured || update_delayed || update_pending || staged;/assign busy = update_captured || update_delayed || update_pending;/' \
+	  -e 's/assign wake = busy;/assign wake = busy || staged;/' $(LATE_FIELD_RTL)/rtl/band_tracker.sv
+	grep -q 'assign busy = update_captured || update_delayed || update_pending;' $(LATE_FIELD_RTL)/rtl/band_tracker.sv
+	grep -q 'assign wake = busy || staged;' $(LATE_FIELD_RTL)/rtl/band_tracker.sv
+	$(MAKE) -f $(ROOT)/tb/tb.mk build BUILD=$(LATE_FIELD_RTL) RTL_DIR=$(LATE_FIELD_RTL)/rtl
+	-cd $(ROOT) && timeout 600 $(LATE_FIELD_RTL)/obj/Vband_detector_tb +test=tracker_late_field +period_ns=$(PERIOD_NS) > $(LATE_FIELD_RTL)/run.log 2>&1
+	@if grep -q 'field of frame 8, block row [12]) left as 0x00000018, expected 0x00000008' $(LATE_FIELD_RTL)/run.log && ! grep -q '^BENCH PASS' $(LATE_FIELD_RTL)/run.log; then \
+	  echo "tracker_late_field fails on the copy with release 1.2's table hold, as it must"; \
+	else \
+	  echo "tracker_late_field did not fail on the copy with release 1.2's table hold"; exit 1; \
+	fi
+
 # The fold check must fire on a copy of the RTL whose table write waits 512
 # cycles in the write state, so that an early frame with one complete line
 # ends while another frame end waits. The run is let on past its first error,
@@ -213,9 +235,8 @@
 	fi; \
 	exit $$status
 
-# The twelve runs, tracker_two_writes and tracker_three_ends from seeds 1 to
-# SOAK_SEEDS, SOAK_JOBS at a time (scripts/bench/soak.sh). The landing checks
-# run seed 1 alone.
+# The twelve runs and the extra runs from seeds 1 to SOAK_SEEDS, SOAK_JOBS at
+# a time (scripts/bench/soak.sh). The landing checks run seed 1 alone.
 SOAK_SEEDS ?= 100
 SOAK_JOBS ?= 8
 
--- a/tb/vector_field_pkg.sv
+++ b/tb/vector_field_pkg.sv
@@ -5,6 +5,7 @@
     int frame_id;               // luma frame that the field belongs to
     int block_rows = 10;
     int vectors = 32;           // per block row
+    int row_vectors[$];         // per block row where given, in place of vectors
     int luma_rows = 160;
 
     // pacing
@@ -16,6 +17,7 @@
 
     // values
     int edge_percent = 20;      // distances at the threshold and one above
+    int speed_offset = 0;       // if nonzero, every vector is (v + speed_offset, 0), v the owner's speed or 0
 
     // slots whose block rows probe the speed update
     bit [3:0] probe_mask;
--- a/tb/vector_source_pkg.sv
+++ b/tb/vector_source_pkg.sv
@@ -143,6 +143,7 @@
       longint band_end;
       bit [31:0] data;
       vector_tag_t tag;
+      int count;
 
       field_open++;
       open_field = field.frame_id;
@@ -225,7 +226,8 @@
         wait_cycle(target);
 
         tag.delay = core_cycle + 1 - band_end;
-        for (int column = 0; column < field.vectors; column++) begin
+        count = row < field.row_vectors.size() ? field.row_vectors[row] : field.vectors;
+        for (int column = 0; column < count; column++) begin
           if (column > 0 && tag.probe_id == 0 && field.gap_percent > 0) begin
             while ($urandom_range(99) < field.gap_percent) begin
               idle(1);
@@ -233,10 +235,12 @@
           end
           if (tag.probe_id != 0) begin
             data = {16'h0000, 16'(old_speed[owner] + 1000)};
+          end else if (field.speed_offset != 0) begin
+            data = {16'h0000, 16'((owner >= 0 ? model.slot(owner).speed : 0) + field.speed_offset)};
           end else begin
             data = make_vector(field, owner >= 0 ? model.slot(owner).speed : signed_range(64), threshold);
           end
-          vector(data, row == 0 && column == 0, column == field.vectors - 1, tag);
+          vector(data, row == 0 && column == 0, column == count - 1, tag);
           tuser_sent = field.frame_id;
         end
       end
