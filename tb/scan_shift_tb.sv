// ============================================================================
// scan_shift_tb.sv : scan shift of a gate netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS   = 16;
  localparam MAX_BITS = 65536;

  reg                clk;
  reg                scan_en;
  reg  [CHAINS-1:0]  scan_in;
  wire [CHAINS-1:0]  scan_out;

  reg  [CHAINS-1:0]  pattern [0:MAX_BITS-1];
  integer            cycles;
  integer            cycle;
  integer            chain;
  integer            out_file;
  reg  [8*256-1:0]   pattern_name;
  reg  [8*256-1:0]   out_name;

  // Inputs left open are don't-care in shift, since SE selects SI
  rru dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock, 10 ns
  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Line k of the output is sampled just before the edge that takes line k
  // of the pattern
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_name) || !$value$plusargs("out=%s", out_name)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN_SHIFT ERROR missing +pattern, +out or +cycles");
      $finish;
    end
    if (cycles > MAX_BITS) begin
      $display("SCAN_SHIFT ERROR %0d cycles above %0d", cycles, MAX_BITS);
      $finish;
    end
    $readmemb(pattern_name, pattern, 0, cycles - 1);
    out_file = $fopen(out_name, "w");
    scan_en = 1'b1;
    scan_in = {CHAINS{1'b0}};
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(posedge clk);
      #1 scan_in = pattern[cycle];
      #8;
      for (chain = CHAINS - 1; chain >= 0; chain = chain - 1)
        $fwrite(out_file, "%b", scan_out[chain]);
      $fwrite(out_file, "\n");
    end
    $fclose(out_file);
    $display("SCAN_SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
