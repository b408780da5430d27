// ============================================================================
// plane_monitor.v : egress credits, plane failure and latency telemetry
// ============================================================================
module plane_monitor (
  input             clk,
  input             rst_n,
  input      [7:0]  plane_rst_n,

  input      [7:0]  die_credit,
  input      [7:0]  die_link_down,
  input      [31:0] die_time,
  output     [31:0] time_now,

  input             init_done,
  input      [6:0]  credit_pool,
  input      [15:0] credit_timeout,

  input      [7:0]  plane_send,
  output reg [7:0]  credit_ready,
  output reg [7:0]  failed_mask,
  output     [7:0]  link_down,
  output reg [7:0]  clear_pending,
  output reg        plane_failed_event,
  output reg [31:0] fail_time,

  input             failed_write,
  input      [7:0]  failed_clear,
  input      [7:0]  failed_discard,

  input             latency_valid,
  input      [2:0]  latency_plane,
  input      [31:0] latency_value,

  input      [5:0]  monitor_address,
  output reg [63:0] monitor_read_data
);

  // ==========================================================================
  // North edge port registers
  // ==========================================================================

  reg [7:0]  credit_port;
  reg [7:0]  link_port;
  reg [31:0] time_port;

  always @(posedge clk) begin
    credit_port <= die_credit;
    link_port   <= die_link_down;
    time_port   <= die_time;
  end

  assign time_now  = time_port;
  assign link_down = link_port;

  // ==========================================================================
  // Bit-level arithmetic
  // ==========================================================================

  // Counts and compares off the critical paths are written bit by bit, so
  // that they map to a ripple of gates and not to a prefix adder each.
  function [31:0] increment;
    input [31:0] value;
    reg          carry;
    integer      position;
    begin
      carry = 1'b1;
      for (position = 0; position < 32; position = position + 1) begin
        increment[position] = value[position] ^ carry;
        carry               = carry & value[position];
      end
    end
  endfunction

  function at_least;
    input [15:0] value;
    input [15:0] limit;
    integer      position;
    begin
      at_least = 1'b1;
      for (position = 0; position < 16; position = position + 1)
        at_least = (value[position] & ~limit[position]) | (~(value[position] ^ limit[position]) & at_least);
    end
  endfunction

  // ==========================================================================
  // Failure detection
  // ==========================================================================

  // The previous level is held low until initialisation ends, so a link that
  // is already down then fails its plane at once.
  reg [7:0] link_previous;

  wire [7:0] returned  = credit_port & {8{init_done}};
  wire [7:0] link_rise = link_port & ~link_previous & {8{init_done}};

  reg  [6:0]  outstanding [0:7];
  reg  [6:0]  written_off [0:7];
  reg  [15:0] timer       [0:7];
  reg  [31:0] timeouts    [0:7];
  reg  [7:0]  timer_expired;
  integer     plane;

  // The timer compare is registered, so a timeout fails its plane one cycle
  // after the count is reached
  wire [7:0] timeout_fire = timer_expired & ~failed_mask;
  wire [7:0] new_fail     = ~failed_mask & (link_rise | timeout_fire);

  // ==========================================================================
  // Credits per plane
  // ==========================================================================

  // The pick of T1 is registered here and counted one cycle later, so the
  // pick drives nothing but these flops. Until it is counted, it is added
  // to the outstanding credits in the compare below.
  reg  [7:0] sent;

  reg  [6:0]  outstanding_up   [0:7];
  reg  [6:0]  outstanding_down [0:7];
  reg  [6:0]  outstanding_next [0:7];
  reg  [6:0]  held             [0:7];
  reg  [6:0]  pending          [0:7];
  reg  [15:0] timer_up         [0:7];
  reg  [7:0]  returning;
  reg  [7:0]  settled;
  reg  [7:0]  clear_now;

  always @(*) begin
    for (plane = 0; plane < 8; plane = plane + 1) begin
      returning[plane]        = returned[plane] & (outstanding[plane] != 7'd0);
      outstanding_up[plane]   = outstanding[plane] + 7'd1;
      outstanding_down[plane] = outstanding[plane] - 7'd1;
      timer_up[plane]         = timer[plane] + 16'd1;

      case ({returning[plane], sent[plane]})
        2'b01:   outstanding_next[plane] = outstanding_up[plane];
        2'b10:   outstanding_next[plane] = outstanding_down[plane];
        default: outstanding_next[plane] = outstanding[plane];
      endcase

      held[plane]    = (sent[plane] & ~failed_mask[plane]) ? outstanding_up[plane] : outstanding[plane];
      pending[plane] = written_off[plane] + {6'd0, sent[plane]};
      settled[plane] = (pending[plane] == 7'd0);

      // A credit is held while fewer than the pool are out. The compare runs
      // from registers alongside the table read.
      credit_ready[plane] = held[plane] < credit_pool;

      // Clear rule: at once with a discard, else once no written-off credit is left
      clear_now[plane] = failed_mask[plane] & ~link_rise[plane] &
                         ((failed_write & failed_clear[plane] & (failed_discard[plane] | settled[plane])) |
                          (clear_pending[plane] & settled[plane]));
    end
  end

  // Failure event
  always @(posedge clk) begin
    if (!rst_n)
      plane_failed_event <= 1'b0;
    else
      plane_failed_event <= |new_fail;
  end

  // Counters and mask, each plane on its own reset copy
  always @(posedge clk) begin
    for (plane = 0; plane < 8; plane = plane + 1) begin
      if (!plane_rst_n[plane]) begin
        failed_mask[plane]   <= 1'b0;
        clear_pending[plane] <= 1'b0;
        link_previous[plane] <= 1'b0;
        timer_expired[plane] <= 1'b0;
        sent[plane]          <= 1'b0;
        outstanding[plane]   <= 7'd0;
        written_off[plane]   <= 7'd0;
        timer[plane]         <= 16'd0;
      end else begin
        if (init_done)
          link_previous[plane] <= link_port[plane];

        failed_mask[plane] <= (failed_mask[plane] | new_fail[plane]) & ~clear_now[plane];
        sent[plane]        <= plane_send[plane];

        // Write-off at failure, of every credit out including the last picks,
        // and late returns matched against it while failed. A plane that is
        // not failed has nothing written off, so the write-off at failure is
        // the outstanding count after this cycle.
        if (new_fail[plane]) begin
          outstanding[plane] <= 7'd0;
          written_off[plane] <= outstanding_next[plane];
        end else if (failed_mask[plane]) begin
          outstanding[plane] <= 7'd0;
          if (failed_write & failed_discard[plane])
            written_off[plane] <= 7'd0;
          else if (returned[plane] & ~settled[plane])
            written_off[plane] <= pending[plane] - 7'd1;
          else
            written_off[plane] <= pending[plane];
        end else
          outstanding[plane] <= outstanding_next[plane];

        // A new link-down edge cancels a waiting clear
        if (new_fail[plane] | link_rise[plane] | clear_now[plane])
          clear_pending[plane] <= 1'b0;
        else if (failed_mask[plane] & failed_write & failed_clear[plane])
          clear_pending[plane] <= 1'b1;

        // Credit timeout
        if (failed_mask[plane] | new_fail[plane] | (outstanding[plane] == 7'd0) | returned[plane] | (credit_timeout == 16'd0))
          timer[plane] <= 16'd0;
        else
          timer[plane] <= timer_up[plane];

        timer_expired[plane] <= ~failed_mask[plane] & (credit_timeout != 16'd0) & at_least(timer[plane], credit_timeout);
      end
    end
  end

  // Reset goes through the enable of the counts and the time registers, so
  // that they take a gated clock instead of a hold mux
  always @(posedge clk) begin
    if (!rst_n | (|new_fail))
      fail_time <= rst_n ? time_port : 32'd0;
  end

  always @(posedge clk) begin
    for (plane = 0; plane < 8; plane = plane + 1) begin
      if (!plane_rst_n[plane] | timeout_fire[plane])
        timeouts[plane] <= plane_rst_n[plane] ? increment(timeouts[plane]) : 32'd0;
    end
  end

  // ==========================================================================
  // Latency telemetry
  // ==========================================================================

  reg        sample_valid;
  reg [7:0]  sample_select;
  reg [31:0] sample_value;

  always @(posedge clk) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= latency_valid;
  end

  always @(posedge clk) begin
    if (latency_valid) begin
      sample_select <= 8'd1 << latency_plane;
      sample_value  <= latency_value;
    end
  end

  reg [63:0] latency_sum   [0:7];
  reg [31:0] latency_count [0:7];
  reg [31:0] latency_max   [0:7];

  // One shared update in two stages: the operands of the sample's plane are
  // read first, then added and written back. A sample on the plane being
  // written takes the new values instead of the array.
  reg        update_valid;
  reg [7:0]  update_select;
  reg [31:0] update_value;
  reg [63:0] update_sum;
  reg [31:0] update_count;
  reg [31:0] update_max;

  wire [63:0] sum_next   = update_sum + {32'd0, update_value};
  wire [31:0] count_next = increment(update_count);
  wire [31:0] max_next   = (update_value > update_max) ? update_value : update_max;

  wire forward = update_valid & (|(update_select & sample_select));

  // Operand read
  reg [63:0] stored_sum;
  reg [31:0] stored_count;
  reg [31:0] stored_max;

  always @(*) begin
    stored_sum   = 64'd0;
    stored_count = 32'd0;
    stored_max   = 32'd0;
    for (plane = 0; plane < 8; plane = plane + 1) begin
      stored_sum   = stored_sum   | ({64{sample_select[plane]}} & latency_sum[plane]);
      stored_count = stored_count | ({32{sample_select[plane]}} & latency_count[plane]);
      stored_max   = stored_max   | ({32{sample_select[plane]}} & latency_max[plane]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      update_valid <= 1'b0;
    else
      update_valid <= sample_valid;
  end

  always @(posedge clk) begin
    if (sample_valid) begin
      update_select <= sample_select;
      update_value  <= sample_value;
      update_sum    <= forward ? sum_next   : stored_sum;
      update_count  <= forward ? count_next : stored_count;
      update_max    <= forward ? max_next   : stored_max;
    end
  end

  always @(posedge clk) begin
    for (plane = 0; plane < 8; plane = plane + 1) begin
      if (!rst_n | (update_valid & update_select[plane])) begin
        latency_sum[plane]   <= rst_n ? sum_next   : 64'd0;
        latency_count[plane] <= rst_n ? count_next : 32'd0;
        latency_max[plane]   <= rst_n ? max_next   : 32'd0;
      end
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  // Address bits 5:0 of EG_CREDIT[p] (0x10 + p) and of the four latency
  // registers of p (0x20 + 4p to 0x23 + 4p)
  wire [2:0] read_plane  = monitor_address[5] ? monitor_address[4:2] : monitor_address[2:0];
  wire [7:0] read_select = 8'd1 << read_plane;

  wire credit_read   = ~monitor_address[5];
  wire sum_read      = monitor_address[5] & (monitor_address[1:0] == 2'd0);
  wire count_read    = monitor_address[5] & (monitor_address[1:0] == 2'd1);
  wire max_read      = monitor_address[5] & (monitor_address[1:0] == 2'd2);
  wire timeouts_read = monitor_address[5] & (monitor_address[1:0] == 2'd3);

  reg [6:0]  read_held;
  reg        read_ready;
  reg [63:0] read_sum;
  reg [31:0] read_count;
  reg [31:0] read_max;
  reg [31:0] read_timeouts;

  always @(*) begin
    read_held     = 7'd0;
    read_ready    = 1'b0;
    read_sum      = 64'd0;
    read_count    = 32'd0;
    read_max      = 32'd0;
    read_timeouts = 32'd0;
    for (plane = 0; plane < 8; plane = plane + 1) begin
      read_held     = read_held     | ({7{read_select[plane]}}  & held[plane]);
      read_ready    = read_ready    | (read_select[plane]       & credit_ready[plane]);
      read_sum      = read_sum      | ({64{read_select[plane]}} & latency_sum[plane]);
      read_count    = read_count    | ({32{read_select[plane]}} & latency_count[plane]);
      read_max      = read_max      | ({32{read_select[plane]}} & latency_max[plane]);
      read_timeouts = read_timeouts | ({32{read_select[plane]}} & timeouts[plane]);
    end
  end

  // Credits left in the pool of the read plane
  wire [6:0] pool_left = read_ready ? credit_pool - read_held : 7'd0;

  always @(*) begin
    monitor_read_data = ({64{credit_read}}   & {57'd0, pool_left})  |
                        ({64{sum_read}}      & read_sum)             |
                        ({64{count_read}}    & {32'd0, read_count})  |
                        ({64{max_read}}      & {32'd0, read_max})    |
                        ({64{timeouts_read}} & {32'd0, read_timeouts});
  end

endmodule
