// ============================================================================
// fakeram7_64x256.v : simulation model of the 64 x 256 SRAM macro
// ============================================================================
module fakeram7_64x256 (
  input            clk,
  input            ce_in,
  input            we_in,
  input  [5:0]     addr_in,
  input  [255:0]   wd_in,
  output [255:0]   rd_out
);

  reg [255:0] memory [0:63];
  reg [255:0] read_word;

  // Write leaves the read word unchanged
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      read_word <= memory[addr_in];
  end

  assign rd_out = read_word;

endmodule
