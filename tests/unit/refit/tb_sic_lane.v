// Unit testbench of the complex MAC lane against an exact reference.
`timescale 1ns / 1ps
module tb_sic_lane;

    reg clk = 1'b0;

    always #0.5 clk = ~clk;

    reg               valid = 1'b0;
    reg        [1:0]  mode = 2'd0;
    reg               accumulate = 1'b0;
    reg signed [23:0] a_re = 24'sd0;
    reg signed [23:0] a_im = 24'sd0;
    reg signed [23:0] b_re = 24'sd0;
    reg signed [23:0] b_im = 24'sd0;
    reg signed [55:0] addend_re = 56'sd0;
    reg signed [55:0] addend_im = 56'sd0;

    wire               result_valid;
    wire signed [55:0] result_re;
    wire signed [55:0] result_im;

    sic_lane dut (
        .clk          (clk),
        .valid        (valid),
        .mode         (mode),
        .accumulate   (accumulate),
        .a_re         (a_re),
        .a_im         (a_im),
        .b_re         (b_re),
        .b_im         (b_im),
        .addend_re    (addend_re),
        .addend_im    (addend_im),
        .result_valid (result_valid),
        .result_re    (result_re),
        .result_im    (result_im)
    );

    // REFERENCE
    reg signed [55:0] running_re = 56'sd0;
    reg signed [55:0] running_im = 56'sd0;
    reg signed [55:0] expected_re [0:3];
    reg signed [55:0] expected_im [0:3];
    reg               expected_valid [0:3];
    reg signed [55:0] product_re;
    reg signed [55:0] product_im;

    function signed [23:0] corner;
        input [31:0] draw;
        case (draw[2:0])
            3'd0:    corner = -24'sd8388608;
            3'd1:    corner = 24'sd8388607;
            3'd2:    corner = 24'sd0;
            3'd3:    corner = -24'sd1;
            3'd4:    corner = {12{draw[8], ~draw[8]}};
            default: corner = draw[31:8];
        endcase
    endfunction

    integer item;
    integer checked = 0;
    integer errors = 0;
    integer slot;

    initial begin
        for (slot = 0; slot < 4; slot = slot + 1)
            expected_valid[slot] = 1'b0;
        for (item = 0; item < 20000; item = item + 1) begin
            @(posedge clk);
            #0.1;
            valid      = ($random & 7) != 0;
            mode       = $random;
            accumulate = ($random & 3) != 0;
            a_re       = corner($random);
            a_im       = corner($random);
            b_re       = corner($random);
            b_im       = corner($random);
            addend_re  = {$random, $random};
            addend_im  = {$random, $random};
            if (mode[1]) begin
                product_re = a_re * a_re + a_im * a_im;
                product_im = b_re * b_re + b_im * b_im;
            end else if (mode[0]) begin
                product_re = a_re * b_re + a_im * b_im;
                product_im = a_re * b_im - a_im * b_re;
            end else begin
                product_re = a_re * b_re - a_im * b_im;
                product_im = a_re * b_im + a_im * b_re;
            end
            if (valid) begin
                running_re = (accumulate ? running_re : addend_re) + product_re;
                running_im = (accumulate ? running_im : addend_im) + product_im;
            end
            for (slot = 3; slot > 0; slot = slot - 1) begin
                expected_valid[slot] = expected_valid[slot - 1];
                expected_re[slot]    = expected_re[slot - 1];
                expected_im[slot]    = expected_im[slot - 1];
            end
            expected_valid[0] = valid;
            expected_re[0]    = running_re;
            expected_im[0]    = running_im;
        end
        $display("lane checked %0d errors %0d", checked, errors);
        $finish;
    end

    // The item presented three edges ago is in the result register now.
    always @(posedge clk) begin
        if (item > 4) begin
            if (result_valid !== expected_valid[3]) begin
                errors = errors + 1;
            end else if (result_valid) begin
                checked = checked + 1;
                if (result_re !== expected_re[3] || result_im !== expected_im[3])
                    errors = errors + 1;
            end
        end
    end

endmodule
