// ============================================================================
// rx_capture.v : ingress capture, header decode and management split
// ============================================================================
module rx_capture (
  input              clk,
  input              rst_n,
  input              init_done,

  // Ingress port
  input              xbar_in_valid,
  input      [2:0]   xbar_in_plane,
  input      [511:0] xbar_in_data,
  input      [31:0]  time_now,

  // Captured flit, ingress stage
  output     [511:0] capture_data,
  output             capture_data_valid,
  output             ingress_valid,
  output     [2:0]   ingress_plane,

  // Data flit header, decode stage
  output reg         arrival_valid,
  output reg [6:0]   arrival_source,
  output reg [127:0] arrival_select,
  output reg [15:0]  arrival_sequence,
  output reg         arrival_restart,
  output reg [14:0]  arrival_epoch,
  output reg [2:0]   arrival_plane,

  // Management requests
  input              mgmt_busy,
  output reg         mgmt_request_valid,
  output reg [6:0]   mgmt_request_source,
  output reg [7:0]   mgmt_request_tag,
  output reg         mgmt_request_write,
  output reg [15:0]  mgmt_request_address,
  output reg [63:0]  mgmt_request_data,
  output reg         mgmt_credit_valid,
  output reg [2:0]   mgmt_credit_plane,
  output reg [31:0]  rx_mgmt_drop_count,

  // Latency sample
  output reg         latency_valid,
  output reg [2:0]   latency_plane,
  output reg [31:0]  latency_value
);

  // --------------------------------------------------------------------------
  // Ingress capture
  // --------------------------------------------------------------------------
  reg         in_valid;
  reg [2:0]   in_plane;
  reg [511:0] in_data;

  always @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= xbar_in_valid;
  end

  always @(posedge clk) begin
    in_plane <= xbar_in_plane;
    in_data <= xbar_in_data;
  end

  // --------------------------------------------------------------------------
  // Header decode
  // --------------------------------------------------------------------------
  wire        flit_valid = in_valid & init_done;
  wire [1:0]  flit_type  = in_data[15:14];
  wire        is_data    = flit_valid & (flit_type == 2'd0);
  wire        is_request = flit_valid & (flit_type == 2'd1);
  wire        is_other   = flit_valid & flit_type[1];

  // The request pulse of the previous cycle covers the cycle before mgmt
  // raises its busy level, so a second request is never taken
  wire        request_taken = is_request & ~mgmt_busy & ~mgmt_request_valid;
  wire        mgmt_drop     = (is_request & ~request_taken) | is_other;

  assign capture_data = in_data;
  assign capture_data_valid = is_data;
  assign ingress_valid = flit_valid;
  assign ingress_plane = in_plane;

  // Data flit header
  always @(posedge clk) begin
    if (!rst_n)
      arrival_valid <= 1'b0;
    else
      arrival_valid <= is_data;
  end

  always @(posedge clk) begin
    arrival_source <= in_data[13:7];
    arrival_select <= {127'd0, 1'b1} << in_data[13:7];
    arrival_restart <= in_data[16];
    arrival_epoch <= in_data[31:17];
    arrival_sequence <= in_data[47:32];
    arrival_plane <= in_plane;
  end

  // --------------------------------------------------------------------------
  // Management split
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      mgmt_request_valid <= 1'b0;
      mgmt_credit_valid <= 1'b0;
      rx_mgmt_drop_count <= 32'd0;
    end else begin
      mgmt_request_valid <= request_taken;
      mgmt_credit_valid <= is_request | is_other;
      rx_mgmt_drop_count <= rx_mgmt_drop_count + {31'd0, mgmt_drop};
    end
  end

  always @(posedge clk) begin
    mgmt_credit_plane <= in_plane;
    if (is_request) begin
      mgmt_request_source <= in_data[13:7];
      mgmt_request_tag <= in_data[87:80];
      mgmt_request_write <= in_data[88];
      mgmt_request_address <= in_data[111:96];
      mgmt_request_data <= in_data[175:112];
    end
  end

  // --------------------------------------------------------------------------
  // Latency sample
  // --------------------------------------------------------------------------
  // The die time register at the north edge was loaded on the capture edge
  always @(posedge clk) begin
    if (!rst_n)
      latency_valid <= 1'b0;
    else
      latency_valid <= is_data;
  end

  always @(posedge clk) begin
    latency_plane <= in_plane;
    latency_value <= time_now - in_data[79:48];
  end

endmodule
