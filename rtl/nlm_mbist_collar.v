// MBIST collar

module nlm_mbist_collar #(
    parameter WIDTH = 128,
    parameter ADDR_WIDTH = 8
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,
    input  wire                  clear,

    input  wire                  select_enter,
    input  wire                  select_leave,
    input  wire                  background_flip,
    output reg                   bist_select,

    input  wire                  op_ce,
    input  wire                  op_we,
    input  wire [ADDR_WIDTH-1:0] op_addr,
    output wire                  bist_ce,
    output wire                  bist_we,
    output wire [ADDR_WIDTH-1:0] bist_addr,
    output wire [WIDTH-1:0]      bist_wdata,

    input  wire                  capture,
    input  wire                  check,
    input  wire [WIDTH-1:0]      rdata,
    output reg                   fail
);

    // Keep a copy of the port select and of the write background in every
    // collar, so that no flop drives the muxes of all eleven macros. Both
    // copies depend on their own state, which keeps synthesis from merging them.
    reg background;
    reg background_delay;
    reg background_check;

    always @(posedge clk) begin
        if (rst)
            bist_select <= 1'b0;
        else
            bist_select <= bist_select ? ~select_leave : select_enter;
    end

    always @(posedge clk) begin
        if (rst | clear)
            background <= 1'b0;
        else if (background_flip)
            background <= ~background;
    end

    always @(posedge clk) begin
        background_delay <= background;
        background_check <= background_delay;
    end

    // drive the macro's BIST port
    assign bist_ce    = op_ce;
    assign bist_we    = op_we;
    assign bist_addr  = op_addr;
    assign bist_wdata = {WIDTH{background}};

    // register the read word at the macro
    wire            word_clk;
    reg [WIDTH-1:0] word;

    nlm_clock_gate word_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        word <= rdata;
    end

    // every read expects the inverse of the element's write background
    wire mismatch = |(word ^ {WIDTH{~background_check}});

    always @(posedge clk) begin
        if (rst | clear)
            fail <= 1'b0;
        else if (check & mismatch)
            fail <= 1'b1;
    end

endmodule
