// =============================================================================
// fragment_buffer.sv    Hit store of one link with two read ports
// =============================================================================

module fragment_buffer (
    input  logic        clk_core,
    input  logic        rst_core_n,

    // decoder output
    input  logic        head_valid,
    output logic        head_ready,
    input  logic [39:0] head_id,
    input  logic        head_previous,
    input  logic        head_truncated,
    input  logic [1:0]  hit_valid,
    output logic        hit_ready,
    input  logic [16:0] hit_addr0,
    input  logic [16:0] hit_addr1,
    input  logic        end_valid,
    output logic        end_ready,
    input  logic        end_dropped,
    input  logic [3:0]  end_cause,
    input  logic        decoder_idle,
    input  logic        lost,

    // offer and claim
    output logic        next_valid,
    output logic [39:0] next_id,
    output logic        next_previous,
    output logic        next_done,
    output logic        next_dropped,
    output logic        next_window,
    output logic [10:0] next_hits,
    output logic        next_truncated,
    output logic        next_lost,
    input  logic        claim,
    output logic        link_idle,

    // forward port
    input  logic        forward_start,
    output logic [1:0]  forward_valid,
    input  logic        forward_ready,
    output logic [16:0] forward_addr0,
    output logic [16:0] forward_addr1,
    output logic        forward_last,

    // backward port
    input  logic        read_start,
    output logic [1:0]  read_valid,
    input  logic        read_ready,
    output logic [16:0] read_addr0,
    output logic [16:0] read_addr1,
    output logic        read_last,
    input  logic        read_release
);

    // rst_core_n is used asynchronously throughout this file, so that the
    // enables of the reset registers map onto flip-flop clock enables instead
    // of a LUT per bit.

    // =========================================================================
    // Write side
    // =========================================================================

    // Word w of the ring holds slot 2w in its lower half and 2w + 1 in its
    // upper half, and every fragment starts on a whole word. A lone even hit
    // is written into its half at once. An even hit that arrives with the
    // odd hit of the word before waits in held for its partner. A dropped
    // fragment keeps its words until it is released, and the ports pass it
    // over by its drop flag.
    logic        fragment_open;
    logic        closing;
    logic        odd;
    logic        pending;
    logic        partial;
    logic        has_hits;
    logic        dropped;
    logic        window_drop;
    logic [16:0] held;
    logic [9:0]  write_word;
    logic [9:0]  tail_word;
    logic        ring_full;
    logic        backlog_full;
    logic        head_take;
    logic        hit_take;
    logic        end_take;

    logic [1:0]  write_half;
    logic [16:0] write_lower;
    logic [16:0] write_upper;
    logic        word_done;
    logic        step;

    assign ring_full = write_word[8:0] == tail_word[8:0] && write_word[9] != tail_word[9];
    assign partial   = odd || pending;

    // Handshakes. A fragment without hits is reported as dropped, because an
    // empty tree is never sent. A header waits out the closing cycle of the
    // fragment before, whose descriptor word takes the write port.
    assign head_ready = !fragment_open && !closing && !backlog_full;
    assign hit_ready  = !ring_full;
    assign end_ready  = hit_valid == 2'b00 && !(pending && ring_full);
    assign head_take  = head_valid && head_ready;
    assign hit_take   = hit_valid[0] && !ring_full;
    assign end_take   = end_valid && end_ready;

    // Half-word writes
    assign write_half[0] = (hit_take && !odd) || (end_take && pending);
    assign write_half[1] = hit_take && (partial || hit_valid[1]);
    assign write_lower   = pending ? held : hit_addr0;
    assign write_upper   = partial ? hit_addr0 : hit_addr1;

    assign word_done = write_half[1];
    assign step      = word_done || (end_take && partial);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            fragment_open <= 1'b0;
            closing       <= 1'b0;
            write_word    <= 10'd0;
        end else begin
            closing <= end_take;
            if (step)
                write_word <= write_word + 10'd1;
            if (head_take)
                fragment_open <= 1'b1;
            else if (end_take)
                fragment_open <= 1'b0;
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            odd      <= 1'b0;
            pending  <= 1'b0;
            has_hits <= 1'b0;
        end else if (closing) begin
            odd      <= 1'b0;
            pending  <= 1'b0;
            has_hits <= 1'b0;
        end else if (hit_take) begin
            odd      <= !partial && !hit_valid[1];
            pending  <= partial && hit_valid[1];
            has_hits <= 1'b1;
        end
    end

    always_ff @(posedge clk_core) begin
        if (hit_take)
            held <= hit_addr1;
        dropped     <= end_dropped || !has_hits;
        window_drop <= end_dropped && end_cause == 4'd4;
    end

    // =========================================================================
    // Descriptor backlog
    // =========================================================================

    // Every fragment takes two words of the backlog block RAM. Word 0 holds
    // ID bits 35:0 and is written with the header. Word 1 holds the rest of
    // the header, the drop, window-drop and odd flags and the end word. It
    // is written in the cycle after the header, so that the header of the
    // open fragment can be published, and again in the closing cycle.
    // head_ptr counts closed fragments, so the open fragment sits at
    // head_ptr.
    //
    // The descriptor pointers step through maximal-length LFSR sequences
    // rather than counting, because only their equality is ever tested and
    // a step costs one LUT instead of a carry chain. The backlog sequence has
    // 127 states and the window sequence 15. Each queue holds one entry less
    // than its sequence has states, so equal pointers always mean empty.
    function automatic logic [6:0] step_backlog(input logic [6:0] value);
        return {value[5:0], value[6] ^ value[5]};
    endfunction

    function automatic logic [3:0] step_window(input logic [3:0] value);
        return {value[2:0], value[3] ^ value[2]};
    endfunction

    logic [6:0]  head_ptr;
    logic [6:0]  head_next;
    logic [5:0]  head_top;
    logic        head_taken;
    logic        second_write;
    logic [17:0] second_word;
    logic [6:0]  read_ptr;
    logic        read_half;
    logic        descriptor_write;
    logic [35:0] descriptor_in;
    logic [35:0] descriptor_out;

    assign head_next        = step_backlog(head_ptr);
    assign backlog_full     = head_next == read_ptr;
    assign second_write     = head_taken || closing;
    assign descriptor_write = head_take || second_write;
    assign second_word      = {head_top, dropped, partial, write_word};
    assign descriptor_in    = second_write ? {17'd0, window_drop, second_word} : head_id[35:0];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            head_ptr   <= 7'd1;
            head_taken <= 1'b0;
        end else begin
            if (closing)
                head_ptr <= head_next;
            head_taken <= head_take;
        end
    end

    always_ff @(posedge clk_core) begin
        if (head_take)
            head_top <= {head_id[39:36], head_previous, head_truncated};
    end

    buffer_ram #(.HALF(18), .DEPTH(256)) u_backlog (
        .clk        (clk_core),
        .write      ({2{descriptor_write}}),
        .write_addr ({head_ptr, second_write}),
        .write_data (descriptor_in),
        .read_addr  ({read_ptr, read_half}),
        .read_data  (descriptor_out)
    );

    // =========================================================================
    // Window
    // =========================================================================

    // The mover copies descriptors from the backlog into a window in
    // distributed RAM, word 0 then word 1. Word 0 lands a cycle after its
    // read, and word 1 a cycle later, because the hit count is taken from a
    // register rather than from the block RAM output to meet timing. The
    // window holds the claimed fragments that are not yet released and the
    // next unclaimed ones, at most 14 in all. Both words of the open fragment
    // are moved early so that its header is published, and word 1 is moved
    // again once the fragment closes. Word 1 is not read early in the closing
    // cycle, which writes it, because the block RAM gives no defined data for
    // a word read and written in the same cycle.
    localparam int WINDOW = 16;

    logic [3:0]  move_slot;
    logic [3:0]  land_slot;
    logic [3:0]  filled_ptr;
    logic [3:0]  claim_ptr;
    logic [3:0]  tail_ptr;
    logic        window_room;
    logic        waiting;
    logic        early;
    logic        move_first;
    logic        move_second;
    logic        land_first;
    logic        land_second;
    logic        land_final;
    logic        word_second;
    logic        word_final;
    logic        first_only;
    logic [9:0]  last_end;
    logic [10:0] word_hits;

    logic [5:0]  word_top;
    logic        word_dropped;
    logic        word_window;
    logic        word_odd;
    logic [9:0]  word_end;

    assign window_room = step_window(move_slot) != tail_ptr;
    assign waiting     = read_ptr != head_ptr;
    assign move_first  = !read_half && window_room && (waiting || fragment_open);
    assign move_second = read_half && (waiting || (!early && !closing));

    // Hit count, twice the words of the span less one when the last word
    // holds a single hit
    assign word_hits = {word_end, !word_odd} - {last_end, 1'b1};

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_ptr    <= 7'd1;
            read_half   <= 1'b0;
            early       <= 1'b0;
            move_slot   <= 4'd1;
            land_slot   <= 4'd1;
            filled_ptr  <= 4'd1;
            land_first  <= 1'b0;
            land_second <= 1'b0;
            land_final  <= 1'b0;
            word_second <= 1'b0;
            word_final  <= 1'b0;
            first_only  <= 1'b0;
            last_end    <= 10'd0;
        end else begin
            if (move_first)
                read_half <= 1'b1;
            if (move_second) begin
                read_half <= !waiting;
                early     <= !waiting;
            end
            if (move_second && waiting) begin
                read_ptr  <= step_backlog(read_ptr);
                move_slot <= step_window(move_slot);
            end
            land_slot   <= move_slot;
            filled_ptr  <= land_slot;
            land_first  <= move_first;
            land_second <= move_second;
            land_final  <= move_second && waiting;
            word_second <= land_second;
            word_final  <= land_final;
            if (word_second)
                first_only <= !word_final;
            if (word_final)
                last_end <= word_end;
        end
    end

    always_ff @(posedge clk_core) begin
        if (land_second)
            {word_window, word_top, word_dropped, word_odd, word_end} <= descriptor_out[18:0];
    end

    // Window fields, one array per set of readers
    logic [35:0] window_id    [WINDOW];
    logic [18:0] window_count [WINDOW];
    logic [21:0] window_span  [WINDOW];
    logic [9:0]  window_end   [WINDOW];

    always_ff @(posedge clk_core) begin
        if (land_first)
            window_id[land_slot] <= descriptor_out;
        if (word_second) begin
            window_count[filled_ptr] <= {word_window, word_top, word_dropped, word_hits};
            window_span[filled_ptr]  <= {word_dropped, word_odd, last_end, word_end};
            window_end[filled_ptr]   <= word_end;
        end
    end

    // -------------------------------------------------------------------------
    // Offer and release
    // -------------------------------------------------------------------------

    // Only a done fragment can be claimed, so every claimed entry is whole.
    logic claim_take;
    logic release_take;
    logic caught_up;

    assign next_done  = claim_ptr != filled_ptr;
    assign next_valid = next_done || first_only;

    assign next_id[35:0] = window_id[claim_ptr];
    assign {next_window, next_id[39:36], next_previous, next_truncated, next_dropped, next_hits} =
        window_count[claim_ptr];

    assign claim_take   = claim && next_done;
    assign release_take = read_release && tail_ptr != claim_ptr;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            claim_ptr <= 4'd1;
            tail_ptr  <= 4'd1;
            tail_word <= 10'd0;
        end else begin
            if (claim_take)
                claim_ptr <= step_window(claim_ptr);
            if (release_take) begin
                tail_ptr  <= step_window(tail_ptr);
                tail_word <= window_end[tail_ptr];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Lost fragments
    // -------------------------------------------------------------------------

    // A loss reported by the decoder hides fragments of unknown ID between
    // the last header taken before it and the first one taken after it. The
    // loss is counted in claims, so next_lost is raised once every fragment
    // taken before the loss is claimed, and dropped with the claim of the
    // first header after it. A header taken in the cycle of the loss counts
    // as before it. A second loss before then moves only the end.
    logic [7:0] unclaimed;
    logic [7:0] unclaimed_now;
    logic [7:0] loss_start;
    logic [7:0] loss_end;
    logic       loss_open;

    assign unclaimed_now = unclaimed + {7'd0, head_take} - {7'd0, claim_take};

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            unclaimed  <= 8'd0;
            loss_start <= 8'd0;
            loss_end   <= 8'd0;
            loss_open  <= 1'b0;
        end else begin
            unclaimed <= unclaimed_now;

            if (lost) begin
                loss_open <= 1'b1;
                loss_end  <= unclaimed_now;
                if (!loss_open)
                    loss_start <= unclaimed_now;
                else if (claim_take && loss_start != 8'd0)
                    loss_start <= loss_start - 8'd1;
            end else if (claim_take && loss_open) begin
                if (loss_start != 8'd0)
                    loss_start <= loss_start - 8'd1;
                if (loss_end != 8'd0)
                    loss_end <= loss_end - 8'd1;
                else
                    loss_open <= 1'b0;
            end
        end
    end

    assign next_lost = loss_open && loss_start == 8'd0;

    // The link is idle only once every fragment it has taken is published,
    // and not while a loss is open, because the lost fragments may belong
    // to events that the idle rule would close.
    assign caught_up = !waiting && !land_final && !word_final;
    assign link_idle = decoder_idle && !fragment_open && !head_valid && !closing && caught_up && !loss_open;

    // =========================================================================
    // Hit store
    // =========================================================================

    // The read port serves the forward port in even cycles and the backward
    // port in odd cycles, each with a word of two hits.
    logic        phase;
    logic [8:0]  read_word;
    // Bits 17 and 35 pad each hit to a half word
    // verilator lint_off UNUSEDSIGNAL
    logic [35:0] read_data;
    // verilator lint_on UNUSEDSIGNAL
    logic [9:0]  forward_ptr;
    logic [9:0]  backward_addr;

    assign read_word = phase ? backward_addr[8:0] : forward_ptr[8:0];

    buffer_ram #(.HALF(18), .DEPTH(512)) u_hits (
        .clk        (clk_core),
        .write      (write_half),
        .write_addr (write_word[8:0]),
        .write_data ({1'b0, write_upper, 1'b0, write_lower}),
        .read_addr  (read_word),
        .read_data  (read_data)
    );

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            phase <= 1'b0;
        else
            phase <= !phase;
    end

    // =========================================================================
    // Forward port
    // =========================================================================

    // Each port keeps its own place in the window. It passes over dropped
    // entries by itself and over entries released before it got there, and
    // it loads the next entry for every start pulse, as soon as the previous
    // fragment has issued its last word. A port issues a word only when its
    // output register is free or being taken, because the read data is gone
    // one cycle after it arrives.
    logic [3:0] forward_next;
    logic [1:0] forward_starts;
    logic [9:0] forward_end;
    logic       forward_odd;
    logic       forward_more;
    logic       forward_found;
    logic       forward_load;
    logic       forward_pass;
    logic       forward_issue;
    logic       forward_issued;

    logic       forward_empty;
    logic       forward_span_odd;
    logic [9:0] forward_span_start;
    logic [9:0] forward_span_end;

    assign {forward_empty, forward_span_odd, forward_span_start, forward_span_end} =
        window_span[forward_next];

    assign forward_found = forward_next != claim_ptr;
    assign forward_more  = forward_ptr != forward_end;
    assign forward_load  = forward_found && !forward_empty && !forward_more &&
                           (forward_starts != 2'd0 || forward_start);
    assign forward_pass  = (forward_found && forward_empty) || forward_load ||
                           (release_take && tail_ptr == forward_next);
    assign forward_issue = !phase && forward_more && (!forward_valid[0] || forward_ready);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            forward_next   <= 4'd1;
            forward_starts <= 2'd0;
            forward_ptr    <= 10'd0;
            forward_end    <= 10'd0;
            forward_issued <= 1'b0;
            forward_valid  <= 2'b00;
        end else begin
            if (forward_pass)
                forward_next <= step_window(forward_next);
            forward_starts <= forward_starts + {1'b0, forward_start} - {1'b0, forward_load};
            if (forward_load) begin
                forward_ptr <= forward_span_start;
                forward_end <= forward_span_end;
            end else if (forward_issue) begin
                forward_ptr <= forward_ptr + 10'd1;
            end
            forward_issued <= forward_issue;
            if (forward_issued)
                forward_valid <= {!forward_odd || forward_more, 1'b1};
            else if (forward_ready)
                forward_valid <= 2'b00;
        end
    end

    always_ff @(posedge clk_core) begin
        if (forward_load)
            forward_odd <= forward_span_odd;
        if (forward_issued) begin
            forward_addr0 <= read_data[16:0];
            forward_addr1 <= read_data[34:18];
            forward_last  <= !forward_more;
        end
    end

    // =========================================================================
    // Backward port
    // =========================================================================

    // The pointer stands one word above the next word to read. Beats of a
    // fragment with an odd hit count straddle two words, because the last
    // beat must hold the single hit. The first read of such a fragment only
    // fills spare with the lower half of its top word, every later read pairs
    // spare with the upper half of its word, and the lower half of the bottom
    // word goes out alone from spare, without a read. That last beat may
    // share a slot with the first read of the next odd fragment, which lands
    // in spare a cycle later.
    logic [3:0]  backward_next;
    logic [1:0]  backward_starts;
    logic [9:0]  backward_ptr;
    logic [9:0]  backward_low;
    logic        backward_odd;
    logic        backward_first;
    logic        backward_flush;
    logic        backward_more;
    logic        backward_found;
    logic        backward_load;
    logic        backward_pass;
    logic        backward_room;
    logic        backward_fill;
    logic        backward_flush_now;
    logic        backward_issue;
    logic        backward_issued;
    logic        backward_paired;
    logic        backward_straddle;
    logic [16:0] spare;

    logic        backward_empty;
    logic        backward_span_odd;
    logic [9:0]  backward_span_start;
    logic [9:0]  backward_span_end;

    assign {backward_empty, backward_span_odd, backward_span_start, backward_span_end} =
        window_span[backward_next];

    assign backward_addr      = backward_ptr - 10'd1;
    assign backward_found     = backward_next != claim_ptr;
    assign backward_more      = backward_ptr != backward_low;
    assign backward_load      = backward_found && !backward_empty && !backward_more &&
                                (backward_starts != 2'd0 || read_start);
    assign backward_pass      = (backward_found && backward_empty) || backward_load ||
                                (release_take && tail_ptr == backward_next);
    assign backward_room      = !read_valid[0] || read_ready;
    assign backward_fill      = backward_first && backward_odd;
    assign backward_flush_now = backward_flush && backward_room;
    assign backward_issue     = phase && backward_more &&
                                (backward_fill ? !backward_flush || backward_flush_now
                                               : !backward_flush && backward_room);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            backward_next   <= 4'd1;
            backward_starts <= 2'd0;
            backward_ptr    <= 10'd0;
            backward_low    <= 10'd0;
            backward_flush  <= 1'b0;
            backward_issued <= 1'b0;
            backward_paired <= 1'b0;
            read_valid      <= 2'b00;
        end else begin
            if (backward_pass)
                backward_next <= step_window(backward_next);
            backward_starts <= backward_starts + {1'b0, read_start} - {1'b0, backward_load};
            if (backward_load) begin
                backward_ptr <= backward_span_end;
                backward_low <= backward_span_start;
            end else if (backward_issue) begin
                backward_ptr <= backward_addr;
            end
            backward_issued <= backward_issue;
            backward_paired <= backward_issue && !backward_fill;
            if (backward_issued && !backward_more && backward_odd)
                backward_flush <= 1'b1;
            else if (backward_flush_now)
                backward_flush <= 1'b0;
            if (backward_paired)
                read_valid <= 2'b11;
            else if (backward_flush_now)
                read_valid <= 2'b01;
            else if (read_ready)
                read_valid <= 2'b00;
        end
    end

    always_ff @(posedge clk_core) begin
        if (backward_load) begin
            backward_odd   <= backward_span_odd;
            backward_first <= 1'b1;
        end else if (backward_issue) begin
            backward_first <= 1'b0;
        end
        if (backward_issue)
            backward_straddle <= backward_odd;
        if (backward_issued)
            spare <= read_data[16:0];
        if (backward_paired || backward_flush_now)
            read_addr0 <= backward_paired && !backward_straddle ? read_data[34:18] : spare;
        if (backward_paired)
            read_addr1 <= backward_straddle ? read_data[34:18] : read_data[16:0];

        // The last beat of an odd fragment is its flush from spare
        if (backward_paired)
            read_last <= !backward_more && !backward_straddle;
        else if (backward_flush_now)
            read_last <= 1'b1;
    end

endmodule
