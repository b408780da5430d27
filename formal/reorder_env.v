// ============================================================================
// reorder_env.v : reorder control with its drain pick and gap sweeper
// ============================================================================
module reorder_env (
  input          clk,
  input          rst_n,
  input          init_done,
  input          init_active,
  input  [6:0]   init_address,

  // Decoded arrival and its slot
  input          arrival_valid,
  input  [6:0]   arrival_source,
  input  [127:0] arrival_select,
  input  [15:0]  arrival_sequence,
  input          arrival_restart,
  input  [14:0]  arrival_epoch,
  input  [2:0]   arrival_plane,
  input          alloc_valid,
  input  [8:0]   alloc_slot,

  // Receive buffer room
  input          drain_room_idle,
  input          drain_room_pick,

  // Sweeper settings and management reads
  input  [7:0]   release_normal,
  input  [7:0]   release_fail,
  input          plane_failed_event,
  input          context_read_valid,
  input  [6:0]   context_read_address,

  // Held-flit verdict of plane_hold, left free
  input          visit_kept_out
);

  // Reset on the first edge
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (!rst_n);
    assume (arrival_select == ({127'd0, 1'b1} << arrival_source));
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------
  wire [127:0] ready_stay;
  wire [127:0] ready_step;
  wire [511:0] head_position;
  wire         drain_hold;
  wire [191:0] slotmap_row;
  wire         forward_valid;
  wire [11:0]  forward_entry;
  wire         pick_valid;
  wire [6:0]   pick_source;
  wire [3:0]   pick_position;
  wire         drain_read_valid;
  wire [2:0]   drain_read_pair;
  wire         issue_valid;
  wire [8:0]   issue_slot;
  wire [2:0]   issue_plane;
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
  wire [31:0]  rx_duplicate_count;
  wire [31:0]  rx_stale_count;
  wire [31:0]  rx_window_count;
  wire [31:0]  rx_lost_count;
  wire [31:0]  release_count;
  wire         context_read_done;
  wire [63:0]  context_read_data;

  reorder_ctrl u_reorder_ctrl (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .group_rst_n            ({8{rst_n}}),
    .test_enable            (1'b0),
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
    .rx_duplicate_count     (rx_duplicate_count),
    .rx_stale_count         (rx_stale_count),
    .rx_window_count        (rx_window_count),
    .rx_lost_count          (rx_lost_count),
    .release_count          (release_count)
  );

  drain_sched u_drain_sched (
    .clk              (clk),
    .rst_n            (rst_n),
    .init_done        (init_done),
    .ready_stay       (ready_stay),
    .ready_step       (ready_step),
    .head_position    (head_position),
    .drain_room_idle  (drain_room_idle),
    .drain_room_pick  (drain_room_pick),
    .drain_hold       (drain_hold),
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
    .issue_plane      (issue_plane)
  );

  gap_sweeper u_gap_sweeper (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_enable            (1'b0),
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
    .sweep_end              (),
    .release_request_valid  (release_request_valid),
    .release_request_source (release_request_source)
  );

endmodule
