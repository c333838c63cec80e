// Scan test exit testbench

`timescale 1ns/1ps

module scan_exit_tb;

    localparam real         CLK_PERIOD_NS    = 1.176;
    localparam real         TCK_PERIOD_NS    = 40.0;
    localparam int          SCAN_PERIOD_NS   = 4;
    localparam int          RESET_MIN_CYCLES = 4;
    localparam logic [3:0]  IR_IDCODE        = 4'b0001;
    localparam logic [3:0]  IR_MBIST_STATUS  = 4'b0101;
    localparam logic [12:0] RESET_STATUS     = 13'h0000;
    localparam logic [10:0] EVERY_PASS       = 11'h7FF;
    localparam logic [1:0]  STALE_INPUT      = 2'b11;
    localparam int          TARGETS          = 13;

    // A netlist case costs a chain load, so there each case that loads a count takes one of the
    // three non-zero counts and the three cases cover them all. An RTL case takes all three.
`ifdef NETLIST
    localparam int          COUNTS_PER_CASE  = 1;
`else
    localparam int          COUNTS_PER_CASE  = 3;
`endif

    // pins
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [3:0]   scan_clk = 4'b0000;
    logic         tap_tck = 1'b0;
    logic         scan_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = 16'h0000;
    wire  [15:0]  scan_out;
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

    // The stream is idle with every input driven, as the tester drives it in scan test.
    nlm dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_clk0     (scan_clk[0]),
        .scan_clk1     (scan_clk[1]),
        .scan_clk2     (scan_clk[2]),
        .scan_clk3     (scan_clk[3]),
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
    string  case_name = "";
    bit     skip_reset = 1'b0;
    int     tck_lead = 0;
    int     notes_lead = 0;
    integer seed = 1056;
    integer random_state;
    string  stale = "10";
    int     reset_pulses = 3;

    initial begin
        void'($value$plusargs("case=%s", case_name));
        skip_reset = $test$plusargs("skip_reset");
        if ($value$plusargs("tck_lead=%d", tck_lead))
            notes_lead = tck_lead;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("stale=%s", stale));
        void'($value$plusargs("reset_pulses=%d", reset_pulses));
    end

    // non-zero counts of finished runs in Gray order
    function automatic logic [1:0] stale_count(input int index);
        case (index % 3)
            0: return 2'b01;
            1: return 2'b11;
            default: return 2'b10;
        endcase
    endfunction

    // A part runs the cases named in +case, separated by commas, or every case without it
    function automatic bit selected(input string name);
        int first;
        if (case_name == "")
            return 1'b1;
        first = 0;
        for (int i = 0; i <= case_name.len(); i++)
            if (i == case_name.len() || case_name[i] == ",") begin
                if (case_name.substr(first, i - 1) == name)
                    return 1'b1;
                first = i + 1;
            end
        return 1'b0;
    endfunction

    // Run clk and tap_tck only while enabled. Both stop low in scan test.
    bit clk_on = 1'b0;
    bit tck_on = 1'b0;

    always #(CLK_PERIOD_NS / 2.0) if (clk_on) clk = ~clk;

    initial begin
        #13.37;
        forever #(TCK_PERIOD_NS / 2.0) if (tck_on) tap_tck = ~tap_tck;
    end

    task automatic stop_clocks();
        clk_on = 1'b0;
        tck_on = 1'b0;
        #(TCK_PERIOD_NS);
        clk = 1'b0;
        tap_tck = 1'b0;
    endtask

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

    function automatic string status_text(input logic [12:0] status);
        string text;
        text = $sformatf("%h (done %b, error %b, ", status, status[0], status[12]);
        if ($isunknown(status[11:1]))
            return {text, "pass flags unknown)"};
        if (status[11:1] == 11'd0)
            return {text, "no pass flag set)"};
        if (status[11:1] == 11'h7FF)
            return {text, "every pass flag set)"};
        return {text, $sformatf("pass flags %h)", status[11:1])};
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

    task automatic read_status(output logic [12:0] status);
        logic [63:0] captured;
        tap_scan(1'b1, 4, 64'(IR_MBIST_STATUS), captured);
        if (captured[3:0] !== IR_IDCODE)
            outcome(1'b0, $sformatf("Capture-IR gave %b, expected 0001", captured[3:0]));
        tap_scan(1'b0, 13, '0, captured);
        status = captured[12:0];
    endtask

    // Capture with all four scan clocks pulsed together, a quiet period either side of scan_en.
    // The RTL has no test clock muxes, so clk takes the scan clocks' place there.
    task automatic capture();
        scan_en = 1'b0;
        #(SCAN_PERIOD_NS);
        scan_clk = 4'b1111;
`ifndef NETLIST
        clk = 1'b1;
`endif
        #(SCAN_PERIOD_NS / 2);
        scan_clk = 4'b0000;
`ifndef NETLIST
        clk = 1'b0;
`endif
        #(SCAN_PERIOD_NS);
    endtask

`ifdef NETLIST
    `include "chains.vh"

    reg load_bit [0:CHAINS*(LONGEST+1)-1];
    int target [TARGETS];
    bit target_found [TARGETS];

    // count bits in slots 0 and 1, pass flag i in slot i + 2
    function automatic string target_name(input int slot);
        if (slot < 2)
            return $sformatf("mbist.result_count[%0d]_reg", slot);
        return $sformatf("mbist.pass[%0d]_reg", slot - 2);
    endfunction

    // Find the chain positions of both mbist.result_count flops and every mbist.pass flop in the
    // scan-chain description. Any other flop of those registers fails the search.
    task automatic find_targets(output bit found);
        string       file_name;
        string       polarity;
        string       name;
        int          description;
        int          chain;
        int          position;
        int          count;
        int          slot;
        int          strays;
        reg [8*1024-1:0] line;
        count = 0;
        strays = 0;
        found = 1'b0;
        foreach (target_found[i])
            target_found[i] = 1'b0;
        if (!$value$plusargs("description=%s", file_name)) begin
            note("no +description given");
            return;
        end
        description = $fopen(file_name, "r");
        if (description == 0) begin
            note($sformatf("cannot read %s", file_name));
            return;
        end
        while (!$feof(description)) begin
            line = 0;
            if ($fgets(line, description) > 0
                && $sscanf(line, "flop %d %d %s %s", chain, position, polarity, name) == 4
                && (name.substr(0, 18) == "mbist.result_count[" || name.substr(0, 10) == "mbist.pass[")) begin
                slot = -1;
                for (int i = 0; i < TARGETS; i++)
                    if (name == target_name(i))
                        slot = i;
                if (slot < 0 || target_found[slot]) begin
                    strays++;
                    note($sformatf("%s at chain %0d position %0d is not a count or pass flop of the RTL, or listed twice",
                                   name, chain, position));
                end else begin
                    target[slot] = chain * (LONGEST + 1) + position;
                    target_found[slot] = 1'b1;
                    count++;
                    note($sformatf("%s at chain %0d position %0d (%s)", name, chain, position, polarity));
                end
            end
        end
        $fclose(description);
        found = count == TARGETS && strays == 0;
        if (!found)
            note($sformatf("found %0d count and pass flops in the description and %0d others, expected %0d and none",
                           count, strays, TARGETS));
    endtask

    // Shift one group's chains, rising at its offset in each period and taking the next bit at its falling edge
    task automatic shift_group(input int group);
        for (int chain = 0; chain < CHAINS; chain++)
            if (chain_group[chain] == group)
                scan_in[chain] = load_bit[chain * (LONGEST + 1)];
        #(group);
        for (int shifts = 1; shifts <= LONGEST; shifts++) begin
            scan_clk[group] = 1'b1;
            #(SCAN_PERIOD_NS / 2);
            scan_clk[group] = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++)
                if (chain_group[chain] == group && shifts < LONGEST)
                    scan_in[chain] = load_bit[chain * (LONGEST + 1) + shifts];
            if (group == 0 && shifts % 256 == 0)
                note($sformatf("%0d of %0d shifts", shifts, LONGEST));
            #(SCAN_PERIOD_NS - SCAN_PERIOD_NS / 2);
        end
    endtask

    // Load the state found at entry with the count of finished runs and the pass flags set, so that
    // the rest of the engine holds a reachable state. A flop found unknown gets a 0 bit from its
    // chain, which keeps the shift activity and the run time low. With random set, every other flop
    // takes a random bit.
    task automatic load_pattern(input bit random, input logic [1:0] count, output bit loaded);
        int unknown;
        int wrong;
        int index;
        int ones;
        int flops;
        reg wanted [0:CHAINS*(LONGEST+1)-1];
        foreach (load_bit[i])
            load_bit[i] = 1'b0;
        sample_state;
        unknown = 0;
        ones = 0;
        flops = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            for (int position = 1; position <= chain_length[chain]; position++) begin
                index = chain * (LONGEST + 1) + position;
                flops++;
                wanted[index] = flop_state[index];
                if (flop_state[index] !== 1'b0 && flop_state[index] !== 1'b1) begin
                    wanted[index] = flop_inverted[index];
                    unknown++;
                end
                if (random) begin
                    wanted[index] = $random(random_state);
                    ones += wanted[index];
                end
            end
        foreach (target[i])
            wanted[target[i]] = i < 2 ? count[i] : 1'b1;
        if (random)
            note($sformatf("random chain contents: %0d ones in %0d flops, then the count set to %b and the pass flags to 1",
                           ones, flops, count));
        for (int chain = 0; chain < CHAINS; chain++)
            for (int position = 1; position <= chain_length[chain]; position++)
                load_bit[chain * (LONGEST + 1) + LONGEST - position] =
                    wanted[chain * (LONGEST + 1) + position] ^ flop_inverted[chain * (LONGEST + 1) + position];
        if (random)
            note($sformatf("shifting %0d chains of up to %0d flops", CHAINS, LONGEST));
        else
            note($sformatf("shifting %0d chains of up to %0d flops, %0d flops unknown at entry", CHAINS, LONGEST,
                           unknown));
        scan_en = 1'b1;
        #(SCAN_PERIOD_NS);
        fork
            shift_group(0);
            shift_group(1);
            shift_group(2);
            shift_group(3);
        join
        #(SCAN_PERIOD_NS);
        scan_en = 1'b0;

        // check every chain flop against its bit
        sample_state;
        wrong = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            for (int position = 1; position <= chain_length[chain]; position++)
                if (flop_state[chain * (LONGEST + 1) + position] !== wanted[chain * (LONGEST + 1) + position])
                    wrong++;
        loaded = wrong == 0;
        note($sformatf("load done, %0d flops differ from the pattern", wrong));
    endtask

    // Read the core's pass flags and count, the count in bits 1:0, and the TAP's result synchronizer
    task automatic read_flags(output logic [12:0] flags, output logic [1:0] synchronizer);
        sample_state;
        foreach (target[i])
            flags[i] = flop_state[target[i]];
        synchronizer = ~{dut.\tap.result_crossing.stage2[1]_reg .QN, dut.\tap.result_crossing.stage2[0]_reg .QN};
    endtask

    // Read the TAP's result synchronizer (first stage in bits 3:2), result_seen and error synchronizer
    task automatic read_stages(output logic [3:0] result_stages, output logic [1:0] seen,
                               output logic [1:0] error_stages);
        result_stages = ~{dut.\tap.result_crossing.stage1[1]_reg .QN, dut.\tap.result_crossing.stage1[0]_reg .QN,
                          dut.\tap.result_crossing.stage2[1]_reg .QN, dut.\tap.result_crossing.stage2[0]_reg .QN};
        seen = ~{dut.\tap.result_seen[1]_reg .QN, dut.\tap.result_seen[0]_reg .QN};
        error_stages = ~{dut.\tap.error_crossing.stage1_reg .QN, dut.\tap.error_crossing.stage2_reg .QN};
    endtask

    // Force the D pins of the first stages and result_seen, or release them
    task force_stage_inputs(input logic value);
        force dut.\tap.result_crossing.stage1[0]_reg .D = STALE_INPUT[0];
        force dut.\tap.result_crossing.stage1[1]_reg .D = STALE_INPUT[1];
        force dut.\tap.result_seen[0]_reg .D = STALE_INPUT[0];
        force dut.\tap.result_seen[1]_reg .D = STALE_INPUT[1];
        if (value)
            force dut.\tap.error_crossing.stage1_reg .D = 1'b1;
        else
            force dut.\tap.error_crossing.stage1_reg .D = 1'b0;
    endtask

    task release_stage_inputs();
        release dut.\tap.result_crossing.stage1[0]_reg .D;
        release dut.\tap.result_crossing.stage1[1]_reg .D;
        release dut.\tap.result_seen[0]_reg .D;
        release dut.\tap.result_seen[1]_reg .D;
        release dut.\tap.error_crossing.stage1_reg .D;
    endtask

    // The core is held in reset while the last two reset synchronizer stages are both high
    function automatic logic core_reset();
        return ~dut.\reset_sync.stage2_reg .QN & ~dut.\reset_sync.stage3_reg .QN;
    endfunction

    task automatic load_random(input logic [1:0] count, output bit loaded);
        load_pattern(1'b1, count, loaded);
    endtask
`else
    // No chains in the RTL: run the core on a few shift periods, then deposit the count and the pass flags
    task automatic load_pattern(input logic [1:0] count, output bit loaded);
        scan_en = 1'b1;
        #(SCAN_PERIOD_NS);
        repeat (16) begin
            scan_clk = 4'b1111;
            clk = 1'b1;
            #(SCAN_PERIOD_NS / 2);
            scan_clk = 4'b0000;
            clk = 1'b0;
            #(SCAN_PERIOD_NS - SCAN_PERIOD_NS / 2);
        end
        dut.mbist.result_count = count;
        dut.mbist.pass = EVERY_PASS;
        note($sformatf("deposited %b in mbist.result_count and 1 in mbist.pass", count));
        loaded = 1'b1;
    endtask

    // Read the core's pass flags and count, the count in bits 1:0, and the TAP's result synchronizer
    task automatic read_flags(output logic [12:0] flags, output logic [1:0] synchronizer);
        flags = {dut.mbist.pass, dut.mbist.result_count};
        synchronizer = dut.tap.result_crossing.stage2;
    endtask

    // Read the TAP's result synchronizer (first stage in bits 3:2), result_seen and error synchronizer
    task automatic read_stages(output logic [3:0] result_stages, output logic [1:0] seen,
                               output logic [1:0] error_stages);
        result_stages = {dut.tap.result_crossing.stage1, dut.tap.result_crossing.stage2};
        seen = dut.tap.result_seen;
        error_stages = {dut.tap.error_crossing.stage1, dut.tap.error_crossing.stage2};
    endtask

    // Force the synchronizer inputs and the input of result_seen, or release them
    task force_stage_inputs(input logic value);
        force dut.tap.result_crossing.d = STALE_INPUT;
        force dut.tap.result_sync = STALE_INPUT;
        if (value)
            force dut.tap.error_crossing.d = 1'b1;
        else
            force dut.tap.error_crossing.d = 1'b0;
    endtask

    task release_stage_inputs();
        release dut.tap.result_crossing.d;
        release dut.tap.result_sync;
        release dut.tap.error_crossing.d;
    endtask

    function automatic logic core_reset();
        return dut.reset_sync.stage2 & dut.reset_sync.stage3;
    endfunction

    // Put random bits into every MBIST register and collar, then the count and the pass flags
    `define SCRAMBLE(register) register = {$random(random_state), $random(random_state), $random(random_state), $random(random_state)};
    `define SCRAMBLE_COLLAR(collar) \
        `SCRAMBLE(collar.bist_select) `SCRAMBLE(collar.background) `SCRAMBLE(collar.background_delay) \
        `SCRAMBLE(collar.background_check) `SCRAMBLE(collar.word) `SCRAMBLE(collar.fail)

    task automatic load_random(input logic [1:0] count, output bit loaded);
        load_pattern(count, loaded);
        note("the RTL has no scan chains, so random bits go into every MBIST register and collar instead");
        `SCRAMBLE(dut.mbist.start_sync.stage1)
        `SCRAMBLE(dut.mbist.start_sync.stage2)
        `SCRAMBLE(dut.mbist.tap_reset_sync.stage1)
        `SCRAMBLE(dut.mbist.tap_reset_sync.stage2)
        `SCRAMBLE(dut.mbist.settle)
        `SCRAMBLE(dut.mbist.armed)
        `SCRAMBLE(dut.mbist.state)
        `SCRAMBLE(dut.mbist.wait_count)
        `SCRAMBLE(dut.mbist.element)
        `SCRAMBLE(dut.mbist.address)
        `SCRAMBLE(dut.mbist.second)
        `SCRAMBLE(dut.mbist.op_ce)
        `SCRAMBLE(dut.mbist.op_we)
        `SCRAMBLE(dut.mbist.op_addr)
        `SCRAMBLE(dut.mbist.op_list)
        `SCRAMBLE(dut.mbist.clear)
        `SCRAMBLE(dut.mbist.background_flip)
        `SCRAMBLE(dut.mbist.hold)
        `SCRAMBLE(dut.mbist.check_bank)
        `SCRAMBLE(dut.mbist.check_list)
        `SCRAMBLE_COLLAR(dut.mbist.bank[0].collar)
        `SCRAMBLE_COLLAR(dut.mbist.bank[1].collar)
        `SCRAMBLE_COLLAR(dut.mbist.bank[2].collar)
        `SCRAMBLE_COLLAR(dut.mbist.bank[3].collar)
        `SCRAMBLE_COLLAR(dut.mbist.bank[4].collar)
        `SCRAMBLE_COLLAR(dut.mbist.bank[5].collar)
        `SCRAMBLE_COLLAR(dut.mbist.bank[6].collar)
        `SCRAMBLE_COLLAR(dut.mbist.bank[7].collar)
        `SCRAMBLE_COLLAR(dut.mbist.bank[8].collar)
        `SCRAMBLE_COLLAR(dut.mbist.list[0].collar)
        `SCRAMBLE_COLLAR(dut.mbist.list[1].collar)
        dut.mbist.result_count = count;
        dut.mbist.pass = EVERY_PASS;
        note($sformatf("MBIST state %0d, element %0d, address %0d, wait %0d, armed %b, TAP reset stages %b%b, collar fails %b",
                       dut.mbist.state, dut.mbist.element, dut.mbist.address, dut.mbist.wait_count,
                       dut.mbist.armed, dut.mbist.tap_reset_sync.stage1, dut.mbist.tap_reset_sync.stage2,
                       dut.mbist.fail));
    endtask
`endif

    // Power up in mission mode with both resets low and both clocks running
    task automatic power_up();
        scan_mode = 1'b0;
        scan_en = 1'b0;
        rst_n = 1'b0;
        tap_trst_n = 1'b0;
        tap_tms = 1'b1;
        note("power-up: rst_n and tap_trst_n low, clk and tap_tck running");
        clk_on = 1'b1;
        tck_on = 1'b1;
        #(TCK_PERIOD_NS * 4);
    endtask

    // Enter scan test with the TAP in reset and rst_n high, capture, then load a non-zero count and
    // the pass flags high. A capture with tap_trst_n low clears the count once the TAP reset has
    // crossed to clk, so a stale count can only come from the last shift, the unload of the last
    // pattern, and the load therefore comes after the capture.
    task automatic scan_test(input logic [1:0] count, output bit ready);
        bit          loaded;
        logic [12:0] flags;
        logic [1:0]  synchronizer;
        power_up();
        stop_clocks();
        rst_n = 1'b1;
        scan_mode = 1'b1;
        #(SCAN_PERIOD_NS);
        note("scan test: scan_mode high, tap_trst_n low, rst_n high, clk and tap_tck stopped");
        capture();
`ifdef NETLIST
        load_pattern(1'b0, count, loaded);
`else
        load_pattern(count, loaded);
`endif
        read_flags(flags, synchronizer);
        ready = loaded && flags === {EVERY_PASS, count};
        note($sformatf("after the load the pass flags and mbist.result_count are %b, the TAP's result synchronizer holds %b",
                       flags, synchronizer));
    endtask

    // Leave scan test, with or without a core reset ahead of the TAP release
    task automatic leave_scan(input bit core_reset, output logic [12:0] flags, output logic [12:0] status);
        logic [1:0] synchronizer;
        scan_mode = 1'b0;
        #(SCAN_PERIOD_NS);
        clk_on = 1'b1;
        repeat (2) @(posedge clk);
        if (core_reset) begin
            note($sformatf("scan_mode low, rst_n low for %0d clk cycles", RESET_MIN_CYCLES));
            #(CLK_PERIOD_NS * 0.3);
            rst_n = 1'b0;
            #(CLK_PERIOD_NS * RESET_MIN_CYCLES);
            rst_n = 1'b1;
        end else begin
            note("scan_mode low, no core reset");
            #(CLK_PERIOD_NS * (RESET_MIN_CYCLES + 0.3));
        end
        repeat (8) @(posedge clk);
        read_flags(flags, synchronizer);
        note($sformatf("before the TAP release the pass flags and mbist.result_count are %b", flags));

        // release tap_trst_n with TMS high and start tap_tck, after +tck_lead cycles with tap_trst_n low
        if (tck_lead > 0) begin
            tck_on = 1'b1;
            repeat (tck_lead) @(posedge tap_tck);
            #(TCK_PERIOD_NS / 4.0);
        end
        tap_trst_n = 1'b1;
        tck_on = 1'b1;
        note("tap_trst_n released");
        tap_to_idle();
        read_status(status);
        note($sformatf("MBIST_STATUS reads %s", status_text(status)));
    endtask

    // Power up in mission mode with tap_tck stopped throughout. The error synchronizer has no reset,
    // so it is given the stages of a tap_tck that stopped one edge after the flag rose (+stale, first
    // stage first): two tap_tck pulses at the forced inputs, with tap_trst_n low and clk stopped.
    // The result synchronizer and result_seen see a non-zero count at their inputs meanwhile, and
    // tap_trst_n must hold them at 0.
    task automatic power_up_stale(output bit ready);
        logic [1:0] wanted;
        logic [3:0] result_stages;
        logic [1:0] seen;
        logic [1:0] error_stages;
        scan_mode = 1'b0;
        scan_en = 1'b0;
        rst_n = 1'b0;
        tap_trst_n = 1'b0;
        tap_tms = 1'b1;
        note("power-up: rst_n and tap_trst_n low, clk running, tap_tck stopped");
        clk_on = 1'b1;
        #(TCK_PERIOD_NS * 4);
        stop_clocks();

        if (stale != "00" && stale != "01" && stale != "10" && stale != "11") begin
            note($sformatf("+stale=%s is not two bits", stale));
            ready = 1'b0;
            return;
        end
        wanted = {stale.substr(0, 0) == "1", stale.substr(1, 1) == "1"};
        for (int pulse = 0; pulse < 2; pulse++) begin
            force_stage_inputs(wanted[pulse]);
            #(TCK_PERIOD_NS / 2.0);
            tap_tck = 1'b1;
            #(TCK_PERIOD_NS / 2.0);
            tap_tck = 1'b0;
        end
        release_stage_inputs();
        #(TCK_PERIOD_NS / 2.0);
        read_stages(result_stages, seen, error_stages);
        ready = result_stages === 4'b0000 && seen === 2'b00 && error_stages === wanted;
        note($sformatf("TAP stages left at result %b_%b and result_seen %b with %b at their inputs (cleared by tap_trst_n), error %b (+stale=%s), tap_tck stopped from here",
                       result_stages[3:2], result_stages[1:0], seen, STALE_INPUT, error_stages, stale));
    endtask

    // Enter scan test from that power-up and capture, then load random chain contents with a non-zero
    // count and the pass flags high, or load nothing
    task automatic scan_test_stale(input bit random, input logic [1:0] count, output bit ready);
        bit          loaded;
        logic [12:0] flags;
        logic [1:0]  synchronizer;
        power_up_stale(ready);
        rst_n = 1'b1;
        scan_mode = 1'b1;
        #(SCAN_PERIOD_NS);
        note("scan test: scan_mode high, tap_trst_n low, rst_n high, clk and tap_tck stopped");
        capture();
        loaded = 1'b1;
        if (random) begin
            note($sformatf("random seed %0d (+seed)", seed));
            random_state = seed;
            load_random(count, loaded);
        end
        read_flags(flags, synchronizer);
        if (random)
            loaded &= flags === {EVERY_PASS, count};
        ready &= loaded;
        note($sformatf("scan test ends with the pass flags and mbist.result_count at %b", flags));
    endtask

    // Count the clk edges after the fall of scan_mode at which the core is out of reset while rst_n is
    // low, and the edges with m_axis_tvalid high, up to the TAP release
    bit watch = 1'b0;
    int free_edges = 0;
    int valid_edges = 0;

    always @(posedge clk)
        if (watch) begin
            if (!rst_n && core_reset() !== 1'b1)
                free_edges++;
            if (m_axis_tvalid !== 1'b0)
                valid_edges++;
        end

    // Leave scan test as the integration notes give it, steps 1 to 4
    task automatic leave_scan_notes(input int lead, output logic [12:0] flags, output logic [12:0] status);
        logic [1:0] synchronizer;
        logic [3:0] result_stages;
        logic [1:0] seen;
        logic [1:0] error_stages;

        // step 1: rst_n low, then the scan clocks pulsed together with scan_en low
        if (skip_reset)
            note("core reset left out (+skip_reset)");
        else
            rst_n = 1'b0;
        #(SCAN_PERIOD_NS);
        repeat (reset_pulses) capture();

        // step 2: scan_mode and scan_en low, clk started
        scan_en = 1'b0;
        scan_mode = 1'b0;
        free_edges = 0;
        valid_edges = 0;
        watch = 1'b1;
        clk_on = 1'b1;
        note($sformatf("step 1 and 2: rst_n %b for %0d scan clock pulses, then scan_mode low and clk started", rst_n,
                       reset_pulses));

        // step 3: rst_n low for the minimum number of clk cycles after the fall, then released
        repeat (RESET_MIN_CYCLES) @(posedge clk);
        #(CLK_PERIOD_NS * 0.3);
        rst_n = 1'b1;
        repeat (8) @(posedge clk);
        read_flags(flags, synchronizer);
        note($sformatf("step 3: rst_n released after %0d clk cycles, core out of reset at %0d clk edges with rst_n low, the pass flags and mbist.result_count %b",
                       RESET_MIN_CYCLES, free_edges, flags));

        // step 4: tap_tck with tap_trst_n low, then the release with tap_tms high
        if (lead > 0) begin
            tck_on = 1'b1;
            repeat (lead) @(posedge tap_tck);
            #(TCK_PERIOD_NS / 4.0);
        end
        read_stages(result_stages, seen, error_stages);
        note($sformatf("step 4: %0d tap_tck cycles with tap_trst_n low, stages result %b_%b, result_seen %b, error %b",
                       lead, result_stages[3:2], result_stages[1:0], seen, error_stages));
        tap_trst_n = 1'b1;
        tck_on = 1'b1;
        note("tap_trst_n released");
        tap_to_idle();
        read_status(status);
        watch = 1'b0;
        note($sformatf("MBIST_STATUS reads %s, m_axis_tvalid high at %0d clk edges since scan_mode fell",
                       status_text(status), valid_edges));
    endtask

    // the cases
    initial begin : run
        logic [12:0] flags;
        logic [12:0] status;
        logic [1:0]  count;
        bit          ready;
        bit          found;

`ifdef NETLIST
        find_targets(found);
        if (!found) begin
            $display("scan exit bench: FAIL (mbist result count and pass flops not found)");
            $finish;
        end
`endif

        // case sequence
        if (selected("sequence"))
            for (int i = 0; i < COUNTS_PER_CASE; i++) begin
                count = stale_count(i);
                scan_test(count, ready);
                if (skip_reset)
                    note("sequence: core reset left out (+skip_reset)");
                leave_scan(!skip_reset, flags, status);
                outcome(ready && flags === 13'd0 && status === RESET_STATUS,
                        $sformatf("sequence: count %b loaded, core flags %b after the core reset, MBIST_STATUS %s, expected 0 and the reset value %h",
                                  count, flags, status_text(status), RESET_STATUS));
            end

        // case no core reset, in which the TAP reset alone must keep the stale result out
        if (selected("no_reset"))
            for (int i = 0; i < COUNTS_PER_CASE; i++) begin
                count = stale_count(i + 1);
                scan_test(count, ready);
                leave_scan(1'b0, flags, status);
                outcome(ready && flags === {EVERY_PASS, 2'b00} && status === RESET_STATUS,
                        $sformatf("no core reset: count %b loaded, core flags %b before the TAP release, MBIST_STATUS %s, expected the pass flags still set with the count cleared (%b) and the reset value %h",
                                  count, flags, status_text(status), {EVERY_PASS, 2'b00}, RESET_STATUS));
            end

        // case stale synchronizer stages, the exit of the integration notes
        if (selected("stale")) begin
            scan_test_stale(1'b0, 2'b00, ready);
            leave_scan_notes(notes_lead, flags, status);
            outcome(ready && free_edges == 0 && flags === 13'd0 && status === RESET_STATUS,
                    $sformatf("stale: stages %s, %0d reset pulses, core out of reset at %0d clk edges with rst_n low, %0d tap_tck cycles before the release, core flags %b, MBIST_STATUS %s, expected 0 edges, 0 and the reset value %h",
                              stale, reset_pulses, free_edges, notes_lead, flags, status_text(status), RESET_STATUS));
        end

        // case stale stages with two tap_tck cycles ahead of the TAP release
        if (selected("lead")) begin
            scan_test_stale(1'b0, 2'b00, ready);
            leave_scan_notes(2, flags, status);
            outcome(ready && free_edges == 0 && flags === 13'd0 && status === RESET_STATUS,
                    $sformatf("lead: stages %s, %0d reset pulses, core out of reset at %0d clk edges with rst_n low, 2 tap_tck cycles before the release, core flags %b, MBIST_STATUS %s, expected 0 edges, 0 and the reset value %h",
                              stale, reset_pulses, free_edges, flags, status_text(status), RESET_STATUS));
        end

        // case random chain contents with a non-zero count and the pass flags at 1
        if (selected("random"))
            for (int i = 0; i < COUNTS_PER_CASE; i++) begin
                count = stale_count(i + 2);
                scan_test_stale(1'b1, count, ready);
                leave_scan_notes(notes_lead, flags, status);
                outcome(ready && free_edges == 0 && flags === 13'd0 && status === RESET_STATUS,
                        $sformatf("random: seed %0d, count %b loaded, stages %s, %0d reset pulses, core out of reset at %0d clk edges with rst_n low, %0d tap_tck cycles before the release, core flags %b, MBIST_STATUS %s, expected 0 edges, 0 and the reset value %h",
                                  seed, count, stale, reset_pulses, free_edges, notes_lead, flags, status_text(status),
                                  RESET_STATUS));
            end

        if (cases == 0)
            misses++;
        if (misses == 0 && cases == 1)
            $display("scan exit bench: PASS (1 case)");
        else if (misses == 0)
            $display("scan exit bench: PASS (%0d cases)", cases);
        else
            $display("scan exit bench: FAIL (%0d of %0d cases)", misses, cases);
        $finish;
    end

endmodule
