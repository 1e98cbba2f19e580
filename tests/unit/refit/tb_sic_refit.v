// Unit testbench of the refit engine, replaying a stimulus from the generator.
`timescale 1ns / 1ps
module tb_sic_refit;

    parameter TERMS = 16;

    localparam CYCLES = 65536;

    // CLOCK AND RESET
    reg clk = 1'b0;
    reg reset = 1'b1;

    always #0.5 clk = ~clk;

    // STIMULUS
    // One line a cycle: tap_valid, rx_tvalid, tap_data, rx_tdata.
    reg [71:0] stimulus [0:CYCLES-1];
    reg [35:0] coefficient_in [0:19];
    reg [31:0] setup [0:7];

    reg         tap_valid = 1'b0;
    reg  [31:0] tap_data = 32'd0;
    reg         rx_tvalid = 1'b0;
    reg  [31:0] rx_tdata = 32'd0;
    reg         start = 1'b0;
    reg         continuous = 1'b0;
    reg  [TERMS-1:0] term_mask = {TERMS{1'b1}};
    reg  [7:0]  loop_delay = 8'd0;
    reg  [4:0]  iterations = 5'd16;

    wire        rx_tready;
    wire        busy;
    wire        done;
    wire        restart;
    wire        breakdown;
    wire [5:0]  block_shift;
    wire [4:0]  iterations_done;
    wire [4:0]  coef_read_term;
    wire        coef_write;
    wire [4:0]  coef_write_term;
    wire [35:0] coef_write_data;
    wire        swap;

    reg  [35:0] active [0:TERMS-1];
    reg  [35:0] shadow [0:TERMS-1];
    wire [35:0] coef_read_data = active[coef_read_term];

    sic_refit #(
        .TERMS (TERMS)
    ) dut (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (1'b0),
        .tap_valid       (tap_valid),
        .tap_data        (tap_data),
        .rx_tdata        (rx_tdata),
        .rx_tvalid       (rx_tvalid),
        .rx_tready       (rx_tready),
        .start           (start),
        .continuous      (continuous),
        .term_mask       (term_mask),
        .loop_delay      (loop_delay),
        .iterations      (iterations),
        .busy            (busy),
        .done            (done),
        .restart         (restart),
        .breakdown       (breakdown),
        .block_shift     (block_shift),
        .iterations_done (iterations_done),
        .coef_read_term  (coef_read_term),
        .coef_read_data  (coef_read_data),
        .coef_write      (coef_write),
        .coef_write_term (coef_write_term),
        .coef_write_data (coef_write_data),
        .swap            (swap)
    );

    // RUN
    integer cycle = 0;
    integer start_cycle;
    integer last_stimulus;
    integer restarts = 0;
    integer gram_cycle = -1;
    integer swap_cycle = -1;
    integer errors = 0;
    integer out;
    integer index;
    integer words;
    integer writes = 0;
    reg     swapped = 1'b0;
    reg     after_swap = 1'b0;

    initial begin
        $readmemh({`CASE_DIR, "/setup.hex"}, setup);
        $readmemh({`CASE_DIR, "/stimulus.hex"}, stimulus, 0, setup[1]);
        $readmemh({`CASE_DIR, "/coef_in.hex"}, coefficient_in);
        start_cycle   = setup[0];
        last_stimulus = setup[1];
        term_mask     = setup[2][TERMS-1:0];
        loop_delay    = setup[3][7:0];
        iterations    = setup[4][4:0];
        words         = setup[5];
        for (index = 0; index < TERMS; index = index + 1) begin
            active[index] = coefficient_in[index];
            shadow[index] = 36'd0;
        end
        out = $fopen({`CASE_DIR, "/result.txt"}, "w");
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        reset <= cycle < 20;
    end

    // Inputs change just after the edge, like flop outputs.
    always @(posedge clk) begin
        #0.1;
        start      = cycle == start_cycle;
        tap_valid  = cycle <= last_stimulus ? stimulus[cycle][65] : 1'b0;
        rx_tvalid  = cycle <= last_stimulus ? stimulus[cycle][64] : 1'b0;
        tap_data   = stimulus[cycle][63:32];
        rx_tdata   = stimulus[cycle][31:0];
    end

    // CHECKS ON THE CONTROL PORTS
    always @(posedge clk) begin
        if (!reset) begin
            if (^{busy, done, restart, breakdown, swap, coef_write, rx_tready} === 1'bx) begin
                $display("ERROR cycle %0d: unknown control output", cycle);
                errors = errors + 1;
            end
            if (rx_tready !== 1'b1) begin
                $display("ERROR cycle %0d: rx_tready low out of reset", cycle);
                errors = errors + 1;
            end
            if (cycle == start_cycle + 1 && busy !== 1'b1) begin
                $display("ERROR cycle %0d: busy not high after start", cycle);
                errors = errors + 1;
            end
            if (done !== swap) begin
                $display("ERROR cycle %0d: done and swap differ", cycle);
                errors = errors + 1;
            end
            if (after_swap && busy) begin
                $display("ERROR cycle %0d: busy after the swap", cycle);
                errors = errors + 1;
            end
            after_swap <= after_swap | swap;
            if (dut.u_gram.write_valid && dut.u_gram.issue_a && !dut.solver_owns) begin
                $display("ERROR cycle %0d: Gram read and write in one cycle", cycle);
                errors = errors + 1;
            end
            if (breakdown && !done) begin
                $display("ERROR cycle %0d: breakdown without done", cycle);
                errors = errors + 1;
            end
        end
    end

    always @(posedge clk) begin
        if (!reset && restart)
            restarts = restarts + 1;
        if (!reset && coef_write) begin
            shadow[coef_write_term] <= coef_write_data;
            writes = writes + 1;
            if (!busy) begin
                $display("ERROR cycle %0d: shadow write while not busy", cycle);
                errors = errors + 1;
            end
        end
    end

    // DUMPS
    always @(posedge clk) begin
        if (!reset && dut.gram_done && gram_cycle < 0) begin
            gram_cycle = cycle;
            for (index = 0; index < 256; index = index + 1)
                $fdisplay(out, "transmit %0d %08x", index, dut.u_capture.u_txcap_ram.u_sram.mem[index]);
            for (index = 0; index < 256; index = index + 1)
                $fdisplay(out, "residual %0d %08x", index, dut.u_capture.u_rescap_ram.u_sram.mem[index]);
            for (index = 0; index < words; index = index + 1)
                $fdisplay(out, "gram %0d %032x", index, dut.u_gram.u_gram_ram.u_sram.mem[index]);
            $fdisplay(out, "gram_shift %0d", dut.gram_block_shift);
            $fdisplay(out, "gram_cycles %0d", cycle - start_cycle);
        end
        if (!reset && swap && !swapped) begin
            swapped    = 1'b1;
            swap_cycle = cycle;
        end
        if (swapped && cycle == swap_cycle + 1) begin
            for (index = 0; index < TERMS; index = index + 1)
                $fdisplay(out, "shadow %0d %09x", index, shadow[index]);
            $fdisplay(out, "shadow_writes %0d", writes);
            $fdisplay(out, "block_shift %0d", block_shift);
            $fdisplay(out, "iterations_done %0d", iterations_done);
            $fdisplay(out, "refit_cycles %0d", swap_cycle - start_cycle);
            $fdisplay(out, "restarts %0d", restarts);
            $fdisplay(out, "errors %0d", errors);
            $fclose(out);
            $finish;
        end
        if (cycle == CYCLES - 1) begin
            $fdisplay(out, "timeout %0d", cycle);
            $fdisplay(out, "restarts %0d", restarts);
            $fdisplay(out, "errors %0d", errors);
            $fclose(out);
            $finish;
        end
    end

    // Breakdown is a pulse with done, so it is latched for the dump.
    always @(posedge clk)
        if (!reset && done)
            $fdisplay(out, "breakdown %0d", breakdown);

endmodule
