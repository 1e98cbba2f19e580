// AHB-Lite slave that passes each register access to the core bridge.
module sic_ahb_slave #(
    parameter TERMS = 16
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        core_reset,
    input  wire        scan_en,

    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire [31:0] hrdata,
    output wire        hreadyout,
    output wire        hresp,

    output wire        request,
    output reg  [7:0]  request_address,
    output reg         request_write,
    output reg  [31:0] request_data,
    input  wire        response_valid,
    input  wire [31:0] response_data,
    input  wire        response_error
);

    localparam [5:0] TERMS_LIMIT = TERMS[5:0];

    // ADDRESS PHASE
    wire address_phase = hsel & htrans[1] & hready;

    wire [1:0] bank = haddr[9:8];
    wire [5:0] word = haddr[7:2];
    wire [4:0] term = haddr[7:3];

    wire control_mapped     = (bank == 2'd0) & (word <= 6'd9);
    wire coefficient_mapped = ((bank == 2'd1) | (bank == 2'd2)) & ({1'b0, term} < TERMS_LIMIT);
    wire mapped             = (haddr[11:10] == 2'd0) & (control_mapped | coefficient_mapped);
    wire access_error       = (hsize != 3'b010) | (haddr[1:0] != 2'd0) | ~mapped;

    wire accept = address_phase & ~access_error & ~core_reset;

    // DATA PHASE
    reg wait_q;
    reg first_q;

    wire complete = wait_q & response_valid;
    wire abort    = wait_q & core_reset;

    always @(posedge clk) begin
        if (reset)
            wait_q <= 1'b0;
        else if (accept)
            wait_q <= 1'b1;
        else if (complete | abort)
            wait_q <= 1'b0;
    end

    always @(posedge clk) begin
        if (reset)
            first_q <= 1'b0;
        else
            first_q <= accept;
    end

    // Write data is on the bus only in the first data cycle, so a write
    // requests one cycle later than a read to keep the payload ahead of it.
    assign request = wait_q & ~(request_write & first_q);

    // ERROR RESPONSE
    // These two flops have no reset so that a transfer addressed while the
    // slave is held in reset still gets its two-cycle ERROR. They follow
    // their inputs and settle within two cycles from any start state.
    reg error_first_q;
    reg error_second_q;

    wire error_start = (address_phase & (access_error | core_reset | reset))
                     | (complete & response_error)
                     | abort
                     | (wait_q & reset);

    always @(posedge clk) begin
        error_first_q  <= error_start;
        error_second_q <= error_first_q;
    end

    assign hreadyout = ~wait_q & ~error_first_q;
    assign hresp     = error_first_q | error_second_q;

    // DATA REGISTERS
    wire data_clk;

    sic_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (address_phase | wait_q | reset),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    reg [31:0] read_data_q;

    always @(posedge data_clk) begin
        if (address_phase) begin
            request_address <= haddr[9:2];
            request_write   <= hwrite;
        end
    end

    always @(posedge data_clk) begin
        if (first_q & request_write)
            request_data <= hwdata;
    end

    always @(posedge data_clk) begin
        if (complete)
            read_data_q <= response_data;
    end

    assign hrdata = read_data_q;

endmodule
