// Transmit stream register, slot timer and capture tap.
module sic_input_stage #(
    parameter TERMS = 16
) (
    input  wire             clk,
    input  wire             basis_clk,
    input  wire             reset,
    input  wire [31:0]      tx_tdata,
    input  wire             tx_tvalid,
    output wire             tx_tready,
    input  wire [TERMS-1:0] term_mask,
    output wire             accept,
    output reg  [31:0]      sample,
    output reg  [TERMS-1:0] sample_mask,
    output reg              tap_valid,
    output wire [31:0]      tap_data
);

    // SLOT TIMER
    reg       ready;
    reg [2:0] timer;

    // The ready flop is masked by the synchronized reset itself, so no
    // transfer is taken on an edge where the cancel path is in reset.
    assign tx_tready = ready & ~reset;
    assign accept    = tx_tvalid & tx_tready;

    always @(posedge clk) begin
        if (reset) begin
            ready <= 1'b1;
            timer <= 3'd0;
        end else if (accept) begin
            ready <= 1'b0;
            timer <= 3'd6;
        end else if (timer != 3'd0) begin
            timer <= timer - 3'd1;
        end else begin
            ready <= 1'b1;
        end
    end

    // INPUT REGISTER
    always @(posedge basis_clk) begin
        if (reset)
            sample <= 32'd0;
        else if (accept)
            sample <= tx_tdata;
    end

    always @(posedge basis_clk) begin
        if (accept)
            sample_mask <= term_mask;
    end

    // CAPTURE TAP
    always @(posedge clk) begin
        if (reset)
            tap_valid <= 1'b0;
        else
            tap_valid <= accept;
    end

    assign tap_data = sample;

endmodule
