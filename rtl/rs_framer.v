// RS frame lock: chooses where each RS codeword starts in the payload stream.
module rs_framer (
    input  wire       clk,
    input  wire       rst,
    input  wire       take,            // col_first: the descriptor is used by this inner codeword
    input  wire       result_valid,    // decode result of the next RS codeword in order
    input  wire       result_failed,
    output reg  [5:0] start_chunk,     // descriptor of the next inner codeword
    output reg        start_locked,
    output wire       busy,
    output reg        locked,
    output reg        slip
);

    // Positions and phases are counted in 16-bit chunks modulo 340 (one RS codeword).
    localparam [8:0] FRAME = 9'd340;
    localparam [8:0] INNER = 9'd33;
    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] DISTANCE = 3'd1;
    localparam [2:0] DECIDE   = 3'd2;
    localparam [2:0] RESTART  = 3'd3;
    localparam [2:0] ADVANCE  = 3'd4;

    reg [2:0] state;
    reg [8:0] position;        // chunk position of the inner codeword being described
    reg [8:0] phase;
    reg       active;          // an RS codeword runs into that inner codeword
    reg [8:0] distance;
    reg [8:0] phase_step;      // new phase minus old phase, modulo 340
    reg [1:0] lead;            // boundaries after reset that have no result yet
    reg [1:0] ignore;          // stale results still to come
    reg [1:0] fail_run;
    reg [1:0] good_run;
    reg [2:0] trial;
    reg [8:0] last_locked_phase;
    reg [8:0] sweep_step;
    reg [8:0] sweep_phase;

    // RESULT QUEUE
    wire [2:0] result_count;
    wire       head_failed;
    wire       boundary = (state == DECIDE) && (distance < INNER) && active;
    wire       pop      = boundary && (lead == 2'd0);

    rs_queue #(
        .WIDTH (1)
    ) u_results (
        .clk       (clk),
        .rst       (rst),
        .push      (result_valid),
        .push_data (result_failed),
        .pop       (pop),
        .head      (head_failed),
        .count     (result_count)
    );

    // A boundary whose result is missing means the decode of codeword k ran past the start of k + 3.
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(pop && result_count == 3'd0));
            assert (!(take && busy));
        end
    end

    // CANDIDATE PHASE OF THE NEXT TRIAL
    wire [2:0] next_trial = trial + 3'd1;
    reg  [8:0] candidate;

    wire       sweeping = (next_trial != 3'd0) && (next_trial != 3'd1);

    always @(*) begin
        if (next_trial == 3'd1) begin
            candidate = modulo_frame({1'b0, last_locked_phase} + 10'd307);
        end else if (next_trial == 3'd0) begin
            candidate = last_locked_phase;
        end else if (sweep_step == 9'd338) begin
            candidate = modulo_frame({1'b0, last_locked_phase} + 10'd33);
        end else begin
            candidate = modulo_frame({1'b0, sweep_phase} + 10'd33);
        end
    end

    function [8:0] modulo_frame(input [9:0] sum);
        begin
            if (sum >= {1'b0, FRAME}) begin
                modulo_frame = sum[8:0] - FRAME;
            end else begin
                modulo_frame = sum[8:0];
            end
        end
    endfunction

    // CANDIDATE REGISTERS
    // Their inputs change only in DECIDE, and the next DECIDE is at least
    // four cycles later, so the candidate and its step are formed over two
    // registered stages ahead of use. An assertion checks both at DECIDE.
    reg [8:0] candidate_held;
    reg [8:0] candidate_step;

    always @(posedge clk) begin
        candidate_held <= candidate;
        candidate_step <= modulo_frame({1'b0, candidate_held} + {1'b0, FRAME} - {1'b0, phase});
    end

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(state == DECIDE && candidate_held != candidate));
            assert (!(state == DECIDE && candidate_step != modulo_frame({1'b0, candidate} + {1'b0, FRAME} - {1'b0, phase})));
        end
    end

    wire [9:0] restart_distance = {1'b0, distance} + {1'b0, phase_step};

    // DESCRIPTOR SEQUENCE
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            start_chunk <= 6'd0;
            start_locked <= 1'b1;
            position <= INNER;
            phase <= 9'd0;
            active <= 1'b1;
            lead <= 2'd2;
            ignore <= 2'd0;
            fail_run <= 2'd0;
            good_run <= 2'd0;
            trial <= 3'd0;
            locked <= 1'b1;
            last_locked_phase <= 9'd0;
            sweep_step <= 9'd0;
            sweep_phase <= 9'd0;
            slip <= 1'b0;
        end else begin
            slip <= 1'b0;
            case (state)
                IDLE: begin
                    if (take) begin
                        state <= DISTANCE;
                    end
                end

                DISTANCE: begin
                    distance <= modulo_frame({1'b0, phase} + {1'b0, FRAME} - {1'b0, position});
                    state <= DECIDE;
                end

                DECIDE: begin
                    state <= ADVANCE;
                    start_chunk <= 6'd63;
                    if (distance < INNER) begin
                        start_chunk <= distance[5:0];
                        start_locked <= locked;
                        active <= 1'b1;
                    end
                    if (boundary) begin
                        if (lead != 2'd0) begin
                            lead <= lead - 2'd1;
                        end else if (ignore != 2'd0) begin
                            ignore <= ignore - 2'd1;
                        end else if (locked && !head_failed) begin
                            fail_run <= 2'd0;
                        end else if (locked) begin
                            fail_run <= fail_run + 2'd1;
                            if (fail_run == 2'd2) begin
                                locked <= 1'b0;
                                start_locked <= 1'b0;
                                last_locked_phase <= phase;
                                trial <= 3'd0;
                                sweep_step <= 9'd0;
                                sweep_phase <= phase;
                                good_run <= 2'd0;
                            end
                        end else if (!head_failed) begin
                            good_run <= good_run + 2'd1;
                            if (good_run == 2'd1) begin
                                locked <= 1'b1;
                                start_locked <= 1'b1;
                                last_locked_phase <= phase;
                                fail_run <= 2'd0;
                            end
                        end else begin
                            good_run <= 2'd0;
                            trial <= next_trial;
                            if (sweeping) begin
                                sweep_step <= (sweep_step == 9'd338) ? 9'd1 : sweep_step + 9'd1;
                                sweep_phase <= candidate_held;
                            end
                            phase <= candidate_held;
                            phase_step <= candidate_step;
                            ignore <= 2'd2;
                            slip <= 1'b1;
                            start_chunk <= 6'd63;
                            active <= 1'b0;
                            state <= RESTART;
                        end
                    end
                end

                RESTART: begin
                    state <= ADVANCE;
                    if (restart_distance < {1'b0, INNER}) begin
                        start_chunk <= restart_distance[5:0];
                        start_locked <= 1'b0;
                        active <= 1'b1;
                    end
                end

                default: begin
                    position <= modulo_frame({1'b0, position} + {1'b0, INNER});
                    state <= IDLE;
                end
            endcase
        end
    end

    assign busy = (state != IDLE);

endmodule
