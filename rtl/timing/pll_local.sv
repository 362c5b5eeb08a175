// =============================================================================
// pll_local.sv    PLL_L, Ethernet and control clocks from the oscillator
// =============================================================================

module pll_local (
    input  logic clk_in,
    output logic clk_eth,
    output logic clk_eth_90,
    output logic clk_ctrl,
    output logic locked
);

`ifdef SIMULATION
`ifdef BENCH_CLOCKS

    // -------------------------------------------------------------------------
    // Bench-driven model
    // -------------------------------------------------------------------------

    // Outputs are variables written by the testbench, as in pll_timing
    logic eth_clock    /* verilator public_flat_rw */;
    logic eth_90_clock /* verilator public_flat_rw */;
    logic ctrl_clock   /* verilator public_flat_rw */;
    logic lock         /* verilator public_flat_rw */;

    initial begin
        eth_clock    = 1'b0;
        eth_90_clock = 1'b0;
        ctrl_clock   = 1'b0;
        lock         = 1'b0;
    end

    assign clk_eth    = eth_clock;
    assign clk_eth_90 = eth_90_clock;
    assign clk_ctrl   = ctrl_clock;
    assign locked     = lock;

    logic unused;
    assign unused = clk_in;

`else

    // -------------------------------------------------------------------------
    // Timed model
    // -------------------------------------------------------------------------

    // The VCO runs at 20 steps of 2 ns per input period. clk_ctrl takes eight
    // steps, so its phase to the input repeats every second period, and the
    // model counts 40 steps over two periods. Lock needs 250 periods, about
    // 10 us.
    int step;

    pll_model #(
        .NOMINAL      (40ns),
        .LOCK_PERIODS (250),
        .INPUTS       (2),
        .STEPS        (40)
    ) model (
        .clk_in (clk_in),
        .step   (step),
        .locked (locked)
    );

    assign clk_eth    = step >= 0 && step % 4 < 2;
    assign clk_eth_90 = step >= 0 && (step % 4 == 1 || step % 4 == 2);
    assign clk_ctrl   = step >= 0 && step % 8 < 4;

`endif
`else

    // -------------------------------------------------------------------------
    // ECP5 PLL
    // -------------------------------------------------------------------------

    logic unused_clkos3;
    logic unused_intlock;
    logic unused_refclk;
    logic unused_clkintfb;

    // 25 MHz in, CLKOP 125 MHz fed back, VCO 500 MHz. CLKOS starts one VCO
    // cycle (2 ns) after CLKOP, which is 90 degrees at 125 MHz.
    (* FREQUENCY_PIN_CLKI   = "25"   *)
    (* FREQUENCY_PIN_CLKOP  = "125"  *)
    (* FREQUENCY_PIN_CLKOS  = "125"  *)
    (* FREQUENCY_PIN_CLKOS2 = "62.5" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV         (1),
        .CLKFB_DIV        (5),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (4),
        .CLKOP_CPHASE     (3),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (4),
        .CLKOS_CPHASE     (4),
        .CLKOS_FPHASE     (0),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (8),
        .CLKOS2_CPHASE    (7),
        .CLKOS2_FPHASE    (0),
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
        .CLKFB        (clk_eth),
        .CLKOP        (clk_eth),
        .CLKOS        (clk_eth_90),
        .CLKOS2       (clk_ctrl),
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
