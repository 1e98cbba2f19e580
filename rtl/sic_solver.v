// Conjugate-gradient solver of the refit with its vector memory and coefficient update.
module sic_solver #(
    parameter TERMS = 16
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_en,
    input  wire             start,
    input  wire [4:0]       k_terms,
    input  wire [TERMS-1:0] term_mask,
    input  wire [4:0]       iterations,
    input  wire [5:0]       block_shift,
    output wire             gram_read,
    output wire [7:0]       gram_read_address,
    input  wire [127:0]     gram_read_data,
    output wire             lane_valid,
    output wire [1:0]       lane_mode,
    output wire             lane_accumulate,
    output wire [23:0]      lane_a_re,
    output wire [23:0]      lane_a_im,
    output wire [23:0]      lane_b_re,
    output wire [23:0]      lane_b_im,
    input  wire             lane_result_valid,
    input  wire [55:0]      lane_result_re,
    input  wire [55:0]      lane_result_im,
    output wire [4:0]       coef_read_term,
    input  wire [35:0]      coef_read_data,
    output wire             coef_write,
    output wire [4:0]       coef_write_term,
    output wire [35:0]      coef_write_data,
    output wire             done,
    output wire             breakdown,
    output wire [4:0]       iterations_done
);

    // CONSTANTS
    localparam [3:0] PHASE_IDLE = 4'd0;
    localparam [3:0] PHASE_SETUP = 4'd1;
    localparam [3:0] PHASE_START = 4'd2;
    localparam [3:0] PHASE_NORM = 4'd3;
    localparam [3:0] PHASE_Q = 4'd4;
    localparam [3:0] PHASE_CHECK = 4'd5;
    localparam [3:0] PHASE_RECIP = 4'd6;
    localparam [3:0] PHASE_PASS1 = 4'd7;
    localparam [3:0] PHASE_BETA = 4'd8;
    localparam [3:0] PHASE_PASS2 = 4'd9;
    localparam [3:0] PHASE_NEXT = 4'd10;
    localparam [3:0] PHASE_UPDATE = 4'd11;
    localparam [3:0] PHASE_DRAIN = 4'd12;
    localparam [3:0] PHASE_DONE = 4'd13;

    localparam [2:0] READ_NONE = 3'd0;
    localparam [2:0] READ_ROW = 3'd1;     // A[i][j] and d[j] for q
    localparam [2:0] READ_DQ = 3'd2;      // d[i] for d^H q
    localparam [2:0] READ_CROSS = 3'd3;   // b[i] for r = d = b
    localparam [2:0] READ_Q = 3'd4;       // q[i] for the r update
    localparam [2:0] READ_D = 3'd5;       // d[i] for the x and d updates
    localparam [2:0] READ_X = 3'd6;       // x[t] for the coefficient update

    localparam [3:0] LANE_NONE = 4'd0;
    localparam [3:0] LANE_ROW = 4'd1;
    localparam [3:0] LANE_ROW_LAST = 4'd2;
    localparam [3:0] LANE_DQ = 4'd3;
    localparam [3:0] LANE_RHO = 4'd4;
    localparam [3:0] LANE_CROSS = 4'd5;
    localparam [3:0] LANE_R = 4'd6;
    localparam [3:0] LANE_X = 4'd7;
    localparam [3:0] LANE_D = 4'd8;
    localparam [3:0] LANE_PRODUCT_A = 4'd9;
    localparam [3:0] LANE_PRODUCT_B = 4'd10;
    localparam [3:0] LANE_RECIP_A = 4'd11;
    localparam [3:0] LANE_RECIP_B = 4'd12;
    localparam [3:0] LANE_ALPHA = 4'd13;
    localparam [3:0] LANE_BETA = 4'd14;

    localparam [1:0] VECTOR_R = 2'd0;
    localparam [1:0] VECTOR_D = 2'd1;
    localparam [1:0] VECTOR_Q = 2'd2;
    localparam [1:0] VECTOR_X = 2'd3;

    localparam [31:0] LAST_TERM = TERMS - 1;

    // CLOCK GATE
    reg  busy;
    wire gated_clk;

    sic_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy | start | reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // SEQUENCER STATE
    reg [3:0] phase;
    reg [3:0] drain_target;
    reg [4:0] step;
    reg [4:0] k_count;
    reg [4:0] iteration_limit;
    reg [5:0] shift_amount;
    reg [7:0] triangle_size;
    reg [4:0] element;
    reg [1:0] slot;
    reg [4:0] row;
    reg [4:0] column;
    reg [7:0] gram_address;
    reg [4:0] lower_step;
    reg [7:0] row_start;
    reg       x_zero;           // no x update applied yet, so x reads as zero
    reg       stopped;
    reg       dq_small;
    reg [4:0] iteration_count;

    wire [9:0] triangle_product = {5'd0, k_terms} * {5'd0, k_terms - 5'd1};
    wire [4:0] last_column = (k_count > 5'd4) ? k_count : 5'd4;
    wire [4:0] last_element = k_count - 5'd1;

    // PIPELINE TAGS
    reg [2:0]  read_kind1;
    reg [2:0]  read_kind2;
    reg [4:0]  read_index1;
    reg [4:0]  read_index2;
    reg [4:0]  read_info1;
    reg [4:0]  read_info2;
    reg        second_valid1;
    reg        second_valid2;
    reg [4:0]  second_index1;
    reg [4:0]  second_index2;
    reg [3:0]  lane_kind0;
    reg [3:0]  lane_kind1;
    reg [3:0]  lane_kind2;
    reg [3:0]  lane_kind3;
    reg [4:0]  lane_index0;
    reg [4:0]  lane_index1;
    reg [4:0]  lane_index2;
    reg [4:0]  lane_index3;
    reg [3:0]  round_kind1;
    reg [3:0]  round_kind2;
    reg [4:0]  round_index1;
    reg [4:0]  round_index2;
    reg        rho_pending;
    reg        update_valid;
    reg        coef_write_q;

    wire pipeline_busy = (read_kind1 != READ_NONE) | (read_kind2 != READ_NONE) | second_valid1 |
                         second_valid2 | (lane_kind0 != LANE_NONE) | (lane_kind1 != LANE_NONE) |
                         (lane_kind2 != LANE_NONE) | (lane_kind3 != LANE_NONE) |
                         (round_kind1 != LANE_NONE) | (round_kind2 != LANE_NONE) | rho_pending |
                         update_valid | coef_write_q;

    // SCALARS
    reg  [55:0] accumulator;        // rho, then rho_new
    reg  [55:0] dq_accumulator;
    reg  [22:0] rho_mantissa;
    reg  [6:0]  rho_exponent;
    reg  [23:0] recip_a;            // reciprocal of the dq mantissa
    reg  [23:0] recip_b;            // reciprocal of the rho mantissa
    reg  [23:0] recip_t;
    reg  [23:0] alpha_mantissa;
    reg  [23:0] beta_mantissa;
    reg  [5:0]  r_shift;
    reg  [5:0]  x_shift;
    reg  [5:0]  d_shift;
    wire [22:0] norm_mantissa;
    wire [6:0]  norm_exponent;

    wire rho_below_floor = accumulator[55:20] == 36'd0;

    // SEQUENCER
    always @(posedge gated_clk) begin
        if (reset) begin
            busy <= 1'b0;
            phase <= PHASE_IDLE;
            drain_target <= PHASE_IDLE;
            step <= 5'd0;
            k_count <= 5'd0;
            iteration_limit <= 5'd0;
            shift_amount <= 6'd0;
            triangle_size <= 8'd0;
            element <= 5'd0;
            slot <= 2'd0;
            row <= 5'd0;
            column <= 5'd0;
            gram_address <= 8'd0;
            lower_step <= 5'd0;
            row_start <= 8'd0;
            x_zero <= 1'b0;
            stopped <= 1'b0;
            iteration_count <= 5'd0;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (start) begin
                        busy <= 1'b1;
                        phase <= PHASE_SETUP;
                        k_count <= k_terms;
                        iteration_limit <= iterations;
                        shift_amount <= block_shift;
                        triangle_size <= triangle_product[8:1];
                        x_zero <= 1'b1;
                        stopped <= 1'b0;
                        iteration_count <= 5'd0;
                    end
                end

                PHASE_SETUP: begin
                    phase <= PHASE_START;
                    gram_address <= triangle_size + {4'b0000, k_count[4:1]} + {7'd0, k_count[0]};
                    element <= 5'd0;
                    slot <= 2'd0;
                end

                // r = d = b, one element every two cycles
                PHASE_START: begin
                    slot <= {1'b0, ~slot[0]};
                    if (slot[0]) begin
                        element <= element + 5'd1;
                        gram_address <= gram_address + 8'd1;
                    end
                    if (element == k_count || (slot[0] && element == last_element)) begin
                        phase <= PHASE_DRAIN;
                        drain_target <= PHASE_NORM;
                    end
                end

                PHASE_NORM: begin
                    step <= step + 5'd1;
                    if (step == 5'd0 && (iteration_limit == 5'd0 || rho_below_floor)) begin
                        phase <= PHASE_UPDATE;
                        element <= 5'd0;
                    end
                    if (step == 5'd2) begin
                        phase <= PHASE_Q;
                        row <= 5'd0;
                        column <= 5'd0;
                        gram_address <= triangle_size;
                        row_start <= 8'd0;
                    end
                end

                // q = A d row by row, d^H q of the previous row in the last slot
                PHASE_Q: begin
                    if (column == last_column) begin
                        if (row == k_count) begin
                            phase <= PHASE_DRAIN;
                            drain_target <= PHASE_CHECK;
                            step <= 5'd0;
                        end else begin
                            row <= row + 5'd1;
                            row_start <= row_start + {3'b000, last_element - row};
                            gram_address <= {3'b000, row};
                            lower_step <= k_count - 5'd2;
                            if (row == last_element)
                                column <= last_column - 5'd4;
                            else
                                column <= 5'd0;
                        end
                    end else begin
                        column <= column + 5'd1;
                        if (column + 5'd1 < row) begin
                            gram_address <= gram_address + {3'b000, lower_step};
                            lower_step <= lower_step - 5'd1;
                        end else if (column + 5'd1 == row) begin
                            gram_address <= triangle_size + {4'b0000, row[4:1]};
                        end else if (column == row) begin
                            gram_address <= row_start;
                        end else begin
                            gram_address <= gram_address + 8'd1;
                        end
                    end
                end

                PHASE_CHECK: begin
                    step <= step + 5'd1;
                    if (step == 5'd1 && dq_small) begin
                        phase <= PHASE_UPDATE;
                        element <= 5'd0;
                    end
                    if (step == 5'd2) begin
                        phase <= PHASE_RECIP;
                        step <= 5'd0;
                    end
                end

                // Newton-Raphson on the lane, two chains interleaved
                PHASE_RECIP: begin
                    step <= step + 5'd1;
                    if (step == 5'd24) begin
                        phase <= PHASE_PASS1;
                        element <= 5'd0;
                        slot <= 2'd0;
                    end
                end

                // r update and rho_new, one element every two cycles
                PHASE_PASS1: begin
                    slot <= {1'b0, ~slot[0]};
                    if (slot[0]) begin
                        if (element == last_element) begin
                            phase <= PHASE_DRAIN;
                            drain_target <= PHASE_BETA;
                            step <= 5'd0;
                        end else begin
                            element <= element + 5'd1;
                        end
                    end
                end

                PHASE_BETA: begin
                    step <= step + 5'd1;
                    if (step == 5'd0 && rho_below_floor)
                        stopped <= 1'b1;
                    if (step == 5'd2) begin
                        phase <= PHASE_PASS2;
                        element <= 5'd0;
                        slot <= 2'd0;
                    end
                end

                // x and d updates, one element every three cycles
                PHASE_PASS2: begin
                    if (slot == 2'd2) begin
                        slot <= 2'd0;
                        if (element == last_element) begin
                            phase <= PHASE_DRAIN;
                            drain_target <= PHASE_NEXT;
                        end else begin
                            element <= element + 5'd1;
                        end
                    end else begin
                        slot <= slot + 2'd1;
                    end
                end

                PHASE_NEXT: begin
                    iteration_count <= iteration_count + 5'd1;
                    x_zero <= 1'b0;
                    if (stopped || iteration_count + 5'd1 == iteration_limit) begin
                        phase <= PHASE_UPDATE;
                        element <= 5'd0;
                    end else begin
                        phase <= PHASE_Q;
                        row <= 5'd0;
                        column <= 5'd0;
                        gram_address <= triangle_size;
                        row_start <= 8'd0;
                    end
                end

                // c + rhu(x, 5) into the shadow bank, one term a cycle
                PHASE_UPDATE: begin
                    if (element == LAST_TERM[4:0]) begin
                        phase <= PHASE_DRAIN;
                        drain_target <= PHASE_DONE;
                    end else begin
                        element <= element + 5'd1;
                    end
                end

                PHASE_DRAIN: begin
                    step <= 5'd0;
                    if (!pipeline_busy)
                        phase <= drain_target;
                end

                PHASE_DONE: begin
                    busy <= 1'b0;
                    phase <= PHASE_IDLE;
                end

                default: begin
                    phase <= PHASE_IDLE;
                end
            endcase
        end
    end

    // PRIMARY READS
    reg       primary_read;
    reg [6:0] primary_address;
    reg [2:0] primary_kind;
    reg [4:0] primary_index;
    reg [4:0] primary_info;
    reg       gram_read_enable;

    always @(*) begin
        primary_read = 1'b0;
        primary_address = {VECTOR_D, column};
        primary_kind = READ_NONE;
        primary_index = element;
        primary_info = 5'd0;
        gram_read_enable = 1'b0;
        case (phase)
            PHASE_START: begin
                if (!slot[0] && element != k_count) begin
                    gram_read_enable = 1'b1;
                    primary_kind = READ_CROSS;
                end
            end
            PHASE_Q: begin
                primary_index = row;
                if (row != k_count && column < k_count) begin
                    primary_read = 1'b1;
                    gram_read_enable = 1'b1;
                    primary_kind = READ_ROW;
                    primary_info = {column == 5'd0, column == last_element, column < row,
                                    column == row, row[0]};
                end else if (column == last_column && row != 5'd0) begin
                    primary_read = 1'b1;
                    primary_address = {VECTOR_D, row - 5'd1};
                    primary_kind = READ_DQ;
                    primary_index = row - 5'd1;
                end
            end
            PHASE_PASS1: begin
                if (!slot[0]) begin
                    primary_read = 1'b1;
                    primary_address = {VECTOR_Q, element};
                    primary_kind = READ_Q;
                end
            end
            PHASE_PASS2: begin
                if (slot == 2'd0) begin
                    primary_read = 1'b1;
                    primary_address = {VECTOR_D, element};
                    primary_kind = READ_D;
                end
            end
            PHASE_UPDATE: begin
                primary_read = 1'b1;
                primary_address = {VECTOR_X, element};
                primary_kind = READ_X;
            end
            default: begin
                primary_read = 1'b0;
            end
        endcase
    end

    assign gram_read = gram_read_enable;
    assign gram_read_address = gram_address;

    always @(posedge gated_clk) begin
        if (reset) begin
            read_kind1 <= READ_NONE;
            read_kind2 <= READ_NONE;
        end else begin
            read_kind1 <= primary_kind;
            read_kind2 <= read_kind1;
        end
    end

    always @(posedge gated_clk) begin
        read_index1 <= primary_index;
        read_index2 <= read_index1;
        read_info1 <= primary_info;
        read_info2 <= read_info1;
    end

    // BASE READS
    // Each update reads its base two cycles after its lane issue, so the
    // base arrives with the rounded product.
    wire       base_read = (lane_kind2 == LANE_R) | (lane_kind2 == LANE_X) | (lane_kind2 == LANE_D);
    wire [1:0] base_vector = (lane_kind2 == LANE_X) ? VECTOR_X : VECTOR_R;

    wire        cg_read = primary_read | base_read;
    wire [6:0]  cg_read_address = base_read ? {base_vector, lane_index2} : primary_address;
    wire [63:0] cg_read_data;
    wire [23:0] cg_re = cg_read_data[23:0];
    wire [23:0] cg_im = cg_read_data[47:24];

    // GRAM WORD
    // A stored part is 48 bits, and after the block shift it fits 24 bits.
    wire [47:0] gram_low = $signed(gram_read_data[47:0]) >>> shift_amount;
    wire [47:0] gram_high = $signed(gram_read_data[95:48]) >>> shift_amount;

    wire read_first = read_info2[4];
    wire read_last = read_info2[3];
    wire read_lower = read_info2[2];
    wire read_diagonal = read_info2[1];
    wire read_odd = read_info2[0];

    wire [23:0] entry_re = (read_diagonal && read_odd) ? gram_high[23:0] : gram_low[23:0];
    wire [23:0] entry_im = read_diagonal ? 24'd0 : gram_high[23:0];

    // LANE OPERANDS
    wire [23:0] round_re;
    wire [23:0] round_im;

    reg        load;
    reg        load_b;
    reg [1:0]  load_mode;
    reg        load_accumulate;
    reg [3:0]  load_kind;
    reg [4:0]  load_index;
    reg [23:0] load_a_re;
    reg [23:0] load_a_im;
    reg [23:0] load_b_re;
    reg [23:0] load_b_im;

    always @(*) begin
        load = 1'b1;
        load_b = 1'b1;
        load_mode = 2'd0;
        load_accumulate = 1'b0;
        load_kind = LANE_NONE;
        load_index = read_index2;
        load_a_re = {1'b0, rho_mantissa};
        load_a_im = 24'd0;
        load_b_re = cg_re;
        load_b_im = cg_im;
        if (read_kind2 == READ_ROW) begin
            load_mode = {1'b0, read_lower};
            load_accumulate = ~read_first;
            load_kind = read_last ? LANE_ROW_LAST : LANE_ROW;
            load_a_re = entry_re;
            load_a_im = entry_im;
        end else if (read_kind2 == READ_DQ) begin
            load_mode = 2'd1;
            load_kind = LANE_DQ;
            load_a_re = round_re;
            load_a_im = round_im;
        end else if (read_kind2 == READ_CROSS) begin
            load_b = 1'b0;
            load_mode = 2'd2;
            load_kind = LANE_CROSS;
            load_a_re = entry_re;
            load_a_im = entry_im;
        end else if (read_kind2 == READ_Q) begin
            load_kind = LANE_R;
            load_a_re = alpha_mantissa;
        end else if (read_kind2 == READ_D) begin
            load_kind = LANE_X;
            load_a_re = alpha_mantissa;
        end else if (second_valid2) begin
            load_b = 1'b0;
            load_kind = LANE_D;
            load_index = second_index2;
            load_a_re = beta_mantissa;
        end else if (rho_pending) begin
            load_b = 1'b0;
            load_mode = 2'd2;
            load_kind = LANE_RHO;
            load_a_re = round_re;
            load_a_im = round_im;
        end else if (phase == PHASE_RECIP) begin
            load_b_im = 24'd0;
            case (step)
                5'd1, 5'd11: begin
                    load_kind = LANE_PRODUCT_A;
                    load_a_re = {1'b0, norm_mantissa};
                    load_b_re = recip_a;
                end
                5'd2, 5'd12: begin
                    load_kind = LANE_PRODUCT_B;
                    load_b_re = recip_b;
                end
                5'd6, 5'd16: begin
                    load_kind = LANE_RECIP_A;
                    load_a_re = recip_a;
                    load_b_re = recip_t;
                end
                5'd7, 5'd17: begin
                    load_kind = LANE_RECIP_B;
                    load_a_re = recip_b;
                    load_b_re = recip_t;
                end
                5'd21: begin
                    load_kind = LANE_ALPHA;
                    load_b_re = recip_a;
                end
                default: begin
                    load = 1'b0;
                    load_b = 1'b0;
                end
            endcase
        end else if (phase == PHASE_BETA && step == 5'd2 && !stopped) begin
            load_kind = LANE_BETA;
            load_a_re = {1'b0, norm_mantissa};
            load_b_re = recip_b;
            load_b_im = 24'd0;
        end else begin
            load = 1'b0;
            load_b = 1'b0;
        end
    end

    reg        lane_valid_q;
    reg [1:0]  lane_mode_q;
    reg        lane_accumulate_q;
    reg [23:0] lane_a_re_q;
    reg [23:0] lane_a_im_q;
    reg [23:0] lane_b_re_q;
    reg [23:0] lane_b_im_q;

    always @(posedge gated_clk) begin
        if (reset) begin
            lane_valid_q <= 1'b0;
            lane_kind0 <= LANE_NONE;
            lane_kind1 <= LANE_NONE;
            lane_kind2 <= LANE_NONE;
            lane_kind3 <= LANE_NONE;
        end else begin
            lane_valid_q <= load;
            lane_kind0 <= load_kind;
            lane_kind1 <= lane_kind0;
            lane_kind2 <= lane_kind1;
            lane_kind3 <= lane_kind2;
        end
    end

    always @(posedge gated_clk) begin
        if (load) begin
            lane_mode_q <= load_mode;
            lane_accumulate_q <= load_accumulate;
            lane_a_re_q <= load_a_re;
            lane_a_im_q <= load_a_im;
        end
        if (load_b) begin
            lane_b_re_q <= load_b_re;
            lane_b_im_q <= load_b_im;
        end
        lane_index0 <= load_index;
        lane_index1 <= lane_index0;
        lane_index2 <= lane_index1;
        lane_index3 <= lane_index2;
    end

    assign lane_valid = lane_valid_q;
    assign lane_mode = lane_mode_q;
    assign lane_accumulate = lane_accumulate_q;
    assign lane_a_re = lane_a_re_q;
    assign lane_a_im = lane_a_im_q;
    assign lane_b_re = lane_b_re_q;
    assign lane_b_im = lane_b_im_q;

    // SECOND UPDATE
    // The d update reuses the d operand held in the lane two cycles after the x update.
    always @(posedge gated_clk) begin
        if (reset) begin
            second_valid1 <= 1'b0;
            second_valid2 <= 1'b0;
        end else begin
            second_valid1 <= read_kind2 == READ_D;
            second_valid2 <= second_valid1;
        end
    end

    always @(posedge gated_clk) begin
        second_index1 <= read_index2;
        second_index2 <= second_index1;
    end

    // LANE RESULTS
    wire        result_ready = lane_result_valid & (lane_kind3 != LANE_NONE);
    // t = (2**45 - P) >> 22 as the complement of P >> 22, plus one when the
    // dropped bits are zero. P stays below 2**45 for every mantissa.
    wire        product_exact = lane_result_re[21:0] == 22'd0;
    wire [23:0] recip_step = {1'b0, ~lane_result_re[44:22]} + {23'd0, product_exact};

    always @(posedge gated_clk) begin
        if (phase == PHASE_SETUP || (phase == PHASE_RECIP && step == 5'd24))
            accumulator <= 56'd0;
        else if (result_ready && (lane_kind3 == LANE_RHO || lane_kind3 == LANE_CROSS))
            accumulator <= accumulator + lane_result_re;
    end

    always @(posedge gated_clk) begin
        if (phase == PHASE_NORM || phase == PHASE_NEXT)
            dq_accumulator <= 56'd0;
        else if (result_ready && lane_kind3 == LANE_DQ)
            dq_accumulator <= dq_accumulator + lane_result_re;
    end

    // RECIPROCAL SEED
    // y = floor(2**29 / (129 + 2 i)) for the six mantissa bits below the leading one.
    wire [21:0] seed_table [0:63];

    genvar seed_index;
    generate
        for (seed_index = 0; seed_index < 64; seed_index = seed_index + 1) begin : g_seed
            localparam [21:0] SEED = (2 ** 29) / (129 + 2 * seed_index);
            assign seed_table[seed_index] = SEED;
        end
    endgenerate

    wire [5:0]  seed_select = (step == 5'd0) ? norm_mantissa[21:16] : rho_mantissa[21:16];
    wire [23:0] seed = {2'b00, seed_table[seed_select]};

    always @(posedge gated_clk) begin
        if (phase == PHASE_RECIP && step == 5'd0)
            recip_a <= seed;
        else if (result_ready && lane_kind3 == LANE_RECIP_A)
            recip_a <= lane_result_re[45:22];
        if (phase == PHASE_RECIP && step == 5'd1)
            recip_b <= seed;
        else if (result_ready && lane_kind3 == LANE_RECIP_B)
            recip_b <= lane_result_re[45:22];
        if (result_ready && (lane_kind3 == LANE_PRODUCT_A || lane_kind3 == LANE_PRODUCT_B))
            recip_t <= recip_step;
        if (result_ready && lane_kind3 == LANE_ALPHA)
            alpha_mantissa <= lane_result_re[45:22];
        if (phase == PHASE_BETA && step == 5'd0)
            beta_mantissa <= 24'd0;
        else if (result_ready && lane_kind3 == LANE_BETA)
            beta_mantissa <= lane_result_re[45:22];
    end

    // NORMALIZATION
    wire norm_capture = (phase == PHASE_NORM || phase == PHASE_CHECK || phase == PHASE_BETA) &&
                        step == 5'd0;
    wire [55:0] norm_value = (phase == PHASE_CHECK) ? dq_accumulator : accumulator;

    sic_solver_norm u_norm (
        .clk      (gated_clk),
        .reset    (reset),
        .capture  (norm_capture),
        .value    (norm_value),
        .mantissa (norm_mantissa),
        .exponent (norm_exponent)
    );

    always @(posedge gated_clk) begin
        if ((phase == PHASE_NORM && step == 5'd2) || (phase == PHASE_NEXT && !stopped)) begin
            rho_mantissa <= norm_mantissa;
            rho_exponent <= norm_exponent;
        end
    end

    always @(posedge gated_clk) begin
        if (reset)
            dq_small <= 1'b0;
        else if (phase == PHASE_CHECK && step == 5'd0)
            dq_small <= $signed(dq_accumulator) <= $signed({19'd0, accumulator[55:19]});
    end

    // SHIFT AMOUNTS
    // The shift s of rhu(m v, s) is applied as 9 + s on the product scaled
    // by 2**10. The floors on rho and dq bound s from below, so only the
    // top needs a clamp: from 47 on, the term is zero.
    function [5:0] clamp_shift;
        input [7:0] amount;
        begin
            if ($signed(amount) > 8'sd56)
                clamp_shift = 6'd56;
            else
                clamp_shift = amount[5:0];
        end
    endfunction

    wire [7:0] exponent_gap = {norm_exponent[6], norm_exponent} - {rho_exponent[6], rho_exponent};

    always @(posedge gated_clk) begin
        if (phase == PHASE_RECIP && step == 5'd0) begin
            r_shift <= clamp_shift(8'd31 + exponent_gap);
            x_shift <= clamp_shift(8'd37 + exponent_gap);
        end
        if (phase == PHASE_BETA && step == 5'd2)
            d_shift <= clamp_shift(8'd31 - exponent_gap);
    end

    // ROUNDING
    reg [5:0] round_shift;
    reg       round_sum_mode;

    always @(posedge gated_clk) begin
        round_sum_mode <= lane_kind2 == LANE_ROW_LAST;
        case (lane_kind2)
            LANE_R: round_shift <= r_shift;
            LANE_X: round_shift <= x_shift;
            LANE_D: round_shift <= d_shift;
            default: round_shift <= 6'd25;
        endcase
    end

    wire round_start = result_ready &&
                       (lane_kind3 == LANE_ROW_LAST || lane_kind3 == LANE_R ||
                        lane_kind3 == LANE_X || lane_kind3 == LANE_D);

    always @(posedge gated_clk) begin
        if (reset) begin
            round_kind1 <= LANE_NONE;
            round_kind2 <= LANE_NONE;
            rho_pending <= 1'b0;
        end else begin
            round_kind1 <= round_start ? lane_kind3 : LANE_NONE;
            round_kind2 <= round_kind1;
            rho_pending <= round_kind2 == LANE_R;
        end
    end

    reg round_subtract;
    reg base_zero;

    always @(posedge gated_clk) begin
        round_index1 <= lane_index3;
        round_index2 <= round_index1;
        round_subtract <= lane_kind3 == LANE_R;
        base_zero <= (lane_kind3 == LANE_ROW_LAST) || (lane_kind3 == LANE_X && x_zero);
    end

    wire [23:0] base_re = base_zero ? 24'd0 : cg_re;
    wire [23:0] base_im = base_zero ? 24'd0 : cg_im;

    sic_solver_round u_round_re (
        .clk      (gated_clk),
        .load     (round_start),
        .store    (round_kind1 != LANE_NONE),
        .value    (lane_result_re),
        .sum_mode (round_sum_mode),
        .shift    (round_shift),
        .base     (base_re),
        .subtract (round_subtract),
        .result   (round_re)
    );

    sic_solver_round u_round_im (
        .clk      (gated_clk),
        .load     (round_start),
        .store    (round_kind1 != LANE_NONE),
        .value    (lane_result_im),
        .sum_mode (round_sum_mode),
        .shift    (round_shift),
        .base     (base_im),
        .subtract (round_subtract),
        .result   (round_im)
    );

    // VECTOR WRITES
    reg        cg_write;
    reg [6:0]  cg_write_address;
    reg [47:0] cg_write_value;

    always @(*) begin
        cg_write = 1'b0;
        cg_write_address = {VECTOR_R, round_index2};
        cg_write_value = {round_im, round_re};
        case (round_kind2)
            LANE_ROW_LAST: begin
                cg_write = 1'b1;
                cg_write_address = {VECTOR_Q, round_index2};
            end
            LANE_R: begin
                cg_write = 1'b1;
            end
            LANE_X: begin
                cg_write = 1'b1;
                cg_write_address = {VECTOR_X, round_index2};
            end
            LANE_D: begin
                cg_write = 1'b1;
                cg_write_address = {VECTOR_D, round_index2};
            end
            default: begin
                cg_write = 1'b0;
            end
        endcase
        if (lane_kind0 == LANE_CROSS) begin
            cg_write = 1'b1;
            cg_write_address = {VECTOR_R, lane_index0};
            cg_write_value = {lane_a_im_q, lane_a_re_q};
        end
        if (lane_kind1 == LANE_CROSS) begin
            cg_write = 1'b1;
            cg_write_address = {VECTOR_D, lane_index1};
            cg_write_value = {lane_a_im_q, lane_a_re_q};
        end
    end

    sic_regfile_128x64 u_cg_ram (
        .clk           (gated_clk),
        .write         (cg_write),
        .write_address (cg_write_address),
        .write_data    ({16'd0, cg_write_value}),
        .read          (cg_read),
        .read_address  (cg_read_address),
        .read_data     (cg_read_data)
    );

    // COEFFICIENT UPDATE
    wire [31:0] mask_wide = {{(32 - TERMS){1'b0}}, term_mask};
    wire        step_kept = ~x_zero & (read_index2 < k_count) & mask_wide[read_index2];
    wire [24:0] x_re_rounded = {cg_re[23], cg_re} + 25'd16;
    wire [24:0] x_im_rounded = {cg_im[23], cg_im} + 25'd16;

    reg  [19:0] update_step_re;
    reg  [19:0] update_step_im;
    reg  [35:0] update_active;
    reg  [4:0]  update_term;

    always @(posedge gated_clk) begin
        if (reset)
            update_valid <= 1'b0;
        else
            update_valid <= read_kind2 == READ_X;
    end

    always @(posedge gated_clk) begin
        update_step_re <= step_kept ? x_re_rounded[24:5] : 20'd0;
        update_step_im <= step_kept ? x_im_rounded[24:5] : 20'd0;
        update_active <= coef_read_data;
        update_term <= read_index2;
    end

    assign coef_read_term = read_index2;

    wire [20:0] sum_re = {{3{update_active[17]}}, update_active[17:0]} + {update_step_re[19], update_step_re};
    wire [20:0] sum_im = {{3{update_active[35]}}, update_active[35:18]} + {update_step_im[19], update_step_im};

    function [17:0] saturate_18;
        input [20:0] value;
        begin
            if (~value[20] && value[19:17] != 3'b000)
                saturate_18 = 18'h1ffff;
            else if (value[20] && value[19:17] != 3'b111)
                saturate_18 = 18'h20000;
            else
                saturate_18 = value[17:0];
        end
    endfunction

    reg [4:0]  coef_write_term_q;
    reg [35:0] coef_write_data_q;

    always @(posedge gated_clk) begin
        if (reset)
            coef_write_q <= 1'b0;
        else
            coef_write_q <= update_valid;
    end

    always @(posedge gated_clk) begin
        coef_write_term_q <= update_term;
        coef_write_data_q <= {saturate_18(sum_im), saturate_18(sum_re)};
    end

    assign coef_write = coef_write_q;
    assign coef_write_term = coef_write_term_q;
    assign coef_write_data = coef_write_data_q;

    // RESULTS
    assign done = phase == PHASE_DONE;
    assign breakdown = done & (iteration_count != iteration_limit);
    assign iterations_done = iteration_count;

endmodule
