module square_sum_check (
    input wire               valid_3,
    input wire        [4:0]  operation_3,
    input wire        [31:0] square_i,
    input wire signed [32:0] product,
    input wire        [31:0] square_sum,
    input wire        [16:0] envelope2
);

    // WRITTEN SUM
    // The sum as the term generator's RTL writes it. The term generator's
    // own sum carries the mutation.
    wire [31:0] partial_sum   = square_i + product[31:0];
    wire [31:0] written_sum   = partial_sum + 32'd16384;
    wire        envelope_load = valid_3 && operation_3 == 5'd1;

    // REACH
    always @(*) begin
        cover (envelope_load && square_sum != written_sum);
        cover (envelope_load && envelope2 != 17'd0);
        cover (envelope_load && partial_sum[14] && envelope2 != 17'd0);
    end

endmodule

bind sic_term_generator square_sum_check u_check (.*);
