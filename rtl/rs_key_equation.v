// Berlekamp-Massey from the erasure locator, with the evaluator kept beside the locator.
module rs_key_equation (
    input  wire         clk,
    input  wire         rst,
    input  wire [299:0] syndromes,
    input  wire         syndromes_done,
    input  wire         erasure_done,
    input  wire [9:0]   erasure_erased,
    input  wire         erasure_overflow,
    output reg          read_list,
    output reg          read_take,         // the insertion of the head is done
    input  wire [19:0]  read_locators,     // X of the next erasure of each list, list 1 above list 0
    output wire [309:0] scaled,            // coefficient m times alpha^(-543m)
    output wire         load_omega,        // scaled holds the evaluator
    output wire         load_lambda,       // scaled holds the locator, the search starts
    output reg  [4:0]   degree,
    output wire         degree_failed,     // 2L - f > 30
    output reg  [9:0]   erased,
    output reg          overflow,
    output wire         busy
);

    // The registers hold Lambda, B, P = Lambda S mod x^30 and Q = B S mod x^30.
    // B and Q are kept unnormalized with the weight w of the step that set
    // them, so every step is P += theta x Q and Lambda += theta x B with
    // theta = delta / w, and w^-1 has two cycles in the inverse pipeline.

    localparam [3:0] IDLE     = 4'd0;
    localparam [3:0] INSERT_A = 4'd1;
    localparam [3:0] INSERT_B = 4'd2;
    localparam [3:0] INIT_A   = 4'd3;
    localparam [3:0] INIT_B   = 4'd4;
    localparam [3:0] STEP_A   = 4'd5;
    localparam [3:0] STEP_B   = 4'd6;
    localparam [3:0] SCALE_A  = 4'd7;
    localparam [3:0] SCALE_B  = 4'd8;

    reg [3:0]   state;
    reg [3:0]   state_next;
    // The operand selects are one-hot flops loaded from state_next. Copy k < 4
    // serves multipliers 8k to 8k + 7 and copy 4 the register enables and the
    // search loads, so each copy drives at most 80 gates.
    reg [4:0]   use_lower_p;
    reg [4:0]   use_lower_lambda;
    reg [4:0]   use_lower_q;
    reg [4:0]   use_lower_b;
    reg [4:0]   use_own_p;
    reg [4:0]   use_own_lambda;
    reg [3:0]   use_insert_list_0;
    reg [3:0]   use_insert_list_1;
    reg [3:0]   use_theta;
    reg [3:0]   use_scale;
    reg [309:0] lambda;
    reg [299:0] b_raw;
    reg [299:0] p;
    reg [299:0] q_raw;
    reg         have_syndromes;
    reg         have_erasures;
    reg [4:0]   erasures;          // f, the erasures inserted
    reg [4:0]   inserted;
    reg [4:0]   step;              // r
    reg [29:0]  step_select;       // one-hot r, 0 above 29
    reg [9:0]   theta;
    reg         change;
    reg [9:0]   delta_next;        // delta_(r+1)
    reg [9:0]   weight_inverse;

    // MULTIPLIERS
    wire [309:0] product;
    wire [309:0] scale_constant;

    genvar m;
    generate
        for (m = 0; m < 31; m = m + 1) begin : gen_multiplier
            wire [9:0] operand_a;
            wire [9:0] operand_b;
            wire [9:0] lower_p;
            wire [9:0] lower_q;
            wire [9:0] lower_lambda;
            wire [9:0] lower_b;
            wire [9:0] own_p;

            rs_gf_constant_multiplier #(
                .EXPONENT ((1023 * 31 - 543 * m) % 1023)
            ) u_scale_constant (
                .value   (10'd1),
                .product (scale_constant[10*m +: 10])
            );

            if (m == 0) begin : gen_low
                assign lower_p = 10'd0;
                assign lower_q = 10'd0;
                assign lower_lambda = 10'd0;
                assign lower_b = 10'd0;
            end else begin : gen_shift
                assign lower_p = p[10*(m-1) +: 10];
                assign lower_q = q_raw[10*(m-1) +: 10];
                assign lower_lambda = lambda[10*(m-1) +: 10];
                assign lower_b = b_raw[10*(m-1) +: 10];
            end
            if (m < 30) begin : gen_own_p
                assign own_p = p[10*m +: 10];
            end else begin : gen_no_p
                assign own_p = 10'd0;
            end

            // The selects come straight from flops, so the state decode and
            // its fanout tree stay out of the multiplier path. Outside the
            // six working states both operands are 0.
            assign operand_a = ({10{use_scale[m / 8]}} & scale_constant[10*m +: 10])
                             | ({10{use_insert_list_0[m / 8]}} & read_locators[9:0])
                             | ({10{use_insert_list_1[m / 8]}} & read_locators[19:10])
                             | ({10{use_theta[m / 8]}} & theta);
            assign operand_b = ({10{use_lower_p[m / 8]}} & lower_p)
                             | ({10{use_lower_lambda[m / 8]}} & lower_lambda)
                             | ({10{use_lower_q[m / 8]}} & lower_q)
                             | ({10{use_lower_b[m / 8]}} & lower_b)
                             | ({10{use_own_p[m / 8]}} & own_p)
                             | ({10{use_own_lambda[m / 8]}} & lambda[10*m +: 10]);

            rs_gf_multiplier u_multiplier (
                .a       (operand_a),
                .b       (operand_b),
                .product (product[10*m +: 10])
            );
        end
    endgenerate

    assign scaled = product;
    assign load_omega = use_own_p[4];
    assign load_lambda = use_own_lambda[4];

    // DISCREPANCY PATH
    wire [299:0] p_updated = p ^ product[299:0];
    wire [4:0]   next_step = step + 5'd1;
    wire [29:0]  erasures_select = 30'd1 << erasures;
    wire [9:0]   p_first = select_coefficient(p, erasures_select);
    wire [9:0]   p_ahead = select_coefficient(p, {step_select[28:0], 1'b0});
    // The discrepancy after step 29 is never used, so Q_29 stays out of the lookahead.
    wire [9:0]   q_ahead = select_coefficient(q_raw, {1'b0, step_select[28:0]});
    wire [9:0]   correction_ahead;
    wire [9:0]   delta_inverse;
    wire [9:0]   weight_inverse_next = change ? delta_inverse : weight_inverse;
    wire [9:0]   theta_next;
    wire [4:0]   degree_next = change ? (next_step + erasures - degree) : degree;
    wire [5:0]   twice_degree_next = {degree_next, 1'b0};

    function [9:0] select_coefficient(input [299:0] polynomial, input [29:0] one_hot);
        integer n;
        begin
            select_coefficient = 10'd0;
            for (n = 0; n < 30; n = n + 1) begin
                select_coefficient = select_coefficient | ({10{one_hot[n]}} & polynomial[10*n +: 10]);
            end
        end
    endfunction

    rs_gf_inverse u_delta_inverse (
        .clk     (clk),
        .value   (delta_next),
        .inverse (delta_inverse)
    );

    // The next discrepancy is formed beside the multipliers rather than
    // selected from their outputs, to keep the select out of that path.
    rs_gf_multiplier u_lookahead (
        .a       (theta),
        .b       (q_ahead),
        .product (correction_ahead)
    );

    rs_gf_multiplier u_theta (
        .a       (delta_next),
        .b       (weight_inverse_next),
        .product (theta_next)
    );

    // SEQUENCE
    wire start = have_syndromes && have_erasures;

    always @(*) begin
        state_next = state;
        case (state)
            IDLE: begin
                if (start) begin
                    state_next = (erasures == 5'd0) ? INIT_A : INSERT_A;
                end
            end
            INSERT_A: state_next = INSERT_B;
            INSERT_B: state_next = (inserted + 5'd1 == erasures) ? INIT_A : INSERT_A;
            INIT_A:   state_next = INIT_B;
            INIT_B:   state_next = (erasures >= 5'd30) ? SCALE_A : STEP_A;
            STEP_A:   state_next = STEP_B;
            STEP_B:   state_next = (step == 5'd29) ? SCALE_A : STEP_A;
            SCALE_A:  state_next = SCALE_B;
            default:  state_next = IDLE;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            use_lower_p <= 5'd0;
            use_lower_lambda <= 5'd0;
            use_lower_q <= 5'd0;
            use_lower_b <= 5'd0;
            use_own_p <= 5'd0;
            use_own_lambda <= 5'd0;
            use_insert_list_0 <= 4'd0;
            use_insert_list_1 <= 4'd0;
            use_theta <= 4'd0;
            use_scale <= 4'd0;
            have_syndromes <= 1'b0;
            have_erasures <= 1'b0;
            read_list <= 1'b0;
            read_take <= 1'b0;
        end else begin
            state <= state_next;
            read_take <= (state_next == INSERT_B);
            use_lower_p <= {5{state_next == INSERT_A}};
            use_lower_lambda <= {5{state_next == INSERT_B}};
            use_lower_q <= {5{state_next == STEP_A}};
            use_lower_b <= {5{state_next == STEP_B}};
            use_own_p <= {5{state_next == SCALE_A}};
            use_own_lambda <= {5{state_next == SCALE_B}};
            use_insert_list_0 <= {4{((state_next == INSERT_A) || (state_next == INSERT_B)) && !read_list}};
            use_insert_list_1 <= {4{((state_next == INSERT_A) || (state_next == INSERT_B)) && read_list}};
            use_theta <= {4{(state_next == STEP_A) || (state_next == STEP_B)}};
            use_scale <= {4{(state_next == SCALE_A) || (state_next == SCALE_B)}};

            if (syndromes_done) begin
                have_syndromes <= 1'b1;
            end
            if (erasure_done) begin
                have_erasures <= 1'b1;
                erased <= erasure_erased;
                overflow <= erasure_overflow;
                erasures <= erasure_overflow ? 5'd0 : erasure_erased[4:0];
            end

            if (state == IDLE && start) begin
                have_syndromes <= 1'b0;
                have_erasures <= 1'b0;
                inserted <= 5'd0;
            end
            if (state == INSERT_B) begin
                inserted <= inserted + 5'd1;
            end
            if (state == SCALE_B) begin
                read_list <= ~read_list;
            end
        end

        // POLYNOMIALS
        if (syndromes_done) begin
            p <= syndromes;
            lambda <= {300'd0, 10'd1};
        end
        if (use_lower_p[4]) begin
            p <= p_updated;
        end
        if (use_lower_lambda[4]) begin
            lambda <= lambda ^ product;
        end
        if (state == INIT_A) begin
            b_raw <= lambda[299:0];
            q_raw <= p;
            degree <= erasures;
            step <= erasures;
            step_select <= erasures_select;
            weight_inverse <= 10'd1;
            delta_next <= p_first;
            change <= 1'b0;
        end
        if (state == INIT_B) begin
            theta <= theta_next;
            change <= (delta_next != 10'd0);
        end
        if (use_lower_q[4]) begin
            p <= p_updated;
            q_raw <= change ? p : {q_raw[289:0], 10'd0};
            delta_next <= p_ahead ^ correction_ahead;
        end
        if (use_lower_b[4]) begin
            lambda <= lambda ^ product;
            b_raw <= change ? lambda[299:0] : {b_raw[289:0], 10'd0};
            weight_inverse <= weight_inverse_next;
            degree <= degree_next;
            theta <= theta_next;
            change <= (delta_next != 10'd0) && ({1'b0, twice_degree_next} <= {2'b0, next_step} + {2'b0, erasures});
            step <= next_step;
            step_select <= {step_select[28:0], 1'b0};
        end
    end

    assign degree_failed = ({degree, 1'b0} > {1'b0, erasures} + 6'd30);
    assign busy = (state != IDLE);

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(syndromes_done && (have_syndromes || state != IDLE)));
            assert (!(erasure_done && have_erasures));
        end
    end

endmodule
