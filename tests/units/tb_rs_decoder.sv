`timescale 1ns / 1ps

module tb_rs_decoder;

    parameter LATENCY = 466;
    localparam MAX_CYCLES = 1 << 16;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.5 clk = ~clk;

    reg  [8:0]  stamp = 9'd0;
    reg         col_valid = 1'b0;
    reg         col_first = 1'b0;
    reg  [47:0] col_data = 48'd0;
    reg  [8:0]  col_anchor = 9'd0;
    reg         mk_valid = 1'b0;
    reg         mk_first = 1'b0;
    reg  [47:0] mk_erase = 48'd0;
    wire        dec_valid;
    wire        dec_start;
    wire        dec_uncorrectable;
    wire [79:0] dec_data;
    wire        ev_rs_decoded;
    wire        ev_rs_failed;
    wire        ev_ers_overflow;
    wire        ev_slip;
    wire [4:0]  ev_corrected;
    wire [9:0]  ev_erased;
    wire        rs_locked;
    wire        clock_enable;
    wire        gated_clk;

    fec_clock_gate u_gate (
        .clk         (clk),
        .enable      (clock_enable | rst),
        .test_enable (1'b0),
        .gated_clk   (gated_clk)
    );

    rs_decoder #(
        .LATENCY (LATENCY)
    ) u_dut (
        .clk               (clk),
        .gated_clk         (gated_clk),
        .rst               (rst),
        .stamp             (stamp),
        .col_valid         (col_valid),
        .col_first         (col_first),
        .col_data          (col_data),
        .col_anchor        (col_anchor),
        .mk_valid          (mk_valid),
        .mk_first          (mk_first),
        .mk_erase          (mk_erase),
        .dec_valid         (dec_valid),
        .dec_start         (dec_start),
        .dec_uncorrectable (dec_uncorrectable),
        .dec_data          (dec_data),
        .ev_rs_decoded     (ev_rs_decoded),
        .ev_rs_failed      (ev_rs_failed),
        .ev_ers_overflow   (ev_ers_overflow),
        .ev_slip           (ev_slip),
        .ev_corrected      (ev_corrected),
        .ev_erased         (ev_erased),
        .rs_locked         (rs_locked),
        .clock_enable      (clock_enable)
    );

    // VECTORS
    // A stimulus line holds col_* and mk_* of one cycle, an expected line the
    // dec_* outputs and the events of that cycle, so output timing is checked
    // to the cycle.
    reg [111:0] stimulus [0:MAX_CYCLES-1];
    reg [103:0] expected [0:MAX_CYCLES-1];
    integer     cycles;
    integer     codewords;
    integer     slips_expected;
    integer     locked_expected;
    integer     sizes;
    integer     status;
    reg [8*256-1:0] folder;
    reg [8*256-1:0] after;

    integer cycle = 0;
    integer starts = 0;
    integer slips = 0;
    integer gated = 0;
    integer reset_at = 0;
    integer n;
    integer limit;
    reg [100:0] seen;

    `include "unit_check.svh"

    task load;
        input [8*256-1:0] name;
        begin
            sizes = $fopen({name, "/rs_sizes.txt"}, "r");
            if (sizes == 0) begin
                $display("FAIL tb_rs_decoder: no vectors in %0s", name);
                $finish;
            end
            status = $fscanf(sizes, "%d %d %d %d", cycles, codewords, slips_expected, locked_expected);
            $fclose(sizes);
            $readmemh({name, "/rs_stimulus.hex"}, stimulus, 0, cycles - 1);
            $readmemh({name, "/rs_expected.hex"}, expected, 0, cycles - 1);
        end
    endtask

    // The stamp is 0 in the first cycle after reset, as the crossbar gives it.
    task play;
        input integer stop;
        begin
            starts = 0;
            slips = 0;
            limit = (stop > 0 && stop < cycles) ? stop : cycles;
            for (n = 0; n < limit; n = n + 1) begin
                cycle = n;
                {col_valid, col_first, col_anchor, col_data, mk_valid, mk_first, mk_erase} = stimulus[n][108:0];
                stamp = n[8:0];
                #0.1;
                seen = {dec_valid, dec_start, dec_uncorrectable, ev_rs_decoded, ev_rs_failed, ev_ers_overflow,
                        ev_corrected, ev_erased, dec_data};
                if (seen !== expected[n][100:0]) begin
                    fail("dec_* or events differ from the model");
                end
                starts = starts + (dec_start === 1'b1);
                slips = slips + (ev_slip === 1'b1);
                gated = gated + (clock_enable !== 1'b1);
                @(negedge clk);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $display("FAIL tb_rs_decoder: +vectors=FOLDER missing");
            $finish;
        end
        if (!$value$plusargs("reset_at=%d", reset_at)) begin
            reset_at = 0;
        end
        load(folder);
        repeat (8) @(negedge clk);
        rst = 1'b0;

        // With +reset_at, a core reset of the minimum length cuts the first
        // stream, the output must stay idle through it, and the stream of
        // +after then starts as after power-up.
        if (reset_at > 0) begin
            play(reset_at);
            {col_valid, col_first, mk_valid, mk_first} = 4'd0;
            rst = 1'b1;
            repeat (8) begin
                @(negedge clk);
                if (dec_valid !== 1'b0 || ev_rs_decoded !== 1'b0) begin
                    fail("output during reset");
                end
            end
            rst = 1'b0;
            if (!$value$plusargs("after=%s", after)) begin
                $display("FAIL tb_rs_decoder: +after=FOLDER missing");
                $finish;
            end
            folder = after;
            load(folder);
        end
        play(0);

        if (starts != codewords) begin
            fail("RS codeword count");
        end
        if (slips != slips_expected) begin
            fail("frame slip count");
        end
        if (rs_locked !== locked_expected[0]) begin
            fail("rs_locked at the end");
        end
        $display("RS codewords %0d, slips %0d, gated cycles %0d, cycles %0d", starts, slips, gated, cycles);
        if (errors == 0) begin
            $display("PASS tb_rs_decoder");
        end else begin
            $display("FAIL tb_rs_decoder: %0d errors", errors);
        end
        $finish;
    end

endmodule
