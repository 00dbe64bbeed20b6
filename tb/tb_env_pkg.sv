package tb_env_pkg;

  import band_model_pkg::*;

  // edges after a reset pin rises that still count as reset (two-stage release)
  localparam int RELEASE_EDGES = 2;

  // vector timing rule after a band's last beat
  localparam int VECTOR_HOLDOFF = 2500;

  band_model model;
  string     test_name;

  // clocks: core_clk falls at whole periods, ring_clk falls at ring_phase plus whole periods
  localparam real RING_PERIOD = 10.0;
  localparam longint RING_PS = 10000;
  real ring_phase;

  // core period from +period_ns (1.0 ns when none is given), read before any process starts
  function automatic real period_given();
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    return period_ns;
  endfunction

  real    core_given = period_given();
  longint core_ps = longint'(core_given * 1000.0);
  real    core_period = real'(core_ps) / 1000.0;

  // an odd period in ps gives core_clk a high phase 1 ps longer than its low phase
  longint core_low_ps = core_ps / 2;

  // latest start of a reset or a drive after a falling edge, 40% of the cycle
  int core_offset_ps = int'(core_ps * 2 / 5);

  // whole core cycles in one ring cycle
  int core_per_ring = int'(RING_PS / core_ps);

  // settle time for a transfer between the clocks, 60 ring cycles in whole core cycles
  int transfer_settle = int'((60 * RING_PS + core_ps - 1) / core_ps);

  // the core clock's generators cover low phases from 250 to 1,000 ps
  localparam int SHORTEST_HALF_PS = 250;
  localparam int LONGEST_HALF_PS = 1000;

  function automatic bit period_valid();
    return core_low_ps >= SHORTEST_HALF_PS && core_low_ps <= LONGEST_HALF_PS &&
           core_given * 1000.0 - real'(core_ps) < 1.0e-6 && core_given * 1000.0 - real'(core_ps) > -1.0e-6;
  endfunction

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

  // Every delay is a constant, and a wait of any other length is made of
  // them. A delay that Verilator can't see to be nonzero makes it schedule
  // the whole design for a #0, which halves the speed of this bench, and
  // sign-off builds it without --no-sched-zero-delay. The longest step comes
  // last, so that waits that end together resume in the order that single
  // delays gave.
  task automatic wait_ps(longint ps);
    repeat (ps % 10) #0.001;
    repeat (ps / 10 % 10) #0.01;
    repeat (ps / 100 % 10) #0.1;
    repeat (ps / 1000 % 10) #1.0;
    repeat (ps / 10000) #10.0;
  endtask

  // spans of the core period: the part under 1 ns in binary steps, then whole ns
  task automatic wait_span(longint ps);
    longint fraction;
    longint whole;
    fraction = ps % 1000;
    whole = ps / 1000;
    if (fraction[0]) #0.001;
    if (fraction[1]) #0.002;
    if (fraction[2]) #0.004;
    if (fraction[3]) #0.008;
    if (fraction[4]) #0.016;
    if (fraction[5]) #0.032;
    if (fraction[6]) #0.064;
    if (fraction[7]) #0.128;
    if (fraction[8]) #0.256;
    if (fraction[9]) #0.512;
    if (whole[0]) #1.0;
    if (whole[1]) #2.0;
    if (whole[2]) #4.0;
    if (whole[3]) #8.0;
    if (whole[4]) #16.0;
    if (whole[5]) #32.0;
    if (whole[6]) #64.0;
    if (whole[7]) #128.0;
    repeat (whole / 256) #256.0;
  endtask

  task automatic wait_cycles(longint cycles);
    wait_span(cycles * core_ps);
  endtask

  // waits in classes are delays, because an edge or event wait there is polled at every evaluation
  // In whole ps, since a period such as 0.909 ns has no exact binary
  // fraction. $realtime goes through a real variable, because Verilator
  // reads it as whole ns inside an integer cast.
  task automatic align_core();
    real    now_ns;
    longint now;
    now_ns = $realtime;
    now = longint'(now_ns * 1000.0);
    wait_ps((now / core_ps + 1) * core_ps - now);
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
