`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int EXTRA_BITS = 64;
  localparam real PERIOD_NS = 10.0;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [31:0] m_mv_tdata;
  logic        m_mv_tvalid;
  logic        m_mv_tuser;
  logic        m_mv_tlast;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;

  // shift mode, resets held inactive
  band_detector dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .s_video_tdata  (32'd0),
    .s_video_tvalid (1'b0),
    .s_video_tuser  (1'b0),
    .s_video_tlast  (1'b0),
    .s_mv_tdata     (32'd0),
    .s_mv_tvalid    (1'b0),
    .s_mv_tuser     (1'b0),
    .s_mv_tlast     (1'b0),
    .m_mv_tdata     (m_mv_tdata),
    .m_mv_tvalid    (m_mv_tvalid),
    .m_mv_tuser     (m_mv_tuser),
    .m_mv_tlast     (m_mv_tlast),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) ring_clk = ~ring_clk;

  int length [CHAINS];
  int inverters [CHAINS];
  int parity [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];

  string chain_file;
  string report_file;
  int file;
  int report;
  int chain;
  int cycles;
  int longest;
  int shortest;
  int flops;
  int failed;
  int total_compared;
  logic expected;
  int unsigned state;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file) || !$value$plusargs("report=%s", report_file)) begin
      $display("SCAN SHIFT FAIL: +chains= and +report= are needed");
      $finish;
    end

    // lengths and parities traced in the database
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot read %s", chain_file);
      $finish;
    end
    longest = 0;
    shortest = MAX_CYCLES;
    flops = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d %d %d\n", chain, length[index], inverters[index], parity[index]) != 4 ||
          chain != index || length[index] < 1) begin
        $display("SCAN SHIFT FAIL: line %0d of %s is not a chain", index + 1, chain_file);
        $finish;
      end
      longest = (length[index] > longest) ? length[index] : longest;
      shortest = (length[index] < shortest) ? length[index] : shortest;
      flops += length[index];
    end
    $fclose(file);
    cycles = longest + EXTRA_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops exceed the pattern store", longest);
      $finish;
    end

    // a different pseudo-random sequence for each chain
    for (int index = 0; index < CHAINS; index++) begin
      state = 32'h9e3779b9 * (index + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[index][cycle] = state[0];
      end
      compared[index] = 0;
      mismatches[index] = 0;
    end

    // shift, with each chain's output held to its input delayed by its length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int index = 0; index < CHAINS; index++) begin
        scan_in[index] = pattern[index][cycle];
      end
      @(posedge core_clk);
      #1;
      for (int index = 0; index < CHAINS; index++) begin
        if (cycle >= length[index] - 1) begin
          expected = pattern[index][cycle - length[index] + 1] ^ parity[index];
          compared[index]++;
          if (scan_out[index] !== expected) begin
            if (mismatches[index] < 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", index, cycle, scan_out[index], expected);
            end
            mismatches[index]++;
          end
        end
      end
      @(negedge core_clk);
    end

    report = $fopen(report_file, "w");
    failed = 0;
    total_compared = 0;
    $fdisplay(report, "chain  length  inverters  parity  bits compared  mismatches");
    for (int index = 0; index < CHAINS; index++) begin
      $fdisplay(report, "%5d  %6d  %9d  %6d  %13d  %10d", index, length[index], inverters[index],
                parity[index], compared[index], mismatches[index]);
      if (mismatches[index] > 0) begin
        $display("FAIL chain %0d: %0d of %0d bits differ", index, mismatches[index], compared[index]);
        failed++;
      end
      total_compared += compared[index];
    end
    $fdisplay(report, "shift cycles %0d at %0.1f ns on core_clk and ring_clk", cycles, PERIOD_NS);
    if (failed == 0) begin
      $fdisplay(report, "SCAN SHIFT PASS");
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, lengths %0d to %0d, %0d cycles, %0d bits compared",
               CHAINS, flops, shortest, longest, cycles, total_compared);
    end else begin
      $fdisplay(report, "SCAN SHIFT FAIL");
      $display("SCAN SHIFT FAIL: %0d of %0d chains differ, %0d flops, lengths %0d to %0d, %0d cycles",
               failed, CHAINS, flops, shortest, longest, cycles);
    end
    $fclose(report);
    $finish;
  end

endmodule
