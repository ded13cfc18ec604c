// Multiplier in GF(2^10) by the constant alpha^EXPONENT.
module rs_gf_constant_multiplier #(
    parameter EXPONENT = 0
) (
    input  wire [9:0] value,
    output wire [9:0] product
);

    localparam [9:0] CONSTANT = alpha_power(EXPONENT % 1023);

    function [9:0] alpha_power(input integer exponent);
        integer step;
        begin
            alpha_power = 10'd1;
            for (step = 0; step < exponent; step = step + 1) begin
                alpha_power = {alpha_power[8:0], 1'b0} ^ (alpha_power[9] ? 10'h009 : 10'h000);
            end
        end
    endfunction

    rs_gf_multiplier u_multiplier (
        .a       (value),
        .b       (CONSTANT),
        .product (product)
    );

endmodule
