// ==============================================================================
// event_aligner.sv    Event-ID walk and completion over sixteen links
// ==============================================================================

module event_aligner (
    input  logic               clk_core,
    input  logic               rst_core_n,

    input  logic [15:0]        next_valid,
    input  logic [15:0][39:0]  next_id,
    input  logic [15:0]        next_previous,
    input  logic [15:0]        next_done,
    input  logic [15:0]        next_dropped,
    input  logic [15:0]        next_window,
    input  logic [15:0][10:0]  next_hits,
    input  logic [15:0]        next_truncated,
    input  logic [15:0]        next_lost,
    output logic [15:0]        claim,
    input  logic [15:0]        link_idle,
    input  logic [15:0][15:0]  latency,
    input  logic [15:0]        link_usable,

    input  logic [39:0]        time_current,
    input  logic [39:0]        time_previous,
    input  logic               previous_open,
    input  logic [15:0]        window,
    input  logic               timing_loss,

    input  logic               calib_valid,
    input  logic [39:0]        calib_id,
    output logic               calib_ready,

    output logic               event_valid,
    input  logic               event_ready,
    output logic [39:0]        event_id,
    output logic               event_source,
    output logic [3:0]         event_planes,
    output logic [15:0]        event_incomplete,
    output logic [15:0]        event_missing,
    output logic [15:0]        event_dropped,
    output logic [15:0]        event_truncated,
    output logic               event_resync,

    output logic [3:0]         work_valid,
    input  logic [3:0]         work_ready,
    output logic [3:0][3:0]    work_regions,
    output logic [3:0][3:0]    work_dropped,

    output logic [31:0]        count_events,
    output logic [31:0]        count_incomplete,
    output logic [31:0]        count_late,
    output logic [31:0]        count_out_of_step
);

  // The epoch comes from the extended ID, and hit and cluster counts are read
  // by the plane lanes, so these offer fields are not used here.
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0]       unused_previous;
  logic [15:0][10:0] unused_hits;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_previous  = next_previous;
  assign unused_hits      = next_hits;

  localparam int LINKS = 16;

  // ============================================================================
  // Walk state
  // ============================================================================

  logic [39:0] walk;
  logic [1:0]  epoch_next;
  logic        advanced;
  logic        claimed;
  logic        steady;
  logic [2:0]  hold;
  logic        start_pending;
  logic        resync_pending;
  logic        walk_ready;

  logic        act_jump;
  logic        act_step;
  logic        act_emit;
  logic        act_late;

  assign walk_ready = steady && !claimed;

  // ============================================================================
  // Largest link latency
  // ============================================================================

  // A sweep takes 16 cycles. The scan restarts at every epoch change, when the
  // decoders reload their latencies, and is trusted after the second sweep
  // so that a late reload is still seen.
  logic [3:0]  scan_index;
  logic [15:0] scan_value;
  logic        scan_first;
  logic        scan_last;
  logic        scan_round;
  logic [15:0] scan_max;
  logic [15:0] scan_top;
  logic [15:0] latency_max;
  logic        latency_max_valid;
  logic [7:0]  scan_epoch;
  logic        epoch_change;

  assign scan_top     = (scan_first || scan_value > scan_max) ? scan_value : scan_max;
  assign epoch_change = scan_epoch != time_current[39:32];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      scan_index        <= 4'd0;
      scan_first        <= 1'b0;
      scan_last         <= 1'b0;
      scan_round        <= 1'b0;
      latency_max_valid <= 1'b0;
      scan_epoch        <= time_current[39:32];
    end else begin
      scan_epoch <= time_current[39:32];
      scan_first <= scan_index == 4'd0;
      scan_last  <= scan_index == 4'd15 && !epoch_change;
      if (epoch_change) begin
        scan_index        <= 4'd0;
        scan_round        <= 1'b0;
        latency_max_valid <= 1'b0;
      end else begin
        scan_index <= scan_index + 4'd1;
        if (scan_last) begin
          scan_round        <= 1'b1;
          latency_max_valid <= scan_round;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    scan_value <= latency[scan_index];
    scan_max   <= scan_top;
    if (scan_last)
      latency_max <= scan_top;
  end

  // ============================================================================
  // Time references
  // ============================================================================

  logic [39:0] current_time;
  logic [31:0] previous_count;
  logic [7:0]  previous_epoch;
  logic        previous_valid;
  logic [16:0] window_sum;
  logic [17:0] window_span;
  logic [16:0] quiet_span;
  logic        sum_valid;
  logic        span_valid;
  logic        previous_expired;
  logic        previous_quiet;

  always_ff @(posedge clk_core) begin
    current_time   <= time_current;
    previous_count <= time_previous[31:0];
    previous_epoch <= time_previous[39:32];
    previous_valid <= previous_open;
    window_sum     <= {1'b0, window} + {1'b0, latency_max};
    window_span    <= {1'b0, window_sum} + 18'd2;
    quiet_span     <= {1'b0, latency_max} + 17'd3;
  end

  // The hub time stands still while data is not accepted. The count steps
  // every second cycle, so eight cycles without a step mean it has stopped.
  logic [39:0] time_last;
  logic [2:0]  time_still;
  logic        time_running;

  always_ff @(posedge clk_core) begin
    time_last <= current_time;
    if (!rst_core_n)
      time_still <= 3'd7;
    else if (current_time != time_last)
      time_still <= 3'd0;
    else if (time_still != 3'd7)
      time_still <= time_still + 3'd1;
  end

  assign time_running = time_still != 3'd7;

  // The previous context is finished by age once the current count has run
  // past the window, because its last ID is T_previous - T_current.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      sum_valid        <= 1'b0;
      span_valid       <= 1'b0;
      previous_expired <= 1'b0;
      previous_quiet   <= 1'b0;
    end else begin
      sum_valid        <= latency_max_valid;
      span_valid       <= sum_valid && latency_max_valid;
      previous_expired <= span_valid && latency_max_valid
                          && (|current_time[31:18] || current_time[17:0] >= window_span);
      previous_quiet   <= span_valid && latency_max_valid
                          && (|current_time[31:17] || current_time[16:0] >= quiet_span);
    end
  end

  // ============================================================================
  // Walk context and headroom
  // ============================================================================

  // Headroom is T - 3 - X. A flag derived from it reaches the decision two
  // cycles later, so it must still hold for X + 3, which the cap does with
  // headroom >= 0. The idle and expiry flags take one more register and must
  // hold for X + 4, so they test headroom > L and headroom >= W + Lmax + 2.
  // The context is looked up from the pointer of the cycle before and its
  // time is registered once more. It only changes at a jump or an epoch
  // change, and the walk holds for both.
  logic        in_previous;
  logic        in_stale;
  logic        stale_next;
  logic [31:0] walk_time;
  logic [31:0] headroom_next;
  logic [31:0] headroom;
  logic        capped;
  logic        distant;
  logic        expired;

  assign headroom_next = walk_time - walk[31:0];

  assign stale_next = walk[39:32] != current_time[39:32]
                      && !(previous_valid && walk[39:32] == previous_epoch);

  always_ff @(posedge clk_core) begin
    in_previous <= walk[39:32] != current_time[39:32] && previous_valid
                   && walk[39:32] == previous_epoch;
    in_stale    <= stale_next;
    walk_time   <= (in_previous ? previous_count : current_time[31:0]) - 32'd3;
    headroom    <= headroom_next;
    distant     <= |headroom_next[30:17];
    expired     <= span_valid && latency_max_valid && !headroom[31]
                   && (|headroom[30:18] || headroom[17:0] >= window_span);
  end

  assign capped = !headroom[31];

  // ============================================================================
  // Timing-loss bound
  // ============================================================================

  // The bound is compared with the pointer of the cycle before, so the flags
  // for X and X + 1 are picked with the last step.
  logic [39:0] bound;
  logic        bound_active;
  logic        bound_settled;
  logic        bound_below, bound_equal, bound_equal_next;
  logic        bound_passed;
  logic [2:0]  bound_reach;
  logic        forced_now, forced_next;

  aligner_order u_bound_order (
      .value        (bound),
      .walk         (walk),
      .epoch_next   (epoch_next),
      .below        (bound_below),
      .equal        (bound_equal),
      .equal_next   (bound_equal_next)
  );

  always_ff @(posedge clk_core) begin
    bound_passed   <= bound_below;
    bound_reach[0] <= bound_active && !bound_below;
    bound_reach[1] <= bound_active && !bound_below && !bound_equal;
    bound_reach[2] <= bound_active && !bound_below && !bound_equal && !bound_equal_next;
  end

  assign forced_now  = advanced ? bound_reach[1] : bound_reach[0];
  assign forced_next = advanced ? bound_reach[2] : bound_reach[1];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      bound_active  <= 1'b0;
      bound_settled <= 1'b0;
    end else if (timing_loss) begin
      bound_active  <= 1'b1;
      bound_settled <= 1'b0;
    end else if (bound_active && !bound_settled) begin
      bound_settled <= 1'b1;
    end else if (bound_active && bound_passed) begin
      bound_active  <= 1'b0;
      bound_settled <= 1'b0;
    end
  end

  always_ff @(posedge clk_core)
    if (timing_loss)
      bound <= current_time;

  // ============================================================================
  // Output room
  // ============================================================================

  // A register that is read in this cycle is free for the next decision
  logic [3:0] plane_busy;
  logic       event_busy;

  assign plane_busy = work_valid & ~work_ready;
  assign event_busy = event_valid && !event_ready;

  // ============================================================================
  // Per-link flags for X and X + 1
  // ============================================================================

  // Suffix _now is for X staying, _next for X stepping to X + 1. Both are
  // registered so that the walk only selects between them. Every plane has
  // its own copy of the pointer to keep the fanout of the walk short.
  logic [15:0]      pass_now,    pass_next;
  logic [15:0]      open_now,    open_next;
  logic [15:0]      present_now, present_next;
  logic [15:0]      stop_now,    stop_next;
  logic [15:0]      ready_now,   ready_next;
  logic [15:0]      late_now,    late_next;
  logic [15:0]      ahead;
  logic [15:0]      lost_now,    lost_next;
  logic [15:0]      moved;
  logic [15:0]      missing_now, missing_next;
  logic [15:0]      dropped;
  logic [15:0]      truncated;
  logic [15:0]      stale_epoch;
  logic [3:0][1:0]  copy_epoch;
  logic [3:0][1:0]  copy_epoch_next;
  logic [3:0][19:0] copy_count;

  for (genvar k = 0; k < LINKS; k++) begin : g_link
    aligner_link u_link (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .next_valid    (next_valid[k]),
        .next_id       (next_id[k]),
        .next_done     (next_done[k]),
        .next_dropped  (next_dropped[k]),
        .next_lost     (next_lost[k]),
        .link_idle     (link_idle[k]),
        .link_usable   (link_usable[k]),
        .latency       (latency[k]),
        .claim         (claim[k]),
        .time_running  (time_running),
        .time_epoch    (current_time[33:32]),
        .time_count    (current_time[19:0]),
        .walk_epoch    (copy_epoch[k / 4]),
        .epoch_next    (copy_epoch_next[k / 4]),
        .walk_count    (copy_count[k / 4]),
        .capped        (capped),
        .distant       (distant),
        .headroom      (headroom[16:0]),
        .expired       (expired),
        .forced_now    (forced_now),
        .forced_next   (forced_next),
        .previous_quiet(previous_quiet),
        .plane_busy    (plane_busy[k / 4]),
        .event_busy    (event_busy),
        .pass_now      (pass_now[k]),
        .pass_next     (pass_next[k]),
        .open_now      (open_now[k]),
        .open_next     (open_next[k]),
        .present_now   (present_now[k]),
        .present_next  (present_next[k]),
        .stop_now      (stop_now[k]),
        .stop_next     (stop_next[k]),
        .ready_now     (ready_now[k]),
        .ready_next    (ready_next[k]),
        .late_now      (late_now[k]),
        .late_next     (late_next[k]),
        .ahead         (ahead[k]),
        .lost_now      (lost_now[k]),
        .lost_next     (lost_next[k]),
        .moved         (moved[k]),
        .missing_now   (missing_now[k]),
        .missing_next  (missing_next[k]),
        .dropped       (dropped[k]),
        .stale_epoch   (stale_epoch[k])
    );
  end

  // Same timing as the dropped flags of the link stages
  always_ff @(posedge clk_core)
    truncated <= next_truncated;

  // ============================================================================
  // Calibration crossing
  // ============================================================================

  logic [39:0] calib_head;
  logic        calib_full;
  logic        calib_settled;
  logic        calib_below, calib_equal, calib_equal_next;
  logic        calib_below_now, calib_below_next;
  logic        calib_equal_now, calib_equal_later;
  logic        calib_load;
  logic        calib_match;
  logic        calib_pass;

  aligner_order u_calib_order (
      .value        (calib_head),
      .walk         (walk),
      .epoch_next   (epoch_next),
      .below        (calib_below),
      .equal        (calib_equal),
      .equal_next   (calib_equal_next)
  );

  always_ff @(posedge clk_core) begin
    calib_below_now   <= calib_below;
    calib_below_next  <= calib_below || calib_equal;
    calib_equal_now   <= calib_equal;
    calib_equal_later <= calib_equal_next;
  end

  // The walk must not step while the next mark is on its way into the
  // register, so it pauses in the cycle after a mark is passed while
  // another waits, and in the cycle in which a loaded mark forms its flags.
  assign calib_ready = !calib_full;
  assign calib_load  = calib_valid && !calib_full;
  assign calib_match = calib_full && calib_settled
                       && (advanced ? calib_equal_later : calib_equal_now);
  assign calib_pass  = calib_full && calib_settled
                       && ((advanced ? calib_below_next : calib_below_now)
                           || (act_step && calib_match));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      calib_full    <= 1'b0;
      calib_settled <= 1'b0;
    end else if (calib_load) begin
      calib_full    <= 1'b1;
      calib_settled <= 1'b0;
    end else if (calib_pass) begin
      calib_full    <= 1'b0;
      calib_settled <= 1'b0;
    end else begin
      calib_settled <= calib_full;
    end
  end

  always_ff @(posedge clk_core)
    if (calib_load)
      calib_head <= calib_id;

  // ============================================================================
  // Walk decision
  // ============================================================================

  logic        restart;
  logic        finished;
  logic        finished_next;
  logic        steady_next;
  logic        calm;
  logic        late_ok;
  logic [15:0] pass_sel;
  logic [15:0] present_sel;
  logic [15:0] stop_sel;
  logic [15:0] ready_sel;
  logic [15:0] late_sel;
  logic [15:0] late_take;

  assign restart = start_pending || in_stale;
  assign late_ok = walk_ready && !restart;

  assign pass_sel    = advanced ? pass_next    : pass_now;
  assign present_sel = advanced ? present_next : present_now;
  assign stop_sel    = advanced ? stop_next    : stop_now;
  assign ready_sel   = advanced ? ready_next   : ready_now;
  assign late_sel    = advanced ? late_next    : late_now;
  assign late_take   = late_sel & {LINKS{late_ok}};

  // Once the previous context is finished it stays finished, so the decision
  // is registered and taken a cycle later to keep it off the walk loop. The
  // ahead flags are for X, which after a step covers X + 1 as well.
  assign finished_next = walk_ready && !act_jump && in_previous && !(|ahead)
                         && (&moved || previous_expired || forced_now);

  always_ff @(posedge clk_core)
    finished <= finished_next;

  // Every slow condition of a step is known a cycle ahead and kept as one bit
  assign steady_next = !(act_jump || epoch_change) && (steady || hold == 3'd0);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      calm <= 1'b0;
    else
      calm <= steady_next && !(start_pending && !act_jump) && !stale_next
              && !finished_next && !calib_load && !(calib_pass && calib_valid);
  end

  // The reduction is built in plane groups, and the group results are kept
  // so that the step decision stays four LUT levels deep.
  (* keep *) logic [3:0] pass_group;
  (* keep *) logic [3:0] stop_group;
  (* keep *) logic [3:0] present_group;
  (* keep *) logic [3:0] ready_group;
  (* keep *) logic [3:0] late_group;
  (* keep *) logic       late_any;
  (* keep *) logic       all_pass;
  (* keep *) logic       any_stop;

  for (genvar p = 0; p < 4; p++) begin : g_group
    assign pass_group[p]    = &pass_sel[4*p +: 4];
    assign stop_group[p]    = |stop_sel[4*p +: 4];
    assign present_group[p] = |present_sel[4*p +: 4];
    assign ready_group[p]   = |ready_sel[4*p +: 4];
    assign late_group[p]    = |late_sel[4*p +: 4];
  end

  assign late_any = |late_group;
  assign all_pass = &pass_group;
  assign any_stop = |stop_group;
  assign act_jump = walk_ready && (restart || finished);
  assign act_step = calm && !claimed && all_pass && !any_stop;
  assign act_emit = act_step && |present_group;
  assign act_late = late_ok && late_any;

  // Late fragments are claimed beside the walk, and their release joins the
  // work item of the same cycle. Claims leave without a register so that a
  // fragment buffer can show its next fragment one cycle later, which keeps
  // an event at two cycles.
  assign claim = ({LINKS{act_step}} & ready_sel) | late_take;

  // ============================================================================
  // Walk pointer
  // ============================================================================

  logic [39:0] jump_target;
  logic [31:0] walk_step;

  assign jump_target = start_pending                 ? current_time
                     : (in_stale && previous_valid) ? {previous_epoch, 32'd0}
                     :                                {current_time[39:32], 32'd0};

  assign walk_step = walk[31:0] + 32'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      walk <= 40'd0;
    else if (act_jump)
      walk <= jump_target;
    else if (act_step)
      walk[31:0] <= walk_step;
  end

  always_ff @(posedge clk_core)
    epoch_next <= walk[33:32] + 2'd1;

  // The copies must not be merged with the pointer
  for (genvar p = 0; p < 4; p++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        copy_epoch[p] <= 2'd0;
        copy_count[p] <= 20'd0;
      end else if (act_jump) begin
        copy_epoch[p] <= jump_target[33:32];
        copy_count[p] <= jump_target[19:0];
      end else if (act_step) begin
        copy_count[p] <= walk_step[19:0];
      end
    end

    (* keep *)
    always_ff @(posedge clk_core)
      copy_epoch_next[p] <= walk[33:32] + 2'd1;
  end

  // Flags are one cycle old after a claim, and five after a jump or an
  // epoch change
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      advanced       <= 1'b0;
      claimed        <= 1'b0;
      steady         <= 1'b0;
      hold           <= 3'd4;
      start_pending  <= 1'b1;
      resync_pending <= 1'b0;
    end else begin
      advanced <= act_step;
      claimed  <= act_emit || act_late;

      steady <= steady_next;
      if (act_jump || epoch_change)
        hold <= 3'd4;
      else if (hold != 3'd0)
        hold <= hold - 3'd1;

      if (act_jump)
        start_pending <= 1'b0;

      if (act_jump && !start_pending)
        resync_pending <= 1'b1;
      else if (act_emit)
        resync_pending <= 1'b0;
    end
  end

  // ============================================================================
  // Event descriptor and plane work
  // ============================================================================

  // While a register is empty its fields follow the walk, so only the valid
  // bits depend on the decision.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      event_valid <= 1'b0;
    else
      event_valid <= act_emit || (event_valid && !event_ready);
  end

  always_ff @(posedge clk_core) begin
    if (!event_valid) begin
      event_id         <= walk;
      event_source     <= calib_match;
      event_resync     <= resync_pending;
      event_incomplete <= advanced ? open_next : open_now;
      event_missing    <= advanced ? missing_next : missing_now;
      event_dropped    <= (ready_sel & dropped) | (advanced ? lost_next : lost_now);
      event_truncated  <= ready_sel & truncated;
      for (int p = 0; p < 4; p++)
        event_planes[p] <= |(ready_sel[4*p +: 4] & ~dropped[4*p +: 4]);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_work
    logic [3:0] event_part;
    logic       keep_item;

    assign event_part = ready_sel[4*p +: 4] & {4{act_step}};
    assign keep_item  = (late_ok && late_group[p]) || plane_busy[p];

    always_ff @(posedge clk_core) begin
      if (!rst_core_n)
        work_valid[p] <= 1'b0;
      else
        work_valid[p] <= (act_step && ready_group[p]) || keep_item;
    end

    always_ff @(posedge clk_core) begin
      if (!work_valid[p]) begin
        work_regions[p] <= event_part & ~dropped[4*p +: 4];
        work_dropped[p] <= (event_part & dropped[4*p +: 4]) | late_take[4*p +: 4];
      end
    end
  end

  // ============================================================================
  // Counters
  // ============================================================================

  // Late claims are counted per plane first and summed a cycle later
  logic            emit_taken;
  logic            taken_open;
  logic [15:0]     taken_late;
  logic [15:0]     taken_stale;
  logic [3:0][2:0] late_plane;
  logic [3:0][2:0] stale_plane;
  logic [4:0]      late_sum;
  logic [4:0]      stale_sum;

  function automatic logic [2:0] ones(input logic [3:0] bits);
    ones = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
  endfunction

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      emit_taken <= 1'b0;
    else
      emit_taken <= act_emit;
  end

  // A published window drop is counted only as a drop, so the offer's
  // window flag is held a cycle to line up with the late flags.
  logic [15:0] window_flag;
  logic [15:0] taken_window;

  always_ff @(posedge clk_core) begin
    window_flag  <= next_window;
    taken_open   <= |(advanced ? open_next : open_now);
    taken_stale  <= stale_epoch;
    taken_window <= window_flag;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      taken_late  <= 16'd0;
      late_plane  <= '0;
      stale_plane <= '0;
      late_sum    <= 5'd0;
      stale_sum   <= 5'd0;
    end else begin
      taken_late <= late_take;
      for (int p = 0; p < 4; p++) begin
        late_plane[p]  <= ones(taken_late[4*p +: 4] & ~taken_stale[4*p +: 4] & ~taken_window[4*p +: 4]);
        stale_plane[p] <= ones(taken_late[4*p +: 4] & taken_stale[4*p +: 4] & ~taken_window[4*p +: 4]);
      end
      late_sum  <= ({2'd0, late_plane[0]} + {2'd0, late_plane[1]})
                   + ({2'd0, late_plane[2]} + {2'd0, late_plane[3]});
      stale_sum <= ({2'd0, stale_plane[0]} + {2'd0, stale_plane[1]})
                   + ({2'd0, stale_plane[2]} + {2'd0, stale_plane[3]});
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      count_events      <= 32'd0;
      count_incomplete  <= 32'd0;
      count_late        <= 32'd0;
      count_out_of_step <= 32'd0;
    end else begin
      if (emit_taken)
        count_events <= count_events + 32'd1;
      if (emit_taken && taken_open)
        count_incomplete <= count_incomplete + 32'd1;
      count_late        <= count_late + {27'd0, late_sum};
      count_out_of_step <= count_out_of_step + {27'd0, stale_sum};
    end
  end

endmodule
