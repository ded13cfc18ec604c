`timescale 1ns/1ps

module xprop_tb #(parameter CORES = 3);

    localparam real CORE_PERIOD = 0.7407;
    localparam      CHECK_CYCLES = 1500;
    localparam      CORE_RESET_CYCLES = 8;
    localparam      CFG_RESET_CYCLES = 8;

    // CLOCKS

    // cfg_clk changes on every core_clk rising edge, so it has exactly twice
    // the period and shares the rising edges.
    reg core_clk = 1'b0;
    reg cfg_clk = 1'b0;

    always begin
        #(CORE_PERIOD / 2.0);
        core_clk = 1'b1;
        cfg_clk = ~cfg_clk;
        #(CORE_PERIOD / 2.0);
        core_clk = 1'b0;
    end

    // DESIGN

    reg          core_rst_n = 1'b0;
    reg          cfg_rst_n = 1'b0;
    reg  [239:0] llr_data = 240'd0;
    reg          llr_valid = 1'b0;
    reg          llr_start = 1'b0;
    wire [79:0]  dec_data;
    wire         dec_valid;
    wire         dec_start;
    wire         dec_uncorrectable;
    reg  [11:0]  awaddr = 12'd0;
    reg          awvalid = 1'b0;
    wire         awready;
    reg  [31:0]  wdata = 32'd0;
    reg  [3:0]   wstrb = 4'd0;
    reg          wvalid = 1'b0;
    wire         wready;
    wire [1:0]   bresp;
    wire         bvalid;
    reg          bready = 1'b0;
    reg  [11:0]  araddr = 12'd0;
    reg          arvalid = 1'b0;
    wire         arready;
    wire [31:0]  rdata;
    wire [1:0]   rresp;
    wire         rvalid;
    reg          rready = 1'b0;
    wire [15:0]  scan_out;

    seedsnipe_fec #(.CORES(CORES)) dut (
        .core_clk          (core_clk),
        .cfg_clk           (cfg_clk),
        .core_rst_n        (core_rst_n),
        .cfg_rst_n         (cfg_rst_n),
        .llr_data          (llr_data),
        .llr_valid         (llr_valid),
        .llr_start         (llr_start),
        .dec_data          (dec_data),
        .dec_valid         (dec_valid),
        .dec_start         (dec_start),
        .dec_uncorrectable (dec_uncorrectable),
        .s_axi_awaddr      (awaddr),
        .s_axi_awvalid     (awvalid),
        .s_axi_awready     (awready),
        .s_axi_wdata       (wdata),
        .s_axi_wstrb       (wstrb),
        .s_axi_wvalid      (wvalid),
        .s_axi_wready      (wready),
        .s_axi_bresp       (bresp),
        .s_axi_bvalid      (bvalid),
        .s_axi_bready      (bready),
        .s_axi_araddr      (araddr),
        .s_axi_arvalid     (arvalid),
        .s_axi_arready     (arready),
        .s_axi_rdata       (rdata),
        .s_axi_rresp       (rresp),
        .s_axi_rvalid      (rvalid),
        .s_axi_rready      (rready),
        .scan_en           (1'b0),
        .scan_in           (16'd0),
        .scan_out          (scan_out)
    );

    // LLR TRAFFIC

    // Codewords of 12 beats with random gaps, some beats missing, so that
    // the frame logic of the input side runs through its cases.
    integer beat = -1;
    integer gap = 0;
    integer word;

    always @(negedge core_clk) begin
        for (word = 0; word < 8; word = word + 1) begin
            llr_data[30*word +: 30] = $urandom;
        end
        if (beat >= 0) begin
            llr_start = 1'b0;
            llr_valid = ($urandom % 16) != 0;
            beat = (beat == 11) ? -1 : beat + 1;
        end else if (gap > 0) begin
            llr_start = 1'b0;
            llr_valid = 1'b0;
            gap = gap - 1;
        end else begin
            llr_start = 1'b1;
            llr_valid = 1'b1;
            beat = 1;
            gap = $urandom % 6;
        end
    end

    // AXI MASTER

    // Ready for a response is raised only after its valid is seen, so a
    // valid that lost its reset stays unknown and is seen by the check.
    // Requests start once cfg_rst_n is high, as AXI requires.
    integer write_wait = 0;
    integer read_wait = 0;
    integer reads = 0;
    integer writes = 0;

    always @(negedge cfg_clk) if (cfg_rst_n) begin
        if (awvalid && awready) begin
            writes = writes + 1;
            awvalid = 1'b0;
            wvalid = 1'b0;
        end
        if (!awvalid && !bvalid && write_wait == 0) begin
            awaddr = {6'd0, 4'($urandom % 16), 2'd0};
            wdata = $urandom;
            wstrb = 4'($urandom);
            awvalid = 1'b1;
            wvalid = 1'b1;
            write_wait = $urandom % 8;
        end else if (write_wait > 0) begin
            write_wait = write_wait - 1;
        end
        bready = bvalid && ($urandom % 2);

        if (arvalid && arready) begin
            reads = reads + 1;
            arvalid = 1'b0;
        end
        if (!arvalid && !rvalid && read_wait == 0) begin
            araddr = {6'd0, 4'($urandom % 16), 2'd0};
            arvalid = 1'b1;
            read_wait = $urandom % 4;
        end else if (read_wait > 0) begin
            read_wait = read_wait - 1;
        end
        rready = rvalid && ($urandom % 2);
    end

    // RESETS

    // Both pins start low and rise between edges after their minimum
    // lengths. Each clock's outputs are checked from its own release on.
    reg core_checking = 1'b0;
    reg cfg_checking = 1'b0;

    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_checking = 1'b1;
    end

    initial begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        cfg_checking = 1'b1;
    end

    // CHECK

    integer errors = 0;
    integer checked = 0;
    integer output_beats = 0;

    task check_known(input [8*24-1:0] name, input value_unknown);
        begin
            if (value_unknown) begin
                if (errors < 20) begin
                    $display("X %0s at %0.3f ns", name, $realtime);
                end
                errors = errors + 1;
            end
        end
    endtask

    always @(posedge core_clk) begin
        if (core_checking) begin
            check_known("dec_valid", $isunknown(dec_valid));
            check_known("dec_start", $isunknown(dec_start));
            check_known("dec_uncorrectable", $isunknown(dec_uncorrectable));
        end
        if (cfg_checking) begin
            check_known("s_axi_awready", $isunknown(awready));
            check_known("s_axi_wready", $isunknown(wready));
            check_known("s_axi_bvalid", $isunknown(bvalid));
            check_known("s_axi_arready", $isunknown(arready));
            check_known("s_axi_rvalid", $isunknown(rvalid));
        end
        if (core_checking && cfg_checking) begin
            checked = checked + 1;
        end
        if (dec_valid === 1'b1) begin
            output_beats = output_beats + 1;
        end
    end

    // CLOCK GATE ENABLES

    // A gate with an unknown enable gives an unknown clock, and the simulator
    // takes each 0 to X change as a rising edge, so the flops behind it can
    // look clean. The enables are therefore checked themselves.
    always @(posedge core_clk) begin
        if (core_checking) begin
            check_known("deinterleaver enable", $isunknown(dut.u_clock_gate_deinterleaver.enable));
            check_known("crossbar enable", $isunknown(dut.u_clock_gate_crossbar.enable));
            check_known("marker enable", $isunknown(dut.u_clock_gate_marker.enable));
            check_known("rs enable", $isunknown(dut.u_clock_gate_rs.enable));
        end
    end

    genvar core;
    generate
        for (core = 0; core < CORES; core = core + 1) begin : gen_core_enable
            always @(posedge core_clk) begin
                if (core_checking) begin
                    check_known("core enable", $isunknown(dut.gen_core[core].u_clock_gate.enable));
                end
            end
        end
    endgenerate

    initial begin
        wait (core_checking && cfg_checking);
        wait (checked == CHECK_CYCLES);
        if (errors != 0) begin
            $error("XPROP FAIL: %0d unknown control signals in %0d cycles", errors, checked);
        end else begin
            $display("XPROP PASS: control outputs and clock enables known in all %0d cycles after both resets", checked);
            $display("activity: %0d output beats, %0d writes, %0d reads", output_beats, writes, reads);
        end
        $finish;
    end

    // Ends a run that stops making progress.
    initial begin
        #(CORE_PERIOD * (CHECK_CYCLES + 200));
        $error("XPROP FAIL: watchdog after %0d checked cycles", checked);
        $finish;
    end

endmodule
