// Distance lane

module nlm_lane (
    input  wire         clk,
    input  wire [119:0] band_row,
    input  wire [79:0]  target_row,
    input  wire         dx_restart,
    input  wire         dx_step,
    input  wire         dx_jump,
    output reg  [12:0]  row_sum
);

    // Each lane keeps its own dx offset, so that no select flop drives
    // the pixel muxes of a whole slot.
    reg [4:0] dx_select;

    always @(posedge clk) begin
        if (dx_restart)
            dx_select <= 5'b00001;
        else if (dx_jump)
            dx_select <= 5'b01000;
        else if (dx_step)
            dx_select <= {dx_select[3:0], dx_select[4]};
    end

    // Register candidate - target - 1 inverted when the candidate is not
    // greater, and add the greater flags in the row sum. The sum of both is
    // the sum of absolute differences, without an incrementer per pixel.
    reg [79:0]  folded;
    reg [7:0]   greater;
    wire [103:0] widened;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : pixel
            wire [9:0] candidate = ({10{dx_select[0]}} & band_row[10*i +: 10])
                                 | ({10{dx_select[1]}} & band_row[10*(i+1) +: 10])
                                 | ({10{dx_select[2]}} & band_row[10*(i+2) +: 10])
                                 | ({10{dx_select[3]}} & band_row[10*(i+3) +: 10])
                                 | ({10{dx_select[4]}} & band_row[10*(i+4) +: 10]);
            wire [10:0] partial = {1'b0, candidate} + {1'b0, ~target_row[10*i +: 10]};

            always @(posedge clk) begin
                folded[10*i +: 10] <= partial[9:0] ^ {10{~partial[10]}};
                greater[i]         <= partial[10];
            end

            assign widened[13*i +: 13] = {3'b000, folded[10*i +: 10]};
        end
    endgenerate

    // sum the row
    always @(posedge clk) begin
        row_sum <= widened[12:0] + widened[25:13] + widened[38:26] + widened[51:39]
                 + widened[64:52] + widened[77:65] + widened[90:78] + widened[103:91]
                 + {12'd0, greater[0]} + {12'd0, greater[1]} + {12'd0, greater[2]} + {12'd0, greater[3]}
                 + {12'd0, greater[4]} + {12'd0, greater[5]} + {12'd0, greater[6]} + {12'd0, greater[7]};
    end

endmodule
