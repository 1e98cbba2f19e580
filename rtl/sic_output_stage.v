// Lane sum, round half to even, saturation and the cancellation register.
module sic_output_stage #(
    parameter MACS = 2
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,
    input  wire               sum_load,
    input  wire               result_load,
    input  wire [MACS-1:0]    contribute,
    input  wire [40*MACS-1:0] mac_sum_in_phase,
    input  wire [40*MACS-1:0] mac_sum_quadrature,
    output reg  [31:0]        cancel_tdata,
    output wire               cancel_tvalid,
    input  wire               cancel_tready,
    output reg                discard
);

    // Round a 40-bit sum half to even at bit 15 and saturate to 16 bits.
    function [15:0] round_saturate;
        input [39:0] sum;
        reg   [24:0] quotient;
        reg          round_up;
        reg   [25:0] rounded;
        begin
            quotient       = sum[39:15];
            round_up       = sum[14] & ((|sum[13:0]) | quotient[0]);
            rounded        = {quotient[24], quotient} + {25'd0, round_up};
            if (!rounded[25] && (|rounded[24:15]))
                round_saturate = 16'h7fff;
            else if (rounded[25] && !(&rounded[24:15]))
                round_saturate = 16'h8000;
            else
                round_saturate = rounded[15:0];
        end
    endfunction

    // CLOCK GATE
    wire output_clk;

    sic_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (sum_load | result_load | reset),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // LANE SUM
    // A MAC whose terms were all disabled kept its clock closed, so its
    // stale sum is dropped here.
    integer j;

    reg [39:0] lane_in_phase;
    reg [39:0] lane_quadrature;

    always @(*) begin
        lane_in_phase   = 40'd0;
        lane_quadrature = 40'd0;
        for (j = 0; j < MACS; j = j + 1) begin
            if (contribute[j]) begin
                lane_in_phase   = lane_in_phase + mac_sum_in_phase[40*j +: 40];
                lane_quadrature = lane_quadrature + mac_sum_quadrature[40*j +: 40];
            end
        end
    end

    reg [39:0] sum_in_phase;
    reg [39:0] sum_quadrature;

    always @(posedge output_clk) begin
        if (sum_load) begin
            sum_in_phase   <= lane_in_phase;
            sum_quadrature <= lane_quadrature;
        end
    end

    // OUTPUT REGISTER
    // A waiting sample holds until taken, and a newer one that finds it
    // still waiting is discarded.
    reg  valid;

    wire present = result_load & (~valid | cancel_tready);

    always @(posedge output_clk) begin
        if (present)
            cancel_tdata <= {round_saturate(sum_quadrature), round_saturate(sum_in_phase)};
    end

    always @(posedge clk) begin
        if (reset)
            valid <= 1'b0;
        else if (present)
            valid <= 1'b1;
        else if (cancel_tready)
            valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (reset)
            discard <= 1'b0;
        else
            discard <= result_load & valid & ~cancel_tready;
    end

    assign cancel_tvalid = valid & ~reset;

endmodule
