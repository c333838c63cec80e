// Test access port

module nlm_tap (
    input  wire        tap_tck,
    input  wire        tap_trst_n,
    input  wire        tap_tms,
    input  wire        tap_tdi,
    output reg         tap_tdo,
    output reg         tap_tdo_en,

    output reg         start_level,
    input  wire [1:0]  mbist_result,
    input  wire [10:0] mbist_pass,
    input  wire        config_error
);

    localparam TEST_LOGIC_RESET = 4'd0;
    localparam RUN_TEST_IDLE    = 4'd1;
    localparam SELECT_DR        = 4'd2;
    localparam CAPTURE_DR       = 4'd3;
    localparam SHIFT_DR         = 4'd4;
    localparam EXIT1_DR         = 4'd5;
    localparam PAUSE_DR         = 4'd6;
    localparam EXIT2_DR         = 4'd7;
    localparam UPDATE_DR        = 4'd8;
    localparam SELECT_IR        = 4'd9;
    localparam CAPTURE_IR       = 4'd10;
    localparam SHIFT_IR         = 4'd11;
    localparam EXIT1_IR         = 4'd12;
    localparam PAUSE_IR         = 4'd13;
    localparam EXIT2_IR         = 4'd14;
    localparam UPDATE_IR        = 4'd15;

    localparam IDCODE       = 4'b0001;
    localparam MBIST_CTRL   = 4'b0100;
    localparam MBIST_STATUS = 4'b0101;

    localparam [31:0] ID_VALUE = 32'h14E4C001;

    // controller state
    reg [3:0] state;
    reg [3:0] state_next;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tap_tck or negedge tap_trst_n) begin
        if (!tap_trst_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= state_next;
    end

    // instruction register
    reg [3:0] ir_shift;
    reg [3:0] instruction;

    always @(posedge tap_tck or negedge tap_trst_n) begin
        if (!tap_trst_n)
            ir_shift <= 4'b0001;
        else if (state == CAPTURE_IR)
            ir_shift <= 4'b0001;
        else if (state == SHIFT_IR)
            ir_shift <= {tap_tdi, ir_shift[3:1]};
    end

    // update the instruction on the falling edge, as IEEE 1149.1 asks
    always @(negedge tap_tck or negedge tap_trst_n) begin
        if (!tap_trst_n)
            instruction <= IDCODE;
        else if (state == TEST_LOGIC_RESET)
            instruction <= IDCODE;
        else if (state == UPDATE_IR)
            instruction <= ir_shift;
    end

    wire select_id     = (instruction == IDCODE);
    wire select_ctrl   = (instruction == MBIST_CTRL);
    wire select_status = (instruction == MBIST_STATUS);

    // bring the count of finished runs and the error flag over from clk
    wire [1:0] result_sync;
    wire       error_sync;

    // The count is Gray coded and steps once a run, so each bit is synchronized on its own. The
    // core clears it along with these stages at a TAP reset.
    nlm_sync #(.WIDTH(2), .RESET(1)) result_crossing (
        .clk     (tap_tck),
        .reset_n (tap_trst_n),
        .d       (mbist_result),
        .q       (result_sync)
    );

    nlm_sync #(.WIDTH(1)) error_crossing (
        .clk     (tap_tck),
        .reset_n (1'b1),
        .d       (config_error),
        .q       (error_sync)
    );

    // own copies of done and the pass flags
    reg [1:0]  result_seen;
    reg        done_copy;
    reg [10:0] pass_copy;
    reg [31:0] dr_shift;

    reg  new_start;
    wire result_new = (result_sync != result_seen);

    // The pass flags change only with the count and then stay through a whole run, so they are
    // sampled here without a synchronizer.
    always @(posedge tap_tck or negedge tap_trst_n) begin
        if (!tap_trst_n) begin
            result_seen <= 2'b00;
            done_copy   <= 1'b0;
            pass_copy   <= 11'd0;
        end else begin
            result_seen <= result_sync;
            if (new_start) begin
                done_copy <= 1'b0;
                pass_copy <= 11'd0;
            end else if (result_new) begin
                done_copy <= 1'b1;
                pass_copy <= mbist_pass;
            end
        end
    end

    // data registers
    always @(posedge tap_tck or negedge tap_trst_n) begin
        if (!tap_trst_n) begin
            dr_shift <= 32'd0;
        end else begin
            if (state == CAPTURE_DR) begin
                if (select_id)
                    dr_shift <= ID_VALUE;
                else if (select_status)
                    dr_shift <= {19'd0, error_sync, pass_copy, done_copy};
                else if (select_ctrl)
                    dr_shift <= {31'd0, start_level};
                else
                    dr_shift <= 32'd0;
            end else if (state == SHIFT_DR) begin
                if (select_id)
                    dr_shift <= {tap_tdi, dr_shift[31:1]};
                else if (select_status)
                    dr_shift[12:0] <= {tap_tdi, dr_shift[12:1]};
                else
                    dr_shift[0] <= tap_tdi;
            end
        end
    end

    // Write the start level on the falling edge in Update-DR, as IEEE 1149.1 asks. A write of
    // 1 over 0 clears the copies at the rising edge that leaves Update-DR.
    always @(negedge tap_tck or negedge tap_trst_n) begin
        if (!tap_trst_n) begin
            start_level <= 1'b0;
            new_start   <= 1'b0;
        end else if (state == UPDATE_DR && select_ctrl) begin
            start_level <= dr_shift[0];
            new_start   <= dr_shift[0] & ~start_level;
        end else begin
            new_start   <= 1'b0;
        end
    end

    // drive tdo on the falling edge
    always @(negedge tap_tck or negedge tap_trst_n) begin
        if (!tap_trst_n) begin
            tap_tdo    <= 1'b0;
            tap_tdo_en <= 1'b0;
        end else begin
            tap_tdo    <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
            tap_tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
        end
    end

endmodule
