// =============================================================================
// tb_register_limits.sv    Core page writes beyond a register's range
// =============================================================================

`timescale 1ns / 1ps

module tb_register_limits;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string text);
        if (condition)
            passed++;
        else begin
            failed++;
            $display("FAIL %s", text);
        end
    endtask

    // -------------------------------------------------------------------------
    // Clock, resets and slave
    // -------------------------------------------------------------------------

    logic clk_core   = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_ctrl_n = 1'b0;

    always #6.25 clk_core = !clk_core;

    logic        bus_request = 1'b0;
    logic [42:0] bus_word    = '0;
    logic        bus_answer;
    logic        bus_refused;
    logic [32:0] bus_response;

    reg_core registers (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .rst_ctrl_n        (rst_ctrl_n),
        .bus_request       (bus_request),
        .bus_word          (bus_word),
        .bus_answer        (bus_answer),
        .bus_refused       (bus_refused),
        .bus_response      (bus_response),
        .link_enable       (),
        .link_retrain      (),
        .link_usable       (),
        .link_trained      ('0),
        .link_tap          ('0),
        .link_idle         ('0),
        .link_latency      ('0),
        .link_code_errors  ('0),
        .link_overflows    ('0),
        .drop_valid        ('0),
        .drop_cause        ('0),
        .latency_max       (),
        .margin            (),
        .window            (),
        .count_events      ('0),
        .count_incomplete  ('0),
        .count_late        ('0),
        .count_out_of_step ('0),
        .host_enable       (),
        .mep_small         (),
        .age_limit         (),
        .starve_time       (),
        .hub_number        (),
        .throttle          (1'b0),
        .host_starved      ('0),
        .bank_free         ('0),
        .count_epoch_old   ('0),
        .count_far_ahead   ('0),
        .count_starved     ('0),
        .count_long        ('0),
        .count_truncated   ('0),
        .inject_arm        (),
        .inject_flip       (),
        .count_single      ('0),
        .count_double      ('0)
    );

    // -------------------------------------------------------------------------
    // Bus accesses
    // -------------------------------------------------------------------------

    // Four-phase request of the register bus, word = write, address bits
    // 11:2 within the page, data
    task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit refused, output bit missing);
        bus_word    = {write, address[11:2], data};
        bus_request = 1'b1;
        while (!bus_answer)
            @(posedge clk_core);
        read_data   = bus_response[31:0];
        missing     = bus_response[32];
        refused     = bus_refused;
        bus_request = 1'b0;
        while (bus_answer)
            @(posedge clk_core);
        @(posedge clk_core);
    endtask

    task automatic write_read(input string name, input logic [15:0] address,
                              input logic [31:0] value, input logic [31:0] expected);
        logic [31:0] read_data;
        bit          refused;
        bit          missing;

        access(1'b1, address, value, read_data, refused, missing);
        check(!refused && !missing,
              $sformatf("%s: write of %0d (0x%08x) to 0x%04x not done", name, value, value, address));
        access(1'b0, address, '0, read_data, refused, missing);
        check(!refused && !missing, $sformatf("%s: read of 0x%04x not done", name, address));
        check(read_data == expected,
              $sformatf("%s: wrote %0d (0x%08x), read %0d (0x%08x), expected %0d (0x%08x)",
                        name, value, value, read_data, read_data, expected, expected));
    endtask

    task automatic read_reset(input string name, input logic [15:0] address,
                              input logic [31:0] expected);
        logic [31:0] read_data;
        bit          refused;
        bit          missing;

        access(1'b0, address, '0, read_data, refused, missing);
        check(!refused && !missing && read_data == expected,
              $sformatf("%s: reset value %0d, expected %0d", name, read_data, expected));
    endtask

    // -------------------------------------------------------------------------
    // Registers of the core page with a limit or a narrow field
    // -------------------------------------------------------------------------

    localparam logic [15:0] LINK_CONTROL = 16'h1000;
    localparam logic [15:0] DROPS        = 16'h1044;
    localparam logic [15:0] WINDOW       = 16'h1810;
    localparam logic [15:0] HOST_ENABLE  = 16'h1840;
    localparam logic [15:0] MEP_SIZE     = 16'h1844;
    localparam logic [15:0] HUB_NUMBER   = 16'h1850;
    localparam logic [15:0] STORE_INJECT = 16'h18C0;

    initial begin
        repeat (10) @(posedge clk_core);
        rst_ctrl_n = 1'b1;
        rst_core_n = 1'b1;
        repeat (10) @(posedge clk_core);

        read_reset("WINDOW", WINDOW, 4096);
        read_reset("HOST_ENABLE", HOST_ENABLE, 32'hF);
        read_reset("LINK_CONTROL", LINK_CONTROL, 1);

        // WINDOW stores at most 60,000
        write_read("WINDOW", WINDOW, 70000, 60000);
        write_read("WINDOW", WINDOW, 60000, 60000);
        write_read("WINDOW", WINDOW, 60001, 60000);
        write_read("WINDOW", WINDOW, 59999, 59999);
        write_read("WINDOW", WINDOW, 32'h0001_0005, 60000);
        write_read("WINDOW", WINDOW, 32'h8000_0000, 60000);
        write_read("WINDOW", WINDOW, 32'hFFFF_FFFF, 60000);
        write_read("WINDOW", WINDOW, 100, 100);

        // Unused bits are ignored on write and read as zero
        write_read("HOST_ENABLE", HOST_ENABLE, 32'hFFFF_FFF5, 32'h5);
        write_read("HOST_ENABLE", HOST_ENABLE, 32'h0001_0000, 32'h0);
        write_read("MEP_SIZE", MEP_SIZE, 32'hFFFF_FFFE, 32'h0);
        write_read("MEP_SIZE", MEP_SIZE, 32'h0001_0001, 32'h1);
        write_read("HUB_NUMBER", HUB_NUMBER, 32'h1234_56AB, 32'hAB);
        write_read("HUB_NUMBER", HUB_NUMBER, 32'h0001_0000, 32'h0);
        write_read("LINK_CONTROL", LINK_CONTROL, 32'hFFFF_FFFC, 32'h0);
        write_read("LINK_CONTROL", LINK_CONTROL, 32'h0001_0001, 32'h1);
        write_read("STORE_INJECT", STORE_INJECT, 32'h0001_02A5, 32'hA5);

        // Slave counters are 16 bits wide
        write_read("DROPS", DROPS, 32'h0003_1234, 32'h1234);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(2ms);
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
