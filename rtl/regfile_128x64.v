// ============================================================================
// regfile_128x64.v : gated two-port 128 x 64 register file
// ============================================================================
module regfile_128x64 (
  input         clk,
  input         test_enable,
  input         read_enable,
  input  [6:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [6:0]  write_address,
  input  [63:0] write_data,
  input  [63:0] write_mask
);

  wire read_clk;
  wire write_clk;

  // Port clocks
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // Enables and mask are active high (a mask bit of one writes that bit)
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
