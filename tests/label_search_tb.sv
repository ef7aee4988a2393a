// Label depth search

module label_search_tb;

  import label_model_pkg::*;

  typedef layout_t run_t[$];
  typedef span_t spans_t[$];

  int rotations = 300;
  int restarts = 8;
  int iterations = 2000;
  int climb_length = 8;
  int seed = 1;
  bit lowest_label_rule = 0;
  string case_out = "";
  string clear_out = "";
  string case_in = "";
  int failed = 0;

  // worst case of each window setting
  run_t worst_run[4];
  int worst_steps[4];
  string worst_scenario[4];

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'($urandom_range(limit - 1, 0));
  endfunction

  function automatic span_t span(int first, int last);
    span_t s;
    s.first = first;
    s.last = last;
    return s;
  endfunction

  // sort, clip and space the segments as the segment unit would
  function automatic layout_t normalize(layout_t layout);
    layout_t result;
    span_t sorted[$];
    int end_of_last = -1000;
    sorted = layout.segments;
    sorted.sort(s) with (s.first);
    result.gap = layout.gap;
    foreach (sorted[i]) begin
      span_t s = sorted[i];
      if (s.first < 0)
        s.first = 0;
      if (s.last > LAST_BIN)
        s.last = LAST_BIN;
      if (s.last < s.first)
        continue;
      if (s.first < end_of_last + layout.gap + 2)
        continue;
      result.segments.push_back(s);
      end_of_last = s.last;
    end
    return result;
  endfunction

  // place spans given past bin 511 across the wrap
  function automatic layout_t wrapped(int gap, span_t spans[$], int offset);
    layout_t layout;
    layout.gap = gap;
    foreach (spans[i]) begin
      int first = (spans[i].first + offset) % 512;
      int last = first + spans[i].last - spans[i].first;
      if (last > LAST_BIN) begin
        layout.segments.push_back(span(first, LAST_BIN));
        layout.segments.push_back(span(0, last - 512));
      end else
        layout.segments.push_back(span(first, last));
    end
    return normalize(layout);
  endfunction

  function automatic layout_t empty_rotation();
    layout_t layout;
    layout.gap = 0;
    return layout;
  endfunction

  function automatic layout_t random_rotation(int longest, int widest);
    layout_t layout;
    int bin = random_below(3);
    layout.gap = 0;
    while (bin <= LAST_BIN) begin
      int last = bin + random_below(longest);
      layout.segments.push_back(span(bin, last));
      bin = last + 2 + random_below(widest);
    end
    return normalize(layout);
  endfunction

  // staircase of row V4, pits then joins then two empty rotations
  function automatic run_t staircase(int count, int offset);
    run_t run;
    for (int t = 0; t < count; t++) begin
      span_t spans[$];
      case (t % 4)
        0: for (int i = 0; i < 128; i++)
             spans.push_back(span(4 * i, 4 * i + 2));
        1: for (int i = 0; i < 127; i++)
             spans.push_back(span(4 * i + 2, 4 * i + 4));
        default: ;
      endcase
      run.push_back(wrapped(0, spans, offset));
    end
    return run;
  endfunction

  // level k of a pair tree over pits from a base bin
  function automatic spans_t pair_level(int base, int pits, int level);
    spans_t spans;
    int width = 1 << (level + 1);
    for (int j = 0; j < pits / (1 << level); j++)
      spans.push_back(span(base + width * j, base + width * j + width - 2));
    return spans;
  endfunction

  // balanced pair trees of 256 pits over eight rotations, the root then lives on as a pit
  function automatic run_t pair_trees(int count);
    run_t run;
    for (int t = 0; t < count; t++) begin
      span_t spans[$];
      int phase = t % 13;
      if (phase <= 8)
        spans = pair_level(0, 256, phase);
      else if (phase <= 11)
        spans.push_back(span(0, 0));
      run.push_back(wrapped(0, spans, 0));
    end
    return run;
  endfunction

  // roots P0 to P10 built as pair trees, kept as short segments and chained in one rotation
  function automatic run_t long_lived(int count);
    run_t run;
    while (run.size() < count) begin
      for (int root = 0; root <= 10 && run.size() < count; root++) begin
        int levels = (root > 7) ? 7 : root;
        int steps_left = 0;
        for (int t = 0; t <= levels + 1 + (46 - 4 * root) / 2; t++) begin
          span_t spans[$];
          for (int kept = 0; kept < root; kept++)
            spans.push_back(span(4 * kept, 4 * kept + 2));
          if (t <= levels)
            spans = {spans, pair_level(48, 1 << levels, t)};
          else if (t == levels + 1)
            spans.push_back(span(46, 48));
          else begin
            steps_left = 46 - 2 * (t - levels - 1);
            spans.push_back(span(steps_left, steps_left + 2));
          end
          run.push_back(wrapped(0, spans, 0));
        end
      end

      // chain them
      for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
        span_t spans[$];
        spans.push_back(span(0, 0));
        for (int i = 0; i < 10; i++)
          spans.push_back(span(4 * i + 2, 4 * i + 4));
        run.push_back(wrapped(0, spans, 0));
        run.push_back(empty_rotation());
      end
    end
    while (run.size() > count)
      void'(run.pop_back());
    return run;
  endfunction

  // gap-bridging runs over eight one-bin pits, shifting each time
  function automatic run_t bursts(int count);
    run_t run;
    for (int t = 0; t < count; t++) begin
      span_t spans[$];
      if (t % 2 == 0) begin
        for (int i = 0; i < 256; i++)
          if (random_below(8) != 0)
            spans.push_back(span(2 * i, 2 * i));
        run.push_back(wrapped(0, spans, 0));
      end else begin
        int offset = 2 * random_below(16);
        for (int j = 0; j < 16; j++)
          spans.push_back(span(32 * j, 32 * j + 14));
        run.push_back(wrapped(15, spans, offset));
      end
    end
    return run;
  endfunction

  // one root met through two entries in one window cycle, with a partner of equal rank on odd slots
  function automatic run_t double_entries(int count);
    run_t run;
    for (int t = 0; t < count; t++) begin
      span_t spans[$];
      for (int q = 0; q < 21; q++) begin
        int base = 24 * q;
        case (t % 5)
          0: begin
               spans.push_back(span(base, base + 10));
               if (q % 2)
                 spans.push_back(span(base + 14, base + 14));
             end
          1: begin
               spans.push_back(span(base, base + 2));
               spans.push_back(span(base + 6, base + 10));
               if (q % 2)
                 spans.push_back(span(base + 14, base + 14));
             end
          2: spans.push_back(span(base, base + ((q % 2) ? 14 : 10)));
          default: ;
        endcase
      end
      run.push_back(wrapped(0, spans, 0));
    end
    return run;
  endfunction

  // components of two entries each, joined left to right in one rotation
  function automatic run_t combs(int count);
    run_t run;
    for (int t = 0; t < count; t++) begin
      span_t spans[$];
      case (t % 5)
        0: for (int i = 0; i < 64; i++)
             spans.push_back(span(8 * i, 8 * i + 4));
        1: for (int i = 0; i < 64; i++) begin
             spans.push_back(span(8 * i, 8 * i));
             spans.push_back(span(8 * i + 4, 8 * i + 4));
           end
        2: for (int i = 0; i < 63; i++)
             spans.push_back(span(8 * i + 4, 8 * i + 8));
        default: ;
      endcase
      run.push_back(wrapped(0, spans, 0));
    end
    return run;
  endfunction

  // dense random layouts with a staircase across bin 0 now and then
  function automatic run_t wrap_layouts(int count);
    run_t run;
    for (int t = 0; t < count; t++) begin
      if (t % 8 < 4)
        run.push_back(staircase(4, 500 + 4 * (t / 8 % 3))[t % 4]);
      else begin
        layout_t layout = random_rotation(6, 3);
        layout.segments.push_front(span(0, random_below(4)));
        layout.segments.push_back(span(LAST_BIN - random_below(4), LAST_BIN));
        run.push_back(normalize(layout));
      end
    end
    return run;
  endfunction

  // Rank clear against a union. Fillers at the default gap take the first labels, three pits
  // follow at the pair's bin, the next rotation joins the first two and raises the rank of
  // their root, and the rotation after it joins that root with the third pit. The filler count
  // sets the root's label and so the cycle in which the pass takes it.
  function automatic run_t rank_clear(int fillers, int pair);
    run_t run;
    span_t spans[$];
    for (int k = 0; k < fillers; k++)
      spans.push_back(span(pair + 9 + 3 * k, pair + 9 + 3 * k));
    run.push_back(wrapped(1, spans, 0));
    spans = '{span(pair, pair), span(pair + 3, pair + 3), span(pair + 6, pair + 6)};
    run.push_back(wrapped(1, spans, 0));
    spans = '{span(pair, pair + 3), span(pair + 6, pair + 6)};
    run.push_back(wrapped(1, spans, 0));
    spans = '{span(pair + 3, pair + 6)};
    run.push_back(wrapped(1, spans, 0));
    return run;
  endfunction

  function automatic run_t random_layouts(int count, int longest, int widest);
    run_t run;
    for (int t = 0; t < count; t++)
      run.push_back(random_rotation(longest, widest));
    return run;
  endfunction

  function automatic label_table new_table(int window);
    label_table model = new;
    model.window = window;
    model.lowest_label_rule = lowest_label_rule;
    model.initialize();
    return model;
  endfunction

  function automatic figures_t replay(run_t run, int window);
    label_table model = new_table(window);
    foreach (run[t])
      model.run_rotation(run[t]);
    return model.figures;
  endfunction

  function automatic string segments_text(layout_t layout);
    string text = "";
    foreach (layout.segments[i])
      text = {text, $sformatf(" %0d-%0d", layout.segments[i].first, layout.segments[i].last)};
    return text;
  endfunction

  // shortest tail of a run that still gives its most steps from reset
  function automatic run_t shortest_tail(run_t run, int rotation, int steps, int window);
    run_t tail;
    for (int length = 1; length <= 16 && length <= rotation; length++) begin
      tail.delete();
      for (int t = rotation - length; t < rotation; t++)
        tail.push_back(run[t]);
      if (replay(tail, window).steps >= steps)
        return tail;
    end
    tail.delete();
    for (int t = 0; t < rotation; t++)
      tail.push_back(run[t]);
    return tail;
  endfunction

  function automatic void note_worst(run_t run, figures_t figures, int window, string name);
    if (figures.steps <= worst_steps[window] && worst_run[window].size() > 0)
      return;
    worst_steps[window] = figures.steps;
    worst_scenario[window] = name;
    worst_run[window] = shortest_tail(run, figures.steps_rotation, figures.steps, window);
  endfunction

  function automatic void report(string name, int window, int count, figures_t figures);
    $display("FIGURE label_search w%0d %s rotations=%0d steps=%0d height=%0d rank=%0d rotation_steps=%0d resolves=%0d window_cycles=%0d new_labels=%0d waits=%0d dropped=%0d clear_drops=%0d failures=%0d",
             window, name, count, figures.steps, figures.height, figures.rank, figures.rotation_steps,
             figures.resolves, figures.window_cycles, figures.new_labels, figures.waits, figures.dropped,
             figures.clear_drops, figures.failures);
  endfunction

  // Search the rank clear layouts for the union nearest the middle of the clear's cycles
  run_t clear_run;
  int clear_fillers;
  int clear_pair;
  int clear_margin;

  function automatic void clear_search(int window);
    int found = 0;
    clear_margin = -100;
    for (int pair = 0; pair <= 12; pair++) begin
      for (int fillers = 0; pair + 9 + 3 * (fillers - 1) <= LAST_BIN - 6; fillers++) begin
        run_t run = rank_clear(fillers, pair);
        figures_t figures = replay(run, window);
        if (figures.failures > 0) begin
          $display("ERROR rank clear search at %0d fillers, pair at bin %0d: %0d failures", fillers, pair,
                   figures.failures);
          failed = 1;
        end
        if (figures.clear_drops == 0)
          continue;
        found++;
        if (clear_margin == -100 || (figures.clear_margin - 2) * (figures.clear_margin - 2)
                                    < (clear_margin - 2) * (clear_margin - 2)) begin
          clear_margin = figures.clear_margin;
          clear_fillers = fillers;
          clear_pair = pair;
          clear_run = run;
        end
      end
    end
    $display("search: rank clear at W = %0d, %0d layouts drop a clear", window, found);
    if (found == 0) begin
      $display("ERROR rank clear search at W = %0d finds no layout that drops a clear", window);
      failed = 1;
      return;
    end
    $display("FIGURE label_search w%0d clear fillers=%0d pair=%0d margin=%0d layouts=%0d", window, clear_fillers,
             clear_pair, clear_margin, found);
  endfunction

  function automatic void write_clear_case(string path, int window);
    int fd = $fopen(path, "w");
    $fdisplay(fd, "# Rank clear dropped behind a union, found by the label search");
    $fdisplay(fd, "# %0d fillers, pair at bin %0d, union %0d cycles after the pass takes the root at W = %0d", clear_fillers,
              clear_pair, clear_margin, window);
    $fdisplay(fd, "# rotation GAP FIRST-LAST ...");
    $fdisplay(fd, "window %0d", window);
    foreach (clear_run[t])
      $fdisplay(fd, "rotation %0d%s", clear_run[t].gap, segments_text(clear_run[t]));
    $fclose(fd);
    $display("search: rank clear case at W = %0d written to %s", window, path);
  endfunction

  function automatic void run_scenario(string name, run_t run, int window);
    label_table model = new_table(window);
    model.quiet = 3;
    $display("search: %s at W = %0d over %0d rotations", name, window, run.size());
    foreach (run[t])
      model.run_rotation(run[t]);
    report(name, window, run.size(), model.figures);
    if (model.figures.failures > 0) begin
      $display("ERROR %s at W = %0d: %0d failures, first: %s", name, window, model.figures.failures,
               model.first_failure);
      failed = 1;
    end
    note_worst(run, model.figures, window, name);
  endfunction

  // mutate one rotation of the climbing part
  function automatic void mutate(ref run_t run, input int fixed);
    int t = fixed + random_below(run.size() - fixed);
    layout_t layout = run[t];
    int count = layout.segments.size();
    int i = random_below(count);
    case (random_below(7))
      0: if (count > 0) layout.segments[i].first += random_below(5) - 2;
      1: if (count > 0) layout.segments[i].last += random_below(5) - 2;
      2: if (count > 0) layout.segments.delete(i);
      3: begin
           int first = random_below(512);
           layout.segments.push_back(span(first, first + random_below(6)));
         end
      4: if (count > 0 && layout.segments[i].last - layout.segments[i].first >= 2) begin
           int cut = layout.segments[i].first + 1 + random_below(layout.segments[i].last - layout.segments[i].first - 1);
           layout.segments.push_back(span(cut + 1, layout.segments[i].last));
           layout.segments[i].last = cut - 1;
         end
      5: if (i + 1 < count) begin
           layout.segments[i].last = layout.segments[i + 1].last;
           layout.segments.delete(i + 1);
         end
      default: begin
        int source = (t > fixed && random_below(2)) ? t - 1 : t;
        int shift = random_below(7) - 3;
        layout = run[source];
        foreach (layout.segments[k]) begin
          layout.segments[k].first += shift;
          layout.segments[k].last += shift;
        end
      end
    endcase
    run[t] = normalize(layout);
  endfunction

  function automatic longint score(figures_t figures);
    return longint'(figures.steps) * 64'd1_000_000 + figures.height * 10_000 + figures.rotation_steps;
  endfunction

  // random-restart climb on the most steps of short runs from reset
  function automatic void climb(int window);
    figures_t best_figures;
    longint best_score = -1;
    for (int restart = 0; restart < restarts; restart++) begin
      run_t run;
      figures_t figures;
      longint current_score;
      int fixed;
      if (restart == 0 && worst_run[window].size() <= 24)
        run = worst_run[window];
      else begin
        for (int t = 0; t < 4; t++)
          run.push_back(random_rotation(4 + restart, 2 + restart % 3));
        for (int t = 0; t < climb_length; t++)
          run.push_back(random_rotation(2 + random_below(8), 1 + random_below(4)));
      end
      fixed = (run.size() > climb_length) ? run.size() - climb_length : 0;
      figures = replay(run, window);
      current_score = score(figures);
      for (int iteration = 0; iteration < iterations; iteration++) begin
        run_t candidate = run;
        figures_t candidate_figures;
        mutate(candidate, fixed);
        if (random_below(2))
          mutate(candidate, fixed);
        candidate_figures = replay(candidate, window);
        if (candidate_figures.failures > 0 && !failed) begin
          $display("ERROR climb %0d at W = %0d finds a failing run", restart, window);
          failed = 1;
        end
        if (score(candidate_figures) >= current_score) begin
          run = candidate;
          figures = candidate_figures;
          current_score = score(figures);
        end
      end
      $display("search: climb %0d at W = %0d reaches %0d steps, height %0d, %0d steps in one rotation",
               restart, window, figures.steps, figures.height, figures.rotation_steps);
      if (figures.failures > 0)
        failed = 1;
      if (current_score > best_score) begin
        best_score = current_score;
        best_figures = figures;
      end
      note_worst(run, figures, window, $sformatf("climb%0d", restart));
    end
    $display("search: climb at W = %0d made %0d trials", window, restarts * iterations);
    report("climb", window, climb_length + 4, best_figures);
  endfunction

  // case file: one line a rotation, its gap then its segments
  function automatic void write_case(string path, int window);
    int fd = $fopen(path, "w");
    figures_t figures = replay(worst_run[window], window);
    run_t run = worst_run[window];
    $fdisplay(fd, "# Deepest label resolve found by the label search");
    $fdisplay(fd, "# %0d steps at W = %0d from reset, found by %s", figures.steps, window, worst_scenario[window]);
    $fdisplay(fd, "# rotation GAP FIRST-LAST ...");
    $fdisplay(fd, "window %0d", window);
    foreach (run[t])
      $fdisplay(fd, "rotation %0d%s", run[t].gap, segments_text(run[t]));
    $fclose(fd);
    $display("search: worst case at W = %0d written to %s", window, path);
  endfunction

  function automatic void read_case(string path, ref run_t run, ref int window);
    int fd = $fopen(path, "r");
    string line;
    if (fd == 0) begin
      $display("ERROR cannot read %s", path);
      failed = 1;
      return;
    end
    while ($fgets(line, fd)) begin
      int numbers[$];
      int value = -1;
      if (line.len() == 0 || line[0] == "#")
        continue;
      for (int i = 0; i <= line.len(); i++) begin
        byte character = (i < line.len()) ? line[i] : " ";
        if (character >= "0" && character <= "9")
          value = ((value < 0) ? 0 : value * 10) + (character - "0");
        else if (value >= 0) begin
          numbers.push_back(value);
          value = -1;
        end
      end
      if (line.substr(0, 5) == "window")
        window = numbers[0];
      else if (line.substr(0, 7) == "rotation") begin
        layout_t layout;
        layout.gap = numbers[0];
        for (int i = 1; i + 1 < numbers.size(); i += 2)
          layout.segments.push_back(span(numbers[i], numbers[i + 1]));
        run.push_back(layout);
      end
    end
    $fclose(fd);
  endfunction

  initial begin
    automatic int windows[$] = '{2, 3};
    run_t worst;
    void'($value$plusargs("rotations=%d", rotations));
    void'($value$plusargs("restarts=%d", restarts));
    void'($value$plusargs("iterations=%d", iterations));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_out=%s", case_out));
    void'($value$plusargs("clear_out=%s", clear_out));
    lowest_label_rule = $test$plusargs("lowest_label_rule");
    void'($urandom(seed));
    $display("search: %s rule, %0d rotations a scenario, seed %0d",
             lowest_label_rule ? "lowest-label" : "rank", rotations, seed);

    // replay one case file
    if ($value$plusargs("case=%s", case_in)) begin
      run_t run;
      automatic int window = 2;
      figures_t figures;
      read_case(case_in, run, window);
      figures = replay(run, window);
      report(case_in, window, run.size(), figures);
      if (figures.failures > 0)
        failed = 1;
      if ($test$plusargs("clear_case") && figures.clear_drops == 0) begin
        $display("ERROR %s drops no rank clear", case_in);
        failed = 1;
      end
      windows.delete();
    end

    foreach (windows[w]) begin
      automatic int window = windows[w];
      worst_steps[window] = -1;
      run_scenario("staircase", staircase(rotations, 0), window);
      run_scenario("pair_trees", pair_trees(rotations), window);
      run_scenario("long_lived", long_lived(rotations), window);
      run_scenario("bursts", bursts(rotations), window);
      run_scenario("double_entries", double_entries(rotations), window);
      run_scenario("combs", combs(rotations), window);
      run_scenario("wrap", wrap_layouts(rotations), window);
      run_scenario("random_sparse", random_layouts(rotations, 4, 4), window);
      run_scenario("random_dense", random_layouts(rotations, 3, 1), window);
      run_scenario("random_long", random_layouts(rotations, 12, 2), window);
      climb(window);
      $display("FIGURE label_search w%0d worst steps=%0d scenario=%s rotations=%0d", window, worst_steps[window],
               worst_scenario[window], worst_run[window].size());
      worst = worst_run[window];
      foreach (worst[t])
        $display("FIGURE label_search w%0d worst rotation %0d gap %0d:%s", window, t + 1, worst[t].gap,
                 segments_text(worst[t]));
      if (case_out != "")
        write_case($sformatf("%s_w%0d.txt", case_out, window), window);
    end

    // the rank clear search uses the pass timing of W = 2
    if (windows.size() > 0 && !lowest_label_rule) begin
      clear_search(2);
      if (clear_out != "" && clear_run.size() > 0)
        write_clear_case($sformatf("%s_w2.txt", clear_out), 2);
    end

    if (failed)
      $display("SEARCH FAIL");
    else
      $display("SEARCH PASS");
    if (failed)
      $fatal(1, "label search failed");
    $finish;
  end

endmodule
