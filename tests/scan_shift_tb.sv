// Scan shift through every chain

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 64;

  logic clk = 1'b0;
  logic [23:0] adc_data = '0;
  wire [15:0] out_data;
  wire out_clk;
  wire out_valid;
  wire ring_dout;

  sandfish dut (
    .clk         (clk),
    .adc_clk     (1'b0),
    .adc_data    (adc_data),
    .adc_frame   (1'b0),
    .enc_index   (1'b0),
    .enc_step    (1'b0),
    .rst_n       (1'b1),
    .adc_rst_n   (1'b1),
    .ring_rst_n  (1'b1),
    .out_data    (out_data),
    .out_clk     (out_clk),
    .out_valid   (out_valid),
    .out_stop    (1'b0),
    .ring_clk    (1'b0),
    .ring_din    (1'b0),
    .ring_dout   (ring_dout),
    .ring_update (1'b0),
    .test_mode   (1'b1),
    .scan_en     (1'b1)
  );

  // Tester clock at 25 MHz
  always #20 clk = ~clk;

  int length [CHAINS];
  bit pattern [CHAINS][$];
  logic sampled [CHAINS][$];

  // Read the chain lengths from the chain file
  task automatic read_chains(input string path);
    int file;
    int chain;
    int position;
    int fields;
    int count [CHAINS];
    int last [CHAINS];
    string line;
    string name;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan: cannot open chain file %s", path);
    foreach (count[index]) begin
      count[index] = 0;
      last[index] = -1;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      fields = $sscanf(line, "%d %d %s", chain, position, name);
      if (fields != 3 || chain < 0 || chain >= CHAINS)
        $fatal(1, "scan: cannot read chain file line: %s", line);
      if (position != last[chain] + 1)
        $fatal(1, "scan: chain %0d jumps from position %0d to %0d", chain, last[chain], position);
      last[chain] = position;
      count[chain]++;
    end
    $fclose(file);
    foreach (count[index]) begin
      if (count[index] == 0)
        $fatal(1, "scan: chain %0d is empty in %s", index, path);
      length[index] = count[index];
      $display("scan: chain %0d has %0d flops", index, length[index]);
    end
  endtask

  initial begin
    string path;
    int seed;
    int cycles;
    int longest;
    int passed;
    int failed;
    int errors;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan: no +chains=FILE given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    read_chains(path);
    longest = 0;
    foreach (length[index])
      longest = (length[index] > longest) ? length[index] : longest;
    cycles = longest + EXTRA_CYCLES;

    // Shift a random pattern into all chains at once
    // Inputs change 5 ns after the falling edge, so a chain whose head flops take the falling edge shifts in
    // the same cycle as one that starts on the rising edge. Outputs are strobed 5 ns before the rising edge.
    void'($urandom(seed));
    $display("scan: shifting %0d cycles at 40 ns, seed %0d", cycles, seed);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(1'($urandom));
        adc_data[chain] = pattern[chain][cycle];
      end
      #10;
      for (int chain = 0; chain < CHAINS; chain++)
        sampled[chain].push_back(out_data[chain]);
      if (cycle % 200 == 0)
        $display("scan: cycle %0d", cycle);
    end

    // Compare each chain's output with its input, delayed by the chain length
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      for (int cycle = 0; cycle + length[chain] < cycles; cycle++) begin
        if (sampled[chain][cycle + length[chain]] !== pattern[chain][cycle]) begin
          if (errors < 5)
            $display("scan: chain %0d bit %0d shifted in as %b, out_data[%0d] is %b after %0d cycles",
                     chain, cycle, pattern[chain][cycle], chain, sampled[chain][cycle + length[chain]], length[chain]);
          errors++;
        end
      end
      if (errors == 0) begin
        $display("scan: PASS chain %0d: %0d bits through %0d flops", chain, cycles - length[chain], length[chain]);
        passed++;
      end else begin
        $display("scan: FAIL chain %0d: %0d of %0d bits wrong", chain, errors, cycles - length[chain]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("scan: %0d chains failed", failed);
    $finish;
  end

endmodule
