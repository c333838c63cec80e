// Band register of one slot

module nlm_slot #(
    parameter       LANE_ROWS      = 8,
    parameter       HAS_SECOND     = 1,
    parameter       SECOND_OFFSET  = 0,
    parameter [3:0] SECOND_INSERTS = 4'b0011
) (
    input  wire                     clk,
    input  wire                     scan_en,

    input  wire [1439:0]            first_frame,
    input  wire [319:0]             first_staging,
    input  wire [1439:0]            second_frame,
    input  wire [639:0]             target_rows,

    input  wire                     start,
    input  wire                     start_shifted,
    input  wire                     start_first,
    input  wire                     load_second,
    input  wire                     shift,
    input  wire [7:0]               insert_select,
    input  wire                     row_half,

    output wire [LANE_ROWS*120-1:0] lane_band,
    output wire [LANE_ROWS*80-1:0]  lane_target
);

    wire [959:0] band;

    // Only the clock enable waits for list space. The load selects come
    // straight from registers, so the wide band mux stays off that path.
    wire         band_enable = start | load_second | shift;

    // pick the row that enters at the bottom on a dy step
    wire [119:0] first_insert = ({120{insert_select[0]}} & first_frame[8*120 +: 120])
                              | ({120{insert_select[1]}} & first_frame[9*120 +: 120])
                              | ({120{insert_select[2]}} & first_frame[10*120 +: 120])
                              | ({120{insert_select[3]}} & first_frame[11*120 +: 120]);

    wire [119:0] second_insert;

    genvar i;
    genvar r;
    generate
        if (HAS_SECOND != 0) begin : second_rows
            wire [479:0] term;

            for (i = 0; i < 4; i = i + 1) begin : insert
                if (SECOND_INSERTS[i]) begin : used
                    assign term[120*i +: 120] = {120{insert_select[4+i]}} & second_frame[(8+i)*120 +: 120];
                end else begin : unused
                    assign term[120*i +: 120] = 120'd0;
                end
            end

            assign second_insert = term[119:0] | term[239:120] | term[359:240] | term[479:360];
        end else begin : no_second
            assign second_insert = 120'd0;
        end
    endgenerate

    wire [119:0] bottom_insert = first_insert | second_insert;

    // band rows, each behind its own clock gate
    generate
        for (r = 0; r < 8; r = r + 1) begin : row
            wire [119:0] shifted_view = {first_staging[40*r +: 40], first_frame[120*r + 40 +: 80]};
            wire [119:0] from_below;
            wire [119:0] from_second;

            if (r == 7) begin : bottom
                assign from_below = bottom_insert;
            end else begin : inner
                assign from_below = band[120*(r+1) +: 120];
            end

            if (HAS_SECOND != 0) begin : second_load
                assign from_second = {120{load_second}} & second_frame[120*(r+SECOND_OFFSET) +: 120];
            end else begin : no_second_load
                assign from_second = 120'd0;
            end

            wire [119:0] next_row = ({120{start_shifted}} & shifted_view)
                                  | ({120{start_first}} & first_frame[120*r +: 120])
                                  | ({120{shift}} & from_below)
                                  | from_second;

            wire row_clk;

            nlm_clock_gate gate (
                .clk         (clk),
                .enable      (band_enable),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            reg [119:0] value;

            always @(posedge row_clk) begin
                value <= next_row;
            end

            assign band[120*r +: 120] = value;
        end
    endgenerate

    // hand rows to the lanes, four rows a cycle when the slot has four lanes
    generate
        if (LANE_ROWS == 8) begin : all_rows
            assign lane_band   = band;
            assign lane_target = target_rows;
        end else begin : half_rows
            for (r = 0; r < 4; r = r + 1) begin : lane
                assign lane_band[120*r +: 120] = row_half ? band[120*(r+4) +: 120] : band[120*r +: 120];
                assign lane_target[80*r +: 80] = row_half ? target_rows[80*(r+4) +: 80] : target_rows[80*r +: 80];
            end
        end
    endgenerate

endmodule
