// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

    localparam PERIOD = 4;
    localparam MARGIN = 24;
    localparam SHOWN = 10;

    reg          clk = 1'b0;
    reg          rst_n = 1'b1;
    reg  [3:0]   scan_clk = 4'b0000;
    reg          tap_tck = 1'b0;
    reg          scan_mode = 1'b1;
    reg          scan_en = 1'b1;
    reg  [15:0]  scan_in = 16'h0000;
    wire [15:0]  scan_out;
    reg          tap_trst_n = 1'b0;
    wire         s_axis_tready;
    wire         m_axis_tvalid;
    wire [127:0] m_axis_tdata;
    wire         m_axis_tlast;
    wire [0:0]   m_axis_tuser;
    wire         tap_tdo;
    wire         tap_tdo_en;

    nlm dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_clk0(scan_clk[0]),
        .scan_clk1(scan_clk[1]),
        .scan_clk2(scan_clk[2]),
        .scan_clk3(scan_clk[3]),
        .tap_tck(tap_tck),
        .s_axis_tvalid(1'b0),
        .s_axis_tready(s_axis_tready),
        .s_axis_tdata(128'd0),
        .s_axis_tlast(1'b0),
        .s_axis_tuser(2'b00),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(1'b0),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tuser(m_axis_tuser),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .tap_trst_n(tap_trst_n),
        .tap_tms(1'b1),
        .tap_tdi(1'b0),
        .tap_tdo(tap_tdo),
        .tap_tdo_en(tap_tdo_en)
    );

    `include "chains.vh"

    localparam SHIFTS = LONGEST + MARGIN;
    localparam LOADS = 4;

    reg     pattern [0:LOADS*CHAINS*SHIFTS-1];
    reg     loaded [0:CHAINS*(LONGEST+1)-1];
    integer measured_length [0:CHAINS-1];
    integer errors = 0;
    integer checked = 0;
    integer unknown = 0;
    integer seed = 1;
    integer vcd_first = 256;
    integer vcd_cycles = 64;
    integer loads = 2;
    integer captured_unknown [0:LOADS-1];
    reg          x_check = 1'b0;
    reg          listing = 1'b0;
    reg [1023:0] vcd_file;
    reg [1023:0] unknown_file;
    integer c;
    integer load;

    function automatic integer slot(input integer load, input integer chain, input integer bit_index);
        slot = (load * CHAINS + chain) * SHIFTS + bit_index;
    endfunction

    function automatic string load_name(input integer load);
        if (load == 1)
            load_name = "ones";
        else if (load == 2)
            load_name = "random";
        else
            load_name = "zeros";
    endfunction

    function automatic bit is_unknown(input reg value);
        is_unknown = value === 1'bx || value === 1'bz;
    endfunction

    task report_error(input string message);
        begin
            errors = errors + 1;
            if (errors <= SHOWN)
                $display("MISMATCH %0s", message);
        end
    endtask

    // Compare scan_out of a group's chains after a number of shifts of a load
    task observe(input integer load, input integer group, input integer shifts);
        integer chain;
        integer length;
        reg expected;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = chain_length[chain];
                if (chain_group[chain] == group) begin
                    if (load == 0 && measured_length[chain] < 0 && scan_out[chain] !== 1'bx)
                        measured_length[chain] = shifts;
                    expected = 1'bx;
                    if (shifts >= length)
                        expected = pattern[slot(load, chain, shifts - length)] ^ out_inverted[chain];
                    else if (load > 0)
                        expected = flop_state[chain * (LONGEST + 1) + length - shifts]
                            ^ flop_inverted[chain * (LONGEST + 1) + length - shifts] ^ out_inverted[chain];
                    if (expected !== 1'bx) begin
                        checked = checked + 1;
                        if (scan_out[chain] !== expected)
                            report_error($sformatf("load %0d chain %0d after %0d shifts: scan_out %b, expected %b",
                                load, chain, shifts, scan_out[chain], expected));
                    end
                end
            end
        end
    endtask

    // Shift a whole load. Group g rises at g ns of each 4 ns period and falls 2 ns
    // later, when its scan_out is sampled and its next scan_in bit is driven.
    task shift_load(input integer load);
        integer time_step;
        integer group;
        integer chain;
        integer shifts;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = pattern[slot(load, chain, 0)];
            for (group = 0; group < 4; group = group + 1)
                observe(load, group, 0);
            #(PERIOD / 2);
            for (time_step = 0; time_step < PERIOD * SHIFTS + 2; time_step = time_step + 1) begin
                for (group = 0; group < 4; group = group + 1) begin
                    if (time_step >= group && (time_step - group) % PERIOD == 0 && (time_step - group) / PERIOD < SHIFTS)
                        scan_clk[group] = 1'b1;
                    if (time_step >= group + 2 && (time_step - group - 2) % PERIOD == 0) begin
                        shifts = (time_step - group - 2) / PERIOD + 1;
                        if (shifts <= SHIFTS) begin
                            scan_clk[group] = 1'b0;
                            observe(load, group, shifts);
                            for (chain = 0; chain < CHAINS; chain = chain + 1)
                                if (chain_group[chain] == group && shifts < SHIFTS)
                                    scan_in[chain] = pattern[slot(load, chain, shifts)];
                        end
                    end
                end
                // Dump while the second load shifts, when every flop holds a known bit
                if (!x_check && load == 1 && time_step == PERIOD * vcd_first) begin
                    $dumpfile(vcd_file);
                    $dumpvars(2, dut);
                    $display("dumping shift activity of %0d cycles to %0s", vcd_cycles, vcd_file);
                end
                if (!x_check && load == 1 && time_step == PERIOD * (vcd_first + vcd_cycles))
                    $dumpoff;
                if (time_step % (PERIOD * 256) == 0 && time_step > 0) begin
                    $display("load %0d: %0d of %0d shifts, %0d bits checked, %0d mismatches",
                        load, time_step / PERIOD, SHIFTS, checked, errors);
                    $fflush;
                end
                #1;
            end
        end
    endtask

    // Name every flop that holds an unknown value, from the scan-chain description
    task list_unknown(input integer load, input integer count);
        integer description;
        integer list;
        integer chain;
        integer position;
        integer described;
        integer listed;
        integer flops;
        reg [1023:0] description_file;
        reg [8*1024-1:0] line;
        string polarity;
        string name;
        begin
            described = 0;
            listed = 0;
            flops = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                flops = flops + chain_length[chain];
            description = 0;
            if ($value$plusargs("description=%s", description_file))
                description = $fopen(description_file, "r");
            list = 0;
            if (listing && x_check && load > 0)
                list = $fopen(unknown_file, "a");
            else if (listing)
                list = $fopen(unknown_file, "w");
            if (description == 0 || (listing && list == 0)) begin
                if (listing)
                    report_error($sformatf("cannot read the description or write %0s", unknown_file));
                else
                    report_error("cannot read the scan-chain description");
                if (description != 0)
                    $fclose(description);
                if (list != 0)
                    $fclose(list);
            end else begin
                if (x_check && list != 0)
                    $fdisplay(list, "# capture after load %0d (%0s): %0d unknown", load, load_name(load), count);
                while (!$feof(description)) begin
                    line = 0;
                    if ($fgets(line, description) > 0
                        && $sscanf(line, "flop %d %d %s %s", chain, position, polarity, name) == 4) begin
                        described = described + 1;
                        if (chain < 0 || chain >= CHAINS || position < 1 || position > chain_length[chain])
                            report_error($sformatf("%0s is described at chain %0d position %0d, outside the chains",
                                name, chain, position));
                        else if (is_unknown(flop_state[chain * (LONGEST + 1) + position])) begin
                            listed = listed + 1;
                            if (list != 0)
                                $fdisplay(list, "%0s", name);
                            if (x_check && listed <= SHOWN)
                                $display("UNKNOWN load %0d chain %0d position %0d %0s", load, chain, position, name);
                        end
                    end
                end
                $fclose(description);
                if (list != 0)
                    $fclose(list);
            end

            // Check the list against the chains and the count
            if (described != flops)
                report_error($sformatf("the description names %0d flops, the chains hold %0d", described, flops));
            if (listed != count)
                report_error($sformatf("%0d flops listed as unknown, %0d counted", listed, count));
            if (!x_check)
                $display("capture: %0d unknown flops listed in %0s", listed, unknown_file);
            else if (listing)
                $display("capture after load %0d: %0d unknown flops named, all of them in %0s", load, listed, unknown_file);
            else
                $display("capture after load %0d: %0d unknown flops named", load, listed);
        end
    endtask

    // Capture with all groups pulsed together, a quiet period either side of scan_en, and
    // count the flops that changed and those that hold an unknown value
    task capture(input integer load);
        integer chain;
        integer position;
        integer changed;
        integer count;
        begin
            scan_en = 1'b0;
            #PERIOD;
            scan_clk = 4'b1111;
            #(PERIOD / 2);
            scan_clk = 4'b0000;
            #PERIOD;
            sample_state;
            changed = 0;
            count = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                for (position = 1; position <= chain_length[chain]; position = position + 1) begin
                    if (flop_state[chain * (LONGEST + 1) + position] !== loaded[chain * (LONGEST + 1) + position])
                        changed = changed + 1;
                    if (is_unknown(flop_state[chain * (LONGEST + 1) + position]))
                        count = count + 1;
                end
            captured_unknown[load] = count;
            unknown = unknown + count;
            if (x_check)
                $display("capture after load %0d (%0s): %0d flops changed, %0d hold an unknown value",
                    load, load_name(load), changed, count);
            else
                $display("capture: %0d flops changed, %0d hold an unknown value", changed, count);
            if (x_check || listing)
                list_unknown(load, count);
            if (changed == 0)
                report_error("capture changed no flop");
            scan_en = 1'b1;
            #PERIOD;
        end
    endtask

    // Check every flop against the bit that the load left in it
    task check_state(input integer load);
        integer chain;
        integer position;
        reg expected;
        begin
            sample_state;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                for (position = 1; position <= chain_length[chain]; position = position + 1) begin
                    expected = pattern[slot(load, chain, SHIFTS - position)]
                        ^ flop_inverted[chain * (LONGEST + 1) + position];
                    checked = checked + 1;
                    if (flop_state[chain * (LONGEST + 1) + position] !== expected)
                        report_error($sformatf("load %0d chain %0d position %0d holds %b, expected %b",
                            load, chain, position, flop_state[chain * (LONGEST + 1) + position], expected));
                end
            $display("load %0d: every flop holds its bit (%0d mismatches so far)", load, errors);
        end
    endtask

    initial begin
        if (!$value$plusargs("vcd=%s", vcd_file))
            vcd_file = "shift.vcd";
        if (!$value$plusargs("vcd_cycles=%d", vcd_cycles))
            vcd_cycles = 64;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("loads=%d", loads))
            loads = 2;
        listing = $value$plusargs("unknown_list=%s", unknown_file);
        x_check = $test$plusargs("x_check");
        $display("scan shift: %0d chains, longest %0d flops, %0d shifts a load", CHAINS, LONGEST, SHIFTS);
        if (x_check)
            $display("x check: loads of zeros, ones, random bits (seed %0d) and zeros, a capture after each of the first three, no shift dump",
                seed);

        // Flush zeros in the first load, so that any two flops of opposite polarity that
        // trade places show, and shift random bits in the second. The X check shifts ones
        // second, random bits third and zeros last.
        for (c = 0; c < LOADS * CHAINS * SHIFTS; c = c + 1)
            pattern[c] = 1'b0;
        for (c = 0; c < CHAINS * SHIFTS; c = c + 1)
            if (x_check) begin
                pattern[slot(1, 0, 0) + c] = 1'b1;
                pattern[slot(2, 0, 0) + c] = $random(seed);
            end else
                pattern[slot(1, 0, 0) + c] = $random(seed);
        for (c = 0; c < CHAINS; c = c + 1)
            measured_length[c] = -1;

        // Enter shift with every clock low
        #(2 * PERIOD);

        // Load the first pattern and check every chain's length, output and content
        shift_load(0);
        for (c = 0; c < CHAINS; c = c + 1)
            if (measured_length[c] != chain_length[c])
                report_error($sformatf("chain %0d is %0d flops long at scan_out, described as %0d",
                    c, measured_length[c], chain_length[c]));
        #PERIOD;
        check_state(0);
        for (c = 0; c < CHAINS * (LONGEST + 1); c = c + 1)
            loaded[c] = flop_state[c];

        // Stop after the first load where only the chain order is in question
        if (!x_check && loads == 1) begin
            if (errors == 0) begin
                $display("scan shift simulation: PASS, first load only (%0d bits checked)", checked);
                $finish;
            end
            $display("scan shift simulation: FAIL (%0d mismatches in %0d bits checked)", errors, checked);
            $fatal(1);
        end

        // Capture after every load but the last, then unload the captured state while
        // loading the next pattern
        for (load = 1; load < (x_check ? LOADS : 2); load = load + 1) begin
            capture(load - 1);
            shift_load(load);
            #PERIOD;
            check_state(load);
            for (c = 0; c < CHAINS * (LONGEST + 1); c = c + 1)
                loaded[c] = flop_state[c];
        end

        for (c = 0; c < CHAINS; c = c + 1)
            $display("chain %2d: group %0d, %0d flops, scan_out %0s", c, chain_group[c], measured_length[c],
                out_inverted[c] ? "inverted" : "true");

        // Judge the X check on the unknown count as well as the mismatches
        if (x_check) begin
            $display("x check: unknown flops after each capture: %0d (zeros), %0d (ones), %0d (random)",
                captured_unknown[0], captured_unknown[1], captured_unknown[2]);
            if (errors == 0 && unknown == 0) begin
                $display("scan shift simulation: PASS (x check, loads of zeros, ones, random bits and zeros, %0d bits checked, %0d captured bits unknown)",
                    checked, unknown);
                $finish;
            end
            $display("scan shift simulation: FAIL (x check, %0d captured bits unknown, %0d mismatches in %0d bits checked)",
                unknown, errors, checked);
            $fatal(1);
        end

        if (errors == 0) begin
            $display("scan shift simulation: PASS (%0d bits checked, %0d captured bits unknown)", checked, unknown);
            $finish;
        end
        $display("scan shift simulation: FAIL (%0d mismatches in %0d bits checked)", errors, checked);
        $fatal(1);
    end

endmodule
