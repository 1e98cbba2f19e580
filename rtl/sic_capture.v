// Capture of 256 transmit samples and their residuals for a refit.
module sic_capture (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        clock_enable,      // capture or read-back in progress
    input  wire        arm,               // taps are taken from the next cycle
    input  wire [7:0]  loop_delay,

    input  wire        tap_valid,
    input  wire [31:0] tap_data,

    input  wire [31:0] rx_tdata,
    input  wire        rx_tvalid,
    output wire        rx_tready,

    output reg         restart,
    output wire [8:0]  sample_count,      // samples stored with their residual

    input  wire        read_request,
    input  wire [7:0]  read_address,
    output wire        read_grant,
    output wire [31:0] transmit_read_data,
    output wire [31:0] residual_read_data
);

    // CLOCK GATE
    wire capture_clk;

    sic_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable | reset),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    // RESIDUAL INPUT REGISTER
    assign rx_tready = ~reset;

    reg        rx_valid_q;
    reg [31:0] rx_data_q;

    always @(posedge capture_clk) begin
        if (reset)
            rx_valid_q <= 1'b0;
        else
            rx_valid_q <= rx_tvalid;
    end

    always @(posedge capture_clk)
        rx_data_q <= rx_tdata;

    // TRANSMIT TAP
    // A window that closes empty resets the index over the tap of the same
    // cycle, so the capture starts again with a sample accepted after the
    // window.
    reg       armed;
    reg [8:0] transmit_index;
    wire      window_miss;

    wire tap_take = tap_valid & armed;

    always @(posedge capture_clk) begin
        if (reset) begin
            armed          <= 1'b0;
            transmit_index <= 9'd0;
        end else if (arm | window_miss) begin
            armed          <= 1'b1;
            transmit_index <= 9'd0;
        end else if (tap_take) begin
            armed          <= transmit_index != 9'd255;
            transmit_index <= transmit_index + 9'd1;
        end
    end

    // WINDOW DELAY LINE
    // A pulse enters with each captured transmit sample, so its window
    // opens loop_delay cycles after the tap, which lines the accepting
    // edges of the transmit and residual samples up.
    reg  [254:0] delay_line;
    wire         line_clear = reset | arm | window_miss;

    always @(posedge capture_clk) begin
        if (line_clear)
            delay_line <= 255'd0;
        else
            delay_line <= {delay_line[253:0], tap_take};
    end

    wire [255:0] line_taps    = {delay_line, tap_take};
    wire         window_start = line_taps[loop_delay];

    // WINDOW
    reg       window_active;
    reg [2:0] window_count;
    reg       window_filled;
    reg [8:0] residual_index;

    wire in_window   = window_start | window_active;
    wire filled      = window_active & window_filled;
    wire take_rx     = in_window & ~filled & rx_valid_q;
    wire window_last = window_active & (window_count == 3'd7);

    // In its last cycle a window cannot meet the start of the next one.
    assign window_miss = window_last & ~window_filled & ~rx_valid_q;

    always @(posedge capture_clk) begin
        if (reset)
            restart <= 1'b0;
        else
            restart <= window_miss;
    end

    always @(posedge capture_clk) begin
        if (line_clear) begin
            window_active  <= 1'b0;
            window_count   <= 3'd0;
            window_filled  <= 1'b0;
            residual_index <= 9'd0;
        end else begin
            if (window_start) begin
                window_active <= 1'b1;
                window_count  <= 3'd1;
                window_filled <= take_rx;
            end else if (window_active) begin
                window_active <= ~window_last;
                window_count  <= window_count + 3'd1;
                window_filled <= window_filled | take_rx;
            end
            if (take_rx)
                residual_index <= residual_index + 9'd1;
        end
    end

    assign sample_count = residual_index;

    // WRITE REGISTERS
    reg        transmit_write;
    reg [7:0]  transmit_write_address;
    reg [31:0] transmit_write_data;
    reg        residual_write;
    reg [7:0]  residual_write_address;
    reg [31:0] residual_write_data;

    always @(posedge capture_clk) begin
        if (reset) begin
            transmit_write <= 1'b0;
            residual_write <= 1'b0;
        end else begin
            transmit_write <= tap_take;
            residual_write <= take_rx;
        end
    end

    always @(posedge capture_clk) begin
        transmit_write_address <= transmit_index[7:0];
        transmit_write_data    <= tap_data;
        residual_write_address <= residual_index[7:0];
        residual_write_data    <= rx_data_q;
    end

    // SRAMS
    // Writes come at most once in eight cycles and win, and the term
    // generator retries its read until it is granted.
    assign read_grant = read_request & ~transmit_write & ~residual_write;

    sic_sram_256x32 u_txcap_ram (
        .clk        (capture_clk),
        .enable     (transmit_write | read_grant),
        .write      (transmit_write),
        .address    (transmit_write ? transmit_write_address : read_address),
        .write_data (transmit_write_data),
        .read_data  (transmit_read_data)
    );

    sic_sram_256x32 u_rescap_ram (
        .clk        (capture_clk),
        .enable     (residual_write | read_grant),
        .write      (residual_write),
        .address    (residual_write ? residual_write_address : read_address),
        .write_data (residual_write_data),
        .read_data  (residual_read_data)
    );

endmodule
