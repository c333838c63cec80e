// Weighted aggregation

module nlm_aggregate (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [9:0]   cfg_w,

    input  wire         start_valid,
    input  wire         start_half,
    input  wire [5:0]   start_index,
    input  wire         start_last,
    input  wire         start_direct,
    input  wire [7:0]   start_stamp,
    input  wire [1:0]   entry_valid,
    input  wire [2:0]   entry_slot,
    input  wire [55:0]  entry_data,
    output wire         aggregate_ready,

    output wire [2:0]   c_read_ce,
    output wire [23:0]  c_read_addr,
    input  wire [383:0] c_read_data,
    output reg  [1:0]   c_release,

    output wire         block_start,
    output wire         block_first,
    output wire         block_last,
    output wire         block_direct,
    output wire [7:0]   block_stamp,
    input  wire         block_free,
    output wire         row_valid,
    output wire [1:0]   row_index,
    output wire [39:0]  row_pixels,

    output wire         aggregate_idle
);

    // target word and column phase, j/3 and j mod 3 (j*171 >> 9 equals j/3 for j < 48)
    function [5:0] column_phase;
        input [5:0] j;
        reg [12:0] scaled;
        reg [1:0]  rest;
        begin
            scaled = {7'd0, j} * 13'd171;
            rest = j[1:0] - {scaled[9], 1'b0} - scaled[10:9];
            column_phase = {scaled[12:9], rest};
        end
    endfunction

    // sum in four carry-select blocks of eight bits; one wide adder maps to a long ripple chain
    function [31:0] split_add;
        input [31:0] a;
        input [31:0] b;
        input        carry_in;
        reg [8:0] block0;
        reg [8:0] block1;
        reg [8:0] block2;
        reg [7:0] block3;
        begin
            block0 = {1'b0, a[7:0]} + {1'b0, b[7:0]} + {8'd0, carry_in};
            block1 = block0[8] ? {1'b0, a[15:8]} + {1'b0, b[15:8]} + 9'd1 : {1'b0, a[15:8]} + {1'b0, b[15:8]};
            block2 = block1[8] ? {1'b0, a[23:16]} + {1'b0, b[23:16]} + 9'd1 : {1'b0, a[23:16]} + {1'b0, b[23:16]};
            block3 = block2[8] ? a[31:24] + b[31:24] + 8'd1 : a[31:24] + b[31:24];
            split_add = {block3, block2[7:0], block1[7:0], block0[7:0]};
        end
    endfunction

    // reduce three addends to sum and carry
    function [63:0] carry_save;
        input [31:0] a;
        input [31:0] b;
        input [31:0] c;
        reg [31:0] majority;
        begin
            majority = (a & b) | (a & c) | (b & c);
            carry_save = {majority[30:0], 1'b0, a ^ b ^ c};
        end
    endfunction

    // weight times a six-bit pixel part, rows reduced in carry-save form
    function [25:0] multiply;
        input [19:0] weight;
        input [5:0]  part;
        reg [31:0] row [0:5];
        reg [63:0] first;
        reg [63:0] second;
        reg [63:0] third;
        reg [63:0] fourth;
        reg [31:0] product;
        integer r;
        begin
            for (r = 0; r < 6; r = r + 1)
                row[r] = part[r] ? {12'd0, weight} << r : 32'd0;
            first = carry_save(row[0], row[1], row[2]);
            second = carry_save(row[3], row[4], row[5]);
            third = carry_save(first[31:0], first[63:32], second[31:0]);
            fourth = carry_save(third[31:0], third[63:32], second[63:32]);
            product = split_add(fourth[31:0], fourth[63:32], 1'b0);
            multiply = product[25:0];
        end
    endfunction

    // target in the read and product phase
    reg        busy;
    reg        target_half;
    reg  [1:0] target_phase;
    reg        target_last;
    reg        target_first;
    reg        target_direct;
    reg  [7:0] target_stamp;

    wire [5:0] start_phase = column_phase(start_index);
    wire [4:0] width = target_half ? cfg_w[9:5] : cfg_w[4:0];
    wire       two_words = target_phase != 2'd0;

    assign aggregate_ready = ~busy;

    always @(posedge clk) begin
        if (start_valid) begin
            target_half <= start_half;
            target_phase <= start_phase[1:0];
            target_last <= start_last;
            target_first <= start_index == 6'd0;
            target_direct <= start_direct;
            target_stamp <= start_stamp;
        end
    end

    // entry register and weight sum
    wire        entry_clk;
    reg  [19:0] entry_weight [0:7];
    reg  [1:0]  entry_frame [0:7];
    reg  [2:0]  entry_dx [0:7];
    reg  [2:0]  entry_dy [0:7];
    reg  [7:0]  entry_cover [0:7];
    reg  [3:0]  entry_count;
    reg  [22:0] weight_sum;
    reg         sum_ready;

    nlm_clock_gate entry_gate (
        .clk         (clk),
        .enable      (|entry_valid),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    integer m;
    always @(posedge entry_clk) begin
        for (m = 0; m < 8; m = m + 1) begin : entry_write
            reg [27:0] word;
            reg        hit;
            hit = 1'b0;
            word = entry_data[27:0];
            if (entry_valid[0] && entry_slot == m[2:0]) begin
                hit = 1'b1;
                word = entry_data[27:0];
            end
            if (entry_valid[1] && entry_slot + 3'd1 == m[2:0]) begin
                hit = 1'b1;
                word = entry_data[55:28];
            end
            if (hit) begin
                entry_weight[m] <= word[19:0];
                entry_dx[m] <= word[22:20];
                entry_dy[m] <= word[25:23];
                entry_frame[m] <= word[27:26];
                entry_cover[m] <= 8'h0f << word[25:23];
            end
        end
    end

    wire [19:0] add_first  = entry_valid[0] ? entry_data[19:0] : 20'd0;
    wire [19:0] add_second = entry_valid[1] ? entry_data[47:28] : 20'd0;
    wire [3:0]  count_next = entry_count + {3'd0, entry_valid[0]} + {3'd0, entry_valid[1]};
    wire        entries_full = entry_count[3];

    // register the new pair of weights, then add it a cycle later; an idle cycle adds zeros
    reg        pair_closes;
    reg [19:0] pair_first;
    reg [19:0] pair_second;
    wire [63:0] pair_reduced = carry_save({9'd0, weight_sum}, {12'd0, pair_first}, {12'd0, pair_second});
    wire [31:0] sum_next = split_add(pair_reduced[31:0], pair_reduced[63:32], 1'b0);

    always @(posedge clk) begin
        if (rst)
            pair_closes <= 1'b0;
        else
            pair_closes <= ~start_valid & ~entries_full & count_next[3];
    end

    always @(posedge clk) begin
        pair_first <= add_first;
        pair_second <= add_second;
    end

    always @(posedge clk) begin
        if (start_valid)
            weight_sum <= 23'd0;
        else
            weight_sum <= sum_next[22:0];
    end

    always @(posedge clk) begin
        if (rst)
            entry_count <= 4'd0;
        else if (start_valid)
            entry_count <= 4'd0;
        else
            entry_count <= count_next;
    end


    // central-row reads, rows 2..9 of all three frames
    reg        read_active;
    reg  [2:0] read_row;
    reg        read_word;
    reg  [6:0] read_base;
    reg        read_ce;
    reg  [7:0] read_addr;
    reg  [1:0] read_bank;
    reg  [1:0] read_slot;
    reg  [1:0] pick_slot;
    reg        read_part;
    reg        read_end;
    reg  [2:0] bank_busy;
    reg  [2:0] bank_full;
    wire       row_done;

    // rows rotate over three banks, so reads can run two rows ahead of the products
    wire [2:0] pick_bank  = {pick_slot == 2'd2, pick_slot == 2'd1, pick_slot == 2'd0};
    wire [2:0] read_target = {read_slot == 2'd2, read_slot == 2'd1, read_slot == 2'd0};
    wire [2:0] bank_free  = ~bank_busy | ({3{row_done}} & pick_bank);
    wire       issue_next = read_active & (read_word | (|(bank_free & read_target)));
    wire [1:0] slot_next  = (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
    wire       issue_end  = issue_next & (read_word | ~two_words);
    wire       issue_last = issue_end & (read_row == 3'd7);

    always @(posedge clk) begin
        if (rst) begin
            read_active <= 1'b0;
            read_ce <= 1'b0;
            c_release <= 2'b00;
        end else begin
            c_release <= {2{issue_last & target_last}} & {target_half, ~target_half};
            if (start_valid) begin
                read_active <= 1'b1;
                read_ce <= 1'b1;
            end else begin
                read_ce <= issue_next;
                if (issue_last)
                    read_active <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (start_valid) begin
            read_addr <= {start_half, 3'd0, start_phase[5:2]};
            read_bank <= 2'd0;
            read_slot <= (start_phase[1:0] == 2'd0) ? 2'd1 : 2'd0;
            read_part <= 1'b0;
            read_end <= start_phase[1:0] == 2'd0;
            read_row <= (start_phase[1:0] == 2'd0) ? 3'd1 : 3'd0;
            read_word <= start_phase[1:0] != 2'd0;
            read_base <= (start_phase[1:0] == 2'd0) ? {3'd0, start_phase[5:2]} + {2'd0, start_half ? cfg_w[9:5] : cfg_w[4:0]}
                                                    : {3'd0, start_phase[5:2]};
        end else if (issue_next) begin
            read_addr <= {target_half, read_base + {6'd0, read_word}};
            read_bank <= read_slot;
            read_part <= read_word;
            read_end <= issue_end;
            if (issue_end) begin
                read_row <= read_row + 3'd1;
                read_slot <= slot_next;
                read_word <= 1'b0;
                read_base <= read_base + {2'd0, width};
            end else begin
                read_word <= 1'b1;
            end
        end
    end

    assign c_read_ce = {3{read_ce}};
    assign c_read_addr = {3{read_addr}};

    // register the read words right at the macro outputs
    reg          return_valid;
    reg  [1:0]   return_bank;
    reg          return_part;
    reg          return_end;
    reg  [119:0] read_word_q [0:2];
    wire         return_clk;

    always @(posedge clk) begin
        if (rst)
            return_valid <= 1'b0;
        else
            return_valid <= read_ce;
    end

    always @(posedge clk) begin
        return_bank <= read_bank;
        return_part <= read_part;
        return_end <= read_end;
    end

    nlm_clock_gate return_gate (
        .clk         (clk),
        .enable      (return_valid),
        .test_enable (scan_en),
        .gated_clk   (return_clk)
    );

    always @(posedge return_clk) begin
        read_word_q[0] <= c_read_data[119:0];
        read_word_q[1] <= c_read_data[247:128];
        read_word_q[2] <= c_read_data[375:256];
    end

    // gather the eight row pixels of columns 4j+2..4j+9 into a bank
    reg        gather_valid;
    reg  [1:0] gather_bank;
    reg        gather_part;
    reg        gather_end;
    reg [79:0] row_store [0:8];

    always @(posedge clk) begin
        if (rst)
            gather_valid <= 1'b0;
        else
            gather_valid <= return_valid;
    end

    always @(posedge clk) begin
        gather_bank <= return_bank;
        gather_part <= return_part;
        gather_end <= return_end;
    end

    integer f;
    integer p;
    always @(posedge clk) begin
        for (f = 0; f < 3; f = f + 1) begin
            for (p = 0; p < 8; p = p + 1) begin : gather
                reg [4:0] column;
                column = {1'b0, target_phase, 2'b10} + p[4:0];
                if (gather_valid && !gather_part && column < 5'd12)
                    row_store[3 * gather_bank + f][10 * p +: 10] <= read_word_q[f][10 * column +: 10];
                if (gather_valid && gather_part && column >= 5'd12)
                    row_store[3 * gather_bank + f][10 * p +: 10] <= read_word_q[f][10 * (column - 5'd12) +: 10];
            end
        end
    end

    // products: two matches a cycle from the current row
    reg  [2:0] row_number;
    reg        row_fresh;
    reg  [7:0] row_rest;
    reg        scale_pending;


    wire [7:0] row_mask;
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : mask
            assign row_mask[g] = entry_cover[g][row_number];
        end
    endgenerate

    wire [7:0] remaining   = row_fresh ? row_mask : row_rest;
    wire [7:0] pick_first  = remaining & (~remaining + 8'd1);
    wire [7:0] after_first = remaining & ~pick_first;
    wire [7:0] pick_second = after_first & (~after_first + 8'd1);
    wire [7:0] after_both  = after_first & ~pick_second;
    wire       pick_go     = busy & entries_full & (|(bank_full & pick_bank)) & ~scale_pending;

    // a row closes when at most two matches remain; counted directly, off the priority chain
    wire [3:0] remaining_count = {3'd0, remaining[0]} + {3'd0, remaining[1]} + {3'd0, remaining[2]} + {3'd0, remaining[3]}
                               + {3'd0, remaining[4]} + {3'd0, remaining[5]} + {3'd0, remaining[6]} + {3'd0, remaining[7]};

    assign row_done = pick_go & (remaining_count <= 4'd2);
    wire   products_done = row_done & (row_number == 3'd7);

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            row_number <= 3'd0;
            pick_slot <= 2'd0;
            row_fresh <= 1'b1;
        end else if (start_valid) begin
            busy <= 1'b1;
            row_number <= 3'd0;
            pick_slot <= 2'd0;
            row_fresh <= 1'b1;
        end else if (pick_go) begin
            if (row_done) begin
                row_number <= row_number + 3'd1;
                pick_slot <= (pick_slot == 2'd2) ? 2'd0 : pick_slot + 2'd1;
                row_fresh <= 1'b1;
                if (row_number == 3'd7)
                    busy <= 1'b0;
            end else begin
                row_fresh <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (pick_go)
            row_rest <= after_both;
    end

    // row bank flags
    always @(posedge clk) begin
        if (rst) begin
            bank_busy <= 3'b000;
            bank_full <= 3'b000;
        end else begin
            if (row_done) begin
                bank_busy[pick_slot] <= 1'b0;
                bank_full[pick_slot] <= 1'b0;
            end
            if (start_valid)
                bank_busy[0] <= 1'b1;
            else if (issue_next && !read_word)
                bank_busy[read_slot] <= 1'b1;
            if (gather_valid && gather_end)
                bank_full[gather_bank] <= 1'b1;
        end
    end

    // selected match fields
    reg [19:0] match_weight [0:1];
    reg [1:0]  match_frame [0:1];
    reg [2:0]  match_dx [0:1];
    reg [2:0]  match_dy [0:1];

    integer n;
    always @(*) begin
        match_weight[0] = 20'd0;
        match_frame[0] = 2'd0;
        match_dx[0] = 3'd0;
        match_dy[0] = 3'd0;
        match_weight[1] = 20'd0;
        match_frame[1] = 2'd0;
        match_dx[1] = 3'd0;
        match_dy[1] = 3'd0;
        for (n = 0; n < 8; n = n + 1) begin
            if (pick_first[n]) begin
                match_weight[0] = match_weight[0] | entry_weight[n];
                match_frame[0] = match_frame[0] | entry_frame[n];
                match_dx[0] = match_dx[0] | entry_dx[n];
                match_dy[0] = match_dy[0] | entry_dy[n];
            end
            if (pick_second[n]) begin
                match_weight[1] = match_weight[1] | entry_weight[n];
                match_frame[1] = match_frame[1] | entry_frame[n];
                match_dx[1] = match_dx[1] | entry_dx[n];
                match_dy[1] = match_dy[1] | entry_dy[n];
            end
        end
    end

    // pick stage: register the two selected matches
    reg        pk_product;
    reg  [1:0] pk_valid;
    reg  [1:0] pk_slot;
    reg  [1:0] pk_y [0:1];
    reg [19:0] pk_weight [0:1];
    reg  [1:0] pk_frame [0:1];
    reg  [2:0] pk_dx [0:1];

    always @(posedge clk) begin
        if (rst) begin
            pk_product <= 1'b0;
            pk_valid <= 2'b00;
        end else begin
            pk_product <= pick_go & (remaining != 8'd0);
            pk_valid <= {pick_go & (after_first != 8'd0), pick_go & (remaining != 8'd0)};
        end
    end

    integer q;
    always @(posedge clk) begin
        pk_slot <= pick_slot;
        for (q = 0; q < 2; q = q + 1) begin
            pk_y[q] <= row_number[1:0] - match_dy[q][1:0];
            pk_weight[q] <= match_weight[q];
            pk_frame[q] <= match_frame[q];
            pk_dx[q] <= match_dx[q];
        end
    end

    // scaling of the finished target
    reg        scale_active;
    reg  [1:0] scale_row;
    reg  [1:0] divide_state;
    reg [19:0] quotient;
    reg        scale_first;
    reg        scale_last;
    reg        scale_direct;
    reg  [7:0] scale_stamp;

    reg        op_product;
    reg  [1:0] op_valid;
    reg  [1:0] op_y [0:1];
    reg        op_scale;
    reg  [1:0] op_row;
    reg [19:0] op_weight [0:7];
    reg [11:0] op_pixel [0:7];

    reg        mp_product;
    reg  [1:0] mp_valid;
    reg  [1:0] mp_y [0:1];
    reg        mp_scale;
    reg  [1:0] mp_row;
    reg [25:0] mp_low [0:7];
    reg [25:0] mp_high [0:7];

    reg        pr_product;
    reg  [1:0] pr_valid;
    reg  [1:0] pr_y [0:1];
    reg        pr_scale;
    reg  [1:0] pr_row;
    reg [31:0] pr_value [0:7];

    wire [511:0] accumulator;
    reg  [3:0] accumulator_clear;

    wire pipe_empty = ~pk_product & ~op_product & ~mp_product & ~pr_product;
    wire scale_go   = scale_pending & ~scale_active & pipe_empty & (divide_state == 2'd2) & block_free;
    wire scale_issue = scale_active | scale_go;
    wire [1:0] scale_now = scale_active ? scale_row : 2'd0;
    wire scale_end  = scale_issue & (scale_now == 2'd3);

    always @(posedge clk) begin
        if (rst) begin
            scale_pending <= 1'b0;
            scale_active <= 1'b0;
            scale_row <= 2'd0;
        end else begin
            if (products_done)
                scale_pending <= 1'b1;
            else if (scale_end)
                scale_pending <= 1'b0;
            if (scale_go)
                scale_active <= 1'b1;
            else if (scale_end)
                scale_active <= 1'b0;
            scale_row <= scale_issue ? scale_now + 2'd1 : 2'd0;
        end
    end

    always @(posedge clk) begin
        if (products_done) begin
            scale_first <= target_first;
            scale_last <= target_last;
            scale_direct <= target_direct;
            scale_stamp <= target_stamp;
        end
    end

    assign block_start  = scale_go;
    assign block_first  = scale_first;
    assign block_last   = scale_last;
    assign block_direct = scale_direct;
    assign block_stamp  = scale_stamp;

    // operand stage: match pixels, or the sums and the reciprocal
    integer x;
    always @(posedge clk) begin
        if (rst) begin
            op_product <= 1'b0;
            op_valid <= 2'b00;
            op_scale <= 1'b0;
        end else begin
            op_product <= pk_product;
            op_valid <= pk_valid;
            op_scale <= scale_issue;
        end
    end

    always @(posedge clk) begin
        op_row <= scale_now;
        op_y[0] <= pk_y[0];
        op_y[1] <= pk_y[1];
        for (x = 0; x < 4; x = x + 1) begin : operand
            reg [79:0] source0;
            reg [79:0] source1;
            reg [2:0]  column0;
            reg [2:0]  column1;
            reg [23:0] sum;
            source0 = row_store[3 * pk_slot + pk_frame[0]];
            source1 = row_store[3 * pk_slot + pk_frame[1]];
            column0 = pk_dx[0] + x[2:0];
            column1 = pk_dx[1] + x[2:0];
            sum = accumulator[32 * (4 * scale_now + x) + 8 +: 24];
            if (scale_issue) begin
                op_weight[x] <= quotient;
                op_weight[4 + x] <= quotient;
                op_pixel[x] <= sum[11:0];
                op_pixel[4 + x] <= sum[23:12];
            end else begin
                op_weight[x] <= pk_weight[0];
                op_weight[4 + x] <= pk_weight[1];
                op_pixel[x] <= {2'b00, source0[10 * column0 +: 10]};
                op_pixel[4 + x] <= {2'b00, source1[10 * column1 +: 10]};
            end
        end
    end

    // multiplier stage 1: two half products
    integer lane;
    always @(posedge clk) begin
        if (rst) begin
            mp_product <= 1'b0;
            mp_valid <= 2'b00;
            mp_scale <= 1'b0;
        end else begin
            mp_product <= op_product;
            mp_valid <= op_valid;
            mp_scale <= op_scale;
        end
    end

    always @(posedge clk) begin
        mp_y[0] <= op_y[0];
        mp_y[1] <= op_y[1];
        mp_row <= op_row;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            mp_low[lane] <= multiply(op_weight[lane], op_pixel[lane][5:0]);
            mp_high[lane] <= multiply(op_weight[lane], op_pixel[lane][11:6]);
        end
    end

    // multiplier stage 2: full product
    integer k;
    always @(posedge clk) begin
        if (rst) begin
            pr_product <= 1'b0;
            pr_valid <= 2'b00;
            pr_scale <= 1'b0;
        end else begin
            pr_product <= mp_product;
            pr_valid <= mp_valid;
            pr_scale <= mp_scale;
        end
    end

    always @(posedge clk) begin
        pr_y[0] <= mp_y[0];
        pr_y[1] <= mp_y[1];
        pr_row <= mp_row;
        for (k = 0; k < 8; k = k + 1)
            pr_value[k] <= split_add({6'd0, mp_low[k]}, {mp_high[k], 6'd0}, 1'b0);
    end

    // accumulate into the sums of output rows y
    wire [3:0] row_hit;
    generate
        for (g = 0; g < 4; g = g + 1) begin : accumulate
            wire hit0 = pr_product & pr_valid[0] & (pr_y[0] == g);
            wire hit1 = pr_product & pr_valid[1] & (pr_y[1] == g);
            wire sum_clk;
            assign row_hit[g] = hit0 | hit1;

            nlm_clock_gate sum_gate (
                .clk         (clk),
                .enable      (hit0 | hit1),
                .test_enable (scan_en),
                .gated_clk   (sum_clk)
            );

            genvar h;
            for (h = 0; h < 4; h = h + 1) begin : column
                reg  [31:0] sum;
                wire [31:0] base = accumulator_clear[g] ? 32'd0 : sum;
                wire [31:0] add0 = hit0 ? pr_value[h] : 32'd0;
                wire [31:0] add1 = hit1 ? pr_value[4 + h] : 32'd0;
                wire [63:0] reduced = carry_save(base, add0, add1);
                always @(posedge sum_clk)
                    sum <= split_add(reduced[31:0], reduced[63:32], 1'b0);
                assign accumulator[128 * g + 32 * h +: 32] = sum;
            end
        end
    endgenerate

    // mark a row of sums clear once scaling has read it
    always @(posedge clk) begin
        if (rst)
            accumulator_clear <= 4'hf;
        else begin
            accumulator_clear <= accumulator_clear & ~row_hit;
            if (scale_issue)
                accumulator_clear[scale_now] <= 1'b1;
        end
    end

    // rounded output row: (A' * R + 2^29) >> 30 from the two half sums
    generate
        for (g = 0; g < 4; g = g + 1) begin : round
            wire [63:0] reduced = carry_save({12'd0, pr_value[g][31:12]}, {4'd0, pr_value[4 + g][27:0]}, 32'h0002_0000);
            wire [31:0] total = split_add(reduced[31:0], reduced[63:32], 1'b0);
            assign row_pixels[10 * g +: 10] = total[27:18];
        end
    endgenerate

    assign row_valid = pr_scale;
    assign row_index = pr_row;

    // reciprocal R = floor(2^38 / S), one quotient bit a cycle
    reg [22:0] divisor;
    reg [22:0] remainder;
    reg  [4:0] divide_count;

    wire [23:0] shifted    = {remainder, 1'b0};
    wire [31:0] difference = split_add({8'd0, shifted}, ~{9'd0, divisor}, 1'b1);
    wire [24:0] trial      = {difference[31], difference[23:0]};

    always @(posedge clk) begin
        if (rst) begin
            divide_state <= 2'd0;
            sum_ready <= 1'b0;
            divide_count <= 5'd0;
        end else begin
            if (start_valid)
                sum_ready <= 1'b0;
            else if (pair_closes)
                sum_ready <= 1'b1;
            else if (divide_state == 2'd0 && sum_ready)
                sum_ready <= 1'b0;
            case (divide_state)
                2'd0: if (sum_ready) begin
                    divide_state <= 2'd1;
                    divide_count <= 5'd0;
                end
                2'd1: begin
                    divide_count <= divide_count + 5'd1;
                    if (divide_count == 5'd19)
                        divide_state <= 2'd2;
                end
                default: if (scale_end)
                    divide_state <= 2'd0;
            endcase
        end
    end

    always @(posedge clk) begin
        if (divide_state == 2'd0) begin
            divisor <= weight_sum;
            remainder <= 23'h040000;
            quotient <= 20'd0;
        end else if (divide_state == 2'd1) begin
            if (!trial[24]) begin
                remainder <= trial[22:0];
                quotient <= {quotient[18:0], 1'b1};
            end else begin
                remainder <= shifted[22:0];
                quotient <= {quotient[18:0], 1'b0};
            end
        end
    end

    assign aggregate_idle = ~busy & ~scale_pending & ~read_active & ~read_ce & ~return_valid
                          & ~gather_valid & pipe_empty & ~op_scale & ~mp_scale & ~pr_scale;

endmodule
