// Core reset synchronizer

module nlm_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire pin_rst,
    output wire core_rst
);

    reg stage1;
    reg stage2;
    reg stage3;

    // synchronize both edges of rst_n
    always @(posedge clk) begin
        stage1 <= ~rst_n;
        stage2 <= stage1;
        stage3 <= stage2;
    end

    // Pin registers see the reset one cycle before the core and leave it one cycle after, so no port accepts a transfer while the logic behind it is in reset.
    wire pin_hold  = stage2 | stage3;
    wire core_hold = stage2 & stage3;

    // bypass the stages in scan mode
    assign pin_rst  = scan_mode ? ~rst_n : pin_hold;
    assign core_rst = scan_mode ? ~rst_n : core_hold;

endmodule
