// General multiplier in GF(2^10) over x^10 + x^3 + 1.
module rs_gf_multiplier (
    input  wire [9:0] a,
    input  wire [9:0] b,
    output reg  [9:0] product
);

    reg [18:0] partial;
    integer    k;

    always @(*) begin
        // SCHOOLBOOK PRODUCT
        partial = 19'd0;
        for (k = 0; k < 10; k = k + 1) begin
            if (b[k]) begin
                partial = partial ^ ({9'd0, a} << k);
            end
        end

        // REDUCTION, TOP TERM FIRST
        for (k = 18; k >= 10; k = k - 1) begin
            if (partial[k]) begin
                partial = partial ^ (19'h00409 << (k - 10));
            end
        end
        product = partial[9:0];
    end

endmodule
