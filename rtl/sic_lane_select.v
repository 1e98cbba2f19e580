// Lane operand selection with its own copy of the solver's ownership flag.
module sic_lane_select #(
    parameter WIDTH = 24
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             take,
    input  wire             release_lane,
    input  wire [WIDTH-1:0] solver,
    input  wire [WIDTH-1:0] gram,
    output wire [WIDTH-1:0] selected
);

    reg solver_owns;

    always @(posedge clk) begin
        if (reset)
            solver_owns <= 1'b0;
        else if (take)
            solver_owns <= 1'b1;
        else if (release_lane)
            solver_owns <= 1'b0;
    end

    assign selected = solver_owns ? solver : gram;

endmodule
