// Reset synchronizer that registers assertion as well as release.
module sic_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire reset
);

    // Both edges are synchronized, so logic behind this reset and the
    // ports it masks change only on a clock edge of their own domain.
    reg meta_q;
    reg sync_q;

    always @(posedge clk) begin
        meta_q <= rst_n;
        sync_q <= meta_q;
    end

    assign reset = ~sync_q;

endmodule
