// =============================================================================
// packer_stage.sv    Event record assembly into the staging ring
// =============================================================================

module packer_stage (
    input  logic             clk_core,
    input  logic             rst_core_n,

    // Event descriptors
    input  logic             event_valid,
    output logic             event_ready,
    input  logic [39:0]      event_id,
    input  logic             event_source,
    input  logic [3:0]       event_planes,
    input  logic [15:0]      event_incomplete,
    input  logic [15:0]      event_missing,
    input  logic [15:0]      event_dropped,
    input  logic [15:0]      event_truncated,
    input  logic             event_resync,

    // Plane records
    input  logic [3:0]       rec_valid,
    output logic [3:0]       rec_ready,
    input  logic [3:0][63:0] rec_data,
    input  logic [3:0][3:0]  rec_bytes,
    input  logic [3:0]       rec_last,

    // MEP payload in words, and the words still free in the open MEP
    input  logic [9:0]       capacity,
    input  logic [9:0]       mep_room,

    // Staging ring
    output logic             ring_write,
    output logic [9:0]       ring_waddr,
    output logic [63:0]      ring_wdata,
    output logic [10:0]      ring_head,
    input  logic [10:2]      ring_tail,

    // Finished records
    output logic             record_valid,
    input  logic             record_ready,
    output logic [48:0]      record_header,
    output logic [12:0]      record_words,
    output logic             record_resync,
    output logic             record_long,
    output logic             record_fits,

    // Record in progress that is already too long for a MEP
    output logic             long_active,
    output logic             long_resync,

    output logic [15:0]      count_long,
    output logic [15:0]      count_truncated
);

    // The largest event of the specification takes 4,481 words. A record is
    // cut at 4,608 words, which the bank and the staging ring can hold
    // together while its first part waits for the header.
    localparam logic [12:0] MAX_WORDS = 13'd4608;

    // =========================================================================
    // Take stage
    // =========================================================================

    logic        active;
    logic        leading_beat;
    logic        has_link;
    logic [3:0]  remaining;
    logic [3:0]  plane;
    logic [48:0] header;
    logic        resync;
    logic [63:0] links;

    logic        input_valid;
    logic [63:0] input_data;
    logic [3:0]  input_bytes;
    logic        input_final;
    logic [48:0] input_header;
    logic        input_resync;
    logic        input_free;
    logic        space;

    // -------------------------------------------------------------------------
    // Space check
    // -------------------------------------------------------------------------

    // The test is taken on groups of four words and leaves at least five
    // words free, which covers the words already in the pipeline, so it can
    // be registered.
    logic [8:0] ring_groups;

    assign ring_groups = ring_head[10:2] - ring_tail;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n)
            space <= 1'b0;
        else
            space <= !(ring_groups[8] || &ring_groups[7:0]);
    end

    // -------------------------------------------------------------------------
    // Beat selection
    // -------------------------------------------------------------------------

    // An event passes as beats: its link word, or an empty beat when it has
    // neither planes nor links, and then the words of its plane records. The
    // next descriptor is taken with the final beat, so events follow each
    // other without a gap.
    function automatic logic [3:0] lowest(input logic [3:0] mask);
        lowest = mask & (~mask + 4'd1);
    endfunction

    logic        can_take;
    logic [3:0]  select;
    logic [3:0]  after_plane;
    logic        last_plane;
    logic        plane_valid;
    logic        plane_end;
    logic        beat;
    logic        beat_final;
    logic [63:0] beat_data;
    logic [3:0]  beat_bytes;
    logic        accept;
    logic        link_word;

    assign can_take    = space && input_free;
    assign select      = active && !leading_beat ? plane : 4'b0000;
    assign after_plane = remaining & ~plane;
    assign last_plane  = after_plane == 4'b0000;
    assign plane_valid = |(rec_valid & select);
    assign plane_end   = |(rec_last & plane);
    assign beat        = can_take && (active && leading_beat || plane_valid);
    assign beat_final  = leading_beat ? remaining == 4'b0000 : plane_end && last_plane;

    assign rec_ready   = can_take ? select : 4'b0000;
    assign event_ready = can_take && (!active || beat && beat_final);
    assign accept      = event_valid && event_ready;
    assign link_word   = |{event_incomplete, event_missing, event_dropped, event_truncated};

    // The bytes past rec_bytes are left as they come and cleared where a
    // word is closed.
    always_comb begin
        beat_bytes = has_link ? 4'd8 : 4'd0;
        for (int p = 0; p < 4; p++)
            if (select[p])
                beat_bytes = rec_bytes[p];
        if (beat_bytes[3])
            beat_bytes = 4'd8;
        beat_data = leading_beat ? links : '0;
        for (int p = 0; p < 4; p++)
            if (select[p])
                beat_data = beat_data | rec_data[p];
    end

    // -------------------------------------------------------------------------
    // Event state
    // -------------------------------------------------------------------------

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            active       <= 1'b0;
            leading_beat <= 1'b0;
            remaining    <= '0;
            plane        <= '0;
        end else begin
            if (beat && beat_final)
                active <= 1'b0;
            if (beat && leading_beat)
                leading_beat <= 1'b0;
            if (beat && !leading_beat && plane_end) begin
                remaining <= after_plane;
                plane     <= lowest(after_plane);
            end

            if (accept) begin
                active       <= 1'b1;
                leading_beat <= link_word || event_planes == 4'b0000;
                remaining    <= event_planes;
                plane        <= lowest(event_planes);
            end
        end

        if (accept) begin
            has_link <= link_word;
            header   <= {event_source, |event_truncated, event_planes, |event_incomplete,
                         |event_missing, |event_dropped, event_id};
            resync   <= event_resync;
            links    <= {event_incomplete, event_missing, event_dropped, event_truncated};
        end
    end

    // -------------------------------------------------------------------------
    // Input register
    // -------------------------------------------------------------------------

    logic pack;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n)
            input_valid <= 1'b0;
        else if (beat)
            input_valid <= 1'b1;
        else if (pack)
            input_valid <= 1'b0;

        if (beat) begin
            input_data   <= beat_data;
            input_bytes  <= beat_bytes;
            input_final  <= beat_final;
            input_header <= header;
            input_resync <= resync;
        end
    end

    // =========================================================================
    // Pack stage
    // =========================================================================

    logic [63:0] partial;
    logic [2:0]  fill;
    logic [12:0] words;
    logic [12:0] words_plus;
    logic [9:0]  room;
    logic        is_long;
    logic        flush;
    logic        finish;
    logic        queue_full;
    logic [4:0]  total;
    logic        overflow;

    assign total    = 5'(fill) + 5'(input_bytes);
    assign overflow = total[4] || total[3] && total[2:0] != 3'd0;

    // The final beat waits when the record before it is not yet queued.
    assign pack       = input_valid && !flush && !(input_final && finish);
    assign input_free = !input_valid || pack;

    // -------------------------------------------------------------------------
    // Byte packing
    // -------------------------------------------------------------------------

    // The incoming bytes are rotated to the free byte lanes. Lanes below the
    // fill level keep earlier bytes, and the lanes the rotation wraps around
    // carry the overflow into the next word. Lanes above the bytes in use may
    // hold anything and are cleared only in a closing word. A flush writes
    // the carried word through the same lanes.
    logic [63:0] rotate_one;
    logic [63:0] rotate_two;
    logic [63:0] rotated;
    logic [7:0]  above_fill;
    logic [7:0]  carried;
    logic [7:0]  keep;
    logic [63:0] packed_word;
    logic [63:0] carry_word;

    assign rotate_one = fill[0] ? {input_data[7:0], input_data[63:8]} : input_data;
    assign rotate_two = fill[1] ? {rotate_one[15:0], rotate_one[63:16]} : rotate_one;
    assign rotated    = fill[2] ? {rotate_two[31:0], rotate_two[63:32]} : rotate_two;

    // Byte lane b is at or above a level when bit b of its thermometer mask
    // is set.
    logic [7:0] from_fill;
    logic [7:0] from_total;

    assign from_fill  = 8'hFF << fill;
    assign from_total = 8'hFF << total[2:0];

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            above_fill[b] = from_fill[b] && !flush;
            carried[b]    = from_fill[b] || total[3];
            if (flush)
                keep[b] = !from_fill[b];
            else
                keep[b] = total[3] || !input_final || !from_total[b];
        end
        for (int b = 0; b < 8; b++) begin
            packed_word[63 - 8*b -: 8] = !keep[b]      ? 8'h00
                                       : above_fill[b] ? rotated[63 - 8*b -: 8]
                                                       : partial[63 - 8*b -: 8];
            carry_word[63 - 8*b -: 8]  = carried[b] ? rotated[63 - 8*b -: 8]
                                                    : partial[63 - 8*b -: 8];
        end
    end

    // -------------------------------------------------------------------------
    // Ring writes
    // -------------------------------------------------------------------------

    logic        emit;
    logic        stored;
    logic [12:0] next_words;
    logic        flush_store;
    logic        at_max;
    logic        below_max;
    logic        last_fits;

    // Words past MAX_WORDS are dropped.
    assign at_max     = words == MAX_WORDS;
    assign below_max  = words == MAX_WORDS - 13'd1;
    assign emit       = pack && (total[3] || input_final && total != 5'd0);
    assign stored     = emit && !at_max;
    assign next_words = stored ? words_plus : words;
    assign last_fits  = !at_max && !(below_max && stored);

    assign ring_write = stored || flush && flush_store;
    assign ring_waddr = ring_head[9:0];
    assign ring_wdata = packed_word;

    // -------------------------------------------------------------------------
    // Record state
    // -------------------------------------------------------------------------

    // room counts the words a record may still take before it is too long
    // for one MEP, so the long test needs no comparison against capacity.
    // It follows the stored words one cycle late, which keeps it off the
    // packing path, and the builder learns of a long record a cycle later.
    logic [12:0] final_base;
    logic        final_extra;
    logic [12:0] final_words;
    logic [48:0] final_header;
    logic        final_resync;
    logic        stored_late;
    logic        closed_late;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            ring_head   <= '0;
            fill        <= '0;
            words       <= 13'd1;
            words_plus  <= 13'd2;
            room        <= capacity - 10'd1;
            is_long     <= 1'b0;
            flush       <= 1'b0;
            finish      <= 1'b0;
            stored_late <= 1'b0;
            closed_late <= 1'b0;
        end else begin
            stored_late <= stored;
            closed_late <= pack && input_final;
            if (closed_late) begin
                room    <= capacity - 10'd1;
                is_long <= 1'b0;
            end else if (stored_late) begin
                if (room == 10'd0)
                    is_long <= 1'b1;
                else
                    room <= room - 10'd1;
            end

            if (ring_write)
                ring_head <= ring_head + 11'd1;
            flush <= 1'b0;
            if (flush)
                fill <= '0;
            if (finish && !queue_full)
                finish <= 1'b0;
            if (pack) begin
                partial <= carry_word;
                fill    <= total[2:0];
                words   <= next_words;
                if (stored)
                    words_plus <= words_plus + 13'd1;

                // A leftover partial word goes out in the next cycle.
                if (input_final) begin
                    flush        <= overflow;
                    flush_store  <= last_fits;
                    finish       <= 1'b1;
                    final_base   <= next_words;
                    final_extra  <= overflow && last_fits;
                    final_header <= input_header;
                    final_resync <= input_resync;
                    fill         <= overflow ? total[2:0] : 3'd0;
                    words        <= 13'd1;
                    words_plus   <= 13'd2;
                end
            end
        end
    end

    // A record closed in the final registers goes ahead of the one in
    // progress, so the builder sees the long one only after it.
    assign long_active = is_long && !finish;
    assign long_resync = input_resync;

    // -------------------------------------------------------------------------
    // Record queue
    // -------------------------------------------------------------------------

    // The closed record waits in the final registers while the builder still
    // holds the one before it, so the queue itself is one entry deep. Its fit
    // in the open MEP is taken as it enters the queue. Until the builder takes
    // it, the room changes only when a new MEP opens, and an empty MEP takes
    // any record that is not long.
    logic final_long;
    logic push;

    assign final_words = final_base + 13'(final_extra);
    assign final_long  = final_words > 13'(capacity);
    assign queue_full  = record_valid;
    assign push        = finish && !queue_full;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n)
            record_valid <= 1'b0;
        else if (push)
            record_valid <= 1'b1;
        else if (record_ready)
            record_valid <= 1'b0;
        if (push)
            {record_fits, record_long, record_resync, record_words, record_header}
                <= {final_words <= 13'(mep_room), final_long, final_resync, final_words, final_header};
    end

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    // record_header[47] is the truncated bit, header bit 48 of the record
    logic counted;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            counted         <= 1'b0;
            count_long      <= '0;
            count_truncated <= '0;
        end else begin
            counted <= push;
            if (counted) begin
                count_long      <= count_long + 16'(record_long);
                count_truncated <= count_truncated + 16'(record_header[47]);
            end
        end
    end

endmodule
