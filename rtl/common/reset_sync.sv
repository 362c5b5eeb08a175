// =============================================================================
// reset_sync.sv    Reset synchronizer, asynchronous assert, synchronous release
// =============================================================================

module reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic arst_n,
    output logic rst_n
);

    // The stages hold the reset active high, so a load that tests !rst_n
    // takes the last stage on its reset pin without an inverter LUT. keep
    // stops yosys from merging a copy with another synchronizer or with a
    // like flip-flop elsewhere, which would pull the reset net across the
    // die.
    (* async_reg = "true" *)
    logic [STAGES-1:0] held;

    initial held = '1;

    (* keep *)
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n)
            held <= '1;
        else
            held <= {held[STAGES-2:0], 1'b0};
    end

    assign rst_n = !held[STAGES-1];

endmodule
