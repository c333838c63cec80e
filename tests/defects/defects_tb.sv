// Stream and TAP defect testbench

`timescale 1ns/1ps

module nlm_defects_tb;

    localparam logic [31:0] IDCODE_VALUE     = 32'h14E4C001;
    localparam logic [3:0]  IR_IDCODE        = 4'b0001;
    localparam logic [3:0]  IR_MBIST_CTRL    = 4'b0100;
    localparam logic [3:0]  IR_MBIST_STATUS  = 4'b0101;
    localparam logic [12:0] STATUS_GOOD      = 13'h0FFF;
    localparam int          RESET_CYCLES     = 8;
    localparam int          RESET_MIN_CYCLES = 4;
    localparam real         TAP_RESET_MIN_NS = 40.0;
    localparam int          LAST_BEAT_LIMIT  = 8;
    localparam int          UPDATE_LIMIT     = 20;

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
    string test_name = "last_beat";
    int    seed = 1;
    real   period_ns = 1.176;
    real   tck_period_ns = 40.0;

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

    // TAP clock, asynchronous to clk. Clearing tck_run stops it at 0 after its next falling edge and low half,
    // and setting it again gives a rising edge at once.
    bit     tck_run = 1'b1;
    bit     tck_parked = 1'b0;
    longint tck_rises = 0;

    initial begin
        #13.37;
        forever begin
            if (!tck_run) begin
                tck_parked = 1'b1;
                wait (tck_run);
                tck_parked = 1'b0;
            end
            tap_tck = 1'b1;
            tck_rises++;
            #(tck_period_ns / 2.0);
            tap_tck = 1'b0;
            #(tck_period_ns / 2.0);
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

    // random numbers
    logic [63:0] random_state = 64'h5DEECE66D1F3A7B9;

    function automatic int random_between(input int low, input int high);
        random_state ^= random_state >> 12;
        random_state ^= random_state << 25;
        random_state ^= random_state >> 27;
        return low + int'(32'((random_state * 64'h2545F4914F6CDD1D) >> 32) % 32'(high - low + 1));
    endfunction

    function automatic real random_fraction(input real low, input real high);
        return low + (high - low) * real'(random_between(0, 9999)) / 10000.0;
    endfunction

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // s_axis_tready edges, as times
    int  ready_falls = 0;
    int  ready_rises = 0;
    real ready_fell_ns = 0.0;
    real ready_rose_ns = 0.0;

    always @(negedge s_axis_tready) begin
        ready_falls++;
        ready_fell_ns = $realtime;
    end

    always @(posedge s_axis_tready) begin
        ready_rises++;
        ready_rose_ns = $realtime;
    end

    // Wait for s_axis_tready to fall (a run or its check starts) or rise, at most limit cycles.
    task automatic wait_ready(input logic level, input int limit, input string what);
        longint start;
        start = cycle;
        while (s_axis_tready !== level) begin
            @(posedge clk);
            if (cycle - start > limit)
                fail($sformatf("%s: s_axis_tready still %b after %0d cycles", what, s_axis_tready, limit));
        end
    endtask

    // input stream

    typedef struct {
        logic [127:0] data;
        logic [1:0]   user;
        logic         last;
        int           idle_before;
        int           tile;
    } beat_t;

    beat_t  beats [$];
    int     tile_widths [$];
    bit     sending = 1'b0;
    int     send_position = 0;
    int     idle_done = 0;
    int     held_edges = 0;
    int     last_held_most = 0;
    int     last_held_tile = -1;
    int     last_held = 0;

    function automatic void add_config(input int width, input int strength, input int offset);
        beat_t beat;
        beat.data = '0;
        beat.data[4:0] = 5'(width);
        beat.data[15:8] = 8'(strength);
        beat.data[31:16] = 16'(offset);
        beat.user = 2'b01;
        beat.last = 1'b0;
        beat.idle_before = 0;
        beat.tile = -1;
        beats.push_back(beat);
    endfunction

    // Pixel values do not matter here, only the framing.
    function automatic void add_tile(input int width, input int last_idle);
        beat_t beat;
        int    count;
        count = 36 * width;
        for (int b = 0; b < count; b++) begin
            beat.data = '0;
            for (int p = 0; p < 12; p++)
                beat.data[10 * p +: 10] = 10'(random_between(0, 1023));
            beat.user = b == 0 ? 2'b10 : 2'b00;
            beat.last = b == count - 1;
            beat.idle_before = b == count - 1 ? last_idle : 0;
            beat.tile = tile_widths.size();
            beats.push_back(beat);
        end
        tile_widths.push_back(width);
    endfunction

    // Offer each beat on the cycle after the one before was taken, apart from the idle cycles asked for.
    always @(posedge clk) begin : source
        beat_t beat;
        if (s_axis_tvalid) begin
            if (s_axis_tready === 1'b1) begin
                beat = beats[send_position];
                if (beat.last)
                    last_held = held_edges;
                if (beat.last && held_edges > last_held_most) begin
                    last_held_most = held_edges;
                    last_held_tile = beat.tile;
                end
                send_position++;
                idle_done = 0;
                held_edges = 0;
            end else begin
                held_edges++;
                beat = beats[send_position];
                if (beat.last && held_edges > LAST_BEAT_LIMIT)
                    fail($sformatf("last beat of tile %0d (input beat %0d) offered for %0d cycles and not taken",
                                   beat.tile, send_position, held_edges));
            end
        end
        if (sending && send_position < beats.size()) begin
            beat = beats[send_position];
            if (idle_done < beat.idle_before) begin
                idle_done++;
                s_axis_tvalid <= 1'b0;
            end else begin
                s_axis_tvalid <= 1'b1;
                s_axis_tdata <= beat.data;
                s_axis_tuser <= beat.user;
                s_axis_tlast <= beat.last;
            end
        end else begin
            s_axis_tvalid <= 1'b0;
        end
    end

    // output stream
    bit sink_ready = 1'b0;

    always @(posedge clk) m_axis_tready <= sink_ready;

    bit checks_on = 1'b0;
    int out_beats = 0;
    int out_expected = 0;
    int out_tile = 0;
    int out_in_tile = 0;

    always @(posedge clk) begin : sink
        int tile_beats;
        if (checks_on) begin
            if ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready))
                fail($sformatf("m_axis_tvalid %b, s_axis_tready %b out of reset", m_axis_tvalid, s_axis_tready));
            if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
                if (out_tile >= tile_widths.size())
                    fail($sformatf("output beat %0d after the last tile's blocks", out_beats));
                tile_beats = 6 * tile_widths[out_tile] - 4;
                if (m_axis_tuser[0] !== (out_in_tile == 0) || m_axis_tlast !== (out_in_tile == tile_beats - 1))
                    fail($sformatf("output beat %0d of tile %0d: tuser %b tlast %b out of frame", out_in_tile,
                                   out_tile, m_axis_tuser[0], m_axis_tlast));
                out_beats++;
                out_in_tile++;
                if (out_in_tile == tile_beats) begin
                    out_in_tile = 0;
                    out_tile++;
                end
            end
        end
    end

    task automatic wait_output(input int timeout_cycles);
        longint start;
        start = cycle;
        while (out_beats < out_expected) begin
            @(posedge clk);
            if (cycle - start > timeout_cycles)
                fail($sformatf("watchdog: %0d of %0d output beats after %0d cycles", out_beats, out_expected,
                               timeout_cycles));
        end

        // Hold a quiet tail, in which the sink fails on any extra beat.
        wait_cycles(200);
        note($sformatf("all %0d output beats of %0d tiles framed as expected", out_beats, tile_widths.size()));
    endtask

    // TAP

    typedef enum int {
        TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    tap_state_t tap_state = TLR;
    logic [3:0] tap_ir = IR_IDCODE;
    real        update_dr_fell_ns = 0.0;

    function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
        case (state)
            TLR:        return tms ? TLR : RTI;
            RTI:        return tms ? SELECT_DR : RTI;
            SELECT_DR:  return tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:   return tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:   return tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:   return tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:   return tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:  return tms ? SELECT_DR : RTI;
            SELECT_IR:  return tms ? TLR : CAPTURE_IR;
            CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:   return tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:   return tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:   return tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:   return tms ? UPDATE_IR : SHIFT_IR;
            default:    return tms ? SELECT_DR : RTI;
        endcase
    endfunction

    // follow the controller
    always @(posedge tap_tck or negedge tap_trst_n) begin
        if (!tap_trst_n)
            tap_state <= TLR;
        else
            tap_state <= tap_next(tap_state, tap_tms);
    end

    always @(negedge tap_trst_n) tap_ir = IR_IDCODE;

    // IEEE 1149.1 updates the data register at this edge.
    always @(negedge tap_tck) begin
        if (tap_state == UPDATE_DR)
            update_dr_fell_ns = $realtime;
    end

    // Set TMS and TDI in the low half of tck and sample TDO at the rising edge. A parked tck is low already, so
    // the pins are set at once and the step waits for tck to run again.
    task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
        if (!tck_parked)
            @(negedge tap_tck);
        #1;
        tap_tms = tms;
        tap_tdi = tdi;
        @(posedge tap_tck);
        tdo = tap_tdo;
        #0.01;
    endtask

    // Leave Test-Logic-Reset for Run-Test/Idle.
    task automatic tap_to_idle();
        logic tdo;
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        if (tap_state != RTI)
            fail($sformatf("TAP in %s, not Run-Test/Idle", tap_state.name()));
    endtask

    task automatic tap_instruction(input logic [3:0] code);
        logic       tdo;
        logic [3:0] captured;
        if (tap_state != RTI)
            fail($sformatf("IR scan from %s", tap_state.name()));
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        for (int i = 0; i < 4; i++) begin
            tap_step(i == 3, code[i], tdo);
            captured[i] = tdo;
        end
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        if (captured !== 4'b0001)
            fail($sformatf("Capture-IR gave %b, expected 0001", captured));
        tap_ir = code;
    endtask

    // Scan a data register from Run-Test/Idle, and end in Run-Test/Idle or stop in Pause-DR.
    task automatic tap_data(input int bits, input logic [63:0] value, output logic [63:0] captured,
                            input bit to_pause = 1'b0);
        logic tdo;
        captured = '0;
        if (tap_state != RTI)
            fail($sformatf("DR scan from %s", tap_state.name()));
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        for (int i = 0; i < bits; i++) begin
            tap_step(i == bits - 1, value[i], tdo);
            captured[i] = tdo;
        end
        if (to_pause) begin
            tap_step(1'b0, 1'b0, tdo);
        end else begin
            tap_step(1'b1, 1'b0, tdo);
            tap_step(1'b0, 1'b0, tdo);
        end
    endtask

    // From Pause-DR through Exit2-DR and Update-DR to Run-Test/Idle
    task automatic tap_update_from_pause();
        logic tdo;
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
    endtask

    task automatic tap_select(input logic [3:0] code);
        if (tap_ir != code)
            tap_instruction(code);
    endtask

    task automatic read_status(output logic [12:0] status);
        logic [63:0] captured;
        tap_select(IR_MBIST_STATUS);
        tap_data(13, 64'(random_between(0, 8191)), captured);
        status = captured[12:0];
    endtask

    task automatic read_idcode();
        logic [63:0] captured;
        tap_select(IR_IDCODE);
        tap_data(32, '0, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE read %h, expected %h", captured[31:0], IDCODE_VALUE));
    endtask

    task automatic write_level(input logic level);
        logic [63:0] captured;
        tap_select(IR_MBIST_CTRL);
        tap_data(1, 64'(level), captured);
    endtask

    task automatic start_mbist();
        write_level(1'b0);
        write_level(1'b1);
    endtask

    // Wait for the run to start and end, and return its length from the fall to the rise of s_axis_tready.
    task automatic wait_run(output real length_ns, input string what);
        real fell_ns;
        wait_ready(1'b0, 2000, {what, ": run did not start"});
        fell_ns = ready_fell_ns;
        wait_ready(1'b1, 4000, {what, ": run did not end"});
        length_ns = ready_rose_ns - fell_ns;
    endtask

    task automatic wait_done(input int timeout_cycles, output logic [12:0] status);
        longint start;
        start = cycle;
        read_status(status);
        while (status[0] !== 1'b1) begin
            if (cycle - start > timeout_cycles)
                fail($sformatf("MBIST_STATUS %h, not done after %0d cycles", status, timeout_cycles));
            read_status(status);
        end
    endtask

    // resets

    task automatic power_on();
        rst_n = 1'b0;
        tap_trst_n = 1'b0;
        tap_tms = 1'b1;
        tap_tdi = 1'b0;
        wait_cycles(RESET_CYCLES);
        #(period_ns * 0.4);
        rst_n = 1'b1;

        // TMS stays high, so the TAP rests in Test-Logic-Reset whatever the first tap_tck edge samples.
        #(tck_period_ns * 1.5);
        tap_trst_n = 1'b1;
        tap_to_idle();
        wait_cycles(8);
        checks_on = 1'b1;
        wait_cycles(4);
        if (s_axis_tready !== 1'b1 || m_axis_tvalid !== 1'b0)
            fail($sformatf("after power-up: s_axis_tready %b, m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
        note($sformatf("both resets released, clk %.3f ns, tap_tck %.1f ns", period_ns, tck_period_ns));
    endtask

    // defect cases

    // Send two W = 3 tiles with the sink stalled, tile 1's last beat after the given idle cycles, then drain.
    task automatic tile_pair(input int idle);
        longint start;
        add_tile(3, 0);
        add_tile(3, idle);
        out_expected += 2 * (6 * 3 - 4);
        start = cycle;
        while (send_position < beats.size()) begin
            @(posedge clk);
            if (cycle - start > 5000)
                fail($sformatf("watchdog: input beat %0d of %0d not taken", send_position, beats.size()));
        end
        note($sformatf("%0d idle cycles before the last beat: both tiles taken, last beat of tile %0d held %0d cycles",
                       idle, tile_widths.size() - 1, last_held));

        sink_ready = 1'b1;
        wait_output(20000);
        sink_ready = 1'b0;
    endtask

    // The hang sequence comes first, with one idle cycle before the last beat, and other idle counts follow.
    task automatic run_last_beat();
        int idles [$];
        power_on();
        add_config(3, 16, 0);
        @(posedge clk);
        sending = 1'b1;
        note("W = 3 tile pairs of 108 beats each, m_axis_tready low until both tiles of a pair are taken");
        idles = '{1, 0, 2, 3, 5};
        foreach (idles[i])
            tile_pair(idles[i]);
    endtask

    // W = 16 tiles back to back at full rate, each last beat after one idle cycle, with the sink always ready
    task automatic run_last_beat_rate();
        int  tiles;
        tiles = 3;
        power_on();
        add_config(16, 16, 0);
        for (int t = 0; t < tiles; t++)
            add_tile(16, 1);
        out_expected = tiles * (6 * 16 - 4);
        sink_ready = 1'b1;
        note($sformatf("W = 16, %0d tiles of 576 beats, one idle cycle before each last beat", tiles));
        @(posedge clk);
        sending = 1'b1;
        while (send_position < beats.size()) begin
            @(posedge clk);
            if (cycle > 20000)
                fail($sformatf("watchdog: input beat %0d of %0d not taken", send_position, beats.size()));
        end
        note($sformatf("all tiles taken by cycle %0d, a last beat held at most %0d cycles (tile %0d)", cycle,
                       last_held_most, last_held_tile));
        wait_output(20000);
    endtask

    // Run 2 starts and ends with tap_tck stopped at 0 after the Update-DR that asked for it.
    task automatic run_done_stopped_tck();
        real         length_ns;
        logic [12:0] status;
        longint      rises;
        real         stopped_ns;
        power_on();

        start_mbist();
        wait_run(length_ns, "run 1");
        wait_done(8000, status);
        if (status !== STATUS_GOOD)
            fail($sformatf("run 1: MBIST_STATUS %h, expected %h", status, STATUS_GOOD));
        note($sformatf("run 1: %0.1f ns, MBIST_STATUS %h", length_ns, status));

        // Write 0, then load MBIST_CTRL again and write 1.
        write_level(1'b0);
        tap_instruction(IR_MBIST_CTRL);
        write_level(1'b1);
        tck_run = 1'b0;
        stopped_ns = $realtime;
        rises = tck_rises;
        note("1 written, tap_tck stops at 0 after the edge into Run-Test/Idle");

        wait_run(length_ns, "run 2");
        note($sformatf("run 2 from %0.1f ns to %0.1f ns, last rising tck edge at %0.1f ns", ready_fell_ns,
                       ready_rose_ns, stopped_ns));
        wait_cycles(500);
        if (tck_rises != rises || !tck_parked)
            fail("tap_tck did not stop");

        tck_run = 1'b1;
        note("tap_tck runs again");
        for (int i = 0; i < 10; i++) begin
            read_status(status);
            if (status !== STATUS_GOOD)
                fail($sformatf("capture %0d after tck restarted: MBIST_STATUS %h, expected %h", i + 1, status,
                               STATUS_GOOD));
        end
        note($sformatf("ten captures read %h", STATUS_GOOD));
    endtask

    // Write 1 so that its Update-DR falls offset cycles after run A has ended, with the level written 0 during
    // run A, so that run B starts at once. The scan waits in Pause-DR with tap_tck stopped, and tck starts again
    // 1.5 periods before the falling edge in Update-DR, because the run's end is known from an earlier run.
    task automatic quick_restart(input int offset, input real length_ns);
        real         end_ns;
        real         target_ns;
        real         resume_ns;
        real         placed;
        real         fell_a_ns;
        int          falls;
        int          during;
        logic [12:0] status;
        longint      start;
        logic [63:0] captured;

        start_mbist();
        wait_ready(1'b0, 200, "run A did not start");
        fell_a_ns = ready_fell_ns;
        end_ns = fell_a_ns + length_ns;
        write_level(1'b0);
        if (s_axis_tready !== 1'b0)
            fail("run A ended before MBIST_CTRL was written 0");
        tap_data(1, 64'd1, captured, 1'b1);
        tck_run = 1'b0;
        wait (tck_parked);

        target_ns = end_ns + (real'(offset) + 0.4) * period_ns;
        resume_ns = target_ns - 1.5 * tck_period_ns;
        if (resume_ns < $realtime + 2.0)
            fail("run A ends before the scan reached Pause-DR");
        falls = ready_falls;
        fork
            begin
                #(resume_ns - $realtime);
                tck_run = 1'b1;
            end
            tap_update_from_pause();
        join
        placed = (update_dr_fell_ns - ready_rose_ns) / period_ns;
        if (placed < real'(offset) - 1.0 || placed > real'(offset) + 1.0)
            fail($sformatf("Update-DR fell %0.2f cycles after run A ended, not %0d: run A took %0.1f ns, not %0.1f",
                           placed, offset, ready_rose_ns - fell_a_ns, length_ns));

        // Capture MBIST_STATUS through run B and until run B's result is read.
        start = cycle;
        during = 0;
        do begin
            read_status(status);
            if (s_axis_tready === 1'b0)
                during++;
            if (status !== 13'h0000 && status !== STATUS_GOOD)
                fail($sformatf("write %0.2f cycles after the run's end: MBIST_STATUS %h, expected 0000 or %h", placed,
                               status, STATUS_GOOD));
            if (cycle - start > 12000 && ready_falls == falls)
                fail($sformatf("MBIST_STATUS %h, and run B not started after %0d cycles", status, cycle - start));
            if (cycle - start > 12000)
                fail($sformatf("MBIST_STATUS %h, s_axis_tready %b after %0d cycles", status, s_axis_tready,
                               cycle - start));
        end while (ready_falls == falls || s_axis_tready !== 1'b1 || status !== STATUS_GOOD);
        if (during == 0)
            fail("no capture while run B ran");
        note($sformatf("1 written %0.2f cycles after run A ended: %0d captures during run B, all 0000 or %h", placed,
                       during, STATUS_GOOD));
    endtask

    task automatic run_quick_restart();
        real         length_ns;
        logic [12:0] status;
        int          offsets [$];
        power_on();

        // Measure a run, whose length the placement of the later writes needs.
        start_mbist();
        wait_run(length_ns, "first run");
        wait_done(8000, status);
        if (status !== STATUS_GOOD)
            fail($sformatf("first run: MBIST_STATUS %h, expected %h", status, STATUS_GOOD));
        note($sformatf("first run: %0.1f ns (%0.1f cycles), MBIST_STATUS %h", length_ns, length_ns / period_ns,
                       status));

        offsets = '{5, 0, 2, 9, 17, 30, 45, 70};
        foreach (offsets[i])
            quick_restart(offsets[i], length_ns);
    endtask

    // Stop tap_tck some edges after a run ends, then pulse both resets at their minimum lengths. The pulses
    // always overlap: the core reset starts first, or inside the TAP reset, or ends after it.
    task automatic stale_done(input bit exact);
        real         length_ns;
        logic [12:0] status;
        int          edges;
        int          pause;
        bit          stopped;
        int          order;
        real         lead_ns;
        real         resume_ns;
        string       text;
        string       clock_text;
        string       first_text;

        if (exact) begin
            edges = 1;
            pause = 100;
            stopped = 1'b1;
            order = 0;
            lead_ns = 0.0;
        end else begin
            edges = random_between(0, 3);
            pause = random_between(1, 200);
            stopped = random_between(0, 1);
            order = random_between(0, 2);
            if (order == 0)
                lead_ns = random_fraction(0.0, TAP_RESET_MIN_NS - 6.0 * period_ns);
            else if (order == 1)
                lead_ns = random_fraction(0.0, RESET_MIN_CYCLES * period_ns);
            else
                lead_ns = random_fraction(TAP_RESET_MIN_NS - 3.0 * period_ns, TAP_RESET_MIN_NS - 0.5 * period_ns);
        end
        resume_ns = random_fraction(0.0, 2.0 * tck_period_ns);

        start_mbist();
        wait_run(length_ns, "run");

        // Stop tck after the given number of rising edges behind the run's end, or let it run.
        for (int i = 0; i < edges; i++)
            @(posedge tap_tck);
        if (stopped)
            tck_run = 1'b0;
        wait_cycles(pause);
        clock_text = "tck running";
        if (stopped)
            clock_text = "tck stopped through the resets";
        first_text = "TAP reset";
        if (order == 1)
            first_text = "core reset";
        text = $sformatf("%0d tck edges after the run, %s, %0d cycles, %s first by %0.1f ns", edges, clock_text,
                         pause, first_text, lead_ns);

        // Pulse both resets, released with TMS high.
        tap_tms = 1'b1;
        @(posedge clk);
        #(period_ns * random_fraction(0.1, 0.9));
        fork
            begin
                if (order == 1)
                    #(lead_ns);
                tap_trst_n = 1'b0;
                #(TAP_RESET_MIN_NS);
                tap_trst_n = 1'b1;
            end
            begin
                if (order != 1)
                    #(lead_ns);
                rst_n = 1'b0;
                #(period_ns * RESET_MIN_CYCLES);
                rst_n = 1'b1;
            end
        join
        #(resume_ns);
        tck_run = 1'b1;
        tap_to_idle();
        wait_cycles(8);

        read_idcode();
        read_status(status);
        if (status !== 13'h0000)
            fail($sformatf("%s: MBIST_STATUS %h after both resets, expected 0000", text, status));
        note($sformatf("%s: IDCODE, then MBIST_STATUS 0000", text));
    endtask

    task automatic run_stale_done();
        logic [12:0] status;
        power_on();
        read_status(status);
        if (status !== 13'h0000)
            fail($sformatf("MBIST_STATUS %h after power-up, expected 0000", status));
        note("MBIST_STATUS 0000 after power-up");

        stale_done(1'b1);
        for (int i = 0; i < 12; i++)
            stale_done(1'b0);
    endtask

    // A TAP reset during a run, with tck stopped from before the reset until after the run, and
    // with tck running again during the run. The result must reach MBIST_STATUS either way.
    task automatic run_trst_during_run();
        real         length_ns;
        logic [12:0] status;
        power_on();
        start_mbist();
        wait_run(length_ns, "run 1");
        wait_done(8000, status);
        note($sformatf("run 1: %0.1f ns, MBIST_STATUS %h", length_ns, status));

        for (int resume = 0; resume < 2; resume++) begin
            write_level(1'b0);
            write_level(1'b1);
            wait_ready(1'b0, 2000, "no run");
            wait_cycles(200);
            tck_run = 1'b0;
            wait (tck_parked);
            tap_tms = 1'b1;
            tap_trst_n = 1'b0;
            #(TAP_RESET_MIN_NS);
            tap_trst_n = 1'b1;
            if (resume) begin
                #(100.0);
                tck_run = 1'b1;
                note("TAP reset 200 cycles into the run, tck stopped through the reset only");
            end else begin
                note("TAP reset 200 cycles into the run, tck stopped until 500 cycles after its end");
            end
            wait_ready(1'b1, 4000, "the run did not end");
            wait_cycles(500);
            tck_run = 1'b1;
            tap_to_idle();
            for (int i = 0; i < 4; i++) begin
                read_status(status);
                if (status !== STATUS_GOOD)
                    fail($sformatf("capture %0d after the run: MBIST_STATUS %h, expected %h", i + 1, status,
                                   STATUS_GOOD));
            end
            note($sformatf("four captures read %h", status));
            tap_instruction(IR_MBIST_CTRL);
        end
    endtask

    // With a slow tck, the start level must reach the core from the falling edge in Update-DR.
    task automatic run_update_dr_edge();
        real         length_ns;
        real         update_ns;
        int          edges;
        int          falls;
        logic [12:0] status;
        power_on();

        write_level(1'b0);
        if (s_axis_tready !== 1'b1)
            fail("s_axis_tready low with the engine idle");
        falls = ready_falls;
        write_level(1'b1);
        update_ns = update_dr_fell_ns;
        wait_cycles(300);
        if (ready_falls == falls)
            fail($sformatf("s_axis_tready did not fall within %0.1f ns of the falling tck edge in Update-DR",
                           $realtime - update_ns));
        edges = int'($ceil((ready_fell_ns - update_ns) / period_ns));
        if (ready_fell_ns < update_ns || edges > UPDATE_LIMIT)
            fail($sformatf("s_axis_tready fell %0d clk edges after the falling tck edge in Update-DR, limit %0d",
                           edges, UPDATE_LIMIT));
        note($sformatf("s_axis_tready fell %0d clk edges after the falling tck edge in Update-DR", edges));

        wait_ready(1'b1, 4000, "run did not end");
        wait_done(40000, status);
        if (status !== STATUS_GOOD)
            fail($sformatf("MBIST_STATUS %h, expected %h", status, STATUS_GOOD));
        note($sformatf("MBIST_STATUS %h", status));
    endtask

    // Run MBIST with the start level written back to 0 during the run, and read its result.
    task automatic run_level_cleared(output real length_ns, input string what);
        real         fell_ns;
        logic [12:0] status;

        start_mbist();
        wait_ready(1'b0, 2000, {what, ": run did not start"});
        fell_ns = ready_fell_ns;
        tap_instruction(IR_MBIST_CTRL);
        write_level(1'b0);
        if (s_axis_tready !== 1'b0)
            fail({what, ": run ended before MBIST_CTRL was written 0"});

        wait_ready(1'b1, 4000, {what, ": run did not end"});
        length_ns = ready_rose_ns - fell_ns;
        wait_done(8000, status);
        if (status !== STATUS_GOOD)
            fail($sformatf("%s: MBIST_STATUS %h, expected %h", what, status, STATUS_GOOD));
        note($sformatf("%s: %0.1f ns, 0 written during it, MBIST_STATUS %h", what, length_ns, status));
    endtask

    task automatic check_run_length(input real length_ns, input real first_ns, input string what);
        if (length_ns < first_ns - 2.0 * period_ns || length_ns > first_ns + 2.0 * period_ns)
            fail($sformatf("%s took %0.1f ns, run 1 %0.1f ns", what, length_ns, first_ns));
    endtask

    task automatic ten_captures(input string what);
        logic [12:0] status;
        for (int i = 0; i < 10; i++) begin
            read_status(status);
            if (status !== STATUS_GOOD)
                fail($sformatf("%s: capture %0d after tck restarted: MBIST_STATUS %h, expected %h", what, i + 1,
                               status, STATUS_GOOD));
        end
        note($sformatf("%s: ten captures read %h", what, STATUS_GOOD));
    endtask

    // Run 2 is asked for while two tiles load, and runs with tap_tck stopped after the edge into Run-Test/Idle.
    task automatic restart_during_tiles();
        real    first_ns;
        real    length_ns;
        int     widths [2];
        int     first_beat;
        int     taken;
        longint start;
        longint rises;

        power_on();
        run_level_cleared(first_ns, "(a) run 1");
        tap_instruction(IR_MBIST_CTRL);

        // queue two tiles
        first_beat = beats.size() + 1;
        foreach (widths[i]) begin
            widths[i] = random_between(10, 16);
            add_config(widths[i], 16, 0);
            add_tile(widths[i], 0);
            out_expected += 6 * widths[i] - 4;
        end
        sink_ready = 1'b1;
        sending = 1'b1;
        note($sformatf("(a) tiles of W = %0d and %0d, each after a configuration beat", widths[0], widths[1]));

        // write 1 after 37 beats of the first tile
        start = cycle;
        while (send_position < first_beat + 37) begin
            @(posedge clk);
            if (cycle - start > 2000)
                fail($sformatf("watchdog: input beat %0d of %0d not taken", send_position, beats.size()));
        end
        taken = send_position - first_beat;
        write_level(1'b1);
        tck_run = 1'b0;
        rises = tck_rises;
        note($sformatf("(a) 1 written by a DR scan from beat %0d to beat %0d of the first tile", taken,
                       send_position - first_beat));
        note("(a) tap_tck stops at 0 after the edge into Run-Test/Idle");

        wait_output(40000);
        wait_run(length_ns, "(a) run 2");
        check_run_length(length_ns, first_ns, "(a) run 2");
        note($sformatf("(a) run 2 from %0.1f ns to %0.1f ns", ready_fell_ns, ready_rose_ns));

        wait_cycles(500);
        if (tck_rises != rises || !tck_parked)
            fail("(a) tap_tck did not stop");
        tck_run = 1'b1;
        note("(a) tap_tck runs again");
        ten_captures("(a)");
        sink_ready = 1'b0;
    endtask

    // Run 2 is asked for with the engine idle, and tap_tck stops at 0 after the falling edge in Update-DR.
    task automatic restart_in_update_dr();
        real    first_ns;
        real    length_ns;
        int     falls;
        int     edges;
        longint rises;
        logic   tdo;

        power_on();
        run_level_cleared(first_ns, "(b) run 1");
        tap_instruction(IR_MBIST_CTRL);
        falls = ready_falls;

        // shift 1 and stop in Update-DR
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b1, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tck_run = 1'b0;
        wait (tck_parked);
        rises = tck_rises;
        if (tap_state != UPDATE_DR)
            fail($sformatf("(b) TAP in %s, not Update-DR", tap_state.name()));
        note("(b) 1 written, tap_tck stopped at 0 after the falling edge in Update-DR");

        wait_run(length_ns, "(b) run 2");
        edges = int'($ceil((ready_fell_ns - update_dr_fell_ns) / period_ns));
        if (ready_falls != falls + 1 || edges > UPDATE_LIMIT)
            fail($sformatf("(b) s_axis_tready fell %0d times, last %0d clk edges after the write in Update-DR",
                           ready_falls - falls, edges));
        check_run_length(length_ns, first_ns, "(b) run 2");
        note($sformatf("(b) run 2 from %0.1f ns to %0.1f ns, s_axis_tready fell %0d clk edges after the write",
                       ready_fell_ns, ready_rose_ns, edges));

        // leave Update-DR at the first edge after the restart
        wait_cycles(500);
        if (tck_rises != rises || !tck_parked)
            fail("(b) tap_tck did not stop");
        fork
            tap_step(1'b0, 1'b0, tdo);
            begin
                #2.0;
                tck_run = 1'b1;
            end
        join
        if (tap_state != RTI)
            fail($sformatf("(b) TAP in %s, not Run-Test/Idle", tap_state.name()));
        note("(b) tap_tck runs again");
        ten_captures("(b)");
    endtask

    task automatic run_restart_stopped_tck();
        restart_during_tiles();
        restart_in_update_dr();
    endtask

    // A TAP reset alone well after a run's result has reached the TAP, with tap_tck running and stopped.
    task automatic run_trst_after_result();
        real         length_ns;
        logic [12:0] status;
        string       clock_text;

        for (int stopped = 0; stopped < 2; stopped++) begin
            clock_text = stopped ? "tck stopped from before the reset until 100 cycles after it" : "tck running";
            power_on();
            run_level_cleared(length_ns, "run");
            wait_cycles(1000);
            if (stopped) begin
                tck_run = 1'b0;
                wait (tck_parked);
            end

            tap_tms = 1'b1;
            tap_trst_n = 1'b0;
            #(TAP_RESET_MIN_NS);
            tap_trst_n = 1'b1;
            if (stopped) begin
                wait_cycles(100);
                tck_run = 1'b1;
            end
            tap_to_idle();

            read_idcode();
            read_status(status);
            if (status !== 13'h0000)
                fail($sformatf("TAP reset 1000 cycles after the run, %s: MBIST_STATUS %h, expected 0000", clock_text,
                               status));
            note($sformatf("TAP reset 1000 cycles after the run, %s: IDCODE, then MBIST_STATUS 0000", clock_text));
        end
    endtask

    // Both resets at their minimum lengths after a run, the core reset falling lead_ns before the TAP reset rises,
    // with tap_tck stopped before them and rising again 0.5 ns after the TAP reset.
    task automatic resets_after_result(input real lead_ns);
        real         length_ns;
        logic [12:0] status;
        string       text;

        run_level_cleared(length_ns, "run");
        tck_run = 1'b0;
        wait (tck_parked);
        tap_tms = 1'b1;
        @(posedge clk);
        #(0.3 * period_ns);

        fork
            begin
                tap_trst_n = 1'b0;
                #(TAP_RESET_MIN_NS);
                tap_trst_n = 1'b1;
            end
            begin
                #(TAP_RESET_MIN_NS - lead_ns);
                rst_n = 1'b0;
                #(period_ns * RESET_MIN_CYCLES);
                rst_n = 1'b1;
            end
            begin
                #(TAP_RESET_MIN_NS + 0.5);
                tck_run = 1'b1;
            end
        join
        tap_to_idle();

        read_idcode();
        read_status(status);
        if (lead_ns < 0.0)
            text = $sformatf("core reset falling %0.1f ns after the TAP reset rises", -lead_ns);
        else
            text = $sformatf("core reset falling %0.1f ns before the TAP reset rises", lead_ns);
        if (status !== 13'h0000)
            fail($sformatf("%s: MBIST_STATUS %h after both resets, expected 0000", text, status));
        note($sformatf("%s: IDCODE, then MBIST_STATUS 0000", text));
    endtask

    task automatic run_resets_after_result();
        real lead_ns;
        power_on();
        resets_after_result(3.0);
        resets_after_result(4.0);

        // sweep the core reset's fall around the TAP reset's release
        for (int step = 0; step <= 16; step++) begin
            lead_ns = 6.0 - 0.5 * step;
            if (lead_ns != 3.0 && lead_ns != 4.0)
                resets_after_result(lead_ns);
        end
    endtask

    // main
    initial begin
        read_settings();
        random_state ^= 64'(seed) << 16;
        if (test_name == "update_dr_edge")
            tck_period_ns = 400.0;
        note($sformatf("seed %0d", seed));

        fork
            begin
                #(300000.0);
                fail("watchdog: no verdict after 300000 ns");
            end
        join_none

        if (test_name == "last_beat")
            run_last_beat();
        else if (test_name == "last_beat_rate")
            run_last_beat_rate();
        else if (test_name == "done_stopped_tck")
            run_done_stopped_tck();
        else if (test_name == "quick_restart")
            run_quick_restart();
        else if (test_name == "stale_done")
            run_stale_done();
        else if (test_name == "trst_during_run")
            run_trst_during_run();
        else if (test_name == "update_dr_edge")
            run_update_dr_edge();
        else if (test_name == "restart_stopped_tck")
            run_restart_stopped_tck();
        else if (test_name == "trst_after_result")
            run_trst_after_result();
        else if (test_name == "resets_after_result")
            run_resets_after_result();
        else
            fail($sformatf("unknown test %s", test_name));

        note($sformatf("done after %0d clk cycles", cycle));
        if (!failed)
            $display("BENCH PASS");
        $finish;
    end

endmodule
