// Merge window rate bench

`timescale 1ns / 1ps

module merge_window_tb;

  sandfish_tb bench ();

  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_WATCH_CYCLES = 2000;
  localparam int RELEASE_TIMEOUT_CYCLES = 20000;
  localparam int REPORTS = 10;

  int window;
  int requests_seen;
  int waited_cycles;
  bit armed;
  bit rule;
  bit all_undecided;
  bit skip_empty;
  int entries;
  string name;
  int case_peak;
  int case_full_cycles;
  int watch_left;
  string watch_name;

  // tally of the segment in the window, from the release before it
  longint cycle;
  int active_cycles;
  int open_cycles;
  int span_cycles;
  int decided;
  int decided_before_takeover;
  int cycles_after_takeover;
  bit taken_over;
  longint takeover_cycle;

  // whole run
  int run_peak;
  int full_cycles;
  bit full_reported;
  int form1_misses;
  int form3_misses;
  int form3_cycles;
  int segments_released;
  int form3_window_cycles;

  // resolve steps: the parent links that each prefetch entry's resolve follows
  int entry_steps [];
  int run_longest_steps;
  longint run_steps;
  longint run_resolves;
  longint rotation_steps;
  longint run_rotation_steps_peak;

  // waits for a label while the pass drains its last frees and the pool is empty
  int run_drain_waits;

  // Label waits: the cycles in which a segment's last window cycle waits for a new label, and
  // the longest of them in each stretch and run, against the specification's bound.
  // +label_wait_bound sets another bound, to see the check fail.
  int label_wait_bound = 231;
  int label_wait;
  int run_label_wait;
  int phase_label_wait;

  // Rank clears dropped behind a union. The last word that port B wrote to each label is kept,
  // and a label whose clear was dropped must still hold the union's word when the pass ends.
  logic [15:0] last_word [512];
  bit          last_from_union [512];
  int          run_clear_drops;
  int          phase_clear_drops;
  int          dropped_labels[$];
  bit          pass_was_busy;

  // figures of the stretch that the bench names
  int phases_seen;
  string phase;
  int phase_queue_peak;
  int phase_full_cycles;
  int phase_longest_steps;
  longint phase_steps;
  longint phase_rotation_steps_peak;

  initial begin
    window = bench.dut.u_core.u_merge.MERGE_WINDOW;
    void'($value$plusargs("label_wait_bound=%d", label_wait_bound));
    entry_steps = new[4 * window];
  end

  function automatic int expected_cycles(int count);
    return (count == 0) ? 1 : (count + window - 1) / window;
  endfunction

  function automatic void clear_tally();
    active_cycles = 0;
    open_cycles = 0;
    span_cycles = 0;
    decided = 0;
    decided_before_takeover = 0;
    cycles_after_takeover = 0;
    taken_over = 0;
  endfunction

  function automatic void end_watch();
    $display("%t merge window: %s, segment queue peak %0d of %0d, full for %0d cycles", $realtime,
             watch_name, case_peak, QUEUE_DEPTH, case_full_cycles);
    $display("FIGURE %s_queue_peak %0d", watch_name, case_peak);
    watch_left = 0;
  endfunction

  function automatic void end_phase();
    $display("%t merge window: %s, segment queue peak %0d of %0d (full for %0d cycles), longest resolve %0d steps, %0d steps in all, at most %0d in one rotation",
             $realtime, phase, phase_queue_peak, QUEUE_DEPTH, phase_full_cycles, phase_longest_steps, phase_steps,
             phase_rotation_steps_peak);
    $display("FIGURE %s_queue_peak %0d", phase, phase_queue_peak);
    $display("FIGURE %s_resolve_longest_steps %0d", phase, phase_longest_steps);
    $display("FIGURE %s_resolve_steps %0d", phase, phase_steps);
    $display("FIGURE %s_resolve_rotation_steps_peak %0d", phase, phase_rotation_steps_peak);
    $display("FIGURE %s_rank_clear_drops %0d", phase, phase_clear_drops);
    $display("FIGURE %s_label_wait_longest %0d", phase, phase_label_wait);
    if (phase == "label_clear" && phase_clear_drops == 0)
      bench.fail("merge window: the label model's rank clear case dropped no rank clear");
  endfunction

  // The union's word stands at the end of the pass, a root keeping its raised rank or a child
  function automatic void judge_dropped_clears();
    foreach (dropped_labels[i]) begin
      int label = dropped_labels[i];
      logic [15:0] word = last_word[label];
      if (!last_from_union[label])
        bench.fail($sformatf("merge window: label %0d lost its union's word %h after its rank clear was dropped",
                             label, word));
      else if (word[15:14] == 2'd1 && word[3:0] == 4'd0)
        bench.fail($sformatf("merge window: root %0d holds rank 0 after its rank clear was dropped", label));
      else
        $display("%t merge window: label %0d keeps the union's word %h through the pass (%s, rank %0d, tag %0d)",
                 $realtime, label, word, (word[15:14] == 2'd1) ? "root" : "child", word[3:0], word[5:4]);
    end
    dropped_labels.delete();
  endfunction

  // Judge a requested segment. Forms 1 and 3 hold for every segment, and
  // form 2 unless the case is one that the specification lets miss it.
  function automatic void judge_case();
    int want = expected_cycles(entries);
    int undecided = entries - decided_before_takeover;
    int release_cycles = taken_over ? int'(cycle - takeover_cycle) + 1 : -1;
    int release_bound = expected_cycles(undecided);
    $display("%t merge window: %s, %0d previous entries, %0d window cycles over %0d, W = %0d", $realtime,
             name, entries, active_cycles, span_cycles, window);
    $display("%t merge window: %s, %0d window cycles on the open run deciding %0d entries, %0d undecided at take-over, released in cycle %0d after it (%0d window cycles), %0d decided in all",
             $realtime, name, open_cycles, decided_before_takeover, undecided, release_cycles, cycles_after_takeover,
             decided);
    $display("FIGURE %s_window_cycles %0d", name, active_cycles);
    $display("FIGURE %s_release_cycles %0d", name, release_cycles);
    $display("FIGURE %s_undecided_at_takeover %0d", name, undecided);

    // form 1: exactly ceil(n / W) window cycles
    if (active_cycles != want)
      bench.fail($sformatf("merge window: %s took %0d window cycles, expected ceil(%0d / %0d) = %0d",
                           name, active_cycles, entries, window, want));

    // the window must have decided the entries that the case lays out
    if (decided != entries)
      bench.fail($sformatf("merge window: %s decided %0d previous entries, the case lays out %0d",
                           name, decided, entries));
    if (all_undecided && undecided != entries)
      bench.fail($sformatf("merge window: %s had %0d of its %0d entries undecided at take-over, the case needs all",
                           name, undecided, entries));

    // form 2: released by cycle ceil(m / W), the take-over cycle being cycle 1
    if (!taken_over)
      bench.fail($sformatf("merge window: %s was released without a take-over", name));
    else if (release_cycles > release_bound || cycles_after_takeover > release_bound) begin
      if (rule)
        bench.fail($sformatf("merge window: %s was released in cycle %0d after take-over (%0d window cycles), expected at most ceil(%0d / %0d) = %0d",
                             name, release_cycles, cycles_after_takeover, undecided, window, release_bound));
      else
        $display("%t merge window: %s is a listed miss of form 2: released in cycle %0d after take-over against ceil(%0d / %0d) = %0d",
                 $realtime, name, release_cycles, undecided, window, release_bound);
    end
  endfunction

  // form 1 on every released segment, with n as the window counts it
  function automatic void judge_segment();
    int want = expected_cycles(decided);
    segments_released++;
    if (active_cycles != want) begin
      form1_misses++;
      if (form1_misses <= REPORTS)
        bench.fail($sformatf("merge window: a segment over %0d decided entries took %0d window cycles, expected %0d",
                             decided, active_cycles, want));
    end
  endfunction

  // Sample every cycle at the falling edge, once the window's state has settled.
  always @(negedge bench.clk) begin
    int occupancy;
    int taken;
    int decidable;
    occupancy = int'(bench.dut.u_core.u_segment_queue.count);
    cycle++;

    // the segment queue never fills
    if (occupancy > run_peak)
      run_peak = occupancy;
    if (occupancy >= QUEUE_DEPTH) begin
      full_cycles++;
      if (!full_reported && bench.queue_may_fill)
        $display("%t merge window: segment queue full (%0d of %0d) in %s, which the bench overloads on purpose",
                 $realtime, occupancy, QUEUE_DEPTH, bench.phase_name);
      else if (!full_reported)
        bench.fail($sformatf("merge window: segment queue full (%0d of %0d)%s", occupancy, QUEUE_DEPTH,
                             armed ? {" in case ", name} : ""));
      full_reported = 1;
    end
    if (bench.phase_count != phases_seen) begin
      if (phases_seen > 0)
        end_phase();
      phases_seen = bench.phase_count;
      phase = bench.phase_name;
      phase_queue_peak = occupancy;
      phase_full_cycles = 0;
      phase_longest_steps = 0;
      phase_steps = 0;
      phase_rotation_steps_peak = 0;
      phase_clear_drops = 0;
      phase_label_wait = 0;
    end
    if (occupancy > phase_queue_peak)
      phase_queue_peak = occupancy;
    if (occupancy >= QUEUE_DEPTH)
      phase_full_cycles++;

    // count the links that each resolve read returns, per prefetch entry
    if (bench.dut.u_core.u_merge.resolve_evaluate === 1'b1 && bench.dut.u_core.u_merge.resolve_child === 1'b1) begin
      int entry;
      entry = int'(bench.dut.u_core.u_merge.read2_entry);
      entry_steps[entry]++;
      run_steps++;
      phase_steps++;
      rotation_steps++;
      if (entry_steps[entry] > run_longest_steps)
        run_longest_steps = entry_steps[entry];
      if (entry_steps[entry] > phase_longest_steps)
        phase_longest_steps = entry_steps[entry];
      if (rotation_steps > run_rotation_steps_peak)
        run_rotation_steps_peak = rotation_steps;
      if (rotation_steps > phase_rotation_steps_peak)
        phase_rotation_steps_peak = rotation_steps;
    end else if (bench.dut.u_core.u_merge.resolve_evaluate === 1'b1) begin
      run_resolves++;
    end
    if (bench.dut.u_core.u_merge.queue_push === 1'b1)
      entry_steps[int'(bench.dut.u_core.u_merge.push_entry)] = 0;
    if (bench.dut.u_core.u_merge.index_fire === 1'b1 || bench.dut.u_core.u_merge.flush === 1'b1)
      rotation_steps = 0;
    if (bench.dut.u_core.u_merge.label_stall === 1'b1 && bench.dut.u_core.u_merge.pass_state === 2'd2
        && bench.dut.u_core.u_merge.free_total === 11'd0)
      run_drain_waits++;

    // time each segment's wait for a new label
    if (bench.dut.u_core.u_merge.label_stall === 1'b1 && bench.dut.u_core.u_merge.flush === 1'b0
        && bench.rst_n === 1'b1) begin
      label_wait++;
      if (label_wait > run_label_wait)
        run_label_wait = label_wait;
      if (label_wait > phase_label_wait)
        phase_label_wait = label_wait;
      if (label_wait == label_wait_bound + 1)
        bench.fail($sformatf("merge window: a segment waits more than %0d cycles for a new label", label_wait_bound));
    end else
      label_wait = 0;

    // follow port B of the label table and the rank clears that the pass drops
    if (bench.dut.u_core.u_merge.label_write_valid === 1'b1) begin
      int label;
      label = int'(bench.dut.u_core.u_merge.label_write_address);
      last_word[label] = bench.dut.u_core.u_merge.label_write_data;
      last_from_union[label] = bench.dut.u_core.u_merge.label_write_union === 1'b1;
    end
    if (bench.dut.u_core.u_merge.clear_dropped === 1'b1) begin
      int label;
      if (bench.dut.u_core.u_merge.d_valid === 1'b1 && bench.dut.u_core.u_merge.d_check === 1'b1)
        label = int'(bench.dut.u_core.u_merge.d_address);
      else
        label = int'(bench.dut.u_core.u_merge.pass_free_label);
      run_clear_drops++;
      phase_clear_drops++;
      dropped_labels.push_back(label);
      $display("%t merge window: rank clear of label %0d dropped, %0d in this run", $realtime, label, run_clear_drops);
    end
    if (bench.dut.u_core.u_merge.flush === 1'b1)
      dropped_labels.delete();
    else if (pass_was_busy && bench.dut.u_core.u_merge.pass_state === 2'd0)
      judge_dropped_clears();
    pass_was_busy = bench.dut.u_core.u_merge.pass_state !== 2'd0;

    if (watch_left > 0) begin
      if (occupancy > case_peak)
        case_peak = occupancy;
      if (occupancy >= QUEUE_DEPTH)
        case_full_cycles++;
      watch_left--;
      if (watch_left == 0)
        end_watch();
    end

    // take a new request from the bench
    if (bench.window_requests != requests_seen) begin
      if (armed)
        bench.fail($sformatf("merge window: %s never released a run segment before the next request", name));
      if (watch_left > 0)
        end_watch();
      requests_seen = bench.window_requests;
      armed = 1;
      rule = bench.window_rule;
      all_undecided = bench.window_all_undecided;
      skip_empty = bench.window_skip_empty;
      entries = bench.window_entries;
      name = bench.window_case;
      waited_cycles = 0;
      watch_name = name;
      case_peak = occupancy;
      case_full_cycles = 0;
      watch_left = RELEASE_TIMEOUT_CYCLES + QUEUE_WATCH_CYCLES;
    end
    if (armed) begin
      waited_cycles++;
      if (waited_cycles > RELEASE_TIMEOUT_CYCLES) begin
        bench.fail($sformatf("merge window: %s released no run segment within %0d cycles", name,
                             RELEASE_TIMEOUT_CYCLES));
        armed = 0;
      end
    end

    // A reset discards the segment in the window.
    if (bench.rst_n !== 1'b1 || bench.adc_rst_n !== 1'b1) begin
      clear_tally();
    end else begin
      // count the window cycles of the segment in the window
      if (active_cycles > 0)
        span_cycles++;
      if (bench.dut.u_core.u_merge.cur_takeover === 1'b1) begin
        taken_over = 1;
        takeover_cycle = cycle;
        decided_before_takeover = decided;
      end
      if (bench.dut.u_core.u_merge.window_active === 1'b1) begin
        taken = int'(bench.dut.u_core.u_merge.window_taken);
        decidable = int'(bench.dut.u_core.u_merge.window_decidable);
        if (active_cycles == 0)
          span_cycles = 1;
        active_cycles++;
        decided += taken;
        if (bench.dut.u_core.u_merge.window_open === 1'b1) begin
          open_cycles++;
          if (taken_over)
            bench.fail("merge window: a window cycle on the open run after its take-over");
        end else if (taken_over) begin
          cycles_after_takeover++;
        end

        // form 3: W decided in every window cycle with more than W decidable
        form3_window_cycles++;
        if (decidable > window)
          form3_cycles++;
        if (decidable > window && taken != window) begin
          form3_misses++;
          if (form3_misses <= REPORTS)
            bench.fail($sformatf("merge window: a window cycle decided %0d of %0d decidable entries, W = %0d%s",
                                 taken, decidable, window, armed ? {", in case ", name} : ""));
        end
      end
      if (bench.dut.u_core.u_merge.cur_release === 1'b1) begin
        if (active_cycles > 0) begin
          judge_segment();
          if (armed && !(skip_empty && decided == 0)) begin
            armed = 0;
            judge_case();
            watch_left = QUEUE_WATCH_CYCLES;
          end
        end
        clear_tally();
      end
    end
  end

  // ------------------------------------------------------------------
  // Lists and labels, followed beside the merge
  // The lists that the merge writes and the label table that port B writes are kept here. Each
  // entry that the merge fetches must be the next one of the rotation before its own. A label
  // must not be freed, or a root closed, while an entry of the current or previous list still
  // reaches it. A window cycle must join only roots, and a pass must close exactly the roots
  // whose last segment lies two rotations behind its own.
  typedef struct packed {
    logic       open_end;
    logic [8:0] first;
    logic [8:0] last;
    logic [8:0] label;
  } shadow_entry_t;

  shadow_entry_t shadow_current[$];
  shadow_entry_t shadow_previous[$];
  logic [15:0]   shadow_word [512];
  bit            shadow_pending [512];
  bit            shadow_closed [512];
  int            shadow_joined [512];
  int            shadow_parent [512];
  int            shadow_rotation;
  int            shadow_fetched;
  int            shadow_pass_rotation;
  bit            shadow_pass_on;
  int            shadow_checks;
  int            shadow_errors;

  initial
    foreach (shadow_parent[label])
      shadow_parent[label] = label;

  function automatic void shadow_fail(string text);
    shadow_errors++;
    if (shadow_errors <= REPORTS)
      bench.fail($sformatf("merge lists: %s", text));
  endfunction

  function automatic bit shadow_reaches(int label, int target);
    int step_label = label;
    for (int step = 0; step <= 2 * STEP_LIMIT; step++) begin
      if (step_label == target)
        return 1;
      if (shadow_word[step_label][15:14] != 2'd2)
        return 0;
      step_label = int'(shadow_word[step_label][8:0]);
    end
    return 0;
  endfunction

  function automatic void shadow_live(int label, string what);
    foreach (shadow_previous[i])
      if (shadow_reaches(int'(shadow_previous[i].label), label))
        shadow_fail($sformatf("%s label %0d, which entry %0d (bins %0d to %0d, label %0d) of the previous list reaches",
                              what, label, i, shadow_previous[i].first, shadow_previous[i].last,
                              shadow_previous[i].label));
    foreach (shadow_current[i])
      if (!shadow_pending[shadow_current[i].label] && shadow_reaches(int'(shadow_current[i].label), label))
        shadow_fail($sformatf("%s label %0d, which entry %0d (bins %0d to %0d, label %0d) of the current list reaches",
                              what, label, i, shadow_current[i].first, shadow_current[i].last,
                              shadow_current[i].label));
  endfunction

  localparam int STEP_LIMIT = 16;

  always @(posedge bench.clk) begin
    if (bench.dut.u_core.u_merge.flush === 1'b1) begin
      shadow_current.delete();
      shadow_previous.delete();
      shadow_rotation = 0;
      shadow_fetched = 0;
      shadow_pass_on = 0;
      foreach (shadow_pending[label]) begin
        shadow_pending[label] = 0;
        shadow_closed[label] = 0;
      end
    end else begin
      // fetched entries, the tail word first and then the list in order
      if (bench.dut.u_core.u_merge.queue_push === 1'b1) begin
        shadow_entry_t seen;
        shadow_entry_t want;
        seen = bench.dut.u_core.u_merge.fetched_entry;
        shadow_checks++;
        if (shadow_fetched > shadow_previous.size())
          shadow_fail($sformatf("fetch %0d of a previous list of %0d entries", shadow_fetched, shadow_previous.size()));
        else begin
          want = (shadow_fetched == 0) ? shadow_previous[shadow_previous.size() - 1]
                                       : shadow_previous[shadow_fetched - 1];
          if (seen != want)
            shadow_fail($sformatf("fetch %0d gave bins %0d to %0d with label %0d, the rotation before has bins %0d to %0d with label %0d there",
                                  shadow_fetched, seen.first, seen.last, seen.label, want.first, want.last, want.label));
        end
        shadow_fetched++;
      end

      // closures and the pass's own rotation
      if (bench.dut.u_core.u_merge.pass_start === 1'b1) begin
        shadow_pass_rotation = shadow_rotation;
        shadow_pass_on = 1;
      end
      if (bench.dut.u_core.u_merge.close_event === 1'b1) begin
        int root;
        root = int'(bench.dut.u_core.u_merge.d_address);
        shadow_live(root, "closed root");
        if (shadow_joined[root] != shadow_pass_rotation - 2)
          shadow_fail($sformatf("root %0d closed by the pass of rotation %0d, last joined in rotation %0d", root,
                                shadow_pass_rotation, shadow_joined[root]));
        shadow_closed[root] = 1;
      end
      if (shadow_pass_on && bench.dut.u_core.u_merge.pass_state === 2'd2
          && bench.dut.u_core.u_merge.pass_drained === 1'b1) begin
        shadow_pass_on = 0;
        foreach (shadow_word[label])
          if (shadow_word[label][15:14] == 2'd1 && !shadow_pending[label] && !shadow_closed[label]
              && shadow_joined[label] <= shadow_pass_rotation - 2)
            shadow_fail($sformatf("root %0d left open by the pass of rotation %0d, last joined in rotation %0d",
                                  label, shadow_pass_rotation, shadow_joined[label]));
      end
      if (bench.dut.u_core.u_merge.segment_op === 1'b1 && bench.dut.u_core.u_merge.d_finish === 1'b1)
        shadow_joined[int'(bench.dut.u_core.u_merge.d_target)] = shadow_rotation;

      // new labels
      if (bench.dut.u_core.u_merge.alloc_now === 1'b1) begin
        int label;
        label = int'(bench.dut.u_core.u_merge.free_buffer[0]);
        shadow_live(label, "new");
        shadow_pending[label] = 1;
        shadow_joined[label] = shadow_rotation;
        shadow_parent[label] = label;
      end

      // window cycles join roots only
      if (bench.dut.u_core.u_merge.window_fire === 1'b1) begin
        for (int place = 0; place <= window + 2; place++)
          if (bench.dut.u_core.u_merge.touch_valid[place] === 1'b1) begin
            int label;
            label = int'(bench.dut.u_core.u_merge.touch_label[place]);
            if (shadow_parent[label] != label)
              shadow_fail($sformatf("window cycle joins label %0d, which lost to %0d", label, shadow_parent[label]));
          end
        for (int place = 0; place <= window + 2; place++)
          if (bench.dut.u_core.u_merge.loser_hit[place] === 1'b1)
            shadow_parent[int'(bench.dut.u_core.u_merge.touch_label[place])] = int'(bench.dut.u_core.u_merge.new_root);
      end

      if (bench.dut.u_core.u_merge.list_write === 1'b1)
        shadow_current.push_back(bench.dut.u_core.u_merge.e_list_entry);
      if (bench.dut.u_core.u_merge.index_fire === 1'b1) begin
        shadow_previous = shadow_current;
        shadow_current.delete();
        shadow_rotation++;
        shadow_fetched = 0;
      end
    end

    // port B of the label table
    if (bench.dut.u_core.u_merge.label_write_valid === 1'b1) begin
      int label;
      logic [15:0] word;
      label = int'(bench.dut.u_core.u_merge.label_write_address);
      word = bench.dut.u_core.u_merge.label_write_data;
      shadow_word[label] = word;
      if (word[15:14] == 2'd1)
        shadow_pending[label] = 0;
      else
        shadow_closed[label] = 0;
      if (word[15:14] == 2'd0 && bench.dut.u_core.u_merge.init_active !== 1'b1)
        shadow_live(label, "freed");
    end
  end

  // ------------------------------------------------------------------
  // Samples after a drop
  // A dropped sample shifts every later sample of its rotation to the position before. Written
  // samples are numbered on the ADC side and taken samples on the core side. From the first
  // sample written after a drop, no sample may enter a bin until the tracker accepts an index on
  // a sample that follows no drop.
  longint written_samples;
  longint taken_samples;
  longint after_drop[$];
  bit     drop_before;
  bit     position_lost;
  int     position_errors;
  int     drops_seen;

  always @(posedge bench.dut.u_core.u_capture.adc_clk) begin
    if (bench.dut.u_core.u_capture.rst_n !== 1'b1 || bench.dut.u_core.u_capture.core_active !== 1'b1) begin
      written_samples = 0;
      drop_before = 0;
      after_drop.delete();
    end else if (bench.dut.u_core.u_capture.write_valid === 1'b1) begin
      if (bench.dut.u_core.u_capture.write_full === 1'b1) begin
        drop_before = 1;
        drops_seen++;
      end else begin
        written_samples++;
        if (drop_before)
          after_drop.push_back(written_samples);
        drop_before = 0;
      end
    end
  end

  always @(posedge bench.clk) begin
    if (bench.dut.u_core.core_reset_n !== 1'b1 || bench.dut.u_core.restart === 1'b1) begin
      taken_samples = 0;
      position_lost = 0;
    end else if (bench.dut.u_core.u_tracker.take === 1'b1) begin
      bit marked;
      taken_samples++;
      marked = after_drop.size() > 0 && after_drop[0] == taken_samples;
      if (marked) begin
        void'(after_drop.pop_front());
        position_lost = 1;
      end
      if (bench.dut.u_core.u_tracker.index_accepted === 1'b1 && !marked)
        position_lost = 0;
      else if (position_lost && bench.dut.u_core.u_tracker.enter === 1'b1) begin
        position_errors++;
        if (position_errors <= REPORTS)
          bench.fail($sformatf("merge window: sample %0d after a drop enters bin %0d of its rotation", taken_samples,
                               bench.dut.u_core.u_tracker.enter_bin));
      end
    end
  end

  // Report the run's figures before the bench gives its verdict.
  always @(bench.run_ending) begin
    if (watch_left > 0)
      end_watch();
    if (armed)
      bench.fail($sformatf("merge window: %s released no run segment before the end of the run", name));
    $display("%t merge window: segment queue peak %0d of %0d over the run, full for %0d cycles", $realtime, run_peak,
             QUEUE_DEPTH, full_cycles);
    $display("%t merge window: %0d window cycles, %0d with more than W decidable, %0d of them not deciding W", $realtime,
             form3_window_cycles, form3_cycles, form3_misses);
    $display("%t merge window: %0d run segments released, %0d not in exactly ceil(n / W) window cycles", $realtime,
             segments_released, form1_misses);
    if (phases_seen > 0)
      end_phase();
    $display("%t merge window: %0d resolves, longest %0d steps, %0d steps in all, at most %0d in one rotation, %0d cycles of a label wait on a draining pass",
             $realtime, run_resolves, run_longest_steps, run_steps, run_rotation_steps_peak, run_drain_waits);
    $display("FIGURE run_queue_peak %0d", run_peak);
    $display("FIGURE run_window_cycles %0d", form3_window_cycles);
    $display("FIGURE run_form1_misses %0d", form1_misses);
    $display("FIGURE run_form3_misses %0d", form3_misses);
    $display("FIGURE run_resolve_longest_steps %0d", run_longest_steps);
    $display("FIGURE run_resolve_steps %0d", run_steps);
    $display("FIGURE run_resolve_rotation_steps_peak %0d", run_rotation_steps_peak);
    $display("FIGURE run_drain_label_waits %0d", run_drain_waits);
    $display("%t merge window: %0d rank clears dropped behind a union", $realtime, run_clear_drops);
    $display("FIGURE run_rank_clear_drops %0d", run_clear_drops);
    $display("%t merge window: longest wait for a new label %0d cycles (bound %0d)", $realtime, run_label_wait,
             label_wait_bound);
    $display("FIGURE run_label_wait_longest %0d", run_label_wait);
    $display("%t merge window: %0d fetched entries and every list and label write followed, %0d faults", $realtime,
             shadow_checks, shadow_errors);
    $display("FIGURE run_list_faults %0d", shadow_errors);
    $display("%t merge window: %0d samples dropped, %0d samples after a drop entered a bin", $realtime, drops_seen,
             position_errors);
    $display("FIGURE run_position_faults %0d", position_errors);
    if (dropped_labels.size() > 0)
      bench.fail($sformatf("merge window: %0d dropped rank clears not judged before the end of the run",
                           dropped_labels.size()));
  end

endmodule
