// Distance lane

module nlm_lane (
    input  wire         clk,
    input  wire [119:0] band_row,
    input  wire [79:0]  target_row,
    input  wire [4:0]   dx_select,
    output reg  [12:0]  row_sum
);

    // select the candidate row and take absolute differences
    reg [79:0] difference;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : pixel
            wire [9:0] candidate = ({10{dx_select[0]}} & band_row[10*i +: 10])
                                 | ({10{dx_select[1]}} & band_row[10*(i+1) +: 10])
                                 | ({10{dx_select[2]}} & band_row[10*(i+2) +: 10])
                                 | ({10{dx_select[3]}} & band_row[10*(i+3) +: 10])
                                 | ({10{dx_select[4]}} & band_row[10*(i+4) +: 10]);
            wire [9:0] target = target_row[10*i +: 10];
            wire [9:0] magnitude = (candidate > target) ? (candidate - target) : (target - candidate);

            always @(posedge clk) begin
                difference[10*i +: 10] <= magnitude;
            end
        end
    endgenerate

    // sum the row as a balanced tree
    wire [10:0] pair0 = difference[9:0] + difference[19:10];
    wire [10:0] pair1 = difference[29:20] + difference[39:30];
    wire [10:0] pair2 = difference[49:40] + difference[59:50];
    wire [10:0] pair3 = difference[69:60] + difference[79:70];
    wire [11:0] quad0 = pair0 + pair1;
    wire [11:0] quad1 = pair2 + pair3;

    always @(posedge clk) begin
        row_sum <= quad0 + quad1;
    end

endmodule
