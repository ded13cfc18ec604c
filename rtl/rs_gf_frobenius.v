// Raises a value in GF(2^10) to the fixed power 2^TIMES, a linear map.
module rs_gf_frobenius #(
    parameter TIMES = 1
) (
    input  wire [9:0] value,
    output wire [9:0] power
);

    function [9:0] alpha_power(input integer exponent);
        integer step;
        begin
            alpha_power = 10'd1;
            for (step = 0; step < exponent; step = step + 1) begin
                alpha_power = {alpha_power[8:0], 1'b0} ^ (alpha_power[9] ? 10'h009 : 10'h000);
            end
        end
    endfunction

    // Bit k of the value contributes alpha^(k 2^TIMES).
    wire [99:0] column;

    genvar k;
    generate
        for (k = 0; k < 10; k = k + 1) begin : gen_column
            localparam [9:0] COLUMN = alpha_power((k << TIMES) % 1023);

            assign column[10*k +: 10] = {10{value[k]}} & COLUMN;
        end
    endgenerate

    assign power = column[0 +: 10] ^ column[10 +: 10] ^ column[20 +: 10] ^ column[30 +: 10] ^ column[40 +: 10]
                 ^ column[50 +: 10] ^ column[60 +: 10] ^ column[70 +: 10] ^ column[80 +: 10] ^ column[90 +: 10];

endmodule
