// Rounds one part of a lane result by a variable shift, adds it to a base and saturates.
module sic_solver_round (
    input  wire        clk,
    input  wire        load,         // value is present
    input  wire        store,        // base is present
    input  wire [55:0] value,
    input  wire        sum_mode,     // value is a full row sum, not a scalar product
    input  wire [5:0]  shift,        // 0 to 56
    input  wire [23:0] base,
    input  wire        subtract,
    output reg  [23:0] result
);

    // SHIFT
    // A product is scaled by 2**10 so that left shifts of up to 9 and the
    // rounding bit become right shifts: term = floor(2 * v / 2**s). A row
    // sum enters without its low 10 bits, which its shift of 25 drops anyway.
    wire [46:0] significant = sum_mode ? {value[55], value[55:10]} : value[46:0];
    wire [56:0] scaled = {significant, 10'b0};
    wire [56:0] shifted = $signed(scaled) >>> shift;

    reg  [26:0] term;
    reg         overflow;
    reg         negative;

    always @(posedge clk) begin
        if (load) begin
            term <= shifted[26:0];
            overflow <= shifted[56:26] != {31{shifted[56]}};
            negative <= scaled[56];
        end
    end

    // ROUND, ADD AND SATURATE
    // base + floor((term + 1) / 2) and base - floor((term + 1) / 2) both
    // come from one sum 2 * base + term + 1 with term inverted to subtract.
    wire [28:0] addend = subtract ? ~{{2{term[26]}}, term} : {{2{term[26]}}, term};
    wire [28:0] total = {{4{base[23]}}, base, 1'b0} + addend + 29'd1;
    wire [27:0] rounded = total[28:1];
    wire        above = ~rounded[27] & (rounded[26:23] != 4'b0000);
    wire        below = rounded[27] & (rounded[26:23] != 4'b1111);
    wire        toward_low = negative ^ subtract;

    always @(posedge clk) begin
        if (store) begin
            if (overflow)
                result <= toward_low ? 24'h800000 : 24'h7fffff;
            else if (above)
                result <= 24'h7fffff;
            else if (below)
                result <= 24'h800000;
            else
                result <= rounded[23:0];
        end
    end

endmodule
