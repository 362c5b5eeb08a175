// =============================================================================
// pll_fallback.sv    PLL_F, local 80 MHz core clock
// =============================================================================

module pll_fallback (
    input  logic clk_in,
    output logic clk_core,
    output logic locked
);

`ifdef SIMULATION
`ifdef BENCH_CLOCKS

    // -------------------------------------------------------------------------
    // Bench-driven model
    // -------------------------------------------------------------------------

    // Outputs are variables written by the testbench, as in pll_timing
    logic core_clock /* verilator public_flat_rw */;
    logic lock       /* verilator public_flat_rw */;

    initial begin
        core_clock = 1'b0;
        lock       = 1'b0;
    end

    assign clk_core = core_clock;
    assign locked   = lock;

    logic unused;
    assign unused = clk_in;

`else

    // -------------------------------------------------------------------------
    // Timed model
    // -------------------------------------------------------------------------

    // The output toggles 32 times in five input periods (6.25 ns steps), so
    // each rising edge of clk_in launches the steps that fall in its own
    // period, at their place in the five-period cycle, from the last
    // measured period. Lock follows the rule of pll_timing with 250 periods,
    // about 10 us.
    localparam realtime NOMINAL        = 40ns;
    localparam realtime LOCK_TOLERANCE = 250ps;
    localparam int      LOCK_PERIODS   = 250;
    localparam int      INPUTS         = 5;
    localparam int      STEPS          = 32;

    logic        core_clock;
    logic        lock;
    realtime     edge_last;
    realtime     period;
    int unsigned good;
    int unsigned launches;

    assign clk_core = core_clock;
    assign locked   = lock;

    // The delays are computed at run time, so Verilator cannot rule out #0
    /* verilator lint_off ZERODLY */
    task automatic launch(input int unsigned number, input realtime start, input realtime length);
        int input_index;
        int first;
        int last;

        input_index = int'(number % INPUTS);
        first       = (STEPS * input_index + INPUTS - 1) / INPUTS;
        last        = (STEPS * (input_index + 1) + INPUTS - 1) / INPUTS;
        for (int step = first; step < last; step++) begin
            if (start + (step * INPUTS - STEPS * input_index) * length / STEPS > $realtime)
                #(start + (step * INPUTS - STEPS * input_index) * length / STEPS - $realtime);
            if (number != launches)
                return;
            core_clock = step % 2 == 0;
        end

        #(start + 1.5 * length - $realtime);
        if (number == launches) begin
            lock = 1'b0;
            good = 0;
        end
    endtask
    /* verilator lint_on ZERODLY */

    // Input period and lock
    initial begin
        core_clock = 1'b0;
        lock       = 1'b0;
        edge_last  = -1.0;
        period     = NOMINAL;
        good       = 0;
        launches   = 0;

        forever begin
            @(posedge clk_in);
            if (edge_last >= 0.0) begin
                period = $realtime - edge_last;
                if (period >= NOMINAL - LOCK_TOLERANCE && period <= NOMINAL + LOCK_TOLERANCE) begin
                    if (good < LOCK_PERIODS)
                        good = good + 1;
                end else begin
                    good = 0;
                    lock = 1'b0;
                end
                if (period < 0.8 * NOMINAL)
                    period = 0.8 * NOMINAL;
                if (period > 2.4 * NOMINAL)
                    period = 2.4 * NOMINAL;
            end
            edge_last = $realtime;
            if (good >= LOCK_PERIODS)
                lock = 1'b1;

            launches = launches + 1;
            fork
                launch(launches, edge_last, period);
            join_none
        end
    end

`endif
`else

    // -------------------------------------------------------------------------
    // ECP5 PLL
    // -------------------------------------------------------------------------

    logic unused_clkos;
    logic unused_clkos2;
    logic unused_clkos3;
    logic unused_intlock;
    logic unused_refclk;
    logic unused_clkintfb;

    // 25 MHz / 5 = 5 MHz at the phase detector, x 16 = 80 MHz on CLKOP,
    // VCO 640 MHz
    (* FREQUENCY_PIN_CLKI  = "25" *)
    (* FREQUENCY_PIN_CLKOP = "80" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV         (5),
        .CLKFB_DIV        (16),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (8),
        .CLKOP_CPHASE     (7),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("DISABLED"),
        .CLKOS2_ENABLE    ("DISABLED"),
        .CLKOS3_ENABLE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED")
    ) pll (
        .CLKI         (clk_in),
        .CLKFB        (clk_core),
        .CLKOP        (clk_core),
        .CLKOS        (unused_clkos),
        .CLKOS2       (unused_clkos2),
        .CLKOS3       (unused_clkos3),
        .LOCK         (locked),
        .INTLOCK      (unused_intlock),
        .REFCLK       (unused_refclk),
        .CLKINTFB     (unused_clkintfb),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0)
    );

`endif

endmodule
