// =============================================================================
// plane_labeller.sv    Whole-plane cluster labelling and cluster list
// =============================================================================

module plane_labeller (
    input  logic        clk_core,
    input  logic        rst_core_n,

    // plane hits in tree order, one per cycle
    input  logic        hit_valid,
    output logic        hit_ready,
    input  logic [8:0]  hit_row,
    input  logic [8:0]  hit_row_before,
    input  logic [9:0]  hit_row_after,
    input  logic        hit_first,
    input  logic        hit_last,
    input  logic        hit_same,
    input  logic        hit_next,
    input  logic        hit_extend,

    // cluster list, then a done word, per event
    output logic        entry_valid,
    input  logic        entry_ready,
    output logic        entry_done,
    output logic [12:0] entry_step,
    output logic [12:0] entry_size
);

    // =========================================================================
    // Tables
    // =========================================================================

    // Label table, one word per label of a ring of 4,096:
    //   root:     {1, hit count}
    //   merged:   {0, parent label}
    // Run table: the runs of the current and the previous column, in two
    // halves of 256. Aux table: the first-hit bitmap in three banks of 256
    // words (one bit per hit, set where a label starts), so that three
    // events can wait for the walk, and the merge list of the current
    // column at 768.

    typedef struct packed {
        logic [8:0]  start;
        logic [8:0]  stop;
        logic [11:0] label;
    } run_t;

    logic        label_a_enable;
    logic [13:0] label_a_rdata;
    logic        label_b_enable;
    logic [11:0] label_b_addr;
    logic [13:0] label_b_rdata;
    run_t        runs_a_rdata;
    logic        aux_a_enable;
    logic        aux_a_write;
    logic [9:0]  aux_a_addr;
    logic [15:0] aux_a_wdata;

    // Port B of the run table only writes, and merge list words use 12 of
    // their 16 bits.
    /* verilator lint_off UNUSEDSIGNAL */
    run_t        runs_b_rdata;
    logic [15:0] aux_a_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        aux_b_enable;
    logic [9:0]  aux_b_addr;
    logic [15:0] aux_b_rdata;

    logic        label_write;
    logic [11:0] label_write_addr;
    logic [13:0] label_write_data;
    logic        runs_write;
    logic [8:0]  runs_write_addr;
    run_t        runs_write_data;
    logic        fetch_go;
    logic [8:0]  fetch_addr;
    logic        look_go;
    logic [11:0] look_addr;
    logic        list_go;
    logic [7:0]  list_addr;
    logic        merge_write;
    logic [7:0]  merge_write_index;
    logic [11:0] merge_write_label;
    logic        bitmap_hold;
    logic [9:0]  bitmap_hold_addr;
    logic [15:0] bitmap_hold_data;

    lane_ram #(.WIDTH(14), .DEPTH(4096)) u_labels (
        .clk      (clk_core),
        .a_enable (label_a_enable),
        .a_write  (1'b0),
        .a_addr   (look_addr),
        .a_wdata  (14'd0),
        .a_rdata  (label_a_rdata),
        .b_enable (label_b_enable),
        .b_write  (label_write),
        .b_addr   (label_b_addr),
        .b_wdata  (label_write_data),
        .b_rdata  (label_b_rdata)
    );

    lane_ram #(.WIDTH(30), .DEPTH(512)) u_runs (
        .clk      (clk_core),
        .a_enable (fetch_go),
        .a_write  (1'b0),
        .a_addr   (fetch_addr),
        .a_wdata  (30'd0),
        .a_rdata  (runs_a_rdata),
        .b_enable (runs_write),
        .b_write  (1'b1),
        .b_addr   (runs_write_addr),
        .b_wdata  (runs_write_data),
        .b_rdata  (runs_b_rdata)
    );

    lane_ram #(.WIDTH(16), .DEPTH(1024)) u_aux (
        .clk      (clk_core),
        .a_enable (aux_a_enable),
        .a_write  (aux_a_write),
        .a_addr   (aux_a_addr),
        .a_wdata  (aux_a_wdata),
        .a_rdata  (aux_a_rdata),
        .b_enable (aux_b_enable),
        .b_write  (1'b0),
        .b_addr   (aux_b_addr),
        .b_wdata  (16'd0),
        .b_rdata  (aux_b_rdata)
    );

    // Read data of every table is registered before any logic uses it.
    logic [13:0] look_data;
    logic [11:0] list_data;

    always_ff @(posedge clk_core) begin
        look_data <= label_a_rdata;
        list_data <= aux_a_rdata[11:0];
    end

    assign label_a_enable = look_go;

    // Merge list pushes come first, held bitmap words take free cycles.
    always_comb begin
        aux_a_enable = merge_write || list_go || bitmap_hold;
        aux_a_write  = merge_write || !list_go && bitmap_hold;
        aux_a_addr   = bitmap_hold_addr;
        aux_a_wdata  = bitmap_hold_data;
        if (list_go)
            aux_a_addr = {2'b11, list_addr};
        if (merge_write) begin
            aux_a_addr  = {2'b11, merge_write_index};
            aux_a_wdata = {4'd0, merge_write_label};
        end
    end

    // =========================================================================
    // Labeller state
    // =========================================================================

    // Stage 1 follows the runs of the current and the previous column and
    // finds the contacts of each hit. Stage 2 keeps the cached root, counts
    // and labels, and takes the slow paths. A hit moves from stage 1 to
    // stage 2 through a pipe of two entries.

    typedef enum logic [1:0] {L_RUN, L_LOOK, L_RESOLVE} lab_t;

    // current run
    logic [8:0]  run_start;
    logic [8:0]  run_stop;
    logic [11:0] run_label;

    // runs of the previous column: head and second, the rest in the table
    run_t        head;
    run_t        second;
    logic        head_valid;
    logic        second_valid;
    logic        fetch_wait;
    logic        fetch_land;
    run_t        fetched;
    run_t        ahead [2];
    logic [1:0]  ahead_count;
    logic        ahead_room;
    logic        refill;
    logic        ahead_push;
    logic        ahead_pop;
    logic [8:0]  fetch_next;
    logic [8:0]  fetch_length;
    logic        fetch_more;
    logic        fetch_issue;
    logic        fetch_drop;

    // runs of the current column: the first two and the count
    run_t        first_run;
    run_t        second_run;
    logic [8:0]  column_runs;
    logic        column_half;

    // token progress in stage 1
    logic        token_ended;
    logic        token_switched;

    // Pipe of two entries. Stage 2 works on the first. Equal flags compare
    // a contact's label with the root of the cycle the entry was made in,
    // and moved says that the root may have changed since. An entry is
    // certain when it either starts a cluster or continues the root.
    typedef struct packed {
        logic        first;
        logic        last;
        logic        fresh;
        logic        new_run;
        logic        column;
        logic        adjacent;
        logic        x_on;
        logic        x_known;
        logic        x_equal;
        logic [11:0] x_label;
        logic        y_on;
        logic        y_known;
        logic        y_equal;
        logic [11:0] y_label;
        logic        moved;
        logic        certain;
    } entry_t;

    entry_t      incoming;
    entry_t      waiting;
    logic        waiting_valid;
    logic        pipe_valid;
    logic        pipe_first;
    logic        pipe_last;
    logic        pipe_fresh;
    logic        pipe_new_run;
    logic        pipe_column;
    logic        pipe_adjacent;
    logic        pipe_x_on;
    logic        pipe_x_known;
    logic        pipe_x_equal;
    logic [11:0] pipe_x_label;
    logic        pipe_y_on;
    logic        pipe_y_known;
    logic        pipe_y_equal;
    logic [11:0] pipe_y_label;
    logic        pipe_moved;
    logic        pipe_certain;

    // stage 2: cached root, labels and hits of the event
    lab_t        lab;
    logic [1:0]  wait_count;
    logic [11:0] root;
    logic [12:0] root_count;
    logic [11:0] event_base;
    logic [12:0] label_next;
    logic [12:0] label_walk;
    logic [12:0] event_labels;
    logic [11:0] hit_index;
    logic [15:0] bitmap_word;
    logic [1:0]  bitmap_bank;
    logic        word_end;
    logic        end_pending;

    // A column needs its merges resolved only after two of them, because
    // the winner of a single merge cannot lose again in the same column.
    logic        column_merged;
    logic [7:0]  merge_count;

    // slow-path context
    logic        look_second;
    logic        look_merge;
    logic [1:0]  resolve_step;
    logic [11:0] resolve_loser;

    // events handed to the walk
    logic [1:0]  events_labelled;
    logic [1:0]  events_fetched;
    logic [12:0] info_labels [4];
    logic [7:0]  info_words [4];
    logic [1:0]  info_tail;
    logic [1:0]  walk_event;
    logic [7:0]  last_word;

    // =========================================================================
    // Stage 1: contacts
    // =========================================================================

    run_t        current_run;
    logic        fetch_busy;
    logic        shift_ok;
    logic        change;
    logic        adjacent;
    logic        change_wide;
    logic        new_run;
    logic        e_valid;
    logic        n_valid;
    logic        e_passed;
    logic        e_equal;
    logic        n_equal;
    logic        x_on;
    logic        y_on;
    logic        x_second;
    logic        stage1_act;
    logic        stage1_blocked;
    logic        label_ok;
    logic        needs_label;
    logic        stage1_go;
    logic        do_end;
    logic        do_switch;
    logic        do_shift;
    logic        go;
    logic        root_change;

    // The label of the current run is final once stage 2 has taken its
    // last hit. Stage 1 ends a run only when that label is known: with no
    // entry waiting, or one that is certain, whose label is then the one
    // it is given or the root.
    assign label_ok    = !pipe_valid || !waiting_valid && pipe_certain;
    assign run_label   = pipe_valid && pipe_fresh ? label_next[11:0] : root;
    assign current_run = {run_start, run_stop, run_label};
    assign fetch_busy  = fetch_go || fetch_wait || fetch_land;
    assign fetch_issue = ahead_room && fetch_more;

    // Reads run ahead of the second run, at most two between the table and
    // the queue, so that a column of many short runs is not read one run per
    // four cycles. A landed run goes straight to the second run when that is
    // free and the queue is empty.
    always_comb begin
        case ({fetch_go, fetch_wait, fetch_land})
            3'b000:                    ahead_room = ahead_count != 2'd2;
            3'b100, 3'b010, 3'b001:    ahead_room = ahead_count == 2'd0;
            default:                   ahead_room = 1'b0;
        endcase
    end

    // The second run is settled when it holds the next run of the list or
    // the list has no more.
    assign shift_ok    = second_valid || !fetch_busy && !fetch_more && ahead_count == 2'd0;

    assign refill      = (ahead_count != 2'd0 || fetch_land && !fetch_drop) && (!second_valid || do_shift);
    assign ahead_pop   = refill && ahead_count != 2'd0;
    assign ahead_push  = fetch_land && !fetch_drop && !(refill && ahead_count == 2'd0);

    // A column change is made once per token, at once when the token can
    // pass in the same cycle, otherwise before the retry. Right after a
    // change to the next column whose predecessor had a single run, that
    // run is the current one; other changes load the runs and retry.
    assign change      = !hit_same && !token_switched;
    assign adjacent    = !hit_first && hit_next;
    assign change_wide = change && adjacent && column_runs != 9'd0;
    assign new_run     = !hit_extend;

    // Rows are compared with the current run and the head run at once, and
    // the result is picked afterwards.
    logic        cur_passed;
    logic        head_passed;
    logic        cur_reach;
    logic        head_reach;
    logic        head_meet;
    logic        second_reach;
    logic        second_meet;
    logic        head_done;

    assign cur_passed   = run_stop < hit_row_before;
    assign head_passed  = head.stop < hit_row_before;
    assign cur_reach    = {1'b0, run_start} <= hit_row_after;
    assign head_reach   = {1'b0, head.start} <= hit_row_after;
    assign head_meet    = {1'b0, head.start} == hit_row_after;
    assign second_reach = {1'b0, second.start} <= hit_row_after;
    assign second_meet  = {1'b0, second.start} == hit_row_after;
    assign head_done    = head.stop < hit_row;

    assign e_valid  = change ? adjacent : head_valid;
    assign n_valid  = !change && second_valid;
    assign e_passed = e_valid && (change ? cur_passed : head_passed);
    assign e_equal  = head.label == root;
    assign n_equal  = second.label == root;

    // Contacts: up to two previous runs touch rows r - 1 to r + 1 of a new
    // run, and one run starting at r + 1 is new to an extended run. A head
    // run that ends above r - 1 is passed before the token is taken, so the
    // contact terms leave it out, and after a taken hit it is passed early
    // once it ends above the hit.
    always_comb begin
        logic c1, c2;
        if (new_run) begin
            c1 = change ? adjacent && !cur_passed && cur_reach : head_valid && head_reach;
            c2 = c1 && n_valid && second_reach;
        end else begin
            c1 = e_valid && head_meet;
            c2 = !c1 && n_valid && second_meet;
        end
        x_on     = new_run ? c1 : c1 || c2;
        x_second = !new_run && !c1;
        y_on     = new_run && c2;
    end

    always_comb begin
        stage1_blocked = change ? fetch_busy || change_wide : !shift_ok || e_passed;
        needs_label    = change || new_run && !hit_first && !token_ended;
        stage1_act     = hit_valid && !waiting_valid && (!needs_label || label_ok);
        stage1_go      = stage1_act && !stage1_blocked;
        do_end         = stage1_act && new_run && !hit_first && !token_ended && !(change && fetch_busy);
        do_switch      = stage1_act && change && !fetch_busy;
        // A head run that ends above the hit is passed whether or not the
        // hit is taken, because a passed head also ends above it.
        do_shift       = stage1_act && !change && shift_ok && head_valid && head_done;
    end

    assign hit_ready = stage1_go;

    always_comb begin
        incoming.first    = hit_first;
        incoming.last     = hit_last;
        incoming.fresh    = new_run && !x_on;
        incoming.new_run  = new_run;
        incoming.column   = change;
        incoming.adjacent = adjacent;
        incoming.x_on     = x_on;
        incoming.x_known  = change;
        incoming.x_equal  = x_second ? n_equal : e_equal;
        incoming.x_label  = x_second ? second.label : head.label;
        incoming.y_on     = y_on;
        incoming.y_known  = 1'b0;
        incoming.y_equal  = n_equal;
        incoming.y_label  = second.label;
        incoming.moved    = root_change || pipe_valid && !go && !(pipe_certain && !pipe_fresh);
        incoming.certain  = new_run && !x_on
                            || (!x_on || change || incoming.x_equal) && (!y_on || n_equal) && !incoming.moved;
    end

    always_ff @(posedge clk_core) begin
        runs_write <= 1'b0;
        fetch_go   <= 1'b0;

        if (!rst_core_n) begin
            head_valid     <= 1'b0;
            second_valid   <= 1'b0;
            fetch_wait     <= 1'b0;
            fetch_land     <= 1'b0;
            fetch_next     <= 9'd0;
            fetch_length   <= 9'd0;
            fetch_more     <= 1'b0;
            fetch_drop     <= 1'b0;
            ahead_count    <= 2'd0;
            column_runs    <= 9'd0;
            column_half    <= 1'b0;
            token_ended    <= 1'b0;
            token_switched <= 1'b0;
        end else begin

            // Previous-column runs from the table. A read issued in the
            // cycle of a column change belongs to the old column and is
            // dropped.
            fetch_wait <= fetch_go;
            fetch_land <= fetch_wait;
            if (fetch_wait)
                fetched <= runs_a_rdata;
            if (fetch_land)
                fetch_drop <= 1'b0;

            // Run queue between the table and the second run
            if (ahead_pop)
                ahead[0] <= ahead[1];
            if (ahead_push) begin
                if (ahead_count == 2'd0 || ahead_count == 2'd1 && ahead_pop)
                    ahead[0] <= fetched;
                else
                    ahead[1] <= fetched;
            end
            ahead_count <= ahead_count + 2'(ahead_push) - 2'(ahead_pop);
            if (refill) begin
                second       <= ahead_count != 2'd0 ? ahead[0] : fetched;
                second_valid <= 1'b1;
            end
            if (fetch_issue) begin
                fetch_go   <= 1'b1;
                fetch_addr <= {!column_half, fetch_next[7:0]};
                fetch_next <= fetch_next + 9'd1;
                fetch_more <= fetch_next + 9'd1 < fetch_length;
            end

            // End of the run before this token
            if (do_end) begin
                runs_write      <= 1'b1;
                runs_write_addr <= {column_half, column_runs[7:0]};
                runs_write_data <= current_run;
                token_ended     <= 1'b1;
                if (!change) begin
                    if (column_runs == 9'd0)
                        first_run <= current_run;
                    if (column_runs == 9'd1)
                        second_run <= current_run;
                    column_runs <= column_runs + 9'd1;
                end
            end

            // Column change
            if (do_switch) begin
                token_switched <= 1'b1;
                column_half    <= !column_half;
                column_runs    <= 9'd0;
                head           <= column_runs == 9'd0 ? current_run : first_run;
                second         <= column_runs == 9'd1 ? current_run : second_run;
                head_valid     <= adjacent && !(column_runs == 9'd0 && run_stop < hit_row);
                second_valid   <= adjacent && column_runs != 9'd0;
                fetch_next     <= 9'd2;
                fetch_length   <= adjacent && column_runs >= 9'd2 ? column_runs + 9'd1 : 9'd2;
                fetch_more     <= adjacent && column_runs >= 9'd2;
                fetch_drop     <= fetch_issue;
                ahead_count    <= 2'd0;
            end

            // Passing a previous run
            if (do_shift) begin
                head       <= second;
                head_valid <= second_valid;
                if (!refill)
                    second_valid <= 1'b0;
            end

            if (stage1_go) begin
                token_ended    <= 1'b0;
                token_switched <= 1'b0;
                if (new_run)
                    run_start <= hit_row;
                run_stop <= hit_row;
            end
        end
    end

    // =========================================================================
    // Stage 2: clusters
    // =========================================================================

    logic        ring_full;
    logic        bank_busy;
    logic        x_root;
    logic        y_root;
    logic        slow;
    logic        word_done;
    logic        need_resolve;
    logic        blocked;
    logic        to_look;
    logic [1:0]  bank_next;

    // Ring and bank conditions are registered for the pipe entry. They are
    // taken one cycle early, counting the allocation and event end of the
    // hit leaving stage 2 in that cycle, and only the walk can clear them
    // in between, so they never let a hit through too early.
    logic [1:0]  ends_coming;

    // Only bit 12 of the ring distance, a full ring, is used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [12:0] ring_used;
    /* verilator lint_on UNUSEDSIGNAL */

    assign ring_used   = label_next + {12'd0, go && pipe_fresh} - label_walk;
    assign ends_coming = {1'b0, end_pending} + {1'b0, go && pipe_last};

    always_ff @(posedge clk_core) begin
        ring_full <= ring_used[12];
        bank_busy <= events_labelled + ends_coming - events_fetched == 2'd3
                     || info_tail + ends_coming - walk_event == 2'd3;
    end
    assign bank_next = bitmap_bank == 2'd2 ? 2'd0 : bitmap_bank + 2'd1;

    // Contact labels were compared with the root in stage 1. The result
    // holds unless the root has moved since, and a contact resolved by a
    // slow path is known to be in the current cluster.
    assign x_root = pipe_x_known || pipe_x_equal && !pipe_moved;
    assign y_root = pipe_y_known || pipe_y_equal && !pipe_moved;
    assign slow   = pipe_x_on && !x_root || pipe_y_on && !y_root;

    assign word_done    = pipe_last || !pipe_first && word_end;
    assign need_resolve = pipe_column && pipe_adjacent && column_merged;

    assign blocked = need_resolve || slow || pipe_fresh && ring_full || pipe_first && bank_busy
                     || word_done && bitmap_hold;

    assign go      = lab == L_RUN && pipe_valid && !blocked;
    assign to_look = lab == L_RUN && pipe_valid && !need_resolve && slow;

    logic        look_root;
    logic [11:0] look_parent;
    logic [12:0] look_count;
    logic        look_older;
    logic [11:0] look_winner;
    logic [11:0] look_loser;
    logic [11:0] look_age;
    logic [11:0] root_age;
    logic        parent_is_root;
    logic        look_adopt;
    logic        look_join;

    assign look_root   = look_data[13];
    assign look_parent = look_data[11:0];
    assign look_count  = look_data[12:0];

    // Labels wrap around the ring, so their order of allocation is their
    // distance from the first label of the event. The label looked up is
    // steady for the three cycles of a read, so its comparisons are
    // registered.
    logic        look_is_root;
    logic        x_is_look;
    logic        x_is_root;
    logic        y_is_look;
    logic        y_is_root;

    assign look_age    = look_addr - event_base;
    assign root_age    = root - event_base;

    always_ff @(posedge clk_core) begin
        look_older   <= look_age < root_age;
        look_is_root <= look_addr == root;
        x_is_look    <= pipe_x_label == look_addr;
        x_is_root    <= pipe_x_label == root;
        y_is_look    <= pipe_y_label == look_addr;
        y_is_root    <= pipe_y_label == root;
    end

    // The chase goes on to the parent at once, and the read is dropped in
    // the next cycle when that parent turned out to be the cached root.
    always_ff @(posedge clk_core)
        parent_is_root <= lab == L_LOOK && wait_count == 2'd3 && !look_root && look_parent == root;

    assign look_winner = look_older ? look_addr : root;
    assign look_loser  = look_older ? root : look_addr;
    assign look_adopt  = look_root && !look_is_root && !look_merge;
    assign look_join   = look_root && !look_is_root && look_merge;
    assign root_change = go && pipe_fresh;

    always_ff @(posedge clk_core) begin
        label_write <= 1'b0;
        merge_write <= 1'b0;
        look_go     <= 1'b0;
        list_go     <= 1'b0;
        end_pending <= 1'b0;

        if (!rst_core_n) begin
            pipe_valid      <= 1'b0;
            waiting_valid   <= 1'b0;
            lab             <= L_RUN;
            label_next      <= 13'd0;
            column_merged   <= 1'b0;
            merge_count     <= 8'd0;
            bitmap_hold     <= 1'b0;
            bitmap_bank     <= 2'd2;
            events_labelled <= 2'd0;
            info_tail       <= 2'd0;
        end else begin

            // Bitmap words wait for a free aux cycle
            if (bitmap_hold && !merge_write && !list_go)
                bitmap_hold <= 1'b0;

            // Event end, in the cycle after its last hit
            if (end_pending) begin
                label_write            <= 1'b1;
                label_write_addr       <= root;
                label_write_data       <= {1'b1, root_count};
                info_labels[info_tail] <= event_labels;
                info_words[info_tail]  <= last_word;
                info_tail              <= info_tail + 2'd1;
                events_labelled        <= events_labelled + 2'd1;
            end

            case (lab)

                // -------------------------------------------------------------
                // Hit
                // -------------------------------------------------------------

                L_RUN: begin
                    // A new column starts its merge list once the previous
                    // column's merges are resolved.
                    if (pipe_valid && pipe_column && !need_resolve) begin
                        pipe_column   <= 1'b0;
                        column_merged <= 1'b0;
                        merge_count   <= 8'd0;
                    end

                    if (pipe_valid && need_resolve) begin
                        lab          <= L_RESOLVE;
                        list_addr    <= merge_count - 8'd1;
                        resolve_step <= 2'd0;
                        wait_count   <= 2'd0;
                    end

                    if (to_look) begin
                        lab         <= L_LOOK;
                        look_second <= !(pipe_x_on && !x_root);
                        look_merge  <= !(pipe_new_run && pipe_x_on && !x_root);
                        look_addr   <= pipe_x_on && !x_root ? pipe_x_label : pipe_y_label;
                        look_go     <= 1'b1;
                        wait_count  <= 2'd1;
                    end

                    if (go) begin
                        end_pending <= pipe_last;

                        // Cluster of the hit
                        if (pipe_fresh) begin
                            root         <= label_next[11:0];
                            root_count   <= 13'd1;
                            label_next   <= label_next + 13'd1;
                            event_labels <= pipe_first ? 13'd1 : event_labels + 13'd1;
                            last_word    <= pipe_first ? 8'd0 : hit_index[11:4];
                            if (pipe_first) begin
                                event_base <= label_next[11:0];
                            end else begin
                                label_write      <= 1'b1;
                                label_write_addr <= root;
                                label_write_data <= {1'b1, root_count};
                            end
                        end else begin
                            root_count <= root_count + 13'd1;
                        end

                        // First-hit bitmap
                        if (pipe_first) begin
                            bitmap_bank <= bank_next;
                            hit_index   <= 12'd1;
                            word_end    <= 1'b0;
                        end else begin
                            hit_index <= hit_index + 12'd1;
                            word_end  <= hit_index[3:0] == 4'd14;
                        end
                        bitmap_word[hit_index[3:0]] <= pipe_fresh;
                        if (pipe_first)
                            bitmap_word <= 16'd1;
                        if (word_done) begin
                            bitmap_hold      <= 1'b1;
                            bitmap_hold_addr <= {pipe_first ? bank_next : bitmap_bank,
                                                 pipe_first ? 8'd0 : hit_index[11:4]};
                            bitmap_hold_data <= bitmap_word;
                            bitmap_hold_data[hit_index[3:0]] <= pipe_fresh;
                            if (pipe_first)
                                bitmap_hold_data <= 16'd1;
                            bitmap_word <= 16'd0;
                        end
                    end
                end

                // -------------------------------------------------------------
                // Root of a previous run outside the cached cluster
                // -------------------------------------------------------------

                // The read is issued with the decision and after each step.
                // No write to the label looked up can be in flight, because
                // writes go to cached roots and to losers.
                L_LOOK: begin
                    wait_count <= wait_count + 2'd1;
                    if (parent_is_root) begin
                        lab          <= L_RUN;
                        pipe_x_equal <= x_is_root;
                        pipe_y_equal <= y_is_root;
                        pipe_moved   <= 1'b0;
                        if (look_second)
                            pipe_y_known <= 1'b1;
                        else
                            pipe_x_known <= 1'b1;
                    end
                    if (wait_count == 2'd3) begin
                        wait_count <= 2'd1;
                        if (!look_root) begin
                            look_addr <= look_parent;
                            look_go   <= 1'b1;
                        end else begin
                            // Both contacts are compared again with the root
                            // that the lookup leaves.
                            lab          <= L_RUN;
                            pipe_x_equal <= look_adopt || look_join && look_older ? x_is_look : x_is_root;
                            pipe_y_equal <= look_adopt || look_join && look_older ? y_is_look : y_is_root;
                            pipe_moved   <= 1'b0;
                            if (look_adopt || look_join)
                                waiting.moved <= 1'b1;
                            if (look_second)
                                pipe_y_known <= 1'b1;
                            else
                                pipe_x_known <= 1'b1;
                            if (look_adopt) begin
                                // First contact of a new run: cache its root
                                label_write      <= 1'b1;
                                label_write_addr <= root;
                                label_write_data <= {1'b1, root_count};
                                root             <= look_addr;
                                root_count       <= look_count;
                            end else if (look_join) begin
                                // Two clusters meet: the older label stays root
                                label_write       <= 1'b1;
                                label_write_addr  <= look_loser;
                                label_write_data  <= {2'b00, look_winner};
                                merge_write       <= 1'b1;
                                merge_write_index <= merge_count;
                                merge_write_label <= look_loser;
                                merge_count       <= merge_count + 8'd1;
                                column_merged     <= merge_count != 8'd0;
                                root              <= look_winner;
                                root_count        <= root_count + look_count;
                            end
                        end
                    end
                end

                // -------------------------------------------------------------
                // Column-end resolution, merges in reverse order
                // -------------------------------------------------------------

                // Every label that lost in the column is pointed at its final
                // root, so a run of the next column reaches its root in at
                // most two steps.
                default: begin
                    wait_count <= wait_count + 2'd1;
                    case (resolve_step)
                        2'd0: begin
                            if (wait_count == 2'd0)
                                list_go <= 1'b1;
                            if (wait_count == 2'd3) begin
                                resolve_loser <= list_data;
                                look_addr     <= list_data;
                                resolve_step  <= 2'd1;
                            end
                        end
                        2'd1: begin
                            if (wait_count == 2'd0) begin
                                look_go <= !label_write;
                                if (label_write)
                                    wait_count <= 2'd0;
                            end
                            if (wait_count == 2'd3) begin
                                look_addr    <= look_parent;
                                resolve_step <= look_parent == root ? 2'd3 : 2'd2;
                            end
                        end
                        2'd2: begin
                            if (wait_count == 2'd0) begin
                                look_go <= !label_write;
                                if (label_write)
                                    wait_count <= 2'd0;
                            end
                            if (wait_count == 2'd3) begin
                                label_write      <= !look_root;
                                label_write_addr <= resolve_loser;
                                label_write_data <= {2'b00, look_parent};
                                resolve_step     <= 2'd3;
                            end
                        end
                        default: begin
                            wait_count   <= 2'd0;
                            resolve_step <= 2'd0;
                            list_addr    <= list_addr - 8'd1;
                            if (list_addr == 8'd0) begin
                                lab           <= L_RUN;
                                column_merged <= 1'b0;
                            end
                        end
                    endcase
                end
            endcase

            // Pipe: the first entry is refilled from the waiting one or from
            // stage 1 when it leaves or is empty.
            if (!pipe_valid || go) begin
                pipe_valid <= waiting_valid || stage1_go;
                {pipe_first, pipe_last, pipe_fresh, pipe_new_run, pipe_column, pipe_adjacent,
                 pipe_x_on, pipe_x_known, pipe_x_equal, pipe_x_label, pipe_y_on, pipe_y_known,
                 pipe_y_equal, pipe_y_label, pipe_moved, pipe_certain} <= waiting_valid ? waiting : incoming;
                if (waiting_valid)
                    pipe_moved <= waiting.moved || root_change;
                waiting_valid <= 1'b0;
            end else begin
                if (stage1_go) begin
                    waiting       <= incoming;
                    waiting_valid <= 1'b1;
                end
            end
        end
    end

    // =========================================================================
    // Walk of the cluster list
    // =========================================================================

    // Labels are taken in order with the set bits of their event's bitmap,
    // which give their first hits in the same order. Each label is read from
    // the label table; roots are listed, merged labels skipped, and a done
    // word follows the last label of every event. Bitmap words are fetched
    // ahead across events, up to the word of the event's last label.
    logic [1:0]  fetch_event;
    logic        fetch_on;
    logic [1:0]  fetch_bank;
    logic [7:0]  fetch_word;
    logic [7:0]  fetch_last;
    logic        word_read;
    logic        word_read_q;
    logic [7:0]  word_read_index;
    logic        word_read_last;
    logic [15:0] word_queue [2];
    logic [7:0]  word_index [2];
    logic        word_last [2];
    logic        word_head;
    logic [1:0]  word_count;
    logic        word_pop;

    logic [15:0] mask;
    logic [7:0]  mask_word;
    logic        mask_last;
    logic        mask_valid;
    logic [3:0]  bit_pick;
    logic [15:0] mask_rest;

    logic        walk_on;
    logic [12:0] walk_left;
    logic        walk_take;
    logic        walk_close;
    logic        stage1;
    logic        stage1_done;
    logic [11:0] stage1_pos;
    logic        stage2;
    logic        stage2_done;
    logic [11:0] stage2_pos;
    logic [13:0] stage2_data;
    logic        walk_first;
    logic [11:0] walk_last_first;

    logic [26:0] entries [16];
    logic [3:0]  entry_head;
    logic [4:0]  entry_count;
    logic        entry_push;
    logic [26:0] entry_word;

    // Lowest set bit of the mask, through the carry chain of mask - 1
    logic [15:0] mask_low;
    logic        mask_any;
    logic        left_none;
    logic        room;

    assign mask_rest = mask & (mask - 16'd1);
    assign mask_low  = mask & ~(mask - 16'd1);
    assign mask_any  = mask != 16'd0;

    always_comb begin
        bit_pick = 4'd0;
        for (int b = 0; b < 16; b++) begin
            if (mask_low[b])
                bit_pick = bit_pick | 4'(b);
        end
    end

    // Bitmap words
    assign word_read    = fetch_on && {1'b0, word_count} + {2'b0, word_read_q} < 3'd2;
    assign aux_b_enable = word_read;
    assign aux_b_addr   = {fetch_bank, fetch_word};
    assign word_pop     = word_count != 2'd0 && (!mask_valid || !mask_any && !mask_last);

    // Labels, with room kept in the entry queue for every label in flight.
    // Room is registered with a margin of two entries, for the cycle it is
    // late and the label taken in it.
    assign walk_take  = walk_on && !left_none && mask_valid && mask_any && !label_write && room;
    assign walk_close = walk_on && left_none && room;

    // Label port B: labeller writes first, the walk reads in free cycles.
    assign label_b_enable = label_write || walk_take;
    assign label_b_addr   = label_write ? label_write_addr : label_walk[11:0];

    assign entry_push = stage2 && (stage2_done || stage2_data[13]);
    assign entry_word = {stage2_done, walk_first ? 13'd0 : {1'b0, stage2_pos - walk_last_first},
                         stage2_data[12:0]};
    assign entry_valid = entry_count != 5'd0;
    assign {entry_done, entry_step, entry_size} = entries[entry_head];

    always_ff @(posedge clk_core) begin
        if (entry_push)
            entries[entry_head + entry_count[3:0]] <= entry_word;
    end

    always_ff @(posedge clk_core) begin
        word_read_q     <= word_read;
        word_read_index <= fetch_word;
        word_read_last  <= fetch_word == fetch_last;
        stage1          <= walk_take || walk_close;
        stage1_done     <= walk_close;
        stage1_pos      <= {mask_word, bit_pick};
        stage2          <= stage1;
        stage2_done     <= stage1_done;
        stage2_pos      <= stage1_pos;
        stage2_data     <= label_b_rdata;

        if (!rst_core_n) begin
            fetch_on       <= 1'b0;
            fetch_event    <= 2'd0;
            fetch_bank     <= 2'd0;
            events_fetched <= 2'd0;
            word_read_q    <= 1'b0;
            word_head      <= 1'b0;
            word_count     <= 2'd0;
            mask_valid     <= 1'b0;
            walk_on        <= 1'b0;
            walk_event     <= 2'd0;
            label_walk     <= 13'd0;
            walk_first     <= 1'b1;
            stage1         <= 1'b0;
            stage2         <= 1'b0;
            entry_head     <= 4'd0;
            entry_count    <= 5'd0;
            room           <= 1'b1;
            left_none      <= 1'b1;
        end else begin

            // Word fetch, event after event
            if (!fetch_on && fetch_event != info_tail) begin
                fetch_on   <= 1'b1;
                fetch_word <= 8'd0;
                fetch_last <= info_words[fetch_event];
            end
            if (word_read) begin
                fetch_word <= fetch_word + 8'd1;
                if (fetch_word == fetch_last) begin
                    fetch_on       <= 1'b0;
                    fetch_event    <= fetch_event + 2'd1;
                    fetch_bank     <= fetch_bank == 2'd2 ? 2'd0 : fetch_bank + 2'd1;
                    events_fetched <= events_fetched + 2'd1;
                end
            end
            if (word_read_q) begin
                word_queue[word_head ^ word_count[0]] <= aux_b_rdata;
                word_index[word_head ^ word_count[0]] <= word_read_index;
                word_last[word_head ^ word_count[0]]  <= word_read_last;
            end
            word_count <= word_count + {1'b0, word_read_q} - {1'b0, word_pop};

            // Mask of the current word
            if (walk_take)
                mask <= mask_rest;
            if (walk_take && mask_last && mask_rest == 16'd0)
                mask_valid <= 1'b0;
            if (word_pop) begin
                mask       <= word_queue[word_head];
                mask_word  <= word_index[word_head];
                mask_last  <= word_last[word_head];
                mask_valid <= 1'b1;
                word_head  <= !word_head;
            end

            // Labels of the current event
            if (!walk_on && walk_event != info_tail) begin
                walk_on    <= 1'b1;
                walk_left  <= info_labels[walk_event];
                left_none  <= 1'b0;
                walk_event <= walk_event + 2'd1;
            end
            room <= entry_count + {4'd0, stage1} + {4'd0, stage2} < 5'd14;
            if (walk_take) begin
                label_walk <= label_walk + 13'd1;
                walk_left  <= walk_left - 13'd1;
                left_none  <= walk_left == 13'd1;
            end
            if (walk_close)
                walk_on <= 1'b0;

            // Listing of roots
            if (stage2 && stage2_data[13] && !stage2_done) begin
                walk_first      <= 1'b0;
                walk_last_first <= stage2_pos;
            end
            if (stage2 && stage2_done)
                walk_first <= 1'b1;

            // Entry queue
            if (entry_valid && entry_ready)
                entry_head <= entry_head + 4'd1;
            entry_count <= entry_count + {4'd0, entry_push} - {4'd0, entry_valid && entry_ready};
        end
    end

endmodule
