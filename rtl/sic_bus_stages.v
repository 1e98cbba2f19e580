// Two free-running register stages of the DFE downlink bus.
module sic_bus_stages (
    input  wire         clk,
    input  wire [255:0] in_data,
    input  wire         in_valid,
    output wire [255:0] out_data,
    output wire         out_valid
);

    // No reset, masking or clock gate: the bus belongs to the DFE and
    // must deliver every word two cycles later, during a core reset too.
    // Stage 1 holds the complement. The flow maps each flop to store the
    // complement of its D, so neither stage then needs an inverter.
    reg [255:0] stage1_data_n;
    reg         stage1_valid_n;
    reg [255:0] stage2_data;
    reg         stage2_valid;

    always @(posedge clk) begin
        stage1_data_n  <= ~in_data;
        stage1_valid_n <= ~in_valid;
        stage2_data    <= ~stage1_data_n;
        stage2_valid   <= ~stage1_valid_n;
    end

    assign out_data  = stage2_data;
    assign out_valid = stage2_valid;

endmodule
