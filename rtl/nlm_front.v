// Matching front end

module nlm_front #(
    parameter LANES = 16
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [1:0]   tile_ready,
    input  wire [9:0]   cfg_w,
    input  wire         list_space,

    output wire [5:0]   ab_read_ce,
    output wire [7:0]   ab_read_addr,
    input  wire [719:0] ab_read_data,
    output wire [1:0]   ab_release,

    output wire [1:0]   cand_valid,
    output wire [31:0]  cand_dist,
    output wire [13:0]  cand_id,
    output wire         target_end,
    output wire         target_half,
    output wire [5:0]   target_index,
    output wire         target_last,
    output wire         front_idle
);

    localparam ROWS_B = LANES - 8;

    wire        read_ce;
    wire        read_fill;
    wire [5:0]  read_pair;
    wire [2:0]  read_position;
    wire        advance_ready;
    wire        launch_ready;
    wire        advance;
    wire        launch;
    wire [1:0]  band_load_second;
    wire [1:0]  band_shift;
    wire [7:0]  insert_select_a;
    wire [7:0]  insert_select_b;
    wire        dx_restart;
    wire        dx_step_a;
    wire        dx_step_b;
    wire        dx_jump_b;
    wire        row_half;
    wire        sum_accumulate;

    wire        band_start = advance | launch;

    wire [4319:0] window_view;
    wire [959:0]  staging_view;

    assign ab_read_ce = {6{read_ce}};

    nlm_match_control #(
        .LANES (LANES)
    ) control (
        .clk              (clk),
        .rst              (rst),
        .tile_ready       (tile_ready),
        .cfg_w            (cfg_w),
        .list_space       (list_space),
        .read_ce          (read_ce),
        .read_addr        (ab_read_addr),
        .read_fill        (read_fill),
        .read_pair        (read_pair),
        .read_position    (read_position),
        .ab_release       (ab_release),
        .advance_ready    (advance_ready),
        .launch_ready     (launch_ready),
        .advance          (advance),
        .launch           (launch),
        .band_load_second (band_load_second),
        .band_shift       (band_shift),
        .insert_select_a  (insert_select_a),
        .insert_select_b  (insert_select_b),
        .dx_restart       (dx_restart),
        .dx_step_a        (dx_step_a),
        .dx_step_b        (dx_step_b),
        .dx_jump_b        (dx_jump_b),
        .row_half         (row_half),
        .sum_accumulate   (sum_accumulate),
        .cand_valid       (cand_valid),
        .cand_id          (cand_id),
        .target_end       (target_end),
        .target_half      (target_half),
        .target_index     (target_index),
        .target_last      (target_last),
        .front_idle       (front_idle)
    );

    nlm_window window (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .ab_read_data  (ab_read_data),
        .read_ce       (read_ce),
        .read_fill     (read_fill),
        .read_pair     (read_pair),
        .read_position (read_position),
        .window_shift  (advance),
        .window_view   (window_view),
        .staging_view  (staging_view)
    );

    // frame views
    wire [1439:0] frame0 = window_view[1439:0];
    wire [1439:0] frame1 = window_view[2879:1440];
    wire [1439:0] frame2 = window_view[4319:2880];
    wire [319:0]  staging0 = staging_view[319:0];
    wire [319:0]  staging1 = staging_view[639:320];
    wire [319:0]  staging2 = staging_view[959:640];

    // target rows are frame 0 rows 2 to 9, columns 2 to 9
    wire [639:0] target_rows;

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : target
            assign target_rows[80*r +: 80] = frame0[120*(r+2) + 20 +: 80];
        end
    endgenerate

    wire [959:0]        band_a;
    wire [639:0]        target_a;
    wire [ROWS_B*120-1:0] band_b;
    wire [ROWS_B*80-1:0]  target_b;

    // slot A runs frame 0, then frame 2 (sixteen lanes) or frame 1 (twelve)
    nlm_slot #(
        .LANE_ROWS      (8),
        .HAS_SECOND     (1),
        .SECOND_OFFSET  (0),
        .SECOND_INSERTS ((LANES == 16) ? 4'b0011 : 4'b1111)
    ) slot_a (
        .clk           (clk),
        .scan_en       (scan_en),
        .first_frame   (frame0),
        .first_staging (staging0),
        .second_frame  ((LANES == 16) ? frame2 : frame1),
        .target_rows   (target_rows),
        .start         (band_start),
        .start_shifted (advance_ready),
        .start_first   (launch_ready),
        .load_second   (band_load_second[0]),
        .shift         (band_shift[0]),
        .insert_select (insert_select_a),
        .row_half      (1'b0),
        .lane_band     (band_a),
        .lane_target   (target_a)
    );

    // slot B runs frame 1 and the last twelve offsets of frame 2, or all of frame 2
    nlm_slot #(
        .LANE_ROWS      (ROWS_B),
        .HAS_SECOND     ((LANES == 16) ? 1 : 0),
        .SECOND_OFFSET  (2),
        .SECOND_INSERTS (4'b1100)
    ) slot_b (
        .clk           (clk),
        .scan_en       (scan_en),
        .first_frame   ((LANES == 16) ? frame1 : frame2),
        .first_staging ((LANES == 16) ? staging1 : staging2),
        .second_frame  (frame2),
        .target_rows   (target_rows),
        .start         (band_start),
        .start_shifted (advance_ready),
        .start_first   (launch_ready),
        .load_second   (band_load_second[1]),
        .shift         (band_shift[1]),
        .insert_select (insert_select_b),
        .row_half      (row_half),
        .lane_band     (band_b),
        .lane_target   (target_b)
    );

    // lanes and candidate sums
    wire [103:0]        row_sums_a;
    wire [ROWS_B*13-1:0] row_sums_b;

    generate
        for (r = 0; r < 8; r = r + 1) begin : lane_a
            nlm_lane lane (
                .clk        (clk),
                .band_row   (band_a[120*r +: 120]),
                .target_row (target_a[80*r +: 80]),
                .dx_restart (dx_restart),
                .dx_step    (dx_step_a),
                .dx_jump    (1'b0),
                .row_sum    (row_sums_a[13*r +: 13])
            );
        end

        for (r = 0; r < ROWS_B; r = r + 1) begin : lane_b
            nlm_lane lane (
                .clk        (clk),
                .band_row   (band_b[120*r +: 120]),
                .target_row (target_b[80*r +: 80]),
                .dx_restart (dx_restart),
                .dx_step    (dx_step_b),
                .dx_jump    (dx_jump_b),
                .row_sum    (row_sums_b[13*r +: 13])
            );
        end
    endgenerate

    nlm_candidate_sum #(
        .ROWS (8)
    ) sum_a (
        .clk        (clk),
        .row_sums   (row_sums_a),
        .accumulate (1'b0),
        .distance   (cand_dist[15:0])
    );

    nlm_candidate_sum #(
        .ROWS (ROWS_B)
    ) sum_b (
        .clk        (clk),
        .row_sums   (row_sums_b),
        .accumulate (sum_accumulate),
        .distance   (cand_dist[31:16])
    );

endmodule
