// Two-port 128x64 register file wrapper with registered read data.
module sic_regfile_128x64 (
    input  wire        clk,
    input  wire        write,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data,
    input  wire        read,
    input  wire [6:0]  read_address,
    output reg  [63:0] read_data
);

    wire [63:0] macro_data;

    fakeregfile_128x64 u_sram (
        .wclk      (clk),
        .wen_in    (write),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (read),
        .raddr_in  (read_address),
        .rdata_out (macro_data)
    );

    always @(posedge clk)
        read_data <= macro_data;

endmodule
