// Merge window rate bench

`timescale 1ns / 1ps

module merge_window_tb;

  sandfish_tb bench ();

  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_WATCH_CYCLES = 2000;
  localparam int RELEASE_TIMEOUT_CYCLES = 20000;

  int window;
  int requests_seen;
  int waited_cycles;
  bit armed;
  bit rule;
  int entries;
  string name;
  int active_cycles;
  int span_cycles;
  int case_peak;
  int case_full_cycles;
  int watch_left;
  string watch_name;

  initial
    window = bench.dut.u_core.u_merge.MERGE_WINDOW;

  function automatic int expected_cycles(int count);
    return (count == 0) ? 1 : (count + window - 1) / window;
  endfunction

  // Sample every cycle at the falling edge, once the window's state has settled.
  always @(negedge bench.clk) begin
    int occupancy;
    int want;
    occupancy = int'(bench.dut.u_core.u_segment_queue.count);
    if (watch_left > 0) begin
      if (occupancy > case_peak)
        case_peak = occupancy;
      if (occupancy >= QUEUE_DEPTH)
        case_full_cycles++;
      watch_left--;
      if (watch_left == 0) begin
        $display("%t merge window: %s, segment queue peak %0d of %0d, full for %0d cycles", $realtime,
                 watch_name, case_peak, QUEUE_DEPTH, case_full_cycles);
        $display("FIGURE %s_queue_peak %0d", watch_name, case_peak);
      end
    end

    // take a new request from the bench
    if (bench.window_requests != requests_seen) begin
      if (armed)
        bench.fail($sformatf("merge window: %s never released a run segment before the next request", name));
      requests_seen = bench.window_requests;
      armed = 1;
      rule = bench.window_rule;
      entries = bench.window_entries;
      name = bench.window_case;
      active_cycles = 0;
      span_cycles = 0;
      waited_cycles = 0;
      if (!rule) begin
        watch_name = name;
        case_peak = occupancy;
        case_full_cycles = 0;
        watch_left = RELEASE_TIMEOUT_CYCLES + QUEUE_WATCH_CYCLES;
      end
    end

    // count the window cycles of the next run segment
    if (armed) begin
      waited_cycles++;
      if (waited_cycles > RELEASE_TIMEOUT_CYCLES) begin
        bench.fail($sformatf("merge window: %s released no run segment within %0d cycles", name,
                             RELEASE_TIMEOUT_CYCLES));
        armed = 0;
      end
      if (active_cycles > 0)
        span_cycles++;
      if (bench.dut.u_core.u_merge.window_active === 1'b1) begin
        if (active_cycles == 0)
          span_cycles = 1;
        active_cycles++;
        if (bench.dut.u_core.u_merge.cur_release === 1'b1) begin
          want = expected_cycles(entries);
          armed = 0;
          $display("%t merge window: %s, %0d previous entries, %0d window cycles over %0d, W = %0d", $realtime,
                   name, entries, active_cycles, span_cycles, window);
          $display("FIGURE %s_window_cycles %0d", name, active_cycles);
          if (rule && entries <= 3 * window && active_cycles != want)
            bench.fail($sformatf("merge window: %s took %0d window cycles, expected ceil(%0d / %0d) = %0d",
                                 name, active_cycles, entries, window, want));
          if (!rule)
            watch_left = QUEUE_WATCH_CYCLES;
        end
      end
    end
  end

endmodule
