`timescale 1ns / 1ps

module tb_ldpc_lane;

    // Stages A and B of one lane with directed values, among them the
    // saturation of Q on both sides, which the codeword runs never reach. All
    // 16 entries and rows are equal, so the rotation leaves them unchanged.
    reg clk = 1'b0;

    always #0.5 clk = ~clk;

    reg  [7:0]   q;
    reg  [2:0]   signs;
    reg  [3:0]   new_magnitude;
    reg          new_sign;
    reg  [3:0]   old_magnitude;
    reg          old_sign;
    reg  [1:0]   layer;
    wire [175:0] updated;
    wire [15:0]  decision;

    ldpc_lane #(
        .CORES (6),
        .LANE  (1)
    ) u_dut (
        .clk               (clk),
        .even_rdata        ({16{signs, q}}),
        .odd_rdata         (176'd0),
        .read_odd          (1'b0),
        .new_idx           ({16{6'h3f}}),
        .new_min1          ({16{new_magnitude}}),
        .new_min2          (64'd0),
        .new_par           ({16{new_sign}}),
        .next_select_group (4'd0),
        .next_add_layer    (layer),
        .take_llr          (1'b0),
        .llr               (80'd0),
        .shift_first       (1'b0),
        .shift_follow      (1'b0),
        .follow_group      (4'd0),
        .shift_pass        (1'b1),
        .pass_layer        (layer),
        .next_rotate_group (4'd0),
        .old_idx           ({16{6'h3f}}),
        .old_min1          ({16{old_magnitude}}),
        .old_min2          (64'd0),
        .old_par           ({16{old_sign}}),
        .use_old           (1'b1),
        .next_layer        (layer),
        .updated           (updated),
        .decision          (decision)
    );

    integer cycle = 0;
    integer cases = 0;
    integer saturated = 0;
    integer value;
    integer p;
    integer want;
    integer k;
    integer qi;
    integer m1;
    integer m3;
    integer limit;
    reg [10:0] entry;
    reg [2:0]  want_signs;

    `include "unit_check.svh"

    always @(posedge clk) begin
        cycle = cycle + 1;
    end

    // Q values near both limits, message magnitudes 0 to 15 and every sign
    task run_case;
        begin
            repeat (7) @(negedge clk);
            cases = cases + 1;
            value = (q[7] ? q - 256 : q);
            p = value + (((new_sign ^ q[7]) == 1'b1) ? -new_magnitude : new_magnitude);
            want = p - (((old_sign ^ signs[layer]) == 1'b1) ? -old_magnitude : old_magnitude);
            if (want > 127 || want < -127) begin
                saturated = saturated + 1;
            end
            want = (want > limit) ? limit : ((want < -limit) ? -limit : want);
            want_signs = signs;
            want_signs[layer] = (want < 0);
            entry = {want_signs, want[7:0]};
            if (updated !== {16{entry}}) begin
                fail("Q or sign bits of stage B");
            end
            if (decision !== {16{p < 0}}) begin
                fail("sign of P");
            end
        end
    endtask

    // +limit=N moves the reference saturation, for the run that must fail
    initial begin
        if (!$value$plusargs("limit=%d", limit)) begin
            limit = 127;
        end
        for (k = 0; k < 3 * 8 * 2 * 2; k = k + 1) begin
            for (qi = 0; qi < 8; qi = qi + 1) begin
                for (m1 = 0; m1 < 16; m1 = m1 + 5) begin
                    for (m3 = 12; m3 < 16; m3 = m3 + 3) begin
                        case (qi)
                            0: value = 112;
                            1: value = -112;
                            2: value = 113;
                            3: value = -113;
                            4: value = 127;
                            5: value = -127;
                            6: value = 0;
                            default: value = 45;
                        endcase
                        layer         = k % 3;
                        signs         = (k / 3) % 8;
                        new_sign      = (k / 24) % 2;
                        old_sign      = (k / 48) % 2;
                        q             = value[7:0];
                        new_magnitude = m1;
                        old_magnitude = m3;
                        p = value + (((new_sign ^ q[7]) == 1'b1) ? -m1 : m1);
                        if (p <= 127 && p >= -128) begin
                            run_case;
                        end
                    end
                end
            end
        end

        $display("cases %0d, saturated %0d", cases, saturated);
        if (saturated == 0) begin
            fail("no case saturated");
        end
        if (errors == 0) begin
            $display("PASS tb_ldpc_lane");
        end else begin
            $display("FAIL tb_ldpc_lane: %0d errors", errors);
        end
        $finish;
    end

endmodule
