// Behavioural model of fakeram_256x128

// Testbench fault controls, shared by both macro models and defined by whichever is read first.
`ifndef NLM_SRAM_FAULT_PACKAGE
`define NLM_SRAM_FAULT_PACKAGE
package nlm_sram_fault;
    // wrapper instance that holds the faulty macro (for example "A0"), empty for none
    string instance_name = "";
    // stuck bit and its value
    int    bit_index = 0;
    bit    stuck_value = 1'b0;
    // faulty word, or -1 for every word
    int    address = -1;
endpackage
`endif

module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0] rd_out
);

    reg [127:0] mem [0:255];
    string      path;
    integer     i;

    initial path = $sformatf("%m");

    // match this instance against the planted fault
    function automatic bit fault_here(input [7:0] address);
        string suffix;
        string flat;
        fault_here = 1'b0;
        if (nlm_sram_fault::instance_name.len() != 0) begin
            // a flattened netlist may prefix the wrapper name (u_A0.macro), so accept "_" too
            suffix = {".", nlm_sram_fault::instance_name, ".macro"};
            flat = {"_", nlm_sram_fault::instance_name, ".macro"};
            if (path.len() >= suffix.len())
                if (path.substr(path.len() - suffix.len(), path.len() - 1) == suffix
                    || path.substr(path.len() - flat.len(), path.len() - 1) == flat)
                    if (nlm_sram_fault::address < 0 || nlm_sram_fault::address == int'(address))
                        fault_here = 1'b1;
        end
    endfunction

    // read the old word, then write
    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            if (^{we_in, addr_in} === 1'bx) begin
                $display("%m: unknown we_in or addr_in with ce_in high at %0t", $time);
                for (i = 0; i < 256; i = i + 1)
                    mem[i] <= {128{1'bx}};
                rd_out <= {128{1'bx}};
            end else begin
                rd_out <= mem[addr_in];
                if (fault_here(addr_in))
                    rd_out[nlm_sram_fault::bit_index] <= nlm_sram_fault::stuck_value;
                if (we_in)
                    mem[addr_in] <= wd_in;
            end
        end else if (ce_in !== 1'b0) begin
            $display("%m: unknown ce_in at %0t", $time);
            rd_out <= {128{1'bx}};
        end
    end

endmodule
