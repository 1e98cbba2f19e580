`timescale 1ns/1ps

module four_state_tb;

    localparam CORE_HALF = 0.5;
    localparam FABRIC_HALF = 2.0;
    localparam RESET_NS = 24.0;
    localparam IDLE_CYCLES = 400;

    // PORTS
    reg          core_clk = 1'b0;
    reg          fabric_clk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          fabric_rst_n = 1'b0;
    reg  [31:0]  tx_tdata = 32'd0;
    reg          tx_tvalid = 1'b0;
    wire         tx_tready;
    reg  [31:0]  rx_tdata = 32'd0;
    reg          rx_tvalid = 1'b0;
    wire         rx_tready;
    wire [31:0]  cancel_tdata;
    wire         cancel_tvalid;
    reg          cancel_tready = 1'b1;
    reg  [255:0] dl_in_data = 256'd0;
    reg          dl_in_valid = 1'b0;
    wire [255:0] dl_out_data;
    wire         dl_out_valid;
    reg          hsel = 1'b0;
    reg  [11:0]  haddr = 12'd0;
    reg  [1:0]   htrans = 2'd0;
    reg          hwrite = 1'b0;
    reg  [2:0]   hsize = 3'b010;
    reg  [2:0]   hburst = 3'd0;
    reg  [3:0]   hprot = 4'd0;
    reg  [31:0]  hwdata = 32'd0;
    reg          hready = 1'b1;
    wire [31:0]  hrdata;
    wire         hreadyout;
    wire         hresp;
    wire         irq;
    reg          scan_en = 1'b0;
    reg  [15:0]  scan_in = 16'd0;
    wire [15:0]  scan_out;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

    sic_top dut (
        .core_clk      (core_clk),
        .fabric_clk    (fabric_clk),
        .core_rst_n    (core_rst_n),
        .fabric_rst_n  (fabric_rst_n),
        .tx_tdata      (tx_tdata),
        .tx_tvalid     (tx_tvalid),
        .tx_tready     (tx_tready),
        .rx_tdata      (rx_tdata),
        .rx_tvalid     (rx_tvalid),
        .rx_tready     (rx_tready),
        .cancel_tdata  (cancel_tdata),
        .cancel_tvalid (cancel_tvalid),
        .cancel_tready (cancel_tready),
        .dl_in_data    (dl_in_data),
        .dl_in_valid   (dl_in_valid),
        .dl_out_data   (dl_out_data),
        .dl_out_valid  (dl_out_valid),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hburst        (hburst),
        .hprot         (hprot),
        .hwdata        (hwdata),
        .hready        (hready),
        .hrdata        (hrdata),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .irq           (irq),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // CHECKS
    // Outputs are sampled on every falling core edge, which sees each
    // fabric edge's result too.
    reg     checking = 1'b0;
    integer core_edges = 0;
    integer samples = 0;
    integer failures = 0;

    task expect_known(input value, input [8*16-1:0] name);
        if (value !== 1'b0 && value !== 1'b1) begin
            failures = failures + 1;
            if (failures <= 20)
                $display("UNKNOWN %0s = %b at %0.1f ns", name, value, $realtime);
        end
    endtask

    always @(posedge core_clk)
        core_edges = core_edges + 1;

    always @(negedge core_clk) begin
        if (core_edges >= 3)
            expect_known(dl_out_valid, "dl_out_valid");
        if (checking) begin
            samples = samples + 1;
            expect_known(tx_tready, "tx_tready");
            expect_known(rx_tready, "rx_tready");
            expect_known(cancel_tvalid, "cancel_tvalid");
            expect_known(hreadyout, "hreadyout");
            expect_known(hresp, "hresp");
            expect_known(irq, "irq");
        end
    end

    // SEQUENCE
    integer wait_cycles;

    initial begin
        #(RESET_NS + 0.2);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        checking = 1'b1;

        // IDLE
        repeat (IDLE_CYCLES) @(posedge core_clk);

        // AHB READ OF ID
        @(posedge fabric_clk);
        #0.1;
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = 12'h000;
        hwrite = 1'b0;
        @(posedge fabric_clk);
        #0.1;
        hsel = 1'b0;
        htrans = 2'b00;
        wait_cycles = 0;
        while (hreadyout !== 1'b1 && wait_cycles < 100) begin
            @(posedge fabric_clk);
            #0.1;
            wait_cycles = wait_cycles + 1;
        end
        if (hreadyout !== 1'b1) begin
            $display("AHB read of ID did not complete in 100 fabric cycles");
            failures = failures + 1;
        end else if (hresp !== 1'b0) begin
            $display("AHB read of ID ended with hresp = %b", hresp);
            failures = failures + 1;
        end else begin
            $display("AHB read of ID: %h after %0d wait cycles", hrdata, wait_cycles);
            if (^hrdata === 1'bx) begin
                $display("UNKNOWN hrdata = %b", hrdata);
                failures = failures + 1;
            end
        end

        // IDLE AFTER THE READ
        repeat (IDLE_CYCLES) @(posedge core_clk);

        $display("%0d samples of the control outputs from reset release to %0.1f ns", samples, $realtime);
        if (failures == 0)
            $display("FOUR STATE PASS");
        else
            $display("FOUR STATE FAIL: %0d misses", failures);
        $finish;
    end

    // WATCHDOG
    initial begin
        #20000;
        $display("FOUR STATE FAIL: watchdog");
        $finish;
    end

endmodule
