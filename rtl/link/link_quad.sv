// =============================================================================
// link_quad.sv    Link receivers of one plane with shared training
// =============================================================================

module link_quad #(
    parameter int  LINKS         = 4,
    parameter int  TAPS          = 128,
    parameter int  TRAIN_CHARS   = 1024,
    parameter int  ACQUIRE_CHARS = 1024,
    parameter int  LOSS_CHARS    = 256,
    parameter int  LOSS_ERRORS   = 16,
    parameter int  MIN_EYE       = 8,
    localparam int TAP_WIDTH     = $clog2(TAPS)
) (
    input  logic                            clk_link,
    input  logic                            rst_link_n,
    input  logic [LINKS-1:0][1:0]           rx_bits,
    output logic [LINKS-1:0]                delay_load_n,
    output logic [LINKS-1:0]                delay_move,
    output logic [LINKS-1:0]                delay_direction,

    input  logic                            clk_core,
    input  logic                            rst_core_n,
    output logic [LINKS-1:0]                char_valid,
    input  logic [LINKS-1:0]                char_ready,
    output logic [LINKS-1:0]                char_k,
    output logic [LINKS-1:0][7:0]           char_data,
    output logic [LINKS-1:0]                link_trained,
    input  logic [LINKS-1:0]                flush,
    output logic [LINKS-1:0]                flush_done,

    input  logic [LINKS-1:0]                retrain,
    output logic [LINKS-1:0][TAP_WIDTH-1:0] status_tap,
    output logic [LINKS-1:0][15:0]          status_code_errors,
    output logic [LINKS-1:0][15:0]          status_overflows
);

    // -------------------------------------------------------------------------
    // Resets and window ticks
    // -------------------------------------------------------------------------

    // The training is reset only by the first core reset after
    // configuration. A later core reset, a link reset or a timing loss keeps
    // the chosen taps, and each link aligns again at its tap on the next
    // comma instead of repeating the scan.
    logic train_started;
    logic train_rst_n;

    initial train_started = 1'b0;

    always_ff @(posedge clk_core)
        if (rst_core_n)
            train_started <= 1'b1;

    assign train_rst_n = rst_core_n || train_started;

    // Every clk_link load of the plane takes this copy of rst_link_n,
    // because one synchronizer output cannot reach all four planes within a
    // clk_link cycle. The copy asserts with rst_link_n, also without
    // clk_link, and releases two cycles after it.
    logic plane_rst_n;

    reset_sync plane_reset (
        .clk    (clk_link),
        .arst_n (rst_link_n),
        .rst_n  (plane_rst_n)
    );

    // The link reset is asserted without clk_link during a timing loss, so
    // the core side watches the plane copy itself. The extra stage lets the
    // cleared alignment arrive first when the reset ends.
    logic link_up;

    sync_flag #(.STAGES(3)) link_up_sync (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     (plane_rst_n),
        .q     (link_up)
    );

    // one tick every LOSS_CHARS character times of five cycles
    localparam int TICK_CYCLES = 5 * LOSS_CHARS;
    localparam int TICK_WIDTH  = $clog2(TICK_CYCLES);

    logic [TICK_WIDTH-1:0] tick_count;
    logic                  window_tick;

    always_ff @(posedge clk_link) begin
        if (!plane_rst_n) begin
            tick_count  <= '0;
            window_tick <= 1'b0;
        end else begin
            tick_count  <= window_tick ? TICK_WIDTH'(TICK_CYCLES - 1) : tick_count - 1'b1;
            window_tick <= tick_count == TICK_WIDTH'(1);
        end
    end

    // -------------------------------------------------------------------------
    // Receivers
    // -------------------------------------------------------------------------

    logic [LINKS-1:0]      code_valid;
    logic [LINKS-1:0]      code_first;
    logic [LINKS-1:0][9:0] code;
    logic [LINKS-1:0]      decoded_valid;
    logic                  decoded_k;
    logic [7:0]            decoded_data;
    logic                  decoded_error;
    logic                  decoded_comma;

    logic [LINKS-1:0]      train_unlock;
    logic [LINKS-1:0]      train_window_clear;
    logic [LINKS-1:0]      train_trained;
    logic [LINKS-1:0]      train_aligned;
    logic [LINKS-1:0]      train_faulty;
    logic [LINKS-1:0]      train_lost;

    for (genvar link = 0; link < LINKS; link++) begin : links
        link_rx #(
            .LOSS_ERRORS (LOSS_ERRORS)
        ) receiver (
            .clk_link           (clk_link),
            .rst_link_n         (plane_rst_n),
            .rx_bits            (rx_bits[link]),
            .window_tick        (window_tick),
            .code_valid         (code_valid[link]),
            .code_first         (code_first[link]),
            .code               (code[link]),
            .decoded_valid      (decoded_valid[link]),
            .decoded_k          (decoded_k),
            .decoded_data       (decoded_data),
            .decoded_error      (decoded_error),
            .decoded_comma      (decoded_comma),
            .clk_core           (clk_core),
            .rst_core_n         (rst_core_n),
            .train_rst_n        (train_rst_n),
            .link_up            (link_up),
            .char_valid         (char_valid[link]),
            .char_ready         (char_ready[link]),
            .char_k             (char_k[link]),
            .char_data          (char_data[link]),
            .link_trained       (link_trained[link]),
            .flush              (flush[link]),
            .flush_done         (flush_done[link]),
            .train_unlock       (train_unlock[link]),
            .train_window_clear (train_window_clear[link]),
            .train_trained      (train_trained[link]),
            .train_aligned      (train_aligned[link]),
            .train_faulty       (train_faulty[link]),
            .train_lost         (train_lost[link]),
            .status_code_errors (status_code_errors[link]),
            .status_overflows   (status_overflows[link])
        );
    end

    // -------------------------------------------------------------------------
    // Shared decoder and training
    // -------------------------------------------------------------------------

    link_decode #(
        .LANES (LINKS)
    ) decode (
        .clk        (clk_link),
        .rst_n      (plane_rst_n),
        .code_valid (code_valid),
        .code_first (code_first),
        .code       (code),
        .char_valid (decoded_valid),
        .char_k     (decoded_k),
        .char_data  (decoded_data),
        .char_error (decoded_error),
        .char_comma (decoded_comma)
    );

    link_train #(
        .LINKS         (LINKS),
        .TAPS          (TAPS),
        .TRAIN_CHARS   (TRAIN_CHARS),
        .ACQUIRE_CHARS (ACQUIRE_CHARS),
        .MIN_EYE       (MIN_EYE)
    ) train (
        .clk             (clk_core),
        .rst_n           (train_rst_n),
        .link_up         (link_up),
        .retrain         (retrain),
        .aligned         (train_aligned),
        .window_clear    (train_window_clear),
        .window_faulty   (train_faulty),
        .window_lost     (train_lost),
        .unlock          (train_unlock),
        .delay_load_n    (delay_load_n),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .trained         (train_trained),
        .tap             (status_tap)
    );

endmodule
