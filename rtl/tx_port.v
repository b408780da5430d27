// ============================================================================
// tx_port.v : transmit port register, flit buffer and response arbiter
// ============================================================================
module tx_port (
  input          clk,
  input          rst_n,
  input          port_rst_n,

  input          mac_tx_valid,
  input  [511:0] mac_tx_data,
  output         mac_tx_ready,

  input          init_done,
  input          endpoint_valid,

  input          response_valid,
  input  [440:0] response_body,
  output         response_taken,

  output         t0_valid,
  output [8:0]   t0_header,
  input          t0_accept,
  output [440:0] t1_body,
  input          t1_leave
);

  // ==========================================================================
  // West edge port registers
  // ==========================================================================

  // Flit body: payload (bits 511:80), type and destination. The other header
  // bits are rewritten at egress and are not stored.
  reg         port_valid;
  reg [440:0] port_body;
  reg         ready;
  reg         ready_before;

  // The pins go straight into the port registers, which hold by their own
  // feedback mux while ready is low.
  always @(posedge clk) begin
    if (ready) begin
      port_valid <= mac_tx_valid;
      port_body  <= {mac_tx_data[511:80], mac_tx_data[15:14], mac_tx_data[6:0]};
    end
  end

  wire arrived = port_valid & ready_before;

  // ==========================================================================
  // Flit buffer
  // ==========================================================================

  // Every arrival is written into the buffer on the edge after it, and stays
  // there until it leaves T1, so the flit in T1 is always the oldest entry.
  // Only pointers and counts wait for the transmit pick, never a wide enable.
  reg [440:0] buffer_inverted [0:2];
  reg [1:0]   write_pointer;
  reg [1:0]   read_pointer;
  reg [1:0]   buffer_count;
  reg         t1_mac;
  reg         t1_response;

  wire [1:0] read_next  = (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
  wire [1:0] write_next = (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;

  // Oldest flit not yet in T1
  wire [1:0] waiting_pointer = t1_mac ? read_next : read_pointer;
  wire       waiting_valid   = (buffer_count > {1'b0, t1_mac});

  wire [8:0] mac_header = waiting_valid ? ~buffer_inverted[waiting_pointer][8:0] : port_body[8:0];
  wire       mac_valid  = waiting_valid | arrived;

  // Response first, the MAC flit waits
  wire response_waiting = response_valid & ~t1_response;

  assign t0_valid  = response_waiting | mac_valid;
  assign t0_header = response_waiting ? response_body[8:0] : mac_header;
  assign t1_body   = t1_response ? response_body : ~buffer_inverted[read_pointer];

  assign response_taken = t1_leave & t1_response;

  wire mac_taken = t0_accept & ~response_waiting;
  wire pop       = t1_leave & t1_mac;

  // Count for both outcomes of this cycle's pick, which arrives late and
  // only selects
  wire [1:0] count_kept = buffer_count + {1'b0, arrived};
  wire [1:0] count_left = count_kept - {1'b0, t1_mac};

  // Ready assumes that a flit arrives whenever ready is high, so that the
  // port pins stay out of the ready logic. Port register and buffer together
  // never hold more than three flits.
  wire room_kept = ({1'b0, count_kept} + {2'd0, ready}) <= 3'd2;
  wire room_left = ({1'b0, count_left} + {2'd0, ready}) <= 3'd2;

  always @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      ready <= 1'b0;
    else
      ready <= init_done & endpoint_valid & (t1_leave ? room_left : room_kept);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_before  <= 1'b0;
      buffer_count  <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      t1_mac        <= 1'b0;
      t1_response   <= 1'b0;
    end else begin
      ready_before <= ready;
      buffer_count <= t1_leave ? count_left : count_kept;

      if (arrived)
        write_pointer <= write_next;
      if (pop)
        read_pointer <= read_next;

      // Source of the T1 flit
      if (t0_accept) begin
        t1_mac      <= mac_taken;
        t1_response <= ~mac_taken;
      end else if (t1_leave) begin
        t1_mac      <= 1'b0;
        t1_response <= 1'b0;
      end
    end
  end

  // Buffer entries. The flops of the library have an inverted output only,
  // so the entries hold the flit inverted, which saves an inverter per bit
  // between the port register and the buffer.
  always @(posedge clk) begin
    if (arrived)
      buffer_inverted[write_pointer] <= ~port_body;
  end

  assign mac_tx_ready = ready;

endmodule
