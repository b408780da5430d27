// ============================================================================
// increment.v : sixteen-bit increment with a balanced carry
// ============================================================================
// This module keeps its own hierarchy in synthesis, so that the carry is
// mapped as a tree and cannot be merged into a ripple with a late select
// in the caller.
module increment (
  input      [15:0] value,
  output reg [15:0] result
);

  integer bit_number;

  always @* begin
    for (bit_number = 0; bit_number < 16; bit_number = bit_number + 1)
      result[bit_number] = value[bit_number] ^ (&(value | ~((16'd1 << bit_number) - 16'd1)));
  end

endmodule
