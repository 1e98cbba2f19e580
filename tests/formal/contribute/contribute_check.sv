module contribute_check #(
    parameter MACS = 2
) (
    input wire               clk,
    input wire               reset,
    input wire               scan_en,
    input wire               slot_end,
    input wire [MACS-1:0]    contribute_next,
    input wire [MACS-1:0]    contribute,
    input wire [4:0]         drain,
    input wire [40*MACS-1:0] mac_sum_in_phase,
    input wire [40*MACS-1:0] mac_sum_quadrature,
    input wire               cancel_tready,
    input wire [31:0]        cancel_tdata,
    input wire               cancel_tvalid,
    input wire               discard
);

    // REFERENCE REGISTER
    // The contribute register as the array writes it. The array's own copy
    // carries the mutation.
    reg [MACS-1:0] reference_contribute;

    always @(posedge clk) begin
        if (slot_end)
            reference_contribute <= contribute_next;
    end

    // REFERENCE OUTPUT STAGE
    wire [31:0] reference_tdata;
    wire        reference_tvalid;
    wire        reference_discard;

    sic_output_stage #(
        .MACS (MACS)
    ) u_reference (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .sum_load           (drain[3]),
        .result_load        (drain[4]),
        .contribute         (reference_contribute),
        .mac_sum_in_phase   (mac_sum_in_phase),
        .mac_sum_quadrature (mac_sum_quadrature),
        .cancel_tdata       (reference_tdata),
        .cancel_tvalid      (reference_tvalid),
        .cancel_tready      (cancel_tready),
        .discard            (reference_discard)
    );

    // PROPERTIES
    always @(*) begin
        if (drain[3])
            assert (contribute == reference_contribute);
        assert (cancel_tdata == reference_tdata);
        assert (cancel_tvalid == reference_tvalid);
        assert (discard == reference_discard);
    end

    // REACH
    always @(*) begin
        cover (drain[0] && contribute[0] != reference_contribute[0]);
        cover (drain[3] && reference_contribute[0] && mac_sum_in_phase[39:0] != 40'd0);
        cover (drain[3] && !reference_contribute[0] && mac_sum_in_phase[39:0] != 40'd0);
        cover (cancel_tvalid && cancel_tdata != 32'd0);
    end

endmodule

bind sic_array contribute_check #(
    .MACS (MACS)
) u_check (.*);
