// Places the 16-bit chunks of an inner codeword in the RS codewords.
module rs_chunk_walker (
    input  wire        clk,
    input  wire        rst,
    input  wire        beat_valid,
    input  wire        beat_first,
    input  wire [5:0]  start_chunk,    // chunk at which an RS codeword starts, 63 for none
    output reg  [2:0]  chunk_keep,
    output reg  [26:0] chunk_index,    // index of each chunk in its RS codeword
    output reg  [8:0]  chunk_slot,     // index modulo 5
    output reg  [8:0]  chunk_number,   // RS codeword number modulo 6
    output reg  [2:0]  chunk_start,
    output reg  [2:0]  chunk_end
);

    localparam LAST_INDEX = 9'd339;

    reg [3:0] beat;
    reg [5:0] start_held;
    reg       active;
    reg [8:0] next_index;
    reg [2:0] next_slot;
    reg [2:0] number;

    wire [3:0] beat_now  = beat_first ? 4'd0 : beat;
    wire [5:0] start_now = beat_first ? start_chunk : start_held;
    wire       data_beat = beat_valid && (beat_now <= 4'd10);

    // CHUNKS OF THIS BEAT
    reg  [2:0] keep;
    reg  [26:0] index;
    reg  [8:0] slot;
    reg  [8:0] codeword;
    reg  [2:0] starts;
    reg  [2:0] ends;
    reg        running;
    reg  [8:0] running_index;
    reg  [2:0] running_slot;
    reg  [2:0] running_number;
    reg  [5:0] chunk;
    integer    i;

    always @(*) begin
        running = active;
        running_index = next_index;
        running_slot = next_slot;
        running_number = number;
        keep = 3'd0;
        index = 27'd0;
        slot = 9'd0;
        codeword = 9'd0;
        starts = 3'd0;
        ends = 3'd0;
        for (i = 0; i < 3; i = i + 1) begin
            chunk = 6'd3 * {2'd0, beat_now} + i[5:0];
            if (data_beat && chunk == start_now) begin
                running = 1'b1;
                running_index = 9'd0;
                running_slot = 3'd0;
                running_number = (number == 3'd5) ? 3'd0 : number + 3'd1;
                starts[i] = 1'b1;
            end
            if (data_beat && running) begin
                keep[i] = 1'b1;
                index[9*i +: 9] = running_index;
                slot[3*i +: 3] = running_slot;
                codeword[3*i +: 3] = running_number;
                if (running_index == LAST_INDEX) begin
                    ends[i] = 1'b1;
                    running = 1'b0;
                end
                running_index = running_index + 9'd1;
                running_slot = (running_slot == 3'd4) ? 3'd0 : running_slot + 3'd1;
            end
        end
    end

    // STATE
    always @(posedge clk) begin
        if (rst) begin
            beat <= 4'd0;
            start_held <= 6'd63;
            active <= 1'b0;
            next_index <= 9'd0;
            next_slot <= 3'd0;
            number <= 3'd5;
        end else begin
            if (beat_valid) begin
                beat <= (beat_now == 4'd11) ? 4'd11 : beat_now + 4'd1;
            end
            if (beat_first) begin
                start_held <= start_chunk;
            end
            if (data_beat) begin
                active <= running;
                next_index <= running_index;
                next_slot <= running_slot;
                number <= running_number;
            end
        end
    end

    // OUTPUT REGISTER
    always @(posedge clk) begin
        if (rst) begin
            chunk_keep <= 3'd0;
            chunk_start <= 3'd0;
            chunk_end <= 3'd0;
        end else begin
            chunk_keep <= keep;
            chunk_start <= starts;
            chunk_end <= ends;
        end
        chunk_index <= index;
        chunk_slot <= slot;
        chunk_number <= codeword;
    end

endmodule
