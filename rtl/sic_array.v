// Multiplier array with coefficient banks, lane sum and output register.
module sic_array #(
    parameter TERMS = 16
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                scan_en,
    input  wire                accept,
    input  wire [TERMS-1:0]    term_mask,
    input  wire [TERMS-1:0]    sample_mask,
    input  wire [TERMS*36-1:0] terms,
    output wire [31:0]         cancel_tdata,
    output wire                cancel_tvalid,
    input  wire                cancel_tready,
    output wire                discard,
    input  wire                coef_write,
    input  wire [4:0]          coef_write_term,
    input  wire [35:0]         coef_write_data,
    input  wire                coef_swap,
    input  wire [4:0]          active_read_term,
    output wire [35:0]         active_read_data,
    input  wire [4:0]          register_read_term,
    input  wire                register_read_shadow,
    output wire [35:0]         register_read_data
);

    localparam MACS = (TERMS + 7) / 8;

    // Row that a MAC takes at a slot position, or -1 for an empty position.
    // Terms of older samples go first and the newest sample's products
    // last, each no earlier than the basis writes it.
    function integer schedule_row;
        input integer mac;
        input integer position;
        integer row;
        begin
            case (mac * 8 + position)
                0:       row = 1;
                1:       row = 3;
                2:       row = 4;
                3:       row = 0;
                4:       row = 6;
                5:       row = 2;
                6:       row = 7;
                7:       row = 5;
                8:       row = 8;
                9:       row = 9;
                10:      row = 10;
                11:      row = 14;
                12:      row = 15;
                13:      row = 11;
                14:      row = 12;
                15:      row = 13;
                20:      row = 16;
                21:      row = 17;
                22:      row = 18;
                23:      row = 19;
                default: row = -1;
            endcase
            schedule_row = (row < TERMS) ? row : -1;
        end
    endfunction

    // Edge after which a row holds the newest sample's term, counted from
    // the accepting edge as in the basis issue table.
    function integer ready_edge;
        input integer row;
        begin
            case (row)
                2:               ready_edge = 4;
                5, 13:           ready_edge = 7;
                6, 11, 19:       ready_edge = 3;
                7:               ready_edge = 5;
                12:              ready_edge = 6;
                default:         ready_edge = 0;
            endcase
        end
    endfunction

    // COEFFICIENT BANKS
    wire                next_active_bank;
    wire [TERMS*36-1:0] bank_a;
    wire [TERMS*36-1:0] bank_b;

    sic_coefficient_banks #(
        .TERMS (TERMS)
    ) u_banks (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .write                (coef_write),
        .write_term           (coef_write_term),
        .write_data           (coef_write_data),
        .swap                 (coef_swap),
        .next_active_bank     (next_active_bank),
        .bank_a               (bank_a),
        .bank_b               (bank_b),
        .active_read_term     (active_read_term),
        .active_read_data     (active_read_data),
        .register_read_term   (register_read_term),
        .register_read_shadow (register_read_shadow),
        .register_read_data   (register_read_data)
    );

    // SLOT CONTROL
    // position holds the slot position of the operand load at the next
    // edge, and rests at 7 between slots. Samples are at least eight
    // cycles apart, so acceptance always finds position 7 and the count
    // wraps to 0.
    reg       running;
    reg [2:0] position;

    wire             advance       = running & (position != 3'd7);
    wire             decode        = accept | advance;
    wire [2:0]       next_position = position + 3'd1;
    wire [TERMS-1:0] decode_mask   = accept ? term_mask : sample_mask;
    wire             slot_end      = running & (position == 3'd7);

    always @(posedge clk) begin
        if (reset) begin
            running  <= 1'b0;
            position <= 3'd7;
        end else begin
            running <= decode;
            if (decode)
                position <= next_position;
        end
    end

    // FETCH SELECT
    // Coefficients are fetched one edge ahead of the operand load, so a
    // sample's first fetch falls on its accepting edge. The select follows
    // the active bank between slots and holds through the slot, which keeps
    // the bank that the sample was accepted with.
    reg fetch_bank;

    wire track_bank = reset | ~decode | (position == 3'd6);

    always @(posedge clk) begin
        if (track_bank)
            fetch_bank <= next_active_bank;
    end

    // MACS
    wire [MACS-1:0] contribute_next;
    wire [40*MACS-1:0] mac_sum_in_phase;
    wire [40*MACS-1:0] mac_sum_quadrature;

    genvar j;
    genvar p;

    generate
        for (j = 0; j < MACS; j = j + 1) begin : g_mac
            // Operand candidates by slot position
            wire [35:0] term_at [0:7];
            wire [35:0] coefficient_a_at [0:7];
            wire [35:0] coefficient_b_at [0:7];
            wire [7:0]  mask_at;
            wire [7:0]  direct_at;

            for (p = 0; p < 8; p = p + 1) begin : g_position
                if (schedule_row(j, p) >= 0) begin : g_used
                    assign term_at[p]          = terms[schedule_row(j, p)*36 +: 36];
                    assign coefficient_a_at[p] = bank_a[schedule_row(j, p)*36 +: 36];
                    assign coefficient_b_at[p] = bank_b[schedule_row(j, p)*36 +: 36];
                    assign mask_at[p]          = decode_mask[schedule_row(j, p)];
                    assign direct_at[p]        = (ready_edge(schedule_row(j, p)) >= p);
                end else begin : g_empty
                    assign term_at[p]          = 36'd0;
                    assign coefficient_a_at[p] = 36'd0;
                    assign coefficient_b_at[p] = 36'd0;
                    assign mask_at[p]          = 1'b0;
                    assign direct_at[p]        = 1'b0;
                end
            end

            // Load enables, one cycle ahead
            reg       load;
            reg [2:0] load_delay;
            reg       first;
            reg [2:0] first_delay;
            reg       seen;

            wire load_next  = decode & mask_at[next_position];
            wire first_next = load_next & (accept | ~seen);

            always @(posedge clk) begin
                if (reset) begin
                    load        <= 1'b0;
                    load_delay  <= 3'd0;
                    first       <= 1'b0;
                    first_delay <= 3'd0;
                    seen        <= 1'b0;
                end else begin
                    load        <= load_next;
                    load_delay  <= {load_delay[1:0], load};
                    first       <= first_next;
                    first_delay <= {first_delay[1:0], first};
                    if (decode)
                        seen <= load_next | (seen & ~accept);
                end
            end

            assign contribute_next[j] = seen;

            // Operand fetch
            // Terms are fetched a cycle ahead like the coefficients. A row
            // that the basis writes on its fetch edge is taken straight from
            // the basis at the operand load instead, chosen by a one-hot flag.
            reg  [35:0] coefficient;
            reg  [35:0] term_fetched;
            reg  [7:0]  direct;
            wire        fetch_clk;

            sic_clock_gate u_fetch_gate (
                .clk         (clk),
                .enable      (load_next | reset),
                .test_enable (scan_en),
                .gated_clk   (fetch_clk)
            );

            always @(posedge fetch_clk) begin
                coefficient  <= fetch_bank ? coefficient_b_at[next_position]
                                           : coefficient_a_at[next_position];
                term_fetched <= term_at[next_position];
            end

            always @(posedge clk) begin
                if (reset)
                    direct <= 8'd0;
                else
                    direct <= {8{load_next}} & direct_at & (8'd1 << next_position);
            end

            // Operand term
            wire [35:0] term_choice [0:8];

            assign term_choice[0] = term_fetched;

            for (p = 0; p < 8; p = p + 1) begin : g_direct
                assign term_choice[p+1] = direct[p] ? term_at[p] : term_choice[p];
            end

            // Clock gate
            // Open for an enabled term's operand load and its three
            // following stages.
            wire mac_clk;

            sic_clock_gate u_mac_gate (
                .clk         (clk),
                .enable      (load | (|load_delay) | reset),
                .test_enable (scan_en),
                .gated_clk   (mac_clk)
            );

            sic_mac u_mac (
                .clk            (mac_clk),
                .load           (load),
                .accumulate     (load_delay[2]),
                .restart        (first_delay[2]),
                .term           (term_choice[8]),
                .coefficient    (coefficient),
                .sum_in_phase   (mac_sum_in_phase[40*j +: 40]),
                .sum_quadrature (mac_sum_quadrature[40*j +: 40])
            );
        end
    endgenerate

    // DRAIN
    // drain[3] loads the lane sum four edges after the slot ends, when the
    // last term has been accumulated; drain[4] loads the output register.
    reg [4:0]      drain;
    reg [MACS-1:0] contribute;

    always @(posedge clk) begin
        if (reset)
            drain <= 5'd0;
        else
            drain <= {drain[3:0], slot_end};
    end

    always @(posedge clk) begin
        if (slot_end)
            contribute <= contribute_next;
    end

    // OUTPUT STAGE
    sic_output_stage #(
        .MACS (MACS)
    ) u_output (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .sum_load           (drain[3]),
        .result_load        (drain[4]),
        .contribute         (contribute),
        .mac_sum_in_phase   (mac_sum_in_phase),
        .mac_sum_quadrature (mac_sum_quadrature),
        .cancel_tdata       (cancel_tdata),
        .cancel_tvalid      (cancel_tvalid),
        .cancel_tready      (cancel_tready),
        .discard            (discard)
    );

endmodule
