// =============================================================================
// pll_timing.sv    PLL_T, clocks locked to the timing clock
// =============================================================================

module pll_timing (
    input  logic clk_in,
    output logic clk_link,
    output logic clk_core,
    output logic clk_bx,
    output logic locked
);

`ifdef SIMULATION
`ifdef BENCH_CLOCKS

    // -------------------------------------------------------------------------
    // Bench-driven model
    // -------------------------------------------------------------------------

    // Every output is a variable written by the testbench, so a harness
    // without timing drives each edge itself, and it decides how the outputs
    // behave when clk_in stops.
    logic link_clock /* verilator public_flat_rw */;
    logic core_clock /* verilator public_flat_rw */;
    logic bx_clock   /* verilator public_flat_rw */;
    logic lock       /* verilator public_flat_rw */;

    initial begin
        link_clock = 1'b0;
        core_clock = 1'b0;
        bx_clock   = 1'b0;
        lock       = 1'b0;
    end

    assign clk_link = link_clock;
    assign clk_core = core_clock;
    assign clk_bx   = bx_clock;
    assign locked   = lock;

    logic unused;
    assign unused = clk_in;

`else

    // -------------------------------------------------------------------------
    // Timed model
    // -------------------------------------------------------------------------

    // Eight steps per input period
    int step;

    pll_model #(
        .NOMINAL      (25ns),
        .LOCK_PERIODS (400),
        .INPUTS       (1),
        .STEPS        (8)
    ) model (
        .clk_in (clk_in),
        .step   (step),
        .locked (locked)
    );

    assign clk_link = step >= 0 && step % 2 == 0;
    assign clk_core = step >= 0 && step % 4 < 2;
    assign clk_bx   = step >= 0 && step < 4;

`endif
`else

    // -------------------------------------------------------------------------
    // ECP5 PLL
    // -------------------------------------------------------------------------

    logic unused_clkos3;
    logic unused_intlock;
    logic unused_refclk;
    logic unused_clkintfb;

    // 40 MHz in, CLKOP 160 MHz fed back, VCO 640 MHz. CPHASE = DIV - 1 is
    // zero phase. The loop filter attributes are those that ecppll writes.
    (* FREQUENCY_PIN_CLKI   = "40"  *)
    (* FREQUENCY_PIN_CLKOP  = "160" *)
    (* FREQUENCY_PIN_CLKOS  = "80"  *)
    (* FREQUENCY_PIN_CLKOS2 = "40"  *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV         (1),
        .CLKFB_DIV        (4),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (4),
        .CLKOP_CPHASE     (3),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (8),
        .CLKOS_CPHASE     (7),
        .CLKOS_FPHASE     (0),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (16),
        .CLKOS2_CPHASE    (15),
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
        .CLKFB        (clk_link),
        .CLKOP        (clk_link),
        .CLKOS        (clk_core),
        .CLKOS2       (clk_bx),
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
