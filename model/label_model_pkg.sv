// Label table model

package label_model_pkg;

  localparam int LABELS = 512;
  localparam int LAST_BIN = 511;
  localparam int RANK_MAX = 8;
  localparam int CHECK_CYCLES = 3;
  localparam int STEP_BOUND = 16;

  // segment bin range of one rotation
  typedef struct {
    int first;
    int last;
  } span_t;

  // segments of one rotation with its gap setting
  typedef struct {
    int gap;
    span_t segments[$];
  } layout_t;

  // list word as the merge stores it
  typedef struct {
    int first;
    int last;
    bit open_end;
    int label;
  } entry_t;

  // figures of one run
  typedef struct {
    int steps;
    int steps_rotation;
    int height;
    int rank;
    int rotation_steps;
    int resolves;
    int window_cycles;
    int new_labels;
    int dropped;
    int waits;
    int clear_drops;
    int clear_margin;
    int failures;
  } figures_t;

  class label_table;

    int window = 2;
    bit lowest_label_rule = 0;
    real cycles_per_bin = 18.8;
    int quiet = 0;

    // Pass and union timing in cycles after the index entry, taken from the RTL at W = 2. The pass
    // takes label n in cycle n + pass_delay + the resolver's reads at the index. The first union
    // write of a segment comes union_delay cycles after the end of its run, the others one a cycle.
    // A clear is dropped when a union writes its label from one cycle before the pass takes it
    // until the clear would be written.
    int pass_delay = 3;
    int union_delay = 2;
    int clear_early = 1;
    int clear_late = 5;
    int index_reads;
    real segment_cycle;
    int segment_writes;
    int cleared_rotation[LABELS];

    // label table with tags as stored and the rotation behind each tag
    bit free_label[LABELS];
    bit is_root[LABELS];
    int parent[LABELS];
    int rank[LABELS];
    bit [1:0] rank_tag[LABELS];
    int rank_rotation[LABELS];
    bit [1:0] union_tag[LABELS];
    int union_rotation[LABELS];
    bit [1:0] feature_tag[LABELS];
    int feature_rotation[LABELS];

    // current-rotation height and losers of each root
    int tree_rotation[LABELS];
    int tree_height[LABELS];
    int tree_losers[LABELS];

    int free_list[$];
    int ready[$];
    int closing[$];
    entry_t previous[$];
    entry_t current[$];
    bit resolved[$];
    int rotation;
    int pass_position;
    int rotation_steps;

    figures_t figures;
    string first_failure;

    function void fail(string message);
      figures.failures++;
      if (figures.failures == 1)
        first_failure = message;
      if (figures.failures <= quiet)
        $display("ERROR rotation %0d: %s", rotation, message);
    endfunction

    // initialization pass
    function void initialize();
      free_list.delete();
      ready.delete();
      closing.delete();
      for (int label = LABELS - 1; label >= 0; label--) begin
        free_label[label] = 1;
        is_root[label] = 0;
        parent[label] = label;
        rank[label] = 0;
        rank_tag[label] = 0;
        rank_rotation[label] = 0;
        union_tag[label] = 0;
        union_rotation[label] = 0;
        feature_tag[label] = 0;
        feature_rotation[label] = 0;
        tree_rotation[label] = -1;
        cleared_rotation[label] = -1;
        free_list.push_back(label);
      end
      previous.delete();
      current.delete();
      fill_ready();
      rotation = 0;
      pass_position = LABELS;
      figures = '{default: 0};
      figures.clear_margin = -100;
      first_failure = "";
    endfunction

    // rank as the resolve loop counts it
    function int counted_rank(int label);
      bit tag_current = (rank_tag[label] == rotation[1:0]);
      if (lowest_label_rule)
        return 0;
      if (rank[label] != 0 && tag_current != (rank_rotation[label] == rotation))
        fail($sformatf("rank tag of label %0d aliases rotation %0d", label, rank_rotation[label]));
      return tag_current ? rank[label] : 0;
    endfunction

    function int height_of(int root);
      return (tree_rotation[root] == rotation) ? tree_height[root] : 0;
    endfunction

    function int losers_of(int root);
      return (tree_rotation[root] == rotation) ? tree_losers[root] : 0;
    endfunction

    // root of a held label, kept current without reads
    function int find(int label);
      int node = label;
      while (!is_root[node])
        node = parent[node];
      return node;
    endfunction

    // parent links above a label, without counting them as a resolve
    function int chain_steps(int label);
      int node = label;
      int steps = 0;
      while (!is_root[node] && steps <= LABELS) begin
        node = parent[node];
        steps++;
      end
      return steps;
    endfunction

    // resolve a list label, one read a step
    function int resolve(int label);
      int node = label;
      int steps = 0;
      while (!is_root[node]) begin
        if (free_label[node])
          fail($sformatf("resolve of label %0d meets free label %0d", label, node));
        if (union_rotation[node] < rotation - 1)
          fail($sformatf("resolve of label %0d follows a union of rotation %0d", label, union_rotation[node]));
        node = parent[node];
        steps++;
        if (steps > LABELS) begin
          fail($sformatf("resolve of label %0d does not end", label));
          return node;
        end
      end
      if (free_label[node])
        fail($sformatf("resolve of label %0d ends at free label %0d", label, node));
      figures.resolves++;
      rotation_steps += steps;
      if (steps > figures.steps) begin
        figures.steps = steps;
        figures.steps_rotation = rotation;
      end
      if (steps > STEP_BOUND)
        fail($sformatf("resolve of label %0d takes %0d steps", label, steps));
      return node;
    endfunction

    function void resolve_entry(int index);
      if (!resolved[index]) begin
        void'(resolve(previous[index].label));
        resolved[index] = 1;
      end
    endfunction

    function void release_label(int label);
      free_label[label] = 1;
      is_root[label] = 0;
      free_list.push_back(label);
    endfunction

    // keep two labels ready from the head of the list
    function void fill_ready();
      while (ready.size() < 2 && free_list.size() > 0)
        ready.push_back(free_list.pop_back());
    endfunction

    // index pass, one label
    function void pass_label(int label);
      bit [1:0] two_behind = 2'(rotation - 2);
      bit [1:0] own = rotation[1:0];
      bit [1:0] ahead = 2'(rotation + 1);
      if (free_label[label])
        return;
      if (is_root[label]) begin
        if (feature_tag[label] == two_behind) begin
          if (feature_rotation[label] != rotation - 2)
            fail($sformatf("feature tag of root %0d aliases rotation %0d", label, feature_rotation[label]));
          free_label[label] = 1;
          is_root[label] = 0;
          closing.push_back(label);
          return;
        end
        if (feature_rotation[label] < rotation - 2)
          fail($sformatf("root %0d of rotation %0d outlives its closure", label, feature_rotation[label]));
        if (rank[label] != 0 && rank_tag[label] != own && rank_tag[label] != ahead) begin
          rank[label] = 0;
          rank_tag[label] = 0;
          cleared_rotation[label] = rotation;
        end
      end else begin
        if (union_tag[label] == two_behind) begin
          if (union_rotation[label] != rotation - 2)
            fail($sformatf("union tag of label %0d aliases rotation %0d", label, union_rotation[label]));
          release_label(label);
          return;
        end
        if (union_rotation[label] < rotation - 2)
          fail($sformatf("label %0d of a union in rotation %0d is never freed", label, union_rotation[label]));
      end
    endfunction

    function void pass_to(int position);
      while (pass_position < position && pass_position < LABELS) begin
        while (closing.size() > 0 && closing[0] + CHECK_CYCLES <= pass_position)
          free_list.push_back(closing.pop_front());
        pass_label(pass_position);
        pass_position++;
      end
      if (pass_position == LABELS)
        while (closing.size() > 0)
          free_list.push_back(closing.pop_front());
    endfunction

    // new label at release, -1 when the segment is dropped
    function int take_label(int bin);
      int label;
      pass_to(int'((bin + 1) * cycles_per_bin));
      fill_ready();
      if (ready.size() == 0 && pass_position < LABELS)
        figures.waits++;
      while (ready.size() == 0 && pass_position < LABELS) begin
        pass_to(pass_position + 1);
        fill_ready();
      end
      if (ready.size() == 0) begin
        figures.dropped++;
        return -1;
      end
      label = ready.pop_front();
      fill_ready();
      free_label[label] = 0;
      is_root[label] = 1;
      parent[label] = label;
      rank[label] = 0;
      rank_tag[label] = 0;
      rank_rotation[label] = -1;
      feature_tag[label] = rotation[1:0];
      feature_rotation[label] = rotation;
      figures.new_labels++;
      return label;
    endfunction

    // A rank that the pass of this rotation clears, or would clear once it reaches the label
    function bit clear_pending(int label);
      bit [1:0] own = rotation[1:0];
      bit [1:0] ahead = 2'(rotation + 1);
      if (cleared_rotation[label] == rotation)
        return 1;
      return is_root[label] && rank[label] != 0 && rank_tag[label] != own && rank_tag[label] != ahead
             && feature_rotation[label] >= rotation - 1;
    endfunction

    // a loser or rank write of the union queue, against the pass's clear of the same label
    function void union_write(int label);
      int written = int'(segment_cycle) + union_delay + segment_writes;
      int taken = label + pass_delay + index_reads;
      int margin = written - taken;
      segment_writes++;
      if (!clear_pending(label) || margin < -clear_early || margin > clear_late)
        return;
      figures.clear_drops++;
      if (figures.clear_margin == -100 || (margin - 2) * (margin - 2) < (figures.clear_margin - 2) * (figures.clear_margin - 2))
        figures.clear_margin = margin;
      if (quiet > 0)
        $display("search: rotation %0d, clear of label %0d dropped, union written %0d cycles after the pass took it",
                 rotation, label, margin);
    endfunction

    // one window cycle over roots that may repeat
    function int window_cycle(int candidates[$]);
      int roots[$];
      int winner;
      int top;
      bit tie = 0;
      int height;
      int losers;

      // keep each root once
      foreach (candidates[i]) begin
        int found[$] = roots.find_first_index(r) with (r == candidates[i]);
        if (found.size() == 0)
          roots.push_back(candidates[i]);
      end
      figures.window_cycles++;

      // pick the winner
      winner = roots[0];
      foreach (roots[i]) begin
        if (lowest_label_rule) begin
          if (roots[i] < winner)
            winner = roots[i];
        end else if (counted_rank(roots[i]) > counted_rank(winner) ||
                     (counted_rank(roots[i]) == counted_rank(winner) && roots[i] < winner))
          winner = roots[i];
      end
      top = counted_rank(winner);
      foreach (roots[i])
        if (roots[i] != winner && counted_rank(roots[i]) == top)
          tie = 1;

      // join the losers
      height = height_of(winner);
      losers = losers_of(winner);
      foreach (roots[i]) begin
        int loser = roots[i];
        if (loser == winner)
          continue;
        union_write(loser);
        if (height_of(loser) + 1 > height)
          height = height_of(loser) + 1;
        losers += losers_of(loser) + 1;
        is_root[loser] = 0;
        parent[loser] = winner;
        union_tag[loser] = rotation[1:0];
        union_rotation[loser] = rotation;
      end
      tree_rotation[winner] = rotation;
      tree_height[winner] = height;
      tree_losers[winner] = losers;
      feature_tag[winner] = rotation[1:0];
      feature_rotation[winner] = rotation;

      // raise the rank on a tie
      if (tie && !lowest_label_rule) begin
        if (top + 1 > RANK_MAX)
          fail($sformatf("rank of label %0d rises past %0d", winner, RANK_MAX));
        union_write(winner);
        rank[winner] = top + 1;
        rank_tag[winner] = rotation[1:0];
        rank_rotation[winner] = rotation;
      end

      // check the rank against the tree
      if (!lowest_label_rule) begin
        if (counted_rank(winner) < height)
          fail($sformatf("root %0d has rank %0d below its tree height %0d", winner, counted_rank(winner), height));
        if ((1 << counted_rank(winner)) - 1 > losers)
          fail($sformatf("root %0d has rank %0d over only %0d losers", winner, counted_rank(winner), losers));
        if (counted_rank(winner) > figures.rank)
          figures.rank = counted_rank(winner);
      end
      return winner;
    endfunction

    // walk every tree at the end of a rotation
    function void check_trees();
      int height[LABELS];
      int current_height[LABELS];
      foreach (height[i]) begin
        height[i] = 0;
        current_height[i] = 0;
      end
      for (int label = 0; label < LABELS; label++) begin
        int node = label;
        int depth = 0;
        int current_depth = 0;
        if (free_label[label])
          continue;
        while (!is_root[node] && depth <= LABELS) begin
          if (union_rotation[node] < rotation - 1)
            fail($sformatf("label %0d hangs on a union of rotation %0d", node, union_rotation[node]));
          if (union_rotation[node] == rotation)
            current_depth++;
          node = parent[node];
          depth++;
          if (free_label[node])
            fail($sformatf("label %0d has free label %0d above it", label, node));
        end
        if (depth > height[node])
          height[node] = depth;
        if (current_depth > current_height[node])
          current_height[node] = current_depth;
      end
      for (int label = 0; label < LABELS; label++) begin
        if (free_label[label] || !is_root[label])
          continue;
        if (height[label] > figures.height)
          figures.height = height[label];
        if (height[label] > STEP_BOUND)
          fail($sformatf("tree of root %0d is %0d deep", label, height[label]));
        if (!lowest_label_rule && counted_rank(label) < current_height[label])
          fail($sformatf("root %0d has rank %0d below its tree height %0d in this rotation", label,
                         counted_rank(label), current_height[label]));
      end
    endfunction

    // one rotation from its index to the next
    function void run_rotation(layout_t layout);
      int count;
      int next;
      bit use_tail;
      bit use_head;
      int tail_root;
      int head_root;

      // take the index entry
      previous = current;
      current.delete();
      rotation++;
      pass_position = 0;
      rotation_steps = 0;
      count = previous.size();
      resolved.delete();
      for (int i = 0; i < count; i++)
        resolved.push_back(0);

      // load the wrap registers
      index_reads = 0;
      if (count > 0) begin
        index_reads += 2 + chain_steps(previous[count - 1].label) + chain_steps(previous[0].label);
        void'(resolve(previous[count - 1].label));
        void'(resolve(previous[0].label));
      end
      for (int i = 0; i < count && i < 4 * window; i++)
        index_reads += 1 + chain_steps(previous[i].label);

      next = 0;
      foreach (layout.segments[s]) begin
        int first = layout.segments[s].first;
        int last = layout.segments[s].last;
        bit open_end = (last >= LAST_BIN - layout.gap);
        int touched[$];
        int cycles;
        int running = -1;
        int label;

        pass_to(int'(first * cycles_per_bin));
        segment_cycle = (last + layout.gap + 2) * cycles_per_bin;
        segment_writes = 0;

        // pass entries that end before the segment
        while (next < count && previous[next].last < first) begin
          resolve_entry(next);
          next++;
        end

        // entries that the segment touches, the last one kept when it reaches beyond
        for (int j = next; j < count && previous[j].first <= last; j++)
          touched.push_back(j);
        if (touched.size() > 0)
          next = (previous[touched[$]].last > last) ? touched[$] : touched[$] + 1;

        use_tail = (first == 0) && count > 0 &&
                   (previous[count - 1].last == LAST_BIN || previous[count - 1].open_end);
        use_head = (last == LAST_BIN || open_end) && count > 0 && previous[0].first == 0;

        // window cycles of W entries in list order
        cycles = (touched.size() + window - 1) / window;
        if (cycles == 0 && (use_tail || use_head))
          cycles = 1;
        for (int c = 0; c < cycles; c++) begin
          int candidates[$];
          if (running >= 0)
            candidates.push_back(running);
          if (c == 0 && use_tail)
            candidates.push_back(find(previous[count - 1].label));
          for (int k = c * window; k < (c + 1) * window && k < touched.size(); k++) begin
            resolve_entry(touched[k]);
            candidates.push_back(find(previous[touched[k]].label));
          end
          if (c == cycles - 1 && use_head)
            candidates.push_back(find(previous[0].label));
          running = window_cycle(candidates);
        end

        // release to the current list
        label = (running >= 0) ? running : take_label(last);
        if (label >= 0)
          current.push_back('{first: first, last: last, open_end: open_end, label: label});
      end

      // entries after the last segment
      for (int j = next; j < count; j++)
        resolve_entry(j);
      pass_to(LABELS);
      check_trees();
      if (rotation_steps > figures.rotation_steps)
        figures.rotation_steps = rotation_steps;
    endfunction

  endclass

endpackage
