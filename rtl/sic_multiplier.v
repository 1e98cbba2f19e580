// First stage of a two-stage signed multiplier: two registered partial products.
module sic_multiplier #(
    parameter A_WIDTH   = 18,
    parameter B_WIDTH   = 18,
    parameter LOW_WIDTH = 9
) (
    input  wire                              clk,
    input  wire signed [A_WIDTH-1:0]         a,
    input  wire signed [B_WIDTH-1:0]         b,
    output wire [A_WIDTH+B_WIDTH-1:0]        low_part,
    output wire [A_WIDTH+B_WIDTH-1:0]        high_part
);

    // The product is low_part + high_part. The caller adds them in its own
    // second stage together with rounding or further products, so that each
    // stage has a single carry-propagate adder.

    // OPERAND SPLIT
    wire signed [LOW_WIDTH:0]           b_low  = {1'b0, b[LOW_WIDTH-1:0]};
    wire signed [B_WIDTH-LOW_WIDTH-1:0] b_high = b[B_WIDTH-1:LOW_WIDTH];

    // PARTIAL PRODUCTS
    reg signed [A_WIDTH+LOW_WIDTH:0]           low_product;
    reg signed [A_WIDTH+B_WIDTH-LOW_WIDTH-1:0] high_product;

    always @(posedge clk) begin
        low_product  <= a * b_low;
        high_product <= a * b_high;
    end

    // ALIGNMENT
    assign low_part  = {{(B_WIDTH-LOW_WIDTH-1){low_product[A_WIDTH+LOW_WIDTH]}}, low_product};
    assign high_part = {high_product, {LOW_WIDTH{1'b0}}};

endmodule
