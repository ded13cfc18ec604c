`timescale 1ns / 1ps

module tb_fec_crossbar;

    parameter CORES = 6;

    localparam DEAL_DELAY = 3;
    localparam COLLECT_DELAY = 3;
    localparam HISTORY = 64;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.5 clk = ~clk;

    reg                  dl_valid = 1'b0;
    reg                  dl_first = 1'b0;
    reg  [239:0]         dl_data = 240'd0;
    reg  [2:0]           dl_norm = 3'd0;
    reg  [1:0]           dl_thresh = 2'd0;
    reg                  dl_erase_en = 1'b0;
    reg  [8:0]           dl_anchor = 9'd0;
    reg  [CORES-1:0]     cr_valid = {CORES{1'b0}};
    reg  [CORES-1:0]     cr_first = {CORES{1'b0}};
    reg  [CORES*48-1:0]  cr_data = {CORES*48{1'b0}};
    reg  [CORES*2-1:0]   cr_thresh = {CORES*2{1'b0}};
    reg  [CORES-1:0]     cr_erase_en = {CORES{1'b0}};
    reg  [CORES*9-1:0]   cr_anchor = {CORES*9{1'b0}};

    wire [8:0]           stamp;
    wire                 dl_window_start;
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
    wire                 clock_enable;
    wire                 gated_clk;

    fec_clock_gate u_gate (
        .clk         (clk),
        .enable      (clock_enable | rst),
        .test_enable (1'b0),
        .gated_clk   (gated_clk)
    );

    fec_crossbar #(
        .CORES (CORES)
    ) u_dut (
        .clk             (clk),
        .gated_clk       (gated_clk),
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
        .cr_valid        (cr_valid),
        .cr_first        (cr_first),
        .cr_data         (cr_data),
        .cr_thresh       (cr_thresh),
        .cr_erase_en     (cr_erase_en),
        .cr_anchor       (cr_anchor),
        .col_valid       (col_valid),
        .col_first       (col_first),
        .col_data        (col_data),
        .col_thresh      (col_thresh),
        .col_erase_en    (col_erase_en),
        .col_anchor      (col_anchor),
        .clock_enable    (clock_enable)
    );

    // HISTORY OF THE INPUTS
    // Inputs driven after edge n count as visible in cycle n.
    reg [254:0]          deal_history [0:HISTORY-1];
    reg [1:0]            deal_flags [0:HISTORY-1];
    integer              deal_slot [0:HISTORY-1];
    reg [59:0]           collect_history [0:HISTORY-1];
    reg [1:0]            collect_flags [0:HISTORY-1];

    integer cycle = 0;
    integer origin = 0;
    integer deal_beats = 0;
    integer collect_beats = 0;
    integer sync_pulses = 0;
    integer k;
    integer c;
    integer source;
    integer window_phase;
    integer window_slot;
    integer core_of_window [0:HISTORY-1];

    `include "unit_check.svh"

    always @(posedge clk) begin
        cycle = cycle + 1;
    end

    // Phase 0 and slot 0 fall on the first cycle after rst ends.
    always @(negedge clk) begin
        if (rst) begin
            origin = cycle + 1;
        end else begin
            window_phase = (cycle - origin) % 12;
            window_slot = ((cycle - origin) / 12) % CORES;

            // Timebase
            if (stamp !== ((cycle - origin) % 512)) begin
                fail("stamp");
            end
            if (dl_window_start !== (window_phase == 9)) begin
                fail("dl_window_start");
            end
            for (c = 0; c < CORES; c = c + 1) begin
                if (xb_sync[c] !== (window_phase == DEAL_DELAY && window_slot == c)) begin
                    fail("xb_sync");
                end
            end
            sync_pulses = sync_pulses + (|xb_sync);

            // Deal, three stages, only to the core of the window's slot
            source = (cycle - DEAL_DELAY) % HISTORY;
            for (c = 0; c < CORES; c = c + 1) begin
                if (cycle - DEAL_DELAY >= origin && deal_flags[source][1] && deal_slot[source] == c) begin
                    if (xb_valid[c] !== 1'b1 || xb_first[c] !== deal_flags[source][0]) begin
                        fail("xb_valid or xb_first");
                    end
                    if (xb_data[c*240 +: 240] !== deal_history[source][239:0]) begin
                        fail("xb_data");
                    end
                    if (deal_flags[source][0] && {xb_anchor[c*9 +: 9], xb_erase_en[c], xb_thresh[c*2 +: 2], xb_norm[c*3 +: 3]} !== deal_history[source][254:240]) begin
                        fail("deal side fields");
                    end
                    deal_beats = deal_beats + 1;
                end else if (xb_valid[c] !== 1'b0 || xb_first[c] !== 1'b0) begin
                    fail("xb_valid to a core outside its slot");
                end
            end

            // Collect, three stages
            source = (cycle - COLLECT_DELAY) % HISTORY;
            if (cycle - COLLECT_DELAY >= origin && collect_flags[source][1]) begin
                if (col_valid !== 1'b1 || col_first !== collect_flags[source][0]) begin
                    fail("col_valid or col_first");
                end
                if (col_data !== collect_history[source][47:0]) begin
                    fail("col_data");
                end
                if (collect_flags[source][0] && {col_anchor, col_erase_en, col_thresh} !== collect_history[source][59:48]) begin
                    fail("collect side fields");
                end
                collect_beats = collect_beats + 1;
            end else if (col_valid !== 1'b0 || col_first !== 1'b0) begin
                fail("col_valid outside a codeword");
            end
        end
    end

    // STIMULUS
    reg [31:0] seed;
    integer    overlap;
    integer    n;
    integer    beat;
    integer    core;
    integer    busy_until;
    integer    burst_core;
    integer    burst_beat;

    task record;
        integer slot_now;
        begin
            slot_now = ((cycle - origin) / 12) % CORES;
            deal_history[cycle % HISTORY] = {dl_anchor, dl_erase_en, dl_thresh, dl_norm, dl_data};
            deal_flags[cycle % HISTORY] = {dl_valid, dl_first};
            deal_slot[cycle % HISTORY] = slot_now;
            collect_history[cycle % HISTORY] = 60'd0;
            collect_flags[cycle % HISTORY] = 2'b00;
            for (core = 0; core < CORES; core = core + 1) begin
                if (cr_valid[core]) begin
                    collect_history[cycle % HISTORY] = {cr_anchor[core*9 +: 9], cr_erase_en[core], cr_thresh[core*2 +: 2], cr_data[core*48 +: 48]};
                    collect_flags[cycle % HISTORY] = {1'b1, cr_first[core]};
                end
            end
        end
    endtask

    initial begin
        seed = 32'd1;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 32'd1;
        end
        overlap = 0;
        if ($value$plusargs("overlap=%d", overlap)) begin
        end
        for (n = 0; n < HISTORY; n = n + 1) begin
            deal_flags[n] = 2'b00;
            collect_flags[n] = 2'b00;
        end

        repeat (5) @(negedge clk);
        rst = 1'b0;
        busy_until = 0;
        burst_core = 0;
        burst_beat = 12;
        for (n = 0; n < 6000; n = n + 1) begin
            @(negedge clk);

            // Deal stream as the deinterleaver gives it, phase 0 to 11
            beat = (cycle - origin) % 12;
            if (beat == 0) begin
                dl_valid = ($random(seed) & 3) != 0;
            end
            dl_first = dl_valid && beat == 0;
            dl_data = {8{$random(seed)}};
            {dl_anchor, dl_erase_en, dl_thresh, dl_norm} = $random(seed);

            // Collect bursts of 12 from one core at a time, any start cycle
            cr_valid = {CORES{1'b0}};
            cr_first = {CORES{1'b0}};
            if (burst_beat < 12) begin
                cr_valid[burst_core] = 1'b1;
                cr_first[burst_core] = burst_beat == 0;
                burst_beat = burst_beat + 1;
            end else if (($random(seed) & 3) == 0) begin
                burst_core = (($random(seed) & 255) % CORES);
                burst_beat = 1;
                cr_valid[burst_core] = 1'b1;
                cr_first[burst_core] = 1'b1;
            end
            if (overlap != 0 && n == 3000) begin
                cr_valid = cr_valid | 1 | 2;
            end
            for (core = 0; core < CORES; core = core + 1) begin
                cr_data[core*48 +: 48] = {$random(seed), $random(seed)};
                {cr_anchor[core*9 +: 9], cr_erase_en[core], cr_thresh[core*2 +: 2]} = $random(seed);
            end
            record;
        end
        repeat (20) begin
            @(negedge clk);
            dl_valid = 1'b0;
            dl_first = 1'b0;
            cr_valid = {CORES{1'b0}};
            cr_first = {CORES{1'b0}};
            record;
        end

        $display("CORES %0d: dealt beats %0d, collected beats %0d, sync pulses %0d", CORES, deal_beats, collect_beats, sync_pulses);
        if (errors == 0) begin
            $display("PASS tb_fec_crossbar");
        end else begin
            $display("FAIL tb_fec_crossbar: %0d errors", errors);
        end
        $finish;
    end

endmodule
