// =============================================================================
// sync_handshake.sv    Four-phase word crossing aware of destination reset
// =============================================================================

module sync_handshake #(
    parameter int WIDTH = 32
) (
    input  logic             src_clk,
    input  logic             src_rst_n,
    input  logic             src_valid,
    output logic             src_ready,
    input  logic [WIDTH-1:0] src_data,
    output logic             src_done,
    output logic             src_lost,

    input  logic             dst_clk,
    input  logic             dst_rst_n,
    output logic             dst_valid,
    input  logic             dst_ready,
    output logic [WIDTH-1:0] dst_data
);

    // Neither reset touches the handshake itself, so a request is always
    // answered exactly once and an answer always belongs to the current
    // request. A destination in reset refuses the request instead of
    // delivering it. The source learns of a destination reset through its
    // own synchronizer, because the destination clock may be stopped.
    //
    // Each reset is sampled once (src_live, dst_live) before it decides
    // anything, because a reset falling near a clock edge could otherwise be
    // seen by some handshake registers and not by others. The handshake
    // thus sees each reset one cycle late.

    typedef enum logic [2:0] {
        SRC_IDLE,
        SRC_REQUEST,
        SRC_SETTLE,
        SRC_DETACHED,
        SRC_RETURN
    } src_state_t;

    src_state_t       src_state;
    logic             request;
    logic [WIDTH-1:0] held_word;
    logic             src_answer;
    logic             src_refused;
    logic             src_dst_down;
    logic             src_live;

    logic             dst_request;
    logic             dst_live;
    logic             acknowledge;
    logic             refused;
    logic             offered;

    initial begin
        src_state   = SRC_IDLE;
        src_live    = 1'b0;
        dst_live    = 1'b0;
        request     = 1'b0;
        acknowledge = 1'b0;
        refused     = 1'b0;
        offered     = 1'b0;
    end

    // -------------------------------------------------------------------------
    // Source side
    // -------------------------------------------------------------------------

    sync_flag #(.WIDTH(3)) answer_sync (
        .clk   (src_clk),
        .rst_n (1'b1),
        .d     ({acknowledge, refused, !dst_rst_n}),
        .q     ({src_answer, src_refused, src_dst_down})
    );

    // While the destination is down every new word is taken and reported
    // lost at once. A request already on its way is reported lost and left
    // standing (SRC_DETACHED) until the destination answers it, which it
    // does when its clock runs again. Such a word can still be delivered if
    // the destination leaves reset before it decides.
    always_ff @(posedge src_clk)
        src_live <= src_rst_n;

    assign src_ready = src_live &&
                       ((src_state == SRC_IDLE && !src_answer) ||
                        (src_dst_down && src_state != SRC_REQUEST && src_state != SRC_SETTLE));

    always_ff @(posedge src_clk) begin
        src_done <= 1'b0;
        src_lost <= 1'b0;

        if (src_valid && src_ready && src_dst_down) begin
            src_done <= 1'b1;
            src_lost <= 1'b1;
        end

        case (src_state)
            SRC_IDLE:
                if (src_valid && src_ready && !src_dst_down) begin
                    held_word <= src_data;
                    request   <= 1'b1;
                    src_state <= SRC_REQUEST;
                end

            SRC_REQUEST:
                if (src_answer) begin
                    src_state <= SRC_SETTLE;
                end else if (src_dst_down) begin
                    src_done  <= 1'b1;
                    src_lost  <= 1'b1;
                    src_state <= SRC_DETACHED;
                end

            // refused leads the answer, so one more cycle lets its
            // synchronized copy catch up
            SRC_SETTLE: begin
                request   <= 1'b0;
                src_done  <= 1'b1;
                src_lost  <= src_refused;
                src_state <= SRC_RETURN;
            end

            SRC_DETACHED:
                if (src_answer) begin
                    request   <= 1'b0;
                    src_state <= SRC_RETURN;
                end

            SRC_RETURN:
                if (!src_answer)
                    src_state <= SRC_IDLE;

            default:
                src_state <= SRC_IDLE;
        endcase
    end

    // -------------------------------------------------------------------------
    // Destination side
    // -------------------------------------------------------------------------

    sync_flag request_sync (
        .clk   (dst_clk),
        .rst_n (1'b1),
        .d     (request),
        .q     (dst_request)
    );

    always_ff @(posedge dst_clk)
        dst_live <= dst_rst_n;

    assign dst_valid = offered && dst_live;

    always_ff @(posedge dst_clk) begin
        if (!dst_request) begin
            acknowledge <= 1'b0;
            refused     <= 1'b0;
            offered     <= 1'b0;
        end else if (!acknowledge) begin
            if (refused) begin
                acknowledge <= 1'b1;
            end else if (!dst_live) begin
                offered     <= 1'b0;
                refused     <= 1'b1;
            end else if (!offered) begin
                offered     <= 1'b1;
                dst_data    <= held_word;
            end else if (dst_ready) begin
                offered     <= 1'b0;
                acknowledge <= 1'b1;
            end
        end
    end

endmodule
