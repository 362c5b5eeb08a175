// =============================================================================
// tb_plane_path.sv    Four fragment buffers feeding one plane lane
// =============================================================================

module tb_plane_path (
    input  logic             clk_core,
    input  logic             rst_core_n,

    // -------------------------------------------------------------------------
    // Decoder outputs, one per region
    // -------------------------------------------------------------------------

    input  logic [3:0]        head_valid,
    output logic [3:0]        head_ready,
    input  logic [3:0][39:0]  head_id,
    input  logic [3:0]        head_previous,
    input  logic [3:0]        head_truncated,
    input  logic [3:0][1:0]   hit_valid,
    output logic [3:0]        hit_ready,
    input  logic [3:0][16:0]  hit_addr0,
    input  logic [3:0][16:0]  hit_addr1,
    input  logic [3:0]        end_valid,
    output logic [3:0]        end_ready,
    input  logic [3:0]        end_dropped,
    input  logic [3:0]        decoder_idle,
    input  logic [3:0]        lost,

    // -------------------------------------------------------------------------
    // Offer and claim, work items
    // -------------------------------------------------------------------------

    output logic [3:0]        next_valid,
    output logic [3:0][39:0]  next_id,
    output logic [3:0]        next_previous,
    output logic [3:0]        next_done,
    output logic [3:0]        next_dropped,
    output logic [3:0][10:0]  next_hits,
    output logic [3:0]        next_truncated,
    output logic [3:0]        next_lost,
    input  logic [3:0]        claim,
    output logic [3:0]        link_idle,

    input  logic              work_valid,
    output logic              work_ready,
    input  logic [3:0]        work_regions,
    input  logic [3:0]        work_dropped,

    // -------------------------------------------------------------------------
    // Buffer read ports, observed
    // -------------------------------------------------------------------------

    output logic [3:0]        forward_start,
    output logic [3:0][1:0]   forward_valid,
    output logic [3:0]        forward_ready,
    output logic [3:0][16:0]  forward_addr0,
    output logic [3:0][16:0]  forward_addr1,
    output logic [3:0]        forward_last,
    output logic [3:0]        read_start,
    output logic [3:0][1:0]   read_valid,
    output logic [3:0]        read_ready,
    output logic [3:0][16:0]  read_addr0,
    output logic [3:0][16:0]  read_addr1,
    output logic [3:0]        read_last,
    output logic [3:0]        read_release,

    // -------------------------------------------------------------------------
    // Plane lane output
    // -------------------------------------------------------------------------

    output logic              lane_valid,
    input  logic              lane_ready,
    output logic [1:0]        lane_kind,
    output logic [3:0]        lane_regions,
    output logic [1:0]        lane_count,
    output logic [18:0]       lane_addr0,
    output logic [18:0]       lane_addr1,
    output logic              lane_region_end,
    output logic [12:0]       lane_step,
    output logic [12:0]       lane_size
);

    for (genvar region = 0; region < 4; region++) begin : regions

        fragment_buffer buffer (
            .clk_core       (clk_core),
            .rst_core_n     (rst_core_n),
            .head_valid     (head_valid[region]),
            .head_ready     (head_ready[region]),
            .head_id        (head_id[region]),
            .head_previous  (head_previous[region]),
            .head_truncated (head_truncated[region]),
            .hit_valid      (hit_valid[region]),
            .hit_ready      (hit_ready[region]),
            .hit_addr0      (hit_addr0[region]),
            .hit_addr1      (hit_addr1[region]),
            .end_valid      (end_valid[region]),
            .end_ready      (end_ready[region]),
            .end_dropped    (end_dropped[region]),
            .end_cause      (4'd0),
            .decoder_idle   (decoder_idle[region]),
            .lost           (lost[region]),
            .next_valid     (next_valid[region]),
            .next_id        (next_id[region]),
            .next_previous  (next_previous[region]),
            .next_done      (next_done[region]),
            .next_dropped   (next_dropped[region]),
            .next_window    (),
            .next_hits      (next_hits[region]),
            .next_truncated (next_truncated[region]),
            .next_lost      (next_lost[region]),
            .claim          (claim[region]),
            .link_idle      (link_idle[region]),
            .forward_start  (forward_start[region]),
            .forward_valid  (forward_valid[region]),
            .forward_ready  (forward_ready[region]),
            .forward_addr0  (forward_addr0[region]),
            .forward_addr1  (forward_addr1[region]),
            .forward_last   (forward_last[region]),
            .read_start     (read_start[region]),
            .read_valid     (read_valid[region]),
            .read_ready     (read_ready[region]),
            .read_addr0     (read_addr0[region]),
            .read_addr1     (read_addr1[region]),
            .read_last      (read_last[region]),
            .read_release   (read_release[region])
        );

    end

    plane_lane lane (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .work_valid      (work_valid),
        .work_ready      (work_ready),
        .work_regions    (work_regions),
        .work_dropped    (work_dropped),
        .forward_start   (forward_start),
        .forward_valid   (forward_valid),
        .forward_ready   (forward_ready),
        .forward_addr0   (forward_addr0),
        .forward_addr1   (forward_addr1),
        .forward_last    (forward_last),
        .read_start      (read_start),
        .read_valid      (read_valid),
        .read_ready      (read_ready),
        .read_addr0      (read_addr0),
        .read_addr1      (read_addr1),
        .read_last       (read_last),
        .read_release    (read_release),
        .lane_valid      (lane_valid),
        .lane_ready      (lane_ready),
        .lane_kind       (lane_kind),
        .lane_regions    (lane_regions),
        .lane_count      (lane_count),
        .lane_addr0      (lane_addr0),
        .lane_addr1      (lane_addr1),
        .lane_region_end (lane_region_end),
        .lane_step       (lane_step),
        .lane_size       (lane_size)
    );

endmodule
