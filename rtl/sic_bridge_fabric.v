// Fabric half of the register bridge and the interrupt synchronizer.
module sic_bridge_fabric (
    input  wire clk,
    input  wire reset,

    input  wire request,
    output wire response_valid,

    output reg  request_q,
    input  wire acknowledge,

    input  wire irq_level,
    output reg  irq
);

    // HANDSHAKE
    wire acknowledge_sync;

    sic_sync u_sync_acknowledge (
        .clk (clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // The request rises only while the acknowledge reads low and falls
    // when the acknowledge is seen, so the four phases never overlap.
    always @(posedge clk) begin
        if (reset)
            request_q <= 1'b0;
        else
            request_q <= request & ~acknowledge_sync;
    end

    assign response_valid = request_q & acknowledge_sync;

    // INTERRUPT
    wire irq_sync;

    sic_sync u_sync_irq (
        .clk (clk),
        .d   (irq_level),
        .q   (irq_sync)
    );

    always @(posedge clk) begin
        if (reset)
            irq <= 1'b0;
        else
            irq <= irq_sync;
    end

endmodule
