// Denoise engine top

module nlm #(
    parameter LANES = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_clk0,
    input  wire         scan_clk1,
    input  wire         scan_clk2,
    input  wire         scan_clk3,
    input  wire         tap_tck,

    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tlast,
    input  wire [1:0]   s_axis_tuser,

    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire [127:0] m_axis_tdata,
    output wire         m_axis_tlast,
    output wire [0:0]   m_axis_tuser,

    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire         tap_trst_n,
    input  wire         tap_tms,
    input  wire         tap_tdi,
    output wire         tap_tdo,
    output wire         tap_tdo_en
);

    // The scan script connects the scan clocks and scan_in and drives scan_out.
    assign scan_out = 16'd0;

    // core reset
    wire pin_rst;
    wire rst;

    nlm_reset_sync reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .pin_rst   (pin_rst),
        .core_rst  (rst)
    );

    // loader
    wire         bist_hold;
    wire [9:0]   cfg_w;
    wire [15:0]  cfg_k;
    wire [31:0]  cfg_offset;
    wire         config_error;
    wire [1:0]   ab_release;
    wire [1:0]   c_release;
    wire [1:0]   tile_ready;
    wire [5:0]   ab_read_ce;
    wire [7:0]   ab_read_addr;
    wire [2:0]   c_read_ce;
    wire [23:0]  c_read_addr;
    wire [5:0]   ab_write_ce;
    wire [7:0]   ab_write_addr;
    wire [2:0]   c_write_ce;
    wire [7:0]   c_write_addr;
    wire [127:0] write_data;
    wire         loader_idle;

    nlm_loader loader (
        .clk           (clk),
        .rst           (rst),
        .pin_rst       (pin_rst),
        .hold          (bist_hold),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata[119:0]),
        .s_axis_tuser  (s_axis_tuser),
        .cfg_w         (cfg_w),
        .cfg_k         (cfg_k),
        .cfg_offset    (cfg_offset),
        .config_error  (config_error),
        .ab_release    (ab_release),
        .c_release     (c_release),
        .tile_ready    (tile_ready),
        .ab_read_ce    (ab_read_ce),
        .c_read_ce     (c_read_ce),
        .ab_write_ce   (ab_write_ce),
        .ab_write_addr (ab_write_addr),
        .c_write_ce    (c_write_ce),
        .c_write_addr  (c_write_addr),
        .write_data    (write_data),
        .loader_idle   (loader_idle)
    );

    // matching front end
    wire [767:0] ab_rdata;
    wire [719:0] ab_read_data;
    wire         list_space;
    wire [1:0]   cand_valid;
    wire [31:0]  cand_dist;
    wire [13:0]  cand_id;
    wire         target_end;
    wire         target_half;
    wire [5:0]   target_index;
    wire         target_last;
    wire         front_idle;

    genvar b;
    generate
        for (b = 0; b < 6; b = b + 1) begin : pixels
            assign ab_read_data[120*b +: 120] = ab_rdata[128*b +: 120];
        end
    endgenerate

    nlm_front #(
        .LANES (LANES)
    ) front (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .tile_ready   (tile_ready),
        .cfg_w        (cfg_w),
        .list_space   (list_space),
        .ab_read_ce   (ab_read_ce),
        .ab_read_addr (ab_read_addr),
        .ab_read_data (ab_read_data),
        .ab_release   (ab_release),
        .cand_valid   (cand_valid),
        .cand_dist    (cand_dist),
        .cand_id      (cand_id),
        .target_end   (target_end),
        .target_half  (target_half),
        .target_index (target_index),
        .target_last  (target_last),
        .front_idle   (front_idle)
    );

    // selection
    wire         list_valid;
    wire [183:0] list_keys;
    wire         list_half;
    wire [5:0]   list_index;
    wire         list_last;
    wire [7:0]   list_stamp;
    wire         select_idle;

    nlm_select select (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .cand_valid   (cand_valid),
        .cand_dist    (cand_dist),
        .cand_id      (cand_id),
        .target_end   (target_end),
        .target_half  (target_half),
        .target_index (target_index),
        .target_last  (target_last),
        .list_valid   (list_valid),
        .list_keys    (list_keys),
        .list_half    (list_half),
        .list_index   (list_index),
        .list_last    (list_last),
        .list_stamp   (list_stamp),
        .select_idle  (select_idle)
    );

    // weights and match lists
    wire         aggregate_ready;
    wire         start_valid;
    wire         start_half;
    wire [5:0]   start_index;
    wire         start_last;
    wire         start_direct;
    wire [7:0]   start_stamp;
    wire [1:0]   entry_valid;
    wire [2:0]   entry_slot;
    wire [55:0]  entry_data;
    wire [1:0]   l_ce;
    wire [1:0]   l_we;
    wire [11:0]  l_addr;
    wire [55:0]  l_wdata;
    wire [55:0]  l_rdata;
    wire         weight_idle;

    nlm_weight weight (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .list_valid      (list_valid),
        .list_keys       (list_keys),
        .list_half       (list_half),
        .list_index      (list_index),
        .list_last       (list_last),
        .list_stamp      (list_stamp),
        .cfg_k           (cfg_k),
        .cfg_offset      (cfg_offset),
        .aggregate_ready (aggregate_ready),
        .start_valid     (start_valid),
        .start_half      (start_half),
        .start_index     (start_index),
        .start_last      (start_last),
        .start_direct    (start_direct),
        .start_stamp     (start_stamp),
        .entry_valid     (entry_valid),
        .entry_slot      (entry_slot),
        .entry_data      (entry_data),
        .l_ce            (l_ce),
        .l_we            (l_we),
        .l_addr          (l_addr),
        .l_wdata         (l_wdata),
        .l_rdata         (l_rdata),
        .list_space      (list_space),
        .weight_idle     (weight_idle)
    );

    // aggregation
    wire [383:0] c_rdata;
    wire         block_start;
    wire         block_first;
    wire         block_last;
    wire         block_direct;
    wire [7:0]   block_stamp;
    wire         block_free;
    wire         row_valid;
    wire [1:0]   row_index;
    wire [39:0]  row_pixels;
    wire         aggregate_idle;

    nlm_aggregate aggregate (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .cfg_w           (cfg_w),
        .start_valid     (start_valid),
        .start_half      (start_half),
        .start_index     (start_index),
        .start_last      (start_last),
        .start_direct    (start_direct),
        .start_stamp     (start_stamp),
        .entry_valid     (entry_valid),
        .entry_slot      (entry_slot),
        .entry_data      (entry_data),
        .aggregate_ready (aggregate_ready),
        .c_read_ce       (c_read_ce),
        .c_read_addr     (c_read_addr),
        .c_read_data     (c_rdata),
        .c_release       (c_release),
        .block_start     (block_start),
        .block_first     (block_first),
        .block_last      (block_last),
        .block_direct    (block_direct),
        .block_stamp     (block_stamp),
        .block_free      (block_free),
        .row_valid       (row_valid),
        .row_index       (row_index),
        .row_pixels      (row_pixels),
        .aggregate_idle  (aggregate_idle)
    );

    // output stream
    wire back_idle;

    nlm_output out (
        .clk            (clk),
        .rst            (rst),
        .pin_rst        (pin_rst),
        .block_start    (block_start),
        .block_first    (block_first),
        .block_last     (block_last),
        .block_direct   (block_direct),
        .block_stamp    (block_stamp),
        .block_free     (block_free),
        .row_valid      (row_valid),
        .row_index      (row_index),
        .row_pixels     (row_pixels),
        .select_idle    (select_idle),
        .weight_idle    (weight_idle),
        .aggregate_idle (aggregate_idle),
        .back_idle      (back_idle),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser)
    );

    // memory BIST
    wire          engine_idle = loader_idle & front_idle & back_idle;
    wire [10:0]   bist_select;
    wire [1:0]    mbist_result;
    wire [10:0]   mbist_pass;
    wire          start_level;
    wire [8:0]    bist_bank_ce;
    wire [8:0]    bist_bank_we;
    wire [71:0]   bist_bank_addr;
    wire [1151:0] bist_bank_wdata;
    wire [1:0]    bist_list_ce;
    wire [1:0]    bist_list_we;
    wire [11:0]   bist_list_addr;
    wire [55:0]   bist_list_wdata;

    nlm_mbist mbist (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .tap_trst_n  (tap_trst_n),
        .start_level (start_level),
        .engine_idle (engine_idle),
        .hold        (bist_hold),
        .bist_select (bist_select),
        .result_count (mbist_result),
        .pass        (mbist_pass),
        .bank_ce     (bist_bank_ce),
        .bank_we     (bist_bank_we),
        .bank_addr   (bist_bank_addr),
        .bank_wdata  (bist_bank_wdata),
        .bank_rdata  ({c_rdata, ab_rdata}),
        .list_ce     (bist_list_ce),
        .list_we     (bist_list_we),
        .list_addr   (bist_list_addr),
        .list_wdata  (bist_list_wdata),
        .list_rdata  (l_rdata)
    );

    // test access port
    nlm_tap tap (
        .tap_tck      (tap_tck),
        .tap_trst_n   (tap_trst_n),
        .tap_tms      (tap_tms),
        .tap_tdi      (tap_tdi),
        .tap_tdo      (tap_tdo),
        .tap_tdo_en   (tap_tdo_en),
        .start_level  (start_level),
        .mbist_result (mbist_result),
        .mbist_pass   (mbist_pass),
        .config_error (config_error)
    );

    // Hold the SRAM read data at zero in scan test, where the tester holds scan_mode high and
    // tap_trst_n low. The arrays are not initialized for test, so their read data is unknown.
    // With the TAP out of reset the read data passes, so the engine can run with scan_mode high.
    wire read_hold = scan_mode & ~tap_trst_n;

    // Reads take a bank before a loader write, which the loader already leaves out of its enables.

    nlm_sram_256x128 A0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .read_hold   (read_hold),
        .bist_select (bist_select[0]),
        .ce          (ab_read_ce[0] | ab_write_ce[0]),
        .we          (ab_write_ce[0]),
        .addr        (ab_read_ce[0] ? ab_read_addr : ab_write_addr),
        .wdata       (write_data),
        .bist_ce     (bist_bank_ce[0]),
        .bist_we     (bist_bank_we[0]),
        .bist_addr   (bist_bank_addr[7:0]),
        .bist_wdata  (bist_bank_wdata[127:0]),
        .rdata       (ab_rdata[127:0])
    );

    nlm_sram_256x128 B0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .read_hold   (read_hold),
        .bist_select (bist_select[1]),
        .ce          (ab_read_ce[1] | ab_write_ce[1]),
        .we          (ab_write_ce[1]),
        .addr        (ab_read_ce[1] ? ab_read_addr : ab_write_addr),
        .wdata       (write_data),
        .bist_ce     (bist_bank_ce[1]),
        .bist_we     (bist_bank_we[1]),
        .bist_addr   (bist_bank_addr[15:8]),
        .bist_wdata  (bist_bank_wdata[255:128]),
        .rdata       (ab_rdata[255:128])
    );

    nlm_sram_256x128 A1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .read_hold   (read_hold),
        .bist_select (bist_select[2]),
        .ce          (ab_read_ce[2] | ab_write_ce[2]),
        .we          (ab_write_ce[2]),
        .addr        (ab_read_ce[2] ? ab_read_addr : ab_write_addr),
        .wdata       (write_data),
        .bist_ce     (bist_bank_ce[2]),
        .bist_we     (bist_bank_we[2]),
        .bist_addr   (bist_bank_addr[23:16]),
        .bist_wdata  (bist_bank_wdata[383:256]),
        .rdata       (ab_rdata[383:256])
    );

    nlm_sram_256x128 B1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .read_hold   (read_hold),
        .bist_select (bist_select[3]),
        .ce          (ab_read_ce[3] | ab_write_ce[3]),
        .we          (ab_write_ce[3]),
        .addr        (ab_read_ce[3] ? ab_read_addr : ab_write_addr),
        .wdata       (write_data),
        .bist_ce     (bist_bank_ce[3]),
        .bist_we     (bist_bank_we[3]),
        .bist_addr   (bist_bank_addr[31:24]),
        .bist_wdata  (bist_bank_wdata[511:384]),
        .rdata       (ab_rdata[511:384])
    );

    nlm_sram_256x128 A2 (
        .clk         (clk),
        .scan_en     (scan_en),
        .read_hold   (read_hold),
        .bist_select (bist_select[4]),
        .ce          (ab_read_ce[4] | ab_write_ce[4]),
        .we          (ab_write_ce[4]),
        .addr        (ab_read_ce[4] ? ab_read_addr : ab_write_addr),
        .wdata       (write_data),
        .bist_ce     (bist_bank_ce[4]),
        .bist_we     (bist_bank_we[4]),
        .bist_addr   (bist_bank_addr[39:32]),
        .bist_wdata  (bist_bank_wdata[639:512]),
        .rdata       (ab_rdata[639:512])
    );

    nlm_sram_256x128 B2 (
        .clk         (clk),
        .scan_en     (scan_en),
        .read_hold   (read_hold),
        .bist_select (bist_select[5]),
        .ce          (ab_read_ce[5] | ab_write_ce[5]),
        .we          (ab_write_ce[5]),
        .addr        (ab_read_ce[5] ? ab_read_addr : ab_write_addr),
        .wdata       (write_data),
        .bist_ce     (bist_bank_ce[5]),
        .bist_we     (bist_bank_we[5]),
        .bist_addr   (bist_bank_addr[47:40]),
        .bist_wdata  (bist_bank_wdata[767:640]),
        .rdata       (ab_rdata[767:640])
    );

    nlm_sram_256x128 C0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .read_hold   (read_hold),
        .bist_select (bist_select[6]),
        .ce          (c_read_ce[0] | c_write_ce[0]),
        .we          (c_write_ce[0]),
        .addr        (c_read_ce[0] ? c_read_addr[7:0] : c_write_addr),
        .wdata       (write_data),
        .bist_ce     (bist_bank_ce[6]),
        .bist_we     (bist_bank_we[6]),
        .bist_addr   (bist_bank_addr[55:48]),
        .bist_wdata  (bist_bank_wdata[895:768]),
        .rdata       (c_rdata[127:0])
    );

    nlm_sram_256x128 C1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .read_hold   (read_hold),
        .bist_select (bist_select[7]),
        .ce          (c_read_ce[1] | c_write_ce[1]),
        .we          (c_write_ce[1]),
        .addr        (c_read_ce[1] ? c_read_addr[15:8] : c_write_addr),
        .wdata       (write_data),
        .bist_ce     (bist_bank_ce[7]),
        .bist_we     (bist_bank_we[7]),
        .bist_addr   (bist_bank_addr[63:56]),
        .bist_wdata  (bist_bank_wdata[1023:896]),
        .rdata       (c_rdata[255:128])
    );

    nlm_sram_256x128 C2 (
        .clk         (clk),
        .scan_en     (scan_en),
        .read_hold   (read_hold),
        .bist_select (bist_select[8]),
        .ce          (c_read_ce[2] | c_write_ce[2]),
        .we          (c_write_ce[2]),
        .addr        (c_read_ce[2] ? c_read_addr[23:16] : c_write_addr),
        .wdata       (write_data),
        .bist_ce     (bist_bank_ce[8]),
        .bist_we     (bist_bank_we[8]),
        .bist_addr   (bist_bank_addr[71:64]),
        .bist_wdata  (bist_bank_wdata[1151:1024]),
        .rdata       (c_rdata[383:256])
    );

    nlm_sram_64x28 L0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .read_hold   (read_hold),
        .bist_select (bist_select[9]),
        .ce          (l_ce[0]),
        .we          (l_we[0]),
        .addr        (l_addr[5:0]),
        .wdata       (l_wdata[27:0]),
        .bist_ce     (bist_list_ce[0]),
        .bist_we     (bist_list_we[0]),
        .bist_addr   (bist_list_addr[5:0]),
        .bist_wdata  (bist_list_wdata[27:0]),
        .rdata       (l_rdata[27:0])
    );

    nlm_sram_64x28 L1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .read_hold   (read_hold),
        .bist_select (bist_select[10]),
        .ce          (l_ce[1]),
        .we          (l_we[1]),
        .addr        (l_addr[11:6]),
        .wdata       (l_wdata[55:28]),
        .bist_ce     (bist_list_ce[1]),
        .bist_we     (bist_list_we[1]),
        .bist_addr   (bist_list_addr[11:6]),
        .bist_wdata  (bist_list_wdata[55:28]),
        .rdata       (l_rdata[55:28])
    );

endmodule
