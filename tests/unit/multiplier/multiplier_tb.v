// Compares both multiplier shapes with the product of their operands.
module multiplier_tb;

    reg clk = 1'b0;

    reg  signed [17:0] a;
    reg  signed [17:0] b_short;
    reg  signed [18:0] b_long;
    wire        [35:0] sum_short;
    wire        [35:0] carry_short;
    wire        [36:0] sum_long;
    wire        [36:0] carry_long;

    sic_multiplier #(
        .A_WIDTH (18),
        .B_WIDTH (18)
    ) u_short (
        .clk        (clk),
        .a          (a),
        .b          (b_short),
        .sum_word   (sum_short),
        .carry_word (carry_short)
    );

    sic_multiplier #(
        .A_WIDTH (18),
        .B_WIDTH (19)
    ) u_long (
        .clk        (clk),
        .a          (a),
        .b          (b_long),
        .sum_word   (sum_long),
        .carry_word (carry_long)
    );

    // OPERANDS
    // The first 64 items walk the extremes of each operand, the rest are random.
    function signed [18:0] corner;
        input [1:0] pick;
        input integer width;
        case (pick)
            2'd0:    corner = -(19'sd1 <<< (width - 1));
            2'd1:    corner = (19'sd1 <<< (width - 1)) - 19'sd1;
            2'd2:    corner = -19'sd1;
            default: corner = 19'sd0;
        endcase
    endfunction

    integer item;
    integer errors = 0;
    reg signed [35:0] expected_short;
    reg signed [36:0] expected_long;

    initial begin
        for (item = 0; item < 200000; item = item + 1) begin
            if (item < 64) begin
                a       = corner(item[1:0], 18);
                b_short = corner(item[3:2], 18);
                b_long  = corner(item[5:4], 19);
            end else begin
                a       = $random;
                b_short = $random;
                b_long  = $random;
            end

            #1 clk = 1'b1;
            #1 clk = 1'b0;

            expected_short = a * b_short;
            expected_long  = a * b_long;
            if (sum_short + carry_short !== expected_short) begin
                errors = errors + 1;
                if (errors <= 5)
                    $display("MISS 18x18: %0d * %0d gave %0d", a, b_short, $signed(sum_short + carry_short));
            end
            if (sum_long + carry_long !== expected_long) begin
                errors = errors + 1;
                if (errors <= 5)
                    $display("MISS 18x19: %0d * %0d gave %0d", a, b_long, $signed(sum_long + carry_long));
            end
        end

        if (errors == 0)
            $display("MULTIPLIER PASS");
        else
            $display("MULTIPLIER FAIL: %0d misses", errors);
        $finish;
    end

endmodule
