// AHB-Lite register port with its clock-crossing bridge and interrupt.
module sic_register_port #(
    parameter TERMS = 16
) (
    input  wire             core_clk,
    input  wire             fabric_clk,
    input  wire             core_reset,
    input  wire             core_reset_fabric,
    input  wire             fabric_reset,
    input  wire             fabric_reset_core,
    input  wire             scan_en,

    input  wire             hsel,
    input  wire [11:0]      haddr,
    input  wire [1:0]       htrans,
    input  wire             hwrite,
    input  wire [2:0]       hsize,
    input  wire [2:0]       hburst,
    input  wire [3:0]       hprot,
    input  wire [31:0]      hwdata,
    input  wire             hready,
    output wire [31:0]      hrdata,
    output wire             hreadyout,
    output wire             hresp,
    output wire             irq,

    output wire             refit_start,
    output wire             refit_continuous,
    output wire             swap,
    output wire [TERMS-1:0] term_mask,
    output wire [7:0]       loop_delay,
    output wire [4:0]       iterations,
    input  wire             refit_busy,
    input  wire             refit_done,
    input  wire             capture_restart,
    input  wire             solve_breakdown,
    input  wire [5:0]       solve_block_shift,
    input  wire [4:0]       solve_iterations,
    input  wire             cancel_discard,

    output wire             coef_write,
    output wire [4:0]       coef_write_term,
    output wire [35:0]      coef_write_data,
    output wire [4:0]       coef_read_term,
    output wire             coef_read_shadow,
    input  wire [35:0]      coef_read_data
);

    // FABRIC SIDE
    wire        request;
    wire [7:0]  request_address;
    wire        request_write;
    wire [31:0] request_data;
    wire        request_q;
    wire        response_valid;
    wire        acknowledge;
    wire [31:0] response_data;
    wire        response_error;
    wire        irq_level;

    sic_ahb_slave #(
        .TERMS (TERMS)
    ) u_slave (
        .clk              (fabric_clk),
        .reset            (fabric_reset),
        .core_reset       (core_reset_fabric),
        .scan_en          (scan_en),
        .hsel             (hsel),
        .haddr            (haddr),
        .htrans           (htrans),
        .hwrite           (hwrite),
        .hsize            (hsize),
        .hwdata           (hwdata),
        .hready           (hready),
        .hrdata           (hrdata),
        .hreadyout        (hreadyout),
        .hresp            (hresp),
        .request          (request),
        .request_address  (request_address),
        .request_write    (request_write),
        .request_data     (request_data),
        .response_valid   (response_valid),
        .response_data    (response_data),
        .response_error   (response_error)
    );

    sic_bridge_fabric u_bridge_fabric (
        .clk            (fabric_clk),
        .reset          (fabric_reset),
        .request        (request),
        .response_valid (response_valid),
        .request_q      (request_q),
        .acknowledge    (acknowledge),
        .irq_level      (irq_level),
        .irq            (irq)
    );

    // CORE SIDE
    wire        register_clk;
    wire        bridge_active;
    wire        access;
    wire [7:0]  access_address;
    wire        access_write;
    wire [31:0] access_data;
    wire [31:0] read_data;
    wire        read_error;

    sic_clock_gate u_register_gate (
        .clk         (core_clk),
        .enable      (bridge_active | core_reset),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
    );

    sic_bridge_core u_bridge_core (
        .clk             (core_clk),
        .gated_clk       (register_clk),
        .reset           (core_reset),
        .fabric_reset    (fabric_reset_core),
        .request         (request_q),
        .request_address (request_address),
        .request_write   (request_write),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .response_data   (response_data),
        .response_error  (response_error),
        .active          (bridge_active),
        .access          (access),
        .access_address  (access_address),
        .access_write    (access_write),
        .access_data     (access_data),
        .read_data       (read_data),
        .read_error      (read_error)
    );

    sic_register_file #(
        .TERMS (TERMS)
    ) u_register_file (
        .clk               (core_clk),
        .gated_clk         (register_clk),
        .reset             (core_reset),
        .access            (access),
        .address           (access_address),
        .write             (access_write),
        .write_data        (access_data),
        .read_data         (read_data),
        .error             (read_error),
        .refit_start       (refit_start),
        .refit_continuous  (refit_continuous),
        .swap              (swap),
        .term_mask         (term_mask),
        .loop_delay        (loop_delay),
        .iterations        (iterations),
        .refit_busy        (refit_busy),
        .refit_done        (refit_done),
        .capture_restart   (capture_restart),
        .solve_breakdown   (solve_breakdown),
        .solve_block_shift (solve_block_shift),
        .solve_iterations  (solve_iterations),
        .cancel_discard    (cancel_discard),
        .coef_write        (coef_write),
        .coef_write_term   (coef_write_term),
        .coef_write_data   (coef_write_data),
        .coef_read_term    (coef_read_term),
        .coef_read_shadow  (coef_read_shadow),
        .coef_read_data    (coef_read_data),
        .irq_level         (irq_level)
    );

endmodule
