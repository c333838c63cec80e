// Match-list SRAM wrapper

module nlm_sram_64x28 (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         read_hold,
    input  wire         bist_select,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   addr,
    input  wire [27:0]  wdata,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [5:0]   bist_addr,
    input  wire [27:0]  bist_wdata,
    output wire [27:0]  rdata
);

    // select the collar or the functional port
    wire         port_ce    = bist_select ? bist_ce : ce;
    wire         port_we    = bist_select ? bist_we : we;
    wire [5:0]   port_addr  = bist_select ? bist_addr : addr;
    wire [27:0]  port_wdata = bist_select ? bist_wdata : wdata;

    // hold the macro idle during scan shift
    wire macro_ce = port_ce & ~scan_en;

    // hold the read data at zero in scan test
    wire [27:0] macro_rdata;

    assign rdata = macro_rdata & {28{~read_hold}};

    fakeram7_64x28 macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (port_we),
        .addr_in (port_addr),
        .wd_in   (port_wdata),
        .rd_out  (macro_rdata)
    );

endmodule
