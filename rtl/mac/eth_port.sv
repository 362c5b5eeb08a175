// =============================================================================
// eth_port.sv    Gigabit RGMII port with UDP, ARP and MEP transmit
// =============================================================================

module eth_port #(
    parameter int PORT = 0
) (
    input  logic         clk_rx,
    input  logic         rst_rx_n,
    input  logic         clk_eth,
    input  logic         clk_eth_90,
    input  logic         rst_eth_n,
    input  logic         clk_core,
    input  logic         rst_core_n,

    // RGMII pads
    input  logic [3:0]   rgmii_rxd,
    input  logic         rgmii_rx_ctl,
    output logic [3:0]   rgmii_txd,
    output logic         rgmii_tx_ctl,
    output logic         rgmii_txc,

    // Port IPv4 address register, clk_eth
    input  logic [31:0]  own_ip,

    // MEP offer from the packer, clk_core
    input  logic         mep_valid,
    output logic         mep_ready,
    input  logic [11:0]  mep_addr,
    input  logic [10:0]  mep_words,
    input  logic [31:0]  mep_seq,
    input  logic [15:0]  mep_flags,
    input  logic [15:0]  mep_count,
    input  logic [39:0]  mep_first_id,
    input  logic [15:0]  mep_epoch,
    input  logic [15:0]  mep_bytes,
    input  logic [7:0]   mep_source,
    output logic         sent_valid,

    // Store bank read port, clk_core
    output logic         read_enable,
    output logic [11:0]  read_addr,
    input  logic [63:0]  read_data,
    input  logic         read_double,

    // Grants to the packer, clk_core
    output logic         grant_valid,
    output logic [15:0]  grant_epoch,
    output logic [31:0]  grant_value,

    // Register requests and responses, clk_eth, port 0 only
    output logic         req_valid,
    input  logic         req_ready,
    output logic [15:0]  req_type,
    output logic [15:0]  req_sequence,
    output logic [31:0]  req_address,
    output logic [31:0]  req_data,
    output logic [47:0]  req_mac,
    output logic [31:0]  req_ip,
    output logic [15:0]  req_port,
    input  logic         resp_valid,
    output logic         resp_ready,
    input  logic [111:0] resp_data,
    input  logic [47:0]  resp_mac,
    input  logic [31:0]  resp_ip,
    input  logic [15:0]  resp_port,

    // Status, clk_eth except link_up_core
    output logic         link_up,
    output logic         link_up_core,
    output logic         host_known,
    output logic [15:0]  count_frames_in,
    output logic [15:0]  count_frames_out,
    output logic [15:0]  count_rx_error,
    output logic [15:0]  count_fcs_error,
    output logic [15:0]  count_drop_mac,
    output logic [15:0]  count_drop_type,
    output logic [15:0]  count_drop_arp,
    output logic [15:0]  count_drop_ip,
    output logic [15:0]  count_drop_checksum,
    output logic [15:0]  count_drop_address,
    output logic [15:0]  count_drop_port,
    output logic [15:0]  count_drop_credit,
    output logic [15:0]  count_drop_register
);

    // =========================================================================
    // Receive front end, clk_rx
    // =========================================================================

    logic       rx_valid;
    logic       rx_ready;
    logic [9:0] rx_data;
    logic       status_up;
    logic       heartbeat;

    eth_rx_front rx_front (
        .clk_rx       (clk_rx),
        .rst_rx_n     (rst_rx_n),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .byte_valid   (rx_valid),
        .byte_ready   (rx_ready),
        .byte_data    (rx_data),
        .status_up    (status_up),
        .heartbeat    (heartbeat)
    );

    // The RX clock is within 100 ppm of clk_eth, so the FIFO never holds
    // more than a few bytes and the parser takes one byte in every cycle.
    logic       byte_valid;
    logic [9:0] byte_data;
    logic       unused_rx_held;
    logic       unused_rx_flush_done;
    logic [4:0] unused_rx_wr_level;
    logic [4:0] unused_rx_rd_level;

    async_fifo #(
        .WIDTH   (10),
        .DEPTH   (16),
        .LUT_RAM (1'b1)
    ) rx_fifo (
        .wr_clk        (clk_rx),
        .wr_rst_n      (rst_rx_n),
        .wr_valid      (rx_valid),
        .wr_ready      (rx_ready),
        .wr_data       (rx_data),
        .wr_held       (unused_rx_held),
        .wr_level      (unused_rx_wr_level),
        .rd_clk        (clk_eth),
        .rd_rst_n      (rst_eth_n),
        .rd_flush      (1'b0),
        .rd_flush_done (unused_rx_flush_done),
        .rd_valid      (byte_valid),
        .rd_ready      (1'b1),
        .rd_data       (byte_data),
        .rd_level      (unused_rx_rd_level)
    );

    // =========================================================================
    // Link state, clk_eth
    // =========================================================================

    // The link also counts as down when the RX clock stops, because the
    // in-band status would otherwise stay frozen at its last value.
    logic       status_eth;
    logic       heartbeat_eth;
    logic       heartbeat_last;
    logic [5:0] quiet;

    sync_flag #(.WIDTH(2)) status_sync (
        .clk   (clk_eth),
        .rst_n (rst_eth_n),
        .d     ({status_up, heartbeat}),
        .q     ({status_eth, heartbeat_eth})
    );

    always_ff @(posedge clk_eth) begin
        heartbeat_last <= heartbeat_eth;
        if (!rst_eth_n) begin
            quiet   <= '1;
            link_up <= 1'b0;
        end else begin
            if (heartbeat_eth != heartbeat_last)
                quiet <= '0;
            else if (quiet != '1)
                quiet <= quiet + 6'd1;
            link_up <= status_eth && quiet != '1;
        end
    end

    sync_flag link_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (link_up),
        .q     (link_up_core)
    );

    // =========================================================================
    // Receive checks, clk_eth
    // =========================================================================

    logic        accept_arp;
    logic        accept_credit;
    logic        accept_request;
    logic [47:0] arp_mac;
    logic [31:0] arp_ip;
    logic [47:0] source_mac;
    logic [31:0] source_ip;
    logic [15:0] source_port;
    logic [95:0] message;
    logic        arp_pending;
    logic        arp_done;

    eth_rx_parse #(.PORT(PORT)) rx_parse (
        .clk_eth             (clk_eth),
        .rst_eth_n           (rst_eth_n),
        .byte_valid          (byte_valid),
        .byte_data           (byte_data),
        .own_ip              (own_ip),
        .arp_busy            (arp_pending),
        .request_busy        (req_valid),
        .accept_arp          (accept_arp),
        .accept_credit       (accept_credit),
        .accept_request      (accept_request),
        .arp_mac             (arp_mac),
        .arp_ip              (arp_ip),
        .source_mac          (source_mac),
        .source_ip           (source_ip),
        .source_port         (source_port),
        .message             (message),
        .count_frames_in     (count_frames_in),
        .count_rx_error      (count_rx_error),
        .count_fcs_error     (count_fcs_error),
        .count_drop_mac      (count_drop_mac),
        .count_drop_type     (count_drop_type),
        .count_drop_arp      (count_drop_arp),
        .count_drop_ip       (count_drop_ip),
        .count_drop_checksum (count_drop_checksum),
        .count_drop_address  (count_drop_address),
        .count_drop_port     (count_drop_port),
        .count_drop_credit   (count_drop_credit),
        .count_drop_register (count_drop_register)
    );

    // -------------------------------------------------------------------------
    // Accepted messages
    // -------------------------------------------------------------------------

    logic [47:0] arp_peer_mac;
    logic [31:0] arp_peer_ip;
    logic [47:0] host_mac;
    logic [31:0] host_ip;
    logic [15:0] host_port;
    logic        grant_pending;
    logic        grant_again;
    logic        grant_done;
    logic [47:0] grant_word;

    // The host address of the latest accepted grant is kept through every
    // reset and cleared only by configuration. A host grants only on MEPs it
    // receives, so a port that forgot the address could not reach it again.
    initial begin
        arp_pending   = 1'b0;
        host_known    = 1'b0;
        grant_pending = 1'b0;
        grant_again   = 1'b0;
        req_valid     = 1'b0;
    end

    always_ff @(posedge clk_eth) begin
        if (!rst_eth_n) begin
            arp_pending   <= 1'b0;
            grant_pending <= 1'b0;
            grant_again   <= 1'b0;
            req_valid     <= 1'b0;
        end else begin
            if (accept_arp)
                arp_pending <= 1'b1;
            else if (arp_done)
                arp_pending <= 1'b0;

            // A newer grant replaces the held one. When it comes while an
            // older one may already be crossing, the word is offered again
            // after that crossing is done, so a grant can cross twice, which
            // the packer ignores. src_ready is not used on this side, to keep
            // the crossing's state logic to itself.
            if (accept_credit) begin
                grant_pending <= 1'b1;
                grant_again   <= grant_pending;
            end else if (grant_done) begin
                grant_pending <= grant_again;
                grant_again   <= 1'b0;
            end

            if (accept_request)
                req_valid <= 1'b1;
            else if (req_ready)
                req_valid <= 1'b0;
        end

        if (accept_arp) begin
            arp_peer_mac <= arp_mac;
            arp_peer_ip  <= arp_ip;
        end
        // host_known is loaded with the address it qualifies and without
        // regard to rst_eth_n, so that a reset cannot keep the one and drop
        // the other.
        if (accept_credit) begin
            host_known <= 1'b1;
            host_mac   <= source_mac;
            host_ip    <= source_ip;
            host_port  <= source_port;
            grant_word <= message[79:32];
        end
        if (accept_request) begin
            {req_type, req_sequence, req_address, req_data} <= message;
            req_mac  <= source_mac;
            req_ip   <= source_ip;
            req_port <= source_port;
        end
    end

    // -------------------------------------------------------------------------
    // Grant crossing to clk_core
    // -------------------------------------------------------------------------

    logic unused_grant_ready;
    logic unused_grant_lost;

    // The crossing is not told of a clk_core reset, which keeps its source
    // logic short at clk_eth. A grant that arrives while clk_core is in reset
    // is dropped here, which is what a refused grant comes to.
    //
    // rst_core_n is asserted asynchronously, so the clk_core logic of the
    // port sees it only through core_live. Read straight, it could reach
    // some of the packer's credit registers and not others, or some of the
    // report counts below, in the edge where it falls.
    logic grant_offer;
    logic core_live;

    initial core_live = 1'b1;

    always_ff @(posedge clk_core)
        core_live <= rst_core_n;

    assign grant_valid = grant_offer && core_live;

    sync_handshake #(.WIDTH(48)) grant_crossing (
        .src_clk   (clk_eth),
        .src_rst_n (rst_eth_n),
        .src_valid (grant_pending),
        .src_ready (unused_grant_ready),
        .src_data  (grant_word),
        .src_done  (grant_done),
        .src_lost  (unused_grant_lost),
        .dst_clk   (clk_core),
        .dst_rst_n (1'b1),
        .dst_valid (grant_offer),
        .dst_ready (1'b1),
        .dst_data  ({grant_epoch, grant_value})
    );

    // =========================================================================
    // MEP reader, clk_core
    // =========================================================================

    logic        buffer_write;
    logic [9:0]  buffer_write_addr;
    logic [63:0] buffer_write_data;
    logic [10:0] buffer_free;
    logic [10:0] buffer_free_core;
    logic        commit_valid;
    logic        commit_ready;
    logic [10:0] commit_end;
    logic        commit_done;
    logic        commit_lost;
    logic        released;

    eth_tx_read tx_read (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .link_up      (link_up_core),
        .mep_valid    (mep_valid),
        .mep_ready    (mep_ready),
        .mep_addr     (mep_addr),
        .mep_words    (mep_words),
        .mep_seq      (mep_seq),
        .mep_flags    (mep_flags),
        .mep_count    (mep_count),
        .mep_first_id (mep_first_id),
        .mep_epoch    (mep_epoch),
        .mep_bytes    (mep_bytes),
        .mep_source   (mep_source),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_data    (read_data),
        .read_double  (read_double),
        .buffer_write (buffer_write),
        .buffer_addr  (buffer_write_addr),
        .buffer_data  (buffer_write_data),
        .buffer_free  (buffer_free_core),
        .commit_valid (commit_valid),
        .commit_ready (commit_ready),
        .commit_end   (commit_end),
        .commit_done  (commit_done),
        .commit_lost  (commit_lost),
        .released     (released)
    );

    // =========================================================================
    // Transmit buffer and crossings
    // =========================================================================

    logic        buffer_read;
    logic [9:0]  buffer_read_addr;
    logic [63:0] buffer_read_data;

    eth_buffer_ram buffer (
        .write_clk  (clk_core),
        .write      (buffer_write),
        .write_addr (buffer_write_addr),
        .write_data (buffer_write_data),
        .read_clk   (clk_eth),
        .read       (buffer_read),
        .read_addr  (buffer_read_addr),
        .read_data  (buffer_read_data)
    );

    // The pointers of both sides survive resets, so neither crossing is reset.
    sync_count #(.WIDTH(11)) free_crossing (
        .src_clk   (clk_eth),
        .src_rst_n (1'b1),
        .src_count (buffer_free),
        .dst_clk   (clk_core),
        .dst_rst_n (1'b1),
        .dst_count (buffer_free_core)
    );

    logic        commit_offer;
    logic        commit_take;
    logic [10:0] commit_end_eth;

    sync_handshake #(.WIDTH(11)) commit_crossing (
        .src_clk   (clk_core),
        .src_rst_n (rst_core_n),
        .src_valid (commit_valid),
        .src_ready (commit_ready),
        .src_data  (commit_end),
        .src_done  (commit_done),
        .src_lost  (commit_lost),
        .dst_clk   (clk_eth),
        .dst_rst_n (rst_eth_n),
        .dst_valid (commit_offer),
        .dst_ready (commit_take),
        .dst_data  (commit_end_eth)
    );

    // Every MEP taken is reported once as sent, one pulse per cycle. MEPs
    // released before a clk_core reset are still sent, but the packer has
    // forgotten them, so as many reports as were owed then are dropped.
    logic [3:0] sent_count;
    logic [3:0] sent_count_core;
    logic [3:0] sent_seen;
    logic       report;
    logic [2:0] owed;
    logic [2:0] ignore;
    logic       reset_seen;
    logic       counting;

    sync_count #(.WIDTH(4)) sent_crossing (
        .src_clk   (clk_eth),
        .src_rst_n (1'b1),
        .src_count (sent_count),
        .dst_clk   (clk_core),
        .dst_rst_n (1'b1),
        .dst_count (sent_count_core)
    );

    // The counts are followed from the end of the first reset on, when the
    // Gray crossing is sure to hold a real value.
    initial begin
        reset_seen = 1'b0;
        counting   = 1'b0;
    end

    assign report = sent_seen != sent_count_core;

    always_ff @(posedge clk_core) begin
        if (!core_live)
            reset_seen <= 1'b1;
        else if (reset_seen)
            counting <= 1'b1;

        if (!counting) begin
            sent_seen <= sent_count_core;
            owed      <= '0;
            ignore    <= '0;
        end else begin
            if (report)
                sent_seen <= sent_seen + 4'd1;
            owed <= owed + 3'(released) - 3'(report);
            if (!core_live)
                ignore <= owed - 3'(report);
            else if (report && ignore != '0)
                ignore <= ignore - 3'd1;
        end

        sent_valid <= core_live && counting && report && ignore == '0;
    end

    // =========================================================================
    // Transmit, clk_eth
    // =========================================================================

    logic       tx_enable;
    logic [7:0] tx_data;

    eth_tx_frame #(.PORT(PORT)) tx_frame (
        .clk_eth          (clk_eth),
        .rst_eth_n        (rst_eth_n),
        .link_up          (link_up),
        .own_ip           (own_ip),
        .arp_valid        (arp_pending),
        .arp_done         (arp_done),
        .arp_mac          (arp_peer_mac),
        .arp_ip           (arp_peer_ip),
        .resp_valid       (resp_valid),
        .resp_ready       (resp_ready),
        .resp_data        (resp_data),
        .resp_mac         (resp_mac),
        .resp_ip          (resp_ip),
        .resp_port        (resp_port),
        .host_known       (host_known),
        .host_mac         (host_mac),
        .host_ip          (host_ip),
        .host_port        (host_port),
        .commit_valid     (commit_offer),
        .commit_ready     (commit_take),
        .commit_end       (commit_end_eth),
        .buffer_read      (buffer_read),
        .buffer_addr      (buffer_read_addr),
        .buffer_data      (buffer_read_data),
        .buffer_free      (buffer_free),
        .sent_count       (sent_count),
        .tx_enable        (tx_enable),
        .tx_data          (tx_data),
        .count_frames_out (count_frames_out)
    );

    rgmii_output_cell tx_cell (
        .clk         (clk_eth),
        .clk_90      (clk_eth_90),
        .txd_rise    (tx_data[3:0]),
        .txd_fall    (tx_data[7:4]),
        .tx_ctl_rise (tx_enable),
        .tx_ctl_fall (tx_enable),
        .txd_pad     (rgmii_txd),
        .tx_ctl_pad  (rgmii_tx_ctl),
        .txc_pad     (rgmii_txc)
    );

endmodule
