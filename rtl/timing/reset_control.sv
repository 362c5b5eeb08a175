// =============================================================================
// reset_control.sv    Reset per clock domain and software reset requests
// =============================================================================

module reset_control #(
    parameter int POWER_ON_CYCLES   = 1024,
    parameter int CTRL_PULSE_CYCLES = 32
) (
    input  logic       clk_osc,
    input  logic       pll_timing_locked,
    input  logic       pll_local_locked,
    input  logic       pll_fallback_locked,

    input  logic       clk_ctrl,
    input  logic       link_hold,
    input  logic [8:0] reset_request,
    output logic [8:0] domain_in_reset,

    input  logic       clk_bx,
    input  logic       clk_link,
    input  logic       clk_core,
    input  logic       clk_eth,
    input  logic [3:0] clk_rx,

    output logic       rst_bx_n,
    output logic       rst_link_n,
    output logic       rst_core_n,
    output logic       rst_eth_n,
    output logic       rst_ctrl_n,
    output logic       rst_power_n,
    output logic [3:0] rst_rx_n
);

    // Every reset is asserted asynchronously by its condition and released
    // by a reset_sync on its own clock. reset_request and domain_in_reset
    // share one bit order: 0 bx, 1 link, 2 core, 3 eth, 4 ctrl, 5 to 8 rx0
    // to rx3. A request bit holds its domain in reset while it is set, except
    // the ctrl bit, whose rising edge gives one reset of CTRL_PULSE_CYCLES
    // oscillator cycles, because that reset also clears the register that
    // holds the request.

    localparam int BX   = 0;
    localparam int LINK = 1;
    localparam int CORE = 2;
    localparam int ETH  = 3;
    localparam int CTRL = 4;
    localparam int RX   = 5;

    // =========================================================================
    // Power-on delay and ctrl reset pulse
    // =========================================================================

    localparam int POWER_WIDTH = $clog2(POWER_ON_CYCLES + 1);
    localparam int PULSE_WIDTH = $clog2(CTRL_PULSE_CYCLES + 1);

    logic [POWER_WIDTH-1:0] power_count;
    logic                   power_good;
    logic                   ctrl_request_seen;
    logic                   ctrl_request_last;
    logic [PULSE_WIDTH-1:0] ctrl_pulse;

    initial begin
        power_count       = '0;
        ctrl_request_last = 1'b0;
        ctrl_pulse        = '0;
    end

    assign power_good = power_count == POWER_WIDTH'(POWER_ON_CYCLES);

    always_ff @(posedge clk_osc)
        if (!power_good)
            power_count <= power_count + 1'b1;

    sync_flag ctrl_request_sync (
        .clk   (clk_osc),
        .rst_n (1'b1),
        .d     (reset_request[CTRL]),
        .q     (ctrl_request_seen)
    );

    always_ff @(posedge clk_osc) begin
        ctrl_request_last <= ctrl_request_seen;
        if (ctrl_request_seen && !ctrl_request_last)
            ctrl_pulse <= PULSE_WIDTH'(CTRL_PULSE_CYCLES);
        else if (ctrl_pulse != '0)
            ctrl_pulse <= ctrl_pulse - 1'b1;
    end

    // =========================================================================
    // Domain resets
    // =========================================================================

    logic [8:0] condition_n;

    assign condition_n[BX]   = power_good && pll_timing_locked && !reset_request[BX];
    assign condition_n[LINK] = power_good && pll_timing_locked && !link_hold
                               && !reset_request[LINK];
    assign condition_n[CORE] = power_good && pll_fallback_locked && !reset_request[CORE];
    assign condition_n[ETH]  = power_good && pll_local_locked && !reset_request[ETH];
    assign condition_n[CTRL] = power_good && pll_local_locked && ctrl_pulse == '0;

    for (genvar n = 0; n < 4; n++) begin : rx_condition
        assign condition_n[RX+n] = power_good && !reset_request[RX+n];
    end

    // rst_bx_n clears the command decoder, the relay line and the throttle
    // output. It keeps the free-running crossing counter, the reset count,
    // the epoch base and the event counters, so the Gray-coded count never
    // jumps and calibration IDs stay consistent across a timing loss.
    reset_sync bx_reset (
        .clk    (clk_bx),
        .arst_n (condition_n[BX]),
        .rst_n  (rst_bx_n)
    );

    // rst_link_n clears the link receivers, their alignment and training,
    // and the write side of every link FIFO. The supervisor also holds it
    // during a timing loss, and every link retrains after its release.
    reset_sync link_reset (
        .clk    (clk_link),
        .arst_n (condition_n[LINK]),
        .rst_n  (rst_link_n)
    );

    // rst_core_n clears the link FIFO read sides and everything from the
    // decoders to the store pointers, and the clk_core time, which then
    // waits for the next event-ID reset. A timing loss does not assert it,
    // because the aligner closes the open events on the local clock.
    reset_sync core_reset (
        .clk    (clk_core),
        .arst_n (condition_n[CORE]),
        .rst_n  (rst_core_n)
    );

    // rst_eth_n clears the transmit paths and the UDP and register packet
    // logic. The MAC and IP address registers are kept, as they are held in
    // clk_ctrl.
    reset_sync eth_reset (
        .clk    (clk_eth),
        .arst_n (condition_n[ETH]),
        .rst_n  (rst_eth_n)
    );

    // rst_ctrl_n clears the register bus, every register to its default and
    // the MDIO, I2C and flash controllers. The supervisor and the clk_core
    // switch sequencer are kept.
    reset_sync ctrl_reset (
        .clk    (clk_ctrl),
        .arst_n (condition_n[CTRL]),
        .rst_n  (rst_ctrl_n)
    );

    // rst_power_n resets the supervisor and holds phy_reset_n low. It follows
    // power-up and the PLL_L lock but no software request, because a
    // supervisor restarted in its loss state would hold the links and close
    // the open events incomplete, and a PHY reset would drop the Ethernet
    // links.
    reset_sync power_reset (
        .clk    (clk_ctrl),
        .arst_n (power_good && pll_local_locked),
        .rst_n  (rst_power_n)
    );

    // rst_rx_n[n] clears the receive front end of port n. The PHY clock may
    // stop while its link is down, and the reset is then released only once
    // the clock runs again.
    for (genvar n = 0; n < 4; n++) begin : rx_reset
        reset_sync sync (
            .clk    (clk_rx[n]),
            .arst_n (condition_n[RX+n]),
            .rst_n  (rst_rx_n[n])
        );
    end

    // =========================================================================
    // Reset state report
    // =========================================================================

    logic [8:0] released;

    sync_flag #(.WIDTH(9)) report_sync (
        .clk   (clk_ctrl),
        .rst_n (1'b1),
        .d     ({rst_rx_n, rst_ctrl_n, rst_eth_n, rst_core_n, rst_link_n, rst_bx_n}),
        .q     (released)
    );

    assign domain_in_reset = ~released;

endmodule
