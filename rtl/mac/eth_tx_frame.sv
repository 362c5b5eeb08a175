// =============================================================================
// eth_tx_frame.sv    Transmit frames: MEPs, ARP replies, register responses
// =============================================================================

module eth_tx_frame #(
    parameter int PORT = 0
) (
    input  logic         clk_eth,
    input  logic         rst_eth_n,

    input  logic         link_up,
    input  logic [31:0]  own_ip,

    // ARP reply
    input  logic         arp_valid,
    output logic         arp_done,
    input  logic [47:0]  arp_mac,
    input  logic [31:0]  arp_ip,

    // Register response, held until taken
    input  logic         resp_valid,
    output logic         resp_ready,
    input  logic [111:0] resp_data,
    input  logic [47:0]  resp_mac,
    input  logic [31:0]  resp_ip,
    input  logic [15:0]  resp_port,

    // MEPs
    input  logic         host_known,
    input  logic [47:0]  host_mac,
    input  logic [31:0]  host_ip,
    input  logic [15:0]  host_port,
    input  logic         commit_valid,
    output logic         commit_ready,
    input  logic [10:0]  commit_end,
    output logic         buffer_read,
    output logic [9:0]   buffer_addr,
    input  logic [63:0]  buffer_data,
    output logic [10:0]  buffer_free,
    output logic [3:0]   sent_count,

    // GMII byte to the output cells
    output logic         tx_enable,
    output logic [7:0]   tx_data,

    output logic [15:0]  count_frames_out
);

    // =========================================================================
    // Constants
    // =========================================================================

    localparam logic [47:0] OWN_MAC       = {40'h02_54_4B_00_00, 8'(PORT)};
    localparam logic [15:0] PORT_MEP      = 16'd50000;
    localparam logic [15:0] PORT_REGISTER = 16'd50002;
    localparam logic [47:0] BROADCAST_MAC = 48'hFF_FF_FF_FF_FF_FF;
    localparam logic [31:0] BROADCAST_IP  = 32'hFF_FF_FF_FF;

    // Frames without a MEP are padded to the 60-byte minimum.
    localparam int HEADER_BYTES = 60;
    localparam int MEP_END      = 41;
    localparam int GAP          = 12;

    typedef enum logic [1:0] {
        KIND_MEP,
        KIND_ARP,
        KIND_RESPONSE
    } kind_t;

    typedef enum logic [2:0] {
        IDLE,
        PREPARE,
        PREAMBLE,
        HEADER,
        PAYLOAD,
        FCS,
        GAP_WAIT
    } state_t;

    // =========================================================================
    // Frame choice
    // =========================================================================

    state_t                  state;
    kind_t                   kind;
    logic                    is_arp;
    logic                    is_response;
    logic [3:0]              step;
    logic [HEADER_BYTES-1:0] position;
    logic [HEADER_BYTES-1:0] arp_position;
    logic [HEADER_BYTES-1:0] selected_position;
    logic [HEADER_BYTES-1:0] sent_position;
    logic                    arp_last;
    logic                    flush;
    logic                    reload;
    logic [10:0]             words;
    logic [10:0]             read_ptr;
    logic [15:0]             ident;
    logic [15:0]             udp_length;
    logic [15:0]             ip_length;
    logic [16:0]             checksum;
    logic [47:0]             peer_mac;
    logic [31:0]             peer_ip;
    logic [15:0]             peer_port;
    logic [63:0]             shift;
    logic [2:0]              byte_index;

    assign is_arp      = kind == KIND_ARP;
    assign is_response = kind == KIND_RESPONSE && PORT == 0;

    // The choice is registered in IDLE and acted on one cycle later. Each
    // request stays up until it is served, so the choice cannot go stale.
    // Without a link, ARP replies and register responses are dropped, while
    // committed MEPs wait in the buffer. No frame starts before the first
    // reset has been seen, because the state before it is undefined, and
    // none starts during a reset. rst_eth_n is asserted asynchronously, so
    // the framer sees it only through live. Read straight, it could start a
    // frame in some registers and not in others, or take a commit without
    // its frame, in the edge where it falls.
    //
    // A commit that ends where the read pointer already stands belongs to a
    // MEP that was sent, delivered again after the crossing reported it lost
    // to a clk_eth reset. It is taken without a frame, so that the MEP is
    // neither sent twice nor reported twice.
    logic live;
    logic armed;

    initial begin
        live  = 1'b1;
        armed = 1'b0;
    end

    always_ff @(posedge clk_eth) begin
        live <= rst_eth_n;
        if (!live)
            armed <= 1'b1;
    end

    logic choose_arp;
    logic choose_response;
    logic choose_mep;
    logic start_arp;
    logic start_response;
    logic start_mep;
    logic starting;
    logic frame_end;
    logic commit_new;
    logic commit_stale;

    assign commit_new   = commit_valid && commit_end != read_ptr;
    assign commit_stale = commit_valid && commit_end == read_ptr && state == IDLE && !starting;

    assign start_arp      = choose_arp && live;
    assign start_response = choose_response && live;
    assign start_mep      = choose_mep && live;

    // starting is the same choice in a register of its own, which keeps the
    // wide fanout of the three others away from the state logic.
    always_ff @(posedge clk_eth) begin
        if (!live) begin
            choose_arp      <= 1'b0;
            choose_response <= 1'b0;
            choose_mep      <= 1'b0;
            starting        <= 1'b0;
        end else begin
            starting        <= armed && state == IDLE && !starting && link_up
                               && (arp_valid || resp_valid && PORT == 0 || commit_new);
            choose_arp      <= armed && state == IDLE && !starting && link_up && arp_valid;
            choose_response <= armed && state == IDLE && !starting && link_up && !arp_valid
                               && resp_valid && PORT == 0;
            choose_mep      <= armed && state == IDLE && !starting && link_up && !arp_valid
                               && !(resp_valid && PORT == 0) && commit_new;
        end
    end

    // The last step of each timed state is flagged one cycle ahead.
    logic prepare_done;
    logic preamble_done;
    logic fcs_done;
    logic gap_done;

    assign frame_end    = fcs_done;
    assign commit_ready = start_mep || commit_stale;
    assign arp_done     = frame_end && is_arp
                          || state == IDLE && !starting && arp_valid && !link_up;
    assign resp_ready   = frame_end && is_response
                          || state == IDLE && !starting && resp_valid && !link_up;

    // =========================================================================
    // Sequence
    // =========================================================================

    logic load_word;
    logic payload_last;
    logic last_byte;
    logic last_word;
    logic header_done;
    logic sent;

    // header_load and last_byte are registered one byte ahead, and last_byte
    // is only ever set in PAYLOAD.
    logic header_load;

    assign load_word    = header_load || last_byte && !last_word;
    assign payload_last = last_byte && last_word;
    assign header_done  = sent_position[HEADER_BYTES-1] || arp_last;
    assign sent         = kind == KIND_MEP && frame_end;

    // read_ptr steps by one at most per cycle, as the Gray crossing needs.
    // It is not reset, because the clk_core side keeps its pointers through
    // a reset. The state and the control flags start cleared, so that
    // nothing is started or taken before the first reset.
    initial begin
        read_ptr        = '0;
        sent_count      = '0;
        state           = IDLE;
        header_load     = 1'b0;
        last_byte       = 1'b0;
        choose_arp      = 1'b0;
        choose_response = 1'b0;
        choose_mep      = 1'b0;
        starting        = 1'b0;
        prepare_done    = 1'b0;
        preamble_done   = 1'b0;
        fcs_done        = 1'b0;
        gap_done        = 1'b0;
    end

    // Each word is read when the MEP starts or one cycle after the word
    // before it was taken, and it waits in the RAM output register.
    logic fetch;

    assign buffer_free = read_ptr;
    assign buffer_read = start_mep || fetch;
    assign buffer_addr = read_ptr[9:0];

    always_ff @(posedge clk_eth) begin
        fetch <= load_word;
        if (load_word)
            read_ptr <= read_ptr + 11'd1;
        if (sent)
            sent_count <= sent_count + 4'd1;
    end

    // A reset lets the frame in progress finish, so that no frame is cut off
    // and every MEP taken is sent whole and reported.
    always_ff @(posedge clk_eth) begin
        if (!live && (state == IDLE || state == GAP_WAIT)) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:
                    if (starting)
                        state <= PREPARE;

                PREPARE:
                    if (prepare_done)
                        state <= PREAMBLE;

                PREAMBLE:
                    if (preamble_done)
                        state <= HEADER;

                HEADER:
                    if (load_word)
                        state <= PAYLOAD;
                    else if (header_done)
                        state <= FCS;

                PAYLOAD:
                    if (payload_last)
                        state <= FCS;

                FCS:
                    if (fcs_done)
                        state <= GAP_WAIT;

                GAP_WAIT:
                    if (gap_done)
                        state <= IDLE;

                default:
                    state <= IDLE;
            endcase
        end
    end

    // The IPv4 header is run through the byte multiplexer once while the
    // preamble is prepared and sent, and its sum gives the checksum.
    always_ff @(posedge clk_eth) begin
        case (state)
            IDLE:     step <= '0;
            PREPARE:  step <= prepare_done ? '0 : step + 4'd1;
            FCS:      step <= fcs_done ? '0 : step + 4'd1;
            HEADER,
            PAYLOAD:  step <= '0;
            default:  step <= step + 4'd1;
        endcase

        // The chains are cleared while idle and before the header starts,
        // with the clear decided one cycle ahead.
        flush  <= state == IDLE && !starting || state == PREAMBLE && step == 4'd4;
        reload <= state == PREAMBLE && step == 4'd4;

        prepare_done  <= state == PREPARE && step == 4'd12;
        preamble_done <= state == PREAMBLE && step == 4'd6;
        fcs_done      <= state == FCS && step == 4'd2;
        gap_done      <= state == GAP_WAIT && step == 4'(GAP - 2);

        if (flush) begin
            position     <= '0;
            arp_position <= '0;
        end else begin
            position     <= position << 1;
            arp_position <= arp_position << 1;
        end
        if (start_mep || start_response)
            position[14] <= 1'b1;
        if (start_arp)
            arp_position[14] <= 1'b1;
        if (reload && !is_arp)
            position[0] <= 1'b1;
        if (reload && is_arp)
            arp_position[0] <= 1'b1;

        if (start_arp)
            kind <= KIND_ARP;
        if (start_response)
            kind <= KIND_RESPONSE;
        if (start_mep)
            kind <= KIND_MEP;

        // The response address is held with resp_valid, and the host address
        // may change with the next credit message, so both are copied. Before
        // the first grant only header-only MEPs are offered, and they go to
        // the broadcast addresses so that a host that waits for one can start.
        if (start_response) begin
            peer_mac  <= resp_mac;
            peer_ip   <= resp_ip;
            peer_port <= resp_port;
        end else if (start_mep && host_known) begin
            peer_mac  <= host_mac;
            peer_ip   <= host_ip;
            peer_port <= host_port;
        end else if (start_mep) begin
            peer_mac  <= BROADCAST_MAC;
            peer_ip   <= BROADCAST_IP;
            peer_port <= PORT_MEP;
        end

        if (start_mep) begin
            words     <= commit_end - read_ptr;
            last_word <= 1'b0;
        end else if (load_word) begin
            words     <= words - 11'd1;
            last_word <= words == 11'd1;
        end

        if (state == PAYLOAD)
            byte_index <= byte_index + 3'd1;
        else
            byte_index <= '0;
        last_byte   <= state == PAYLOAD && byte_index == 3'd6;
        header_load <= state == HEADER && selected_position[MEP_END] && kind == KIND_MEP;

        if (state == PREPARE && step == 4'd0) begin
            if (is_response) begin
                udp_length <= 16'd22;
                ip_length  <= 16'd42;
            end else begin
                udp_length <= {2'b00, words, 3'b000} + 16'd8;
                ip_length  <= {2'b00, words, 3'b000} + 16'd28;
            end
        end

        if (load_word)
            shift <= buffer_data;
        else
            shift <= {shift[55:0], 8'h00};
    end

    // The identification runs on through a reset, so it always steps by one.
    initial ident = '0;

    always_ff @(posedge clk_eth) begin
        if (start_response || start_mep)
            ident <= ident + 16'd1;
    end

    // =========================================================================
    // Header bytes
    // =========================================================================

    // position (IPv4) or arp_position is one-hot over the header bytes, so
    // each byte is selected by one register instead of a decoded offset. The
    // selection passes two registers on its way to header_next, so position
    // runs two bytes ahead of sent_position, the byte going out.
    logic [15:0] source_port;
    logic [15:0] header_checksum;
    logic [7:0]  arp_bytes [HEADER_BYTES];
    logic [7:0]  ip_bytes [HEADER_BYTES];
    logic [7:0]  header_byte;

    assign source_port     = is_response ? PORT_REGISTER : PORT_MEP;
    assign header_checksum = ~checksum[15:0];

    always_comb begin
        for (int k = 0; k < HEADER_BYTES; k++) begin
            arp_bytes[k] = 8'h00;
            ip_bytes[k]  = 8'h00;
        end

        // ARP reply, whose bytes 28 to 37 come through the selects below
        for (int k = 0; k < 6; k++) begin
            arp_bytes[k]      = arp_mac[8 * (5 - k) +: 8];
            arp_bytes[6 + k]  = OWN_MAC[8 * (5 - k) +: 8];
            arp_bytes[22 + k] = OWN_MAC[8 * (5 - k) +: 8];
        end
        for (int k = 0; k < 4; k++)
            arp_bytes[38 + k] = arp_ip[8 * (3 - k) +: 8];
        arp_bytes[12] = 8'h08;
        arp_bytes[13] = 8'h06;
        arp_bytes[15] = 8'h01;
        arp_bytes[16] = 8'h08;
        arp_bytes[18] = 8'h06;
        arp_bytes[19] = 8'h04;
        arp_bytes[21] = 8'h02;

        // IPv4 and UDP
        for (int k = 0; k < 6; k++) begin
            ip_bytes[k]     = peer_mac[8 * (5 - k) +: 8];
            ip_bytes[6 + k] = OWN_MAC[8 * (5 - k) +: 8];
        end
        for (int k = 0; k < 4; k++) begin
            ip_bytes[26 + k] = own_ip[8 * (3 - k) +: 8];
            ip_bytes[30 + k] = peer_ip[8 * (3 - k) +: 8];
        end
        for (int k = 0; k < 14; k++)
            ip_bytes[42 + k] = resp_data[8 * (13 - k) +: 8];
        ip_bytes[12] = 8'h08;
        ip_bytes[14] = 8'h45;
        ip_bytes[16] = ip_length[15:8];
        ip_bytes[17] = ip_length[7:0];
        ip_bytes[18] = ident[15:8];
        ip_bytes[19] = ident[7:0];
        ip_bytes[20] = 8'h40;
        ip_bytes[22] = 8'h40;
        ip_bytes[23] = 8'h11;
        ip_bytes[24] = header_checksum[15:8];
        ip_bytes[25] = header_checksum[7:0];
        ip_bytes[34] = source_port[15:8];
        ip_bytes[35] = source_port[7:0];
        ip_bytes[36] = peer_port[15:8];
        ip_bytes[37] = peer_port[7:0];
        ip_bytes[38] = udp_length[15:8];
        ip_bytes[39] = udp_length[7:0];
    end

    // Groups of four positions are combined in a first register stage.
    localparam int GROUP  = 4;
    localparam int GROUPS = (HEADER_BYTES + GROUP - 1) / GROUP;

    logic [7:0][GROUPS-1:0] group_bits;

    // The ARP reply repeats the requester address and shares own_ip with the
    // IPv4 header, so those positions share one select each.
    logic [HEADER_BYTES-1:0] ip_select;
    logic [HEADER_BYTES-1:0] arp_select;

    always_comb begin
        ip_select  = position;
        arp_select = arp_position;
        for (int j = 0; j < 6; j++) begin
            arp_select[j]      = arp_position[j] || arp_position[32 + j];
            arp_select[32 + j] = 1'b0;
        end
        for (int j = 0; j < 4; j++) begin
            ip_select[26 + j]  = position[26 + j] || arp_position[28 + j];
            arp_select[28 + j] = 1'b0;
        end
        for (int j = 42; j < HEADER_BYTES; j++)
            ip_select[j] = position[j] && is_response;
    end

    for (genvar b = 0; b < 8; b++) begin : g_header_bit
        logic [GROUP*GROUPS-1:0] selected;

        for (genvar k = 0; k < GROUP * GROUPS; k++) begin : g_position
            if (k < HEADER_BYTES) begin : g_used
                assign selected[k] = arp_select[k] && arp_bytes[k][b]
                                     || ip_select[k] && ip_bytes[k][b];
            end else begin : g_spare
                assign selected[k] = 1'b0;
            end
        end

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
            always_ff @(posedge clk_eth)
                group_bits[b][g] <= |selected[GROUP * g +: GROUP];
        end

        assign header_byte[b] = |group_bits[b];
    end

    logic [7:0]              header_next;
    logic                    arp_end;

    always_ff @(posedge clk_eth) begin
        header_next       <= header_byte;
        selected_position <= position;
        sent_position     <= selected_position;
        arp_end           <= arp_position[HEADER_BYTES-1];
        arp_last          <= arp_end;
    end

    // -------------------------------------------------------------------------
    // IPv4 header checksum
    // -------------------------------------------------------------------------

    // Bytes 14 to 33 pass during PREPARE and PREAMBLE and are added one cycle
    // after they leave header_next. The carry of bit 16 goes back in with the
    // next step, and zeros are added from then on, so the sum has settled
    // long before header byte 24.
    logic        odd_byte;
    logic        checksum_byte;
    logic [15:0] addend;

    always_ff @(posedge clk_eth) begin
        odd_byte      <= |(selected_position & {(HEADER_BYTES / 2){2'b10}});
        checksum_byte <= (state == PREPARE || state == PREAMBLE) && |selected_position[33:14]
                         && !selected_position[24] && !selected_position[25];

        if (!checksum_byte)
            addend <= 16'h0000;
        else if (odd_byte)
            addend <= {8'h00, header_next};
        else
            addend <= {header_next, 8'h00};

        if (state == IDLE)
            checksum <= '0;
        else
            checksum <= 17'(checksum[15:0]) + 17'(checksum[16]) + 17'(addend);
    end

    // =========================================================================
    // Byte stream and FCS
    // =========================================================================

    // The CRC is linear, so the share of each byte is worked out while the
    // byte passes gen_byte and only the share of the old CRC is left for the
    // cycle after. shift has run empty by the time a header is sent, and
    // header_next holds zeros while a MEP payload is sent, so the two are
    // simply merged. The preamble is outside the CRC and needs no share.
    logic        pre_enable;
    logic        pre_crc;
    logic        pre_fcs;
    logic [7:0]  pre_byte;
    logic        gen_enable;
    logic        gen_crc;
    logic        gen_fcs;
    logic [7:0]  gen_byte;
    logic [31:0] byte_share;
    logic [31:0] next_share;
    logic [31:0] crc;
    logic [31:0] crc_share;

    initial begin
        pre_enable = 1'b0;
        gen_enable = 1'b0;
        tx_enable  = 1'b0;
    end

    always_ff @(posedge clk_eth) begin
        pre_enable <= state == PREAMBLE || state == HEADER || state == PAYLOAD || state == FCS;
        pre_crc    <= state == HEADER || state == PAYLOAD;
        pre_fcs    <= state == FCS;
        if (state == PREAMBLE)
            pre_byte <= step == 4'd7 ? 8'hD5 : 8'h55;
        else
            pre_byte <= header_next | shift[63:56];

        gen_enable <= pre_enable;
        gen_crc    <= pre_crc;
        gen_fcs    <= pre_fcs;
        gen_byte   <= pre_byte;
        byte_share <= next_share;
    end

    eth_crc32 byte_step (
        .crc  (32'h0000_0000),
        .data (pre_byte),
        .next (next_share)
    );

    eth_crc32 crc_step (
        .crc  (crc),
        .data (8'h00),
        .next (crc_share)
    );

    always_ff @(posedge clk_eth) begin
        if (gen_crc)
            crc <= crc_share ^ byte_share;
        else if (gen_fcs)
            crc <= {8'hFF, crc[31:8]};
        else
            crc <= '1;

        tx_enable <= gen_enable;
        tx_data   <= gen_fcs ? ~crc[7:0] : gen_byte;
    end

    // =========================================================================
    // Frame counter
    // =========================================================================

    always_ff @(posedge clk_eth) begin
        if (!live)
            count_frames_out <= '0;
        else if (frame_end && count_frames_out != 16'hFFFF)
            count_frames_out <= count_frames_out + 16'd1;
    end

endmodule
