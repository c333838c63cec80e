// Workload activity window

`timescale 1ns/1ps

module workload_activity;

    string  path;
    integer from = 3000;
    integer length = 1000;

    // Dump two levels, the dut and the ports of its cells, because the power analysis takes
    // activity by cell pin and matches none of the netlist's wires. The cell models' internal
    // wires come along and are ignored there.
    initial begin
        if ($value$plusargs("vcd=%s", path)) begin
            void'($value$plusargs("vcd_from=%d", from));
            void'($value$plusargs("vcd_cycles=%d", length));

            // wait for the case's first beat, then for the window
            wait (nlm_tb.in_limit > 0);
            wait (nlm_tb.cycle >= nlm_tb.in_started_at + from);
            @(negedge nlm_tb.clk);
            $display("activity: dumping nlm_tb.dut to %s for %0d clk cycles from cycle %0d of the case", path,
                     length, from);
            $dumpfile(path);
            $dumpvars(2, nlm_tb.dut);

            // stop half a cycle after the last edge of the window
            repeat (length) @(posedge nlm_tb.clk);
            @(negedge nlm_tb.clk);
            $dumpoff;
            $dumpflush;
            $display("activity: window closed at %0t", $time);
        end
    end

endmodule
