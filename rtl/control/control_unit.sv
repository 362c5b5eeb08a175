// =============================================================================
// control_unit.sv    Register front end, bus and clk_ctrl registers
// =============================================================================

module control_unit #(
    parameter int BUS_TIMEOUT_CYCLES   = 65536,
    parameter int FRONT_TIMEOUT_CYCLES = 262144,
    parameter int DEFER_CYCLES         = 8192,
    parameter int PULSE_CYCLES         = 1024,
    parameter int MDIO_HALF_CYCLES     = 13,
    parameter int I2C_STUCK_CYCLES     = 1 << 20
) (
    input  logic             clk_eth,
    input  logic             rst_eth_n,
    input  logic             clk_ctrl,
    input  logic             rst_ctrl_n,
    input  logic             rst_power_n,

    // port 0 requests and responses, clk_eth
    input  logic             req_valid,
    output logic             req_ready,
    input  logic [15:0]      req_type,
    input  logic [15:0]      req_sequence,
    input  logic [31:0]      req_address,
    input  logic [31:0]      req_data,
    input  logic [47:0]      req_mac,
    input  logic [31:0]      req_ip,
    input  logic [15:0]      req_port,
    output logic             resp_valid,
    input  logic             resp_ready,
    output logic [111:0]     resp_data,
    output logic [47:0]      resp_mac,
    output logic [31:0]      resp_ip,
    output logic [15:0]      resp_port,

    // register bus to clk_core, clk_eth, clk_bx and clk_link
    output logic [3:0]       bus_request,
    output logic [3:0][42:0] bus_word,
    input  logic [3:0]       bus_answer,
    input  logic [3:0]       bus_refused,
    input  logic [3:0][32:0] bus_response,

    // reset controller
    output logic [8:0]       reset_request,
    input  logic [8:0]       domain_in_reset,

    // timing unit
    output logic [15:0]      lock_hold,
    output logic [15:0]      calib_delay,
    input  logic             timing_present,
    input  logic             timing_lost,
    input  logic             core_on_local,
    input  logic             core_forced,
    input  logic [31:0]      count_losses,
    input  logic [31:0]      count_resets,
    input  logic [31:0]      count_reserved,
    input  logic [31:0]      count_marks_lost,

    // flash and reconfiguration
    output logic             flash_cs_n,
    output logic             flash_mosi,
    input  logic             flash_miso,
    output logic             flash_sck_model,
    output logic             reconfig_n,

    // I2C, a drive bit pulls its line low
    input  logic             i2c_scl_in,
    input  logic             i2c_sda_in,
    output logic             i2c_scl_drive,
    output logic             i2c_sda_drive,

    // MDIO and PHY reset
    output logic             mdc,
    output logic             mdio_out,
    output logic             mdio_drive,
    input  logic             mdio_in,
    output logic             phy_reset_n
);

    // =========================================================================
    // Front end
    // =========================================================================

    logic        bus_start;
    logic        bus_write;
    logic [31:0] bus_address;
    logic [31:0] bus_data;
    logic        bus_done;
    logic [1:0]  bus_status;
    logic [31:0] bus_rdata;
    logic        kept_open;
    logic [15:0] kept_sequence;
    logic [31:0] kept_session;
    logic        event_executed;
    logic        event_replayed;
    logic        event_dropped;
    logic        event_bad_type;

    reg_front #(
        .TIMEOUT_CYCLES (FRONT_TIMEOUT_CYCLES)
    ) front (
        .clk_eth        (clk_eth),
        .rst_eth_n      (rst_eth_n),
        .clk_ctrl       (clk_ctrl),
        .rst_ctrl_n     (rst_ctrl_n),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_type       (req_type),
        .req_sequence   (req_sequence),
        .req_address    (req_address),
        .req_data       (req_data),
        .req_mac        (req_mac),
        .req_ip         (req_ip),
        .req_port       (req_port),
        .resp_valid     (resp_valid),
        .resp_ready     (resp_ready),
        .resp_data      (resp_data),
        .resp_mac       (resp_mac),
        .resp_ip        (resp_ip),
        .resp_port      (resp_port),
        .bus_start      (bus_start),
        .bus_write      (bus_write),
        .bus_address    (bus_address),
        .bus_data       (bus_data),
        .bus_done       (bus_done),
        .bus_status     (bus_status),
        .bus_rdata      (bus_rdata),
        .kept_open      (kept_open),
        .kept_sequence  (kept_sequence),
        .kept_session   (kept_session),
        .event_executed (event_executed),
        .event_replayed (event_replayed),
        .event_dropped  (event_dropped),
        .event_bad_type (event_bad_type)
    );

    // =========================================================================
    // Bus
    // =========================================================================

    logic        local_valid;
    logic [42:0] local_word;
    logic        local_ready;
    logic [32:0] local_response;

    reg_bus #(
        .TIMEOUT_CYCLES (BUS_TIMEOUT_CYCLES)
    ) bus (
        .clk_ctrl        (clk_ctrl),
        .rst_ctrl_n      (rst_ctrl_n),
        .bus_start       (bus_start),
        .bus_write       (bus_write),
        .bus_address     (bus_address),
        .bus_data        (bus_data),
        .bus_done        (bus_done),
        .bus_status      (bus_status),
        .bus_rdata       (bus_rdata),
        .domain_in_reset (domain_in_reset[3:0]),
        .local_valid     (local_valid),
        .local_word      (local_word),
        .local_ready     (local_ready),
        .local_response  (local_response),
        .cross_request   (bus_request),
        .cross_word      (bus_word),
        .cross_answer    (bus_answer),
        .cross_refused   (bus_refused),
        .cross_response  (bus_response)
    );

    // =========================================================================
    // clk_ctrl registers
    // =========================================================================

    reg_ctrl #(
        .DEFER_CYCLES     (DEFER_CYCLES),
        .PULSE_CYCLES     (PULSE_CYCLES),
        .MDIO_HALF_CYCLES (MDIO_HALF_CYCLES),
        .I2C_STUCK_CYCLES (I2C_STUCK_CYCLES)
    ) registers (
        .clk_ctrl         (clk_ctrl),
        .rst_ctrl_n       (rst_ctrl_n),
        .rst_power_n      (rst_power_n),
        .access_valid     (local_valid),
        .access_word      (local_word),
        .access_ready     (local_ready),
        .access_response  (local_response),
        .kept_open        (kept_open),
        .kept_sequence    (kept_sequence),
        .kept_session     (kept_session),
        .event_executed   (event_executed),
        .event_replayed   (event_replayed),
        .event_dropped    (event_dropped),
        .event_bad_type   (event_bad_type),
        .event_timeout    (bus_done && bus_status == 2'd3),
        .event_refused    (bus_done && bus_status == 2'd1),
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
        .flash_sck_model  (flash_sck_model),
        .reconfig_n       (reconfig_n),
        .i2c_scl_in       (i2c_scl_in),
        .i2c_sda_in       (i2c_sda_in),
        .i2c_scl_drive    (i2c_scl_drive),
        .i2c_sda_drive    (i2c_sda_drive),
        .mdc              (mdc),
        .mdio_out         (mdio_out),
        .mdio_drive       (mdio_drive),
        .mdio_in          (mdio_in),
        .phy_reset_n      (phy_reset_n)
    );

endmodule
