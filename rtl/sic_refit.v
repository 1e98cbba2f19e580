// Refit engine: capture, term generation, Gram accumulation and CG solve.
module sic_refit #(
    parameter TERMS = 16
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_en,

    input  wire             tap_valid,
    input  wire [31:0]      tap_data,

    input  wire [31:0]      rx_tdata,
    input  wire             rx_tvalid,
    output wire             rx_tready,

    input  wire             start,
    input  wire             continuous,
    input  wire [TERMS-1:0] term_mask,
    input  wire [7:0]       loop_delay,
    input  wire [4:0]       iterations,
    output wire             busy,
    output reg              done,
    output wire             restart,
    output reg              breakdown,
    output reg  [5:0]       block_shift,
    output reg  [4:0]       iterations_done,

    output wire [4:0]       coef_read_term,
    input  wire [35:0]      coef_read_data,
    output wire             coef_write,
    output wire [4:0]       coef_write_term,
    output wire [35:0]      coef_write_data,
    output reg              swap
);

    // FITTED TERMS
    reg [4:0] highest_terms;

    integer term;

    always @(*) begin
        highest_terms = 5'd0;
        for (term = 0; term < TERMS; term = term + 1)
            if (term_mask[term])
                highest_terms = term[4:0] + 5'd1;
    end

    function [1:0] largest_lag;
        input [4:0] terms;
        if (terms >= 5'd9)
            largest_lag = 2'd3;
        else if (terms >= 5'd4)
            largest_lag = 2'd2;
        else if (terms >= 5'd2)
            largest_lag = 2'd1;
        else
            largest_lag = 2'd0;
    endfunction

    // REFIT CONTROL
    reg  running;
    wire start_refit = (start | continuous) & ~running;

    reg [TERMS-1:0] refit_mask;
    reg [7:0]       refit_loop_delay;
    reg [4:0]       refit_iterations;
    reg [4:0]       k_terms;
    reg [1:0]       lag;

    always @(posedge clk)
        if (start_refit) begin
            refit_mask       <= term_mask;
            refit_loop_delay <= loop_delay;
            refit_iterations <= iterations;
            k_terms          <= highest_terms;
            lag              <= largest_lag(highest_terms);
        end

    reg  launch;
    reg  arm;
    reg  gathering;
    reg  solver_start;
    reg  solver_owns;
    wire gram_done;
    wire solver_done;
    wire solver_breakdown;
    wire [4:0] solver_iterations;
    wire [5:0] gram_block_shift;

    always @(posedge clk) begin
        if (reset) begin
            running      <= 1'b0;
            launch       <= 1'b0;
            arm          <= 1'b0;
            gathering    <= 1'b0;
            solver_start <= 1'b0;
            solver_owns  <= 1'b0;
            swap         <= 1'b0;
            done         <= 1'b0;
            breakdown    <= 1'b0;
        end else begin
            launch       <= start_refit;
            arm          <= launch;
            solver_start <= gram_done;
            swap         <= solver_done;
            done         <= solver_done;
            breakdown    <= solver_done & solver_breakdown;
            if (start_refit)
                running <= 1'b1;
            else if (swap)
                running <= 1'b0;
            if (start_refit)
                gathering <= 1'b1;
            else if (gram_done)
                gathering <= 1'b0;
            if (gram_done)
                solver_owns <= 1'b1;
            else if (solver_done)
                solver_owns <= 1'b0;
        end
    end

    // SWAP SETTLING
    // BUSY stays high for eight cycles after the refit's swap. The sample
    // accepted before the swap reads the old bank for seven more edges, and
    // a register shadow write must not reach it. In continuous mode this
    // also covers the cycle between two refits.
    reg [7:0] settling;

    always @(posedge clk) begin
        if (reset)
            settling <= 8'd0;
        else
            settling <= {settling[6:0], swap};
    end

    assign busy = running | (|settling);

    // Held values, valid from the cycle of the done pulse on.
    always @(posedge clk) begin
        if (reset) begin
            block_shift     <= 6'd0;
            iterations_done <= 5'd0;
        end else if (solver_done) begin
            block_shift     <= gram_block_shift;
            iterations_done <= solver_iterations;
        end
    end

    // CAPTURE
    wire       capture_restart;
    wire [8:0] sample_count;
    wire       read_request;
    wire [7:0] read_address;
    wire       read_grant;
    wire [31:0] transmit_read_data;
    wire [31:0] residual_read_data;

    sic_capture u_capture (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .clock_enable       (gathering),
        .arm                (arm),
        .loop_delay         (refit_loop_delay),
        .tap_valid          (tap_valid),
        .tap_data           (tap_data),
        .rx_tdata           (rx_tdata),
        .rx_tvalid          (rx_tvalid),
        .rx_tready          (rx_tready),
        .restart            (capture_restart),
        .sample_count       (sample_count),
        .read_request       (read_request),
        .read_address       (read_address),
        .read_grant         (read_grant),
        .transmit_read_data (transmit_read_data),
        .residual_read_data (residual_read_data)
    );

    assign restart = capture_restart;

    // LANE CLOCK GATE
    // The term generator, the Gram unit and the lane share this gate.
    wire lane_clk;

    sic_clock_gate u_lane_clock_gate (
        .clk         (clk),
        .enable      (gathering | solver_owns | reset),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // TERM GENERATOR
    // Clear again on the arming edge, when the capture's sample count
    // returns to zero. Until then it still reads 256 from the last capture.
    wire gram_clear = launch | arm | capture_restart;

    wire        pair_ready;
    wire        pair_history;
    wire        pair_first;
    wire        pair_last;
    wire        pair_single;
    wire        advance;
    wire [4:0]  x_term;
    wire        x_sample_b;
    wire [35:0] x_value;
    wire [4:0]  y_term;
    wire        y_sample_b;
    wire        y_residual;
    wire [35:0] y_value;

    sic_term_generator #(
        .TERMS (TERMS)
    ) u_term_generator (
        .clk                (lane_clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .clear              (gram_clear),
        .lag                (lag),
        .sample_count       (sample_count),
        .read_request       (read_request),
        .read_address       (read_address),
        .read_grant         (read_grant),
        .transmit_read_data (transmit_read_data),
        .residual_read_data (residual_read_data),
        .pair_ready         (pair_ready),
        .pair_history       (pair_history),
        .pair_first         (pair_first),
        .pair_last          (pair_last),
        .pair_single        (pair_single),
        .advance            (advance),
        .x_term             (x_term),
        .x_sample_b         (x_sample_b),
        .x_value            (x_value),
        .y_term             (y_term),
        .y_sample_b         (y_sample_b),
        .y_residual         (y_residual),
        .y_value            (y_value)
    );

    // GRAM
    wire        gram_lane_valid;
    wire [1:0]  gram_lane_mode;
    wire        gram_lane_accumulate;
    wire [23:0] gram_lane_a_re;
    wire [23:0] gram_lane_a_im;
    wire [23:0] gram_lane_b_re;
    wire [23:0] gram_lane_b_im;
    wire [55:0] gram_lane_addend_re;
    wire [55:0] gram_lane_addend_im;
    wire        lane_result_valid;
    wire [55:0] lane_result_re;
    wire [55:0] lane_result_im;
    wire        gram_read;
    wire [7:0]  gram_read_address;
    wire [127:0] gram_read_data;

    sic_gram #(
        .TERMS (TERMS)
    ) u_gram (
        .clk                 (lane_clk),
        .reset               (reset),
        .clear               (gram_clear),
        .k_terms             (k_terms),
        .term_mask           (refit_mask),
        .pair_ready          (pair_ready),
        .pair_history        (pair_history),
        .pair_first          (pair_first),
        .pair_last           (pair_last),
        .pair_single         (pair_single),
        .advance             (advance),
        .x_term              (x_term),
        .x_sample_b          (x_sample_b),
        .x_value             (x_value),
        .y_term              (y_term),
        .y_sample_b          (y_sample_b),
        .y_residual          (y_residual),
        .y_value             (y_value),
        .lane_valid          (gram_lane_valid),
        .lane_mode           (gram_lane_mode),
        .lane_accumulate     (gram_lane_accumulate),
        .lane_a_re           (gram_lane_a_re),
        .lane_a_im           (gram_lane_a_im),
        .lane_b_re           (gram_lane_b_re),
        .lane_b_im           (gram_lane_b_im),
        .lane_addend_re      (gram_lane_addend_re),
        .lane_addend_im      (gram_lane_addend_im),
        .lane_result_re      (lane_result_re[47:0]),
        .lane_result_im      (lane_result_im[47:0]),
        .solver_owns         (solver_owns),
        .solver_read         (gram_read),
        .solver_read_address (gram_read_address),
        .solver_read_data    (gram_read_data),
        .done                (gram_done),
        .block_shift         (gram_block_shift)
    );

    // SOLVER
    wire        solver_lane_valid;
    wire [1:0]  solver_lane_mode;
    wire        solver_lane_accumulate;
    wire [23:0] solver_lane_a_re;
    wire [23:0] solver_lane_a_im;
    wire [23:0] solver_lane_b_re;
    wire [23:0] solver_lane_b_im;

    sic_solver #(
        .TERMS (TERMS)
    ) u_solver (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .start             (solver_start),
        .k_terms           (k_terms),
        .term_mask         (refit_mask),
        .iterations        (refit_iterations),
        .block_shift       (gram_block_shift),
        .gram_read         (gram_read),
        .gram_read_address (gram_read_address),
        .gram_read_data    (gram_read_data),
        .lane_valid        (solver_lane_valid),
        .lane_mode         (solver_lane_mode),
        .lane_accumulate   (solver_lane_accumulate),
        .lane_a_re         (solver_lane_a_re),
        .lane_a_im         (solver_lane_a_im),
        .lane_b_re         (solver_lane_b_re),
        .lane_b_im         (solver_lane_b_im),
        .lane_result_valid (lane_result_valid),
        .lane_result_re    (lane_result_re),
        .lane_result_im    (lane_result_im),
        .coef_read_term    (coef_read_term),
        .coef_read_data    (coef_read_data),
        .coef_write        (coef_write),
        .coef_write_term   (coef_write_term),
        .coef_write_data   (coef_write_data),
        .done              (solver_done),
        .breakdown         (solver_breakdown),
        .iterations_done   (solver_iterations)
    );

    // LANE
    // The solver owns the lane from its start to its done, with addend zero.
    // Each operand group has its own copy of the ownership flag in a module
    // of its own, so that synthesis cannot merge the copies. One flag drove
    // some 400 selects and was the worst routed path.
    wire [3:0]  lane_control;
    wire [23:0] lane_a_re;
    wire [23:0] lane_a_im;
    wire [23:0] lane_b_re;
    wire [23:0] lane_b_im;
    wire [55:0] lane_addend_re;
    wire [55:0] lane_addend_im;

    sic_lane_select #(.WIDTH(4)) u_select_control (
        .clk          (clk),
        .reset        (reset),
        .take         (gram_done),
        .release_lane (solver_done),
        .solver       ({solver_lane_valid, solver_lane_mode, solver_lane_accumulate}),
        .gram         ({gram_lane_valid, gram_lane_mode, gram_lane_accumulate}),
        .selected     (lane_control)
    );

    sic_lane_select #(.WIDTH(24)) u_select_a_re (
        .clk          (clk),
        .reset        (reset),
        .take         (gram_done),
        .release_lane (solver_done),
        .solver       (solver_lane_a_re),
        .gram         (gram_lane_a_re),
        .selected     (lane_a_re)
    );

    sic_lane_select #(.WIDTH(24)) u_select_a_im (
        .clk          (clk),
        .reset        (reset),
        .take         (gram_done),
        .release_lane (solver_done),
        .solver       (solver_lane_a_im),
        .gram         (gram_lane_a_im),
        .selected     (lane_a_im)
    );

    sic_lane_select #(.WIDTH(24)) u_select_b_re (
        .clk          (clk),
        .reset        (reset),
        .take         (gram_done),
        .release_lane (solver_done),
        .solver       (solver_lane_b_re),
        .gram         (gram_lane_b_re),
        .selected     (lane_b_re)
    );

    sic_lane_select #(.WIDTH(24)) u_select_b_im (
        .clk          (clk),
        .reset        (reset),
        .take         (gram_done),
        .release_lane (solver_done),
        .solver       (solver_lane_b_im),
        .gram         (gram_lane_b_im),
        .selected     (lane_b_im)
    );

    sic_lane_select #(.WIDTH(56)) u_select_addend_re (
        .clk          (clk),
        .reset        (reset),
        .take         (gram_done),
        .release_lane (solver_done),
        .solver       (56'd0),
        .gram         (gram_lane_addend_re),
        .selected     (lane_addend_re)
    );

    sic_lane_select #(.WIDTH(56)) u_select_addend_im (
        .clk          (clk),
        .reset        (reset),
        .take         (gram_done),
        .release_lane (solver_done),
        .solver       (56'd0),
        .gram         (gram_lane_addend_im),
        .selected     (lane_addend_im)
    );

    sic_lane u_lane (
        .clk          (lane_clk),
        .valid        (lane_control[3]),
        .mode         (lane_control[2:1]),
        .accumulate   (lane_control[0]),
        .a_re         (lane_a_re),
        .a_im         (lane_a_im),
        .b_re         (lane_b_re),
        .b_im         (lane_b_im),
        .addend_re    (lane_addend_re),
        .addend_im    (lane_addend_im),
        .result_valid (lane_result_valid),
        .result_re    (lane_result_re),
        .result_im    (lane_result_im)
    );

endmodule
