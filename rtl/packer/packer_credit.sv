// =============================================================================
// packer_credit.sv    Sequence, epoch and credit of one host
// =============================================================================

module packer_credit (
    input  logic        clk_core,
    input  logic        rst_core_n,

    input  logic        grant_valid,
    input  logic [15:0] grant_epoch,
    input  logic [31:0] grant_value,

    input  logic        send,
    output logic        credited,
    output logic [31:0] next_seq,
    output logic [15:0] epoch,

    output logic [15:0] count_epoch_old,
    output logic [15:0] count_far_ahead
);

    // The grant is held as the number of MEPs it still allows, 0 to 65. A
    // grant behind the next sequence number reads as next_seq - 1, which
    // gives the same credit for every later grant as the exact value would,
    // so the 32-bit grant register and its comparator are not needed.
    logic        known;
    logic [6:0]  available;
    logic [15:0] host_epoch;

    // The offer sees the credit and the epoch of the cycle before, together,
    // so a MEP always carries the epoch of the grant that credited it. Sends
    // of one host are at least four cycles apart, so next_seq is the same in
    // both cycles. A grant of a new epoch can take the credit away in that
    // cycle, so the send after it saturates at zero.
    always_ff @(posedge clk_core) begin
        if (!rst_core_n)
            credited <= 1'b0;
        else
            credited <= available != 7'd0;
        epoch <= host_epoch;
    end

    // -------------------------------------------------------------------------
    // Grant register
    // -------------------------------------------------------------------------

    logic        message;
    logic [15:0] message_epoch;
    logic [31:0] message_grant;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n)
            message <= 1'b0;
        else
            message <= grant_valid;
        message_epoch <= grant_epoch;
        message_grant <= grant_value;
    end

    // -------------------------------------------------------------------------
    // Distances
    // -------------------------------------------------------------------------

    // The distances are registered with the credit they were taken against.
    // A send can fall between the two cycles, but sends of one host are at
    // least four cycles apart, so at most one is folded in when the credit is
    // written. The lead limit may use the next sequence number of the cycle
    // before, because a correct host only grants on MEPs it has been sent.
    // Grants of one host come through the crossing at least eight cycles
    // apart, so a grant is never compared against a credit still being
    // written.
    logic        taken;
    logic [31:0] ahead;
    logic [15:0] epoch_step;
    logic [15:0] taken_epoch;
    logic [6:0]  taken_available;
    logic        taken_send;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n)
            taken <= 1'b0;
        else
            taken <= message;
        ahead           <= message_grant - next_seq;
        epoch_step      <= message_epoch - host_epoch;
        taken_epoch     <= message_epoch;
        taken_available <= available;
        taken_send      <= send;
    end

    // -------------------------------------------------------------------------
    // Decision
    // -------------------------------------------------------------------------

    logic far;
    logic newer_grant;
    logic newer_epoch;
    logic reject_old;
    logic reject_far;
    logic accept;

    assign far         = !ahead[31] && (ahead[30:7] != '0 || ahead[6] && ahead[5:0] != '0);
    assign newer_grant = !ahead[31] && ahead[6:0] >= taken_available;
    assign newer_epoch = !epoch_step[15] && epoch_step != '0;

    // The first grant after configuration sets the epoch whatever its value.
    assign reject_old = taken && known && epoch_step[15];
    assign reject_far = taken && !reject_old && far;
    assign accept     = taken && !reject_old && !far
                     && (!known || newer_epoch || epoch_step == '0 && newer_grant);

    // -------------------------------------------------------------------------
    // Update
    // -------------------------------------------------------------------------

    // The credit state has no reset. A host is never told of a core reset, so
    // the numbering goes on from where it was and the MEPs lost in the reset
    // keep their numbers used. Only configuration clears it.
    initial begin
        next_seq   = '0;
        host_epoch = '0;
        known      = 1'b0;
        available  = '0;
    end

    // A send in the cycle of the update, or in the one before it, is folded
    // into the new credit, so a grant is never lost beside a send and a send
    // never outruns the grant it was offered on.
    always_ff @(posedge clk_core) begin
        next_seq <= next_seq + 32'(send);
        if (accept) begin
            host_epoch <= taken_epoch;
            known      <= 1'b1;
            if (ahead[31])
                available <= 7'd0;
            else if (send || taken_send)
                available <= ahead[6:0];
            else
                available <= ahead[6:0] + 7'd1;
        end else if (send && available != 7'd0) begin
            available <= available - 7'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    logic counted_old;
    logic counted_far;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            counted_old     <= 1'b0;
            counted_far     <= 1'b0;
            count_epoch_old <= '0;
            count_far_ahead <= '0;
        end else begin
            counted_old     <= reject_old;
            counted_far     <= reject_far;
            count_epoch_old <= count_epoch_old + 16'(counted_old);
            count_far_ahead <= count_far_ahead + 16'(counted_far);
        end
    end

endmodule
