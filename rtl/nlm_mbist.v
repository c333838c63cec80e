// Memory BIST controller

module nlm_mbist (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    input  wire          tap_trst_n,
    input  wire          start_level,
    input  wire          engine_idle,
    output reg           hold,
    output wire [10:0]   bist_select,
    output reg  [1:0]    result_count,
    output reg  [10:0]   pass,

    output wire [8:0]    bank_ce,
    output wire [8:0]    bank_we,
    output wire [71:0]   bank_addr,
    output wire [1151:0] bank_wdata,
    input  wire [1151:0] bank_rdata,

    output wire [1:0]    list_ce,
    output wire [1:0]    list_we,
    output wire [11:0]   list_addr,
    output wire [55:0]   list_wdata,
    input  wire [55:0]   list_rdata
);

    localparam IDLE    = 2'd0;
    localparam QUIESCE = 2'd1;
    localparam RUN     = 2'd2;
    localparam DRAIN   = 2'd3;

    // synchronize the start level from the TAP
    wire request;

    nlm_sync #(.WIDTH(1)) start_sync (
        .clk     (clk),
        .reset_n (1'b1),
        .d       (start_level),
        .q       (request)
    );

    // The synchronizer still holds the level from before the reset, so it is ignored until it has
    // refilled, and a start needs a low request first. A reset of either domain never starts a run.
    reg [1:0] settle;
    reg       armed;

    always @(posedge clk) begin
        if (rst)
            settle <= 2'd0;
        else if (settle != 2'd3)
            settle <= settle + 2'd1;
    end

    // control states
    reg [1:0] state;
    reg [2:0] wait_count;
    reg [2:0] element;
    reg [7:0] address;
    reg       second;
    reg       op_ce;
    reg       op_we;
    reg [7:0] op_addr;
    reg       op_list;
    reg       clear;
    reg       background_flip;

    wire launch = (state == IDLE) & armed & request & engine_idle;
    wire commit = (state == QUIESCE) & (wait_count == 3'd0) & request & engine_idle;
    wire select_leave = (state == DRAIN) & (wait_count == 3'd0);
    wire finish = ~rst & select_leave;

    always @(posedge clk) begin
        if (rst)
            armed <= 1'b0;
        else if (commit)
            armed <= 1'b0;
        else if (settle == 2'd3 && !request)
            armed <= 1'b1;
    end

    // March C- element decode
    wire two_ops   = (element >= 3'd1) & (element <= 3'd4);
    wire going_up  = (element != 3'd3) & (element != 3'd4);
    wire is_read   = (element != 3'd0) & ~second;
    wire last_addr = going_up ? (address == 8'd255) : (address == 8'd0);
    wire step_addr = ~two_ops | second;
    wire last_op   = (element == 3'd5) & last_addr;

    always @(posedge clk) begin
        if (rst) begin
            state       <= IDLE;
            wait_count  <= 3'd0;
            hold        <= 1'b0;
            clear       <= 1'b0;
            element     <= 3'd0;
            address     <= 8'd0;
            second      <= 1'b0;
        end else begin
            clear <= 1'b0;

            case (state)
                IDLE: begin
                    if (launch) begin
                        state      <= QUIESCE;
                        hold       <= 1'b1;
                        wait_count <= 3'd4;
                    end
                end
                QUIESCE: begin
                    if (wait_count != 3'd0) begin
                        wait_count <= wait_count - 3'd1;
                    end else if (commit) begin
                        state       <= RUN;
                        clear       <= 1'b1;
                        element     <= 3'd0;
                        address     <= 8'd0;
                        second      <= 1'b0;
                    end else begin
                        state <= IDLE;
                        hold  <= 1'b0;
                    end
                end
                RUN: begin
                    if (last_op) begin
                        state      <= DRAIN;
                        wait_count <= 3'd4;
                    end
                    if (two_ops)
                        second <= ~second;
                    if (step_addr) begin
                        if (last_addr) begin
                            element <= element + 3'd1;
                            address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
                        end else if (going_up) begin
                            address <= address + 8'd1;
                        end else begin
                            address <= address - 8'd1;
                        end
                    end
                end
                default: begin
                    if (wait_count != 3'd0) begin
                        wait_count <= wait_count - 3'd1;
                    end else begin
                        state       <= IDLE;
                        hold        <= 1'b0;
                    end
                end
            endcase
        end
    end

    // issue one operation a cycle
    always @(posedge clk) begin
        if (rst) begin
            op_ce   <= 1'b0;
            op_we   <= 1'b0;
            op_addr <= 8'd0;
            op_list <= 1'b0;
        end else begin
            op_ce   <= (state == RUN);
            op_we   <= ~is_read;
            op_addr <= address;
            op_list <= (address[7:6] == 2'b00);
        end
    end

    // Flip the collars' write background as the element steps. It follows
    // the element one cycle late, like the operation registers.
    always @(posedge clk) begin
        if (rst)
            background_flip <= 1'b0;
        else
            background_flip <= (state == RUN) & step_addr & last_addr;
    end

    // capture the read word a cycle after the operation, compare it a cycle later
    reg [1:0] check_bank;
    reg [1:0] check_list;

    always @(posedge clk) begin
        if (rst) begin
            check_bank <= 2'b00;
            check_list <= 2'b00;
        end else begin
            check_bank <= {check_bank[0], op_ce & ~op_we};
            check_list <= {check_list[0], op_ce & ~op_we & op_list};
        end
    end

    // collars
    wire [10:0] fail;

    genvar i;
    generate
        for (i = 0; i < 9; i = i + 1) begin : bank
            nlm_mbist_collar #(
                .WIDTH           (128),
                .ADDR_WIDTH      (8)
            ) collar (
                .clk             (clk),
                .rst             (rst),
                .scan_en         (scan_en),
                .clear           (clear),
                .select_enter    (commit),
                .select_leave    (select_leave),
                .background_flip (background_flip),
                .bist_select     (bist_select[i]),
                .op_ce           (op_ce),
                .op_we           (op_we),
                .op_addr         (op_addr),
                .bist_ce         (bank_ce[i]),
                .bist_we         (bank_we[i]),
                .bist_addr       (bank_addr[8*i +: 8]),
                .bist_wdata      (bank_wdata[128*i +: 128]),
                .capture         (check_bank[0]),
                .check           (check_bank[1]),
                .rdata           (bank_rdata[128*i +: 128]),
                .fail            (fail[i])
            );
        end
        for (i = 0; i < 2; i = i + 1) begin : list
            nlm_mbist_collar #(
                .WIDTH           (28),
                .ADDR_WIDTH      (6)
            ) collar (
                .clk             (clk),
                .rst             (rst),
                .scan_en         (scan_en),
                .clear           (clear),
                .select_enter    (commit),
                .select_leave    (select_leave),
                .background_flip (background_flip),
                .bist_select     (bist_select[9+i]),
                .op_ce           (op_ce & op_list),
                .op_we           (op_we),
                .op_addr         (op_addr[5:0]),
                .bist_ce         (list_ce[i]),
                .bist_we         (list_we[i]),
                .bist_addr       (list_addr[6*i +: 6]),
                .bist_wdata      (list_wdata[28*i +: 28]),
                .capture         (check_list[0]),
                .check           (check_list[1]),
                .rdata           (list_rdata[28*i +: 28]),
                .fail            (fail[9+i])
            );
        end
    endgenerate

    // Set the pass flags at the end of a run and keep them through the next run, so that the TAP
    // never loads flags that no complete run produced.
    always @(posedge clk) begin
        if (rst)
            pass <= 11'd0;
        else if (finish)
            pass <= ~fail;
    end

    // bring the TAP reset over
    wire tap_active;

    nlm_sync #(.WIDTH(1)) tap_reset_sync (
        .clk     (clk),
        .reset_n (1'b1),
        .d       (tap_trst_n),
        .q       (tap_active)
    );

    // The TAP loads a result when this Gray count of finished runs changes, so it needs no
    // tap_tck edge between two runs. A core reset keeps the count, so the TAP never loads
    // again a result that it already holds. A TAP reset clears the count along with the
    // TAP's own copies, well within the reset's 40 ns minimum.
    always @(posedge clk) begin
        if (!tap_active)
            result_count <= 2'b00;
        else if (finish)
            result_count <= {result_count[0], ~result_count[1]};
    end

endmodule
