// Four-state reset testbench
`timescale 1ns/1ps

module nlm_reset_tb;

    // Every input but the clocks and the test-mode straps starts unknown and stays so
    // through reset. No register or macro word is given a value.
    reg          clk;
    reg          tap_tck;
    reg          rst_n;
    reg          tap_trst_n;
    reg          scan_mode;
    reg          scan_en;
    reg  [3:0]   scan_clk;
    reg  [15:0]  scan_in;
    reg          s_axis_tvalid;
    reg  [127:0] s_axis_tdata;
    reg          s_axis_tlast;
    reg  [1:0]   s_axis_tuser;
    reg          m_axis_tready;
    reg          tap_tms;
    reg          tap_tdi;

    wire         s_axis_tready;
    wire         m_axis_tvalid;
    wire [127:0] m_axis_tdata;
    wire         m_axis_tlast;
    wire [0:0]   m_axis_tuser;
    wire [15:0]  scan_out;
    wire         tap_tdo;
    wire         tap_tdo_en;

    nlm dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_clk0     (scan_clk[0]),
        .scan_clk1     (scan_clk[1]),
        .scan_clk2     (scan_clk[2]),
        .scan_clk3     (scan_clk[3]),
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

    // clocks: clk at 850 MHz, tap_tck at 25 MHz, scan clocks held low in mission mode
    localparam real CLK_HALF = 0.588;
    localparam real TCK_HALF = 20.0;

    initial begin
        clk = 1'b0;
        forever #(CLK_HALF) clk = ~clk;
    end

    initial begin
        tap_tck = 1'b0;
        forever #(TCK_HALF) tap_tck = ~tap_tck;
    end

    // control state check
    integer failures;
    integer state_checks;
    integer state_unknown;

    task check_bit(input [8*64-1:0] name, input value);
        begin
            state_checks = state_checks + 1;
            if (value === 1'bx || value === 1'bz) begin
                state_unknown = state_unknown + 1;
                if (state_unknown <= 40)
                    $display("  unknown: %0s", name);
            end
        end
    endtask

    task check_state(input [8*64-1:0] label);
        begin
            state_checks = 0;
            state_unknown = 0;
            `include "probes.vh"
            $display("%0.3f ns: %0s, %0d of %0d control registers unknown", $realtime, label,
                     state_unknown, state_checks);
            if (state_unknown != 0)
                failures = failures + 1;
        end
    endtask

    // control output check, at every clk and tap_tck edge once both resets have reached their flops
    integer output_samples;
    integer output_unknown;
    reg     watching;

    wire [20:0] control_outputs = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser,
                                   tap_tdo_en, scan_out};

    always @(clk or tap_tck) begin
        if (watching) begin
            #0.1;
            output_samples = output_samples + 1;
            if (^control_outputs === 1'bx) begin
                output_unknown = output_unknown + 1;
                if (output_unknown <= 10)
                    $display("%0.3f ns: unknown control output: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b tap_tdo_en %b scan_out %b",
                             $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser,
                             tap_tdo_en, scan_out);
            end
        end
    end

    // The resets are asserted at a phase of neither clock, and held for their minimum
    // lengths: 4 clk cycles for rst_n and one tap_tck period for tap_trst_n.
    initial begin
        failures = 0;
        output_samples = 0;
        output_unknown = 0;
        watching = 1'b0;
        scan_mode = 1'b0;
        scan_en = 1'b0;
        scan_clk = 4'b0000;

        $display("Four-state reset simulation: inputs unknown, no initial values, macros unknown");
        #3.3;
        rst_n = 1'b0;
        tap_trst_n = 1'b0;
        $display("%0.3f ns: rst_n and tap_trst_n asserted", $realtime);

        // the pin registers take the reset at the second clk edge, the core at the third
        repeat (3) @(posedge clk);
        #0.1;
        watching = 1'b1;
        $display("%0.3f ns: watching the control outputs", $realtime);
        @(negedge clk);
        rst_n = 1'b1;
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        s_axis_tuser = 2'b00;
        m_axis_tready = 1'b1;
        $display("%0.3f ns: rst_n released after 4 clk cycles, stream handshakes idle, data unknown", $realtime);

        // TAP reset released with tap_tms high, as the integration notes ask
        #(2 * TCK_HALF - 4 * 2 * CLK_HALF);
        check_state("tap_trst_n still low, rst_n released");
        tap_tms = 1'b1;
        tap_tdi = 1'b0;
        #1.0;
        tap_trst_n = 1'b1;
        $display("%0.3f ns: tap_trst_n released after one tap_tck period", $realtime);

        // run both clocks on, then check again
        #(4 * 2 * TCK_HALF);
        check_state("both resets released, inputs idle");
        watching = 1'b0;

        $display("%0d samples of the control outputs, %0d with an unknown bit", output_samples,
                 output_unknown);
        if (output_unknown != 0)
            failures = failures + 1;
        if (failures == 0)
            $display("PASS reset_sim: no control output or control register unknown after reset");
        else
            $display("FAIL reset_sim: %0d checks found unknown values after reset", failures);
        $finish;
    end

endmodule
