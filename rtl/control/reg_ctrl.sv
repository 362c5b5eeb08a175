// =============================================================================
// reg_ctrl.sv    clk_ctrl registers, flash, I2C and MDIO
// =============================================================================

module reg_ctrl #(
    parameter int DEFER_CYCLES     = 8192,
    parameter int PULSE_CYCLES     = 1024,
    parameter int MDIO_HALF_CYCLES = 13,
    parameter int I2C_STUCK_CYCLES = 1 << 20
) (
    input  logic        clk_ctrl,
    input  logic        rst_ctrl_n,
    input  logic        rst_power_n,

    // access from the bus
    input  logic        access_valid,
    input  logic [42:0] access_word,
    output logic        access_ready,
    output logic [32:0] access_response,

    // front end
    input  logic        kept_open,
    input  logic [15:0] kept_sequence,
    input  logic [31:0] kept_session,
    input  logic        event_executed,
    input  logic        event_replayed,
    input  logic        event_dropped,
    input  logic        event_bad_type,
    input  logic        event_timeout,
    input  logic        event_refused,

    // reset controller
    output logic [8:0]  reset_request,
    input  logic [8:0]  domain_in_reset,

    // timing unit
    output logic [15:0] lock_hold,
    output logic [15:0] calib_delay,
    input  logic        timing_present,
    input  logic        timing_lost,
    input  logic        core_on_local,
    input  logic        core_forced,
    input  logic [31:0] count_losses,
    input  logic [31:0] count_resets,
    input  logic [31:0] count_reserved,
    input  logic [31:0] count_marks_lost,

    // flash and reconfiguration
    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso,
    output logic        flash_sck_model,
    output logic        reconfig_n,

    // I2C, a drive bit pulls its line low
    input  logic        i2c_scl_in,
    input  logic        i2c_sda_in,
    output logic        i2c_scl_drive,
    output logic        i2c_sda_drive,

    // MDIO and PHY reset
    output logic        mdc,
    output logic        mdio_out,
    output logic        mdio_drive,
    input  logic        mdio_in,
    output logic        phy_reset_n
);

    // =========================================================================
    // Address table, byte offsets in page 0x0000
    // =========================================================================

    localparam logic [11:0] ADDR_ID                = 12'h000;
    localparam logic [11:0] ADDR_VERSION           = 12'h004;
    localparam logic [11:0] ADDR_SCRATCH           = 12'h008;
    localparam logic [11:0] ADDR_CYCLES            = 12'h00C;
    localparam logic [11:0] ADDR_REQUESTS          = 12'h010;
    localparam logic [11:0] ADDR_REPLAYS           = 12'h014;
    localparam logic [11:0] ADDR_DROPPED           = 12'h018;
    localparam logic [11:0] ADDR_BAD_TYPE          = 12'h01C;
    localparam logic [11:0] ADDR_TIMEOUTS          = 12'h020;
    localparam logic [11:0] ADDR_REFUSALS          = 12'h024;
    localparam logic [11:0] ADDR_KEPT              = 12'h028;
    localparam logic [11:0] ADDR_SESSION           = 12'h02C;
    localparam logic [11:0] ADDR_RESET_REQUEST     = 12'h040;
    localparam logic [11:0] ADDR_RESET_STATE       = 12'h044;
    localparam logic [11:0] ADDR_TIMING_STATUS     = 12'h080;
    localparam logic [11:0] ADDR_LOCK_HOLD         = 12'h084;
    localparam logic [11:0] ADDR_CALIB_DELAY       = 12'h088;
    localparam logic [11:0] ADDR_TIMING_LOSSES     = 12'h08C;
    localparam logic [11:0] ADDR_ID_RESETS         = 12'h090;
    localparam logic [11:0] ADDR_RESERVED_COMMANDS = 12'h094;
    localparam logic [11:0] ADDR_MARKS_LOST        = 12'h098;
    localparam logic [11:0] ADDR_FLASH_COMMAND     = 12'h100;
    localparam logic [11:0] ADDR_FLASH_ADDRESS     = 12'h104;
    localparam logic [11:0] ADDR_FLASH_STATE       = 12'h108;
    localparam logic [11:0] ADDR_FLASH_DIVIDER     = 12'h10C;
    localparam logic [11:0] ADDR_UPDATE_LENGTH     = 12'h110;
    localparam logic [11:0] ADDR_UPDATE_CRC        = 12'h114;
    localparam logic [11:0] ADDR_UPDATE_RESULT     = 12'h118;
    localparam logic [11:0] ADDR_RECONFIGURE       = 12'h11C;
    localparam logic [11:0] ADDR_FLASH_BUFFER      = 12'h200;
    localparam logic [11:0] ADDR_I2C_COMMAND       = 12'h300;
    localparam logic [11:0] ADDR_I2C_STATE         = 12'h304;
    localparam logic [11:0] ADDR_I2C_DIVIDER       = 12'h308;
    localparam logic [11:0] ADDR_MDIO_COMMAND      = 12'h340;
    localparam logic [11:0] ADDR_MDIO_STATE        = 12'h344;
    localparam logic [11:0] ADDR_PHY_CONTROL       = 12'h348;

    localparam logic [31:0] HUB_ID          = 32'h48554231;
    localparam logic [31:0] HUB_VERSION     = 32'h00010001;
    localparam logic [31:0] RECONFIGURE_KEY = 32'h424F4F54;

    // =========================================================================
    // Access
    // =========================================================================

    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic        in_buffer;
    logic        fetched;
    logic        commit;
    logic [31:0] read_word;
    logic        readable;
    logic        writable;
    logic [31:0] read_data;
    logic        missing;
    logic        write_ok;
    logic        buffer_ready;
    logic [31:0] buffer_rdata;

    assign write     = access_word[42];
    assign address   = {access_word[41:32], 2'b00};
    assign data      = access_word[31:0];
    assign in_buffer = address[11:8] == ADDR_FLASH_BUFFER[11:8];
    assign commit    = access_valid && access_ready && write_ok;

    assign access_ready    = fetched;
    assign access_response = {missing, read_data};

    // The flash buffer is reached through the engine's RAM ports, and its
    // writes take place when the port is granted, ahead of the answer.
    always_ff @(posedge clk_ctrl) begin
        if (!rst_ctrl_n || !access_valid || fetched) begin
            fetched <= 1'b0;
        end else if (!in_buffer || buffer_ready) begin
            fetched   <= 1'b1;
            read_data <= in_buffer ? (write ? 32'd0 : buffer_rdata) : read_word;
            missing   <= write ? !writable : !readable;
            write_ok  <= write && writable && !in_buffer;
        end
    end

    // =========================================================================
    // Registers
    // =========================================================================

    logic [31:0] scratch;
    logic [31:0] cycles;
    logic [15:0] count_requests;
    logic [15:0] count_replays;
    logic [15:0] count_dropped;
    logic [15:0] count_bad_type;
    logic [15:0] count_timeouts;
    logic [15:0] count_refusals;
    logic [2:0]  hold_reset;
    logic [15:0] flash_command;
    logic [23:0] flash_address;
    logic [7:0]  flash_divider;
    logic [23:0] update_length;
    logic [31:0] update_crc;
    logic [11:0] i2c_command;
    logic [15:0] i2c_divider;
    logic [26:0] mdio_command;
    logic        phy_reset;
    logic        flash_start;
    logic        check_clear;
    logic        i2c_start;
    logic        mdio_start;

    initial cycles = 32'd0;

    // A write and an event in the same cycle give the written value plus one.
    function automatic logic [15:0] counted(input logic [15:0] count, input logic written,
                                            input logic [15:0] value, input logic step);
        return (written ? value : count) + {15'd0, step};
    endfunction

    // the engines start one cycle after the write, from the registers
    always_ff @(posedge clk_ctrl) begin
        cycles      <= cycles + 32'd1;
        flash_start <= commit && address == ADDR_FLASH_COMMAND;
        check_clear <= commit && (address == ADDR_UPDATE_LENGTH || address == ADDR_UPDATE_CRC);
        i2c_start   <= commit && address == ADDR_I2C_COMMAND;
        mdio_start  <= commit && address == ADDR_MDIO_COMMAND;

        if (!rst_ctrl_n) begin
            scratch        <= 32'd0;
            count_requests <= 16'd0;
            count_replays  <= 16'd0;
            count_dropped  <= 16'd0;
            count_bad_type <= 16'd0;
            count_timeouts <= 16'd0;
            count_refusals <= 16'd0;
            hold_reset     <= 3'd0;
            lock_hold      <= 16'd1000;
            calib_delay    <= 16'd32;
            flash_command  <= 16'd0;
            flash_address  <= 24'd0;
            flash_divider  <= 8'd0;
            update_length  <= 24'd0;
            update_crc     <= 32'd0;
            i2c_command    <= 12'd0;
            i2c_divider    <= 16'd156;
            mdio_command   <= 27'd0;
            phy_reset      <= 1'b0;
        end else begin
            count_requests <= counted(count_requests, commit && address == ADDR_REQUESTS,
                                      data[15:0], event_executed);
            count_replays  <= counted(count_replays, commit && address == ADDR_REPLAYS,
                                      data[15:0], event_replayed);
            count_dropped  <= counted(count_dropped, commit && address == ADDR_DROPPED,
                                      data[15:0], event_dropped);
            count_bad_type <= counted(count_bad_type, commit && address == ADDR_BAD_TYPE,
                                      data[15:0], event_bad_type);
            count_timeouts <= counted(count_timeouts, commit && address == ADDR_TIMEOUTS,
                                      data[15:0], event_timeout);
            count_refusals <= counted(count_refusals, commit && address == ADDR_REFUSALS,
                                      data[15:0], event_refused);

            if (commit) begin
                case (address)
                    ADDR_SCRATCH:       scratch       <= data;
                    ADDR_RESET_REQUEST: hold_reset    <= data[2:0];
                    ADDR_LOCK_HOLD:     lock_hold     <= data[15:0];
                    ADDR_CALIB_DELAY:   calib_delay   <= data[15:0];
                    ADDR_FLASH_COMMAND: flash_command <= {data[15:8], 5'd0, data[2:0]};
                    ADDR_FLASH_ADDRESS: flash_address <= data[23:0];
                    ADDR_FLASH_DIVIDER: flash_divider <= data[7:0];
                    ADDR_UPDATE_LENGTH: update_length <= data[23:0];
                    ADDR_UPDATE_CRC:    update_crc    <= data;
                    ADDR_I2C_COMMAND:   i2c_command   <= data[11:0];
                    ADDR_I2C_DIVIDER:   i2c_divider   <= data[15:0];
                    ADDR_MDIO_COMMAND:  mdio_command  <= data[26:0];
                    ADDR_PHY_CONTROL:   phy_reset     <= data[0];
                    default: ;
                endcase
            end
        end
    end

    // The PHYs follow the power-up reset, not rst_ctrl_n, so that a reset of
    // the register domain leaves the Ethernet links up.
    assign phy_reset_n = rst_power_n && !phy_reset;

    // =========================================================================
    // Deferred resets and reconfiguration
    // =========================================================================

    // eth, ctrl and rx resets and the reconfiguration would cut off the
    // response of the write that asks for them, so they wait DEFER_CYCLES
    // (131 us), longer than a jumbo frame ahead of the response. eth and rx
    // resets then last PULSE_CYCLES. The ctrl bit stays set until its own
    // reset clears it, and reconfig_n stays low until the device reloads.
    localparam int DEFER_WIDTH = $clog2(DEFER_CYCLES + PULSE_CYCLES + 1);

    logic [6:0]             armed;
    logic [6:0]             firing;
    logic                   running;
    logic [DEFER_WIDTH-1:0] defer_count;
    logic                   arm;
    logic                   fire;

    // firing bits: eth, ctrl, rx0 to rx3, reconfiguration
    localparam logic [6:0] FIRING_KEPT = 7'b1000010;

    assign arm = commit && ((address == ADDR_RESET_REQUEST && data[8:3] != 6'd0)
                            || (address == ADDR_RECONFIGURE && data == RECONFIGURE_KEY));
    assign fire = running && defer_count == DEFER_WIDTH'(DEFER_CYCLES - 1);

    always_ff @(posedge clk_ctrl) begin
        if (!rst_ctrl_n) begin
            armed       <= 7'd0;
            firing      <= 7'd0;
            running     <= 1'b0;
            defer_count <= '0;
            reconfig_n  <= 1'b1;
        end else begin
            if (running) begin
                defer_count <= defer_count + 1'b1;
                if (fire) begin
                    firing <= firing | armed;
                    armed  <= 7'd0;
                    if (armed[6])
                        reconfig_n <= 1'b0;
                end else if (defer_count == DEFER_WIDTH'(DEFER_CYCLES + PULSE_CYCLES - 1)) begin
                    firing  <= firing & FIRING_KEPT;
                    running <= 1'b0;
                end
            end else if (armed != 7'd0) begin
                running     <= 1'b1;
                defer_count <= '0;
            end

            if (arm) begin
                if (address == ADDR_RESET_REQUEST)
                    armed[5:0] <= (fire ? 6'd0 : armed[5:0]) | data[8:3];
                else
                    armed[6] <= 1'b1;
            end
        end
    end

    assign reset_request = {firing[5:0], hold_reset};

    // =========================================================================
    // Flash
    // =========================================================================

    logic        flash_busy;
    logic [1:0]  flash_result;
    logic        flash_ignored;
    logic        check_passed;
    logic [7:0]  flash_status;
    logic [31:0] crc_result;
    logic        flash_sck;

    flash_control flash (
        .clk_ctrl        (clk_ctrl),
        .rst_ctrl_n      (rst_ctrl_n),
        .command_valid   (flash_start),
        .command         (flash_command[2:0]),
        .command_count   (flash_command[15:8]),
        .command_address (flash_address),
        .divider         (flash_divider),
        .update_length   (update_length),
        .update_crc      (update_crc),
        .check_clear     (check_clear),
        .busy            (flash_busy),
        .result          (flash_result),
        .ignored         (flash_ignored),
        .check_passed    (check_passed),
        .flash_status    (flash_status),
        .crc_result      (crc_result),
        .buffer_valid    (access_valid && in_buffer && !fetched),
        .buffer_write    (write),
        .buffer_index    (address[7:2]),
        .buffer_wdata    (data),
        .buffer_ready    (buffer_ready),
        .buffer_rdata    (buffer_rdata),
        .flash_cs_n      (flash_cs_n),
        .flash_mosi      (flash_mosi),
        .flash_sck       (flash_sck),
        .flash_miso      (flash_miso)
    );

    flash_clock flash_clock_out (
        .sck       (flash_sck),
        .sck_model (flash_sck_model)
    );

    // =========================================================================
    // I2C and MDIO
    // =========================================================================

    logic        i2c_busy;
    logic        i2c_no_ack;
    logic        i2c_error;
    logic [7:0]  i2c_read_byte;

    i2c_master #(
        .STUCK_CYCLES (I2C_STUCK_CYCLES)
    ) i2c (
        .clk_ctrl      (clk_ctrl),
        .rst_ctrl_n    (rst_ctrl_n),
        .command_valid (i2c_start),
        .command_byte  (i2c_command[7:0]),
        .command_start (i2c_command[8]),
        .command_stop  (i2c_command[9]),
        .command_read  (i2c_command[10]),
        .command_nack  (i2c_command[11]),
        .divider       (i2c_divider),
        .busy          (i2c_busy),
        .no_ack        (i2c_no_ack),
        .bus_error     (i2c_error),
        .read_byte     (i2c_read_byte),
        .scl_in        (i2c_scl_in),
        .sda_in        (i2c_sda_in),
        .scl_drive     (i2c_scl_drive),
        .sda_drive     (i2c_sda_drive)
    );

    logic        mdio_busy;
    logic [15:0] mdio_read_data;

    mdio_master #(
        .HALF_CYCLES (MDIO_HALF_CYCLES)
    ) mdio (
        .clk_ctrl         (clk_ctrl),
        .rst_ctrl_n       (rst_ctrl_n),
        .command_valid    (mdio_start),
        .command_write    (mdio_command[26]),
        .command_phy      (mdio_command[25:21]),
        .command_register (mdio_command[20:16]),
        .command_data     (mdio_command[15:0]),
        .busy             (mdio_busy),
        .read_data        (mdio_read_data),
        .mdc              (mdc),
        .mdio_out         (mdio_out),
        .mdio_drive       (mdio_drive),
        .mdio_in          (mdio_in)
    );

    // =========================================================================
    // Read decode
    // =========================================================================

    always_comb begin
        read_word = 32'd0;
        readable  = 1'b1;
        writable  = 1'b0;
        case (address)
            ADDR_ID:                read_word = HUB_ID;
            ADDR_VERSION:           read_word = HUB_VERSION;
            ADDR_SCRATCH: begin
                read_word = scratch;
                writable  = 1'b1;
            end
            ADDR_CYCLES:            read_word = cycles;
            ADDR_REQUESTS: begin
                read_word = {16'd0, count_requests};
                writable  = 1'b1;
            end
            ADDR_REPLAYS: begin
                read_word = {16'd0, count_replays};
                writable  = 1'b1;
            end
            ADDR_DROPPED: begin
                read_word = {16'd0, count_dropped};
                writable  = 1'b1;
            end
            ADDR_BAD_TYPE: begin
                read_word = {16'd0, count_bad_type};
                writable  = 1'b1;
            end
            ADDR_TIMEOUTS: begin
                read_word = {16'd0, count_timeouts};
                writable  = 1'b1;
            end
            ADDR_REFUSALS: begin
                read_word = {16'd0, count_refusals};
                writable  = 1'b1;
            end
            ADDR_KEPT:              read_word = {15'd0, kept_open, kept_sequence};
            ADDR_SESSION:           read_word = kept_session;
            ADDR_RESET_REQUEST: begin
                read_word = {23'd0, armed[5:0] | firing[5:0], hold_reset};
                writable  = 1'b1;
            end
            ADDR_RESET_STATE:       read_word = {23'd0, domain_in_reset};
            ADDR_TIMING_STATUS:     read_word = {28'd0, core_forced, core_on_local,
                                                 timing_lost, timing_present};
            ADDR_LOCK_HOLD: begin
                read_word = {16'd0, lock_hold};
                writable  = 1'b1;
            end
            ADDR_CALIB_DELAY: begin
                read_word = {16'd0, calib_delay};
                writable  = 1'b1;
            end
            ADDR_TIMING_LOSSES:     read_word = count_losses;
            ADDR_ID_RESETS:         read_word = count_resets;
            ADDR_RESERVED_COMMANDS: read_word = count_reserved;
            ADDR_MARKS_LOST:        read_word = count_marks_lost;
            ADDR_FLASH_COMMAND: begin
                read_word = {16'd0, flash_command};
                writable  = 1'b1;
            end
            ADDR_FLASH_ADDRESS: begin
                read_word = {8'd0, flash_address};
                writable  = 1'b1;
            end
            ADDR_FLASH_STATE:       read_word = {16'd0, flash_status, 3'd0, check_passed,
                                                 flash_ignored, flash_result, flash_busy};
            ADDR_FLASH_DIVIDER: begin
                read_word = {24'd0, flash_divider};
                writable  = 1'b1;
            end
            ADDR_UPDATE_LENGTH: begin
                read_word = {8'd0, update_length};
                writable  = 1'b1;
            end
            ADDR_UPDATE_CRC: begin
                read_word = update_crc;
                writable  = 1'b1;
            end
            ADDR_UPDATE_RESULT:     read_word = crc_result;
            ADDR_RECONFIGURE: begin
                read_word = {31'd0, armed[6] | firing[6]};
                writable  = 1'b1;
            end
            ADDR_I2C_COMMAND: begin
                read_word = {20'd0, i2c_command};
                writable  = 1'b1;
            end
            ADDR_I2C_STATE:         read_word = {16'd0, i2c_read_byte, 5'd0, i2c_error,
                                                 i2c_no_ack, i2c_busy};
            ADDR_I2C_DIVIDER: begin
                read_word = {16'd0, i2c_divider};
                writable  = 1'b1;
            end
            ADDR_MDIO_COMMAND: begin
                read_word = {5'd0, mdio_command};
                writable  = 1'b1;
            end
            ADDR_MDIO_STATE:        read_word = {mdio_read_data, 15'd0, mdio_busy};
            ADDR_PHY_CONTROL: begin
                read_word = {31'd0, phy_reset};
                writable  = 1'b1;
            end
            default: begin
                readable = in_buffer;
                writable = in_buffer;
            end
        endcase
    end

endmodule
