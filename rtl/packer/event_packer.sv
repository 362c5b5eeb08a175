// =============================================================================
// event_packer.sv    Event records, MEPs, credits and throttle
// =============================================================================

module event_packer #(
    parameter int TICK_CYCLES = 80
) (
    input  logic             clk_core,
    input  logic             rst_core_n,

    // Event descriptors from the aligner
    input  logic             event_valid,
    output logic             event_ready,
    input  logic [39:0]      event_id,
    input  logic             event_source,
    input  logic [3:0]       event_planes,
    input  logic [15:0]      event_incomplete,
    input  logic [15:0]      event_missing,
    input  logic [15:0]      event_dropped,
    input  logic [15:0]      event_truncated,
    input  logic             event_resync,

    // Plane records from the tree encoders
    input  logic [3:0]       rec_valid,
    output logic [3:0]       rec_ready,
    input  logic [3:0][63:0] rec_data,
    input  logic [3:0][3:0]  rec_bytes,
    input  logic [3:0]       rec_last,

    // Store write port
    output logic             write_valid,
    output logic [1:0]       write_bank,
    output logic [11:0]      write_addr,
    output logic [63:0]      write_data,

    // MEP offers and transmit reports, one per host
    output logic [3:0]       mep_valid,
    input  logic [3:0]       mep_ready,
    output logic [3:0][11:0] mep_addr,
    output logic [3:0][10:0] mep_words,
    output logic [3:0][31:0] mep_seq,
    output logic [3:0][15:0] mep_flags,
    output logic [3:0][15:0] mep_count,
    output logic [3:0][39:0] mep_first_id,
    output logic [3:0][15:0] mep_epoch,
    output logic [3:0][15:0] mep_bytes,
    output logic [7:0]       mep_source,
    input  logic [3:0]       sent_valid,
    input  logic [3:0][10:0] sent_words,

    // Grants from the MACs
    input  logic [3:0]       grant_valid,
    input  logic [3:0][15:0] grant_epoch,
    input  logic [3:0][31:0] grant_value,

    // Configuration
    input  logic [3:0]       host_enable,
    input  logic [3:0]       phy_up,
    input  logic             mep_small,
    input  logic [15:0]      age_limit,
    input  logic [19:0]      starve_time,
    input  logic [7:0]       hub_number,

    // Status and counters
    output logic             throttle,
    output logic [3:0]       host_starved,
    output logic [3:0][12:0] bank_free,
    output logic [3:0][15:0] count_epoch_old,
    output logic [3:0][15:0] count_far_ahead,
    output logic [3:0][15:0] count_starved,
    output logic [15:0]      count_long,
    output logic [15:0]      count_truncated,
    output logic [15:0]      count_discarded
);

    // -------------------------------------------------------------------------
    // Settings
    // -------------------------------------------------------------------------

    // Record space of a MEP after its 24-byte header, in 64-bit words.
    logic [9:0] capacity;
    logic       small_mep;

    always_ff @(posedge clk_core) begin
        small_mep  <= mep_small;
        capacity   <= mep_small ? 10'd181 : 10'd997;
        mep_source <= hub_number;
    end

    // -------------------------------------------------------------------------
    // Microsecond tick
    // -------------------------------------------------------------------------

    localparam int TICK_WIDTH = $clog2(TICK_CYCLES + 1);

    logic [TICK_WIDTH-1:0] prescale;
    logic                  tick;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            prescale <= '0;
            tick     <= 1'b0;
        end else begin
            tick <= prescale == TICK_WIDTH'(TICK_CYCLES - 1);
            if (prescale == TICK_WIDTH'(TICK_CYCLES - 1))
                prescale <= '0;
            else
                prescale <= prescale + 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Record assembly
    // -------------------------------------------------------------------------

    logic        ring_write;
    logic [9:0]  ring_waddr;
    logic [63:0] ring_wdata;
    logic [10:0] ring_head;
    logic [10:2] ring_tail;
    logic        ring_read;
    logic [9:0]  ring_raddr;
    logic [63:0] ring_rdata;

    logic        record_valid;
    logic        record_ready;
    logic [48:0] record_header;
    logic [12:0] record_words;
    logic        record_resync;
    logic        record_long;
    logic        record_fits;
    logic [9:0]  mep_room;
    logic        long_active;
    logic        long_resync;

    // -------------------------------------------------------------------------
    // Plane record queues
    // -------------------------------------------------------------------------

    // One queue per plane lets every encoder write ahead of the event whose
    // records the stage is taking.
    logic [3:0]       queued_valid;
    logic [3:0]       queued_ready;
    logic [3:0][63:0] queued_data;
    logic [3:0][3:0]  queued_bytes;
    logic [3:0]       queued_last;

    for (genvar plane = 0; plane < 4; plane++) begin : queues
        packer_record_queue queue (
            .clk_core   (clk_core),
            .rst_core_n (rst_core_n),
            .in_valid   (rec_valid[plane]),
            .in_ready   (rec_ready[plane]),
            .in_data    (rec_data[plane]),
            .in_bytes   (rec_bytes[plane]),
            .in_last    (rec_last[plane]),
            .out_valid  (queued_valid[plane]),
            .out_ready  (queued_ready[plane]),
            .out_data   (queued_data[plane]),
            .out_bytes  (queued_bytes[plane]),
            .out_last   (queued_last[plane])
        );
    end

    packer_stage stage (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .event_valid      (event_valid),
        .event_ready      (event_ready),
        .event_id         (event_id),
        .event_source     (event_source),
        .event_planes     (event_planes),
        .event_incomplete (event_incomplete),
        .event_missing    (event_missing),
        .event_dropped    (event_dropped),
        .event_truncated  (event_truncated),
        .event_resync     (event_resync),
        .rec_valid        (queued_valid),
        .rec_ready        (queued_ready),
        .rec_data         (queued_data),
        .rec_bytes        (queued_bytes),
        .rec_last         (queued_last),
        .capacity         (capacity),
        .mep_room         (mep_room),
        .ring_write       (ring_write),
        .ring_waddr       (ring_waddr),
        .ring_wdata       (ring_wdata),
        .ring_head        (ring_head),
        .ring_tail        (ring_tail),
        .record_valid     (record_valid),
        .record_ready     (record_ready),
        .record_header    (record_header),
        .record_words     (record_words),
        .record_resync    (record_resync),
        .record_long      (record_long),
        .record_fits      (record_fits),
        .long_active      (long_active),
        .long_resync      (long_resync),
        .count_long       (count_long),
        .count_truncated  (count_truncated)
    );

    // -------------------------------------------------------------------------
    // Staging ring
    // -------------------------------------------------------------------------

    ram_sdp #(
        .WIDTH (64),
        .DEPTH (1024)
    ) ring (
        .wr_clk  (clk_core),
        .wr_en   (ring_write),
        .wr_addr (ring_waddr),
        .wr_data (ring_wdata),
        .rd_clk  (clk_core),
        .rd_en   (ring_read),
        .rd_addr (ring_raddr),
        .rd_data (ring_rdata)
    );

    // -------------------------------------------------------------------------
    // MEP building
    // -------------------------------------------------------------------------

    logic [3:0]       host_usable;
    logic [3:0]       queue_room;
    logic             push_valid;
    logic [1:0]       push_host;
    logic [10:0]      push_words;
    logic [3:0]       push_flags;
    logic [9:0]       push_count;
    logic [39:0]      push_first_id;
    logic [3:0]       free_valid;
    logic [3:0][10:0] free_words;

    packer_build build (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .capacity        (capacity),
        .small_mep       (small_mep),
        .tick            (tick),
        .age_limit       (age_limit),
        .record_valid    (record_valid),
        .record_ready    (record_ready),
        .record_header   (record_header),
        .record_words    (record_words),
        .record_resync   (record_resync),
        .record_long     (record_long),
        .record_fits     (record_fits),
        .mep_room        (mep_room),
        .long_active     (long_active),
        .long_resync     (long_resync),
        .ring_read       (ring_read),
        .ring_raddr      (ring_raddr),
        .ring_rdata      (ring_rdata),
        .ring_head       (ring_head),
        .ring_tail       (ring_tail),
        .write_valid     (write_valid),
        .write_bank      (write_bank),
        .write_addr      (write_addr),
        .write_data      (write_data),
        .host_usable     (host_usable),
        .queue_room      (queue_room),
        .push_valid      (push_valid),
        .push_host       (push_host),
        .push_words      (push_words),
        .push_flags      (push_flags),
        .push_count      (push_count),
        .push_first_id   (push_first_id),
        .free_valid      (free_valid),
        .free_words      (free_words),
        .bank_free       (bank_free),
        .count_discarded (count_discarded)
    );

    // -------------------------------------------------------------------------
    // Dispatch
    // -------------------------------------------------------------------------

    packer_dispatch dispatch (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .tick            (tick),
        .push_valid      (push_valid),
        .push_host       (push_host),
        .push_words      (push_words),
        .push_flags      (push_flags),
        .push_count      (push_count),
        .push_first_id   (push_first_id),
        .queue_room      (queue_room),
        .mep_valid       (mep_valid),
        .mep_ready       (mep_ready),
        .mep_addr        (mep_addr),
        .mep_words       (mep_words),
        .mep_seq         (mep_seq),
        .mep_flags       (mep_flags),
        .mep_count       (mep_count),
        .mep_first_id    (mep_first_id),
        .mep_epoch       (mep_epoch),
        .mep_bytes       (mep_bytes),
        .sent_valid      (sent_valid),
        .sent_words      (sent_words),
        .grant_valid     (grant_valid),
        .grant_epoch     (grant_epoch),
        .grant_value     (grant_value),
        .host_enable     (host_enable),
        .phy_up          (phy_up),
        .starve_time     (starve_time),
        .free_valid      (free_valid),
        .free_words      (free_words),
        .bank_free       (bank_free),
        .capacity        (capacity),
        .host_usable     (host_usable),
        .host_starved    (host_starved),
        .throttle        (throttle),
        .count_epoch_old (count_epoch_old),
        .count_far_ahead (count_far_ahead),
        .count_starved   (count_starved)
    );

endmodule
