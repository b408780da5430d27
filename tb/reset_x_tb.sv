// ============================================================================
// reset_x_tb.sv : unknown control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module reset_x_tb;

  localparam RESET_CYCLES = 4;
  localparam CHECK_CYCLES = 400;

  reg          clk;
  reg          die_rst_n;
  reg  [7:0]   die_credit;
  reg  [7:0]   die_link_down;
  reg  [31:0]  die_time;
  reg          mac_tx_valid;
  reg  [511:0] mac_tx_data;
  wire         mac_tx_ready;
  wire         mac_rx_valid;
  wire [511:0] mac_rx_data;
  reg          mac_rx_ready;
  wire         xbar_eg_valid;
  wire [2:0]   xbar_eg_plane;
  wire [511:0] xbar_eg_data;
  reg          xbar_in_valid;
  reg  [2:0]   xbar_in_plane;
  reg  [511:0] xbar_in_data;
  wire [7:0]   xbar_in_credit;
  reg          scan_en;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;

  rru dut (
    .clk            (clk),
    .die_rst_n      (die_rst_n),
    .die_credit     (die_credit),
    .die_link_down  (die_link_down),
    .die_time       (die_time),
    .mac_tx_valid   (mac_tx_valid),
    .mac_tx_data    (mac_tx_data),
    .mac_tx_ready   (mac_tx_ready),
    .mac_rx_valid   (mac_rx_valid),
    .mac_rx_data    (mac_rx_data),
    .mac_rx_ready   (mac_rx_ready),
    .xbar_eg_valid  (xbar_eg_valid),
    .xbar_eg_plane  (xbar_eg_plane),
    .xbar_eg_data   (xbar_eg_data),
    .xbar_in_valid  (xbar_in_valid),
    .xbar_in_plane  (xbar_in_plane),
    .xbar_in_data   (xbar_in_data),
    .xbar_in_credit (xbar_in_credit),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Control outputs, data buses excluded
  localparam OUTPUTS = 6;

  wire [OUTPUTS-1:0] unknown_now = {^mac_tx_ready === 1'bx, ^mac_rx_valid === 1'bx,
                                    ^xbar_eg_valid === 1'bx, ^xbar_eg_plane === 1'bx,
                                    ^xbar_in_credit === 1'bx, ^scan_out === 1'bx};
  reg  [8*16-1:0]    output_name [0:OUTPUTS-1];

  initial begin
    output_name[5] = "mac_tx_ready";
    output_name[4] = "mac_rx_valid";
    output_name[3] = "xbar_eg_valid";
    output_name[2] = "xbar_eg_plane";
    output_name[1] = "xbar_in_credit";
    output_name[0] = "scan_out";
  end

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // Idle inputs
  initial begin
    die_rst_n     = 1'b0;
    die_credit    = 8'd0;
    die_link_down = 8'd0;
    die_time      = 32'd0;
    mac_tx_valid  = 1'b0;
    mac_tx_data   = 512'd0;
    mac_rx_ready  = 1'b1;
    xbar_in_valid = 1'b0;
    xbar_in_plane = 3'd0;
    xbar_in_data  = 512'd0;
    scan_en       = 1'b0;
    scan_in       = 16'd0;
  end

  always @(posedge clk)
    die_time <= die_time + 32'd1;

  // Reset for the minimum time, then one check per cycle, sampled mid-cycle
  integer cycle;
  integer index;
  integer unknown;
  integer unknown_cycles [0:OUTPUTS-1];
  integer first [0:OUTPUTS-1];

  initial begin
    unknown = 0;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown_cycles[index] = 0;
      first[index] = -1;
    end
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 die_rst_n = 1'b1;
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      #0.4;
      if (|unknown_now)
        unknown = unknown + 1;
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        if (unknown_now[index]) begin
          unknown_cycles[index] = unknown_cycles[index] + 1;
          if (first[index] < 0)
            first[index] = cycle;
        end
      end
      @(posedge clk);
      #0.1;
    end
    for (index = OUTPUTS - 1; index >= 0; index = index - 1)
      $display("RESET_X OUTPUT %0s unknown %0d first %0d", output_name[index],
               unknown_cycles[index], first[index]);
    $display("RESET_X RESULT cycles %0d unknown %0d", CHECK_CYCLES, unknown);
    $finish;
  end

endmodule
