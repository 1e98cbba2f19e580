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
    // Stage 2 holds the complement. The kit's flops give only QN, so each
    // stage then feeds the next one and the ports without an inverter.
    reg [255:0] stage1_data;
    reg         stage1_valid;
    reg [255:0] stage2_data_n;
    reg         stage2_valid_n;

    always @(posedge clk) begin
        stage1_data    <= in_data;
        stage1_valid   <= in_valid;
        stage2_data_n  <= ~stage1_data;
        stage2_valid_n <= ~stage1_valid;
    end

    assign out_data  = ~stage2_data_n;
    assign out_valid = ~stage2_valid_n;

endmodule
