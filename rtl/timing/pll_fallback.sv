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

    // Sixteen periods of clk_core take five input periods, so the model
    // counts 32 half periods over five inputs. Lock needs 250 periods, about
    // 10 us.
    int step;

    pll_model #(
        .NOMINAL      (40ns),
        .LOCK_PERIODS (250),
        .INPUTS       (5),
        .STEPS        (32)
    ) model (
        .clk_in (clk_in),
        .step   (step),
        .locked (locked)
    );

    assign clk_core = step >= 0 && step % 2 == 0;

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
