// SRAM read hold testbench

`timescale 1ns/1ps

module nlm_read_hold_tb;

    localparam real TCK_PERIOD_NS = 40.0;
    localparam int  RESET_CYCLES  = 8;
    localparam int  CASE_WORDS    = 1024;
    localparam int  PIXELS        = 8;

    // pins
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         tap_tck = 1'b0;
    logic         tap_trst_n = 1'b0;
    logic         tap_tms = 1'b1;
    logic         tap_tdi = 1'b0;
    wire          tap_tdo;
    wire          tap_tdo_en;
    logic         scan_clk0 = 1'b0;
    logic         scan_clk1 = 1'b0;
    logic         scan_clk2 = 1'b0;
    logic         scan_clk3 = 1'b0;
    logic         scan_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = 16'h0000;
    wire  [15:0]  scan_out;
    logic         s_axis_tvalid = 1'b0;
    wire          s_axis_tready;
    logic [127:0] s_axis_tdata = '0;
    logic         s_axis_tlast = 1'b0;
    logic [1:0]   s_axis_tuser = 2'b00;
    wire          m_axis_tvalid;
    logic         m_axis_tready = 1'b0;
    wire  [127:0] m_axis_tdata;
    wire          m_axis_tlast;
    wire  [0:0]   m_axis_tuser;

    nlm dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_clk0     (scan_clk0),
        .scan_clk1     (scan_clk1),
        .scan_clk2     (scan_clk2),
        .scan_clk3     (scan_clk3),
        .tap_tck       (tap_tck),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .tap_trst_n    (tap_trst_n),
        .tap_tms       (tap_tms),
        .tap_tdi       (tap_tdi),
        .tap_tdo       (tap_tdo),
        .tap_tdo_en    (tap_tdo_en)
    );

    // run settings
    string test_name = "hold";
    string case_name = "small";
    int    seed = 1;
    real   period_ns = 1.176;

    function automatic void read_settings();
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
    endfunction

    // core clock
    initial begin
        read_settings();
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // TAP clock, free-running and asynchronous to clk
    initial begin
        #13.37;
        forever #(TCK_PERIOD_NS / 2.0) tap_tck = ~tap_tck;
    end

    // With scan_mode high the test clock multiplexers of the netlist select the scan clocks, so they follow clk.
    always @(clk) begin
        if (scan_mode) begin
            scan_clk0 = clk;
            scan_clk1 = clk;
            scan_clk2 = clk;
            scan_clk3 = clk;
        end
    end

    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // reporting
    bit failed = 1'b0;

    function automatic void note(input string text);
        if (!failed)
            $display("[%11.3f ns] %s: %s", $realtime, test_name, text);
    endfunction

    // Print the first failure only, so that BENCH FAIL stays the last line.
    function automatic void fail(input string text);
        if (!failed) begin
            failed = 1'b1;
            $display("[%11.3f ns] %s: ERROR %s", $realtime, test_name, text);
            $display("BENCH FAIL");
        end
        $finish;
    endfunction

    // output stall pattern
    logic [63:0] random_state = 64'h8CB92BA72F3D8DD7;

    function automatic int random_between(input int low, input int high);
        random_state ^= random_state >> 12;
        random_state ^= random_state << 25;
        random_state ^= random_state >> 27;
        return low + int'(32'((random_state * 64'h2545F4914F6CDD1D) >> 32) % 32'(high - low + 1));
    endfunction

    // case files
    logic [135:0] in_file  [CASE_WORDS];
    logic [135:0] out_file [CASE_WORDS];
    int           in_count = 0;
    int           out_count = 0;

    // Words that the file does not fill keep this value, which no beat can have.
    localparam logic [135:0] NO_WORD = '1;

    function automatic int beat_count(input logic [135:0] word, input string path);
        if (word == 0 || word > CASE_WORDS - 2) begin
            fail($sformatf("%s: beat count %h is not between 1 and %0d", path, word, CASE_WORDS - 2));
            return 0;
        end
        return int'(word);
    endfunction

    task automatic load_case();
        string in_path;
        string out_path;
        int    nonzero;
        int    tiles;
        int    tile_ends;
        in_path = {"tests/cases/", case_name, ".in.hex"};
        out_path = {"tests/cases/", case_name, ".out.hex"};
        foreach (in_file[i]) in_file[i] = NO_WORD;
        foreach (out_file[i]) out_file[i] = NO_WORD;
        $readmemh(in_path, in_file);
        $readmemh(out_path, out_file);
        in_count = beat_count(in_file[0], in_path);
        out_count = beat_count(out_file[0], out_path);

        // check the words and the block framing of the expected output
        for (int i = 1; i <= in_count; i++)
            if ($isunknown(in_file[i]) || in_file[i][135:131] != 0)
                fail($sformatf("%s: beat %0d is missing or wider than 131 bits", in_path, i - 1));
        if (out_count % 2 != 0)
            fail($sformatf("%s: %0d beats, a block is two", out_path, out_count));
        nonzero = 0;
        tiles = 0;
        tile_ends = 0;
        for (int i = 1; i <= out_count; i++) begin
            if ($isunknown(out_file[i]) || out_file[i][135:130] != 0)
                fail($sformatf("%s: beat %0d is missing or wider than 130 bits", out_path, i - 1));

            // tuser[0] marks the first beat of a tile's first block, tlast the second beat of its last block
            if ((out_file[i][128] && i % 2 == 0) || (out_file[i][129] && i % 2 == 1))
                fail($sformatf("%s: tuser or tlast of beat %0d out of frame", out_path, i - 1));
            tiles += int'(out_file[i][128]);
            tile_ends += int'(out_file[i][129]);
            for (int p = 0; p < PIXELS; p++)
                if (out_file[i][16 * p +: 16] != 0)
                    nonzero++;
        end
        if (tiles == 0 || tiles != tile_ends || !out_file[1][128] || !out_file[out_count][129])
            fail($sformatf("%s: %0d tile starts and %0d tile ends", out_path, tiles, tile_ends));
        if (in_file[in_count + 1] !== NO_WORD || out_file[out_count + 1] !== NO_WORD)
            fail($sformatf("case %s: more beats in the files than their counts", case_name));

        // A case with no nonzero pixel cannot tell held read data from passed read data.
        if (nonzero == 0)
            fail($sformatf("case %s has no nonzero output pixel", case_name));
        note($sformatf("case %s: %0d beats in, %0d tiles, %0d blocks out, %0d of %0d expected pixels nonzero",
                       case_name, in_count, tiles, out_count / 2, nonzero, out_count * PIXELS));
    endtask

    // input stream, at full rate
    int in_position = 0;
    int in_limit = 0;

    always @(posedge clk) begin : input_driver
        logic [135:0] word;
        if (s_axis_tvalid && s_axis_tready === 1'b1)
            in_position++;
        if (in_position < in_limit) begin
            word = in_file[in_position + 1];
            s_axis_tvalid <= 1'b1;
            {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= word[130:0];
        end else begin
            s_axis_tvalid <= 1'b0;
        end
    end

    // output stream
    bit ready_bursts = 1'b0;
    int ready_left = 0;

    always @(posedge clk) begin : ready_driver
        if (!ready_bursts) begin
            m_axis_tready <= 1'b1;
        end else if (ready_left > 0) begin
            ready_left--;
        end else if (m_axis_tready) begin
            m_axis_tready <= 1'b0;
            ready_left = random_between(20, 120) - 1;
        end else begin
            m_axis_tready <= 1'b1;
            ready_left = random_between(1, 30) - 1;
        end
    end

    bit     checks_on = 1'b0;
    bit     expect_zero = 1'b0;
    int     out_position = 0;
    longint out_last_at = 0;

    function automatic string beat_text(input logic [129:0] word);
        return $sformatf("tlast %b tuser %b tdata %032h", word[129], word[128], word[127:0]);
    endfunction

    always @(posedge clk) begin : output_checker
        logic [129:0] seen;
        logic [135:0] word;
        logic [129:0] expected;
        seen = {m_axis_tlast, m_axis_tuser[0], m_axis_tdata};
        if (checks_on) begin
            if ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready))
                fail($sformatf("m_axis_tvalid %b, s_axis_tready %b out of reset", m_axis_tvalid, s_axis_tready));
            if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
                if (out_position >= out_count)
                    fail($sformatf("unexpected output beat %0d: %s", out_position, beat_text(seen)));
                word = out_file[out_position + 1];
                expected = word[129:0];
                if (expect_zero)
                    expected[127:0] = '0;
                if (seen !== expected)
                    fail($sformatf("output beat %0d (block %0d) at cycle %0d\n      expected %s\n      seen     %s",
                                   out_position, out_position / 2, cycle, beat_text(expected), beat_text(seen)));
                out_position++;
                out_last_at = cycle;
            end
        end
    end

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // Send the case once and wait for every block, then for a quiet tail with no extra beat.
    task automatic run_case(input int timeout_cycles);
        longint started;
        @(posedge clk);
        in_position = 0;
        out_position = 0;
        in_limit = in_count;
        started = cycle;
        while (in_position < in_count || out_position < out_count) begin
            @(posedge clk);
            if (cycle - started > timeout_cycles)
                fail($sformatf("watchdog: input beat %0d of %0d, output beat %0d of %0d after %0d cycles", in_position,
                               in_count, out_position, out_count, timeout_cycles));
        end
        wait_cycles(200);
        note($sformatf("all %0d output beats checked, last one %0d cycles after the first input beat", out_count,
                       out_last_at - started));
    endtask

    // Apply the core reset with the given test-mode pins, then release tap_trst_n if asked.
    task automatic start_up(input logic mode, input bit release_tap);
        tap_tms = 1'b1;
        tap_trst_n = 1'b0;
        scan_en = 1'b0;
        scan_mode = mode;
        rst_n = 1'b0;
        wait_cycles(RESET_CYCLES);
        #(period_ns * 0.4);
        rst_n = 1'b1;

        // TMS stays high, so the TAP rests in Test-Logic-Reset whatever the first tap_tck edge samples.
        if (release_tap) begin
            #(TCK_PERIOD_NS * 1.5);
            tap_trst_n = 1'b1;
        end

        wait_cycles(8);
        checks_on = 1'b1;
        wait_cycles(4);
        if (s_axis_tready !== 1'b1 || m_axis_tvalid !== 1'b0)
            fail($sformatf("after the core reset: s_axis_tready %b, m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
        note($sformatf("core reset released with scan_mode %b, scan_en %b, tap_trst_n %b", scan_mode, scan_en,
                       tap_trst_n));
    endtask

    // Hold: with all read data zero every distance is 0, so each list holds candidates 0 to 7 at weight 524,288.
    // S is 2^22 and every product reads a zero pixel from the C macros, so A is 0 and every output pixel is 0.
    // m_axis_tready stays high, so every list goes straight to aggregation and no zero list is read back.
    task automatic run_hold();
        start_up(1'b1, 1'b0);
        expect_zero = 1'b1;
        ready_bursts = 1'b0;
        note("scan_mode high, tap_trst_n low: every SRAM read must return zero, so every output pixel is 0");
        run_case(20000);
        note("every block framed as the model's and every pixel 0");
    endtask

    // Pass: the TAP out of reset lets the read data through with scan_mode high. Output stalls make lists wait in
    // L0 and L1, so their read-back is covered too.
    task automatic run_pass();
        start_up(1'b1, 1'b1);
        expect_zero = 1'b0;
        ready_bursts = 1'b1;
        note("scan_mode high, tap_trst_n high, m_axis_tready in bursts: output must match the model");
        run_case(60000);
        note("every block matches the model");
    endtask

    // Mission: scan_mode low lets the read data through with the TAP held in reset.
    task automatic run_mission();
        start_up(1'b0, 1'b0);
        expect_zero = 1'b0;
        ready_bursts = 1'b1;
        note("scan_mode low, tap_trst_n low, m_axis_tready in bursts: output must match the model");
        run_case(60000);
        note("every block matches the model");
    endtask

    // main
    initial begin
        read_settings();
        random_state ^= 64'(seed) << 16;
        note($sformatf("seed %0d, clk period %.3f ns, tap_tck period %.1f ns", seed, period_ns, TCK_PERIOD_NS));

        fork
            begin
                #(150000.0);
                fail("watchdog: no verdict after 150000 ns");
            end
        join_none

        load_case();
        if (test_name == "hold")
            run_hold();
        else if (test_name == "pass")
            run_pass();
        else if (test_name == "mission")
            run_mission();
        else
            fail($sformatf("unknown test %s", test_name));

        note($sformatf("done after %0d clk cycles", cycle));
        if (!failed)
            $display("BENCH PASS");
        $finish;
    end

endmodule
