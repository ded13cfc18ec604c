`timescale 1ns / 1ps

module tb_ldpc_core;

    parameter CORES = 6;

    localparam CORE_OUT_DELAY = 1;
    localparam ROUND = 12 * CORES;
    localparam LATENCY = 36 * CORES + CORE_OUT_DELAY;
    localparam MAX_ROUNDS = 1024;
    localparam MAX_CYCLES = 1 << 17;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.5 clk = ~clk;

    reg          xb_sync = 1'b0;
    reg          xb_valid = 1'b0;
    reg          xb_first = 1'b0;
    reg  [239:0] xb_data = 240'd0;
    reg  [2:0]   xb_norm = 3'd0;
    reg  [1:0]   xb_thresh = 2'd0;
    reg          xb_erase_en = 1'b0;
    reg  [8:0]   xb_anchor = 9'd0;
    wire         cr_valid;
    wire         cr_first;
    wire [47:0]  cr_data;
    wire [1:0]   cr_thresh;
    wire         cr_erase_en;
    wire [8:0]   cr_anchor;
    wire         clock_enable;
    wire         gated_clk;

    fec_clock_gate u_gate (
        .clk         (clk),
        .enable      (clock_enable | rst),
        .test_enable (1'b0),
        .gated_clk   (gated_clk)
    );

    ldpc_core #(
        .CORES (CORES)
    ) u_dut (
        .clk          (clk),
        .gated_clk    (gated_clk),
        .rst          (rst),
        .xb_sync      (xb_sync),
        .xb_valid     (xb_valid),
        .xb_first     (xb_first),
        .xb_data      (xb_data),
        .xb_norm      (xb_norm),
        .xb_thresh    (xb_thresh),
        .xb_erase_en  (xb_erase_en),
        .xb_anchor    (xb_anchor),
        .cr_valid     (cr_valid),
        .cr_first     (cr_first),
        .cr_data      (cr_data),
        .cr_thresh    (cr_thresh),
        .cr_erase_en  (cr_erase_en),
        .cr_anchor    (cr_anchor),
        .clock_enable (clock_enable)
    );

    // VECTORS
    reg [15:0]  control [0:MAX_ROUNDS-1];     // {present, norm, thresh, erase_en, anchor}
    reg [239:0] llr [0:12*MAX_ROUNDS-1];
    reg [47:0]  expected [0:12*MAX_ROUNDS-1];
    reg [239:0] records [0:6*MAX_ROUNDS-1];      // record of pass k at CORES round + k - 1
    integer     rounds;
    integer     codewords;
    integer     sizes;
    integer     status;
    reg [8*256-1:0] folder;

    // CHECK
    // The codeword dealt at xb_sync cycle T must leave with cr_first in cycle
    // T + 36 CORES + CORE_OUT_DELAY and 12 beats, and cr_valid is low elsewhere.
    integer cycle = 0;
    integer due_cycle [0:MAX_ROUNDS-1];
    integer due_round [0:MAX_ROUNDS-1];
    integer sent = 0;
    integer checked = 0;
    integer lost = 0;
    integer closed = 0;
    integer beat;
    integer record_due [0:MAX_CYCLES-1];        // record index + 1 written in that cycle
    integer records_seen = 0;
    integer clear;

    // The specification's round tables, as the window (bits 2:0) and age
    // (bits 4:3) of pass k.
    function [4:0] window_of_pass;
        input integer pass;
        begin
            case (CORES)
                3:       window_of_pass = pass == 1 ? {2'd0, 3'd0} : pass == 2 ? {2'd1, 3'd2} : {2'd2, 3'd1};
                4:       window_of_pass = pass == 1 ? {2'd0, 3'd0} : pass == 2 ? {2'd0, 3'd3} : pass == 3 ? {2'd1, 3'd2}
                                        : {2'd2, 3'd1};
                5:       window_of_pass = pass == 1 ? {2'd0, 3'd0} : pass == 2 ? {2'd0, 3'd3} : pass == 3 ? {2'd1, 3'd1}
                                        : pass == 4 ? {2'd1, 3'd4} : {2'd2, 3'd2};
                default: window_of_pass = pass == 1 ? {2'd0, 3'd0} : pass == 2 ? {2'd0, 3'd3} : pass == 3 ? {2'd1, 3'd2}
                                        : pass == 4 ? {2'd1, 3'd5} : pass == 5 ? {2'd2, 3'd1} : {2'd2, 3'd4};
            endcase
        end
    endfunction

    `include "unit_check.svh"

    always @(posedge clk) begin
        cycle = cycle + 1;
    end

    always @(negedge clk) begin
        if (!rst) begin
            if (checked < sent && cycle >= due_cycle[checked] && cycle < due_cycle[checked] + 12) begin
                beat = cycle - due_cycle[checked];
                if (cr_valid !== 1'b1 || cr_first !== (beat == 0)) begin
                    fail("cr_valid or cr_first");
                end
                if (cr_data !== expected[12*due_round[checked] + beat]) begin
                    fail("cr_data");
                end
                if (beat == 0 && {cr_thresh, cr_erase_en, cr_anchor} !== control[due_round[checked]][11:0]) begin
                    fail("side fields");
                end
                if (beat == 11) begin
                    checked = checked + 1;
                end
            end else if (cr_valid !== 1'b0 || cr_first !== 1'b0) begin
                fail("cr_valid outside a codeword");
            end
            if (!clock_enable) begin
                closed = closed + 1;
                if (cr_valid) begin
                    fail("gate closed with cr_valid high");
                end
            end
            // Window cycle 0 of a pass is 3 cycles ahead of the xb_sync of its
            // round, and its record is at the message bank inputs in cycle 18.
            if (record_due[cycle] != 0) begin
                if (u_dut.u_msg_bank.ce !== 1'b1 || u_dut.u_msg_bank.we !== 1'b1
                    || u_dut.u_msg_bank.wdata[239:0] !== records[record_due[cycle] - 1]) begin
                    fail("record");
                end
                records_seen = records_seen + 1;
            end else if (u_dut.u_msg_bank.ce === 1'b1 && u_dut.u_msg_bank.we !== 1'b0) begin
                fail("record write outside a pass");
            end
            if ((u_dut.u_control.read_set & u_dut.u_control.write_set) !== 2'd0) begin
                fail("bank set read and written in one cycle");
            end
            if (u_dut.u_control.store_now && (u_dut.u_control.read_new || u_dut.u_control.read_old)) begin
                fail("message bank read and written in one cycle");
            end
        end
    end

    // STIMULUS
    // xb_sync comes every ROUND cycles from +offset cycles after reset. With
    // +reset_round=R, rst is pulsed in round R after its codeword has arrived.
    // The codewords in flight are lost, and the schedule starts again after
    // the reset as the crossbar timebase does.
    integer offset;
    integer reset_round;
    integer round;
    integer n;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $display("FAIL tb_ldpc_core: +vectors=FOLDER missing");
            $finish;
        end
        sizes = $fopen({folder, "/core_sizes.txt"}, "r");
        if (sizes == 0) begin
            $display("FAIL tb_ldpc_core: no vectors in %0s", folder);
            $finish;
        end
        status = $fscanf(sizes, "%d %d", rounds, codewords);
        $fclose(sizes);
        if (status != 2 || rounds > MAX_ROUNDS - 4) begin
            $display("FAIL tb_ldpc_core: bad core_sizes.txt");
            $finish;
        end
        $readmemh({folder, "/core_control.hex"}, control, 0, rounds - 1);
        $readmemh({folder, "/core_llr.hex"}, llr, 0, 12 * rounds - 1);
        $readmemh({folder, "/core_expected.hex"}, expected, 0, 12 * rounds - 1);
        $readmemh({folder, "/core_records.hex"}, records, 0, CORES * rounds - 1);
        for (clear = 0; clear < MAX_CYCLES; clear = clear + 1) begin
            record_due[clear] = 0;
        end
        if (!$value$plusargs("offset=%d", offset)) begin
            offset = 27;
        end
        if (!$value$plusargs("reset_round=%d", reset_round)) begin
            reset_round = -1;
        end

        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (offset) @(negedge clk);

        // driven after edge n, so counted as visible in cycle n
        for (round = 0; round < rounds + 4; round = round + 1) begin
            for (n = 0; n < ROUND; n = n + 1) begin
                xb_sync  = (n == 0);
                xb_valid = 1'b0;
                xb_first = 1'b0;
                if (round < rounds && control[round][15] && n < 12) begin
                    xb_valid = 1'b1;
                    xb_first = (n == 0);
                    xb_data  = llr[12*round + n];
                    if (n == 0) begin
                        {xb_norm, xb_thresh, xb_erase_en, xb_anchor} = control[round][14:0];
                        due_cycle[sent] = cycle + LATENCY;
                        due_round[sent] = round;
                        sent = sent + 1;
                        for (clear = 1; clear <= CORES; clear = clear + 1) begin
                            record_due[cycle - 3 + ROUND * (window_of_pass(clear) / 8) + 12 * (window_of_pass(clear) % 8) + 18]
                                = CORES * round + clear;
                        end
                    end
                end
                @(negedge clk);
                if (round == reset_round && n == 30) begin
                    xb_sync  = 1'b0;
                    xb_valid = 1'b0;
                    xb_first = 1'b0;
                    rst = 1'b1;
                    repeat (5) @(negedge clk);
                    rst = 1'b0;
                    lost = lost + sent - checked;
                    checked = sent;
                    for (clear = cycle; clear < cycle + 4 * ROUND; clear = clear + 1) begin
                        record_due[clear] = 0;
                    end
                    repeat (offset) @(negedge clk);
                    n = ROUND;
                end
            end
        end
        xb_sync = 1'b0;
        @(negedge clk);

        $display("CORES %0d: codewords sent %0d checked %0d lost to the reset %0d, records %0d, gate closed in %0d of %0d cycles",
                 CORES, sent, checked - lost, lost, records_seen, closed, cycle);
        if (sent != codewords || checked != sent) begin
            fail("codeword count");
        end
        if (errors == 0) begin
            $display("PASS tb_ldpc_core");
        end else begin
            $display("FAIL tb_ldpc_core: %0d errors", errors);
        end
        $finish;
    end

endmodule
