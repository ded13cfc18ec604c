`timescale 1ns / 1ps

module tb_deal_chain;

    parameter CORES = 6;

    localparam MAX_CODEWORDS = 1024;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.5 clk = ~clk;

    reg  [239:0] llr_data = 240'd0;
    reg          llr_valid = 1'b0;
    reg          llr_start = 1'b0;

    wire [8:0]           stamp;
    wire                 dl_window_start;
    wire                 dl_valid;
    wire                 dl_first;
    wire [239:0]         dl_data;
    wire [2:0]           dl_norm;
    wire [1:0]           dl_thresh;
    wire                 dl_erase_en;
    wire [8:0]           dl_anchor;
    wire                 ev_framing;
    wire [CORES-1:0]     xb_sync;
    wire [CORES-1:0]     xb_valid;
    wire [CORES-1:0]     xb_first;
    wire [CORES*240-1:0] xb_data;
    wire [CORES*3-1:0]   xb_norm;
    wire [CORES*2-1:0]   xb_thresh;
    wire [CORES-1:0]     xb_erase_en;
    wire [CORES*9-1:0]   xb_anchor;
    wire                 col_valid;
    wire                 col_first;
    wire [47:0]          col_data;
    wire [1:0]           col_thresh;
    wire                 col_erase_en;
    wire [8:0]           col_anchor;
    wire                 deinterleaver_enable;
    wire                 crossbar_enable;
    wire                 deinterleaver_clk;
    wire                 crossbar_clk;

    // UNITS BEHIND THEIR ROOT GATES
    fec_clock_gate u_clock_gate_deinterleaver (
        .clk         (clk),
        .enable      (deinterleaver_enable | rst),
        .test_enable (1'b0),
        .gated_clk   (deinterleaver_clk)
    );

    fec_clock_gate u_clock_gate_crossbar (
        .clk         (clk),
        .enable      (crossbar_enable | rst),
        .test_enable (1'b0),
        .gated_clk   (crossbar_clk)
    );

    fec_deinterleaver u_deinterleaver (
        .clk             (clk),
        .gated_clk       (deinterleaver_clk),
        .rst             (rst),
        .llr_data        (llr_data),
        .llr_valid       (llr_valid),
        .llr_start       (llr_start),
        .cfg_norm        (3'd2),
        .cfg_thresh      (2'd1),
        .cfg_erase_en    (1'b1),
        .stamp           (stamp),
        .dl_window_start (dl_window_start),
        .dl_valid        (dl_valid),
        .dl_first        (dl_first),
        .dl_data         (dl_data),
        .dl_norm         (dl_norm),
        .dl_thresh       (dl_thresh),
        .dl_erase_en     (dl_erase_en),
        .dl_anchor       (dl_anchor),
        .ev_framing      (ev_framing),
        .clock_enable    (deinterleaver_enable)
    );

    fec_crossbar #(
        .CORES (CORES)
    ) u_crossbar (
        .clk             (clk),
        .gated_clk       (crossbar_clk),
        .rst             (rst),
        .stamp           (stamp),
        .dl_window_start (dl_window_start),
        .dl_valid        (dl_valid),
        .dl_first        (dl_first),
        .dl_data         (dl_data),
        .dl_norm         (dl_norm),
        .dl_thresh       (dl_thresh),
        .dl_erase_en     (dl_erase_en),
        .dl_anchor       (dl_anchor),
        .xb_sync         (xb_sync),
        .xb_valid        (xb_valid),
        .xb_first        (xb_first),
        .xb_data         (xb_data),
        .xb_norm         (xb_norm),
        .xb_thresh       (xb_thresh),
        .xb_erase_en     (xb_erase_en),
        .xb_anchor       (xb_anchor),
        .cr_valid        ({CORES{1'b0}}),
        .cr_first        ({CORES{1'b0}}),
        .cr_data         ({CORES*48{1'b0}}),
        .cr_thresh       ({CORES*2{1'b0}}),
        .cr_erase_en     ({CORES{1'b0}}),
        .cr_anchor       ({CORES*9{1'b0}}),
        .col_valid       (col_valid),
        .col_first       (col_first),
        .col_data        (col_data),
        .col_thresh      (col_thresh),
        .col_erase_en    (col_erase_en),
        .col_anchor      (col_anchor),
        .clock_enable    (crossbar_enable)
    );

    // EXPECTED CODEWORDS
    // Clean codewords only, so they reach the cores in the order sent. The
    // anchor is the crossbar's stamp in the cycle after the start edge.
    reg [239:0] sent_groups [0:MAX_CODEWORDS-1][0:11];
    reg [8:0]   sent_anchor [0:MAX_CODEWORDS-1];
    integer     sent_edge [0:MAX_CODEWORDS-1];
    integer     sent = 0;
    integer     received = 0;
    integer     cycle = 0;
    integer     beat = 12;
    integer     core = -1;
    integer     origin = 0;
    integer     anchor_index = 0;
    integer     anchor_cycle = -1;
    integer     worst = 0;
    integer     best = 1000;
    integer     k;

    `include "unit_check.svh"

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!rst && llr_valid && llr_start) begin
            sent_edge[sent % MAX_CODEWORDS] = cycle;
            anchor_index = sent % MAX_CODEWORDS;
            anchor_cycle = cycle;
        end
    end

    always @(negedge clk) begin
        if (rst) begin
            origin = cycle + 1;
        end else begin
            if (anchor_cycle == cycle) begin
                sent_anchor[anchor_index] = stamp;
            end

            // A codeword starts with xb_sync and xb_first at one core only
            for (k = 0; k < CORES; k = k + 1) begin
                if (xb_first[k] && !xb_sync[k]) begin
                    fail("xb_first without xb_sync");
                end
                if (xb_first[k]) begin
                    if (beat != 12) begin
                        fail("codeword cut");
                    end
                    if (k != ((cycle - 3 - origin) / 12) % CORES) begin
                        fail("core is not the slot of the window");
                    end
                    core = k;
                    beat = 0;
                    if (xb_anchor[9*k +: 9] !== sent_anchor[received % MAX_CODEWORDS]) begin
                        fail("xb_anchor");
                    end
                    if (cycle - sent_edge[received % MAX_CODEWORDS] > worst) begin
                        worst = cycle - sent_edge[received % MAX_CODEWORDS];
                    end
                    if (cycle - sent_edge[received % MAX_CODEWORDS] < best) begin
                        best = cycle - sent_edge[received % MAX_CODEWORDS];
                    end
                end
            end
            if (beat < 12) begin
                if (xb_valid !== (1 << core)) begin
                    fail("xb_valid");
                end
                if (xb_data[240*core +: 240] !== sent_groups[received % MAX_CODEWORDS][beat]) begin
                    fail("xb_data");
                end
                beat = beat + 1;
                if (beat == 12) begin
                    received = received + 1;
                end
            end else if (xb_valid !== {CORES{1'b0}}) begin
                fail("xb_valid outside a codeword");
            end
        end
    end

    // STIMULUS
    reg [31:0] seed;
    integer    n;
    integer    b;
    integer    q;
    integer    gap;
    integer    cut;
    reg [4:0]  llr;

    initial begin
        seed = 32'd1;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 32'd1;
        end
        // +cut cuts codeword 100 after six beats, which the expectation here
        // does not allow for, so that run must fail.
        cut = $test$plusargs("cut") ? 100 : -1;
        repeat (5) @(negedge clk);
        rst = 1'b0;
        for (n = 0; n < 600; n = n + 1) begin
            gap = ($random(seed) & 1) ? 0 : (($random(seed) & 255) % 40);
            repeat (gap) begin
                @(negedge clk);
                llr_valid = 1'b0;
                llr_start = 1'b0;
            end
            for (b = 0; b < ((n == cut) ? 6 : 12); b = b + 1) begin
                @(negedge clk);
                llr_valid = 1'b1;
                llr_start = (b == 0);
                for (q = 0; q < 48; q = q + 1) begin
                    llr = $random(seed);
                    if (llr == 5'b10000) begin
                        llr = 5'b01111;
                    end
                    llr_data[5*q +: 5] = llr;
                    // lane 3r + i of beat b is row r of column 3g + i
                    sent_groups[sent % MAX_CODEWORDS][(5 * b) % 12][80*(q % 3) + 5*(q / 3) +: 5] = llr;
                end
            end
            sent = sent + 1;
        end
        @(negedge clk);
        llr_valid = 1'b0;
        llr_start = 1'b0;
        repeat (60) @(negedge clk);

        $display("CORES %0d: codewords sent %0d, received %0d", CORES, sent, received);
        $display("FIGURE start_edge_to_xb_first_min %0d", best);
        $display("FIGURE start_edge_to_xb_first_max %0d", worst);
        if (received != sent) begin
            fail("codeword count");
        end
        if (errors == 0) begin
            $display("PASS tb_deal_chain");
        end else begin
            $display("FAIL tb_deal_chain: %0d errors", errors);
        end
        $finish;
    end

endmodule
