// =============================================================================
// tb_link_decoder.sv    Tree decoder of one link
// =============================================================================

module tb_link_decoder (
    input  logic        clk_core,
    input  logic        rst_core_n,

    input  logic        char_valid,
    output logic        char_ready,
    input  logic        char_k,
    input  logic [7:0]  char_data,
    input  logic        link_trained,
    output logic        flush,
    input  logic        flush_done,

    input  logic [3:0]  link_number,
    input  logic [31:0] crossing_current,
    input  logic [31:0] crossing_previous,
    input  logic [7:0]  reset_count,
    input  logic        previous_open,
    input  logic [15:0] latency_max,
    input  logic [15:0] margin,
    input  logic [15:0] window,

    output logic        head_valid,
    input  logic        head_ready,
    output logic [39:0] head_id,
    output logic        head_previous,
    output logic        head_truncated,

    output logic [1:0]  hit_valid,
    input  logic        hit_ready,
    output logic [16:0] hit_addr0,
    output logic [16:0] hit_addr1,

    output logic        end_valid,
    input  logic        end_ready,
    output logic        end_dropped,
    output logic [3:0]  end_cause,

    output logic        link_idle,
    output logic        drop_valid,
    output logic [3:0]  drop_cause,
    output logic        lost,
    output logic [15:0] latency
);

    link_decoder decoder (.*);

endmodule
