// Cancel path: input stage, basis and multiplier array.
module sic_cancel_path #(
    parameter TERMS = 16
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_en,

    input  wire [31:0]      tx_tdata,
    input  wire             tx_tvalid,
    output wire             tx_tready,

    output wire [31:0]      cancel_tdata,
    output wire             cancel_tvalid,
    input  wire             cancel_tready,

    input  wire [TERMS-1:0] term_mask,
    output wire             tap_valid,
    output wire [31:0]      tap_data,
    output wire             discard,

    input  wire             coef_write,
    input  wire [4:0]       coef_write_term,
    input  wire [35:0]      coef_write_data,
    input  wire             coef_swap,
    input  wire [4:0]       active_read_term,
    output wire [35:0]      active_read_data,
    input  wire [4:0]       register_read_term,
    input  wire             register_read_shadow,
    output wire [35:0]      register_read_data
);

    wire                accept;
    wire [31:0]         sample;
    wire [TERMS-1:0]    sample_mask;
    wire                basis_clk;
    wire                basis_busy;
    wire [TERMS*36-1:0] terms;

    // BASIS CLOCK GATE

    sic_clock_gate u_basis_gate (
        .clk         (clk),
        .enable      (accept | basis_busy | reset),
        .test_enable (scan_en),
        .gated_clk   (basis_clk)
    );

    // INPUT STAGE
    sic_input_stage #(
        .TERMS (TERMS)
    ) u_input (
        .clk         (clk),
        .basis_clk   (basis_clk),
        .reset       (reset),
        .tx_tdata    (tx_tdata),
        .tx_tvalid   (tx_tvalid),
        .tx_tready   (tx_tready),
        .term_mask   (term_mask),
        .accept      (accept),
        .sample      (sample),
        .sample_mask (sample_mask),
        .tap_valid   (tap_valid),
        .tap_data    (tap_data)
    );

    // BASIS
    sic_basis #(
        .TERMS (TERMS)
    ) u_basis (
        .clk      (basis_clk),
        .reset    (reset),
        .accept   (accept),
        .incoming (tx_tdata),
        .sample   (sample),
        .busy     (basis_busy),
        .terms    (terms)
    );

    // ARRAY
    sic_array #(
        .TERMS (TERMS)
    ) u_array (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .accept               (accept),
        .term_mask            (term_mask),
        .sample_mask          (sample_mask),
        .terms                (terms),
        .cancel_tdata         (cancel_tdata),
        .cancel_tvalid        (cancel_tvalid),
        .cancel_tready        (cancel_tready),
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

endmodule
