// =============================================================================
// i2c_master.sv    Byte-level I2C master for the power monitors
// =============================================================================

module i2c_master #(
    parameter int STUCK_CYCLES = 1 << 20
) (
    input  logic        clk_ctrl,
    input  logic        rst_ctrl_n,

    // command, one byte with optional start and stop
    input  logic        command_valid,
    input  logic [7:0]  command_byte,
    input  logic        command_start,
    input  logic        command_stop,
    input  logic        command_read,
    input  logic        command_nack,
    input  logic [15:0] divider,
    output logic        busy,
    output logic        no_ack,
    output logic        bus_error,
    output logic [7:0]  read_byte,

    // open-drain lines, a drive bit pulls its line low
    input  logic        scl_in,
    input  logic        sda_in,
    output logic        scl_drive,
    output logic        sda_drive
);

    localparam int STUCK_WIDTH = $clog2(STUCK_CYCLES);

    // Each bit takes four steps of divider + 1 cycles: data set while SCL is
    // low, SCL released, SDA sampled at the middle of the high time, SCL
    // pulled low. START and STOP give their set-up and hold two steps each,
    // 5.02 us at the default divider, against the 4.7 us and 4.0 us of
    // standard mode.

    logic scl_seen;
    logic sda_seen;

    sync_flag #(.WIDTH(2), .RESET_VALUE(2'b11)) line_sync (
        .clk   (clk_ctrl),
        .rst_n (rst_ctrl_n),
        .d     ({scl_in, sda_in}),
        .q     ({scl_seen, sda_seen})
    );

    // A step that releases SCL is timed from SCL seen high, less the two
    // synchronizer cycles, so a stretched clock still gets the whole step and
    // an unstretched bit keeps its period.
    localparam logic [15:0] SEEN_DELAY = 16'd2;

    typedef enum logic [1:0] {
        IDLE,
        START,
        SLOT,
        STOP
    } state_t;

    state_t                 state;
    logic [2:0]             step;
    logic [15:0]            tick;
    logic [3:0]             slot;
    logic [7:0]             data;
    logic                   reading;
    logic                   nack;
    logic                   stop;
    logic [STUCK_WIDTH-1:0] stuck;
    logic                   step_end;
    logic                   released;
    logic                   slot_drive;

    assign busy     = state != IDLE;
    assign released = step == 3'd1;
    assign step_end = tick >= divider && (!released || scl_seen);

    // SDA value of the current slot, the acknowledge in slot 8
    always_comb begin
        if (slot == 4'd8)
            slot_drive = reading && !nack;
        else
            slot_drive = !reading && !data[7];
    end

    always_ff @(posedge clk_ctrl) begin
        if (!rst_ctrl_n) begin
            state     <= IDLE;
            scl_drive <= 1'b0;
            sda_drive <= 1'b0;
            no_ack    <= 1'b0;
            bus_error <= 1'b0;
            read_byte <= 8'd0;
        end else if (state == IDLE) begin
            if (command_valid) begin
                data      <= command_byte;
                reading   <= command_read;
                nack      <= command_nack;
                stop      <= command_stop;
                step      <= 3'd0;
                tick      <= 16'd0;
                slot      <= 4'd0;
                stuck     <= '0;
                bus_error <= 1'b0;
                if (command_start)
                    state <= START;
                else
                    state <= SLOT;
            end
        end else begin
            tick  <= tick + 16'd1;
            stuck <= stuck + 1'b1;

            if (&stuck) begin
                // SCL held low by someone else, give the bus up
                scl_drive <= 1'b0;
                sda_drive <= 1'b0;
                bus_error <= 1'b1;
                state     <= IDLE;
            end else if (released && !scl_seen && tick >= SEEN_DELAY) begin
                tick <= SEEN_DELAY;
            end else if (step_end) begin
                tick  <= 16'd0;
                stuck <= '0;
                step  <= step + 3'd1;

                case (state)
                    // release SDA, release SCL, two steps, SDA low, two
                    // steps, SCL low
                    START:
                        case (step)
                            3'd0: scl_drive <= 1'b0;
                            3'd2: sda_drive <= 1'b1;
                            3'd4: scl_drive <= 1'b1;
                            3'd5: begin
                                step  <= 3'd0;
                                state <= SLOT;
                            end
                            default: ;
                        endcase

                    SLOT:
                        case (step)
                            3'd0: scl_drive <= 1'b0;
                            3'd1: begin
                                if (slot == 4'd8)
                                    no_ack <= !reading && sda_seen;
                                else if (reading)
                                    read_byte <= {read_byte[6:0], sda_seen};
                            end
                            3'd2: scl_drive <= 1'b1;
                            default: begin
                                step <= 3'd0;
                                data <= data << 1;
                                slot <= slot + 4'd1;
                                if (slot == 4'd8) begin
                                    if (stop)
                                        state <= STOP;
                                    else
                                        state <= IDLE;
                                end
                            end
                        endcase

                    // SDA low, release SCL, two steps, release SDA
                    default:
                        case (step)
                            3'd0: scl_drive <= 1'b0;
                            3'd2: sda_drive <= 1'b0;
                            3'd3: state     <= IDLE;
                            default: ;
                        endcase
                endcase
            end

            // SDA changes only at the start of step 0, with SCL low
            if (tick == 16'd0 && step == 3'd0) begin
                if (state == START)
                    sda_drive <= 1'b0;
                else if (state == SLOT)
                    sda_drive <= slot_drive;
                else if (state == STOP)
                    sda_drive <= 1'b1;
            end
        end
    end

endmodule
