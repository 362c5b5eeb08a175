// =============================================================================
// hub_top.sv    Pixel readout hub, device top level
// =============================================================================

module hub_top (
    // front-end links and commands
    input  logic [15:0] link_rx_p,
    output logic [3:0]  fe_clk_p,
    output logic        fe_cmd_p,
    output logic        throttle_p,

    // timing input
    input  logic        ttc_clk_p,
    input  logic        ttc_data_p,

    // Ethernet PHYs
    output logic [3:0]  rgmii_txc,
    output logic [3:0]  rgmii_tx_ctl,
    output logic [15:0] rgmii_txd,
    input  logic [3:0]  rgmii_rxc,
    input  logic [3:0]  rgmii_rx_ctl,
    input  logic [15:0] rgmii_rxd,
    output logic        mdc,
    inout  wire         mdio,
    output logic        phy_reset_n,

    // board
    input  logic        clk_osc,
    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso,
    inout  wire         i2c_scl,
    inout  wire         i2c_sda,
    output logic        reconfig_n
);

    // -------------------------------------------------------------------------
    // Clocks, resets and timing
    // -------------------------------------------------------------------------

    logic clk_bx, clk_link, clk_core, clk_eth, clk_eth_90, clk_ctrl;
    logic rst_bx_n, rst_link_n, rst_core_n, rst_eth_n, rst_ctrl_n, rst_power_n;
    logic [3:0] rst_rx_n;

    logic [8:0]  reset_request, domain_in_reset;
    logic [15:0] lock_hold, calib_delay;
    logic        timing_present, timing_lost, core_on_local, core_forced;
    logic [31:0] count_losses, count_resets, count_reserved, count_marks_lost;

    logic        throttle, timing_loss, accept_enable, previous_open;
    logic [39:0] time_current, time_previous;
    logic        calib_valid, calib_ready;
    logic [39:0] calib_id;

    timing_unit timing (
        .ttc_clk          (ttc_clk_p),
        .ttc_data         (ttc_data_p),
        .clk_osc          (clk_osc),
        .fe_cmd           (fe_cmd_p),
        .throttle_out     (throttle_p),
        .fe_clk           (fe_clk_p),
        .clk_rx           (rgmii_rxc),
        .clk_bx           (clk_bx),
        .clk_link         (clk_link),
        .clk_core         (clk_core),
        .clk_eth          (clk_eth),
        .clk_eth_90       (clk_eth_90),
        .clk_ctrl         (clk_ctrl),
        .rst_bx_n         (rst_bx_n),
        .rst_link_n       (rst_link_n),
        .rst_core_n       (rst_core_n),
        .rst_eth_n        (rst_eth_n),
        .rst_ctrl_n       (rst_ctrl_n),
        .rst_power_n      (rst_power_n),
        .rst_rx_n         (rst_rx_n),
        .reset_request    (reset_request),
        .domain_in_reset  (domain_in_reset),
        .lock_hold        (lock_hold),
        .calib_delay      (calib_delay),
        .timing_present   (timing_present),
        .timing_lost      (timing_lost),
        .core_on_local    (core_on_local),
        .core_forced      (core_forced),
        .count_losses     (count_losses),
        .count_resets     (count_resets),
        .count_reserved   (count_reserved),
        .count_marks_lost (count_marks_lost),
        .throttle         (throttle),
        .timing_loss      (timing_loss),
        .accept_enable    (accept_enable),
        .time_current     (time_current),
        .time_previous    (time_previous),
        .previous_open    (previous_open),
        .epoch_change     (),
        .previous_final   (),
        .calib_valid      (calib_valid),
        .calib_ready      (calib_ready),
        .calib_id         (calib_id)
    );

    // -------------------------------------------------------------------------
    // Link receivers
    // -------------------------------------------------------------------------

    logic [15:0]       char_valid, char_ready, char_k, link_trained, flush, flush_done;
    logic [15:0][7:0]  char_data;
    logic [15:0]       link_retrain;
    logic [15:0][6:0]  link_tap;
    logic [15:0][15:0] link_code_errors, link_overflows;
    logic [15:0][1:0]  rx_bits;
    logic [15:0]       delay_load_n, delay_move, delay_direction;

    for (genvar link = 0; link < 16; link++) begin : links

        link_input_cell input_cell (
            .clk             (clk_link),
            .pad             (link_rx_p[link]),
            .delay_load_n    (delay_load_n[link]),
            .delay_move      (delay_move[link]),
            .delay_direction (delay_direction[link]),
            .delay_limit     (),
            .data            (rx_bits[link])
        );

    end

    // The four links of a plane share one eye-scan trainer.
    for (genvar plane = 0; plane < 4; plane++) begin : planes

        link_quad receivers (
            .clk_link           (clk_link),
            .rst_link_n         (rst_link_n),
            .rx_bits            (rx_bits[plane*4 +: 4]),
            .delay_load_n       (delay_load_n[plane*4 +: 4]),
            .delay_move         (delay_move[plane*4 +: 4]),
            .delay_direction    (delay_direction[plane*4 +: 4]),
            .clk_core           (clk_core),
            .rst_core_n         (rst_core_n),
            .char_valid         (char_valid[plane*4 +: 4]),
            .char_ready         (char_ready[plane*4 +: 4]),
            .char_k             (char_k[plane*4 +: 4]),
            .char_data          (char_data[plane*4 +: 4]),
            .link_trained       (link_trained[plane*4 +: 4]),
            .flush              (flush[plane*4 +: 4]),
            .flush_done         (flush_done[plane*4 +: 4]),
            .retrain            (link_retrain[plane*4 +: 4]),
            .status_tap         (link_tap[plane*4 +: 4]),
            .status_code_errors (link_code_errors[plane*4 +: 4]),
            .status_overflows   (link_overflows[plane*4 +: 4])
        );

    end

    // -------------------------------------------------------------------------
    // Event building
    // -------------------------------------------------------------------------

    logic [15:0]       link_enable;
    logic [15:0]       latency_max, margin, window;
    logic [3:0]        host_enable;
    logic              mep_small;
    logic [15:0]       age_limit;
    logic [19:0]       starve_time;
    logic [7:0]        hub_number;
    logic              inject_arm;
    logic [7:0]        inject_flip;

    logic [3:0]        mep_valid, mep_ready, sent_valid;
    logic [3:0][11:0]  mep_addr;
    logic [3:0][10:0]  mep_words;
    logic [3:0][31:0]  mep_seq;
    logic [3:0][15:0]  mep_flags, mep_count, mep_epoch, mep_bytes;
    logic [3:0][39:0]  mep_first_id;
    logic [7:0]        mep_source;
    logic [3:0]        grant_valid, phy_up;
    logic [3:0][15:0]  grant_epoch;
    logic [3:0][31:0]  grant_value;
    logic [3:0]        read_enable, read_single, read_double;
    logic [3:0][11:0]  read_addr;
    logic [3:0][63:0]  read_data;

    logic [3:0]        host_starved;
    logic [3:0][12:0]  bank_free;
    logic [3:0][15:0]  count_epoch_old, count_far_ahead, count_starved;
    logic [15:0]       count_long, count_truncated;
    logic [15:0]       link_idle;
    logic [15:0][15:0] link_latency;
    logic [15:0]       drop_valid;
    logic [15:0][3:0]  drop_cause;
    logic [31:0]       count_events, count_incomplete, count_late, count_out_of_step;
    logic [3:0][15:0]  count_single, count_double;
    logic [15:0]       count_discarded;

    hub_core core (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .char_valid        (char_valid),
        .char_ready        (char_ready),
        .char_k            (char_k),
        .char_data         (char_data),
        .link_trained      (link_trained),
        .flush             (flush),
        .flush_done        (flush_done),
        .time_current      (time_current),
        .time_previous     (time_previous),
        .previous_open     (previous_open),
        .timing_loss       (timing_loss),
        .accept_enable     (accept_enable),
        .calib_valid       (calib_valid),
        .calib_ready       (calib_ready),
        .calib_id          (calib_id),
        .link_enable       (link_enable),
        .latency_max       (latency_max),
        .margin            (margin),
        .window            (window),
        .host_enable       (host_enable),
        .mep_small         (mep_small),
        .age_limit         (age_limit),
        .starve_time       (starve_time),
        .hub_number        (hub_number),
        .inject_arm        (inject_arm),
        .inject_flip       (inject_flip),
        .mep_valid         (mep_valid),
        .mep_ready         (mep_ready),
        .mep_addr          (mep_addr),
        .mep_words         (mep_words),
        .mep_seq           (mep_seq),
        .mep_flags         (mep_flags),
        .mep_count         (mep_count),
        .mep_first_id      (mep_first_id),
        .mep_epoch         (mep_epoch),
        .mep_bytes         (mep_bytes),
        .mep_source        (mep_source),
        .sent_valid        (sent_valid),
        .grant_valid       (grant_valid),
        .grant_epoch       (grant_epoch),
        .grant_value       (grant_value),
        .phy_up            (phy_up),
        .read_enable       (read_enable),
        .read_addr         (read_addr),
        .read_data         (read_data),
        .read_single       (read_single),
        .read_double       (read_double),
        .throttle          (throttle),
        .host_starved      (host_starved),
        .bank_free         (bank_free),
        .count_epoch_old   (count_epoch_old),
        .count_far_ahead   (count_far_ahead),
        .count_starved     (count_starved),
        .count_long        (count_long),
        .count_truncated   (count_truncated),
        .link_idle         (link_idle),
        .link_latency      (link_latency),
        .drop_valid        (drop_valid),
        .drop_cause        (drop_cause),
        .count_events      (count_events),
        .count_incomplete  (count_incomplete),
        .count_late        (count_late),
        .count_out_of_step (count_out_of_step),
        .count_single      (count_single),
        .count_double      (count_double),
        .count_discarded   (count_discarded)
    );

    // -------------------------------------------------------------------------
    // Ethernet ports
    // -------------------------------------------------------------------------

    logic [3:0][31:0]       own_ip;
    logic [3:0]             eth_link_up, host_known;
    logic [3:0][12:0][15:0] eth_counts;

    logic         req_valid, req_ready, resp_valid, resp_ready;
    logic [15:0]  req_type, req_sequence, req_port, resp_port;
    logic [31:0]  req_address, req_data, req_ip, resp_ip;
    logic [47:0]  req_mac, resp_mac;
    logic [111:0] resp_data;

    for (genvar port = 0; port < 4; port++) begin : ports

        logic         port_req_valid, port_req_ready, port_resp_valid, port_resp_ready;
        logic [15:0]  port_req_type, port_req_sequence, port_req_port;
        logic [31:0]  port_req_address, port_req_data, port_req_ip;
        logic [47:0]  port_req_mac;

        // Register access is answered on port 0 only.
        if (port == 0) begin : control
            assign req_valid        = port_req_valid;
            assign port_req_ready   = req_ready;
            assign req_type         = port_req_type;
            assign req_sequence     = port_req_sequence;
            assign req_address      = port_req_address;
            assign req_data         = port_req_data;
            assign req_mac          = port_req_mac;
            assign req_ip           = port_req_ip;
            assign req_port         = port_req_port;
            assign port_resp_valid  = resp_valid;
            assign resp_ready       = port_resp_ready;
        end else begin : data_only
            assign port_req_ready   = 1'b1;
            assign port_resp_valid  = 1'b0;
        end

        eth_port #(
            .PORT (port)
        ) mac (
            .clk_rx              (rgmii_rxc[port]),
            .rst_rx_n            (rst_rx_n[port]),
            .clk_eth             (clk_eth),
            .clk_eth_90          (clk_eth_90),
            .rst_eth_n           (rst_eth_n),
            .clk_core            (clk_core),
            .rst_core_n          (rst_core_n),
            .rgmii_rxd           (rgmii_rxd[port*4 +: 4]),
            .rgmii_rx_ctl        (rgmii_rx_ctl[port]),
            .rgmii_txd           (rgmii_txd[port*4 +: 4]),
            .rgmii_tx_ctl        (rgmii_tx_ctl[port]),
            .rgmii_txc           (rgmii_txc[port]),
            .own_ip              (own_ip[port]),
            .mep_valid           (mep_valid[port]),
            .mep_ready           (mep_ready[port]),
            .mep_addr            (mep_addr[port]),
            .mep_words           (mep_words[port]),
            .mep_seq             (mep_seq[port]),
            .mep_flags           (mep_flags[port]),
            .mep_count           (mep_count[port]),
            .mep_first_id        (mep_first_id[port]),
            .mep_epoch           (mep_epoch[port]),
            .mep_bytes           (mep_bytes[port]),
            .mep_source          (mep_source),
            .sent_valid          (sent_valid[port]),
            .read_enable         (read_enable[port]),
            .read_addr           (read_addr[port]),
            .read_data           (read_data[port]),
            .read_double         (read_double[port]),
            .grant_valid         (grant_valid[port]),
            .grant_epoch         (grant_epoch[port]),
            .grant_value         (grant_value[port]),
            .req_valid           (port_req_valid),
            .req_ready           (port_req_ready),
            .req_type            (port_req_type),
            .req_sequence        (port_req_sequence),
            .req_address         (port_req_address),
            .req_data            (port_req_data),
            .req_mac             (port_req_mac),
            .req_ip              (port_req_ip),
            .req_port            (port_req_port),
            .resp_valid          (port_resp_valid),
            .resp_ready          (port_resp_ready),
            .resp_data           (resp_data),
            .resp_mac            (resp_mac),
            .resp_ip             (resp_ip),
            .resp_port           (resp_port),
            .link_up             (eth_link_up[port]),
            .link_up_core        (phy_up[port]),
            .host_known          (host_known[port]),
            .count_frames_in     (eth_counts[port][0]),
            .count_frames_out    (eth_counts[port][1]),
            .count_rx_error      (eth_counts[port][2]),
            .count_fcs_error     (eth_counts[port][3]),
            .count_drop_mac      (eth_counts[port][4]),
            .count_drop_type     (eth_counts[port][5]),
            .count_drop_arp      (eth_counts[port][6]),
            .count_drop_ip       (eth_counts[port][7]),
            .count_drop_checksum (eth_counts[port][8]),
            .count_drop_address  (eth_counts[port][9]),
            .count_drop_port     (eth_counts[port][10]),
            .count_drop_credit   (eth_counts[port][11]),
            .count_drop_register (eth_counts[port][12])
        );

    end

    // -------------------------------------------------------------------------
    // Register bus and board control
    // -------------------------------------------------------------------------

    logic [3:0]       bus_request, bus_answer, bus_refused;
    logic [3:0][42:0] bus_word;
    logic [3:0][32:0] bus_response;

    logic mdio_out, mdio_drive, i2c_scl_drive, i2c_sda_drive;

    control_unit control (
        .clk_eth          (clk_eth),
        .rst_eth_n        (rst_eth_n),
        .clk_ctrl         (clk_ctrl),
        .rst_ctrl_n       (rst_ctrl_n),
        .rst_power_n      (rst_power_n),
        .req_valid        (req_valid),
        .req_ready        (req_ready),
        .req_type         (req_type),
        .req_sequence     (req_sequence),
        .req_address      (req_address),
        .req_data         (req_data),
        .req_mac          (req_mac),
        .req_ip           (req_ip),
        .req_port         (req_port),
        .resp_valid       (resp_valid),
        .resp_ready       (resp_ready),
        .resp_data        (resp_data),
        .resp_mac         (resp_mac),
        .resp_ip          (resp_ip),
        .resp_port        (resp_port),
        .bus_request      (bus_request),
        .bus_word         (bus_word),
        .bus_answer       (bus_answer),
        .bus_refused      (bus_refused),
        .bus_response     (bus_response),
        .reset_request    (reset_request),
        .domain_in_reset  (domain_in_reset),
        .lock_hold        (lock_hold),
        .calib_delay      (calib_delay),
        .timing_present   (timing_present),
        .timing_lost      (timing_lost),
        .core_on_local    (core_on_local),
        .core_forced      (core_forced),
        .count_losses     (count_losses),
        .count_resets     (count_resets),
        .count_reserved   (count_reserved),
        .count_marks_lost (count_marks_lost),
        .flash_cs_n       (flash_cs_n),
        .flash_mosi       (flash_mosi),
        .flash_miso       (flash_miso),
        .flash_sck_model  (),
        .reconfig_n       (reconfig_n),
        .i2c_scl_in       (i2c_scl),
        .i2c_sda_in       (i2c_sda),
        .i2c_scl_drive    (i2c_scl_drive),
        .i2c_sda_drive    (i2c_sda_drive),
        .mdc              (mdc),
        .mdio_out         (mdio_out),
        .mdio_drive       (mdio_drive),
        .mdio_in          (mdio),
        .phy_reset_n      (phy_reset_n)
    );

    assign mdio    = mdio_drive    ? mdio_out : 1'bz;
    assign i2c_scl = i2c_scl_drive ? 1'b0     : 1'bz;
    assign i2c_sda = i2c_sda_drive ? 1'b0     : 1'bz;

    // Register slaves, bus index 0 core, 1 eth, 2 bx, 3 link
    reg_core core_registers (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .rst_ctrl_n        (rst_ctrl_n),
        .bus_request       (bus_request[0]),
        .bus_word          (bus_word[0]),
        .bus_answer        (bus_answer[0]),
        .bus_refused       (bus_refused[0]),
        .bus_response      (bus_response[0]),
        .link_enable       (link_enable),
        .link_retrain      (link_retrain),
        .link_usable       (),
        .link_trained      (link_trained),
        .link_tap          (link_tap),
        .link_idle         (link_idle),
        .link_latency      (link_latency),
        .link_code_errors  (link_code_errors),
        .link_overflows    (link_overflows),
        .drop_valid        (drop_valid),
        .drop_cause        (drop_cause),
        .latency_max       (latency_max),
        .margin            (margin),
        .window            (window),
        .count_events      (count_events),
        .count_incomplete  (count_incomplete),
        .count_late        (count_late),
        .count_out_of_step (count_out_of_step),
        .host_enable       (host_enable),
        .mep_small         (mep_small),
        .age_limit         (age_limit),
        .starve_time       (starve_time),
        .hub_number        (hub_number),
        .throttle          (throttle),
        .host_starved      (host_starved),
        .bank_free         (bank_free),
        .count_epoch_old   (count_epoch_old),
        .count_far_ahead   (count_far_ahead),
        .count_starved     (count_starved),
        .count_long        (count_long),
        .count_truncated   (count_truncated),
        .count_discarded   (count_discarded),
        .inject_arm        (inject_arm),
        .inject_flip       (inject_flip),
        .count_single      (count_single),
        .count_double      (count_double)
    );

    reg_eth eth_registers (
        .clk_eth      (clk_eth),
        .rst_eth_n    (rst_eth_n),
        .rst_ctrl_n   (rst_ctrl_n),
        .bus_request  (bus_request[1]),
        .bus_word     (bus_word[1]),
        .bus_answer   (bus_answer[1]),
        .bus_refused  (bus_refused[1]),
        .bus_response (bus_response[1]),
        .own_ip       (own_ip),
        .link_up      (eth_link_up),
        .host_known   (host_known),
        .counts       (eth_counts)
    );

    reg_basic bx_registers (
        .clk          (clk_bx),
        .rst_n        (rst_bx_n),
        .rst_ctrl_n   (rst_ctrl_n),
        .bus_request  (bus_request[2]),
        .bus_word     (bus_word[2]),
        .bus_answer   (bus_answer[2]),
        .bus_refused  (bus_refused[2]),
        .bus_response (bus_response[2])
    );

    reg_basic link_registers (
        .clk          (clk_link),
        .rst_n        (rst_link_n),
        .rst_ctrl_n   (rst_ctrl_n),
        .bus_request  (bus_request[3]),
        .bus_word     (bus_word[3]),
        .bus_answer   (bus_answer[3]),
        .bus_refused  (bus_refused[3]),
        .bus_response (bus_response[3])
    );

endmodule
