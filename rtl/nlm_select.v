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

    // key compare in three fields; the mapper would otherwise ripple the borrow through all 23 bits
    function less;
        input [22:0] a;
        input [22:0] b;
        reg high_less;
        reg high_equal;
        reg middle_less;
        reg middle_equal;
        reg low_less;
        begin
            high_less = a[22:15] < b[22:15];
            high_equal = a[22:15] == b[22:15];
            middle_less = a[14:7] < b[14:7];
            middle_equal = a[14:7] == b[14:7];
            low_less = a[6:0] < b[6:0];
            less = high_less | (high_equal & (middle_less | (middle_equal & low_less)));
        end
    endfunction

    // sorted list, entry 0 smallest
    reg  [22:0] entry [0:7];
    reg         holding;

    // the pair waiting to land, with its compare results against the list
    reg  [22:0] pending_a;
    reg  [22:0] pending_b;
    reg         pending_b_first;
    reg  [7:0]  pending_a_less;
    reg  [7:0]  pending_b_less;
    reg         closing;

    // form the two keys; an idle slot becomes the empty key and never lands
    wire [22:0] key_a = {cand_dist[15:0], cand_id[6:0]} | {23{~cand_valid[0]}};
    wire [22:0] key_b = {cand_dist[31:16], cand_id[13:7]} | {23{~cand_valid[1]}};

    // decode where every position takes its word from
    wire [9:0] a_before = {pending_a_less, 2'b00};
    wire [9:0] b_before = {pending_b_less, 2'b00};
    wire [7:0] keep;
    wire [7:0] one_up;
    wire [7:0] two_up;
    wire [7:0] take_a;
    wire [7:0] take_b;
    wire [22:0] merged [0:7];

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : merge
            assign keep[i]   = ~a_before[i + 2] & ~b_before[i + 2];
            assign one_up[i] = a_before[i + 1] ^ b_before[i + 1];
            assign two_up[i] = a_before[i] & b_before[i];
            assign take_a[i] = (~pending_b_first & a_before[i + 2] & ~a_before[i + 1])
                             | (pending_b_first & a_before[i + 1] & ~a_before[i]);
            assign take_b[i] = (pending_b_first & b_before[i + 2] & ~b_before[i + 1])
                             | (~pending_b_first & b_before[i + 1] & ~b_before[i]);
            wire [22:0] from_one = (i >= 1) ? entry[(i >= 1) ? i - 1 : 0] : EMPTY;
            wire [22:0] from_two = (i >= 2) ? entry[(i >= 2) ? i - 2 : 0] : EMPTY;
            assign merged[i] = ({23{keep[i]}} & entry[i])
                             | ({23{one_up[i]}} & from_one)
                             | ({23{two_up[i]}} & from_two)
                             | ({23{take_a[i]}} & pending_a)
                             | ({23{take_b[i]}} & pending_b);
        end
    endgenerate

    // compare the new keys against every word the merge can place, then pick with the same decode
    wire [7:0] a_less_next;
    wire [7:0] b_less_next;

    generate
        for (i = 0; i < 8; i = i + 1) begin : compare
            wire a_here = less(key_a, entry[i]);
            wire b_here = less(key_b, entry[i]);
            wire a_one  = (i >= 1) ? less(key_a, entry[(i >= 1) ? i - 1 : 0]) : cand_valid[0];
            wire b_one  = (i >= 1) ? less(key_b, entry[(i >= 1) ? i - 1 : 0]) : cand_valid[1];
            wire a_two  = (i >= 2) ? less(key_a, entry[(i >= 2) ? i - 2 : 0]) : cand_valid[0];
            wire b_two  = (i >= 2) ? less(key_b, entry[(i >= 2) ? i - 2 : 0]) : cand_valid[1];
            wire a_pick = (keep[i] & a_here) | (one_up[i] & a_one) | (two_up[i] & a_two)
                        | (take_a[i] & less(key_a, pending_a)) | (take_b[i] & less(key_a, pending_b));
            wire b_pick = (keep[i] & b_here) | (one_up[i] & b_one) | (two_up[i] & b_two)
                        | (take_a[i] & less(key_b, pending_a)) | (take_b[i] & less(key_b, pending_b));
            assign a_less_next[i] = closing ? cand_valid[0] : a_pick;
            assign b_less_next[i] = closing ? cand_valid[1] : b_pick;
        end
    endgenerate

    // land the pending pair, empty the list after the target's end
    integer k;
    always @(posedge clk) begin
        for (k = 0; k < 8; k = k + 1) begin
            if (rst || closing)
                entry[k] <= EMPTY;
            else
                entry[k] <= merged[k];
        end
    end

    always @(posedge clk) begin
        pending_a <= key_a;
        pending_b <= key_b;
        pending_b_first <= less(key_b, key_a);
        if (rst) begin
            pending_a_less <= 8'd0;
            pending_b_less <= 8'd0;
        end else begin
            pending_a_less <= a_less_next;
            pending_b_less <= b_less_next;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            holding <= 1'b0;
            closing <= 1'b0;
        end else begin
            closing <= target_end;
            if (target_end)
                holding <= 1'b0;
            else if (|cand_valid)
                holding <= 1'b1;
        end
    end

    assign select_idle = ~holding & ~closing & ~list_valid;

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

    // hold the target fields while the last pair lands
    reg       closing_half;
    reg [5:0] closing_index;
    reg       closing_last;

    always @(posedge clk) begin
        if (target_end) begin
            closing_half <= target_half;
            closing_index <= target_index;
            closing_last <= target_last;
        end
    end

    // hand the final list on
    wire list_clk;

    nlm_clock_gate list_gate (
        .clk         (clk),
        .enable      (closing),
        .test_enable (scan_en),
        .gated_clk   (list_clk)
    );

    always @(posedge list_clk) begin
        list_keys <= {merged[7], merged[6], merged[5], merged[4],
                      merged[3], merged[2], merged[1], merged[0]};
        list_half <= closing_half;
        list_index <= closing_index;
        list_last <= closing_last;
        list_stamp <= last_stamp;
    end

    always @(posedge clk) begin
        if (rst)
            list_valid <= 1'b0;
        else
            list_valid <= closing;
    end

endmodule
