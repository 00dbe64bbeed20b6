`timescale 1ns/1ps

module band_detector_tb;

  import band_model_pkg::*;
  import tb_env_pkg::*;
  import video_source_pkg::*;
  import vector_source_pkg::*;
  import ring_master_pkg::*;
  import port_monitor_pkg::*;
  import band_test_pkg::*;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [31:0] m_mv_tdata;
  logic        m_mv_tvalid;
  logic        m_mv_tuser;
  logic        m_mv_tlast;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [15:0] scan_out;

  video_source  video_driver;
  vector_source vector_driver;
  ring_master   ring_driver;
  port_monitor  monitor;

  // input pins
  logic [31:0] pin_video_tdata;
  logic        pin_video_tvalid;
  logic        pin_video_tuser;
  logic        pin_video_tlast;
  logic [31:0] pin_mv_tdata;
  logic        pin_mv_tvalid;
  logic        pin_mv_tuser;
  logic        pin_mv_tlast;
  logic [7:0]  pin_ring_in_data;
  logic        pin_ring_in_valid;
  logic        pin_core_rst_n;
  logic        pin_ring_rst_n;

  // The drivers write package variables from class code, which Verilator does
  // not count as a change for logic between the pins and the first flops of a
  // netlist. The pins therefore follow them by a nonblocking copy at each
  // falling edge, and the resets on every change. The copy takes the values
  // driven for this edge, because every driver runs from a delay that ends on
  // it, and Verilator resumes delays before the processes that the edge
  // triggers.
  always @(negedge core_clk) begin
    if (video_driver != null) begin
      video_driver.step();
    end
    pin_video_tdata <= tb_env_pkg::video_tdata;
    pin_video_tvalid <= tb_env_pkg::video_tvalid;
    pin_video_tuser <= tb_env_pkg::video_tuser;
    pin_video_tlast <= tb_env_pkg::video_tlast;
    pin_mv_tdata <= tb_env_pkg::mv_tdata;
    pin_mv_tvalid <= tb_env_pkg::mv_tvalid;
    pin_mv_tuser <= tb_env_pkg::mv_tuser;
    pin_mv_tlast <= tb_env_pkg::mv_tlast;
  end

  always @(negedge ring_clk) begin
    pin_ring_in_data <= tb_env_pkg::ring_in_data;
    pin_ring_in_valid <= tb_env_pkg::ring_in_valid;
  end

  always @(tb_env_pkg::core_rst_n) pin_core_rst_n <= tb_env_pkg::core_rst_n;
  always @(tb_env_pkg::ring_rst_n) pin_ring_rst_n <= tb_env_pkg::ring_rst_n;

  band_detector dut (
    .core_clk       (core_clk),
    .core_rst_n     (pin_core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (pin_ring_rst_n),
    .s_video_tdata  (pin_video_tdata),
    .s_video_tvalid (pin_video_tvalid),
    .s_video_tuser  (pin_video_tuser),
    .s_video_tlast  (pin_video_tlast),
    .s_mv_tdata     (pin_mv_tdata),
    .s_mv_tvalid    (pin_mv_tvalid),
    .s_mv_tuser     (pin_mv_tuser),
    .s_mv_tlast     (pin_mv_tlast),
    .m_mv_tdata     (m_mv_tdata),
    .m_mv_tvalid    (m_mv_tvalid),
    .m_mv_tuser     (m_mv_tuser),
    .m_mv_tlast     (m_mv_tlast),
    .ring_in_data   (pin_ring_in_data),
    .ring_in_valid  (pin_ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // core clock at the period given, falling at whole periods; ring clock at a random phase
  initial begin
    if (!period_valid()) begin
      $display("BENCH FAIL core period of %.6f ns is not a whole number of ps from %0d to %0d",
               core_given, 2 * SHORTEST_HALF_PS, 2 * LONGEST_HALF_PS + 1);
      $finish;
    end
  end

  // One generator for each low phase in ps, of which only the matching one
  // runs, so that each edge comes from a single constant delay. Any delay
  // that is not a constant slows the whole bench down (see wait_ps).
  for (genvar half = SHORTEST_HALF_PS; half <= LONGEST_HALF_PS; half++) begin : g_core_clock
    initial begin
      if (period_valid() && core_low_ps == half) begin
        forever begin
          #(half / 1000.0);
          core_clk = 1'b1;
          if (core_ps > 2 * half) begin
            #((half + 1) / 1000.0);
          end else begin
            #(half / 1000.0);
          end
          core_clk = 1'b0;
        end
      end
    end
  end

  initial begin
    int phase_ps;
    phase_ps = $urandom_range(9999);
    ring_phase = real'(phase_ps) / 1000.0;
    wait_ps(phase_ps);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // the monitors sample from plain processes, which cost far less than coroutines
  always @(posedge core_clk) begin
    if (monitor != null) begin
      monitor.sample(m_mv_tdata, m_mv_tvalid, m_mv_tuser, m_mv_tlast);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_driver != null) begin
      ring_driver.sample(ring_out_data, ring_out_valid);
    end
  end

  initial begin
    band_test test;
    longint   limit_cycles;

    // both resets from time zero
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    model = new();
    video_driver = new();
    vector_driver = new();
    ring_driver = new();
    monitor = new();
    test = new(video_driver, vector_driver, ring_driver, monitor);

    limit_cycles = test_name == "workload" ? 30000000 : 12000000;
    fork
      begin
        wait_cycles(limit_cycles);
        fail($sformatf("watchdog: no verdict after %0d cycles", limit_cycles));
        $display("BENCH FAIL watchdog");
        $finish;
      end
      vector_driver.run();
    join_none

    // released apart, each at a random time
    wait_ps(60000 + $urandom_range(9000));
    test.ring_reset_release();
    wait_ps($urandom_range(20000));
    test.core_reset_release();
    test.settle(1'b1);

    test.run(test_name);

    if (monitor.pending.size() != 0) begin
      fail($sformatf("%0d vectors never left", monitor.pending.size()));
    end
    if (vectors_in > 0) begin
      $display("FIGURE override_cycles %0d", longest_latency);
    end
    note($sformatf("%0d checks, %0d vectors in, %0d out, %0d replaced, %0d core resets, %0d ring resets, %0d errors",
                   check_count, vectors_in, vectors_out, vectors_replaced, core_resets, ring_resets, error_count));
    if (error_count == 0 && check_count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
