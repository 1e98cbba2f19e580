// Envelopes, base terms of the newest sample and the term delay line.
module sic_basis #(
    parameter TERMS = 16
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                accept,
    input  wire [31:0]         incoming,
    input  wire [31:0]         sample,
    output wire                busy,
    output wire [TERMS*36-1:0] terms
);

    localparam MULTIPLIERS = (TERMS > 19) ? 4 : 3;

    // Row r of a delayed term is row delay_source(r) of the previous sample.
    function integer delay_source;
        input integer r;
        begin
            case (r)
                1:       delay_source = 0;
                3:       delay_source = 1;
                4:       delay_source = 2;
                8:       delay_source = 3;
                9:       delay_source = 4;
                10:      delay_source = 5;
                14:      delay_source = 6;
                15:      delay_source = 7;
                16:      delay_source = 9;
                17:      delay_source = 10;
                18:      delay_source = 14;
                default: delay_source = -1;
            endcase
        end
    endfunction

    wire [35:0] row [0:19];

    // PHASE
    // phase[k] is high in the k-th cycle after the accepting edge. The
    // products are issued on edges 1 to 6 and written on edges 2 to 7.
    reg [6:0] phase;

    always @(posedge clk) begin
        if (reset)
            phase <= 7'd0;
        else
            phase <= {phase[5:0], accept};
    end

    assign busy = |phase;

    // The basis clock runs with the phase clear only on an accepting edge or
    // in reset, so the history shifts on that edge without waiting for the
    // stream handshake, which arrives late in the cycle.
    wire shift = ~busy;

    // HISTORY
    reg [16:0] envelope2;
    reg [16:0] envelope4;
    reg [16:0] envelope2_lag1;
    reg [16:0] envelope2_lag2;
    reg [16:0] envelope4_lag1;

    always @(posedge clk) begin
        if (reset) begin
            envelope2_lag1 <= 17'd0;
            envelope2_lag2 <= 17'd0;
            envelope4_lag1 <= 17'd0;
        end else if (shift) begin
            envelope2_lag1 <= envelope2;
            envelope2_lag2 <= envelope2_lag1;
            envelope4_lag1 <= envelope4;
        end
    end

    wire [31:0] sample_lag1 = {row[1][33:18], row[1][15:0]};

    // OPERAND SOURCES
    wire [17:0] incoming_in_phase   = {{2{incoming[15]}}, incoming[15:0]};
    wire [17:0] incoming_quadrature = {{2{incoming[31]}}, incoming[31:16]};
    wire [17:0] in_phase            = {{2{sample[15]}}, sample[15:0]};
    wire [17:0] quadrature          = {{2{sample[31]}}, sample[31:16]};
    wire [17:0] lag1_in_phase       = {{2{sample_lag1[15]}}, sample_lag1[15:0]};
    wire [17:0] lag1_quadrature     = {{2{sample_lag1[31]}}, sample_lag1[31:16]};

    wire [16:0] envelope2_next;
    wire [16:0] envelope4_next;

    // MULTIPLIERS
    // Three shared multipliers take the products in the order below, one
    // a cycle each. The operands of issue 1 are loaded on the accepting
    // edge, straight from the stream and the history before its shift.
    //
    //   issue  multiplier 0   multiplier 1   multiplier 2   multiplier 3
    //   1      I*I            Q*Q            row 6 I        row 19 I
    //   2      row 6 Q        row 11 I       row 11 Q       row 19 Q
    //   3      e2*e2          row 2 I        row 2 Q
    //   4      row 7 I        row 7 Q        row 12 I
    //   5      row 12 Q       row 5 I        row 13 I
    //   6      row 5 Q        row 13 Q
    reg  [18*MULTIPLIERS-1:0] operand_a;
    reg  [18*MULTIPLIERS-1:0] operand_b;
    wire [18*MULTIPLIERS-1:0] operand_a_next;
    wire [18*MULTIPLIERS-1:0] operand_b_next;
    wire [36*MULTIPLIERS-1:0] sum_word;
    wire [36*MULTIPLIERS-1:0] carry_word;
    wire [18*MULTIPLIERS-1:0] rounded;

    assign operand_a_next[0 +: 18] = phase[0] ? quadrature
                                   : phase[1] ? {1'b0, envelope2_next}
                                   : phase[2] ? lag1_in_phase
                                   : phase[3] ? quadrature
                                   : phase[4] ? quadrature
                                   : incoming_in_phase;

    assign operand_b_next[0 +: 18] = phase[0] ? {1'b0, envelope2_lag1}
                                   : phase[1] ? {1'b0, envelope2_next}
                                   : phase[2] ? {1'b0, envelope2}
                                   : phase[3] ? {1'b0, envelope4_lag1}
                                   : phase[4] ? {1'b0, envelope4}
                                   : incoming_in_phase;

    assign operand_a_next[18 +: 18] = phase[0] ? in_phase
                                    : phase[1] ? in_phase
                                    : phase[2] ? lag1_quadrature
                                    : phase[3] ? in_phase
                                    : phase[4] ? lag1_quadrature
                                    : incoming_quadrature;

    assign operand_b_next[18 +: 18] = phase[0] ? {1'b0, envelope2_lag2}
                                    : phase[1] ? {1'b0, envelope2_next}
                                    : phase[2] ? {1'b0, envelope2}
                                    : phase[3] ? {1'b0, envelope4_next}
                                    : phase[4] ? {1'b0, envelope4}
                                    : incoming_quadrature;

    assign operand_a_next[36 +: 18] = phase[0] ? quadrature
                                    : phase[1] ? quadrature
                                    : phase[2] ? in_phase
                                    : phase[3] ? lag1_in_phase
                                    : phase[4] ? operand_a[36 +: 18]
                                    : incoming_in_phase;

    assign operand_b_next[36 +: 18] = phase[0] ? {1'b0, envelope2_lag2}
                                    : phase[1] ? {1'b0, envelope2_next}
                                    : phase[2] ? {1'b0, envelope4_lag1}
                                    : phase[3] ? {1'b0, envelope4_next}
                                    : phase[4] ? operand_b[36 +: 18]
                                    : {1'b0, envelope2};

    // Operands hold from edge 6 on, so the multipliers are quiet after
    // their last issue.
    always @(posedge clk) begin
        if (!phase[5] && !phase[6]) begin
            operand_a <= operand_a_next;
            operand_b <= operand_b_next;
        end
    end

    localparam [35:0] HALF = 36'd16384;

    genvar m;

    generate
        for (m = 0; m < MULTIPLIERS; m = m + 1) begin : g_multiplier
            sic_multiplier u_multiplier (
                .clk        (clk),
                .a          (operand_a[18*m +: 18]),
                .b          (operand_b[18*m +: 18]),
                .sum_word   (sum_word[36*m +: 36]),
                .carry_word (carry_word[36*m +: 36])
            );

            // Round half up at bit 15. A term fits 18 bits signed, and e4
            // before its clamp fits 18 bits unsigned.
            wire [35:0] sum = sum_word[36*m +: 36] + carry_word[36*m +: 36] + HALF;

            assign rounded[18*m +: 18] = sum[32:15];
        end
    endgenerate

    // ENVELOPES
    wire [31:0] power_sum = sum_word[0 +: 32] + carry_word[0 +: 32]
                          + sum_word[36 +: 32] + carry_word[36 +: 32]
                          + HALF[31:0];

    assign envelope2_next = power_sum[31:15];

    // Only an envelope of 65536 rounds to 131072, which clamps to 131071.
    assign envelope4_next = rounded[17] ? 17'h1ffff : rounded[16:0];

    always @(posedge clk) begin
        if (reset)
            envelope2 <= 17'd0;
        else if (phase[1])
            envelope2 <= envelope2_next;
    end

    always @(posedge clk) begin
        if (reset)
            envelope4 <= 17'd0;
        else if (phase[3])
            envelope4 <= envelope4_next;
    end

    // BASE TERMS
    reg [35:0] term2;
    reg [35:0] term5;
    reg [35:0] term6;
    reg [35:0] term7;
    reg [35:0] term11;
    reg [35:0] term12;
    reg [35:0] term13;

    always @(posedge clk) begin
        if (reset) begin
            term2  <= 36'd0;
            term5  <= 36'd0;
            term6  <= 36'd0;
            term7  <= 36'd0;
            term11 <= 36'd0;
            term12 <= 36'd0;
            term13 <= 36'd0;
        end else begin
            if (phase[1])
                term6[17:0] <= rounded[36 +: 18];
            if (phase[2]) begin
                term6[35:18]  <= rounded[0 +: 18];
                term11[17:0]  <= rounded[18 +: 18];
                term11[35:18] <= rounded[36 +: 18];
            end
            if (phase[3]) begin
                term2[17:0]  <= rounded[18 +: 18];
                term2[35:18] <= rounded[36 +: 18];
            end
            if (phase[4]) begin
                term7[17:0]  <= rounded[0 +: 18];
                term7[35:18] <= rounded[18 +: 18];
                term12[17:0] <= rounded[36 +: 18];
            end
            if (phase[5]) begin
                term12[35:18] <= rounded[0 +: 18];
                term5[17:0]   <= rounded[18 +: 18];
                term13[17:0]  <= rounded[36 +: 18];
            end
            if (phase[6]) begin
                term5[35:18]  <= rounded[0 +: 18];
                term13[35:18] <= rounded[18 +: 18];
            end
        end
    end

    assign row[0]  = {quadrature, in_phase};
    assign row[2]  = term2;
    assign row[5]  = term5;
    assign row[6]  = term6;
    assign row[7]  = term7;
    assign row[11] = term11;
    assign row[12] = term12;
    assign row[13] = term13;

    // Row 19, only at TERMS = 20, has a fourth multiplier.
    generate
        if (MULTIPLIERS > 3) begin : g_row19
            reg [16:0] envelope4_lag2;
            reg [35:0] term19;

            always @(posedge clk) begin
                if (reset)
                    envelope4_lag2 <= 17'd0;
                else if (shift)
                    envelope4_lag2 <= envelope4_lag1;
            end

            assign operand_a_next[54 +: 18] = phase[0] ? quadrature
                                            : (|phase[4:1]) ? operand_a[54 +: 18]
                                            : incoming_in_phase;

            assign operand_b_next[54 +: 18] = phase[0] ? {1'b0, envelope4_lag2}
                                            : (|phase[4:1]) ? operand_b[54 +: 18]
                                            : {1'b0, envelope4_lag1};

            always @(posedge clk) begin
                if (reset)
                    term19 <= 36'd0;
                else if (phase[1])
                    term19[17:0] <= rounded[54 +: 18];
                else if (phase[2])
                    term19[35:18] <= rounded[54 +: 18];
            end

            assign row[19] = term19;
        end else begin : g_no_row19
            assign row[19] = 36'd0;
        end
    endgenerate

    // TERM DELAY LINE
    genvar r;

    generate
        for (r = 0; r < 20; r = r + 1) begin : g_delay
            if (delay_source(r) >= 0) begin : g_row
                reg [35:0] delayed;

                always @(posedge clk) begin
                    if (reset)
                        delayed <= 36'd0;
                    else if (shift)
                        delayed <= row[delay_source(r)];
                end

                assign row[r] = delayed;
            end
        end
    endgenerate

    // TERM BUS
    generate
        for (r = 0; r < TERMS; r = r + 1) begin : g_terms
            assign terms[r*36 +: 36] = row[r];
        end
    endgenerate

endmodule
