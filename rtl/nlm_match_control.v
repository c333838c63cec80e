// Front-end sequencer

module nlm_match_control #(
    parameter LANES = 16
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [1:0]  tile_ready,
    input  wire [9:0]  cfg_w,
    input  wire        list_space,

    output reg         read_ce,
    output reg  [7:0]  read_addr,
    output reg         read_fill,
    output reg  [5:0]  read_pair,
    output reg  [2:0]  read_position,
    output reg  [1:0]  ab_release,

    output reg         advance_ready,
    output reg         launch_ready,
    output wire        advance,
    output wire        launch,
    output reg  [1:0]  band_load_second,
    output reg  [1:0]  band_shift,
    output reg  [7:0]  insert_select_a,
    output reg  [7:0]  insert_select_b,
    output wire        dx_restart,
    output wire        dx_step_a,
    output wire        dx_step_b,
    output wire        dx_jump_b,
    output wire        row_half,
    output wire        sum_accumulate,

    output reg  [1:0]  cand_valid,
    output reg  [13:0] cand_id,
    output reg         target_end,
    output reg         target_half,
    output reg  [5:0]  target_index,
    output reg         target_last,
    output wire        front_idle
);

    localparam STEPS     = (LANES == 16) ? 38 : 50;
    localparam LAST_STEP = STEPS - 1;
    localparam FILL_STEP = STEPS - 4;

    // target and tile state
    reg       running;
    reg [5:0] step;
    reg       tile_open;
    reg       half;
    reg [4:0] words;
    reg [5:0] index;
    reg [5:0] last_index;
    reg [4:0] column_word;
    reg [2:0] column_position;

    // next tile fill
    reg       next_half;
    reg       filling;
    reg [2:0] fill_count;
    reg       fill_half;
    reg [4:0] fill_words;

    wire at_last_step = (step == LAST_STEP);
    wire final_target = (index == last_index);

    // a start needs room in the back end in the cycle of the start itself
    assign advance = advance_ready & list_space;
    assign launch  = launch_ready & list_space;

    // step through a target
    always @(posedge clk) begin
        if (rst) begin
            running   <= 1'b0;
            tile_open <= 1'b0;
        end else if (launch) begin
            running   <= 1'b1;
            tile_open <= 1'b1;
        end else if (advance) begin
            running <= 1'b1;
        end else if (running & at_last_step) begin
            running <= 1'b0;
            if (final_target)
                tile_open <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (launch | advance)
            step <= 6'd0;
        else if (running & ~at_last_step)
            step <= step + 6'd1;
    end

    // track the target and its staging column
    always @(posedge clk) begin
        if (launch) begin
            half            <= fill_half;
            words           <= fill_words;
            last_index      <= {fill_words, 1'b0} + {1'b0, fill_words} - 6'd3;
            index           <= 6'd0;
            column_word     <= 5'd1;
            column_position <= 3'b001;
        end else if (advance) begin
            index           <= index + 6'd1;
            column_position <= {column_position[1:0], column_position[2]};
            if (column_position[2])
                column_word <= column_word + 5'd1;
        end
    end

    // decide one cycle ahead whether the next boundary or tile start may happen
    always @(posedge clk) begin
        if (rst) begin
            advance_ready <= 1'b0;
            launch_ready  <= 1'b0;
        end else begin
            advance_ready <= tile_open & ~final_target & ~advance & (~running | at_last_step | (step == LAST_STEP - 1));
            launch_ready  <= filling & ~launch & ~tile_open & (fill_count >= 3'd5);
        end
    end

    // fill the windows for the next tile while the last target of a tile runs
    wire fill_start = ~filling & tile_ready[next_half] & (~tile_open | (running & final_target & (step == FILL_STEP)));

    always @(posedge clk) begin
        if (rst) begin
            filling   <= 1'b0;
            next_half <= 1'b0;
        end else if (fill_start) begin
            filling   <= 1'b1;
            next_half <= ~next_half;
        end else if (launch) begin
            filling <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (fill_start) begin
            fill_count <= 3'd0;
            fill_half  <= next_half;
            fill_words <= next_half ? cfg_w[9:5] : cfg_w[4:0];
        end else if (fill_count != 3'd6) begin
            fill_count <= fill_count + 3'd1;
        end
    end

    // read six row pairs, for a tile fill or for the next staging column
    wire stage_start = running & (step == 6'd0) & ~final_target;

    reg       read_last;
    reg [4:0] read_stride;

    always @(posedge clk) begin
        if (rst)
            read_ce <= 1'b0;
        else if (fill_start | stage_start)
            read_ce <= 1'b1;
        else if (read_pair[5])
            read_ce <= 1'b0;
    end

    always @(posedge clk) begin
        if (fill_start) begin
            read_fill     <= 1'b1;
            read_pair     <= 6'b000001;
            read_addr     <= {next_half, 7'd0};
            read_stride   <= next_half ? cfg_w[9:5] : cfg_w[4:0];
            read_position <= 3'b001;
            read_last     <= 1'b0;
        end else if (stage_start) begin
            read_fill     <= 1'b0;
            read_pair     <= 6'b000001;
            read_addr     <= {half, 2'b00, column_word};
            read_stride   <= words;
            read_position <= column_position;
            read_last     <= (index + 6'd1 == last_index);
        end else if (read_ce) begin
            read_pair      <= {read_pair[4:0], 1'b0};
            read_addr[6:0] <= read_addr[6:0] + {2'b00, read_stride};
        end
    end

    // release the half with the last staging read of its tile
    always @(posedge clk) begin
        if (rst)
            ab_release <= 2'b00;
        else
            ab_release <= {2{read_ce & read_pair[4] & read_last & ~read_fill}} & {read_addr[7], ~read_addr[7]};
    end

    // band actions for the end of the next cycle
    wire [5:0] step_ahead = step + 6'd1;

    reg [1:0] shift_ahead;
    reg [1:0] second_ahead;
    reg [7:0] insert_a_ahead;
    reg [7:0] insert_b_ahead;

    always @(*) begin
        shift_ahead    = 2'b00;
        second_ahead   = 2'b00;
        insert_a_ahead = 8'd0;
        insert_b_ahead = 8'd0;
        if (LANES == 16) begin
            case (step_ahead)
                6'd4: begin
                    shift_ahead    = 2'b11;
                    insert_a_ahead = 8'b0000_0001;
                    insert_b_ahead = 8'b0000_0001;
                end
                6'd9: begin
                    shift_ahead    = 2'b11;
                    insert_a_ahead = 8'b0000_0010;
                    insert_b_ahead = 8'b0000_0010;
                end
                6'd14: begin
                    shift_ahead    = 2'b11;
                    insert_a_ahead = 8'b0000_0100;
                    insert_b_ahead = 8'b0000_0100;
                end
                6'd19: begin
                    shift_ahead    = 2'b11;
                    insert_a_ahead = 8'b0000_1000;
                    insert_b_ahead = 8'b0000_1000;
                end
                6'd24: begin
                    second_ahead = 2'b11;
                end
                6'd26: begin
                    shift_ahead    = 2'b10;
                    insert_b_ahead = 8'b0100_0000;
                end
                6'd29: begin
                    shift_ahead    = 2'b01;
                    insert_a_ahead = 8'b0001_0000;
                end
                6'd31: begin
                    shift_ahead    = 2'b10;
                    insert_b_ahead = 8'b1000_0000;
                end
                6'd34: begin
                    shift_ahead    = 2'b01;
                    insert_a_ahead = 8'b0010_0000;
                end
                default: begin
                    shift_ahead = 2'b00;
                end
            endcase
        end else begin
            // slot B takes two cycles a candidate and steps dy every ten
            case (step_ahead)
                6'd4: begin
                    shift_ahead    = 2'b01;
                    insert_a_ahead = 8'b0000_0001;
                end
                6'd9: begin
                    shift_ahead    = 2'b11;
                    insert_a_ahead = 8'b0000_0010;
                    insert_b_ahead = 8'b0000_0001;
                end
                6'd14: begin
                    shift_ahead    = 2'b01;
                    insert_a_ahead = 8'b0000_0100;
                end
                6'd19: begin
                    shift_ahead    = 2'b11;
                    insert_a_ahead = 8'b0000_1000;
                    insert_b_ahead = 8'b0000_0010;
                end
                6'd24: begin
                    second_ahead = 2'b01;
                end
                6'd29: begin
                    shift_ahead    = 2'b11;
                    insert_a_ahead = 8'b0001_0000;
                    insert_b_ahead = 8'b0000_0100;
                end
                6'd34: begin
                    shift_ahead    = 2'b01;
                    insert_a_ahead = 8'b0010_0000;
                end
                6'd39: begin
                    shift_ahead    = 2'b11;
                    insert_a_ahead = 8'b0100_0000;
                    insert_b_ahead = 8'b0000_1000;
                end
                6'd44: begin
                    shift_ahead    = 2'b01;
                    insert_a_ahead = 8'b1000_0000;
                end
                default: begin
                    shift_ahead = 2'b00;
                end
            endcase
        end
    end

    wire continuing = running & ~at_last_step;

    always @(posedge clk) begin
        if (rst) begin
            band_shift       <= 2'b00;
            band_load_second <= 2'b00;
        end else begin
            band_shift       <= {2{continuing}} & shift_ahead;
            band_load_second <= {2{continuing}} & second_ahead;
        end
    end

    always @(posedge clk) begin
        insert_select_a <= insert_a_ahead;
        insert_select_b <= insert_b_ahead;
    end

    // Step the dx offsets held in the lanes. They may restart while a start
    // waits for list space, since no lane uses them before the start.
    assign dx_restart = advance_ready | launch_ready;
    assign dx_step_a  = continuing;
    assign dx_step_b  = (LANES == 16) ? continuing : continuing & step[0];
    assign dx_jump_b  = (LANES == 16) & continuing & (step == 6'd24);

    assign row_half = step[0];

    // candidate numbers of the bands in this cycle
    wire [1:0] band_valid;
    wire [6:0] band_id_a;
    wire [6:0] band_id_b;

    generate
        if (LANES == 16) begin : sixteen
            assign band_valid = {running & ~at_last_step, running};
            assign band_id_a  = (step < 6'd25) ? {1'b0, step} : {1'b0, step} + 7'd25;
            assign band_id_b  = (step < 6'd25) ? {1'b0, step} + 7'd25 : {1'b0, step} + 7'd38;
        end else begin : twelve
            assign band_valid = {running & step[0], running};
            assign band_id_a  = {1'b0, step};
            assign band_id_b  = {2'b00, step[5:1]} + 7'd50;
        end
    endgenerate

    // follow the lane pipeline: differences, row sums, candidate sums
    reg [1:0]  stage1_valid;
    reg [1:0]  stage2_valid;
    reg [13:0] stage1_id;
    reg [13:0] stage2_id;
    reg        stage1_end;
    reg        stage2_end;
    reg        stage1_row_half;
    reg        stage2_row_half;
    reg [7:0]  stage1_target;
    reg [7:0]  stage2_target;

    always @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 2'b00;
            stage2_valid <= 2'b00;
            cand_valid   <= 2'b00;
            stage1_end   <= 1'b0;
            stage2_end   <= 1'b0;
            target_end   <= 1'b0;
        end else begin
            stage1_valid <= band_valid;
            stage2_valid <= stage1_valid;
            cand_valid   <= stage2_valid;
            stage1_end   <= running & at_last_step;
            stage2_end   <= stage1_end;
            target_end   <= stage2_end;
        end
    end

    always @(posedge clk) begin
        stage1_id       <= {band_id_b, band_id_a};
        stage2_id       <= stage1_id;
        cand_id         <= stage2_id;
        stage1_row_half <= row_half;
        stage2_row_half <= stage1_row_half;
        stage1_target   <= {final_target, half, index};
        stage2_target   <= stage1_target;
        target_last     <= stage2_target[7];
        target_half     <= stage2_target[6];
        target_index    <= stage2_target[5:0];
    end

    assign sum_accumulate = stage2_row_half;

    assign front_idle = ~tile_open & ~filling & ~read_ce & (stage1_valid == 2'b00) & (stage2_valid == 2'b00) & (cand_valid == 2'b00);

    // the windows of a tile are refilled only after its last target
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(launch && tile_open)) else $error("tile start while a tile is open");
            assert (!(fill_start && read_ce)) else $error("tile fill during a staging read");
        end
    end

endmodule
