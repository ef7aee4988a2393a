// Sandfish reference model

package sandfish_model_pkg;

  import sandfish_pkg::*;

  localparam int SUM_MAX = (1 << 24) - 1;
  localparam int AREA_MAX = (1 << 20) - 1;
  localparam int COUNT_MAX = 16'hffff;

  // settings after rst_n, from the interface, section Settings
  localparam settings_t RESET_SETTINGS = 104'h01_0200_0102_0400_e001_018c_4208;

  // one segment of a rotation's list
  typedef struct {
    int first;
    int last;
    bit open_end;
    int component;
  } listed_segment_t;

  // component accumulator
  typedef struct {
    int parent;
    int created;
    longint scatter;
    longint reflectivity;
    longint area;
    int start;
    int length;
    bit saturated;
    int first_rotation;
    int last_rotation;
    bit [11:0] last_track;
    bit continued;
    bit closed;
    int previous_last;
  } component_t;

  // expected record with the time its component closed
  typedef struct {
    record_t record;
    realtime closed_at;
  } expected_record_t;

  function automatic int saturate(longint value, longint limit);
    return (value > limit) ? int'(limit) : int'(value);
  endfunction

  function automatic settings_t effective(settings_t s);
    settings_t e = s;
    if (e.samples_per_bin < 8)
      e.samples_per_bin = 8;
    if (e.avg_shift == 0)
      e.avg_shift = 1;
    if (e.avg_shift > 8)
      e.avg_shift = 8;
    if (e.learn_rotations == 0)
      e.learn_rotations = 1;
    return e;
  endfunction

  // shortened sum: leading one position and the two bits below it
  function automatic bit [6:0] shorten(bit [23:0] value);
    int lead = -1;
    bit [1:0] mantissa = 2'b00;
    for (int i = 0; i < 24; i++)
      if (value[i])
        lead = i;
    if (lead < 0)
      return 7'd0;
    if (lead >= 1)
      mantissa[1] = value[lead-1];
    if (lead >= 2)
      mantissa[0] = value[lead-2];
    return {5'(lead + 1), mantissa};
  endfunction

  // shortest arc covering both; ties keep the stored start
  function automatic void combine_arc(int stored_start, int stored_length,
                                      int other_start, int other_length,
                                      output int start, output int length);
    int from_stored = ((other_start - stored_start + BINS) % BINS) + other_length;
    int from_other = ((stored_start - other_start + BINS) % BINS) + stored_length;
    if (from_stored < stored_length)
      from_stored = stored_length;
    if (from_other < other_length)
      from_other = other_length;
    if (from_stored > BINS)
      from_stored = BINS;
    if (from_other > BINS)
      from_other = BINS;
    if (from_other < from_stored) begin
      start = other_start;
      length = from_other;
    end else begin
      start = stored_start;
      length = from_stored;
    end
    if (length == BINS)
      start = 0;
  endfunction

  function automatic bit contains_bin(int first, int last, bit open_end, int bin);
    if (bin == BINS - 1 && open_end)
      return 1;
    return bin >= first && bin <= last;
  endfunction

  // circular touch rule
  function automatic bit touches(int first_a, int last_a, bit open_a,
                                 int first_b, int last_b, bit open_b);
    if (first_a <= last_b && first_b <= last_a)
      return 1;
    if (contains_bin(first_a, last_a, open_a, 0) && contains_bin(first_b, last_b, open_b, BINS - 1))
      return 1;
    if (contains_bin(first_b, last_b, open_b, 0) && contains_bin(first_a, last_a, open_a, BINS - 1))
      return 1;
    return 0;
  endfunction

  function automatic record_t classify(features_t f, bit [11:0] last_track, settings_t s);
    record_t r;
    longint scatter_side = longint'(f.scatter) * s.ratio_den;
    longint reflectivity_side = longint'(f.reflectivity) * s.ratio_num;
    if (f.length >= s.scratch_length || f.rotations >= s.scratch_rotations)
      r.kind = CLASS_SCRATCH;
    else if (scatter_side >= reflectivity_side)
      r.kind = CLASS_PARTICLE;
    else if (f.area <= s.pit_area)
      r.kind = CLASS_PIT;
    else
      r.kind = CLASS_OTHER;
    r.saturated = f.saturated;
    r.start = f.start;
    r.length = f.length;
    r.first_track = last_track - 12'(f.rotations) + 12'd1;
    r.rotations = f.rotations;
    r.area = (f.area > 1023) ? 10'd1023 : 10'(f.area);
    r.scatter = shorten(f.scatter);
    r.reflectivity = shorten(f.reflectivity);
    return r;
  endfunction

  function automatic string record_text(record_t r);
    return $sformatf("kind %0d sat %0d start %0d length %0d first_track %0d rotations %0d area %0d scatter %02h reflectivity %02h",
                     r.kind, r.saturated, r.start, r.length, r.first_track, r.rotations, r.area,
                     r.scatter, r.reflectivity);
  endfunction

  class sandfish_model;

    // settings
    settings_t active;
    settings_t pending;
    bit pending_valid;

    // tracker state, kept across resets like the SRAMs
    int mean [BINS][CHANNELS];
    int deviation [BINS][CHANNELS];
    bit waiting;
    bit initializing;
    int rotation;
    bit learning;
    int position;
    int bin;
    int last_bin_reached;
    bit unlearned [BINS];
    bit late;
    int high [CHANNELS];
    int low [CHANNELS];
    int track;
    int ignored_indexes;

    // segment state
    bit in_run;
    int run_first;
    int run_last;
    int gap_count;
    bit bin_flagged;
    int run_peak [CHANNELS];
    longint run_sum [CHANNELS];

    // merge state
    component_t components[$];
    listed_segment_t previous[$];
    listed_segment_t current[$];
    int merge_rotation;
    bit [11:0] rotation_track;
    int dropped_segments;
    int discarded_components;
    bit merge_ready;
    realtime pass_end_earliest;
    realtime pass_end_latest;
    int uncertain_entries;

    // settings take and its status snapshot
    realtime take_time;
    int takes;
    status_t snapshot;
    int snapshot_track_before;
    int track_before;

    // outputs
    expected_record_t records[$];
    realtime closure_times[$];
    realtime index_times[$];
    int records_closed;
    int segments_seen;
    int flagged_samples;
    realtime now;

    function new();
      for (int b = 0; b < BINS; b++)
        for (int c = 0; c < CHANNELS; c++) begin
          mean[b][c] = 0;
          deviation[b][c] = 0;
        end
      core_reset();
    endfunction

    // rst_n: everything but the bin state
    function void core_reset();
      active = RESET_SETTINGS;
      pending_valid = 0;
      waiting = 1;
      initializing = 1;
      rotation = 0;
      learning = 1;
      position = 0;
      bin = 0;
      last_bin_reached = 0;
      late = 0;
      foreach (unlearned[b])
        unlearned[b] = 0;
      track = 0;
      ignored_indexes = 0;
      in_run = 0;
      components.delete();
      previous.delete();
      current.delete();
      merge_rotation = 0;
      rotation_track = 0;
      dropped_segments = 0;
      discarded_components = 0;
      merge_ready = 0;
      pass_end_earliest = 0;
      pass_end_latest = 0;
      records_closed = 0;
      closure_times.delete();
      index_times.delete();
    endfunction

    // adc_rst_n: drop the rotation and every open component
    function void restart();
      int open_roots[$];

      // repeat rotation 1, so that every bin still takes its state from its own first sample
      if (!waiting && rotation == 1)
        rotation = 0;

      waiting = 1;
      in_run = 0;
      foreach (previous[i])
        add_open_root(open_roots, find(previous[i].component));
      foreach (current[i])
        add_open_root(open_roots, find(current[i].component));
      discarded_components = saturate(discarded_components + open_roots.size(), COUNT_MAX);
      components.delete();
      previous.delete();
      current.delete();
      merge_ready = 0;
      if (pending_valid)
        take_settings();
    endfunction

    local function void add_open_root(ref int roots[$], input int root);
      if (components[root].closed)
        return;
      foreach (roots[i])
        if (roots[i] == root)
          return;
      roots.push_back(root);
    endfunction

    // An entry inside the initialization pass is dropped; one after it meets
    // empty lists and the track of the last index entry, dropped or taken.
    local function bit pass_over();
      if (merge_ready)
        return 1;
      if (now >= pass_end_latest) begin
        merge_ready = 1;
        return 1;
      end
      if (now >= pass_end_earliest)
        uncertain_entries++;
      return 0;
    endfunction

    // the initialization pass ends somewhere in this window
    function void set_pass_window(realtime earliest, realtime latest);
      pass_end_earliest = earliest;
      pass_end_latest = latest;
    endfunction

    // an update reaches the core; it is taken at once while no rotation runs
    function void request_settings(settings_t s, realtime at);
      now = at;
      pending = s;
      pending_valid = 1;
      track_before = track;
      if (waiting)
        take_settings();
    endfunction

    local function void take_settings();
      active = pending;
      pending_valid = 0;
      take_time = now;
      takes++;
      snapshot = '0;
      snapshot.learning = learning;
      snapshot.track = track;
      snapshot_track_before = track_before;
      snapshot.discarded_components = discarded_components;
      snapshot.dropped_segments = dropped_segments;
      snapshot.ignored_indexes = ignored_indexes;
      snapshot.records_written = records_closed;
    endfunction

    // one sample entering the core
    function void sample(bit [CHANNELS-1:0][SAMPLE_BITS-1:0] channel, bit index_tag, bit step_tag,
                         realtime at);
      settings_t e;
      bit accepted = 0;
      bit first_of_bin;
      bit flagged = 0;
      now = at;

      track_before = track;
      if (step_tag && track < COUNT_MAX)
        track++;

      // index acceptance
      if (index_tag) begin
        if (waiting || position >= active.index_holdoff)
          accepted = 1;
        else if (ignored_indexes < COUNT_MAX)
          ignored_indexes++;
      end
      if (waiting && !accepted)
        return;

      // close the rotation
      if (accepted) begin
        if (!waiting) begin
          finish_bin();
          if (in_run)
            emit_run(1);
          // mark the bins that rotation 1 did not reach
          if (initializing && rotation == 1) begin
            for (int b = last_bin_reached + 1; b < BINS; b++)
              unlearned[b] = 1;
            initializing = 0;
          end
        end
        in_run = 0;
        if (pending_valid)
          take_settings();
        waiting = 0;
        index_times.push_back(now);
        rotation++;
        e = effective(active);
        learning = rotation <= e.learn_rotations;
        position = 0;
        merge_index(12'(track));
      end

      // bin entry, where bin 511 takes the rest of a long rotation
      e = effective(active);
      first_of_bin = (position % e.samples_per_bin) == 0 && position / e.samples_per_bin < BINS;
      bin = position / e.samples_per_bin;
      if (bin > BINS - 1)
        bin = BINS - 1;
      if (first_of_bin && position > 0)
        finish_bin();
      if (first_of_bin) begin
        bin_flagged = 0;
        last_bin_reached = bin;
        late = unlearned[bin];
        unlearned[bin] = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          int margin = ((int'(e.k_quarter) * deviation[bin][c]) >> 6) + int'(e.floor);
          int center = mean[bin][c] >> 4;
          if (margin > 4095)
            margin = 4095;
          high[c] = center + margin;
          low[c] = center - margin;
        end
      end

      // flags
      for (int c = 0; c < CHANNELS; c++)
        if (int'(channel[c]) > high[c] || int'(channel[c]) < low[c])
          flagged = 1;
      flagged = flagged && !learning && !late;

      // background update
      if (((initializing && rotation == 1) || late) && first_of_bin) begin
        for (int c = 0; c < CHANNELS; c++) begin
          mean[bin][c] = int'(channel[c]) << 4;
          deviation[bin][c] = 0;
        end
      end else begin
        for (int c = 0; c < CHANNELS; c++) begin
          int clipped = channel[c];
          int difference;
          int magnitude;
          if (!learning && !late) begin
            if (clipped > high[c])
              clipped = high[c];
            if (clipped < low[c])
              clipped = low[c];
          end
          difference = (clipped << 4) - mean[bin][c];
          magnitude = (difference < 0) ? -difference : difference;
          mean[bin][c] = mean[bin][c] + (difference >>> e.avg_shift);
          deviation[bin][c] = deviation[bin][c] + ((magnitude - deviation[bin][c]) >>> e.avg_shift);
        end
      end

      // run accumulation
      if (flagged) begin
        flagged_samples++;
        if (!in_run) begin
          in_run = 1;
          run_first = bin;
          for (int c = 0; c < CHANNELS; c++) begin
            run_peak[c] = 0;
            run_sum[c] = 0;
          end
        end
        run_last = bin;
        gap_count = 0;
        bin_flagged = 1;
        for (int c = 0; c < CHANNELS; c++) begin
          if (int'(channel[c]) > run_peak[c])
            run_peak[c] = channel[c];
          run_sum[c] = saturate(run_sum[c] + channel[c], SUM_MAX);
        end
      end

      position++;
    endfunction

    // end of a bin: count unflagged bins inside a run
    local function void finish_bin();
      if (!in_run || bin_flagged)
        return;
      gap_count++;
      if (gap_count > active.gap)
        emit_run(0);
    endfunction

    local function void emit_run(bit open_end);
      segment_t s;
      s.kind = SEG_RUN;
      s.track = 12'(track);
      s.open_end = open_end;
      s.first = run_first;
      s.last = run_last;
      for (int c = 0; c < CHANNELS; c++) begin
        s.peak[c] = run_peak[c];
        s.sum[c] = run_sum[c];
      end
      in_run = 0;
      merge_segment(s);
    endfunction

    // union-find with path halving
    function int find(int id);
      while (components[id].parent != id) begin
        components[id].parent = components[components[id].parent].parent;
        id = components[id].parent;
      end
      return id;
    endfunction

    // sums, area and arc of a segment, joined into the result last
    local function void add_segment(int root, segment_t s);
      longint scatter = longint'(s.sum[0]) + s.sum[1];
      longint reflectivity = longint'(s.sum[2]) + s.sum[3];
      int start;
      int length;
      components[root].scatter += scatter;
      components[root].reflectivity += reflectivity;
      components[root].area += s.last - s.first + 1;
      for (int c = 0; c < CHANNELS; c++)
        if (s.peak[c] == 12'hfff)
          components[root].saturated = 1;
      combine_arc(components[root].start, components[root].length, s.first, s.last - s.first + 1,
                  start, length);
      components[root].start = start;
      components[root].length = length;
      components[root].last_rotation = merge_rotation;
      components[root].last_track = rotation_track;
      components[root].continued = 1;
      clip_component(root);
    endfunction

    local function void clip_component(int root);
      if (components[root].scatter > SUM_MAX) begin
        components[root].scatter = SUM_MAX;
        components[root].saturated = 1;
      end
      if (components[root].reflectivity > SUM_MAX) begin
        components[root].reflectivity = SUM_MAX;
        components[root].saturated = 1;
      end
      if (components[root].area > AREA_MAX) begin
        components[root].area = AREA_MAX;
        components[root].saturated = 1;
      end
    endfunction

    // Join the next root's entry into the result so far, which the holder
    // keeps. The result then goes to the earlier created of the two, which
    // stands for the lower label, and the other becomes its child.
    local function int unite(int holder, int other);
      int winner = (components[holder].created <= components[other].created) ? holder : other;
      int loser = (winner == holder) ? other : holder;
      int start;
      int length;
      components[holder].scatter += components[other].scatter;
      components[holder].reflectivity += components[other].reflectivity;
      components[holder].area += components[other].area;
      components[holder].saturated |= components[other].saturated;
      combine_arc(components[holder].start, components[holder].length,
                  components[other].start, components[other].length, start, length);
      components[holder].start = start;
      components[holder].length = length;
      if (components[other].first_rotation < components[holder].first_rotation)
        components[holder].first_rotation = components[other].first_rotation;
      if (components[other].last_rotation > components[holder].last_rotation) begin
        components[holder].last_rotation = components[other].last_rotation;
        components[holder].last_track = components[other].last_track;
      end
      components[holder].continued |= components[other].continued;
      clip_component(holder);
      if (winner != holder)
        move_result(holder, winner);
      components[loser].parent = winner;
      return winner;
    endfunction

    local function void move_result(int from, int to);
      components[to].scatter = components[from].scatter;
      components[to].reflectivity = components[from].reflectivity;
      components[to].area = components[from].area;
      components[to].saturated = components[from].saturated;
      components[to].start = components[from].start;
      components[to].length = components[from].length;
      components[to].first_rotation = components[from].first_rotation;
      components[to].last_rotation = components[from].last_rotation;
      components[to].last_track = components[from].last_track;
      components[to].continued = components[from].continued;
    endfunction

    local function void add_root(ref int roots[$], input int root);
      foreach (roots[i])
        if (roots[i] == root)
          return;
      roots.push_back(root);
    endfunction

    // Roots in the order the window first meets them: the tail register
    // across the wrap, the previous list's bins in list order, then the head
    // register across the wrap.
    local function void touched_roots(segment_t s, ref int roots[$]);
      int tail = previous.size() - 1;
      if (previous.size() == 0)
        return;
      if (contains_bin(s.first, s.last, s.open_end, 0)
          && contains_bin(previous[tail].first, previous[tail].last, previous[tail].open_end, BINS - 1))
        add_root(roots, find(previous[tail].component));
      foreach (previous[i])
        if (previous[i].first <= s.last && s.first <= previous[i].last)
          add_root(roots, find(previous[i].component));
      if (contains_bin(s.first, s.last, s.open_end, BINS - 1)
          && contains_bin(previous[0].first, previous[0].last, previous[0].open_end, 0))
        add_root(roots, find(previous[0].component));
    endfunction

    local function void merge_segment(segment_t s);
      int roots[$];
      int root;
      segments_seen++;
      if (!pass_over()) begin
        if (dropped_segments < COUNT_MAX)
          dropped_segments++;
        return;
      end

      // close what the new segment has passed
      close_passed(s.first);

      touched_roots(s, roots);
      if (roots.size() == 0) begin
        component_t c;
        c.parent = components.size();
        c.created = components.size();
        c.scatter = 0;
        c.reflectivity = 0;
        c.area = 0;
        c.start = s.first;
        c.length = s.last - s.first + 1;
        c.saturated = 0;
        c.first_rotation = merge_rotation;
        c.last_rotation = merge_rotation;
        c.last_track = rotation_track;
        c.continued = 0;
        c.closed = 0;
        c.previous_last = -1;
        components.push_back(c);
        root = c.parent;
      end else begin
        // the first root's entry as it is, each further root into it, the segment last
        root = roots[0];
        for (int i = 1; i < roots.size(); i++)
          root = unite(root, roots[i]);
      end
      add_segment(root, s);
      current.push_back('{first: s.first, last: s.last, open_end: s.open_end, component: root});
    endfunction

    // a previous component closes once every one of its segments is passed
    local function void close_passed(int limit);
      int held_head;
      int held_tail;
      if (previous.size() == 0)
        return;
      held_head = find(previous[0].component);
      held_tail = find(previous[previous.size()-1].component);
      foreach (previous[i]) begin
        int r = find(previous[i].component);
        if (components[r].closed || components[r].continued || r == held_head || r == held_tail)
          continue;
        if (components[r].previous_last < limit)
          close_component(r);
      end
    endfunction

    local function void close_component(int root);
      features_t f;
      expected_record_t x;
      int rotations = components[root].last_rotation - components[root].first_rotation + 1;
      f.saturated = components[root].saturated;
      f.rotations = (rotations > 63) ? 6'd63 : 6'(rotations);
      f.length = components[root].length;
      f.start = components[root].start;
      f.area = components[root].area;
      f.reflectivity = components[root].reflectivity;
      f.scatter = components[root].scatter;
      x.record = classify(f, components[root].last_track, active);
      x.closed_at = now;
      records.push_back(x);
      closure_times.push_back(now);
      records_closed++;
      components[root].closed = 1;
    endfunction

    local function void merge_index(bit [11:0] marker_track);
      if (!pass_over()) begin
        rotation_track = marker_track;
        return;
      end
      foreach (previous[i]) begin
        int r = find(previous[i].component);
        if (!components[r].closed && !components[r].continued)
          close_component(r);
      end
      foreach (current[i]) begin
        int r = find(current[i].component);
        components[r].continued = 0;
        components[r].previous_last = -1;
      end
      foreach (current[i]) begin
        int r = find(current[i].component);
        if (current[i].last > components[r].previous_last)
          components[r].previous_last = current[i].last;
      end
      previous = current;
      current.delete();
      merge_rotation++;
      rotation_track = marker_track;
    endfunction

    // a record must be out once the index after its closure has been processed
    function realtime deadline(realtime closed_at);
      foreach (index_times[i])
        if (index_times[i] >= closed_at)
          return index_times[i];
      return now;
    endfunction

    function int closed_before(realtime limit);
      int count = 0;
      foreach (closure_times[i])
        if (closure_times[i] <= limit)
          count++;
      return count;
    endfunction

    // open components right now
    function int open_components();
      int roots[$];
      foreach (previous[i])
        add_open_root(roots, find(previous[i].component));
      foreach (current[i])
        add_open_root(roots, find(current[i].component));
      return roots.size();
    endfunction

  endclass

endpackage
