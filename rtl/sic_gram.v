// Gram matrix and cross-correlation accumulation in the Gram SRAM.
module sic_gram #(
    parameter TERMS = 16
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               clear,
    input  wire [4:0]         k_terms,
    input  wire [TERMS-1:0]   term_mask,

    input  wire               pair_ready,
    input  wire               pair_history,
    input  wire               pair_first,
    input  wire               pair_last,
    input  wire               pair_single,
    output wire               advance,
    output wire [4:0]         x_term,
    output wire               x_sample_b,
    input  wire [35:0]        x_value,
    output wire [4:0]         y_term,
    output wire               y_sample_b,
    output wire               y_residual,
    input  wire [35:0]        y_value,

    output reg                lane_valid,
    output reg  [1:0]         lane_mode,
    output reg                lane_accumulate,
    output reg  [23:0]        lane_a_re,
    output reg  [23:0]        lane_a_im,
    output reg  [23:0]        lane_b_re,
    output reg  [23:0]        lane_b_im,
    output wire [55:0]        lane_addend_re,
    output wire [55:0]        lane_addend_im,
    input  wire [47:0]        lane_result_re,     // Gram sums are exact in 48 bits
    input  wire [47:0]        lane_result_im,

    input  wire               solver_owns,
    input  wire               solver_read,
    input  wire [7:0]         solver_read_address,
    output wire [127:0]       solver_read_data,

    output reg                done,
    output reg  [5:0]         block_shift
);

    // WORD LAYOUT
    localparam UPPER    = 2'd0;
    localparam DIAGONAL = 2'd1;
    localparam CROSS    = 2'd2;

    wire [7:0] k_wide         = {3'd0, k_terms};
    wire [7:0] half_terms     = {4'd0, k_terms[4:1]};
    wire [7:0] upper_words    = k_terms[0] ? k_wide * half_terms : half_terms * (k_wide - 8'd1);
    wire [7:0] diagonal_words = {4'd0, k_terms[4:1]} + {7'd0, k_terms[0]};

    reg [7:0] diagonal_start;
    reg [7:0] cross_start;
    reg [7:0] word_count;
    reg [4:0] last_term;

    always @(posedge clk)
        if (clear) begin
            diagonal_start <= upper_words;
            cross_start    <= upper_words + diagonal_words;
            word_count     <= upper_words + diagonal_words + k_wide;
            last_term      <= k_terms - 5'd1;
        end

    // PAIR CONTROL
    reg active;
    reg phase_b;
    reg finished;
    reg pair_first_q;
    reg pair_last_q;
    reg pair_single_q;

    // Words are read on even cycles and written back on odd ones, so the
    // single port alternates. A pair starts on an even cycle, since a pair
    // that waited for the term generator may otherwise meet the last
    // write-backs of the previous one.
    reg even_cycle;

    always @(posedge clk) begin
        if (reset | clear)
            even_cycle <= 1'b1;
        else
            even_cycle <= ~even_cycle;
    end

    wire no_words    = word_count == 8'd0;
    assign advance   = pair_ready & ~active & ~finished & even_cycle;
    wire start_words = advance & ~pair_history & ~no_words;
    wire issue_a     = start_words | (active & ~phase_b);
    wire issue_b     = active & phase_b;

    // WORD ITERATOR
    reg [7:0] address;
    // Synthesis would re-encode kind as a state machine, and its registers
    // would then no longer match the RTL by name.
    (* fsm_encoding = "none" *)
    reg [1:0] kind;
    reg [4:0] row_term;
    reg [4:0] column_term;

    wire [7:0] next_address = address + 8'd1;
    wire       last_word    = next_address == word_count;
    wire [1:0] first_kind   = upper_words == 8'd0 ? DIAGONAL : UPPER;

    always @(posedge clk) begin
        if (reset | clear) begin
            active   <= 1'b0;
            phase_b  <= 1'b0;
            finished <= 1'b0;
        end else begin
            if (issue_a) begin
                active  <= 1'b1;
                phase_b <= 1'b1;
            end
            if (issue_b) begin
                active  <= ~last_word;
                phase_b <= 1'b0;
            end
            if (advance && pair_last)
                finished <= 1'b1;
        end
    end

    always @(posedge clk)
        if (advance) begin
            pair_first_q  <= pair_first;
            pair_last_q   <= pair_last;
            pair_single_q <= pair_single;
        end

    always @(posedge clk) begin
        if (clear || (issue_b && last_word)) begin
            address     <= 8'd0;
            kind        <= first_kind;
            row_term    <= 5'd0;
            column_term <= 5'd1;
        end else if (issue_b) begin
            address <= next_address;
            if (next_address == diagonal_start) begin
                kind        <= DIAGONAL;
                row_term    <= 5'd0;
                column_term <= 5'd1;
            end else if (next_address == cross_start) begin
                kind     <= CROSS;
                row_term <= 5'd0;
            end else if (kind == UPPER) begin
                if (column_term == last_term) begin
                    row_term    <= row_term + 5'd1;
                    column_term <= row_term + 5'd2;
                end else begin
                    column_term <= column_term + 5'd1;
                end
            end else if (kind == DIAGONAL) begin
                row_term    <= row_term + 5'd2;
                column_term <= column_term + 5'd2;
            end else begin
                row_term <= row_term + 5'd1;
            end
        end
    end

    // ITEM STAGE
    // Item A of a word carries sample A and the old word as addend, item B
    // adds sample B and closes the word.
    wire [31:0] mask_wide = {{(32-TERMS){1'b0}}, term_mask};
    wire        row_off    = ~mask_wide[row_term] | (row_term > last_term);
    wire        column_off = ~mask_wide[column_term] | (column_term > last_term);
    wire        b_absent   = issue_b & pair_single_q;

    reg       item_valid;
    reg       item_b;
    reg [4:0] item_row;
    reg [4:0] item_column;
    reg       item_cross;
    reg [1:0] item_mode;
    reg       item_row_off;
    reg       item_column_off;
    reg [7:0] item_address;
    reg       item_final;
    reg       item_end;

    always @(posedge clk) begin
        if (reset | clear)
            item_valid <= 1'b0;
        else
            item_valid <= issue_a | issue_b;
    end

    always @(posedge clk) begin
        item_b          <= issue_b;
        item_row        <= row_term;
        item_column     <= column_term;
        item_cross      <= kind == CROSS;
        item_mode       <= kind == DIAGONAL ? 2'd2 : 2'd1;
        item_row_off    <= row_off | b_absent;
        item_column_off <= (column_off & (kind != CROSS)) | b_absent;
        item_address    <= address;
        item_final      <= issue_b & pair_last_q;
        item_end        <= issue_b & pair_last_q & last_word;
    end

    assign x_term     = item_row;
    assign x_sample_b = item_b;
    assign y_term     = item_column;
    assign y_sample_b = item_b;
    assign y_residual = item_cross;

    // LANE OPERANDS
    wire [35:0] x_kept = item_row_off ? 36'd0 : x_value;
    wire [35:0] y_kept = item_column_off ? 36'd0 : y_value;

    reg       lane_write;
    reg [7:0] lane_address;
    reg       lane_final;
    reg       lane_end;

    always @(posedge clk) begin
        if (reset | clear)
            lane_valid <= 1'b0;
        else
            lane_valid <= item_valid;
    end

    always @(posedge clk) begin
        lane_mode       <= item_mode;
        lane_accumulate <= item_b;
        lane_a_re       <= {{6{x_kept[17]}}, x_kept[17:0]};
        lane_a_im       <= {{6{x_kept[35]}}, x_kept[35:18]};
        lane_b_re       <= {{6{y_kept[17]}}, y_kept[17:0]};
        lane_b_im       <= {{6{y_kept[35]}}, y_kept[35:18]};
        lane_write      <= item_valid & item_b;
        lane_address    <= item_address;
        lane_final      <= item_final;
        lane_end        <= item_end;
    end

    // The old word is read two cycles before its item A reaches the lane,
    // which is the read latency of the wrapper. The first pair adds zero.
    wire [127:0] read_data;

    assign lane_addend_re = pair_first_q ? 56'd0 : {{8{read_data[47]}}, read_data[47:0]};
    assign lane_addend_im = pair_first_q ? 56'd0 : {{8{read_data[95]}}, read_data[95:48]};

    // RESULT ALIGNMENT
    reg [2:0] result_write;
    reg [7:0] result_address_1;
    reg [7:0] result_address_2;
    reg [7:0] result_address_3;
    reg [2:0] result_final;
    reg [2:0] result_end;

    always @(posedge clk) begin
        if (reset | clear)
            result_write <= 3'd0;
        else
            result_write <= {result_write[1:0], lane_valid & lane_write};
    end

    always @(posedge clk) begin
        result_address_1  <= lane_address;
        result_address_2  <= result_address_1;
        result_address_3  <= result_address_2;
        result_final      <= {result_final[1:0], lane_final};
        result_end        <= {result_end[1:0], lane_end};
    end

    // WRITE-BACK
    reg         write_valid;
    reg [7:0]   write_address;
    reg [95:0]  write_data;
    reg         write_final;
    reg         write_end;

    always @(posedge clk) begin
        if (reset | clear)
            write_valid <= 1'b0;
        else
            write_valid <= result_write[2];
    end

    always @(posedge clk) begin
        write_address <= result_address_3;
        write_data    <= {lane_result_im, lane_result_re};
        write_final   <= result_final[2];
        write_end     <= result_end[2];
    end

    // GRAM SRAM
    // The solver owns the port while it runs.
    wire         sram_enable  = solver_owns ? solver_read : (write_valid | issue_a);
    wire         sram_write   = ~solver_owns & write_valid;
    wire [7:0]   sram_address = solver_owns ? solver_read_address : (write_valid ? write_address : address);

    sic_sram_256x128 u_gram_ram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data ({32'd0, write_data}),
        .read_data  (read_data)
    );

    assign solver_read_data = read_data;

    // BLOCK EXPONENT
    reg  [47:0] magnitude;
    wire [47:0] write_re = write_data[47:0];
    wire [47:0] write_im = write_data[95:48];

    always @(posedge clk) begin
        if (reset | clear)
            magnitude <= 48'd0;
        else if (write_valid && write_final)
            magnitude <= magnitude | (write_re ^ {48{write_re[47]}}) | (write_im ^ {48{write_im[47]}});
    end

    reg [5:0] bit_length;
    integer   position;

    always @(*) begin
        bit_length = 6'd0;
        for (position = 0; position < 48; position = position + 1)
            if (magnitude[position])
                bit_length = position[5:0] + 6'd1;
    end

    wire finish = (write_valid & write_end) | (advance & pair_last & no_words);
    reg  finish_q;

    always @(posedge clk) begin
        if (reset | clear) begin
            finish_q <= 1'b0;
            done     <= 1'b0;
        end else begin
            finish_q <= finish;
            done     <= finish_q;
        end
    end

    always @(posedge clk)
        if (finish_q)
            block_shift <= bit_length > 6'd23 ? bit_length - 6'd23 : 6'd0;

endmodule
