// Two-flop synchronizer

module nlm_sync #(
    parameter WIDTH = 1,
    parameter RESET = 0
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    generate
        if (RESET) begin : cleared
            // clear both stages while reset_n is low
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    stage1 <= {WIDTH{1'b0}};
                    stage2 <= {WIDTH{1'b0}};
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
