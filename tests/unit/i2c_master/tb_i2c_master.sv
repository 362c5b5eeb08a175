// =============================================================================
// tb_i2c_master.sv    I2C master against a power monitor slave model
// =============================================================================

`timescale 1ns / 1ps

module tb_i2c_master;

    // Standard-mode limits of the I2C-bus specification, in ns
    localparam realtime SU_STA  = 4700.0;
    localparam realtime HD_STA  = 4000.0;
    localparam realtime SU_STO  = 4000.0;
    localparam realtime HIGH    = 4000.0;
    localparam realtime LOW     = 4700.0;

    localparam logic [6:0] SLAVE_ADDRESS = 7'h40;
    localparam logic [7:0] SLAVE_BYTE    = 8'hBE;
    localparam realtime    STRETCH       = 20000.0;

    // The slave takes a START or STOP only once SCL has been high for its
    // input filter time, the spike suppression limit of the specification.
    localparam realtime    SLAVE_FILTER  = 50.0;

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
    // Clock, reset and master
    // -------------------------------------------------------------------------

    logic clk_ctrl = 1'b0;
    logic rst_ctrl_n = 1'b0;

    always #8 clk_ctrl = !clk_ctrl;

    logic        command_valid = 1'b0;
    logic [7:0]  command_byte  = '0;
    logic        command_start = 1'b0;
    logic        command_stop  = 1'b0;
    logic        command_read  = 1'b0;
    logic        command_nack  = 1'b0;
    logic        busy;
    logic        no_ack;
    logic        bus_error;
    logic [7:0]  read_byte;
    logic        scl_drive;
    logic        sda_drive;

    logic        slave_scl_hold = 1'b0;
    logic        slave_sda_low  = 1'b0;
    wire         scl = !(scl_drive || slave_scl_hold);
    wire         sda = !(sda_drive || slave_sda_low);

    i2c_master master (
        .clk_ctrl      (clk_ctrl),
        .rst_ctrl_n    (rst_ctrl_n),
        .command_valid (command_valid),
        .command_byte  (command_byte),
        .command_start (command_start),
        .command_stop  (command_stop),
        .command_read  (command_read),
        .command_nack  (command_nack),
        .divider       (16'd156),
        .busy          (busy),
        .no_ack        (no_ack),
        .bus_error     (bus_error),
        .read_byte     (read_byte),
        .scl_in        (scl),
        .sda_in        (sda),
        .scl_drive     (scl_drive),
        .sda_drive     (sda_drive)
    );

    // -------------------------------------------------------------------------
    // Slave model
    // -------------------------------------------------------------------------

    bit        stretching;
    bit        addressed;
    bit        transmitting;
    bit        acknowledging;
    bit        master_acknowledge;
    int        bit_count;
    logic [7:0] shift;
    logic [7:0] received [$];
    int        starts_seen;
    int        stops_seen;
    realtime   slave_scl_rise;

    always @(posedge scl)
        slave_scl_rise = $realtime;

    always @(negedge sda) begin
        if (scl && $realtime - slave_scl_rise >= SLAVE_FILTER) begin
            starts_seen++;
            bit_count     = 0;
            addressed     = 1'b0;
            transmitting  = 1'b0;
            acknowledging = 1'b0;
            slave_sda_low = 1'b0;
        end
    end

    always @(posedge sda) begin
        if (scl && $realtime - slave_scl_rise >= SLAVE_FILTER) begin
            stops_seen++;
            addressed     = 1'b0;
            transmitting  = 1'b0;
            acknowledging = 1'b0;
            slave_sda_low = 1'b0;
        end
    end

    always @(posedge scl) begin
        if (transmitting && bit_count == 8)
            master_acknowledge = !sda;
        else if (!transmitting && !acknowledging) begin
            shift = {shift[6:0], sda};
            bit_count++;
        end
    end

    // The slave acknowledges its address and every byte written to it, and
    // after each acknowledge it may hold SCL low for STRETCH.
    always @(negedge scl) begin
        if (acknowledging) begin
            acknowledging = 1'b0;
            slave_sda_low = 1'b0;
            bit_count     = 0;
            if (transmitting)
                slave_sda_low = !SLAVE_BYTE[7];
            if (stretching) begin
                slave_scl_hold = 1'b1;
                #(STRETCH);
                slave_scl_hold = 1'b0;
            end
        end else if (transmitting) begin
            if (bit_count == 8) begin
                transmitting  = 1'b0;
                slave_sda_low = 1'b0;
            end else begin
                bit_count++;
                slave_sda_low = bit_count < 8 && !SLAVE_BYTE[7 - bit_count];
            end
        end else if (bit_count == 8) begin
            if (!addressed && shift[7:1] == SLAVE_ADDRESS) begin
                addressed     = 1'b1;
                transmitting  = shift[0];
                acknowledging = 1'b1;
                slave_sda_low = 1'b1;
            end else if (addressed) begin
                received.push_back(shift);
                acknowledging = 1'b1;
                slave_sda_low = 1'b1;
            end
            bit_count = 0;
        end
    end

    // -------------------------------------------------------------------------
    // Bus timing monitor
    // -------------------------------------------------------------------------

    realtime scl_rise;
    realtime scl_fall;
    realtime start_time;
    bit      start_open;
    bit      in_transfer;
    string   phase;

    always @(posedge scl) begin
        if (in_transfer)
            check($realtime - scl_fall >= LOW,
                  $sformatf("%s: SCL low for %0.0f ns, at least %0.0f", phase, $realtime - scl_fall, LOW));
        scl_rise = $realtime;
    end

    always @(negedge scl) begin
        if (start_open) begin
            check($realtime - start_time >= HD_STA,
                  $sformatf("%s: START hold %0.0f ns, at least %0.0f", phase,
                            $realtime - start_time, HD_STA));
            start_open = 1'b0;
        end else if (in_transfer) begin
            check($realtime - scl_rise >= HIGH,
                  $sformatf("%s: SCL high for %0.0f ns, at least %0.0f", phase, $realtime - scl_rise, HIGH));
        end
        scl_fall    = $realtime;
        in_transfer = 1'b1;
    end

    always @(negedge sda) begin
        if (scl) begin
            if (in_transfer)
                check($realtime - scl_rise >= SU_STA,
                      $sformatf("%s: repeated START set-up %0.0f ns, at least %0.0f", phase,
                                $realtime - scl_rise, SU_STA));
            start_time = $realtime;
            start_open = 1'b1;
        end
    end

    always @(posedge sda) begin
        if (scl && in_transfer) begin
            check($realtime - scl_rise >= SU_STO,
                  $sformatf("%s: STOP set-up %0.0f ns, at least %0.0f", phase,
                            $realtime - scl_rise, SU_STO));
            in_transfer = 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Commands
    // -------------------------------------------------------------------------

    task automatic command(input logic [7:0] value, input bit start, input bit stop,
                           input bit read, input bit nack);
        @(posedge clk_ctrl);
        command_valid = 1'b1;
        command_byte  = value;
        command_start = start;
        command_stop  = stop;
        command_read  = read;
        command_nack  = nack;
        @(posedge clk_ctrl);
        command_valid = 1'b0;
        @(posedge clk_ctrl);
        while (busy)
            @(posedge clk_ctrl);
    endtask

    // Register 0x05 of the monitor at 0x40 is read with a repeated start
    task automatic read_register(input string name, input bit stretch);
        int starts_before;
        int stops_before;

        phase         = name;
        stretching    = stretch;
        received      = {};
        starts_before = starts_seen;
        stops_before  = stops_seen;

        command({SLAVE_ADDRESS, 1'b0}, 1, 0, 0, 0);
        check(!no_ack, $sformatf("%s: address 0x80 not acknowledged", name));
        command(8'h05, 0, 0, 0, 0);
        check(!no_ack, $sformatf("%s: register pointer 0x05 not acknowledged", name));
        command({SLAVE_ADDRESS, 1'b1}, 1, 0, 0, 0);
        check(!no_ack, $sformatf("%s: address 0x81 not acknowledged", name));
        command(8'h00, 0, 1, 1, 1);

        check(received.size() == 1 && received[0] == 8'h05,
              $sformatf("%s: slave received %p, expected the pointer 0x05", name, received));
        check(starts_seen - starts_before == 2,
              $sformatf("%s: slave saw %0d STARTs, expected 2", name, starts_seen - starts_before));
        check(stops_seen - stops_before == 1,
              $sformatf("%s: slave saw %0d STOPs, expected 1", name, stops_seen - stops_before));
        check(read_byte == SLAVE_BYTE,
              $sformatf("%s: byte read 0x%02x, expected 0x%02x", name, read_byte, SLAVE_BYTE));
        check(!bus_error, $sformatf("%s: bus error", name));
        check(scl && sda, $sformatf("%s: bus not released at the end", name));
    endtask

    initial begin
        repeat (10) @(posedge clk_ctrl);
        rst_ctrl_n = 1'b1;
        repeat (10) @(posedge clk_ctrl);

        // Edges of the lines before the reset are not a transfer
        in_transfer   = 1'b0;
        start_open    = 1'b0;
        addressed     = 1'b0;
        transmitting  = 1'b0;
        acknowledging = 1'b0;
        bit_count     = 0;

        read_register("without stretch", 0);
        #(20000);
        read_register("stretched 20 us", 1);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(5ms);
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
