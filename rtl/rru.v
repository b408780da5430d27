// ============================================================================
// rru.v : reroute unit top level
// ============================================================================
module rru #(
  parameter BANKS = 8
) (
  input          clk,
  input          die_rst_n,
  input  [7:0]   die_credit,
  input  [7:0]   die_link_down,
  input  [31:0]  die_time,

  input          mac_tx_valid,
  input  [511:0] mac_tx_data,
  output         mac_tx_ready,

  output         mac_rx_valid,
  output [511:0] mac_rx_data,
  input          mac_rx_ready,

  output         xbar_eg_valid,
  output [2:0]   xbar_eg_plane,
  output [511:0] xbar_eg_data,

  input          xbar_in_valid,
  input  [2:0]   xbar_in_plane,
  input  [511:0] xbar_in_data,
  output [7:0]   xbar_in_credit,

  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // ==========================================================================
  // Reset and time
  // ==========================================================================

  // Reset copies: one per unit, then one per group of 16 sources in the
  // reorder control, per bank in the allocator and per plane in the monitor
  localparam UNIT_RESETS  = 14;
  localparam GROUP_RESETS = UNIT_RESETS;
  localparam BANK_RESETS  = GROUP_RESETS + 8;
  localparam PLANE_RESETS = BANK_RESETS + BANKS;
  localparam RESET_COPIES = PLANE_RESETS + 8;

  wire [RESET_COPIES-1:0] rst_n;
  wire                    port_rst_n;
  wire [31:0]             time_now;

  reset_pipe #(
    .COPIES (RESET_COPIES)
  ) u_reset_pipe (
    .clk       (clk),
    .die_rst_n  (die_rst_n),
    .port_rst_n (port_rst_n),
    .rst_n      (rst_n)
  );

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  // Initialisation and settings
  wire        init_active;
  wire [6:0]  init_address;
  wire        init_done;
  wire [14:0] epoch;
  wire [6:0]  endpoint;
  wire        endpoint_valid;
  wire [6:0]  credit_pool;
  wire [15:0] credit_timeout;
  wire [7:0]  release_normal;
  wire [7:0]  release_fail;

  // Management requests and responses
  wire        mgmt_request_valid;
  wire [6:0]  mgmt_request_source;
  wire [7:0]  mgmt_request_tag;
  wire        mgmt_request_write;
  wire [15:0] mgmt_request_address;
  wire [63:0] mgmt_request_data;
  wire        mgmt_busy;
  wire        response_valid;
  wire [440:0] response_body;
  wire        response_taken;
  wire        context_read_valid;
  wire [6:0]  context_read_address;
  wire        context_read_done;
  wire [63:0] context_read_data;

  // Spray tables
  wire        table_request;
  wire        table_write;
  wire [6:0]  table_address;
  wire [63:0] table_write_data;
  wire [63:0] table_read_data;
  wire        shadow_is_active;
  wire        swap;
  wire        shadow_enable;
  wire        shadow_write;
  wire [6:0]  shadow_address;
  wire [63:0] shadow_write_data;
  wire [63:0] shadow_read_data;
  wire        reroute_busy;

  // Transmit pipeline
  wire         t0_valid;
  wire [8:0]   t0_header;
  wire         t0_accept;
  wire [440:0] t1_body;
  wire         t1_leave;
  wire         result_valid;
  wire [2:0]   result_plane;
  wire [15:0]  result_sequence;
  wire         result_restart;
  wire [440:0] result_body;

  // Planes
  wire [7:0]  plane_send;
  wire [7:0]  credit_ready;
  wire [7:0]  failed_mask;
  wire [7:0]  link_down;
  wire [7:0]  clear_pending;
  wire        plane_failed_event;
  wire        failed_write;
  wire [7:0]  failed_clear;
  wire [7:0]  failed_discard;
  wire [5:0]  monitor_address;
  wire [63:0] monitor_read_data;
  wire        latency_valid;
  wire [2:0]  latency_plane;
  wire [31:0] latency_value;

  // Receive pipeline
  wire [511:0] capture_data;
  wire         capture_data_valid;
  wire         arrival_valid;
  wire [6:0]   arrival_source;
  wire [127:0] arrival_select;
  wire [15:0]  arrival_sequence;
  wire         arrival_restart;
  wire [14:0]  arrival_epoch;
  wire [2:0]   arrival_plane;
  wire         alloc_valid;
  wire [8:0]   alloc_slot;
  wire         pick_valid;
  wire [6:0]   pick_source;
  wire [3:0]   pick_position;
  wire [127:0] ready_stay;
  wire [127:0] source_ready;
  wire [127:0] ready_step;
  wire [511:0] head_position;
  wire         drain_hold;
  wire         drain_room_idle;
  wire         drain_room_pick;
  wire [191:0] slotmap_row;
  wire         forward_valid;
  wire [11:0]  forward_entry;
  wire         drain_read_valid;
  wire [2:0]   drain_read_pair;
  wire         issue_valid;
  wire [8:0]   issue_slot;
  wire [2:0]   issue_plane;
  wire         return_valid;
  wire [511:0] return_data;
  wire         visit_valid;
  wire [6:0]   visit_source;
  wire [15:0]  visit_expected;
  wire         visit_head_missing;
  wire         visit_later_present;
  wire         visit_expected_set;
  wire         release_request_valid;
  wire [6:0]   release_request_source;
  wire         release_free_valid;
  wire [8:0]   release_free_slot;
  wire         drop_credit_valid;
  wire [2:0]   drop_credit_plane;
  wire         discard_credit_valid;
  wire [2:0]   discard_credit_plane;
  wire [6:0]   discard_credit_source;
  wire         accept_valid;
  wire [6:0]   accept_source;
  wire [2:0]   accept_plane;
  wire [6:0]   issue_source;
  wire         ingress_valid;
  wire [2:0]   ingress_plane;
  wire [7:0]   plane_full;
  wire         visit_kept_out;
  wire         sweep_end;
  wire         mgmt_credit_valid;
  wire [2:0]   mgmt_credit_plane;

  // Counters
  wire [31:0] tx_drop_count;
  wire [31:0] rx_duplicate_count;
  wire [31:0] rx_stale_count;
  wire [31:0] rx_window_count;
  wire [31:0] rx_mgmt_drop_count;
  wire [31:0] rx_lost_count;
  wire [31:0] release_count;
  wire [31:0] reroute_count;
  wire [31:0] swap_time;
  wire [31:0] fail_time;

  // ==========================================================================
  // Transmit
  // ==========================================================================

  tx_port u_tx_port (
    .clk            (clk),
    .rst_n          (rst_n[0]),
    .port_rst_n     (port_rst_n),
    .mac_tx_valid   (mac_tx_valid),
    .mac_tx_data    (mac_tx_data),
    .mac_tx_ready   (mac_tx_ready),
    .init_done      (init_done),
    .endpoint_valid (endpoint_valid),
    .response_valid (response_valid),
    .response_body  (response_body),
    .response_taken (response_taken),
    .t0_valid       (t0_valid),
    .t0_header      (t0_header),
    .t0_accept      (t0_accept),
    .t1_body        (t1_body),
    .t1_leave       (t1_leave)
  );

  spray u_spray (
    .clk               (clk),
    .rst_n             (rst_n[1]),
    .test_enable       (scan_en),
    .t0_valid          (t0_valid),
    .t0_header         (t0_header),
    .t0_accept         (t0_accept),
    .t1_body           (t1_body),
    .t1_leave          (t1_leave),
    .failed_mask       (failed_mask),
    .credit_ready      (credit_ready),
    .plane_send        (plane_send),
    .result_valid      (result_valid),
    .result_plane      (result_plane),
    .result_sequence   (result_sequence),
    .result_restart    (result_restart),
    .result_body       (result_body),
    .init_active       (init_active),
    .init_address      (init_address),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_read_data   (table_read_data),
    .shadow_is_active  (shadow_is_active),
    .swap              (swap),
    .shadow_enable     (shadow_enable),
    .shadow_write      (shadow_write),
    .shadow_address    (shadow_address),
    .shadow_write_data (shadow_write_data),
    .shadow_read_data  (shadow_read_data),
    .tx_drop_count     (tx_drop_count)
  );

  egress_stamp u_egress_stamp (
    .clk             (clk),
    .rst_n           (rst_n[2]),
    .port_rst_n      (port_rst_n),
    .result_valid    (result_valid),
    .result_plane    (result_plane),
    .result_sequence (result_sequence),
    .result_restart  (result_restart),
    .result_body     (result_body),
    .endpoint        (endpoint),
    .epoch           (epoch),
    .time_now        (time_now),
    .xbar_eg_valid   (xbar_eg_valid),
    .xbar_eg_plane   (xbar_eg_plane),
    .xbar_eg_data    (xbar_eg_data)
  );

  // ==========================================================================
  // Planes and reroute
  // ==========================================================================

  plane_monitor u_plane_monitor (
    .clk                (clk),
    .rst_n              (rst_n[3]),
    .plane_rst_n        (rst_n[PLANE_RESETS +: 8]),
    .die_credit         (die_credit),
    .die_link_down      (die_link_down),
    .die_time           (die_time),
    .time_now           (time_now),
    .init_done          (init_done),
    .credit_pool        (credit_pool),
    .credit_timeout     (credit_timeout),
    .plane_send         (plane_send),
    .credit_ready       (credit_ready),
    .failed_mask        (failed_mask),
    .link_down          (link_down),
    .clear_pending      (clear_pending),
    .plane_failed_event (plane_failed_event),
    .fail_time          (fail_time),
    .failed_write       (failed_write),
    .failed_clear       (failed_clear),
    .failed_discard     (failed_discard),
    .latency_valid      (latency_valid),
    .latency_plane      (latency_plane),
    .latency_value      (latency_value),
    .monitor_address    (monitor_address),
    .monitor_read_data  (monitor_read_data)
  );

  reroute u_reroute (
    .clk                (clk),
    .rst_n              (rst_n[4]),
    .failed_mask        (failed_mask),
    .plane_failed_event (plane_failed_event),
    .time_now           (time_now),
    .shadow_enable      (shadow_enable),
    .shadow_write       (shadow_write),
    .shadow_address     (shadow_address),
    .shadow_write_data  (shadow_write_data),
    .shadow_read_data   (shadow_read_data),
    .shadow_is_active   (shadow_is_active),
    .swap               (swap),
    .reroute_busy       (reroute_busy),
    .reroute_count      (reroute_count),
    .swap_time          (swap_time)
  );

  // ==========================================================================
  // Management
  // ==========================================================================

  mgmt u_mgmt (
    .clk                  (clk),
    .rst_n                (rst_n[5]),
    .time_now             (time_now[14:0]),
    .init_active          (init_active),
    .init_address         (init_address),
    .init_done            (init_done),
    .epoch                (epoch),
    .mgmt_request_valid   (mgmt_request_valid),
    .mgmt_request_source  (mgmt_request_source),
    .mgmt_request_tag     (mgmt_request_tag),
    .mgmt_request_write   (mgmt_request_write),
    .mgmt_request_address (mgmt_request_address),
    .mgmt_request_data    (mgmt_request_data),
    .mgmt_busy            (mgmt_busy),
    .response_valid       (response_valid),
    .response_body        (response_body),
    .response_taken       (response_taken),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_address        (table_address),
    .table_write_data     (table_write_data),
    .table_read_data      (table_read_data),
    .reroute_busy         (reroute_busy),
    .context_read_valid   (context_read_valid),
    .context_read_address (context_read_address),
    .context_read_done    (context_read_done),
    .context_read_data    (context_read_data),
    .endpoint             (endpoint),
    .endpoint_valid       (endpoint_valid),
    .credit_pool          (credit_pool),
    .credit_timeout       (credit_timeout),
    .release_normal       (release_normal),
    .release_fail         (release_fail),
    .failed_write         (failed_write),
    .failed_clear         (failed_clear),
    .failed_discard       (failed_discard),
    .failed_mask          (failed_mask),
    .link_down            (link_down),
    .clear_pending        (clear_pending),
    .monitor_address      (monitor_address),
    .monitor_read_data    (monitor_read_data),
    .tx_drop_count        (tx_drop_count),
    .rx_duplicate_count   (rx_duplicate_count),
    .rx_stale_count       (rx_stale_count),
    .rx_window_count      (rx_window_count),
    .rx_mgmt_drop_count   (rx_mgmt_drop_count),
    .rx_lost_count        (rx_lost_count),
    .release_count        (release_count),
    .reroute_count        (reroute_count),
    .swap_time            (swap_time),
    .fail_time            (fail_time)
  );

  // ==========================================================================
  // Receive
  // ==========================================================================

  rx_capture u_rx_capture (
    .clk                  (clk),
    .rst_n                (rst_n[6]),
    .init_done            (init_done),
    .xbar_in_valid        (xbar_in_valid),
    .xbar_in_plane        (xbar_in_plane),
    .xbar_in_data         (xbar_in_data),
    .time_now             (time_now),
    .capture_data         (capture_data),
    .capture_data_valid   (capture_data_valid),
    .ingress_valid        (ingress_valid),
    .ingress_plane        (ingress_plane),
    .arrival_valid        (arrival_valid),
    .arrival_source       (arrival_source),
    .arrival_select       (arrival_select),
    .arrival_sequence     (arrival_sequence),
    .arrival_restart      (arrival_restart),
    .arrival_epoch        (arrival_epoch),
    .arrival_plane        (arrival_plane),
    .mgmt_busy            (mgmt_busy),
    .mgmt_request_valid   (mgmt_request_valid),
    .mgmt_request_source  (mgmt_request_source),
    .mgmt_request_tag     (mgmt_request_tag),
    .mgmt_request_write   (mgmt_request_write),
    .mgmt_request_address (mgmt_request_address),
    .mgmt_request_data    (mgmt_request_data),
    .mgmt_credit_valid    (mgmt_credit_valid),
    .mgmt_credit_plane    (mgmt_credit_plane),
    .rx_mgmt_drop_count   (rx_mgmt_drop_count),
    .latency_valid        (latency_valid),
    .latency_plane        (latency_plane),
    .latency_value        (latency_value)
  );

  reorder_ctrl u_reorder_ctrl (
    .clk                    (clk),
    .rst_n                  (rst_n[7]),
    .group_rst_n            (rst_n[GROUP_RESETS +: 8]),
    .test_enable            (scan_en),
    .arrival_valid          (arrival_valid),
    .arrival_source         (arrival_source),
    .arrival_select         (arrival_select),
    .arrival_sequence       (arrival_sequence),
    .arrival_restart        (arrival_restart),
    .arrival_epoch          (arrival_epoch),
    .arrival_plane          (arrival_plane),
    .alloc_valid            (alloc_valid),
    .alloc_slot             (alloc_slot),
    .pick_valid             (pick_valid),
    .pick_source            (pick_source),
    .pick_position          (pick_position),
    .ready_stay             (ready_stay),
    .ready_step             (ready_step),
    .head_position          (head_position),
    .drain_hold             (drain_hold),
    .slotmap_row            (slotmap_row),
    .forward_valid          (forward_valid),
    .forward_entry          (forward_entry),
    .visit_valid            (visit_valid),
    .visit_source           (visit_source),
    .visit_expected         (visit_expected),
    .visit_head_missing     (visit_head_missing),
    .visit_later_present    (visit_later_present),
    .visit_expected_set     (visit_expected_set),
    .release_request_valid  (release_request_valid),
    .release_request_source (release_request_source),
    .release_free_valid     (release_free_valid),
    .release_free_slot      (release_free_slot),
    .drop_credit_valid      (drop_credit_valid),
    .drop_credit_plane      (drop_credit_plane),
    .discard_credit_valid   (discard_credit_valid),
    .discard_credit_plane   (discard_credit_plane),
    .discard_credit_source  (discard_credit_source),
    .accept_valid           (accept_valid),
    .accept_source          (accept_source),
    .accept_plane           (accept_plane),
    .rx_duplicate_count     (rx_duplicate_count),
    .rx_stale_count         (rx_stale_count),
    .rx_window_count        (rx_window_count),
    .rx_lost_count          (rx_lost_count),
    .release_count          (release_count)
  );

  // The drained slot is freed on the edge of its bank read
  slot_alloc #(
    .BANKS (BANKS)
  ) u_slot_alloc (
    .clk                (clk),
    .rst_n              (rst_n[8]),
    .bank_rst_n         (rst_n[BANK_RESETS +: BANKS]),
    .alloc_request      (capture_data_valid),
    .drain_read_valid   (drain_read_valid),
    .drain_read_pair    (drain_read_pair),
    .drain_free_valid   (issue_valid),
    .drain_free_slot    (issue_slot),
    .release_free_valid (release_free_valid),
    .release_free_slot  (release_free_slot),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot)
  );

  drain_sched u_drain_sched (
    .clk              (clk),
    .rst_n            (rst_n[9]),
    .init_done        (init_done),
    .ready_stay       (ready_stay),
    .ready_step       (ready_step),
    .head_position    (head_position),
    .drain_room_idle  (drain_room_idle),
    .drain_room_pick  (drain_room_pick),
    .drain_hold       (drain_hold),
    .source_ready     (source_ready),
    .pick_valid       (pick_valid),
    .pick_source      (pick_source),
    .pick_position    (pick_position),
    .slotmap_row      (slotmap_row),
    .forward_valid    (forward_valid),
    .forward_entry    (forward_entry),
    .drain_read_valid (drain_read_valid),
    .drain_read_pair  (drain_read_pair),
    .issue_valid      (issue_valid),
    .issue_slot       (issue_slot),
    .issue_plane      (issue_plane),
    .issue_source     (issue_source)
  );

  bank_xbar #(
    .BANKS (BANKS)
  ) u_bank_xbar (
    .clk                (clk),
    .rst_n              (rst_n[10]),
    .test_enable        (scan_en),
    .capture_data       (capture_data),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .issue_valid        (issue_valid),
    .issue_slot         (issue_slot),
    .return_valid       (return_valid),
    .return_data        (return_data)
  );

  rx_port u_rx_port (
    .clk                  (clk),
    .rst_n                (rst_n[11]),
    .port_rst_n           (port_rst_n),
    .init_done            (init_done),
    .mac_rx_ready         (mac_rx_ready),
    .mac_rx_valid         (mac_rx_valid),
    .mac_rx_data          (mac_rx_data),
    .return_valid         (return_valid),
    .return_data          (return_data),
    .pick_valid           (pick_valid),
    .drain_room_idle      (drain_room_idle),
    .drain_room_pick      (drain_room_pick),
    .drain_credit_valid   (issue_valid),
    .drain_credit_plane   (issue_plane),
    .discard_credit_valid (discard_credit_valid),
    .discard_credit_plane (discard_credit_plane),
    .drop_credit_valid    (drop_credit_valid),
    .drop_credit_plane    (drop_credit_plane),
    .mgmt_credit_valid    (mgmt_credit_valid),
    .mgmt_credit_plane    (mgmt_credit_plane),
    .xbar_in_credit       (xbar_in_credit),
    .ingress_valid        (ingress_valid),
    .ingress_plane        (ingress_plane),
    .plane_full           (plane_full)
  );

  gap_sweeper u_gap_sweeper (
    .clk                    (clk),
    .rst_n                  (rst_n[12]),
    .test_enable            (scan_en),
    .init_active            (init_active),
    .init_address           (init_address),
    .init_done              (init_done),
    .release_normal         (release_normal),
    .release_fail           (release_fail),
    .plane_failed_event     (plane_failed_event),
    .context_read_valid     (context_read_valid),
    .context_read_address   (context_read_address),
    .context_read_done      (context_read_done),
    .context_read_data      (context_read_data),
    .visit_valid            (visit_valid),
    .visit_source           (visit_source),
    .visit_expected         (visit_expected),
    .visit_head_missing     (visit_head_missing),
    .visit_later_present    (visit_later_present),
    .visit_expected_set     (visit_expected_set),
    .visit_kept_out         (visit_kept_out),
    .sweep_end              (sweep_end),
    .release_request_valid  (release_request_valid),
    .release_request_source (release_request_source)
  );

  plane_hold u_plane_hold (
    .clk             (clk),
    .rst_n           (rst_n[13]),
    .init_active     (init_active),
    .init_address    (init_address),
    .release_normal  (release_normal),
    .accept_valid    (accept_valid),
    .accept_source   (accept_source),
    .accept_plane    (accept_plane),
    .issue_valid     (issue_valid),
    .issue_source    (issue_source),
    .issue_plane     (issue_plane),
    .discard_valid   (discard_credit_valid),
    .discard_source  (discard_credit_source),
    .discard_plane   (discard_credit_plane),
    .stamp_valid     (capture_data_valid),
    .stamp_plane     (ingress_plane),
    .stamp_value     (capture_data[79:48]),
    .stamp_age       (latency_value),
    .time_now        (time_now),
    .plane_full      (plane_full),
    .source_ready    (source_ready),
    .failed_mask     (failed_mask),
    .drain_room_idle (drain_room_idle),
    .sweep_end       (sweep_end),
    .visit_valid     (visit_valid),
    .visit_source    (visit_source),
    .visit_kept_out  (visit_kept_out)
  );

endmodule
