// Core half of the register bridge.
module sic_bridge_core (
    input  wire        clk,
    input  wire        gated_clk,
    input  wire        reset,
    input  wire        fabric_reset,

    input  wire        request,
    input  wire [7:0]  request_address,
    input  wire        request_write,
    input  wire [31:0] request_data,
    output reg         acknowledge,
    output reg  [31:0] response_data,
    output reg         response_error,

    output wire        active,
    output reg         access,
    output reg  [7:0]  access_address,
    output reg         access_write,
    output reg  [31:0] access_data,
    input  wire [31:0] read_data,
    input  wire        read_error
);

    // HANDSHAKE
    wire request_sync;

    sic_sync u_sync_request (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    wire bridge_reset = reset | fabric_reset;

    // A request still high when a reset ends belongs to an access that the
    // slave has already ended with ERROR, so it is ignored until it falls.
    reg armed_q;

    always @(posedge clk) begin
        if (bridge_reset)
            armed_q <= 1'b0;
        else if (~request_sync)
            armed_q <= 1'b1;
    end

    reg settle_q;
    reg respond_q;

    wire start = armed_q & request_sync & ~access & ~settle_q & ~respond_q & ~acknowledge & ~bridge_reset;

    always @(posedge clk) begin
        if (reset) begin
            access    <= 1'b0;
            settle_q  <= 1'b0;
            respond_q <= 1'b0;
        end else begin
            access    <= start;
            settle_q  <= access;
            respond_q <= settle_q;
        end
    end

    // The read data is taken one cycle after the access, when the register
    // file's coefficient read register holds. The acknowledge rises one
    // cycle after the response is registered, so the response is stable
    // before the slave can see the acknowledge.
    always @(posedge clk) begin
        if (bridge_reset)
            acknowledge <= 1'b0;
        else if (respond_q)
            acknowledge <= 1'b1;
        else if (~request_sync)
            acknowledge <= 1'b0;
    end

    assign active = start | access | settle_q;

    // PAYLOAD
    always @(posedge gated_clk) begin
        if (reset)
            access_address <= 8'd0;
        else if (start)
            access_address <= request_address;
    end

    always @(posedge gated_clk) begin
        if (start) begin
            access_write <= request_write;
            access_data  <= request_data;
        end
    end

    // The error is taken on the access edge with the write decision.
    always @(posedge gated_clk) begin
        if (access)
            response_error <= read_error;
    end

    always @(posedge gated_clk) begin
        if (settle_q)
            response_data <= read_data;
    end

endmodule
