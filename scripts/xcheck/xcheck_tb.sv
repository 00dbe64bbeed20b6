`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.7;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 3000;
  localparam int LINE_BEATS = 256;
  localparam int LINES = 4;
  localparam int BLOCKS = 16;
  localparam int BLOCK_ROWS = 2;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [31:0] s_video_tdata = '0;
  logic        s_video_tvalid = 1'b0;
  logic        s_video_tuser = 1'b0;
  logic        s_video_tlast = 1'b0;
  logic [31:0] s_mv_tdata = '0;
  logic        s_mv_tvalid = 1'b0;
  logic        s_mv_tuser = 1'b0;
  logic        s_mv_tlast = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] m_mv_tdata;
  logic        m_mv_tvalid;
  logic        m_mv_tuser;
  logic        m_mv_tlast;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [15:0] scan_out;

  band_detector dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_video_tdata  (s_video_tdata),
    .s_video_tvalid (s_video_tvalid),
    .s_video_tuser  (s_video_tuser),
    .s_video_tlast  (s_video_tlast),
    .s_mv_tdata     (s_mv_tdata),
    .s_mv_tvalid    (s_mv_tvalid),
    .s_mv_tuser     (s_mv_tuser),
    .s_mv_tlast     (s_mv_tlast),
    .m_mv_tdata     (m_mv_tdata),
    .m_mv_tvalid    (m_mv_tvalid),
    .m_mv_tuser     (m_mv_tuser),
    .m_mv_tlast     (m_mv_tlast),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // each domain's outputs are sampled a quarter cycle after every rising
  // edge, from the first edge after its first reset ends
  bit   core_checking = 1'b0;
  bit   ring_checking = 1'b0;
  int   core_samples = 0;
  int   ring_samples = 0;
  int   control_unknown = 0;
  int   data_unknown = 0;
  int   vectors_out = 0;
  int   ring_bytes_out = 0;
  string phase = "first resets";

  task automatic judge(input string name, input logic [31:0] value, input int width, input bit control);
    logic [31:0] mask;
    string bits;
    mask = (width == 32) ? 32'hffff_ffff : ((32'd1 << width) - 1);
    if ((^(value & mask)) === 1'bx) begin
      if (control) begin
        control_unknown++;
      end else begin
        data_unknown++;
      end
      if (control_unknown + data_unknown <= 10) begin
        bits = $sformatf("%b", value);
        $display("%0.3f ns, %s: %s is %s", $realtime, phase, name, bits.substr(32 - width, 31));
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (core_checking) begin
      #(CORE_PERIOD / 4);
      core_samples++;
      judge("m_mv_tvalid", {31'd0, m_mv_tvalid}, 1, 1'b1);
      judge("m_mv_tuser", {31'd0, m_mv_tuser}, 1, 1'b1);
      judge("m_mv_tlast", {31'd0, m_mv_tlast}, 1, 1'b1);
      judge("m_mv_tdata", m_mv_tdata, 32, 1'b0);
      vectors_out += (m_mv_tvalid === 1'b1);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checking) begin
      #(RING_PERIOD / 4);
      ring_samples++;
      judge("ring_out_valid", {31'd0, ring_out_valid}, 1, 1'b1);
      judge("ring_out_data", {24'd0, ring_out_data}, 8, 1'b0);
      ring_bytes_out += (ring_out_valid === 1'b1);
    end
  end

  // stimulus
  task automatic core_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic ring_cycles(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic core_reset;
    @(negedge core_clk);
    #(CORE_PERIOD / 8);
    core_rst_n = 1'b0;
    #(RESET_CYCLES * CORE_PERIOD);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset;
    @(negedge ring_clk);
    #(RING_PERIOD / 8);
    ring_rst_n = 1'b0;
    #(RESET_CYCLES * RING_PERIOD);
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_packet(input logic [7:0] hops, input logic [7:0] command, input logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = hops;
    @(negedge ring_clk);
    ring_in_data = command;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic video_frame(input int lines, input int seed);
    int unsigned state;
    state = seed;
    for (int line = 0; line < lines; line++) begin
      for (int beat = 0; beat < LINE_BEATS; beat++) begin
        @(negedge core_clk);
        state = state * 1664525 + 1013904223;
        s_video_tvalid = 1'b1;
        s_video_tuser = (line == 0 && beat == 0);
        s_video_tlast = (beat == LINE_BEATS - 1);
        s_video_tdata = ((line / 2) % 2 == 1 && beat > 20 && beat < 200) ? state : {16'd0, 16'h0100};
      end
      @(negedge core_clk);
      s_video_tvalid = 1'b0;
      s_video_tuser = 1'b0;
      s_video_tlast = 1'b0;
      core_cycles(8);
    end
  endtask

  task automatic vector_field(input int block_rows);
    for (int row = 0; row < block_rows; row++) begin
      for (int block = 0; block < BLOCKS; block++) begin
        @(negedge core_clk);
        s_mv_tvalid = 1'b1;
        s_mv_tuser = (row == 0 && block == 0);
        s_mv_tlast = (block == BLOCKS - 1);
        s_mv_tdata = {16'(row), 16'(block * 4 - 20)};
        if (block % 5 == 4) begin
          @(negedge core_clk);
          s_mv_tvalid = 1'b0;
        end
      end
    end
    @(negedge core_clk);
    s_mv_tvalid = 1'b0;
    s_mv_tuser = 1'b0;
    s_mv_tlast = 1'b0;
  endtask

  // both resets at their minimum length from an unknown state, then idle,
  // traffic and each reset alone in traffic
  initial begin
    int traffic_samples;

    core_cycles(10);
    $display("before reset: m_mv_tvalid %b, m_mv_tuser %b, m_mv_tlast %b, ring_out_valid %b",
             m_mv_tvalid, m_mv_tuser, m_mv_tlast, ring_out_valid);
    fork
      begin
        ring_reset();
        ring_checking = 1'b1;
      end
      begin
        ring_cycles(1);
        core_reset();
        core_checking = 1'b1;
      end
    join
    phase = "idle after both resets";
    core_cycles(IDLE_CYCLES);

    phase = "traffic";
    traffic_samples = core_samples;
    fork
      begin
        video_frame(LINES, 1);
        video_frame(1, 2);
      end
      begin
        ring_packet(8'd0, 8'h00, 8'h00);
        ring_packet(8'd0, 8'h01, 8'h00);
        ring_packet(8'd0, 8'h81, 8'h20);
        ring_packet(8'd3, 8'h15, 8'h00);
        ring_packet(8'd0, 8'h15, 8'h00);
        ring_packet(8'd0, 8'h89, 8'h01);
      end
      begin
        core_cycles(LINE_BEATS + 40);
        vector_field(BLOCK_ROWS);
      end
    join
    phase = "idle after traffic";
    core_cycles(500);

    phase = "core reset in traffic";
    fork
      vector_field(BLOCK_ROWS);
      begin
        core_cycles(7);
        core_reset();
      end
    join
    phase = "after the core reset";
    vector_field(BLOCK_ROWS);
    core_cycles(300);

    phase = "ring reset in traffic";
    fork
      ring_packet(8'd0, 8'h15, 8'h00);
      begin
        ring_cycles(1);
        ring_reset();
      end
    join
    phase = "after the ring reset";
    ring_packet(8'd0, 8'h01, 8'h00);
    video_frame(1, 3);
    ring_cycles(40);

    if (control_unknown == 0 && data_unknown == 0 && vectors_out > 0 && ring_bytes_out > 0) begin
      $display("XCHECK PASS: 4 control and 2 data outputs known in %0d core_clk and %0d ring_clk samples, %0d vectors and %0d ring bytes out",
               core_samples, ring_samples, vectors_out, ring_bytes_out);
    end else begin
      $display("XCHECK FAIL: %0d unknown control samples, %0d unknown data samples, in %0d core_clk and %0d ring_clk samples, %0d vectors and %0d ring bytes out",
               control_unknown, data_unknown, core_samples, ring_samples, vectors_out, ring_bytes_out);
    end
    $finish;
  end

endmodule
