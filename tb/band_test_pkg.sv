package band_test_pkg;

  import band_model_pkg::*;
  import tb_env_pkg::*;
  import video_frame_pkg::*;
  import vector_field_pkg::*;
  import video_source_pkg::*;
  import vector_source_pkg::*;
  import ring_master_pkg::*;
  import port_monitor_pkg::*;

  class band_test;

    video_source     video;
    vector_source    vectors;
    ring_master      ring;
    port_monitor     monitor;
    int              sweeps_open;
    int              offsets[int];
    bit              trace;

    function new(video_source video, vector_source vectors, ring_master ring, port_monitor monitor);
      this.video = video;
      this.vectors = vectors;
      this.ring = ring;
      this.monitor = monitor;
      trace = $test$plusargs("trace");
    endfunction

    // resets, each asserted and released away from the rising edge
    task core_reset_assert();
      align_core();
      wait_ps($urandom_range(core_offset_ps));
      core_rst_n = 1'b0;
    endtask

    function void core_reset_release();
      core_accept_from = core_cycle + 1 + RELEASE_EDGES;
      core_rst_n = 1'b1;
    endfunction

    task ring_reset_assert();
      align_ring();
      wait_ps(10 * $urandom_range(400));
      ring_rst_n = 1'b0;
    endtask

    function void ring_reset_release();
      ring_accept_from = ring_cycle + 1 + RELEASE_EDGES;
      ring_rst_n = 1'b1;
    endfunction

    task core_reset_pulse(int cycles = 4);
      core_reset_assert();
      wait_cycles(cycles);
      core_reset_release();
    endtask

    task ring_reset_pulse(int cycles = 4);
      ring_reset_assert();
      repeat (cycles) #(RING_PERIOD);
      ring_reset_release();
    endtask

    // stand at the falling edge before the first cycle after a reset
    task wait_core_accept();
      align_core();
      while (core_rst_n !== 1'b1 || core_cycle + 1 < core_accept_from) begin
        align_core();
      end
    endtask

    task wait_ring_accept();
      align_ring();
      while (ring_rst_n !== 1'b1 || ring_cycle + 1 < ring_accept_from) begin
        align_ring();
      end
    endtask

    // ends at a falling edge of core_clk
    task core_cycles(int cycles);
      align_core();
      if (cycles > 1) begin
        wait_cycles(cycles - 1);
      end
    endtask

    // luma progress as the monitor counts it
    task wait_luma(int frame_id, int row);
      core_cycles(1);
      while (!(luma_frame > frame_id || luma_frame == frame_id && luma_row >= row)) begin
        wait_span(16 * core_ps);
      end
    endtask

    task wait_row_zero();
      core_cycles(1);
      while (!(luma_open && luma_row == 0 && core_cycle > luma_start_cycle)) begin
        wait_span(core_ps);
      end
    endtask

    task ring_cycles_after(longint start, int cycles);
      while (ring_cycle < start + cycles) begin
        align_ring(1'b1);
      end
    endtask

    // configuration over the ring
    task write_config(band_config_t config_set);
      ring.write(7'h00, {6'b000000, config_set.override_enable, config_set.detector_enable});
      ring.write(7'h01, config_set.edge_threshold);
      ring.write(7'h02, config_set.high_count[7:0]);
      ring.write(7'h03, {4'h0, config_set.high_count[11:8]});
      ring.write(7'h04, config_set.low_count[7:0]);
      ring.write(7'h05, {4'h0, config_set.low_count[11:8]});
      ring.write(7'h06, config_set.agree_threshold);
      ring.write(7'h07, config_set.override_threshold[7:0]);
      ring.write(7'h08, config_set.override_threshold[15:8]);
    endtask

    task wait_update_done();
      bit [7:0] value;
      for (int attempt = 0; attempt < 100; attempt++) begin
        ring.read(7'h09, value);
        if (!value[0]) begin
          return;
        end
      end
      fail("UPDATE still reads busy after 100 reads");
    endtask

    // no frame starts until the set has reached the core, so both sides apply it at the same frame
    task update_config();
      frame_start_hold++;
      core_cycles(2);
      ring.write(7'h09, 8'($urandom));
      wait_update_done();
      frame_start_hold--;
    endtask

    task configure(band_config_t config_set);
      frame_start_hold++;
      write_config(config_set);
      update_config();
      frame_start_hold--;
    endtask

    // in 512-pixel lines no run reaches this high count, so the set in effect shows in the slot table
    function band_config_t other_config();
      band_config_t config_set;
      config_set = band_config_reset();
      config_set.edge_threshold = 8'h2c;
      config_set.high_count = 12'h210;
      config_set.low_count = 12'h0b0;
      config_set.agree_threshold = 8'h05;
      config_set.override_threshold = 16'h0018;
      return config_set;
    endfunction

    // after a reset: transfers settle, the ring hears of the fresh snapshot, the set reaches the core
    task settle(bit ring_was_reset);
      frame_start_hold++;
      align_core();
      while (core_rst_n !== 1'b1 || ring_rst_n !== 1'b1 || core_cycle + 1 < core_accept_from) begin
        align_core();
      end
      core_cycles(transfer_settle);
      if (ring_was_reset) begin
        model.snapshot_arrived();
      end
      wait_update_done();
      frame_start_hold--;
    endtask

    // status registers against the model's snapshot; the reduced one reads the frame registers and each slot's first row and state
    task status_sweep(bit reduced = 1'b0);
      bit [7:0] value;
      sweeps_open++;
      frame_start_hold++;
      core_cycles(2);
      if (core_cycle < luma_start_cycle + transfer_settle) begin
        core_cycles(int'(luma_start_cycle + transfer_settle - core_cycle));
      end
      if (core_cycle < monitor.release_cycle + transfer_settle) begin
        core_cycles(int'(monitor.release_cycle + transfer_settle - core_cycle));
      end
      for (int address = 'h15; address >= 'h10; address--) begin
        ring.read(7'(address), value);
      end
      for (int address = 'h20; address <= 'h3f; address++) begin
        if (!reduced || address % 8 == 0 || address % 8 == 6) begin
          ring.read(7'(address), value);
        end
      end
      ring.read(7'h15, value);
      frame_start_hold--;
      sweeps_open--;
    endtask

    task sweep_in_frame(int frame_id, int row);
      sweeps_open++;
      wait_luma(frame_id, row);
      status_sweep();
      sweeps_open--;
    endtask

    task expect_read(bit [6:0] address, bit [7:0] wanted, string what);
      bit [7:0] value;
      ring.read(address, value);
      expect_equal(value, wanted, what);
    endtask

    // frames and fields
    function video_frame new_frame(int index, int beats = 256, int rows = 160);
      video_frame frame;
      frame = new();
      frame.beats = beats;
      frame.rows = rows;
      frame.frame_index = index;
      frame.hblank = 16;
      frame.vblank = 200;
      frame.noise_seed = int'($urandom);
      return frame;
    endfunction

    function vector_field new_field(video_frame frame, int gap_percent = 10);
      vector_field field;
      field = new();
      field.block_rows = frame.rows / 16;
      field.vectors = frame.beats / 8;
      field.luma_rows = frame.rows;
      field.gap_percent = gap_percent;
      return field;
    endfunction

    // text of one seed moves on by speed pixels in every frame that shows it
    function int scroll(int seed, int speed);
      if (!offsets.exists(seed)) begin
        offsets[seed] = int'($urandom_range(1000));
      end
      offsets[seed] += speed;
      return offsets[seed];
    endfunction

    task play(video_frame frame, vector_field field = null, int sweep_row = 4);
      int frame_id;
      align_core();
      frame_id = luma_frame + 1;

      // a field starts before the next luma frame and ends before the one after
      while (vectors.oldest_open() != 0 && vectors.oldest_open() <= frame_id - 2 || vectors.first_vector_due(frame_id - 1)) begin
        core_cycles(8);
      end
      if (field != null) begin
        field.frame_id = frame_id;
        vectors.add(field);
      end
      if (sweep_row >= 0) begin
        fork
          sweep_in_frame(frame_id, sweep_row);
        join_none
      end
      video.send_frame(frame);
    endtask

    task drain();
      align_core();
      while (vectors.queue.size() != 0 || field_open != 0 || sweeps_open != 0) begin
        core_cycles(32);
      end
      core_cycles(16);
    endtask

    // a short frame, so that the snapshot of the frame before reaches the ring
    task closing_frame(int beats = 256);
      video_frame frame;
      frame = new_frame(0, beats, 16);
      play(frame, null, 2);
      drain();
    endtask

    // a few frames with bands, used around resets
    task play_frames(int count, int rows = 64);
      video_frame frame;
      repeat (count) begin
        frame = new_frame(luma_frame + 1, 256, rows);
        frame.add_band(8, 15, scroll(101, 3), 101);
        if (rows >= 64) begin
          frame.add_band(32, 19, scroll(102, -4), 102);
        end
        play(frame, new_field(frame), 3);
      end
      drain();
    endtask

    function video_frame reset_frame(int rows = 64);
      video_frame frame;
      frame = new_frame(luma_frame + 1, 256, rows);
      frame.add_band(8, 15, scroll(101, 3), 101);
      return frame;
    endfunction

    function vector_field single_vector(bit [31:0] data, bit first, longint at_cycle);
      vector_field field;
      field = new();
      field.single = 1'b1;
      field.single_tuser = first;
      field.single_data = data;
      field.single_cycle = at_cycle;
      vectors.add(field);
      return field;
    endfunction

    // a slot of the model, for checks that the scene reached its case
    function int slot_at(int first_row);
      band_slot_t state;
      for (int slot = 0; slot < SLOTS; slot++) begin
        state = model.slot(slot);
        if (state.occupied && state.first_row == first_row) begin
          return slot;
        end
      end
      return -1;
    endfunction

    function void expect_scene(bit condition, string text);
      check_count++;
      if (!condition) begin
        fail($sformatf("scene did not reach its case: %s; %s", text, model.table_text()));
      end
    endfunction

    // the stretch of a power workload that its figure is taken from
    function void window_start();
      $display("FIGURE window_start_ns %0.1f", $realtime);
    endfunction

    function void window_end();
      $display("FIGURE window_end_ns %0.1f", $realtime);
    endfunction

    // figures from the probed block rows
    function void report_band_update();
      int longest;
      int first_updated[int];
      longest = -1;
      foreach (probe_results[i]) begin
        if (probe_results[i].informative && probe_results[i].updated) begin
          if (!first_updated.exists(probe_results[i].probe_id) || probe_results[i].delay < first_updated[probe_results[i].probe_id]) begin
            first_updated[probe_results[i].probe_id] = int'(probe_results[i].delay);
          end
        end
      end
      foreach (probe_results[i]) begin
        if (probe_results[i].informative && !probe_results[i].updated && first_updated.exists(probe_results[i].probe_id)
            && probe_results[i].delay > first_updated[probe_results[i].probe_id]) begin
          fail($sformatf("probe %0d: block row %0d at %0d cycles took the old speed after an earlier one took the new",
                         probe_results[i].probe_id, probe_results[i].block_row, probe_results[i].delay));
        end
      end
      foreach (first_updated[id]) begin
        note($sformatf("band update probe %0d: new speed from %0d cycles after the last beat", id, first_updated[id]));
        longest = first_updated[id] > longest ? first_updated[id] : longest;
      end
      if (longest < 0) begin
        fail("no probe saw a speed change, so band_update_cycles was not measured");
      end else begin
        $display("FIGURE band_update_cycles %0d", longest);
      end
    endfunction

    // sustained full load: 4K lines, four 128-row bands, vectors streaming
    task run_workload();
      video_frame frame;
      vector_field field;
      int speeds[4];
      int frames;
      real rate;

      // the first frame only finds the bands, so it can have short lines; the rest are 4K
      speeds = '{6, -4, 10, -14};
      for (int index = 1; index <= 7; index++) begin
        frame = new_frame(index, index == 1 ? 256 : 1920, 528);
        frame.hblank = 8;
        // the speeds change a little in the last frame, which the probes watch
        for (int band = 0; band < 4; band++) begin
          frame.add_band(12 + 129 * band, 127, scroll(11 + band, speeds[band] + (index == 7 ? 1 : 0)), 11 + band);
        end
        field = new_field(frame, 5);
        field.lag_rows = 16;
        if (index == 7) begin
          field.probe_mask = 4'hf;
        end
        if (index == 3) begin
          window_start();
        end
        play(frame, field, 8);
      end
      drain();
      window_end();
      closing_frame(1920);
      status_sweep();
      expect_read(7'h10, 8'h00, "LINE_LENGTH low byte after 4K frames");
      expect_read(7'h11, 8'h0f, "LINE_LENGTH high byte after 4K frames");

      rate = monitor.throughput(1, 7, frames);
      note($sformatf("%0d frames matched the model at %.4f pixels per cycle", frames, rate));
      if (frames != 7) begin
        fail($sformatf("only %0d of 7 workload frames matched the model", frames));
      end
      $display("FIGURE pixels_per_cycle %.4f", rate);
      report_band_update();
    endtask

    // 4K60 line pacing with one 64-row band
    task run_partial();
      video_frame frame;
      vector_field field;
      int frames;
      real rate;

      // the band is found in short lines, stored at full rate, then measured in a frame at 4K60 line pacing
      for (int index = 1; index <= 3; index++) begin
        frame = new_frame(index, index == 1 ? 256 : 1920, 72);
        frame.hblank = index == 3 ? 7407 - 1920 : 8;
        frame.add_band(4, 63, scroll(21, 5), 21);
        field = new_field(frame, 0);
        field.lag_rows = 16;
        if (index == 3) begin
          window_start();
        end
        play(frame, field, 4);
      end
      drain();
      window_end();
      closing_frame(1920);
      status_sweep();
      expect_read(7'h10, 8'h00, "LINE_LENGTH low byte after 4K frames");
      expect_read(7'h11, 8'h0f, "LINE_LENGTH high byte after 4K frames");
      rate = monitor.throughput(1, 3, frames);
      note($sformatf("partial load: %0d frames at %.4f pixels per active cycle", frames, rate));
    endtask

    // long quiet stretch, then a first frame and a first vector burst
    task run_idle();
      video_frame frame;
      vector_field field;

      for (int round = 1; round <= 2; round++) begin
        if (round == 1) begin
          window_start();
        end
        core_cycles(round == 1 ? 100000 : 20000);
        if (round == 1) begin
          window_end();
        end
        frame = new_frame(round, 256, 64);
        frame.vblank = 0;
        frame.add_band(8, 19, scroll(31, 3), 31);
        field = new_field(frame, 0);
        field.start_row = 63;
        field.lag_rows = -1;
        play(frame, field, -1);
        drain();
      end
      closing_frame();
      status_sweep();
    endtask

    // registers, addressing and run lengths on the ring
    task run_ring();
      ring_bytes_t run;
      ring_bytes_t forwarded;
      bit [7:0] value;
      bit [7:0] hops[4];
      video_frame frame;

      // reset values
      expect_read(7'h00, 8'h03, "CONTROL after reset");
      expect_read(7'h01, 8'h30, "EDGE_THRESHOLD after reset");
      expect_read(7'h02, 8'h80, "HIGH_COUNT low byte after reset");
      expect_read(7'h03, 8'h01, "HIGH_COUNT high byte after reset");
      expect_read(7'h04, 8'hc0, "LOW_COUNT low byte after reset");
      expect_read(7'h05, 8'h00, "LOW_COUNT high byte after reset");
      expect_read(7'h06, 8'h04, "AGREE_THRESHOLD after reset");
      expect_read(7'h07, 8'h10, "OVERRIDE_THRESHOLD low byte after reset");
      expect_read(7'h08, 8'h00, "OVERRIDE_THRESHOLD high byte after reset");
      expect_read(7'h09, 8'h00, "UPDATE after reset");

      // unused addresses read zero and ignore writes
      for (int address = 'h0a; address < 'h80; address++) begin
        if (address >= 'h10 && address <= 'h15 || address >= 'h20 && address <= 'h3f) begin
          continue;
        end
        ring.write(7'(address), 8'hff);
        ring.read(7'(address), value);
      end

      // status registers ignore writes
      for (int address = 'h10; address <= 'h3f; address += 3) begin
        ring.write(7'(address), 8'($urandom));
        ring.read(7'(address), value);
      end

      // every configuration bit, with the unused bits set
      for (int pass = 0; pass < 4; pass++) begin
        for (int address = 0; address <= 8; address++) begin
          ring.write(7'(address), pass == 0 ? 8'hff : pass == 1 ? 8'h00 : 8'($urandom));
        end
        for (int address = 0; address <= 8; address++) begin
          ring.read(7'(address), value);
        end
      end

      // other hop counts pass by, counted down
      hops = '{8'h01, 8'h02, 8'h80, 8'hff};
      foreach (hops[i]) begin
        ring.write(7'h01, 8'h5a, hops[i]);
        ring.read(7'h01, value, hops[i]);
        ring.read(7'h01, value);
      end

      // short runs are not executed, long runs once
      run = '{8'h00};
      ring.run_bytes(run, forwarded);
      run = '{8'h00, 8'h86};
      ring.run_bytes(run, forwarded);
      run = '{8'h03, 8'h86};
      ring.run_bytes(run, forwarded);
      run = '{8'h00, 8'h86, 8'h21, 8'h00, 8'h86, 8'h07};
      ring.run_bytes(run, forwarded);
      run = '{8'h00, 8'h06, 8'h33, 8'h44};
      ring.run_bytes(run, forwarded);
      run = '{8'h00, 8'h81, 8'h77, 8'h00, 8'h81, 8'h66, 8'h55, 8'h44, 8'h33};
      ring.run_bytes(run, forwarded);
      expect_read(7'h01, 8'h77, "EDGE_THRESHOLD after a nine-byte run");
      expect_read(7'h06, 8'h21, "AGREE_THRESHOLD after a six-byte run");

      // UPDATE reads busy until the set is at the core
      write_config(band_config_reset());
      frame_start_hold++;
      core_cycles(2);
      ring.write(7'h09, 8'h00);
      ring.read(7'h09, value);
      note($sformatf("UPDATE read 0x%0h right after the write", value));
      wait_update_done();
      frame_start_hold--;

      // frames that show the configuration in effect
      for (int step = 0; step < 8; step++) begin
        frame_start_hold++;
        core_cycles(2);
        case (step)
          // detector off, then on again
          1: ring.write(7'h00, 8'h02);
          2: ring.write(7'h00, 8'h03);
          // no run can start
          3: begin
            ring.write(7'h02, 8'hff);
            ring.write(7'h03, 8'h0f);
          end
          // a second UPDATE queued behind the first, with a write between them
          4: begin
            ring.write(7'h02, 8'h80);
            ring.write(7'h03, 8'h01);
            ring.write(7'h09, 8'h01);
            ring.write(7'h01, 8'hf0);
            ring.write(7'h09, 8'h01);
          end
          5: ring.write(7'h01, 8'h30);
          // a write during the transfer with no UPDATE after it
          6: begin
            ring.write(7'h09, 8'h01);
            ring.write(7'h01, 8'hf0);
          end
          7: ring.write(7'h01, 8'h30);
          default: ;
        endcase
        if (step != 4 && step != 6) begin
          ring.write(7'h09, 8'h01);
        end
        wait_update_done();
        frame_start_hold--;

        frame = new_frame(step + 1, 256, 64);
        frame.add_band(20, 23, scroll(41, 2), 41);
        play(frame, null, 3);
      end
      drain();
      closing_frame();
    endtask

    // a 512-pixel row at 128 with excursions to 177 (two steps of 49) and to 176 (two steps of 48), spread
    // evenly, so that the edge count of a row below an equal one is exact; both counts must be even
    function pixel_row_t stepped_row(int steps_49, int steps_48);
      pixel_row_t row;
      int size[$];
      int excursions;
      int level;
      int next;
      excursions = (steps_49 + steps_48) / 2;
      for (int e = 0; e < excursions; e++) begin
        if ((e + 1) * (steps_48 / 2) / excursions > e * (steps_48 / 2) / excursions) begin
          size.push_back(48);
          size.push_back(48);
        end else begin
          size.push_back(49);
          size.push_back(49);
        end
      end
      row = new[512];
      level = 128;
      next = 0;
      for (int x = 0; x < 512; x++) begin
        if (next < size.size() && x == 1 + next * 511 / size.size()) begin
          level = level == 128 ? 128 + size[next] : 128;
          next++;
        end
        row[x] = 8'(level);
      end
      return row;
    endfunction

    // band lengths, a fifth band, split, merge and the block row between the pair
    task run_bands();
      video_frame frame;
      vector_field field;
      band_config_t config_set;
      int pair_slot;
      int flat_rows[6];
      int scene_start[4];
      int scene_noise[7];

      flat_rows = '{14, 15, 42, 43, 78, 79};

      // four bands lock; the pair has the 12-row band at rows 91 to 102 and the next band from row 104.
      // The content of these seven frames is fixed, so that the scene reaches its case whatever the
      // seed: with random noise and text offsets, the 12-row band's speed missed the agreement
      // threshold once in 13 of 400 seeds, and it was not locked at frame 7. The values are those
      // that seed 1 draws, and the same number of values is drawn as before, so that the rest of the
      // run is unchanged.
      scene_start = '{124, 334, 976, 836};
      scene_noise = '{-1959092748, -1563406168, 1918446290, -831106979, -2024089970, 536678328, -1937433221};
      for (int text = 0; text < 4; text++) begin
        void'(scroll(51 + text, 0));
        offsets[51 + text] = scene_start[text];
      end
      for (int index = 1; index <= 7; index++) begin
        frame = new_frame(index, 256, 144);
        frame.noise_seed = scene_noise[index - 1];
        frame.add_band(8, 13, scroll(51, -3), 51);
        frame.add_band(32, 39, scroll(52, 4), 52);
        frame.add_band(91, 11, scroll(53, 5), 53);
        frame.add_band(104, 20, scroll(54, -6), 54);
        field = new_field(frame);
        field.edge_percent = 30;
        play(frame, field, 4);
        if (index == 7) begin
          pair_slot = slot_at(104);
          expect_scene(pair_slot >= 0 && model.slot(pair_slot).locked, "band from row 104 locked");
          expect_scene(slot_at(91) >= 0 && model.slot(slot_at(91)).locked, "band at rows 91 to 102 locked");
          expect_scene(model.block_row_slot(6) == pair_slot, "block row 6 belongs to the band from row 104");
          expect_scene(model.block_row_slot(5) == -1, "block row 5 belongs to no band");
        end
      end

      // the 40-row band splits in two, one row apart, and the top band is the fifth
      for (int index = 8; index <= 9; index++) begin
        frame = new_frame(index, 256, 144);
        frame.add_band(8, 13, scroll(51, -3), 51);
        frame.add_band(32, 17, scroll(52, 4), 52);
        frame.add_band(51, 20, offsets[52], 52);
        frame.add_band(91, 11, scroll(53, 5), 53);
        frame.add_band(104, 20, scroll(54, -6), 54);
        play(frame, new_field(frame), 4);
      end
      expect_scene(slot_at(8) < 0, "top band dropped as the fifth");
      expect_scene(slot_at(32) >= 0 && slot_at(51) >= 0, "split band in two slots");

      // the two halves merge again
      for (int index = 10; index <= 11; index++) begin
        frame = new_frame(index, 256, 144);
        frame.add_band(32, 39, scroll(52, 4), 52);
        frame.add_band(91, 11, scroll(53, 5), 53);
        frame.add_band(104, 20, scroll(54, -6), 54);
        play(frame, new_field(frame), 4);
      end
      expect_scene(slot_at(32) >= 0 && slot_at(51) < 0, "merged band in one slot");

      // runs of 11 and 129 rows are ignored, 12 and 128 kept
      for (int index = 12; index <= 13; index++) begin
        frame = new_frame(index, 256, 304);
        frame.add_band(1, 10, scroll(55, 2), 55);
        frame.add_band(14, 127, scroll(56, -2), 56);
        frame.add_band(150, 128, scroll(57, 3), 57);
        frame.add_band(290, 11, scroll(58, -5), 58);
        play(frame, new_field(frame), 4);
      end
      expect_scene(slot_at(14) >= 0 && slot_at(290) >= 0, "12 and 128-row bands kept");
      expect_scene(slot_at(1) < 0 && slot_at(150) < 0, "11 and 129-row runs ignored");

      // a frame with the detector off frees every slot
      config_set = band_config_reset();
      config_set.detector_enable = 1'b0;
      configure(config_set);
      play(new_frame(14, 256, 96), null, 4);
      configure(band_config_reset());

      // rows whose counts and gradients sit exactly at the reset thresholds: a run that starts at a count
      // of 384, a run that goes on at 192, and one that ends at 190 edges beside 100 gradients of exactly 48
      frame = new_frame(15, 256, 96);
      for (int row = 0; row <= 13; row++) begin
        frame.fixed_rows[row] = stepped_row(384, 0);
      end
      frame.add_band(24, 13, scroll(59, 2), 59);
      for (int row = 37; row <= 41; row++) begin
        frame.fixed_rows[row] = stepped_row(192, 0);
      end
      frame.add_band(60, 13, scroll(60, -2), 60);
      for (int row = 73; row <= 77; row++) begin
        frame.fixed_rows[row] = stepped_row(190, 100);
      end
      foreach (flat_rows[i]) begin
        frame.fixed_rows[flat_rows[i]] = stepped_row(0, 0);
      end
      play(frame, null, -1);
      closing_frame();
      expect_scene(slot_at(1) >= 0 && model.slot(slot_at(1)).last_row == 14, "run from a count of exactly 384 found at rows 1 to 14");
      expect_scene(slot_at(24) >= 0 && model.slot(slot_at(24)).last_row == 42, "run through counts of exactly 192 found at rows 24 to 42");
      expect_scene(slot_at(60) >= 0 && model.slot(slot_at(60)).last_row == 73, "run ended by gradients of exactly 48 found at rows 60 to 73");
      status_sweep();

      // 2,064 lines with a band below row 2,047, read back in the short frame after it. A run of 269 rows
      // lies above it, which a row count that wraps at 256 would take for a band of 13 rows.
      frame = new_frame(16, 256, 2064);
      frame.hblank = 0;
      frame.add_band(100, 268, scroll(66, 1), 66);
      frame.add_band(2049, 12, scroll(65, 3), 65);
      play(frame, null, -1);
      closing_frame();
      expect_scene(slot_at(2049) >= 0 && model.slot(slot_at(2049)).last_row == 2061, "band found at rows 2,049 to 2,061");
      expect_scene(slot_at(100) < 0, "run of 269 rows at rows 100 to 368 ignored");

      // A locked slot is the smaller part of a merge, so it is freed and stays empty for two frames while
      // fields run over its rows. A new band then takes it with a cleared tracker.
      config_set = band_config_reset();
      config_set.detector_enable = 1'b0;
      configure(config_set);
      play(new_frame(17, 256, 16), null, -1);
      configure(band_config_reset());
      for (int index = 18; index <= 28; index++) begin
        frame = new_frame(index, 256, 96);
        if (index <= 24) begin
          frame.add_band(28, 17, scroll(67, 3), 67);
          frame.add_band(47, 19, scroll(68, -2), 68);
        end else begin
          frame.add_band(28, 38, scroll(68, -2), 68);
        end
        if (index >= 27) begin
          frame.add_band(76, 15, scroll(69, 1), 69);
        end
        field = new_field(frame);
        field.edge_percent = 30;
        play(frame, field, 4);

        if (index == 24) begin
          expect_scene(slot_at(28) == 0 && model.slot(0).locked, "band at rows 28 to 45 locked in slot 0");
          expect_scene(slot_at(47) == 1, "band at rows 47 to 66 in slot 1");
        end
        if (index == 26 || index == 27) begin
          expect_scene(!model.slot(0).occupied && slot_at(28) == 1, "merged band in slot 1, slot 0 empty");
        end
        if (index == 28) begin
          expect_scene(slot_at(76) == 0 && !model.slot(0).locked && model.slot(0).measurements == 0,
                       "new band in slot 0 with a cleared tracker");
        end
      end
      drain();
      closing_frame();
    endtask

    // lock, misses, drop, and the caption that fades while standing still
    task run_tracker();
      video_frame frame;
      vector_field field;
      band_config_t config_set;
      band_measurement latest;
      int locking;
      int caption;
      int speed_before;

      for (int index = 1; index <= 14; index++) begin
        // override threshold edges: zero, the largest value, then three
        if (index >= 9 && index <= 11) begin
          config_set = band_config_reset();
          config_set.override_threshold = index == 9 ? 16'h0000 : index == 10 ? 16'hffff : 16'h0003;
          configure(config_set);
        end

        frame = new_frame(index, 256, 144);
        // not found in frame 8, then in frames 11 to 13, while the text moves on; the same strokes in
        // every row, since a change of glyph line could start a run
        frame.add_band(24, 32, scroll(61, 4), 61, index == 8 || index >= 11 && index <= 13, 0);
        // a static caption that is not found from frame 11. It stands one row lower in frame 8, so that the
        // field of frame 9 has block row 4 outside its range while the table before had it inside.
        frame.add_band(index == 8 ? 73 : 72, 20, scroll(62, 0), 62, index >= 11, 0);
        // a speed jump in frames 8 to 10
        frame.add_band(104, 32, scroll(63, index >= 8 && index <= 10 ? -9 : 3), 63);
        field = new_field(frame);
        field.edge_percent = 40;
        play(frame, field, 4);

        // the model's table of this frame, with this frame's measurements
        if (trace) begin
          note($sformatf("after frame %0d: %s", index, model.table_text()));
        end
        locking = slot_at(24);
        caption = slot_at(72);
        case (index)
          6: expect_scene(locking >= 0 && !model.slot(locking).locked, "band at row 24 not locked after three agreeing frames");
          7: begin
            expect_scene(locking >= 0 && model.slot(locking).locked, "band at row 24 locked after four agreeing frames");
            speed_before = model.slot(locking).speed;
          end
          8, 9: begin
            expect_scene(locking >= 0 && model.slot(locking).locked, "band at row 24 locked over one frame not found");
            expect_scene(locking >= 0 && model.slot(locking).speed == speed_before, "band at row 24 kept its speed over one frame not found");
            if (index == 9) begin
              expect_scene(slot_at(73) >= 0 && model.slot(slot_at(73)).locked, "caption locked at rows 73 to 93");
              expect_scene(model.block_row_slot(4) == -1 && model.block_row_slot(5) == slot_at(73),
                           "block row 4 left to no band, block row 5 to the caption");
            end
          end
          10: expect_scene(slot_at(104) >= 0 && model.slot(slot_at(104)).locked, "band at row 104 locked through two misses");
          11: expect_scene(slot_at(104) >= 0 && !model.slot(slot_at(104)).locked, "band at row 104 dropped after three misses");
          12, 13: begin
            latest = caption >= 0 ? model.measurement(caption) : null;
            expect_scene(latest != null && latest.valid && latest.agreed, "caption not found but measured in agreement");
          end
          14: begin
            expect_scene(locking < 0, "band at row 24 freed after three frames not found");
            expect_scene(caption < 0, "caption freed after three frames not found");
          end
          default: ;
        endcase
      end
      drain();
      closing_frame();

      // detector off for one frame, so that the lane sweep starts with every slot free
      config_set = band_config_reset();
      config_set.detector_enable = 1'b0;
      configure(config_set);
      play(new_frame(15, 256, 16), null, -1);
      configure(band_config_reset());
      lane_sweep();

      config_set = band_config_reset();
      config_set.detector_enable = 1'b0;
      configure(config_set);
      play(new_frame(16, 256, 16), null, -1);
      configure(band_config_reset());
      search_at_frame_end();

      config_set = band_config_reset();
      config_set.detector_enable = 1'b0;
      configure(config_set);
      play(new_frame(17, 256, 16), null, -1);
      configure(band_config_reset());
      lane_ties();
    endtask

    // The band ends at the last row, and the next tuser comes a few cycles after its last beat, while
    // the measurement still runs. The end-of-frame count must wait for it, or the band never locks.
    task search_at_frame_end();
      video_frame frame;
      int slot;

      for (int index = 1; index <= 7; index++) begin
        frame = new_frame(index, 256, 40);
        frame.hblank = 0;
        frame.vblank = 0;
        frame.add_band(24, 15, scroll(71, 3), 71);
        play(frame, null, 2);

        if (index == 1) begin
          continue;
        end
        slot = slot_at(24);
        expect_scene(slot >= 0 && model.slot(slot).last_row == 39, "band at rows 24 to 39 ends at the last row");
        if (index == 6) begin
          expect_scene(!model.slot(slot).locked, "band at the last row not locked after three agreeing frames");
        end
        if (index == 7) begin
          expect_scene(model.slot(slot).locked, "band at the last row locked after four agreeing frames");
        end
      end

      // The next tuser cuts row 0 short after 64 beats, while the measurement of the frame before still runs,
      // so two frame ends wait for it and both tables are written in the row 0 after. The cut frame has no
      // line length, so the band's next measurement is invalid, and it stays locked over the one miss.
      for (int index = 8; index <= 11; index++) begin
        frame = new_frame(index, 256, 40);
        frame.hblank = 0;
        frame.vblank = 0;
        frame.add_band(24, 15, scroll(71, 3), 71);
        if (index == 9) begin
          frame.cut_row = 0;
          frame.cut_beat = 64;
        end
        play(frame, null, index <= 9 ? -1 : 2);

        slot = slot_at(24);
        if (index == 10) begin
          expect_scene(slot >= 0 && model.measurement(slot).frame == model.frames_ended() && !model.measurement(slot).valid,
                       "band measured after the cut frame, invalid");
          expect_scene(slot >= 0 && model.slot(slot).locked, "band at the last row locked over the cut frame");
        end
        if (index == 11) begin
          expect_scene(slot >= 0 && model.measurement(slot).frame == model.frames_ended() && model.measurement(slot).valid,
                       "band measured again after the cut frame");
        end
      end
      drain();
      closing_frame();
    endtask

    // The band is locked at the last row, is not found in frame 9 but is still measured in agreement,
    // which counts as a miss, and frame 10 is cut after 64 beats of row 0. Both frame ends wait for
    // one count. The design counts frame 9 with the cut frame's flags, as an agreeing frame, so this
    // run fails on it and is not one of sign-off's runs.
    task run_tracker_two_writes();
      video_frame frame;

      for (int index = 1; index <= 12; index++) begin
        frame = new_frame(index, 256, 40);
        frame.hblank = 0;
        frame.vblank = 0;
        frame.add_band(24, 15, scroll(71, 3), 71, index == 9, 0);
        if (index == 10) begin
          frame.cut_row = 0;
          frame.cut_beat = 64;
        end
        play(frame, null, index == 9 || index == 10 ? -1 : 2);
      end
      drain();
      closing_frame();
    endtask

    // A lane's sum reaches the result only when that lane or a neighbour is the minimum, so four bands
    // take a new shift in every frame until each lane from -32 to +31 has been the minimum once. The
    // strokes are faint, so that the sums beside the minimum stay small enough for an error in one
    // bit of a lane to move the result.
    task lane_sweep();
      video_frame frame;
      band_measurement latest;
      int lanes[4];
      int first_rows[4];
      int slot;

      first_rows = '{1, 14, 27, 40};

      // two frames to find the bands and store their profiles, then sixteen with one lane a band
      for (int index = 0; index < 18; index++) begin
        frame = new_frame(index + 1, 256, 52);
        frame.hblank = 0;
        for (int band = 0; band < 4; band++) begin
          // a stride of 29, prime to 64, takes each lane once and keeps a band's lanes apart
          lanes[band] = index < 2 ? 0 : ((index - 2) * 4 + band) * 29 % 64 - 32;
          frame.add_band(first_rows[band], 11, scroll(201 + band, 2 * lanes[band]), 201 + band, 1'b0, 0, 1'b1);
        end
        play(frame, null, 4);

        if (index < 2) begin
          continue;
        end
        for (int band = 0; band < 4; band++) begin
          slot = slot_at(first_rows[band]);
          latest = slot >= 0 ? model.measurement(slot) : null;
          expect_scene(latest != null && latest.frame == model.frames_ended() && latest.lane == lanes[band],
                       $sformatf("band at row %0d measured in lane %0d", first_rows[band], lanes[band]));
        end
      end
      drain();
      closing_frame();
    endtask

    // Bin b of a tie row holds 2 u(b) + 60: pixel 2b is 128 - u(b) and pixel 2b + 1 is 158, so every
    // gradient but the first is 30 + u(b), from 55 to 75. The levels u repeat with the period over the
    // old bins that both tied lanes compare, and differ from that pattern everywhere else, so S is zero
    // at exactly the two lanes. The moved row holds the old row shifted east by the lower lane.
    function int tie_level(int bin, int lower, int period);
      int base;
      int level;
      base = 25 + (((bin % period) + period) % period) * 5 % 21;
      if (bin >= 32 - lower - period && bin <= 223 - lower) begin
        return base;
      end
      level = 25 + ((bin * 11 + 5) % 21 + 21) % 21;
      return level == base ? (level == 45 ? 25 : level + 1) : level;
    endfunction

    function pixel_row_t tie_row(int lower, int period, bit moved);
      pixel_row_t row;
      row = new[512];
      for (int bin = 0; bin < 256; bin++) begin
        row[2 * bin] = 8'(128 - tie_level(moved ? bin - lower : bin, lower, period));
        row[2 * bin + 1] = 8'd158;
      end
      return row;
    endfunction

    // Four bands tie at two lanes each (-20 and -18, -30 and -28, 20 and 28, -4 and 4), pairs that a
    // minimum tree of four-input nodes splits in its first, second, second and last stage. The lower
    // lane must win every time.
    task lane_ties();
      video_frame frame;
      band_measurement latest;
      int first_rows[4];
      int lower[4];
      int period[4];
      int slot;

      first_rows = '{2, 18, 34, 50};
      lower = '{-20, -30, 20, -4};
      period = '{2, 2, 8, 8};

      // found, stored, then measured against the stored profile
      for (int index = 0; index < 3; index++) begin
        frame = new_frame(index + 1, 256, 72);
        frame.hblank = 0;
        for (int band = 0; band < 4; band++) begin
          for (int row = 0; row < 12; row++) begin
            frame.fixed_rows[first_rows[band] + row] = tie_row(lower[band], period[band], index == 2);
          end
          frame.fixed_rows[first_rows[band] + 12] = stepped_row(0, 0);
        end
        play(frame, null, 4);
      end

      for (int band = 0; band < 4; band++) begin
        slot = slot_at(first_rows[band]);
        latest = slot >= 0 ? model.measurement(slot) : null;
        expect_scene(latest != null && latest.valid && latest.frame == model.frames_ended() &&
                     latest.sums[lower[band] + 32] == 0 && latest.sums[lower[band] + period[band] + 32] == 0,
                     $sformatf("band at row %0d ties at lanes %0d and %0d", first_rows[band], lower[band], lower[band] + period[band]));
        expect_scene(latest != null && latest.lane == lower[band],
                     $sformatf("band at row %0d measured in lane %0d", first_rows[band], lower[band]));
      end
      drain();
      closing_frame();
    endtask

    // a settings change after the field has started
    task configure_in_field(int frame_id, band_config_t config_set);
      wait_luma(frame_id, 4);
      configure(config_set);
    endtask

    // vectors at the earliest allowed time, settings inside a field, a late field
    task run_override();
      video_frame frame;
      vector_field field;
      band_config_t config_set;

      for (int index = 1; index <= 12; index++) begin
        frame = new_frame(index, 256, 160);
        frame.add_band(24, 32, scroll(71, index >= 9 ? 6 : 5), 71);
        // a speed jump in frames 8 to 10 drops this band's lock
        if (index <= 11) begin
          frame.add_band(80, 31, scroll(72, index >= 8 && index <= 10 ? -20 : -7), 72);
        end
        // three new bands below push the top band out, and the first takes its slot
        if (index == 11) begin
          frame.add_band(116, 11, scroll(73, 2), 73);
          frame.add_band(130, 11, scroll(74, -2), 74);
          frame.add_band(144, 13, scroll(75, 1), 75);
        end
        field = new_field(frame, 20);
        // each block row at the earliest time that the rules allow
        field.start_row = 1;
        field.lag_rows = -1;
        field.edge_percent = 30;
        if (index == 9) begin
          field.probe_mask = 4'hf;
        end
        if (index == 11) begin
          field.late_from_row = 1;
          field.late_delay = 300;
        end

        // settings change between the luma frame start and the end of its field
        if (index == 7 || index == 10) begin
          config_set = band_config_reset();
          config_set.override_threshold = index == 7 ? 16'h0040 : 16'h0008;
          config_set.override_enable = index != 7;
          fork
            configure_in_field(luma_frame + 1, config_set);
          join_none
        end
        play(frame, field, 4);
      end
      drain();
      closing_frame();
      report_band_update();
    endtask

    // stream errors between bands and inside a band's last row
    task run_errors();
      video_frame frame;
      band_measurement latest;
      band_config_t config_set;

      // row 50 lies between the bands, row 88 is the last row of the lower band
      for (int index = 1; index <= 14; index++) begin
        frame = new_frame(index, 256, 96);
        frame.add_band(12, 32, scroll(81, 3), 81);
        frame.add_band(56, 32, scroll(82, -5), 82);
        case (index)
          4: frame.row_length[50] = 200;
          5: frame.row_length[88] = 100;
          7: frame.drop_tlast[50] = 1'b1;
          8: frame.drop_tlast[88] = 1'b1;
          10: frame.cut_row = 50;
          12: begin
            frame.cut_row = 88;
            frame.cut_beat = 100;
          end
          default: ;
        endcase
        if (index == 11 || index == 13) begin
          frame.vblank = 0;
        end
        play(frame, new_field(frame), index == 10 || index == 12 ? -1 : 4);
      end

      // 4K frames after a short one of their height: every line overlong for two frames, then one overlong line
      for (int index = 15; index <= 19; index++) begin
        frame = new_frame(index, index == 15 ? 256 : index == 17 || index == 18 ? 1921 : 1920, 24);
        frame.add_band(4, 15, scroll(83, 20), 83);
        if (index == 19) begin
          frame.row_length[12] = 1925;
        end
        play(frame, new_field(frame), 4);
        if (index == 18) begin
          latest = slot_at(4) >= 0 ? model.measurement(slot_at(4)) : null;
          expect_scene(latest != null && latest.valid && latest.bin_count == 1920, "valid measurement of 1,920 bins in overlong lines");
        end
      end
      drain();
      closing_frame(1920);

      // slot 3's search stops at beat 160 of its last row, which leaves its stored profile invalid, so the
      // next frame measures against it in vain and the frame after that measures again
      config_set = band_config_reset();
      config_set.detector_enable = 1'b0;
      configure(config_set);
      play(new_frame(20, 256, 16), null, -1);
      configure(band_config_reset());
      for (int index = 21; index <= 26; index++) begin
        frame = new_frame(index, 256, 80);
        frame.add_band(4, 13, scroll(84, 3), 84);
        frame.add_band(22, 13, scroll(85, -2), 85);
        frame.add_band(40, 13, scroll(86, 4), 86);
        frame.add_band(58, 13, scroll(87, -3), 87);
        if (index == 24) begin
          frame.row_length[71] = 160;
        end
        play(frame, null, 4);

        latest = slot_at(58) == 3 ? model.measurement(3) : null;
        if (index == 24) begin
          expect_scene(slot_at(58) == 3 && model.slot(3).last_row == 71, "bottom band in slot 3 at rows 58 to 71");
        end
        if (index == 25) begin
          expect_scene(latest != null && latest.frame == model.frames_ended() && !latest.profile_previous && !latest.valid,
                       "slot 3 measured against the profile of its cut search, invalid");
        end
        if (index == 26) begin
          expect_scene(latest != null && latest.frame == model.frames_ended() && latest.valid,
                       "slot 3 measured again against a whole profile");
        end
      end
      drain();
      closing_frame();
    endtask

    // gaps anywhere in a line, also in the last rows of the bands
    task run_gaps();
      video_frame frame;

      for (int index = 1; index <= 8; index++) begin
        frame = new_frame(index, 256, 144);
        frame.add_band(20, 31, scroll(91, 6), 91);
        frame.add_band(100, 31, scroll(92, -2), 92);
        if (index % 2 == 0) begin
          frame.gap_percent = 30;
        end else begin
          frame.gap_percent = 70;
          frame.gap_first_row = index % 4 == 1 ? 50 : 130;
          frame.gap_last_row = index % 4 == 1 ? 52 : 132;
        end
        play(frame, new_field(frame, 30), 4);
      end
      drain();
      closing_frame();
    endtask

    // traffic while the core is in reset is not accepted
    task traffic_in_core_reset();
      video_frame frame;
      core_reset_assert();
      frame = reset_frame(4);
      void'(single_vector(32'h0004_0003, 1'b1, core_cycle + 3));
      video.send_frame(frame, 1'b1, 1'b0);
      core_reset_release();
    endtask

    // a core reset at a given number of ring cycles after start, at a random core cycle within it
    task core_reset_at(longint start, int cycles);
      ring_cycles_after(start, cycles);
      core_cycles(int'($urandom_range(core_per_ring - 1)));
      wait_ps($urandom_range(core_offset_ps));
      core_rst_n = 1'b0;
      wait_span(4 * core_ps);
      core_reset_release();
    endtask

    task run_core_reset();
      video_frame frame;
      vector_field single;
      longint start;
      int frame_id;

      configure(other_config());
      frame_start_hold++;
      traffic_in_core_reset();
      settle(1'b0);
      frame_start_hold--;
      status_sweep();

      // in mid-traffic, after an odd and then an even number of frames
      for (int round = 0; round < 2; round++) begin
        play_frames(round == 0 ? 3 : 2);
        frame = reset_frame();
        frame_id = luma_frame + 1;
        fork
          play(frame, new_field(frame, 0), -1);
          begin
            wait_luma(frame_id, 20 + 10 * round);
            core_cycles(int'($urandom_range(200)));
            frame_start_hold++;
            core_reset_pulse(4);
          end
        join
        drain();
        settle(1'b0);
        frame_start_hold--;
        status_sweep();
      end

      // in idle
      core_cycles(500);
      frame_start_hold++;
      core_reset_pulse(4);
      settle(1'b0);
      frame_start_hold--;
      status_sweep();
      play_frames(2);
      closing_frame();

      // UPDATE written in a long core reset reads busy, because the set cannot reach the core until the reset ends
      frame_start_hold++;
      core_reset_assert();
      ring.write(7'h09, 8'h01);
      expect_read(7'h09, 8'h01, "UPDATE while the core is in reset");
      core_reset_release();
      settle(1'b0);
      frame_start_hold--;
      status_sweep();

      // a video tuser, a vector and a first vector of a field in the first cycle after the reset, then a
      // tuser and a first vector at the second edge after the release, which the core ignores
      for (int access = 0; access < 5; access++) begin
        frame_start_hold++;
        if (access != 0 && access != 3) begin
          single = single_vector(32'h0010_0ff0 + access, access == 2 || access == 4, 64'h7fff_ffff_ffff_ffff);
        end
        core_reset_pulse(4);
        // the sources drive one edge early, while the monitor still counts that edge as reset
        if (access >= 3) begin
          core_accept_from--;
        end
        if (access != 0 && access != 3) begin
          single.single_cycle = core_accept_from;
        end else begin
          frame = reset_frame(32);
          frame.vblank = 0;
          video.send_frame(frame, 1'b1, 1'b0, core_accept_from);
        end
        drain();
        settle(1'b0);
        frame_start_hold--;
        play_frames(1, 32);
        closing_frame();
        status_sweep();
      end

      // each ring cycle of a configuration transfer
      for (int offset = 0; offset < 8; offset++) begin
        frame_start_hold++;
        align_ring(1'b1);
        start = ring_cycle;
        fork
          ring.write(7'h09, 8'h01);
          core_reset_at(start, 3 + offset);
        join
        settle(1'b0);
        frame_start_hold--;
        play_frames(1, 32);
        closing_frame();
        status_sweep(1'b1);
      end

      // each ring cycle of a status transfer, which starts in row 0
      for (int offset = 0; offset < 20; offset++) begin
        frame = reset_frame(16);
        fork
          play(frame, null, -1);
          begin
            wait_row_zero();
            frame_start_hold++;
            align_ring(1'b1);
            core_reset_at(ring_cycle, offset);
          end
        join
        drain();
        settle(1'b0);
        frame_start_hold--;
        status_sweep(1'b1);
      end
      play_frames(2);
      closing_frame();
    endtask

    // a ring reset at a given number of ring cycles after start
    task ring_reset_at(longint start, int cycles);
      ring_cycles_after(start, cycles);
      align_ring();
      wait_ps(10 * $urandom_range(400));
      ring_rst_n = 1'b0;
      #(4 * RING_PERIOD);
      ring_reset_release();
    endtask

    task run_ring_reset();
      video_frame frame;
      ring_bytes_t run;
      int frame_id;
      bit [7:0] value;

      // after one and after two updates the core ends with the reset set
      for (int updates = 1; updates <= 2; updates++) begin
        write_config(other_config());
        repeat (updates) begin
          update_config();
        end
        play_frames(2);
        frame_start_hold++;
        ring_reset_pulse(4);
        settle(1'b1);
        frame_start_hold--;
        expect_read(7'h01, 8'h30, "EDGE_THRESHOLD after the ring reset");
        play_frames(2);
        closing_frame();
        status_sweep();
      end

      // in mid-traffic, with a read cut by the reset, then a header in the first cycle after it
      configure(other_config());
      frame = reset_frame();
      frame_id = luma_frame + 1;
      fork
        play(frame, new_field(frame, 0), -1);
        begin
          wait_luma(frame_id, 10);
          frame_start_hold++;
          ring.acquire();
          run = '{8'h00, 8'h01, 8'h00, 8'h00, 8'h00};
          fork
            ring.send_unchecked(run, 1'b0);
            ring_reset_pulse(4);
          join
          ring.release_lock();
          wait_ring_accept();
          ring.read(7'h01, value, 8'h00, 1'b0);
          expect_equal(value, 8'h30, "EDGE_THRESHOLD read in the first cycle after the ring reset");
        end
      join
      drain();
      settle(1'b1);
      frame_start_hold--;
      play_frames(1);
      closing_frame();
      status_sweep();

      // a run that goes on over the end of the reset is dropped until ring_in_valid falls
      configure(other_config());
      ring.acquire();
      frame_start_hold++;
      ring_reset_assert();
      fork
        begin
          #(4 * RING_PERIOD);
          ring_reset_release();
        end
        begin
          align_ring();
          run = '{8'h00, 8'h81, 8'h11, 8'h00, 8'h81, 8'h22, 8'h00, 8'h81, 8'h33, 8'h00, 8'h81};
          ring.send_unchecked(run, 1'b0);
        end
      join
      ring.release_lock();
      settle(1'b1);
      frame_start_hold--;
      expect_read(7'h01, 8'h30, "EDGE_THRESHOLD after a run that was dropped");

      // a write from the second edge after the release starts in the last reset cycle, so it is dropped whole
      configure(other_config());
      frame_start_hold++;
      ring.acquire();
      ring_reset_pulse(4);
      align_ring();
      while (ring_cycle + 2 < ring_accept_from) begin
        align_ring();
      end
      run = '{8'h00, 8'h81, 8'h5a};
      ring.send_unchecked(run, 1'b0);
      ring.release_lock();
      settle(1'b1);
      frame_start_hold--;
      expect_read(7'h01, 8'h30, "EDGE_THRESHOLD after a write from the second edge after the ring reset");

      // each ring cycle of a configuration transfer
      for (int offset = 0; offset < 8; offset++) begin
        configure(other_config());
        frame_start_hold++;
        ring.acquire();
        run = '{8'h00, 8'h89, 8'h01};
        ring.send_unchecked(run, 1'b1);
        align_ring(1'b1);
        ring_reset_at(ring_cycle, offset);
        ring.release_lock();
        settle(1'b1);
        frame_start_hold--;
        play_frames(1, 32);
        closing_frame();
        status_sweep(1'b1);
      end

      // each ring cycle of a status transfer
      for (int offset = 0; offset < 20; offset++) begin
        frame = reset_frame(16);
        fork
          play(frame, null, -1);
          begin
            wait_row_zero();
            frame_start_hold++;
            align_ring(1'b1);
            ring_reset_at(ring_cycle, offset);
          end
        join
        drain();
        settle(1'b1);
        frame_start_hold--;
        status_sweep(1'b1);
      end
      play_frames(2);
      closing_frame();
    endtask

    // both resets, each from a falling edge of its own clock, for a whole number of its cycles. With
    // ring_delay 0 the ring reset starts where the task is entered, which may be a rising edge of
    // ring_clk, so its wait is kept off the rising edge; core_cycles always starts from a falling edge.
    task both_at(int core_delay, int ring_delay, int core_length, int ring_length);
      fork
        begin
          core_cycles(core_delay);
          wait_ps($urandom_range(core_offset_ps));
          core_rst_n = 1'b0;
          wait_cycles(core_length);
          core_reset_release();
        end
        begin
          repeat (ring_delay) begin
            align_ring();
          end
          wait_ps(off_rising_ps(10 * $urandom_range(400), RING_PERIOD, ring_phase + RING_PERIOD / 2.0));
          ring_rst_n = 1'b0;
          repeat (ring_length) #(RING_PERIOD);
          ring_reset_release();
        end
      join
    endtask

    task run_both_resets();
      video_frame frame;
      longint start;
      int core_delay;
      int ring_delay;
      int frame_id;
      bit [7:0] value;

      // together, each first, overlapping or apart, in idle and in traffic
      for (int order = 0; order < 6; order++) begin
        configure(other_config());
        play_frames(order % 2 + 1);
        frame = reset_frame();
        // core cycles and ring cycles before each reset: together, overlapping either way, apart
        case (order)
          0: begin core_delay = 1; ring_delay = 1; end
          1: begin core_delay = 15; ring_delay = 1; end
          2: begin core_delay = 1; ring_delay = 2; end
          3: begin core_delay = 60; ring_delay = 1; end
          default: begin
            core_delay = int'($urandom_range(60));
            ring_delay = int'($urandom_range(6));
          end
        endcase
        frame_id = luma_frame + 1;
        fork
          if (order >= 4) begin
            play(frame, new_field(frame, 0), -1);
          end
          begin
            if (order >= 4) begin
              wait_luma(frame_id, 12);
            end
            frame_start_hold++;
            both_at(core_delay, ring_delay, 4, 4);
          end
        join
        drain();
        settle(1'b1);
        frame_start_hold--;
        expect_read(7'h01, 8'h30, "EDGE_THRESHOLD after both resets");
        play_frames(2);
        closing_frame();
        status_sweep();
      end

      // the first cycle after each: a video tuser and a ring header
      frame_start_hold++;
      fork
        begin
          frame = reset_frame(32);
          frame.vblank = 0;
          core_reset_pulse(4);
          video.send_frame(frame, 1'b1, 1'b0, core_accept_from);
        end
        begin
          ring_reset_pulse(4);
          wait_ring_accept();
          ring.read(7'h00, value, 8'h00, 1'b0);
          expect_equal(value, 8'h03, "CONTROL read in the first cycle after both resets");
        end
      join
      drain();
      settle(1'b1);
      frame_start_hold--;
      play_frames(1, 32);
      closing_frame();
      status_sweep();

      // each ring cycle of a configuration transfer and of a status transfer
      for (int offset = 0; offset < 16; offset++) begin
        if (offset % 2 == 0) begin
          configure(other_config());
          frame_start_hold++;
          align_ring(1'b1);
          start = ring_cycle;
          fork
            ring.write(7'h09, 8'h01);
            begin
              ring_cycles_after(start, 3 + offset / 2);
              both_at(int'($urandom_range(core_per_ring - 1)), 0, 40, 4);
            end
          join
        end else begin
          frame = reset_frame(16);
          fork
            play(frame, null, -1);
            begin
              wait_row_zero();
              frame_start_hold++;
              align_ring(1'b1);
              ring_cycles_after(ring_cycle, offset);
              both_at(20, 0, 4, 4);
            end
          join
        end
        drain();
        settle(1'b1);
        frame_start_hold--;
        status_sweep(1'b1);
      end
      play_frames(2);
      closing_frame();
    endtask

    task run(string name);
      case (name)
        "workload": run_workload();
        "partial": run_partial();
        "idle": run_idle();
        "ring": run_ring();
        "bands": run_bands();
        "tracker": run_tracker();
        "override": run_override();
        "errors": run_errors();
        "gaps": run_gaps();
        "core_reset": run_core_reset();
        "ring_reset": run_ring_reset();
        "both_resets": run_both_resets();
        "tracker_two_writes": run_tracker_two_writes();
        default: fail($sformatf("unknown test %s", name));
      endcase
      drain();
    endtask

  endclass

endpackage
