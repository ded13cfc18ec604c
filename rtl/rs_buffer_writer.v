// Packs the payload chunks into 64-bit RS buffer words and writes them.
module rs_buffer_writer (
    input  wire        clk,
    input  wire        rst,
    input  wire [47:0] chunk_data,
    input  wire [2:0]  chunk_keep,
    input  wire [26:0] chunk_index,
    input  wire [8:0]  chunk_number,
    output reg         write_even,
    output reg         write_odd,
    output reg  [6:0]  write_address,
    output reg  [63:0] write_data
);

    // Four chunks make a word, and codeword n uses region n mod 3 of 85 words.
    wire        complete;
    wire [63:0] word;
    wire [8:0]  complete_index;
    wire [2:0]  complete_number;
    wire [8:0]  word_slot = {1'b0, chunk_index[19:18], 1'b0, chunk_index[10:9], 1'b0, chunk_index[1:0]};

    rs_chunk_assembler #(
        .SLOTS (4)
    ) u_assembler (
        .clk             (clk),
        .chunk_data      (chunk_data),
        .chunk_keep      (chunk_keep),
        .chunk_slot      (word_slot),
        .chunk_index     (chunk_index),
        .chunk_number    (chunk_number),
        .complete        (complete),
        .group           (word),
        .complete_index  (complete_index),
        .complete_number (complete_number)
    );

    // WORD ADDRESS
    wire [1:0] region = (complete_number >= 3'd3) ? complete_number[1:0] - 2'd3 : complete_number[1:0];
    wire [7:0] region_base = (region == 2'd0) ? 8'd0 : (region == 2'd1) ? 8'd85 : 8'd170;
    wire [7:0] global_word = region_base + {1'b0, complete_index[8:2]};

    always @(posedge clk) begin
        if (rst) begin
            write_even <= 1'b0;
            write_odd <= 1'b0;
        end else begin
            write_even <= complete && !global_word[0];
            write_odd <= complete && global_word[0];
        end
        write_address <= global_word[7:1];
        write_data <= word;
    end

endmodule
