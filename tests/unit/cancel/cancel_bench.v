// Stimulus player and output logger for the cancel path unit bench.
`timescale 1ns / 1ps

module cancel_bench;

    parameter TERMS = 16;

    // DEVICE
    reg              clk = 1'b1;
    reg              reset;
    reg  [31:0]      tx_tdata;
    reg              tx_tvalid;
    wire             tx_tready;
    wire [31:0]      cancel_tdata;
    wire             cancel_tvalid;
    reg              cancel_tready;
    reg  [TERMS-1:0] term_mask;
    wire             tap_valid;
    wire [31:0]      tap_data;
    wire             discard;
    reg              coef_write;
    reg  [4:0]       coef_write_term;
    reg  [35:0]      coef_write_data;
    reg              coef_swap;
    reg  [4:0]       active_read_term;
    wire [35:0]      active_read_data;
    reg  [4:0]       register_read_term;
    reg              register_read_shadow;
    wire [35:0]      register_read_data;

    sic_cancel_path #(
        .TERMS (TERMS)
    ) u_cancel (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (1'b0),
        .tx_tdata             (tx_tdata),
        .tx_tvalid            (tx_tvalid),
        .tx_tready            (tx_tready),
        .cancel_tdata         (cancel_tdata),
        .cancel_tvalid        (cancel_tvalid),
        .cancel_tready        (cancel_tready),
        .term_mask            (term_mask),
        .tap_valid            (tap_valid),
        .tap_data             (tap_data),
        .discard              (discard),
        .coef_write           (coef_write),
        .coef_write_term      (coef_write_term),
        .coef_write_data      (coef_write_data),
        .coef_swap            (coef_swap),
        .active_read_term     (active_read_term),
        .active_read_data     (active_read_data),
        .register_read_term   (register_read_term),
        .register_read_shadow (register_read_shadow),
        .register_read_data   (register_read_data)
    );

    always #0.5 clk = ~clk;

    // CLOCK GATES
    // The latched enables show which gated clocks pulse at the next edge.
    localparam MACS = (TERMS + 7) / 8;

    wire [MACS-1:0] mac_gate;
    wire [MACS-1:0] fetch_gate;

    genvar j;

    generate
        for (j = 0; j < MACS; j = j + 1) begin : g_mac_gate
            assign mac_gate[j]   = u_cancel.u_array.g_mac[j].u_mac_gate.enable;
            assign fetch_gate[j] = u_cancel.u_array.g_mac[j].u_fetch_gate.enable;
        end
    endgenerate

    wire [2*TERMS-1:0] word_gate;

    genvar t;

    generate
        for (t = 0; t < TERMS; t = t + 1) begin : g_word_gate
            assign word_gate[2*t]     = u_cancel.u_array.u_banks.g_entry[t].u_word_a_gate.enable;
            assign word_gate[2*t + 1] = u_cancel.u_array.u_banks.g_entry[t].u_word_b_gate.enable;
        end
    endgenerate

    integer word_gates;
    integer w;

    always @(*) begin
        word_gates = 0;
        for (w = 0; w < 2*TERMS; w = w + 1)
            word_gates = word_gates + word_gate[w];
    end

    wire basis_gate  = u_cancel.u_basis_gate.enable;
    wire output_gate = u_cancel.u_array.u_output.u_output_gate.enable;

    // STIMULUS
    // One line per cycle, applied at the falling edge and sampled by the
    // rising edge that ends the cycle.
    integer stimulus;
    integer log;
    integer cycle;
    integer fields;
    integer finished;

    reg [31:0] field_reset;
    reg [31:0] field_valid;
    reg [31:0] field_data;
    reg [31:0] field_ready;
    reg [31:0] field_mask;
    reg [31:0] field_write;
    reg [31:0] field_term;
    reg [35:0] field_word;
    reg [31:0] field_swap;
    reg [31:0] field_active_term;
    reg [31:0] field_register_term;
    reg [31:0] field_shadow;

    reg [1023:0] stimulus_file;
    reg [1023:0] log_file;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file))
            $fatal(1, "no +stimulus file");
        if (!$value$plusargs("log=%s", log_file))
            $fatal(1, "no +log file");
        stimulus = $fopen(stimulus_file, "r");
        log      = $fopen(log_file, "w");
        if (stimulus == 0)
            $fatal(1, "cannot open the stimulus");
        cycle    = 0;
        finished = 0;
    end

    always @(negedge clk) begin
        if (!finished) begin
            fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h\n",
                             field_reset, field_valid, field_data, field_ready,
                             field_mask, field_write, field_term, field_word,
                             field_swap, field_active_term, field_register_term,
                             field_shadow);
            if (fields != 12) begin
                finished = 1;
                $fclose(log);
                $finish;
            end
            reset                = field_reset[0];
            tx_tvalid            = field_valid[0];
            tx_tdata             = field_data;
            cancel_tready        = field_ready[0];
            term_mask            = field_mask[TERMS-1:0];
            coef_write           = field_write[0];
            coef_write_term      = field_term[4:0];
            coef_write_data      = field_word;
            coef_swap            = field_swap[0];
            active_read_term     = field_active_term[4:0];
            register_read_term   = field_register_term[4:0];
            register_read_shadow = field_shadow[0];
        end
    end

    // LOG
    // Outputs are taken just before the rising edge, so they are the
    // values that the edge sees.
    always @(posedge clk) begin
        if (!finished) begin
            $fwrite(log, "%0d %b %b %h %b %h %b %h %h %b %b %b %0d %b\n",
                    cycle, tx_tready, tap_valid, tap_data, cancel_tvalid,
                    cancel_tdata, discard, active_read_data, register_read_data,
                    basis_gate, output_gate, mac_gate, word_gates, fetch_gate);
            cycle = cycle + 1;
        end
    end

endmodule
