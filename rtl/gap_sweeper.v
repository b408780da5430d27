// ============================================================================
// gap_sweeper.v : per-source gap ageing, release and context RAM
// ============================================================================
module gap_sweeper (
  input              clk,
  input              rst_n,
  input              test_enable,

  // Initialisation and settings
  input              init_active,
  input      [6:0]   init_address,
  input              init_done,
  input      [7:0]   release_normal,
  input      [7:0]   release_fail,
  input              plane_failed_event,

  // Management read of CONTEXT[s]
  input              context_read_valid,
  input      [6:0]   context_read_address,
  output reg         context_read_done,
  output reg [63:0]  context_read_data,

  // Visit of the reorder state
  output             visit_valid,
  output     [6:0]   visit_source,
  input      [15:0]  visit_expected,
  input              visit_head_missing,
  input              visit_later_present,
  input              visit_expected_set,
  input              visit_kept_out,
  output             sweep_end,

  // Releases
  output reg         release_request_valid,
  output reg [6:0]   release_request_source
);

  // --------------------------------------------------------------------------
  // Frame of four cycles
  // --------------------------------------------------------------------------
  // Phase 3 reads the context of the next source, phase 0 visits it and
  // registers the word, and phase 1 writes it back. Phase 2 serves
  // management reads, so no read and write meet on one edge. The frame
  // starts in phase 3, so that the first visit has its word.
  reg  [1:0]   phase;
  reg  [6:0]   source;

  always @(posedge clk) begin
    if (!rst_n || !init_done) begin
      phase <= 2'd3;
      source <= 7'd0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd1)
        source <= source + 7'd1;
    end
  end

  wire         phase_fetch = init_done & (phase == 2'd3);
  wire         phase_visit = init_done & (phase == 2'd0);
  wire         phase_write = init_done & (phase == 2'd1);
  wire         phase_read  = init_done & (phase == 2'd2);

  assign visit_valid = phase_visit;
  assign visit_source = source;
  assign sweep_end = phase_write & (source == 7'd127);

  // --------------------------------------------------------------------------
  // Post-failure sweeps
  // --------------------------------------------------------------------------
  // The post-failure setting lasts one sweep more than its own value, so a
  // gap that the first of these sweeps finds can still reach it. The window
  // ends once the count reaches the last visit of the setting that RELEASE
  // holds now, so a write that lowers RELEASE[15:8] below the count ends it
  // at the next visit (Rewarewa-RRU interface, sections 6.4 and 7)
  reg          fail_active;
  reg  [14:0]  fail_visits;

  wire [14:0]  fail_last = {release_fail, 7'h7F};

  always @(posedge clk) begin
    if (!rst_n) begin
      fail_active <= 1'b0;
      fail_visits <= 15'd0;
    end else if (plane_failed_event) begin
      fail_active <= 1'b1;
      fail_visits <= 15'd0;
    end else if (phase_write && fail_active) begin
      fail_visits <= fail_visits + 15'd1;
      if (fail_visits >= fail_last)
        fail_active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Visit
  // --------------------------------------------------------------------------
  wire [63:0]  ram_word;
  reg  [40:0]  stored_word;

  always @(posedge clk) begin
    if (phase_visit)
      stored_word <= ram_word[40:0];
  end

  wire [15:0]  stored_expected = stored_word[15:0];
  wire [7:0]   stored_visits   = stored_word[23:16];
  wire [15:0]  stored_releases = stored_word[39:24];
  wire         stored_seen     = stored_word[40];

  // A visit counts only when the last visit saw the same gap, so the first
  // visit that finds a gap starts its age at zero. A gap whose head may
  // wait behind a plane that the block has filled keeps its count.
  wire         gap             = visit_head_missing & visit_later_present;
  wire         same_gap        = gap & stored_seen & ~visit_expected_set & (visit_expected == stored_expected);
  wire         stuck           = same_gap & ~visit_kept_out;
  wire [7:0]   counted         = stored_visits + {7'd0, stored_visits != 8'hFF};
  wire [7:0]   visits          = stuck ? counted : same_gap ? stored_visits : 8'd0;

  // Both settings are compared with the counted value, and the post-failure
  // flag only selects, so that it stays off the compare
  wire         due_normal      = (release_normal != 8'd0) & (counted >= release_normal);
  wire         due_fail        = (release_fail != 8'd0) & (counted >= release_fail);
  wire         visit_release   = stuck & (fail_active ? due_fail : due_normal);
  wire [15:0]  releases_next   = stored_releases + 16'd1;
  wire [15:0]  visit_releases  = visit_release ? releases_next : stored_releases;
  wire [63:0]  visit_word      = {23'd0, gap, visit_releases, visits, visit_expected};

  // --------------------------------------------------------------------------
  // Release requests
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n)
      release_request_valid <= 1'b0;
    else
      release_request_valid <= phase_write & visit_release;
  end

  always @(posedge clk) begin
    release_request_source <= source;
  end

  // --------------------------------------------------------------------------
  // Management read
  // --------------------------------------------------------------------------
  reg          request_pending;
  reg  [6:0]   request_address;
  reg          request_reading;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_reading <= 1'b0;
      context_read_done <= 1'b0;
    end else begin
      if (context_read_valid)
        request_pending <= 1'b1;
      else if (phase_read)
        request_pending <= 1'b0;
      request_reading <= phase_read & request_pending;
      context_read_done <= request_reading;
    end
  end

  always @(posedge clk) begin
    if (context_read_valid)
      request_address <= context_read_address;
    if (request_reading)
      context_read_data <= ram_word;
  end

  // --------------------------------------------------------------------------
  // Context RAM
  // --------------------------------------------------------------------------
  wire         read_enable   = phase_fetch | (phase_read & request_pending);
  wire [6:0]   read_address  = phase_fetch ? source : request_address;
  wire         write_enable  = init_active | phase_write;
  wire [6:0]   write_address = init_active ? init_address : source;
  wire [63:0]  write_data    = init_active ? 64'd0 : visit_word;

  regfile_128x64 u_context (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (ram_word),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
  );

endmodule
