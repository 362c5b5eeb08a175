// =============================================================================
// eth_tx_read.sv    MEP reader from the store into the transmit buffer
// =============================================================================

module eth_tx_read (
    input  logic        clk_core,
    input  logic        rst_core_n,

    input  logic        link_up,

    // MEP offer
    input  logic        mep_valid,
    output logic        mep_ready,
    input  logic [11:0] mep_addr,
    input  logic [10:0] mep_words,
    input  logic [31:0] mep_seq,
    input  logic [15:0] mep_flags,
    input  logic [15:0] mep_count,
    input  logic [39:0] mep_first_id,
    input  logic [15:0] mep_epoch,
    input  logic [15:0] mep_bytes,
    input  logic [7:0]  mep_source,

    // Store read port
    output logic        read_enable,
    output logic [11:0] read_addr,
    input  logic [63:0] read_data,
    input  logic        read_double,

    // Transmit buffer, registered
    output logic        buffer_write,
    output logic [9:0]  buffer_addr,
    output logic [63:0] buffer_data,
    input  logic [10:0] buffer_free,

    // Whole MEPs released to clk_eth, as the buffer pointer after the MEP
    output logic        commit_valid,
    input  logic        commit_ready,
    output logic [10:0] commit_end,
    input  logic        commit_done,
    input  logic        commit_lost,
    output logic        released
);

    // =========================================================================
    // Formats
    // =========================================================================

    // Record length field of the record header word and its unit. A length
    // in bytes would be shifted down to 64-bit words by LENGTH_SHIFT = 3.
    localparam int LENGTH_TOP    = 63;
    localparam int LENGTH_BOTTOM = 50;
    localparam int LENGTH_SHIFT  = 0;
    localparam int LENGTH_WIDTH  = LENGTH_TOP - LENGTH_BOTTOM + 1 - LENGTH_SHIFT;

    localparam int STORE_BIT = 40;

    localparam int FLAG_STORE     = 1;
    localparam int FLAG_CONTINUES = 4;
    localparam int FLAG_CONTINUED = 5;

    localparam logic [7:0] VERSION = 8'h01;

    // =========================================================================
    // MEP descriptor
    // =========================================================================

    typedef enum logic [2:0] {
        IDLE,
        START,
        READ,
        PATCH,
        HEAD1,
        HEAD2,
        HEAD0
    } state_t;

    state_t      state;
    logic [31:0] seq;
    logic [15:0] flags;
    logic [15:0] count;
    logic [39:0] first_id;
    logic [15:0] epoch;
    logic [15:0] bytes;
    logic [7:0]  source;

    // base and the commit state survive a reset of clk_core, so the buffer
    // pointers stay in step with the clk_eth side. A MEP that is cut off by
    // the reset is abandoned before it is committed.
    logic [10:0] base;
    logic [10:0] end_ptr;
    logic [10:0] issue_ptr;
    logic [10:0] write_ptr;
    logic        commit_pending;
    logic        commit_wait;

    // rst_core_n is asserted asynchronously, so it is sampled in live before
    // it decides anything. Read straight, it could reach some of the pointers
    // and not others in the edge where it falls. Nothing is taken before the
    // first reset has been seen, because the state before it is undefined.
    logic live;
    logic armed;

    initial begin
        base           = '0;
        commit_pending = 1'b0;
        commit_wait    = 1'b0;
        live           = 1'b1;
        armed          = 1'b0;
        state          = IDLE;
    end

    always_ff @(posedge clk_core) begin
        live <= rst_core_n;
        if (!live)
            armed <= 1'b1;
    end

    logic space;
    logic take;
    logic issue;

    assign space     = issue_ptr - buffer_free < 11'd1024;
    assign mep_ready = state == IDLE && link_up && !commit_pending && !commit_wait
                       && live && armed;
    assign take      = mep_valid && mep_ready;
    assign issue     = state == READ && issue_ptr != end_ptr && space;

    // =========================================================================
    // Store reads
    // =========================================================================

    logic [2:0]  returning;
    logic        word_valid;
    logic [63:0] word;
    logic        word_double;

    initial begin
        read_enable = 1'b0;
        returning   = '0;
        word_valid  = 1'b0;
    end

    always_ff @(posedge clk_core) begin
        if (!live) begin
            read_enable <= 1'b0;
            returning   <= '0;
            word_valid  <= 1'b0;
        end else begin
            read_enable <= issue;
            returning   <= {returning[1:0], read_enable};
            word_valid  <= returning[2];
        end

        if (take)
            read_addr <= mep_addr;
        else if (read_enable)
            read_addr <= read_addr + 12'd1;

        word        <= read_data;
        word_double <= read_double && returning[2];
    end

    // =========================================================================
    // Record boundaries
    // =========================================================================

    // Each record header is held back until the next header or the end of
    // the MEP, so that a double-bit error anywhere in the record can set its
    // store bit before the header is written. The held header goes into the
    // buffer in the cycle of the next header, which is itself held. After a
    // double-bit error in a header the length is unknown, and the rest of the
    // MEP is taken as that record.
    logic [LENGTH_WIDTH-1:0] remaining;
    logic                    unknown;
    logic                    held_present;
    logic [63:0]             held;
    logic [9:0]              held_addr;
    logic                    held_error;
    logic                    mep_error;
    logic                    header_word;
    logic [LENGTH_WIDTH-1:0] length;
    logic [63:0]             held_fixed;

    assign header_word = remaining == '0 && !unknown;
    assign length      = word[LENGTH_TOP : LENGTH_BOTTOM + LENGTH_SHIFT];
    assign held_fixed  = held | (64'(held_error) << STORE_BIT);

    always_ff @(posedge clk_core) begin
        if (!live) begin
            state     <= IDLE;
            remaining <= '0;
            unknown   <= 1'b0;
        end else begin
            case (state)
                IDLE:
                    if (take) begin
                        seq          <= mep_seq;
                        flags        <= mep_flags;
                        count        <= mep_count;
                        first_id     <= mep_first_id;
                        epoch        <= mep_epoch;
                        bytes        <= mep_bytes;
                        source       <= mep_source;
                        end_ptr      <= base + 11'd3 + mep_words;
                        issue_ptr    <= base + 11'd2;
                        write_ptr    <= base + 11'd3;
                        held_present <= 1'b0;
                        mep_error    <= 1'b0;
                        if (!mep_flags[FLAG_CONTINUED]) begin
                            remaining <= '0;
                            unknown   <= 1'b0;
                        end else if (remaining == '0) begin
                            unknown   <= 1'b1;
                        end
                        state        <= START;
                    end

                // The header words at base to base + 2 are written last, so
                // their room is claimed first.
                START:
                    if (space) begin
                        issue_ptr <= issue_ptr + 11'd1;
                        state     <= READ;
                    end

                READ: begin
                    if (issue)
                        issue_ptr <= issue_ptr + 11'd1;
                    if (word_valid) begin
                        write_ptr <= write_ptr + 11'd1;
                        mep_error <= mep_error || word_double;
                        if (header_word) begin
                            held         <= word;
                            held_addr    <= write_ptr[9:0];
                            held_present <= 1'b1;
                            held_error   <= word_double;
                            if (word_double)
                                unknown   <= 1'b1;
                            else if (length != '0)
                                remaining <= length - LENGTH_WIDTH'(1);
                        end else begin
                            held_error <= held_error || word_double;
                            if (!unknown)
                                remaining <= remaining - LENGTH_WIDTH'(1);
                        end
                    end
                    if (write_ptr == end_ptr)
                        state <= PATCH;
                end

                PATCH:
                    state <= HEAD1;

                HEAD1:
                    state <= HEAD2;

                HEAD2:
                    state <= HEAD0;

                HEAD0: begin
                    if (!flags[FLAG_CONTINUES]) begin
                        remaining <= '0;
                        unknown   <= 1'b0;
                    end
                    state <= IDLE;
                end

                default:
                    state <= IDLE;
            endcase
        end
    end

    // =========================================================================
    // Buffer writes
    // =========================================================================

    logic [15:0] flags_out;

    assign flags_out = flags | (16'(mep_error) << FLAG_STORE);

    logic        next_write;
    logic [9:0]  next_addr;
    logic [63:0] next_data;

    always_comb begin
        next_write = 1'b0;
        next_addr  = write_ptr[9:0];
        next_data  = word;
        case (state)
            READ:
                if (word_valid && header_word) begin
                    next_write = held_present;
                    next_addr  = held_addr;
                    next_data  = held_fixed;
                end else begin
                    next_write = word_valid;
                end

            PATCH: begin
                next_write = held_present;
                next_addr  = held_addr;
                next_data  = held_fixed;
            end

            HEAD1: begin
                next_write = 1'b1;
                next_addr  = 10'(base + 11'd1);
                next_data  = {bytes, count, epoch, 16'h0000};
            end

            HEAD2: begin
                next_write = 1'b1;
                next_addr  = 10'(base + 11'd2);
                next_data  = {24'h000000, first_id};
            end

            HEAD0: begin
                next_write = 1'b1;
                next_addr  = base[9:0];
                next_data  = {VERSION, source, flags_out, seq};
            end

            default: ;
        endcase
    end

    always_ff @(posedge clk_core) begin
        if (!live)
            buffer_write <= 1'b0;
        else
            buffer_write <= next_write;
        buffer_addr <= next_addr;
        buffer_data <= next_data;
    end

    // =========================================================================
    // Commit
    // =========================================================================

    // A commit refused by a clk_eth side in reset is offered again.
    assign commit_valid = commit_pending;
    assign released     = state == HEAD0 && live;

    always_ff @(posedge clk_core) begin
        if (released) begin
            base           <= end_ptr;
            commit_end     <= end_ptr;
            commit_pending <= 1'b1;
        end else if (commit_valid && commit_ready) begin
            commit_pending <= 1'b0;
            commit_wait    <= 1'b1;
        end else if (commit_done && commit_wait) begin
            commit_wait    <= 1'b0;
            commit_pending <= commit_lost;
        end
    end

`ifdef SIMULATION

    always @(posedge clk_core) begin
        if (take && mep_words > 11'd1021)
            $error("eth_tx_read: MEP of %0d words does not fit the buffer", mep_words);
    end

`endif

endmodule
