// Datapath of one decoder-core lane, block column 3g + LANE of group g.
module ldpc_lane #(
    parameter CORES = 6,
    parameter LANE  = 0,
    parameter ENTRY = (CORES > 3) ? 10 : 7     // Q, then the sign bits of the last three passes
) (
    input  wire                 clk,
    input  wire [16*ENTRY-1:0]  even_rdata,
    input  wire [16*ENTRY-1:0]  odd_rdata,
    input  wire                 read_odd,
    input  wire [15:0]          new_hit,           // R(k-1) has its minimum in this column
    input  wire [63:0]          new_min1,
    input  wire [63:0]          new_min2,
    input  wire [15:0]          new_par,
    input  wire                 take_llr,
    input  wire [79:0]          llr,
    input  wire                 shift_first,       // group 1 of a first pass next
    input  wire                 shift_follow,      // group follow_group + 1 of a first pass next
    input  wire [3:0]           follow_group,
    input  wire                 shift_pass,        // a pass of layer pass_layer next
    input  wire [1:0]           pass_layer,
    input  wire [3:0]           next_rotate_group,
    input  wire [15:0]          old_hit,           // R(k-3) has its minimum in this column
    input  wire [63:0]          old_min1,
    input  wire [63:0]          old_min2,
    input  wire [15:0]          old_par,
    input  wire                 use_old,           // a pass with k >= 4 in stage S
    output reg  [16*ENTRY-1:0]  updated,           // Q(k) and sign bits, bank write data
    output reg  [15:0]          decision
);

    localparam Q_WIDTH = 7;
    localparam SIGNS = ENTRY - Q_WIDTH;
    localparam [ENTRY-1:0] Q_MASK = (1 << Q_WIDTH) - 1;
    localparam [5:0] LANE_COLUMN = LANE;
    localparam integer LAST_PASS_LAYER = (CORES - 1) % 3;
    localparam [1:0]   LAST_LAYER = LAST_PASS_LAYER[1:0];

    // SHIFT TABLE, s(l,j) in bits [4j+3:4j]
    localparam [143:0] SHIFT_LAYER0 = {
        4'd3,  4'd11, 4'd6,  4'd3,  4'd5,  4'd9,  4'd3,  4'd4,  4'd13, 4'd9,  4'd4,  4'd1,
        4'd7,  4'd1,  4'd12, 4'd1,  4'd7,  4'd3,  4'd1,  4'd13, 4'd2,  4'd7,  4'd2,  4'd13,
        4'd13, 4'd2,  4'd1,  4'd6,  4'd1,  4'd11, 4'd3,  4'd2,  4'd1,  4'd12, 4'd4,  4'd10
    };
    localparam [143:0] SHIFT_LAYER1 = {
        4'd12, 4'd1,  4'd1,  4'd0,  4'd15, 4'd9,  4'd10, 4'd2,  4'd11, 4'd5,  4'd12, 4'd5,
        4'd15, 4'd0,  4'd8,  4'd4,  4'd10, 4'd3,  4'd11, 4'd10, 4'd9,  4'd13, 4'd15, 4'd1,
        4'd13, 4'd13, 4'd0,  4'd8,  4'd11, 4'd12, 4'd6,  4'd7,  4'd3,  4'd1,  4'd13, 4'd11
    };
    localparam [143:0] SHIFT_LAYER2 = {
        4'd0,  4'd13, 4'd12, 4'd6,  4'd13, 4'd0,  4'd7,  4'd13, 4'd7,  4'd9,  4'd15, 4'd15,
        4'd12, 4'd15, 4'd14, 4'd3,  4'd13, 4'd4,  4'd2,  4'd1,  4'd9,  4'd5,  4'd1,  4'd6,
        4'd2,  4'd13, 4'd9,  4'd6,  4'd13, 4'd7,  4'd3,  4'd15, 4'd12, 4'd11, 4'd14, 4'd13
    };

    function [3:0] shift;
        input [1:0] table_layer;
        input [5:0] column;
        begin
            case (table_layer)
                2'd0:    shift = SHIFT_LAYER0[4*column +: 4];
                2'd1:    shift = SHIFT_LAYER1[4*column +: 4];
                default: shift = SHIFT_LAYER2[4*column +: 4];
            endcase
        end
    endfunction

    function [5:0] column_of;
        input [3:0] group;
        begin
            column_of = {2'd0, group} + {1'd0, group, 1'd0} + LANE_COLUMN;
        end
    endfunction

    function [1:0] previous_layer;
        input [1:0] this_layer;
        begin
            previous_layer = (this_layer == 2'd0) ? 2'd2 : this_layer - 2'd1;
        end
    endfunction

    // Rotator amounts of a pass by {layer, group}, s(l,j) - s(l-1,j)
    function [255:0] pass_table;
        input unused;
        integer mode;
        integer group;
        reg [5:0] column;
        begin
            pass_table = 256'd0;
            for (mode = 0; mode < 3; mode = mode + 1) begin
                for (group = 0; group < 12; group = group + 1) begin
                    column = column_of(group[3:0]);
                    pass_table[4*(16*mode+group) +: 4] = shift(mode[1:0], column) - shift(previous_layer(mode[1:0]), column);
                end
            end
        end
    endfunction

    // Rotator amounts of a first pass, entry g for group g + 1
    function [63:0] follow_table;
        input unused;
        integer group;
        begin
            follow_table = 64'd0;
            for (group = 0; group < 11; group = group + 1) begin
                follow_table[4*group +: 4] = shift(2'd0, column_of(group[3:0] + 4'd1));
            end
        end
    endfunction

    // Readout amounts by group: -s(l_C,j)
    function [63:0] out_table;
        input unused;
        integer group;
        begin
            out_table = 64'd0;
            for (group = 0; group < 12; group = group + 1) begin
                out_table[4*group +: 4] = 4'd0 - shift(LAST_LAYER, column_of(group[3:0]));
            end
        end
    endfunction

    localparam [255:0] PASS_TABLE   = pass_table(1'b0);
    localparam [63:0]  FOLLOW_TABLE = follow_table(1'b0);
    localparam [63:0]  OUT_TABLE    = out_table(1'b0);
    localparam [3:0]   FIRST_GROUP0 = shift(2'd0, LANE_COLUMN);
    localparam [3:0]   FIRST_GROUP1 = FOLLOW_TABLE[3:0];

    genvar r;

    // LANE READ REGISTER
    reg [16*ENTRY-1:0] lane_read;

    always @(posedge clk) begin
        lane_read <= read_odd ? odd_rdata : even_rdata;
    end

    // MESSAGE MAGNITUDES OF R(k-1), a stage ahead of their use
    reg [63:0] add_magnitude;

    generate
        for (r = 0; r < 16; r = r + 1) begin : gen_select
            always @(posedge clk) begin
                add_magnitude[4*r +: 4] <= new_hit[r] ? new_min2[4*r +: 4] : new_min1[4*r +: 4];
            end
        end
    endgenerate

    // STAGE A, P = Q + msg(R(k-1))
    // The sign of msg(R(k-1)) uses Q[6], which always equals the sign of the
    // pass that wrote R(k-1). P holds the LLR and at most three messages, so
    // |P| <= 60 and 7 bits hold it without a carry out.
    wire [16*ENTRY-1:0] add_result;
    reg  [16*ENTRY-1:0] added;

    generate
        for (r = 0; r < 16; r = r + 1) begin : gen_add
            wire [6:0] q        = lane_read[ENTRY*r +: Q_WIDTH];
            wire       negative = new_par[r] ^ q[6];
            wire [6:0] sum      = q + (({3'd0, add_magnitude[4*r +: 4]} ^ {7{negative}}) + {6'd0, negative});

            assign add_result[ENTRY*r +: Q_WIDTH] = sum;
            if (SIGNS > 0) begin : gen_signs
                assign add_result[ENTRY*r+Q_WIDTH +: SIGNS] = lane_read[ENTRY*r+Q_WIDTH +: SIGNS];
            end
        end
    endgenerate

    always @(posedge clk) begin
        added <= add_result;
    end

    // STAGE S, ROTATE TO THE ROWS OF THIS LAYER
    reg  [3:0]          shift_amount;
    wire [16*ENTRY-1:0] llr_entries;
    wire [16*ENTRY-1:0] rotate_in;
    wire [16*ENTRY-1:0] rotate_out;
    reg  [16*ENTRY-1:0] rotated;

    always @(posedge clk) begin
        if (shift_first) begin
            shift_amount <= FIRST_GROUP1;
        end else if (shift_follow) begin
            shift_amount <= FOLLOW_TABLE[4*follow_group +: 4];
        end else if (shift_pass) begin
            shift_amount <= PASS_TABLE[4*{pass_layer, next_rotate_group} +: 4];
        end else begin
            shift_amount <= FIRST_GROUP0;
        end
    end

    generate
        for (r = 0; r < 16; r = r + 1) begin : gen_llr
            wire [4:0] value   = llr[5*r +: 5];
            wire [4:0] clamped = (value == 5'b10000) ? 5'b10001 : value;

            assign llr_entries[ENTRY*r +: ENTRY] = {{(ENTRY-5){clamped[4]}}, clamped} & Q_MASK;
        end
    endgenerate

    assign rotate_in = take_llr ? llr_entries : added;

    ldpc_rotator #(
        .WIDTH (ENTRY)
    ) u_rotator (
        .data_in  (rotate_in),
        .amount   (shift_amount),
        .data_out (rotate_out)
    );

    always @(posedge clk) begin
        rotated <= rotate_out;
    end

    // STAGE B, Q(k) = P - msg(R(k-3))
    // Q(k) is the LLR and the messages of passes k - 1 and k - 2, so |Q(k)|
    // <= 45 and the difference never leaves 7 bits. The sign bits move up one
    // place, so the oldest is always the sign of pass k - 3. With CORES = 3
    // no pass has an R(k-3), and stage B only holds P.
    wire [16*ENTRY-1:0] update_result;

    generate
        if (SIGNS > 0) begin : gen_old
            reg [63:0] old_magnitude;
            reg [15:0] old_sign;

            // msg(R(k-3)) is resolved in stage S, to keep stage B short. It is
            // zero unless a pass with k >= 4 is in the stage.
            for (r = 0; r < 16; r = r + 1) begin : gen_row
                wire [6:0] p          = rotated[ENTRY*r +: Q_WIDTH];
                wire [2:0] signs      = rotated[ENTRY*r+Q_WIDTH +: 3];
                wire [3:0] magnitude  = old_magnitude[4*r +: 4];
                wire       negative   = old_sign[r] ^ signs[2];
                wire [6:0] difference = p + (({3'd0, magnitude} ^ {7{~negative}}) + {6'd0, ~negative});

                always @(posedge clk) begin
                    old_magnitude[4*r +: 4] <= {4{use_old}} & (old_hit[r] ? old_min2[4*r +: 4] : old_min1[4*r +: 4]);
                    old_sign[r]             <= use_old & old_par[r];
                end

                assign update_result[ENTRY*r +: ENTRY] = {signs[1:0], difference[6], difference};
            end
        end else begin : gen_hold
            assign update_result = rotated;
        end
    endgenerate

    always @(posedge clk) begin
        updated <= update_result;
    end

    // READOUT, SIGNS BACK TO NATURAL ORDER
    wire [15:0] out_signs;
    wire [15:0] out_natural;
    reg  [3:0]  out_shift;

    always @(posedge clk) begin
        out_shift <= OUT_TABLE[4*next_rotate_group +: 4];
    end

    generate
        for (r = 0; r < 16; r = r + 1) begin : gen_out
            assign out_signs[r] = added[ENTRY*r+Q_WIDTH-1];
        end
    endgenerate

    ldpc_rotator #(
        .WIDTH (1)
    ) u_out_rotator (
        .data_in  (out_signs),
        .amount   (out_shift),
        .data_out (out_natural)
    );

    always @(posedge clk) begin
        decision <= out_natural;
    end

endmodule
