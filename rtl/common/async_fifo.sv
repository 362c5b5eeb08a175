// =============================================================================
// async_fifo.sv    Gray-pointer clock-crossing FIFO, first word fall through
// =============================================================================

module async_fifo #(
    parameter int  WIDTH      = 9,
    parameter int  DEPTH      = 2048,
    parameter bit  LUT_RAM    = 1'b0,
    parameter bit  OUTPUT_REG = 1'b0,
    localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
    input  logic                wr_clk,
    input  logic                wr_rst_n,
    input  logic                wr_valid,
    output logic                wr_ready,
    input  logic [WIDTH-1:0]    wr_data,
    output logic                wr_held,
    output logic [ADDR_WIDTH:0] wr_level,

    input  logic                rd_clk,
    input  logic                rd_rst_n,
    input  logic                rd_flush,
    output logic                rd_flush_done,
    output logic                rd_valid,
    input  logic                rd_ready,
    output logic [WIDTH-1:0]    rd_data,
    output logic [ADDR_WIDTH:0] rd_level
);

    // The read side owns the reset of the pointers. A read reset or flush
    // holds the write side, clears both pointers and then releases it, so a
    // pointer never jumps while the other side is looking at it. A write
    // reset only stops writing. The pointers and the hold handshake take no
    // reset at all and start from their power-up value of zero.
    //
    // Each reset is sampled once (wr_live, rd_live) before it decides a
    // pointer move, because a reset falling near a clock edge could
    // otherwise move some pointer registers and not others. The FIFO thus
    // sees each reset one cycle late.

    localparam int PTR_WIDTH = ADDR_WIDTH + 1;

    function automatic logic [PTR_WIDTH-1:0] to_gray(logic [PTR_WIDTH-1:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [PTR_WIDTH-1:0] to_binary(logic [PTR_WIDTH-1:0] gray);
        logic [PTR_WIDTH-1:0] binary;
        binary[PTR_WIDTH-1] = gray[PTR_WIDTH-1];
        for (int i = PTR_WIDTH - 2; i >= 0; i--)
            binary[i] = binary[i+1] ^ gray[i];
        return binary;
    endfunction

    // -------------------------------------------------------------------------
    // Pointer crossings
    // -------------------------------------------------------------------------

    logic [PTR_WIDTH-1:0] wr_binary;
    logic [PTR_WIDTH-1:0] wr_gray;
    logic [PTR_WIDTH-1:0] rd_binary;
    logic [PTR_WIDTH-1:0] rd_gray;
    logic                 held;
    logic                 hold_request;

    initial begin
        wr_binary    = '0;
        wr_gray      = '0;
        rd_binary    = '0;
        rd_gray      = '0;
        held         = 1'b0;
        hold_request = 1'b0;
    end

    logic [PTR_WIDTH-1:0] wr_side_rd_gray;
    logic [PTR_WIDTH-1:0] rd_side_wr_gray;
    logic                 wr_side_hold_request;
    logic                 rd_side_held;

    sync_flag #(.WIDTH(PTR_WIDTH + 1)) wr_side_sync (
        .clk   (wr_clk),
        .rst_n (1'b1),
        .d     ({hold_request, rd_gray}),
        .q     ({wr_side_hold_request, wr_side_rd_gray})
    );

    sync_flag #(.WIDTH(PTR_WIDTH + 1)) rd_side_sync (
        .clk   (rd_clk),
        .rst_n (1'b1),
        .d     ({held, wr_gray}),
        .q     ({rd_side_held, rd_side_wr_gray})
    );

    // -------------------------------------------------------------------------
    // Write side
    // -------------------------------------------------------------------------

    // full is set while at most two entries are free. It is worked out over
    // two registered stages, the first comparing half pointers, and is
    // therefore two writes late at most. All DEPTH entries can be used.
    localparam int HALF = PTR_WIDTH / 2;

    logic [PTR_WIDTH-1:0] wr_gray_ahead;
    logic [PTR_WIDTH-1:0] wr_gray_beyond;
    logic [PTR_WIDTH-1:0] full_pattern;
    logic [2:0]           upper_equal;
    logic [2:0]           lower_equal;
    logic                 full;
    logic                 write;
    logic                 wr_live;

    always_ff @(posedge wr_clk)
        wr_live <= wr_rst_n;

    assign full_pattern = {~wr_side_rd_gray[PTR_WIDTH-1 -: 2], wr_side_rd_gray[PTR_WIDTH-3:0]};
    assign wr_ready     = wr_live && !held && !full;
    assign wr_held      = held;
    assign write        = wr_valid && wr_ready;

    initial begin
        wr_live        = 1'b0;
        wr_gray_ahead  = PTR_WIDTH'(1);
        wr_gray_beyond = PTR_WIDTH'(3);
        upper_equal    = '0;
        lower_equal    = '0;
        full           = 1'b0;
    end

    always_ff @(posedge wr_clk) begin
        if (wr_side_hold_request && !held) begin
            held           <= 1'b1;
            wr_binary      <= '0;
            wr_gray        <= '0;
            wr_gray_ahead  <= PTR_WIDTH'(1);
            wr_gray_beyond <= PTR_WIDTH'(3);
        end else if (!wr_side_hold_request && held) begin
            held           <= 1'b0;
        end else if (write) begin
            wr_binary      <= wr_binary + 1'b1;
            wr_gray        <= wr_gray_ahead;
            wr_gray_ahead  <= wr_gray_beyond;
            wr_gray_beyond <= to_gray(wr_binary + PTR_WIDTH'(3));
        end

        upper_equal <= {wr_gray_beyond[PTR_WIDTH-1:HALF] == full_pattern[PTR_WIDTH-1:HALF],
                        wr_gray_ahead[PTR_WIDTH-1:HALF]  == full_pattern[PTR_WIDTH-1:HALF],
                        wr_gray[PTR_WIDTH-1:HALF]        == full_pattern[PTR_WIDTH-1:HALF]};
        lower_equal <= {wr_gray_beyond[HALF-1:0] == full_pattern[HALF-1:0],
                        wr_gray_ahead[HALF-1:0]  == full_pattern[HALF-1:0],
                        wr_gray[HALF-1:0]        == full_pattern[HALF-1:0]};
        full        <= |(upper_equal & lower_equal);
    end

    // The levels are a cycle behind the pointers they are made from.
    logic [PTR_WIDTH-1:0] wr_side_rd_binary;

    always_ff @(posedge wr_clk) begin
        wr_side_rd_binary <= to_binary(wr_side_rd_gray);

        if (!wr_rst_n || held)
            wr_level <= '0;
        else
            wr_level <= wr_binary - wr_side_rd_binary;
    end

    // -------------------------------------------------------------------------
    // Storage
    // -------------------------------------------------------------------------

    logic             fetch;
    logic [WIDTH-1:0] ram_data;

    ram_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH), .LUT_RAM(LUT_RAM)) storage (
        .wr_clk  (wr_clk),
        .wr_en   (write),
        .wr_addr (wr_binary[ADDR_WIDTH-1:0]),
        .wr_data (wr_data),
        .rd_clk  (rd_clk),
        .rd_en   (fetch),
        .rd_addr (rd_binary[ADDR_WIDTH-1:0]),
        .rd_data (ram_data)
    );

    // -------------------------------------------------------------------------
    // Read side
    // -------------------------------------------------------------------------

    typedef enum logic [2:0] {
        RD_REQUEST,
        RD_CLEAR,
        RD_RELEASE,
        RD_DONE,
        RD_RUN
    } rd_state_t;

    rd_state_t            rd_state;
    logic [1:0]           settle;
    logic                 again;
    logic                 stop;
    logic                 empty;
    logic [PTR_WIDTH-1:0] rd_gray_ahead;
    logic [PTR_WIDTH-1:0] rd_side_wr_binary;
    logic                 rd_live;

    initial begin
        rd_live       = 1'b0;
        rd_state      = RD_REQUEST;
        again         = 1'b0;
        empty         = 1'b1;
        rd_gray_ahead = PTR_WIDTH'(1);
    end

    always_ff @(posedge rd_clk)
        rd_live <= rd_rst_n;

    assign stop          = !rd_live || rd_flush;
    assign rd_flush_done = rd_state == RD_DONE;

    // The hold handshake is never cut short, not even by rd_rst_n, because a
    // request dropped and raised again before the write side has seen it low
    // would be acknowledged by the old hold. A reset during RD_RELEASE starts
    // a new handshake once the write side has let go. Both pointers stay put
    // for a few cycles in RD_CLEAR so that each side's synchronized copy of
    // the other pointer reads zero before it is used.
    always_ff @(posedge rd_clk) begin
        case (rd_state)
            RD_REQUEST: begin
                hold_request <= 1'b1;
                settle       <= '0;
                if (rd_side_held && rd_live)
                    rd_state <= RD_CLEAR;
            end

            RD_CLEAR: begin
                settle <= settle + 1'b1;
                if (&settle) begin
                    hold_request <= 1'b0;
                    rd_state     <= RD_RELEASE;
                end
            end

            RD_RELEASE:
                if (!rd_side_held) begin
                    again    <= 1'b0;
                    if (again || !rd_live)
                        rd_state <= RD_REQUEST;
                    else
                        rd_state <= RD_DONE;
                end else if (!rd_live) begin
                    again    <= 1'b1;
                end

            RD_DONE:
                if (!rd_live)
                    rd_state <= RD_REQUEST;
                else if (!rd_flush)
                    rd_state <= RD_RUN;

            RD_RUN:
                if (stop)
                    rd_state <= RD_REQUEST;

            default:
                rd_state <= RD_REQUEST;
        endcase
    end

    // ram_valid marks a word in the RAM read latch, which is the FIFO head
    // unless OUTPUT_REG is set. OUTPUT_REG adds a flip-flop head loaded from
    // the latch, so the block RAM's clock-to-output delay stays off the
    // reader's logic. It costs one cycle of latency, and the two stages still
    // pass a word every cycle.
    logic ram_valid;
    logic advance;

    always_ff @(posedge rd_clk) begin
        if (stop || rd_state != RD_RUN)
            ram_valid <= 1'b0;
        else if (fetch)
            ram_valid <= 1'b1;
        else if (advance)
            ram_valid <= 1'b0;
    end

    if (OUTPUT_REG) begin : head_reg
        logic head_valid;

        assign advance  = ram_valid && (!head_valid || rd_ready);
        assign fetch    = rd_state == RD_RUN && !stop && !empty && (!ram_valid || advance);
        assign rd_valid = head_valid;

        always_ff @(posedge rd_clk) begin
            if (stop || rd_state != RD_RUN)
                head_valid <= 1'b0;
            else if (advance)
                head_valid <= 1'b1;
            else if (rd_ready)
                head_valid <= 1'b0;

            if (advance)
                rd_data <= ram_data;
        end
    end else begin : head_ram
        assign advance  = ram_valid && rd_ready;
        assign fetch    = rd_state == RD_RUN && !stop && !empty && (!ram_valid || rd_ready);
        assign rd_valid = ram_valid;
        assign rd_data  = ram_data;
    end

    // empty is registered from a write pointer a cycle old, which can only
    // make it late to clear, never early.
    always_ff @(posedge rd_clk) begin
        if (rd_state == RD_CLEAR) begin
            rd_binary     <= '0;
            rd_gray       <= '0;
            rd_gray_ahead <= PTR_WIDTH'(1);
        end else if (fetch) begin
            rd_binary     <= rd_binary + 1'b1;
            rd_gray       <= rd_gray_ahead;
            rd_gray_ahead <= to_gray(rd_binary + PTR_WIDTH'(2));
        end

        if (fetch)
            empty <= rd_gray_ahead == rd_side_wr_gray;
        else
            empty <= rd_gray == rd_side_wr_gray;
    end

    always_ff @(posedge rd_clk) begin
        rd_side_wr_binary <= to_binary(rd_side_wr_gray);

        if (!rd_rst_n || rd_state != RD_RUN)
            rd_level <= '0;
        else
            rd_level <= rd_side_wr_binary - rd_binary + PTR_WIDTH'(ram_valid)
                        + PTR_WIDTH'(OUTPUT_REG && rd_valid);
    end

`ifdef SIMULATION

    initial begin
        if (DEPTH < 4 || DEPTH != (1 << ADDR_WIDTH))
            $fatal(1, "async_fifo: DEPTH %0d must be a power of two, at least 4", DEPTH);
    end

`endif

endmodule
