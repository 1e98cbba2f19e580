`timescale 1ns/1ps

module scan_shift_tb;

    localparam real SHIFT_PERIOD = 10.0;

    // PORTS
    logic         core_clk = 1'b0;
    logic         fabric_clk = 1'b0;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;
    wire  [31:0]  cancel_tdata;
    wire  [255:0] dl_out_data;
    wire  [31:0]  hrdata;
    wire          tx_tready;
    wire          rx_tready;
    wire          cancel_tvalid;
    wire          dl_out_valid;
    wire          hreadyout;
    wire          hresp;
    wire          irq;

    // Resets stay released and every functional input stays low. Shift does not
    // depend on them, since scan_en selects SI in every chain flop.
    sic_top dut (
        .core_clk      (core_clk),
        .fabric_clk    (fabric_clk),
        .core_rst_n    (1'b1),
        .fabric_rst_n  (1'b1),
        .tx_tdata      (32'd0),
        .tx_tvalid     (1'b0),
        .tx_tready     (tx_tready),
        .rx_tdata      (32'd0),
        .rx_tvalid     (1'b0),
        .rx_tready     (rx_tready),
        .cancel_tdata  (cancel_tdata),
        .cancel_tvalid (cancel_tvalid),
        .cancel_tready (1'b1),
        .dl_in_data    (256'd0),
        .dl_in_valid   (1'b0),
        .dl_out_data   (dl_out_data),
        .dl_out_valid  (dl_out_valid),
        .hsel          (1'b0),
        .haddr         (12'd0),
        .htrans        (2'd0),
        .hwrite        (1'b0),
        .hsize         (3'd2),
        .hburst        (3'd0),
        .hprot         (4'd0),
        .hwdata        (32'd0),
        .hready        (1'b1),
        .hrdata        (hrdata),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .irq           (irq),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // SHIFT
    // scan_in changes a quarter period before each rising edge, and scan_out is
    // sampled at the falling edge after it. Both clocks run together at the shift period.
    int          cycles;
    logic [31:0] state = 32'h2545_F491;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            $display("SHIFT ERROR: no +cycles");
            $finish;
        end
        for (int cycle = 0; cycle < cycles; cycle++) begin
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            scan_in = state[15:0];
            #(SHIFT_PERIOD / 4);
            core_clk = 1'b1;
            fabric_clk = 1'b1;
            #(SHIFT_PERIOD / 2);
            core_clk = 1'b0;
            fabric_clk = 1'b0;
            $display("SHIFT %0d %h %h", cycle, scan_in, scan_out);
            #(SHIFT_PERIOD / 4);
        end
        $display("SHIFT DONE");
        $finish;
    end

endmodule
