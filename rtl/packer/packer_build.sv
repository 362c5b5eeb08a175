// =============================================================================
// packer_build.sv    MEP building, host choice and store writes
// =============================================================================

module packer_build (
    input  logic             clk_core,
    input  logic             rst_core_n,

    input  logic [9:0]       capacity,
    input  logic             small_mep,
    input  logic             tick,
    input  logic [15:0]      age_limit,

    // Finished records
    input  logic             record_valid,
    output logic             record_ready,
    input  logic [48:0]      record_header,
    input  logic [12:0]      record_words,
    input  logic             record_resync,
    input  logic             record_long,
    input  logic             record_fits,
    output logic [9:0]       mep_room,

    // Record in progress that is already too long for a MEP
    input  logic             long_active,
    input  logic             long_resync,

    // Staging ring
    output logic             ring_read,
    output logic [9:0]       ring_raddr,
    input  logic [63:0]      ring_rdata,
    input  logic [10:0]      ring_head,
    output logic [10:2]      ring_tail,

    // Store write port
    output logic             write_valid,
    output logic [1:0]       write_bank,
    output logic [11:0]      write_addr,
    output logic [63:0]      write_data,

    // Host choice
    input  logic [3:0]       host_usable,
    input  logic [3:0]       queue_room,

    // Closed MEPs, flags 5 to 2
    output logic             push_valid,
    output logic [1:0]       push_host,
    output logic [10:0]      push_words,
    output logic [3:0]       push_flags,
    output logic [9:0]       push_count,
    output logic [39:0]      push_first_id,

    // Bank space
    input  logic [3:0]       free_valid,
    input  logic [3:0][10:0] free_words,
    output logic [3:0][12:0] bank_free,

    output logic [15:0]      count_discarded
);

    typedef enum logic [1:0] {
        IDLE,
        OPEN,
        RECORD,
        LONG
    } state_t;

    localparam logic [3:0] FLAG_RESYNC    = 4'b0001;
    localparam logic [3:0] FLAG_AGE       = 4'b0010;
    localparam logic [3:0] FLAG_CONTINUE  = 4'b0100;
    localparam logic [3:0] FLAG_CONTINUED = 4'b1000;

    state_t      state;
    logic        open;
    logic        filled;
    logic [1:0]  host;
    logic [1:0]  last_host;
    logic [9:0]  mep_words;
    logic [9:0]  space;
    logic [9:0]  mep_count;
    logic [39:0] first_id;
    logic [15:0] age;
    logic        aged;
    logic [11:0] pointer;
    logic [11:0] pointer_next;
    logic [10:0] tail;
    logic [10:0] tail_next;
    logic [9:0]  left;

    logic [3:0][11:0] bank_pointer;
    logic [3:0]       room;

    // A long record: the header slot, the words taken so far with that
    // slot, the words it will leave in the bank, and the words already
    // pushed as parts
    logic [11:0] long_addr;
    logic [12:0] issued;
    logic [12:0] total;
    logic        patched;
    logic [12:0] copy_left;
    logic        copied;
    logic [12:0] pushed;
    logic [12:0] part_end;
    logic        part_first;
    logic        host_lost;
    logic        dropping;
    logic        given_up;
    logic [11:0] queued_addr;

    // =========================================================================
    // Decisions
    // =========================================================================

    logic ring_ready;
    logic bank_ready;

    // The stage only ever adds words, so two words in the ring, or one that
    // was not read, leave at least one in the next cycle, and the test can
    // be registered.
    logic [10:0] ring_count;

    assign ring_count = ring_head - tail;
    assign mep_room   = space;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n)
            ring_ready <= 1'b0;
        else
            ring_ready <= ring_count[10:1] != '0 || ring_count[0] && !ring_read;
    end

    // -------------------------------------------------------------------------
    // Host choice
    // -------------------------------------------------------------------------

    logic [3:0] candidate;
    logic       found;
    logic [1:0] next_host;
    logic       chosen;
    logic [1:0] choice;
    logic [11:0] choice_pointer;
    logic [11:0] choice_next;

    assign candidate = host_usable & queue_room & room;

    // Round robin, starting after the host of the last MEP. The pick and the
    // bank pointer it selects are registered, so a MEP opens two cycles
    // after its host is known.
    always_comb begin
        found     = 1'b0;
        next_host = last_host;
        for (int step = 4; step >= 1; step--) begin
            if (candidate[2'(last_host + 2'(step))]) begin
                found     = 1'b1;
                next_host = 2'(last_host + 2'(step));
            end
        end
    end

    logic picked;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            picked <= 1'b0;
            chosen <= 1'b0;
        end else begin
            picked <= found && state == OPEN && !picked && !chosen;
            chosen <= picked;
        end
        if (!picked)
            choice <= next_host;
        choice_pointer <= bank_pointer[choice];
        choice_next    <= bank_pointer[choice] + 12'd1;
    end

    // -------------------------------------------------------------------------
    // Next action
    // -------------------------------------------------------------------------

    logic       start_record;
    logic       start_long;
    logic       close;
    logic [3:0] close_flags;
    logic       to_open;

    always_comb begin
        start_record = 1'b0;
        start_long   = 1'b0;
        close        = 1'b0;
        close_flags  = 4'b0000;
        to_open      = 1'b0;
        if (state == IDLE) begin
            if (aged && filled) begin
                close       = 1'b1;
                close_flags = FLAG_AGE;
            end else if (record_valid || long_active) begin
                if (filled && (record_valid ? record_resync : long_resync)) begin
                    close       = 1'b1;
                    close_flags = FLAG_RESYNC;
                end else if (!record_valid || record_long) begin
                    close      = filled;
                    start_long = open && !filled;
                    to_open    = !open;
                end else if (!filled) begin
                    start_record = open;
                    to_open      = !open;
                end else begin
                    start_record = record_fits;
                    close        = !record_fits;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Long record
    // -------------------------------------------------------------------------

    // Before the stage has closed the record, every word in the ring belongs
    // to it while it is still being taken. Once it is closed, its header is
    // written into the slot kept for it, and each part is pushed soon after
    // its words have been issued, so a record longer than the free bank
    // space goes out part by part while the rest waits in the ring.
    logic        patch;
    logic        abandon;
    logic        long_more;
    logic        last_part;
    logic [12:0] part_words;
    logic        part_ready;
    logic        part_push;
    logic        give_up;

    assign patch      = state == LONG && record_valid && !patched;
    assign abandon    = state == LONG && host_lost && !dropping && !(patched && copied);
    assign long_more  = patched ? !copied : long_active;
    assign last_part  = total <= part_end;
    assign part_words = last_part ? total - pushed : 13'(capacity);
    assign part_push  = part_ready && queue_room[host] && !push_valid && !given_up;

    // A part that is ready while its host is lost and its MEP queue full
    // would wait for grants that may never come, so it is given up with
    // every later part.
    assign give_up    = part_ready && host_lost && !queue_room[host] && !push_valid && !given_up;

    // The part test is registered. It only grows stale by words issued
    // since, except after a push or an abandon, which is why no part is
    // pushed in the cycle after either. The last part waits until the ring
    // holds no more of the record, whether its words were kept or dropped.
    // Any other part is pushed once a word of the next one is issued, so an
    // abandoned record always leaves a last part with words in it.
    always_ff @(posedge clk_core) begin
        if (!rst_core_n)
            part_ready <= 1'b0;
        else
            part_ready <= state == LONG && patched && !abandon && !give_up && !given_up
                       && (last_part ? copied : issued > part_end);
    end

    // A host that is skipped, disabled or loses its PHY link before the
    // last word of its long record is written gives up the rest of it. The
    // words written so far are pushed as they stand, flag 4 still set, and
    // the rest is read from the ring and dropped.
    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            host_lost       <= 1'b0;
            count_discarded <= '0;
        end else begin
            host_lost       <= !host_usable[host];
            count_discarded <= count_discarded + 16'(abandon || give_up && !dropping);
        end
    end

    // -------------------------------------------------------------------------
    // Word issue
    // -------------------------------------------------------------------------

    logic issue;
    logic advance;
    logic kept;

    assign ring_read = state == RECORD
                    || state == LONG && long_more && ring_ready && !patch
                       && (dropping || bank_ready && !host_lost);

    assign kept         = ring_read && !dropping;
    assign issue        = start_record || kept || patch;
    assign advance      = start_record || kept || start_long;
    assign ring_raddr   = tail[9:0];
    assign ring_tail    = tail[10:2];
    assign record_ready = start_record || patch;

    // =========================================================================
    // MEP state
    // =========================================================================

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            state      <= IDLE;
            open       <= 1'b0;
            filled     <= 1'b0;
            host       <= 2'd0;
            last_host  <= 2'd3;
            tail       <= '0;
            tail_next  <= 11'd1;
            age        <= '0;
            aged       <= 1'b0;
            dropping   <= 1'b0;
            given_up   <= 1'b0;
            push_valid <= 1'b0;
        end else begin
            push_valid <= close || part_push;

            // The age counts down from the limit and the MEP is aged on the
            // tick after it reaches zero.
            if (filled && tick && !aged) begin
                if (age == 16'd0)
                    aged <= 1'b1;
                else
                    age <= age - 16'd1;
            end

            // The successors are kept in registers, so an issue only
            // selects and never waits for an adder.
            if (ring_read) begin
                tail      <= tail_next;
                tail_next <= tail_next + 11'd1;
            end
            if (advance) begin
                pointer      <= pointer_next;
                pointer_next <= pointer_next + 12'd1;
            end

            case (state)
                IDLE: begin
                    if (close) begin
                        open   <= 1'b0;
                        filled <= 1'b0;
                        aged   <= 1'b0;
                    end else if (start_record) begin
                        mep_words <= mep_words + 10'(record_words);
                        space     <= space - 10'(record_words);
                        mep_count <= mep_count + 10'd1;
                        filled    <= 1'b1;
                        if (!filled) begin
                            first_id <= record_header[39:0];
                            age      <= age_limit;
                            aged     <= 1'b0;
                        end
                        left <= 10'(record_words) - 10'd1;
                        if (record_words != 13'd1)
                            state <= RECORD;
                    end else if (start_long) begin
                        long_addr <= pointer;
                        issued    <= 13'd1;
                        patched   <= 1'b0;
                        state     <= LONG;
                    end else if (to_open) begin
                        state <= OPEN;
                    end
                end

                OPEN: begin
                    if (chosen) begin
                        open         <= 1'b1;
                        host         <= choice;
                        last_host    <= choice;
                        pointer      <= choice_pointer;
                        pointer_next <= choice_next;
                        mep_words    <= '0;
                        space        <= capacity;
                        mep_count    <= '0;
                        state        <= IDLE;
                    end
                end

                RECORD: begin
                    left <= left - 10'd1;
                    if (left == 10'd1)
                        state <= IDLE;
                end

                LONG: begin
                    // copied is kept in a register, so the word issue does not
                    // wait for a length comparison.
                    if (ring_read) begin
                        issued    <= issued + 13'd1;
                        copy_left <= copy_left - 13'd1;
                        copied    <= copy_left == 13'd1;
                    end
                    if (patch) begin
                        queued_addr <= long_addr;
                        copy_left  <= record_words - issued;
                        copied     <= record_words == issued;
                        patched    <= 1'b1;
                        pushed     <= '0;
                        part_end   <= 13'(capacity);
                        part_first <= 1'b1;
                        first_id   <= record_header[39:0];
                    end
                    if (abandon) begin
                        dropping <= 1'b1;
                        total    <= issued;
                    end else if (patch && !dropping) begin
                        total <= record_words;
                    end
                    if (part_push) begin
                        pushed      <= part_end;
                        part_end    <= part_end + 13'(capacity);
                        part_first  <= 1'b0;
                        queued_addr <= queued_addr + 12'(capacity);
                        if (last_part) begin
                            open     <= 1'b0;
                            dropping <= 1'b0;
                            state    <= IDLE;
                        end
                    end

                    // The rest of the record still leaves the ring, dropped
                    if (give_up) begin
                        given_up <= 1'b1;
                        dropping <= 1'b1;
                    end
                    if (given_up && copied) begin
                        open     <= 1'b0;
                        dropping <= 1'b0;
                        given_up <= 1'b0;
                        state    <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Closed MEP
    // -------------------------------------------------------------------------

    always_ff @(posedge clk_core) begin
        push_host <= host;
        if (state == LONG) begin
            push_words    <= 11'(part_words);
            push_flags    <= (part_first ? 4'b0000 : FLAG_CONTINUED)
                           | (last_part && !dropping ? 4'b0000 : FLAG_CONTINUE);
            push_count    <= 10'(part_first);
            push_first_id <= part_first ? first_id : '0;
        end else begin
            push_words    <= 11'(mep_words);
            push_flags    <= close_flags;
            push_count    <= mep_count;
            push_first_id <= first_id;
        end
    end

    // =========================================================================
    // Bank space
    // =========================================================================

    // A word is counted one cycle after its issue. The long record, the only
    // writer that tests the space word by word, goes on while four words were
    // free in the cycle before, which covers the two words in flight. A bank
    // has room for a whole MEP when 1,024 words are free (192 with the small
    // MEP), the powers of two just above 997 and 181, which saves a
    // comparator per bank.
    logic        counted;
    logic [1:0]  counted_host;
    logic [12:0] host_free;
    logic        return_pending;
    logic        returned;
    logic [1:0]  return_host;
    logic [11:0] return_words;

    assign host_free = bank_free[host];

    always_ff @(posedge clk_core) begin
        if (!rst_core_n)
            bank_ready <= 1'b0;
        else
            bank_ready <= host_free[12:2] != '0;
    end

    // The words of the parts given up go back to the bank, and its write
    // pointer back to the end of the last part queued. No word is kept
    // while the host is lost, so the pointer is still a cycle after the
    // give-up.
    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            counted        <= 1'b0;
            bank_pointer   <= '0;
            return_pending <= 1'b0;
            returned       <= 1'b0;
        end else begin
            counted        <= advance;
            counted_host   <= host;
            return_pending <= give_up;
            returned       <= return_pending;
            if (close || part_push && last_part)
                bank_pointer[host] <= pointer;
            else if (give_up)
                bank_pointer[host] <= queued_addr;
        end
        return_host  <= host;
        return_words <= pointer - queued_addr;
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
        always_ff @(posedge clk_core) begin
            if (!rst_core_n) begin
                bank_free[b] <= 13'd4096;
                room[b]      <= 1'b0;
            end else begin
                bank_free[b] <= bank_free[b]
                              + (free_valid[b] ? 13'(free_words[b]) : 13'd0)
                              + (returned && return_host == 2'(b) ? 13'(return_words) : 13'd0)
                              - 13'(counted && counted_host == 2'(b));
                room[b]      <= small_mep ? bank_free[b][12:8] != '0 || &bank_free[b][7:6]
                                          : bank_free[b][12:10] != '0;
            end
        end
    end

    // =========================================================================
    // Write pipeline
    // =========================================================================

    // The ring RAM answers one cycle after its address, so the header waits
    // one cycle beside it and the write port is registered after the
    // multiplexer.
    logic        issued_valid;
    logic [1:0]  issued_bank;
    logic [11:0] issued_addr;
    logic        issued_ring;
    logic [63:0] issued_header;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            issued_valid <= 1'b0;
            write_valid  <= 1'b0;
        end else begin
            issued_valid <= issue;
            write_valid  <= issued_valid;
        end
        issued_bank   <= host;
        issued_addr   <= patch ? long_addr : pointer;
        issued_ring   <= ring_read;
        issued_header <= {1'b0, record_words, record_header[48:40], 1'b0, record_header[39:0]};
        write_bank    <= issued_bank;
        write_addr    <= issued_addr;
        write_data    <= issued_ring ? ring_rdata : issued_header;
    end

endmodule
