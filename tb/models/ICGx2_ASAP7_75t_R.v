// ============================================================================
// ICGx2_ASAP7_75t_R.v : simulation model of the integrated clock gate
// ============================================================================
module ICGx2_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Latch is transparent while the clock is low
  // verilator lint_off LATCH
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latch;

endmodule
