// Known outputs after reset

`timescale 1ns / 1ps

module x_after_reset_tb;

  localparam real WATCH_NS = 3000.0;

  // Minimum reset lengths of the specification, unless a plusarg sets another
  real core_reset_ns = 1000.0;
  real adc_reset_ns = 200.0;
  real ring_reset_ns = 1000.0;

  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic adc_rst_n;
  logic ring_rst_n;
  wire [15:0] out_data;
  wire out_clk;
  wire out_valid;
  wire ring_dout;

  sandfish dut (
    .clk         (clk),
    .adc_clk     (adc_clk),
    .adc_data    (24'd0),
    .adc_frame   (1'b0),
    .enc_index   (1'b0),
    .enc_step    (1'b0),
    .rst_n       (rst_n),
    .adc_rst_n   (adc_rst_n),
    .ring_rst_n  (ring_rst_n),
    .out_data    (out_data),
    .out_clk     (out_clk),
    .out_valid   (out_valid),
    .out_stop    (1'b0),
    .ring_clk    (ring_clk),
    .ring_din    (1'b0),
    .ring_dout   (ring_dout),
    .ring_update (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0)
  );

  // Functional clocks
  always #4.255 clk = ~clk;
  always #10 adc_clk = ~adc_clk;
  always #50 ring_clk = ~ring_clk;

  // Release each reset after its length
  // A length of zero leaves that reset unasserted, which shows that the check finds unknown outputs.
  initial begin
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("adc_reset_ns=%f", adc_reset_ns));
    void'($value$plusargs("ring_reset_ns=%f", ring_reset_ns));
    rst_n = (core_reset_ns == 0.0);
    adc_rst_n = (adc_reset_ns == 0.0);
    ring_rst_n = (ring_reset_ns == 0.0);
    $display("x: resets asserted, core %0.0f ns, adc %0.0f ns, ring %0.0f ns", core_reset_ns, adc_reset_ns, ring_reset_ns);
    fork
      #(core_reset_ns) rst_n = 1'b1;
      #(adc_reset_ns) adc_rst_n = 1'b1;
      #(ring_reset_ns) ring_rst_n = 1'b1;
    join
    $display("x: every reset released at %0.0f ns", $realtime);
  end

  // Check the outputs on every core clock edge once the resets are released
  initial begin
    int checks;
    int unknown;
    checks = 0;
    unknown = 0;
    #1;
    wait (rst_n && adc_rst_n && ring_rst_n);
    while ($realtime < core_reset_ns + WATCH_NS) begin
      @(posedge clk);
      #1;
      checks++;
      if ($isunknown({out_valid, out_clk, ring_dout, out_data})) begin
        if (unknown < 5)
          $display("x: at %0.1f ns out_valid %b, out_clk %b, ring_dout %b, out_data %h",
                   $realtime, out_valid, out_clk, ring_dout, out_data);
        unknown++;
      end
    end
    if (unknown == 0) begin
      $display("x: PASS out_valid, out_clk, ring_dout and out_data known at %0d core clock edges after reset", checks);
      $display("1 passed, 0 failed");
    end else begin
      $display("x: FAIL an output was unknown at %0d of %0d core clock edges after reset", unknown, checks);
      $display("0 passed, 1 failed");
      $error("x: unknown outputs after reset");
    end
    $finish;
  end

endmodule
