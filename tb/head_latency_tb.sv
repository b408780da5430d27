// ============================================================================
// head_latency_tb.sv : head-slot issue to receive port, per bank
// ============================================================================
`timescale 1ns/1ps

module head_latency_tb;

  // --------------------------------------------------------------------------
  // Probe points
  // --------------------------------------------------------------------------
  // The only references into the block. A bank write is taken from the
  // allocation register and the write fanout register, which the banks
  // sample on the next edge.
  localparam BANKS     = 8;
  localparam BANK_LOW  = (BANKS == 8) ? 6 : 7;

  wire         pick_valid  = dut.u_drain_sched.pick_valid;
  wire         issue_valid = dut.u_drain_sched.issue_valid;
  wire [8:0]   issue_slot  = dut.u_drain_sched.issue_slot;
  wire         write_valid = dut.u_bank_xbar.alloc_valid;
  wire [8:0]   write_slot  = dut.u_bank_xbar.alloc_slot;
  wire [511:0] write_flit  = dut.u_bank_xbar.gen_channel[1].write_data;

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------
  localparam SOURCES    = 16;
  localparam PER_SOURCE = 16;
  localparam FLITS      = SOURCES * PER_SOURCE;
  localparam EPOCH      = 15'd5;
  localparam LIMIT      = 5000;

  reg          clk;
  reg          die_rst_n;
  reg  [31:0]  die_time;
  wire         mac_tx_ready;
  wire         mac_rx_valid;
  wire [511:0] mac_rx_data;
  wire         xbar_eg_valid;
  wire [2:0]   xbar_eg_plane;
  wire [511:0] xbar_eg_data;
  reg          xbar_in_valid;
  reg  [2:0]   xbar_in_plane;
  reg  [511:0] xbar_in_data;
  wire [7:0]   xbar_in_credit;
  wire [15:0]  scan_out;

  rru #(
    .BANKS (BANKS)
  ) dut (
    .clk            (clk),
    .die_rst_n      (die_rst_n),
    .die_credit     (8'd0),
    .die_link_down  (8'd0),
    .die_time       (die_time),
    .mac_tx_valid   (1'b0),
    .mac_tx_data    (512'd0),
    .mac_tx_ready   (mac_tx_ready),
    .mac_rx_valid   (mac_rx_valid),
    .mac_rx_data    (mac_rx_data),
    .mac_rx_ready   (1'b1),
    .xbar_eg_valid  (xbar_eg_valid),
    .xbar_eg_plane  (xbar_eg_plane),
    .xbar_eg_data   (xbar_eg_data),
    .xbar_in_valid  (xbar_in_valid),
    .xbar_in_plane  (xbar_in_plane),
    .xbar_in_data   (xbar_in_data),
    .xbar_in_credit (xbar_in_credit),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // Cycle c runs from edge c to edge c + 1; everything is sampled mid-cycle
  integer cycle;

  initial cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    die_time <= die_time + 32'd1;
  end

  // Data flit: source, restart on sequence 0 to 15, epoch, sequence, and
  // the flit number in the payload
  function [511:0] flit;
    input integer number;
    reg   [6:0]   source;
    reg   [15:0]  sequence_number;
    begin
      source = number % SOURCES;
      sequence_number = number / SOURCES;
      flit = {{26{number[15:0]}}, number[15:0], 32'd0, sequence_number, EPOCH,
              sequence_number < 16, 2'd0, source, 7'd0};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Ingress with credits
  // --------------------------------------------------------------------------
  integer credit [0:7];
  integer sent;
  integer plane;
  integer step;

  initial begin
    die_rst_n = 1'b0;
    die_time = 32'd0;
    xbar_in_valid = 1'b0;
    xbar_in_plane = 3'd0;
    xbar_in_data = 512'd0;
    sent = 0;
    plane = 0;
    for (step = 0; step < 8; step = step + 1)
      credit[step] = 0;
    repeat (8) @(posedge clk);
    #0.1 die_rst_n = 1'b1;
    forever begin
      @(negedge clk);
      xbar_in_valid = 1'b0;
      for (step = 0; step < 8 && !xbar_in_valid && sent < FLITS; step = step + 1) begin
        if (credit[(plane + step) % 8] > 0) begin
          xbar_in_valid = 1'b1;
          xbar_in_plane = (plane + step) % 8;
          xbar_in_data = flit(sent);
          credit[(plane + step) % 8] = credit[(plane + step) % 8] - 1;
          plane = (plane + step + 1) % 8;
          sent = sent + 1;
        end
      end
      for (step = 0; step < 8; step = step + 1)
        if (xbar_in_credit[step])
          credit[step] = credit[step] + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Measurement
  // --------------------------------------------------------------------------
  // Start is the cycle in which issue_valid is high for the head slot, end
  // the cycle in which mac_rx_valid is high with that slot's flit on
  // mac_rx_data. The pick of the same flit is the oldest pick not yet issued.
  reg  [511:0] slot_flit [0:511];
  reg  [511:0] pending_flit [0:511];
  integer      pending_issue [0:511];
  integer      pending_pick [0:511];
  integer      pending_bank [0:511];
  integer      pending;
  integer      pick_cycle [0:63];
  integer      pick_head;
  integer      pick_tail;
  integer      delivered;
  integer      unmatched;
  integer      bank_count [0:BANKS-1];
  integer      bank_max [0:BANKS-1];
  integer      bank_min [0:BANKS-1];
  integer      pick_max;
  integer      latency;
  integer      entry;
  integer      found;
  integer      bank;

  initial begin
    pending = 0;
    pick_head = 0;
    pick_tail = 0;
    delivered = 0;
    unmatched = 0;
    pick_max = -1;
    for (bank = 0; bank < BANKS; bank = bank + 1) begin
      bank_count[bank] = 0;
      bank_max[bank] = -1;
      bank_min[bank] = 1 << 30;
    end
  end

  always @(negedge clk) begin
    if (die_rst_n) begin
      if (write_valid)
        slot_flit[write_slot] = write_flit;
      if (pick_valid) begin
        pick_cycle[pick_tail % 64] = cycle;
        pick_tail = pick_tail + 1;
      end
      if (issue_valid) begin
        pending_flit[pending] = slot_flit[issue_slot];
        pending_issue[pending] = cycle;
        pending_bank[pending] = issue_slot >> BANK_LOW;
        pending_pick[pending] = (pick_head < pick_tail) ? pick_cycle[pick_head % 64] : -1;
        if (pick_head < pick_tail)
          pick_head = pick_head + 1;
        pending = pending + 1;
      end
      if (mac_rx_valid) begin
        found = -1;
        for (entry = 0; entry < pending; entry = entry + 1)
          if (found < 0 && pending_flit[entry] === mac_rx_data)
            found = entry;
        if (found < 0) begin
          unmatched = unmatched + 1;
          $display("HEAD_LATENCY UNMATCHED cycle %0d header %h", cycle, mac_rx_data[79:0]);
        end else begin
          bank = pending_bank[found];
          latency = cycle - pending_issue[found];
          bank_count[bank] = bank_count[bank] + 1;
          if (latency > bank_max[bank])
            bank_max[bank] = latency;
          if (latency < bank_min[bank])
            bank_min[bank] = latency;
          if (pending_pick[found] < 0)
            unmatched = unmatched + 1;
          else if (cycle - pending_pick[found] > pick_max)
            pick_max = cycle - pending_pick[found];
          delivered = delivered + 1;
          pending = pending - 1;
          pending_flit[found] = pending_flit[pending];
          pending_issue[found] = pending_issue[pending];
          pending_bank[found] = pending_bank[pending];
          pending_pick[found] = pending_pick[pending];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  initial begin
    wait (delivered == FLITS || cycle == LIMIT);
    repeat (20) @(posedge clk);
    for (bank = 0; bank < BANKS; bank = bank + 1)
      $display("HEAD_LATENCY BANK %0d flits %0d min %0d max %0d", bank, bank_count[bank],
               bank_min[bank], bank_max[bank]);
    $display("HEAD_LATENCY RESULT sent %0d delivered %0d of %0d unmatched %0d pending %0d pick_max %0d cycle %0d",
             sent, delivered, FLITS, unmatched, pending, pick_max, cycle);
    $finish;
  end

endmodule
