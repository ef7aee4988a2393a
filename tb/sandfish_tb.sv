// Sandfish top-level testbench

`timescale 1ns / 1ps

module sandfish_tb;

  import sandfish_pkg::*;
  import sandfish_model_pkg::*;

  localparam real ADC_PERIOD = 20.0;
  localparam real RING_PERIOD = 100.0;
  localparam real CLK_PERIOD = 8.51;

  // defect styles
  localparam int STYLE_PIT = 0;
  localparam int STYLE_PARTICLE = 1;
  localparam int STYLE_BRIGHT = 2;
  localparam int STYLE_DARK = 3;
  localparam int STYLE_LIGHT = 4;

  typedef struct {
    int first;
    int last;
    int style;
  } defect_t;

  typedef struct {
    bit valid;
    bit [CHANNELS-1:0][SAMPLE_BITS-1:0] channel;
    bit index_level;
    bit step_level;
    bit index_tag;
    bit step_tag;
    bit unseen;
    int mark;
  } slot_t;

  // samples of set values over a range of bins and positions; -1 keeps the background
  typedef struct {
    int first_bin;
    int last_bin;
    int first_position;
    int last_position;
    int value [CHANNELS];
  } spot_t;

  typedef struct {
    record_t record;
    realtime started;
  } received_record_t;

  string test_name;
  int seed;
  int errors;
  real clk_period;
  real clk_half;

  // pins
  logic clk = 0;
  logic adc_clk = 0;
  logic ring_clk = 0;
  logic [23:0] adc_data = '0;
  logic adc_frame = 0;
  logic enc_index = 0;
  logic enc_step = 0;
  logic rst_n = 1;
  logic adc_rst_n = 1;
  logic ring_rst_n = 1;
  wire [15:0] out_data;
  wire out_clk;
  wire out_valid;
  logic out_stop = 0;
  logic ring_din = 0;
  wire ring_dout;
  logic ring_update = 0;
  logic test_mode = 0;
  logic scan_en = 0;

  sandfish dut (
    .clk(clk),
    .adc_clk(adc_clk),
    .adc_data(adc_data),
    .adc_frame(adc_frame),
    .enc_index(enc_index),
    .enc_step(enc_step),
    .rst_n(rst_n),
    .adc_rst_n(adc_rst_n),
    .ring_rst_n(ring_rst_n),
    .out_data(out_data),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_stop(out_stop),
    .ring_clk(ring_clk),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
    .ring_update(ring_update),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  sandfish_model model;

  // report a mismatch and go on
  function automatic void fail(string text);
    errors++;
    $display("%t ERROR %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%t %s: %s", $realtime, test_name, text);
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    clk_period = CLK_PERIOD;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_half = clk_period / 2.0;
    #0.77;
    forever begin
      clk = 1;
      #(clk_half);
      clk = 0;
      #(clk_half);
    end
  end

  initial begin
    #3.1;
    forever begin
      adc_clk = 1;
      #(ADC_PERIOD / 2.0);
      adc_clk = 0;
      #(ADC_PERIOD / 2.0);
    end
  end

  initial begin
    #41.3;
    forever begin
      ring_clk = 1;
      #(RING_PERIOD / 2.0);
      ring_clk = 0;
      #(RING_PERIOD / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // ADC stimulus

  slot_t slots[$];
  defect_t no_defects[$];
  int last_mark;
  bit feed_model;
  bit adc_on_clk;
  bit frame_noise = 1;
  bit pending_index_tag;
  bit pending_step_tag;
  int noise_amplitude;
  int background_slope = 1;
  int background_offset;
  int samples_per_bin = 8;

  // background that rises or falls steadily from bin to bin
  bit ramp_background;
  int ramp_base [CHANNELS] = '{400, 600, 2000, 2400};
  int ramp_step [CHANNELS] = '{2, 0, -1, 0};
  longint samples_sent;

  // measured scan rate window
  bit rate_window;
  longint rate_samples;
  realtime rate_first;
  realtime rate_last;

  function automatic int background(int bin, int channel);
    if (ramp_background)
      return ramp_base[channel] + ramp_step[channel] * bin;
    return 700 + 300 * channel + background_offset + background_slope * ((bin * 37 + channel * 11) % 90);
  endfunction

  function automatic void push_slot(slot_t s);
    slots.push_back(s);
  endfunction

  function automatic void push_idle(int count, bit index_level = 0, bit step_level = 0);
    slot_t s = '{default: '0};
    s.index_level = index_level;
    s.step_level = step_level;
    for (int i = 0; i < count; i++)
      push_slot(s);
  endfunction

  // Frame is low around every index edge, so the tag lands on a known sample
  // whatever the synchronizer latency is.
  function automatic void push_index(bit step = 1);
    push_idle(3);
    push_idle(3, 1, step);
    push_idle(3);
    pending_index_tag = 1;
    pending_step_tag = step;
  endfunction

  function automatic void push_sample(bit [CHANNELS-1:0][SAMPLE_BITS-1:0] channel);
    slot_t s = '{default: '0};
    s.valid = 1;
    s.channel = channel;
    s.index_tag = pending_index_tag;
    s.step_tag = pending_step_tag;
    pending_index_tag = 0;
    pending_step_tag = 0;
    push_slot(s);
  endfunction

  function automatic int clip12(int value);
    if (value < 0)
      return 0;
    if (value > 4095)
      return 4095;
    return value;
  endfunction

  // defect samples: which positions of a bin carry the defect
  function automatic bit defect_position(int style, int position);
    case (style)
      STYLE_LIGHT:
        return position == 3;
      default:
        return position >= 2 && position <= 5;
    endcase
  endfunction

  function automatic void apply_defect(input int style, input int bin, ref int value[CHANNELS]);
    case (style)
      STYLE_PIT: begin
        value[0] += 260;
        value[1] += 240;
        value[2] -= 300;
        value[3] -= 280;
      end
      STYLE_PARTICLE: begin
        value[0] = 3400 + (bin % 7) * 20;
        value[1] = 3300;
        value[2] -= 200;
        value[3] -= 150;
      end
      STYLE_BRIGHT: begin
        value[0] = 4095;
        value[1] = 4095;
        value[2] = 4095;
        value[3] -= 100;
      end
      STYLE_DARK: begin
        value[2] -= 520;
        value[3] -= 480;
      end
      STYLE_LIGHT: begin
        value[0] += 900;
        value[1] += 300;
      end
      default: ;
    endcase
  endfunction

  // Sort the defects by bin once, in list order, and pass each bin only its
  // own. A rotation of 256 pits otherwise takes longer to queue than to run.
  function automatic void push_bins(int first_bin, int bin_count, defect_t defects[$] = no_defects);
    defect_t over_bin[int][$];
    foreach (defects[d])
      for (int b = defects[d].first; b <= defects[d].last; b++)
        if (b >= first_bin && b < first_bin + bin_count)
          over_bin[b].push_back(defects[d]);
    for (int b = first_bin; b < first_bin + bin_count; b++) begin
      defect_t here[$];
      if (over_bin.exists(b))
        here = over_bin[b];
      push_positions(b, samples_per_bin, here);
    end
  endfunction

  function automatic void push_rotation(int bin_count, defect_t defects[$] = no_defects, bit step = 1);
    push_index(step);
    push_bins(0, bin_count, defects);
  endfunction

  function automatic spot_t spot(int first_bin, int last_bin, int first_position, int last_position,
                                 int value0, int value1, int value2, int value3);
    spot_t s;
    s.first_bin = first_bin;
    s.last_bin = last_bin;
    s.first_position = first_position;
    s.last_position = last_position;
    s.value[0] = value0;
    s.value[1] = value1;
    s.value[2] = value2;
    s.value[3] = value3;
    return s;
  endfunction

  function automatic spot_t channel_spot(int bin, int channel, int value);
    spot_t s = spot(bin, bin, 3, 3, -1, -1, -1, -1);
    s.value[channel] = value;
    return s;
  endfunction

  function automatic void push_spots(int bin_count, spot_t spots[$]);
    push_index();
    for (int b = 0; b < bin_count; b++)
      for (int p = 0; p < samples_per_bin; p++) begin
        bit [CHANNELS-1:0][SAMPLE_BITS-1:0] channel;
        for (int c = 0; c < CHANNELS; c++) begin
          int value = background(b, c);
          foreach (spots[k])
            if (b >= spots[k].first_bin && b <= spots[k].last_bin && p >= spots[k].first_position
                && p <= spots[k].last_position && spots[k].value[c] >= 0)
              value = spots[k].value[c];
          channel[c] = clip12(value);
        end
        push_sample(channel);
      end
  endfunction

  function automatic defect_t defect(int first, int last, int style);
    defect_t d;
    d.first = first;
    d.last = last;
    d.style = style;
    return d;
  endfunction

  task automatic wait_slots();
    while (slots.size() > 0)
      @(posedge adc_clk);
  endtask

  // Data changes 1.0 to 4.5 ns after each adc_clk edge, as the ADC launches it.
  initial begin : adc_driver
    forever begin
      slot_t s;
      real delay;
      @(posedge adc_clk);
      if (adc_on_clk)
        continue;
      s = '{default: '0};
      if (slots.size() > 0)
        s = slots.pop_front();
      if (s.mark != 0)
        last_mark = s.mark;
      delay = 1.0 + $urandom_range(0, 3500) / 1000.0;
      #(delay);
      adc_data <= {s.channel[1], s.channel[0]};
      adc_frame <= s.valid;
      enc_index <= s.index_level;
      enc_step <= s.step_level;
      if (s.valid) begin
        samples_sent++;
        if (rate_window) begin
          if (rate_samples == 0)
            rate_first = $realtime;
          rate_samples++;
          rate_last = $realtime;
        end
        if (feed_model && !s.unseen)
          model.sample(s.channel, s.index_tag, s.step_tag, $realtime);
      end
      @(negedge adc_clk);
      delay = 1.0 + $urandom_range(0, 3500) / 1000.0;
      #(delay);
      adc_data <= {s.channel[3], s.channel[2]};
      // adc_frame is ignored in the second half, so drive noise there
      adc_frame <= frame_noise ? 1'($urandom_range(0, 1)) : s.valid;
    end
  end

  // ------------------------------------------------------------------
  // Host output side

  received_record_t received[$];
  record_t heard_records[$];
  int partial_records;
  bit cut_allowed;
  bit output_checks;
  realtime last_out_rise;
  realtime previous_out_rise;
  realtime last_clk_rise;
  realtime stop_rise;
  realtime output_change_times[$];

  always @(posedge clk)
    last_clk_rise = $realtime;

  // out_clk moves only on a rising clk edge
  always @(out_clk)
    if (output_checks && rst_n === 1'b1 && $realtime != last_clk_rise)
      fail($sformatf("out_clk changed at %0t, away from a clk edge", $realtime));

  always @(posedge out_clk) begin
    previous_out_rise = last_out_rise;
    last_out_rise = $realtime;
  end

  always @(out_data or out_valid)
    if (output_checks && rst_n === 1'b1)
      output_change_times.push_back($realtime);

  // out_data and out_valid may change only as out_clk rises
  always @(negedge out_clk) begin
    foreach (output_change_times[i])
      if (output_change_times[i] != last_out_rise)
        fail($sformatf("out_data or out_valid changed at %0t, not at the out_clk rise at %0t",
                       output_change_times[i], last_out_rise));
    output_change_times.delete();
  end

  // The host takes what was stable before each rising edge of out_clk.
  initial begin : host_capture
    logic [15:0] beats[$];
    logic held_valid;
    logic [15:0] held_data;
    realtime started;
    forever begin
      @(negedge out_clk);
      held_valid = out_valid;
      held_data = out_data;
      @(posedge out_clk);
      if (!output_checks)
        continue;
      if (held_valid === 1'b1) begin
        if (beats.size() == 0) begin
          started = previous_out_rise;
          check_stop(started);
        end
        beats.push_back(held_data);
        if (beats.size() > 4) begin
          fail("out_valid high for more than four beats");
          beats.delete();
        end
      end else begin
        if (held_valid !== 1'b0)
          fail("out_valid unknown");
        if (beats.size() == 4) begin
          received_record_t r;
          r.record = {beats[0], beats[1], beats[2], beats[3]};
          r.started = started;
          if ($isunknown(r.record))
            fail("received record has unknown bits");
          received.push_back(r);
          heard_records.push_back(r.record);
        end else if (beats.size() > 0) begin
          partial_records++;
          if (!cut_allowed)
            fail($sformatf("record of %0d beats", beats.size()));
        end
        beats.delete();
      end
    end
  end

  // A record may still start up to two out_clk cycles after out_stop rises.
  function automatic void check_stop(realtime started);
    if (out_stop === 1'b1 && started > stop_rise + 2.0 * 2.0 * clk_period + 0.01)
      fail($sformatf("record started at %0t, over two out_clk cycles after out_stop rose at %0t",
                     started, stop_rise));
  endfunction

  task automatic set_out_stop(bit value);
    if (value && !out_stop)
      stop_rise = $realtime;
    out_stop = value;
  endtask

  // ------------------------------------------------------------------
  // Scoreboard

  // Records queue behind one another on the pins, so the margin covers the
  // pipeline and a burst of about a hundred records.
  localparam real LATENCY_MARGIN = 10000.0;

  expected_record_t optional[$];
  bit latency_checks = 1;
  int matched;
  int class_count [4];

  // compare received records with the model as a multiset
  function automatic void match_records();
    while (received.size() > 0) begin
      received_record_t r = received.pop_front();
      bit found = 0;
      foreach (model.records[i])
        if (model.records[i].record == r.record) begin
          if (latency_checks && r.started > model.deadline(model.records[i].closed_at) + LATENCY_MARGIN)
            fail($sformatf("record %016h started at %0t, over %0.0f ns after the index that ends its closing rotation",
                           r.record, r.started, LATENCY_MARGIN));
          model.records.delete(i);
          found = 1;
          break;
        end
      if (!found)
        foreach (optional[i])
          if (optional[i].record == r.record) begin
            optional.delete(i);
            found = 1;
            break;
          end
      if (found) begin
        matched++;
        class_count[r.record.kind]++;
      end else
        fail($sformatf("unexpected record %016h (%s)", r.record, record_text(r.record)));
    end
  endfunction

  function automatic void expect_all_matched();
    match_records();
    foreach (model.records[i])
      fail($sformatf("missing record %016h (%s), closed at %0t", model.records[i].record,
                     record_text(model.records[i].record), model.records[i].closed_at));
    model.records.delete();
  endfunction

  // records that may have been lost to a reset
  function automatic void forgive_records();
    match_records();
    foreach (model.records[i])
      optional.push_back(model.records[i]);
    model.records.delete();
  endfunction

  task automatic wait_output_idle(real quiet_ns = 3000.0);
    realtime last_activity = $realtime;
    while ($realtime - last_activity < quiet_ns) begin
      @(posedge clk);
      if (out_valid === 1'b1)
        last_activity = $realtime;
    end
  endtask

  // ------------------------------------------------------------------
  // Ring host and a second device on the chain

  settings_t settings;
  bit chain;
  bit [RING_BITS-1:0] second_shift;
  bit [SETTINGS_BITS-1:0] second_shadow;
  bit [STATUS_BITS-1:0] second_status;
  logic dut_dout_sampled;
  bit update_ignored_live;
  int updates_sent;

  always @(posedge ring_clk) begin
    #60;
    dut_dout_sampled = ring_dout;
  end

  always @(posedge ring_clk)
    if (chain) begin
      if (ring_update) begin
        second_shadow <= second_shift[SETTINGS_BITS-1:0];
        second_shift <= {{(RING_BITS - STATUS_BITS){1'b0}}, second_status};
      end else
        second_shift <= {dut_dout_sampled, second_shift[RING_BITS-1:1]};
    end

  // The ring shifts on every edge without ring_update, so a frame follows an
  // update edge at once when the snapshot is to be read. The host drives 20 ns
  // after a rising edge and reads 90 ns after it.
  realtime last_ring_edge;

  always @(posedge ring_clk)
    last_ring_edge = $realtime;

  task automatic ring_align();
    realtime since = $realtime - last_ring_edge;
    if (since > 20.0) begin
      @(posedge ring_clk);
      #20;
    end else
      #(20.0 - since);
  endtask

  task automatic ring_shift(input bit bits_in[$], output bit bits_out[$]);
    bits_out.delete();
    ring_align();
    foreach (bits_in[i]) begin
      ring_din = bits_in[i];
      ring_update = 0;
      #70;
      bits_out.push_back(chain ? second_shift[0] : ring_dout);
      @(posedge ring_clk);
      #20;
    end
  endtask

  task automatic ring_pulse_update();
    ring_align();
    ring_update = 1;
    @(posedge ring_clk);
    updates_sent++;
    #20;
    ring_update = 0;
  endtask

  // Shift the register out on ring_dout and each bit straight back in on
  // ring_din, so that the register ends as it began.
  task automatic ring_read_back(output bit [RING_BITS-1:0] word);
    ring_align();
    for (int i = 0; i < RING_BITS; i++) begin
      word[i] = ring_dout;
      ring_din = ring_dout;
      ring_update = 0;
      @(posedge ring_clk);
      #20;
    end
  endtask

  function automatic bit shifted_frame(bit [RING_BITS-1:0] word, bit [RING_BITS-1:0] frame, int most);
    for (int k = 1; k <= most; k++)
      if (word == frame >> k)
        return 1;
    return 0;
  endfunction

  function automatic void frame_bits(bit [RING_BITS-1:0] word, ref bit bits[$]);
    for (int i = 0; i < RING_BITS; i++)
      bits.push_back(word[i]);
  endfunction

  function automatic bit [RING_BITS-1:0] frame_word(bit bits[$], int offset);
    bit [RING_BITS-1:0] word;
    for (int i = 0; i < RING_BITS; i++)
      word[i] = bits[offset + i];
    return word;
  endfunction

  function automatic settings_t far_settings(settings_t value);
    return value ^ {13{8'h5a}};
  endfunction

  // shift one frame per device, the far device's first
  task automatic ring_frame(settings_t value, output bit [RING_BITS-1:0] seen_near,
                            output bit [RING_BITS-1:0] seen_far, input settings_t far_value = '0);
    bit bits_in[$];
    bit bits_out[$];
    if (chain)
      frame_bits({{(RING_BITS - SETTINGS_BITS){1'b0}}, far_value}, bits_in);
    frame_bits({{(RING_BITS - SETTINGS_BITS){1'b0}}, value}, bits_in);
    ring_shift(bits_in, bits_out);
    seen_near = frame_word(bits_out, chain ? RING_BITS : 0);
    seen_far = chain ? frame_word(bits_out, 0) : '0;
  endtask

  // load settings with an update; the model sees the request as the core does
  task automatic ring_load(settings_t value, bit expect_ignored = 0);
    bit [RING_BITS-1:0] near_word;
    bit [RING_BITS-1:0] far_word;
    ring_frame(value, near_word, far_word, far_settings(value));
    ring_pulse_update();
    if (expect_ignored)
      update_ignored_live = 1;
    else begin
      update_ignored_live = 0;
      settings = value;
      model.request_settings(value, $realtime);
    end
  endtask

  // An accepted update loads the snapshot, so a register that still holds the
  // frame just shifted in shows that the update was ignored. The snapshot's
  // update_ignored shows whether an update since the last accepted one was
  // ignored with the flag.
  task automatic ring_load_taken(settings_t value, string where);
    bit [RING_BITS-1:0] word;
    status_t loaded;
    bit flag_expected = update_ignored_live;
    ring_load(value);
    ring_read_back(word);
    if (word == {{(RING_BITS - SETTINGS_BITS){1'b0}}, value})
      fail($sformatf("%s: ring_dout read back the frame shifted in, so the update was ignored", where));
    loaded = word[STATUS_BITS-1:0];
    if (loaded.update_ignored !== flag_expected)
      fail($sformatf("%s: update_ignored %0d in the status loaded, expected %0d", where, loaded.update_ignored,
                     flag_expected));
  endtask

  // wait until the model took the pending request, then let the acknowledge return
  task automatic wait_taken(int takes_before);
    while (model.takes == takes_before)
      @(posedge adc_clk);
    #(6 * RING_PERIOD);
  endtask

  // An update loads the snapshot of the last take before it; shift it out.
  task automatic read_snapshot(output status_t seen, output status_t want, output realtime taken,
                              output int track_before);
    bit [RING_BITS-1:0] near_word;
    bit [RING_BITS-1:0] far_word;
    want = model.snapshot;
    taken = model.take_time;
    track_before = model.snapshot_track_before;
    ring_frame(settings, near_word, far_word, far_settings(settings));
    ring_pulse_update();
    want.update_ignored = update_ignored_live;
    update_ignored_live = 0;
    model.request_settings(settings, $realtime);
    ring_frame(settings, near_word, far_word, far_settings(settings));
    seen = near_word[STATUS_BITS-1:0];
    if (chain && far_word[STATUS_BITS-1:0] != second_status)
      fail($sformatf("second device status read back %h, expected %h", far_word[STATUS_BITS-1:0],
                     second_status));
  endtask

  // Read the counters now: one update is taken first, then its snapshot is read.
  // A running rotation takes an update only at its next index, so the caller
  // gives the length of a blank rotation that ends it.
  task automatic read_status(string where, input int blank_bins = 0);
    status_t seen;
    status_t want;
    realtime taken;
    int track_before;
    int takes_before = model.takes;
    ring_load(settings);
    if (!model.waiting && model.pending_valid && blank_bins > 0) begin
      push_rotation(blank_bins, no_defects, 0);
      wait_slots();
    end
    wait_taken(takes_before);
    read_snapshot(seen, want, taken, track_before);
    check_status(seen, want, taken, track_before, where);
  endtask

  int records_written_offset;
  int expected_dropped_records;
  int expected_dropped_samples = 0;
  int last_dropped_samples;
  int last_dropped_segments;
  bit any_dropped_samples;
  bit dropped_read_only;
  status_t last_status;

  // compare a snapshot with the model at the take it was copied from
  function automatic void check_status(status_t seen, status_t want, realtime taken, int track_before, string where);
    int written_low = model.closed_before(taken - 2000.0) + records_written_offset;
    int written_high = model.closed_before(taken + 10.0) + records_written_offset;
    note($sformatf("status at %s: samples dropped %0d, indexes ignored %0d, segments dropped %0d, records dropped %0d, components discarded %0d, records written %0d, track %0d, update ignored %0d, learning %0d",
                   where, seen.dropped_samples, seen.ignored_indexes, seen.dropped_segments, seen.dropped_records,
                   seen.discarded_components, seen.records_written, seen.track, seen.update_ignored, seen.learning));
    last_status = seen;
    last_dropped_samples = seen.dropped_samples;
    last_dropped_segments = seen.dropped_segments;
    if (any_dropped_samples) begin
      if (seen.dropped_samples == 0)
        fail($sformatf("%s: dropped_samples is 0 after an overload", where));
    end else if (!dropped_read_only && seen.dropped_samples != expected_dropped_samples)
      fail($sformatf("%s: dropped_samples %0d, expected %0d", where, seen.dropped_samples, expected_dropped_samples));
    if (seen.ignored_indexes != want.ignored_indexes)
      fail($sformatf("%s: ignored_indexes %0d, expected %0d", where, seen.ignored_indexes, want.ignored_indexes));
    if (seen.dropped_segments != want.dropped_segments)
      fail($sformatf("%s: dropped_segments %0d, expected %0d", where, seen.dropped_segments, want.dropped_segments));
    if (seen.discarded_components != want.discarded_components)
      fail($sformatf("%s: discarded_components %0d, expected %0d", where, seen.discarded_components,
                     want.discarded_components));
    if (seen.dropped_records != expected_dropped_records)
      fail($sformatf("%s: dropped_records %0d, expected %0d", where, seen.dropped_records, expected_dropped_records));
    if (seen.records_written < written_low - expected_dropped_records ||
        seen.records_written > written_high - expected_dropped_records)
      fail($sformatf("%s: records_written %0d, expected %0d to %0d", where, seen.records_written,
                     written_low - expected_dropped_records, written_high - expected_dropped_records));
    if (seen.track != want.track && seen.track != track_before)
      fail($sformatf("%s: track %0d, expected %0d", where, seen.track, want.track));
    if (seen.update_ignored != want.update_ignored)
      fail($sformatf("%s: update_ignored %0d, expected %0d", where, seen.update_ignored, want.update_ignored));
    if (seen.learning != want.learning)
      fail($sformatf("%s: learning %0d, expected %0d", where, seen.learning, want.learning));
  endfunction

  // ------------------------------------------------------------------
  // Resets

  realtime rst_release;

  // hold the pin low for the given time, starting at an arbitrary phase
  task automatic pulse_rst(real length_ns, real phase_ns = 0.0);
    #(phase_ns);
    rst_n = 0;
    feed_model = 0;
    cut_allowed = 1;
    #(length_ns);
    rst_n = 1;
    rst_release = $realtime;
  endtask

  // a fresh core after rst_n: model, counters and expectations
  function automatic void model_after_rst(realtime released);
    forgive_records();
    model.core_reset();
    model.set_pass_window(released + 512 * clk_period, released + 600 * clk_period + 2000.0);
    settings = RESET_SETTINGS;
    records_written_offset = 0;
    expected_dropped_records = 0;
    expected_dropped_samples = 0;
    any_dropped_samples = 0;
    update_ignored_live = 0;
    samples_per_bin = 8;
  endfunction

  // all three resets from power-up
  task automatic power_up(real length_ns = 1200.0);
    rst_n = 0;
    adc_rst_n = 0;
    ring_rst_n = 0;
    feed_model = 0;
    #(length_ns);
    ring_rst_n = 1;
    #13.7;
    adc_rst_n = 1;
    #5.3;
    rst_n = 1;
    rst_release = $realtime;
    model_after_rst(rst_release);
    #300;
    output_checks = 1;
    cut_allowed = 0;
  endtask

  // bring the core up with new settings and learn the background
  task automatic start_core(settings_t value, int bin_count, int learning_rotations = 1,
                            int first_rotation_bins = BINS);
    int takes_before = model.takes;
    settings_t e = effective(value);
    ring_load(value);
    wait_taken(takes_before);
    samples_per_bin = e.samples_per_bin;
    feed_model = 1;
    push_rotation(first_rotation_bins);
    for (int r = 1; r < learning_rotations; r++)
      push_rotation(bin_count);
  endtask

  function automatic settings_t short_settings();
    settings_t s = RESET_SETTINGS;
    s.index_holdoff = 256;
    s.learn_rotations = 1;
    return s;
  endfunction

  // blank rotations close every component; then compare everything
  task automatic finish_test(int bin_count, int blank_rotations = 2);
    for (int r = 0; r < blank_rotations; r++)
      push_rotation(bin_count);
    wait_slots();
    wait_output_idle();
    read_status("end", bin_count);
    wait_output_idle();
    expect_all_matched();
    if (model.uncertain_entries > 0)
      fail($sformatf("%0d segment or index entries reached the merge near the end of its initialization pass",
                     model.uncertain_entries));
  endtask

  // ------------------------------------------------------------------
  // Tests

  // one-bin pits at every even bin, and at the odd bins that leave bin 511 apart from bin 0
  function automatic void alternate_pits(ref defect_t even[$], ref defect_t odd[$]);
    for (int b = 0; b < BINS; b += 2)
      even.push_back(defect(b, b, STYLE_PIT));
    for (int b = 1; b < BINS - 2; b += 2)
      odd.push_back(defect(b, b, STYLE_PIT));
  endfunction

  // R9 burst: 64 separate pits, then one scratch over all of them
  function automatic void r9_pits(ref defect_t defects[$]);
    for (int k = 0; k < 64; k++)
      defects.push_back(defect(300 + 3 * k, 300 + 3 * k, STYLE_PIT));
  endfunction

  // random defects of the dense workload, away from the R9 window and bin 0
  function automatic void random_defects(ref defect_t defects[$], input int low, input int high, input int pits,
                                         input int particles);
    for (int i = 0; i < pits; i++) begin
      int first = $urandom_range(low, high - 3);
      defects.push_back(defect(first, first + $urandom_range(0, 2), ($urandom_range(0, 1) == 0) ? STYLE_PIT : STYLE_DARK));
    end
    for (int i = 0; i < particles; i++) begin
      int first = $urandom_range(low, high - 2);
      defects.push_back(defect(first, first + $urandom_range(0, 1), ($urandom_range(0, 5) == 0) ? STYLE_BRIGHT : STYLE_PARTICLE));
    end
  endfunction

  task automatic test_workload();
    settings_t s = RESET_SETTINGS;
    int rotations = 6;
    real rate;
    note("dense-defect disk at full scan rate, 512 bins of 8 samples");
    noise_amplitude = 6;
    power_up();
    start_core(s, BINS, 2);
    for (int r = 0; r < rotations; r++) begin
      defect_t defects[$];
      // drifting scratches live over every rotation
      defects.push_back(defect(20 + 2 * r, 60 + 2 * r, STYLE_LIGHT));
      defects.push_back(defect(150 - r, 170 - r, STYLE_LIGHT));
      if (r == 2)
        r9_pits(defects);
      else if (r == 3)
        defects.push_back(defect(300, 490, STYLE_LIGHT));
      else
        random_defects(defects, 300, 500, 14, 4);
      random_defects(defects, 70, 140, 6, 2);
      random_defects(defects, 180, 290, 8, 3);
      if (r == 3)
        rate_window = 1;
      push_rotation(BINS, defects);
      wait_slots();
      rate_window = 0;
      match_records();
      note($sformatf("rotation %0d of %0d done, %0d records matched", r + 1, rotations, matched));
    end
    finish_test(BINS);
    rate = rate_samples * 1000.0 / (rate_last - rate_first + ADC_PERIOD);
    $display("FIGURE dropped_samples %0d", last_dropped_samples);
    $display("FIGURE scan_rate_msps %0.1f", rate);
  endtask

  // angle wrap: a three-bin pit, scratches across the index both ways, a short rotation
  task automatic test_wrap();
    settings_t s = short_settings();
    note("angle wrap in both directions and a short rotation");
    noise_amplitude = 4;
    power_up();
    start_core(s, BINS);
    note("three-bin pit over bins 511, 0 and 1");
    push_rotation(BINS, '{defect(511, 511, STYLE_PIT)});
    push_rotation(64, '{defect(0, 1, STYLE_PIT)});
    push_rotation(64);
    note("scratch over bins 500 to 511 and 0 to 10, moving forward");
    push_rotation(BINS, '{defect(500, 511, STYLE_LIGHT)});
    push_rotation(BINS, '{defect(0, 10, STYLE_LIGHT), defect(500, 511, STYLE_LIGHT)});
    push_rotation(64, '{defect(0, 10, STYLE_LIGHT)});
    push_rotation(64);
    note("scratch moving backward over the index");
    push_rotation(64, '{defect(3, 6, STYLE_LIGHT)});
    push_rotation(BINS, '{defect(0, 3, STYLE_LIGHT), defect(510, 511, STYLE_LIGHT)});
    push_rotation(BINS, '{defect(506, 511, STYLE_LIGHT)});
    push_rotation(64);
    note("rotation ending at bin 509 with a defect from bin 508 across the index to bin 2");
    push_rotation(510, '{defect(508, 509, STYLE_PIT)});
    push_rotation(64, '{defect(0, 2, STYLE_PIT)});
    push_rotation(64);
    push_rotation(64);
    wait_slots();
    wait_output_idle();
    read_status("after the wrap cases", 64);
    expect_all_matched();

    note("rotations of 40 bins");
    for (int r = 0; r < 6; r++)
      push_rotation(40, '{defect(5 + 4 * r, 6 + 4 * r, STYLE_PIT)});
    push_rotation(40);
    push_rotation(40);
    wait_slots();
    wait_output_idle();
    read_status("after rotations of 40 bins", 64);
    expect_all_matched();

    // The first rotation after rst_n is short, so the tracker fills the bins
    // it did not reach while the next rotation's samples arrive.
    note("first rotation after rst_n of 64 bins");
    pulse_rst(1000.0);
    model_after_rst(rst_release);
    #500;
    cut_allowed = 0;
    start_core(s, 64, 1, 64);
    push_rotation(64, '{defect(10, 11, STYLE_PIT), defect(40, 40, STYLE_PARTICLE)});
    finish_test(64);
  endtask

  // union chains, a U with closures in between, and one segment over 256 components
  task automatic test_merge();
    settings_t s = short_settings();
    status_t seen;
    s.gap = 0;
    note("union chain, U bottom with closures, 256 components under one segment");
    noise_amplitude = 4;
    power_up();
    start_core(s, BINS);
    note("union chain across rotations");
    push_rotation(64, '{defect(2, 3, STYLE_LIGHT)});
    push_rotation(64, '{defect(2, 3, STYLE_LIGHT), defect(50, 52, STYLE_LIGHT)});
    push_rotation(64, '{defect(2, 3, STYLE_LIGHT), defect(10, 40, STYLE_LIGHT), defect(50, 52, STYLE_LIGHT)});
    push_rotation(64, '{defect(2, 3, STYLE_LIGHT), defect(10, 11, STYLE_LIGHT), defect(20, 21, STYLE_LIGHT),
                        defect(38, 52, STYLE_LIGHT)});
    push_rotation(64, '{defect(2, 11, STYLE_LIGHT), defect(20, 21, STYLE_LIGHT)});
    push_rotation(64);
    note("row of pits closing as a U bottom joins two arms");
    push_rotation(64, '{defect(2, 2, STYLE_PIT), defect(4, 4, STYLE_DARK), defect(6, 6, STYLE_PIT),
                        defect(8, 8, STYLE_PARTICLE), defect(12, 13, STYLE_LIGHT), defect(30, 31, STYLE_LIGHT)});
    push_rotation(64, '{defect(12, 31, STYLE_LIGHT)});
    push_rotation(64);
    wait_slots();
    match_records();
    note("256 one-bin components, one segment over the rotation, then a segment every 16 samples");
    begin
      defect_t pits[$];
      defect_t every_other[$];
      for (int b = 0; b < BINS; b += 2) begin
        pits.push_back(defect(b, b, STYLE_PIT));
        every_other.push_back(defect(b, b, STYLE_LIGHT));
      end
      push_rotation(BINS, pits);
      push_index();
      push_mark(99);
      push_bins(0, BINS, '{defect(0, BINS - 1, STYLE_LIGHT)});
      push_rotation(BINS, every_other);
      wait_mark(99);
      #2000;
      request_window("merge_256", 256);
    end
    // the end status must show no dropped sample
    finish_test(BINS);
  endtask

  // Merge window probe requests. A bench that sees inside the design judges the next run
  // segment released after each request, or with skip_empty the next that decides an entry;
  // this bench only raises them. Rule 0 marks a case that the specification lets miss form 2.
  int window_requests;
  int window_entries;
  bit window_rule;
  bit window_all_undecided;
  bit window_skip_empty;
  string window_case;

  event run_ending;

  task automatic request_window(string name, int entries, bit rule = 1, bit all_undecided = 0, bit skip_empty = 0);
    window_case = name;
    window_entries = entries;
    window_rule = rule;
    window_all_undecided = all_undecided;
    window_skip_empty = skip_empty;
    window_requests++;
  endtask

  // One segment over n separate one-bin components, for n = 0 to 24. Lead
  // pits before it, one segment each, move the prefetch queue's head. Their
  // number takes every value from 0 to 23 over the run, because 7 and 24
  // have no common factor.
  task automatic test_merge_rate();
    settings_t s = short_settings();
    s.gap = 0;
    note("one segment over n one-bin components of the previous rotation, n = 0 to 24");
    noise_amplitude = 4;
    power_up();
    start_core(s, 64);
    for (int n = 0; n <= 24; n++) begin
      int leads = (7 * n + 3) % 24;
      int first = 2 * leads + 7;
      int last = (n == 0) ? first + 1 : first + 2 * n - 1;
      defect_t below[$];
      defect_t above[$];
      for (int k = 0; k < leads; k++) begin
        below.push_back(defect(4 + 2 * k, 4 + 2 * k, STYLE_PIT));
        above.push_back(defect(4 + 2 * k, 4 + 2 * k, STYLE_PIT));
      end
      for (int k = 0; k < n; k++)
        below.push_back(defect(first + 2 * k, first + 2 * k, STYLE_PIT));
      above.push_back(defect(first - 1, last, STYLE_LIGHT));
      push_rotation(112, below);
      push_index();
      push_bins(0, first - 1, above);
      push_mark(100 + n);
      push_bins(first - 1, 113 - first, above);
      push_rotation(32);
      wait_mark(100 + n);
      request_window($sformatf("merge_n%0d", n), n);
      if (n % 8 == 7) begin
        match_records();
        note($sformatf("n up to %0d done, %0d records matched", n, matched));
      end
    end

    // Two rotations of pits hold 511 of the 512 labels, so the last labels of
    // the pass are roots that close. Two rotations of 12 bins after them end
    // while the passes still run, so the third index waits for the last
    // checks of the pass that closes the second rotation of pits.
    note("an index entry that waits for a pass whose last checks close components");
    begin
      settings_t quick = s;
      int takes_before = model.takes;
      defect_t even[$];
      defect_t odd[$];
      quick.index_holdoff = 64;
      alternate_pits(even, odd);
      ring_load(quick);
      push_rotation(64);
      push_rotation(64);
      wait_taken(takes_before);
      wait_slots();
      wait_output_idle();
      match_records();
      // 256 records at once take longer on the pins than the latency margin
      latency_checks = 0;
      push_rotation(BINS, even);
      push_rotation(BINS, odd);
      push_rotation(12);
      push_rotation(12);
      push_rotation(64);
      push_rotation(64);
      wait_slots();
      wait_output_idle();
      match_records();
      latency_checks = 1;
    end
    finish_test(64);
  endtask

  // Label chains: components made one rotation apart from right to left take
  // falling labels, so bridges that join them left to right make each earlier
  // root a child of the next. Teeth written before the bridges then resolve
  // through every link. A segment over the teeth must still take ceil(n / W).
  task automatic test_label_chains();
    settings_t s = short_settings();
    int links = 4;
    int teeth [4] = '{4, 8, 16, 24};
    s.gap = 0;
    note("segments over teeth whose labels resolve through chains of four unions");
    noise_amplitude = 4;
    power_up();
    start_core(s, 128);
    foreach (teeth[t]) begin
      int n = teeth[t];
      int spine_last = 2 * n + 12;
      defect_t blocks[$];
      defect_t last[$];
      // blocks to the right of the spine, the farthest first
      for (int j = links; j >= 1; j--) begin
        blocks.push_back(defect(spine_last + 8 * j - 5, spine_last + 8 * j, STYLE_LIGHT));
        push_rotation(128, blocks);
      end
      blocks.push_back(defect(8, spine_last, STYLE_LIGHT));
      push_rotation(128, blocks);
      // teeth over the spine, then the bridges
      for (int k = 0; k < n; k++)
        last.push_back(defect(10 + 2 * k, 10 + 2 * k, STYLE_PIT));
      for (int j = 1; j <= links; j++)
        last.push_back(defect(spine_last + 8 * (j - 1) - 1, spine_last + 8 * (j - 1) + 4, STYLE_LIGHT));
      push_rotation(128, last);
      push_index();
      push_bins(0, 9);
      push_mark(130 + t);
      push_bins(9, 119, '{defect(9, 2 * n + 9, STYLE_LIGHT)});
      push_rotation(32);
      wait_mark(130 + t);
      request_window($sformatf("chain_n%0d", n), n);
      wait_slots();
      match_records();
      note($sformatf("%0d teeth done, %0d records matched", n, matched));
    end
    finish_test(128);
  endtask

  // Named stretches of a run, for a probe that reports figures per stretch
  int phase_count;
  string phase_name;

  function automatic void begin_phase(string name);
    phase_name = name;
    phase_count++;
  endfunction

  // Staircase: a row of components four bins long and six apart, then a row
  // of segments that each join two neighbours. With the default gap of 1 the
  // two bins between them keep every component and every joining segment
  // apart. The first three components stay pits, so that they take the two
  // labels held ready and the root freed last by the staircase before, and
  // the row behind them gets its labels in the order that the free list
  // gives. The next rotation continues the joined row, so its list resolves
  // through whatever chains the joins have built.
  localparam int STAIR_PITCH = 6;
  localparam int STAIR_LENGTH = 4;
  localparam int STAIR_LEADS = 3;
  localparam int STAIR_COMPONENTS = 82;

  task automatic push_staircase();
    defect_t row[$];
    defect_t joins[$];
    for (int k = 0; k < STAIR_LEADS + STAIR_COMPONENTS; k++)
      row.push_back(defect(STAIR_PITCH * k, STAIR_PITCH * k + STAIR_LENGTH - 1, STYLE_LIGHT));
    for (int k = STAIR_LEADS; k < STAIR_LEADS + STAIR_COMPONENTS - 1; k++)
      joins.push_back(defect(STAIR_PITCH * k + STAIR_LENGTH - 1, STAIR_PITCH * (k + 1), STYLE_LIGHT));
    push_rotation(BINS, row);
    push_rotation(BINS, joins);
    push_rotation(BINS, joins);
    push_rotation(BINS);
    push_rotation(BINS);
  endtask

  // One staircase and its status. The counters are read in the blank
  // rotation after it, once every component has closed.
  task automatic run_staircase(int number, string order, inout int samples_base, inout int segments_base,
                               inout int samples_dropped, inout int segments_dropped);
    string name = $sformatf("staircase_%0d_%s", number, order);
    wait_slots();
    begin_phase(name);
    note($sformatf("staircase %0d, new labels %s along the angle", number, order));
    push_staircase();
    wait_slots();
    read_status(name, BINS);
    match_records();
    samples_dropped += last_dropped_samples - samples_base;
    segments_dropped += last_dropped_segments - segments_base;
    note($sformatf("staircase %0d: %0d samples and %0d segments dropped, %0d records matched", number,
                   last_dropped_samples - samples_base, last_dropped_segments - segments_base, matched));
    samples_base = last_dropped_samples;
    segments_base = last_dropped_segments;
  endtask

  // Labels of the initialization pass leave the free list in rising order,
  // and labels that an index pass returns leave it highest first. The first
  // staircase after rst_n and after a restart therefore rises along the
  // angle, and the staircases after it fall, each root losing to the next
  // lower label and hanging its chain beneath it.
  task automatic test_staircase();
    settings_t s = RESET_SETTINGS;
    int samples_base = 0;
    int segments_base = 0;
    int rising_samples = 0;
    int rising_segments = 0;
    int falling_samples = 0;
    int falling_segments = 0;
    note("label staircases at the default settings, new labels falling and rising along the angle");
    noise_amplitude = 4;
    power_up();
    start_core(s, BINS, 2);
    if (effective(settings).gap + 1 > STAIR_PITCH - STAIR_LENGTH)
      fail($sformatf("staircase: gap %0d bridges the %0d bins between its components", effective(settings).gap,
                     STAIR_PITCH - STAIR_LENGTH));
    run_staircase(1, "rising", samples_base, segments_base, rising_samples, rising_segments);
    for (int n = 2; n <= 4; n++)
      run_staircase(n, "falling", samples_base, segments_base, falling_samples, falling_segments);

    // rst_n relearns the background, in case samples were dropped
    wait_output_idle();
    pulse_rst(1000.0);
    model_after_rst(rst_release);
    #500;
    cut_allowed = 0;
    samples_base = 0;
    segments_base = 0;
    start_core(s, BINS, 2);
    run_staircase(5, "rising", samples_base, segments_base, rising_samples, rising_segments);

    // A restart runs the initialization pass again. Wait for it to end
    // before the first run.
    wait_output_idle();
    match_records();
    pulse_adc_rst(200.0, 3.3);
    samples_base = 0;
    #8000;
    run_staircase(6, "rising", samples_base, segments_base, rising_samples, rising_segments);
    begin_phase("staircase_end");
    finish_test(BINS);
    $display("FIGURE staircase_rising_dropped_samples %0d", rising_samples);
    $display("FIGURE staircase_rising_dropped_segments %0d", rising_segments);
    $display("FIGURE staircase_falling_dropped_samples %0d", falling_samples);
    $display("FIGURE staircase_falling_dropped_segments %0d", falling_segments);
  endtask

  // Label pool emptied by two rotations of new pits. Two earlier rotations
  // of pits, closed and freed in turn, put the labels of the second of them
  // on top of the free list, so the even pits take the highest labels and
  // the odd pits the rest but one. The next rotation's first pit takes that
  // one, and the pits behind it wait for the even pits' labels, which their
  // own index pass frees only once its scan has passed the odd pits' labels.
  // At the ports every pit is a record of its own, and no segment or sample
  // is dropped.
  task automatic test_label_pool();
    settings_t s = short_settings();
    defect_t even[$];
    defect_t odd[$];
    s.gap = 0;
    note("label pool emptied by 256 even and 255 odd pits, then pits that wait for their own pass");
    noise_amplitude = 4;
    power_up();
    start_core(s, 64);
    alternate_pits(even, odd);

    // 256 records at once take longer on the pins than the latency margin
    latency_checks = 0;
    note("even and odd pits, closed and freed");
    push_rotation(BINS, even);
    push_rotation(BINS, odd);
    push_rotation(64);
    push_rotation(64);
    push_rotation(64);
    wait_slots();
    wait_output_idle();
    match_records();
    begin_phase("label_pool");
    note("even and odd pits that take every label, then even pits that wait for their pass");
    push_rotation(BINS, even);
    push_rotation(BINS, odd);
    push_rotation(BINS, even);
    push_rotation(64);
    push_rotation(64);
    wait_slots();
    wait_output_idle();
    match_records();
    latency_checks = 1;
    finish_test(64);
  endtask

  // Label worst case: the deepest resolve that the label model's search has
  // found, replayed from rst_n at the ports. Each rotation keeps its gap, and
  // the segments of a rotation follow one another.
  int case_gaps[$];
  int case_starts[$];
  defect_t case_spans[$];

  function automatic bit case_number(string text, output int value);
    value = 0;
    if (text.len() == 0 || text.len() > 6)
      return 0;
    for (int i = 0; i < text.len(); i++) begin
      byte character = text.getc(i);
      if (character < "0" || character > "9")
        return 0;
      value = value * 10 + (character - "0");
    end
    return 1;
  endfunction

  function automatic void split_words(string line, ref string words[$]);
    int start = -1;
    words.delete();
    for (int i = 0; i <= line.len(); i++) begin
      byte character = (i < line.len()) ? line.getc(i) : " ";
      bit blank = character == " " || character == "\t" || character == "\n" || character == 8'd13;
      if (!blank && start < 0)
        start = i;
      if (blank && start >= 0) begin
        words.push_back(line.substr(start, i - 1));
        start = -1;
      end
    end
  endfunction

  function automatic string line_text(string line);
    int length = line.len();
    while (length > 0 && (line.getc(length - 1) == "\n" || line.getc(length - 1) == 8'd13))
      length--;
    return (length == 0) ? "" : line.substr(0, length - 1);
  endfunction

  // gap, then FIRST-LAST spans, rising and as far apart as the segment unit keeps them
  function automatic bit parse_case_rotation(string words[$]);
    int gap;
    int end_of_last = -1000;
    // Read each number in a statement of its own, because Verilator
    // evaluates an output argument ahead of the rest of an expression.
    if (words.size() < 2)
      return 0;
    if (!case_number(words[1], gap))
      return 0;
    if (gap > 15)
      return 0;
    case_gaps.push_back(gap);
    case_starts.push_back(case_spans.size());
    for (int i = 2; i < words.size(); i++) begin
      int dash = -1;
      int first;
      int last;
      for (int k = 0; k < words[i].len(); k++)
        if (words[i].getc(k) == "-" && dash < 0)
          dash = k;
      if (dash <= 0 || dash == words[i].len() - 1)
        return 0;
      if (!case_number(words[i].substr(0, dash - 1), first) ||
          !case_number(words[i].substr(dash + 1, words[i].len() - 1), last))
        return 0;
      if (last < first || last > BINS - 1 || first < end_of_last + gap + 2)
        return 0;
      case_spans.push_back(defect(first, last, STYLE_LIGHT));
      end_of_last = last;
    end
    return 1;
  endfunction

  // Read a case file. Any line that is not a comment, the window or a
  // rotation fails the run.
  function automatic bit read_label_case(string path, int window);
    int fd;
    int number = 0;
    int case_window = -1;
    int failures = 0;
    string line;
    string words[$];
    case_gaps.delete();
    case_starts.delete();
    case_spans.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("label case %s cannot be read", path));
      return 0;
    end
    while ($fgets(line, fd) > 0) begin
      bit parsed = 0;
      number++;
      split_words(line, words);
      if (words.size() == 0)
        continue;
      if (words[0].getc(0) == "#") begin
        note($sformatf("%s: %s", path, line_text(line)));
        continue;
      end
      if (words[0] == "window") begin
        int value;
        parsed = words.size() == 2 && case_window < 0 && case_gaps.size() == 0;
        if (parsed)
          parsed = case_number(words[1], value);
        if (parsed)
          case_window = value;
      end else if (words[0] == "rotation")
        parsed = case_window >= 0 && parse_case_rotation(words);
      if (!parsed) begin
        fail($sformatf("label case %s, line %0d does not parse: %s", path, number, line_text(line)));
        failures++;
      end
    end
    $fclose(fd);
    case_starts.push_back(case_spans.size());
    if (failures > 0)
      return 0;
    if (case_window != window) begin
      fail($sformatf("label case %s is for W = %0d, the design has W = %0d", path, case_window, window));
      return 0;
    end
    if (case_gaps.size() == 0) begin
      fail($sformatf("label case %s has no rotation", path));
      return 0;
    end
    return 1;
  endfunction

  function automatic void push_case_rotation(int index);
    defect_t spans[$];
    for (int i = case_starts[index]; i < case_starts[index + 1]; i++)
      spans.push_back(case_spans[i]);
    push_rotation(BINS, spans);
  endfunction

  // The model's list of a finished rotation must be the case's, so that the
  // design is known to have merged the case itself.
  function automatic void check_case_list(int index);
    int first = case_starts[index];
    int count = case_starts[index + 1] - first;
    if (model.previous.size() != count) begin
      fail($sformatf("label case rotation %0d gave %0d segments, the case has %0d", index + 1,
                     model.previous.size(), count));
      return;
    end
    foreach (model.previous[i]) begin
      defect_t want = case_spans[first + i];
      bit open_end = want.last >= BINS - 1 - case_gaps[index];
      if (model.previous[i].first != want.first || model.previous[i].last != want.last
          || model.previous[i].open_end != open_end)
        fail($sformatf("label case rotation %0d, segment %0d is %0d-%0d open_end %0d, the case has %0d-%0d open_end %0d",
                       index + 1, i, model.previous[i].first, model.previous[i].last, model.previous[i].open_end,
                       want.first, want.last, open_end));
    end
  endfunction

  task automatic wait_model_rotation(int rotation);
    while (model.rotation < rotation)
      @(posedge adc_clk);
  endtask

  // The deepest cases that the label model found, for W = 2 and W = 3, one
  // after the other from power-up. +label_case and +label_window replay
  // another file.
  task automatic test_label_worst();
    string path;
    int window = 3;
    if ($value$plusargs("label_case=%s", path)) begin
      void'($value$plusargs("label_window=%d", window));
      replay_label_case(path, window);
      return;
    end
    for (int w = 2; w <= 3; w++)
      replay_label_case($sformatf("tests/cases/label_worst_w%0d.txt", w), w);
  endtask

  task automatic replay_label_case(string path, int window, string name = "");
    settings_t s = RESET_SETTINGS;
    int base;
    if (name == "") begin
      name = $sformatf("label_worst_w%0d", window);
      note($sformatf("label model's deepest resolve at W = %0d from %s, 512 bins of 8 samples", window, path));
    end else
      note($sformatf("label model's case %s at W = %0d from %s, 512 bins of 8 samples", name, window, path));
    if (!read_label_case(path, window))
      return;
    note($sformatf("%0d rotations, %0d segments", case_gaps.size(), case_spans.size()));
    noise_amplitude = 4;
    s.gap = 4'(case_gaps[0]);
    // a pass can close over a hundred of these at once, more than the pins
    // drain within the latency margin
    latency_checks = 0;
    power_up();
    start_core(s, BINS, effective(s).learn_rotations);
    wait_slots();
    base = model.rotation;
    begin_phase(name);

    // Each rotation is queued while the one before it runs. A new gap is
    // loaded once the index before it has been taken.
    foreach (case_gaps[k]) begin
      if (k > 0 && case_gaps[k] != settings.gap) begin
        settings_t next = settings;
        next.gap = 4'(case_gaps[k]);
        ring_load(next);
      end
      push_case_rotation(k);
      wait_model_rotation(base + 1 + k);
      if (model.active.gap != case_gaps[k])
        fail($sformatf("label case rotation %0d runs at gap %0d, the case has %0d", k + 1, model.active.gap,
                       case_gaps[k]));
      if (k > 0)
        check_case_list(k - 1);
    end
    push_rotation(BINS);
    wait_model_rotation(base + 1 + case_gaps.size());
    check_case_list(case_gaps.size() - 1);
    note($sformatf("%0d case rotations replayed, %0d records matched so far", case_gaps.size(), matched));

    // close everything, then every counter must be clear
    begin_phase((name == $sformatf("label_worst_w%0d", window)) ? "label_worst_end" : {name, "_end"});
    finish_test(BINS);
    latency_checks = 1;
    if (last_dropped_samples != 0)
      fail($sformatf("label case: %0d samples dropped", last_dropped_samples));
    if (last_dropped_segments != 0)
      fail($sformatf("label case: %0d segments dropped", last_dropped_segments));
    $display("FIGURE %s_rotations %0d", name, case_gaps.size());
    $display("FIGURE %s_segments %0d", name, case_spans.size());
    $display("FIGURE %s_dropped_samples %0d", name, last_dropped_samples);
    $display("FIGURE %s_dropped_segments %0d", name, last_dropped_segments);
  endtask

  // Rank clear behind a union: the label model's case in which the index pass
  // takes a root whose rank the rotation before raised, and a union of the same
  // rotation raises it again before the pass's clear is written. The clear must
  // be dropped, which the merge window bench sees inside the design. At the
  // ports every filler is a record of its own and the pair and its neighbour
  // one record. +clear_case replays another file.
  task automatic test_label_clear();
    string path = "tests/cases/label_clear_w2.txt";
    void'($value$plusargs("clear_case=%s", path));
    replay_label_case(path, 2, "label_clear");
  endtask

  // the samples of one bin from its first position on
  function automatic void push_positions(int bin, int count, defect_t defects[$] = no_defects);
    for (int p = 0; p < count; p++) begin
      int value [CHANNELS];
      bit [CHANNELS-1:0][SAMPLE_BITS-1:0] channel;
      for (int c = 0; c < CHANNELS; c++) begin
        value[c] = background(bin, c);
        if (noise_amplitude > 0)
          value[c] += $urandom_range(0, 2 * noise_amplitude) - noise_amplitude;
      end
      foreach (defects[d])
        if (bin >= defects[d].first && bin <= defects[d].last && defect_position(defects[d].style, p))
          apply_defect(defects[d].style, bin, value);
      for (int c = 0; c < CHANNELS; c++)
        channel[c] = clip12(value[c]);
      push_sample(channel);
    end
  endfunction

  // load settings that the next index takes, after any update still pending
  task automatic load_at_index(settings_t value, int bin_count = 64);
    int takes_before = model.takes;
    if (model.pending_valid) begin
      push_rotation(bin_count);
      wait_taken(takes_before);
    end
    takes_before = model.takes;
    ring_load(value);
    push_rotation(bin_count);
    wait_taken(takes_before);
    wait_slots();
  endtask

  // Gap bridging at gap = 15 makes every pit between two flagged bins of a
  // run decidable in the sample that flags the second bin. The pits lie in a
  // rotation at gap = 0, so each is a component of its own.
  task automatic test_gap_burst();
    settings_t narrow = short_settings();
    settings_t wide;
    int sizes [6] = '{2, 4, 5, 6, 8, 8};
    int bursts [6] = '{1, 1, 1, 1, 1, 3};
    int first [6];
    int mark_bin [6];
    int bin_count = 320;
    int bin = 0;
    defect_t pits[$];
    defect_t runs[$];
    narrow.gap = 0;
    wide = narrow;
    wide.gap = 15;
    note("bursts of up to eight entries made decidable at once by gap bridging at gap = 15");
    load_at_index(narrow);

    // Runs lie 21 bins apart, so each has ended before the next one's mark.
    foreach (sizes[c]) begin
      first[c] = (c == 0) ? 19 : first[c-1] + 16 * bursts[c-1] + 21;
      mark_bin[c] = first[c] - 2;
      for (int b = 0; b <= bursts[c]; b++)
        runs.push_back(defect(first[c] + 16 * b, first[c] + 16 * b, STYLE_PIT));
      for (int b = 0; b < bursts[c]; b++)
        for (int k = 0; k < sizes[c]; k++)
          pits.push_back(defect(first[c] + 16 * b + 1 + 2 * k, first[c] + 16 * b + 1 + 2 * k, STYLE_PIT));
    end

    // the pits at gap = 0, then the runs at gap = 15
    push_rotation(bin_count, pits);
    ring_load(wide);
    push_index();
    foreach (sizes[c]) begin
      push_bins(bin, mark_bin[c] - bin, runs);
      push_mark(200 + c);
      bin = mark_bin[c];
    end
    push_bins(bin, bin_count - bin, runs);
    foreach (sizes[c]) begin
      wait_mark(200 + c);
      request_window(bursts[c] == 1 ? $sformatf("gap_burst_%0d", sizes[c])
                                    : $sformatf("gap_burst_%0dx%0d", bursts[c], sizes[c]),
                     bursts[c] * sizes[c]);
    end
    load_at_index(narrow);
    wait_output_idle();
    match_records();
    note($sformatf("gap bursts done, %0d records matched", matched));
  endtask

  // shortest rotation, in samples, for which the rule is stated
  localparam int HOLDOFF_BOUND = 1536;

  // Rotations of holdoff samples after a long pass: 256 even pits, odd pits,
  // then blank rotations and one with pits at bins 1 to 9. At 96 samples each
  // is shorter than the pass that closes the even pits, and two in a row make
  // the next index entry wait. The next rotation's run over bins 0 to 9 joins
  // the five pits. Segments of the short rotations can still wait for a free
  // label when the request comes, but they decide no entry.
  task automatic test_short_rotation(int holdoff, int blank_shorts, bit rule, int mark);
    settings_t quick = short_settings();
    defect_t even[$];
    defect_t odd[$];
    defect_t five[$];
    int pit_samples = (holdoff > 96) ? holdoff : 96;
    int bin_count = (holdoff > 512) ? (holdoff + samples_per_bin - 1) / samples_per_bin : 64;
    quick.gap = 0;
    quick.index_holdoff = 16'(holdoff);
    note($sformatf("run over bins 0 to 9 after %0d rotations of %0d samples behind a closing pass", blank_shorts + 1,
                   holdoff));
    alternate_pits(even, odd);
    for (int b = 1; b <= 9; b += 2)
      five.push_back(defect(b, b, STYLE_PIT));
    load_at_index(quick, (settings.index_holdoff > 512) ? settings.index_holdoff / 8 : bin_count);
    wait_output_idle();
    match_records();

    // 256 records at once take longer on the pins than the latency margin
    latency_checks = 0;
    push_rotation(BINS, even);
    push_rotation(BINS, odd);
    for (int r = 0; r < blank_shorts; r++) begin
      push_index();
      push_bins(0, holdoff / samples_per_bin);
      push_positions(holdoff / samples_per_bin, holdoff % samples_per_bin);
    end
    push_index();
    push_bins(0, pit_samples / samples_per_bin, five);
    push_positions(pit_samples / samples_per_bin, pit_samples % samples_per_bin, five);
    push_index();
    push_bins(0, 2, '{defect(0, 9, STYLE_LIGHT)});
    push_mark(mark);
    push_bins(2, bin_count - 2, '{defect(0, 9, STYLE_LIGHT)});
    push_rotation(bin_count);
    push_rotation(bin_count);
    wait_mark(mark);
    request_window($sformatf("short_rotation_%0dx%0d", blank_shorts + 1, holdoff), 5, rule, 0, 1);
    wait_slots();
    wait_output_idle();
    match_records();
    latency_checks = 1;
  endtask

  // Two rotations shorter than the pass that closes the even pits make the
  // next index entry wait for that pass. Two runs arrive behind it: bin 0,
  // over nothing, and bins 2 to 8 over pits at 2, 4, 6 and 8, which the
  // merge takes over with all four entries undecided.
  task automatic test_undecided_takeover(int mark);
    settings_t quick = short_settings();
    defect_t even[$];
    defect_t odd[$];
    quick.gap = 0;
    quick.index_holdoff = 16;
    note("two runs behind an index entry that waits for a pass");
    alternate_pits(even, odd);
    load_at_index(quick);
    wait_output_idle();
    match_records();
    latency_checks = 0;
    push_rotation(BINS, even);
    push_rotation(BINS, odd);
    push_rotation(2);
    push_rotation(10, '{defect(2, 2, STYLE_PIT), defect(4, 4, STYLE_PIT), defect(6, 6, STYLE_PIT),
                        defect(8, 8, STYLE_PIT)});
    push_index();
    push_bins(0, 4, '{defect(0, 0, STYLE_LIGHT), defect(2, 8, STYLE_LIGHT)});
    push_mark(mark);
    push_bins(4, 60, '{defect(0, 0, STYLE_LIGHT), defect(2, 8, STYLE_LIGHT)});
    push_rotation(64);
    push_rotation(64);
    wait_mark(mark);
    request_window("undecided_behind_segment_4", 4, 0, 1, 1);
    wait_slots();
    wait_output_idle();
    match_records();
    latency_checks = 1;
  endtask

  // A segment over bins 0 to 400 joins pits at bins 0, 200 and 400. The
  // roots join in list order and the segment last, which reaches the whole
  // circle, where joining the segment first would give bins 0 to 400.
  task automatic test_arc_order();
    note("arc of a component over more than 256 bins, joined in list order");
    push_rotation(BINS, '{defect(0, 0, STYLE_PIT), defect(200, 200, STYLE_PIT), defect(400, 400, STYLE_PIT)});
    push_rotation(BINS, '{defect(0, 400, STYLE_LIGHT)});
    push_rotation(64);
    push_rotation(64);
    wait_slots();
    wait_output_idle();
    match_records();
  endtask

  // The second half of a run split at the index joins the tail register,
  // which holds the first half, and the pit at bin 2 in the first window
  // cycle of a rotation whose index entry waited for a pass, so the prefetch
  // queue refills right behind the window. The list ends with the first
  // half's own entry. Its resolve returns in the next cycle, while that
  // union set still waits to be written, and it must take the set's winner.
  // The run over bins 8 to 10 then joins the same component, and the run
  // over bins 4 to 6 the other two pits.
  task automatic test_resolve_behind_union();
    settings_t quick = short_settings();
    defect_t even[$];
    defect_t odd[$];
    defect_t runs[$];
    quick.gap = 0;
    quick.index_holdoff = 16;
    note("split run resolved behind the union of its tail register, in a queue that refills after a waiting index");
    alternate_pits(even, odd);
    runs = '{defect(0, 2, STYLE_LIGHT), defect(4, 6, STYLE_LIGHT), defect(8, 10, STYLE_LIGHT)};
    load_at_index(quick);
    wait_output_idle();
    match_records();

    // 256 records at once take longer on the pins than the latency margin
    latency_checks = 0;
    push_rotation(BINS, even);
    push_rotation(BINS, odd);
    push_rotation(2);
    push_rotation(10, '{defect(2, 2, STYLE_PIT), defect(4, 4, STYLE_PIT), defect(6, 6, STYLE_PIT),
                        defect(9, 9, STYLE_PIT)});
    push_index();
    push_bins(0, 64, runs);
    push_rotation(64);
    push_rotation(64);
    wait_slots();
    wait_output_idle();
    match_records();
    note($sformatf("split run resolved behind a union, %0d records matched", matched));
    latency_checks = 1;
  endtask

  // A component of two segments, over bins 0 to 3 and 11 to 12, gives its
  // label to three entries of the next list (at bins 0, 2 and 11). A run over
  // bins 0 to 7 behind an index entry that waits for a pass takes the first
  // two entries in one window cycle and the pits at bins 5 and 7 in its
  // second, so that cycle's union set holds the running label, while the
  // entry at bin 11 resolves behind it. A run over bins 11 and 12 then joins
  // that entry. A round makes one union set, so four rounds in a row reach
  // every place of the union queue. The blank rotations of a round make up
  // for its short ones, so that the index entries catch up with the passes.
  task automatic test_running_label_rounds();
    settings_t quick = short_settings();
    quick.gap = 0;
    quick.index_holdoff = 16;
    note("entry resolved behind a union set that holds the running label, at each place of the union queue");
    load_at_index(quick);
    wait_output_idle();
    match_records();

    // Index entries that wait for a pass close their components later than the latency margin.
    latency_checks = 0;
    for (int round = 0; round < 4; round++) begin
      push_rotation(2);
      push_rotation(28, '{defect(0, 12, STYLE_LIGHT)});
      push_rotation(14, '{defect(0, 3, STYLE_LIGHT), defect(11, 12, STYLE_LIGHT)});
      push_rotation(14, '{defect(0, 0, STYLE_PIT), defect(2, 3, STYLE_PIT), defect(5, 5, STYLE_PIT),
                          defect(7, 7, STYLE_PIT), defect(9, 9, STYLE_PIT), defect(11, 12, STYLE_PIT)});
      push_rotation(32, '{defect(0, 7, STYLE_LIGHT), defect(11, 12, STYLE_LIGHT)});
      push_rotation(64);
      push_rotation(64);
    end
    wait_slots();
    wait_output_idle();
    match_records();
    latency_checks = 1;
    note($sformatf("running label rounds done, %0d records matched", matched));
  endtask

  // After a restart labels are taken in ascending order, so the pit at bin 14
  // holds a lower label than the run over bins 10 to 12 that comes a rotation
  // later. In the next rotation the pit at bin 10 takes the run's label into
  // the list at its sixth place, and the segment over bins 12 to 14 then makes
  // that label a child of the pit's. A run over bins 0 to 10 behind an index
  // entry that waits for a pass reaches the sixth entry as soon as it is
  // fetched, and must join the pit's root through it.
  task automatic test_child_label_at_fetch();
    settings_t quick = short_settings();
    defect_t listed[$];
    quick.gap = 0;
    quick.index_holdoff = 16;
    note("sixth list entry whose label became a child after its segment was written");
    for (int k = 0; k < 5; k++)
      listed.push_back(defect(2 * k, 2 * k, STYLE_PIT));
    listed.push_back(defect(10, 10, STYLE_PIT));
    listed.push_back(defect(12, 14, STYLE_LIGHT));
    load_at_index(quick);
    wait_output_idle();
    match_records();
    pulse_adc_rst(200.0, 0.0);
    push_bins(0, 2);
    push_idle(420);
    push_rotation(64);
    push_rotation(2);
    push_rotation(16, '{defect(14, 14, STYLE_PIT)});
    push_rotation(16, '{defect(10, 12, STYLE_LIGHT), defect(14, 14, STYLE_PIT)});
    push_rotation(16, listed);
    push_rotation(64, '{defect(0, 10, STYLE_LIGHT)});
    push_rotation(64);
    push_rotation(64);
    wait_slots();
    wait_output_idle();
    match_records();
  endtask

  // cases of the merge that joins while the run is open
  task automatic test_merge_open_run();
    note("merge of open runs: gap bursts, short rotations, a take-over with every entry undecided, arc order");
    test_gap_burst();
    test_short_rotation(HOLDOFF_BOUND, 0, 1, 210);
    test_short_rotation(96, 0, 1, 211);
    test_short_rotation(96, 1, 0, 212);
    test_undecided_takeover(213);
    load_at_index(short_settings(), 64);
    test_arc_order();
    finish_test(64);
  endtask

  // a scratch over about 100 short rotations with specks joined into it
  task automatic test_labels();
    settings_t s = short_settings();
    int rotations = 102;
    s.gap = 0;
    note("long scratch at bins 0 to 9 with 16 specks joined every third rotation");
    noise_amplitude = 4;
    power_up();
    start_core(s, 64);
    for (int r = 0; r < rotations; r++) begin
      defect_t defects[$];
      case (r % 3)
        0: defects.push_back(defect(0, 9, STYLE_LIGHT));
        1: begin
          defects.push_back(defect(0, 9, STYLE_LIGHT));
          for (int k = 0; k < 16; k++)
            defects.push_back(defect(14 + 2 * k, 14 + 2 * k, STYLE_PIT));
        end
        default: defects.push_back(defect(0, 44, STYLE_LIGHT));
      endcase
      if (r % 10 == 5)
        defects.push_back(defect(46, 46, STYLE_PARTICLE));
      push_rotation(64, defects);
      if (r % 20 == 9) begin
        while (slots.size() > 4 * 64 * samples_per_bin)
          @(posedge adc_clk);
        read_status($sformatf("rotation %0d", r + 1));
        match_records();
        note($sformatf("rotation %0d of %0d, %0d records matched", r + 1, rotations, matched));
      end
    end
    note("new defects after the long scratch");
    push_rotation(64);
    push_rotation(64, '{defect(20, 21, STYLE_PIT), defect(30, 30, STYLE_PARTICLE)});
    finish_test(64);
  endtask

  // a lasting step of the surface is learned again
  task automatic test_background();
    settings_t s = short_settings();
    note("background step of +60 after learning");
    noise_amplitude = 3;
    power_up();
    start_core(s, 64);
    push_rotation(64, '{defect(10, 11, STYLE_PIT), defect(40, 40, STYLE_PARTICLE)});
    push_rotation(64);
    background_offset = 60;
    for (int r = 0; r < 4; r++)
      push_rotation(64);
    wait_slots();
    match_records();
    note($sformatf("step learned, %0d records matched", matched));
    push_rotation(64, '{defect(20, 22, STYLE_PIT), defect(50, 50, STYLE_DARK)});
    push_rotation(64, '{defect(21, 22, STYLE_PIT)});
    finish_test(64);
  endtask

  // Rotation 1 cut by adc_rst_n or shorter than the rotations after it

  localparam int LONG_ROTATION = 4099;

  function automatic settings_t ramp_settings(int learn_rotations, int avg_shift, int index_holdoff);
    settings_t s = RESET_SETTINGS;
    s.samples_per_bin = 8;
    s.learn_rotations = learn_rotations;
    s.avg_shift = avg_shift;
    s.k_quarter = 12;
    s.floor = 24;
    s.gap = 1;
    s.index_holdoff = index_holdoff;
    s.scratch_length = 1023;
    s.scratch_rotations = 63;
    return s;
  endfunction

  // one rotation of a given number of samples, bin 511 taking the rest
  function automatic void push_samples(int count, defect_t defects[$] = no_defects);
    push_index();
    for (int b = 0; b < BINS && count > 0; b++) begin
      int here = (b == BINS - 1 || count < samples_per_bin) ? count : samples_per_bin;
      push_positions(b, here, defects);
      count -= here;
    end
  endfunction

  // the record of a pit alone in its rotation, from the samples that the pit changes
  function automatic record_t pit_record(int first, int last, int track);
    record_t r = '0;
    longint scatter = 0;
    longint reflectivity = 0;
    for (int b = first; b <= last; b++)
      for (int p = 0; p < samples_per_bin; p++)
        if (defect_position(STYLE_PIT, p)) begin
          int value [CHANNELS];
          for (int c = 0; c < CHANNELS; c++)
            value[c] = background(b, c);
          apply_defect(STYLE_PIT, b, value);
          scatter += clip12(value[0]) + clip12(value[1]);
          reflectivity += clip12(value[2]) + clip12(value[3]);
        end
    r.kind = CLASS_PIT;
    r.start = first;
    r.length = last - first + 1;
    r.first_track = track;
    r.rotations = 1;
    r.area = last - first + 1;
    r.scatter = shorten(24'(scatter));
    r.reflectivity = shorten(24'(reflectivity));
    return r;
  endfunction

  // Cut rotation 1 with adc_rst_n at each bin of cuts, then run rotation 1 of
  // first_samples and rotations of 4,099 samples up to the given number, with
  // the pit at bins 20 to 22 in rotation pit_rotation (0: no defect at all).
  // Rotations count from the first index after rst_n.
  task automatic run_unreached(string name, settings_t s, int cuts[$], int first_samples, int rotations,
                               int pit_rotation);
    int takes_before;
    int first = cuts.size() + 1;
    bit pit_seen = 0;
    record_t pit;
    note($sformatf("%s: learn_rotations %0d, avg_shift %0d, index_holdoff %0d, %0d cuts by adc_rst_n, then rotation 1 of %0d samples",
                   name, s.learn_rotations, s.avg_shift, s.index_holdoff, cuts.size(), first_samples));
    noise_amplitude = 0;
    ramp_background = 1;
    power_up();
    heard_records.delete();
    last_mark = 0;
    takes_before = model.takes;
    ring_load(s);
    wait_taken(takes_before);
    samples_per_bin = s.samples_per_bin;
    feed_model = 1;
    pit = pit_record(20, 22, pit_rotation);

    // cut rotation 1, samples still flowing through the reset
    foreach (cuts[k]) begin
      push_index();
      push_bins(0, cuts[k]);
      push_mark(500 + k);
      push_bins(cuts[k], 16);
      push_idle(420);
      wait_mark(500 + k);
      note($sformatf("adc_rst_n at bin %0d of rotation %0d", cuts[k], k + 1));
      pulse_adc_rst(200.0, 0.0, 1);
      wait_slots();
    end

    for (int r = first; r <= rotations; r++) begin
      defect_t defects[$];
      if (r == pit_rotation)
        defects.push_back(defect(20, 22, STYLE_PIT));
      push_samples((r == first) ? first_samples : LONG_ROTATION, defects);
      wait_slots();
      match_records();
      note($sformatf("rotation %0d of %0d done, %0d records heard", r, rotations, heard_records.size()));
    end

    // close the last rotation, then let the pass write its records
    push_index();
    push_bins(0, 64);
    wait_slots();
    wait_output_idle();

    // only the pit may give a record, and only once
    foreach (heard_records[i])
      if (pit_rotation > 0 && !pit_seen && heard_records[i] == pit)
        pit_seen = 1;
      else
        fail($sformatf("%s: record %016h (%s), where %s", name, heard_records[i], record_text(heard_records[i]),
                       (pit_rotation > 0) ? "the pit's record alone is expected" : "no record is expected"));
    if (pit_rotation > 0 && !pit_seen)
      fail($sformatf("%s: no record of the pit, expected %016h (%s)", name, pit, record_text(pit)));

    // A restart discards and counts every component still open, so none may be left.
    pulse_adc_rst(200.0, 0.0);
    read_status(name);
    if (last_status.discarded_components != 0)
      fail($sformatf("%s: %0d components open at the end, on bins without a defect", name,
                     last_status.discarded_components));
    wait_output_idle();
    expect_all_matched();
    if (model.uncertain_entries > 0)
      fail($sformatf("%s: %0d segment or index entries reached the merge near the end of its initialization pass",
                     name, model.uncertain_entries));
    ramp_background = 0;
  endtask

  // adc_rst_n at bin 71 of rotation 1
  task automatic test_restart_rotation1();
    run_unreached("restart_rotation1", ramp_settings(1, 4, 3000), {71}, LONG_ROTATION, 5, 3);
  endtask

  // adc_rst_n at bin 450 of rotation 1, with two learning rotations and slower learning
  task automatic test_restart_rotation1_late();
    run_unreached("restart_rotation1_late", ramp_settings(2, 6, 3000), {450}, LONG_ROTATION, 6, 4);
  endtask

  // adc_rst_n at bin 30 of rotation 1 and at bin 300 of the rotation 1 that repeats it
  task automatic test_restart_rotation1_twice();
    run_unreached("restart_rotation1_twice", ramp_settings(2, 6, 3000), {30, 300}, LONG_ROTATION, 5, 0);
  endtask

  // rotation 1 of 1,791 samples, bins 0 to 223
  task automatic test_short_rotation1();
    int no_cuts[$];
    run_unreached("short_rotation1", ramp_settings(1, 4, 900), no_cuts, 1791, 4, 3);
  endtask

  // rotation 1 of 602 samples, bins 0 to 75, and no defect
  task automatic test_short_rotation1_blank();
    int no_cuts[$];
    run_unreached("short_rotation1_blank", ramp_settings(2, 5, 600), no_cuts, 602, 5, 0);
  endtask

  // defect FIFO full, then out_stop at every phase of a record boundary
  task automatic test_output();
    settings_t s = short_settings();
    int total;
    realtime out_period;
    s.gap = 0;
    note("defect FIFO filled behind out_stop, then out_stop swept over record boundaries");
    noise_amplitude = 4;
    power_up();
    start_core(s, BINS);
    latency_checks = 0;
    set_out_stop(1);
    for (int r = 0; r < 3; r++) begin
      defect_t pits[$];
      for (int b = r % 2; b < BINS; b += 2)
        pits.push_back(defect(b, b, (b % 6 == 0) ? STYLE_PARTICLE : STYLE_PIT));
      push_rotation(BINS, pits);
    end
    // Components that close at an index are retired one after another, so
    // give the last 256 closures time to reach the defect FIFO.
    for (int r = 0; r < 3; r++)
      push_rotation(64);
    wait_slots();
    #10000;
    total = model.records_closed;
    expected_dropped_records = (total > 512) ? total - 512 : 0;
    note($sformatf("%0d records closed behind out_stop, %0d should be dropped", total, expected_dropped_records));
    if (received.size() != 0)
      fail($sformatf("%0d records left while out_stop was high", received.size()));

    // sweep the stop over the end of a record in steps of a quarter out_clk cycle
    out_period = 2.0 * clk_period;
    set_out_stop(0);
    for (int i = 0; i < 24; i++) begin
      realtime started;
      @(posedge out_clk iff out_valid === 1'b1);
      started = $realtime;
      #(4.0 * out_period - 2.0 * out_period + i * (out_period / 4.0 + 0.13));
      set_out_stop(1);
      #(6.0 * out_period);
      if (out_valid === 1'b1)
        #(5.0 * out_period);
      if (out_valid === 1'b1)
        fail("out_valid still high six out_clk cycles after out_stop rose");
      #(3.0 * out_period);
      set_out_stop(0);
    end
    wait_output_idle();
    match_records();
    if (model.records.size() != expected_dropped_records)
      fail($sformatf("%0d records missing, %0d were expected to be dropped", model.records.size(),
                     expected_dropped_records));
    model.records.delete();
    note($sformatf("%0d records received of %0d closed", matched, total));
    finish_test(64);
  endtask

  // two devices on the ring, update_ignored, ignored indexes and other settings
  task automatic test_ring();
    settings_t s = short_settings();
    settings_t next;
    status_t seen;
    status_t want;
    realtime taken;
    int track_before;
    note("ring through a second device, with settings away from their defaults");
    chain = 1;
    second_status = {$urandom(), $urandom(), $urandom(), $urandom()};
    noise_amplitude = 5;
    s.samples_per_bin = 10;
    s.gap = 2;
    s.avg_shift = 3;
    s.k_quarter = 8;
    s.floor = 30;
    s.ratio_num = 3;
    s.ratio_den = 2;
    s.pit_area = 6;
    s.scratch_length = 20;
    s.scratch_rotations = 4;
    s.learn_rotations = 2;
    s.index_holdoff = 300;
    power_up();
    start_core(s, 64, 2);
    if (second_shadow != far_settings(s))
      fail("second device shadow does not hold its frame");
    push_rotation(64, '{defect(5, 6, STYLE_PIT), defect(20, 29, STYLE_PARTICLE), defect(40, 40, STYLE_DARK)});
    push_rotation(64, '{defect(20, 29, STYLE_LIGHT), defect(50, 52, STYLE_PIT)});
    push_rotation(64, '{defect(22, 27, STYLE_LIGHT)});
    push_rotation(64, '{defect(23, 26, STYLE_LIGHT)});
    push_rotation(64, '{defect(24, 25, STYLE_LIGHT)});
    push_rotation(64);
    wait_slots();
    read_status("after the first defects", 64);

    note("early indexes are ignored and counted");
    push_rotation(16);
    push_rotation(64);
    push_index(0);
    push_bins(0, 2);
    push_rotation(64);
    wait_slots();

    note("a second update before the first is taken is ignored");
    next = s;
    next.pit_area = 20;
    next.ratio_num = 1;
    next.gap = 1;
    next.samples_per_bin = 8;
    ring_load(next);
    ring_load(s, 1);
    samples_per_bin = 8;
    push_rotation(64, '{defect(10, 12, STYLE_PIT), defect(30, 30, STYLE_DARK), defect(45, 46, STYLE_PARTICLE)}, 0);
    wait_slots();
    #(6 * RING_PERIOD);
    read_snapshot(seen, want, taken, track_before);
    check_status(seen, want, taken, track_before, "update taken after an ignored one");
    push_rotation(64);
    push_rotation(64);
    wait_slots();
    if (second_shadow != far_settings(settings))
      fail("second device shadow does not hold its last frame");
    finish_test(64);
  endtask

  // slots carry marks, so a test can act at a known point of a rotation

  task automatic wait_mark(int mark);
    while (last_mark != mark)
      @(posedge adc_clk);
  endtask

  function automatic void push_mark(int mark);
    slot_t s = '{default: '0};
    s.mark = mark;
    push_slot(s);
  endfunction

  // adc_rst_n alone: the model drops the rotation and its open components
  task automatic pulse_adc_rst(real length_ns, real phase_ns, bit keep_traffic = 0);
    realtime asserted;
    #(phase_ns);
    adc_rst_n = 0;
    asserted = $realtime;
    feed_model = 0;
    if (!keep_traffic) begin
      slots.delete();
      pending_index_tag = 0;
      pending_step_tag = 0;
    end
    model.restart();
    #(length_ns);
    adc_rst_n = 1;
    model.set_pass_window(asserted + 512 * clk_period, $realtime + 600 * clk_period + 2000.0);
    any_dropped_samples = 0;
    expected_dropped_samples = 0;
    feed_model = 1;
  endtask

  localparam int RESET_CORE = 0;
  localparam int RESET_ADC = 1;
  localparam int RESET_ALL = 2;

  // A run opens at bin 19 over 13 pits at bins 20 to 44 and has joined more
  // than W of them when the reset comes at bin 46. A restart counts all 13
  // as discarded components.
  task automatic test_open_run_reset(int kind, int mark, bit keep_traffic = 0);
    settings_t s = short_settings();
    defect_t pits[$];
    string which = (kind == RESET_CORE) ? "rst_n" : (kind == RESET_ADC) ? "adc_rst_n" : "all resets";
    s.gap = 0;
    note($sformatf("%s at bin 46 of a run that has joined pits at bins 20 to 44%s", which,
                   keep_traffic ? ", samples still flowing" : ""));
    for (int k = 0; k < 13; k++)
      pits.push_back(defect(20 + 2 * k, 20 + 2 * k, STYLE_PIT));
    load_at_index(s);
    push_rotation(64, pits);
    push_index();
    push_bins(0, 46, '{defect(19, 47, STYLE_LIGHT)});
    push_mark(mark);
    push_bins(46, 18, '{defect(19, 47, STYLE_LIGHT)});
    wait_mark(mark);
    #(5 * ADC_PERIOD + 1.3);

    // reset in the sixth sample of bin 46
    case (kind)
      RESET_ADC: begin
        pulse_adc_rst(200.0, 0.0, keep_traffic);
        push_bins(0, 2);
        push_idle(420);
      end
      RESET_CORE: begin
        slots.delete();
        pending_index_tag = 0;
        pending_step_tag = 0;
        pulse_rst(1000.0);
        model_after_rst(rst_release);
        #500;
        cut_allowed = 0;
        start_core(s, 64, 1, 64);
      end
      default: begin
        slots.delete();
        pending_index_tag = 0;
        pending_step_tag = 0;
        fork
          pulse_rst(1000.0);
          begin
            #117.0;
            adc_rst_n = 0;
            #200;
            adc_rst_n = 1;
          end
          begin
            #31.0;
            ring_rst_n = 0;
            #1000;
            ring_rst_n = 1;
          end
        join
        model_after_rst(rst_release);
        #300;
        cut_allowed = 0;
        start_core(s, 64, 1, 64);
      end
    endcase
    push_rotation(64, '{defect(20, 21, STYLE_PIT), defect(44, 44, STYLE_PARTICLE)});
    push_rotation(64, '{defect(21, 22, STYLE_PIT)});
    read_status($sformatf("%s in an open run over 13 components", which), 64);
  endtask

  // A run over 64 pits, which the window joins while the run is open, so the
  // merge releases the segment in its take-over cycle (form 2 of the rate
  // rule). adc_rst_n soon after must find the run and its pits as one
  // component.
  //
  // Assert adc_rst_n 375 ns after the mark, so that the restart reaches the
  // merge 29 cycles after the take-over. A window that left the pits to the
  // cycles after take-over would still be joining them then, at W = 2 a
  // cycle for 32 cycles.
  real takeover_reset_ns = 375.0;

  task automatic test_reset_after_takeover(int mark);
    settings_t s = short_settings();
    defect_t pits[$];
    int last = 20 + 2 * 63;
    s.gap = 0;
    note("adc_rst_n just after the take-over of a run that joined 64 pits while open");
    for (int k = 0; k < 64; k++)
      pits.push_back(defect(20 + 2 * k, 20 + 2 * k, STYLE_PIT));
    load_at_index(s);
    push_rotation(160, pits);
    push_index();
    push_bins(0, last + 2, '{defect(19, last, STYLE_LIGHT)});
    push_mark(mark);
    push_bins(last + 2, 158 - last);
    wait_mark(mark);
    #(takeover_reset_ns);
    pulse_adc_rst(200.0, 0.0);
    push_bins(0, 2);
    push_idle(420);
    push_rotation(64, '{defect(20, 21, STYLE_PIT)});
    push_rotation(64);
    wait_slots();
    match_records();
  endtask

  task automatic test_overflow();
    settings_t s = short_settings();
    note("sample FIFO overflow, discarded components and segments dropped in the initialization pass");
    noise_amplitude = 0;
    background_slope = 0;
    power_up();
    start_core(s, 64);

    // The background is flat and quiet, so every threshold lies exactly floor away from it.
    note("samples one count outside and exactly on each threshold");
    begin
      spot_t edges[$];
      for (int c = 0; c < CHANNELS; c++) begin
        int level = background(0, c);
        edges.push_back(channel_spot(2 + 12 * c, c, level + s.floor + 1));
        edges.push_back(channel_spot(5 + 12 * c, c, level + s.floor));
        edges.push_back(channel_spot(8 + 12 * c, c, level - s.floor));
        edges.push_back(channel_spot(11 + 12 * c, c, level - s.floor - 1));
      end
      push_spots(64, edges);
      push_rotation(64);
    end

    note("reflectivity sums with the leading one at each bit from 0 to 20");
    begin
      spot_t ladder[$];
      int low_pair [13][2] = '{'{1, 0}, '{1, 1}, '{3, 2}, '{5, 5}, '{10, 10}, '{20, 20}, '{40, 30},
                               '{75, 75}, '{150, 150}, '{300, 300}, '{600, 500}, '{1500, 1500},
                               '{2500, 2500}};
      for (int k = 0; k < 13; k++)
        ladder.push_back(spot(1 + 3 * k, 1 + 3 * k, 3, 3, 4000, -1, low_pair[k][0], low_pair[k][1]));
      ladder.push_back(spot(40, 40, 2, 5, 4000, -1, 2500, 2500));
      ladder.push_back(spot(43, 44, 0, 7, 4000, -1, 2500, 2500));
      ladder.push_back(spot(47, 54, 0, 7, 4000, -1, 2500, 2500));
      push_spots(64, ladder);
      push_rotation(64);
      push_spots(64, '{spot(10, 41, 0, 7, 4000, -1, 2500, 2500)});
      push_rotation(64);
      push_rotation(64);
      wait_slots();
      wait_output_idle();
      expect_all_matched();
    end
    push_rotation(64, '{defect(10, 11, STYLE_PIT)});
    push_rotation(64);
    wait_slots();

    note("core clock slowed below the sample rate for 4 us");
    push_index();
    push_bins(0, 8);
    push_mark(1);
    push_bins(8, 56);
    push_rotation(64, '{defect(30, 31, STYLE_PIT)});
    wait_mark(1);
    clk_half = 30.0;
    #4000;
    clk_half = clk_period / 2.0;
    any_dropped_samples = 1;
    wait_slots();
    read_status("after the overflow", 64);

    // The drop count changes on every adc_clk edge while the FIFO is full, so
    // each reset falls in a different cycle of its crossing into clk.
    note("adc_rst_n and rst_n while samples are dropped, stepped over the drop count's crossing");
    for (int k = 0; k < 7; k++) begin
      push_index();
      push_bins(0, 8);
      push_mark(70 + k);
      push_bins(8, 56);
      wait_mark(70 + k);
      clk_half = 30.0;
      any_dropped_samples = 1;
      #3000;
      @(posedge clk);
      if (k < 6) begin
        note($sformatf("adc_rst_n %0.0f ns after a slow clk edge", k * 12.0 + 1.3));
        pulse_adc_rst(200.0, k * 12.0 + 1.3);
        clk_half = clk_period / 2.0;
        push_rotation(64, '{defect(50, 51, STYLE_PIT)});
        push_rotation(64);
      end else begin
        note("rst_n while samples are dropped");
        slots.delete();
        pulse_rst(1000.0);
        clk_half = clk_period / 2.0;
        model_after_rst(rst_release);
        #500;
        cut_allowed = 0;
        start_core(s, 64, 1, 64);
        push_rotation(64, '{defect(50, 51, STYLE_PIT)});
      end
      read_status($sformatf("reset %0d while samples are dropped", k), 64);
    end

    note("adc_rst_n with open components, then segments inside the initialization pass");
    push_rotation(64, '{defect(5, 7, STYLE_LIGHT), defect(30, 32, STYLE_PIT)});
    push_index();
    push_bins(0, 50, '{defect(5, 7, STYLE_LIGHT), defect(40, 41, STYLE_PIT)});
    push_mark(2);
    push_bins(50, 14);
    wait_mark(2);
    pulse_adc_rst(200.0, 3.3);
    push_rotation(64, '{defect(0, 2, STYLE_PIT), defect(10, 11, STYLE_PIT), defect(50, 52, STYLE_DARK)});
    push_rotation(64, '{defect(12, 13, STYLE_PIT)});
    push_rotation(64, '{defect(12, 13, STYLE_PIT), defect(50, 50, STYLE_PARTICLE)});
    finish_test(64);
  endtask

  // rst_n alone, also while a record is on the pins
  task automatic test_resets_core();
    settings_t s = short_settings();
    note("rst_n alone in mid-traffic, during each beat of a record");
    noise_amplitude = 4;
    power_up();
    start_core(s, 64);
    for (int i = 0; i < 4; i++) begin
      realtime out_period = 2.0 * clk_period;
      latency_checks = 0;
      set_out_stop(1);
      push_rotation(64, '{defect(5, 6, STYLE_PIT), defect(20, 20, STYLE_PARTICLE), defect(40, 42, STYLE_DARK)});
      push_rotation(64, '{defect(41, 42, STYLE_DARK)});
      push_rotation(64);
      push_rotation(64, '{defect(30, 31, STYLE_PIT)});
      push_mark(10 + i);
      push_bins(0, 10);
      wait_mark(10 + i);
      set_out_stop(0);
      @(posedge out_clk iff out_valid === 1'b1);
      #(i * out_period + 1.7 * i + 0.4);
      note($sformatf("rst_n in beat %0d of a record", i + 1));
      slots.delete();
      pending_index_tag = 0;
      pending_step_tag = 0;
      push_idle(200);
      pulse_rst(1000.0);
      model_after_rst(rst_release);
      ring_update = 1;
      push_bins(0, 4);
      @(posedge ring_clk);
      #20;
      ring_update = 0;
      #500;
      cut_allowed = 0;
      latency_checks = 1;
      start_core(s, 64);
    end
    push_rotation(64, '{defect(15, 16, STYLE_PIT), defect(33, 33, STYLE_PARTICLE)});
    push_rotation(64, '{defect(16, 16, STYLE_PIT)});
    finish_test(64);

    // A floor that hides the pits sits in the shadow, so only its reset value finds them.
    note("rst_n after a frame with a high floor, then traffic on the reset values");
    begin
      settings_t high = s;
      int takes_before = model.takes;
      high.floor = 400;
      // let the update of the status read be taken first, so the next one is not ignored
      if (model.pending_valid) begin
        push_rotation(64);
        wait_taken(takes_before);
      end
      takes_before = model.takes;
      ring_load(high);
      push_rotation(64);
      wait_taken(takes_before);
      wait_slots();
      pulse_rst(1000.0);
      model_after_rst(rst_release);
      #500;
      cut_allowed = 0;
      feed_model = 1;
      // full rotations, because the default index_holdoff ignores an index
      // before sample 3,584
      push_rotation(BINS);
      push_rotation(BINS);
      push_rotation(BINS, '{defect(20, 21, STYLE_PIT), defect(120, 120, STYLE_PIT), defect(200, 202, STYLE_PIT)});
      finish_test(BINS);
    end

    // Samples keep arriving through the reset. They carry no tag, so the
    // model may see those after the release: the core waits for an index.
    note("rst_n alone while samples flow, in each clk cycle of a sample's FIFO crossing");
    begin
      int takes_before = model.takes;
      ring_load(s);
      push_rotation(256);
      wait_taken(takes_before);
    end
    for (int k = 0; k < 4; k++) begin
      push_rotation(64, '{defect(12, 13, STYLE_PIT), defect(30, 30, STYLE_PARTICLE)});
      push_index();
      push_bins(0, 40, '{defect(20, 22, STYLE_PIT)});
      push_mark(50 + k);
      push_bins(40, 24, '{defect(50, 51, STYLE_PIT)});
      wait_mark(50 + k);
      #(k * clk_period + 0.7);
      note($sformatf("rst_n %0d clk cycles after an adc_clk edge", k));
      pulse_rst(1000.0);
      model_after_rst(rst_release);
      feed_model = 1;
      push_bins(0, 2);
      #500;
      cut_allowed = 0;
      start_core(s, 64, 1, 64);
      push_rotation(64, '{defect(40, 41, STYLE_PIT)});
      push_rotation(64);
      wait_slots();
      match_records();
    end
    finish_test(64);

    // A step edge comes during rst_n and valid samples on the first two edges
    // after it. Neither may leave a trace in the track or the rotation.
    note("samples launched on the first two adc_clk edges after rst_n are ignored");
    wait_output_idle();
    feed_model = 0;
    cut_allowed = 1;
    push_idle(10);
    push_idle(200, 0, 1);
    rst_n = 0;
    #1000;
    @(posedge adc_clk);
    #5;
    slots.delete();
    rst_n = 1;
    rst_release = $realtime;
    begin
      slot_t early = '{default: '0};
      early.valid = 1;
      early.unseen = 1;
      early.step_level = 1;
      for (int c = 0; c < CHANNELS; c++)
        early.channel[c] = background(0, c);
      push_slot(early);
      push_slot(early);
      push_idle(2, 0, 1);
      push_slot(early);
    end
    model_after_rst(rst_release);
    feed_model = 1;
    #500;
    cut_allowed = 0;

    // The core takes this read at once, before any index, so only the
    // samples above can have moved the track.
    read_status("track after a step edge inside rst_n and a sample on the fifth edge after it");
    start_core(s, 64, 1, 64);
    push_rotation(64, '{defect(25, 26, STYLE_PIT)});
    push_rotation(64);
    wait_slots();
    read_status("steps around samples on the first edges after rst_n", 64);

    // The last frame left zeros in the top bits of the shift register, which
    // rst_n keeps, so a frame that loses its first bits has zeros at the bottom.
    note("a ring update on the first ring_clk edge after rst_n is ignored");
    begin
      settings_t high = s;
      bit [RING_BITS-1:0] near_word;
      bit [RING_BITS-1:0] far_word;
      bit [RING_BITS-1:0] frame;
      high.floor = 400;
      frame = {{(RING_BITS - SETTINGS_BITS){1'b0}}, high};
      push_rotation(64);
      wait_slots();
      wait_output_idle();
      ring_frame(high, near_word, far_word);
      @(posedge ring_clk);
      #5;
      feed_model = 0;
      cut_allowed = 1;
      rst_n = 0;
      #1000;
      @(posedge ring_clk);
      #10;
      rst_n = 1;
      rst_release = $realtime;
      ring_update = 1;
      @(posedge ring_clk);
      #20;
      ring_update = 0;

      // Read the register back from the fourth edge on. It keeps the frame,
      // moved down by the edges around rst_n on which it may still shift, and an
      // update taken on the first edge would have replaced it with the snapshot.
      repeat (3)
        @(posedge ring_clk);
      ring_read_back(near_word);
      if (!shifted_frame(near_word, frame, 6))
        fail($sformatf("update on the first ring_clk edge after rst_n: ring_dout read back %h, expected the frame %h shifted by 1 to 6 bits",
                       near_word, frame));
      model_after_rst(rst_release);
      feed_model = 1;
      #500;
      cut_allowed = 0;
      // full rotations, as the default index_holdoff needs
      push_rotation(BINS);
      push_rotation(BINS);
      push_rotation(BINS, '{defect(20, 21, STYLE_PIT), defect(120, 120, STYLE_PIT), defect(200, 202, STYLE_PIT)});
      finish_test(BINS);
    end

    note("a frame from the first ring_clk edge after rst_n loses its first two or three bits");
    begin
      settings_t sent = s;
      settings_t kept;
      bit [RING_BITS-1:0] near_word;
      bit [RING_BITS-1:0] far_word;
      sent.samples_per_bin = 8'd11;
      kept = sent;
      kept.samples_per_bin = 8'd8;
      push_rotation(64);
      wait_slots();
      wait_output_idle();
      @(posedge ring_clk);
      #5;
      feed_model = 0;
      cut_allowed = 1;
      rst_n = 0;
      #1000;
      @(posedge ring_clk);
      #10;
      rst_n = 1;
      rst_release = $realtime;
      model_after_rst(rst_release);
      ring_frame(sent, near_word, far_word);
      ring_pulse_update();
      settings = kept;
      model.request_settings(kept, $realtime);
      samples_per_bin = 8;
      feed_model = 1;
      cut_allowed = 0;
      push_rotation(64);
      push_rotation(64, '{defect(30, 31, STYLE_PIT), defect(50, 50, STYLE_PARTICLE)});
      finish_test(64);
    end

    test_open_run_reset(RESET_CORE, 220);
    finish_test(64);
  endtask

  // adc_rst_n alone in each clk cycle of a sample's crossing: the learned background must survive
  task automatic test_resets_adc();
    settings_t s = short_settings();
    note("adc_rst_n alone in mid-traffic, stepped over the clk cycles of a sample's FIFO crossing");
    noise_amplitude = 0;
    power_up();
    start_core(s, 64);
    push_rotation(64, '{defect(10, 12, STYLE_PIT)});
    for (int i = 0; i < 8; i++) begin
      real length = (i % 2 == 0) ? 200.0 : 200.0 + $urandom_range(0, 3000);
      real phase = i * clk_period + $urandom_range(0, 249) / 100.0;
      bit keep_traffic = i % 4 >= 2;
      push_rotation(64, '{defect(5, 7, STYLE_LIGHT), defect(30, 31, STYLE_PIT)});
      push_index();
      push_bins(0, 45, '{defect(5, 7, STYLE_LIGHT), defect(35, 36, STYLE_PARTICLE)});
      push_mark(20 + i);
      push_bins(45, 19);
      wait_mark(20 + i);
      note($sformatf("adc_rst_n for %0.1f ns, %0.1f ns after an adc_clk edge%s", length, phase,
                     keep_traffic ? ", samples still flowing" : ""));
      pulse_adc_rst(length, phase, keep_traffic);
      push_bins(0, 2);
      push_idle(420);
      push_rotation(64, '{defect(20, 21, STYLE_PIT)});
      push_rotation(64, '{defect(44, 44, STYLE_DARK), defect(50, 52, STYLE_PIT)});
      push_rotation(64);
      wait_slots();
      match_records();
    end

    // Two step edges around an ignored sample give one tag, and two if the sample were taken.
    note("a sample launched on the second adc_clk edge after adc_rst_n is ignored");
    @(posedge adc_clk);
    pulse_adc_rst(205.0, 0.0);
    begin
      slot_t early = '{default: '0};
      early.step_level = 1;
      push_slot(early);
      early.valid = 1;
      early.unseen = 1;
      for (int c = 0; c < CHANNELS; c++)
        early.channel[c] = background(0, c);
      push_slot(early);
      push_idle(2);
    end

    // No rotation runs until the next index, so the core takes this read at
    // once, and a step counted now can only have come with the ignored sample.
    wait_slots();
    read_status("track after a step edge and a sample on the second adc_clk edge after adc_rst_n");
    push_rotation(64, '{defect(20, 21, STYLE_PIT)});
    push_rotation(64);
    wait_slots();
    match_records();

    // Nothing is seen of these samples but their effect on what follows.
    note("samples launched on the first two adc_clk edges after adc_rst_n");
    @(posedge adc_clk);
    pulse_adc_rst(200.0, 2.0);
    begin
      slot_t early = '{default: '0};
      early.valid = 1;
      early.unseen = 1;
      for (int c = 0; c < CHANNELS; c++)
        early.channel[c] = background(1, c) + 900;
      push_slot(early);
      push_slot(early);
      push_idle(2);
    end
    push_rotation(64, '{defect(2, 3, STYLE_PIT), defect(52, 53, STYLE_PIT)});
    push_rotation(64);
    wait_slots();
    read_status("after samples on the first edges after adc_rst_n", 64);

    // The previous list is longer than the prefetch queue, so its fetch is
    // still running when the restart comes. The next index falls in the
    // initialization pass, and a scratch after the pass lies over the part of
    // the old list that was never fetched.
    note("adc_rst_n while the previous list is being fetched");
    begin
      defect_t pits[$];
      for (int k = 0; k < 28; k++)
        pits.push_back(defect(2 + 3 * k, 2 + 3 * k, STYLE_PIT));
      push_rotation(96, pits);
      push_index();
      push_bins(0, 3);
      push_mark(60);
      push_bins(3, 93, '{defect(40, 41, STYLE_PIT)});
      wait_mark(60);
      pulse_adc_rst(200.0, 1.3);
      push_rotation(96, '{defect(66, 88, STYLE_LIGHT)});
      push_rotation(96, '{defect(70, 72, STYLE_PIT)});
      push_rotation(96);
    end

    test_open_run_reset(RESET_ADC, 221);
    test_open_run_reset(RESET_ADC, 222, 1);
    test_reset_after_takeover(224);
    finish_test(64);
  endtask

  int snapshot_resets [5] = '{0, 1, 2, 3, 60};

  // Load the snapshot of the last take with an update, as read_snapshot does,
  // and return 20 ns after the update edge with its first bit on ring_dout.
  task automatic start_snapshot(output status_t want, output status_t want_before);
    bit [RING_BITS-1:0] near_word;
    bit [RING_BITS-1:0] far_word;
    want = model.snapshot;
    want_before = want;
    want_before.track = model.snapshot_track_before;
    ring_frame(settings, near_word, far_word);
    ring_pulse_update();
    want.update_ignored = update_ignored_live;
    want_before.update_ignored = update_ignored_live;
    update_ignored_live = 0;
    model.request_settings(settings, $realtime);
  endtask

  // seen is want with bit p repeated e more times, for some p and e in range
  function automatic bit held_copy(bit seen[$], bit want[$], int p_low, int p_high, int e_low, int e_high);
    for (int p = p_low; p <= p_high; p++)
      for (int e = e_low; e <= e_high; e++) begin
        bit match = 1;
        for (int i = 0; i < seen.size() && match; i++) begin
          int source = (i <= p) ? i : (i <= p + e) ? p : i - e;
          if (source >= want.size() || seen[i] !== want[source])
            match = 0;
        end
        if (match)
          return 1;
      end
    return 0;
  endfunction

  // ring_rst_n alone in each cycle of the update handshake, and rst_n likewise
  task automatic test_resets_ring();
    settings_t s = short_settings();
    bit [RING_BITS-1:0] near_word;
    bit [RING_BITS-1:0] far_word;
    note("ring_rst_n alone with an update pending, in each ring_clk cycle of the handshake");
    noise_amplitude = 4;
    power_up();
    start_core(s, 64);
    for (int k = 0; k < 8; k++) begin
      settings_t next = s;
      next.pit_area = 4 + k;
      push_rotation(64, '{defect(10 + k, 11 + k, STYLE_PIT)});
      push_mark(30 + k);
      push_bins(0, 40);
      wait_mark(30 + k);
      ring_load(next);
      #(k * RING_PERIOD + $urandom_range(0, 99));
      ring_rst_n = 0;
      #1000;
      ring_rst_n = 1;
      wait_slots();
      push_rotation(64, '{defect(30, 33, STYLE_PIT)});
      read_status($sformatf("ring reset %0d cycles after an update", k), 64);
    end

    note("an update on the first ring_clk edge after ring_rst_n is ignored");
    push_rotation(64);
    wait_slots();
    @(posedge ring_clk);
    #5;
    ring_rst_n = 0;
    #1000;
    @(posedge ring_clk);
    #10;
    ring_rst_n = 1;
    ring_update = 1;
    @(posedge ring_clk);
    #20;
    ring_update = 0;

    // Had the update on the first edge been taken, it would still wait for an
    // index, and the next one would be ignored.
    ring_load_taken(settings, "update after one on the first ring_clk edge after ring_rst_n");
    push_rotation(64, '{defect(12, 13, STYLE_PIT)});
    read_status("update on the first edge after ring_rst_n", 64);

    note("a frame from the first ring_clk edge after ring_rst_n loses its first two or three bits");
    begin
      settings_t sent = s;
      settings_t kept;
      bit [RING_BITS-1:0] frame;
      sent.samples_per_bin = 8'd11;
      kept = sent;
      kept.samples_per_bin = 8'd8;
      push_rotation(64);
      wait_slots();
      @(posedge ring_clk);
      #5;
      ring_rst_n = 0;
      #1000;
      @(posedge ring_clk);
      #10;
      ring_rst_n = 1;
      ring_frame(sent, near_word, far_word);
      frame = {{(RING_BITS - SETTINGS_BITS){1'b0}}, sent};
      ring_read_back(near_word);
      if (near_word != (frame & ~256'h3) && near_word != (frame & ~256'h7))
        fail($sformatf("frame from the first ring_clk edge after ring_rst_n: ring_dout read back %h, expected %h without its first two or three bits",
                       near_word, frame));
      ring_pulse_update();
      settings = kept;
      update_ignored_live = 0;
      model.request_settings(kept, $realtime);
      push_rotation(64, '{defect(40, 41, STYLE_PIT)});
      push_rotation(64, '{defect(41, 42, STYLE_DARK)});
      read_status("frame from the first edge after ring_rst_n", 64);
    end

    // The odd count puts a one in the frame's first bit, so that a shift lost at
    // the fourth edge changes the setting.
    note("a frame from the fourth ring_clk edge after ring_rst_n is taken whole");
    begin
      settings_t sent = s;
      sent.samples_per_bin = 8'd11;
      push_rotation(64);
      wait_slots();
      @(posedge ring_clk);
      #5;
      ring_rst_n = 0;
      #1000;
      @(posedge ring_clk);
      #10;
      ring_rst_n = 1;
      repeat (3)
        @(posedge ring_clk);
      #20;
      ring_frame(sent, near_word, far_word);
      ring_read_back(near_word);
      if (near_word != {{(RING_BITS - SETTINGS_BITS){1'b0}}, sent})
        fail($sformatf("frame from the fourth ring_clk edge after ring_rst_n: ring_dout read back %h, expected the whole frame %h",
                       near_word, {{(RING_BITS - SETTINGS_BITS){1'b0}}, sent}));
      ring_pulse_update();
      update_ignored_live = 0;
      settings = sent;
      model.request_settings(sent, $realtime);
      samples_per_bin = 11;
      push_rotation(64, '{defect(40, 41, STYLE_PIT)});
      push_rotation(64, '{defect(41, 42, STYLE_DARK)});
      read_status("frame from the fourth edge after ring_rst_n", 64);
    end

    // Were the half frame or the update inside the reset taken, its high floor
    // would hide the pits that follow.
    note("ring_rst_n in the middle of a frame, with an update inside the reset");
    begin
      settings_t junk = s;
      settings_t next = s;
      bit bits_in[$];
      bit bits_out[$];
      junk.floor = 400;
      next.pit_area = 9;
      // let the update of the last status read be taken first
      push_rotation(64);
      wait_slots();
      frame_bits({{(RING_BITS - SETTINGS_BITS){1'b0}}, junk}, bits_in);
      bits_in = bits_in[0:119];
      ring_shift(bits_in, bits_out);
      ring_rst_n = 0;
      bits_in = '{1, 0, 1, 1, 0};
      ring_shift(bits_in, bits_out);
      ring_update = 1;
      @(posedge ring_clk);
      #20;
      ring_update = 0;
      #600;
      ring_rst_n = 1;
      ring_load_taken(next, "update after a ring_rst_n with an update inside it");
      samples_per_bin = 8;
      push_rotation(64, '{defect(10, 11, STYLE_PIT), defect(30, 32, STYLE_PIT)});
      push_rotation(64, '{defect(31, 32, STYLE_PIT)});
      read_status("frame cut by ring_rst_n", 64);
      ring_load(s);
    end

    // The update loads the snapshot, which shifts out on every edge after it.
    note("ring_rst_n in each ring_clk cycle of a snapshot's shift out");
    foreach (snapshot_resets[r]) begin
      bit seen[$];
      status_t want;
      status_t want_before;
      int k = snapshot_resets[r];
      int takes_before;
      push_rotation(64, '{defect(20, 21, STYLE_PIT)});
      push_rotation(64);
      wait_slots();
      takes_before = model.takes;
      start_snapshot(want, want_before);
      for (int j = 0; j <= k; j++) begin
        if (j > 0)
          @(posedge ring_clk);
        #(j > 0 ? 90 : 70);
        seen.push_back(ring_dout);
      end
      #13;
      ring_rst_n = 0;
      #1000;
      ring_rst_n = 1;
      repeat (160) begin
        @(posedge ring_clk);
        #90;
        seen.push_back(ring_dout);
      end
      // the bits read before the reset lie below the track field
      for (int j = 0; j <= k; j++)
        if (seen[j] !== want[j])
          fail($sformatf("snapshot bit %0d read %b before ring_rst_n, expected %b", j, seen[j], want[j]));
      for (int j = k + 1; j < seen.size(); j++)
        if (seen[j] !== 1'b0) begin
          fail($sformatf("ring_dout %b at edge %0d after a ring_rst_n %0d edges into the snapshot", seen[j], j, k));
          break;
        end
      // the update survives the reset and is taken at the next index
      push_rotation(64, '{defect(30, 31, STYLE_PIT)});
      wait_taken(takes_before);
      read_status($sformatf("ring_rst_n %0d ring_clk edges into a snapshot", k), 64);
    end

    // rst_n keeps the shift register and freezes it, so the snapshot comes
    // out whole with one bit held while the core is in reset.
    note("rst_n in each ring_clk cycle of a snapshot's shift out");
    for (int k = 0; k < 3; k++) begin
      bit seen[$];
      bit want_bits[$];
      bit before_bits[$];
      status_t want;
      status_t want_before;
      push_rotation(64, '{defect(20, 21, STYLE_PIT)});
      push_rotation(64);
      wait_slots();
      start_snapshot(want, want_before);
      for (int i = 0; i < RING_BITS; i++) begin
        want_bits.push_back(i < STATUS_BITS ? want[i] : 1'b0);
        before_bits.push_back(i < STATUS_BITS ? want_before[i] : 1'b0);
      end
      #70;
      seen.push_back(ring_dout);
      fork
        repeat (150) begin
          @(posedge ring_clk);
          #90;
          seen.push_back(ring_dout);
        end
        begin
          #(k * RING_PERIOD + 33.0);
          pulse_rst(1000.0);
        end
      join
      // the take may count its index's step or not, as in check_status
      if (!held_copy(seen, want_bits, k, k + 3, 8, 16) && !held_copy(seen, before_bits, k, k + 3, 8, 16)) begin
        string text;
        foreach (seen[i])
          text = {text, seen[i] ? "1" : "0"};
        text = {text, " against "};
        for (int i = 0; i < seen.size(); i++)
          text = {text, want_bits[i] ? "1" : "0"};
        fail($sformatf("snapshot read through an rst_n %0d edges after its update is not the snapshot with one bit held: %s", k, text));
      end
      model_after_rst(rst_release);
      cut_allowed = 0;
      start_core(s, 64, 1, 64);
      push_rotation(64, '{defect(20, 21, STYLE_PIT)});
      read_status($sformatf("rst_n %0d ring_clk edges into a snapshot", k), 64);
    end

    note("rst_n in each clk cycle after an update edge and in each ring_clk cycle of the acknowledge");
    for (int k = 0; k < 11; k++) begin
      real delay = (k < 7) ? k * clk_period + 1.1 : (k - 6) * RING_PERIOD + 13.0;
      push_rotation(64, '{defect(10, 11, STYLE_PIT)});
      push_rotation(64);
      wait_slots();
      ring_load(s);
      #(delay);
      slots.delete();
      pending_index_tag = 0;
      pending_step_tag = 0;
      pulse_rst(1000.0);
      model_after_rst(rst_release);
      #500;
      cut_allowed = 0;
      start_core(s, 64);
      push_rotation(64, '{defect(20, 21, STYLE_PIT)});
      read_status($sformatf("rst_n %0.1f ns after an update", delay), 64);
    end
    finish_test(64);
  endtask

  // all resets together from a random start state, at their minimum lengths
  task automatic test_resets_all();
    settings_t s = short_settings();
    note("all resets together at their minimum lengths");
    noise_amplitude = 4;
    power_up(1000.0);
    start_core(s, 64);
    push_rotation(64, '{defect(10, 12, STYLE_PIT), defect(40, 40, STYLE_PARTICLE)});
    push_rotation(64, '{defect(11, 12, STYLE_PIT)});
    push_rotation(64);
    wait_slots();
    match_records();
    for (int i = 0; i < 4; i++) begin
      note($sformatf("resets together in mid-traffic, round %0d%s", i + 1, (i == 3) ? ", asserted at once" : ""));
      push_rotation(64, '{defect(20, 22, STYLE_PIT)});
      push_mark(40 + i);
      push_bins(0, 30, '{defect(5, 6, STYLE_DARK)});
      wait_mark(40 + i);
      #($urandom_range(0, 9999) / 100.0);
      slots.delete();
      pending_index_tag = 0;
      pending_step_tag = 0;
      fork
        pulse_rst(1000.0);
        begin
          #((i == 3) ? 0 : $urandom_range(0, 500));
          adc_rst_n = 0;
          #200;
          adc_rst_n = 1;
        end
        begin
          #((i == 3) ? 0 : $urandom_range(0, 100));
          ring_rst_n = 0;
          #1000;
          ring_rst_n = 1;
        end
      join
      model_after_rst(rst_release);
      #300;
      cut_allowed = 0;
      start_core(s, 64);
      push_rotation(64, '{defect(30, 31, STYLE_PIT), defect(50, 50, STYLE_PARTICLE)});
      push_rotation(64, '{defect(31, 31, STYLE_PIT)});
      push_rotation(64);
      wait_slots();
      match_records();
    end
    finish_test(64);
    test_open_run_reset(RESET_ALL, 223);
    finish_test(64);
    test_capture_mode();
    test_shift_mode();
  endtask

  // In capture mode every domain runs on clk, so steps reach the track with adc_clk idle.
  task automatic test_capture_mode();
    int steps = 5;
    bit [RING_BITS-1:0] frame = {{(RING_BITS - SETTINGS_BITS){1'b0}}, RESET_SETTINGS};
    status_t seen;
    note("capture mode: samples and ring on clk, adc_clk and ring_clk ignored");
    wait_output_idle();
    output_checks = 0;
    adc_on_clk = 1;
    clk_half = 20.0;
    @(negedge clk);
    test_mode = 1;
    rst_n = 0;
    adc_rst_n = 0;
    ring_rst_n = 0;
    feed_model = 0;
    adc_frame = 0;
    enc_index = 0;
    enc_step = 0;
    ring_update = 0;
    repeat (8)
      @(negedge clk);
    rst_n = 1;
    adc_rst_n = 1;
    ring_rst_n = 1;
    repeat (8)
      @(negedge clk);

    // send samples on both clk edges, with a step edge every eight samples
    for (int i = 0; i < 8 * steps + 24; i++) begin
      @(posedge clk);
      #2;
      adc_frame = 1;
      adc_data = {12'(background(0, 1)), 12'(background(0, 0))};
      enc_step = (i < 8 * steps) && (i % 8 < 4);
      @(negedge clk);
      #2;
      adc_data = {12'(background(0, 3)), 12'(background(0, 2))};
    end
    @(posedge clk);
    #2;
    adc_frame = 0;

    // Two updates on clk: the first is taken at once, the second loads its snapshot.
    // The frame between them takes far longer than the handshake.
    for (int update = 0; update < 2; update++) begin
      for (int i = 0; i < RING_BITS; i++) begin
        ring_din = frame[i];
        @(posedge clk);
        #2;
      end
      ring_update = 1;
      @(posedge clk);
      #2;
      ring_update = 0;
    end
    for (int i = 0; i < STATUS_BITS; i++) begin
      seen[i] = ring_dout;
      @(posedge clk);
      #2;
    end
    note($sformatf("capture mode status: track %0d, learning %0d", seen.track, seen.learning));
    if (seen.track != steps)
      fail($sformatf("capture mode: track %0d, expected %0d", seen.track, steps));
    if (seen.learning !== 1'b1)
      fail("capture mode: learning is not set after rst_n");

    // In test mode ring_rst_n clears the ring at the next clk edge, past its synchronizer
    ring_din = 1;
    repeat (RING_BITS) begin
      @(posedge clk);
      #2;
    end
    if (ring_dout !== 1'b1)
      fail("capture mode: ring_dout is not 1 after a frame of ones");
    ring_rst_n = 0;
    @(posedge clk);
    #2;
    ring_rst_n = 1;
    ring_din = 0;
    repeat (4) begin
      if (ring_dout !== 1'b0)
        fail("capture mode: ring_rst_n did not clear the ring at the next clk edge");
      @(posedge clk);
      #2;
    end

    test_mode = 0;
    clk_half = clk_period / 2.0;
    adc_on_clk = 0;
  endtask

  // Shift mode opens every clock gate through scan_en while the scan inputs
  // toggle at random. The resets are held, as in a scan load, so only the
  // registers without a reset take data. Every reset must then bring the chip
  // back to work.
  task automatic test_shift_mode();
    settings_t s = short_settings();
    note("shift mode: scan_en high with clk at 25 MHz and the resets held, then traffic");
    output_checks = 0;
    adc_on_clk = 1;
    clk_half = 20.0;
    @(negedge clk);
    test_mode = 1;
    rst_n = 0;
    adc_rst_n = 0;
    ring_rst_n = 0;
    feed_model = 0;
    repeat (4)
      @(negedge clk);
    scan_en = 1;
    repeat (600) begin
      @(posedge clk);
      #2;
      adc_data = 24'($urandom);
      adc_frame = 1'($urandom);
      enc_index = 1'($urandom);
      enc_step = 1'($urandom);
      ring_din = 1'($urandom);
    end
    @(negedge clk);
    scan_en = 0;
    @(negedge clk);
    test_mode = 0;
    adc_data = '0;
    adc_frame = 0;
    enc_index = 0;
    enc_step = 0;
    ring_din = 0;
    clk_half = clk_period / 2.0;
    adc_on_clk = 0;
    power_up(1000.0);
    start_core(s, 64, 1, 64);
    push_rotation(64, '{defect(10, 12, STYLE_PIT), defect(40, 40, STYLE_PARTICLE)});
    push_rotation(64, '{defect(11, 12, STYLE_PIT)});
    finish_test(64);
  endtask

  // Samples dropped in rotation 1, where each bin's background is taken from its first sample.
  // The rotation is learned again, so no bin starts from the sample of another position. The
  // rotation after it is blank, because it is the second learning rotation 1 of the chip.
  task automatic test_learning_drop();
    settings_t s = short_settings();
    int takes_before;
    note("samples dropped in rotation 1, which is then learned again");
    begin_phase("learning_drop");
    s.gap = 0;
    noise_amplitude = 0;
    background_slope = 1;
    power_up();
    takes_before = model.takes;
    ring_load(s);
    wait_taken(takes_before);
    samples_per_bin = 8;
    feed_model = 1;
    push_index();
    push_bins(0, 16);
    push_mark(81);
    push_bins(16, 48);
    push_rotation(64);
    push_rotation(64, '{defect(10, 12, STYLE_PIT), defect(30, 40, STYLE_LIGHT)});
    push_rotation(64, '{defect(30, 41, STYLE_LIGHT)});
    wait_mark(81);
    clk_half = 30.0;
    #3000;
    clk_half = clk_period / 2.0;
    wait_slots();
    any_dropped_samples = 1;
    read_status("after samples dropped in rotation 1", 64);
    wait_output_idle();
    expect_all_matched();
    any_dropped_samples = 0;
    expected_dropped_samples = last_dropped_samples;
    finish_test(64);
    begin_phase("learning_drop_end");
  endtask

  // ------------------------------------------------------------------
  // Short rotations in a row

  localparam int SHORT_PITS_EVEN = 0;
  localparam int SHORT_PITS_ODD = 1;
  localparam int SHORT_BLANK = 2;

  typedef struct {
    int kind;
    int samples;
    int count;
  } short_step_t;

  int short_holdoff;
  short_step_t short_steps[$];

  // the segment queue fills on purpose while short rotations overload the merge
  bit queue_may_fill;

  // Read a short rotation case: index_holdoff, rotations of pits that make long passes, and
  // runs of blank rotations of a number of samples. Any other line fails the run.
  function automatic bit read_short_case(string path);
    int fd;
    int number = 0;
    int failures = 0;
    string line;
    string words[$];
    short_holdoff = -1;
    short_steps.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("short rotation case %s cannot be read", path));
      return 0;
    end
    while ($fgets(line, fd) > 0) begin
      bit parsed = 0;
      short_step_t step;
      number++;
      split_words(line, words);
      if (words.size() == 0)
        continue;
      if (words[0].getc(0) == "#") begin
        note($sformatf("%s: %s", path, line_text(line)));
        continue;
      end
      if (words[0] == "index_holdoff" && words.size() == 2 && short_holdoff < 0) begin
        int value;
        parsed = case_number(words[1], value);
        if (parsed)
          short_holdoff = value;
      end else if (words[0] == "pits" && words.size() == 2 && short_holdoff >= 0) begin
        parsed = words[1] == "even" || words[1] == "odd";
        step.kind = (words[1] == "even") ? SHORT_PITS_EVEN : SHORT_PITS_ODD;
        step.samples = BINS * 8;
        step.count = 1;
        if (parsed)
          short_steps.push_back(step);
      end else if (words[0] == "blank" && words.size() == 3 && short_holdoff >= 0) begin
        int samples;
        int count;
        parsed = case_number(words[1], samples);
        if (parsed)
          parsed = case_number(words[2], count);
        if (parsed)
          parsed = samples > 0 && count > 0;
        step.kind = SHORT_BLANK;
        step.samples = samples;
        step.count = count;
        if (parsed)
          short_steps.push_back(step);
      end
      if (!parsed) begin
        fail($sformatf("short rotation case %s, line %0d does not parse: %s", path, number, line_text(line)));
        failures++;
      end
    end
    $fclose(fd);
    if (failures > 0)
      return 0;
    if (short_holdoff < 0 || short_steps.size() == 0) begin
      fail($sformatf("short rotation case %s has no index_holdoff or no rotation", path));
      return 0;
    end
    return 1;
  endfunction

  // one blank rotation of a number of samples
  function automatic void push_short(int samples);
    push_index();
    push_bins(0, samples / samples_per_bin);
    push_positions(samples / samples_per_bin, samples % samples_per_bin);
  endfunction

  function automatic void push_short_steps(int repeat_last = 0);
    defect_t even[$];
    defect_t odd[$];
    alternate_pits(even, odd);
    foreach (short_steps[i])
      case (short_steps[i].kind)
        SHORT_PITS_EVEN: push_rotation(BINS, even);
        SHORT_PITS_ODD: push_rotation(BINS, odd);
        default:
          for (int k = 0; k < short_steps[i].count; k++)
            push_short(short_steps[i].samples);
      endcase
  endfunction

  // A core with a noise-free background that differs from bin to bin, so that every sample of
  // a bin equals its learned mean and a sample taken for its neighbour stands out.
  task automatic start_short_core(int holdoff);
    settings_t quick = short_settings();
    quick.gap = 0;
    quick.index_holdoff = 16'(holdoff);
    noise_amplitude = 0;
    background_slope = 1;
    power_up();
    start_core(quick, 64, 1, 64);
    push_rotation(64);
  endtask

  // Defects before and after the short rotations: those before have closed when the short
  // rotations begin, those after must come out whole. Returns the errors that the records and
  // the status gave.
  task automatic short_round(string where, output int dropped, output int record_errors);
    int errors_before;
    push_rotation(64, '{defect(4, 5, STYLE_PIT), defect(20, 26, STYLE_LIGHT), defect(40, 40, STYLE_PIT)});
    push_rotation(64);
    push_rotation(64);
    push_short_steps();
    for (int k = 0; k < 3; k++)
      push_rotation(64);
    push_rotation(64, '{defect(8, 9, STYLE_PIT), defect(30, 33, STYLE_LIGHT)});
    push_rotation(64, '{defect(30, 34, STYLE_LIGHT)});
    wait_slots();
    errors_before = errors;
    latency_checks = 0;
    dropped_read_only = 1;
    read_status(where, 64);
    dropped = last_dropped_samples;
    dropped_read_only = 0;
    expected_dropped_samples = dropped;
    wait_output_idle();
    expect_all_matched();
    latency_checks = 1;
    record_errors = errors - errors_before;
  endtask

  // Replay a case of short rotations from tests/cases. Samples are dropped while the merge
  // catches up, and every record must still be the model's.
  task automatic replay_short_case(string path);
    int dropped;
    int record_errors;
    if (!read_short_case(path))
      return;
    note($sformatf("short rotation case %s at index_holdoff %0d", path, short_holdoff));
    begin_phase("short_rotation_case");
    start_short_core(short_holdoff);
    queue_may_fill = 1;
    short_round(path, dropped, record_errors);
    queue_may_fill = 0;
    if (dropped == 0)
      fail($sformatf("short rotation case %s dropped no sample", path));
    $display("FIGURE short_case_dropped_samples %0d", dropped);
    begin_phase("short_rotation_case_end");
  endtask

  task automatic test_short_cases();
    string path;
    if ($value$plusargs("short_case=%s", path)) begin
      replay_short_case(path);
      return;
    end
    replay_short_case("tests/cases/short_rotations.txt");
    replay_short_case("tests/cases/short_rotations_h0.txt");
  endtask

  // Search: runs of 1 to +max_rotations blank rotations of +samples samples at +holdoff, with
  // +long_pass putting 256 even and 255 odd pits before each run, each run from a fresh core.
  // Prints the first run length that dropped a sample and the first that gave a wrong record.
  task automatic test_short_search();
    int holdoff = 16;
    int samples = 16;
    int most = 24;
    int first_drop = 0;
    int first_wrong = 0;
    bit long_pass = $test$plusargs("long_pass");
    short_step_t step;
    void'($value$plusargs("holdoff=%d", holdoff));
    void'($value$plusargs("samples=%d", samples));
    void'($value$plusargs("max_rotations=%d", most));
    for (int count = 1; count <= most; count++) begin
      int dropped;
      int record_errors;
      short_holdoff = holdoff;
      short_steps.delete();
      if (long_pass) begin
        step.kind = SHORT_PITS_EVEN;
        short_steps.push_back(step);
        step.kind = SHORT_PITS_ODD;
        short_steps.push_back(step);
      end
      step.kind = SHORT_BLANK;
      step.samples = samples;
      step.count = count;
      short_steps.push_back(step);
      start_short_core(holdoff);
      queue_may_fill = 1;
      short_round($sformatf("%0d rotations of %0d samples", count, samples), dropped, record_errors);
      queue_may_fill = 0;
      $display("SEARCH holdoff %0d samples %0d long_pass %0d rotations %0d: dropped %0d, record errors %0d",
               holdoff, samples, long_pass, count, dropped, record_errors);
      if (dropped > 0 && first_drop == 0)
        first_drop = count;
      if (record_errors > 0 && first_wrong == 0)
        first_wrong = count;
      if (first_wrong > 0)
        break;
    end
    $display("SEARCH RESULT holdoff %0d samples %0d long_pass %0d: first drop after %0d rotations, first wrong record after %0d (0: none up to %0d)",
             holdoff, samples, long_pass, first_drop, first_wrong, most);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "wrap": test_wrap();
      "merge": begin
        test_merge();
        test_merge_rate();
        test_merge_open_run();
        test_resolve_behind_union();
        test_running_label_rounds();
        test_child_label_at_fetch();
        finish_test(64);
      end
      "merge_open_run": begin
        noise_amplitude = 4;
        power_up();
        start_core(short_settings(), 64);
        test_merge_open_run();
      end
      "merge_rate": test_merge_rate();
      "labels": begin
        test_labels();
        test_label_chains();
        test_label_pool();
        test_label_worst();
        test_label_clear();
      end
      "label_chains": test_label_chains();
      "staircase": test_staircase();
      "label_pool": test_label_pool();
      "label_worst": test_label_worst();
      "label_clear": test_label_clear();
      "short_cases": begin
        test_short_cases();
        finish_test(64);
      end
      "short_search": test_short_search();
      "background": begin
        test_background();
        test_restart_rotation1();
        test_short_rotation1();
      end
      "restart_rotation1": test_restart_rotation1();
      "restart_rotation1_late": test_restart_rotation1_late();
      "restart_rotation1_twice": test_restart_rotation1_twice();
      "short_rotation1": test_short_rotation1();
      "short_rotation1_blank": test_short_rotation1_blank();
      "output": test_output();
      "ring": test_ring();
      "overflow": begin
        test_overflow();
        test_staircase();
        test_short_cases();
        test_learning_drop();
      end
      "resets_core": test_resets_core();
      "resets_adc": test_resets_adc();
      "resets_ring": test_resets_ring();
      "resets_all": test_resets_all();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ------------------------------------------------------------------
  // Run control

  real watchdog_us;

  // Drive the resets low at time zero, so that the reset flops see an edge before the first clock
  initial begin
    rst_n = 0;
    adc_rst_n = 0;
    ring_rst_n = 0;
  end

  initial begin
    $timeformat(-9, 2, " ns", 14);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    model = new();
    watchdog_us = 8000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    note($sformatf("start, clk period %0.3f ns, seed %0d", clk_period, seed));
    run_test(test_name);

    // let a probe of the run report first
    -> run_ending;
    #1;
    note($sformatf("%0d records matched (other %0d, pit %0d, particle %0d, scratch %0d), %0d samples sent",
                   matched, class_count[CLASS_OTHER], class_count[CLASS_PIT], class_count[CLASS_PARTICLE],
                   class_count[CLASS_SCRATCH], samples_sent));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // end a run that hangs
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
