// Complex multiply-accumulate lane shared by the Gram unit and the solver.
module sic_lane (
    input  wire               clk,
    input  wire               valid,
    input  wire [1:0]         mode,
    input  wire               accumulate,
    input  wire signed [23:0] a_re,
    input  wire signed [23:0] a_im,
    input  wire signed [23:0] b_re,
    input  wire signed [23:0] b_im,
    input  wire signed [55:0] addend_re,
    input  wire signed [55:0] addend_im,
    output reg                result_valid,
    output reg  signed [55:0] result_re,
    output reg  signed [55:0] result_im
);

    // Carry-save 3:2 compression of three words, carry word in the upper half.
    function [97:0] compress;
        input [48:0] first;
        input [48:0] second;
        input [48:0] third;
        begin
            compress[48:0]  = first ^ second ^ third;
            compress[97:49] = {(first[47:0] & second[47:0]) | (first[47:0] & third[47:0]) | (second[47:0] & third[47:0]), 1'b0};
        end
    endfunction

    // OPERAND SELECTION
    // Each multiplier keeps its multiplicand in every mode, so the mode
    // selects only the Booth-coded operand. Mode 2 squares every part and
    // forms |a|^2 and |b|^2 in one item. Mode 3 is read as mode 2.
    wire square    = mode[1];
    wire conjugate = ~mode[1] & mode[0];

    wire [95:0] multiplicands = {b_re, b_im, a_im, a_re};

    wire [95:0] multipliers = {square ? b_re : a_im,
                               square ? b_im : a_re,
                               square ? a_im : b_im,
                               square ? a_re : b_re};

    // Real part subtracts a_im*b_im for a*b, imaginary part subtracts
    // a_im*b_re for conj(a)*b. A product is negated in its Booth digits.
    wire subtract_re = ~mode[1] & ~mode[0];
    wire subtract_im = conjugate;

    wire [3:0] negate = {subtract_im, 1'b0, subtract_re, 1'b0};

    // STAGE 1: BOOTH PARTIAL PRODUCTS IN CARRY-SAVE FORM
    // Each of the twelve radix-4 rows drops its sign extension: its sign
    // bit is inverted and the sum of the removed 2^(24+2i) terms is one
    // constant. Words are taken modulo 2^49, which holds every complex sum.
    localparam [48:0] SIGN_CONSTANT = 49'h1AAAAAB000000;

    wire [195:0] product_sum;
    wire [195:0] product_carry;

    genvar product;
    genvar digit;

    generate
        for (product = 0; product < 4; product = product + 1) begin : multiply
            wire [23:0] multiplicand = multiplicands[24 * product +: 24];
            wire [24:0] coded        = {multipliers[24 * product +: 24], 1'b0};
            wire [24:0] single       = {multiplicand[23], multiplicand};
            wire [24:0] double       = {multiplicand, 1'b0};

            wire [587:0] rows;
            wire [48:0]  corrections;

            for (digit = 0; digit < 12; digit = digit + 1) begin : booth
                wire [2:0]  window = coded[2 * digit +: 3];
                wire        one    = window[1] ^ window[0];
                wire        two    = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
                wire        minus  = window[2] ^ negate[product];
                wire [24:0] chosen = ({25{one}} & single) | ({25{two}} & double);
                wire [24:0] row    = chosen ^ {25{minus}};

                assign rows[49 * digit +: 49]   = {{24{1'b0}}, ~row[24], row[23:0]} << (2 * digit);
                assign corrections[2 * digit]     = minus;
                assign corrections[2 * digit + 1] = 1'b0;
            end

            assign corrections[48:24] = SIGN_CONSTANT[48:24];

            // COMPRESSION TREE
            wire [97:0] level_1_a = compress(rows[0 +: 49], rows[49 +: 49], rows[98 +: 49]);
            wire [97:0] level_1_b = compress(rows[147 +: 49], rows[196 +: 49], rows[245 +: 49]);
            wire [97:0] level_1_c = compress(rows[294 +: 49], rows[343 +: 49], rows[392 +: 49]);
            wire [97:0] level_1_d = compress(rows[441 +: 49], rows[490 +: 49], rows[539 +: 49]);

            wire [97:0] level_2_a = compress(level_1_a[48:0], level_1_a[97:49], level_1_b[48:0]);
            wire [97:0] level_2_b = compress(level_1_b[97:49], level_1_c[48:0], level_1_c[97:49]);
            wire [97:0] level_2_c = compress(level_1_d[48:0], level_1_d[97:49], corrections);

            wire [97:0] level_3_a = compress(level_2_a[48:0], level_2_a[97:49], level_2_b[48:0]);
            wire [97:0] level_3_b = compress(level_2_b[97:49], level_2_c[48:0], level_2_c[97:49]);

            wire [97:0] level_4 = compress(level_3_a[48:0], level_3_a[97:49], level_3_b[48:0]);

            wire [97:0] level_5 = compress(level_4[48:0], level_4[97:49], level_3_b[97:49]);

            assign product_sum[49 * product +: 49]   = level_5[48:0];
            assign product_carry[49 * product +: 49] = level_5[97:49];
        end
    endgenerate

    reg [48:0]        sum_1_re;
    reg [48:0]        carry_1_re;
    reg [48:0]        sum_2_re;
    reg [48:0]        carry_2_re;
    reg [48:0]        sum_1_im;
    reg [48:0]        carry_1_im;
    reg [48:0]        sum_2_im;
    reg [48:0]        carry_2_im;
    reg               valid_1;
    reg               accumulate_1;
    reg signed [55:0] addend_re_1;
    reg signed [55:0] addend_im_1;

    always @(posedge clk) begin
        sum_1_re     <= product_sum[0 +: 49];
        carry_1_re   <= product_carry[0 +: 49];
        sum_2_re     <= product_sum[49 +: 49];
        carry_2_re   <= product_carry[49 +: 49];
        sum_1_im     <= product_sum[98 +: 49];
        carry_1_im   <= product_carry[98 +: 49];
        sum_2_im     <= product_sum[147 +: 49];
        carry_2_im   <= product_carry[147 +: 49];
        valid_1      <= valid;
        accumulate_1 <= accumulate;
        addend_re_1  <= addend_re;
        addend_im_1  <= addend_im;
    end

    // STAGE 2: COMPLEX SUMS
    reg signed [48:0] sum_re_2;
    reg signed [48:0] sum_im_2;
    reg               valid_2;
    reg               accumulate_2;
    reg signed [55:0] addend_re_2;
    reg signed [55:0] addend_im_2;

    always @(posedge clk) begin
        sum_re_2     <= sum_1_re + carry_1_re + sum_2_re + carry_2_re;
        sum_im_2     <= sum_1_im + carry_1_im + sum_2_im + carry_2_im;
        valid_2      <= valid_1;
        accumulate_2 <= accumulate_1;
        addend_re_2  <= addend_re_1;
        addend_im_2  <= addend_im_1;
    end

    // STAGE 3: ACCUMULATE
    wire signed [55:0] base_re = accumulate_2 ? result_re : addend_re_2;
    wire signed [55:0] base_im = accumulate_2 ? result_im : addend_im_2;

    always @(posedge clk) begin
        result_valid <= valid_2;
        if (valid_2) begin
            result_re <= base_re + {{7{sum_re_2[48]}}, sum_re_2};
            result_im <= base_im + {{7{sum_im_2[48]}}, sum_im_2};
        end
    end

endmodule
