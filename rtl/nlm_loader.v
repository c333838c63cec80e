// Input stream loader

module nlm_loader (
    input  wire         clk,
    input  wire         rst,
    input  wire         pin_rst,
    input  wire         hold,

    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire [119:0] s_axis_tdata,
    input  wire [1:0]   s_axis_tuser,

    output wire [9:0]   cfg_w,
    output wire [15:0]  cfg_k,
    output wire [31:0]  cfg_offset,
    output reg          config_error,

    input  wire [1:0]   ab_release,
    input  wire [1:0]   c_release,
    output reg  [1:0]   tile_ready,

    input  wire [5:0]   ab_read_ce,
    input  wire [2:0]   c_read_ce,
    output wire [5:0]   ab_write_ce,
    output wire [7:0]   ab_write_addr,
    output wire [2:0]   c_write_ce,
    output wire [7:0]   c_write_addr,
    output wire [127:0] write_data,

    output wire         loader_idle
);

    // input pin registers
    reg         ready;
    reg         beat_valid;
    reg [1:0]   beat_user;
    reg [119:0] beat_data;

    always @(posedge clk) begin
        if (rst)
            beat_valid <= 1'b0;
        else
            beat_valid <= s_axis_tvalid & ready;
    end

    always @(posedge clk) begin
        beat_user <= s_axis_tuser;
        beat_data <= s_axis_tdata;
    end

    assign s_axis_tready = ready;

    // decode the beat
    wire       config_beat = beat_valid & beat_user[0];
    wire       data_beat   = beat_valid & ~beat_user[0];
    wire [4:0] field_w     = beat_data[4:0];
    wire       field_ok    = (field_w >= 5'd3) & (field_w <= 5'd16);

    reg  [9:0] remaining;
    wire       tile_active = (remaining != 10'd0);
    wire       tile_start  = data_beat & beat_user[1] & ~tile_active;
    wire       tile_beat   = data_beat & (tile_active | tile_start);

    // pending set and error flag
    reg [4:0]  pending_w;
    reg [7:0]  pending_k;
    reg [15:0] pending_offset;

    always @(posedge clk) begin
        if (rst) begin
            pending_w      <= 5'd16;
            pending_k      <= 8'd16;
            pending_offset <= 16'd0;
            config_error   <= 1'b0;
        end else if (config_beat) begin
            if (field_ok) begin
                pending_w      <= field_w;
                pending_k      <= beat_data[15:8];
                pending_offset <= beat_data[31:16];
            end else begin
                config_error <= 1'b1;
            end
        end
    end

    // tile counter and half
    reg       next_half;
    reg       tile_half;
    reg [4:0] tile_w;

    wire [9:0] tile_beats = {pending_w, 5'd0} + {3'd0, pending_w, 2'd0};

    always @(posedge clk) begin
        if (rst) begin
            next_half <= 1'b0;
            tile_half <= 1'b0;
            tile_w    <= 5'd16;
            remaining <= 10'd0;
        end else if (tile_start) begin
            next_half <= ~next_half;
            tile_half <= next_half;
            tile_w    <= pending_w;
            remaining <= tile_beats - 10'd1;
        end else if (tile_beat) begin
            remaining <= remaining - 10'd1;
        end
    end

    // configuration slots
    reg [4:0]  slot_w      [0:1];
    reg [7:0]  slot_k      [0:1];
    reg [15:0] slot_offset [0:1];

    always @(posedge clk) begin
        if (rst) begin
            slot_w[0]      <= 5'd16;
            slot_k[0]      <= 8'd16;
            slot_offset[0] <= 16'd0;
            slot_w[1]      <= 5'd16;
            slot_k[1]      <= 8'd16;
            slot_offset[1] <= 16'd0;
        end else if (tile_start) begin
            slot_w[next_half]      <= pending_w;
            slot_k[next_half]      <= pending_k;
            slot_offset[next_half] <= pending_offset;
        end
    end

    assign cfg_w      = {slot_w[1], slot_w[0]};
    assign cfg_k      = {slot_k[1], slot_k[0]};
    assign cfg_offset = {slot_offset[1], slot_offset[0]};

    // position of the next beat in the tile
    reg [1:0] frame;
    reg [3:0] row;
    reg [3:0] word;
    reg [6:0] ab_base;
    reg [6:0] c_base;

    wire row_done  = (word == tile_w[3:0] - 4'd1);
    wire last_beat = tile_active & (remaining == 10'd1);

    always @(posedge clk) begin
        if (rst) begin
            frame   <= 2'd0;
            row     <= 4'd0;
            word    <= 4'd0;
            ab_base <= 7'd0;
            c_base  <= 7'd0;
        end else if (tile_beat) begin
            if (last_beat) begin
                frame   <= 2'd0;
                row     <= 4'd0;
                word    <= 4'd0;
                ab_base <= 7'd0;
                c_base  <= 7'd0;
            end else if (row_done) begin
                word <= 4'd0;
                if (row == 4'd11) begin
                    frame   <= frame + 2'd1;
                    row     <= 4'd0;
                    ab_base <= 7'd0;
                    c_base  <= 7'd0;
                end else begin
                    row <= row + 4'd1;
                    if (row[0])
                        ab_base <= ab_base + {2'd0, tile_w};
                    if (row >= 4'd2 && row <= 4'd8)
                        c_base <= c_base + {2'd0, tile_w};
                end
            end else begin
                word <= word + 4'd1;
            end
        end
    end

    // build the write entry
    wire       entry_half = tile_start ? next_half : tile_half;
    wire [7:0] entry_ab   = {entry_half, ab_base + {3'd0, word}};
    wire [7:0] entry_c    = {entry_half, c_base + {3'd0, word}};
    wire       entry_to_c = (row >= 4'd2) & (row <= 4'd9);

    // write FIFO, four beats
    reg [119:0] fifo_data  [0:3];
    reg [1:0]   fifo_frame [0:3];
    reg         fifo_odd   [0:3];
    reg         fifo_to_c  [0:3];
    reg         fifo_last  [0:3];
    reg [7:0]   fifo_ab    [0:3];
    reg [7:0]   fifo_c     [0:3];
    reg [1:0]   write_ptr;
    reg [1:0]   read_ptr;
    reg [2:0]   count;

    always @(posedge clk) begin
        if (tile_beat) begin
            fifo_data[write_ptr]  <= beat_data;
            fifo_frame[write_ptr] <= frame;
            fifo_odd[write_ptr]   <= row[0];
            fifo_to_c[write_ptr]  <= entry_to_c;
            fifo_last[write_ptr]  <= last_beat;
            fifo_ab[write_ptr]    <= entry_ab;
            fifo_c[write_ptr]     <= entry_c;
        end
    end

    // write the head entry where the readers leave the macro free
    wire       head_valid = (count != 3'd0);
    wire [1:0] head_frame = fifo_frame[read_ptr];
    wire       head_odd   = fifo_odd[read_ptr];
    wire       head_to_c  = fifo_to_c[read_ptr];
    wire       head_last  = fifo_last[read_ptr];
    wire [7:0] head_ab    = fifo_ab[read_ptr];
    reg        ab_done;
    reg        c_done;

    wire [5:0] ab_select = 6'd1 << {head_frame, head_odd};
    wire [2:0] c_select  = 3'd1 << head_frame;
    wire [5:0] ab_want   = (head_valid & ~ab_done) ? ab_select : 6'd0;
    wire [2:0] c_want    = (head_valid & head_to_c & ~c_done) ? c_select : 3'd0;

    assign ab_write_ce   = ab_want & ~ab_read_ce;
    assign c_write_ce    = c_want & ~c_read_ce;
    assign ab_write_addr = head_ab;
    assign c_write_addr  = fifo_c[read_ptr];
    assign write_data    = {8'd0, fifo_data[read_ptr]};

    wire ab_complete = ab_done | (|ab_write_ce);
    wire c_complete  = ~head_to_c | c_done | (|c_write_ce);
    wire pop         = head_valid & ab_complete & c_complete;

    always @(posedge clk) begin
        if (rst) begin
            ab_done <= 1'b0;
            c_done  <= 1'b0;
        end else if (pop) begin
            ab_done <= 1'b0;
            c_done  <= 1'b0;
        end else if (head_valid) begin
            ab_done <= ab_complete;
            c_done  <= c_complete & head_to_c;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            write_ptr <= 2'd0;
            read_ptr  <= 2'd0;
            count     <= 3'd0;
        end else begin
            if (tile_beat)
                write_ptr <= write_ptr + 2'd1;
            if (pop)
                read_ptr <= read_ptr + 2'd1;
            if (tile_beat & ~pop)
                count <= count + 3'd1;
            else if (pop & ~tile_beat)
                count <= count - 3'd1;
        end
    end

    // half release and tile state
    reg [1:0] ab_free;
    reg [1:0] c_free;

    always @(posedge clk) begin
        if (rst) begin
            ab_free    <= 2'b11;
            c_free     <= 2'b11;
            tile_ready <= 2'b00;
        end else begin
            if (tile_start) begin
                ab_free[next_half] <= 1'b0;
                c_free[next_half]  <= 1'b0;
            end
            if (ab_release[0])
                ab_free[0] <= 1'b1;
            if (ab_release[1])
                ab_free[1] <= 1'b1;
            if (c_release[0])
                c_free[0] <= 1'b1;
            if (c_release[1])
                c_free[1] <= 1'b1;
            if (pop & head_last)
                tile_ready[head_ab[7]] <= 1'b1;
            if (ab_release[0])
                tile_ready[0] <= 1'b0;
            if (ab_release[1])
                tile_ready[1] <= 1'b0;
        end
    end

    // Ready is registered, so it is decided two beats ahead. It must leave room for the beat in
    // the pin register and one more, and stays low at a tile boundary until the next half is free.
    // While ready is low no beat is in flight, so the next beat taken is the tile's last one
    // whenever one beat remains, and it never waits for the next half.
    wire [9:0] remaining_next = tile_start ? tile_beats - 10'd1 :
                                tile_beat  ? remaining - 10'd1 : remaining;
    wire       half_after     = tile_start ? ~next_half : next_half;
    wire       inside_tile    = ready ? (remaining_next >= 10'd2) : (remaining_next != 10'd0);
    wire       half_free      = ab_free[half_after] & c_free[half_after];
    wire [2:0] fill           = count + {2'd0, tile_beat} + {2'd0, ready};
    wire       room           = (fill <= 3'd3);

    always @(posedge clk) begin
        if (pin_rst)
            ready <= 1'b0;
        else
            ready <= ~hold & room & (inside_tile | half_free);
    end

    assign loader_idle = ~beat_valid & ~tile_active & ~head_valid & (&ab_free) & (&c_free);

endmodule
