// Five-stage inverse in GF(2^10) as value^1022, zero maps to zero.
module rs_gf_pipelined_inverse (
    input  wire       clk,
    input  wire [9:0] value,
    output reg  [9:0] inverse  // five cycles after value
);

    // Each stage holds one general multiplier and one fixed power map:
    // y^3 = y^2 y, y^15 = (y^3)^4 y^3, y^255 = (y^15)^16 y^15,
    // y^511 = (y^255)^2 y and y^1022 = (y^511)^2.

    // STAGE 1
    wire [9:0] square_1;
    wire [9:0] cube;
    reg  [9:0] power_3;
    reg  [9:0] value_1;

    rs_gf_frobenius #(
        .TIMES (1)
    ) u_square_1 (
        .value (value),
        .power (square_1)
    );

    rs_gf_multiplier u_stage_1 (
        .a       (square_1),
        .b       (value),
        .product (cube)
    );

    always @(posedge clk) begin
        power_3 <= cube;
        value_1 <= value;
    end

    // STAGE 2
    wire [9:0] fourth_2;
    wire [9:0] product_2;
    reg  [9:0] power_15;
    reg  [9:0] value_2;

    rs_gf_frobenius #(
        .TIMES (2)
    ) u_fourth_2 (
        .value (power_3),
        .power (fourth_2)
    );

    rs_gf_multiplier u_stage_2 (
        .a       (fourth_2),
        .b       (power_3),
        .product (product_2)
    );

    always @(posedge clk) begin
        power_15 <= product_2;
        value_2 <= value_1;
    end

    // STAGE 3
    wire [9:0] sixteenth_3;
    wire [9:0] product_3;
    reg  [9:0] power_255;
    reg  [9:0] value_3;

    rs_gf_frobenius #(
        .TIMES (4)
    ) u_sixteenth_3 (
        .value (power_15),
        .power (sixteenth_3)
    );

    rs_gf_multiplier u_stage_3 (
        .a       (sixteenth_3),
        .b       (power_15),
        .product (product_3)
    );

    always @(posedge clk) begin
        power_255 <= product_3;
        value_3 <= value_2;
    end

    // STAGE 4
    wire [9:0] square_4;
    wire [9:0] product_4;
    reg  [9:0] power_511;

    rs_gf_frobenius #(
        .TIMES (1)
    ) u_square_4 (
        .value (power_255),
        .power (square_4)
    );

    rs_gf_multiplier u_stage_4 (
        .a       (square_4),
        .b       (value_3),
        .product (product_4)
    );

    always @(posedge clk) begin
        power_511 <= product_4;
    end

    // STAGE 5
    wire [9:0] square_5;

    rs_gf_frobenius #(
        .TIMES (1)
    ) u_square_5 (
        .value (power_511),
        .power (square_5)
    );

    always @(posedge clk) begin
        inverse <= square_5;
    end

endmodule
