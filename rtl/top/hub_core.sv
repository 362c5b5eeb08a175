// =============================================================================
// hub_core.sv    Event-building data path in clk_core
// =============================================================================

module hub_core (
    input  logic              clk_core,
    input  logic              rst_core_n,

    // link FIFO read ports
    input  logic [15:0]       char_valid,
    output logic [15:0]       char_ready,
    input  logic [15:0]       char_k,
    input  logic [15:0][7:0]  char_data,
    input  logic [15:0]       link_trained,
    output logic [15:0]       flush,
    input  logic [15:0]       flush_done,

    // hub time and timing commands
    input  logic [39:0]       time_current,
    input  logic [39:0]       time_previous,
    input  logic              previous_open,
    input  logic              timing_loss,
    input  logic              accept_enable,
    input  logic              calib_valid,
    output logic              calib_ready,
    input  logic [39:0]       calib_id,

    // configuration
    input  logic [15:0]       link_enable,
    input  logic [15:0]       latency_max,
    input  logic [15:0]       margin,
    input  logic [15:0]       window,
    input  logic [3:0]        host_enable,
    input  logic              mep_small,
    input  logic [15:0]       age_limit,
    input  logic [19:0]       starve_time,
    input  logic [7:0]        hub_number,
    input  logic              inject_arm,
    input  logic [7:0]        inject_flip,

    // MEP offers and transmit reports
    output logic [3:0]        mep_valid,
    input  logic [3:0]        mep_ready,
    output logic [3:0][11:0]  mep_addr,
    output logic [3:0][10:0]  mep_words,
    output logic [3:0][31:0]  mep_seq,
    output logic [3:0][15:0]  mep_flags,
    output logic [3:0][15:0]  mep_count,
    output logic [3:0][39:0]  mep_first_id,
    output logic [3:0][15:0]  mep_epoch,
    output logic [3:0][15:0]  mep_bytes,
    output logic [7:0]        mep_source,
    input  logic [3:0]        sent_valid,

    // grants and PHY state from the MACs
    input  logic [3:0]        grant_valid,
    input  logic [3:0][15:0]  grant_epoch,
    input  logic [3:0][31:0]  grant_value,
    input  logic [3:0]        phy_up,

    // store read ports, one per MAC
    input  logic [3:0]        read_enable,
    input  logic [3:0][11:0]  read_addr,
    output logic [3:0][63:0]  read_data,
    output logic [3:0]        read_single,
    output logic [3:0]        read_double,

    // status
    output logic              throttle,
    output logic [3:0]        host_starved,
    output logic [3:0][12:0]  bank_free,
    output logic [3:0][15:0]  count_epoch_old,
    output logic [3:0][15:0]  count_far_ahead,
    output logic [3:0][15:0]  count_starved,
    output logic [15:0]       count_long,
    output logic [15:0]       count_truncated,
    output logic [15:0]       link_idle,
    output logic [15:0][15:0] link_latency,
    output logic [15:0]       drop_valid,
    output logic [15:0][3:0]  drop_cause,
    output logic [31:0]       count_events,
    output logic [31:0]       count_incomplete,
    output logic [31:0]       count_late,
    output logic [31:0]       count_out_of_step,
    output logic [3:0][15:0]  count_single,
    output logic [3:0][15:0]  count_double,
    output logic [15:0]       count_discarded
);

    // -------------------------------------------------------------------------
    // Link gating
    // -------------------------------------------------------------------------

    // A link counts only while it is trained, enabled and timing is accepted.
    // Taking it away makes its decoder flush the FIFO and cut any fragment.
    logic [15:0] link_ready, link_usable;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            link_ready  <= '0;
            link_usable <= '0;
        end else begin
            link_ready  <= link_trained & link_enable;
            link_usable <= link_trained & link_enable & {16{accept_enable}};
        end
    end


    // -------------------------------------------------------------------------
    // Decoders and fragment buffers
    // -------------------------------------------------------------------------

    logic [15:0]        head_valid, head_ready, head_previous, head_truncated;
    logic [15:0][39:0]  head_id;
    logic [15:0][1:0]   hit_valid;
    logic [15:0]        hit_ready;
    logic [15:0][16:0]  hit_addr0, hit_addr1;
    logic [15:0]        end_valid, end_ready, end_dropped;
    logic [15:0][3:0]   end_cause;
    logic [15:0]        decoder_idle;

    logic [15:0]        next_valid, next_previous, next_done, next_dropped, next_window, next_truncated;
    logic [15:0]        lost, next_lost;
    logic [15:0][39:0]  next_id;
    logic [15:0][10:0]  next_hits;
    logic [15:0]        claim;

    logic [15:0]        forward_start, forward_ready;
    logic [15:0][1:0]   forward_valid;
    logic [15:0][16:0]  forward_addr0, forward_addr1;
    logic [15:0]        forward_last, read_last;
    logic [15:0]        read_start, read_ready, read_release;
    logic [15:0][1:0]   read_valid;
    logic [15:0][16:0]  read_addr0, read_addr1;

    for (genvar link = 0; link < 16; link++) begin : links

        link_decoder decoder (
            .clk_core          (clk_core),
            .rst_core_n        (rst_core_n),
            .char_valid        (char_valid[link]),
            .char_ready        (char_ready[link]),
            .char_k            (char_k[link]),
            .char_data         (char_data[link]),
            .link_trained      (link_usable[link]),
            .flush             (flush[link]),
            .flush_done        (flush_done[link]),
            .link_number       (4'(link)),
            .crossing_current  (time_current[31:0]),
            .crossing_previous (time_previous[31:0]),
            .reset_count       (time_current[39:32]),
            .previous_open     (previous_open),
            .latency_max       (latency_max),
            .margin            (margin),
            .window            (window),
            .head_valid        (head_valid[link]),
            .head_ready        (head_ready[link]),
            .head_id           (head_id[link]),
            .head_previous     (head_previous[link]),
            .head_truncated    (head_truncated[link]),
            .hit_valid         (hit_valid[link]),
            .hit_ready         (hit_ready[link]),
            .hit_addr0         (hit_addr0[link]),
            .hit_addr1         (hit_addr1[link]),
            .end_valid         (end_valid[link]),
            .end_ready         (end_ready[link]),
            .end_dropped       (end_dropped[link]),
            .end_cause         (end_cause[link]),
            .link_idle         (decoder_idle[link]),
            .drop_valid        (drop_valid[link]),
            .drop_cause        (drop_cause[link]),
            .lost              (lost[link]),
            .latency           (link_latency[link])
        );

        fragment_buffer buffer (
            .clk_core       (clk_core),
            .rst_core_n     (rst_core_n),
            .head_valid     (head_valid[link]),
            .head_ready     (head_ready[link]),
            .head_id        (head_id[link]),
            .head_previous  (head_previous[link]),
            .head_truncated (head_truncated[link]),
            .hit_valid      (hit_valid[link]),
            .hit_ready      (hit_ready[link]),
            .hit_addr0      (hit_addr0[link]),
            .hit_addr1      (hit_addr1[link]),
            .end_valid      (end_valid[link]),
            .end_ready      (end_ready[link]),
            .end_dropped    (end_dropped[link]),
            .end_cause      (end_cause[link]),
            .decoder_idle   (decoder_idle[link]),
            .lost           (lost[link]),
            .next_valid     (next_valid[link]),
            .next_id        (next_id[link]),
            .next_previous  (next_previous[link]),
            .next_done      (next_done[link]),
            .next_dropped   (next_dropped[link]),
            .next_window    (next_window[link]),
            .next_hits      (next_hits[link]),
            .next_truncated (next_truncated[link]),
            .next_lost      (next_lost[link]),
            .claim          (claim[link]),
            .link_idle      (link_idle[link]),
            .forward_start  (forward_start[link]),
            .forward_valid  (forward_valid[link]),
            .forward_ready  (forward_ready[link]),
            .forward_addr0  (forward_addr0[link]),
            .forward_addr1  (forward_addr1[link]),
            .forward_last   (forward_last[link]),
            .read_start     (read_start[link]),
            .read_valid     (read_valid[link]),
            .read_ready     (read_ready[link]),
            .read_addr0     (read_addr0[link]),
            .read_addr1     (read_addr1[link]),
            .read_last      (read_last[link]),
            .read_release   (read_release[link])
        );

    end

    // -------------------------------------------------------------------------
    // Event-ID aligner
    // -------------------------------------------------------------------------

    // The aligner sees each link as it was when a timing loss began, so the
    // events that the loss closes still take the fragments already published
    // and flag only links that had not closed them. The link reset can reach
    // link_trained before timing_loss arrives, so the view is taken four
    // cycles back rather than from the current cycle.
    logic [3:0][15:0] ready_history, idle_history;
    logic [15:0]      aligner_usable, aligner_idle;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            ready_history <= '0;
            idle_history  <= '0;
        end else if (!timing_loss) begin
            ready_history <= {ready_history[2:0], link_ready};
            idle_history  <= {idle_history[2:0], link_idle};
        end
    end

    assign aligner_usable = timing_loss ? ready_history[3] : link_ready;
    assign aligner_idle   = timing_loss ? idle_history[3]  : link_idle;


    logic              aligned_valid, aligned_ready, aligned_source, aligned_resync;
    logic [39:0]       aligned_id;
    logic [3:0]        aligned_planes;
    logic [15:0]       aligned_incomplete, aligned_missing, aligned_dropped, aligned_truncated;
    logic [3:0]        work_valid, work_ready;
    logic [3:0][3:0]   work_regions, work_dropped;

    event_aligner aligner (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .next_valid        (next_valid),
        .next_id           (next_id),
        .next_previous     (next_previous),
        .next_done         (next_done),
        .next_dropped      (next_dropped),
        .next_window       (next_window),
        .next_hits         (next_hits),
        .next_truncated    (next_truncated),
        .next_lost         (next_lost),
        .claim             (claim),
        .link_idle         (aligner_idle),
        .latency           (link_latency),
        .link_usable       (aligner_usable),
        .time_current      (time_current),
        .time_previous     (time_previous),
        .previous_open     (previous_open),
        .window            (window),
        .timing_loss       (timing_loss),
        .calib_valid       (calib_valid),
        .calib_id          (calib_id),
        .calib_ready       (calib_ready),
        .event_valid       (aligned_valid),
        .event_ready       (aligned_ready),
        .event_id          (aligned_id),
        .event_source      (aligned_source),
        .event_planes      (aligned_planes),
        .event_incomplete  (aligned_incomplete),
        .event_missing     (aligned_missing),
        .event_dropped     (aligned_dropped),
        .event_truncated   (aligned_truncated),
        .event_resync      (aligned_resync),
        .work_valid        (work_valid),
        .work_ready        (work_ready),
        .work_regions      (work_regions),
        .work_dropped      (work_dropped),
        .count_events      (count_events),
        .count_incomplete  (count_incomplete),
        .count_late        (count_late),
        .count_out_of_step (count_out_of_step)
    );

    // -------------------------------------------------------------------------
    // Event descriptor queue
    // -------------------------------------------------------------------------

    // The packer takes a descriptor only after the plane records of the one
    // before it, and the walk holds every event until its descriptor is
    // taken. Without this queue each event waits for the whole lane and
    // encoder latency, about 13 cycles, and the fragment buffers back up
    // into the link FIFOs at load. The queue lets the lanes and encoders
    // work ahead of the packer.
    localparam int EVENT_QUEUE = 16;

    logic              event_valid, event_ready, event_source, event_resync;
    logic [39:0]       event_id;
    logic [3:0]        event_planes;
    logic [15:0]       event_incomplete, event_missing, event_dropped, event_truncated;

    logic [109:0]      event_queue [EVENT_QUEUE];
    logic [4:0]        event_write, event_read;
    logic              event_empty;

    assign aligned_ready = event_write - event_read != 5'(EVENT_QUEUE);
    assign event_empty   = event_write == event_read;

    always_ff @(posedge clk_core)
        if (aligned_valid && aligned_ready)
            event_queue[event_write[3:0]] <= {aligned_id, aligned_source, aligned_planes,
                                              aligned_incomplete, aligned_missing,
                                              aligned_dropped, aligned_truncated, aligned_resync};

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            event_write <= '0;
            event_read  <= '0;
            event_valid <= 1'b0;
        end else begin
            if (aligned_valid && aligned_ready)
                event_write <= event_write + 5'd1;
            if (!event_valid || event_ready) begin
                event_valid <= !event_empty;
                if (!event_empty)
                    event_read <= event_read + 5'd1;
            end
        end
    end

    always_ff @(posedge clk_core)
        if ((!event_valid || event_ready) && !event_empty)
            {event_id, event_source, event_planes, event_incomplete, event_missing,
             event_dropped, event_truncated, event_resync} <= event_queue[event_read[3:0]];

    // -------------------------------------------------------------------------
    // Plane lanes and tree encoders
    // -------------------------------------------------------------------------

    logic [3:0]        rec_valid, rec_ready, rec_last;
    logic [3:0][63:0]  rec_data;
    logic [3:0][3:0]   rec_bytes;

    for (genvar plane = 0; plane < 4; plane++) begin : planes

        logic        lane_valid, lane_ready, lane_region_end;
        logic [1:0]  lane_kind, lane_count;
        logic [3:0]  lane_regions;
        logic [18:0] lane_addr0, lane_addr1;
        logic [12:0] lane_step, lane_size;

        plane_lane lane (
            .clk_core        (clk_core),
            .rst_core_n      (rst_core_n),
            .work_valid      (work_valid[plane]),
            .work_ready      (work_ready[plane]),
            .work_regions    (work_regions[plane]),
            .work_dropped    (work_dropped[plane]),
            .forward_start   (forward_start[plane*4 +: 4]),
            .forward_valid   (forward_valid[plane*4 +: 4]),
            .forward_ready   (forward_ready[plane*4 +: 4]),
            .forward_addr0   (forward_addr0[plane*4 +: 4]),
            .forward_addr1   (forward_addr1[plane*4 +: 4]),
            .forward_last    (forward_last[plane*4 +: 4]),
            .read_start      (read_start[plane*4 +: 4]),
            .read_valid      (read_valid[plane*4 +: 4]),
            .read_ready      (read_ready[plane*4 +: 4]),
            .read_addr0      (read_addr0[plane*4 +: 4]),
            .read_addr1      (read_addr1[plane*4 +: 4]),
            .read_last       (read_last[plane*4 +: 4]),
            .read_release    (read_release[plane*4 +: 4]),
            .lane_valid      (lane_valid),
            .lane_ready      (lane_ready),
            .lane_kind       (lane_kind),
            .lane_regions    (lane_regions),
            .lane_count      (lane_count),
            .lane_addr0      (lane_addr0),
            .lane_addr1      (lane_addr1),
            .lane_region_end (lane_region_end),
            .lane_step       (lane_step),
            .lane_size       (lane_size)
        );

        tree_encoder encoder (
            .clk_core        (clk_core),
            .rst_core_n      (rst_core_n),
            .lane_valid      (lane_valid),
            .lane_ready      (lane_ready),
            .lane_kind       (lane_kind),
            .lane_regions    (lane_regions),
            .lane_count      (lane_count),
            .lane_addr0      (lane_addr0),
            .lane_addr1      (lane_addr1),
            .lane_region_end (lane_region_end),
            .lane_step       (lane_step),
            .lane_size       (lane_size),
            .rec_valid       (rec_valid[plane]),
            .rec_ready       (rec_ready[plane]),
            .rec_data        (rec_data[plane]),
            .rec_bytes       (rec_bytes[plane]),
            .rec_last        (rec_last[plane])
        );

    end

    // -------------------------------------------------------------------------
    // Sent MEP lengths
    // -------------------------------------------------------------------------

    // A MAC reports each sent MEP without its length. It sends in the order
    // offered, so the lengths of the MEPs it took are replayed from a queue.
    // A MAC can hold several short MEPs before its first report, so an offer
    // waits while the queue is full rather than overwrite a length.
    logic [3:0][10:0] sent_words;
    logic [3:0]       packer_mep_valid, packer_mep_ready;

    for (genvar host = 0; host < 4; host++) begin : sent_lengths

        logic [3:0][10:0] offered;
        logic [2:0]       write_pointer, read_pointer;
        logic             full;

        assign full                   = write_pointer - read_pointer == 3'd4;
        assign mep_valid[host]        = packer_mep_valid[host] && !full;
        assign packer_mep_ready[host] = mep_ready[host] && !full;

        // The lengths are qualified by the pointers, so they are written
        // without regard to rst_core_n.
        always_ff @(posedge clk_core) begin
            if (!rst_core_n) begin
                write_pointer <= '0;
                read_pointer  <= '0;
            end else begin
                if (mep_valid[host] && mep_ready[host])
                    write_pointer <= write_pointer + 3'd1;
                if (sent_valid[host] && write_pointer != read_pointer)
                    read_pointer <= read_pointer + 3'd1;
            end

            if (mep_valid[host] && mep_ready[host])
                offered[write_pointer[1:0]] <= mep_words[host];
        end

        assign sent_words[host] = offered[read_pointer[1:0]];

    end

    // -------------------------------------------------------------------------
    // Packer and event store
    // -------------------------------------------------------------------------

    logic        write_valid;
    logic [1:0]  write_bank;
    logic [11:0] write_addr;
    logic [63:0] write_data;

    event_packer packer (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .event_valid      (event_valid),
        .event_ready      (event_ready),
        .event_id         (event_id),
        .event_source     (event_source),
        .event_planes     (event_planes),
        .event_incomplete (event_incomplete),
        .event_missing    (event_missing),
        .event_dropped    (event_dropped),
        .event_truncated  (event_truncated),
        .event_resync     (event_resync),
        .rec_valid        (rec_valid),
        .rec_ready        (rec_ready),
        .rec_data         (rec_data),
        .rec_bytes        (rec_bytes),
        .rec_last         (rec_last),
        .write_valid      (write_valid),
        .write_bank       (write_bank),
        .write_addr       (write_addr),
        .write_data       (write_data),
        .mep_valid        (packer_mep_valid),
        .mep_ready        (packer_mep_ready),
        .mep_addr         (mep_addr),
        .mep_words        (mep_words),
        .mep_seq          (mep_seq),
        .mep_flags        (mep_flags),
        .mep_count        (mep_count),
        .mep_first_id     (mep_first_id),
        .mep_epoch        (mep_epoch),
        .mep_bytes        (mep_bytes),
        .mep_source       (mep_source),
        .sent_valid       (sent_valid),
        .sent_words       (sent_words),
        .grant_valid      (grant_valid),
        .grant_epoch      (grant_epoch),
        .grant_value      (grant_value),
        .host_enable      (host_enable),
        .phy_up           (phy_up),
        .mep_small        (mep_small),
        .age_limit        (age_limit),
        .starve_time      (starve_time),
        .hub_number       (hub_number),
        .throttle         (throttle),
        .host_starved     (host_starved),
        .bank_free        (bank_free),
        .count_epoch_old  (count_epoch_old),
        .count_far_ahead  (count_far_ahead),
        .count_starved    (count_starved),
        .count_long       (count_long),
        .count_truncated  (count_truncated),
        .count_discarded  (count_discarded)
    );

    event_store store (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .write_valid  (write_valid),
        .write_bank   (write_bank),
        .write_addr   (write_addr),
        .write_data   (write_data),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_data    (read_data),
        .read_single  (read_single),
        .read_double  (read_double),
        .inject_arm   (inject_arm),
        .inject_flip  (inject_flip),
        .count_single (count_single),
        .count_double (count_double)
    );

endmodule
