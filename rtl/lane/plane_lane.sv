// =============================================================================
// plane_lane.sv    Plane hit streams, labelling and encoder feed
// =============================================================================

module plane_lane (
    input  logic             clk_core,
    input  logic             rst_core_n,

    // work from the aligner
    input  logic             work_valid,
    output logic             work_ready,
    input  logic [3:0]       work_regions,
    input  logic [3:0]       work_dropped,

    // read ports of the four fragment buffers of the plane
    output logic [3:0]       forward_start,
    input  logic [3:0][1:0]  forward_valid,
    output logic [3:0]       forward_ready,
    input  logic [3:0][16:0] forward_addr0,
    input  logic [3:0][16:0] forward_addr1,
    input  logic [3:0]       forward_last,
    output logic [3:0]       read_start,
    input  logic [3:0][1:0]  read_valid,
    output logic [3:0]       read_ready,
    input  logic [3:0][16:0] read_addr0,
    input  logic [3:0][16:0] read_addr1,
    input  logic [3:0]       read_last,
    output logic [3:0]       read_release,

    // plane lane to the tree encoder
    output logic             lane_valid,
    input  logic             lane_ready,
    output logic [1:0]       lane_kind,
    output logic [3:0]       lane_regions,
    output logic [1:0]       lane_count,
    output logic [18:0]      lane_addr0,
    output logic [18:0]      lane_addr1,
    output logic             lane_region_end,
    output logic [12:0]      lane_step,
    output logic [12:0]      lane_size
);

    localparam logic [1:0] KIND_START   = 2'd0;
    localparam logic [1:0] KIND_HITS    = 2'd1;
    localparam logic [1:0] KIND_CLUSTER = 2'd2;
    localparam logic [1:0] KIND_END     = 2'd3;

    function automatic logic [1:0] lowest(input logic [3:0] mask);
        lowest = 2'd0;
        for (int i = 3; i >= 0; i--) begin
            if (mask[i])
                lowest = 2'(i);
        end
    endfunction

    // =========================================================================
    // Work queue
    // =========================================================================

    // Up to four work items are held, so that the ports of the next items
    // are started and labelled while the encoder still takes earlier ones.
    logic [3:0]  item_present [4];
    logic [3:0]  item_pending [4];
    logic [3:0]  item_done;
    logic [1:0]  queue_head;
    logic [2:0]  queue_count;
    logic        queue_push;
    logic        queue_pop;
    logic [2:0]  feed_offset;
    logic [2:0]  back_offset;

    // An item with no present region is done at once, so it leaves only
    // after both feeders have passed it.
    assign work_ready = queue_count != 3'd4;
    assign queue_push = work_valid && work_ready;
    assign queue_pop  = queue_count != 3'd0 && item_done[queue_head] && item_pending[queue_head] == 4'd0
                        && feed_offset != 3'd0 && back_offset != 3'd0;

    // =========================================================================
    // Ports
    // =========================================================================

    // A port serves the oldest item that uses its region and still holds
    // the fragment. It is started for a present fragment, released at once
    // for a dropped one, and released after both streams of a present one.
    // Each region keeps its own queue of the items that use it, so that the
    // item it serves next is read from a register.
    logic [3:0]       port_on;
    logic [3:0][1:0]  port_item;
    logic [3:0]       forward_done;
    logic [3:0]       backward_done;
    logic [2:0]       users [4][4];
    logic [3:0][1:0]  users_head;
    logic [3:0][2:0]  users_count;
    logic [3:0]       owner_on;
    logic [3:0][1:0]  owner;
    logic [3:0]       owner_present;
    logic [3:0]       users_push;
    logic [3:0]       users_pop;

    for (genvar k = 0; k < 4; k++) begin : g_users
        always_ff @(posedge clk_core) begin
            if (users_push[k])
                users[k][users_head[k] + users_count[k][1:0]] <= {work_regions[k], queue_head + queue_count[1:0]};
        end
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            owner_on[k]      = users_count[k] != 3'd0;
            owner[k]         = users[k][users_head[k]][1:0];
            owner_present[k] = users[k][users_head[k]][2];
            users_push[k]    = queue_push && (work_regions[k] || work_dropped[k]);
            users_pop[k]     = port_on[k] ? forward_done[k] && backward_done[k] : owner_on[k] && !owner_present[k];
        end
    end

    // =========================================================================
    // Forward feeder
    // =========================================================================

    // Forward beats wait in two beat registers and leave one hit per cycle.
    // The buffer marks the last beat of each fragment, and the mark is used
    // in the cycle after the take, off the path from the ports.
    logic [1:0]  feed_item;
    logic        feed_loaded;
    logic [3:0]  feed_left;
    logic [1:0]  feed_region;
    logic        feed_final;
    logic        feed_fresh;
    logic        feed_ready;
    logic        feed_take;
    logic [1:0]  take_valid;
    logic [16:0] take_addr0;
    logic [16:0] take_addr1;
    logic        take_last;

    logic        check_on;
    logic        check_slot;
    logic [1:0]  check_region;
    logic        check_final;
    logic        check_end;
    logic [3:0]  check_left;

    typedef struct packed {
        logic [1:0]  region;
        logic        first;
        logic        two;
        logic [16:0] addr1;
        logic [16:0] addr0;
    } beat_t;

    beat_t       held [2];
    logic [1:0]  held_busy;
    logic [1:0]  held_valid;
    logic [1:0]  held_last;
    logic        held_write;
    logic        held_read;
    logic        held_lane;
    beat_t       held_beat;
    logic        held_pop;

    assign feed_item   = queue_head + feed_offset[1:0];
    assign feed_ready  = feed_loaded && feed_left != 4'd0 && port_on[feed_region]
                         && port_item[feed_region] == feed_item && !held_busy[held_write];
    assign take_valid  = forward_valid[feed_region];
    assign take_addr0  = forward_addr0[feed_region];
    assign take_addr1  = forward_addr1[feed_region];
    assign take_last   = forward_last[feed_region];
    assign feed_take   = feed_ready && take_valid[0];

    assign check_left  = feed_left & ~(4'd1 << check_region);

    always_comb begin
        forward_ready = 4'd0;
        forward_ready[feed_region] = feed_ready;
    end

    // Token to the labeller, through a skid register, so that the beat
    // registers never wait on the labeller's decision in the same cycle
    typedef struct packed {
        logic [8:0]  row;
        logic [8:0]  row_before;
        logic [9:0]  row_after;
        logic        first;
        logic        last;
        logic        same;
        logic        next;
        logic        extend;
    } token_t;

    token_t      token;
    token_t      token_new;
    token_t      skid;
    logic        skid_valid;
    logic        hit_valid;
    logic        hit_ready;
    logic [9:0]  last_column;
    logic [8:0]  last_row;
    logic [16:0] next_addr;
    logic [9:0]  next_column;
    logic [8:0]  next_row;
    logic        next_first;

    assign held_beat   = held[held_read];
    assign held_pop    = held_valid[held_read] && !skid_valid;
    assign next_addr   = held_lane ? held_beat.addr1 : held_beat.addr0;
    assign next_column = {held_beat.region, next_addr[16:9]};
    assign next_row    = next_addr[8:0];
    assign next_first  = held_beat.first && !held_lane;

    always_comb begin
        token_new.row        = next_row;
        token_new.row_before = next_row == 9'd0 ? 9'd0 : next_row - 9'd1;
        token_new.row_after  = {1'b0, next_row} + 10'd1;
        token_new.first      = next_first;
        token_new.last       = held_last[held_read] && (held_lane || !held_beat.two);
        token_new.same       = !next_first && next_column == last_column;
        token_new.next       = next_column == last_column + 10'd1;
        token_new.extend     = !next_first && next_column == last_column && next_row == last_row + 9'd1;
    end

    always_ff @(posedge clk_core) begin
        if (feed_take)
            held[held_write] <= {feed_region, feed_fresh, take_valid[1], take_addr1, take_addr0};
        check_slot   <= held_write;
        check_region <= feed_region;
        check_final  <= feed_final;
        check_end    <= take_last;
        if (!rst_core_n) begin
            hit_valid  <= 1'b0;
            skid_valid <= 1'b0;
            check_on   <= 1'b0;
            held_busy  <= 2'b00;
            held_valid <= 2'b00;
            held_write <= 1'b0;
            held_read  <= 1'b0;
            held_lane  <= 1'b0;
        end else begin
            if (held_pop)
                skid <= token_new;
            if (!hit_valid || hit_ready) begin
                hit_valid  <= skid_valid || held_pop;
                token      <= skid_valid ? skid : token_new;
                skid_valid <= skid_valid && held_pop;
            end else if (held_pop) begin
                skid_valid <= 1'b1;
            end
            check_on <= feed_take;
            if (feed_take) begin
                held_busy[held_write] <= 1'b1;
                held_write            <= !held_write;
            end
            if (check_on) begin
                held_valid[check_slot] <= 1'b1;
                held_last[check_slot]  <= check_end && check_final;
            end
            if (held_pop) begin
                last_column <= next_column;
                last_row    <= next_row;
                if (held_beat.two && !held_lane) begin
                    held_lane <= 1'b1;
                end else begin
                    held_lane             <= 1'b0;
                    held_valid[held_read] <= 1'b0;
                    held_busy[held_read]  <= 1'b0;
                    held_read             <= !held_read;
                end
            end
        end
    end

    logic        entry_valid;
    logic        entry_ready;
    logic        entry_done;
    logic [12:0] entry_step;
    logic [12:0] entry_size;

    plane_labeller u_labeller (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .hit_valid      (hit_valid),
        .hit_ready      (hit_ready),
        .hit_row        (token.row),
        .hit_row_before (token.row_before),
        .hit_row_after  (token.row_after),
        .hit_first      (token.first),
        .hit_last       (token.last),
        .hit_same       (token.same),
        .hit_next       (token.next),
        .hit_extend     (token.extend),
        .entry_valid    (entry_valid),
        .entry_ready    (entry_ready),
        .entry_done     (entry_done),
        .entry_step     (entry_step),
        .entry_size     (entry_size)
    );

    // =========================================================================
    // Backward feeder
    // =========================================================================

    // Backward beats go through a queue of 16, so that a fragment is read
    // out and released ahead of the encoder and the port is free for the
    // next fragment of its link. As in the forward feeder, the last-beat
    // mark is used in the cycle after the take.
    logic [1:0]  back_item;
    logic        back_loaded;
    logic [3:0]  back_left;
    logic [1:0]  back_region;
    logic        back_ready;
    logic        back_take;
    logic [1:0]  back_valid;
    logic [16:0] back_addr0;
    logic [16:0] back_addr1;
    logic        back_last;
    logic        back_end;

    logic [34:0] beats [16];
    logic [15:0] beat_ends;
    logic [3:0]  beat_head;
    logic [3:0]  beat_tail;
    logic [4:0]  beat_count;
    logic        beat_pop;
    logic [34:0] beat;
    logic        beat_end;

    logic        bcheck_on;
    logic [3:0]  bcheck_slot;
    logic [1:0]  bcheck_region;
    logic [3:0]  bcheck_left;

    assign back_item   = queue_head + back_offset[1:0];
    assign back_ready  = back_loaded && back_left != 4'd0 && port_on[back_region]
                         && port_item[back_region] == back_item
                         && beat_tail - beat_head != 4'd15;
    assign back_valid  = read_valid[back_region];
    assign back_addr0  = read_addr0[back_region];
    assign back_addr1  = read_addr1[back_region];
    assign back_last   = read_last[back_region];
    assign back_take   = back_ready && back_valid[0];
    assign bcheck_left = back_left & ~(4'd1 << bcheck_region);

    always_comb begin
        read_ready = 4'd0;
        read_ready[back_region] = back_ready;
    end

    always_ff @(posedge clk_core) begin
        if (back_take)
            beats[beat_tail] <= {back_valid[1], back_addr1, back_addr0};
        if (bcheck_on)
            beat_ends[bcheck_slot] <= back_end;
        bcheck_slot   <= beat_tail;
        bcheck_region <= back_region;
        back_end      <= back_last;
    end

    assign beat     = beats[beat_head];
    assign beat_end = beat_ends[beat_head];

    // =========================================================================
    // Output sequencer
    // =========================================================================

    typedef enum logic [1:0] {O_START, O_HITS, O_LIST} out_t;

    out_t        out_phase;
    logic [2:0]  out_offset;
    logic [1:0]  out_item;
    logic [3:0]  out_left;
    logic [1:0]  out_region;
    logic        out_free;
    logic        out_item_on;
    logic        out_start;
    logic        out_last;

    assign out_free    = !lane_valid || lane_ready;
    assign out_item    = queue_head + out_offset[1:0];
    assign out_item_on = out_offset < queue_count;
    assign out_region  = lowest(out_left);
    assign out_start   = out_phase == O_START && out_item_on && item_present[out_item] != 4'd0;
    assign beat_pop    = out_phase == O_HITS && out_free && beat_count != 5'd0;
    assign out_last    = (out_left & ~(4'd1 << out_region)) == 4'd0;
    assign entry_ready = out_phase == O_LIST && out_free;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            lane_valid <= 1'b0;
        end else if (out_free) begin
            lane_valid <= out_start || beat_pop || out_phase == O_LIST && entry_valid;
        end
        if (out_free) begin
            lane_regions    <= item_present[out_item];
            lane_count      <= beat[34] ? 2'd2 : 2'd1;
            lane_addr0      <= {out_region, beat[16:0]};
            lane_addr1      <= {out_region, beat[33:17]};
            lane_region_end <= beat_end;
            lane_step       <= entry_step;
            lane_size       <= entry_size;
            case (out_phase)
                O_START: lane_kind <= KIND_START;
                O_HITS:  lane_kind <= KIND_HITS;
                default: lane_kind <= entry_done ? KIND_END : KIND_CLUSTER;
            endcase
        end
    end

    // =========================================================================
    // Sequencing
    // =========================================================================

    always_ff @(posedge clk_core) begin
        forward_start <= 4'd0;
        read_start    <= 4'd0;
        read_release  <= 4'd0;

        if (!rst_core_n) begin
            queue_head  <= 2'd0;
            queue_count <= 3'd0;
            port_on     <= 4'd0;
            feed_loaded <= 1'b0;
            feed_offset <= 3'd0;
            back_loaded <= 1'b0;
            back_offset <= 3'd0;
            beat_head   <= 4'd0;
            beat_tail   <= 4'd0;
            beat_count  <= 5'd0;
            bcheck_on   <= 1'b0;
            out_phase   <= O_START;
            out_offset  <= 3'd0;
            item_done   <= 4'd0;
            for (int i = 0; i < 4; i++)
                item_pending[i] <= 4'd0;
            users_head  <= '0;
            users_count <= '0;
        end else begin

            // Queue
            if (queue_push) begin
                item_present[queue_head + queue_count[1:0]] <= work_regions;
                item_pending[queue_head + queue_count[1:0]] <= work_regions | work_dropped;
                item_done[queue_head + queue_count[1:0]]    <= 1'b0;
            end
            if (queue_pop)
                queue_head <= queue_head + 2'd1;
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};

            // Ports: start, release, first and last hit of each fragment
            for (int k = 0; k < 4; k++) begin
                users_count[k] <= users_count[k] + {2'd0, users_push[k]} - {2'd0, users_pop[k]};
                if (port_on[k] && forward_done[k] && backward_done[k]) begin
                    read_release[k]                <= 1'b1;
                    port_on[k]                     <= 1'b0;
                    item_pending[port_item[k]][k] <= 1'b0;
                    users_head[k]                 <= users_head[k] + 2'd1;
                end else if (!port_on[k] && owner_on[k]) begin
                    if (owner_present[k]) begin
                        forward_start[k] <= 1'b1;
                        read_start[k]    <= 1'b1;
                        port_on[k]       <= 1'b1;
                        port_item[k]     <= owner[k];
                        forward_done[k]  <= 1'b0;
                        backward_done[k] <= 1'b0;
                    end else begin
                        read_release[k]            <= 1'b1;
                        item_pending[owner[k]][k] <= 1'b0;
                        users_head[k]              <= users_head[k] + 2'd1;
                    end
                end
            end

            // Forward feeder
            if (!feed_loaded && feed_offset < queue_count) begin
                feed_loaded <= 1'b1;
                feed_left   <= item_present[feed_item];
                feed_region <= lowest(item_present[feed_item]);
                feed_final  <= (item_present[feed_item] & (item_present[feed_item] - 4'd1)) == 4'd0;
                feed_fresh  <= 1'b1;
            end
            if (feed_take)
                feed_fresh <= 1'b0;
            if (check_on && check_end) begin
                feed_left                  <= check_left;
                feed_region                <= lowest(check_left);
                feed_final                 <= (check_left & (check_left - 4'd1)) == 4'd0;
                forward_done[check_region] <= 1'b1;
            end
            feed_offset <= feed_offset - {2'd0, queue_pop};
            if (feed_loaded && feed_left == 4'd0) begin
                feed_loaded <= 1'b0;
                feed_offset <= feed_offset - {2'd0, queue_pop} + 3'd1;
            end

            // Backward feeder
            if (!back_loaded && back_offset < queue_count) begin
                back_loaded <= 1'b1;
                back_left   <= item_present[back_item];
                back_region <= lowest(item_present[back_item]);
            end
            bcheck_on <= back_take;
            if (back_take)
                beat_tail <= beat_tail + 4'd1;
            if (bcheck_on && back_end) begin
                back_left                   <= bcheck_left;
                back_region                 <= lowest(bcheck_left);
                backward_done[bcheck_region] <= 1'b1;
            end
            back_offset <= back_offset - {2'd0, queue_pop};
            if (back_loaded && back_left == 4'd0) begin
                back_loaded <= 1'b0;
                back_offset <= back_offset - {2'd0, queue_pop} + 3'd1;
            end
            if (beat_pop)
                beat_head <= beat_head + 4'd1;
            beat_count <= beat_count + {4'd0, bcheck_on} - {4'd0, beat_pop};

            // Output
            out_offset <= out_offset - {2'd0, queue_pop};
            case (out_phase)
                O_START: begin
                    if (out_item_on && out_free) begin
                        out_left <= item_present[out_item];
                        if (item_present[out_item] != 4'd0) begin
                            out_phase <= O_HITS;
                        end else begin
                            item_done[out_item] <= 1'b1;
                            out_offset          <= out_offset - {2'd0, queue_pop} + 3'd1;
                        end
                    end
                end
                O_HITS: begin
                    if (beat_pop && beat_end) begin
                        out_left[out_region] <= 1'b0;
                        if (out_last)
                            out_phase <= O_LIST;
                    end
                end
                default: begin
                    if (out_free && entry_valid && entry_done) begin
                        item_done[out_item] <= 1'b1;
                        out_offset          <= out_offset - {2'd0, queue_pop} + 3'd1;
                        out_phase           <= O_START;
                    end
                end
            endcase
        end
    end

endmodule
