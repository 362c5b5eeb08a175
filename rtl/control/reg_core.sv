// =============================================================================
// reg_core.sv    clk_core registers: links, decoders, aligner, packer, store
// =============================================================================

module reg_core #(
    parameter int TAP_WIDTH = 7
) (
    input  logic                       clk_core,
    input  logic                       rst_core_n,
    input  logic                       rst_ctrl_n,

    // register bus from clk_ctrl
    input  logic                       bus_request,
    input  logic [42:0]                bus_word,
    output logic                       bus_answer,
    output logic                       bus_refused,
    output logic [32:0]                bus_response,

    // link receivers and decoders
    output logic [15:0]                link_enable,
    output logic [15:0]                link_retrain,
    output logic [15:0]                link_usable,
    input  logic [15:0]                link_trained,
    input  logic [15:0][TAP_WIDTH-1:0] link_tap,
    input  logic [15:0]                link_idle,
    input  logic [15:0][15:0]          link_latency,
    input  logic [15:0][15:0]          link_code_errors,
    input  logic [15:0][15:0]          link_overflows,
    input  logic [15:0]                drop_valid,
    input  logic [15:0][3:0]           drop_cause,

    // decoder and aligner
    output logic [15:0]                latency_max,
    output logic [15:0]                margin,
    output logic [15:0]                window,
    input  logic [31:0]                count_events,
    input  logic [31:0]                count_incomplete,
    input  logic [31:0]                count_late,
    input  logic [31:0]                count_out_of_step,

    // packer
    output logic [3:0]                 host_enable,
    output logic                       mep_small,
    output logic [15:0]                age_limit,
    output logic [19:0]                starve_time,
    output logic [7:0]                 hub_number,
    input  logic                       throttle,
    input  logic [3:0]                 host_starved,
    input  logic [3:0][12:0]           bank_free,
    input  logic [3:0][15:0]           count_epoch_old,
    input  logic [3:0][15:0]           count_far_ahead,
    input  logic [3:0][15:0]           count_starved,
    input  logic [15:0]                count_long,
    input  logic [15:0]                count_truncated,
    input  logic [15:0]                count_discarded,

    // store
    output logic                       inject_arm,
    output logic [7:0]                 inject_flip,
    input  logic [3:0][15:0]           count_single,
    input  logic [3:0][15:0]           count_double
);

    // =========================================================================
    // Address table, byte offsets in page 0x1000
    // =========================================================================

    // per link k at 0x80 * k
    localparam logic [6:0]  LINK_CONTROL      = 7'h00;
    localparam logic [6:0]  LINK_STATUS       = 7'h04;
    localparam logic [6:0]  LINK_LATENCY      = 7'h08;
    localparam logic [6:0]  LINK_CODE_ERRORS  = 7'h0C;
    localparam logic [6:0]  LINK_OVERFLOWS    = 7'h10;
    localparam logic [6:0]  LINK_DROPS        = 7'h40;

    localparam logic [11:0] ADDR_LATENCY_MAX  = 12'h808;
    localparam logic [11:0] ADDR_MARGIN       = 12'h80C;
    localparam logic [11:0] ADDR_WINDOW       = 12'h810;
    localparam logic [11:0] ADDR_EVENTS       = 12'h820;
    localparam logic [11:0] ADDR_INCOMPLETE   = 12'h824;
    localparam logic [11:0] ADDR_LATE         = 12'h828;
    localparam logic [11:0] ADDR_OUT_OF_STEP  = 12'h82C;
    localparam logic [11:0] ADDR_HOST_ENABLE  = 12'h840;
    localparam logic [11:0] ADDR_MEP_SIZE     = 12'h844;
    localparam logic [11:0] ADDR_AGE_LIMIT    = 12'h848;
    localparam logic [11:0] ADDR_STARVE_TIME  = 12'h84C;
    localparam logic [11:0] ADDR_HUB_NUMBER   = 12'h850;
    localparam logic [11:0] ADDR_PACKER_STATE = 12'h854;
    localparam logic [11:0] ADDR_BANK_FREE    = 12'h860;
    localparam logic [11:0] ADDR_EPOCH_OLD    = 12'h870;
    localparam logic [11:0] ADDR_FAR_AHEAD    = 12'h880;
    localparam logic [11:0] ADDR_STARVED      = 12'h890;
    localparam logic [11:0] ADDR_LONG_RECORDS = 12'h8A0;
    localparam logic [11:0] ADDR_TRUNCATED    = 12'h8A4;
    localparam logic [11:0] ADDR_DISCARDED    = 12'h8A8;
    localparam logic [11:0] ADDR_STORE_INJECT = 12'h8C0;
    localparam logic [11:0] ADDR_STORE_SINGLE = 12'h8D0;
    localparam logic [11:0] ADDR_STORE_DOUBLE = 12'h8E0;

    localparam logic [15:0] WINDOW_LIMIT = 16'd60000;

    // =========================================================================
    // Crossing and access steps
    // =========================================================================

    logic        access_valid;
    logic [42:0] access_word;
    logic        access_ready;
    logic [32:0] access_response;

    reg_cross_dst #(
        .REQUEST_WIDTH  (43),
        .RESPONSE_WIDTH (33)
    ) crossing (
        .clk             (clk_core),
        .rst_n           (rst_core_n),
        .cross_request   (bus_request),
        .cross_word      (bus_word),
        .cross_answer    (bus_answer),
        .cross_refused   (bus_refused),
        .cross_response  (bus_response),
        .access_valid    (access_valid),
        .access_word     (access_word),
        .access_ready    (access_ready),
        .access_response (access_response)
    );

    // The word from clk_ctrl is captured, the link and global words are
    // gathered, and the answer is chosen from them. A write is applied only
    // in the cycle that answers it. The drop count is sampled every cycle
    // with a flag telling whether its RAM port was free, so that it is used
    // one cycle later, from the second cycle of the access on.
    logic        started;
    logic        primed;
    logic        gathered;
    logic        fetched;
    logic        write;
    logic [11:0] address;
    logic [19:0] data;
    logic        window_over;
    logic [15:0] link_hot;
    logic [31:0] read_data;
    logic        missing;
    logic        commit;

    logic        in_links;
    logic [3:0]  link;
    logic [6:0]  offset;
    logic        is_drop;
    logic [3:0]  cause;
    logic        cause_good;
    logic        drop_read_ok;
    logic        drop_write_ok;

    logic [31:0] link_word;
    logic        link_readable;
    logic        link_writable;
    logic [31:0] global_word;
    logic        global_readable;
    logic        global_writable;
    logic [31:0] link_word_held;
    logic [31:0] global_word_held;
    logic        readable;
    logic        writable;

    logic [15:0]       drops_free;
    logic [15:0]       drops_idle;
    logic [15:0][15:0] drops_count;
    logic [15:0]       drops_sample;
    logic              drops_sample_free;
    logic              link_enabled;
    logic [7:0]        link_status;
    logic [2:0]        link_flags;
    logic [15:0]       selected_latency;
    logic [15:0]       selected_errors;
    logic [15:0]       selected_overflows;
    logic [15:0]       selected_drops;
    logic [3:0]        held_cause;
    logic [15:0]       held_count;
    logic              drops_settled;

    assign in_links      = !address[11];
    assign link          = address[10:7];
    assign offset        = address[6:0];
    assign is_drop       = in_links && (offset & 7'h43) == LINK_DROPS;
    assign cause         = offset[5:2];
    assign cause_good    = cause >= 4'd1 && cause <= 4'd9;
    assign drop_read_ok  = !(is_drop && cause_good) || drops_sample_free;
    assign drop_write_ok = !(is_drop && cause_good) || drops_settled;

    assign access_ready    = fetched && (!write || drop_write_ok);
    assign access_response = {missing, read_data};
    assign commit          = access_valid && access_ready && write && writable;

    // One held drop write for all links. A new one waits until every link
    // has applied the last, which is seen one cycle late.
    always_ff @(posedge clk_core) begin
        drops_settled <= drops_idle == 16'hFFFF && !(commit && is_drop);
        if (commit && is_drop) begin
            held_cause <= cause;
            held_count <= data[15:0];
        end
    end

    always_ff @(posedge clk_core) begin
        drops_sample      <= selected_drops;
        drops_sample_free <= (drops_free & link_hot) != 16'd0;

        if (!access_valid || access_ready) begin
            started  <= 1'b0;
            primed   <= 1'b0;
            gathered <= 1'b0;
            fetched  <= 1'b0;
        end else if (!started) begin
            started <= 1'b1;
        end else if (!primed) begin
            primed <= 1'b1;
        end else if (!gathered) begin
            gathered <= write || drop_read_ok;
        end else if (!fetched) begin
            fetched <= 1'b1;
        end

        // the word is held from before access_valid rises, so it is taken
        // in every cycle until the access starts
        if (!started) begin
            write       <= access_word[42];
            address     <= {access_word[41:32], 2'b00};
            data        <= access_word[19:0];
            window_over <= access_word[31:0] > 32'(WINDOW_LIMIT);
            link_hot    <= 16'd1 << access_word[40:37];
        end

        if (primed && !gathered) begin
            link_word_held   <= link_word;
            global_word_held <= global_word;
            readable         <= in_links ? link_readable : global_readable;
            writable         <= in_links ? link_writable : global_writable;
        end
        if (gathered && !fetched) begin
            read_data <= write ? 32'd0 : in_links ? link_word_held : global_word_held;
            missing   <= write ? !writable : !readable;
        end
    end

    // =========================================================================
    // Configuration
    // =========================================================================

    // Configuration survives a clk_core reset and returns to its defaults
    // with a clk_ctrl reset.
    logic        defaults_n;

    reset_sync defaults_sync (
        .clk    (clk_core),
        .arst_n (rst_ctrl_n),
        .rst_n  (defaults_n)
    );

    always_ff @(posedge clk_core) begin
        inject_arm   <= 1'b0;
        link_retrain <= 16'd0;
        link_usable  <= link_enable & link_trained;

        if (!defaults_n) begin
            link_enable <= 16'hFFFF;
            latency_max <= 16'd256;
            margin      <= 16'd16;
            window      <= 16'd4096;
            host_enable <= 4'hF;
            mep_small   <= 1'b0;
            age_limit   <= 16'd1000;
            starve_time <= 20'd100000;
            hub_number  <= 8'd0;
            inject_flip <= 8'd0;
        end else if (commit) begin
            if (in_links) begin
                if (offset == LINK_CONTROL) begin
                    link_enable[link]  <= data[0];
                    link_retrain[link] <= data[1];
                end
            end else begin
                case (address)
                    ADDR_LATENCY_MAX:  latency_max <= data[15:0];
                    ADDR_MARGIN:       margin      <= data[15:0];
                    ADDR_WINDOW:       window      <= window_over ? WINDOW_LIMIT : data[15:0];
                    ADDR_HOST_ENABLE:  host_enable <= data[3:0];
                    ADDR_MEP_SIZE:     mep_small   <= data[0];
                    ADDR_AGE_LIMIT:    age_limit   <= data[15:0];
                    ADDR_STARVE_TIME:  starve_time <= data[19:0];
                    ADDR_HUB_NUMBER:   hub_number  <= data[7:0];
                    ADDR_STORE_INJECT: begin
                        inject_arm  <= 1'b1;
                        inject_flip <= data[7:0];
                    end
                    default: ;
                endcase
            end
        end
    end

    // =========================================================================
    // Drop counters
    // =========================================================================

    for (genvar k = 0; k < 16; k++) begin : g_drops
        reg_drop_counts drops (
            .clk          (clk_core),
            .event_valid  (drop_valid[k]),
            .event_cause  (drop_cause[k]),
            .access_index (cause),
            .access_write (commit && is_drop && link == 4'(k)),
            .held_index   (held_cause),
            .held_data    (held_count),
            .access_free  (drops_free[k]),
            .access_idle  (drops_idle[k]),
            .access_count (drops_count[k])
        );
    end

    // =========================================================================
    // Read decode
    // =========================================================================

    // The link fields are gathered with the one-hot link select, which
    // takes about a quarter fewer LUTs than an indexed mux.

    always_comb begin
        link_enabled       = 1'b0;
        link_status        = 8'd0;
        selected_latency   = 16'd0;
        selected_errors    = 16'd0;
        selected_overflows = 16'd0;
        selected_drops     = 16'd0;
        for (int k = 0; k < 16; k++) begin
            link_enabled       |= link_enable[k] & link_hot[k];
            link_status        |= 8'(link_tap[k]) & {8{link_hot[k]}};
            selected_latency   |= link_latency[k] & {16{link_hot[k]}};
            selected_errors    |= link_code_errors[k] & {16{link_hot[k]}};
            selected_overflows |= link_overflows[k] & {16{link_hot[k]}};
            selected_drops     |= drops_count[k] & {16{link_hot[k]}};
        end
    end

    assign link_flags = {(link_idle & link_hot) != 16'd0, (link_usable & link_hot) != 16'd0,
                         (link_trained & link_hot) != 16'd0};

    always_comb begin
        link_word     = 32'd0;
        link_readable = 1'b1;
        link_writable = 1'b0;
        if (is_drop) begin
            link_word     = {16'd0, drops_sample};
            link_readable = cause_good;
            link_writable = cause_good;
        end else begin
            case (offset)
                LINK_CONTROL: begin
                    link_word     = {31'd0, link_enabled};
                    link_writable = 1'b1;
                end
                LINK_STATUS:      link_word = {16'd0, link_status, 5'd0, link_flags};
                LINK_LATENCY:     link_word = {16'd0, selected_latency};
                LINK_CODE_ERRORS: link_word = {16'd0, selected_errors};
                LINK_OVERFLOWS:   link_word = {16'd0, selected_overflows};
                default:          link_readable = 1'b0;
            endcase
        end
    end

    always_comb begin
        global_word     = 32'd0;
        global_readable = 1'b1;
        global_writable = 1'b0;
        case (address)
            ADDR_LATENCY_MAX: begin
                global_word     = {16'd0, latency_max};
                global_writable = 1'b1;
            end
            ADDR_MARGIN: begin
                global_word     = {16'd0, margin};
                global_writable = 1'b1;
            end
            ADDR_WINDOW: begin
                global_word     = {16'd0, window};
                global_writable = 1'b1;
            end
            ADDR_EVENTS:       global_word = count_events;
            ADDR_INCOMPLETE:   global_word = count_incomplete;
            ADDR_LATE:         global_word = count_late;
            ADDR_OUT_OF_STEP:  global_word = count_out_of_step;
            ADDR_HOST_ENABLE: begin
                global_word     = {28'd0, host_enable};
                global_writable = 1'b1;
            end
            ADDR_MEP_SIZE: begin
                global_word     = {31'd0, mep_small};
                global_writable = 1'b1;
            end
            ADDR_AGE_LIMIT: begin
                global_word     = {16'd0, age_limit};
                global_writable = 1'b1;
            end
            ADDR_STARVE_TIME: begin
                global_word     = {12'd0, starve_time};
                global_writable = 1'b1;
            end
            ADDR_HUB_NUMBER: begin
                global_word     = {24'd0, hub_number};
                global_writable = 1'b1;
            end
            ADDR_PACKER_STATE: global_word = {24'd0, host_starved, 3'd0, throttle};
            ADDR_LONG_RECORDS: global_word = {16'd0, count_long};
            ADDR_TRUNCATED:    global_word = {16'd0, count_truncated};
            ADDR_DISCARDED:    global_word = {16'd0, count_discarded};
            ADDR_STORE_INJECT: begin
                global_word     = {24'd0, inject_flip};
                global_writable = 1'b1;
            end
            default: begin
                // four words per host or bank
                case ({address[11:4], 4'h0})
                    ADDR_BANK_FREE:    global_word = {19'd0, bank_free[address[3:2]]};
                    ADDR_EPOCH_OLD:    global_word = {16'd0, count_epoch_old[address[3:2]]};
                    ADDR_FAR_AHEAD:    global_word = {16'd0, count_far_ahead[address[3:2]]};
                    ADDR_STARVED:      global_word = {16'd0, count_starved[address[3:2]]};
                    ADDR_STORE_SINGLE: global_word = {16'd0, count_single[address[3:2]]};
                    ADDR_STORE_DOUBLE: global_word = {16'd0, count_double[address[3:2]]};
                    default:           global_readable = 1'b0;
                endcase
            end
        endcase
    end

endmodule
