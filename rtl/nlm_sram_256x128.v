// Bank SRAM wrapper

module nlm_sram_256x128 (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         read_hold,
    input  wire         bist_select,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire [127:0] bist_wdata,
    output wire [127:0] rdata
);

    // select the collar or the functional port
    wire         port_ce    = bist_select ? bist_ce : ce;
    wire         port_we    = bist_select ? bist_we : we;
    wire [7:0]   port_addr  = bist_select ? bist_addr : addr;
    wire [127:0] port_wdata = bist_select ? bist_wdata : wdata;

    // hold the macro idle during scan shift
    wire macro_ce = port_ce & ~scan_en;

    // hold the read data at zero in scan test
    wire [127:0] macro_rdata;

    assign rdata = macro_rdata & {128{~read_hold}};

    fakeram_256x128 macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (port_we),
        .addr_in (port_addr),
        .wd_in   (port_wdata),
        .rd_out  (macro_rdata)
    );

endmodule
