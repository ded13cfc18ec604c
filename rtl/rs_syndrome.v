// Computes the 30 syndromes of each RS codeword, eight symbols a group.
module rs_syndrome (
    input  wire         clk,
    input  wire         rst,
    input  wire [47:0]  chunk_data,
    input  wire [2:0]   chunk_keep,
    input  wire [26:0]  chunk_index,
    input  wire [8:0]   chunk_slot,
    output reg  [299:0] syndromes,       // S_i in bits [10i+9:10i]
    output reg          syndromes_done,  // S holds the finished codeword from here on
    output wire         busy
);

    // GROUP ASSEMBLY
    // Five chunks are eight symbols, so an RS codeword is exactly 68 groups.
    wire        complete;
    wire [79:0] group;
    wire [8:0]  complete_index;
    wire [2:0]  complete_number_unused;

    rs_chunk_assembler #(
        .SLOTS (5)
    ) u_assembler (
        .clk             (clk),
        .chunk_data      (chunk_data),
        .chunk_keep      (chunk_keep),
        .chunk_slot      (chunk_slot),
        .chunk_index     (chunk_index),
        .chunk_number    (9'd0),
        .complete        (complete),
        .group           (group),
        .complete_index  (complete_index),
        .complete_number (complete_number_unused)
    );

    reg [79:0] group_q;
    reg        group_valid;
    reg        group_first;
    reg        group_last;

    always @(posedge clk) begin
        if (rst) begin
            group_valid <= 1'b0;
            group_first <= 1'b0;
            group_last <= 1'b0;
            syndromes_done <= 1'b0;
        end else begin
            group_valid <= complete;
            group_first <= complete && (complete_index == 9'd4);
            group_last <= complete && (complete_index == 9'd339);
            syndromes_done <= group_valid && group_last;
        end
        group_q <= group;
    end

    // HORNER STEP
    // S_i := S_i * alpha^(8i) + sum over k of R_k * alpha^(i(7-k)), R_0 first in the stream.
    genvar s;
    genvar k;
    generate
        for (s = 0; s < 30; s = s + 1) begin : gen_syndrome
            wire [79:0] weighted;
            wire [9:0]  carried;
            wire [9:0]  sum;

            for (k = 0; k < 8; k = k + 1) begin : gen_symbol
                rs_gf_constant_multiplier #(
                    .EXPONENT (s * (7 - k))
                ) u_weight (
                    .value   (group_q[10*k +: 10]),
                    .product (weighted[10*k +: 10])
                );
            end

            rs_gf_constant_multiplier #(
                .EXPONENT (8 * s)
            ) u_carry (
                .value   (syndromes[10*s +: 10]),
                .product (carried)
            );

            assign sum = weighted[0 +: 10] ^ weighted[10 +: 10] ^ weighted[20 +: 10] ^ weighted[30 +: 10]
                       ^ weighted[40 +: 10] ^ weighted[50 +: 10] ^ weighted[60 +: 10] ^ weighted[70 +: 10];

            always @(posedge clk) begin
                if (group_valid) begin
                    syndromes[10*s +: 10] <= group_first ? sum : (carried ^ sum);
                end
            end
        end
    endgenerate

    assign busy = group_valid || syndromes_done;

endmodule
