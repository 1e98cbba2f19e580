module contribute_top (
    input wire          clk,
    input wire          reset,
    input wire          scan_en,
    input wire          accept,
    input wire [15:0]   term_mask,
    input wire [15:0]   sample_mask,
    input wire [575:0]  terms,
    input wire          cancel_tready,
    input wire          coef_write,
    input wire [4:0]    coef_write_term,
    input wire [35:0]   coef_write_data,
    input wire          coef_swap,
    input wire [4:0]    active_read_term,
    input wire [4:0]    register_read_term,
    input wire          register_read_shadow
);

    // CLOCK
    // Each solver step is one clock phase, so the clock inverts every step.
    reg clk_q;

    always @($global_clock)
        clk_q <= clk;

    always @(*)
        assume (clk != clk_q);

    // ARRAY
    sic_array u_array (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .accept               (accept),
        .term_mask            (term_mask),
        .sample_mask          (sample_mask),
        .terms                (terms),
        .cancel_tdata         (),
        .cancel_tvalid        (),
        .cancel_tready        (cancel_tready),
        .discard              (),
        .coef_write           (coef_write),
        .coef_write_term      (coef_write_term),
        .coef_write_data      (coef_write_data),
        .coef_swap            (coef_swap),
        .active_read_term     (active_read_term),
        .active_read_data     (),
        .register_read_term   (register_read_term),
        .register_read_shadow (register_read_shadow),
        .register_read_data   ()
    );

endmodule
