// MBIST testbench through the TAP

`timescale 1ns/1ps

module mbist_tb;

    import nlm_sram_fault::*;

    localparam real         CLK_PERIOD_NS    = 1.176;
    localparam real         TCK_PERIOD_NS    = 40.0;
    localparam logic [31:0] IDCODE_VALUE     = 32'h14E4C001;
    localparam logic [3:0]  IR_IDCODE        = 4'b0001;
    localparam logic [3:0]  IR_MBIST_CTRL    = 4'b0100;
    localparam logic [3:0]  IR_MBIST_STATUS  = 4'b0101;
    localparam int          MBIST_CYCLES     = 2560;
    localparam int          RESET_MIN_CYCLES = 4;
    localparam logic [10:0] ALL_PASS         = 11'h7FF;
    localparam logic [12:0] CLEAN_STATUS     = 13'h0FFF;

    // pins
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         tap_tck = 1'b0;
    logic         tap_trst_n = 1'b0;
    logic         tap_tms = 1'b1;
    logic         tap_tdi = 1'b0;
    wire          tap_tdo;
    wire          tap_tdo_en;
    wire          s_axis_tready;
    wire          m_axis_tvalid;
    wire  [127:0] m_axis_tdata;
    wire          m_axis_tlast;
    wire  [0:0]   m_axis_tuser;
    wire  [15:0]  scan_out;

    // Mission mode: scan_mode and scan_en low, scan clocks still, no stream traffic
    nlm dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_clk0     (1'b0),
        .scan_clk1     (1'b0),
        .scan_clk2     (1'b0),
        .scan_clk3     (1'b0),
        .tap_tck       (tap_tck),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (128'd0),
        .s_axis_tlast  (1'b0),
        .s_axis_tuser  (2'b00),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'h0000),
        .scan_out      (scan_out),
        .tap_trst_n    (tap_trst_n),
        .tap_tms       (tap_tms),
        .tap_tdi       (tap_tdi),
        .tap_tdo       (tap_tdo),
        .tap_tdo_en    (tap_tdo_en)
    );

    // run settings
    int    first_macro = 0;
    int    last_macro = 10;
    bit    reset_cases = 1'b1;

    initial begin
        void'($value$plusargs("first=%d", first_macro));
        void'($value$plusargs("last=%d", last_macro));
        if ($test$plusargs("no_reset_cases"))
            reset_cases = 1'b0;
    end

    // Start the clocks. TCK starts at an odd phase, so that its edges drift across clk.
    initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #13.37;
        forever #(TCK_PERIOD_NS / 2.0) tap_tck = ~tap_tck;
    end

    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // Time MBIST by s_axis_tready, which it holds low while it runs
    longint ready_fell_at = -1;
    longint ready_rose_at = -1;
    logic   ready_last = 1'b0;

    always @(posedge clk) begin
        if (ready_last === 1'b1 && s_axis_tready === 1'b0)
            ready_fell_at <= cycle;
        if (ready_last === 1'b0 && s_axis_tready === 1'b1)
            ready_rose_at <= cycle;
        ready_last <= s_axis_tready;
    end

    // reporting
    int cases = 0;
    int misses = 0;

    function automatic void note(input string text);
        $display("[%11.3f ns] %s", $realtime, text);
    endfunction

    function automatic void outcome(input bit good, input string text);
        cases++;
        if (!good)
            misses++;
        $display("%s %s", good ? "PASS" : "FAIL", text);
    endfunction

    function automatic string macro_name(input int index);
        case (index)
            0: return "A0";
            1: return "B0";
            2: return "A1";
            3: return "B1";
            4: return "A2";
            5: return "B2";
            6: return "C0";
            7: return "C1";
            8: return "C2";
            9: return "L0";
            default: return "L1";
        endcase
    endfunction

    function automatic string status_text(input logic [12:0] status);
        string text;
        text = $sformatf("%h (done %b, error %b, ", status, status[0], status[12]);
        if ($isunknown(status[11:1]))
            return {text, "pass flags unknown)"};
        if (status[11:1] == 11'd0)
            return {text, "no pass flag set)"};
        if (status[11:1] == ALL_PASS)
            return {text, "every pass flag set)"};
        text = {text, "failing"};
        for (int m = 0; m < 11; m++)
            if (!status[m + 1])
                text = {text, " ", macro_name(m)};
        return {text, ")"};
    endfunction

    // TAP: TMS and TDI change after the falling edge, TDO is sampled at the rising edge
    task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
        @(negedge tap_tck);
        #1;
        tap_tms = tms;
        tap_tdi = tdi;
        @(posedge tap_tck);
        tdo = tap_tdo;
    endtask

    task automatic tap_to_idle();
        logic tdo;
        for (int i = 0; i < 6; i++)
            tap_step(i < 5, 1'b0, tdo);
    endtask

    // Walk from Run-Test/Idle through one IR or DR scan and back, LSB first
    task automatic tap_scan(input bit ir, input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
        logic tdo;
        data_out = '0;
        tap_step(1'b1, 1'b0, tdo);
        if (ir)
            tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        for (int i = 0; i < bits; i++) begin
            tap_step(i == bits - 1, data_in[i], tdo);
            data_out[i] = tdo;
        end
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
    endtask

    logic [3:0] instruction = IR_IDCODE;

    task automatic tap_instruction(input logic [3:0] code);
        logic [63:0] captured;
        tap_scan(1'b1, 4, 64'(code), captured);
        if (captured[3:0] !== 4'b0001)
            outcome(1'b0, $sformatf("Capture-IR gave %b, expected 0001", captured[3:0]));
        instruction = code;
    endtask

    task automatic read_status(output logic [12:0] status);
        logic [63:0] captured;
        if (instruction != IR_MBIST_STATUS)
            tap_instruction(IR_MBIST_STATUS);
        tap_scan(1'b0, 13, '0, captured);
        status = captured[12:0];
    endtask

    task automatic set_start_level(input logic level);
        logic [63:0] captured;
        if (instruction != IR_MBIST_CTRL)
            tap_instruction(IR_MBIST_CTRL);
        tap_scan(1'b0, 1, 64'(level), captured);
    endtask

    // Write 0 and then 1, so that the core arms on the low level and starts on the high one
    task automatic start_mbist();
        set_start_level(1'b0);
        set_start_level(1'b1);
    endtask

    // Poll MBIST_STATUS until done, within four runs' time
    task automatic wait_done(output logic [12:0] status);
        longint start;
        start = cycle;
        do
            read_status(status);
        while (status[0] !== 1'b1 && cycle - start < 4 * MBIST_CYCLES);
        if (status[0] !== 1'b1)
            note($sformatf("no done in MBIST_STATUS after %0d clk cycles", cycle - start));
    endtask

    // Wait for MBIST to take s_axis_tready low, within 400 cycles of the start
    task automatic wait_ready_low(output bit started);
        longint start;
        start = cycle;
        while (s_axis_tready !== 1'b0 && cycle - start < 400)
            @(posedge clk);
        started = s_axis_tready === 1'b0;
        @(posedge clk);
    endtask

    // Plant a stuck read bit in every word of one macro's model
    task automatic plant_fault(input int macro, output string text);
        int width;
        width = macro >= 9 ? 28 : 128;
        instance_name = macro_name(macro);
        bit_index = (37 * macro + 5) % width;
        stuck_value = 1'(macro);
        address = -1;
        text = $sformatf("read bit %0d of %s stuck at %b", bit_index, macro_name(macro), stuck_value);
    endtask

    function automatic void clear_fault();
        instance_name = "";
    endfunction

    // Wait until the engine leaves MBIST, for at most one more run
    task automatic wait_ready_high();
        longint start;
        start = cycle;
        while (s_axis_tready !== 1'b1 && cycle - start < 2 * MBIST_CYCLES)
            @(posedge clk);
    endtask

    // Hold rst_n low for length clk periods from a point inside a cycle
    task automatic pulse_core_reset(input int length, input real phase);
        @(posedge clk);
        #(CLK_PERIOD_NS * phase);
        rst_n = 1'b0;
        #(CLK_PERIOD_NS * length);
        rst_n = 1'b1;
    endtask

    // A read after a core reset is either clear or done with the run's result, in which the reset may have
    // cleared pass flags before the TAP took its copies. It never shows a pass of the faulty macro.
    function automatic bit status_allowed(input logic [12:0] status, input logic [12:0] expected, input int macro);
        if ($isunknown(status) || status[12] !== 1'b0)
            return 1'b0;
        if (!status[0])
            return status[11:1] == 11'd0;
        return !status[macro + 1] && (status[11:1] & ~expected[11:1]) == 11'd0;
    endfunction

    // the cases
    initial begin : run
        logic [63:0] captured;
        logic [12:0] status;
        logic [12:0] expected;
        logic [12:0] reads [2];
        bit          started;
        bit          stayed_high;
        string       fault;
        string       start_note;
        longint      run_length;
        int          offsets [$];
        int          reset_macro;
        int          done_reads;
        int          clear_reads;

        // Release rst_n, then tap_trst_n with TMS high
        note("power-on: rst_n and tap_trst_n low, clk running");
        repeat (12) @(posedge clk);
        #(CLK_PERIOD_NS * 0.3);
        rst_n = 1'b1;
        #(TCK_PERIOD_NS * 1.5);
        tap_trst_n = 1'b1;
        tap_to_idle();
        repeat (8) @(posedge clk);
        note("both resets released, TAP in Run-Test/Idle");

        // IDCODE, selected by the TAP reset
        tap_scan(1'b0, 32, '0, captured);
        outcome(captured[31:0] === IDCODE_VALUE,
                $sformatf("idcode: read %h, expected %h", captured[31:0], IDCODE_VALUE));

        read_status(status);
        outcome(status === 13'h0000, $sformatf("status after reset: %s, expected 0000", status_text(status)));

        // clean run
        note("clean run: start through MBIST_CTRL");
        clear_fault();
        start_mbist();
        wait_done(status);
        wait_ready_high();
        run_length = ready_rose_at - ready_fell_at;
        note($sformatf("MBIST held s_axis_tready low for %0d clk cycles", run_length));
        outcome(status === CLEAN_STATUS && run_length >= MBIST_CYCLES,
                $sformatf("clean run: status %s after %0d cycles, expected %h", status_text(status), run_length,
                          CLEAN_STATUS));

        // one stuck bit in each macro in turn
        for (int macro = first_macro; macro <= last_macro; macro++) begin
            plant_fault(macro, fault);
            note($sformatf("fault run: %s", fault));
            start_mbist();
            wait_done(status);
            expected = {1'b0, ALL_PASS & ~(11'd1 << macro), 1'b1};
            outcome(status === expected, $sformatf("fault in %s (%s): status %s, expected %h", macro_name(macro),
                                                   fault, status_text(status), expected));
            wait_ready_high();
        end

        // Reset the core around the end of a failing run
        if (reset_cases) begin
            reset_macro = 10;
            plant_fault(reset_macro, fault);
            expected = {1'b0, ALL_PASS & ~(11'd1 << reset_macro), 1'b1};
            offsets = '{-40, 3, 40, 120};
            done_reads = 0;
            clear_reads = 0;
            foreach (offsets[i]) begin
                start_mbist();
                wait_ready_low(started);
                if (!started) begin
                    outcome(1'b0, $sformatf("core reset %0d cycles from the end of a run: MBIST did not start",
                                            offsets[i]));
                    continue;
                end
                while (cycle < ready_fell_at + run_length + offsets[i])
                    @(posedge clk);
                note($sformatf("core reset of %0d cycles, %0d cycles from the end of a run with %s",
                               RESET_MIN_CYCLES, offsets[i], fault));
                pulse_core_reset(RESET_MIN_CYCLES, 0.2 + 0.15 * i);
                read_status(reads[0]);

                // A core reset must never start MBIST, so s_axis_tready stays high once it has risen
                repeat (8) @(posedge clk);
                stayed_high = 1'b1;
                repeat (300) begin
                    @(posedge clk);
                    if (s_axis_tready !== 1'b1)
                        stayed_high = 1'b0;
                end
                read_status(reads[1]);
                start_note = "";
                if (!stayed_high)
                    start_note = ", and s_axis_tready fell (MBIST started)";
                outcome(status_allowed(reads[0], expected, reset_macro)
                        && status_allowed(reads[1], expected, reset_macro) && reads[1] === reads[0] && stayed_high,
                        $sformatf("core reset %0d cycles from the end of a run with %s faulty: %s after it, %s 300 cycles later%s",
                                  offsets[i], macro_name(reset_macro), status_text(reads[0]), status_text(reads[1]),
                                  start_note));
                if (reads[1][0] === 1'b1)
                    done_reads++;
                else
                    clear_reads++;
            end

            // the resets must land on both sides of the point where done reaches the TAP
            outcome(done_reads > 0 && clear_reads > 0,
                    $sformatf("core resets straddle the end of the run: %0d read done, %0d read clear", done_reads,
                              clear_reads));

            // a full run after the resets
            start_mbist();
            wait_done(status);
            outcome(status === expected, $sformatf("run after the core resets with %s: status %s, expected %h", fault,
                                                   status_text(status), expected));
            wait_ready_high();
        end

        clear_fault();
        if (misses == 0)
            $display("mbist bench: PASS (%0d cases)", cases);
        else
            $display("mbist bench: FAIL (%0d of %0d cases)", misses, cases);
        $finish;
    end

endmodule
