// Complex multiply-accumulate of one term a cycle, with held operands.
module sic_mac (
    input  wire        clk,
    input  wire        load,
    input  wire        accumulate,
    input  wire        restart,
    input  wire [35:0] term,
    input  wire [35:0] coefficient,
    output reg  [39:0] sum_in_phase,
    output reg  [39:0] sum_quadrature
);

    // The complex product takes three real products:
    //   real = cI*(tI + tQ) - tQ*(cI + cQ)
    //   imag = cI*(tI + tQ) + tI*(cQ - cI)
    // Every product and sum is exact, so the result equals the four-product
    // form bit for bit.

    // PRE-ADDERS
    wire [17:0] term_in_phase          = term[17:0];
    wire [17:0] term_quadrature        = term[35:18];
    wire [17:0] coefficient_in_phase   = coefficient[17:0];
    wire [17:0] coefficient_quadrature = coefficient[35:18];

    wire [18:0] term_sum = {term_in_phase[17], term_in_phase}
                         + {term_quadrature[17], term_quadrature};

    wire [18:0] coefficient_sum = {coefficient_in_phase[17], coefficient_in_phase}
                                + {coefficient_quadrature[17], coefficient_quadrature};

    wire [18:0] coefficient_difference = {coefficient_quadrature[17], coefficient_quadrature}
                                       - {coefficient_in_phase[17], coefficient_in_phase};

    // OPERAND REGISTERS
    // A disabled term leaves every operand as it is, so the multipliers
    // behind them do not toggle.
    reg [17:0] operand_coefficient;
    reg [18:0] operand_term_sum;
    reg [17:0] operand_in_phase;
    reg [18:0] operand_difference;
    reg [17:0] operand_quadrature;
    reg [18:0] operand_coefficient_sum;

    always @(posedge clk) begin
        if (load) begin
            operand_coefficient     <= coefficient_in_phase;
            operand_term_sum        <= term_sum;
            operand_in_phase        <= term_in_phase;
            operand_difference      <= coefficient_difference;
            operand_quadrature      <= term_quadrature;
            operand_coefficient_sum <= coefficient_sum;
        end
    end

    // PRODUCTS
    wire [36:0] common_sum;
    wire [36:0] common_carry;
    wire [36:0] in_phase_sum;
    wire [36:0] in_phase_carry;
    wire [36:0] quadrature_sum;
    wire [36:0] quadrature_carry;

    sic_multiplier #(
        .A_WIDTH    (18),
        .B_WIDTH    (19)
    ) u_common (
        .clk        (clk),
        .a          (operand_coefficient),
        .b          (operand_term_sum),
        .sum_word   (common_sum),
        .carry_word (common_carry)
    );

    sic_multiplier #(
        .A_WIDTH    (18),
        .B_WIDTH    (19)
    ) u_in_phase (
        .clk        (clk),
        .a          (operand_in_phase),
        .b          (operand_difference),
        .sum_word   (in_phase_sum),
        .carry_word (in_phase_carry)
    );

    sic_multiplier #(
        .A_WIDTH    (18),
        .B_WIDTH    (19)
    ) u_quadrature (
        .clk        (clk),
        .a          (operand_quadrature),
        .b          (operand_coefficient_sum),
        .sum_word   (quadrature_sum),
        .carry_word (quadrature_carry)
    );

    // COMPLEX PRODUCT
    // Both results fit 37 bits, so the modular sums are exact.
    reg [36:0] product_in_phase;
    reg [36:0] product_quadrature;

    always @(posedge clk) begin
        product_in_phase   <= common_sum + common_carry - quadrature_sum - quadrature_carry;
        product_quadrature <= common_sum + common_carry + in_phase_sum + in_phase_carry;
    end

    // ACCUMULATE
    // The sums wrap modulo 2**40 like the specification's.
    wire [39:0] base_in_phase   = restart ? 40'd0 : sum_in_phase;
    wire [39:0] base_quadrature = restart ? 40'd0 : sum_quadrature;

    always @(posedge clk) begin
        if (accumulate) begin
            sum_in_phase   <= base_in_phase + {{3{product_in_phase[36]}}, product_in_phase};
            sum_quadrature <= base_quadrature + {{3{product_quadrature[36]}}, product_quadrature};
        end
    end

endmodule
