// Output stream

module nlm_output (
    input  wire         clk,
    input  wire         rst,
    input  wire         pin_rst,

    input  wire         block_start,
    input  wire         block_first,
    input  wire         block_last,
    input  wire         block_direct,
    input  wire [7:0]   block_stamp,
    output wire         block_free,
    input  wire         row_valid,
    input  wire [1:0]   row_index,
    input  wire [39:0]  row_pixels,

    input  wire         select_idle,
    input  wire         weight_idle,
    input  wire         aggregate_idle,
    output reg          back_idle,

    output reg          m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire [127:0] m_axis_tdata,
    output reg          m_axis_tlast,
    output reg  [0:0]   m_axis_tuser
);

    // block buffer, two beats of two rows each
    reg        block_held;
    reg        block_tuser;
    reg        block_tlast;
    reg        block_check;
    reg  [7:0] block_mark;
    reg [79:0] beat_data [0:1];
    reg  [1:0] beat_ready;
    reg        beat_next;

    assign block_free = ~block_held;

    always @(posedge clk) begin
        if (block_start) begin
            block_tuser <= block_first;
            block_tlast <= block_last;
            block_check <= block_direct;
            block_mark <= block_stamp;
        end
        // write each row half with a fixed part-select; a computed base reads as negative in Yosys
        if (row_valid & ~row_index[0])
            beat_data[row_index[1]][39:0] <= row_pixels;
        if (row_valid & row_index[0])
            beat_data[row_index[1]][79:40] <= row_pixels;
    end

    // pin registers; tvalid leaves reset one cycle after the core
    reg  [79:0] pin_data;
    reg         pin_second;
    reg         pin_check;
    reg  [7:0]  pin_mark;
    // a beat may also leave in the cycle its second row arrives, taking that row straight from aggregation
    wire        row_closes = row_valid & row_index[0] & (row_index[1] == beat_next);
    wire        pin_open = ~m_axis_tvalid | m_axis_tready;
    wire        pin_load = pin_open & (beat_ready[beat_next] | row_closes) & ~pin_rst;
    wire [79:0] pin_next = beat_ready[beat_next] ? beat_data[beat_next] : {row_pixels, beat_data[beat_next][39:0]};

    always @(posedge clk) begin
        if (rst) begin
            block_held <= 1'b0;
            beat_ready <= 2'b00;
            beat_next <= 1'b0;
        end else begin
            if (block_start)
                block_held <= 1'b1;
            else if (pin_load && beat_next)
                block_held <= 1'b0;
            if (row_valid && row_index[0])
                beat_ready[row_index[1]] <= 1'b1;
            if (pin_load) begin
                beat_ready[beat_next] <= 1'b0;
                beat_next <= ~beat_next;
            end
        end
    end

    always @(posedge clk) begin
        if (pin_rst)
            m_axis_tvalid <= 1'b0;
        else if (pin_load)
            m_axis_tvalid <= 1'b1;
        else if (m_axis_tready)
            m_axis_tvalid <= 1'b0;
    end

    // clear the framing flags with tvalid, so no output pin is unknown after reset
    always @(posedge clk) begin
        if (pin_rst) begin
            m_axis_tuser <= 1'b0;
            m_axis_tlast <= 1'b0;
        end else if (pin_load) begin
            m_axis_tuser <= ~beat_next & block_tuser;
            m_axis_tlast <= beat_next & block_tlast;
        end
    end

    always @(posedge clk) begin
        if (pin_load) begin
            pin_data <= pin_next;
            pin_second <= beat_next;
            pin_check <= beat_next & block_check;
            pin_mark <= block_mark;
        end
    end

    // zero-extend the 10-bit pixels to 16 bits
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : pixel
            assign m_axis_tdata[16 * i +: 16] = {6'd0, pin_data[10 * i +: 10]};
        end
    endgenerate

    // engine idle for the test controller
    always @(posedge clk) begin
        if (rst)
            back_idle <= 1'b0;
        else
            back_idle <= select_idle & weight_idle & aggregate_idle & ~block_held & ~m_axis_tvalid;
    end

    // latency bound: 48 cycles from the last distance to the last beat, checked for targets
    // that went straight to aggregation. A stall after the last distance also delays a target
    // behind the previous block, so m_axis_tready must have stayed high since both events.
    reg [7:0] cycle_count;
    reg [7:0] ready_run;
    reg       ready_held;
    wire      last_beat = m_axis_tvalid & m_axis_tready & pin_check;
    wire [7:0] latency = cycle_count - pin_mark;

    always @(posedge clk) begin
        if (rst) begin
            cycle_count <= 8'd0;
            ready_run <= 8'd0;
            ready_held <= 1'b1;
        end else begin
            cycle_count <= cycle_count + 8'd1;
            if (!m_axis_tready)
                ready_run <= 8'd0;
            else if (ready_run != 8'hff)
                ready_run <= ready_run + 8'd1;
            if (m_axis_tvalid && m_axis_tready && pin_second)
                ready_held <= 1'b1;
            else if (!m_axis_tready)
                ready_held <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst && last_beat && ready_held && ready_run >= latency)
            assert (latency <= 8'd48) else $error("nlm_output: target latency %0d cycles exceeds 48", latency);
    end

endmodule
