// =============================================================================
// link_input_cell.sv    LVDS link input with dynamic delay and IDDR
// =============================================================================

module link_input_cell #(
    parameter int TAPS        = 128,
    parameter int TAP_STEP_PS = 25
) (
    input  logic       clk,
    input  logic       pad,

    input  logic       delay_load_n,
    input  logic       delay_move,
    input  logic       delay_direction,
    output logic       delay_limit,

    output logic [1:0] data
);

    // data[0] is the bit taken at the rising edge and data[1] the bit taken
    // at the following falling edge, both presented at the next rising edge.
    // delay_direction low increases the delay. TAP_STEP_PS is the assumed
    // DELAYF step of 25 ps nominal, not checked against the data sheet.

`ifdef SIMULATION

    // -------------------------------------------------------------------------
    // Behavioural model
    // -------------------------------------------------------------------------

    localparam int TAP_WIDTH = $clog2(TAPS);

    // A bench that drives the clocks itself (BENCH_CLOCKS) reads tap and
    // tap_step_ps to decide which bit the real cell would capture at each
    // edge, and drives pad with it. Otherwise the model delays pad itself.
    logic [TAP_WIDTH-1:0] tap /* verilator public_flat_rd */;
    logic [15:0]          tap_step_ps /* verilator public_flat_rd */;
    logic                 move_last;
    logic                 sampled;
    logic                 rise_bit;
    logic                 fall_bit;

    initial begin
        tap       = '0;
        move_last = 1'b0;
    end

    assign tap_step_ps = 16'(TAP_STEP_PS);

    always_ff @(posedge clk) begin
        move_last <= delay_move;

        if (!delay_load_n)
            tap <= '0;
        else if (delay_move && !move_last) begin
            if (delay_direction && tap != '0)
                tap <= tap - 1'b1;
            else if (!delay_direction && tap != TAP_WIDTH'(TAPS - 1))
                tap <= tap + 1'b1;
        end
    end

    assign delay_limit = delay_direction ? tap == '0 : tap == TAP_WIDTH'(TAPS - 1);

`ifdef BENCH_CLOCKS
    assign sampled = pad;
`else
    logic delayed;

    initial delayed = 1'b0;

    // Transport delay, so a bit shorter than the delay still passes. The
    // delay is only known at run time, hence the lint waiver.
    /* verilator lint_off ZERODLY */
    always @(pad)
        delayed <= #(tap * TAP_STEP_PS * 1ps) pad;
    /* verilator lint_on ZERODLY */

    assign sampled = delayed;
`endif

    always_ff @(posedge clk)
        rise_bit <= sampled;

    always_ff @(negedge clk)
        fall_bit <= sampled;

    always_ff @(posedge clk)
        data <= {fall_bit, rise_bit};

`else

    // -------------------------------------------------------------------------
    // ECP5 cells
    // -------------------------------------------------------------------------

    // The LVDS buffer is inferred by nextpnr from IO_TYPE=LVDS on the pad.
    // DELAYF keeps its default USER_DEFINED mode with a load value of zero.
    logic delayed;

    DELAYF delay (
        .A         (pad),
        .LOADN     (delay_load_n),
        .MOVE      (delay_move),
        .DIRECTION (delay_direction),
        .Z         (delayed),
        .CFLAG     (delay_limit)
    );

    IDDRX1F capture (
        .D    (delayed),
        .SCLK (clk),
        .RST  (1'b0),
        .Q0   (data[0]),
        .Q1   (data[1])
    );

`endif

endmodule
