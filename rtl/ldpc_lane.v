// Datapath of one decoder-core lane, block column 3g + LANE of group g.
module ldpc_lane #(
    parameter CORES = 6,
    parameter LANE  = 0
) (
    input  wire         clk,
    input  wire [175:0] even_rdata,
    input  wire [175:0] odd_rdata,
    input  wire         read_odd,
    input  wire [239:0] new_record,       // R(k-1), rows in the stored order
    input  wire [1:0]   new_layer,
    input  wire [3:0]   add_group,
    input  wire         take_llr,
    input  wire [79:0]  llr,
    input  wire [1:0]   next_shift_mode,  // layer of the next pass, or FIRST
    input  wire [3:0]   next_shift_group,
    input  wire [95:0]  old_idx,          // R(k-3)
    input  wire [63:0]  old_min1,
    input  wire [63:0]  old_min2,
    input  wire [15:0]  old_par,
    input  wire [3:0]   rotate_group,
    input  wire [1:0]   layer,
    input  wire         out_load,
    input  wire [3:0]   out_group,
    output reg  [175:0] updated,          // Q(k) and sign bits, bank write data
    output reg  [15:0]  decision
);

    localparam [1:0] FIRST      = 2'd3;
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
        4'd13, 4'd12, 4'd14, 4'd15, 4'd3,  4'd2,  4'd4,  4'd15, 4'd12, 4'd14, 4'd10, 4'd13,
        4'd14, 4'd14, 4'd11, 4'd7,  4'd1,  4'd14, 4'd3,  4'd4,  4'd2,  4'd10, 4'd10, 4'd10,
        4'd1,  4'd6,  4'd10, 4'd9,  4'd15, 4'd2,  4'd3,  4'd15, 4'd12, 4'd13, 4'd9,  4'd12
    };
    localparam [143:0] SHIFT_LAYER2 = {
        4'd6,  4'd13, 4'd2,  4'd13, 4'd5,  4'd10, 4'd11, 4'd15, 4'd9,  4'd2,  4'd9,  4'd13,
        4'd12, 4'd8,  4'd10, 4'd8,  4'd9,  4'd1,  4'd14, 4'd14, 4'd15, 4'd15, 4'd3,  4'd1,
        4'd6,  4'd2,  4'd12, 4'd5,  4'd5,  4'd14, 4'd9,  4'd6,  4'd7,  4'd11, 4'd12, 4'd4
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

    genvar r;

    // LANE READ REGISTER
    reg [175:0] lane_read;

    always @(posedge clk) begin
        lane_read <= read_odd ? odd_rdata : even_rdata;
    end

    // STAGE A, P = Q + msg(R(k-1))
    wire [191:0] add_result;
    reg  [191:0] added;

    generate
        for (r = 0; r < 16; r = r + 1) begin : gen_add
            wire [7:0] q         = lane_read[11*r +: 8];
            wire [2:0] signs     = lane_read[11*r+8 +: 3];
            wire [3:0] min1      = new_record[15*r +: 4];
            wire [3:0] min2      = new_record[15*r+4 +: 4];
            wire [5:0] idx       = new_record[15*r+8 +: 6];
            wire       par       = new_record[15*r+14];
            wire       hit       = (idx == {add_group, LANE_INDEX});
            wire [3:0] magnitude = hit ? min2 : min1;
            wire       negative  = par ^ signs[new_layer];
            wire [8:0] sum       = {q[7], q} + ({5'd0, magnitude} ^ {9{negative}}) + {8'd0, negative};

            assign add_result[12*r +: 12] = {signs, sum};
        end
    endgenerate

    always @(posedge clk) begin
        added <= add_result;
    end

    // STAGE S, ROTATE TO THE ROWS OF THIS LAYER
    reg  [3:0]   shift_amount;
    wire [5:0]   next_column = column_of(next_shift_group);
    wire [191:0] llr_entries;
    wire [191:0] rotate_in;
    wire [191:0] rotate_out;
    reg  [191:0] rotated;
    reg  [15:0]  old_hit;

    always @(posedge clk) begin
        if (next_shift_mode == FIRST) begin
            shift_amount <= shift(2'd0, next_column);
        end else begin
            shift_amount <= shift(next_shift_mode, next_column) - shift(previous_layer(next_shift_mode), next_column);
        end
    end

    generate
        for (r = 0; r < 16; r = r + 1) begin : gen_llr
            wire [4:0] value   = llr[5*r +: 5];
            wire [4:0] clamped = (value == 5'b10000) ? 5'b10001 : value;

            assign llr_entries[12*r +: 12] = {3'd0, {4{clamped[4]}}, clamped};
        end
    endgenerate

    assign rotate_in = take_llr ? llr_entries : added;

    ldpc_rotator #(
        .WIDTH (12)
    ) u_rotator (
        .data_in  (rotate_in),
        .amount   (shift_amount),
        .data_out (rotate_out)
    );

    // The R(k-3) column match is taken here, a stage early, to keep stage B short.
    generate
        for (r = 0; r < 16; r = r + 1) begin : gen_old_hit
            always @(posedge clk) begin
                old_hit[r] <= (old_idx[6*r +: 6] == {rotate_group, LANE_INDEX});
            end
        end
    endgenerate

    always @(posedge clk) begin
        rotated <= rotate_out;
    end

    // STAGE B, Q(k) = sat127(P - msg(R(k-3)))
    wire [175:0] update_result;

    generate
        for (r = 0; r < 16; r = r + 1) begin : gen_update
            wire [8:0] p          = rotated[12*r +: 9];
            wire [2:0] signs      = rotated[12*r+9 +: 3];
            wire [3:0] magnitude  = old_hit[r] ? old_min2[4*r +: 4] : old_min1[4*r +: 4];
            wire       negative   = old_par[r] ^ signs[layer];
            wire [8:0] difference = p + ({5'd0, magnitude} ^ {9{~negative}}) + {8'd0, ~negative};
            wire       over       = ~difference[8] & difference[7];
            wire       under      = difference[8] & (~difference[7] | (difference[6:0] == 7'd0));
            wire [7:0] q          = over ? 8'd127 : (under ? 8'h81 : difference[7:0]);
            wire [2:0] new_signs;

            assign new_signs[0] = (layer == 2'd0) ? q[7] : signs[0];
            assign new_signs[1] = (layer == 2'd1) ? q[7] : signs[1];
            assign new_signs[2] = (layer == 2'd2) ? q[7] : signs[2];
            assign update_result[11*r +: 11] = {new_signs, q};
        end
    endgenerate

    always @(posedge clk) begin
        updated <= update_result;
    end

    // READOUT, SIGNS BACK TO NATURAL ORDER
    wire [15:0] out_signs;
    wire [15:0] out_natural;
    wire [3:0]  out_shift = 4'd0 - shift(LAST_LAYER, column_of(out_group));

    generate
        for (r = 0; r < 16; r = r + 1) begin : gen_out
            assign out_signs[r] = added[12*r+8];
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
        decision <= out_load ? out_natural : 16'd0;
    end

endmodule
