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

    // OPERAND SELECTION
    // Mode 2 squares every part, so the four multipliers form |a|^2 and
    // |b|^2 in one item. Mode 3 is read as mode 2.
    wire square    = mode[1];
    wire conjugate = ~mode[1] & mode[0];

    wire signed [23:0] multiplicand_1 = a_re;
    wire signed [23:0] multiplier_1   = square ? a_re : b_re;
    wire signed [23:0] multiplicand_2 = a_im;
    wire signed [23:0] multiplier_2   = square ? a_im : b_im;
    wire signed [23:0] multiplicand_3 = square ? b_re : a_re;
    wire signed [23:0] multiplier_3   = square ? b_re : b_im;
    wire signed [23:0] multiplicand_4 = square ? b_im : a_im;
    wire signed [23:0] multiplier_4   = square ? b_im : b_re;

    // Real part subtracts a_im*b_im for a*b, imaginary part subtracts
    // a_im*b_re for conj(a)*b.
    wire subtract_re = ~mode[1] & ~mode[0];
    wire subtract_im = conjugate;

    // STAGE 1: PARTIAL PRODUCTS
    // Each multiplier is split into a low unsigned and a high signed
    // 12-bit half, so a stage holds a 24x13 product instead of a 24x24 one.
    reg signed [36:0] partial_1_low;
    reg signed [35:0] partial_1_high;
    reg signed [36:0] partial_2_low;
    reg signed [35:0] partial_2_high;
    reg signed [36:0] partial_3_low;
    reg signed [35:0] partial_3_high;
    reg signed [36:0] partial_4_low;
    reg signed [35:0] partial_4_high;
    reg               valid_1;
    reg               accumulate_1;
    reg               subtract_re_1;
    reg               subtract_im_1;
    reg signed [55:0] addend_re_1;
    reg signed [55:0] addend_im_1;

    always @(posedge clk) begin
        partial_1_low  <= multiplicand_1 * $signed({1'b0, multiplier_1[11:0]});
        partial_1_high <= multiplicand_1 * $signed(multiplier_1[23:12]);
        partial_2_low  <= multiplicand_2 * $signed({1'b0, multiplier_2[11:0]});
        partial_2_high <= multiplicand_2 * $signed(multiplier_2[23:12]);
        partial_3_low  <= multiplicand_3 * $signed({1'b0, multiplier_3[11:0]});
        partial_3_high <= multiplicand_3 * $signed(multiplier_3[23:12]);
        partial_4_low  <= multiplicand_4 * $signed({1'b0, multiplier_4[11:0]});
        partial_4_high <= multiplicand_4 * $signed(multiplier_4[23:12]);
        valid_1        <= valid;
        accumulate_1   <= accumulate;
        subtract_re_1  <= subtract_re;
        subtract_im_1  <= subtract_im;
        addend_re_1    <= addend_re;
        addend_im_1    <= addend_im;
    end

    // STAGE 2: PRODUCTS AND COMPLEX SUMS
    // A subtracted product enters as its inverted halves plus two, so each
    // part is one sum of four halves that maps to a single adder tree.
    wire [48:0] half_1_high = {{13{partial_1_high[35]}}, partial_1_high} << 12;
    wire [48:0] half_1_low  = {{12{partial_1_low[36]}}, partial_1_low};
    wire [48:0] half_2_high = ({{13{partial_2_high[35]}}, partial_2_high} << 12) ^ {49{subtract_re_1}};
    wire [48:0] half_2_low  = {{12{partial_2_low[36]}}, partial_2_low} ^ {49{subtract_re_1}};
    wire [48:0] half_3_high = {{13{partial_3_high[35]}}, partial_3_high} << 12;
    wire [48:0] half_3_low  = {{12{partial_3_low[36]}}, partial_3_low};
    wire [48:0] half_4_high = ({{13{partial_4_high[35]}}, partial_4_high} << 12) ^ {49{subtract_im_1}};
    wire [48:0] half_4_low  = {{12{partial_4_low[36]}}, partial_4_low} ^ {49{subtract_im_1}};

    reg signed [48:0] sum_re_2;
    reg signed [48:0] sum_im_2;
    reg               valid_2;
    reg               accumulate_2;
    reg signed [55:0] addend_re_2;
    reg signed [55:0] addend_im_2;

    always @(posedge clk) begin
        sum_re_2     <= half_1_high + half_1_low + half_2_high + half_2_low + {47'd0, subtract_re_1, 1'b0};
        sum_im_2     <= half_3_high + half_3_low + half_4_high + half_4_low + {47'd0, subtract_im_1, 1'b0};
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
