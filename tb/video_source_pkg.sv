package video_source_pkg;

  import tb_env_pkg::*;
  import video_frame_pkg::*;

  typedef enum {
    VIDEO_IDLE,
    VIDEO_BLANK,
    VIDEO_HOLD,
    VIDEO_LINE,
    VIDEO_AFTER_LINE
  } video_state_t;

  // stepped at every falling edge of core_clk, driving for the next rising edge
  class video_source;

    video_frame      frame;
    video_state_t    state;
    bit              wait_hold;
    bit              with_tuser;
    longint          start_cycle;
    int              count;
    int              row;
    int              index;
    int              length;

    function new();
      state = VIDEO_IDLE;
      quiet();
    endfunction

    function void quiet();
      video_tvalid = 1'b0;
      video_tuser = 1'b0;
      video_tlast = 1'b0;
      video_tdata = '0;
    endfunction

    // the first beat goes no earlier than start_cycle, and not while frame starts are held
    function void start(video_frame frame, bit with_tuser = 1'b1, bit wait_hold = 1'b1, longint start_cycle = 0);
      this.frame = frame;
      this.with_tuser = with_tuser;
      this.wait_hold = wait_hold;
      this.start_cycle = start_cycle;
      count = frame.vblank;
      row = 0;
      index = 0;
      length = frame.beats_in_row(0);
      state = VIDEO_BLANK;
    endfunction

    // polled with a delay, because an event wait in a class is evaluated at every step
    task send_frame(video_frame frame, bit with_tuser = 1'b1, bit wait_hold = 1'b1, longint start_cycle = 0);
      start(frame, with_tuser, wait_hold, start_cycle);
      while (state != VIDEO_IDLE) begin
        wait_span(8 * core_ps);
      end
    endtask

    // every row that the frame will have has come once it is sent
    function void finish();
      quiet();
      state = VIDEO_IDLE;
      luma_frame_sent = luma_frame;
    endfunction

    function void step();
      bit last;

      case (state)
        VIDEO_IDLE: begin
          quiet();
          return;
        end
        VIDEO_BLANK: begin
          if (count > 0) begin
            count--;
            quiet();
            return;
          end
          state = VIDEO_HOLD;
        end
        VIDEO_AFTER_LINE: begin
          if (count > 0) begin
            count--;
            quiet();
            return;
          end
          if (row == frame.rows) begin
            finish();
            return;
          end
          state = VIDEO_LINE;
        end
        default: ;
      endcase

      if (state == VIDEO_HOLD) begin
        if (wait_hold && frame_start_hold != 0 || core_cycle + 1 < start_cycle) begin
          quiet();
          return;
        end
        state = VIDEO_LINE;
      end

      // a reset that just ended, a cut, or a gap inside the line
      if (core_cycle + 1 < core_accept_from) begin
        quiet();
        return;
      end
      if (row == frame.cut_row && index == frame.cut_beat) begin
        finish();
        return;
      end
      if (frame.gap_percent > 0 && index > 0 && row >= frame.gap_first_row && row <= frame.gap_last_row
          && $urandom_range(99) < frame.gap_percent) begin
        quiet();
        return;
      end

      last = index == length - 1 && !frame.drop_tlast.exists(row);
      video_tvalid = 1'b1;
      video_tuser = with_tuser && row == 0 && index == 0;
      video_tlast = last;
      video_tdata = frame.beat_data(row, index);
      index++;
      if (index == length) begin
        row++;
        index = 0;
        if (row < frame.rows) begin
          length = frame.beats_in_row(row);
        end
        count = frame.hblank;
        state = VIDEO_AFTER_LINE;
      end
    endfunction

  endclass

endpackage
