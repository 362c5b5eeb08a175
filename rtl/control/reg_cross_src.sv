// =============================================================================
// reg_cross_src.sv    Register crossing, posting side
// =============================================================================

module reg_cross_src #(
    parameter int REQUEST_WIDTH  = 43,
    parameter int RESPONSE_WIDTH = 33
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      target_down,
    input  logic                      give_up,

    // requester, start_word held until done
    input  logic                      start,
    input  logic [REQUEST_WIDTH-1:0]  start_word,
    output logic                      done,
    output logic [1:0]                done_status,
    output logic [RESPONSE_WIDTH-1:0] done_response,

    // crossing
    output logic                      cross_request,
    output logic [REQUEST_WIDTH-1:0]  cross_word,
    input  logic                      cross_answer,
    input  logic                      cross_refused,
    input  logic [RESPONSE_WIDTH-1:0] cross_response
);

    localparam logic [1:0] STATUS_DONE    = 2'd0;
    localparam logic [1:0] STATUS_RESET   = 2'd1;
    localparam logic [1:0] STATUS_TIMEOUT = 2'd3;

    // The handshake phase, cross_request and cross_word have no reset, so a
    // posted word stays posted until the target answers it. A requester
    // that gives up (give_up from its time-out, or a reset) only detaches
    // from it, and the answer is then dropped. A word is never posted while
    // target_down is seen, and the target refuses it if its reset comes
    // first.

    typedef enum logic [1:0] {
        IDLE,
        LOAD,
        POSTED,
        RETURN
    } phase_t;

    phase_t                 phase;
    logic                   answer_seen;
    logic                   waiting;
    logic                   mine;
    logic                   armed;
    logic                   post;

    initial begin
        phase         = IDLE;
        cross_request = 1'b0;
        waiting       = 1'b0;
        mine          = 1'b0;
        armed         = 1'b0;
    end

    sync_flag answer_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (cross_answer),
        .q     (answer_seen)
    );

    // target_down, give_up and rst_n reach the post decision a cycle late.
    // When one of them ends the request in the cycle of a post, mine stays
    // low and LOAD goes back to IDLE without raising the request.
    always_ff @(posedge clk)
        armed <= rst_n && !target_down && !give_up;

    assign post = armed && waiting && !mine && phase == IDLE && !answer_seen;

    // -------------------------------------------------------------------------
    // Handshake
    // -------------------------------------------------------------------------

    // The word is loaded one cycle ahead of the request, so it has settled
    // for a clk period plus the target's synchronizer before it is used.
    always_ff @(posedge clk) begin
        case (phase)
            IDLE:
                if (post) begin
                    cross_word <= start_word;
                    phase      <= LOAD;
                end

            LOAD:
                if (mine) begin
                    cross_request <= 1'b1;
                    phase         <= POSTED;
                end else begin
                    phase         <= IDLE;
                end

            POSTED:
                if (answer_seen) begin
                    cross_request <= 1'b0;
                    phase         <= RETURN;
                end

            RETURN:
                if (!answer_seen)
                    phase <= IDLE;

            default:
                phase <= IDLE;
        endcase
    end

    // -------------------------------------------------------------------------
    // Requester
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        done <= 1'b0;

        if (!rst_n) begin
            waiting <= 1'b0;
            mine    <= 1'b0;
        end else if (start && !waiting) begin
            waiting <= 1'b1;
        end else if (waiting) begin
            if (mine && phase == POSTED && answer_seen) begin
                done    <= 1'b1;
                waiting <= 1'b0;
                mine    <= 1'b0;
            end else if (!mine && target_down) begin
                done    <= 1'b1;
                waiting <= 1'b0;
            end else if (give_up) begin
                done    <= 1'b1;
                waiting <= 1'b0;
                mine    <= 1'b0;
            end else if (post) begin
                mine <= 1'b1;
            end
        end
    end

    // The status and response are loaded without looking at rst_n, so that a
    // reset falling near the edge cannot load them apart from done. They are
    // read only with done.
    always_ff @(posedge clk) begin
        if (waiting) begin
            if (mine && phase == POSTED && answer_seen) begin
                done_status   <= cross_refused ? STATUS_RESET : STATUS_DONE;
                done_response <= cross_response;
            end else if (!mine && target_down) begin
                done_status   <= STATUS_RESET;
            end else if (give_up) begin
                done_status   <= STATUS_TIMEOUT;
            end
        end
    end

endmodule
