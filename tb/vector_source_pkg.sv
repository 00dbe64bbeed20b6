package vector_source_pkg;

  import tb_env_pkg::*;
  import band_model_pkg::*;
  import vector_field_pkg::*;

  class vector_source;

    vector_field queue[$];
    int open_field;
    int fields_sent;
    int field_resets;
    int tuser_sent;

    function new();
      quiet();
    endfunction

    function void quiet();
      mv_tvalid = 1'b0;
      mv_tuser = 1'b0;
      mv_tlast = 1'b0;
      mv_tdata = '0;
      vector_tag = '{default: 0};
    endfunction

    // every task is entered and left at a falling edge, and drives for the next rising edge
    task idle(int cycles);
      if (cycles > 0) begin
        quiet();
        wait_cycles(cycles);
      end
    endtask

    task vector(bit [31:0] data, bit first, bit last, vector_tag_t tag);
      while (core_cycle + 1 < core_accept_from) begin
        idle(1);
      end
      mv_tvalid = 1'b1;
      mv_tuser = first;
      mv_tlast = last;
      mv_tdata = data;
      vector_tag = tag;
      wait_span(core_ps);
    endtask

    // a row ends, or never comes because the frame was sent without it or a core reset cut it
    function bit row_ended(int frame_id, int row);
      return luma_frame > frame_id || luma_frame == frame_id && (luma_row > row || luma_frame_sent == frame_id) ||
             core_resets != field_resets;
    endfunction

    // a field that has not sent its first vector, which the next luma frame start waits for
    function bit first_vector_due(int frame_id);
      if (open_field == frame_id && tuser_sent != frame_id) begin
        return 1'b1;
      end
      foreach (queue[i]) begin
        if (!queue[i].single && queue[i].frame_id == frame_id) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    task wait_row(int frame_id, int row, int step = 8);
      while (!row_ended(frame_id, row)) begin
        idle(step);
      end
    endtask

    // the next vector is sampled at target or later
    task wait_cycle(longint target);
      while (core_cycle + 1 < target) begin
        idle(target - 1 - core_cycle > 16 ? 16 : int'(target - 1 - core_cycle));
      end
    endtask

    function int signed_range(int limit);
      return int'($urandom_range(2 * limit)) - limit;
    endfunction

    function bit [31:0] make_vector(vector_field field, int speed, int threshold);
      int choice;
      int distance;
      int vx;
      int vy;

      choice = $urandom_range(99);
      if (choice < field.edge_percent) begin
        // distance exactly at the threshold or one above it
        distance = threshold + int'($urandom_range(1));
        vy = int'($urandom_range(distance > 40 ? 40 : distance));
        vy = $urandom_range(1) ? vy : -vy;
        vx = speed + ($urandom_range(1) ? 1 : -1) * (distance - (vy < 0 ? -vy : vy));
      end else if (choice < 50) begin
        vx = speed + signed_range(threshold / 2 + 1);
        vy = signed_range(threshold / 2 + 1);
      end else if (choice < 85) begin
        vx = speed + ($urandom_range(1) ? 1 : -1) * (threshold + 1 + int'($urandom_range(300)));
        vy = signed_range(24);
      end else if (choice < 95) begin
        vx = signed_range(30000);
        vy = signed_range(30000);
      end else begin
        vx = $urandom_range(1) ? 32767 : -32768;
        vy = $urandom_range(1) ? 32767 : -32768;
      end
      return {16'(vy), 16'(vx)};
    endfunction

    function int oldest_open();
      int oldest;
      oldest = open_field;
      foreach (queue[i]) begin
        if (!queue[i].single && (oldest == 0 || queue[i].frame_id < oldest)) begin
          oldest = queue[i].frame_id;
        end
      end
      return oldest;
    endfunction

    // the cycle may still be set after the request is queued
    task send_single(vector_field field);
      vector_tag_t tag;
      tag = '{default: 0};
      while (core_cycle + 1 < field.single_cycle) begin
        idle(1);
      end
      vector(field.single_data, field.single_tuser, 1'b1, tag);
    endtask

    task send_field(vector_field field);
      band_slot_t slots[SLOTS];
      int owners[];
      int owner;
      int threshold;
      int probe_count[SLOTS];
      int probe_index[SLOTS];
      int old_speed[SLOTS];
      bit probe_on[SLOTS];
      longint target;
      longint band_end;
      bit [31:0] data;
      vector_tag_t tag;

      field_open++;
      open_field = field.frame_id;
      fields_sent++;
      field_resets = core_resets;
      owners = new[field.block_rows];
      wait_row(field.frame_id, field.start_row - 1);

      // table and settings as s_mv_tuser will copy them
      threshold = int'(model.core_config().override_threshold);
      for (int slot = 0; slot < SLOTS; slot++) begin
        slots[slot] = model.slot(slot);
        old_speed[slot] = slots[slot].speed;
        probe_on[slot] = field.probe_mask[slot] && slots[slot].occupied && slots[slot].locked;
        probe_count[slot] = 0;
        probe_index[slot] = 0;
      end

      for (int row = 0; row < field.block_rows; row++) begin
        target = 0;
        band_end = 0;
        if (field.lag_rows >= 0) begin
          wait_row(field.frame_id, (16 * row + 15 + field.lag_rows < field.luma_rows) ? 16 * row + 15 + field.lag_rows : field.luma_rows - 1);
        end

        // block row 0 waits for every slot that reaches into it, unless the slot holds eight rows of block row 1
        if (row == 0) begin
          owner = -1;
          for (int slot = 0; slot < SLOTS; slot++) begin
            if (slots[slot].occupied && slots[slot].first_row <= 15 &&
                (slots[slot].last_row < 31 ? slots[slot].last_row : 31) - (slots[slot].first_row > 16 ? slots[slot].first_row : 16) < 7) begin
              wait_row(field.frame_id, slots[slot].last_row);
              band_end = row_end(field.frame_id, slots[slot].last_row) + VECTOR_HOLDOFF;
              target = band_end > target ? band_end : target;
            end
          end
        end else begin
          if (row == 1) begin
            for (int other = 0; other < field.block_rows; other++) begin
              owners[other] = model.block_row_slot(other);
            end
            // block row 0 went out at the holdoff, so its slot cannot be probed any earlier
            if (owners[0] >= 0) begin
              probe_on[owners[0]] = 1'b0;
            end
            for (int other = 1; other < field.block_rows; other++) begin
              if (owners[other] >= 0 && probe_on[owners[other]]) begin
                probe_count[owners[other]]++;
              end
            end
          end
          owner = owners[row];
        end

        tag = '{default: 0};
        tag.field_frame = field.frame_id;
        tag.block_row = row;
        if (owner >= 0) begin
          // cycle by cycle near the band's last row, for the probes
          wait_row(field.frame_id, slots[owner].last_row - 1);
          wait_row(field.frame_id, slots[owner].last_row, probe_on[owner] ? 1 : 8);
          band_end = row_end(field.frame_id, slots[owner].last_row);
          target = band_end + VECTOR_HOLDOFF;
          if (probe_on[owner]) begin
            // probes go out right after the last beat, one block row after another, and the last at the holdoff
            if (probe_index[owner] < probe_count[owner] - 1) begin
              target = band_end + 1 + probe_index[owner] * field.vectors;
              tag.probe = 1'b1;
              tag.old_tdata = {16'h0000, 16'(old_speed[owner])};
            end
            tag.probe_id = fields_sent * SLOTS + owner + 1;
            probe_index[owner]++;
          end
        end

        if (field.late_from_row >= 0 && row >= field.late_from_row) begin
          wait_row(field.frame_id, 4095);
          idle(field.late_delay);
        end
        wait_cycle(target);

        tag.delay = core_cycle + 1 - band_end;
        for (int column = 0; column < field.vectors; column++) begin
          if (column > 0 && tag.probe_id == 0 && field.gap_percent > 0) begin
            while ($urandom_range(99) < field.gap_percent) begin
              idle(1);
            end
          end
          if (tag.probe_id != 0) begin
            data = {16'h0000, 16'(old_speed[owner] + 1000)};
          end else begin
            data = make_vector(field, owner >= 0 ? model.slot(owner).speed : signed_range(64), threshold);
          end
          vector(data, row == 0 && column == 0, column == field.vectors - 1, tag);
          tuser_sent = field.frame_id;
        end
      end

      idle(1);
      open_field = 0;
      field_open--;
    endtask

    function void add(vector_field field);
      queue.push_back(field);
    endfunction

    // fields go out one after another
    task run();
      vector_field field;
      align_core();
      forever begin
        while (queue.size() == 0) begin
          idle(4);
        end
        field = queue.pop_front();
        if (field.single) begin
          send_single(field);
        end else begin
          send_field(field);
        end
      end
    endtask

  endclass

endpackage
