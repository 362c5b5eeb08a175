// =============================================================================
// packer_record_queue.sv    Queue of one plane's record words
// =============================================================================

module packer_record_queue #(
    parameter int  DEPTH      = 512,
    localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
    input  logic        clk_core,
    input  logic        rst_core_n,

    // From the plane's tree encoder
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [63:0] in_data,
    input  logic [3:0]  in_bytes,
    input  logic        in_last,

    // To the record stage
    output logic        out_valid,
    input  logic        out_ready,
    output logic [63:0] out_data,
    output logic [3:0]  out_bytes,
    output logic        out_last
);

    // The stage takes the records of one event plane by plane, while every
    // encoder goes on writing the records of the events after it. Words leave
    // in the order they came, so each plane's records stay in event order.
    //
    // The words pass through block RAM, whose output latch holds a word until
    // the next read, and then through an output register. in_ready is a
    // registered test of the RAM count, which counts a word from its write
    // until it is read into the latch.

    // -------------------------------------------------------------------------
    // Storage
    // -------------------------------------------------------------------------

    logic [ADDR_WIDTH-1:0] write_ptr;
    logic [ADDR_WIDTH-1:0] read_ptr;
    logic [ADDR_WIDTH:0]   count;
    logic [ADDR_WIDTH:0]   count_next;
    logic                  push;
    logic                  read;
    logic [68:0]           latch_data;

    assign push = in_valid && in_ready;

    ram_sdp #(
        .WIDTH (69),
        .DEPTH (DEPTH)
    ) memory (
        .wr_clk  (clk_core),
        .wr_en   (push),
        .wr_addr (write_ptr),
        .wr_data ({in_last, in_bytes, in_data}),
        .rd_clk  (clk_core),
        .rd_en   (read),
        .rd_addr (read_ptr),
        .rd_data (latch_data)
    );

    // -------------------------------------------------------------------------
    // Output stages
    // -------------------------------------------------------------------------

    // latch_valid marks a word in the RAM output latch. It moves to the
    // output register when that is empty or being taken, and a new word is
    // read whenever the latch is free or moving on.
    logic latch_valid;
    logic move;

    assign move = latch_valid && (!out_valid || out_ready);
    assign read = count != '0 && (!latch_valid || move);

    assign count_next = count + (ADDR_WIDTH+1)'(push) - (ADDR_WIDTH+1)'(read);

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            write_ptr   <= '0;
            read_ptr    <= '0;
            count       <= '0;
            in_ready    <= 1'b0;
            latch_valid <= 1'b0;
            out_valid   <= 1'b0;
        end else begin
            write_ptr <= write_ptr + ADDR_WIDTH'(push);
            read_ptr  <= read_ptr + ADDR_WIDTH'(read);
            count     <= count_next;
            in_ready  <= count_next < (ADDR_WIDTH+1)'(DEPTH);

            if (read)
                latch_valid <= 1'b1;
            else if (move)
                latch_valid <= 1'b0;

            if (move)
                out_valid <= 1'b1;
            else if (out_ready)
                out_valid <= 1'b0;
        end

        if (move)
            {out_last, out_bytes, out_data} <= latch_data;
    end

`ifdef SIMULATION

    // -------------------------------------------------------------------------
    // Behavioural checks
    // -------------------------------------------------------------------------

    always_ff @(posedge clk_core) begin
        if (rst_core_n && count > (ADDR_WIDTH+1)'(DEPTH))
            $fatal(1, "packer_record_queue: %0d words in a queue of %0d", count, DEPTH);
    end

`endif

endmodule
