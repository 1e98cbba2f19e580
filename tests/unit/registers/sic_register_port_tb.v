// Unit testbench of the register port across both clocks and both resets.
`timescale 1ps / 1ps

module sic_register_port_tb;

    parameter TERMS = 16;

    localparam MAX_ITEMS = 16384;
    localparam DUT       = 0;
    localparam OTHER     = 1;
    localparam NONE      = 2;

    localparam IDLE   = 2'b00;
    localparam BUSY   = 2'b01;
    localparam NONSEQ = 2'b10;
    localparam SEQ    = 2'b11;

    localparam EXPECT_OKAY   = 0;
    localparam EXPECT_ERROR  = 1;
    localparam EXPECT_EITHER = 2;

    localparam RESET_CORE   = 0;
    localparam RESET_FABRIC = 1;
    localparam RESET_BOTH   = 2;

    localparam MINIMUM_RESET_PS = 24000;   // both resets

    localparam [11:0] ID            = 12'h000;
    localparam [11:0] CTRL          = 12'h004;
    localparam [11:0] STATUS        = 12'h008;
    localparam [11:0] IRQ_ENABLE    = 12'h00C;
    localparam [11:0] TERM_MASK     = 12'h010;
    localparam [11:0] LOOP_DELAY    = 12'h014;
    localparam [11:0] ITERATIONS    = 12'h018;
    localparam [11:0] DISCARD_COUNT = 12'h01C;
    localparam [11:0] REFIT_COUNT   = 12'h020;
    localparam [11:0] SOLVE_INFO    = 12'h024;
    localparam [11:0] ACTIVE_BASE   = 12'h100;
    localparam [11:0] SHADOW_BASE   = 12'h200;

    localparam [TERMS-1:0] ALL_TERMS = {TERMS{1'b1}};

    // SETTINGS
    integer seed;
    integer first_seed;
    integer core_offset_ps;
    integer fabric_period_ps;
    integer cancel_on_error;
    integer random_start;
    integer errors;
    integer fabric_cycle;

    // CLOCKS AND RESETS
    reg core_clk;
    reg fabric_clk;
    reg core_rst_n;
    reg fabric_rst_n;
    reg scan_en;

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

    // BUS
    wire        hsel_dut;
    wire        hsel_other;
    wire [11:0] haddr;
    wire [1:0]  htrans;
    wire        hwrite;
    wire [2:0]  hsize;
    wire [2:0]  hburst;
    wire [3:0]  hprot;
    wire [31:0] hwdata;
    wire        hready_bus;
    wire        hresp_bus;
    wire [31:0] hrdata_bus;

    wire [31:0] dut_hrdata;
    wire        dut_hreadyout;
    wire        dut_hresp;
    wire        irq;

    // CORE SIDE
    wire             refit_start;
    wire             refit_continuous;
    wire             swap;
    wire [TERMS-1:0] term_mask;
    wire [7:0]       loop_delay;
    wire [4:0]       iterations;
    reg              refit_busy;
    reg              refit_done;
    reg              capture_restart;
    reg              solve_breakdown;
    reg  [5:0]       solve_block_shift;
    reg  [4:0]       solve_iterations;
    reg              cancel_discard;
    wire             coef_write;
    wire [4:0]       coef_write_term;
    wire [35:0]      coef_write_data;
    wire [4:0]       coef_read_term;
    wire             coef_read_shadow;
    wire [35:0]      coef_read_data;

    sic_register_port #(
        .TERMS (TERMS)
    ) dut (
        .core_clk           (core_clk),
        .fabric_clk         (fabric_clk),
        .core_reset         (core_reset),
        .core_reset_fabric  (core_reset_fabric),
        .fabric_reset       (fabric_reset),
        .fabric_reset_core  (fabric_reset_core),
        .scan_en            (scan_en),
        .hsel               (hsel_dut),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hburst             (hburst),
        .hprot              (hprot),
        .hwdata             (hwdata),
        .hready             (hready_bus),
        .hrdata             (dut_hrdata),
        .hreadyout          (dut_hreadyout),
        .hresp              (dut_hresp),
        .irq                (irq),
        .refit_start        (refit_start),
        .refit_continuous   (refit_continuous),
        .swap               (swap),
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
        .coef_write         (coef_write),
        .coef_write_term    (coef_write_term),
        .coef_write_data    (coef_write_data),
        .coef_read_term     (coef_read_term),
        .coef_read_shadow   (coef_read_shadow),
        .coef_read_data     (coef_read_data)
    );

    // FAILURES
    task fail;
        input [8*120-1:0] message;
        begin
            errors = errors + 1;
            $display("BENCH FAIL at %0t ps: %0s", $time, message);
        end
    endtask

    function integer random_below;
        input integer limit;
        begin
            random_below = ($random(seed) & 32'h7fffffff) % limit;
        end
    endfunction

    // COEFFICIENT BANKS OF THE CANCEL PATH
    reg [35:0] bank0 [0:19];
    reg [35:0] bank1 [0:19];
    reg        bank_select;
    integer    k;

    wire [35:0] active_word = bank_select ? bank1[coef_read_term] : bank0[coef_read_term];
    wire [35:0] shadow_word = bank_select ? bank0[coef_read_term] : bank1[coef_read_term];

    assign coef_read_data = coef_read_shadow ? shadow_word : active_word;

    always @(posedge core_clk) begin
        if (core_reset) begin
            for (k = 0; k < 20; k = k + 1) begin
                bank0[k] <= 36'd0;
                bank1[k] <= 36'd0;
            end
            bank_select <= 1'b0;
        end else begin
            if (coef_write & bank_select)
                bank0[coef_write_term] <= coef_write_data;
            if (coef_write & ~bank_select)
                bank1[coef_write_term] <= coef_write_data;
            if (swap)
                bank_select <= ~bank_select;
        end
    end

    // REFIT ENGINE
    integer start_count;
    integer swap_count;
    integer coef_write_count;
    integer access_count;
    reg     refit_start_previous;
    reg     swap_previous;
    reg     coef_write_previous;

    always @(posedge core_clk) begin
        if (core_reset) begin
            refit_busy        <= 1'b0;
            solve_block_shift <= 6'd0;
            solve_iterations  <= 5'd0;
        end
    end

    always @(posedge core_clk) begin
        refit_start_previous <= refit_start;
        swap_previous        <= swap;
        coef_write_previous  <= coef_write;
        if (refit_start === 1'b1)
            start_count = start_count + 1;
        if (swap === 1'b1)
            swap_count = swap_count + 1;
        if (coef_write === 1'b1)
            coef_write_count = coef_write_count + 1;
        if (dut.u_bridge_core.access === 1'b1)
            access_count = access_count + 1;
        if (refit_start === 1'b1 && refit_start_previous === 1'b1)
            fail("refit_start is longer than one cycle");
        if (swap === 1'b1 && swap_previous === 1'b1)
            fail("swap is longer than one cycle");
        if (coef_write === 1'b1 && coef_write_previous === 1'b1)
            fail("coef_write is longer than one cycle");
    end

    // REGISTER MODEL
    reg             expect_continuous;
    reg [4:1]       expect_status;
    reg [4:1]       expect_irq_enable;
    reg [TERMS-1:0] expect_mask;
    reg [7:0]       expect_loop_delay;
    reg [4:0]       expect_iterations;
    reg [15:0]      expect_discard;
    reg [15:0]      expect_refit_count;
    reg [35:0]      expect_bank0 [0:19];
    reg [35:0]      expect_bank1 [0:19];
    reg             expect_select;
    integer         expect_starts;
    integer         expect_swaps;
    integer         expect_coef_writes;

    task model_core_reset;
        integer t;
        begin
            expect_continuous  = 1'b0;
            expect_status      = 4'd0;
            expect_irq_enable  = 4'd0;
            expect_mask        = ALL_TERMS;
            expect_loop_delay  = 8'd0;
            expect_iterations  = 5'd16;
            expect_discard     = 16'd0;
            expect_refit_count = 16'd0;
            expect_select      = 1'b0;
            for (t = 0; t < 20; t = t + 1) begin
                expect_bank0[t] = 36'd0;
                expect_bank1[t] = 36'd0;
            end
        end
    endtask

    function mapped;
        input [11:0] address;
        begin
            mapped = (address[11:10] == 2'd0)
                   && (((address[9:8] == 2'd0) && (address[7:0] <= 8'h24))
                   || (((address[9:8] == 2'd1) || (address[9:8] == 2'd2)) && (address[7:3] < TERMS)));
        end
    endfunction

    function expect_error;
        input [2:0]  size;
        input [11:0] address;
        input        write;
        input [31:0] data;
        input        busy;
        begin
            expect_error = (size != 3'd2) || (address[1:0] != 2'd0) || !mapped(address)
                         || (write && busy && (address[9:8] == 2'd2))
                         || (write && busy && (address == CTRL) && data[2]);
        end
    endfunction

    function [35:0] expect_coefficient;
        input        shadow;
        input [4:0]  term;
        begin
            if (shadow ^ expect_select)
                expect_coefficient = expect_bank1[term];
            else
                expect_coefficient = expect_bank0[term];
        end
    endfunction

    function [31:0] model_read;
        input [11:0] address;
        reg   [35:0] word;
        reg   [17:0] part;
        begin
            model_read = 32'd0;
            if (address[9:8] != 2'd0) begin
                word = expect_coefficient(address[9], address[7:3]);
                part = address[2] ? word[35:18] : word[17:0];
                model_read = {{14{part[17]}}, part};
            end else begin
                case (address)
                    ID:            model_read = {24'h51C000, TERMS[7:0]};
                    CTRL:          model_read = {30'd0, expect_continuous, 1'b0};
                    STATUS:        model_read = {27'd0, expect_status, refit_busy};
                    IRQ_ENABLE:    model_read = {27'd0, expect_irq_enable, 1'b0};
                    TERM_MASK:     model_read = {{(32-TERMS){1'b0}}, expect_mask};
                    LOOP_DELAY:    model_read = {24'd0, expect_loop_delay};
                    ITERATIONS:    model_read = {27'd0, expect_iterations};
                    DISCARD_COUNT: model_read = {16'd0, expect_discard};
                    REFIT_COUNT:   model_read = {16'd0, expect_refit_count};
                    SOLVE_INFO:    model_read = {19'd0, solve_iterations, 2'd0, solve_block_shift};
                    default:       model_read = 32'd0;
                endcase
            end
        end
    endfunction

    task model_write;
        input [11:0] address;
        input [31:0] data;
        reg   [35:0] word;
        begin
            if (address[9:8] == 2'd2) begin
                word = expect_coefficient(1'b1, address[7:3]);
                if (address[2])
                    word[35:18] = data[17:0];
                else
                    word[17:0] = data[17:0];
                expect_coef_writes = expect_coef_writes + 1;
                if (expect_select)
                    expect_bank0[address[7:3]] = word;
                else
                    expect_bank1[address[7:3]] = word;
            end else begin
                case (address)
                    CTRL: begin
                        expect_continuous = data[1];
                        if (data[0])
                            expect_starts = expect_starts + 1;
                        if (data[2]) begin
                            expect_swaps  = expect_swaps + 1;
                            expect_select = ~expect_select;
                        end
                    end
                    STATUS:        expect_status = expect_status & ~data[4:1];
                    IRQ_ENABLE:    expect_irq_enable = data[4:1];
                    TERM_MASK:     expect_mask = data[TERMS-1:0];
                    LOOP_DELAY:    expect_loop_delay = data[7:0];
                    ITERATIONS:    expect_iterations = data[4:0];
                    DISCARD_COUNT: expect_discard = 16'd0;
                    default:       expect_discard = expect_discard;
                endcase
            end
        end
    endtask

    // TRANSFER QUEUE
    reg        item_slave    [0:MAX_ITEMS-1];
    reg [1:0]  item_trans    [0:MAX_ITEMS-1];
    reg        item_write    [0:MAX_ITEMS-1];
    reg [2:0]  item_size     [0:MAX_ITEMS-1];
    reg [11:0] item_address  [0:MAX_ITEMS-1];
    reg [31:0] item_data     [0:MAX_ITEMS-1];
    integer    item_gap      [0:MAX_ITEMS-1];
    integer    item_expect   [0:MAX_ITEMS-1];
    reg        item_check    [0:MAX_ITEMS-1];
    integer    item_release  [0:MAX_ITEMS-1];
    reg        item_issued   [0:MAX_ITEMS-1];
    reg        item_done     [0:MAX_ITEMS-1];
    reg        item_response [0:MAX_ITEMS-1];
    reg [31:0] item_read     [0:MAX_ITEMS-1];
    integer    item_start    [0:MAX_ITEMS-1];
    integer    item_end      [0:MAX_ITEMS-1];
    reg        item_refused  [0:MAX_ITEMS-1];
    reg        item_first    [0:MAX_ITEMS-1];
    reg        item_in_reset [0:MAX_ITEMS-1];
    reg        item_window   [0:MAX_ITEMS-1];
    reg        item_isolated [0:MAX_ITEMS-1];
    integer    queue_tail;
    integer    queue_head;
    integer    last_item;

    task push;
        input        slave;
        input [1:0]  trans;
        input        write;
        input [2:0]  size;
        input [11:0] address;
        input [31:0] data;
        input integer gap;
        input integer expect;
        input        check;
        begin
            if (queue_tail >= MAX_ITEMS) begin
                fail("transfer queue full");
                $finish;
            end
            item_slave[queue_tail]    = slave;
            item_trans[queue_tail]    = trans;
            item_write[queue_tail]    = write;
            item_size[queue_tail]     = size;
            item_address[queue_tail]  = address;
            item_data[queue_tail]     = data;
            item_gap[queue_tail]      = gap;
            item_expect[queue_tail]   = expect;
            item_check[queue_tail]    = check;
            item_release[queue_tail]  = 0;
            item_issued[queue_tail]   = 1'b0;
            item_done[queue_tail]     = 1'b0;
            item_refused[queue_tail]  = 1'b0;
            item_first[queue_tail]    = 1'b0;
            item_in_reset[queue_tail] = 1'b0;
            item_window[queue_tail]   = 1'b0;
            last_item = queue_tail;
            queue_tail = queue_tail + 1;
        end
    endtask

    // Word access to the slave, checked against the model on completion.
    task push_access;
        input        write;
        input [11:0] address;
        input [31:0] data;
        input integer gap;
        begin
            push(DUT, NONSEQ, write, 3'd2, address, data, gap,
                 expect_error(3'd2, address, write, data, refit_busy) ? EXPECT_ERROR : EXPECT_OKAY, 1'b1);
        end
    endtask

    task wait_done;
        input integer item;
        integer cycles;
        begin
            cycles = 0;
            while (!item_done[item] && cycles < 2000) begin
                @(posedge fabric_clk);
                cycles = cycles + 1;
            end
            if (!item_done[item]) begin
                fail("transfer never completed");
                $finish;
            end
        end
    endtask

    task wait_all;
        begin
            if (queue_tail > 0)
                wait_done(queue_tail - 1);
            @(posedge fabric_clk);
        end
    endtask

    task read_expect;
        input [11:0] address;
        begin
            push_access(1'b0, address, 32'd0, 0);
            wait_done(last_item);
        end
    endtask

    task write_expect;
        input [11:0] address;
        input [31:0] data;
        begin
            push_access(1'b1, address, data, 0);
            wait_done(last_item);
        end
    endtask

    // AHB-LITE MASTER
    reg        address_valid;
    integer    address_item;
    reg        data_valid;
    integer    data_item;
    reg [1:0]  data_select;
    integer    gap_count;
    reg [31:0] noise;
    reg        fabric_reset_previous;
    reg        core_reset_fabric_previous;

    integer latency_read_min;
    integer latency_read_max;
    integer latency_write_min;
    integer latency_write_max;
    integer latency_any_max;

    wire current_slave = item_slave[address_item];

    assign hsel_dut   = address_valid & (current_slave == DUT);
    assign hsel_other = address_valid & (current_slave == OTHER);
    assign haddr      = address_valid ? item_address[address_item] : noise[11:0];
    assign htrans     = address_valid ? item_trans[address_item] : IDLE;
    assign hwrite     = address_valid ? item_write[address_item] : noise[12];
    assign hsize      = address_valid ? item_size[address_item] : noise[15:13];
    assign hburst     = noise[18:16];
    assign hprot      = noise[22:19];
    assign hwdata     = (data_valid && item_write[data_item]) ? item_data[data_item] : noise;

    wire release_fabric = u_fabric_reset_sync.meta_q & ~u_fabric_reset_sync.sync_q;
    wire release_core   = u_core_reset_fabric_sync.meta_q & ~u_core_reset_fabric_sync.sync_q;

    task complete;
        input integer item;
        integer latency;
        begin
            item_done[item]     = 1'b1;
            item_response[item] = hresp_bus;
            item_read[item]     = hrdata_bus;
            item_end[item]      = fabric_cycle;
            latency = item_end[item] - item_start[item];
            if (item_slave[item] == DUT && item_trans[item][1]) begin
                if (hresp_bus !== 1'b0 && hresp_bus !== 1'b1)
                    fail("unknown hresp at completion");
                if (item_refused[item] && hresp_bus == 1'b0)
                    fail("OKAY for a transfer addressed or waiting while the slave or core was in reset");
                if (item_expect[item] == EXPECT_OKAY && hresp_bus == 1'b1) begin
                    $display("  item %0d address %h write %0d", item, item_address[item], item_write[item]);
                    fail("ERROR where OKAY was expected");
                end
                if (item_expect[item] == EXPECT_ERROR && hresp_bus == 1'b0) begin
                    $display("  item %0d address %h write %0d", item, item_address[item], item_write[item]);
                    fail("OKAY where ERROR was expected");
                end
                if (item_check[item] && hresp_bus == 1'b0) begin
                    if (item_write[item])
                        model_write(item_address[item], item_data[item]);
                    else if (hrdata_bus !== model_read(item_address[item])) begin
                        $display("  read %h from %h, expected %h", hrdata_bus, item_address[item], model_read(item_address[item]));
                        fail("read data differs from the register model");
                    end
                end
                if (hresp_bus == 1'b0 && !item_refused[item]) begin
                    if (latency > latency_any_max)
                        latency_any_max = latency;
                    if (item_isolated[item] && item_write[item]) begin
                        if (latency < latency_write_min)
                            latency_write_min = latency;
                        if (latency > latency_write_max)
                            latency_write_max = latency;
                    end
                    if (item_isolated[item] && !item_write[item]) begin
                        if (latency < latency_read_min)
                            latency_read_min = latency;
                        if (latency > latency_read_max)
                            latency_read_max = latency;
                    end
                end
            end else if (item_slave[item] == DUT) begin
                if (hresp_bus !== 1'b0 || latency != 1)
                    fail("IDLE or BUSY transfer without a zero-wait OKAY");
            end
        end
    endtask

    always @(posedge fabric_clk) begin
        fabric_cycle = fabric_cycle + 1;
        noise <= $random(seed);
        fabric_reset_previous      <= fabric_reset;
        core_reset_fabric_previous <= core_reset_fabric;
        if (hready_bus === 1'b1) begin
            if (data_valid)
                complete(data_item);
            data_valid  <= address_valid;
            data_item   <= address_item;
            data_select <= address_valid ? current_slave : NONE;
            if (address_valid) begin
                item_start[address_item]   = fabric_cycle;
                item_refused[address_item] = item_trans[address_item][1] & (fabric_reset | core_reset_fabric);
                item_in_reset[address_item] = item_refused[address_item];
                item_isolated[address_item] = (dut.u_bridge_fabric.request_q | dut.u_bridge_fabric.acknowledge_sync
                                               | dut.u_bridge_core.request_sync | dut.u_bridge_core.acknowledge) === 1'b0;
                item_window[address_item]   = item_trans[address_item][1]
                                            & ((fabric_reset & fabric_rst_n) | (core_reset_fabric & core_rst_n));
                item_first[address_item]   = (fabric_reset_previous | core_reset_fabric_previous)
                                           & ~fabric_reset & ~core_reset_fabric;
            end
            address_valid <= 1'b0;
            if (queue_head < queue_tail && gap_count < item_gap[queue_head]) begin
                gap_count = gap_count + 1;
            end else if (queue_head < queue_tail
                         && (item_release[queue_head] == 0
                             || (item_release[queue_head] == 1 && release_fabric)
                             || (item_release[queue_head] == 2 && release_core))) begin
                address_valid <= 1'b1;
                address_item  <= queue_head;
                item_issued[queue_head] = 1'b1;
                queue_head = queue_head + 1;
                gap_count  = 0;
            end
        end else if (cancel_on_error && data_valid && hresp_bus === 1'b1 && address_valid) begin
            // The master may replace its next transfer with IDLE in the
            // first ERROR cycle, and issues it again afterwards.
            address_valid <= 1'b0;
            item_issued[address_item] = 1'b0;
            queue_head = address_item;
            gap_count  = item_gap[address_item];
        end
    end

    // OTHER SLAVE
    reg        other_pending;
    reg [1:0]  other_wait;
    reg        other_write;
    reg [3:0]  other_address;
    reg [31:0] other_memory [0:15];

    wire        other_hreadyout = ~(other_pending & (other_wait != 2'd0));
    wire [31:0] other_hrdata    = other_memory[other_address];

    always @(posedge fabric_clk) begin
        if (other_pending) begin
            if (other_wait != 2'd0) begin
                other_wait <= other_wait - 2'd1;
            end else begin
                if (other_write)
                    other_memory[other_address] <= hwdata;
                other_pending <= 1'b0;
            end
        end
        if (hsel_other && htrans[1] && hready_bus) begin
            other_pending <= 1'b1;
            other_wait    <= $random(seed);
            other_write   <= hwrite;
            other_address <= haddr[5:2];
        end
    end

    assign hready_bus = (data_select == DUT) ? dut_hreadyout : (data_select == OTHER) ? other_hreadyout : 1'b1;
    assign hresp_bus  = (data_select == DUT) ? dut_hresp : 1'b0;
    assign hrdata_bus = (data_select == DUT) ? dut_hrdata : other_hrdata;

    // BUS PROTOCOL CHECKS
    reg checking;
    reg error_first_previous;

    wire dut_pending = data_valid && (data_select == DUT) && item_trans[data_item][1];

    always @(posedge fabric_clk) begin
        if (checking) begin
            if (^{dut_hreadyout, dut_hresp, irq} === 1'bx)
                fail("unknown hreadyout, hresp or irq");
            if (!dut_pending) begin
                if (dut_hreadyout !== 1'b1 || dut_hresp !== 1'b0)
                    fail("hreadyout low or hresp high with no transfer pending");
            end else begin
                if (dut_hresp === 1'b1 && dut_hreadyout === 1'b0 && error_first_previous)
                    fail("first ERROR cycle repeated");
                if (dut_hresp === 1'b1 && dut_hreadyout === 1'b1 && !error_first_previous)
                    fail("second ERROR cycle without the first");
                if (dut_hresp === 1'b0 && dut_hreadyout === 1'b0 && (fabric_reset | core_reset_fabric))
                    item_refused[data_item] = 1'b1;
            end
            if (error_first_previous && !(dut_hresp === 1'b1 && dut_hreadyout === 1'b1))
                fail("first ERROR cycle not followed by the second");
        end
        error_first_previous <= dut_pending & (dut_hresp === 1'b1) & (dut_hreadyout === 1'b0);
    end

    // CORE OUTPUT CHECKS
    always @(posedge core_clk) begin
        if (checking && ^{refit_start, refit_continuous, swap, term_mask, loop_delay, iterations,
                          coef_write, coef_read_term, coef_read_shadow} === 1'bx)
            fail("unknown core-side control output");
    end

    // RESET VALUES AT THE PORTS
    integer core_reset_cycles;
    integer fabric_reset_cycles;
    integer core_reset_fabric_cycles;

    always @(posedge core_clk) begin
        core_reset_cycles <= (core_reset === 1'b1) ? core_reset_cycles + 1 : 0;
        if (core_reset_cycles >= 3
            && (refit_start !== 1'b0 || swap !== 1'b0 || coef_write !== 1'b0 || refit_continuous !== 1'b0
                || term_mask !== ALL_TERMS || loop_delay !== 8'd0 || iterations !== 5'd16))
            fail("core-side output not at its reset value during the core reset");
    end

    always @(posedge fabric_clk) begin
        fabric_reset_cycles       <= (fabric_reset === 1'b1) ? fabric_reset_cycles + 1 : 0;
        core_reset_fabric_cycles  <= (core_reset_fabric === 1'b1) ? core_reset_fabric_cycles + 1 : 0;
        if ((fabric_reset_cycles >= 2 || core_reset_fabric_cycles >= 5) && irq !== 1'b0)
            fail("irq not low during a reset");
    end

    // Every output must change only in the time step of its own clock edge.
    time fabric_edge;
    time core_edge;

    always @(posedge fabric_clk)
        fabric_edge = $time;

    always @(posedge core_clk)
        core_edge = $time;

    always @(dut_hreadyout or dut_hresp or irq or dut_hrdata) begin
        if (checking && $time != fabric_edge)
            fail("fabric output changed between clock edges");
    end

    always @(refit_start or refit_continuous or swap or term_mask or loop_delay or iterations
             or coef_write or coef_write_term or coef_write_data or coef_read_term or coef_read_shadow) begin
        if (checking && $time != core_edge)
            fail("core output changed between clock edges");
    end

    // CORE EVENTS
    task core_event;
        input integer kind;
        input integer count;
        integer n;
        begin
            @(posedge core_clk);
            case (kind)
                1: refit_done      <= 1'b1;
                2: capture_restart <= 1'b1;
                3: cancel_discard  <= 1'b1;
                4: solve_breakdown <= 1'b1;
                default: refit_done <= 1'b0;
            endcase
            for (n = 0; n < count; n = n + 1)
                @(posedge core_clk);
            refit_done      <= 1'b0;
            capture_restart <= 1'b0;
            cancel_discard  <= 1'b0;
            solve_breakdown <= 1'b0;
            expect_status[kind] = 1'b1;
            if (kind == 1)
                expect_refit_count = expect_refit_count + count;
            if (kind == 3)
                expect_discard = (expect_discard + count > 16'hFFFF) ? 16'hFFFF : expect_discard + count;
        end
    endtask

    task set_busy;
        input value;
        begin
            @(posedge core_clk);
            refit_busy <= value;
            @(posedge core_clk);
        end
    endtask

    task check_irq;
        integer cycles;
        reg     wanted;
        begin
            wanted = |(expect_status & expect_irq_enable);
            cycles = 0;
            while (irq !== wanted && cycles < 8) begin
                @(posedge fabric_clk);
                cycles = cycles + 1;
            end
            if (irq !== wanted)
                fail("irq does not follow STATUS and IRQ_ENABLE");
        end
    endtask

    task check_levels;
        integer t;
        begin
            if (refit_continuous !== expect_continuous || term_mask !== expect_mask
                || loop_delay !== expect_loop_delay || iterations !== expect_iterations)
                fail("core-side level outputs differ from the register model");
            if (start_count != expect_starts || swap_count != expect_swaps || coef_write_count != expect_coef_writes)
                fail("refit_start, swap or coef_write pulse count differs from the register model");
            for (t = 0; t < TERMS; t = t + 1) begin
                if (bank0[t] !== expect_bank0[t] || bank1[t] !== expect_bank1[t])
                    fail("coefficient bank differs from the register model");
            end
            if (bank_select !== expect_select)
                fail("bank select differs from the register model");
        end
    endtask

    task read_all;
        integer t;
        begin
            read_expect(ID);
            read_expect(CTRL);
            read_expect(STATUS);
            read_expect(IRQ_ENABLE);
            read_expect(TERM_MASK);
            read_expect(LOOP_DELAY);
            read_expect(ITERATIONS);
            read_expect(DISCARD_COUNT);
            read_expect(REFIT_COUNT);
            read_expect(SOLVE_INFO);
            for (t = 0; t < TERMS; t = t + 1) begin
                push_access(1'b0, ACTIVE_BASE + 8 * t, 32'd0, 0);
                push_access(1'b0, ACTIVE_BASE + 8 * t + 4, 32'd0, 0);
                push_access(1'b0, SHADOW_BASE + 8 * t, 32'd0, 0);
                push_access(1'b0, SHADOW_BASE + 8 * t + 4, 32'd0, 0);
            end
            wait_all;
            check_levels;
        end
    endtask

    // Write every register away from its reset value.
    task load_all;
        integer t;
        begin
            write_expect(IRQ_ENABLE, 32'h0000_001E);
            write_expect(TERM_MASK, 32'h0005_A5A5);
            write_expect(LOOP_DELAY, 32'h0000_00C3);
            write_expect(ITERATIONS, 32'h0000_0009);
            write_expect(CTRL, 32'h0000_0002);
            for (t = 0; t < TERMS; t = t + 1) begin
                push_access(1'b1, SHADOW_BASE + 8 * t, 32'h0002_0000 | (t * 32'h111), 0);
                push_access(1'b1, SHADOW_BASE + 8 * t + 4, 32'h0003_FFFF - t, 0);
            end
            wait_all;
            write_expect(CTRL, 32'h0000_0006);
            for (t = 0; t < TERMS; t = t + 1)
                push_access(1'b1, SHADOW_BASE + 8 * t, 32'h0001_2340 + t, 0);
            wait_all;
            core_event(1, 3);
            core_event(2, 1);
            core_event(3, 5);
            core_event(4, 1);
            @(posedge core_clk);
            solve_block_shift <= 6'd37;
            solve_iterations  <= 5'd11;
            @(posedge core_clk);
            check_irq;
        end
    endtask

    // RESETS
    task pulse_reset;
        input integer kind;
        input integer length_ps;
        begin
            if (kind != RESET_FABRIC)
                core_rst_n = 1'b0;
            if (kind != RESET_CORE)
                fabric_rst_n = 1'b0;
            #(length_ps);
            core_rst_n   = 1'b1;
            fabric_rst_n = 1'b1;
        end
    endtask

    task wait_reset_over;
        integer cycles;
        begin
            cycles = 0;
            while ((core_reset | core_reset_fabric | fabric_reset | fabric_reset_core) !== 1'b0 && cycles < 100) begin
                @(posedge fabric_clk);
                cycles = cycles + 1;
            end
            repeat (4)
                @(posedge fabric_clk);
        end
    endtask

    task wait_bridge_idle;
        integer cycles;
        begin
            cycles = 0;
            while ((dut.u_bridge_fabric.request_q | dut.u_bridge_core.acknowledge
                    | dut.u_bridge_fabric.acknowledge_sync | dut.u_bridge_core.request_sync) !== 1'b0
                   && cycles < 100) begin
                @(posedge fabric_clk);
                cycles = cycles + 1;
            end
            @(posedge fabric_clk);
        end
    endtask

    // HANDSHAKE PHASES
    integer phase_hits [0:2][0:6];

    function integer handshake_phase;
        input dummy;
        reg request_q;
        reg request_sync;
        reg acknowledge;
        reg acknowledge_sync;
        begin
            request_q        = dut.u_bridge_fabric.request_q;
            request_sync     = dut.u_bridge_core.request_sync;
            acknowledge      = dut.u_bridge_core.acknowledge;
            acknowledge_sync = dut.u_bridge_fabric.acknowledge_sync;
            if (request_q && !request_sync && !acknowledge)
                handshake_phase = 1;
            else if (request_q && request_sync && !acknowledge)
                handshake_phase = 2;
            else if (request_q && acknowledge && !acknowledge_sync)
                handshake_phase = 3;
            else if (request_q && acknowledge_sync)
                handshake_phase = 4;
            else if (request_sync || acknowledge || acknowledge_sync)
                handshake_phase = 5;
            else if (dut.u_slave.wait_q)
                handshake_phase = 0;
            else
                handshake_phase = 6;
        end
    endfunction

    // RESET DURING A TRANSFER
    // The reset falls at a chosen time after the address phase, so a sweep
    // of offsets lands in every cycle and phase of the four-phase handshake.
    integer sweep_performed;
    integer sweep_refused;

    task reset_during_transfer;
        input integer kind;
        input         write;
        input [11:0]  address;
        input integer offset_ps;
        input integer length_ps;
        reg   [31:0]  old_value;
        reg   [31:0]  new_value;
        integer       item;
        integer       starts_before;
        integer       accesses_after;
        integer       phase;
        begin
            wait_all;
            wait_bridge_idle;
            @(posedge fabric_clk);
            #1;
            old_value = model_read(address);
            if (address == CTRL)
                new_value = (kind == RESET_FABRIC) ? 32'h0000_0001 : 32'h0000_0005;
            else
                new_value = old_value ^ (32'h1 + random_below(255));
            starts_before = start_count;
            push(DUT, NONSEQ, write, 3'd2, address, new_value, 0, EXPECT_EITHER, 1'b0);
            item = last_item;
            fork
                begin
                    #(offset_ps);
                    pulse_reset(kind, length_ps);
                end
                begin
                    #(offset_ps);
                    if (kind == RESET_FABRIC)
                        wait (fabric_reset_core === 1'b1);
                    else
                        wait (core_reset === 1'b1);
                    #1;
                    phase = handshake_phase(1'b0);
                    phase_hits[kind][phase] = phase_hits[kind][phase] + 1;
                end
            join
            wait_done(item);
            wait_reset_over;
            accesses_after = access_count;
            wait_bridge_idle;
            if (access_count != accesses_after)
                fail("the core performed an access after the reset without a new request");
            if (item_response[item] == 1'b1)
                sweep_refused = sweep_refused + 1;
            if (kind != RESET_FABRIC) begin
                // A core reset clears the register whatever the outcome.
                model_core_reset;
                expect_starts = start_count;
                expect_swaps  = swap_count;
                expect_coef_writes = coef_write_count;
                read_expect(address);
            end else begin
                push(DUT, NONSEQ, 1'b0, 3'd2, address, 32'd0, 0, EXPECT_OKAY, 1'b0);
                wait_done(last_item);
                if (address == CTRL) begin
                    if (item_response[item] == 1'b0 && write && start_count != starts_before + 1)
                        fail("OKAY start write without exactly one refit_start pulse");
                    if (start_count > starts_before + 1)
                        fail("start write performed twice");
                    if (start_count > starts_before)
                        sweep_performed = sweep_performed + 1;
                    expect_starts = start_count;
                end else if (write) begin
                    if (item_response[item] == 1'b0 && item_read[last_item] !== new_value)
                        fail("OKAY write not performed across a fabric reset");
                    if (item_read[last_item] !== new_value && item_read[last_item] !== old_value)
                        fail("register holds neither the old nor the new value after a fabric reset");
                    if (item_in_reset[item] && item_read[last_item] !== old_value)
                        fail("write addressed while the slave was in reset took effect");
                    if (item_read[last_item] === new_value) begin
                        sweep_performed = sweep_performed + 1;
                        model_write(address, new_value);
                    end
                end else begin
                    if (item_response[item] == 1'b0 && item_read[item] !== old_value)
                        fail("read data wrong across a fabric reset");
                    if (item_read[last_item] !== old_value)
                        fail("a read changed a register across a fabric reset");
                end
            end
        end
    endtask

    // ACCESS IN THE FIRST CYCLE AFTER A RESET
    task access_after_reset;
        input integer kind;
        input         write;
        input integer idle_ps;
        reg   [31:0]  value;
        integer       item;
        begin
            wait_all;
            wait_bridge_idle;
            #(idle_ps);
            value = write ? (32'h0000_0001 + random_below(254)) : 32'd0;
            push(DUT, NONSEQ, write, 3'd2, LOOP_DELAY, value, 0, EXPECT_OKAY, 1'b1);
            item = last_item;
            item_release[item] = (kind == RESET_FABRIC) ? 1 : 2;
            pulse_reset(kind, MINIMUM_RESET_PS + random_below(3000));
            if (kind != RESET_FABRIC) begin
                model_core_reset;
                expect_starts = start_count;
                expect_swaps  = swap_count;
                expect_coef_writes = coef_write_count;
            end
            wait_done(item);
            if (!item_first[item])
                fail("access was not addressed in the first cycle after the reset");
            wait_reset_over;
            read_expect(LOOP_DELAY);
        end
    endtask

    // ACCESS WHILE THE SLAVE IS IN RESET
    // A transfer to another slave with wait states ends just as the write
    // to this slave is addressed, so hready is high in its address phase.
    integer window_hits [0:2];

    task write_near_release;
        input integer kind;
        input integer push_ps;
        reg   [31:0]  value;
        reg   [31:0]  old_value;
        integer       item;
        begin
            wait_all;
            wait_bridge_idle;
            old_value = expect_loop_delay;
            value = {24'd0, old_value[7:0] ^ 8'h5A};
            fork
                pulse_reset(kind, MINIMUM_RESET_PS);
                begin
                    #(push_ps);
                    push(OTHER, NONSEQ, 1'b1, 3'd2, 12'h010, 32'hCAFE_0000, 0, EXPECT_OKAY, 1'b0);
                    push(DUT, NONSEQ, 1'b1, 3'd2, LOOP_DELAY, value, 0, EXPECT_EITHER, 1'b0);
                    item = last_item;
                end
            join
            wait_done(item);
            wait_reset_over;
            if (item_window[item])
                window_hits[kind] = window_hits[kind] + 1;
            if (kind != RESET_FABRIC) begin
                model_core_reset;
                expect_starts = start_count;
                expect_swaps  = swap_count;
                expect_coef_writes = coef_write_count;
                old_value = expect_loop_delay;
            end
            push(DUT, NONSEQ, 1'b0, 3'd2, LOOP_DELAY, 32'd0, 0, EXPECT_OKAY, 1'b0);
            wait_done(last_item);
            // A write addressed before the reset reached the slave may have
            // been performed before it was aborted with ERROR.
            if (item_response[item] == 1'b0 && item_read[last_item] !== value)
                fail("OKAY write near a reset did not take effect");
            if (item_in_reset[item] && item_read[last_item] !== old_value)
                fail("write addressed while the slave was in reset took effect");
            if (item_read[last_item] !== value && item_read[last_item] !== old_value)
                fail("register holds neither the old nor the new value after a reset");
            if (item_read[last_item] === value)
                model_write(LOOP_DELAY, value);
        end
    endtask

    // STALE REQUEST ACROSS A RESET
    // The request is held high through the reset, as a slow fabric clock
    // would leave it, starting while the acknowledge is high. The core must
    // drop the acknowledge and ignore the request until it has fallen.
    task stale_request;
        input integer kind;
        integer accesses;
        integer item;
        begin
            wait_all;
            wait_bridge_idle;
            push(DUT, NONSEQ, 1'b1, 3'd2, LOOP_DELAY, {24'd0, expect_loop_delay ^ 8'h3C}, 0, EXPECT_EITHER, 1'b0);
            item = last_item;
            while (dut.u_bridge_core.acknowledge !== 1'b1)
                @(posedge core_clk);
            force dut.u_bridge_fabric.request_q = 1'b1;
            pulse_reset(kind, MINIMUM_RESET_PS);
            wait_reset_over;
            accesses = access_count;
            repeat (20)
                @(posedge core_clk);
            if (access_count != accesses || dut.u_bridge_core.acknowledge !== 1'b0)
                fail("core acted on a request that was high through its reset");
            release dut.u_bridge_fabric.request_q;
            wait_done(item);
            if (kind != RESET_FABRIC) begin
                model_core_reset;
                expect_starts = start_count;
                expect_swaps  = swap_count;
                expect_coef_writes = coef_write_count;
            end else begin
                model_write(LOOP_DELAY, item_data[item]);
            end
            wait_bridge_idle;
            read_expect(LOOP_DELAY);
            write_expect(LOOP_DELAY, 32'h0000_0077);
            read_expect(LOOP_DELAY);
        end
    endtask

    // RANDOM TRAFFIC
    task random_traffic;
        input integer count;
        integer       n;
        integer       choice;
        reg   [11:0]  address;
        reg   [31:0]  data;
        reg   [2:0]   size;
        reg           write;
        integer       gap;
        integer       t;
        begin
            for (n = 0; n < count; n = n + 1) begin
                choice = random_below(100);
                gap = (random_below(4) == 0) ? random_below(3) : 0;
                t = random_below(TERMS);
                data = $random(seed);
                write = random_below(2);
                size = 3'd2;
                case (random_below(8))
                    0: address = 4 * random_below(10);
                    1: address = CTRL;
                    2: address = STATUS;
                    3: address = ACTIVE_BASE + 8 * t + 4 * random_below(2);
                    4: address = SHADOW_BASE + 8 * t + 4 * random_below(2);
                    5: address = SHADOW_BASE + 8 * t + 4 * random_below(2);
                    6: address = TERM_MASK + 4 * random_below(3);
                    default: address = 4 * random_below(10);
                endcase
                if (address == CTRL)
                    data = data & 32'hFFFF_FFF3 | (random_below(8) == 0 ? 32'h4 : 32'h0);
                if (choice < 8) begin
                    push(DUT, (random_below(2) == 0) ? IDLE : BUSY, write, size, address, data, gap, EXPECT_OKAY, 1'b0);
                end else if (choice < 18) begin
                    push(OTHER, NONSEQ, write, size, address, data, gap, EXPECT_OKAY, 1'b0);
                end else if (choice < 24) begin
                    size = (random_below(2) == 0) ? random_below(2) : 3'd3 + random_below(5);
                    push(DUT, NONSEQ, write, size, address, data, gap, EXPECT_ERROR, 1'b1);
                end else if (choice < 28) begin
                    push(DUT, NONSEQ, write, 3'd2, address | (1 + random_below(3)), data, gap, EXPECT_ERROR, 1'b1);
                end else if (choice < 33) begin
                    address = (random_below(2) == 0) ? (12'h028 + 4 * random_below(54))
                            : (random_below(2) == 0) ? (ACTIVE_BASE + 8 * TERMS + 4 * random_below(8))
                            : (SHADOW_BASE + 8 * TERMS + 4 * random_below(8));
                    if (random_below(4) == 0)
                        address = 12'h300 + 4 * random_below(64) + 12'h400 * random_below(4);
                    push(DUT, NONSEQ, write, 3'd2, address, data, gap, EXPECT_ERROR, 1'b1);
                end else begin
                    push(DUT, (random_below(3) == 0) ? SEQ : NONSEQ, write, 3'd2, address, data, gap,
                         expect_error(3'd2, address, write, data, refit_busy) ? EXPECT_ERROR : EXPECT_OKAY, 1'b1);
                end
            end
            wait_all;
        end
    endtask

    // RANDOM START STATE
    task scramble;
        begin
            dut.u_slave.wait_q                      = $random(seed);
            dut.u_slave.first_q                     = $random(seed);
            dut.u_slave.error_first_q               = $random(seed);
            dut.u_slave.error_second_q              = $random(seed);
            dut.u_slave.request_address             = $random(seed);
            dut.u_slave.request_write               = $random(seed);
            dut.u_slave.request_data                = $random(seed);
            dut.u_slave.read_data_q                 = $random(seed);
            dut.u_bridge_fabric.request_q           = $random(seed);
            dut.u_bridge_fabric.irq                 = $random(seed);
            dut.u_bridge_fabric.u_sync_acknowledge.meta_q = $random(seed);
            dut.u_bridge_fabric.u_sync_acknowledge.sync_q = $random(seed);
            dut.u_bridge_fabric.u_sync_irq.meta_q   = $random(seed);
            dut.u_bridge_fabric.u_sync_irq.sync_q   = $random(seed);
            dut.u_bridge_core.u_sync_request.meta_q = $random(seed);
            dut.u_bridge_core.u_sync_request.sync_q = $random(seed);
            dut.u_bridge_core.armed_q               = $random(seed);
            dut.u_bridge_core.access                = $random(seed);
            dut.u_bridge_core.settle_q              = $random(seed);
            dut.u_bridge_core.acknowledge           = $random(seed);
            dut.u_bridge_core.access_address        = $random(seed);
            dut.u_bridge_core.access_write          = $random(seed);
            dut.u_bridge_core.access_data           = $random(seed);
            dut.u_bridge_core.response_data         = $random(seed);
            dut.u_bridge_core.response_error        = $random(seed);
            dut.u_register_file.refit_start         = $random(seed);
            dut.u_register_file.swap                = $random(seed);
            dut.u_register_file.refit_continuous    = $random(seed);
            dut.u_register_file.irq_enable          = $random(seed);
            dut.u_register_file.term_mask           = $random(seed);
            dut.u_register_file.loop_delay          = $random(seed);
            dut.u_register_file.iterations          = $random(seed);
            dut.u_register_file.status              = $random(seed);
            dut.u_register_file.irq_level           = $random(seed);
            dut.u_register_file.discard_count       = $random(seed);
            dut.u_register_file.refit_count         = $random(seed);
            dut.u_register_file.coef_write          = $random(seed);
            dut.u_register_file.coef_write_term     = $random(seed);
            dut.u_register_file.coef_write_data     = {$random(seed), $random(seed)};
            dut.u_register_file.coef_read_held      = {$random(seed), $random(seed)};
            u_core_reset_sync.meta_q                = $random(seed);
            u_core_reset_sync.sync_q                = $random(seed);
            u_core_reset_fabric_sync.meta_q         = $random(seed);
            u_core_reset_fabric_sync.sync_q         = $random(seed);
            u_fabric_reset_sync.meta_q              = $random(seed);
            u_fabric_reset_sync.sync_q              = $random(seed);
            u_fabric_reset_core_sync.meta_q         = $random(seed);
            u_fabric_reset_core_sync.sync_q         = $random(seed);
        end
    endtask

    // WATCHDOG
    initial begin
        #(2_000_000_000);
        fail("watchdog expired");
        $finish;
    end

    // TEST SEQUENCE
    integer i;
    integer j;
    integer kind;
    integer offset;
    integer item;
    integer fabric_reset_seen;
    integer irq_cycles;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        first_seed = seed;
        if (!$value$plusargs("random_start=%d", random_start))
            random_start = 0;
        errors = 0;
        core_reset_cycles = 0;
        fabric_reset_cycles = 0;
        core_reset_fabric_cycles = 0;
        fabric_cycle = 0;
        core_offset_ps = 1 + random_below(999);
        fabric_period_ps = 4000 + (random_below(2) == 0 ? -1 : 1) * (3 + random_below(30));
        cancel_on_error = first_seed % 2;
        $display("seed %0d TERMS %0d fabric period %0d ps core offset %0d ps random start %0d cancel on error %0d",
                 first_seed, TERMS, fabric_period_ps, core_offset_ps, random_start, cancel_on_error);

        core_clk = 1'b0;
        fabric_clk = 1'b0;
        scan_en = 1'b0;
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        checking = 1'b0;
        error_first_previous = 1'b0;
        queue_tail = 0;
        queue_head = 0;
        gap_count = 0;
        address_valid = 1'b0;
        address_item = 0;
        data_valid = 1'b0;
        data_item = 0;
        data_select = NONE;
        other_pending = 1'b0;
        other_wait = 2'd0;
        other_address = 4'd0;
        for (i = 0; i < 16; i = i + 1)
            other_memory[i] = 32'd0;
        refit_busy = 1'b0;
        refit_done = 1'b0;
        capture_restart = 1'b0;
        solve_breakdown = 1'b0;
        cancel_discard = 1'b0;
        solve_block_shift = 6'd0;
        solve_iterations = 5'd0;
        start_count = 0;
        swap_count = 0;
        coef_write_count = 0;
        access_count = 0;
        expect_starts = 0;
        expect_swaps = 0;
        expect_coef_writes = 0;
        sweep_performed = 0;
        sweep_refused = 0;
        latency_read_min = 1000;
        latency_read_max = 0;
        latency_write_min = 1000;
        latency_write_max = 0;
        latency_any_max = 0;
        for (i = 0; i < 3; i = i + 1)
            for (j = 0; j < 7; j = j + 1)
                phase_hits[i][j] = 0;
        model_core_reset;
        if (random_start)
            scramble;

        fork
            begin
                #(core_offset_ps);
                forever #500 core_clk = ~core_clk;
            end
            forever begin
                #(fabric_period_ps / 2) fabric_clk = 1'b1;
                #(fabric_period_ps - fabric_period_ps / 2) fabric_clk = 1'b0;
            end
            begin
                // POWER-ON RESET
                // The monitor and every output must be defined two fabric
                // cycles after the synchronized reset, from any start state.
                fabric_reset_seen = 0;
                while (fabric_reset_seen < 3) begin
                    @(posedge fabric_clk);
                    if (fabric_reset === 1'b1)
                        fabric_reset_seen = fabric_reset_seen + 1;
                end
                #1;
                if (dut_hreadyout !== 1'b1 || dut_hresp !== 1'b0 || irq !== 1'b0)
                    fail("hreadyout, hresp or irq not settled two cycles into the fabric reset");
                #(30000);
                core_rst_n = 1'b1;
                fabric_rst_n = 1'b1;
                wait_reset_over;
                expect_starts = start_count;
                expect_swaps  = swap_count;
                expect_coef_writes = coef_write_count;
                checking = 1'b1;

                // RESET VALUES
                $display("reset values");
                read_all;

                // READ AND WRITE
                $display("read and write");
                write_expect(IRQ_ENABLE, 32'hFFFF_FFFF);
                read_expect(IRQ_ENABLE);
                write_expect(IRQ_ENABLE, 32'h0000_0000);
                read_expect(IRQ_ENABLE);
                write_expect(TERM_MASK, 32'hFFFF_FFFF);
                read_expect(TERM_MASK);
                write_expect(TERM_MASK, 32'h0000_0000);
                read_expect(TERM_MASK);
                write_expect(TERM_MASK, 32'h0009_6A5C);
                read_expect(TERM_MASK);
                write_expect(LOOP_DELAY, 32'hFFFF_FF5A);
                read_expect(LOOP_DELAY);
                write_expect(LOOP_DELAY, 32'h0000_00A5);
                read_expect(LOOP_DELAY);
                write_expect(ITERATIONS, 32'hFFFF_FFFF);
                read_expect(ITERATIONS);
                write_expect(ITERATIONS, 32'h0000_0003);
                read_expect(ITERATIONS);
                write_expect(CTRL, 32'hFFFF_FFFA);
                read_expect(CTRL);
                write_expect(CTRL, 32'h0000_0000);
                read_expect(CTRL);
                check_levels;

                // Read-only registers ignore writes and answer OKAY.
                write_expect(ID, 32'hFFFF_FFFF);
                write_expect(REFIT_COUNT, 32'hFFFF_FFFF);
                write_expect(SOLVE_INFO, 32'hFFFF_FFFF);
                write_expect(ACTIVE_BASE, 32'h0001_FFFF);
                write_expect(ACTIVE_BASE + 8 * (TERMS - 1) + 4, 32'h0001_FFFF);
                read_all;

                // COEFFICIENTS
                $display("coefficients");
                for (i = 0; i < TERMS; i = i + 1) begin
                    write_expect(SHADOW_BASE + 8 * i, 32'h0002_0001 + i);
                    read_expect(SHADOW_BASE + 8 * i);
                    read_expect(SHADOW_BASE + 8 * i + 4);
                    write_expect(SHADOW_BASE + 8 * i + 4, 32'hFFFD_FFF0 - i);
                    read_expect(SHADOW_BASE + 8 * i);
                    read_expect(SHADOW_BASE + 8 * i + 4);
                end
                write_expect(CTRL, 32'h0000_0004);
                read_all;
                write_expect(SHADOW_BASE + 4, 32'h0001_FFFF);
                write_expect(CTRL, 32'h0000_0004);
                read_all;

                // START AND SWAP
                $display("start and swap");
                write_expect(CTRL, 32'h0000_0001);
                read_expect(CTRL);
                write_expect(CTRL, 32'h0000_0003);
                read_expect(CTRL);
                write_expect(CTRL, 32'h0000_0007);
                read_expect(CTRL);
                check_levels;

                // REFUSED WHILE BUSY
                $display("refused while busy");
                set_busy(1'b1);
                read_expect(STATUS);
                write_expect(CTRL, 32'h0000_0004);
                write_expect(CTRL, 32'h0000_0006);
                write_expect(CTRL, 32'h0000_0001);
                write_expect(CTRL, 32'h0000_0000);
                write_expect(SHADOW_BASE + 8, 32'h0000_1234);
                write_expect(SHADOW_BASE + 8 * (TERMS - 1) + 4, 32'h0000_1234);
                read_expect(SHADOW_BASE + 8);
                read_expect(ACTIVE_BASE + 8);
                write_expect(LOOP_DELAY, 32'h0000_0011);
                check_levels;
                set_busy(1'b0);
                read_expect(STATUS);
                write_expect(SHADOW_BASE + 8, 32'h0000_1234);
                read_all;

                // SIZE, ALIGNMENT AND MAP
                $display("size, alignment and map");
                for (i = 0; i < 8; i = i + 1) begin
                    if (i != 2) begin
                        push(DUT, NONSEQ, 1'b1, i, LOOP_DELAY, 32'h0000_00EE, 0, EXPECT_ERROR, 1'b1);
                        push(DUT, NONSEQ, 1'b0, i, LOOP_DELAY, 32'h0000_0000, 0, EXPECT_ERROR, 1'b1);
                    end
                end
                for (i = 1; i < 4; i = i + 1) begin
                    push(DUT, NONSEQ, 1'b1, 3'd2, LOOP_DELAY + i, 32'h0000_00EE, 0, EXPECT_ERROR, 1'b1);
                    push(DUT, NONSEQ, 1'b1, 3'd2, SHADOW_BASE + i, 32'h0000_00EE, 0, EXPECT_ERROR, 1'b1);
                    push(DUT, NONSEQ, 1'b0, 3'd2, ID + i, 32'h0000_0000, 0, EXPECT_ERROR, 1'b1);
                end
                push_access(1'b1, 12'h028, 32'h0000_00EE, 0);
                push_access(1'b0, 12'h0FC, 32'h0000_0000, 0);
                push_access(1'b1, ACTIVE_BASE + 8 * TERMS, 32'h0000_00EE, 0);
                push_access(1'b0, ACTIVE_BASE + 8 * TERMS + 4, 32'h0000_0000, 0);
                push_access(1'b1, SHADOW_BASE + 8 * TERMS, 32'h0000_00EE, 0);
                push_access(1'b1, SHADOW_BASE + 8 * TERMS + 4, 32'h0000_00EE, 0);
                push_access(1'b0, 12'h1FC, 32'h0000_0000, 0);
                push_access(1'b1, 12'h2FC, 32'h0000_00EE, 0);
                push_access(1'b1, 12'h300, 32'h0000_00EE, 0);
                push_access(1'b0, 12'h3FC, 32'h0000_0000, 0);
                push_access(1'b1, 12'h414, 32'h0000_00EE, 0);
                push_access(1'b1, 12'h814, 32'h0000_00EE, 0);
                push_access(1'b0, 12'hC00, 32'h0000_0000, 0);
                push_access(1'b1, 12'hE14, 32'h0000_00EE, 0);
                push_access(1'b1, 12'hA04, 32'h0000_0004, 0);
                wait_all;
                read_all;

                // STATUS AND INTERRUPT
                $display("status and interrupt");
                for (i = 1; i <= 4; i = i + 1) begin
                    write_expect(IRQ_ENABLE, 32'h0000_0001 << i);
                    core_event(i, 1);
                    // No bus traffic from the event until irq rises.
                    irq_cycles = 0;
                    while (irq !== 1'b1 && irq_cycles < 10) begin
                        @(posedge fabric_clk);
                        irq_cycles = irq_cycles + 1;
                    end
                    if (irq !== 1'b1)
                        fail("irq did not rise without bus traffic");
                    read_expect(STATUS);
                    write_expect(IRQ_ENABLE, 32'h0000_001E & ~(32'h1 << i));
                    check_irq;
                    write_expect(IRQ_ENABLE, 32'h0000_001E);
                    check_irq;
                    write_expect(STATUS, 32'h0000_001F & ~(32'h1 << i));
                    read_expect(STATUS);
                    check_irq;
                    write_expect(STATUS, 32'h0000_0001 << i);
                    read_expect(STATUS);
                    check_irq;
                end
                for (i = 1; i <= 4; i = i + 1)
                    core_event(i, 1);
                write_expect(IRQ_ENABLE, 32'h0000_0000);
                check_irq;
                write_expect(IRQ_ENABLE, 32'h0000_0010);
                check_irq;
                write_expect(STATUS, 32'h0000_001E);
                read_expect(STATUS);
                check_irq;

                // A clearing write and an event in the same core cycle.
                $display("same-cycle events");
                for (i = 1; i <= 4; i = i + 1) begin
                    core_event(i, 1);
                    push_access(1'b1, STATUS, 32'h0000_0001 << i, 0);
                    while (dut.u_bridge_core.start !== 1'b1)
                        @(posedge core_clk);
                    case (i)
                        1: refit_done      <= 1'b1;
                        2: capture_restart <= 1'b1;
                        3: cancel_discard  <= 1'b1;
                        default: solve_breakdown <= 1'b1;
                    endcase
                    @(posedge core_clk);
                    if (dut.u_register_file.access !== 1'b1)
                        fail("event was not in the cycle of the clearing write");
                    refit_done      <= 1'b0;
                    capture_restart <= 1'b0;
                    cancel_discard  <= 1'b0;
                    solve_breakdown <= 1'b0;
                    wait_done(last_item);
                    expect_status[i] = 1'b1;
                    if (i == 1)
                        expect_refit_count = expect_refit_count + 1;
                    if (i == 3)
                        expect_discard = expect_discard + 1;
                    read_expect(STATUS);
                end
                push_access(1'b1, DISCARD_COUNT, 32'h0000_0000, 0);
                while (dut.u_bridge_core.start !== 1'b1)
                    @(posedge core_clk);
                cancel_discard <= 1'b1;
                @(posedge core_clk);
                if (dut.u_register_file.access !== 1'b1)
                    fail("discard was not in the cycle of the clearing write");
                cancel_discard <= 1'b0;
                wait_done(last_item);
                read_expect(DISCARD_COUNT);
                read_expect(STATUS);

                // COUNTERS
                $display("counters");
                core_event(3, 65533);
                read_expect(DISCARD_COUNT);
                core_event(3, 4);
                read_expect(DISCARD_COUNT);
                write_expect(DISCARD_COUNT, 32'h0000_1234);
                read_expect(DISCARD_COUNT);
                core_event(3, 2);
                read_expect(DISCARD_COUNT);
                core_event(1, 65534);
                read_expect(REFIT_COUNT);
                core_event(1, 3);
                read_expect(REFIT_COUNT);
                @(posedge core_clk);
                solve_block_shift <= 6'd63;
                solve_iterations  <= 5'd31;
                read_expect(SOLVE_INFO);
                @(posedge core_clk);
                solve_block_shift <= 6'd21;
                solve_iterations  <= 5'd10;
                read_expect(SOLVE_INFO);

                // BACK-TO-BACK AND PIPELINED
                $display("back-to-back and pipelined");
                for (i = 0; i < 6; i = i + 1) begin
                    push_access(1'b1, LOOP_DELAY, 32'h10 + i, 0);
                    push_access(1'b0, LOOP_DELAY, 32'h0, 0);
                    push(DUT, IDLE, 1'b0, 3'd2, ID, 32'h0, 0, EXPECT_OKAY, 1'b0);
                    push(OTHER, NONSEQ, 1'b1, 3'd2, 12'h004, 32'h5A5A_0000 + i, 0, EXPECT_OKAY, 1'b0);
                    push_access(1'b0, TERM_MASK, 32'h0, 0);
                    push(DUT, BUSY, 1'b0, 3'd2, ID, 32'h0, 0, EXPECT_OKAY, 1'b0);
                    push(DUT, SEQ, 1'b0, 3'd2, ITERATIONS, 32'h0, 0, EXPECT_OKAY, 1'b1);
                    push(DUT, SEQ, 1'b1, 3'd2, SHADOW_BASE + 8 * i, 32'h0003_0000 + i, 0, EXPECT_OKAY, 1'b1);
                    push(DUT, SEQ, 1'b0, 3'd2, SHADOW_BASE + 8 * i, 32'h0, 0, EXPECT_OKAY, 1'b1);
                    push_access(1'b1, 12'h0FC, 32'h0, 0);
                    push_access(1'b0, ID, 32'h0, 0);
                end
                wait_all;
                random_traffic(300);
                set_busy(1'b1);
                random_traffic(200);
                set_busy(1'b0);
                random_traffic(300);
                read_all;

                // INTERRUPT AFTER A LONG IDLE GAP
                $display("interrupt without traffic");
                write_expect(IRQ_ENABLE, 32'h0000_0002);
                write_expect(STATUS, 32'h0000_001E);
                check_irq;
                #(5_000_000);
                core_event(1, 1);
                irq_cycles = 0;
                while (irq !== 1'b1 && irq_cycles < 10) begin
                    @(posedge fabric_clk);
                    irq_cycles = irq_cycles + 1;
                end
                if (irq !== 1'b1)
                    fail("irq did not rise after a long idle gap");
                $display("irq rose %0d fabric cycles after the core event", irq_cycles);

                // EACH RESET ALONE WITH ALL REGISTERS LOADED
                $display("fabric reset keeps registers");
                load_all;
                pulse_reset(RESET_FABRIC, MINIMUM_RESET_PS);
                while (fabric_reset !== 1'b1)
                    @(posedge fabric_clk);
                @(posedge fabric_clk);
                #1;
                if (irq !== 1'b0)
                    fail("irq high during the fabric reset");
                wait_reset_over;
                check_irq;
                read_all;
                $display("core reset clears registers");
                load_all;
                pulse_reset(RESET_CORE, 200000);
                wait_reset_over;
                model_core_reset;
                expect_starts = start_count;
                expect_swaps  = swap_count;
                expect_coef_writes = coef_write_count;
                check_irq;
                read_all;

                // FIRST CYCLE AFTER EACH RESET
                $display("access in the first cycle after each reset");
                for (i = 0; i < 3; i = i + 1) begin
                    access_after_reset(i, 1'b1, 0);
                    access_after_reset(i, 1'b0, 0);
                end
                access_after_reset(RESET_CORE, 1'b0, 5_000_000);
                access_after_reset(RESET_FABRIC, 1'b1, 5_000_000);

                // WRITES ADDRESSED NEAR THE RESET RELEASE
                $display("writes addressed while the slave is in reset");
                for (i = 0; i < 3; i = i + 1) begin
                    window_hits[i] = 0;
                    for (offset = 0; offset <= MINIMUM_RESET_PS + 10000; offset = offset + 150 + random_below(150))
                        write_near_release(i, offset);
                    $display("  %0s: %0d writes addressed in the cycles after the reset input rose",
                             (i == 0) ? "core reset  " : (i == 1) ? "fabric reset" : "both resets ", window_hits[i]);
                    if (window_hits[i] == 0)
                        fail("no write was addressed while the synchronizer still held the reset");
                end

                // STALE REQUEST
                $display("stale request across each reset");
                stale_request(RESET_CORE);
                stale_request(RESET_FABRIC);
                stale_request(RESET_BOTH);

                // RESET IN EVERY CYCLE OF A TRANSFER
                $display("reset in every cycle of a transfer");
                for (kind = 0; kind < 3; kind = kind + 1) begin
                    for (offset = 0; offset < 64000; offset = offset + 250) begin
                        reset_during_transfer(kind, 1'b1, LOOP_DELAY, offset + random_below(250), MINIMUM_RESET_PS);
                        reset_during_transfer(kind, 1'b0, LOOP_DELAY, offset + random_below(250), MINIMUM_RESET_PS);
                        reset_during_transfer(kind, 1'b1, CTRL, offset + random_below(250), MINIMUM_RESET_PS);
                        if (kind != RESET_FABRIC)
                            reset_during_transfer(kind, 1'b1, SHADOW_BASE + 8 * random_below(TERMS) + 4 * random_below(2),
                                                  offset + random_below(250), MINIMUM_RESET_PS);
                        // A shadow write refused by the busy core returns its
                        // ERROR across the bridge while the reset arrives.
                        set_busy(1'b1);
                        reset_during_transfer(kind, 1'b1, SHADOW_BASE + 8 * random_below(TERMS),
                                              offset + random_below(250), MINIMUM_RESET_PS);
                        set_busy(1'b0);
                    end
                    for (offset = 0; offset < 20; offset = offset + 1)
                        reset_during_transfer(kind, random_below(2), LOOP_DELAY, random_below(40000),
                                              MINIMUM_RESET_PS + random_below(30000));
                end
                write_expect(IRQ_ENABLE, 32'h0000_001E);
                core_event(4, 1);
                check_irq;
                read_all;

                // RESULTS
                $display("phase hits (addressed, request, core, acknowledge, seen, return, idle)");
                for (i = 0; i < 3; i = i + 1) begin
                    $display("  %0s: %0d %0d %0d %0d %0d %0d %0d",
                             (i == 0) ? "core reset  " : (i == 1) ? "fabric reset" : "both resets ",
                             phase_hits[i][0], phase_hits[i][1], phase_hits[i][2], phase_hits[i][3],
                             phase_hits[i][4], phase_hits[i][5], phase_hits[i][6]);
                    for (j = 0; j < 7; j = j + 1)
                        if (phase_hits[i][j] == 0)
                            fail("a handshake phase was never hit by a reset");
                end
                $display("transfers refused by a reset %0d, fabric-reset writes that took effect %0d",
                         sweep_refused, sweep_performed);
                $display("FIGURE read_latency_min %0d", latency_read_min);
                $display("FIGURE read_latency_max %0d", latency_read_max);
                $display("FIGURE write_latency_min %0d", latency_write_min);
                $display("FIGURE write_latency_max %0d", latency_write_max);
                $display("FIGURE latency_max %0d", latency_any_max);
                $display("transfers %0d, core accesses %0d", queue_tail, access_count);
                if (errors == 0)
                    $display("BENCH PASS");
                else
                    $display("BENCH FAIL with %0d errors", errors);
                $finish;
            end
        join
    end

endmodule
