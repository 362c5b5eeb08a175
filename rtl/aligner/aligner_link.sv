// ==============================================================================
// aligner_link.sv    Registered walk flags of one link
// ==============================================================================

module aligner_link (
    input  logic        clk_core,
    input  logic        rst_core_n,

    input  logic        next_valid,
    // Count bits above the step width are never compared
    // verilator lint_off UNUSEDSIGNAL
    input  logic [39:0] next_id,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        next_done,
    input  logic        next_dropped,
    input  logic        next_lost,
    input  logic        link_idle,
    input  logic        link_usable,
    input  logic [15:0] latency,
    input  logic        claim,
    input  logic        time_running,
    input  logic [1:0]  time_epoch,
    input  logic [19:0] time_count,

    input  logic [1:0]  walk_epoch,
    input  logic [1:0]  epoch_next,
    input  logic [19:0] walk_count,
    input  logic        capped,
    input  logic        distant,
    input  logic [16:0] headroom,
    input  logic        expired,
    input  logic        forced_now,
    input  logic        forced_next,
    input  logic        previous_quiet,
    input  logic        plane_busy,
    input  logic        event_busy,

    output logic        pass_now,
    output logic        pass_next,
    output logic        open_now,
    output logic        open_next,
    output logic        present_now,
    output logic        present_next,
    output logic        stop_now,
    output logic        stop_next,
    output logic        ready_now,
    output logic        ready_next,
    output logic        late_now,
    output logic        late_next,
    output logic        ahead,
    output logic        lost_now,
    output logic        lost_next,
    output logic        moved,
    output logic        missing_now,
    output logic        missing_next,
    output logic        dropped,
    output logic        stale_epoch
);

  logic        same_epoch;
  logic        later_epoch;
  logic        earlier_epoch;
  logic [19:0] step;
  logic        negative;
  logic        odd;
  logic        quiet;
  logic        idle_reached;
  logic        base;

  (* keep *) logic [3:0] zero_part;
  (* keep *) logic       zero_low;
  (* keep *) logic       zero_high;

  // Epoch order on the low two bits of the reset count. A header is of the
  // current or the previous context and the walk is in one of them, so the
  // distance is -1, 0 or +1, and any other distance is taken as earlier.
  assign same_epoch    = next_id[33:32] == walk_epoch;
  assign later_epoch   = next_id[33:32] == epoch_next;
  assign earlier_epoch = !same_epoch && !later_epoch;

  // Count order on a 20-bit step. A published ID trails the walk by far less
  // than 2^18, so only the top quarter of the step range is read as negative
  // and the rest counts as later.
  assign step      = next_id[19:0] - walk_count;
  assign negative  = step[19] && step[18];
  assign odd       = step[0];
  assign zero_high = step[19:17] == 3'd0;
  for (genvar i = 0; i < 4; i++) begin : g_zero
    assign zero_part[i] = step[4*i+1 +: 4] == 4'd0;
  end
  assign zero_low = &zero_part;

  // Closed whatever the header says. The idle test takes one more register
  // than the order flags, so it must hold for X + 4 and needs headroom > L.
  always_ff @(posedge clk_core)
    idle_reached <= capped && (distant || headroom > {1'b0, latency});

  assign quiet = !next_valid && link_idle;
  assign base  = !link_usable || (quiet && idle_reached);

  // Each flag is formed for a step of 0 or 1 and for any other step, so that
  // the zero test on the step is the last input before the register.
  logic present_x, present_n, ready_x, ready_n;
  logic closed_x, closed_n, closed_far;
  logic late_x, late_n, late_far;
  logic ahead_far;

  assign present_x  = link_usable && next_valid && same_epoch && !odd;
  assign present_n  = link_usable && next_valid && same_epoch && odd;
  assign ready_x    = present_x && next_done;
  assign ready_n    = present_n && next_done;
  assign closed_x   = base || ready_x || (next_valid && !earlier_epoch && (!same_epoch || odd));
  assign closed_n   = base || ready_n || (next_valid && later_epoch);
  assign closed_far = base || (next_valid && !earlier_epoch && !(same_epoch && negative));
  assign late_x     = next_valid && next_done && earlier_epoch;
  assign late_n     = next_valid && next_done && (earlier_epoch || (same_epoch && !odd));
  assign late_far   = next_valid && next_done && (earlier_epoch || (same_epoch && negative));
  assign ahead_far  = link_usable && next_valid && same_epoch && !negative;

  // A link with a loss open is flagged dropped in every event for which it
  // offers no fragment, because a lost fragment may have been the event's.
  logic lost_x, lost_n, lost_far;
  assign lost_x   = link_usable && next_lost && !present_x;
  assign lost_n   = link_usable && next_lost && !present_n;
  assign lost_far = link_usable && next_lost;

  logic [14:0] when_adjacent;
  logic [14:0] when_far;

  assign when_adjacent = {forced_now || expired || (capped && closed_x),
                          forced_next || expired || (capped && closed_n),
                          !closed_x,
                          !closed_n,
                          present_x,
                          present_n,
                          (present_x && event_busy) || (ready_x && plane_busy),
                          (present_n && event_busy) || (ready_n && plane_busy),
                          ready_x,
                          ready_n,
                          late_x && !plane_busy,
                          late_n && !plane_busy,
                          link_usable && next_valid && same_epoch,
                          lost_x,
                          lost_n};

  assign when_far      = {forced_now || expired || (capped && closed_far),
                          forced_next || expired || (capped && closed_far),
                          !closed_far,
                          !closed_far,
                          1'b0,
                          1'b0,
                          1'b0,
                          1'b0,
                          1'b0,
                          1'b0,
                          late_far && !plane_busy,
                          late_far && !plane_busy,
                          ahead_far,
                          lost_far,
                          lost_far};

  always_ff @(posedge clk_core) begin
    {pass_now, pass_next, open_now, open_next, present_now, present_next,
     stop_now, stop_next, ready_now, ready_next, late_now, late_next,
     ahead, lost_now, lost_next} <= (zero_low && zero_high) ? when_adjacent : when_far;

    moved       <= !link_usable || (next_valid && later_epoch) || (quiet && previous_quiet);
    dropped     <= next_dropped;
    stale_epoch <= earlier_epoch;
  end

  // ============================================================================
  // Events from before the link became usable
  // ============================================================================

  // A link that becomes usable while data is accepted (after a link reset, a
  // timing loss or a retraining) aligns at its first comma, so the fragments
  // sent before that comma are lost without a trace. Until its first claim,
  // every event before the time of the rise for which it offers no fragment
  // flags it missing. The first claim shows that every later fragment
  // arrived. A rise while the time stands still needs no flag, because
  // nothing is accepted before the next event-ID reset.
  logic        usable_last;
  logic        doubt;
  logic        doubt_settled;
  logic [1:0]  rise_epoch;
  logic [19:0] rise_count;
  logic [19:0] rise_step;
  logic        rise_same;
  logic        rise_later;
  logic        rise_ahead;
  logic        before_x;
  logic        before_n;
  logic        rise_reached;

  assign rise_step  = rise_count - walk_count;
  assign rise_same  = rise_epoch == walk_epoch;
  assign rise_later = rise_epoch == epoch_next;
  assign rise_ahead = rise_same && !(rise_step[19] && rise_step[18]);
  assign before_x   = rise_later || (rise_ahead && rise_step != 20'd0);
  assign before_n   = rise_later || (rise_ahead && rise_step[19:1] != 19'd0);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      usable_last   <= 1'b0;
      doubt         <= 1'b0;
      doubt_settled <= 1'b0;
    end else begin
      usable_last <= link_usable;
      if (link_usable && !usable_last && time_running) begin
        doubt         <= 1'b1;
        doubt_settled <= 1'b0;
      end else begin
        doubt_settled <= doubt;
        if (claim || (doubt_settled && rise_reached))
          doubt <= 1'b0;
      end
    end
  end

  // loaded on every rise, so that no reset decides the load
  always_ff @(posedge clk_core) begin
    if (link_usable && !usable_last) begin
      rise_epoch <= time_epoch;
      rise_count <= time_count;
    end
  end

  always_ff @(posedge clk_core) begin
    rise_reached <= !before_x;
    missing_now  <= !link_usable || (doubt && before_x && !(zero_low && zero_high && present_x));
    missing_next <= !link_usable || (doubt && before_n && !(zero_low && zero_high && present_n));
  end

endmodule
