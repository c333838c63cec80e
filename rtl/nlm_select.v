// Match selection

module nlm_select (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [1:0]   cand_valid,
    input  wire [31:0]  cand_dist,
    input  wire [13:0]  cand_id,
    input  wire         target_end,
    input  wire         target_half,
    input  wire [5:0]   target_index,
    input  wire         target_last,

    output reg          list_valid,
    output reg  [183:0] list_keys,
    output reg          list_half,
    output reg  [5:0]   list_index,
    output reg          list_last,
    output reg  [7:0]   list_stamp,
    output wire         select_idle
);

    localparam [22:0] EMPTY = 23'h7fffff;

    // sorted list, entry 0 smallest
    reg  [22:0] entry [0:7];
    reg         holding;

    // form the two keys; an idle slot becomes the empty key and never lands
    wire [22:0] key_a = {cand_dist[15:0], cand_id[6:0]} | {23{~cand_valid[0]}};
    wire [22:0] key_b = {cand_dist[31:16], cand_id[13:7]} | {23{~cand_valid[1]}};
    wire        b_first = key_b < key_a;

    // compare both keys against every entry
    wire [9:0]  a_before;
    wire [9:0]  b_before;
    assign a_before[1:0] = 2'b00;
    assign b_before[1:0] = 2'b00;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : compare
            assign a_before[i + 2] = key_a < entry[i];
            assign b_before[i + 2] = key_b < entry[i];
        end
    endgenerate

    // merge: position i takes e[i], e[i-1], e[i-2], a or b
    wire [22:0] merged [0:7];

    generate
        for (i = 0; i < 8; i = i + 1) begin : merge
            wire keep     = ~a_before[i + 2] & ~b_before[i + 2];
            wire one_up   = a_before[i + 1] ^ b_before[i + 1];
            wire two_up   = a_before[i] & b_before[i];
            wire take_a   = (~b_first & a_before[i + 2] & ~a_before[i + 1])
                          | (b_first & a_before[i + 1] & ~a_before[i]);
            wire take_b   = (b_first & b_before[i + 2] & ~b_before[i + 1])
                          | (~b_first & b_before[i + 1] & ~b_before[i]);
            wire [22:0] from_one = (i >= 1) ? entry[(i >= 1) ? i - 1 : 0] : EMPTY;
            wire [22:0] from_two = (i >= 2) ? entry[(i >= 2) ? i - 2 : 0] : EMPTY;
            assign merged[i] = ({23{keep}} & entry[i])
                             | ({23{one_up}} & from_one)
                             | ({23{two_up}} & from_two)
                             | ({23{take_a}} & key_a)
                             | ({23{take_b}} & key_b);
        end
    endgenerate

    // update the list, empty after the target's end
    integer k;
    always @(posedge clk) begin
        for (k = 0; k < 8; k = k + 1) begin
            if (rst || target_end)
                entry[k] <= EMPTY;
            else
                entry[k] <= merged[k];
        end
    end

    always @(posedge clk) begin
        if (rst)
            holding <= 1'b0;
        else if (target_end)
            holding <= 1'b0;
        else if (|cand_valid)
            holding <= 1'b1;
    end

    assign select_idle = ~holding & ~list_valid;

    // stamp the last distance of a target for the latency check
    reg [7:0] cycle_count;
    reg [7:0] last_stamp;

    always @(posedge clk) begin
        if (rst) begin
            cycle_count <= 8'd0;
            last_stamp <= 8'd0;
        end else begin
            cycle_count <= cycle_count + 8'd1;
            if (|cand_valid)
                last_stamp <= cycle_count;
        end
    end

    // hand the final list on
    wire list_clk;

    nlm_clock_gate list_gate (
        .clk         (clk),
        .enable      (target_end),
        .test_enable (scan_en),
        .gated_clk   (list_clk)
    );

    always @(posedge list_clk) begin
        list_keys <= {merged[7], merged[6], merged[5], merged[4],
                      merged[3], merged[2], merged[1], merged[0]};
        list_half <= target_half;
        list_index <= target_index;
        list_last <= target_last;
        list_stamp <= (|cand_valid) ? cycle_count : last_stamp;
    end

    always @(posedge clk) begin
        if (rst)
            list_valid <= 1'b0;
        else
            list_valid <= target_end;
    end

endmodule
