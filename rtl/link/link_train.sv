// =============================================================================
// link_train.sv    Eye scan shared by the links of a plane
// =============================================================================

module link_train #(
    parameter int  LINKS         = 4,
    parameter int  TAPS          = 128,
    parameter int  TRAIN_CHARS   = 1024,
    parameter int  ACQUIRE_CHARS = 1024,
    parameter int  MIN_EYE       = 8,
    localparam int TAP_WIDTH     = $clog2(TAPS),
    localparam int LINK_WIDTH    = LINKS > 1 ? $clog2(LINKS) : 1
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            link_up,

    input  logic [LINKS-1:0]                retrain,
    input  logic [LINKS-1:0]                aligned,
    output logic [LINKS-1:0]                window_clear,
    input  logic [LINKS-1:0]                window_faulty,
    input  logic [LINKS-1:0]                window_lost,

    output logic [LINKS-1:0]                unlock,
    output logic [LINKS-1:0]                delay_load_n,
    output logic [LINKS-1:0]                delay_move,
    output logic [LINKS-1:0]                delay_direction,

    output logic [LINKS-1:0]                trained,
    output logic [LINKS-1:0][TAP_WIDTH-1:0] tap
);

    // A character takes five clk_link cycles, two and a half of clk_core.
    // The timing here is in clk_core cycles.
    localparam int WAIT_CYCLES    = 32;
    localparam int ACQUIRE_CYCLES = 3 * ACQUIRE_CHARS;
    localparam int COUNT_CYCLES   = (5 * TRAIN_CHARS + 1) / 2;
    localparam int TIMER_LIMIT    = ACQUIRE_CYCLES > COUNT_CYCLES ? ACQUIRE_CYCLES : COUNT_CYCLES;
    localparam int TIMER_WIDTH    = $clog2(TIMER_LIMIT) + 1;

    typedef logic [TIMER_WIDTH-1:0] timer_t;

    typedef enum logic [4:0] {
        IDLE,
        LOAD,
        SETTLE,
        ACQUIRE,
        COUNT,
        RELOCK,
        UNLOCKED,
        JUDGE,
        RECORD,
        MOVE,
        WEIGH,
        PICK,
        RELOAD,
        SEEK,
        LOCK_SETTLE,
        LOCK_UNLOCKED,
        LOCK_ACQUIRE
    } state_t;

    state_t state;

    // -------------------------------------------------------------------------
    // Link in training
    // -------------------------------------------------------------------------

    // One link is scanned at a time. The others keep their taps in the
    // input cells, and a trained link keeps its alignment and is watched
    // meanwhile. A link whose scan fails waits for its next turn, so a dead
    // link cannot hold up the rest of the plane.
    logic [LINK_WIDTH-1:0] link;
    logic [LINK_WIDTH-1:0] next_link;
    logic [LINKS-1:0]      selected;
    logic                  link_aligned;
    logic                  link_faulty;

    always_comb begin
        next_link = link;
        for (int step = LINKS; step >= 1; step--)
            if (!trained[(int'(link) + step) % LINKS])
                next_link = LINK_WIDTH'((int'(link) + step) % LINKS);
    end

    always_ff @(posedge clk) begin
        link_aligned <= aligned[link];
        link_faulty  <= window_faulty[link];
    end

    // -------------------------------------------------------------------------
    // Timer
    // -------------------------------------------------------------------------

    // One down-counter serves every wait. It is loaded with one less than
    // the count wanted and has expired when its top bit is set. The load is
    // a registered request, taken a cycle later with the value that the new
    // state needs, and expired is held low while it is pending. Every state
    // that does not wait requests a load.
    logic [TIMER_WIDTH-1:0] timer;
    logic                   reload;
    logic                   expired;

    assign expired = timer[TIMER_WIDTH-1] && !reload;

    always_ff @(posedge clk) begin
        if (reload)
            case (state)
                ACQUIRE, LOCK_ACQUIRE: timer <= timer_t'(ACQUIRE_CYCLES - 1);
                COUNT:                 timer <= timer_t'(COUNT_CYCLES - 1);
                default:               timer <= timer_t'(WAIT_CYCLES - 1);
            endcase
        else
            timer <= timer - 1'b1;
    end

    // -------------------------------------------------------------------------
    // Window of error-free taps
    // -------------------------------------------------------------------------

    // The delay range is a little over one bit period, so the error-free
    // taps at the top and at the bottom of the range belong to one eye when
    // a transition lies in the middle. They are joined into one window, and
    // a centre beyond the top wraps round to the bottom. TAPS must be a
    // power of two for that wrap. Every comparison is registered well ahead
    // of its use.
    logic [TAP_WIDTH-1:0] scan_tap;
    logic [TAP_WIDTH:0]   run_length;
    logic [TAP_WIDTH-1:0] run_start;
    logic [TAP_WIDTH:0]   best_length;
    logic [TAP_WIDTH-1:0] best_start;
    logic [TAP_WIDTH:0]   first_length;
    logic [TAP_WIDTH:0]   wrapped_length;
    logic                 seen_bad;
    logic                 bad_tap;
    logic                 grows;
    logic                 first_bad;
    logic                 run_empty;
    logic                 wrap_wins;
    logic                 linear_narrow;
    logic                 wrapped_narrow;
    logic                 too_narrow;
    logic [TAP_WIDTH-1:0] linear_half;
    logic [TAP_WIDTH-1:0] wrapped_half;
    logic [TAP_WIDTH-1:0] linear_centre;
    logic [TAP_WIDTH-1:0] wrapped_centre;
    logic [TAP_WIDTH-1:0] target;
    logic                 last_tap;
    logic                 at_target;

    always_ff @(posedge clk) begin
        grows          <= run_length >= best_length && !bad_tap;
        first_bad      <= bad_tap && !seen_bad;
        run_empty      <= run_length == '0;
        wrapped_length <= first_length + run_length;
        wrap_wins      <= seen_bad && wrapped_length > best_length;
        linear_narrow  <= best_length < (TAP_WIDTH + 1)'(MIN_EYE);
        wrapped_narrow <= wrapped_length < (TAP_WIDTH + 1)'(MIN_EYE);
        too_narrow     <= linear_narrow && (!seen_bad || wrapped_narrow);
        linear_half    <= TAP_WIDTH'((best_length - 1'b1) >> 1);
        wrapped_half   <= TAP_WIDTH'((wrapped_length - 1'b1) >> 1);
        linear_centre  <= best_start + linear_half;
        wrapped_centre <= run_start + wrapped_half;
        last_tap       <= scan_tap == TAP_WIDTH'(TAPS - 1);
        at_target      <= scan_tap == target;
    end

    // -------------------------------------------------------------------------
    // Scan and choice
    // -------------------------------------------------------------------------

    // The alignment is kept from tap to tap, so that a tap needs a comma only
    // when the scan has crossed a bit boundary. The delay only ever moves
    // up, and the chosen tap is reached by reloading zero and stepping. The
    // alignment is taken afresh there. An unlock is held until aligned has
    // been seen low, because aligned arrives through a synchronizer.
    logic       fresh;
    logic       seeking;
    logic       moving;
    logic [3:0] pulse;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state        <= IDLE;
            link         <= LINK_WIDTH'(LINKS - 1);
            selected     <= '0;
            trained      <= '0;
            reload       <= 1'b1;
            seeking      <= 1'b0;
            bad_tap      <= 1'b0;
            fresh        <= 1'b0;
            pulse        <= '0;
            scan_tap     <= '0;
            target       <= '0;
            run_length   <= '0;
            run_start    <= '0;
            best_length  <= '0;
            best_start   <= '0;
            first_length <= '0;
            seen_bad     <= 1'b0;
            moving       <= 1'b0;
        end else begin
            reload <= state == IDLE || state == RELOCK || state == UNLOCKED ||
                      state == JUDGE || state == RECORD || state == MOVE ||
                      state == PICK || state == LOCK_UNLOCKED;

            // A retrain request or LOSS_ERRORS faults within LOSS_CHARS
            // characters send a trained link back to the queue.
            trained <= trained & ~retrain & ~window_lost;

            // A receiver held in reset never aligns, so a scan or lock in
            // progress when the link domain is reset would judge good taps
            // bad. It is abandoned, and the same link starts again from its
            // first tap once the reset ends.
            if (!link_up) begin
                if (state != IDLE) begin
                    link     <= LINK_WIDTH'((int'(link) + LINKS - 1) % LINKS);
                    selected <= '0;
                    pulse    <= '0;
                    moving   <= 1'b0;
                    seeking  <= 1'b0;
                    state    <= IDLE;
                end
            end else case (state)
                IDLE:
                    if (!(&trained)) begin
                        link                <= next_link;
                        selected            <= '0;
                        selected[next_link] <= 1'b1;
                        state               <= LOAD;
                    end

                LOAD: begin
                    scan_tap     <= '0;
                    run_length   <= '0;
                    best_length  <= '0;
                    first_length <= '0;
                    seen_bad     <= 1'b0;
                    if (expired && !link_aligned) begin
                        reload <= 1'b1;
                        state  <= SETTLE;
                    end
                end

                SETTLE: begin
                    fresh <= 1'b0;
                    if (expired) begin
                        reload <= 1'b1;
                        state  <= ACQUIRE;
                    end
                end

                ACQUIRE: begin
                    bad_tap <= 1'b0;
                    if (link_aligned && !reload) begin
                        reload  <= 1'b1;
                        state   <= COUNT;
                    end else if (expired) begin
                        bad_tap <= 1'b1;
                        state   <= JUDGE;
                    end else if (!link_aligned) begin
                        fresh   <= 1'b1;
                    end
                end

                // A fault on an alignment carried over from an earlier tap
                // may only mean that the scan crossed a bit boundary, so the
                // tap is counted again from a fresh comma before it is
                // called bad. The fault flag is looked at only after eight
                // cycles, by which time that of the cleared window has
                // arrived here.
                COUNT:
                    if (!pulse[3]) begin
                        pulse <= pulse + 1'b1;
                    end else if (link_faulty && !fresh) begin
                        pulse   <= '0;
                        state   <= RELOCK;
                    end else if (link_faulty) begin
                        pulse   <= '0;
                        bad_tap <= 1'b1;
                        state   <= JUDGE;
                    end else if (expired) begin
                        pulse   <= '0;
                        state   <= JUDGE;
                    end

                RELOCK:
                    state <= UNLOCKED;

                UNLOCKED:
                    if (!link_aligned)
                        state <= ACQUIRE;

                // gives the registered run comparisons a cycle to see bad_tap
                JUDGE:
                    state <= RECORD;

                RECORD: begin
                    if (first_bad)
                        first_length <= run_length;

                    if (bad_tap) begin
                        run_length <= '0;
                        seen_bad   <= 1'b1;
                    end else begin
                        run_length <= run_length + 1'b1;
                        if (run_empty)
                            run_start <= scan_tap;
                    end

                    if (grows) begin
                        best_length <= run_length + 1'b1;
                        best_start  <= run_empty ? scan_tap : run_start;
                    end

                    seeking <= 1'b0;
                    if (last_tap)
                        state <= WEIGH;
                    else
                        state <= MOVE;
                end

                // one step up, the move pulse high for eight cycles and low
                // for eight
                MOVE: begin
                    pulse  <= pulse + 1'b1;
                    moving <= !pulse[3];
                    if (&pulse) begin
                        scan_tap <= scan_tap + 1'b1;
                        if (seeking)
                            state <= SEEK;
                        else
                            state <= SETTLE;
                    end
                end

                // lets the registered comparisons settle on the final runs
                WEIGH:
                    if (expired)
                        state <= PICK;

                PICK: begin
                    target   <= wrap_wins ? wrapped_centre : linear_centre;
                    scan_tap <= '0;
                    if (too_narrow) begin
                        selected <= '0;
                        state    <= IDLE;
                    end else begin
                        state    <= RELOAD;
                    end
                end

                RELOAD:
                    if (expired) begin
                        reload  <= 1'b1;
                        seeking <= 1'b1;
                        state   <= SEEK;
                    end

                SEEK:
                    if (expired && at_target) begin
                        reload <= 1'b1;
                        state  <= LOCK_SETTLE;
                    end else if (expired) begin
                        state  <= MOVE;
                    end

                LOCK_SETTLE:
                    if (expired)
                        state <= LOCK_UNLOCKED;

                LOCK_UNLOCKED:
                    if (!link_aligned)
                        state <= LOCK_ACQUIRE;

                LOCK_ACQUIRE:
                    if (link_aligned && !reload) begin
                        trained[link] <= 1'b1;
                        selected      <= '0;
                        state         <= IDLE;
                    end else if (expired) begin
                        selected      <= '0;
                        state         <= IDLE;
                    end

                default:
                    state <= IDLE;
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Link controls
    // -------------------------------------------------------------------------

    // The delay controls go straight to the input cells, because DELAYF has
    // no clock. A link that is neither trained nor in training stays
    // unlocked with its window clear.
    logic scan_unlock;
    logic scan_clear;
    logic scan_load;

    assign scan_unlock = state == LOAD || state == RELOCK || state == UNLOCKED ||
                         state == LOCK_SETTLE || state == LOCK_UNLOCKED;
    assign scan_clear  = state != COUNT;
    assign scan_load   = state == LOAD || state == RELOAD;

    assign delay_direction = '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            unlock       <= '1;
            window_clear <= '1;
            delay_load_n <= '1;
            delay_move   <= '0;
        end else begin
            for (int k = 0; k < LINKS; k++) begin
                unlock[k]       <= selected[k] ? scan_unlock : !trained[k];
                window_clear[k] <= selected[k] ? scan_clear : !trained[k];
                delay_load_n[k] <= !(selected[k] && scan_load);
                delay_move[k]   <= selected[k] && moving;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < LINKS; k++)
            if (!rst_n)
                tap[k] <= '0;
            else if (selected[k])
                tap[k] <= scan_tap;
    end

endmodule
