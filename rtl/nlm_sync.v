// Two-flop synchronizer

module nlm_sync #(
    parameter WIDTH = 1,
    parameter PRESET = 0
) (
    input  wire             clk,
    input  wire             set_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    generate
        if (PRESET) begin : preset
            // set both stages to 1 while set_n is low
            always @(posedge clk or negedge set_n) begin
                if (!set_n) begin
                    stage1 <= {WIDTH{1'b1}};
                    stage2 <= {WIDTH{1'b1}};
                end else begin
                    stage1 <= d;
                    stage2 <= stage1;
                end
            end
        end else begin : plain
            always @(posedge clk) begin
                stage1 <= d;
                stage2 <= stage1;
            end
        end
    endgenerate

    assign q = stage2;

endmodule
