// =============================================================================
// tb_link_quad.sv    Plane receiver with four input cell models
// =============================================================================

module tb_link_quad (
    input  logic        clk_link,
    input  logic        rst_link_n,
    input  logic [3:0]  pad,

    input  logic        clk_core,
    input  logic        rst_core_n,
    output logic [3:0]  char_valid,
    input  logic [3:0]  char_ready,
    output logic [3:0]  char_k,
    output logic [31:0] char_data,
    output logic [3:0]  link_trained,
    input  logic [3:0]  flush,
    output logic [3:0]  flush_done,
    input  logic [3:0]  retrain,

    output logic [3:0]  delay_load_n,
    output logic [3:0]  delay_move,
    output logic [27:0] cell_tap,
    output logic [15:0] cell_step_ps,
    output logic [27:0] status_tap,
    output logic [63:0] status_code_errors,
    output logic [63:0] status_overflows,
    output logic [7:0]  loss_errors,
    output logic [7:0]  loss_chars
);

    localparam int LINKS = 4;
    localparam int TAPS  = 128;

    localparam int LOSS_ERRORS = 4;
    localparam int LOSS_CHARS  = 64;

    logic [LINKS-1:0][1:0]  rx_bits;
    logic [LINKS-1:0]       delay_direction;
    logic [LINKS-1:0]       unused_delay_limit;
    logic [LINKS-1:0][6:0]  taps_in_use;

    // -------------------------------------------------------------------------
    // Input cells
    // -------------------------------------------------------------------------

    for (genvar link = 0; link < LINKS; link++) begin : cells
        link_input_cell #(
            .TAPS        (TAPS),
            .TAP_STEP_PS (25)
        ) input_cell (
            .clk             (clk_link),
            .pad             (pad[link]),
            .delay_load_n    (delay_load_n[link]),
            .delay_move      (delay_move[link]),
            .delay_direction (delay_direction[link]),
            .delay_limit     (unused_delay_limit[link]),
            .data            (rx_bits[link])
        );

        assign taps_in_use[link] = input_cell.tap;
    end

    assign cell_tap     = taps_in_use;
    assign cell_step_ps = cells[0].input_cell.tap_step_ps;

    // -------------------------------------------------------------------------
    // Plane receiver
    // -------------------------------------------------------------------------

    // Short training, so that one eye scan takes about 20,000 clk_core cycles
    logic [LINKS-1:0]       valid;
    logic [LINKS-1:0]       k_flag;
    logic [LINKS-1:0][7:0]  data;
    logic [LINKS-1:0][6:0]  tap;
    logic [LINKS-1:0][15:0] code_errors;
    logic [LINKS-1:0][15:0] overflows;

    link_quad #(
        .LINKS         (LINKS),
        .TAPS          (TAPS),
        .TRAIN_CHARS   (32),
        .ACQUIRE_CHARS (64),
        .LOSS_CHARS    (LOSS_CHARS),
        .LOSS_ERRORS   (LOSS_ERRORS),
        .MIN_EYE       (8)
    ) receiver (
        .clk_link           (clk_link),
        .rst_link_n         (rst_link_n),
        .rx_bits            (rx_bits),
        .delay_load_n       (delay_load_n),
        .delay_move         (delay_move),
        .delay_direction    (delay_direction),
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .char_valid         (valid),
        .char_ready         (char_ready),
        .char_k             (k_flag),
        .char_data          (data),
        .link_trained       (link_trained),
        .flush              (flush),
        .flush_done         (flush_done),
        .retrain            (retrain),
        .status_tap         (tap),
        .status_code_errors (code_errors),
        .status_overflows   (overflows)
    );

    assign char_valid         = valid;
    assign char_k             = k_flag;
    assign char_data          = data;
    assign status_tap         = tap;
    assign status_code_errors = code_errors;
    assign status_overflows   = overflows;
    assign loss_errors        = 8'(LOSS_ERRORS);
    assign loss_chars         = 8'(LOSS_CHARS);

endmodule
