// ---------------------------------------------------------------------
// mqm_skip_tb.sv
// Unit testbench of the skip pick and fan-out table
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module mqm_skip_tb;

  // =====================================================================
  // Design under test
  // =====================================================================

  logic         clk             = 1'b0;
  logic         reset           = 1'b1;
  logic         test_mode       = 1'b0;

  logic [3:0]   accept_valid    = '0;
  logic [31:0]  accept_tag      = '0;
  wire  [255:0] pending;
  logic         broadcast_valid = 1'b0;
  logic [7:0]   broadcast_tag   = '0;
  logic [39:0]  slice_cnt_count = '0;
  logic [3:0]   copy_valid      = '0;
  logic [31:0]  copy_tag        = '0;
  wire          skip_valid;
  wire  [7:0]   skip_tag;
  wire          rel_valid;
  wire  [7:0]   rel_tag;
  wire  [8:0]   pending_count;

  logic [95:0]  slice_spare_out = '0;
  wire  [7:0]   report_toggle;
  wire  [63:0]  report_tag;
  wire  [7:0]   grant_toggle;

  for (genvar report = 0; report < 8; report++) begin : skip_report
    assign report_tag[8*report +: 8] = slice_spare_out[12*report +: 8];
    assign report_toggle[report]     = slice_spare_out[12*report + 8];
  end

  mqm_fanout_table u_fanout_table (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .accept_valid    (accept_valid),
    .accept_tag      (accept_tag),
    .pending         (pending),
    .broadcast_valid (broadcast_valid),
    .broadcast_tag   (broadcast_tag),
    .slice_cnt_count (slice_cnt_count),
    .copy_valid      (copy_valid),
    .copy_tag        (copy_tag),
    .skip_valid      (skip_valid),
    .skip_tag        (skip_tag),
    .rel_valid       (rel_valid),
    .rel_tag         (rel_tag),
    .pending_count   (pending_count)
  );

  mqm_skip_pick u_skip_pick (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .report_toggle (report_toggle),
    .report_tag    (report_tag),
    .grant_toggle  (grant_toggle),
    .skip_valid    (skip_valid),
    .skip_tag      (skip_tag)
  );

  always #1 clk = ~clk;

  // =====================================================================
  // Bench state
  // =====================================================================

  typedef struct packed {
    logic [7:0]      tag;
    logic [7:0][4:0] count;
    logic [7:0][4:0] skips;
    logic [7:0]      skip_at;
    logic [7:0]      copy_at;
    logic [7:0]      spread;
    logic [3:0]      wait_cycles;
    logic            manual;
    logic [31:0]     due;
  } multicast_t;

  typedef struct packed {
    logic [7:0]  tag;
    logic [31:0] ready;
  } event_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [39:0] counts;
  } count_slot_t;

  typedef enum logic [1:0] {TAG_FREE, TAG_QUEUED, TAG_ACCEPTED, TAG_LIVE} tag_state_t;

  // Settings
  string       test_name     = "random";
  int          seed          = 1;
  int          delay_option  = 0;
  int          run_cycles    = 20000;
  int          grant_delay [8];
  bit          junk          = 1'b0;
  bit          random_lanes  = 1'b0;
  bit          random_stalls = 1'b0;
  bit          hold_in_reset = 1'b0;
  bit          reset_request = 1'b1;
  int          release_limit = 300;
  int          cycle_limit   = 20000;

  // Rest of the top
  multicast_t  accept_queue [$];
  multicast_t  broadcast_queue [$];
  count_slot_t count_schedule [$];
  event_t      copy_pool [$];

  // Slices
  event_t      slice_backlog [8][$];
  logic [2:0]  grant_pipe [8];

  // Reference model
  tag_state_t  tag_state [256];
  int          tag_accepted [256];
  int          tag_broadcast [256];
  int          tag_remaining [256];
  int          tag_last_event [256];
  int          tag_released [256];
  int          tag_release_count [256];
  bit          tag_overdue [256];

  int          cycle              = 0;
  int          error_count        = 0;
  logic [7:0]  grant_prev         = '0;
  int          passed_over [8];
  int          reports_posted [8];
  int          reports_taken [8];
  int          pick_slice_log [$];
  int          pick_cycle_log [$];
  int          last_accept_cycle  = -100;
  int          last_release_cycle = -100;

  // Figures
  int          launches           = 0;
  int          replicas           = 0;
  int          picks              = 0;
  int          copies             = 0;
  int          releases           = 0;
  int          most_passed_over   = 0;
  int          full_lane_skips    = 0;
  int          same_tag_skips     = 0;
  int          pending_checks     = 0;
  int          quick_reuses       = 0;

  // =====================================================================
  // Common functions
  // =====================================================================

  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    if (limit <= 0) return 0;
    return int'(random_state[47:16] % 32'(limit));
  endfunction

  function automatic logic [31:0] random_word();
    return {16'(random_below(65536)), 16'(random_below(65536))};
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int sum_counts(logic [7:0][4:0] count);
    int total = 0;
    for (int slice = 0; slice < 8; slice++) total += int'(count[slice]);
    return total;
  endfunction

  function automatic int live_tags();
    int total = 0;
    for (int tag = 0; tag < 256; tag++) begin
      if (tag_state[tag] == TAG_ACCEPTED || tag_state[tag] == TAG_LIVE) total++;
    end
    return total;
  endfunction

  function automatic bit report_held(int slice);
    return slice_spare_out[12*slice + 8] != grant_toggle[slice];
  endfunction

  function automatic bit bench_quiet();
    if (accept_queue.size() != 0 || broadcast_queue.size() != 0) return 1'b0;
    if (count_schedule.size() != 0 || copy_pool.size() != 0) return 1'b0;
    for (int slice = 0; slice < 8; slice++) begin
      if (slice_backlog[slice].size() != 0 || report_held(slice)) return 1'b0;
    end
    for (int tag = 0; tag < 256; tag++) begin
      if (tag_state[tag] != TAG_FREE) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void clear_model();
    accept_queue.delete();
    broadcast_queue.delete();
    count_schedule.delete();
    copy_pool.delete();
    for (int slice = 0; slice < 8; slice++) begin
      slice_backlog[slice].delete();
      grant_pipe[slice]     = '0;
      passed_over[slice]    = 0;
      reports_posted[slice] = reports_taken[slice];
    end
    for (int tag = 0; tag < 256; tag++) begin
      tag_state[tag]         = TAG_FREE;
      tag_remaining[tag]     = 0;
      tag_released[tag]      = -100;
      tag_overdue[tag]       = 1'b0;
    end
  endfunction

  // A decrement for a tag with nothing left to count is a double take
  function automatic void apply_decrement(int tag, string source);
    if (tag_state[tag] != TAG_LIVE) begin
      fail($sformatf("%s of tag %0d, which has no count", source, tag));
    end else if (tag_remaining[tag] == 0) begin
      fail($sformatf("%s of tag %0d, whose count is already used up", source, tag));
    end else begin
      tag_remaining[tag]--;
      tag_last_event[tag] = cycle;
    end
  endfunction

  // =====================================================================
  // Checks on the outputs of the current cycle
  // =====================================================================

  // Runs at the falling edge of each cycle. The bench's own inputs still
  // hold the previous cycle's values here, so a pick seen as a grant
  // flip now is checked against the reports that were on the pins then.
  function automatic void check_outputs();
    logic [7:0] flips;
    logic [7:0] waiting;
    int         slice;
    int         tag;

    if (cycle == 0) return;

    // Reset state
    if (reset) begin
      if (grant_toggle !== 8'd0)  fail($sformatf("grant toggles %b after reset", grant_toggle));
      if (skip_valid !== 1'b0)    fail("skip_valid high after reset");
      if (rel_valid !== 1'b0)     fail("rel_valid high after reset");
      if (pending !== '0)         fail("pending bits set after reset");
      if (pending_count !== 9'd0) fail($sformatf("pending count %0d after reset", pending_count));
      return;
    end

    if ($isunknown({grant_toggle, skip_valid, rel_valid, pending, pending_count})) begin
      fail("unknown value on a control output");
    end

    // Release
    if (rel_valid === 1'b1) begin
      tag = int'(rel_tag);
      if (tag_state[tag] != TAG_LIVE) begin
        fail($sformatf("release of tag %0d, which is not outstanding", tag));
      end else if (cycle < tag_broadcast[tag] + 6) begin
        fail($sformatf("release of tag %0d before its count was set (broadcast in cycle %0d)",
                       tag, tag_broadcast[tag]));
      end else if (tag_remaining[tag] != 0) begin
        fail($sformatf("release of tag %0d with %0d copies or skips still to come",
                       tag, tag_remaining[tag]));
      end
      tag_state[tag]    = TAG_FREE;
      tag_released[tag] = cycle;
      tag_release_count[tag]++;
      last_release_cycle = cycle;
      releases++;
    end

    // Pick
    flips   = grant_toggle ^ grant_prev;
    waiting = report_toggle ^ grant_prev;

    if ($countones(flips) > 1) begin
      fail($sformatf("grant toggles %b flipped in one cycle", flips));
    end
    if ((flips & ~waiting) != 0) begin
      fail($sformatf("grant to slices %b, which had no waiting report", flips & ~waiting));
    end
    if (waiting != 0 && flips == 0) begin
      fail($sformatf("reports waiting on slices %b, none taken", waiting));
    end
    if (skip_valid !== (flips != 0)) begin
      fail($sformatf("skip_valid %b with grant flips %b", skip_valid, flips));
    end

    if (flips != 0) begin
      slice = 0;
      while (!flips[slice]) slice++;
      tag = int'(report_tag[8*slice +: 8]);
      if (skip_valid === 1'b1 && skip_tag !== report_tag[8*slice +: 8]) begin
        fail($sformatf("skip tag %0d for slice %0d, whose report holds tag %0d",
                       skip_tag, slice, tag));
      end
      if (waiting[slice]) begin
        apply_decrement(tag, $sformatf("skip from slice %0d", slice));
        reports_taken[slice]++;
      end
      picks++;
      pick_slice_log.push_back(slice);
      pick_cycle_log.push_back(cycle);

      // Fairness
      for (int other = 0; other < 8; other++) begin
        if (other != slice && waiting[other]) begin
          passed_over[other]++;
          if (passed_over[other] > most_passed_over) most_passed_over = passed_over[other];
          if (passed_over[other] == 8) begin
            fail($sformatf("slice %0d still waiting after 8 picks of other slices", other));
          end
        end
      end
    end
    for (int other = 0; other < 8; other++) begin
      if (!waiting[other] || flips[other]) passed_over[other] = 0;
    end

    // Pending bits and count
    for (int entry = 0; entry < 256; entry++) begin
      if ((tag_state[entry] == TAG_ACCEPTED || tag_state[entry] == TAG_LIVE) &&
          tag_accepted[entry] < cycle && pending[entry] !== 1'b1) begin
        fail($sformatf("tag %0d accepted in cycle %0d is not pending", entry, tag_accepted[entry]));
      end
      if ((tag_state[entry] == TAG_FREE || tag_state[entry] == TAG_QUEUED) &&
          cycle >= tag_released[entry] + 3 && pending[entry] !== 1'b0) begin
        fail($sformatf("tag %0d still pending after its release in cycle %0d",
                       entry, tag_released[entry]));
      end
    end
    if (cycle >= last_accept_cycle + 3 && cycle >= last_release_cycle + 4) begin
      pending_checks++;
      if (int'(pending_count) != live_tags()) begin
        fail($sformatf("pending count %0d, expected %0d", pending_count, live_tags()));
      end
    end

    // Releases due
    for (int entry = 0; entry < 256; entry++) begin
      if (tag_state[entry] == TAG_LIVE && tag_remaining[entry] == 0 && !tag_overdue[entry]) begin
        int zero_at = tag_last_event[entry];
        if (tag_broadcast[entry] + 5 > zero_at) zero_at = tag_broadcast[entry] + 5;
        if (cycle > zero_at + release_limit) begin
          fail($sformatf("tag %0d not released %0d cycles after its count reached zero",
                         entry, release_limit));
          tag_overdue[entry] = 1'b1;
        end
      end
    end
  endfunction

  // =====================================================================
  // Inputs of the current cycle
  // =====================================================================

  // The slices and the rest of the top are registers, so every value set
  // here depends on the previous cycle only. Values are set at the falling
  // edge and sampled at the next rising edge.
  function automatic void drive_inputs();
    int         lanes;
    int         used;
    int         index;
    int         order [4];
    multicast_t multicast;

    reset = reset_request;
    if (reset) begin
      clear_model();
      accept_valid    = '0;
      broadcast_valid = 1'b0;
      copy_valid      = '0;
      slice_cnt_count = '0;
      for (int slice = 0; slice < 8; slice++) begin
        slice_spare_out[12*slice +: 12] = {3'd0, hold_in_reset, 8'(hold_in_reset ? 8'(8 * slice + 1) : 0)};
      end
      return;
    end

    // Slices
    for (int slice = 0; slice < 8; slice++) begin
      logic seen   = grant_pipe[slice][grant_delay[slice] - 1];
      logic toggle = slice_spare_out[12*slice + 8];
      grant_pipe[slice] = {grant_pipe[slice][1:0], grant_prev[slice]};
      if (toggle == seen) begin
        if (slice_backlog[slice].size() != 0 && int'(slice_backlog[slice][0].ready) <= cycle - 1) begin
          event_t skip = slice_backlog[slice].pop_front();
          slice_spare_out[12*slice +: 8] = skip.tag;
          slice_spare_out[12*slice + 8]  = ~toggle;
          reports_posted[slice]++;
        end else if (junk) begin
          slice_spare_out[12*slice +: 8] = 8'(random_below(256));
        end
      end
    end

    // Accepted multicasts
    accept_valid = '0;
    accept_tag   = junk ? random_word() : '0;
    lanes = accept_queue.size() < 4 ? accept_queue.size() : 4;
    if (random_lanes) lanes = random_below(lanes + 1);
    for (int lane = 0; lane < lanes; lane++) begin
      multicast = accept_queue.pop_front();
      if (tag_state[multicast.tag] != TAG_QUEUED || tag_released[multicast.tag] >= cycle) begin
        fail($sformatf("bench error: tag %0d accepted while outstanding", multicast.tag));
      end
      if (tag_released[multicast.tag] == cycle - 1) quick_reuses++;
      accept_valid[lane]          = 1'b1;
      accept_tag[8*lane +: 8]     = multicast.tag;
      tag_state[multicast.tag]    = TAG_ACCEPTED;
      tag_accepted[multicast.tag] = cycle;
      multicast.due               = 32'(cycle + int'(multicast.wait_cycles));
      broadcast_queue.push_back(multicast);
      last_accept_cycle = cycle;
    end

    // Broadcast, one a cycle
    broadcast_valid = 1'b0;
    broadcast_tag   = junk ? 8'(random_below(256)) : '0;
    if (broadcast_queue.size() != 0 && int'(broadcast_queue[0].due) <= cycle &&
        !(random_stalls && random_below(4) == 0)) begin
      multicast = broadcast_queue.pop_front();
      broadcast_valid               = 1'b1;
      broadcast_tag                 = multicast.tag;
      tag_state[multicast.tag]      = TAG_LIVE;
      tag_broadcast[multicast.tag]  = cycle;
      tag_remaining[multicast.tag]  = sum_counts(multicast.count);
      tag_last_event[multicast.tag] = cycle;
      tag_overdue[multicast.tag]    = 1'b0;
      replicas += sum_counts(multicast.count);
      count_schedule.push_back('{cycle: 32'(cycle + 3), counts: multicast.count});
      if (!multicast.manual) begin
        for (int slice = 0; slice < 8; slice++) begin
          for (int replica = 0; replica < int'(multicast.count[slice]); replica++) begin
            if (replica < int'(multicast.skips[slice])) begin
              slice_backlog[slice].push_back('{tag: multicast.tag,
                ready: 32'(cycle + int'(multicast.skip_at) + random_below(int'(multicast.spread) + 1))});
            end else begin
              copy_pool.push_back('{tag: multicast.tag,
                ready: 32'(cycle + int'(multicast.copy_at) + random_below(int'(multicast.spread) + 1))});
            end
          end
        end
      end
    end

    // Replica counts, three cycles after the broadcast
    if (count_schedule.size() != 0 && int'(count_schedule[0].cycle) == cycle) begin
      count_slot_t slot = count_schedule.pop_front();
      slice_cnt_count = slot.counts;
    end else begin
      slice_cnt_count = junk ? {8'(random_below(256)), random_word()} : '0;
    end

    // Copies on the four response lanes
    copy_valid = '0;
    copy_tag   = junk ? random_word() : '0;
    for (int lane = 0; lane < 4; lane++) order[lane] = lane;
    lanes = 4;
    if (random_lanes) begin
      lanes = random_below(6);
      if (lanes > 4) lanes = 4;
      for (int lane = 3; lane > 0; lane--) begin
        int other = random_below(lane + 1);
        int keep  = order[lane];
        order[lane]  = order[other];
        order[other] = keep;
      end
    end
    used  = 0;
    index = 0;
    while (index < copy_pool.size() && used < lanes) begin
      if (int'(copy_pool[index].ready) <= cycle) begin
        copy_valid[order[used]]      = 1'b1;
        copy_tag[8*order[used] +: 8] = copy_pool[index].tag;
        apply_decrement(int'(copy_pool[index].tag), "copy");
        copies++;
        copy_pool.delete(index);
        used++;
      end else begin
        index++;
      end
    end

    // Coverage of skips beside four copies
    if (copy_valid == 4'hf && skip_valid === 1'b1) begin
      full_lane_skips++;
      if (copy_tag == {4{skip_tag}}) same_tag_skips++;
    end
  endfunction

  always @(negedge clk) begin
    check_outputs();
    drive_inputs();
    grant_prev = grant_toggle;
    cycle++;
    if (cycle == cycle_limit) begin
      fail($sformatf("test still running after %0d cycles", cycle_limit));
      finish_test();
    end
  end

  // =====================================================================
  // Stimulus
  // =====================================================================

  function automatic multicast_t new_multicast(int tag);
    multicast_t multicast;
    multicast             = '0;
    multicast.tag         = 8'(tag);
    multicast.skip_at     = 8'd6;
    multicast.copy_at     = 8'd11;
    multicast.wait_cycles = 4'd1;
    return multicast;
  endfunction

  task automatic launch(multicast_t multicast);
    if (tag_state[multicast.tag] != TAG_FREE) begin
      fail($sformatf("bench error: tag %0d launched while outstanding", multicast.tag));
    end
    tag_state[multicast.tag] = TAG_QUEUED;
    accept_queue.push_back(multicast);
    launches++;
  endtask

  // Launches a multicast whose copies and skips the caller places itself, and
  // returns its broadcast cycle
  task automatic launch_manual(multicast_t multicast, output int broadcast_cycle);
    multicast.manual = 1'b1;
    launch(multicast);
    while (tag_state[multicast.tag] != TAG_LIVE) @(posedge clk);
    broadcast_cycle = tag_broadcast[multicast.tag];
  endtask

  task automatic drain(int limit);
    int waited = 0;
    while (!bench_quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!bench_quiet()) begin
      fail($sformatf("not drained after %0d cycles: %0d tags outstanding, %0d copies and %0d queued launches left",
                     limit, live_tags(), copy_pool.size(), accept_queue.size()));
      for (int slice = 0; slice < 8; slice++) begin
        if (slice_backlog[slice].size() != 0 || report_held(slice)) begin
          fail($sformatf("slice %0d: %0d skips queued, report held %b",
                         slice, slice_backlog[slice].size(), report_held(slice)));
        end
      end
    end
    repeat (6) @(posedge clk);
    @(negedge clk);
  endtask

  function automatic void expect_equal(string what, int seen, int expected);
    if (seen != expected) fail($sformatf("%s: %0d, expected %0d", what, seen, expected));
  endfunction

  function automatic int free_tag();
    int start = random_below(256);
    for (int step = 0; step < 256; step++) begin
      int tag = (start + step) % 256;
      if (tag_state[tag] == TAG_FREE && tag_released[tag] < cycle) return tag;
    end
    return -1;
  endfunction

  function automatic multicast_t random_multicast(int tag);
    multicast_t multicast = new_multicast(tag);
    int         mode = random_below(4);
    for (int slice = 0; slice < 8; slice++) begin
      int draw = random_below(40);
      int count;
      if (draw < 16)      count = 0;
      else if (draw < 32) count = 1 + random_below(3);
      else if (draw < 39) count = 1 + random_below(12);
      else                count = 31;
      multicast.count[slice] = 5'(count);
      case (mode)
        0:       multicast.skips[slice] = 5'd0;
        1:       multicast.skips[slice] = 5'(count);
        default: multicast.skips[slice] = 5'(random_below(count + 1));
      endcase
    end
    multicast.skip_at     = 8'(6 + random_below(6));
    multicast.copy_at     = 8'(11 + random_below(6));
    multicast.spread      = 8'(random_below(3) == 0 ? 0 : random_below(40));
    multicast.wait_cycles = 4'(1 + random_below(4));
    return multicast;
  endfunction

  // =====================================================================
  // Tests
  // =====================================================================

  task automatic test_reset();
    multicast_t multicast;
    int         first_pick;

    // Reports on the pins while reset is held are never taken
    reset_request = 1'b1;
    hold_in_reset = 1'b1;
    repeat (6) @(posedge clk);
    hold_in_reset = 1'b0;
    repeat (2) @(posedge clk);
    reset_request = 1'b0;
    repeat (3) @(posedge clk);
    expect_equal("picks while in reset", picks, 0);

    // Reset with reports waiting and tags outstanding
    for (int tag = 0; tag < 12; tag++) begin
      multicast = new_multicast(tag * 7);
      for (int slice = 0; slice < 8; slice++) begin
        multicast.count[slice] = 5'(2 + (slice + tag) % 3);
        multicast.skips[slice] = 5'(1 + (slice + tag) % 3);
      end
      launch(multicast);
    end
    repeat (40) @(posedge clk);
    if (bench_quiet()) fail("bench quiet before the reset, so the reset hit nothing");
    reset_request = 1'b1;
    repeat (4) @(posedge clk);
    reset_request = 1'b0;
    repeat (3) @(posedge clk);

    // Full operation afterwards
    first_pick = picks;
    multicast = new_multicast(21);
    for (int slice = 0; slice < 8; slice++) begin
      multicast.count[slice] = 5'd3;
      multicast.skips[slice] = 5'd2;
    end
    launch(multicast);
    drain(400);
    expect_equal("picks after the reset", picks - first_pick, 16);
    expect_equal("releases of tag 21", tag_release_count[21], 1);
  endtask

  task automatic test_all_slices();
    multicast_t multicast;
    int         seen;

    // One report from every slice in the same cycle
    multicast = new_multicast(18);
    for (int slice = 0; slice < 8; slice++) begin
      multicast.count[slice] = 5'd1;
      multicast.skips[slice] = 5'd1;
    end
    launch(multicast);
    drain(200);
    expect_equal("picks of tag 18", pick_slice_log.size(), 8);
    seen = 0;
    for (int pick = 0; pick < pick_slice_log.size(); pick++) begin
      seen |= 1 << pick_slice_log[pick];
      if (pick > 0 && pick_cycle_log[pick] != pick_cycle_log[pick - 1] + 1) begin
        fail($sformatf("pick %0d of eight waiting reports came %0d cycles after the previous one",
                       pick, pick_cycle_log[pick] - pick_cycle_log[pick - 1]));
      end
    end
    expect_equal("slices picked, as a bit mask", seen, 255);
    expect_equal("releases of tag 18", tag_release_count[18], 1);

    // Every slice with four reports of two tags, re-reporting at once
    multicast = new_multicast(17);
    for (int slice = 0; slice < 8; slice++) begin
      multicast.count[slice] = 5'd3;
      multicast.skips[slice] = 5'd3;
    end
    launch(multicast);
    multicast = new_multicast(200);
    for (int slice = 0; slice < 8; slice++) begin
      multicast.count[slice] = 5'd1;
      multicast.skips[slice] = 5'd1;
    end
    multicast.wait_cycles = 4'd2;
    launch(multicast);
    drain(400);
    expect_equal("picks in all", picks, 40);
    for (int slice = 0; slice < 8; slice++) begin
      expect_equal($sformatf("reports taken from slice %0d", slice), reports_taken[slice], 5);
    end
    expect_equal("releases of tag 17", tag_release_count[17], 1);
    expect_equal("releases of tag 200", tag_release_count[200], 1);
  endtask

  task automatic test_rereport();
    multicast_t multicast;
    int         last;

    multicast = new_multicast(33);
    multicast.count[5] = 5'd12;
    multicast.skips[5] = 5'd12;
    launch(multicast);
    multicast = new_multicast(34);
    multicast.count[2] = 5'd12;
    multicast.skips[2] = 5'd12;
    multicast.count[6] = 5'd3;
    launch(multicast);
    drain(400);
    expect_equal("reports taken from slice 5", reports_taken[5], 12);
    expect_equal("reports taken from slice 2", reports_taken[2], 12);
    expect_equal("releases of tag 33", tag_release_count[33], 1);
    expect_equal("releases of tag 34", tag_release_count[34], 1);

    // A report posted as soon as the grant is seen is taken at once
    last = -1;
    for (int pick = 0; pick < pick_slice_log.size(); pick++) begin
      if (pick_slice_log[pick] == 5) begin
        if (last >= 0 && pick_cycle_log[pick] - last != grant_delay[5] + 2) begin
          fail($sformatf("slice 5 re-reported after %0d cycles, expected %0d",
                         pick_cycle_log[pick] - last, grant_delay[5] + 2));
        end
        last = pick_cycle_log[pick];
      end
    end
  endtask

  task automatic test_same_cycle();
    multicast_t multicast;
    int         broadcast_cycle;
    int         tag;

    for (int offset = -2; offset <= 2; offset++) begin
      // Four copies, two skips and one late copy
      tag = 60 + offset;
      multicast = new_multicast(tag);
      multicast.count[0] = 5'd5;
      multicast.count[3] = 5'd1;
      multicast.count[6] = 5'd1;
      launch_manual(multicast, broadcast_cycle);
      for (int copy = 0; copy < 4; copy++) copy_pool.push_back('{tag: 8'(tag), ready: 32'(broadcast_cycle + 11)});
      copy_pool.push_back('{tag: 8'(tag), ready: 32'(broadcast_cycle + 40)});
      slice_backlog[3].push_back('{tag: 8'(tag), ready: 32'(broadcast_cycle + 10 + offset)});
      slice_backlog[6].push_back('{tag: 8'(tag), ready: 32'(broadcast_cycle + 10 + offset)});
      drain(400);
      expect_equal($sformatf("releases of tag %0d", tag), tag_release_count[tag], 1);
      if (tag_released[tag] <= broadcast_cycle + 40) begin
        fail($sformatf("tag %0d released in cycle %0d, before its last copy", tag, tag_released[tag]));
      end

      // Four copies and the last skip
      tag = 70 + offset;
      multicast = new_multicast(tag);
      multicast.count[1] = 5'd4;
      multicast.count[4] = 5'd1;
      launch_manual(multicast, broadcast_cycle);
      for (int copy = 0; copy < 4; copy++) copy_pool.push_back('{tag: 8'(tag), ready: 32'(broadcast_cycle + 11)});
      slice_backlog[4].push_back('{tag: 8'(tag), ready: 32'(broadcast_cycle + 10 + offset)});
      drain(400);
      expect_equal($sformatf("releases of tag %0d", tag), tag_release_count[tag], 1);
    end
    if (same_tag_skips == 0) fail("no cycle had a skip and four copies of one tag");
  endtask

  task automatic test_skip_only();
    multicast_t multicast;

    multicast = new_multicast(90);
    for (int slice = 0; slice < 8; slice++) begin
      multicast.count[slice] = 5'd31;
      multicast.skips[slice] = 5'd31;
    end
    launch(multicast);
    multicast = new_multicast(91);
    multicast.count[2] = 5'd1;
    multicast.skips[2] = 5'd1;
    launch(multicast);
    multicast = new_multicast(92);
    for (int slice = 0; slice < 8; slice++) begin
      multicast.count[slice] = 5'(slice);
      multicast.skips[slice] = 5'(slice);
    end
    multicast.spread = 8'd30;
    launch(multicast);
    drain(1000);
    expect_equal("picks", picks, 248 + 1 + 28);
    expect_equal("copies", copies, 0);
    expect_equal("releases of tag 90", tag_release_count[90], 1);
    expect_equal("releases of tag 91", tag_release_count[91], 1);
    expect_equal("releases of tag 92", tag_release_count[92], 1);
  endtask

  task automatic test_zero_count();
    multicast_t multicast;

    junk = 1'b1;
    launch(new_multicast(5));
    launch(new_multicast(250));
    multicast = new_multicast(6);
    multicast.count[7] = 5'd1;
    launch(multicast);
    multicast = new_multicast(7);
    multicast.count[7] = 5'd1;
    multicast.skips[7] = 5'd1;
    launch(multicast);
    drain(400);
    expect_equal("copies", copies, 1);
    expect_equal("picks", picks, 1);
    for (int tag = 5; tag <= 7; tag++) begin
      expect_equal($sformatf("releases of tag %0d", tag), tag_release_count[tag], 1);
    end
    expect_equal("releases of tag 250", tag_release_count[250], 1);

    // Reuse in the cycle after the release
    multicast = new_multicast(5);
    multicast.count[1] = 5'd2;
    multicast.skips[1] = 5'd2;
    launch(multicast);
    for (int waited = 0; waited < 400 && tag_release_count[5] < 2; waited++) @(posedge clk);
    multicast.count[1] = 5'd1;
    multicast.count[2] = 5'd1;
    multicast.skips[1] = 5'd1;
    launch(multicast);
    drain(400);
    expect_equal("releases of tag 5", tag_release_count[5], 3);
    if (quick_reuses == 0) fail("no tag was accepted again in the cycle after its release");
  endtask

  task automatic test_random();
    int limit;
    int rate;
    int stop;

    junk          = 1'b1;
    random_lanes  = 1'b1;
    random_stalls = 1'b1;
    case (random_below(3))
      0:       limit = 8;
      1:       limit = 48;
      default: limit = 256;
    endcase
    rate = 2 + random_below(6);
    $display("random run: seed %0d, at most %0d tags outstanding, launch weight %0d",
             seed, limit, rate);
    stop = cycle + run_cycles;
    while (cycle < stop) begin
      @(posedge clk);
      if (random_below(16) < rate) begin
        int burst = 1 + random_below(4);
        for (int count = 0; count < burst; count++) begin
          int tag;
          if (live_tags() + accept_queue.size() >= limit) break;
          tag = free_tag();
          if (tag < 0) break;
          launch(random_multicast(tag));
        end
      end
    end
    drain(4000);
    expect_equal("picks against reports", picks, reports_posted[0] + reports_posted[1] +
                 reports_posted[2] + reports_posted[3] + reports_posted[4] + reports_posted[5] +
                 reports_posted[6] + reports_posted[7]);
    expect_equal("releases against launches", releases, launches);
  endtask

  task automatic finish_test();
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE launches %0d", launches);
    $display("FIGURE replicas %0d", replicas);
    $display("FIGURE picks %0d", picks);
    $display("FIGURE copies %0d", copies);
    $display("FIGURE releases %0d", releases);
    $display("FIGURE most_passed_over %0d", most_passed_over);
    $display("FIGURE skips_beside_four_copies %0d", full_lane_skips);
    $display("FIGURE skips_beside_four_copies_same_tag %0d", same_tag_skips);
    $display("FIGURE tags_reused_after_one_cycle %0d", quick_reuses);
    if (error_count == 0) begin
      $display("TEST PASS");
      $finish;
    end else begin
      $display("%0d errors", error_count);
      $display("TEST FAIL");
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  // =====================================================================
  // Run
  // =====================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("delay=%d", delay_option));
    void'($value$plusargs("cycles=%d", run_cycles));
    if (test_name == "random") cycle_limit = run_cycles + 20000;
    if ($test$plusargs("test_mode")) test_mode = 1'b1;
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    if (random_state == 0) random_state = 64'h1;

    for (int slice = 0; slice < 8; slice++) begin
      if (delay_option >= 1 && delay_option <= 3) grant_delay[slice] = delay_option;
      else if (test_name == "random")             grant_delay[slice] = 1 + random_below(3);
      else                                        grant_delay[slice] = 1 + slice % 3;
      passed_over[slice]    = 0;
      reports_posted[slice] = 0;
      reports_taken[slice]  = 0;
      grant_pipe[slice]     = '0;
    end
    for (int tag = 0; tag < 256; tag++) tag_release_count[tag] = 0;
    clear_model();
    $display("test %s, grant delays %0d %0d %0d %0d %0d %0d %0d %0d", test_name,
             grant_delay[0], grant_delay[1], grant_delay[2], grant_delay[3],
             grant_delay[4], grant_delay[5], grant_delay[6], grant_delay[7]);

    reset_request = 1'b1;
    repeat (4) @(posedge clk);
    reset_request = 1'b0;
    repeat (2) @(posedge clk);

    case (test_name)
      "reset":      test_reset();
      "all_slices": test_all_slices();
      "rereport":   test_rereport();
      "same_cycle": test_same_cycle();
      "skip_only":  test_skip_only();
      "zero_count": test_zero_count();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    // End state
    drain(100);
    if (pending !== '0)         fail("pending bits left at the end");
    if (pending_count !== 9'd0) fail($sformatf("pending count %0d at the end", pending_count));
    for (int slice = 0; slice < 8; slice++) begin
      expect_equal($sformatf("reports taken from slice %0d against posted", slice),
                   reports_taken[slice], reports_posted[slice]);
    end
    for (int tag = 0; tag < 256; tag++) begin
      if (tag_release_count[tag] > 0 && tag_state[tag] != TAG_FREE) begin
        fail($sformatf("tag %0d outstanding at the end", tag));
      end
    end
    if (pending_checks == 0) fail("pending count never checked");

    finish_test();
  end

endmodule
