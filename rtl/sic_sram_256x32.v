// Single-port 256x32 SRAM wrapper with registered read data.
module sic_sram_256x32 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    output reg  [31:0] read_data
);

    wire [31:0] macro_data;

    fakeram7_256x32 u_sram (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (macro_data)
    );

    // Read data is registered before use, since the macro's access time
    // comes from typical-only views.
    always @(posedge clk)
        read_data <= macro_data;

endmodule
