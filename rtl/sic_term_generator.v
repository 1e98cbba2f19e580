// Serial term generator that rebuilds the terms of captured sample pairs.
module sic_term_generator #(
    parameter TERMS = 16
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        clear,
    input  wire [1:0]  lag,

    input  wire [8:0]  sample_count,
    output wire        read_request,
    output wire [7:0]  read_address,
    input  wire        read_grant,
    input  wire [31:0] transmit_read_data,
    input  wire [31:0] residual_read_data,

    output reg         pair_ready,
    output reg         pair_history,    // pair lies before the first summed sample
    output reg         pair_first,
    output reg         pair_last,
    output reg         pair_single,     // sample B lies beyond the capture
    input  wire        advance,

    input  wire [4:0]  x_term,
    input  wire        x_sample_b,
    output wire [35:0] x_value,
    input  wire [4:0]  y_term,
    input  wire        y_sample_b,
    input  wire        y_residual,
    output wire [35:0] y_value
);

    // TERM TABLE
    // A term is a base term of sample n - depth. Chains: 0 x, 1 x|x|^2,
    // 2 x|x|^4, 3 x|x-1|^2, 4 x-1|x|^2, 5 x|x-2|^2, 6 x|x-1|^4,
    // 7 x-1|x|^4, 8 x|x-2|^4.
    localparam CHAINS = 9;

    function [3:0] term_chain;
        input [4:0] term;
        case (term)
            5'd0:    term_chain = 4'd0;
            5'd1:    term_chain = 4'd0;
            5'd2:    term_chain = 4'd1;
            5'd3:    term_chain = 4'd0;
            5'd4:    term_chain = 4'd1;
            5'd5:    term_chain = 4'd2;
            5'd6:    term_chain = 4'd3;
            5'd7:    term_chain = 4'd4;
            5'd8:    term_chain = 4'd0;
            5'd9:    term_chain = 4'd1;
            5'd10:   term_chain = 4'd2;
            5'd11:   term_chain = 4'd5;
            5'd12:   term_chain = 4'd6;
            5'd13:   term_chain = 4'd7;
            5'd14:   term_chain = 4'd3;
            5'd15:   term_chain = 4'd4;
            5'd16:   term_chain = 4'd1;
            5'd17:   term_chain = 4'd2;
            5'd18:   term_chain = 4'd3;
            default: term_chain = 4'd8;
        endcase
    endfunction

    function [1:0] term_depth;
        input [4:0] term;
        case (term)
            5'd1:    term_depth = 2'd1;
            5'd3:    term_depth = 2'd2;
            5'd4:    term_depth = 2'd1;
            5'd8:    term_depth = 2'd3;
            5'd9:    term_depth = 2'd2;
            5'd10:   term_depth = 2'd1;
            5'd14:   term_depth = 2'd1;
            5'd15:   term_depth = 2'd1;
            5'd16:   term_depth = 2'd3;
            5'd17:   term_depth = 2'd2;
            5'd18:   term_depth = 2'd2;
            default: term_depth = 2'd0;
        endcase
    endfunction

    // Slots a chain keeps: its deepest term of sample A, plus sample B.
    function integer chain_slots;
        input integer chain;
        integer term;
        integer slots;
        begin
            chain_slots = 0;
            for (term = 0; term < TERMS; term = term + 1) begin
                slots = {30'd0, term_depth(term[4:0])} + 2;
                if ({28'd0, term_chain(term[4:0])} == chain && slots > chain_slots)
                    chain_slots = slots;
            end
        end
    endfunction

    localparam BASE_1 = chain_slots(0);
    localparam BASE_2 = BASE_1 + chain_slots(1);
    localparam BASE_3 = BASE_2 + chain_slots(2);
    localparam BASE_4 = BASE_3 + chain_slots(3);
    localparam BASE_5 = BASE_4 + chain_slots(4);
    localparam BASE_6 = BASE_5 + chain_slots(5);
    localparam BASE_7 = BASE_6 + chain_slots(6);
    localparam BASE_8 = BASE_7 + chain_slots(7);
    localparam SLOTS  = BASE_8 + chain_slots(8);

    function integer chain_base;
        input integer chain;
        case (chain)
            0:       chain_base = 0;
            1:       chain_base = BASE_1;
            2:       chain_base = BASE_2;
            3:       chain_base = BASE_3;
            4:       chain_base = BASE_4;
            5:       chain_base = BASE_5;
            6:       chain_base = BASE_6;
            7:       chain_base = BASE_7;
            default: chain_base = BASE_8;
        endcase
    endfunction

    localparam [4:0] OFFSET_1 = BASE_1[4:0];
    localparam [4:0] OFFSET_2 = BASE_2[4:0];
    localparam [4:0] OFFSET_3 = BASE_3[4:0];
    localparam [4:0] OFFSET_4 = BASE_4[4:0];
    localparam [4:0] OFFSET_5 = BASE_5[4:0];
    localparam [4:0] OFFSET_6 = BASE_6[4:0];
    localparam [4:0] OFFSET_7 = BASE_7[4:0];
    localparam [4:0] OFFSET_8 = BASE_8[4:0];

    function [4:0] term_slot;
        input [4:0] term;
        input       sample_b;
        reg   [4:0] offset;
        begin
            case (term_chain(term))
                4'd0:    offset = 5'd0;
                4'd1:    offset = OFFSET_1;
                4'd2:    offset = OFFSET_2;
                4'd3:    offset = OFFSET_3;
                4'd4:    offset = OFFSET_4;
                4'd5:    offset = OFFSET_5;
                4'd6:    offset = OFFSET_6;
                4'd7:    offset = OFFSET_7;
                default: offset = OFFSET_8;
            endcase
            term_slot = offset + {3'd0, term_depth(term)} + {4'd0, ~sample_b};
        end
    endfunction

    // SEQUENCER
    localparam FETCH   = 3'd0;
    localparam WAIT    = 3'd1;
    localparam LOAD    = 3'd2;
    localparam COMPUTE = 3'd3;
    localparam HOLD    = 3'd4;
    localparam DONE    = 3'd5;

    localparam LAST_OPERATION = 5'd18;

    reg  [2:0]        state;
    reg  signed [9:0] sample;           // sample being formed, -1 to 256
    reg               half_b;
    reg  [4:0]        operation;

    wire sample_inside = (sample >= 10'sd0) & (sample <= 10'sd255);
    wire sample_stored = {1'b0, sample_count} > sample;
    wire operation_end = operation == LAST_OPERATION;

    assign read_request = (state == FETCH) & sample_inside & sample_stored;
    assign read_address = sample[7:0];

    wire signed [9:0] first_sample = -$signed({9'd0, lag[0]});

    always @(posedge clk) begin
        if (reset | clear) begin
            state     <= FETCH;
            sample    <= first_sample;
            half_b    <= 1'b0;
            operation <= 5'd0;
        end else begin
            case (state)
                FETCH:
                    if (!sample_inside) begin
                        state     <= COMPUTE;
                        operation <= 5'd0;
                    end else if (read_grant) begin
                        state <= WAIT;
                    end
                WAIT:
                    state <= LOAD;
                LOAD: begin
                    state     <= COMPUTE;
                    operation <= 5'd0;
                end
                COMPUTE:
                    if (operation_end) begin
                        half_b <= ~half_b;
                        if (half_b) begin
                            state <= HOLD;
                        end else begin
                            state  <= FETCH;
                            sample <= sample + 10'sd1;
                        end
                    end else begin
                        operation <= operation + 5'd1;
                    end
                HOLD:
                    if (advance) begin
                        state  <= pair_last ? DONE : FETCH;
                        sample <= sample + 10'sd1;
                    end
                default:
                    state <= DONE;
            endcase
        end
    end

    // PAIR FLAGS
    wire signed [9:0] summed_first = $signed({8'd0, lag});

    always @(posedge clk) begin
        if (state == FETCH && !half_b) begin
            pair_history <= sample < summed_first;
            pair_first   <= sample == summed_first;
            pair_last    <= sample >= 10'sd254;
            pair_single  <= sample == 10'sd255;
        end
    end

    // SAMPLE AND ENVELOPE HISTORY
    reg signed [17:0] now_i;
    reg signed [17:0] now_q;
    reg signed [17:0] previous_i;
    reg signed [17:0] previous_q;
    reg        [16:0] envelope2_now;
    reg        [16:0] envelope2_previous;
    reg        [16:0] envelope2_older;
    reg        [16:0] envelope4_now;
    reg        [16:0] envelope4_previous;
    reg        [16:0] envelope4_older;

    wire sample_done = (state == COMPUTE) & operation_end;
    wire load_zero   = (state == FETCH) & ~sample_inside;

    wire [17:0] now_i_load = {{2{transmit_read_data[15]}}, transmit_read_data[15:0]};
    wire [17:0] now_q_load = {{2{transmit_read_data[31]}}, transmit_read_data[31:16]};

    always @(posedge clk) begin
        if (reset | clear) begin
            now_i              <= 18'sd0;
            now_q              <= 18'sd0;
            previous_i         <= 18'sd0;
            previous_q         <= 18'sd0;
            envelope2_previous <= 17'd0;
            envelope2_older    <= 17'd0;
            envelope4_previous <= 17'd0;
            envelope4_older    <= 17'd0;
        end else begin
            if (state == LOAD) begin
                now_i <= now_i_load;
                now_q <= now_q_load;
            end else if (load_zero) begin
                now_i <= 18'sd0;
                now_q <= 18'sd0;
            end
            if (sample_done) begin
                previous_i         <= now_i;
                previous_q         <= now_q;
                envelope2_previous <= envelope2_now;
                envelope2_older    <= envelope2_previous;
                envelope4_previous <= envelope4_now;
                envelope4_older    <= envelope4_previous;
            end
        end
    end

    // OPERATION TABLE
    // Products that need the new envelopes come last, after their
    // results have left the multiplier pipeline.
    reg signed [17:0] operand_x;
    reg signed [17:0] operand_y;

    always @(*) begin
        case (operation)
            5'd0:    operand_x = now_i;
            5'd1:    operand_x = now_q;
            5'd10:   operand_x = {1'b0, envelope2_now};
            5'd13:   operand_x = previous_i;
            5'd14:   operand_x = previous_q;
            5'd17:   operand_x = previous_i;
            5'd18:   operand_x = previous_q;
            default: operand_x = (operation[0] ^ (operation > 5'd10)) ? now_q : now_i;
        endcase
    end

    always @(*) begin
        case (operation)
            5'd0:    operand_y = now_i;
            5'd1:    operand_y = now_q;
            5'd2:    operand_y = {1'b0, envelope2_previous};
            5'd3:    operand_y = {1'b0, envelope2_previous};
            5'd4:    operand_y = {1'b0, envelope2_older};
            5'd5:    operand_y = {1'b0, envelope2_older};
            5'd6:    operand_y = {1'b0, envelope4_previous};
            5'd7:    operand_y = {1'b0, envelope4_previous};
            5'd8:    operand_y = {1'b0, envelope4_older};
            5'd9:    operand_y = {1'b0, envelope4_older};
            5'd10:   operand_y = {1'b0, envelope2_now};
            5'd11:   operand_y = {1'b0, envelope2_now};
            5'd12:   operand_y = {1'b0, envelope2_now};
            5'd13:   operand_y = {1'b0, envelope2_now};
            5'd14:   operand_y = {1'b0, envelope2_now};
            default: operand_y = {1'b0, envelope4_now};
        endcase
    end

    // MULTIPLIER PIPELINE
    reg signed [17:0] multiplicand;
    reg signed [17:0] multiplier;
    reg        [4:0]  operation_1;
    reg               half_b_1;
    reg               valid_1;
    wire       [35:0] product_sum;
    wire       [35:0] product_carry;
    reg        [4:0]  operation_2;
    reg               half_b_2;
    reg               valid_2;
    reg signed [32:0] product;
    reg        [4:0]  operation_3;
    reg               half_b_3;
    reg               valid_3;

    sic_multiplier u_multiplier (
        .clk        (clk),
        .a          (multiplicand),
        .b          (multiplier),
        .sum_word   (product_sum),
        .carry_word (product_carry)
    );

    always @(posedge clk) begin
        multiplicand <= operand_x;
        multiplier   <= operand_y;
        operation_1  <= operation;
        half_b_1     <= half_b;
        operation_2  <= operation_1;
        half_b_2     <= half_b_1;
        product      <= product_sum[32:0] + product_carry[32:0];
        operation_3  <= operation_2;
        half_b_3     <= half_b_2;
    end

    always @(posedge clk) begin
        if (reset | clear) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
        end else begin
            valid_1 <= state == COMPUTE;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
        end
    end

    // ROUNDING AND RESULTS
    // rhu(v, 15) is v >> 15 plus bit 14 of v.
    reg  [31:0] square_i;
    wire [31:0] square_sum    = square_i + product[31:0] + 32'd16384;
    wire [16:0] envelope2     = square_sum[31:15];
    wire [17:0] rounded       = product[32:15] + {17'd0, product[14]};
    wire [16:0] envelope4     = rounded[17] ? 17'h1ffff : rounded[16:0];

    // Destination chain and part of each product
    reg [3:0] result_chain;
    reg       result_q;

    always @(*) begin
        case (operation_3)
            5'd2, 5'd3:   result_chain = 4'd3;
            5'd4, 5'd5:   result_chain = 4'd5;
            5'd6, 5'd7:   result_chain = 4'd6;
            5'd8, 5'd9:   result_chain = 4'd8;
            5'd11, 5'd12: result_chain = 4'd1;
            5'd13, 5'd14: result_chain = 4'd4;
            5'd15, 5'd16: result_chain = 4'd2;
            default:      result_chain = 4'd7;
        endcase
        result_q = operation_3[0] ^ (operation_3 > 5'd10);
    end

    wire result_term = valid_3 & (operation_3 >= 5'd2) & (operation_3 != 5'd10);

    always @(posedge clk) begin
        if (valid_3 && operation_3 == 5'd0)
            square_i <= product[31:0];
        if (valid_3 && operation_3 == 5'd1)
            envelope2_now <= envelope2;
        if (valid_3 && operation_3 == 5'd10)
            envelope4_now <= envelope4;
    end

    // STAGING AND TERM HISTORY
    // Each chain stages the base terms of the next pair while its slots
    // hold the current one. Slot 0 holds sample B, slot 1 sample A and
    // deeper slots the samples before, so an advance shifts by two.
    // Chain 0 is the sample itself and is staged when it is read.
    wire                load_sample = state == LOAD;
    wire [SLOTS*36-1:0] history;

    // The history loads once a pair, so it has its own gate.
    wire history_clk;

    sic_clock_gate u_history_clock_gate (
        .clk         (clk),
        .enable      (advance | reset),
        .test_enable (scan_en),
        .gated_clk   (history_clk)
    );

    genvar chain;
    genvar depth;
    generate
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin : g_chain
            if (chain_slots(chain) > 0) begin : g_kept
                reg  [35:0] stage_a;
                reg  [35:0] stage_b;
                wire        result_here = result_term & (result_chain == chain);

                always @(posedge clk) begin
                    if (chain == 0 && (load_sample || load_zero) && !half_b)
                        stage_a <= load_zero ? 36'd0 : {now_q_load, now_i_load};
                    if (chain == 0 && (load_sample || load_zero) && half_b)
                        stage_b <= load_zero ? 36'd0 : {now_q_load, now_i_load};
                    if (result_here && !half_b_3 && !result_q)
                        stage_a[17:0] <= rounded;
                    if (result_here && !half_b_3 && result_q)
                        stage_a[35:18] <= rounded;
                    if (result_here && half_b_3 && !result_q)
                        stage_b[17:0] <= rounded;
                    if (result_here && half_b_3 && result_q)
                        stage_b[35:18] <= rounded;
                end

                for (depth = 0; depth < chain_slots(chain); depth = depth + 1) begin : g_slot
                    localparam SLOT = chain_base(chain) + depth;

                    reg  [35:0] value;
                    wire [35:0] next_value;

                    if (depth == 0) begin : g_sample_b
                        assign next_value = stage_b;
                    end else if (depth == 1) begin : g_sample_a
                        assign next_value = stage_a;
                    end else begin : g_older
                        assign next_value = history[(SLOT-2)*36 +: 36];
                    end

                    always @(posedge history_clk)
                        value <= next_value;

                    assign history[SLOT*36 +: 36] = value;
                end
            end
        end
    endgenerate

    reg [31:0] stage_residual_a;
    reg [31:0] stage_residual_b;
    reg [31:0] residual_a;
    reg [31:0] residual_b;

    always @(posedge clk) begin
        if (load_sample && !half_b)
            stage_residual_a <= residual_read_data;
        if (load_sample && half_b)
            stage_residual_b <= residual_read_data;
        if (load_zero && !half_b)
            stage_residual_a <= 32'd0;
        if (load_zero && half_b)
            stage_residual_b <= 32'd0;
    end

    always @(posedge clk) begin
        if (reset | clear)
            pair_ready <= 1'b0;
        else if (advance)
            pair_ready <= 1'b0;
        else if (valid_3 && half_b_3 && operation_3 == LAST_OPERATION)
            pair_ready <= 1'b1;
    end

    always @(posedge history_clk) begin
        residual_a <= stage_residual_a;
        residual_b <= stage_residual_b;
    end

    // TERM SELECTION
    wire [31:0] residual = y_sample_b ? residual_b : residual_a;

    wire [32*36-1:0] history_padded = {{(32-SLOTS)*36{1'b0}}, history};

    assign x_value = history_padded[term_slot(x_term, x_sample_b)*36 +: 36];
    assign y_value = y_residual ? {{2{residual[31]}}, residual[31:16], {2{residual[15]}}, residual[15:0]}
                                : history_padded[term_slot(y_term, y_sample_b)*36 +: 36];

endmodule
