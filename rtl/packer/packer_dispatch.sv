// =============================================================================
// packer_dispatch.sv    MEP queues, credits, starvation and throttle
// =============================================================================

module packer_dispatch (
    input  logic             clk_core,
    input  logic             rst_core_n,
    input  logic             tick,

    // Closed MEPs, flags 5 to 2
    input  logic             push_valid,
    input  logic [1:0]       push_host,
    input  logic [10:0]      push_words,
    input  logic [3:0]       push_flags,
    input  logic [9:0]       push_count,
    input  logic [39:0]      push_first_id,
    output logic [3:0]       queue_room,

    // MEP offers and transmit reports
    output logic [3:0]       mep_valid,
    input  logic [3:0]       mep_ready,
    output logic [3:0][11:0] mep_addr,
    output logic [3:0][10:0] mep_words,
    output logic [3:0][31:0] mep_seq,
    output logic [3:0][15:0] mep_flags,
    output logic [3:0][15:0] mep_count,
    output logic [3:0][39:0] mep_first_id,
    output logic [3:0][15:0] mep_epoch,
    output logic [3:0][15:0] mep_bytes,
    input  logic [3:0]       sent_valid,
    input  logic [3:0][10:0] sent_words,

    // Grants
    input  logic [3:0]       grant_valid,
    input  logic [3:0][15:0] grant_epoch,
    input  logic [3:0][31:0] grant_value,

    // Configuration
    input  logic [3:0]       host_enable,
    input  logic [3:0]       phy_up,
    input  logic [19:0]      starve_time,

    // Bank space
    output logic [3:0]       free_valid,
    output logic [3:0][10:0] free_words,
    input  logic [3:0][12:0] bank_free,
    input  logic [9:0]       capacity,

    output logic [3:0]       host_usable,
    output logic [3:0]       host_starved,
    output logic             throttle,

    output logic [3:0][15:0] count_epoch_old,
    output logic [3:0][15:0] count_far_ahead,
    output logic [3:0][15:0] count_starved
);

    // =========================================================================
    // Queues
    // =========================================================================

    // 128 entries per host in one RAM: words, flags, record count and first
    // event ID. The read pointer moves on only when the MEP is taken, so an
    // offer that is not taken is simply read again later.
    logic [3:0][6:0] queue_write;
    logic [3:0][6:0] queue_read;
    logic [3:0]      queue_open;

    // The room is registered and the builder's push is registered too, so
    // it is seen up to three pushes late. The test is taken on groups of four
    // entries and allows at most 123 entries before those pushes.
    for (genvar h = 0; h < 4; h++) begin : g_room
        logic [4:0] used_groups;

        assign used_groups   = queue_write[h][6:2] - queue_read[h][6:2];
        assign queue_open[h] = !(&used_groups);
    end

    always_ff @(posedge clk_core) begin
        if (!rst_core_n)
            queue_room <= '0;
        else
            queue_room <= queue_open;
    end

    // -------------------------------------------------------------------------
    // Delayed write
    // -------------------------------------------------------------------------

    // An entry is written two cycles after its push. By the time the MAC can
    // read the MEP, its last word has passed the store write pipeline.
    logic             settle_valid;
    logic [8:0]       settle_addr;
    logic [64:0]      settle_entry;
    logic             store_valid;
    logic [8:0]       store_addr;
    logic [64:0]      store_entry;
    logic [3:0][6:0]  settle_write;
    logic [3:0][6:0]  queue_top;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            settle_valid <= 1'b0;
            store_valid  <= 1'b0;
            settle_write <= '0;
            queue_top    <= '0;
        end else begin
            settle_valid <= push_valid;
            store_valid  <= settle_valid;
            settle_write <= queue_write;
            queue_top    <= settle_write;
        end
        settle_addr  <= {push_host, queue_write[push_host]};
        settle_entry <= {push_words, push_flags, push_count, push_first_id};
        store_addr   <= settle_addr;
        store_entry  <= settle_entry;
    end

    // =========================================================================
    // Offers
    // =========================================================================

    // One MEP is offered at a time, to one host, and the four offer ports
    // share its fields. A host is picked only while its MAC is ready, so the
    // offer is normally taken in the cycle it is shown, and one that is not
    // is dropped and picked again later. The wish list is registered, and
    // the pipeline rests for a cycle after each offer so that it has seen
    // the send. A host gets at most one MEP in five cycles, far above the
    // rate of its port.
    logic [3:0] hello;
    logic [3:0] credited;
    logic [3:0] wanted;
    logic [3:0] transfer;
    logic [3:0] send;

    logic       pick_valid;
    logic [1:0] pick_host;
    logic       pick_hello;
    logic [1:0] last_pick;
    logic       fetch_valid;
    logic       offer_valid;
    logic       offer_done;
    logic       offer_hello;
    logic [1:0] offer_host;

    // -------------------------------------------------------------------------
    // Pick
    // -------------------------------------------------------------------------

    logic       found;
    logic [1:0] next_pick;
    logic       busy;

    assign busy = pick_valid || fetch_valid || offer_valid || offer_done;

    always_ff @(posedge clk_core) begin
        for (int h = 0; h < 4; h++)
            wanted[h] <= mep_ready[h] && (hello[h] || queue_read[h] != queue_top[h] && credited[h]);
    end

    always_comb begin
        found     = 1'b0;
        next_pick = last_pick;
        for (int step = 4; step >= 1; step--) begin
            if (wanted[2'(last_pick + 2'(step))]) begin
                found     = 1'b1;
                next_pick = 2'(last_pick + 2'(step));
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            pick_valid  <= 1'b0;
            fetch_valid <= 1'b0;
            offer_valid <= 1'b0;
            offer_done  <= 1'b0;
            last_pick   <= 2'd3;
        end else begin
            pick_valid  <= found && !busy;
            fetch_valid <= pick_valid;
            offer_valid <= fetch_valid;
            offer_done  <= offer_valid;
            if (found && !busy)
                last_pick <= next_pick;
        end
        if (!busy) begin
            pick_host  <= next_pick;
            pick_hello <= hello[next_pick];
        end
        if (pick_valid) begin
            offer_host  <= pick_host;
            offer_hello <= pick_hello;
        end
    end

    // -------------------------------------------------------------------------
    // Queue RAM
    // -------------------------------------------------------------------------

    // The block output goes straight into a register, because it arrives late
    // in the cycle.
    logic [64:0] entry;
    logic [64:0] fetched;

    ram_sdp #(
        .WIDTH (65),
        .DEPTH (512)
    ) queue (
        .wr_clk  (clk_core),
        .wr_en   (store_valid),
        .wr_addr (store_addr),
        .wr_data (store_entry),
        .rd_clk  (clk_core),
        .rd_en   (pick_valid),
        .rd_addr ({pick_host, queue_read[pick_host]}),
        .rd_data (entry)
    );

    // A header-only MEP has no words, no records and no first event ID.
    always_ff @(posedge clk_core) begin
        if (fetch_valid && offer_hello)
            fetched <= '0;
        else if (fetch_valid)
            fetched <= entry;
    end

    // -------------------------------------------------------------------------
    // Offer ports
    // -------------------------------------------------------------------------

    logic [3:0][31:0] next_seq;
    logic [3:0][15:0] epoch;
    logic [3:0][11:0] offer_addr;
    logic [10:0]      offer_words;
    logic [3:0]       offer_flags;
    logic [9:0]       offer_count;
    logic [39:0]      offer_first_id;

    assign {offer_words, offer_flags, offer_count, offer_first_id} = fetched;

    always_comb begin
        for (int h = 0; h < 4; h++) begin
            mep_valid[h]    = offer_valid && offer_host == 2'(h) && (offer_hello || credited[h]);
            mep_addr[h]     = offer_addr[h];
            mep_words[h]    = offer_words;
            mep_seq[h]      = next_seq[h];
            mep_flags[h]    = {10'h000, offer_flags, 1'b0, offer_hello};
            mep_count[h]    = {6'h00, offer_count};
            mep_first_id[h] = offer_first_id;
            mep_epoch[h]    = epoch[h];
            mep_bytes[h]    = {2'b00, offer_words + 11'd3, 3'b000};
            transfer[h]     = mep_valid[h] && mep_ready[h];
            send[h]         = transfer[h] && !offer_hello;
        end
    end

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            queue_write <= '0;
            queue_read  <= '0;
            offer_addr  <= '0;
        end else begin
            for (int h = 0; h < 4; h++) begin
                if (push_valid && push_host == 2'(h))
                    queue_write[h] <= queue_write[h] + 7'd1;
                if (send[h]) begin
                    queue_read[h] <= queue_read[h] + 7'd1;
                    offer_addr[h] <= offer_addr[h] + 12'(offer_words);
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Credits
    // -------------------------------------------------------------------------

    for (genvar h = 0; h < 4; h++) begin : g_credit
        packer_credit credit (
            .clk_core        (clk_core),
            .rst_core_n      (rst_core_n),
            .grant_valid     (grant_valid[h]),
            .grant_epoch     (grant_epoch[h]),
            .grant_value     (grant_value[h]),
            .send            (send[h]),
            .credited        (credited[h]),
            .next_seq        (next_seq[h]),
            .epoch           (epoch[h]),
            .count_epoch_old (count_epoch_old[h]),
            .count_far_ahead (count_far_ahead[h])
        );
    end

    // -------------------------------------------------------------------------
    // Transmit reports
    // -------------------------------------------------------------------------

    always_ff @(posedge clk_core) begin
        if (!rst_core_n)
            free_valid <= '0;
        else
            free_valid <= sent_valid;
        free_words <= sent_words;
    end

    // =========================================================================
    // Starvation
    // =========================================================================

    // Each host counts the ticks it spends without credit and compares the
    // count with the current starvation time, so a written value applies
    // from the next tick. The count starts again at every header-only MEP
    // it raises. With a starvation time of 0 no host is skipped, and one
    // without credit still gets a header-only MEP every 1,024 us, because a
    // restarted host grants nothing until it has seen one.
    logic        starve_never;
    logic [19:0] starve_limit;

    always_ff @(posedge clk_core) begin
        starve_never <= starve_time == '0;
        starve_limit <= starve_time == '0 ? 20'd1024 : starve_time;
    end

    // The four counts circulate through one incrementer and one comparator,
    // which serve the host in dry[3] and write it back into dry[0]. A tick
    // is noted per host and counted at the host's next turn, at most four
    // cycles later, and a credit seen since the last turn starts the count
    // again. A count holds the value the next tick will make, so it starts
    // from 1 and is compared with the starvation time itself.
    logic [3:0][19:0] dry;
    logic [1:0]       dry_host;
    logic [3:0]       dry_tick;
    logic [3:0]       dry_credit;
    logic             turn_credit;
    logic             turn_tick;
    logic             turn_done;

    assign turn_credit = dry_credit[dry_host] || credited[dry_host];
    assign turn_tick   = dry_tick[dry_host] && !turn_credit;
    assign turn_done   = turn_tick && dry[3] >= starve_limit;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            dry           <= {4{20'd1}};
            dry_host      <= '0;
            dry_tick      <= '0;
            dry_credit    <= '0;
            host_starved  <= '0;
            hello         <= '0;
            count_starved <= '0;
        end else begin
            dry[3:1] <= dry[2:0];
            if (turn_credit || turn_done)
                dry[0] <= 20'd1;
            else if (turn_tick)
                dry[0] <= dry[3] + 20'd1;
            else
                dry[0] <= dry[3];
            dry_host <= dry_host + 2'd1;

            for (int h = 0; h < 4; h++) begin
                if (tick)
                    dry_tick[h] <= 1'b1;
                else if (dry_host == 2'(h))
                    dry_tick[h] <= 1'b0;

                if (credited[h])
                    dry_credit[h] <= 1'b1;
                else if (dry_host == 2'(h))
                    dry_credit[h] <= 1'b0;

                if (transfer[h] && offer_hello)
                    hello[h] <= 1'b0;

                if (credited[h] || starve_never)
                    host_starved[h] <= 1'b0;

                if (turn_done && dry_host == 2'(h)) begin
                    if (!starve_never) begin
                        host_starved[h]  <= 1'b1;
                        count_starved[h] <= count_starved[h] + 16'(!host_starved[h]);
                    end
                    if (host_enable[h] && phy_up[h])
                        hello[h] <= 1'b1;
                end
            end
        end
    end

    // =========================================================================
    // Throttle
    // =========================================================================

    // The room of a usable bank is the space of the whole MEPs that can still
    // open in it. The builder opens a MEP only where the capacity rounded up
    // to 64 words is free (1,024 or 192 words), and a MEP takes at most the
    // capacity, so the room is found by taking the capacity off the free
    // space while the opening size remains, one MEP per cycle.
    logic [10:0] opening;

    always_ff @(posedge clk_core)
        opening <= {5'(capacity[9:6]) + 5'(capacity[5:0] != '0), 6'd0};

    // A bank takes one cycle per MEP of room and one more, so a scan of the
    // four banks lasts at most 20 cycles (92 with the small MEP) and the
    // total is at most two scans old.
    logic [1:0]  scan_bank;
    logic [1:0]  load_bank;
    logic [12:0] rest;
    logic        fits;
    logic        load_usable;
    logic [12:0] load_free;
    logic        load_empty;
    logic [14:0] room_sum;
    logic        scan_usable;
    logic        scan_empty;
    logic [14:0] room_total;
    logic        any_usable;
    logic        all_empty;

    assign host_usable = host_enable & phy_up & ~host_starved;
    assign fits        = rest >= 13'(opening);
    assign load_bank   = scan_bank + 2'd1;
    assign load_usable = host_usable[load_bank];
    assign load_free   = bank_free[load_bank];
    assign load_empty  = !load_usable || load_free[12];

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            scan_bank   <= 2'd3;
            rest        <= '0;
            room_sum    <= '0;
            scan_usable <= 1'b0;
            scan_empty  <= 1'b1;
            room_total  <= '0;
            any_usable  <= 1'b0;
            all_empty   <= 1'b1;
        end else if (fits) begin
            rest     <= rest - 13'(capacity);
            room_sum <= room_sum + 15'(capacity);
        end else begin
            scan_bank <= load_bank;
            rest      <= load_usable ? load_free : 13'd0;
            if (load_bank == 2'd0) begin
                room_sum    <= '0;
                scan_usable <= load_usable;
                scan_empty  <= load_empty;
                room_total  <= room_sum;
                any_usable  <= scan_usable;
                all_empty   <= scan_empty;
            end else begin
                scan_usable <= scan_usable || load_usable;
                scan_empty  <= scan_empty && load_empty;
            end
        end
    end

    // Raised below 4,096 words of room (32 KB) and released at 6,144 words
    // (48 KB). One usable bank never holds 4,096 words of room, so throttle
    // is also released once every usable bank is empty.
    always_ff @(posedge clk_core) begin
        if (!rst_core_n)
            throttle <= 1'b1;
        else if (!any_usable)
            throttle <= 1'b1;
        else if (all_empty)
            throttle <= 1'b0;
        else if (room_total < 15'd4096)
            throttle <= 1'b1;
        else if (room_total >= 15'd6144)
            throttle <= 1'b0;
    end

endmodule
