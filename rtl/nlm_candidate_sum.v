// Candidate distance sum

module nlm_candidate_sum #(
    parameter ROWS = 8
) (
    input  wire              clk,
    input  wire [ROWS*13-1:0] row_sums,
    input  wire              accumulate,
    output reg  [15:0]       distance
);

    generate
        if (ROWS == 8) begin : full
            // add eight rows as a balanced tree
            wire [13:0] pair0 = row_sums[12:0] + row_sums[25:13];
            wire [13:0] pair1 = row_sums[38:26] + row_sums[51:39];
            wire [13:0] pair2 = row_sums[64:52] + row_sums[77:65];
            wire [13:0] pair3 = row_sums[90:78] + row_sums[103:91];
            wire [14:0] quad0 = pair0 + pair1;
            wire [14:0] quad1 = pair2 + pair3;

            always @(posedge clk) begin
                distance <= quad0 + quad1;
            end
        end else begin : half
            // add four rows and, in the second cycle, the first four
            wire [13:0] pair0 = row_sums[12:0] + row_sums[25:13];
            wire [13:0] pair1 = row_sums[38:26] + row_sums[51:39];
            wire [14:0] quad  = pair0 + pair1;
            wire [15:0] first = accumulate ? distance : 16'd0;

            always @(posedge clk) begin
                distance <= first + quad;
            end
        end
    endgenerate

endmodule
