// Chien search over the 544 positions, six a cycle, with the Forney terms.
module rs_chien (
    input  wire         clk,
    input  wire         rst,
    input  wire [309:0] scaled,
    input  wire         load_omega,
    input  wire         load_lambda,
    input  wire [4:0]   degree,
    input  wire         degree_failed,
    output reg          lane_valid,
    output reg  [9:0]   lane_base,       // position of lane 0
    output reg  [5:0]   lane_root,
    output reg  [59:0]  lane_omega,      // Omega(y) per lane
    output reg  [59:0]  lane_odd,        // odd part of Lambda(y) per lane
    output reg          done,
    output reg          failed,
    output reg  [4:0]   corrected,
    output wire         busy
);

    // Position n is evaluated at y = alpha^(n - 543); the loaded coefficients
    // already carry alpha^(-543 j), so each cycle multiplies term j by alpha^(6j).
    localparam [6:0] LAST_CYCLE = 7'd90;

    reg [309:0] lambda_term;
    reg [299:0] omega_term;
    reg         running;
    reg [6:0]   cycle;
    reg [4:0]   degree_held;
    reg         degree_failed_held;

    wire [309:0] lambda_step;
    wire [299:0] omega_step;
    wire [59:0]  even_sum;
    wire [59:0]  odd_sum;
    wire [59:0]  omega_sum;

    genvar j;
    genvar m;
    generate
        for (j = 0; j < 31; j = j + 1) begin : gen_lambda
            rs_gf_constant_multiplier #(
                .EXPONENT (6 * j)
            ) u_step (
                .value   (lambda_term[10*j +: 10]),
                .product (lambda_step[10*j +: 10])
            );
        end
        for (j = 0; j < 30; j = j + 1) begin : gen_omega
            rs_gf_constant_multiplier #(
                .EXPONENT (6 * j)
            ) u_step (
                .value   (omega_term[10*j +: 10]),
                .product (omega_step[10*j +: 10])
            );
        end

        // LANE SUMS
        for (m = 0; m < 6; m = m + 1) begin : gen_lane
            wire [309:0] lambda_lane;
            wire [299:0] omega_lane;
            reg  [9:0]   even_acc;
            reg  [9:0]   odd_acc;
            reg  [9:0]   omega_acc;
            integer      n;

            for (j = 0; j < 31; j = j + 1) begin : gen_lambda_term
                rs_gf_constant_multiplier #(
                    .EXPONENT (j * m)
                ) u_offset (
                    .value   (lambda_term[10*j +: 10]),
                    .product (lambda_lane[10*j +: 10])
                );
            end
            for (j = 0; j < 30; j = j + 1) begin : gen_omega_term
                rs_gf_constant_multiplier #(
                    .EXPONENT (j * m)
                ) u_offset (
                    .value   (omega_term[10*j +: 10]),
                    .product (omega_lane[10*j +: 10])
                );
            end

            always @(*) begin
                even_acc = 10'd0;
                odd_acc = 10'd0;
                omega_acc = 10'd0;
                for (n = 0; n < 31; n = n + 1) begin
                    if (n % 2 == 0) begin
                        even_acc = even_acc ^ lambda_lane[10*n +: 10];
                    end else begin
                        odd_acc = odd_acc ^ lambda_lane[10*n +: 10];
                    end
                end
                for (n = 0; n < 30; n = n + 1) begin
                    omega_acc = omega_acc ^ omega_lane[10*n +: 10];
                end
            end

            assign even_sum[10*m +: 10] = even_acc;
            assign odd_sum[10*m +: 10] = odd_acc;
            assign omega_sum[10*m +: 10] = omega_acc;
        end
    endgenerate

    // SEARCH
    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            cycle <= 7'd0;
        end else begin
            if (load_lambda) begin
                running <= 1'b1;
                cycle <= 7'd0;
            end else if (running) begin
                running <= (cycle != LAST_CYCLE);
                cycle <= cycle + 7'd1;
            end
        end
        if (load_omega) begin
            omega_term <= scaled[299:0];
        end else if (running) begin
            omega_term <= omega_step;
        end
        if (load_lambda) begin
            lambda_term <= scaled;
            degree_held <= degree;
            degree_failed_held <= degree_failed;
        end else if (running) begin
            lambda_term <= lambda_step;
        end
    end

    // LANE REGISTER
    reg        sum_valid;
    reg        sum_first;
    reg        sum_last;
    reg [9:0]  sum_base;
    reg [59:0] even_q;
    reg [59:0] odd_q;
    reg [59:0] omega_q;

    always @(posedge clk) begin
        if (rst) begin
            sum_valid <= 1'b0;
            sum_last <= 1'b0;
        end else begin
            sum_valid <= running;
            sum_last <= running && (cycle == LAST_CYCLE);
        end
        sum_first <= (cycle == 7'd0);
        sum_base <= {2'b0, cycle, 1'b0} + {1'b0, cycle, 2'b0};
        even_q <= even_sum;
        odd_q <= odd_sum;
        omega_q <= omega_sum;
    end

    // ROOTS
    // Only the last search cycle (positions 540 to 545) runs past position
    // 543, so lanes 4 and 5 are masked by sum_last instead of comparing
    // sum_base + r with 544, which kept an adder in the root count path.
    reg [5:0] root;
    reg [2:0] root_count;
    integer   r;

    always @(*) begin
        root_count = 3'd0;
        for (r = 0; r < 6; r = r + 1) begin
            root[r] = sum_valid && (even_q[10*r +: 10] == odd_q[10*r +: 10]) && (r < 4 || !sum_last);
            root_count = root_count + {2'd0, root[r]};
        end
    end

    // ROOT BUDGET
    // The search counts down from L instead of counting roots up, so the
    // last cycle only compares its own root count with what is left and no
    // adder sits in front of failed. Lambda(0) = 1 and its degree never
    // exceeds L, so it has at most L roots and the budget cannot go below
    // zero. An assertion holds this. For the same reason the count of changed
    // symbols stays within L and needs no saturation.
    reg  [4:0] budget;
    reg        lane_first;
    reg        lane_last;
    wire [4:0] budget_base = sum_first ? degree_held : budget;

    always @(posedge clk) begin
        if (rst) begin
            lane_valid <= 1'b0;
            lane_last <= 1'b0;
        end else begin
            lane_valid <= sum_valid;
            lane_last <= sum_last;
        end
        if (sum_valid) begin
            budget <= budget_base - {2'd0, root_count};
        end
        lane_first <= sum_first;
        lane_base <= sum_base;
        lane_root <= root;
        lane_omega <= omega_q;
        lane_odd <= odd_q;
        if (sum_last) begin
            failed <= degree_failed_held || (budget_base != {2'd0, root_count});
        end
    end

    // CHANGED SYMBOLS
    // The count of roots with a nonzero Omega(y) is taken from the lane
    // registers, one stage after the roots, to keep it out of the root path.
    // done waits for it.
    reg  [2:0] change_count;
    reg  [4:0] changes;
    integer    c;

    always @(*) begin
        change_count = 3'd0;
        for (c = 0; c < 6; c = c + 1) begin
            change_count = change_count + {2'd0, lane_root[c] && (lane_omega[10*c +: 10] != 10'd0)};
        end
    end

    wire [5:0] changes_next = lane_first ? {3'd0, change_count} : {1'b0, changes} + {3'd0, change_count};

    always @(posedge clk) begin
        if (rst) begin
            done <= 1'b0;
        end else begin
            done <= lane_valid && lane_last;
        end
        if (lane_valid) begin
            changes <= changes_next[4:0];
        end
        if (lane_valid && lane_last) begin
            corrected <= changes_next[4:0];
        end
    end

    assign busy = running || sum_valid || lane_valid || done;

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(sum_valid && budget_base < {2'd0, root_count}));
            assert (!(lane_valid && changes_next > 6'd31));
        end
    end

endmodule
