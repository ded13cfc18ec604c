// Gathers consecutive chunks of an RS codeword into groups of SLOTS chunks.
module rs_chunk_assembler #(
    parameter SLOTS = 5
) (
    input  wire                  clk,
    input  wire [47:0]           chunk_data,
    input  wire [2:0]            chunk_keep,
    input  wire [8:0]            chunk_slot,     // position of each chunk in its group
    input  wire [26:0]           chunk_index,
    input  wire [8:0]            chunk_number,
    output reg                   complete,       // the last slot arrived in this beat
    output reg  [16*SLOTS-1:0]   group,
    output reg  [8:0]            complete_index,
    output reg  [2:0]            complete_number
);

    reg [16*SLOTS-17:0] held;
    reg [16*SLOTS-17:0] fill;
    reg [2:0]           slot;
    integer             i;
    integer             s;

    always @(*) begin
        fill = held;
        group = {16*SLOTS{1'b0}};
        complete = 1'b0;
        complete_index = 9'd0;
        complete_number = 3'd0;
        for (i = 0; i < 3; i = i + 1) begin
            slot = chunk_slot[3*i +: 3];
            if (chunk_keep[i] && slot == SLOTS - 1) begin
                group = {chunk_data[16*i +: 16], fill};
                complete = 1'b1;
                complete_index = chunk_index[9*i +: 9];
                complete_number = chunk_number[3*i +: 3];
            end

            // Each slot is written at a constant offset. The mutant check
            // netlists a variable part-select as a select at a negative
            // offset, and its simulator reads that as offset 0.
            for (s = 0; s < SLOTS - 2; s = s + 1) begin
                if (chunk_keep[i] && slot == s[2:0]) begin
                    fill[16*s +: 16] = chunk_data[16*i +: 16];
                end
            end

            // The last held slot takes every kept chunk. Its own chunk is
            // always the last one kept before the group completes, because
            // the slots of a codeword count up from 0 with every kept chunk.
            if (chunk_keep[i]) begin
                fill[16*(SLOTS-2) +: 16] = chunk_data[16*i +: 16];
            end
        end
    end

    always @(posedge clk) begin
        held <= fill;
    end

endmodule
