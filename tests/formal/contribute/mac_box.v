(* blackbox *)
module sic_mac (
    input  wire        clk,
    input  wire        load,
    input  wire        accumulate,
    input  wire        restart,
    input  wire [35:0] term,
    input  wire [35:0] coefficient,
    output wire [39:0] sum_in_phase,
    output wire [39:0] sum_quadrature
);
endmodule
