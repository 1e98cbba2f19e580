// Control and status registers of the canceller in the core domain.
module sic_register_file #(
    parameter TERMS = 16
) (
    input  wire             clk,
    input  wire             gated_clk,
    input  wire             reset,

    input  wire             access,
    input  wire [7:0]       address,
    input  wire             write,
    input  wire [31:0]      write_data,
    output reg  [31:0]      read_data,
    output wire             error,

    output reg              refit_start,
    output reg              refit_continuous,
    output reg              swap,
    output reg  [TERMS-1:0] term_mask,
    output reg  [7:0]       loop_delay,
    output reg  [4:0]       iterations,
    input  wire             refit_busy,
    input  wire             refit_done,
    input  wire             capture_restart,
    input  wire             solve_breakdown,
    input  wire [5:0]       solve_block_shift,
    input  wire [4:0]       solve_iterations,
    input  wire             cancel_discard,

    output reg              coef_write,
    output reg  [4:0]       coef_write_term,
    output reg  [35:0]      coef_write_data,
    output wire [4:0]       coef_read_term,
    output wire             coef_read_shadow,
    input  wire [35:0]      coef_read_data,

    output reg              irq_level
);

    localparam [7:0] ID            = 8'h00;
    localparam [7:0] CTRL          = 8'h01;
    localparam [7:0] STATUS        = 8'h02;
    localparam [7:0] IRQ_ENABLE    = 8'h03;
    localparam [7:0] TERM_MASK     = 8'h04;
    localparam [7:0] LOOP_DELAY    = 8'h05;
    localparam [7:0] ITERATIONS    = 8'h06;
    localparam [7:0] DISCARD_COUNT = 8'h07;
    localparam [7:0] REFIT_COUNT   = 8'h08;
    localparam [7:0] SOLVE_INFO    = 8'h09;

    localparam [7:0]  TERMS_ID  = TERMS[7:0];
    localparam [23:0] ID_PREFIX = 24'h51C000;

    // DECODE
    wire active_select     = (address[7:6] == 2'b01);
    wire shadow_select     = (address[7:6] == 2'b10);
    wire quadrature_select = address[0];

    assign coef_read_term   = address[5:1];
    assign coef_read_shadow = address[7];

    assign error = write & refit_busy & (shadow_select | ((address == CTRL) & write_data[2]));

    wire write_enable = access & write & ~error;

    wire ctrl_write          = write_enable & (address == CTRL);
    wire status_write        = write_enable & (address == STATUS);
    wire irq_enable_write    = write_enable & (address == IRQ_ENABLE);
    wire term_mask_write     = write_enable & (address == TERM_MASK);
    wire loop_delay_write    = write_enable & (address == LOOP_DELAY);
    wire iterations_write    = write_enable & (address == ITERATIONS);
    wire discard_count_write = write_enable & (address == DISCARD_COUNT);
    wire shadow_write        = write_enable & shadow_select;

    // CONTROL PULSES
    always @(posedge clk) begin
        if (reset) begin
            refit_start <= 1'b0;
            swap        <= 1'b0;
        end else begin
            refit_start <= ctrl_write & write_data[0];
            swap        <= ctrl_write & write_data[2];
        end
    end

    // SETTINGS
    reg [4:1] irq_enable;

    always @(posedge gated_clk) begin
        if (reset)
            refit_continuous <= 1'b0;
        else if (ctrl_write)
            refit_continuous <= write_data[1];
    end

    always @(posedge gated_clk) begin
        if (reset)
            irq_enable <= 4'd0;
        else if (irq_enable_write)
            irq_enable <= write_data[4:1];
    end

    always @(posedge gated_clk) begin
        if (reset)
            term_mask <= {TERMS{1'b1}};
        else if (term_mask_write)
            term_mask <= write_data[TERMS-1:0];
    end

    always @(posedge gated_clk) begin
        if (reset)
            loop_delay <= 8'd0;
        else if (loop_delay_write)
            loop_delay <= write_data[7:0];
    end

    always @(posedge gated_clk) begin
        if (reset)
            iterations <= 5'd16;
        else if (iterations_write)
            iterations <= write_data[4:0];
    end

    // STATUS
    // An event in the cycle of a clearing write wins, so no event is lost.
    reg [4:1] status;

    wire [4:1] status_event = {solve_breakdown, cancel_discard, capture_restart, refit_done};
    wire [4:1] status_clear = status_write ? write_data[4:1] : 4'd0;

    always @(posedge clk) begin
        if (reset)
            status <= 4'd0;
        else
            status <= (status & ~status_clear) | status_event;
    end

    always @(posedge clk) begin
        if (reset)
            irq_level <= 1'b0;
        else
            irq_level <= |(status & irq_enable);
    end

    // COUNTERS
    reg [15:0] discard_count;
    reg [15:0] refit_count;

    always @(posedge clk) begin
        if (reset)
            discard_count <= 16'd0;
        else if (discard_count_write)
            discard_count <= 16'd0;
        else if (cancel_discard & ~&discard_count)
            discard_count <= discard_count + 16'd1;
    end

    always @(posedge clk) begin
        if (reset)
            refit_count <= 16'd0;
        else if (refit_done)
            refit_count <= refit_count + 16'd1;
    end

    // SHADOW WRITE
    // A register holds one half of a coefficient, so the other half is read
    // back from the shadow bank and written with it.
    always @(posedge clk) begin
        if (reset)
            coef_write <= 1'b0;
        else
            coef_write <= shadow_write;
    end

    always @(posedge gated_clk) begin
        if (shadow_write) begin
            coef_write_term <= coef_read_term;
            if (quadrature_select)
                coef_write_data <= {write_data[17:0], coef_read_data[17:0]};
            else
                coef_write_data <= {coef_read_data[35:18], write_data[17:0]};
        end
    end

    // READ
    // The coefficient read through the bank multiplexer is registered on
    // the access edge, and the bridge takes the read data one cycle later.
    reg [35:0] coef_read_held;

    always @(posedge gated_clk) begin
        if (access)
            coef_read_held <= coef_read_data;
    end

    wire [17:0] coef_part = quadrature_select ? coef_read_held[35:18] : coef_read_held[17:0];

    always @(*) begin
        read_data = 32'd0;
        if (active_select | shadow_select)
            read_data = {{14{coef_part[17]}}, coef_part};
        else
            case (address)
                ID:            read_data = {ID_PREFIX, TERMS_ID};
                CTRL:          read_data[1] = refit_continuous;
                STATUS:        read_data[4:0] = {status, refit_busy};
                IRQ_ENABLE:    read_data[4:1] = irq_enable;
                TERM_MASK:     read_data[TERMS-1:0] = term_mask;
                LOOP_DELAY:    read_data[7:0] = loop_delay;
                ITERATIONS:    read_data[4:0] = iterations;
                DISCARD_COUNT: read_data[15:0] = discard_count;
                REFIT_COUNT:   read_data[15:0] = refit_count;
                SOLVE_INFO:    read_data[12:0] = {solve_iterations, 2'b00, solve_block_shift};
                default:       read_data = 32'd0;
            endcase
    end

endmodule
