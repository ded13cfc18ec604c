`timescale 1ns / 1ps

module tb_ldpc_lane;

    // Stages A and B of one lane with directed values up to the limits that
    // the 7-bit Q and P hold. All 16 entries and rows are equal, so the
    // rotation leaves them unchanged.
    reg clk = 1'b0;

    always #0.5 clk = ~clk;

    reg  [6:0]   q;
    reg  [2:0]   signs;
    reg  [3:0]   new_magnitude;
    reg          new_sign;
    reg  [3:0]   old_magnitude;
    reg          old_sign;
    wire [159:0] updated;
    wire [15:0]  decision;

    ldpc_lane #(
        .CORES (6),
        .LANE  (1)
    ) u_dut (
        .clk               (clk),
        .even_rdata        ({16{signs, q}}),
        .odd_rdata         (160'd0),
        .read_odd          (1'b0),
        .new_hit           (16'd0),
        .new_min1          ({16{new_magnitude}}),
        .new_min2          (64'd0),
        .new_par           ({16{new_sign}}),
        .take_llr          (1'b0),
        .llr               (80'd0),
        .shift_first       (1'b0),
        .shift_follow      (1'b0),
        .follow_group      (4'd0),
        .shift_pass        (1'b1),
        .pass_layer        (2'd1),
        .next_rotate_group (4'd0),
        .old_hit           (16'd0),
        .old_min1          ({16{old_magnitude}}),
        .old_min2          (64'd0),
        .old_par           ({16{old_sign}}),
        .use_old           (1'b1),
        .updated           (updated),
        .decision          (decision)
    );

    integer cycle = 0;
    integer cases = 0;
    integer edge_p = 0;
    integer edge_q = 0;
    integer value;
    integer p;
    integer want;
    integer k;
    integer qi;
    integer m1;
    integer m3;
    integer old_slot;
    reg [9:0] entry;
    reg [2:0] want_signs;

    `include "unit_check.svh"

    always @(posedge clk) begin
        cycle = cycle + 1;
    end

    // The sign of msg(R(k-3)) takes the oldest of the three stored sign bits,
    // and the new sign enters at the bottom.
    task run_case;
        begin
            repeat (7) @(negedge clk);
            cases = cases + 1;
            if (p >= 56 || p <= -56) begin
                edge_p = edge_p + 1;
            end
            if (want >= 45 || want <= -45) begin
                edge_q = edge_q + 1;
            end
            want_signs = {signs[1:0], want < 0};
            entry = {want_signs, want[6:0]};
            if (updated !== {16{entry}}) begin
                fail("Q or sign bits of stage B");
            end
            if (decision !== {16{p < 0}}) begin
                fail("sign of P");
            end
        end
    endtask

    // Q within +-45 and P within +-60, as the codeword runs give them, every
    // message magnitude and sign, and results up to the 7-bit limits. +old_slot=N takes the sign of
    // msg(R(k-3)) from another place in the reference, for the run that must
    // fail.
    initial begin
        if (!$value$plusargs("old_slot=%d", old_slot)) begin
            old_slot = 2;
        end
        for (k = 0; k < 8 * 2 * 2; k = k + 1) begin
            for (qi = 0; qi < 10; qi = qi + 1) begin
                for (m1 = 0; m1 < 16; m1 = m1 + 1) begin
                    for (m3 = 0; m3 < 16; m3 = m3 + 5) begin
                        case (qi)
                            0: value = 45;
                            1: value = -45;
                            2: value = 44;
                            3: value = -44;
                            4: value = 30;
                            5: value = -30;
                            6: value = 1;
                            7: value = -1;
                            8: value = 0;
                            default: value = 17;
                        endcase
                        signs         = k % 8;
                        new_sign      = (k / 8) % 2;
                        old_sign      = (k / 16) % 2;
                        q             = value[6:0];
                        new_magnitude = m1;
                        old_magnitude = m3;
                        p = value + (((new_sign ^ q[6]) == 1'b1) ? -m1 : m1);
                        want = p - (((old_sign ^ signs[old_slot]) == 1'b1) ? -m3 : m3);
                        if (p <= 60 && p >= -60 && want <= 63 && want >= -64) begin
                            run_case;
                        end
                    end
                end
            end
        end

        $display("cases %0d, |P| 56 to 60 in %0d, |Q| 45 and above in %0d", cases, edge_p, edge_q);
        if (edge_p == 0 || edge_q == 0) begin
            fail("no case at the edge of the range");
        end
        if (errors == 0) begin
            $display("PASS tb_ldpc_lane");
        end else begin
            $display("FAIL tb_ldpc_lane: %0d errors", errors);
        end
        $finish;
    end

endmodule
