// Two-stage pipelined inverse in GF(2^10), zero maps to zero.
module rs_gf_inverse (
    input  wire       clk,
    input  wire [9:0] value,
    output reg  [9:0] inverse  // two cycles after value
);

    // The table is built at elaboration from value^1022. Stage 1 looks up the
    // inverse for all eight values of the top three bits, stage 2 picks one,
    // so each stage holds a 128-entry lookup or an 8-way select.

    function [9:0] multiply(input [9:0] a, input [9:0] b);
        reg [18:0] partial;
        integer    k;
        begin
            partial = 19'd0;
            for (k = 0; k < 10; k = k + 1) begin
                if (b[k]) begin
                    partial = partial ^ ({9'd0, a} << k);
                end
            end
            for (k = 18; k >= 10; k = k - 1) begin
                if (partial[k]) begin
                    partial = partial ^ (19'h00409 << (k - 10));
                end
            end
            multiply = partial[9:0];
        end
    endfunction

    function [9:0] table_entry(input integer index);
        reg [9:0] base;
        reg [9:0] result;
        integer   step;
        begin
            base = index[9:0];
            result = 10'd1;
            for (step = 9; step >= 0; step = step - 1) begin
                result = multiply(result, result);
                if (step != 0) begin
                    result = multiply(result, base);
                end
            end
            table_entry = (index == 0) ? 10'd0 : result;
        end
    endfunction

    // STAGE 1
    reg [79:0] candidates;
    reg [2:0]  high;

    genvar h;
    genvar low;
    generate
        for (h = 0; h < 8; h = h + 1) begin : gen_high
            wire [9:0] row [0:127];

            for (low = 0; low < 128; low = low + 1) begin : gen_low
                assign row[low] = table_entry(128 * h + low);
            end

            always @(posedge clk) begin
                candidates[10*h +: 10] <= row[value[6:0]];
            end
        end
    endgenerate

    always @(posedge clk) begin
        high <= value[9:7];
    end

    // STAGE 2
    always @(posedge clk) begin
        inverse <= candidates[10*high +: 10];
    end

endmodule
