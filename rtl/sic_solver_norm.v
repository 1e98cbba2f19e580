// Normalizes a positive value to a 23-bit mantissa and an exponent in two stages.
module sic_solver_norm (
    input  wire        clk,
    input  wire        reset,
    input  wire        capture,
    input  wire [55:0] value,
    output reg  [22:0] mantissa,
    output reg  [6:0]  exponent
);

    // LEADING BYTE
    reg [2:0] byte_count;

    always @(*) begin
        if (value[55:48] != 8'd0)
            byte_count = 3'd0;
        else if (value[47:40] != 8'd0)
            byte_count = 3'd1;
        else if (value[39:32] != 8'd0)
            byte_count = 3'd2;
        else if (value[31:24] != 8'd0)
            byte_count = 3'd3;
        else if (value[23:16] != 8'd0)
            byte_count = 3'd4;
        else if (value[15:8] != 8'd0)
            byte_count = 3'd5;
        else
            byte_count = 3'd6;
    end

    wire [55:0] coarse = value << {byte_count, 3'b000};

    reg  [29:0] coarse_top;         // bits 55:26 after the byte shift
    reg  [2:0]  coarse_count;
    reg         fine_capture;

    always @(posedge clk) begin
        if (reset)
            fine_capture <= 1'b0;
        else
            fine_capture <= capture;
    end

    always @(posedge clk) begin
        if (capture) begin
            coarse_top <= coarse[55:26];
            coarse_count <= byte_count;
        end
    end

    // LEADING BIT
    reg [2:0] bit_count;

    always @(*) begin
        if (coarse_top[29])
            bit_count = 3'd0;
        else if (coarse_top[28])
            bit_count = 3'd1;
        else if (coarse_top[27])
            bit_count = 3'd2;
        else if (coarse_top[26])
            bit_count = 3'd3;
        else if (coarse_top[25])
            bit_count = 3'd4;
        else if (coarse_top[24])
            bit_count = 3'd5;
        else if (coarse_top[23])
            bit_count = 3'd6;
        else
            bit_count = 3'd7;
    end

    wire [29:0] fine = coarse_top << bit_count;
    wire [6:0]  leading_zeros = {1'b0, coarse_count, 3'b000} + {4'b0000, bit_count};

    always @(posedge clk) begin
        if (fine_capture) begin
            mantissa <= fine[29:7];
            exponent <= 7'd33 - leading_zeros;
        end
    end

endmodule
