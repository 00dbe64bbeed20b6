--- a/scripts/bench/soak.sh
+++ b/scripts/bench/soak.sh
@@ -1,5 +1,6 @@
 #!/bin/bash
-# Bench soak: the twelve runs and tracker_two_writes from many seeds.
+# Bench soak: the twelve runs, tracker_two_writes and tracker_three_ends from
+# many seeds.
 #
 # usage: scripts/bench/soak.sh PROGRAM OUT FIRST LAST [JOBS]
 #
@@ -19,7 +20,7 @@
 last=$4
 jobs=${5:-8}
 period=${PERIOD_NS:-1}
-runs="workload partial idle ring bands tracker override errors gaps core_reset ring_reset both_resets tracker_two_writes"
+runs="workload partial idle ring bands tracker override errors gaps core_reset ring_reset both_resets tracker_two_writes tracker_three_ends"
 root=$(cd "$(dirname "$0")/../.." && pwd)
 
 [ -x "$program" ] || { echo "no bench at $program"; exit 2; }
--- a/tb/band_test_pkg.sv
+++ b/tb/band_test_pkg.sv
@@ -9,6 +9,9 @@
   import ring_master_pkg::*;
   import port_monitor_pkg::*;
 
+  // last start of frame F that meets the four-round merge of fold_case, in cycles after A's last beat
+  localparam int FOLD_MERGE_LAST = 95;
+
   class band_test;
 
     video_source     video;
@@ -324,6 +327,15 @@
       return -1;
     endfunction
 
+    function int occupied_slots();
+      int count;
+      count = 0;
+      for (int slot = 0; slot < SLOTS; slot++) begin
+        count += model.slot(slot).occupied;
+      end
+      return count;
+    endfunction
+
     function void expect_scene(bit condition, string text);
       check_count++;
       if (!condition) begin
@@ -876,6 +888,9 @@
       play(new_frame(18, 256, 16), null, -1);
       configure(band_config_reset());
       two_writes();
+      three_ends();
+      drain();
+      closing_frame();
     endtask
 
     // The band ends at the last row, and the next tuser comes a few cycles after its last beat, while
@@ -987,9 +1002,8 @@
         two_writes_case(1'b0, delays_merge[i], i % 2 == 0, beats);
       end
 
-      // Three frame ends while the first table waits for the search. At a delay of 103 or less the
-      // design loses the flags of the middle one (run tracker_three_ends), so these two cases stand
-      // just past that, where the table of frame A is written one and two cycles before C's end.
+      // Three frame ends while the first table waits for the search, with the table of frame A written
+      // one and two cycles before C's end. The cases inside the wait are those of three_ends.
       three_ends_case(104, beats);
       three_ends_case(105, beats);
       drain();
@@ -1148,9 +1162,260 @@
       end
     endtask
 
-    // fails on the design, which keeps only the flags of C
-    task run_tracker_three_ends();
+    // Frame A ends with its table held back. With search set, the band at rows 8 to 23 of a 24-row
+    // frame is searched at its last row, and the write waits for that search. Otherwise four bands end
+    // eight rows above the last row of a 72-row frame, and A's merge matches them in four rounds. Every
+    // slot is freed first, so that a case does not depend on the one before.
+    task fold_ready(bit search);
+      band_config_t config_set;
+      config_set = band_config_reset();
+      config_set.detector_enable = 1'b0;
+      configure(config_set);
+      play(new_frame(luma_frame + 1, 256, 8), null, -1);
+      configure(band_config_reset());
+      if (search) begin
+        play(fold_band_frame(), null, 2);
+      end else begin
+        play(four_bands_frame(), null, 2);
+      end
+    endtask
+
+    task fold_frame_a(bit search, int frame_a, output longint reference);
+      if (search) begin
+        play(fold_band_frame(), null, -1);
+        reference = row_end(frame_a, 23);
+        expect_scene(slot_at(8) >= 0 && model.slot(slot_at(8)).last_row == 23 && model.measurement(slot_at(8)) != null
+                     && model.measurement(slot_at(8)).frame == model.frames_ended(),
+                     "band at rows 8 to 23 measured at the last row of frame A");
+      end else begin
+        play(four_bands_frame(), null, -1);
+        reference = row_end(frame_a, 71);
+        expect_scene(model.found_bands().size() == 4 && slot_at(4) >= 0 && slot_at(52) >= 0
+                     && model.slot(slot_at(52)).last_row == 64,
+                     "four bands of frame A in their slots, the lowest ending at row 64");
+      end
+    endtask
+
+    function video_frame fold_band_frame();
+      video_frame frame;
+      frame = new_frame(luma_frame + 1, 256, 24);
+      frame.hblank = 0;
+      frame.vblank = 0;
+      frame.add_band(8, 15, scroll(71, 3), 71);
+      return frame;
+    endfunction
+
+    function video_frame four_bands_frame();
+      video_frame frame;
+      frame = new_frame(luma_frame + 1, 256, 72);
+      frame.hblank = 0;
+      frame.vblank = 0;
+      for (int band = 0; band < 4; band++) begin
+        frame.add_band(4 + 16 * band, 12, scroll(81 + band, 2), 81 + band);
+      end
+      return frame;
+    endfunction
+
+    // A run of frames, each cut in row 0, starts at the given cycles after the last beat of frame A
+    // (fold_frame_a), and frame F starts at the last of them, so that every end of the run arrives
+    // while A's table waits and F can read the outcome. Each letter of kinds gives a frame's kind: E for
+    // an early frame with the detector on, O for the detector off. A burst of one-beat frames can follow
+    // the first frame, a tuser on every beat, and a second letter then applies from a frame inside
+    // the burst. A core reset can cut the run, in which case F is not played.
+    task fold_case(bit search, string kinds, int starts[$], int burst = 0, bit reset_in_wait = 1'b0, int lines = 0);
+      video_frame frame;
+      vector_field field;
+      int vectors_before;
+      band_config_t config_set;
+      longint reference;
+      longint previous_start;
+      longint reset_cycle;
+      realtime sampled;
+      longint arrived;
+      int frame_a;
+      int change;
+      bit any_off;
+      string text;
+
+      change = 0;
+      any_off = 1'b0;
+      for (int index = 0; index < kinds.len(); index++) begin
+        if (index > 0 && kinds[index] != kinds[index - 1]) begin
+          expect_scene(change == 0, $sformatf("at most one change of kind in the run %s", kinds));
+          change = index;
+        end
+        any_off |= kinds[index] == "O";
+      end
+      expect_scene(burst == 0 ? starts.size() == kinds.len() + 1 : starts.size() == 2 && kinds.len() <= 2,
+                   $sformatf("a start for every frame of the run %s and for F", kinds));
+
+      // the set of the first frame goes in during A, then the ring's copy takes the kind after the change
+      fold_ready(search);
+      frame_a = luma_frame + 1;
+      config_set = band_config_reset();
+      config_set.detector_enable = kinds[0] == "E";
+      fork
+        begin
+          wait_luma(frame_a, 2);
+          configure(config_set);
+          if (change != 0) begin
+            ring.write(7'h00, {7'b0000001, kinds[change] == "E"});
+          end
+        end
+      join_none
+      fold_frame_a(search, frame_a, reference);
+
+      // The change is sampled after the tuser of the frame before it, and the model is told of it once
+      // the interface's longest transfer time has passed.
+      arrived = 0;
+      if (change != 0) begin
+        previous_start = reference + starts[burst == 0 ? change - 1 : 0];
+        fork
+          begin
+            while (core_cycle < previous_start - 14) begin
+              core_cycles(1);
+            end
+            expect_scene(!ring.locked, "ring free for the change of kind");
+            align_ring();
+            sampled = $realtime + 2.5 * RING_PERIOD;
+            expect_scene(sampled >= real'(previous_start) * core_period, "change of kind sampled after the tuser before it");
+            ring.write(7'h09, 8'($urandom));
+            while ($realtime < sampled + 2 * RING_PERIOD + 5 * core_period) begin
+              core_cycles(1);
+            end
+            model.config_arrived();
+            arrived = core_cycle;
+          end
+        join_none
+      end
+
+      reset_cycle = 0;
+      if (reset_in_wait) begin
+        fork
+          begin
+            while (core_cycle < reference + starts[starts.size() - 1] - 40 + longint'($urandom_range(20))) begin
+              core_cycles(1);
+            end
+            frame_start_hold++;
+            reset_cycle = core_cycle;
+            core_reset_pulse(4);
+          end
+        join_none
+      end
+
+      for (int index = 0; index < starts.size() - 1; index++) begin
+        frame = new_frame(luma_frame + 1, 256, 40);
+        frame.hblank = 0;
+        frame.vblank = 0;
+        frame.cut_row = index == starts.size() - 2 ? lines : 0;
+        frame.cut_beat = burst > 0 ? 1 : 2;
+        frame.burst = burst;
+        play(frame, null, -1, reference + starts[index]);
+        expect_scene(luma_start_cycle == reference + starts[index] + burst,
+                     $sformatf("frame %0d of the run starts %0d cycles after A's last beat", index, starts[index]));
+      end
+      if (change != 0) begin
+        expect_scene(arrived != 0 && arrived < luma_start_cycle && model.core_config().detector_enable == (kinds[change] == "E"),
+                     "change of kind held by the core before the last frame of the run starts");
+      end
+
+      if (reset_in_wait) begin
+        while (reset_cycle == 0 || core_rst_n !== 1'b1) begin
+          core_cycles(8);
+        end
+        expect_scene(reset_cycle > reference + starts[starts.size() - 2] && reset_cycle < reference + starts[starts.size() - 1],
+                     "core reset after the last frame of the run starts and before A's table is written");
+        settle(1'b0);
+        frame_start_hold--;
+        expect_scene(model.frames_ended() == 0, "model reset with the core");
+        configure(band_config_reset());
+        status_sweep();
+
+        // The field of the first frame after the reset copies the override's block-row ranges before
+        // any table write, while they still hold what they had before the reset.
+        vectors_before = vectors_in;
+        frame = fold_band_frame();
+        field = new_field(frame, 0);
+        field.start_row = 1;
+        field.lag_rows = -1;
+        play(frame, field, -1);
+        drain();
+        expect_scene(model.frames_ended() == 0 && vectors_in == vectors_before + field.block_rows * field.vectors,
+                     "field of the first frame after the reset, before any frame end");
+      end else begin
+        frame = new_frame(luma_frame + 1, 256, 16);
+        frame.hblank = 0;
+        frame.vblank = 0;
+        play(frame, null, 2, reference + starts[starts.size() - 1]);
+        expect_scene(luma_start_cycle == reference + starts[starts.size() - 1],
+                     $sformatf("frame F starts %0d cycles after A's last beat", starts[starts.size() - 1]));
+        expect_scene(model.status_byte(7'h14) == 8'h04, "last frame of the run early");
+        if (any_off) begin
+          expect_scene(occupied_slots() == 0, "every slot freed by the run");
+        end else begin
+          expect_scene(occupied_slots() == (search ? 1 : 4) && slot_at(search ? 8 : 52) >= 0, "table of A carried over the run");
+        end
+        drain();
+        configure(band_config_reset());
+      end
+      if (trace) begin
+        text = $sformatf("fold: %s, run %s, starts", search ? "search" : "no search", kinds);
+        foreach (starts[i]) begin
+          text = {text, $sformatf(" %0d", starts[i])};
+        end
+        note($sformatf("%s, burst %0d, reset %0d, lines %0d, change held from %0d, %s", text, burst,
+                       reset_in_wait ? reset_cycle - reference : 0, lines, arrived == 0 ? 0 : arrived - reference,
+                       model.table_text()));
+      end
+    endtask
+
+    // Frame ends that arrive while another one waits for the table write. The cases with a search
+    // place F's tuser at the last cycle that still meets the wait (103 cycles after A's last beat),
+    // those without one at the last cycle of the four-round merge.
+    task three_ends();
+      // release 1.1's case: B with the detector off, C early
       three_ends_case(100, 256);
+
+      // runs of two and three, with a search
+      fold_case(1'b1, "EE", '{12, 78, 103});
+      fold_case(1'b1, "EO", '{12, 78, 103});
+      fold_case(1'b1, "OE", '{12, 78, 103});
+      fold_case(1'b1, "OO", '{12, 78, 103});
+      fold_case(1'b1, "EEE", '{12, 26, 78, 103});
+      fold_case(1'b1, "EEO", '{12, 26, 78, 103});
+      fold_case(1'b1, "OOE", '{12, 26, 78, 103});
+      fold_case(1'b1, "EOO", '{12, 78, 90, 103});
+      fold_case(1'b1, "OEE", '{12, 78, 90, 103});
+      fold_case(1'b1, "OOO", '{12, 26, 78, 103});
+
+      // a tuser on every beat after B, whose end meets the start of A's merge
+      fold_case(1'b1, "E", '{12, 103}, 80);
+      fold_case(1'b1, "O", '{12, 103}, 80);
+      fold_case(1'b1, "EO", '{12, 103}, 80);
+      fold_case(1'b1, "OE", '{12, 103}, 80);
+
+      // the end of C one cycle after the wait, in the cycle that starts the merge of B's end
+      fold_case(1'b1, "EO", '{12, 78, 104});
+      fold_case(1'b1, "OE", '{12, 78, 104});
+
+      // an early frame with one complete line ends soon after the wait
+      fold_case(1'b1, "EE", '{12, 40, 320}, 0, 1'b0, 1);
+
+      // a core reset while the end of B waits
+      fold_case(1'b1, "OO", '{12, 40, 100}, 0, 1'b1);
+
+      // no search
+      fold_case(1'b0, "EE", '{12, 40, FOLD_MERGE_LAST});
+      fold_case(1'b0, "EO", '{12, 78, FOLD_MERGE_LAST});
+      fold_case(1'b0, "OE", '{12, 78, FOLD_MERGE_LAST});
+      fold_case(1'b0, "OO", '{12, 40, FOLD_MERGE_LAST});
+      fold_case(1'b0, "E", '{12, FOLD_MERGE_LAST}, FOLD_MERGE_LAST - 24);
+      fold_case(1'b0, "O", '{12, FOLD_MERGE_LAST}, FOLD_MERGE_LAST - 24);
+      fold_case(1'b0, "OE", '{12, 78, FOLD_MERGE_LAST + 1});
+    endtask
+
+    task run_tracker_three_ends();
+      three_ends();
       drain();
       closing_frame();
     endtask
--- /dev/null
+++ b/tb/fold_check.sv
@@ -0,0 +1,41 @@
+module fold_check (
+  input logic gclk_edge,
+  input logic rst_n,
+  input logic frame_end,
+  input logic row_done,
+  input logic pending,
+  input logic merge_start
+);
+
+  import tb_env_pkg::*;
+
+  int lines;
+
+  // A frame end that arrives while another one waits is folded into it, which is exact only for a
+  // frame with no complete line. A fold after a complete line means that a table write came late.
+  always @(posedge gclk_edge) begin
+    if (!rst_n) begin
+      lines = 0;
+    end else begin
+      if (frame_end && pending && !merge_start && lines != 0) begin
+        fail($sformatf("frame end folded into a waiting one after %0d complete lines", lines));
+      end
+      if (frame_end) begin
+        lines = 0;
+      end
+      if (row_done) begin
+        lines++;
+      end
+    end
+  end
+
+endmodule
+
+bind band_finder fold_check u_fold_check (
+  .gclk_edge   (gclk_edge),
+  .rst_n       (rst_n),
+  .frame_end   (frame_end),
+  .row_done    (row_done),
+  .pending     (pending),
+  .merge_start (merge_start)
+);
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -7,6 +7,11 @@
 RTL := $(patsubst rtl/%,$(RTL_DIR)/%,$(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
 BENCH := $(addprefix $(ROOT)/,$(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
 MODELS := $(wildcard $(ROOT)/tb/models/*.sv)
+
+# The fold check is bound inside band_finder. Sign-off's bench must not reach
+# inside the design, and a netlist has none of the signals, so only the builds
+# of this file compile it.
+CHECKS := $(ROOT)/tb/fold_check.sv
 RUNS := workload partial idle ring bands tracker override errors gaps core_reset ring_reset both_resets
 
 # core period of the runs, the design's first clock unless given
@@ -22,7 +27,7 @@
 RUN_ARGS ?=
 
 .PHONY: bench bench-misses build bench-ranges-fails bench-two-writes-fails bench-three-ends-fails \
-  bench-period-fails bench-soak bench-soak-fails $(addprefix run-,$(RUNS))
+  bench-fold-fails bench-period-fails bench-soak bench-soak-fails $(addprefix run-,$(RUNS))
 
 # a run passes when its last line is BENCH PASS and it printed no error
 bench: $(addprefix run-,$(RUNS))
@@ -36,27 +41,40 @@
 
 build: $(PROGRAM)
 
-$(PROGRAM): $(RTL) $(BENCH) $(MODELS) $(ROOT)/design.json
+$(PROGRAM): $(RTL) $(BENCH) $(CHECKS) $(MODELS) $(ROOT)/design.json
 	mkdir -p $(BUILD)
-	cd $(ROOT) && verilator $(VERILATOR_FLAGS) -MAKEFLAGS "$(MAKE_FLAGS)" $(MODELS) $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 \
+	cd $(ROOT) && verilator $(VERILATOR_FLAGS) -MAKEFLAGS "$(MAKE_FLAGS)" $(MODELS) $(RTL) $(BENCH) $(CHECKS) > $(BUILD)/build.log 2>&1 \
 	  || { tail -n 30 $(BUILD)/build.log; exit 1; }
 
 $(addprefix run-,$(RUNS)): run-%: $(PROGRAM)
 	-cd $(ROOT) && timeout 600 $(PROGRAM) +test=$* $(RUN_ARGS) +period_ns=$(PERIOD_NS) > $(BUILD)/run.$*.log 2>&1
 
-# runs that fail on the design, each a miss listed in signoff/pending, and
-# kept out of sign-off's runs until the design is fixed
-MISSES := tracker_three_ends
+# Runs outside sign-off's twelve. Those listed in MISSES fail on the design,
+# each a miss in signoff/pending, and every other one must pass, so that a
+# listed run that passes is taken off the list and joins sign-off's runs.
+EXTRA_RUNS := tracker_two_writes tracker_three_ends
+MISSES :=
 
 bench-misses: $(PROGRAM)
 	@if [ -z "$(strip $(MISSES))" ]; then echo "no bench run is listed as failing on the design"; fi
-	@cd $(ROOT) && failed=0; for run in $(MISSES); do \
+	@cd $(ROOT) && failed=0; for run in $(EXTRA_RUNS); do \
 	  timeout 600 $(PROGRAM) +test=$$run $(RUN_ARGS) +period_ns=$(PERIOD_NS) > $(BUILD)/run.$$run.log 2>&1; \
 	  last=$$(grep -v '^FIGURE \|^- \|^\s*$$' $(BUILD)/run.$$run.log | tail -n 1); \
 	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(BUILD)/run.$$run.log; then \
-	    echo "$$run pass"; \
+	    verdict="pass"; \
+	  else \
+	    verdict="FAIL: $$(grep -m1 -o 'Assertion failed.*\|BENCH FAIL.*' $(BUILD)/run.$$run.log)"; \
+	  fi; \
+	  case " $(MISSES) " in \
+	    *" $$run "*) listed=1 ;; \
+	    *) listed=0 ;; \
+	  esac; \
+	  if [ $$listed = 1 ] && [ "$$verdict" = pass ]; then \
+	    echo "$$run passes but is listed as failing"; failed=1; \
+	  elif [ $$listed = 1 ]; then \
+	    echo "$$run $$verdict (listed)"; failed=1; \
 	  else \
-	    echo "$$run FAIL: $$(grep -m1 -o 'Assertion failed.*' $(BUILD)/run.$$run.log)"; failed=1; \
+	    echo "$$run $$verdict"; [ "$$verdict" = pass ] || failed=1; \
 	  fi; \
 	done; exit $$failed
 
@@ -107,17 +125,20 @@
 	fi; \
 	exit $$status
 
-# The three-end cases of the tracker run must fail on a copy of the RTL whose
-# tracker flag toggles while a search runs (sign-off's mutant 5), which writes
-# the table two cycles later, and their scene check on a copy of the bench that
-# starts frame C before the set for it can have reached the core.
+# The three-end cases of the tracker run must fail on release 1.1's band
+# finder, which keeps only the flags of the latest frame end that waits. Their
+# scene checks must fail on a copy of the bench that starts frame C before the
+# set for it can have reached the core, and on one that leaves the detector on
+# in every frame of a run.
 THREE_ENDS_RTL := $(BUILD)/three_ends_rtl
 THREE_ENDS_BENCH := $(BUILD)/three_ends_bench
+FOLD_KINDS_BENCH := $(BUILD)/fold_kinds_bench
 
 bench-three-ends-fails:
 	rm -rf $(THREE_ENDS_RTL) && mkdir -p $(THREE_ENDS_RTL) && cp -r $(ROOT)/rtl $(THREE_ENDS_RTL)/rtl
-	sed -i 's/(update_pending \&\& search_busy)/(!update_pending \&\& search_busy)/' $(THREE_ENDS_RTL)/rtl/band_tracker.sv
-	grep -q '(!update_pending && search_busy)' $(THREE_ENDS_RTL)/rtl/band_tracker.sv
+	sed -i 's/pending_enabled <= frame_enabled & (pending_enabled | !pending | merge_start);/pending_enabled <= frame_enabled;/' \
+	  $(THREE_ENDS_RTL)/rtl/band_finder.sv
+	grep -q 'pending_enabled <= frame_enabled;' $(THREE_ENDS_RTL)/rtl/band_finder.sv
 	$(MAKE) -f $(ROOT)/tb/tb.mk build BUILD=$(THREE_ENDS_RTL) RTL_DIR=$(THREE_ENDS_RTL)/rtl
 	-cd $(ROOT) && timeout 600 $(THREE_ENDS_RTL)/obj/Vband_detector_tb +test=tracker +period_ns=$(PERIOD_NS) > $(THREE_ENDS_RTL)/run.log 2>&1
 	rm -rf $(THREE_ENDS_BENCH) && mkdir -p $(THREE_ENDS_BENCH) && cp -r $(ROOT)/tb $(THREE_ENDS_BENCH)/tb
@@ -125,11 +146,16 @@
 	grep -q 'reference + delay - 48);' $(THREE_ENDS_BENCH)/tb/band_test_pkg.sv
 	$(MAKE) -f $(ROOT)/tb/tb.mk build BUILD=$(THREE_ENDS_BENCH) BENCH="$(subst $(ROOT)/tb/,$(THREE_ENDS_BENCH)/tb/,$(BENCH))"
 	-cd $(ROOT) && timeout 600 $(THREE_ENDS_BENCH)/obj/Vband_detector_tb +test=tracker_two_writes +period_ns=$(PERIOD_NS) > $(THREE_ENDS_BENCH)/run.log 2>&1
+	rm -rf $(FOLD_KINDS_BENCH) && mkdir -p $(FOLD_KINDS_BENCH) && cp -r $(ROOT)/tb $(FOLD_KINDS_BENCH)/tb
+	sed -i 's/config_set.detector_enable = kinds\[0\] == "E";/config_set.detector_enable = 1'"'"'b1;/' $(FOLD_KINDS_BENCH)/tb/band_test_pkg.sv
+	! grep -q 'kinds\[0\] == "E";' $(FOLD_KINDS_BENCH)/tb/band_test_pkg.sv
+	$(MAKE) -f $(ROOT)/tb/tb.mk build BUILD=$(FOLD_KINDS_BENCH) BENCH="$(subst $(ROOT)/tb/,$(FOLD_KINDS_BENCH)/tb/,$(BENCH))"
+	-cd $(ROOT) && timeout 600 $(FOLD_KINDS_BENCH)/obj/Vband_detector_tb +test=tracker_three_ends +period_ns=$(PERIOD_NS) > $(FOLD_KINDS_BENCH)/run.log 2>&1
 	@status=0; \
 	if grep -q "ring byte 2 of run '{'h0, 'h20, 'h[0-9a-f]*}: read 0x18, expected 0x0" $(THREE_ENDS_RTL)/run.log && ! grep -q '^BENCH PASS' $(THREE_ENDS_RTL)/run.log; then \
-	  echo "the tracker run fails on the copy with the late table write, as it must"; \
+	  echo "the tracker run fails on release 1.1's band finder, as it must"; \
 	else \
-	  echo "the tracker run did not fail on the copy with the late table write"; status=1; \
+	  echo "the tracker run did not fail on release 1.1's band finder"; status=1; \
 	fi; \
 	if grep -q 'scene did not reach its case: set with the detector on held by the core before the tuser of C' $(THREE_ENDS_BENCH)/run.log \
 	    && ! grep -q '^BENCH PASS' $(THREE_ENDS_BENCH)/run.log; then \
@@ -137,8 +163,37 @@
 	else \
 	  echo "the scene check did not fail on the bench copy that starts frame C early"; status=1; \
 	fi; \
+	if grep -q 'scene did not reach its case: every slot freed by the run' $(FOLD_KINDS_BENCH)/run.log \
+	    && ! grep -q '^BENCH PASS' $(FOLD_KINDS_BENCH)/run.log; then \
+	  echo "the scene check fails on the bench copy that leaves the detector on, as it must"; \
+	else \
+	  echo "the scene check did not fail on the bench copy that leaves the detector on"; status=1; \
+	fi; \
 	exit $$status
 
+# The fold check must fire on a copy of the RTL whose table write waits 512
+# cycles in the write state, so that an early frame with one complete line
+# ends while another frame end waits. The run is let on past its first error,
+# since the late write also changes the status that the bench reads.
+FOLD_RTL := $(BUILD)/fold_rtl
+
+bench-fold-fails:
+	rm -rf $(FOLD_RTL) && mkdir -p $(FOLD_RTL) && cp -r $(ROOT)/rtl $(FOLD_RTL)/rtl
+	sed -i -e 's/^  logic             table_write;$$/  logic             table_write;\n  logic [9:0]       write_wait;/' \
+	  -e 's/if (!search_busy) begin/if (!search_busy \&\& write_wait[9]) begin/' \
+	  -e 's/assign table_write = (state == WRITE) \& !search_busy;/assign table_write = (state == WRITE) \& !search_busy \& write_wait[9];\n\n  always_ff @(posedge gclk_edge)\n    write_wait <= (state == WRITE) ? write_wait + 10'"'"'d1 : 10'"'"'d0;/' \
+	  $(FOLD_RTL)/rtl/band_finder.sv
+	grep -q 'if (!search_busy && write_wait\[9\]) begin' $(FOLD_RTL)/rtl/band_finder.sv
+	grep -q 'write_wait <= (state == WRITE)' $(FOLD_RTL)/rtl/band_finder.sv
+	$(MAKE) -f $(ROOT)/tb/tb.mk build BUILD=$(FOLD_RTL) RTL_DIR=$(FOLD_RTL)/rtl
+	-cd $(ROOT) && timeout 600 $(FOLD_RTL)/obj/Vband_detector_tb +test=tracker_three_ends +verilator+error+limit+100000 +period_ns=$(PERIOD_NS) \
+	  > $(FOLD_RTL)/run.log 2>&1
+	@if grep -q 'frame end folded into a waiting one after [1-9][0-9]* complete lines' $(FOLD_RTL)/run.log && ! grep -q '^BENCH PASS' $(FOLD_RTL)/run.log; then \
+	  echo "the fold check fires on the copy with the late table write, as it must"; \
+	else \
+	  echo "the fold check did not fire on the copy with the late table write"; exit 1; \
+	fi
+
 # A period that is no whole number of ps can't be kept at the bench's 1 ps
 # precision, and one outside the core clock's generators can't be made, so a
 # run given either must fail at once instead of drifting.
@@ -158,8 +213,9 @@
 	fi; \
 	exit $$status
 
-# The twelve runs and tracker_two_writes from seeds 1 to SOAK_SEEDS, SOAK_JOBS
-# at a time (scripts/bench/soak.sh). The landing checks run seed 1 alone.
+# The twelve runs, tracker_two_writes and tracker_three_ends from seeds 1 to
+# SOAK_SEEDS, SOAK_JOBS at a time (scripts/bench/soak.sh). The landing checks
+# run seed 1 alone.
 SOAK_SEEDS ?= 100
 SOAK_JOBS ?= 8
 
--- a/tb/video_frame_pkg.sv
+++ b/tb/video_frame_pkg.sv
@@ -45,6 +45,7 @@
     bit drop_tlast[int];            // that row's last beat has no tlast
     int cut_row = -1;               // stop before this beat; the next frame starts there
     int cut_beat = 0;
+    int burst = 0;                  // one-beat frames right after the cut, a tuser on every beat
 
     function void add_band(int first_row, int rows, int offset, int seed, bit hidden = 1'b0, int glyph_rows = 4,
                            bit faint = 1'b0);
--- a/tb/video_source_pkg.sv
+++ b/tb/video_source_pkg.sv
@@ -23,6 +23,7 @@
     int              row;
     int              index;
     int              length;
+    int              burst_sent;
 
     function new();
       state = VIDEO_IDLE;
@@ -46,6 +47,7 @@
       row = 0;
       index = 0;
       length = frame.beats_in_row(0);
+      burst_sent = 0;
       state = VIDEO_BLANK;
     endfunction
 
@@ -109,7 +111,15 @@
         return;
       end
       if (row == frame.cut_row && index == frame.cut_beat) begin
-        finish();
+        if (burst_sent == frame.burst) begin
+          finish();
+          return;
+        end
+        burst_sent++;
+        video_tvalid = 1'b1;
+        video_tuser = 1'b1;
+        video_tlast = 1'b0;
+        video_tdata = frame.beat_data(0, burst_sent % length);
         return;
       end
       if (frame.gap_percent > 0 && index > 0 && row >= frame.gap_first_row && row <= frame.gap_last_row
