// ============================================================================
// plane_monitor.v : egress credits, plane failure and latency telemetry
// ============================================================================
module plane_monitor (
  input             clk,
  input             rst_n,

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

  reg  [6:0] base      [0:7];
  reg  [6:0] held      [0:7];
  reg  [6:0] pending   [0:7];
  reg  [6:0] pool_less [0:7];
  reg  [7:0] clear_now;

  always @(*) begin
    for (plane = 0; plane < 8; plane = plane + 1) begin
      base[plane]    = outstanding[plane] - {6'd0, returned[plane] & (outstanding[plane] != 7'd0)};
      held[plane]    = outstanding[plane] + {6'd0, sent[plane] & ~failed_mask[plane]};
      pending[plane] = written_off[plane] + {6'd0, sent[plane]};

      // A credit is held while fewer than the pool are out. The compare runs
      // from registers alongside the table read.
      credit_ready[plane] = held[plane] < credit_pool;
      pool_less[plane]    = (credit_pool > held[plane]) ? credit_pool - held[plane] : 7'd0;

      // Clear rule: at once with a discard, else once no written-off credit is left
      clear_now[plane] = failed_mask[plane] & ~link_rise[plane] &
                         ((failed_write & failed_clear[plane] & (failed_discard[plane] | (pending[plane] == 7'd0))) |
                          (clear_pending[plane] & (pending[plane] == 7'd0)));
    end
  end

  // Counters and mask
  always @(posedge clk) begin
    if (!rst_n) begin
      failed_mask        <= 8'd0;
      clear_pending      <= 8'd0;
      link_previous      <= 8'd0;
      timer_expired      <= 8'd0;
      plane_failed_event <= 1'b0;
      fail_time          <= 32'd0;
      sent               <= 8'd0;
      for (plane = 0; plane < 8; plane = plane + 1) begin
        outstanding[plane] <= 7'd0;
        written_off[plane] <= 7'd0;
        timer[plane]       <= 16'd0;
        timeouts[plane]    <= 32'd0;
      end
    end else begin
      if (init_done)
        link_previous <= link_port;

      plane_failed_event <= |new_fail;
      if (|new_fail)
        fail_time <= time_port;

      failed_mask <= (failed_mask | new_fail) & ~clear_now;
      sent        <= plane_send;

      for (plane = 0; plane < 8; plane = plane + 1) begin
        // Write-off at failure, of every credit out including the last picks,
        // and late returns matched against it while failed
        if (new_fail[plane]) begin
          outstanding[plane] <= 7'd0;
          written_off[plane] <= pending[plane] + base[plane];
        end else if (failed_mask[plane]) begin
          outstanding[plane] <= 7'd0;
          if (failed_write & failed_discard[plane])
            written_off[plane] <= 7'd0;
          else if (returned[plane] & (pending[plane] != 7'd0))
            written_off[plane] <= pending[plane] - 7'd1;
          else
            written_off[plane] <= pending[plane];
        end else
          outstanding[plane] <= base[plane] + {6'd0, sent[plane]};

        // A new link-down edge cancels a waiting clear
        if (new_fail[plane] | link_rise[plane] | clear_now[plane])
          clear_pending[plane] <= 1'b0;
        else if (failed_mask[plane] & failed_write & failed_clear[plane])
          clear_pending[plane] <= 1'b1;

        // Credit timeout
        if (failed_mask[plane] | new_fail[plane] | (outstanding[plane] == 7'd0) | returned[plane] | (credit_timeout == 16'd0))
          timer[plane] <= 16'd0;
        else
          timer[plane] <= timer[plane] + 16'd1;

        timer_expired[plane] <= ~failed_mask[plane] & (credit_timeout != 16'd0) & (timer[plane] >= credit_timeout);

        if (timeout_fire[plane])
          timeouts[plane] <= timeouts[plane] + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Latency telemetry
  // ==========================================================================

  reg        sample_valid;
  reg [2:0]  sample_plane;
  reg [31:0] sample_value;

  always @(posedge clk) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= latency_valid;
  end

  always @(posedge clk) begin
    if (latency_valid) begin
      sample_plane <= latency_plane;
      sample_value <= latency_value;
    end
  end

  reg [63:0] latency_sum   [0:7];
  reg [31:0] latency_count [0:7];
  reg [31:0] latency_max   [0:7];

  // One shared update in two stages: the operands of the sample's plane are
  // read first, then added and written back. A sample on the plane being
  // written takes the new values instead of the array.
  reg        update_valid;
  reg [2:0]  update_plane;
  reg [31:0] update_value;
  reg [63:0] update_sum;
  reg [31:0] update_count;
  reg [31:0] update_max;

  wire [63:0] sum_next   = update_sum + {32'd0, update_value};
  wire [31:0] count_next = update_count + 32'd1;
  wire [31:0] max_next   = (update_value > update_max) ? update_value : update_max;

  wire forward = update_valid & (update_plane == sample_plane);

  always @(posedge clk) begin
    if (!rst_n)
      update_valid <= 1'b0;
    else
      update_valid <= sample_valid;
  end

  always @(posedge clk) begin
    if (sample_valid) begin
      update_plane <= sample_plane;
      update_value <= sample_value;
      update_sum   <= forward ? sum_next   : latency_sum[sample_plane];
      update_count <= forward ? count_next : latency_count[sample_plane];
      update_max   <= forward ? max_next   : latency_max[sample_plane];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (plane = 0; plane < 8; plane = plane + 1) begin
        latency_sum[plane]   <= 64'd0;
        latency_count[plane] <= 32'd0;
        latency_max[plane]   <= 32'd0;
      end
    end else if (update_valid) begin
      latency_sum[update_plane]   <= sum_next;
      latency_count[update_plane] <= count_next;
      latency_max[update_plane]   <= max_next;
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  // Address bits 5:0 of EG_CREDIT[p] (0x10 + p) and of the four latency
  // registers of p (0x20 + 4p to 0x23 + 4p)
  wire [2:0] read_plane = monitor_address[5] ? monitor_address[4:2] : monitor_address[2:0];

  always @(*) begin
    if (!monitor_address[5])
      monitor_read_data = {57'd0, pool_less[read_plane]};
    else begin
      case (monitor_address[1:0])
        2'd0:    monitor_read_data = latency_sum[read_plane];
        2'd1:    monitor_read_data = {32'd0, latency_count[read_plane]};
        2'd2:    monitor_read_data = {32'd0, latency_max[read_plane]};
        default: monitor_read_data = {32'd0, timeouts[read_plane]};
      endcase
    end
  end

endmodule
