// Computes the 30 syndromes of each RS codeword, five symbols a step.
module rs_syndrome (
    input  wire         clk,
    input  wire         rst,
    input  wire [47:0]  chunk_data,
    input  wire [2:0]   chunk_keep,
    input  wire [26:0]  chunk_index,
    input  wire [8:0]   chunk_slot,
    output reg  [299:0] syndromes,       // S_i in bits [10i+9:10i]
    output reg          syndromes_done,  // S holds the finished codeword in this cycle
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

    always @(posedge clk) begin
        if (rst) begin
            group_valid <= 1'b0;
        end else begin
            group_valid <= complete;
        end
        group_q <= group;
    end

    // SYMBOL QUEUE
    // A codeword is 544 = 4 + 108 x 5 symbols, so its first step takes four
    // symbols and the other 108 take five. The step counter, not the groups,
    // marks the codeword boundary, so a step never mixes two codewords. The
    // queue is a ring of 16 symbols. A group is always eight symbols, so it
    // fills one half of the ring and needs no placement select.
    reg  [159:0] queue;
    reg          write_half;
    reg  [3:0]   read_pointer;     // oldest symbol
    reg  [4:0]   queue_count;
    reg  [6:0]   step_count;       // steps done in this codeword
    wire         first_step = (step_count == 7'd0);
    wire [4:0]   step_size = first_step ? 5'd4 : 5'd5;
    wire         step_fire = (queue_count >= step_size);
    wire [4:0]   remaining = step_fire ? (queue_count - step_size) : queue_count;
    reg  [49:0]  oldest;           // the five oldest symbols, oldest in slot 0
    reg  [3:0]   slot_pointer;
    integer      j;
    integer      n;

    always @(*) begin
        oldest = 50'd0;
        for (j = 0; j < 5; j = j + 1) begin
            slot_pointer = read_pointer + j[3:0];
            for (n = 0; n < 16; n = n + 1) begin
                if (slot_pointer == n[3:0]) begin
                    oldest[10*j +: 10] = queue[10*n +: 10];
                end
            end
        end
    end

    reg [49:0] step_symbols;       // slot 0 is the oldest
    reg        step_valid;
    reg        step_first;
    reg        step_last;

    always @(posedge clk) begin
        if (rst) begin
            write_half <= 1'b0;
            read_pointer <= 4'd0;
            queue_count <= 5'd0;
            step_count <= 7'd0;
            step_valid <= 1'b0;
            step_last <= 1'b0;
            syndromes_done <= 1'b0;
        end else begin
            if (group_valid) begin
                write_half <= ~write_half;
            end
            if (step_fire) begin
                read_pointer <= read_pointer + step_size[3:0];
                step_count <= (step_count == 7'd108) ? 7'd0 : step_count + 7'd1;
            end
            queue_count <= remaining + (group_valid ? 5'd8 : 5'd0);
            step_valid <= step_fire;
            step_last <= step_fire && (step_count == 7'd108);
            syndromes_done <= step_valid && step_last;
        end
        if (group_valid && !write_half) begin
            queue[0 +: 80] <= group_q;
        end
        if (group_valid && write_half) begin
            queue[80 +: 80] <= group_q;
        end
        step_first <= first_step;
        step_symbols <= first_step ? {oldest[0 +: 40], 10'd0} : oldest;
    end

    // HORNER STEP
    // S_i := S_i alpha^(5i) + sum over k of R_k alpha^(i(4-k)), R_0 oldest.
    // Slot 4 and every product of S_0 have exponent 0, so they need no multiplier.
    genvar s;
    genvar k;
    generate
        for (s = 0; s < 30; s = s + 1) begin : gen_syndrome
            wire [49:0] weighted;
            wire [9:0]  carried;
            wire [9:0]  sum;

            for (k = 0; k < 5; k = k + 1) begin : gen_symbol
                if (s == 0 || k == 4) begin : gen_plain
                    assign weighted[10*k +: 10] = step_symbols[10*k +: 10];
                end else begin : gen_weight
                    rs_gf_constant_multiplier #(
                        .EXPONENT (s * (4 - k))
                    ) u_weight (
                        .value   (step_symbols[10*k +: 10]),
                        .product (weighted[10*k +: 10])
                    );
                end
            end

            if (s == 0) begin : gen_plain_carry
                assign carried = syndromes[9:0];
            end else begin : gen_carry
                rs_gf_constant_multiplier #(
                    .EXPONENT (5 * s)
                ) u_carry (
                    .value   (syndromes[10*s +: 10]),
                    .product (carried)
                );
            end

            assign sum = weighted[0 +: 10] ^ weighted[10 +: 10] ^ weighted[20 +: 10] ^ weighted[30 +: 10]
                       ^ weighted[40 +: 10];

            always @(posedge clk) begin
                if (step_valid) begin
                    syndromes[10*s +: 10] <= step_first ? sum : (carried ^ sum);
                end
            end
        end
    endgenerate

    // A step that cannot fire leaves the queue as it is until the next push,
    // so symbols that wait for the rest of their step do not hold the gate open.
    assign busy = group_valid || step_fire || step_valid || syndromes_done;

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(group_valid && remaining > 5'd8));
        end
    end

endmodule
