// ============================================================================
// bank_xbar.v : write fanout to the banks and read return mux
// ============================================================================
module bank_xbar #(
  parameter BANKS = 8
) (
  input              clk,
  input              rst_n,
  input              test_enable,

  // Arrival write, data from the ingress stage and slot from the allocator
  input      [511:0] capture_data,
  input              capture_data_valid,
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

  // --------------------------------------------------------------------------
  // Write fanout register
  // --------------------------------------------------------------------------
  reg  [511:0] write_data;

  always @(posedge clk) begin
    if (capture_data_valid)
      write_data <= capture_data;
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  wire [4095:0] pair_data;

  genvar index;
  generate
    for (index = 0; index < BANKS; index = index + 1) begin : gen_bank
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
        .write_data    (write_data),
        .read_data     (pair_data[index*PAIRS*512 +: PAIRS*512])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------
  // The macro holds its word until its next read, so the pair read on the
  // last edge selects the return
  reg          read_pending;
  reg  [7:0]   read_select;
  reg  [511:0] read_word;
  integer      pair;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_pending <= issue_valid;
      return_valid <= read_pending;
    end
  end

  always @* begin
    read_word = 512'd0;
    for (pair = 0; pair < 8; pair = pair + 1)
      read_word = read_word | (pair_data[512*pair +: 512] & {512{read_select[pair]}});
  end

  always @(posedge clk) begin
    read_select <= 8'd1 << issue_slot[8:6];
    if (read_pending)
      return_data <= read_word;
  end

endmodule
