// ============================================================================
// sram_128x64.v : gated single-port 128 x 64 SRAM
// ============================================================================
module sram_128x64 (
  input         clk,
  input         test_enable,
  input         enable,
  input         write,
  input  [6:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data
);

  wire macro_clk;

  // Macro clock runs only on access cycles, so the read word holds between reads
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
