// MBIST collar

module nlm_mbist_collar #(
    parameter WIDTH = 128,
    parameter ADDR_WIDTH = 8
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,
    input  wire                  clear,

    input  wire                  op_ce,
    input  wire                  op_we,
    input  wire [ADDR_WIDTH-1:0] op_addr,
    input  wire                  op_data,
    output wire                  bist_ce,
    output wire                  bist_we,
    output wire [ADDR_WIDTH-1:0] bist_addr,
    output wire [WIDTH-1:0]      bist_wdata,

    input  wire                  capture,
    input  wire                  check,
    input  wire                  expect_bit,
    input  wire [WIDTH-1:0]      rdata,
    output reg                   fail
);

    // drive the macro's BIST port
    assign bist_ce    = op_ce;
    assign bist_we    = op_we;
    assign bist_addr  = op_addr;
    assign bist_wdata = {WIDTH{op_data}};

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

    // compare the read word with the background
    wire mismatch = |(word ^ {WIDTH{expect_bit}});

    always @(posedge clk) begin
        if (rst | clear)
            fail <= 1'b0;
        else if (check & mismatch)
            fail <= 1'b1;
    end

endmodule
