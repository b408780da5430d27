// ============================================================================
// fakeregfile_128x64.v : simulation model of the 128 x 64 register file
// ============================================================================
module fakeregfile_128x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input         wen_in,
  input  [6:0]  raddr_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);

  reg [63:0] memory [0:127];
  reg [63:0] read_word;
  reg [6:0]  read_address;
  reg [6:0]  write_address;
  reg [63:0] write_old_word;
  reg        read_pending;
  realtime   read_time;
  realtime   write_time;

  // Port state is kept with blocking assignments so that the falling-edge
  // process sees both ports of the same rising edge
  // verilator lint_off BLKSEQ

  initial begin
    read_pending = 1'b0;
    read_time = 0.0;
    write_time = -1.0;
  end

  // Write port, masked per bit
  always @(posedge wclk) begin
    if (wen_in) begin
      write_time = $realtime;
      write_address = waddr_in;
      write_old_word = memory[waddr_in];
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port address capture
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $realtime;
      read_address = raddr_in;
      read_pending = 1'b1;
    end
  end

  // The word is resolved at the falling edge, after both ports of the same
  // rising edge have run in either order. A read of the address written on
  // the same edge is undefined in the macro and returns the old word
  // inverted here. Edges are matched by real time, since a period that is
  // not a whole number of time units can put two edges on one integer time.
  always @(negedge rclk) begin
    if (read_pending) begin
      read_pending = 1'b0;
      if (write_time == read_time && write_address == read_address)
        read_word <= ~write_old_word;
      else
        read_word <= memory[read_address];
    end
  end

  // verilator lint_on BLKSEQ

  assign rdata_out = read_word;

endmodule
