// First stage of a two-stage signed multiplier: the product in registered carry-save form.
module sic_multiplier #(
    parameter A_WIDTH = 18,
    parameter B_WIDTH = 18
) (
    input  wire                        clk,
    input  wire signed [A_WIDTH-1:0]   a,
    input  wire signed [B_WIDTH-1:0]   b,
    output reg  [A_WIDTH+B_WIDTH-1:0]  sum_word,
    output reg  [A_WIDTH+B_WIDTH-1:0]  carry_word
);

    // The product is sum_word + carry_word modulo 2**(A_WIDTH + B_WIDTH).
    // The caller adds the two words in its own second stage together with
    // rounding or further products, so the pipeline has one carry-propagate
    // adder for each result.

    localparam WIDTH  = A_WIDTH + B_WIDTH;
    localparam DIGITS = (B_WIDTH + 1) / 2;
    localparam WORDS  = DIGITS + 1;

    // Each row drops its sign extension: its sign bit is inverted and the
    // removed 2**(A_WIDTH + 2i) terms sum to one constant, taken modulo
    // 2**WIDTH.
    function [WIDTH-1:0] sign_constant;
        input integer unused;
        integer digit;
        begin
            sign_constant = {WIDTH{1'b0}};
            for (digit = 0; digit < DIGITS; digit = digit + 1)
                sign_constant = sign_constant - ({{(WIDTH-1){1'b0}}, 1'b1} << (A_WIDTH + 2 * digit));
        end
    endfunction

    localparam [WIDTH-1:0] SIGN_CONSTANT = sign_constant(0);
    localparam [WIDTH-1:0] LAST_MINUS    = {{(WIDTH-1){1'b0}}, 1'b1} << (2 * DIGITS - 2);

    // BOOTH ROWS
    // The +1 of a negated row goes into a free bit of the next row. The
    // last row's +1 is folded into the constant word.
    wire signed [2*DIGITS-1:0] extended = b;
    wire [2*DIGITS:0]      coded  = {extended, 1'b0};
    wire [A_WIDTH:0]       single = {a[A_WIDTH-1], a};
    wire [A_WIDTH:0]       double = {a, 1'b0};
    wire [DIGITS-1:0]      minus;
    wire [WORDS*WIDTH-1:0] words;

    genvar digit;

    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : booth
            wire [2:0]       window = coded[2 * digit +: 3];
            wire             one    = window[1] ^ window[0];
            wire             two    = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
            wire [A_WIDTH:0] chosen = ({(A_WIDTH+1){one}} & single) | ({(A_WIDTH+1){two}} & double);
            wire [A_WIDTH:0] row    = chosen ^ {(A_WIDTH+1){window[2]}};
            wire [WIDTH-1:0] placed = {{(WIDTH-A_WIDTH-1){1'b0}}, ~row[A_WIDTH], row[A_WIDTH-1:0]} << (2 * digit);

            assign minus[digit] = window[2];

            if (digit == 0) begin : g_first
                assign words[0 +: WIDTH] = placed;
            end else begin : g_next
                assign words[digit * WIDTH +: WIDTH] = placed | ({{(WIDTH-1){1'b0}}, minus[digit-1]} << (2 * digit - 2));
            end
        end
    endgenerate

    assign words[DIGITS * WIDTH +: WIDTH] = minus[DIGITS-1] ? SIGN_CONSTANT + LAST_MINUS : SIGN_CONSTANT;

    // COMPRESSION TREE
    // Words are taken three at a time from the front of a queue and their
    // sum and carry go to its back, which gives a tree of 3:2 compressors.
    reg [(3*WORDS-4)*WIDTH-1:0] queue;
    reg [WIDTH-1:0]             first;
    reg [WIDTH-1:0]             second;
    reg [WIDTH-1:0]             third;
    integer                     step;

    always @(*) begin
        queue = {(3*WORDS-4)*WIDTH{1'b0}};
        queue[0 +: WORDS*WIDTH] = words;
        for (step = 0; step < WORDS - 2; step = step + 1) begin
            first  = queue[(3 * step) * WIDTH +: WIDTH];
            second = queue[(3 * step + 1) * WIDTH +: WIDTH];
            third  = queue[(3 * step + 2) * WIDTH +: WIDTH];
            queue[(WORDS + 2 * step) * WIDTH +: WIDTH]     = first ^ second ^ third;
            queue[(WORDS + 2 * step + 1) * WIDTH +: WIDTH] = {(first[WIDTH-2:0] & second[WIDTH-2:0])
                                                             | (first[WIDTH-2:0] & third[WIDTH-2:0])
                                                             | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
        end
    end

    always @(posedge clk) begin
        sum_word   <= queue[(3 * WORDS - 6) * WIDTH +: WIDTH];
        carry_word <= queue[(3 * WORDS - 5) * WIDTH +: WIDTH];
    end

endmodule
