// Datapath of one decoder-core lane, block column 3g + LANE of group g.
module ldpc_lane #(
    parameter CORES = 6,
    parameter LANE  = 0
) (
    input  wire         clk,
    input  wire [175:0] even_rdata,
    input  wire [175:0] odd_rdata,
    input  wire         read_odd,
    input  wire [95:0]  new_idx,          // R(k-1), rows in the stored order
    input  wire [63:0]  new_min1,
    input  wire [63:0]  new_min2,
    input  wire [15:0]  new_par,
    input  wire [3:0]   next_select_group,
    input  wire [1:0]   next_add_layer,
    input  wire         take_llr,
    input  wire [79:0]  llr,
    input  wire         shift_first,      // group 1 of a first pass next
    input  wire         shift_follow,     // group follow_group + 1 of a first pass next
    input  wire [3:0]   follow_group,
    input  wire         shift_pass,       // a pass of layer pass_layer next
    input  wire [1:0]   pass_layer,
    input  wire [3:0]   next_rotate_group,
    input  wire [95:0]  old_idx,          // R(k-3)
    input  wire [63:0]  old_min1,
    input  wire [63:0]  old_min2,
    input  wire [15:0]  old_par,
    input  wire         use_old,          // a pass with k >= 4 in stage S
    input  wire [1:0]   next_layer,
    output reg  [175:0] updated,          // Q(k) and sign bits, bank write data
    output reg  [15:0]  decision
);

    localparam [1:0] LANE_INDEX = LANE;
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
    reg [175:0] lane_read;

    always @(posedge clk) begin
        lane_read <= read_odd ? odd_rdata : even_rdata;
    end

    // MESSAGE MAGNITUDES OF R(k-1), a stage ahead of their use
    reg  [3:0]  select_group;
    reg  [63:0] add_magnitude;

    always @(posedge clk) begin
        select_group <= next_select_group;
    end

    generate
        for (r = 0; r < 16; r = r + 1) begin : gen_select
            always @(posedge clk) begin
                add_magnitude[4*r +: 4] <= (new_idx[6*r +: 6] == {select_group, LANE_INDEX}) ? new_min2[4*r +: 4] : new_min1[4*r +: 4];
            end
        end
    endgenerate

    // STAGE A, P = Q + msg(R(k-1))
    // The sign of msg(R(k-1)) uses Q[7], which always equals sgn(l(k-1)), and
    // the sign bits leave in the order l(k), l(k)+1, l(k)+2 so that stage B
    // finds sgn(l(k)) at a fixed place. P is kept in 8 bits, because it holds
    // the LLR and at most three messages and stays below 61.
    reg  [2:0]   add_layer;          // l(k), one-hot
    wire [175:0] add_result;
    reg  [175:0] added;

    always @(posedge clk) begin
        add_layer <= 3'd1 << next_add_layer;
    end

    generate
        for (r = 0; r < 16; r = r + 1) begin : gen_add
            wire [7:0] q         = lane_read[11*r +: 8];
            wire [2:0] signs     = lane_read[11*r+8 +: 3];
            wire       negative  = new_par[r] ^ q[7];
            wire [7:0] sum       = q + ({4'd0, add_magnitude[4*r +: 4]} ^ {8{negative}}) + {7'd0, negative};
            wire [2:0] ordered;

            assign ordered[0] = |(signs & add_layer);
            assign ordered[1] = |(signs & {add_layer[1:0], add_layer[2]});
            assign ordered[2] = |(signs & {add_layer[0], add_layer[2:1]});
            assign add_result[11*r +: 11] = {ordered, sum};
        end
    endgenerate

    always @(posedge clk) begin
        added <= add_result;
    end

    // STAGE S, ROTATE TO THE ROWS OF THIS LAYER
    reg  [3:0]   shift_amount;
    wire [175:0] llr_entries;
    wire [175:0] rotate_in;
    wire [175:0] rotate_out;
    reg  [175:0] rotated;
    reg  [3:0]   rotate_group;
    reg  [63:0]  old_magnitude;
    reg  [15:0]  old_sign;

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

            assign llr_entries[11*r +: 11] = {3'd0, {3{clamped[4]}}, clamped};
        end
    endgenerate

    assign rotate_in = take_llr ? llr_entries : added;

    ldpc_rotator #(
        .WIDTH (11)
    ) u_rotator (
        .data_in  (rotate_in),
        .amount   (shift_amount),
        .data_out (rotate_out)
    );

    // msg(R(k-3)) is resolved here, a stage early, to keep stage B short. It
    // is zero unless a pass with k >= 4 is in the stage.
    always @(posedge clk) begin
        rotate_group <= next_rotate_group;
    end

    generate
        for (r = 0; r < 16; r = r + 1) begin : gen_old
            wire hit = (old_idx[6*r +: 6] == {rotate_group, LANE_INDEX});

            always @(posedge clk) begin
                old_magnitude[4*r +: 4] <= {4{use_old}} & (hit ? old_min2[4*r +: 4] : old_min1[4*r +: 4]);
                old_sign[r]             <= use_old & old_par[r];
            end
        end
    endgenerate

    always @(posedge clk) begin
        rotated <= rotate_out;
    end

    // STAGE B, Q(k) = sat127(P - msg(R(k-3)))
    reg  [2:0]   layer;
    wire [175:0] update_result;

    always @(posedge clk) begin
        layer <= 3'd1 << next_layer;
    end

    generate
        for (r = 0; r < 16; r = r + 1) begin : gen_update
            wire [7:0] p          = rotated[11*r +: 8];
            wire [2:0] ordered    = rotated[11*r+8 +: 3];
            wire [3:0] magnitude  = old_magnitude[4*r +: 4];
            wire       negative   = old_sign[r] ^ ordered[0];
            wire [8:0] difference = {p[7], p} + ({5'd0, magnitude} ^ {9{~negative}}) + {8'd0, ~negative};
            wire       over       = ~difference[8] & difference[7];
            wire       under      = difference[8] & (~difference[7] | (difference[6:0] == 7'd0));
            wire [7:0] q          = over ? 8'd127 : (under ? 8'h81 : difference[7:0]);
            wire       sign       = difference[8];
            wire [2:0] new_signs;

            // back to the order of the layers, with sgn(l(k)) replaced
            assign new_signs[0] = (layer[0] & sign) | (layer[2] & ordered[1]) | (layer[1] & ordered[2]);
            assign new_signs[1] = (layer[1] & sign) | (layer[0] & ordered[1]) | (layer[2] & ordered[2]);
            assign new_signs[2] = (layer[2] & sign) | (layer[1] & ordered[1]) | (layer[0] & ordered[2]);
            assign update_result[11*r +: 11] = {new_signs, q};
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
            assign out_signs[r] = added[11*r+7];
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
