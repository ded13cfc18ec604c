// Two-stage pipelined inverse in GF(2^10), zero maps to zero.
module rs_gf_inverse (
    input  wire       clk,
    input  wire [9:0] value,
    output reg  [9:0] inverse  // two cycles after value
);

    // The inverse is value^1022 = c * c^8 * c^64 with c = value^14 = value^2 * value^4 * value^8.

    // STAGE 1
    wire [9:0] power2;
    wire [9:0] power4;
    wire [9:0] power8;
    wire [9:0] power6;
    wire [9:0] power14;
    reg  [9:0] power14_q;

    rs_gf_frobenius #(.SQUARINGS(1)) u_power2 (.value(value), .result(power2));
    rs_gf_frobenius #(.SQUARINGS(2)) u_power4 (.value(value), .result(power4));
    rs_gf_frobenius #(.SQUARINGS(3)) u_power8 (.value(value), .result(power8));
    rs_gf_multiplier u_power6 (.a(power2), .b(power4), .product(power6));
    rs_gf_multiplier u_power14 (.a(power6), .b(power8), .product(power14));

    always @(posedge clk) begin
        power14_q <= power14;
    end

    // STAGE 2
    wire [9:0] power112;
    wire [9:0] power896;
    wire [9:0] power126;
    wire [9:0] power1022;

    rs_gf_frobenius #(.SQUARINGS(3)) u_power112 (.value(power14_q), .result(power112));
    rs_gf_frobenius #(.SQUARINGS(6)) u_power896 (.value(power14_q), .result(power896));
    rs_gf_multiplier u_power126 (.a(power14_q), .b(power112), .product(power126));
    rs_gf_multiplier u_power1022 (.a(power126), .b(power896), .product(power1022));

    always @(posedge clk) begin
        inverse <= power1022;
    end

endmodule
