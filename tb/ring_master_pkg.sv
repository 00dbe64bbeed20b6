package ring_master_pkg;

  import tb_env_pkg::*;
  import band_model_pkg::*;

  class ring_master;

    bit       held;
    bit       reset_edge;
    longint   first_reset_cycle;
    bit       discarding;
    bit       accepted;
    int       release_edges;
    bit [7:0] observed[$];
    bit       locked;

    function new();
      ring_in_data = '0;
      ring_in_valid = 1'b0;
    endfunction

    // node state as the interface defines it, and checks of every ring_out sample
    function void sample(logic [7:0] out_data, logic out_valid);
      ring_cycle++;
      reset_edge = 1'b0;
      if (ring_rst_n !== 1'b1) begin
        if (!ring_ever_reset) begin
          first_reset_cycle = ring_cycle;
        end
        reset_edge = !held;
        held = 1'b1;
        release_edges = 0;
        ring_ever_reset = 1'b1;
      end else if (held) begin
        release_edges++;
        if (release_edges > RELEASE_EDGES) begin
          held = 1'b0;
        end
      end

      if (ring_ever_reset && ring_cycle >= first_reset_cycle + 4) begin
        if (held && !reset_edge) begin
          if (out_valid !== 1'b0) begin
            fail("ring_out_valid is high while the ring is in reset");
          end
        end else begin
          if (out_valid !== accepted) begin
            fail($sformatf("ring_out_valid is %b, expected %b", out_valid, accepted));
          end
          if (out_valid === 1'b0 && out_data !== 8'h00) begin
            fail($sformatf("ring_out_data is 0x%0h while ring_out_valid is low", out_data));
          end
          if (out_valid === 1'b1) begin
            observed.push_back(out_data);
          end
        end
      end

      if (reset_edge) begin
        ring_resets++;
        model.ring_reset();
      end
      if (held) begin
        discarding = ring_in_valid;
        accepted = 1'b0;
      end else begin
        if (ring_in_valid === 1'b0) begin
          discarding = 1'b0;
        end
        accepted = !discarding && ring_in_valid === 1'b1;
      end
    endfunction

    // every task is entered and left at a falling edge of ring_clk
    task acquire(bit align = 1'b1);
      if (align && !at_ring_fall()) begin
        align_ring();
      end
      while (locked || ring_rst_n !== 1'b1 || !ring_ever_reset || ring_cycle + 1 < ring_accept_from) begin
        #(RING_PERIOD);
      end
      locked = 1'b1;
    endtask

    function void release_lock();
      locked = 1'b0;
    endfunction

    task idle(int cycles);
      repeat (cycles) begin
        ring_in_valid = 1'b0;
        ring_in_data = 8'($urandom);
        #(RING_PERIOD);
      end
    endtask

    // drive one run and compare what comes back with the model
    task send_run(ring_bytes_t run, output ring_bytes_t forwarded);
      ring_bytes_t expected;
      bit update_read;

      observed.delete();
      foreach (run[i]) begin
        ring_in_valid = 1'b1;
        ring_in_data = run[i];
        #(RING_PERIOD);
      end
      idle(1);
      forwarded = observed;
      if (forwarded.size() != run.size()) begin
        fail($sformatf("ring run of %0d bytes came back as %0d bytes", run.size(), forwarded.size()));
        return;
      end

      // busy comes from the design: when it reads low, every transfer has reached the core
      update_read = run.size() >= 3 && run[0] == 8'h00 && run[1] == 8'h09;
      if (update_read && forwarded[2][0] == 1'b0) begin
        model.config_arrived();
      end
      expected = model.ring_run(run);
      foreach (run[i]) begin
        check_count++;
        if (forwarded[i] !== expected[i]) begin
          fail($sformatf("ring byte %0d of run %p: read 0x%0h, expected 0x%0h", i, run, forwarded[i], expected[i]));
        end
      end
    endtask

    // drive a run with no comparison, for runs that a reset cuts; the model hears of it after its last byte
    task send_unchecked(ring_bytes_t run, bit tell_model);
      ring_bytes_t ignored;
      foreach (run[i]) begin
        ring_in_valid = 1'b1;
        ring_in_data = run[i];
        #(RING_PERIOD);
      end
      if (tell_model) begin
        ignored = model.ring_run(run);
      end
      idle(1);
    endtask

    task run_bytes(ring_bytes_t run, output ring_bytes_t forwarded, input bit align = 1'b1);
      acquire(align);
      send_run(run, forwarded);
      idle(int'($urandom_range(1)));
      release_lock();
    endtask

    task write(bit [6:0] address, bit [7:0] data, bit [7:0] hop = 8'h00, bit align = 1'b1);
      ring_bytes_t run;
      ring_bytes_t forwarded;
      run = '{hop, {1'b1, address}, data};
      run_bytes(run, forwarded, align);
    endtask

    task read(bit [6:0] address, output bit [7:0] data, input bit [7:0] hop = 8'h00, input bit align = 1'b1);
      ring_bytes_t run;
      ring_bytes_t forwarded;
      run = '{hop, {1'b0, address}, 8'($urandom)};
      run_bytes(run, forwarded, align);
      data = forwarded.size() == 3 ? forwarded[2] : 8'h00;
    endtask

  endclass

endpackage
