// Workload activity window

`timescale 1ns/1ps

module workload_activity;

    string path;
    longint from_cycle;

    // Dump two levels, the dut and the ports of its cells, because the power analysis takes
    // activity by cell pin and matches none of the netlist's wires. The cell models' internal
    // wires come along and are ignored there.
    initial begin
        if ($value$plusargs("vcd=%s", path)) begin

            // The window is the workload's steady state, from the last block of its first tile
            // to its last block, as in the bench's busy_from_ns and busy_to_ns figures. The
            // bench's queues are polled at each clock, since a wait on them never wakes up.
            @(negedge nlm_tb.clk);
            while (!(nlm_tb.in_limit > 0 && nlm_tb.tile_first_block.size() > 1))
                @(negedge nlm_tb.clk);
            while (nlm_tb.block_done_at[nlm_tb.tile_first_block[1] - 1] == 0)
                @(negedge nlm_tb.clk);
            from_cycle = nlm_tb.cycle;
            $display("activity: dumping nlm_tb.dut to %s from %.1f ns (cycle %0d of the case)", path, $realtime,
                     from_cycle - nlm_tb.in_started_at);
            $dumpfile(path);
            $dumpvars(2, nlm_tb.dut);

            // stop half a cycle after the last block
            while (nlm_tb.block_done_at[nlm_tb.block_done_at.size() - 1] == 0)
                @(negedge nlm_tb.clk);
            $dumpoff;
            $dumpflush;
            $display("activity: window closed at %.1f ns after %0d clk cycles", $realtime, nlm_tb.cycle - from_cycle);
        end
    end

endmodule
