// Clock gate cell for the proofs

module sg13g2_slgcp_1 #(
  parameter bit SCE_STUCK_LOW = 1'b0
) (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable;

  // Open the latch while the clock is low. A mutant copy takes SCE as 0.
  always_latch begin
    if (!CLK) begin
      enable = GATE | (SCE & !SCE_STUCK_LOW);
    end
  end

  assign GCLK = CLK & enable;

endmodule
