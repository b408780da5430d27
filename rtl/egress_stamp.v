// ============================================================================
// egress_stamp.v : header rewrite and egress port registers
// ============================================================================
module egress_stamp (
  input          clk,
  input          rst_n,
  input          port_rst_n,

  input          result_valid,
  input  [2:0]   result_plane,
  input  [15:0]  result_sequence,
  input          result_restart,
  input  [440:0] result_body,

  input  [6:0]   endpoint,
  input  [14:0]  epoch,
  input  [31:0]  time_now,

  output         xbar_eg_valid,
  output [2:0]   xbar_eg_plane,
  output [511:0] xbar_eg_data
);

  // The stamp is the die time of the cycle in which the flit is on the
  // egress port, three cycles after T2, plus one for the time port register.
  localparam [31:0] STAMP_OFFSET = 32'd4;

  reg         header_valid;
  reg [2:0]   header_plane;
  reg [511:0] header_data;
  reg         transport_valid;
  reg [2:0]   transport_plane;
  reg [511:0] transport_inverted;
  reg         egress_valid;
  reg [2:0]   egress_plane;
  reg [511:0] egress_data;

  // T2 header rewrite
  wire [31:0] stamp = time_now + STAMP_OFFSET;

  wire [511:0] rewritten = {result_body[440:9],
                            stamp,
                            result_sequence,
                            epoch,
                            result_restart,
                            result_body[8:7],
                            endpoint,
                            result_body[6:0]};

  // Valid bits
  always @(posedge clk) begin
    if (!rst_n) begin
      header_valid    <= 1'b0;
      transport_valid <= 1'b0;
    end else begin
      header_valid    <= result_valid;
      transport_valid <= header_valid;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      egress_valid <= 1'b0;
    else
      egress_valid <= transport_valid;
  end

  // T2
  always @(posedge clk) begin
    if (result_valid) begin
      header_plane <= result_plane;
      header_data  <= rewritten;
    end
  end

  // T3 transport east. The flops of the library have an inverted output
  // only, so this stage holds the flit inverted, which saves an inverter per
  // bit on its input and on the input of the egress port register.
  always @(posedge clk) begin
    if (header_valid) begin
      transport_plane    <= header_plane;
      transport_inverted <= ~header_data;
    end
  end

  // T4 egress port registers, held by their own feedback mux. The plane
  // select is reset, so that no control output is unknown after reset.
  always @(posedge clk) begin
    if (!rst_n)
      egress_plane <= 3'd0;
    else if (transport_valid && port_rst_n)
      egress_plane <= transport_plane;
  end

  always @(posedge clk) begin
    if (transport_valid && port_rst_n)
      egress_data <= ~transport_inverted;
  end

  assign xbar_eg_valid = egress_valid;
  assign xbar_eg_plane = egress_plane;
  assign xbar_eg_data  = egress_data;

endmodule
