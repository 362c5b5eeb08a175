// =============================================================================
// timing_unit.sv    Clocks, resets, supervisor and timing input
// =============================================================================

module timing_unit #(
    parameter int POWER_ON_CYCLES = 1024,
    parameter int RELAY_CROSSINGS = 8
) (
    // pads
    input  logic        ttc_clk,
    input  logic        ttc_data,
    input  logic        clk_osc,
    output logic        fe_cmd,
    output logic        throttle_out,
    output logic [3:0]  fe_clk,

    // clocks and resets
    input  logic [3:0]  clk_rx,
    output logic        clk_bx,
    output logic        clk_link,
    output logic        clk_core,
    output logic        clk_eth,
    output logic        clk_eth_90,
    output logic        clk_ctrl,
    output logic        rst_bx_n,
    output logic        rst_link_n,
    output logic        rst_core_n,
    output logic        rst_eth_n,
    output logic        rst_ctrl_n,
    output logic        rst_power_n,
    output logic [3:0]  rst_rx_n,

    // registers (clk_ctrl)
    input  logic [8:0]  reset_request,
    output logic [8:0]  domain_in_reset,
    input  logic [15:0] lock_hold,
    input  logic [15:0] calib_delay,
    output logic        timing_present,
    output logic        timing_lost,
    output logic        core_on_local,
    output logic        core_forced,
    output logic [31:0] count_losses,
    output logic [31:0] count_resets,
    output logic [31:0] count_reserved,
    output logic [31:0] count_marks_lost,

    // clk_core
    input  logic        throttle,
    output logic        timing_loss,
    output logic        accept_enable,
    output logic [39:0] time_current,
    output logic [39:0] time_previous,
    output logic        previous_open,
    output logic        epoch_change,
    output logic [31:0] previous_final,
    output logic        calib_valid,
    input  logic        calib_ready,
    output logic [39:0] calib_id
);

    // =========================================================================
    // PLLs
    // =========================================================================

    logic clk_core_timing;
    logic clk_core_local;
    logic timing_locked;
    logic local_locked;
    logic fallback_locked;

    pll_timing pll_t (
        .clk_in   (ttc_clk),
        .clk_link (clk_link),
        .clk_core (clk_core_timing),
        .clk_bx   (clk_bx),
        .locked   (timing_locked)
    );

    pll_local pll_l (
        .clk_in     (clk_osc),
        .clk_eth    (clk_eth),
        .clk_eth_90 (clk_eth_90),
        .clk_ctrl   (clk_ctrl),
        .locked     (local_locked)
    );

    pll_fallback pll_f (
        .clk_in   (clk_osc),
        .clk_core (clk_core_local),
        .locked   (fallback_locked)
    );

    // =========================================================================
    // clk_core switch and supervisor
    // =========================================================================

    logic select_local;
    logic timing_selected;
    logic link_hold;

    clock_switch core_switch (
        .clk_ctrl        (clk_ctrl),
        .select_local    (select_local),
        .timing_selected (timing_selected),
        .local_selected  (core_on_local),
        .timing_forced   (core_forced),
        .clk_timing      (clk_core_timing),
        .clk_local       (clk_core_local),
        .clk_core        (clk_core)
    );

    clock_supervisor supervisor (
        .clk_ctrl          (clk_ctrl),
        .rst_power_n       (rst_power_n),
        .ttc_clk           (ttc_clk),
        .pll_timing_locked (timing_locked),
        .lock_hold         (lock_hold),
        .timing_selected   (timing_selected),
        .select_local      (select_local),
        .link_hold         (link_hold),
        .timing_lost       (timing_lost),
        .timing_present    (timing_present),
        .count_losses      (count_losses)
    );

    sync_flag #(.RESET_VALUE(1'b1)) loss_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (timing_lost),
        .q     (timing_loss)
    );

    // =========================================================================
    // Resets
    // =========================================================================

    reset_control #(
        .POWER_ON_CYCLES (POWER_ON_CYCLES)
    ) resets (
        .clk_osc             (clk_osc),
        .pll_timing_locked   (timing_locked),
        .pll_local_locked    (local_locked),
        .pll_fallback_locked (fallback_locked),
        .clk_ctrl            (clk_ctrl),
        .link_hold           (link_hold),
        .reset_request       (reset_request),
        .domain_in_reset     (domain_in_reset),
        .clk_bx              (clk_bx),
        .clk_link            (clk_link),
        .clk_core            (clk_core),
        .clk_eth             (clk_eth),
        .clk_rx              (clk_rx),
        .rst_bx_n            (rst_bx_n),
        .rst_link_n          (rst_link_n),
        .rst_core_n          (rst_core_n),
        .rst_eth_n           (rst_eth_n),
        .rst_ctrl_n          (rst_ctrl_n),
        .rst_power_n         (rst_power_n),
        .rst_rx_n            (rst_rx_n)
    );

    // =========================================================================
    // Timing input
    // =========================================================================

    logic [15:0] calib_delay_bx;
    logic [31:0] count_resets_bx;
    logic [31:0] count_reserved_bx;
    logic [31:0] count_marks_lost_bx;

    sync_word #(.WIDTH(16), .INIT_VALUE(16'd32)) calib_delay_sync (
        .dst_clk  (clk_bx),
        .src_word (calib_delay),
        .dst_word (calib_delay_bx)
    );

    timing_input #(
        .RELAY_CROSSINGS (RELAY_CROSSINGS)
    ) timing (
        .clk_bx           (clk_bx),
        .rst_bx_n         (rst_bx_n),
        .ttc_data         (ttc_data),
        .fe_cmd           (fe_cmd),
        .throttle_out     (throttle_out),
        .calib_delay      (calib_delay_bx),
        .count_resets     (count_resets_bx),
        .count_reserved   (count_reserved_bx),
        .count_marks_lost (count_marks_lost_bx),
        .clk_link         (clk_link),
        .fe_clk           (fe_clk),
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .throttle         (throttle),
        .timing_lost      (timing_loss),
        .accept_enable    (accept_enable),
        .time_current     (time_current),
        .time_previous    (time_previous),
        .previous_open    (previous_open),
        .epoch_change     (epoch_change),
        .previous_final   (previous_final),
        .calib_valid      (calib_valid),
        .calib_ready      (calib_ready),
        .calib_id         (calib_id)
    );

    // the counters are never reset, so their Gray copies never jump
    sync_count #(.WIDTH(32)) resets_sync (
        .src_clk   (clk_bx),
        .src_rst_n (1'b1),
        .src_count (count_resets_bx),
        .dst_clk   (clk_ctrl),
        .dst_rst_n (rst_ctrl_n),
        .dst_count (count_resets)
    );

    sync_count #(.WIDTH(32)) reserved_sync (
        .src_clk   (clk_bx),
        .src_rst_n (1'b1),
        .src_count (count_reserved_bx),
        .dst_clk   (clk_ctrl),
        .dst_rst_n (rst_ctrl_n),
        .dst_count (count_reserved)
    );

    sync_count #(.WIDTH(32)) marks_lost_sync (
        .src_clk   (clk_bx),
        .src_rst_n (1'b1),
        .src_count (count_marks_lost_bx),
        .dst_clk   (clk_ctrl),
        .dst_rst_n (rst_ctrl_n),
        .dst_count (count_marks_lost)
    );

endmodule
