// ============================================================================
// mgmt.v : register access, initialisation and management responses
// ============================================================================
module mgmt (
  input             clk,
  input             rst_n,
  input      [14:0] time_now,

  output reg        init_active,
  output reg [6:0]  init_address,
  output reg        init_done,
  output reg [14:0] epoch,

  input             mgmt_request_valid,
  input      [6:0]  mgmt_request_source,
  input      [7:0]  mgmt_request_tag,
  input             mgmt_request_write,
  input      [15:0] mgmt_request_address,
  input      [63:0] mgmt_request_data,
  output            mgmt_busy,

  output            response_valid,
  output     [440:0] response_body,
  input             response_taken,

  output            table_request,
  output            table_write,
  output     [6:0]  table_address,
  output     [63:0] table_write_data,
  input      [63:0] table_read_data,
  input             reroute_busy,

  output            context_read_valid,
  output     [6:0]  context_read_address,
  input             context_read_done,
  input      [63:0] context_read_data,

  output reg [6:0]  endpoint,
  output reg        endpoint_valid,
  output reg [6:0]  credit_pool,
  output reg [15:0] credit_timeout,
  output     [7:0]  release_normal,
  output     [7:0]  release_fail,

  output            failed_write,
  output     [7:0]  failed_clear,
  output     [7:0]  failed_discard,

  input      [7:0]  failed_mask,
  input      [7:0]  link_down,
  input      [7:0]  clear_pending,
  output     [5:0]  monitor_address,
  input      [63:0] monitor_read_data,

  input      [31:0] tx_drop_count,
  input      [31:0] rx_duplicate_count,
  input      [31:0] rx_stale_count,
  input      [31:0] rx_window_count,
  input      [31:0] rx_mgmt_drop_count,
  input      [31:0] rx_lost_count,
  input      [31:0] release_count,
  input      [31:0] reroute_count,
  input      [31:0] swap_time,
  input      [31:0] fail_time
);

  // ==========================================================================
  // Initialisation
  // ==========================================================================

  // Entry 0 is cleared in every reset cycle and once more in the first cycle
  // after reset, which is the first cycle of initialisation.
  always @(posedge clk) begin
    if (!rst_n) begin
      init_active  <= 1'b1;
      init_address <= 7'd0;
      init_done    <= 1'b0;
    end else if (init_active) begin
      init_address <= init_address + 7'd1;
      if (init_address == 7'd127) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  // Reset epoch. In the second cycle of initialisation the time port register
  // holds the die time of the first.
  always @(posedge clk) begin
    if (init_active & (init_address == 7'd1))
      epoch <= time_now;
  end

  // ==========================================================================
  // Request state
  // ==========================================================================

  localparam [2:0] IDLE       = 3'd0;
  localparam [2:0] DECODE     = 3'd1;
  localparam [2:0] TABLE      = 3'd2;
  localparam [2:0] TABLE_READ = 3'd3;
  localparam [2:0] CONTEXT    = 3'd4;
  localparam [2:0] RESPOND    = 3'd5;

  reg [2:0]  state;
  reg [6:0]  request_source;
  reg [7:0]  request_tag;
  reg        request_write;
  reg [15:0] request_address;
  reg [63:0] request_data;
  reg [63:0] reply_data;
  reg        reply_error;

  // Address decode
  wire is_local   = (request_address[15:4] == 12'h000);
  wire is_credit  = (request_address[15:3] == 13'h0002);
  wire is_latency = (request_address[15:5] == 11'h001);
  wire is_spray   = (request_address[15:7] == 9'h002);
  wire is_context = (request_address[15:7] == 9'h004);
  wire exists     = is_local | is_credit | is_latency | is_spray | is_context;

  wire [3:0] local_index = request_address[3:0];

  wire decode_write = (state == DECODE) & request_write & is_local;

  // ==========================================================================
  // Registers
  // ==========================================================================

  reg [15:0] release_setting;

  assign release_normal = release_setting[7:0];
  assign release_fail   = release_setting[15:8];

  always @(posedge clk) begin
    if (!rst_n) begin
      endpoint        <= 7'd0;
      endpoint_valid  <= 1'b0;
      credit_pool     <= 7'd64;
      credit_timeout  <= 16'd1024;
      release_setting <= 16'h0104;
    end else if (decode_write) begin
      case (local_index)
        4'h0: begin
          endpoint       <= request_data[6:0];
          endpoint_valid <= 1'b1;
        end
        4'h3: begin
          if (request_data[6:0] == 7'd0)
            credit_pool <= 7'd1;
          else if (request_data[6:0] > 7'd64)
            credit_pool <= 7'd64;
          else
            credit_pool <= request_data[6:0];
        end
        4'h4:    credit_timeout  <= request_data[15:0];
        4'h5:    release_setting <= request_data[15:0];
        default: ;
      endcase
    end
  end

  assign failed_write   = decode_write & (local_index == 4'h2);
  assign failed_clear   = request_data[7:0];
  assign failed_discard = request_data[15:8];

  // Local read
  reg [63:0] local_read_data;

  always @(*) begin
    case (local_index)
      4'h0:    local_read_data = {55'd0, endpoint_valid, 1'b0, endpoint};
      4'h1:    local_read_data = {32'd0, clear_pending, link_down, failed_mask, 6'd0, reroute_busy, init_done};
      4'h2:    local_read_data = {56'd0, failed_mask};
      4'h3:    local_read_data = {57'd0, credit_pool};
      4'h4:    local_read_data = {48'd0, credit_timeout};
      4'h5:    local_read_data = {48'd0, release_setting};
      4'h6:    local_read_data = {32'd0, tx_drop_count};
      4'h7:    local_read_data = {32'd0, rx_duplicate_count};
      4'h8:    local_read_data = {32'd0, rx_stale_count};
      4'h9:    local_read_data = {32'd0, rx_window_count};
      4'hA:    local_read_data = {32'd0, rx_mgmt_drop_count};
      4'hB:    local_read_data = {32'd0, rx_lost_count};
      4'hC:    local_read_data = {32'd0, release_count};
      4'hD:    local_read_data = {32'd0, reroute_count};
      4'hE:    local_read_data = {32'd0, swap_time};
      default: local_read_data = {32'd0, fail_time};
    endcase
  end

  assign monitor_address = request_address[5:0];

  // ==========================================================================
  // Request sequencer
  // ==========================================================================

  // Table accesses wait while a reroute pass runs, so both tables agree
  wire table_go = (state == TABLE) & ~reroute_busy;

  assign table_request    = table_go;
  assign table_write      = request_write;
  assign table_address    = request_address[6:0];
  assign table_write_data = request_data;

  assign context_read_valid   = (state == DECODE) & is_context & ~request_write;
  assign context_read_address = request_address[6:0];

  assign mgmt_busy      = (state != IDLE);
  assign response_valid = (state == RESPOND);

  always @(posedge clk) begin
    if (!rst_n)
      state <= IDLE;
    else begin
      case (state)
        IDLE:
          if (mgmt_request_valid)
            state <= DECODE;
        DECODE:
          if (is_spray)
            state <= TABLE;
          else if (is_context & ~request_write)
            state <= CONTEXT;
          else
            state <= RESPOND;
        TABLE:
          if (table_go)
            state <= request_write ? RESPOND : TABLE_READ;
        TABLE_READ:
          state <= RESPOND;
        CONTEXT:
          if (context_read_done)
            state <= RESPOND;
        RESPOND:
          if (response_taken)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // Request fields
  always @(posedge clk) begin
    if ((state == IDLE) & mgmt_request_valid) begin
      request_source  <= mgmt_request_source;
      request_tag     <= mgmt_request_tag;
      request_write   <= mgmt_request_write;
      request_address <= mgmt_request_address;
      request_data    <= mgmt_request_data;
    end
  end

  // Reply word, zero for a write
  always @(posedge clk) begin
    if (state == DECODE) begin
      reply_error <= ~exists;
      if (request_write | ~exists)
        reply_data <= 64'd0;
      else if (is_local)
        reply_data <= local_read_data;
      else
        reply_data <= monitor_read_data;
    end else if (state == TABLE_READ)
      reply_data <= table_read_data;
    else if ((state == CONTEXT) & context_read_done)
      reply_data <= {23'd0, context_read_data[40:0]};
  end

  // ==========================================================================
  // Response flit
  // ==========================================================================

  // Payload bits 511:80, type 2, destination the requesting source
  assign response_body = {336'd0,
                          reply_data,
                          request_address,
                          6'd0,
                          reply_error,
                          request_write,
                          request_tag,
                          2'd2,
                          request_source};

endmodule
