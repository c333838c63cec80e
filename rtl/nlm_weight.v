// Match weights and list buffers

module nlm_weight (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         list_valid,
    input  wire [183:0] list_keys,
    input  wire         list_half,
    input  wire [5:0]   list_index,
    input  wire         list_last,
    input  wire [7:0]   list_stamp,

    input  wire [15:0]  cfg_k,
    input  wire [31:0]  cfg_offset,

    input  wire         aggregate_ready,
    output wire         start_valid,
    output wire         start_half,
    output wire [5:0]   start_index,
    output wire         start_last,
    output wire         start_direct,
    output wire [7:0]   start_stamp,
    output wire [1:0]   entry_valid,
    output wire [2:0]   entry_slot,
    output wire [55:0]  entry_data,

    output wire [1:0]   l_ce,
    output wire [1:0]   l_we,
    output wire [11:0]  l_addr,
    output wire [55:0]  l_wdata,
    input  wire [55:0]  l_rdata,

    output reg          list_space,
    output wire         weight_idle
);

    // exponent table, round(2^19 * 2^(-f/16))
    function [19:0] exp_table;
        input [3:0] f;
        begin
            case (f)
                4'd0:    exp_table = 20'd524288;
                4'd1:    exp_table = 20'd502060;
                4'd2:    exp_table = 20'd480774;
                4'd3:    exp_table = 20'd460391;
                4'd4:    exp_table = 20'd440872;
                4'd5:    exp_table = 20'd422180;
                4'd6:    exp_table = 20'd404281;
                4'd7:    exp_table = 20'd387141;
                4'd8:    exp_table = 20'd370728;
                4'd9:    exp_table = 20'd355010;
                4'd10:   exp_table = 20'd339959;
                4'd11:   exp_table = 20'd325546;
                4'd12:   exp_table = 20'd311744;
                4'd13:   exp_table = 20'd298527;
                4'd14:   exp_table = 20'd285870;
                default: exp_table = 20'd273750;
            endcase
        end
    endfunction

    // candidate number to {frame, dy+2, dx+2}
    function [7:0] candidate_offset;
        input [6:0] c;
        reg [1:0] f;
        reg [6:0] rest;
        reg [2:0] dy;
        reg [2:0] five_dy;
        begin
            f = (c >= 7'd50) ? 2'd2 : (c >= 7'd25) ? 2'd1 : 2'd0;
            rest = c - ((c >= 7'd50) ? 7'd50 : (c >= 7'd25) ? 7'd25 : 7'd0);
            dy = (rest >= 7'd20) ? 3'd4 : (rest >= 7'd15) ? 3'd3 : (rest >= 7'd10) ? 3'd2 : (rest >= 7'd5) ? 3'd1 : 3'd0;
            five_dy = {dy[0], 2'b00} + dy;
            candidate_offset = {f, dy, rest[2:0] - five_dy};
        end
    endfunction

    // list in progress
    reg        busy;
    reg        issuing;
    reg  [1:0] issue_pair;
    reg        cur_half;
    reg  [5:0] cur_index;
    reg        cur_last;
    reg        cur_direct;
    reg  [3:0] list_number;
    reg  [3:0] cur_number;

    wire       direct_now;
    wire       write_done;

    // issue the four pairs in the cycles after the list arrives
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            issuing <= 1'b0;
            issue_pair <= 2'd0;
            list_number <= 4'd0;
        end else if (list_valid) begin
            busy <= 1'b1;
            issuing <= 1'b1;
            issue_pair <= 2'd0;
            list_number <= list_number + 4'd1;
        end else if (issuing) begin
            issue_pair <= issue_pair + 2'd1;
            if (issue_pair == 2'd3)
                issuing <= 1'b0;
        end else if (write_done) begin
            busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (list_valid) begin
            cur_half <= list_half;
            cur_index <= list_index;
            cur_last <= list_last;
            cur_direct <= direct_now;
            cur_number <= list_number;
        end
    end

    // best distance plus offset, formed as the list arrives
    wire [15:0] best   = list_keys[22:7];
    wire [15:0] offset = list_half ? cfg_offset[31:16] : cfg_offset[15:0];
    reg  [16:0] threshold;

    always @(posedge clk) begin
        if (list_valid)
            threshold <= {1'b0, best} + {1'b0, offset};
    end

    // stage 0: distance above the threshold, split at bit 9 to keep the borrow chain short
    reg         s0_valid;
    reg  [1:0]  s0_pair;
    reg  [8:0]  s0_x [0:1];
    reg  [1:0]  s0_far;
    reg  [6:0]  s0_id [0:1];
    reg         s0_half;

    integer lane;
    always @(posedge clk) begin
        if (rst)
            s0_valid <= 1'b0;
        else
            s0_valid <= issuing;
    end

    always @(posedge clk) begin
        for (lane = 0; lane < 2; lane = lane + 1) begin : stage0
            reg [22:0] key;
            reg [9:0]  low;
            reg [8:0]  high_plain;
            reg [8:0]  high_borrow;
            reg [8:0]  high;
            key = list_keys[23 * (2 * issue_pair + lane) +: 23];
            low = {1'b0, key[15:7]} - {1'b0, threshold[8:0]};
            high_plain = {2'b00, key[22:16]} - {1'b0, threshold[16:9]};
            high_borrow = {2'b00, key[22:16]} - {1'b0, threshold[16:9]} - 9'd1;
            high = low[9] ? high_borrow : high_plain;
            s0_x[lane] <= high[8] ? 9'd0 : low[8:0];
            s0_far[lane] <= ~high[8] & (|high[7:0]);
            s0_id[lane] <= key[6:0];
        end
        s0_pair <= issue_pair;
        s0_half <= cur_half;
    end

    // stage 1: partial products of k and x
    wire [7:0]  k_value = s0_half ? cfg_k[15:8] : cfg_k[7:0];
    reg         s1_valid;
    reg  [1:0]  s1_pair;
    reg  [12:0] s1_low [0:1];
    reg  [12:0] s1_high [0:1];
    reg  [1:0]  s1_zero;
    reg  [7:0]  s1_place [0:1];

    always @(posedge clk) begin
        if (rst)
            s1_valid <= 1'b0;
        else
            s1_valid <= s0_valid;
    end

    always @(posedge clk) begin
        for (lane = 0; lane < 2; lane = lane + 1) begin
            s1_low[lane] <= {9'd0, k_value[3:0]} * {4'd0, s0_x[lane]};
            s1_high[lane] <= {9'd0, k_value[7:4]} * {4'd0, s0_x[lane]};
            s1_zero[lane] <= s0_far[lane] & (|k_value);
            s1_place[lane] <= candidate_offset(s0_id[lane]);
        end
        s1_pair <= s0_pair;
    end

    // stage 2: product, table lookup and shift count
    reg         s2_valid;
    reg  [1:0]  s2_pair;
    reg  [19:0] s2_mantissa [0:1];
    reg  [4:0]  s2_shift [0:1];
    reg  [1:0]  s2_zero;
    reg  [7:0]  s2_place [0:1];

    always @(posedge clk) begin
        if (rst)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
    end

    always @(posedge clk) begin
        for (lane = 0; lane < 2; lane = lane + 1) begin : stage2
            reg [16:0] product;
            product = {4'd0, s1_low[lane]} + {s1_high[lane], 4'd0};
            s2_mantissa[lane] <= exp_table(product[3:0]);
            s2_shift[lane] <= product[8:4];
            s2_zero[lane] <= s1_zero[lane] | (product[16:4] >= 13'd20);
            s2_place[lane] <= s1_place[lane];
        end
        s2_pair <= s1_pair;
    end

    // stage 3: shifted weight, straight to the entry register
    wire [27:0] weight_entry [0:1];
    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : stage3
            wire [19:0] shifted = s2_mantissa[g] >> s2_shift[g];
            assign weight_entry[g] = {s2_place[g], s2_zero[g] ? 20'd0 : shifted};
        end
    endgenerate

    // pick direct hand-over or read-back
    reg  [3:0]  fifo_count;
    reg         readback;
    assign direct_now = aggregate_ready & (fifo_count == 4'd0) & ~readback & ~busy;

    // list buffer for the match-list macro writes
    wire        buffer_clk;
    reg  [27:0] buffer [0:7];

    nlm_clock_gate buffer_gate (
        .clk         (clk),
        .enable      (s2_valid),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    always @(posedge buffer_clk) begin
        buffer[{s2_pair, 1'b0}] <= weight_entry[0];
        buffer[{s2_pair, 1'b1}] <= weight_entry[1];
    end

    // write the list, one entry a cycle; writes win over read-back
    reg        writing;
    reg  [3:0] write_count;
    reg        write_ce;
    reg        write_parity;
    reg  [5:0] write_addr;
    reg [27:0] write_data;
    assign     write_done = writing & (write_count == 4'd8);

    always @(posedge clk) begin
        if (rst) begin
            writing <= 1'b0;
            write_count <= 4'd0;
            write_ce <= 1'b0;
        end else begin
            write_ce <= writing & ~write_count[3];
            if (s2_valid && s2_pair == 2'd0)
                writing <= 1'b1;
            else if (write_done)
                writing <= 1'b0;
            if (writing)
                write_count <= write_count + 4'd1;
            else
                write_count <= 4'd0;
        end
    end

    always @(posedge clk) begin
        write_parity <= cur_number[0];
        write_addr <= {cur_number[3:1], write_count[2:0]};
        write_data <= buffer[write_count[2:0]];
    end

    // side queue of waiting lists: half, index, last, number
    reg  [11:0] fifo [0:15];
    reg  [3:0]  fifo_head;
    reg  [3:0]  fifo_tail;
    wire        fifo_push = write_done & ~cur_direct;
    wire        fifo_pop;
    wire [11:0] fifo_front = fifo[fifo_head];

    always @(posedge clk) begin
        if (fifo_push)
            fifo[fifo_tail] <= {cur_half, cur_index, cur_last, cur_number};
    end

    always @(posedge clk) begin
        if (rst) begin
            fifo_head <= 4'd0;
            fifo_tail <= 4'd0;
            fifo_count <= 4'd0;
        end else begin
            if (fifo_push)
                fifo_tail <= fifo_tail + 4'd1;
            if (fifo_pop)
                fifo_head <= fifo_head + 4'd1;
            if (fifo_push && !fifo_pop)
                fifo_count <= fifo_count + 4'd1;
            else if (fifo_pop && !fifo_push)
                fifo_count <= fifo_count - 4'd1;
        end
    end

    // read a waiting list back when aggregation is free
    reg  [3:0] read_number;
    reg  [3:0] read_count;
    reg        read_ce;
    reg  [5:0] read_addr;
    reg        read_parity;
    reg  [2:0] read_slot;
    reg        return_valid;
    reg  [2:0] return_slot;
    reg        return_parity;
    reg        readback_valid;
    reg  [2:0] readback_slot;
    reg [27:0] readback_data;

    assign fifo_pop = aggregate_ready & (fifo_count != 4'd0) & ~readback & ~list_valid;
    wire   write_now  = writing & ~write_count[3];
    wire   read_clash = write_now & (cur_number[0] == read_number[0]);
    wire   read_now   = readback & ~read_count[3] & ~read_clash;

    always @(posedge clk) begin
        if (rst) begin
            readback <= 1'b0;
            read_count <= 4'd0;
            read_ce <= 1'b0;
            return_valid <= 1'b0;
            readback_valid <= 1'b0;
        end else begin
            read_ce <= read_now;
            return_valid <= read_ce;
            readback_valid <= return_valid;
            if (fifo_pop) begin
                readback <= 1'b1;
                read_count <= 4'd0;
            end else if (readback && read_count[3] && !read_ce && !return_valid && !readback_valid) begin
                readback <= 1'b0;
            end else if (read_now) begin
                read_count <= read_count + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (fifo_pop)
            read_number <= fifo_front[3:0];
        read_addr <= {read_number[3:1], read_count[2:0]};
        read_parity <= read_number[0];
        read_slot <= read_count[2:0];
        return_slot <= read_slot;
        return_parity <= read_parity;
        readback_slot <= return_slot;
    end

    // register the read word right at the macro output
    always @(posedge clk) begin
        readback_data <= return_parity ? l_rdata[55:28] : l_rdata[27:0];
    end

    // macro ports; a write and a read never share a macro in one cycle
    wire [1:0] write_select = {write_ce & write_parity, write_ce & ~write_parity};
    wire [1:0] read_select  = {read_ce & read_parity, read_ce & ~read_parity};

    assign l_ce = write_select | read_select;
    assign l_we = write_select;
    assign l_addr = {write_select[1] ? write_addr : read_addr,
                     write_select[0] ? write_addr : read_addr};
    assign l_wdata = {write_data, write_data};

    // start of a list in aggregation
    assign start_valid  = (list_valid & direct_now) | fifo_pop;
    assign start_half   = fifo_pop ? fifo_front[11] : list_half;
    assign start_index  = fifo_pop ? fifo_front[10:5] : list_index;
    assign start_last   = fifo_pop ? fifo_front[4] : list_last;
    assign start_direct = ~fifo_pop;
    assign start_stamp  = list_stamp;

    // entries: two a cycle when direct, one a cycle on read-back
    wire direct_out = s2_valid & cur_direct;
    assign entry_valid = direct_out ? 2'b11 : {1'b0, readback_valid};
    assign entry_slot  = direct_out ? {s2_pair, 1'b0} : readback_slot;
    assign entry_data  = direct_out ? {weight_entry[1], weight_entry[0]} : {28'd0, readback_data};

    // lists held in the back end, counted for list_space
    reg  [4:0] held;
    wire       held_up   = list_valid;
    wire       held_down = (list_valid & direct_now) | (readback_valid & (readback_slot == 3'd7));
    wire [4:0] held_next = held + {4'd0, held_up} - {4'd0, held_down};

    // keep three lists in reserve: one in selection and two in the lanes
    always @(posedge clk) begin
        if (rst) begin
            held <= 5'd0;
            list_space <= 1'b0;
        end else begin
            held <= held_next;
            list_space <= held_next < 5'd13;
        end
    end

    assign weight_idle = ~busy & ~readback & (fifo_count == 4'd0) & (held == 5'd0);

endmodule
