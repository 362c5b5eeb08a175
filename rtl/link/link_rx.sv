// =============================================================================
// link_rx.sv    Link alignment, fault window and link FIFO
// =============================================================================

module link_rx #(
    parameter int LOSS_ERRORS = 16
) (
    input  logic        clk_link,
    input  logic        rst_link_n,
    input  logic [1:0]  rx_bits,
    input  logic        window_tick,

    output logic        code_valid,
    output logic        code_first,
    output logic [9:0]  code,
    input  logic        decoded_valid,
    input  logic        decoded_k,
    input  logic [7:0]  decoded_data,
    input  logic        decoded_error,
    input  logic        decoded_comma,

    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        train_rst_n,
    input  logic        link_up,
    output logic        char_valid,
    input  logic        char_ready,
    output logic        char_k,
    output logic [7:0]  char_data,
    output logic        link_trained,
    input  logic        flush,
    output logic        flush_done,

    input  logic        train_unlock,
    input  logic        train_window_clear,
    input  logic        train_trained,
    output logic        train_aligned,
    output logic        train_faulty,
    output logic        train_lost,

    output logic [15:0] status_code_errors,
    output logic [15:0] status_overflows
);

    // -------------------------------------------------------------------------
    // Alignment
    // -------------------------------------------------------------------------

    logic unlock;
    logic aligned;
    logic slip;

    link_align align (
        .clk        (clk_link),
        .rst_n      (rst_link_n),
        .bits       (rx_bits),
        .unlock     (unlock),
        .code_valid (code_valid),
        .code_first (code_first),
        .code       (code),
        .aligned    (aligned),
        .slip       (slip)
    );

    // -------------------------------------------------------------------------
    // Fault window
    // -------------------------------------------------------------------------

    // The training clears the window while it waits and judges a tap by
    // window_faulty, which stays set after the first fault. A trained link
    // is lost once LOSS_ERRORS faults fall between two window ticks, which
    // come every LOSS_CHARS character times, and window_lost then stays set
    // until the window is cleared. Both flags only rise while the window is
    // open, so they cross as plain synchronized bits.
    localparam int ERROR_WIDTH = $clog2(LOSS_ERRORS + 1);

    logic                   fault;
    logic                   window_clear;
    logic                   window_faulty;
    logic                   window_lost;
    logic [ERROR_WIDTH-1:0] window_faults;
    logic                   trained;

    assign fault = decoded_valid && decoded_error || slip;

    always_ff @(posedge clk_link) begin
        if (window_clear) begin
            window_faulty <= 1'b0;
            window_lost   <= 1'b0;
            window_faults <= '0;
        end else begin
            if (fault)
                window_faulty <= 1'b1;

            if (window_faults == ERROR_WIDTH'(LOSS_ERRORS))
                window_lost <= 1'b1;

            if (window_tick)
                window_faults <= ERROR_WIDTH'(fault);
            else if (fault && !window_lost)
                window_faults <= window_faults + 1'b1;
        end
    end

    sync_flag #(.WIDTH(3)) train_sync (
        .clk   (clk_core),
        .rst_n (train_rst_n),
        .d     ({aligned, window_faulty, window_lost}),
        .q     ({train_aligned, train_faulty, train_lost})
    );

    sync_flag #(.WIDTH(3), .RESET_VALUE(3'b110)) control_sync (
        .clk   (clk_link),
        .rst_n (rst_link_n),
        .d     ({train_unlock, train_window_clear, train_trained}),
        .q     ({unlock, window_clear, trained})
    );

    // A link reset or a lost alignment takes the link out of event building
    // until a comma has been found again at the kept tap.
    always_ff @(posedge clk_core) begin
        if (!train_rst_n)
            link_trained <= 1'b0;
        else
            link_trained <= train_trained && train_aligned && link_up;
    end

    // -------------------------------------------------------------------------
    // FIFO write rule
    // -------------------------------------------------------------------------

    // Only the first comma of a run is written. A character that finds the
    // FIFO full is dropped and counted, and an error marker goes in ahead of
    // the next character so that the decoder drops the fragment. The marker
    // is also written when training is lost. Characters arriving while a
    // flush holds the write side are dropped without a marker, because the
    // decoder knows of the flush.
    logic        in_comma_run;
    logic        marker_pending;
    logic        char_waiting;
    logic [8:0]  char_held;
    logic        trained_last;
    logic        wr_valid;
    logic        wr_ready;
    logic        wr_held;
    logic [8:0]  wr_data;
    logic        overflow;
    logic [11:0] unused_wr_level;
    logic [11:0] unused_rd_level;

    assign wr_valid = marker_pending || char_waiting;
    assign wr_data  = marker_pending ? {1'b1, 8'hFE} : char_held;
    assign overflow = !wr_ready && !wr_held && char_waiting && rst_link_n;

    always_ff @(posedge clk_link) begin
        if (!rst_link_n) begin
            in_comma_run   <= 1'b0;
            marker_pending <= 1'b1;
            char_waiting   <= 1'b0;
            trained_last   <= 1'b0;
        end else begin
            trained_last <= trained;

            if (wr_held) begin
                marker_pending <= 1'b0;
                char_waiting   <= 1'b0;
                in_comma_run   <= 1'b0;
            end else if (wr_ready) begin
                if (marker_pending)
                    marker_pending <= 1'b0;
                else
                    char_waiting   <= 1'b0;
            end else if (char_waiting) begin
                char_waiting   <= 1'b0;
                marker_pending <= 1'b1;
            end

            if (trained_last && !trained) begin
                marker_pending <= 1'b1;
                in_comma_run   <= 1'b0;
            end

            if (decoded_valid && trained && !wr_held) begin
                in_comma_run <= decoded_comma;
                if (!(decoded_comma && in_comma_run))
                    char_waiting <= 1'b1;
            end
        end
    end

    // Each link owns one decoder slot in four, so its characters arrive at
    // least four cycles apart and the held one is always written or dropped
    // before the next arrives.
    always_ff @(posedge clk_link) begin
        if (decoded_valid)
            char_held <= {decoded_k, decoded_data};
    end

    // -------------------------------------------------------------------------
    // Link FIFO
    // -------------------------------------------------------------------------

    async_fifo #(
        .WIDTH      (9),
        .DEPTH      (2048),
        .OUTPUT_REG (1'b1)
    ) fifo (
        .wr_clk        (clk_link),
        .wr_rst_n      (rst_link_n),
        .wr_valid      (wr_valid),
        .wr_ready      (wr_ready),
        .wr_data       (wr_data),
        .wr_held       (wr_held),
        .wr_level      (unused_wr_level),
        .rd_clk        (clk_core),
        .rd_rst_n      (rst_core_n),
        .rd_flush      (flush),
        .rd_flush_done (flush_done),
        .rd_valid      (char_valid),
        .rd_ready      (char_ready),
        .rd_data       ({char_k, char_data}),
        .rd_level      (unused_rd_level)
    );

    // -------------------------------------------------------------------------
    // Status
    // -------------------------------------------------------------------------

    // Both counts cross as short running counts, which step at most twice
    // per clk_core cycle, and are summed in clk_core. Code errors are the
    // faults seen while trained. The overflow count runs from configuration
    // and wraps, and neither reset touches it.
    logic [2:0]  faults;
    logic [1:0]  overflows;
    logic [2:0]  core_faults;
    logic [1:0]  core_overflows;
    logic [2:0]  faults_seen;
    logic [1:0]  overflows_seen;
    logic [2:0]  fault_step;
    logic [1:0]  overflow_step;
    logic [15:0] overflow_total;

    initial begin
        faults         = '0;
        overflows      = '0;
        overflow_total = '0;
    end

    always_ff @(posedge clk_link) begin
        if (fault)
            faults    <= faults + 1'b1;
        if (overflow)
            overflows <= overflows + 1'b1;
    end

    sync_count #(.WIDTH(3)) faults_sync (
        .src_clk   (clk_link),
        .src_rst_n (1'b1),
        .src_count (faults),
        .dst_clk   (clk_core),
        .dst_rst_n (rst_core_n),
        .dst_count (core_faults)
    );

    sync_count #(.WIDTH(2)) overflows_sync (
        .src_clk   (clk_link),
        .src_rst_n (1'b1),
        .src_count (overflows),
        .dst_clk   (clk_core),
        .dst_rst_n (1'b1),
        .dst_count (core_overflows)
    );

    assign fault_step    = core_faults - faults_seen;
    assign overflow_step = core_overflows - overflows_seen;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            faults_seen        <= core_faults;
            status_code_errors <= '0;
        end else begin
            faults_seen <= core_faults;
            if (train_trained)
                status_code_errors <= status_code_errors + 16'(fault_step);
        end
    end

    // The steps seen in reset are left out, because the synchronizer of a
    // count without reset holds no defined value at power-up.
    always_ff @(posedge clk_core) begin
        overflows_seen <= core_overflows;
        if (rst_core_n)
            overflow_total <= overflow_total + 16'(overflow_step);
    end

    assign status_overflows = overflow_total;

endmodule
