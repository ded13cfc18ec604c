`timescale 1ns / 1ps

module tb_fec_registers;

    localparam CORES = 6;
    localparam LATENCY = 456;
    localparam COUNTERS = 9;

    // CLOCKS

    // cfg_clk changes at core_clk rising edges only, on the even ones or, with
    // +offset=1, on the odd ones, so both phases of the pair alignment run.
    reg     core_clk = 1'b0;
    reg     cfg_clk = 1'b0;
    integer offset = 0;
    integer core_edge = 0;

    always begin
        #5;
        core_clk = 1'b1;
        cfg_clk = (core_edge % 2) == offset;
        core_edge = core_edge + 1;
        #5;
        core_clk = 1'b0;
    end

    // DESIGN

    reg         cfg_rst = 1'b1;
    reg         cfg_rst_early = 1'b1;   // one cfg cycle ahead of cfg_rst at both ends
    reg         core_rst = 1'b1;
    reg  [11:0] awaddr = 12'd0;
    reg         awvalid = 1'b0;
    wire        awready;
    reg  [31:0] wdata = 32'd0;
    reg  [3:0]  wstrb = 4'd0;
    reg         wvalid = 1'b0;
    wire        wready;
    wire [1:0]  bresp;
    wire        bvalid;
    reg         bready = 1'b0;
    reg  [11:0] araddr = 12'd0;
    reg         arvalid = 1'b0;
    wire        arready;
    wire [31:0] rdata;
    wire [1:0]  rresp;
    wire        rvalid;
    reg         rready = 1'b0;
    wire [2:0]  cfg_norm;
    wire [1:0]  cfg_thresh;
    wire        cfg_erase_en;
    reg  [6:0]  single_events = 7'd0;   // inner, unsat, framing, rs, failed, overflow, slip
    reg  [4:0]  ev_corrected = 5'd0;
    reg  [9:0]  ev_erased = 10'd0;
    reg         rs_locked = 1'b1;

    fec_registers #(
        .CORES   (CORES),
        .LATENCY (LATENCY)
    ) dut (
        .cfg_clk          (cfg_clk),
        .cfg_rst          (cfg_rst),
        .cfg_rst_early    (cfg_rst_early),
        .core_clk         (core_clk),
        .core_rst         (core_rst),
        .s_axi_awaddr     (awaddr),
        .s_axi_awvalid    (awvalid),
        .s_axi_awready    (awready),
        .s_axi_wdata      (wdata),
        .s_axi_wstrb      (wstrb),
        .s_axi_wvalid     (wvalid),
        .s_axi_wready     (wready),
        .s_axi_bresp      (bresp),
        .s_axi_bvalid     (bvalid),
        .s_axi_bready     (bready),
        .s_axi_araddr     (araddr),
        .s_axi_arvalid    (arvalid),
        .s_axi_arready    (arready),
        .s_axi_rdata      (rdata),
        .s_axi_rresp      (rresp),
        .s_axi_rvalid     (rvalid),
        .s_axi_rready     (rready),
        .cfg_norm         (cfg_norm),
        .cfg_thresh       (cfg_thresh),
        .cfg_erase_en     (cfg_erase_en),
        .ev_inner_decoded (single_events[0]),
        .ev_inner_unsat   (single_events[1]),
        .ev_framing       (single_events[2]),
        .ev_rs_decoded    (single_events[3]),
        .ev_rs_failed     (single_events[4]),
        .ev_ers_overflow  (single_events[5]),
        .ev_slip          (single_events[6]),
        .ev_corrected     (ev_corrected),
        .ev_erased        (ev_erased),
        .rs_locked        (rs_locked)
    );

    // RUN SETTINGS

    integer cycles = 400000;
    integer event_rate = 30;
    integer axi_rate = 40;
    integer saturate = 0;

    // MODEL STATE

    // cfg cycle j starts at the j-th cfg_clk edge. Event sums and reset
    // levels are kept for the last four cfg cycles.
    longint event_sum [0:COUNTERS-1][0:3];
    reg     reset_level [0:3];
    longint model_count [0:COUNTERS-1];
    integer cfg_cycle = 0;
    reg [2:0]  model_norm = 3'd2;
    reg [1:0]  model_thresh = 2'd2;
    reg        model_erase_en = 1'b1;
    reg        model_write_ready = 1'b0;
    reg        model_bvalid = 1'b0;
    reg        model_arready = 1'b0;
    reg        model_rvalid = 1'b0;
    reg [1:0]  model_bresp = 2'd0;
    reg [1:0]  model_rresp = 2'd0;
    reg [31:0] model_rdata = 32'd0;

    integer errors = 0;
    integer clears_with_increment = 0;
    integer reads_with_increment = 0;
    integer write_read_same = 0;
    integer resets_in_transfer = 0;

    task fail;
        input [8*80-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("FAIL cfg cycle %0d: %0s", cfg_cycle, what);
            end
        end
    endtask

    function integer event_of;
        input integer k;
        input [6:0] single;
        input [4:0] corrected;
        input [9:0] erased;
        case (k)
            0: event_of = single[0];
            1: event_of = single[1];
            2: event_of = erased;
            3: event_of = single[3];
            4: event_of = corrected;
            5: event_of = single[4];
            6: event_of = single[5];
            7: event_of = single[2];
            default: event_of = single[6];
        endcase
    endfunction

    function in_map;
        input [11:0] address;
        in_map = address[11:6] == 6'd0 && address[5:2] <= 4'd12;
    endfunction

    function [31:0] model_read;
        input [11:0] address;
        begin
            if (!in_map(address)) begin
                model_read = 32'd0;
            end else begin
                case (address[5:2])
                    4'd0: model_read = 32'h5EED_FEC1;
                    4'd1: model_read = {7'd0, 9'(LATENCY), 12'd0, 4'(CORES)};
                    4'd2: model_read = {23'd0, model_erase_en, 2'd0, model_thresh, 1'b0, model_norm};
                    4'd3: model_read = {31'd0, rs_locked};
                    default: model_read = model_count[address[5:2] - 4][31:0];
                endcase
            end
        end
    endfunction

    // EVENTS AND CORE RESET

    // A value driven at the falling edge is the unit register's value in
    // the cycle that started at the rising edge before. No events are
    // driven during a core reset after its first cycle, as in the design.
    integer core_reset_left = 0;

    always @(negedge core_clk) begin : drive_events
        integer k;
        reg [6:0] single;
        reg [4:0] corrected;
        reg [9:0] erased;
        reg       in_reset;

        in_reset = core_rst;
        if (core_reset_left > 0) begin
            core_reset_left = core_reset_left - 1;
        end else if (!saturate && $urandom % 3000 == 0) begin
            core_reset_left = 8 + $urandom % 8;
        end
        core_rst = core_reset_left > 0;

        single = 7'd0;
        corrected = 5'd0;
        erased = 10'd0;
        if (saturate) begin
            single = 7'h7F;
            corrected = 5'h1F;
            erased = 10'h3FF;
        end else if (!(in_reset && core_rst)) begin
            if ($urandom % 100 < event_rate) single = $urandom;
            if ($urandom % 100 < event_rate) corrected = $urandom;
            if ($urandom % 100 < event_rate) erased = $urandom;
        end
        single_events = single;
        ev_corrected = corrected;
        ev_erased = erased;
        if ($urandom % 50 == 0) rs_locked = ~rs_locked;

        for (k = 0; k < COUNTERS; k = k + 1) begin
            event_sum[k][cfg_cycle % 4] = event_sum[k][cfg_cycle % 4] + event_of(k, single, corrected, erased);
        end
    end

    // CHECK AND MODEL STEP

    function [31:0] dut_count;
        input integer k;
        dut_count = dut.counts[32*k +: 32];
    endfunction

    always @(posedge cfg_clk) begin : model_step
        integer k;
        reg     write_handshake;
        reg     read_handshake;
        reg     clear;
        reg     next_write_ready;
        reg     next_bvalid;
        reg     next_rvalid;
        reg [31:0] read_data;
        longint increment;
        integer older;
        integer previous;

        // outputs of the cycle now ending
        if (cfg_cycle >= 1) begin
            if (awready !== model_write_ready || wready !== model_write_ready) fail("awready or wready");
            if (bvalid !== model_bvalid) fail("bvalid");
            if (arready !== model_arready) fail("arready");
            if (rvalid !== model_rvalid) fail("rvalid");
            if (model_bvalid && bresp !== model_bresp) fail("bresp");
            if (model_rvalid && (rdata !== model_rdata || rresp !== model_rresp)) fail("rdata or rresp");
            if (cfg_norm !== model_norm || cfg_thresh !== model_thresh || cfg_erase_en !== model_erase_en) fail("settings");
            for (k = 0; k < COUNTERS; k = k + 1) begin
                if (dut_count(k) !== model_count[k][31:0]) fail("counter");
            end
        end

        // requests of that cycle
        write_handshake = model_write_ready;
        read_handshake = arvalid && model_arready;
        older = (cfg_cycle + 2) % 4;
        previous = (cfg_cycle + 3) % 4;
        reset_level[cfg_cycle % 4] = cfg_rst;
        if (read_handshake) begin
            read_data = model_read(araddr);
        end
        if (write_handshake && read_handshake && awaddr[11:2] == araddr[11:2]) begin
            write_read_same = write_read_same + 1;
        end
        if (cfg_rst && (awvalid || arvalid || model_bvalid || model_rvalid)) begin
            resets_in_transfer = resets_in_transfer + 1;
        end

        // counters: the events of cfg cycle j - 2 count when reset is low in
        // cycles j - 2, j - 1 and j
        for (k = 0; k < COUNTERS; k = k + 1) begin
            clear = write_handshake && awaddr[11:6] == 6'd0 && awaddr[5:2] == k + 4 && wstrb != 4'd0;
            if (cfg_rst) begin
                model_count[k] = 0;
            end else begin
                if (cfg_cycle >= 2 && !reset_level[older] && !reset_level[previous]) begin
                    increment = event_sum[k][older];
                end else begin
                    increment = 0;
                end
                if (read_handshake && araddr[11:6] == 6'd0 && araddr[5:2] == k + 4 && increment != 0) begin
                    reads_with_increment = reads_with_increment + 1;
                end
                if (clear) begin
                    model_count[k] = increment;
                    if (increment != 0) clears_with_increment = clears_with_increment + 1;
                end else begin
                    model_count[k] = model_count[k] + increment;
                    if (model_count[k] > 64'hFFFF_FFFF) model_count[k] = 64'hFFFF_FFFF;
                end
            end
            event_sum[k][older] = 0;
        end

        // CONTROL and responses
        if (cfg_rst) begin
            model_norm = 3'd2;
            model_thresh = 2'd2;
            model_erase_en = 1'b1;
        end else if (write_handshake && awaddr[11:6] == 6'd0 && awaddr[5:2] == 4'd2) begin
            if (wstrb[0]) begin
                model_norm = wdata[2:0];
                model_thresh = wdata[5:4];
            end
            if (wstrb[1]) model_erase_en = wdata[8];
        end
        if (read_handshake) begin
            model_rdata = read_data;
            model_rresp = in_map(araddr) ? 2'b00 : 2'b10;
        end
        if (write_handshake) begin
            model_bresp = in_map(awaddr) ? 2'b00 : 2'b10;
        end

        // handshake rules of the interface
        next_write_ready = !cfg_rst && !cfg_rst_early && awvalid && wvalid && !model_write_ready &&
                           (!model_bvalid || bready);
        next_bvalid = !cfg_rst && (write_handshake || (model_bvalid && !bready));
        next_rvalid = !cfg_rst && (read_handshake || (model_rvalid && !rready));
        model_write_ready = next_write_ready;
        model_bvalid = next_bvalid;
        model_rvalid = next_rvalid;
        model_arready = !cfg_rst && !cfg_rst_early && !next_rvalid;

        cfg_cycle = cfg_cycle + 1;
    end

    // AXI MASTER AND CFG RESET

    // The master moves just after each cfg_clk edge and holds its valids
    // until the handshake, as AXI requires. A cfg reset drops every request.
    // cfg_rst_early is scheduled first and cfg_rst follows it one cycle later,
    // as the top's synchronizer and its cfg_clk register deliver them.
    integer cfg_reset_left = 6;
    integer aw_delay = 0;
    integer w_delay = 0;
    reg     write_active = 1'b0;
    reg     write_taken = 1'b0;
    reg     read_taken = 1'b0;

    function [11:0] random_address;
        input integer dummy;
        integer choice;
        begin
            choice = $urandom % 100;
            if (choice < 80) random_address = {6'd0, 4'($urandom % 13), 2'($urandom)};
            else if (choice < 90) random_address = {6'd0, 4'(13 + $urandom % 3), 2'($urandom)};
            else random_address = 12'($urandom);
        end
    endfunction

    always @(posedge cfg_clk) begin
        write_taken <= awvalid && wvalid && awready;
        read_taken <= arvalid && arready;
    end

    always @(posedge cfg_clk) begin : master
        #1;
        cfg_rst = cfg_rst_early;
        if (cfg_reset_left > 0) begin
            cfg_reset_left = cfg_reset_left - 1;
        end else if (!saturate && $urandom % 400 == 0) begin
            cfg_reset_left = 2 + $urandom % 9;
        end
        cfg_rst_early = cfg_reset_left > 0;

        if (cfg_rst) begin
            awvalid = 1'b0;
            wvalid = 1'b0;
            arvalid = 1'b0;
            write_active = 1'b0;
        end else begin
            if (write_taken) begin
                awvalid = 1'b0;
                wvalid = 1'b0;
                write_active = 1'b0;
            end
            if (!write_active && $urandom % 100 < axi_rate) begin
                write_active = 1'b1;
                awaddr = random_address(0);
                wdata = $urandom;
                wstrb = ($urandom % 4 == 0) ? 4'd0 : 4'($urandom);
                aw_delay = $urandom % 3;
                w_delay = $urandom % 3;
            end
            if (write_active) begin
                if (aw_delay == 0) awvalid = 1'b1;
                else aw_delay = aw_delay - 1;
                if (w_delay == 0) wvalid = 1'b1;
                else w_delay = w_delay - 1;
            end
            bready = $urandom % 100 < 60;

            if (read_taken) begin
                arvalid = 1'b0;
            end
            if (!arvalid && $urandom % 100 < axi_rate) begin
                araddr = (write_active && $urandom % 4 == 0) ? awaddr : random_address(0);
                arvalid = 1'b1;
            end
            rready = $urandom % 100 < 60;
        end
    end

    // RUN

    initial begin : run
        integer k;
        integer slot;

        if ($value$plusargs("offset=%d", offset)) ;
        if ($value$plusargs("cycles=%d", cycles)) ;
        if ($value$plusargs("saturate=%d", saturate)) ;
        for (k = 0; k < COUNTERS; k = k + 1) begin
            model_count[k] = 0;
            for (slot = 0; slot < 4; slot = slot + 1) begin
                event_sum[k][slot] = 0;
            end
        end
        for (slot = 0; slot < 4; slot = slot + 1) begin
            reset_level[slot] = 1'b1;
        end
        if (saturate) begin
            axi_rate = 0;
        end

        repeat (cycles) @(posedge core_clk);

        $display("cfg cycles %0d, clears with an increment %0d, reads with an increment %0d, write and read of one register %0d, cfg resets during a transfer %0d",
                 cfg_cycle, clears_with_increment, reads_with_increment, write_read_same, resets_in_transfer);
        if (saturate) begin
            if (dut_count(2) !== 32'hFFFF_FFFF) fail("CNT_ERASED did not saturate");
            $display("CNT_ERASED %h, CNT_CORRECTED %h", dut_count(2), dut_count(4));
        end
        if (errors == 0) begin
            $display("PASS tb_fec_registers");
        end else begin
            $error("FAIL tb_fec_registers: %0d errors", errors);
        end
        $finish;
    end

endmodule
