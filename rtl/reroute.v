// ============================================================================
// reroute.v : shadow table rewrite and swap after a plane failure
// ============================================================================
module reroute (
  input             clk,
  input             rst_n,

  input      [7:0]  failed_mask,
  input             plane_failed_event,
  input      [31:0] time_now,

  output            shadow_enable,
  output            shadow_write,
  output     [6:0]  shadow_address,
  output     [63:0] shadow_write_data,
  input      [63:0] shadow_read_data,

  output reg        shadow_is_active,
  output reg        swap,
  output reg        reroute_busy,
  output reg [31:0] reroute_count,
  output reg [31:0] swap_time
);

  // A pass rewrites the shadow table, swaps, then rewrites the new shadow.
  // Every entry takes a read cycle and a write cycle on the single port.
  reg       second_half;
  reg       write_step;
  reg [6:0] entry_index;
  reg [7:0] removed;
  reg [1:0] swap_delay;

  wire last_entry = write_step & (entry_index == 7'd127);

  assign shadow_enable     = reroute_busy & ~swap;
  assign shadow_write      = write_step;
  assign shadow_address    = entry_index;
  assign shadow_write_data = {shadow_read_data[63:8], shadow_read_data[7:0] & ~removed};

  // Pass sequencer
  always @(posedge clk) begin
    if (!rst_n) begin
      reroute_busy     <= 1'b0;
      second_half      <= 1'b0;
      write_step       <= 1'b0;
      entry_index      <= 7'd0;
      removed          <= 8'd0;
      swap             <= 1'b0;
      shadow_is_active <= 1'b0;
    end else begin
      // The swap cycle always completes, a failure in it restarts afterwards
      if (swap)
        shadow_is_active <= ~shadow_is_active;

      if (plane_failed_event) begin
        reroute_busy <= 1'b1;
        second_half  <= 1'b0;
        write_step   <= 1'b0;
        entry_index  <= 7'd0;
        removed      <= failed_mask;
        swap         <= 1'b0;
      end else if (reroute_busy) begin
        removed <= removed | failed_mask;
        if (swap) begin
          swap        <= 1'b0;
          second_half <= 1'b1;
        end else begin
          write_step <= ~write_step;
          if (write_step)
            entry_index <= entry_index + 7'd1;
          if (last_entry & ~second_half)
            swap <= 1'b1;
          if (last_entry & second_half)
            reroute_busy <= 1'b0;
        end
      end
    end
  end

  // Swap count and time. The time is taken two cycles after the swap edge,
  // when the time port register holds the die time of the first cycle with
  // the new table.
  always @(posedge clk) begin
    if (!rst_n) begin
      reroute_count <= 32'd0;
      swap_time     <= 32'd0;
      swap_delay    <= 2'd0;
    end else begin
      swap_delay <= {swap_delay[0], swap};
      if (swap)
        reroute_count <= reroute_count + 32'd1;
      if (swap_delay[1])
        swap_time <= time_now;
    end
  end

endmodule
