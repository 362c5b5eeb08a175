// =============================================================================
// tb_clock_models.sv    PLL and link input cell simulation models
// =============================================================================

`timescale 1ps / 1ps

module tb_clock_models;

    int failures = 0;
    int checks   = 0;

    task automatic check(input logic condition, input string text);
        checks++;
        if (!condition) begin
            failures++;
            $display("clock_models: FAIL %s", text);
        end
    endtask

    // =========================================================================
    // Devices
    // =========================================================================

    logic ttc_clk = 1'b0;
    logic clk_osc = 1'b0;
    logic clk_link, clk_core, clk_bx, timing_locked;
    logic clk_eth, clk_eth_90, clk_ctrl, local_locked;
    logic clk_local_core, fallback_locked;

    pll_timing pll_t (
        .clk_in   (ttc_clk),
        .clk_link (clk_link),
        .clk_core (clk_core),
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
        .clk_core (clk_local_core),
        .locked   (fallback_locked)
    );

    logic       cell_clk        = 1'b0;
    logic       pad             = 1'b0;
    logic       delay_load_n    = 1'b0;
    logic       delay_move      = 1'b0;
    logic       delay_direction = 1'b0;
    logic       delay_limit;
    logic [1:0] data;

    link_input_cell input_cell (
        .clk             (cell_clk),
        .pad             (pad),
        .delay_load_n    (delay_load_n),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .delay_limit     (delay_limit),
        .data            (data)
    );

    // =========================================================================
    // Reference inputs
    // =========================================================================

    // The timing clock runs at ttc_half, stops when ttc_stop is set and
    // restarts with its next half period once it is cleared.
    realtime ttc_half = 12.5ns;
    logic    ttc_stop = 1'b0;

    initial forever begin
        #(ttc_half);
        if (ttc_stop)
            wait (!ttc_stop);
        ttc_clk = !ttc_clk;
    end

    logic osc_stop = 1'b0;

    initial forever begin
        #20ns;
        if (!osc_stop)
            clk_osc = !clk_osc;
    end

    // =========================================================================
    // Edge records
    // =========================================================================

    realtime ttc_rise, link_rise, core_rise, bx_rise, eth_rise, eth_90_rise, ctrl_rise, local_core_rise;
    realtime link_period, core_period, bx_period, eth_period, ctrl_period, local_core_period;
    realtime timing_lock_rise, timing_lock_fall, local_lock_rise, fallback_lock_rise;
    realtime last_output_edge;

    always @(posedge ttc_clk) ttc_rise = $realtime;

    always @(posedge clk_link) begin
        link_period = $realtime - link_rise;
        link_rise   = $realtime;
    end

    always @(posedge clk_core) begin
        core_period = $realtime - core_rise;
        core_rise   = $realtime;
    end

    always @(posedge clk_bx) begin
        bx_period = $realtime - bx_rise;
        bx_rise   = $realtime;
    end

    always @(clk_link or clk_core or clk_bx) last_output_edge = $realtime;

    always @(posedge clk_eth) begin
        eth_period = $realtime - eth_rise;
        eth_rise   = $realtime;
    end

    always @(posedge clk_eth_90) eth_90_rise = $realtime;

    always @(posedge clk_ctrl) begin
        ctrl_period = $realtime - ctrl_rise;
        ctrl_rise   = $realtime;
    end

    always @(posedge clk_local_core) begin
        local_core_period = $realtime - local_core_rise;
        local_core_rise   = $realtime;
    end

    always @(posedge timing_locked) timing_lock_rise = $realtime;
    always @(negedge timing_locked) timing_lock_fall = $realtime;
    always @(posedge local_locked) local_lock_rise = $realtime;
    always @(posedge fallback_locked) fallback_lock_rise = $realtime;

    // =========================================================================
    // PLL sequence
    // =========================================================================

    initial begin : plls
        realtime stop_edge;
        realtime resume;

        // lock after 400 good periods of the timing clock, 250 of the oscillator
        #20us;
        check(timing_locked && timing_lock_rise == 12.5ns + 400 * 25ns,
              $sformatf("PLL_T lock at %.3f us, expected 10.0125 us", timing_lock_rise / 1us));
        check(local_locked && local_lock_rise == 20ns + 250 * 40ns,
              $sformatf("PLL_L lock at %.3f us, expected 10.020 us", local_lock_rise / 1us));
        check(fallback_locked && fallback_lock_rise == 20ns + 250 * 40ns,
              $sformatf("PLL_F lock at %.3f us, expected 10.020 us", fallback_lock_rise / 1us));

        // frequencies and phases of the clock plan
        @(posedge ttc_clk);
        #1ns;
        check(link_period == 6.25ns && core_period == 12.5ns && bx_period == 25ns,
              $sformatf("PLL_T periods %.0f, %.0f, %.0f ps", link_period, core_period, bx_period));
        check(link_rise == ttc_rise && core_rise == ttc_rise && bx_rise == ttc_rise,
              "PLL_T outputs do not rise with the timing clock");
        @(posedge clk_osc);
        #7ns;
        check(eth_period == 8ns && ctrl_period == 16ns && local_core_period == 12.5ns,
              $sformatf("PLL_L and PLL_F periods %.0f, %.0f, %.0f ps", eth_period, ctrl_period,
                        local_core_period));
        check(eth_90_rise - eth_rise == 2ns,
              $sformatf("clk_eth_90 %.0f ps after clk_eth, expected 2000 ps", eth_90_rise - eth_rise));

        // timing clock stopped high: outputs stop within a period, lock
        // falls 1.5 periods after the last edge
        @(posedge ttc_clk);
        stop_edge = $realtime;
        ttc_stop  = 1'b1;
        #1us;
        check(last_output_edge < stop_edge + 25ns,
              $sformatf("PLL_T output edge %.0f ps after the last input edge", last_output_edge - stop_edge));
        check(!timing_locked && timing_lock_fall == stop_edge + 37.5ns,
              $sformatf("PLL_T lock fell %.0f ps after the last input edge, expected 37500",
                        timing_lock_fall - stop_edge));

        // timing clock back at 25 ns, first edge 12.5 ns after the restart
        resume   = $realtime;
        ttc_stop = 1'b0;
        #12us;
        check(timing_locked && timing_lock_rise == resume + 12.5ns + 400 * 25ns,
              $sformatf("PLL_T relock %.4f us after the restart, expected 10.0125 us",
                        (timing_lock_rise - resume) / 1us));

        // timing clock slowed to 50 ns after one period of 37.5 ns
        @(posedge ttc_clk);
        stop_edge = $realtime;
        #1ns;
        ttc_half = 25ns;
        #2us;
        check(!timing_locked && timing_lock_fall == stop_edge + 37.5ns,
              $sformatf("PLL_T lock fell %.0f ps after the slowing edge, expected 37500",
                        timing_lock_fall - stop_edge));
        check(link_period == 12.5ns && bx_period == 50ns,
              $sformatf("PLL_T periods %.0f and %.0f ps on a 50 ns reference", link_period, bx_period));

        // oscillator stopped low: local outputs stop, both locks fall
        ttc_half = 12.5ns;
        @(negedge clk_osc);
        osc_stop = 1'b1;
        #1us;
        check(!local_locked && !fallback_locked, "PLL_L or PLL_F still locked on a stopped oscillator");
        check($realtime - eth_rise > 900ns && $realtime - local_core_rise > 900ns,
              "PLL_L or PLL_F outputs still running on a stopped oscillator");
    end

    // =========================================================================
    // Link input cell
    // =========================================================================

    // The pad carries a pseudo-random bit every 3,125 ps, changing 1,000 ps
    // after each clock edge. At tap t the cell must sample the bit present
    // t * 25 ps before the edge. At tap 85 the delayed change meets the edge
    // exactly, and that tap is not compared.
    localparam realtime BIT    = 3125ps;
    localparam realtime OFFSET = 1000ps;

    logic [31:0] pattern = 32'h1;
    logic [1:0]  expected [0:1];
    int          tap = 0;
    int          compared = 0;

    always #(BIT) cell_clk = !cell_clk;

    initial begin
        #(OFFSET);
        forever begin
            pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
            pad     = pattern[0];
            #(BIT);
        end
    end

    logic bit_history [0:63];
    int   bit_count = 0;

    function automatic logic bit_at(input realtime moment);
        int index;

        index = int'($floor((moment - OFFSET) / BIT));
        return index < 0 ? 1'b0 : bit_history[index % 64];
    endfunction

    always @(pattern) begin
        bit_history[bit_count % 64] = pattern[0];
        bit_count++;
    end

    initial begin : cell_sequence
        logic rise_bit;
        logic fall_bit;

        @(posedge cell_clk);
        delay_load_n = 1'b1;
        for (tap = 0; tap < 128; tap++) begin
            repeat (4) @(posedge cell_clk);
            for (int cycle = 0; cycle < 16; cycle++) begin
                @(posedge cell_clk);
                rise_bit = bit_at($realtime - tap * 25ps);
                @(negedge cell_clk);
                fall_bit = bit_at($realtime - tap * 25ps);
                @(posedge cell_clk);
                #1ps;
                if ((1000 + tap * 25) % 3125 != 0) begin
                    compared++;
                    check(data == {fall_bit, rise_bit},
                          $sformatf("cell at tap %0d gave %b, expected %b", tap, data, {fall_bit, rise_bit}));
                end
            end
            check(delay_limit == (tap == 127), $sformatf("delay_limit %b at tap %0d", delay_limit, tap));
            @(negedge cell_clk) delay_move = 1'b1;
            @(negedge cell_clk) delay_move = 1'b0;
        end
    end

    // =========================================================================
    // Verdict
    // =========================================================================

    initial begin
        #60us;
        check(compared == 127 * 16, $sformatf("%0d cell samples compared, expected 2032", compared));
        if (failures == 0)
            $display("clock_models: PASS, %0d checks", checks);
        else begin
            $display("clock_models: %0d of %0d checks failed", failures, checks);
            $fatal(1);
        end
        $finish;
    end

endmodule
