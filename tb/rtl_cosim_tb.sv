// ============================================================================
// rtl_cosim_tb.sv : drain pick and gap sweeper against an older revision
// ============================================================================
module rtl_cosim_tb;

  reg          clk = 1'b0;
  reg          rst_n;
  reg          init_done;
  reg  [127:0] ready_stay;
  reg  [127:0] ready_step;
  reg  [511:0] head_position;
  reg          room_idle;
  reg          room_pick;
  reg          hold;
  reg  [191:0] row;
  reg          forward_valid;
  reg  [11:0]  forward_entry;

  reg  [7:0]   release_normal;
  reg  [7:0]   release_fail;
  reg          fail_event;
  reg          head_missing;
  reg          later_present;
  reg          expected_set;
  reg          kept_out;
  reg  [15:0]  expected;
  reg          read_valid;
  reg  [6:0]   read_address;

  // Drain pick, both revisions
  wire         gold_pick_valid, gate_pick_valid;
  wire [6:0]   gold_pick_source, gate_pick_source;
  wire [3:0]   gold_pick_position, gate_pick_position;
  wire         gold_read_valid, gate_read_valid;
  wire [2:0]   gold_read_pair, gate_read_pair;
  wire         gold_issue_valid, gate_issue_valid;
  wire [8:0]   gold_issue_slot, gate_issue_slot;
  wire [2:0]   gold_issue_plane, gate_issue_plane;
  wire [6:0]   gold_issue_source, gate_issue_source;

  drain_sched_gold u_gold_drain (
    .clk (clk), .rst_n (rst_n), .init_done (init_done),
    .ready_stay (ready_stay), .ready_step (ready_step), .head_position (head_position),
    .drain_room_idle (room_idle), .drain_room_pick (room_pick), .drain_hold (hold),
    .pick_valid (gold_pick_valid), .pick_source (gold_pick_source), .pick_position (gold_pick_position),
    .slotmap_row (row), .forward_valid (forward_valid), .forward_entry (forward_entry),
    .drain_read_valid (gold_read_valid), .drain_read_pair (gold_read_pair),
    .issue_valid (gold_issue_valid), .issue_slot (gold_issue_slot),
    .issue_plane (gold_issue_plane), .issue_source (gold_issue_source)
  );

  drain_sched u_gate_drain (
    .clk (clk), .rst_n (rst_n), .init_done (init_done),
    .ready_stay (ready_stay), .ready_step (ready_step), .head_position (head_position),
    .drain_room_idle (room_idle), .drain_room_pick (room_pick), .drain_hold (hold),
    .pick_valid (gate_pick_valid), .pick_source (gate_pick_source), .pick_position (gate_pick_position),
    .slotmap_row (row), .forward_valid (forward_valid), .forward_entry (forward_entry),
    .drain_read_valid (gate_read_valid), .drain_read_pair (gate_read_pair),
    .issue_valid (gate_issue_valid), .issue_slot (gate_issue_slot),
    .issue_plane (gate_issue_plane), .issue_source (gate_issue_source)
  );

  // Gap sweeper, both revisions
  wire         gold_visit_valid, gate_visit_valid;
  wire [6:0]   gold_visit_source, gate_visit_source;
  wire         gold_sweep_end, gate_sweep_end;
  wire         gold_release_valid, gate_release_valid;
  wire [6:0]   gold_release_source, gate_release_source;
  wire         gold_read_done, gate_read_done;
  wire [63:0]  gold_read_data, gate_read_data;

  gap_sweeper_gold u_gold_sweeper (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .init_active (1'b0), .init_address (7'd0), .init_done (init_done),
    .release_normal (release_normal), .release_fail (release_fail), .plane_failed_event (fail_event),
    .context_read_valid (read_valid), .context_read_address (read_address),
    .context_read_done (gold_read_done), .context_read_data (gold_read_data),
    .visit_valid (gold_visit_valid), .visit_source (gold_visit_source), .visit_expected (expected),
    .visit_head_missing (head_missing), .visit_later_present (later_present),
    .visit_expected_set (expected_set), .visit_kept_out (kept_out), .sweep_end (gold_sweep_end),
    .release_request_valid (gold_release_valid), .release_request_source (gold_release_source)
  );

  gap_sweeper u_gate_sweeper (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .init_active (1'b0), .init_address (7'd0), .init_done (init_done),
    .release_normal (release_normal), .release_fail (release_fail), .plane_failed_event (fail_event),
    .context_read_valid (read_valid), .context_read_address (read_address),
    .context_read_done (gate_read_done), .context_read_data (gate_read_data),
    .visit_valid (gate_visit_valid), .visit_source (gate_visit_source), .visit_expected (expected),
    .visit_head_missing (head_missing), .visit_later_present (later_present),
    .visit_expected_set (expected_set), .visit_kept_out (kept_out), .sweep_end (gate_sweep_end),
    .release_request_valid (gate_release_valid), .release_request_source (gate_release_source)
  );

  function automatic [127:0] draw(input integer percent);
    integer bit_index;
    begin
      draw = 128'd0;
      for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1)
        draw[bit_index] = ($urandom % 100) < percent;
    end
  endfunction

  integer cycle;
  integer density;
  integer picks;
  integer releases;
  integer errors;

  // Ready densities step through 2, 20, 60 and 95 % every 5,000 cycles,
  // and a reset comes every 50,000 cycles
  initial begin
    errors = 0;
    picks = 0;
    releases = 0;
    rst_n = 1'b0;
    init_done = 1'b0;
    {ready_stay, ready_step, head_position, row} = 0;
    {room_idle, room_pick, hold, forward_valid, forward_entry} = 0;
    {fail_event, head_missing, later_present, expected_set, kept_out, expected, read_valid, read_address} = 0;
    release_normal = 8'd4;
    release_fail = 8'd1;
    repeat (4) begin
      #1 clk = 1'b1;
      #1 clk = 1'b0;
    end
    rst_n = 1'b1;
    init_done = 1'b1;

    for (cycle = 0; cycle < 400000; cycle = cycle + 1) begin
      case ((cycle / 5000) % 4)
        0: density = 2;
        1: density = 20;
        2: density = 60;
        default: density = 95;
      endcase
      ready_stay = draw(density);
      ready_step = draw(density);
      head_position = {draw(50), draw(50), draw(50), draw(50)};
      room_idle = ($urandom % 100) < 90;
      room_pick = ($urandom % 100) < 85;
      hold = ($urandom % 100) < 3;
      row = {draw(50), draw(50)};
      forward_valid = $urandom % 2;
      forward_entry = $urandom;

      if ($urandom % 50 == 0)
        release_normal = $urandom % 6;
      if ($urandom % 50 == 0)
        release_fail = $urandom % 4;
      fail_event = ($urandom % 1500) == 0;
      head_missing = ($urandom % 50) != 0;
      later_present = ($urandom % 50) != 0;
      expected_set = ($urandom % 8) == 0;
      kept_out = ($urandom % 3) == 0;
      if ($urandom % 3000 == 0)
        expected = $urandom;
      read_valid = ($urandom % 40) == 0;
      read_address = $urandom;

      if (cycle % 50000 == 777)
        rst_n = 1'b0;
      else if (cycle % 50000 == 781)
        rst_n = 1'b1;

      #1 clk = 1'b1;
      #1 clk = 1'b0;

      if (rst_n) begin
        if ({gold_pick_valid, gold_pick_source, gold_pick_position, gold_read_valid, gold_read_pair,
             gold_issue_valid, gold_issue_slot, gold_issue_plane, gold_issue_source} !==
            {gate_pick_valid, gate_pick_source, gate_pick_position, gate_read_valid, gate_read_pair,
             gate_issue_valid, gate_issue_slot, gate_issue_plane, gate_issue_source}) begin
          errors = errors + 1;
          if (errors <= 5)
            $display("COSIM drain pick differs in cycle %0d", cycle);
        end
        if ({gold_visit_valid, gold_visit_source, gold_sweep_end, gold_release_valid, gold_release_source, gold_read_done} !==
            {gate_visit_valid, gate_visit_source, gate_sweep_end, gate_release_valid, gate_release_source, gate_read_done} ||
            (gold_read_done && gold_read_data !== gate_read_data)) begin
          errors = errors + 1;
          if (errors <= 5)
            $display("COSIM gap sweeper differs in cycle %0d", cycle);
        end
        picks = picks + gold_pick_valid;
        releases = releases + gold_release_valid;
      end
    end

    $display("COSIM %0d cycles, %0d picks, %0d releases, %0d differences", cycle, picks, releases, errors);
    if (picks == 0 || releases == 0)
      $display("COSIM FAIL: the draw made no pick or no release");
    else if (errors == 0)
      $display("COSIM PASS");
    else
      $display("COSIM FAIL");
    $finish;
  end

endmodule
