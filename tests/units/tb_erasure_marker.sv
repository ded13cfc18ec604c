`timescale 1ns / 1ps

module tb_erasure_marker;

    localparam MARKER_DELAY = 14;
    localparam MAX_CYCLES = 1 << 16;
    localparam MAX_CODEWORDS = 4096;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.5 clk = ~clk;

    reg         col_valid = 1'b0;
    reg         col_first = 1'b0;
    reg  [47:0] col_data = 48'd0;
    reg  [1:0]  col_thresh = 2'd0;
    reg         col_erase_en = 1'b0;
    wire        mk_valid;
    wire        mk_first;
    wire [47:0] mk_erase;
    wire        ev_inner_decoded;
    wire        ev_inner_unsat;
    wire        clock_enable;
    wire        gated_clk;

    fec_clock_gate u_gate (
        .clk         (clk),
        .enable      (clock_enable | rst),
        .test_enable (1'b0),
        .gated_clk   (gated_clk)
    );

    erasure_marker u_dut (
        .clk              (clk),
        .gated_clk        (gated_clk),
        .rst              (rst),
        .col_valid        (col_valid),
        .col_first        (col_first),
        .col_data         (col_data),
        .col_thresh       (col_thresh),
        .col_erase_en     (col_erase_en),
        .mk_valid         (mk_valid),
        .mk_first         (mk_first),
        .mk_erase         (mk_erase),
        .ev_inner_decoded (ev_inner_decoded),
        .ev_inner_unsat   (ev_inner_unsat),
        .clock_enable     (clock_enable)
    );

    // VECTORS
    reg [52:0] stimulus [0:MAX_CYCLES-1];
    reg [47:0] expected [0:MAX_CODEWORDS*12-1];
    integer    cycles;
    integer    codewords;
    integer    sizes;
    integer    status;
    reg [8*256-1:0] folder;

    // CHECK
    // Codeword k must show mk_first exactly MARKER_DELAY cycles after its
    // col_first.
    integer cycle = 0;
    integer first_cycle [0:MAX_CODEWORDS-1];
    integer first_index [0:MAX_CODEWORDS-1];      // codeword in the vector file
    integer sent = 0;
    integer checked = 0;
    integer marked_bits = 0;
    integer unsat_seen = 0;
    integer beat;
    integer start;

    `include "unit_check.svh"

    always @(posedge clk) begin
        cycle = cycle + 1;
    end

    always @(negedge clk) begin
        if (!rst) begin
            if (checked < sent && cycle >= first_cycle[checked] + MARKER_DELAY && cycle < first_cycle[checked] + MARKER_DELAY + 11) begin
                beat = cycle - first_cycle[checked] - MARKER_DELAY;
                if (mk_valid !== 1'b1) begin
                    fail("mk_valid low inside a codeword");
                end
                if (mk_first !== (beat == 0) || ev_inner_decoded !== (beat == 0)) begin
                    fail("mk_first or ev_inner_decoded");
                end
                if (ev_inner_unsat !== (beat == 0 && expected[12*first_index[checked] + 11][0])) begin
                    fail("ev_inner_unsat");
                end
                if (mk_erase !== expected[12*first_index[checked] + beat]) begin
                    fail("mk_erase");
                end
                for (start = 0; start < 48; start = start + 1) begin
                    marked_bits = marked_bits + mk_erase[start];
                end
                unsat_seen = unsat_seen + ev_inner_unsat;
                if (beat == 10) begin
                    checked = checked + 1;
                end
            end else if (mk_valid !== 1'b0 || mk_first !== 1'b0 || ev_inner_decoded !== 1'b0 || ev_inner_unsat !== 1'b0) begin
                fail("output outside a codeword");
            end
        end
    end

    // STIMULUS
    // With +resets, rst is pulsed in group 5 of every 37th codeword. The
    // codewords in flight are lost, and the stimulus resumes at the next
    // group 0, as the collect path gives after a core reset.
    integer n;
    integer file_index = 0;
    integer countdown = -1;
    integer lost = 0;
    reg     resets = 1'b0;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $display("FAIL tb_erasure_marker: +vectors=FOLDER missing");
            $finish;
        end
        sizes = $fopen({folder, "/marker_sizes.txt"}, "r");
        if (sizes == 0) begin
            $display("FAIL tb_erasure_marker: no vectors in %0s", folder);
            $finish;
        end
        status = $fscanf(sizes, "%d %d", cycles, codewords);
        $fclose(sizes);
        $readmemh({folder, "/marker_stimulus.hex"}, stimulus, 0, cycles - 1);
        $readmemh({folder, "/marker_expected.hex"}, expected, 0, 12 * codewords - 1);

        resets = $test$plusargs("resets");

        repeat (4) @(negedge clk);
        rst = 1'b0;
        for (n = 0; n < cycles; n = n + 1) begin
            @(negedge clk);
            {col_valid, col_first, col_erase_en, col_thresh, col_data} = stimulus[n];
            // driven after edge n, so counted as visible in cycle n
            if (col_valid && col_first) begin
                first_cycle[sent] = cycle;
                first_index[sent] = file_index;
                if (resets && (file_index % 37) == 36) begin
                    countdown = 5;
                end
                sent = sent + 1;
                file_index = file_index + 1;
            end
            if (countdown == 0) begin
                rst = 1'b1;
                col_valid = 1'b0;
                col_first = 1'b0;
                repeat (3) @(negedge clk);
                lost = lost + sent - checked;
                checked = sent;
                rst = 1'b0;
                while (n + 1 < cycles && stimulus[n+1][51] == 1'b0) begin
                    n = n + 1;
                end
            end
            if (countdown >= 0) begin
                countdown = countdown - 1;
            end
        end
        @(negedge clk);

        $display("codewords sent %0d checked %0d lost to resets %0d, marked bits %0d, unsatisfied codewords %0d", sent, checked - lost, lost, marked_bits, unsat_seen);
        if (file_index != codewords || checked != sent) begin
            fail("codeword count");
        end
        if (errors == 0) begin
            $display("PASS tb_erasure_marker");
        end else begin
            $display("FAIL tb_erasure_marker: %0d errors", errors);
        end
        $finish;
    end

endmodule
