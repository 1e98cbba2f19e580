// GMP self-interference canceller with refit engine and AHB-Lite registers.
module sic_top #(
    parameter TERMS = 16
) (
    input  wire         core_clk,
    input  wire         fabric_clk,
    input  wire         core_rst_n,
    input  wire         fabric_rst_n,

    input  wire [31:0]  tx_tdata,
    input  wire         tx_tvalid,
    output wire         tx_tready,

    input  wire [31:0]  rx_tdata,
    input  wire         rx_tvalid,
    output wire         rx_tready,

    output wire [31:0]  cancel_tdata,
    output wire         cancel_tvalid,
    input  wire         cancel_tready,

    input  wire [255:0] dl_in_data,
    input  wire         dl_in_valid,
    output wire [255:0] dl_out_data,
    output wire         dl_out_valid,

    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [2:0]   hburst,
    input  wire [3:0]   hprot,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire [31:0]  hrdata,
    output wire         hreadyout,
    output wire         hresp,
    output wire         irq,

    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // RESETS
    wire core_reset;
    wire core_reset_fabric;
    wire fabric_reset;
    wire fabric_reset_core;

    sic_reset_sync u_core_reset_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .reset (core_reset)
    );

    sic_reset_sync u_core_reset_fabric_sync (
        .clk   (fabric_clk),
        .rst_n (core_rst_n),
        .reset (core_reset_fabric)
    );

    sic_reset_sync u_fabric_reset_sync (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .reset (fabric_reset)
    );

    sic_reset_sync u_fabric_reset_core_sync (
        .clk   (core_clk),
        .rst_n (fabric_rst_n),
        .reset (fabric_reset_core)
    );

    // CONTROL AND STATUS
    wire             refit_start;
    wire             refit_continuous;
    wire             register_swap;
    wire [TERMS-1:0] term_mask;
    wire [7:0]       loop_delay;
    wire [4:0]       iterations;
    wire             refit_busy;
    wire             refit_done;
    wire             capture_restart;
    wire             solve_breakdown;
    wire [5:0]       solve_block_shift;
    wire [4:0]       solve_iterations;
    wire             cancel_discard;

    // COEFFICIENT BANKS
    wire        refit_coef_write;
    wire [4:0]  refit_coef_write_term;
    wire [35:0] refit_coef_write_data;
    wire [4:0]  refit_coef_read_term;
    wire [35:0] refit_coef_read_data;
    wire        refit_swap;

    wire        register_coef_write;
    wire [4:0]  register_coef_write_term;
    wire [35:0] register_coef_write_data;
    wire [4:0]  register_coef_read_term;
    wire        register_coef_read_shadow;
    wire [35:0] register_coef_read_data;

    // The register port refuses shadow writes and swaps while a refit is
    // busy, and the refit writes only while busy, so the two never meet.
    wire        coef_write      = refit_coef_write | register_coef_write;
    wire [4:0]  coef_write_term = refit_coef_write ? refit_coef_write_term : register_coef_write_term;
    wire [35:0] coef_write_data = refit_coef_write ? refit_coef_write_data : register_coef_write_data;
    wire        coef_swap       = refit_swap | register_swap;

    // CANCEL PATH
    wire        tap_valid;
    wire [31:0] tap_data;

    sic_cancel_path #(
        .TERMS (TERMS)
    ) u_cancel (
        .clk                    (core_clk),
        .reset                  (core_reset),
        .scan_en                (scan_en),
        .tx_tdata               (tx_tdata),
        .tx_tvalid              (tx_tvalid),
        .tx_tready              (tx_tready),
        .cancel_tdata           (cancel_tdata),
        .cancel_tvalid          (cancel_tvalid),
        .cancel_tready          (cancel_tready),
        .term_mask              (term_mask),
        .tap_valid              (tap_valid),
        .tap_data               (tap_data),
        .discard                (cancel_discard),
        .coef_write             (coef_write),
        .coef_write_term        (coef_write_term),
        .coef_write_data        (coef_write_data),
        .coef_swap              (coef_swap),
        .active_read_term       (refit_coef_read_term),
        .active_read_data       (refit_coef_read_data),
        .register_read_term     (register_coef_read_term),
        .register_read_shadow   (register_coef_read_shadow),
        .register_read_data     (register_coef_read_data)
    );

    // REFIT ENGINE
    sic_refit #(
        .TERMS (TERMS)
    ) u_refit (
        .clk              (core_clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .tap_valid        (tap_valid),
        .tap_data         (tap_data),
        .rx_tdata         (rx_tdata),
        .rx_tvalid        (rx_tvalid),
        .rx_tready        (rx_tready),
        .start            (refit_start),
        .continuous       (refit_continuous),
        .term_mask        (term_mask),
        .loop_delay       (loop_delay),
        .iterations       (iterations),
        .busy             (refit_busy),
        .done             (refit_done),
        .restart          (capture_restart),
        .breakdown        (solve_breakdown),
        .block_shift      (solve_block_shift),
        .iterations_done  (solve_iterations),
        .coef_read_term   (refit_coef_read_term),
        .coef_read_data   (refit_coef_read_data),
        .coef_write       (refit_coef_write),
        .coef_write_term  (refit_coef_write_term),
        .coef_write_data  (refit_coef_write_data),
        .swap             (refit_swap)
    );

    // REGISTER PORT
    sic_register_port #(
        .TERMS (TERMS)
    ) u_registers (
        .core_clk           (core_clk),
        .fabric_clk         (fabric_clk),
        .core_reset         (core_reset),
        .core_reset_fabric  (core_reset_fabric),
        .fabric_reset       (fabric_reset),
        .fabric_reset_core  (fabric_reset_core),
        .scan_en            (scan_en),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hburst             (hburst),
        .hprot              (hprot),
        .hwdata             (hwdata),
        .hready             (hready),
        .hrdata             (hrdata),
        .hreadyout          (hreadyout),
        .hresp              (hresp),
        .irq                (irq),
        .refit_start        (refit_start),
        .refit_continuous   (refit_continuous),
        .swap               (register_swap),
        .term_mask          (term_mask),
        .loop_delay         (loop_delay),
        .iterations         (iterations),
        .refit_busy         (refit_busy),
        .refit_done         (refit_done),
        .capture_restart    (capture_restart),
        .solve_breakdown    (solve_breakdown),
        .solve_block_shift  (solve_block_shift),
        .solve_iterations   (solve_iterations),
        .cancel_discard     (cancel_discard),
        .coef_write         (register_coef_write),
        .coef_write_term    (register_coef_write_term),
        .coef_write_data    (register_coef_write_data),
        .coef_read_term     (register_coef_read_term),
        .coef_read_shadow   (register_coef_read_shadow),
        .coef_read_data     (register_coef_read_data)
    );

    // DFE BUS
    sic_bus_stages u_bus (
        .clk       (core_clk),
        .in_data   (dl_in_data),
        .in_valid  (dl_in_valid),
        .out_data  (dl_out_data),
        .out_valid (dl_out_valid)
    );

    // SCAN
    // The chains are stitched after placement, which drives these ports.
    assign scan_out = 16'b0;

endmodule
