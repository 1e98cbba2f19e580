// Active and shadow coefficient banks with swap and read ports.
module sic_coefficient_banks #(
    parameter TERMS = 16
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                scan_en,
    input  wire                write,
    input  wire [4:0]          write_term,
    input  wire [35:0]         write_data,
    input  wire                swap,
    output wire                next_active_bank,
    output wire [TERMS*36-1:0] bank_a,
    output wire [TERMS*36-1:0] bank_b,
    input  wire [4:0]          active_read_term,
    output reg  [35:0]         active_read_data,
    input  wire [4:0]          register_read_term,
    input  wire                register_read_shadow,
    output reg  [35:0]         register_read_data
);

    // BANK SELECT
    // Bank A is active while active_bank is 0. A write goes to the other
    // bank, as seen before the edge, so a write and a swap on one edge
    // land in the bank that becomes active.
    reg active_bank;

    assign next_active_bank = reset ? 1'b0 : active_bank ^ swap;

    always @(posedge clk)
        active_bank <= next_active_bank;

    wire write_a = write & active_bank;
    wire write_b = write & ~active_bank;

    // BANKS
    // Every word has its own clock gate, which opens for a write to that
    // word and during reset. All words share one data input, so reset
    // clears the whole bank through the open gates.
    wire [35:0] write_value = reset ? 36'd0 : write_data;

    genvar t;

    generate
        for (t = 0; t < TERMS; t = t + 1) begin : g_entry
            wire word_a_clk;
            wire word_b_clk;

            sic_clock_gate u_word_a_gate (
                .clk         (clk),
                .enable      ((write_a && write_term == t) || reset),
                .test_enable (scan_en),
                .gated_clk   (word_a_clk)
            );

            sic_clock_gate u_word_b_gate (
                .clk         (clk),
                .enable      ((write_b && write_term == t) || reset),
                .test_enable (scan_en),
                .gated_clk   (word_b_clk)
            );

            reg [35:0] word_a;
            reg [35:0] word_b;

            always @(posedge word_a_clk)
                word_a <= write_value;

            always @(posedge word_b_clk)
                word_b <= write_value;

            assign bank_a[t*36 +: 36] = word_a;
            assign bank_b[t*36 +: 36] = word_b;
        end
    endgenerate

    // READ PORTS
    // Terms at TERMS and above read as zero.
    wire register_read_b = register_read_shadow ^ active_bank;

    integer i;

    always @(*) begin
        active_read_data = 36'd0;
        for (i = 0; i < TERMS; i = i + 1) begin
            if (active_read_term == i[4:0])
                active_read_data = active_bank ? bank_b[i*36 +: 36] : bank_a[i*36 +: 36];
        end
    end

    always @(*) begin
        register_read_data = 36'd0;
        for (i = 0; i < TERMS; i = i + 1) begin
            if (register_read_term == i[4:0])
                register_read_data = register_read_b ? bank_b[i*36 +: 36] : bank_a[i*36 +: 36];
        end
    end

endmodule
