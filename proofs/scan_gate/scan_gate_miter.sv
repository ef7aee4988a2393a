// Sample FIFO against a copy with one clock gate's test pin held low

module scan_gate_miter
  import sandfish_pkg::*;
(
  input logic    write_clk,
  input logic    write_rst_n,
  input logic    write_active,
  input logic    write_valid,
  input sample_t write_sample,
  input logic    read_clk,
  input logic    read_rst_n,
  input logic    restart,
  input logic    scan_en,
  input logic    read_ready
);

  logic    plain_full;
  logic    plain_valid;
  sample_t plain_sample;
  logic    held_full;
  logic    held_valid;
  sample_t held_sample;

  sample_fifo u_plain (
    .write_clk    (write_clk),
    .write_rst_n  (write_rst_n),
    .write_active (write_active),
    .write_valid  (write_valid),
    .write_sample (write_sample),
    .write_full   (plain_full),
    .read_clk     (read_clk),
    .read_rst_n   (read_rst_n),
    .restart      (restart),
    .scan_en      (scan_en),
    .read_valid   (plain_valid),
    .read_ready   (read_ready),
    .read_sample  (plain_sample)
  );

  // Mutant: SCE of entry 6's gate cell stuck at 0
  defparam u_held.g_entry[6].u_clock_gate.u_cell.SCE_STUCK_LOW = 1'b1;

  sample_fifo u_held (
    .write_clk    (write_clk),
    .write_rst_n  (write_rst_n),
    .write_active (write_active),
    .write_valid  (write_valid),
    .write_sample (write_sample),
    .write_full   (held_full),
    .read_clk     (read_clk),
    .read_rst_n   (read_rst_n),
    .restart      (restart),
    .scan_en      (scan_en),
    .read_valid   (held_valid),
    .read_ready   (read_ready),
    .read_sample  (held_sample)
  );

  // Operating range: scan_en is 0 in func and capture
`ifndef SHIFT_MODE
  always_comb assume (!scan_en);
`endif

  // Outputs, and every register and latch of the two copies as the invariant
  always_comb begin
    assert (plain_full == held_full);
    assert (plain_valid == held_valid);
    assert (plain_sample == held_sample);
`ifndef NO_INVARIANT
    assert (u_plain.write_pointer == u_held.write_pointer);
    assert (u_plain.read_pointer == u_held.read_pointer);
    assert (u_plain.u_output_clock_gate.u_cell.enable == u_held.u_output_clock_gate.u_cell.enable);
    assert (u_plain.u_write_pointer_sync.source_gray == u_held.u_write_pointer_sync.source_gray);
    assert (u_plain.u_write_pointer_sync.u_sync.first == u_held.u_write_pointer_sync.u_sync.first);
    assert (u_plain.u_write_pointer_sync.synced_gray == u_held.u_write_pointer_sync.synced_gray);
    assert (u_plain.u_write_pointer_sync.held_gray == u_held.u_write_pointer_sync.held_gray);
    assert (u_plain.u_read_pointer_sync.source_gray == u_held.u_read_pointer_sync.source_gray);
    assert (u_plain.u_read_pointer_sync.u_sync.first == u_held.u_read_pointer_sync.u_sync.first);
    assert (u_plain.u_read_pointer_sync.synced_gray == u_held.u_read_pointer_sync.synced_gray);
    assert (u_plain.u_read_pointer_sync.held_gray == u_held.u_read_pointer_sync.held_gray);
`endif
  end

`ifndef NO_INVARIANT
  for (genvar entry = 0; entry < 16; entry++) begin : g_same
    always_comb begin
      assert (u_plain.g_entry[entry].data == u_held.g_entry[entry].data);
      assert (u_plain.g_entry[entry].u_clock_gate.u_cell.enable == u_held.g_entry[entry].u_clock_gate.u_cell.enable);
    end
  end
`endif

endmodule
