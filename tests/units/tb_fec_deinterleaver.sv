`timescale 1ns / 1ps

module tb_fec_deinterleaver;

    localparam MAX_CODEWORDS = 4096;

    reg          clk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg  [239:0] llr_data = 240'd0;
    reg          llr_valid = 1'b0;
    reg          llr_start = 1'b0;
    reg  [2:0]   cfg_norm = 3'd2;
    reg  [1:0]   cfg_thresh = 2'd1;
    reg          cfg_erase_en = 1'b1;

    always #0.5 clk = ~clk;

    // RESET PIPELINE AS IN THE TOP
    wire reset_sync;
    reg  rst = 1'b1;

    fec_sync2 u_reset_sync (
        .clk (clk),
        .d   (core_rst_n),
        .q   (reset_sync)
    );

    always @(posedge clk) begin
        rst <= ~reset_sync;
    end

    // TIMEBASE
    // With +bad_window only every fifth window starts, a broken input that
    // must trip the bank assertion and the data checks.
    reg [2:0] window_count = 3'd0;
    reg [3:0] phase = 4'd0;
    reg [8:0] stamp = 9'd0;
    reg       window_start = 1'b0;
    reg       bad_window = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            phase <= 4'd0;
            stamp <= 9'd0;
            window_start <= 1'b0;
        end else begin
            phase <= (phase == 4'd11) ? 4'd0 : phase + 4'd1;
            stamp <= stamp + 9'd1;
            window_start <= (phase == 4'd8) & (~bad_window | (window_count == 3'd0));
            if (phase == 4'd8) begin
                window_count <= (window_count == 3'd4) ? 3'd0 : window_count + 3'd1;
            end
        end
    end

    // DUT AND ITS ROOT GATE
    wire         clock_enable;
    wire         gated_clk;
    wire         dl_valid;
    wire         dl_first;
    wire [239:0] dl_data;
    wire [2:0]   dl_norm;
    wire [1:0]   dl_thresh;
    wire         dl_erase_en;
    wire [8:0]   dl_anchor;
    wire         ev_framing;

    fec_clock_gate u_gate (
        .clk         (clk),
        .enable      (clock_enable | rst),
        .test_enable (1'b0),
        .gated_clk   (gated_clk)
    );

    fec_deinterleaver u_dut (
        .clk             (clk),
        .gated_clk       (gated_clk),
        .rst             (rst),
        .llr_data        (llr_data),
        .llr_valid       (llr_valid),
        .llr_start       (llr_start),
        .cfg_norm        (cfg_norm),
        .cfg_thresh      (cfg_thresh),
        .cfg_erase_en    (cfg_erase_en),
        .stamp           (stamp),
        .dl_window_start (window_start),
        .dl_valid        (dl_valid),
        .dl_first        (dl_first),
        .dl_data         (dl_data),
        .dl_norm         (dl_norm),
        .dl_thresh       (dl_thresh),
        .dl_erase_en     (dl_erase_en),
        .dl_anchor       (dl_anchor),
        .ev_framing      (ev_framing),
        .clock_enable    (clock_enable)
    );

    // PORT-LEVEL MODEL
    // Cycle n is the cycle after edge n. A core reset pin that falls before
    // edge A and rises before edge E drops the samples of edges A+3 to E+2
    // and clears every codeword in flight at those edges.
    integer cycle = 0;
    integer reject_from = 0;
    integer accept_from = 1 << 30;
    integer model_open = 0;
    integer model_beat = 0;
    reg [239:0] frame_groups [0:11];
    reg [14:0]  frame_side;

    reg [239:0] expect_groups [0:MAX_CODEWORDS-1][0:11];
    reg [14:0]  expect_side [0:MAX_CODEWORDS-1];
    integer     expect_first [0:MAX_CODEWORDS-1];
    integer     expect_count = 0;
    integer     check_count = 0;
    integer     framing_expected [0:3];            // by cycle mod 4
    integer     framing_total = 0;
    integer     framing_seen = 0;
    integer     worst_wait = 0;
    integer     best_wait = 100;
    integer     frame_anchor_cycle = 0;
    integer     read_out = 0;
    integer     timebase_origin = 0;

    function [239:0] to_group_order;
        input [239:0] beat;
        integer r;
        integer i;
        reg [4:0] llr;
        begin
            for (r = 0; r < 16; r = r + 1) begin
                for (i = 0; i < 3; i = i + 1) begin
                    llr = beat[5*(3*r+i) +: 5];
                    if (llr == 5'b10000) begin
                        llr = 5'b10001;
                    end
                    to_group_order[80*i + 5*r +: 5] = llr;
                end
            end
        end
    endfunction

    `include "unit_check.svh"

    integer g;
    integer k;
    integer window_cycle;

    always @(posedge clk) begin
        cycle = cycle + 1;
        framing_expected[(cycle + 1) % 4] = 0;

        // Reset clears every codeword in flight
        if (cycle >= reject_from && cycle < accept_from) begin
            model_open = 0;
            check_count = expect_count;
        end

        // Frame rules on this edge's sample
        if (cycle < reject_from || cycle >= accept_from) begin
            if (llr_valid && llr_start) begin
                if (model_open) begin
                    framing_expected[(cycle + 1) % 4] = 1;
                end
                model_open = 1;
                model_beat = 0;
                frame_side = {stamp + 9'd1, cfg_erase_en, cfg_thresh, cfg_norm};
                frame_anchor_cycle = cycle;
                for (g = 0; g < 12; g = g + 1) begin
                    frame_groups[g] = 240'bx;
                end
                frame_groups[0] = to_group_order(llr_data);
            end else if (model_open) begin
                model_beat = model_beat + 1;
                if (llr_valid) begin
                    frame_groups[(5 * model_beat) % 12] = to_group_order(llr_data);
                end else begin
                    frame_groups[(5 * model_beat) % 12] = 240'd0;
                    framing_expected[(cycle + 1) % 4] = 1;
                end
                if (model_beat == 11) begin
                    model_open = 0;
                    window_cycle = cycle;
                    // first cycle at or after completion with phase 9
                    while (((window_cycle - timebase_origin) % 12) != 9) begin
                        window_cycle = window_cycle + 1;
                    end
                    for (g = 0; g < 12; g = g + 1) begin
                        expect_groups[expect_count % MAX_CODEWORDS][g] = frame_groups[g];
                    end
                    expect_side[expect_count % MAX_CODEWORDS] = frame_side;
                    expect_first[expect_count % MAX_CODEWORDS] = window_cycle + 3;
                    if (window_cycle + 3 - frame_anchor_cycle > worst_wait) begin
                        worst_wait = window_cycle + 3 - frame_anchor_cycle;
                    end
                    if (window_cycle + 3 - frame_anchor_cycle < best_wait) begin
                        best_wait = window_cycle + 3 - frame_anchor_cycle;
                    end
                    expect_count = expect_count + 1;
                end
            end else if (llr_valid) begin
                framing_expected[(cycle + 1) % 4] = 1;
            end
        end
    end

    // Phase 0 falls on the first cycle after rst ends.
    always @(negedge clk) begin
        if (rst) begin
            timebase_origin = cycle + 1;
        end
    end

    // OUTPUT CHECK
    always @(negedge clk) begin
        if (!rst) begin
            if (ev_framing !== framing_expected[cycle % 4]) begin
                fail("ev_framing");
            end
            framing_total = framing_total + framing_expected[cycle % 4];
            framing_seen = framing_seen + ev_framing;
            if (check_count < expect_count && cycle >= expect_first[check_count % MAX_CODEWORDS] && cycle < expect_first[check_count % MAX_CODEWORDS] + 12) begin
                k = cycle - expect_first[check_count % MAX_CODEWORDS];
                if (dl_valid !== 1'b1) begin
                    fail("dl_valid low inside a codeword");
                end
                if (dl_first !== (k == 0)) begin
                    fail("dl_first");
                end
                if (dl_data !== expect_groups[check_count % MAX_CODEWORDS][k]) begin
                    fail("dl_data");
                end
                if (k == 0 && {dl_anchor, dl_erase_en, dl_thresh, dl_norm} !== expect_side[check_count % MAX_CODEWORDS]) begin
                    fail("side fields");
                end
                if (k == 11) begin
                    check_count = check_count + 1;
                    read_out = read_out + 1;
                end
            end else if (dl_valid !== 1'b0 || dl_first !== 1'b0) begin
                fail("dl_valid outside a codeword");
            end
        end
    end

    // STIMULUS
    reg [31:0] seed;

    task drive_idle;
        begin
            @(negedge clk);
            llr_valid = 1'b0;
            llr_start = 1'b0;
            llr_data = {8{$random(seed)}};
        end
    endtask

    task drive_beat;
        input valid;
        input start;
        integer q;
        begin
            @(negedge clk);
            llr_valid = valid;
            llr_start = start;
            for (q = 0; q < 48; q = q + 1) begin
                llr_data[5*q +: 5] = ($random(seed) & 3) == 0 ? 5'b10000 : $random(seed);
            end
            if (($random(seed) & 15) == 0) begin
                cfg_norm = $random(seed);
                cfg_thresh = $random(seed);
                cfg_erase_en = $random(seed);
            end
        end
    endtask

    task codeword;
        input integer missing_per_16;
        input integer cut_at;                      // beat index at which a new start cuts the frame, 12 for none
        integer beat;
        begin
            drive_beat(1'b1, 1'b1);
            for (beat = 1; beat < 12 && beat != cut_at; beat = beat + 1) begin
                if (($random(seed) & 15) < missing_per_16) begin
                    drive_beat(1'b0, $random(seed));
                end else begin
                    drive_beat(1'b1, 1'b0);
                end
            end
        end
    endtask

    task gap;
        input integer length;
        input integer stray_per_16;
        integer n;
        begin
            for (n = 0; n < length; n = n + 1) begin
                if (($random(seed) & 15) < stray_per_16) begin
                    drive_beat(1'b1, 1'b0);
                end else begin
                    drive_idle;
                end
            end
        end
    endtask

    task core_reset;
        input integer length;
        begin
            @(negedge clk);
            core_rst_n = 1'b0;
            reject_from = cycle + 1 + 3;
            repeat (length) @(negedge clk);
            core_rst_n = 1'b1;
            // the pin rises before edge cycle + 1
            accept_from = cycle + 1 + 3;
        end
    endtask

    integer n;
    integer length;
    integer rounds;

    initial begin
        seed = 32'd1;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 32'd1;
        end
        rounds = 300;
        if ($value$plusargs("rounds=%d", rounds)) begin
        end
        bad_window = $test$plusargs("bad_window");

        // Reset release with a start on edge E+2, which must be dropped
        repeat (3) @(negedge clk);
        core_reset(8);
        drive_idle;
        drive_beat(1'b1, 1'b1);
        if (cycle + 1 != accept_from - 1) begin
            fail("stimulus alignment at E+2");
        end
        gap(40, 0);

        // Start on edge E+3, the first accepted
        core_reset(8);
        drive_idle;
        drive_idle;
        drive_beat(1'b1, 1'b1);
        for (n = 1; n < 12; n = n + 1) begin
            drive_beat(1'b1, 1'b0);
        end
        gap(40, 0);

        // Back to back, then every gap length 0 to 30
        for (n = 0; n < 8; n = n + 1) begin
            codeword(0, 12);
        end
        for (length = 0; length <= 30; length = length + 1) begin
            codeword(0, 12);
            gap(length, 0);
        end

        // Every gap length again with missing beats, cuts and stray beats
        for (length = 0; length <= 30; length = length + 1) begin
            codeword(3, 12);
            codeword(0, 1 + length % 11);
            codeword(0, 12);
            gap(length, 4);
        end

        // Random traffic with resets in the middle of it
        for (n = 0; n < rounds; n = n + 1) begin
            case ($random(seed) & 7)
                0: codeword(0, 1 + (($random(seed) & 255) % 11));
                1: gap(($random(seed) & 255) % 31, 6);
                2: codeword(4, 12);
                3: begin
                    drive_beat(1'b0, 1'b1);
                    gap(($random(seed) & 255) % 5, 0);
                end
                default: codeword(0, 12);
            endcase
            if ((n % 97) == 96) begin
                core_reset(8 + (($random(seed) & 255) % 5));
            end
        end
        gap(60, 0);

        $display("codewords completed %0d, read out and checked %0d, lost to resets %0d", expect_count, read_out, expect_count - read_out);
        $display("framing errors expected %0d, seen %0d", framing_total, framing_seen);
        $display("FIGURE anchor_to_dl_first_min %0d", best_wait);
        $display("FIGURE anchor_to_dl_first_max %0d", worst_wait);
        if (check_count != expect_count) begin
            fail("codewords not read out");
        end
        if (errors == 0) begin
            $display("PASS tb_fec_deinterleaver");
        end else begin
            $display("FAIL tb_fec_deinterleaver: %0d errors", errors);
        end
        $finish;
    end

endmodule
