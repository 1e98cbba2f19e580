// Unit testbench of the solver against vectors from the reference model.
`timescale 1ns / 1ps

module sic_solver_bench;

    parameter TERMS = 16;

    reg clk = 1'b0;
    reg reset = 1'b1;
    reg start = 1'b0;

    always #0.5 clk = ~clk;

    // CASE FILES
    reg [1023:0] case_directory;
    reg [31:0]   parameters [0:3];
    reg [127:0]  gram_memory [0:255];
    reg [35:0]   active_bank [0:19];
    reg [35:0]   expected_shadow [0:19];
    reg [47:0]   expected_x [0:19];
    reg [31:0]   expected_result [0:1];

    wire [4:0]       k_terms = parameters[0][4:0];
    wire [TERMS-1:0] term_mask = parameters[1][TERMS-1:0];
    wire [4:0]       iterations = parameters[2][4:0];
    wire [5:0]       block_shift = parameters[3][5:0];

    // SOLVER
    wire         gram_read;
    wire [7:0]   gram_read_address;
    reg  [127:0] gram_macro_data;
    reg  [127:0] gram_read_data;
    wire         lane_valid;
    wire [1:0]   lane_mode;
    wire         lane_accumulate;
    wire [23:0]  lane_a_re;
    wire [23:0]  lane_a_im;
    wire [23:0]  lane_b_re;
    wire [23:0]  lane_b_im;
    wire         lane_result_valid;
    wire [55:0]  lane_result_re;
    wire [55:0]  lane_result_im;
    wire [4:0]   coef_read_term;
    wire [35:0]  coef_read_data = (coef_read_term < TERMS) ? active_bank[coef_read_term] : 36'd0;
    wire         coef_write;
    wire [4:0]   coef_write_term;
    wire [35:0]  coef_write_data;
    wire         done;
    wire         breakdown;
    wire [4:0]   iterations_done;

    sic_solver #(
        .TERMS (TERMS)
    ) u_solver (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (1'b0),
        .start             (start),
        .k_terms           (k_terms),
        .term_mask         (term_mask),
        .iterations        (iterations),
        .block_shift       (block_shift),
        .gram_read         (gram_read),
        .gram_read_address (gram_read_address),
        .gram_read_data    (gram_read_data),
        .lane_valid        (lane_valid),
        .lane_mode         (lane_mode),
        .lane_accumulate   (lane_accumulate),
        .lane_a_re         (lane_a_re),
        .lane_a_im         (lane_a_im),
        .lane_b_re         (lane_b_re),
        .lane_b_im         (lane_b_im),
        .lane_result_valid (lane_result_valid),
        .lane_result_re    (lane_result_re),
        .lane_result_im    (lane_result_im),
        .coef_read_term    (coef_read_term),
        .coef_read_data    (coef_read_data),
        .coef_write        (coef_write),
        .coef_write_term   (coef_write_term),
        .coef_write_data   (coef_write_data),
        .done              (done),
        .breakdown         (breakdown),
        .iterations_done   (iterations_done)
    );

    sic_lane u_lane (
        .clk          (clk),
        .valid        (lane_valid),
        .mode         (lane_mode),
        .accumulate   (lane_accumulate),
        .a_re         (lane_a_re),
        .a_im         (lane_a_im),
        .b_re         (lane_b_re),
        .b_im         (lane_b_im),
        .addend_re    (56'd0),
        .addend_im    (56'd0),
        .result_valid (lane_result_valid),
        .result_re    (lane_result_re),
        .result_im    (lane_result_im)
    );

    // GRAM MEMORY
    // Same timing as the Gram SRAM wrapper: macro register, then output register.
    always @(posedge clk) begin
        if (gram_read)
            gram_macro_data <= gram_memory[gram_read_address];
        gram_read_data <= gram_macro_data;
    end

    // CHECKS
    integer errors = 0;
    integer cycle = 0;
    integer start_cycle = 0;
    integer done_cycle = 0;
    integer write_count = 0;
    integer done_count = 0;
    integer q_entries = 0;
    integer q_entry_cycle = 0;
    integer iteration_cycles = 0;
    integer last_write_cycle = 0;
    integer gram_reads = 0;
    integer sources;
    integer waited;
    integer stop_reason = 0;        // 1 rho at start, 2 dq, 3 rho_new
    reg     trace = 1'b0;
    reg [3:0] previous_phase = 4'd0;
    integer t;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!reset) begin
            // one lane operand source a cycle
            sources = 0;
            if (u_solver.read_kind2 != 0 && u_solver.read_kind2 != 6)
                sources = sources + 1;
            if (u_solver.second_valid2)
                sources = sources + 1;
            if (u_solver.rho_pending)
                sources = sources + 1;
            if ((u_solver.phase == 6 || u_solver.phase == 8) && u_solver.load)
                sources = sources + 1;
            if (sources > 1) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: %0d lane operand sources", cycle, sources);
            end
            // one vector read and one vector write a cycle
            if (u_solver.primary_read && u_solver.base_read) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: vector read conflict", cycle);
            end
            sources = 0;
            if (u_solver.round_kind2 != 0)
                sources = sources + 1;
            if (u_solver.lane_kind0 == 5)
                sources = sources + 1;
            if (u_solver.lane_kind1 == 5)
                sources = sources + 1;
            if (sources > 1) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: vector write conflict", cycle);
            end
            // lane result where the solver expects one
            if (lane_result_valid !== (u_solver.lane_kind3 != 0)) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: lane result valid %b, tag %0d", cycle,
                         lane_result_valid, u_solver.lane_kind3);
            end
            if (gram_read)
                gram_reads = gram_reads + 1;
            if (trace && u_solver.cg_write)
                $display("TRACE write %0d %0d %h", u_solver.cg_write_address[6:5],
                         u_solver.cg_write_address[4:0], u_solver.cg_write_value);
            if (trace && u_solver.phase == 5 && u_solver.step == 0)
                $display("TRACE dq %0d rho %0d", $signed(u_solver.dq_accumulator),
                         u_solver.accumulator);
            if (trace && u_solver.phase == 8 && u_solver.step == 0)
                $display("TRACE rho_new %0d alpha %0d r_shift %0d x_shift %0d",
                         u_solver.accumulator, u_solver.alpha_mantissa, u_solver.r_shift,
                         u_solver.x_shift);
            if (trace && u_solver.phase == 10)
                $display("TRACE beta %0d d_shift %0d", u_solver.beta_mantissa, u_solver.d_shift);
            // iteration length, from one q pass start to the next
            if (u_solver.phase == 4 && previous_phase != 4) begin
                if (q_entries == 1)
                    iteration_cycles = cycle - q_entry_cycle;
                q_entries = q_entries + 1;
                q_entry_cycle = cycle;
            end
            if (u_solver.phase == 11 && previous_phase == 3)
                stop_reason = 1;
            if (u_solver.phase == 11 && previous_phase == 5)
                stop_reason = 2;
            if (u_solver.phase == 11 && previous_phase == 10 && u_solver.stopped)
                stop_reason = 3;
            previous_phase = u_solver.phase;
            if (coef_write) begin
                if (coef_write_term !== write_count[4:0]) begin
                    errors = errors + 1;
                    $display("ERROR shadow write %0d to term %0d", write_count, coef_write_term);
                end else if (coef_write_data !== expected_shadow[write_count]) begin
                    errors = errors + 1;
                    $display("ERROR shadow term %0d: got %h, expected %h", write_count,
                             coef_write_data, expected_shadow[write_count]);
                end
                write_count = write_count + 1;
                last_write_cycle = cycle;
            end
            if (done) begin
                done_count = done_count + 1;
                done_cycle = cycle;
                if (breakdown !== expected_result[1][0]) begin
                    errors = errors + 1;
                    $display("ERROR breakdown %b, expected %0d", breakdown, expected_result[1]);
                end
                if (iterations_done !== expected_result[0][4:0]) begin
                    errors = errors + 1;
                    $display("ERROR iterations_done %0d, expected %0d", iterations_done,
                             expected_result[0]);
                end
            end else if (breakdown) begin
                errors = errors + 1;
                $display("ERROR breakdown without done at cycle %0d", cycle);
            end
        end
    end

    // SEQUENCE
    initial begin
        if (!$value$plusargs("case=%s", case_directory)) begin
            $display("ERROR no +case= given");
            $finish;
        end
        trace = $test$plusargs("trace");
        $readmemh({case_directory, "/parameters.hex"}, parameters);
        $readmemh({case_directory, "/gram.hex"}, gram_memory);
        $readmemh({case_directory, "/coef_in.hex"}, active_bank);
        $readmemh({case_directory, "/shadow.hex"}, expected_shadow);
        $readmemh({case_directory, "/x.hex"}, expected_x);
        $readmemh({case_directory, "/result.hex"}, expected_result);
        repeat (6) @(posedge clk);
        #0.1 reset = 1'b0;
        repeat (3) @(posedge clk);
        #0.1 start = 1'b1;
        start_cycle = cycle;
        @(posedge clk);
        #0.1 start = 1'b0;
        waited = 0;
        while (done_count == 0 && waited < 20000) begin
            @(posedge clk);
            waited = waited + 1;
        end
        if (done_count == 0) begin
            errors = errors + 1;
            $display("ERROR no done within 20000 cycles");
        end
        repeat (5) @(posedge clk);
        if (done_count != 1) begin
            errors = errors + 1;
            $display("ERROR done pulsed %0d times", done_count);
        end
        if (write_count != TERMS) begin
            errors = errors + 1;
            $display("ERROR %0d shadow writes, expected %0d", write_count, TERMS);
        end
        if (done_cycle <= last_write_cycle) begin
            errors = errors + 1;
            $display("ERROR done at cycle %0d, last write at %0d", done_cycle, last_write_cycle);
        end
        if (expected_result[0] != 0) begin
            for (t = 0; t < k_terms; t = t + 1) begin
                if (u_solver.u_cg_ram.u_sram.mem[96 + t][47:0] !== expected_x[t]) begin
                    errors = errors + 1;
                    $display("ERROR x[%0d]: got %h, expected %h", t,
                             u_solver.u_cg_ram.u_sram.mem[96 + t][47:0], expected_x[t]);
                end
            end
        end
        $display("FIGURE solve_cycles %0d", done_cycle - start_cycle);
        $display("FIGURE iteration_cycles %0d", iteration_cycles);
        $display("FIGURE gram_reads %0d", gram_reads);
        $display("FIGURE stop_reason %0d", stop_reason);
        if (errors == 0)
            $display("RESULT PASS");
        else
            $display("RESULT FAIL %0d errors", errors);
        $finish;
    end

endmodule
