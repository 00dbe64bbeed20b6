--- a/scripts/bench/soak.sh
+++ b/scripts/bench/soak.sh
@@ -1,5 +1,5 @@
 #!/bin/bash
-# Bench soak: the twelve runs from many seeds.
+# Bench soak: the twelve runs and tracker_two_writes from many seeds.
 #
 # usage: scripts/bench/soak.sh PROGRAM OUT FIRST LAST [JOBS]
 #
@@ -19,7 +19,7 @@
 last=$4
 jobs=${5:-8}
 period=${PERIOD_NS:-1}
-runs="workload partial idle ring bands tracker override errors gaps core_reset ring_reset both_resets"
+runs="workload partial idle ring bands tracker override errors gaps core_reset ring_reset both_resets tracker_two_writes"
 root=$(cd "$(dirname "$0")/../.." && pwd)
 
 [ -x "$program" ] || { echo "no bench at $program"; exit 2; }
@@ -49,7 +49,7 @@
   done
 done | xargs -P "$jobs" -L 1 bash -c 'one "$0" "$1"' > "$out/results.txt"
 
-expected=$(( (last - first + 1) * 12 ))
+expected=$(( (last - first + 1) * $(wc -w <<< "$runs") ))
 lines=$(wc -l < "$out/results.txt")
 if [ "$lines" -ne "$expected" ]; then
   echo "only $lines of $expected runs reported"
--- a/tb/band_test_pkg.sv
+++ b/tb/band_test_pkg.sv
@@ -243,7 +243,7 @@
       return offsets[seed];
     endfunction
 
-    task play(video_frame frame, vector_field field = null, int sweep_row = 4);
+    task play(video_frame frame, vector_field field = null, int sweep_row = 4, longint start_cycle = 0);
       int frame_id;
       align_core();
       frame_id = luma_frame + 1;
@@ -261,7 +261,7 @@
           sweep_in_frame(frame_id, sweep_row);
         join_none
       end
-      video.send_frame(frame);
+      video.send_frame(frame, 1'b1, 1'b1, start_cycle);
     endtask
 
     task drain();
@@ -869,6 +869,13 @@
       play(new_frame(17, 256, 16), null, -1);
       configure(band_config_reset());
       lane_ties();
+
+      config_set = band_config_reset();
+      config_set.detector_enable = 1'b0;
+      configure(config_set);
+      play(new_frame(18, 256, 16), null, -1);
+      configure(band_config_reset());
+      two_writes();
     endtask
 
     // The band ends at the last row, and the next tuser comes a few cycles after its last beat, while
@@ -928,10 +935,15 @@
 
     // The band is locked at the last row, is not found in frame 9 but is still measured in agreement,
     // which counts as a miss, and frame 10 is cut after 64 beats of row 0. Both frame ends wait for
-    // one count. The design counts frame 9 with the cut frame's flags, as an agreeing frame, so this
-    // run fails on it and is not one of sign-off's runs.
-    task run_tracker_two_writes();
+    // one search, so their tables are written two cycles apart, and each must be counted with its own
+    // table's flags.
+    task two_writes();
       video_frame frame;
+      band_measurement latest;
+      int slot;
+      int beats;
+      int delays_search[6];
+      int delays_merge[6];
 
       for (int index = 1; index <= 12; index++) begin
         frame = new_frame(index, 256, 40);
@@ -943,11 +955,211 @@
           frame.cut_beat = 64;
         end
         play(frame, null, index == 9 || index == 10 ? -1 : 2);
+
+        slot = slot_at(24);
+        latest = slot >= 0 ? model.measurement(slot) : null;
+        case (index)
+          8: expect_scene(slot >= 0 && model.slot(slot).locked && model.slot(slot).last_row == 39,
+                          "band at rows 24 to 39 locked at the last row");
+          9: expect_scene(latest != null && latest.frame == model.frames_ended() && latest.valid && latest.agreed,
+                          "band measured in agreement in frame 9");
+          10: expect_scene(slot >= 0 && model.found_bands().size() == 0 && model.slot(slot).miss_run == 1,
+                           "band not found in frame 9, counted as a miss");
+          11: expect_scene(slot >= 0 && model.status_byte(7'h14) == 8'h04 && model.slot(slot).locked
+                           && model.slot(slot).miss_run == 1 && model.slot(slot).agree_run == 0,
+                           "cut frame counted for no slot, locked with one miss");
+          default: ;
+        endcase
+      end
+
+      // Up to a delay of 103 cycles (26 with no search) the cut frame's end waits for the first write,
+      // and the two writes come two cycles apart. Each cycle of delay after that moves the second write
+      // one cycle later, to six cycles apart at 107 (30), where the hold for the tracker's count no
+      // longer delays it. The frame after the cut changes its line length at every other delay, and
+      // the two sets take opposite turns, so that each gap is run both ways.
+      delays_search = '{98, 103, 104, 105, 106, 107};
+      delays_merge = '{20, 26, 27, 28, 29, 30};
+      beats = 256;
+      foreach (delays_search[i]) begin
+        two_writes_case(1'b1, delays_search[i], i % 2 == 1, beats);
+      end
+      foreach (delays_merge[i]) begin
+        two_writes_case(1'b0, delays_merge[i], i % 2 == 0, beats);
+      end
+
+      // Three frame ends while the first table waits for the search. At a delay of 103 or less the
+      // design loses the flags of the middle one (run tracker_three_ends), so these two cases stand
+      // just past that, where the table of frame A is written one and two cycles before C's end.
+      three_ends_case(104, beats);
+      three_ends_case(105, beats);
+      drain();
+      closing_frame(beats);
+    endtask
+
+    function video_frame two_writes_frame(int beats, int first_row, bit hidden);
+      video_frame frame;
+      frame = new_frame(luma_frame + 1, beats, 40);
+      frame.hblank = 0;
+      frame.vblank = 0;
+      // the band at row 24 goes on with the text of the frames before
+      frame.add_band(first_row, 15, scroll(first_row == 24 ? 71 : 72, 3), first_row == 24 ? 71 : 72, hidden, 0);
+      return frame;
+    endfunction
+
+    // The band at the last row is still searched at the frame end, and the first write waits for that
+    // search. No search runs at the end of a frame whose band ends 16 rows higher, and its write
+    // follows the merge. The frame after the cut starts delay cycles after the band's last beat or
+    // after the cut frame's tuser, so that each cycle of delay moves the second write a cycle on.
+    task two_writes_case(bit at_last_row, int delay, bit length_change, inout int beats);
+      video_frame frame;
+      band_measurement latest;
+      longint reference;
+      int first_row;
+      int hidden_frame;
+      int slot;
+      int cut_beat;
+
+      first_row = at_last_row ? 24 : 8;
+      cut_beat = at_last_row ? delay - 32 : 1;
+
+      // a new band is found and takes its first speed, then is measured in agreement
+      if (slot_at(first_row) < 0) begin
+        repeat (2) begin
+          play(two_writes_frame(beats, first_row, 1'b0), null, 2);
+        end
       end
+
+      // found, then not found, both measured in agreement
+      for (int step = 0; step < 2; step++) begin
+        play(two_writes_frame(beats, first_row, step == 1), null, 2);
+        slot = slot_at(first_row);
+        latest = slot >= 0 ? model.measurement(slot) : null;
+        expect_scene(latest != null && latest.frame == model.frames_ended() && latest.valid && latest.agreed
+                     && model.slot(slot).last_row == first_row + 15,
+                     $sformatf("band at rows %0d to %0d measured in agreement", first_row, first_row + 15));
+      end
+      hidden_frame = luma_frame;
+
+      frame = new_frame(luma_frame + 1, beats, 40);
+      frame.vblank = 0;
+      frame.cut_row = 0;
+      frame.cut_beat = cut_beat;
+      play(frame, null, -1);
+      expect_scene(model.found_bands().size() == 0 && model.slot(slot).miss_run == 1 && model.slot(slot).agree_run == 0,
+                   "band not found, counted as a miss");
+
+      reference = at_last_row ? row_end(hidden_frame, 39) : luma_start_cycle;
+      if (length_change) begin
+        beats = beats == 256 ? 264 : 256;
+      end
+      play(two_writes_frame(beats, first_row, 1'b0), null, 2, reference + delay);
+      expect_scene(luma_start_cycle == reference + delay,
+                   $sformatf("frame after the cut starts %0d cycles after the %s", delay,
+                             at_last_row ? "band's last beat" : "cut frame's tuser"));
+      expect_scene(model.status_byte(7'h14) == 8'h04 && model.slot(slot).miss_run == 1 && model.slot(slot).agree_run == 0,
+                   "cut frame counted for no slot");
+      latest = slot >= 0 ? model.measurement(slot) : null;
+      expect_scene(latest != null && latest.frame == model.frames_ended() && !latest.valid && latest.bin_count == beats,
+                   $sformatf("band measured in lines of %0d beats against a profile two frames old, invalid", beats));
+      if (trace) begin
+        note($sformatf("two writes: %s, delay %0d, %0d beats, %s", at_last_row ? "search" : "no search", delay, beats,
+                       model.table_text()));
+      end
+    endtask
+
+    // Frame B, cut in row 0, has the detector off, and frame C, also cut in row 0, has it on again. Both
+    // end while the table of frame A still waits for the search of its last row, and the end of B must
+    // free every slot whatever the flags of C. The set for C is sampled at the first ring edge after
+    // B's tuser and is held by the core before C's tuser. Frame D starts delay cycles after the band's
+    // last beat in frame A, so that C's end meets the first table write at a set cycle.
+    task three_ends_case(int delay, int beats);
+      video_frame frame;
+      band_config_t config_set;
+      longint reference;
+      longint start_b;
+      realtime sampled;
+      longint arrived;
+      int frame_a;
+      int slot;
+
+      while (slot_at(24) < 0 || model.slot(slot_at(24)).measurements == 0) begin
+        play(two_writes_frame(beats, 24, 1'b0), null, 2);
+      end
+      slot = slot_at(24);
+      frame_a = luma_frame + 1;
+
+      // the set for B goes in during A, and the ring's copy then has the detector on again
+      config_set = band_config_reset();
+      config_set.detector_enable = 1'b0;
+      fork
+        begin
+          wait_luma(frame_a, 2);
+          configure(config_set);
+          ring.write(7'h00, 8'h03);
+        end
+      join_none
+      play(two_writes_frame(beats, 24, 1'b0), null, -1);
+      reference = row_end(frame_a, 39);
+      expect_scene(model.slot(slot).occupied && model.slot(slot).last_row == 39 && model.measurement(slot) != null
+                   && model.measurement(slot).frame == model.frames_ended(),
+                   "band at rows 24 to 39 measured at the last row of frame A");
+
+      // The bench tells the model of the set once the interface's longest transfer time has passed,
+      // because UPDATE busy could not be read back before C starts.
+      start_b = reference + 12;
+      arrived = 0;
+      fork
+        begin
+          expect_scene(!ring.locked, "ring free for the set of C");
+          align_ring();
+          sampled = $realtime + 2.5 * RING_PERIOD;
+          ring.write(7'h09, 8'($urandom));
+          while ($realtime < sampled + 2 * RING_PERIOD + 5 * core_period) begin
+            core_cycles(1);
+          end
+          model.config_arrived();
+          arrived = core_cycle;
+        end
+      join_none
+      frame = new_frame(luma_frame + 1, beats, 40);
+      frame.vblank = 0;
+      frame.cut_row = 0;
+      frame.cut_beat = 16;
+      play(frame, null, -1, start_b);
+      expect_scene(luma_start_cycle == start_b && sampled >= real'(start_b) * core_period && !model.core_config().detector_enable,
+                   "frame B with the detector off, the set for C sampled after its tuser");
+
+      frame = new_frame(luma_frame + 1, beats, 40);
+      frame.vblank = 0;
+      frame.cut_row = 0;
+      frame.cut_beat = 4;
+      play(frame, null, -1, reference + delay - 24);
+      expect_scene(arrived != 0 && arrived < luma_start_cycle && model.core_config().detector_enable,
+                   "set with the detector on held by the core before the tuser of C");
+      expect_scene(slot_at(24) < 0, "every slot freed at the end of B");
+
+      play(two_writes_frame(beats, 24, 1'b0), null, 2, reference + delay);
+      expect_scene(luma_start_cycle == reference + delay,
+                   $sformatf("frame D starts %0d cycles after the band's last beat", delay));
+      expect_scene(model.status_byte(7'h14) == 8'h04 && slot_at(24) < 0, "frame C early, no slot occupied");
+      if (trace) begin
+        note($sformatf("three ends: delay %0d, set for C held from cycle %0d, %s", delay, arrived - reference,
+                       model.table_text()));
+      end
+    endtask
+
+    // fails on the design, which keeps only the flags of C
+    task run_tracker_three_ends();
+      three_ends_case(100, 256);
       drain();
       closing_frame();
     endtask
 
+    // the two-write cases alone
+    task run_tracker_two_writes();
+      two_writes();
+    endtask
+
     // A lane's sum reaches the result only when that lane or a neighbour is the minimum, so four bands
     // take a new shift in every frame until each lane from -32 to +31 has been the minimum once. The
     // strokes are faint, so that the sums beside the minimum stay small enough for an error in one
@@ -1624,6 +1836,7 @@
         "ring_reset": run_ring_reset();
         "both_resets": run_both_resets();
         "tracker_two_writes": run_tracker_two_writes();
+        "tracker_three_ends": run_tracker_three_ends();
         default: fail($sformatf("unknown test %s", name));
       endcase
       drain();
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -21,7 +21,8 @@
 MAKE_FLAGS := OPT_FAST=-O1 OPT_GLOBAL=-O1
 RUN_ARGS ?=
 
-.PHONY: bench bench-misses build bench-ranges-fails bench-period-fails bench-soak bench-soak-fails $(addprefix run-,$(RUNS))
+.PHONY: bench bench-misses build bench-ranges-fails bench-two-writes-fails bench-three-ends-fails \
+  bench-period-fails bench-soak bench-soak-fails $(addprefix run-,$(RUNS))
 
 # a run passes when its last line is BENCH PASS and it printed no error
 bench: $(addprefix run-,$(RUNS))
@@ -45,9 +46,10 @@
 
 # runs that fail on the design, each a miss listed in signoff/pending, and
 # kept out of sign-off's runs until the design is fixed
-MISSES := tracker_two_writes
+MISSES := tracker_three_ends
 
 bench-misses: $(PROGRAM)
+	@if [ -z "$(strip $(MISSES))" ]; then echo "no bench run is listed as failing on the design"; fi
 	@cd $(ROOT) && failed=0; for run in $(MISSES); do \
 	  timeout 600 $(PROGRAM) +test=$$run $(RUN_ARGS) +period_ns=$(PERIOD_NS) > $(BUILD)/run.$$run.log 2>&1; \
 	  last=$$(grep -v '^FIGURE \|^- \|^\s*$$' $(BUILD)/run.$$run.log | tail -n 1); \
@@ -75,6 +77,68 @@
 	  echo "tracker run did not fail at block row 4 of frame 9 on the broken copy"; exit 1; \
 	fi
 
+# The two-write cases must fail on a copy of the RTL whose band finder writes
+# its table without waiting for the tracker's count, and their scene check on a
+# copy of the bench that shows the band in the frame before the cut.
+TWO_WRITES_RTL := $(BUILD)/two_writes_rtl
+TWO_WRITES_BENCH := $(BUILD)/two_writes_bench
+
+bench-two-writes-fails:
+	rm -rf $(TWO_WRITES_RTL) && mkdir -p $(TWO_WRITES_RTL) && cp -r $(ROOT)/rtl $(TWO_WRITES_RTL)/rtl
+	sed -i 's/assign finder_hold = search_busy | count_pending;/assign finder_hold = search_busy;/' $(TWO_WRITES_RTL)/rtl/band_detector.sv
+	grep -q 'assign finder_hold = search_busy;' $(TWO_WRITES_RTL)/rtl/band_detector.sv
+	$(MAKE) -f $(ROOT)/tb/tb.mk build BUILD=$(TWO_WRITES_RTL) RTL_DIR=$(TWO_WRITES_RTL)/rtl
+	-cd $(ROOT) && timeout 600 $(TWO_WRITES_RTL)/obj/Vband_detector_tb +test=tracker_two_writes +period_ns=$(PERIOD_NS) > $(TWO_WRITES_RTL)/run.log 2>&1
+	rm -rf $(TWO_WRITES_BENCH) && mkdir -p $(TWO_WRITES_BENCH) && cp -r $(ROOT)/tb $(TWO_WRITES_BENCH)/tb
+	sed -i 's/two_writes_frame(beats, first_row, step == 1)/two_writes_frame(beats, first_row, 1'"'"'b0)/' $(TWO_WRITES_BENCH)/tb/band_test_pkg.sv
+	! grep -q 'first_row, step == 1' $(TWO_WRITES_BENCH)/tb/band_test_pkg.sv
+	$(MAKE) -f $(ROOT)/tb/tb.mk build BUILD=$(TWO_WRITES_BENCH) BENCH="$(subst $(ROOT)/tb/,$(TWO_WRITES_BENCH)/tb/,$(BENCH))"
+	-cd $(ROOT) && timeout 600 $(TWO_WRITES_BENCH)/obj/Vband_detector_tb +test=tracker_two_writes +period_ns=$(PERIOD_NS) > $(TWO_WRITES_BENCH)/run.log 2>&1
+	@status=0; \
+	if grep -q 'read 0x83, expected 0xb' $(TWO_WRITES_RTL)/run.log && ! grep -q '^BENCH PASS' $(TWO_WRITES_RTL)/run.log; then \
+	  echo "tracker_two_writes fails on the copy without the hold, as it must"; \
+	else \
+	  echo "tracker_two_writes did not fail on the copy without the hold"; status=1; \
+	fi; \
+	if grep -q 'scene did not reach its case: band not found, counted as a miss' $(TWO_WRITES_BENCH)/run.log && ! grep -q '^BENCH PASS' $(TWO_WRITES_BENCH)/run.log; then \
+	  echo "the scene check fails on the bench copy that shows the band, as it must"; \
+	else \
+	  echo "the scene check did not fail on the bench copy that shows the band"; status=1; \
+	fi; \
+	exit $$status
+
+# The three-end cases of the tracker run must fail on a copy of the RTL whose
+# tracker flag toggles while a search runs (sign-off's mutant 5), which writes
+# the table two cycles later, and their scene check on a copy of the bench that
+# starts frame C before the set for it can have reached the core.
+THREE_ENDS_RTL := $(BUILD)/three_ends_rtl
+THREE_ENDS_BENCH := $(BUILD)/three_ends_bench
+
+bench-three-ends-fails:
+	rm -rf $(THREE_ENDS_RTL) && mkdir -p $(THREE_ENDS_RTL) && cp -r $(ROOT)/rtl $(THREE_ENDS_RTL)/rtl
+	sed -i 's/(update_pending \&\& search_busy)/(!update_pending \&\& search_busy)/' $(THREE_ENDS_RTL)/rtl/band_tracker.sv
+	grep -q '(!update_pending && search_busy)' $(THREE_ENDS_RTL)/rtl/band_tracker.sv
+	$(MAKE) -f $(ROOT)/tb/tb.mk build BUILD=$(THREE_ENDS_RTL) RTL_DIR=$(THREE_ENDS_RTL)/rtl
+	-cd $(ROOT) && timeout 600 $(THREE_ENDS_RTL)/obj/Vband_detector_tb +test=tracker +period_ns=$(PERIOD_NS) > $(THREE_ENDS_RTL)/run.log 2>&1
+	rm -rf $(THREE_ENDS_BENCH) && mkdir -p $(THREE_ENDS_BENCH) && cp -r $(ROOT)/tb $(THREE_ENDS_BENCH)/tb
+	sed -i 's/play(frame, null, -1, reference + delay - 24);/play(frame, null, -1, reference + delay - 48);/' $(THREE_ENDS_BENCH)/tb/band_test_pkg.sv
+	grep -q 'reference + delay - 48);' $(THREE_ENDS_BENCH)/tb/band_test_pkg.sv
+	$(MAKE) -f $(ROOT)/tb/tb.mk build BUILD=$(THREE_ENDS_BENCH) BENCH="$(subst $(ROOT)/tb/,$(THREE_ENDS_BENCH)/tb/,$(BENCH))"
+	-cd $(ROOT) && timeout 600 $(THREE_ENDS_BENCH)/obj/Vband_detector_tb +test=tracker_two_writes +period_ns=$(PERIOD_NS) > $(THREE_ENDS_BENCH)/run.log 2>&1
+	@status=0; \
+	if grep -q "ring byte 2 of run '{'h0, 'h20, 'h[0-9a-f]*}: read 0x18, expected 0x0" $(THREE_ENDS_RTL)/run.log && ! grep -q '^BENCH PASS' $(THREE_ENDS_RTL)/run.log; then \
+	  echo "the tracker run fails on the copy with the late table write, as it must"; \
+	else \
+	  echo "the tracker run did not fail on the copy with the late table write"; status=1; \
+	fi; \
+	if grep -q 'scene did not reach its case: set with the detector on held by the core before the tuser of C' $(THREE_ENDS_BENCH)/run.log \
+	    && ! grep -q '^BENCH PASS' $(THREE_ENDS_BENCH)/run.log; then \
+	  echo "the scene check fails on the bench copy that starts frame C early, as it must"; \
+	else \
+	  echo "the scene check did not fail on the bench copy that starts frame C early"; status=1; \
+	fi; \
+	exit $$status
+
 # A period that is no whole number of ps can't be kept at the bench's 1 ps
 # precision, and one outside the core clock's generators can't be made, so a
 # run given either must fail at once instead of drifting.
@@ -94,8 +158,8 @@
 	fi; \
 	exit $$status
 
-# The twelve runs from seeds 1 to SOAK_SEEDS, SOAK_JOBS at a time
-# (scripts/bench/soak.sh). The landing checks run seed 1 alone.
+# The twelve runs and tracker_two_writes from seeds 1 to SOAK_SEEDS, SOAK_JOBS
+# at a time (scripts/bench/soak.sh). The landing checks run seed 1 alone.
 SOAK_SEEDS ?= 100
 SOAK_JOBS ?= 8
 
