// Frame windows and staging columns

module nlm_window (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    input  wire [719:0]  ab_read_data,
    input  wire          read_ce,
    input  wire          read_fill,
    input  wire [5:0]    read_pair,
    input  wire [2:0]    read_position,

    input  wire          window_shift,

    output wire [4319:0] window_view,
    output wire [959:0]  staging_view
);

    // carry the read tag along the macro and the bank word register
    reg       data_valid;
    reg       data_fill;
    reg [5:0] data_pair;
    reg [2:0] data_position;
    reg       word_valid;
    reg       word_fill;
    reg [5:0] word_pair;
    reg [2:0] word_position;

    always @(posedge clk) begin
        if (rst) begin
            data_valid <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            data_valid <= read_ce;
            word_valid <= data_valid;
        end
    end

    always @(posedge clk) begin
        data_fill     <= read_fill;
        data_pair     <= read_pair;
        data_position <= read_position;
        word_fill     <= data_fill;
        word_pair     <= data_pair;
        word_position <= data_position;
    end

    wire [5:0] fill_write  = {6{word_valid & word_fill}} & word_pair;
    wire [5:0] stage_write = {6{word_valid & ~word_fill}} & word_pair;

    // register each bank word next to its macro
    wire [719:0] bank_word;

    genvar b;
    genvar f;
    genvar k;
    generate
        for (b = 0; b < 6; b = b + 1) begin : bank
            wire word_clk;

            nlm_clock_gate gate (
                .clk         (clk),
                .enable      (data_valid),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            reg [119:0] value;

            always @(posedge word_clk) begin
                value <= ab_read_data[120*b +: 120];
            end

            assign bank_word[120*b +: 120] = value;
        end
    endgenerate

    // window and staging rows, one clock gate per frame and row pair
    generate
        for (f = 0; f < 3; f = f + 1) begin : frame
            wire [119:0] even_word = bank_word[240*f +: 120];
            wire [119:0] odd_word  = bank_word[240*f + 120 +: 120];

            wire [39:0] even_column = ({40{word_position[0]}} & even_word[39:0])
                                    | ({40{word_position[1]}} & even_word[79:40])
                                    | ({40{word_position[2]}} & even_word[119:80]);
            wire [39:0] odd_column  = ({40{word_position[0]}} & odd_word[39:0])
                                    | ({40{word_position[1]}} & odd_word[79:40])
                                    | ({40{word_position[2]}} & odd_word[119:80]);

            for (k = 0; k < 6; k = k + 1) begin : pair
                localparam EVEN = 12*f + 2*k;
                localparam ODD  = 12*f + 2*k + 1;

                wire window_clk;
                wire staging_clk;

                nlm_clock_gate window_gate (
                    .clk         (clk),
                    .enable      (window_shift | fill_write[k]),
                    .test_enable (scan_en),
                    .gated_clk   (window_clk)
                );

                nlm_clock_gate staging_gate (
                    .clk         (clk),
                    .enable      (stage_write[k]),
                    .test_enable (scan_en),
                    .gated_clk   (staging_clk)
                );

                reg [119:0] even_row;
                reg [119:0] odd_row;
                reg [39:0]  even_staging;
                reg [39:0]  odd_staging;

                // take a whole word at a tile start, else shift left by four pixels
                always @(posedge window_clk) begin
                    even_row <= fill_write[k] ? even_word : {even_staging, even_row[119:40]};
                    odd_row  <= fill_write[k] ? odd_word : {odd_staging, odd_row[119:40]};
                end

                always @(posedge staging_clk) begin
                    even_staging <= even_column;
                    odd_staging  <= odd_column;
                end

                assign window_view[120*EVEN +: 120] = even_row;
                assign window_view[120*ODD +: 120]  = odd_row;

                // the bands take staging rows 0 to 7 only
                if (k < 4) begin : band_rows
                    assign staging_view[40*(8*f+2*k) +: 40]   = even_staging;
                    assign staging_view[40*(8*f+2*k+1) +: 40] = odd_staging;
                end
            end
        end
    endgenerate

    // a tile start and a target boundary never meet
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(window_shift && (fill_write != 6'd0))) else $error("window shift during a tile fill");
        end
    end

endmodule
