package tb_env_pkg;

  import band_model_pkg::*;

  // edges after a reset pin rises that still count as reset (two-stage release)
  localparam int RELEASE_EDGES = 2;

  // vector timing rule after a band's last beat
  localparam int VECTOR_HOLDOFF = 2500;

  // settle time for a transfer between the clocks, in core cycles (60 ring cycles)
  localparam int TRANSFER_SETTLE = 600;

  band_model model;
  string     test_name;

  // clocks: core_clk falls at whole periods, ring_clk falls at ring_phase plus whole periods
  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  real ring_phase;

  // bench side of the input ports
  logic [31:0] video_tdata;
  logic        video_tvalid;
  logic        video_tuser;
  logic        video_tlast;
  logic [31:0] mv_tdata;
  logic        mv_tvalid;
  logic        mv_tuser;
  logic        mv_tlast;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic        core_rst_n;
  logic        ring_rst_n;

  longint core_cycle;
  longint ring_cycle;
  int     error_count;
  int     check_count;

  // reset state as seen by the bench
  bit core_ever_reset;
  bit ring_ever_reset;
  int core_resets;
  int ring_resets;

  // luma progress, counted from every accepted tuser
  int     luma_frame;
  int     luma_row;
  int     luma_frame_sent;
  bit     luma_open;
  longint luma_start_cycle;
  longint row_end_cycle[4][4096];

  // frame starts wait while this is nonzero
  int frame_start_hold;

  // first sample edge after a reset pin rises at which the sources may drive again
  longint core_accept_from;
  longint ring_accept_from;

  // what the vector source says about the vector it drives now
  typedef struct {
    bit        probe;      // either speed may come out
    bit [31:0] old_tdata;  // output with the speed before the measurement
    int        probe_id;
    int        field_frame;
    int        block_row;
    longint    delay;      // first vector of the block row after the band's last beat
  } vector_tag_t;

  vector_tag_t vector_tag;

  // vectors
  int     vectors_in;
  int     vectors_out;
  int     vectors_replaced;
  int     longest_latency;
  int     field_open;

  // probe results, one entry per probe block row
  typedef struct {
    int     probe_id;
    int     block_row;
    longint delay;
    bit     updated;
    bit     informative;
  } probe_result_t;

  probe_result_t probe_results[$];

  function automatic void fail(string text);
    error_count++;
    $error("%0t cycle %0d [%s] %s", $time, core_cycle, test_name, text);
  endfunction

  function automatic void note(string text);
    $display("%0t cycle %0d [%s] %s", $time, core_cycle, test_name, text);
  endfunction

  function automatic void expect_equal(longint seen, longint wanted, string what);
    check_count++;
    if (seen != wanted) begin
      fail($sformatf("%s: read 0x%0h, expected 0x%0h", what, seen, wanted));
    end
  endfunction

  // Every delay is a constant, and a wait of variable length is made of them.
  // A single delay of variable length makes Verilator schedule the design for
  // a possible #0, which halves the speed of this bench, and sign-off builds it
  // without --no-sched-zero-delay. The longest step comes last, so that waits
  // that end together resume in the order that single delays gave.
  task automatic wait_ps(longint ps);
    repeat (ps % 10) #0.001;
    repeat (ps / 10 % 10) #0.01;
    repeat (ps / 100 % 10) #0.1;
    repeat (ps / 1000 % 10) #1.0;
    repeat (ps / 10000) #10.0;
  endtask

  task automatic wait_cycles(longint cycles);
    if (cycles[0]) #(CORE_PERIOD);
    if (cycles[1]) #(2 * CORE_PERIOD);
    if (cycles[2]) #(4 * CORE_PERIOD);
    if (cycles[3]) #(8 * CORE_PERIOD);
    if (cycles[4]) #(16 * CORE_PERIOD);
    if (cycles[5]) #(32 * CORE_PERIOD);
    if (cycles[6]) #(64 * CORE_PERIOD);
    if (cycles[7]) #(128 * CORE_PERIOD);
    repeat (cycles / 256) #(256 * CORE_PERIOD);
  endtask

  // waits in classes are delays, because an edge or event wait there is polled at every evaluation
  task automatic align_core();
    real now;
    now = $realtime;
    wait_ps(longint'((($floor(now / CORE_PERIOD) + 1.0) * CORE_PERIOD - now) * 1000.0));
  endtask

  task automatic align_ring(bit rising = 1'b0);
    real now;
    real base;
    now = $realtime;
    base = ring_phase + (rising ? RING_PERIOD / 2.0 : 0.0);
    wait_ps(longint'((($floor((now - base) / RING_PERIOD) + 1.0) * RING_PERIOD + base - now) * 1000.0));
  endtask

  // a wait before a reset is asserted, one picosecond longer where it would end on a rising edge of
  // the reset's own clock (first rising edge at rise_ns): a reset must be asserted away from the edge
  // that samples it, since the check of the next cycle expects that edge to have cleared the registers
  function automatic longint off_rising_ps(longint ps, real period_ns, real rise_ns);
    real since;
    real into;
    since = $realtime + real'(ps) / 1000.0 - rise_ns;
    into = since - $floor(since / period_ns + 0.5) * period_ns;
    return into < 0.0005 && into > -0.0005 ? ps + 1 : ps;
  endfunction

  function automatic bit at_ring_fall();
    real since;
    since = $realtime - ring_phase;
    return since - $floor(since / RING_PERIOD + 0.5) * RING_PERIOD < 0.0005 &&
           since - $floor(since / RING_PERIOD + 0.5) * RING_PERIOD > -0.0005;
  endfunction

  function automatic longint row_end(int frame, int row);
    return row_end_cycle[frame % 4][row];
  endfunction

endpackage
