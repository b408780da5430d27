// ============================================================================
// alloc_env.sv : slot allocator against a mutated copy, held-slot bound
// ============================================================================
module alloc_env (
  input       clk,
  input       rst_n,
  input       alloc_request,
  input       drain_read_valid,
  input [2:0] drain_read_pair,
  input       drain_free_valid,
  input [8:0] drain_free_slot,
  input       release_free_valid,
  input [8:0] release_free_slot
);

  localparam int CREDITS = 384;

  wire       unit_valid;
  wire [8:0] unit_slot;
  wire       mutant_valid;
  wire [8:0] mutant_slot;

  slot_alloc #(.BANKS(8)) u_unit (
    .clk                (clk),
    .rst_n              (rst_n),
    .bank_rst_n         ({8{rst_n}}),
    .alloc_request      (alloc_request),
    .drain_read_valid   (drain_read_valid),
    .drain_read_pair    (drain_read_pair),
    .drain_free_valid   (drain_free_valid),
    .drain_free_slot    (drain_free_slot),
    .release_free_valid (release_free_valid),
    .release_free_slot  (release_free_slot),
    .alloc_valid        (unit_valid),
    .alloc_slot         (unit_slot)
  );

  slot_alloc_mutant #(.BANKS(8)) u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .bank_rst_n         ({8{rst_n}}),
    .alloc_request      (alloc_request),
    .drain_read_valid   (drain_read_valid),
    .drain_read_pair    (drain_read_pair),
    .drain_free_valid   (drain_free_valid),
    .drain_free_slot    (drain_free_slot),
    .release_free_valid (release_free_valid),
    .release_free_slot  (release_free_slot),
    .alloc_valid        (mutant_valid),
    .alloc_slot         (mutant_slot)
  );

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // The reset pipeline holds reset for at least two edges from power-up,
  // which also loads the registered candidates from the reset map
  reg [1:0] edges = 2'd0;

  always @(posedge clk)
    if (edges != 2'd3)
      edges <= edges + 2'd1;

  wire armed = edges >= 2'd2;

  // --------------------------------------------------------------------------
  // Slots held, from the ports
  // --------------------------------------------------------------------------
  // A slot is held from the edge that loads the allocation register until
  // the edge of its free
  reg  [511:0] held;
  wire [511:0] taken  = unit_valid ? (512'd1 << unit_slot) : 512'd0;
  wire [511:0] drained = drain_free_valid ? (512'd1 << drain_free_slot) : 512'd0;
  wire [511:0] given   = release_free_valid ? (512'd1 << release_free_slot) : 512'd0;

  always @(posedge clk) begin
    if (!rst_n)
      held <= 512'd0;
    else
      held <= (held & ~drained & ~given) | taken;
  end

  // Held slots per bank and in all, summed bank by bank so that a full bank
  // gives its count by propagation alone
  logic [6:0] bank_held [8];
  logic [9:0] all_held;

  always @* begin
    all_held = unit_valid ? 10'd1 : 10'd0;
    for (int bank = 0; bank < 8; bank++) begin
      bank_held[bank] = 7'd0;
      for (int slot = 0; slot < 64; slot++)
        bank_held[bank] = bank_held[bank] + {6'd0, held[64*bank + slot]};
      all_held = all_held + {3'd0, bank_held[bank]};
    end
  end

  // --------------------------------------------------------------------------
  // Users of the allocator
  // --------------------------------------------------------------------------
  // Each free names a held slot, and two frees on one edge differ. The
  // drain reads a pair that holds the slot it frees next. The core's 48
  // credits per plane bound the held slots, the allocation register's
  // included.
  always @* begin
    if (edges < 2'd2)
      assume (!rst_n);
    if (!rst_n)
      assume (!drain_free_valid && !release_free_valid && !drain_read_valid);
    if (drain_free_valid)
      assume (held[drain_free_slot]);
    if (release_free_valid)
      assume (held[release_free_slot]);
    if (drain_free_valid && release_free_valid)
      assume (drain_free_slot != release_free_slot);
    if (drain_read_valid)
      assume (|held[64*drain_read_pair +: 64]);
    assume (all_held <= CREDITS);
  end

  // --------------------------------------------------------------------------
  // Ports of both copies
  // --------------------------------------------------------------------------
  always @* begin
    if (armed) begin
      assert (mutant_valid == unit_valid);
      assert (mutant_slot == unit_slot);
    end
  end

  // Steps of the induction: the free map mirrors the held slots, and both
  // copies hold the same state
  always @* begin
    if (armed) begin
      assert (u_unit.free_map == ~held);
      assert (u_mutant.free_map == u_unit.free_map);
      assert (u_mutant.low_index == u_unit.low_index);
      assert (u_mutant.high_index == u_unit.high_index);
      assert (u_mutant.bank_free == u_unit.bank_free);
      assert (u_mutant.bank_second == u_unit.bank_second);
      assert (u_mutant.alloc_valid == u_unit.alloc_valid);
      assert (u_mutant.alloc_slot == u_unit.alloc_slot);
    end
  end

endmodule
