// ============================================================================
// reset_pipe.v : reset port register and distribution pipeline
// ============================================================================
module reset_pipe (
  input  clk,
  input  die_rst_n,
  output rst_n
);

  reg reset_port;
  reg reset_stage;
  reg reset_out;

  always @(posedge clk) begin
    reset_port  <= die_rst_n;
    reset_stage <= reset_port;
    reset_out   <= reset_stage;
  end

  assign rst_n = reset_out;

endmodule
