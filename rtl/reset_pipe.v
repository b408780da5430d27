// ============================================================================
// reset_pipe.v : reset port register and distribution pipeline
// ============================================================================
module reset_pipe #(
  parameter COPIES = 1
) (
  input               clk,
  input               die_rst_n,
  output              port_rst_n,
  output [COPIES-1:0] rst_n
);

  reg reset_port;
  reg reset_stage;

  always @(posedge clk) begin
    reset_port  <= die_rst_n;
    reset_stage <= reset_port;
  end

  // Port handshakes take the reset one edge ahead of the logic behind them,
  // so that no port accepts a transfer in the first cycle of the internal
  // reset
  assign port_rst_n = reset_stage;

  // Last stage, one copy per group of loads. In run R6 a single last stage
  // drove thousands of reset pins across the die through seven buffer
  // levels, and the reorder control's per-source state failed setup by up
  // to 170.3 ps at SS. The keep attribute stops Yosys merging the copies.
  genvar copy;
  generate
    for (copy = 0; copy < COPIES; copy = copy + 1) begin : gen_copy
      reg reset_out;

      (* keep *)
      always @(posedge clk)
        reset_out <= reset_stage;

      assign rst_n[copy] = reset_out;
    end
  endgenerate

endmodule
