// =============================================================================
// pll_model.sv    Timed PLL simulation model, lock and output steps
// =============================================================================

`ifdef SIMULATION
`ifndef BENCH_CLOCKS

module pll_model #(
    parameter realtime NOMINAL      = 25ns,
    parameter int      LOCK_PERIODS = 400,
    parameter int      INPUTS       = 1,
    parameter int      STEPS        = 8
) (
    input  logic clk_in,
    output int   step,
    output logic locked
);

    // One output cycle has STEPS steps over INPUTS input periods. Each
    // rising edge of clk_in launches the steps that fall in its own period,
    // spaced from the last measured period, so the outputs slow with the
    // reference and stop one period after it stops. step is -1 before the
    // first launch. Lock needs LOCK_PERIODS periods within LOCK_TOLERANCE of
    // NOMINAL and falls at the first period outside that band or when an
    // edge is 1.5 periods late.
    localparam realtime LOCK_TOLERANCE = 250ps;

    realtime     edge_last;
    realtime     period;
    int unsigned good;
    int unsigned launches;

    // The delays are computed at run time, so Verilator cannot rule out #0
    /* verilator lint_off ZERODLY */
    task automatic launch(input int unsigned number, input realtime start, input realtime length);
        int input_index;
        int first;
        int last;

        input_index = int'(number % INPUTS);
        first       = (STEPS * input_index + INPUTS - 1) / INPUTS;
        last        = (STEPS * (input_index + 1) + INPUTS - 1) / INPUTS;
        for (int next = first; next < last; next++) begin
            if (start + (next * INPUTS - STEPS * input_index) * length / STEPS > $realtime)
                #(start + (next * INPUTS - STEPS * input_index) * length / STEPS - $realtime);
            if (number != launches)
                return;
            step = next;
        end

        #(start + 1.5 * length - $realtime);
        if (number == launches) begin
            locked = 1'b0;
            good   = 0;
        end
    endtask
    /* verilator lint_on ZERODLY */

    // Input period and lock
    initial begin
        step      = -1;
        locked    = 1'b0;
        edge_last = -1.0;
        period    = NOMINAL;
        good      = 0;
        launches  = 0;

        forever begin
            @(posedge clk_in);
            if (edge_last >= 0.0) begin
                period = $realtime - edge_last;
                if (period >= NOMINAL - LOCK_TOLERANCE && period <= NOMINAL + LOCK_TOLERANCE) begin
                    if (good < LOCK_PERIODS)
                        good = good + 1;
                end else begin
                    good   = 0;
                    locked = 1'b0;
                end
                if (period < 0.8 * NOMINAL)
                    period = 0.8 * NOMINAL;
                if (period > 2.4 * NOMINAL)
                    period = 2.4 * NOMINAL;
            end
            edge_last = $realtime;
            if (good >= LOCK_PERIODS)
                locked = 1'b1;

            launches = launches + 1;
            fork
                launch(launches, edge_last, period);
            join_none
        end
    end

endmodule

`endif
`endif
