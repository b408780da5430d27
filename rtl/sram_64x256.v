// ============================================================================
// sram_64x256.v : gated single-port 64 x 256 flit SRAM
// ============================================================================
module sram_64x256 (
  input          clk,
  input          test_enable,
  input          enable,
  input          write,
  input  [5:0]   address,
  input  [255:0] write_data,
  output [255:0] read_data
);

  wire macro_clk;

  // Macro clock runs only on access cycles, so the read word holds between reads
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
