// ============================================================================
// bank_xbar.v : channel write registers, banks and read return
// ============================================================================
module bank_xbar #(
  parameter BANKS = 8
) (
  input              clk,
  input              rst_n,
  input              test_enable,

  // Arrival write, data from the ingress stage and slot from the allocator
  input      [511:0] capture_data,
  input              alloc_valid,
  input      [8:0]   alloc_slot,

  // Drain read
  input              issue_valid,
  input      [8:0]   issue_slot,

  // Read return
  output reg         return_valid,
  output reg [511:0] return_data
);

  localparam PAIRS = 8 / BANKS;

  wire [4095:0] pair_data;

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------
  // Channel 1 serves pairs 0 to 3 and channel 2 pairs 4 to 7. Each one holds
  // its own copy of the write word, so that a write bit fans out only to the
  // macros on its channel, and registers its own read return.
  genvar channel;
  generate
    for (channel = 1; channel <= 2; channel = channel + 1) begin : gen_channel
      reg  [511:0] write_data;
      reg          read_pending;
      reg  [3:0]   read_select;
      reg  [511:0] read_word;
      reg  [511:0] return_word;
      integer      pair;

      // Keep holds the two channel copies apart, which synthesis would
      // otherwise merge as equal registers. The copy loads in every cycle,
      // because a bank writes only the word of the cycle before (the
      // allocator's grant follows its request by one cycle). Loaded under
      // the arrival's enable, the 1,024 registers hung behind one clock
      // gate on the deepest branch of the tree and were clocked up to 95 ps
      // after the capture registers that feed them (run C2).
      (* keep *)
      always @(posedge clk) begin
        write_data <= capture_data;
      end

      // The macro holds its word until its next read, so the pair read on
      // the last edge selects the return
      always @(posedge clk) begin
        if (!rst_n)
          read_pending <= 1'b0;
        else
          read_pending <= issue_valid & (issue_slot[8] == channel - 1);
      end

      // Channel copy of the read select
      (* keep *)
      always @(posedge clk) begin
        read_select <= 4'd1 << issue_slot[7:6];
      end

      always @* begin
        read_word = 512'd0;
        for (pair = 0; pair < 4; pair = pair + 1)
          read_word = read_word | (pair_data[2048*(channel-1) + 512*pair +: 512] & {512{read_select[pair]}});
      end

      always @(posedge clk) begin
        if (read_pending)
          return_word <= read_word;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  genvar index;
  generate
    for (index = 0; index < BANKS; index = index + 1) begin : gen_bank
      localparam integer CHANNEL = (index * PAIRS) / 4;

      bank #(
        .PAIRS      (PAIRS),
        .FIRST_PAIR (index * PAIRS)
      ) u_bank (
        .clk           (clk),
        .test_enable   (test_enable),
        .read_valid    (issue_valid),
        .read_pair     (issue_slot[8:6]),
        .read_address  (issue_slot[5:0]),
        .write_valid   (alloc_valid),
        .write_pair    (alloc_slot[8:6]),
        .write_address (alloc_slot[5:0]),
        .write_data    ((CHANNEL == 0) ? gen_channel[1].write_data : gen_channel[2].write_data),
        .read_data     (pair_data[index*PAIRS*512 +: PAIRS*512])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------
  // The final channel select follows the channel registers directly, so the
  // return crosses the array in one hop from its channel to the receive port
  reg          read_pending;
  reg          read_channel;
  reg          return_channel;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_pending <= issue_valid;
      return_valid <= read_pending;
    end
  end

  always @(posedge clk) begin
    read_channel <= issue_slot[8];
    if (read_pending)
      return_channel <= read_channel;
  end

  always @* begin
    return_data = return_channel ? gen_channel[2].return_word : gen_channel[1].return_word;
  end

endmodule
