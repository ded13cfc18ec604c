// Inner syndromes and per-bit unsatisfied-check counts of each collected codeword.
module erasure_marker (
    input  wire        clk,
    input  wire        gated_clk,
    input  wire        rst,

    input  wire        col_valid,
    input  wire        col_first,
    input  wire [47:0] col_data,
    input  wire [1:0]  col_thresh,
    input  wire        col_erase_en,

    output wire        mk_valid,
    output wire        mk_first,
    output wire [47:0] mk_erase,
    output wire        ev_inner_decoded,
    output wire        ev_inner_unsat,
    output wire        clock_enable
);

    localparam MARKER_DELAY = 14;                  // col_first to mk_first, cycles

    // Nibble j of layer l holds s(l,j).
    localparam [143:0] SHIFT_LAYER0 = 144'h3b635934d94171c1731d272dd2161b321c4a;
    localparam [143:0] SHIFT_LAYER1 = 144'hc110f9a2b5c5f084a3ba9df1dd08bc6731db;
    localparam [143:0] SHIFT_LAYER2 = 144'h0dc6d07d79ffcfe3d42195162d96d73fcbed;
    localparam [431:0] SHIFT = {SHIFT_LAYER2, SHIFT_LAYER1, SHIFT_LAYER0};

    function [3:0] shift_of;
        input integer layer;
        input integer lane;
        input [3:0]   group;
        begin
            // The idle count pass rests on group 12, past the table.
            if (group < 4'd12) begin
                shift_of = SHIFT[4*(36*layer + 3*group + lane) +: 4];
            end else begin
                shift_of = 4'd0;
            end
        end
    endfunction

    function [3:0] shift_of_hot;
        input integer layer;
        input integer lane;
        input [11:0]  hot;
        integer       group;
        begin
            shift_of_hot = 4'd0;
            for (group = 0; group < 12; group = group + 1) begin
                shift_of_hot = shift_of_hot | ({4{hot[group]}} & shift_of(layer, lane, group[3:0]));
            end
        end
    endfunction

    // INPUT REGISTERS
    // col_valid gives no warning a cycle ahead, which the enable flop of the
    // root gate would need, so this stage is on the ungated clock and its
    // wide registers load with the beat.
    reg        in_valid;
    reg        in_first;
    reg        in_last;
    reg [11:0] group_hot;                          // group of the next beat, one-hot
    reg [47:0] in_data;
    reg [35:0] in_shift;                           // 4 bits for each layer and lane
    reg [1:0]  first_thresh;
    reg        first_erase_en;

    // The group of the arriving beat is kept one-hot, so the shift lookup is
    // one OR tree and col_first enters it only at bit 0.
    wire [11:0] beat_hot = col_first ? 12'd1 : group_hot;

    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_first <= 1'b0;
            in_last <= 1'b0;
            group_hot <= 12'd1;
        end else begin
            in_valid <= col_valid;
            in_first <= col_valid & col_first;
            in_last <= col_valid & beat_hot[11];
            if (col_valid) begin
                group_hot <= {beat_hot[10:0], beat_hot[11]};
            end
        end
        if (col_valid) begin
            in_data <= col_data;
        end
        if (col_valid & col_first) begin
            first_thresh <= col_thresh;
            first_erase_en <= col_erase_en;
        end
    end

    genvar l;
    genvar i;
    generate
        for (l = 0; l < 3; l = l + 1) begin : gen_in_layer
            for (i = 0; i < 3; i = i + 1) begin : gen_in_lane
                always @(posedge clk) begin
                    if (col_valid) begin
                        in_shift[4*(3*l+i) +: 4] <= shift_of_hot(l, i, beat_hot);
                    end
                end
            end
        end
    endgenerate

    // SYNDROME PASS
    // Row r of the rotated column holds bit (r + s) mod 16, the bit that
    // check r of the layer covers.
    reg  [47:0] syndrome_sum;
    reg  [47:0] syndrome_hold;
    wire [47:0] syndrome_next;

    generate
        for (l = 0; l < 3; l = l + 1) begin : gen_check_layer
            wire [15:0] rotated [0:2];

            for (i = 0; i < 3; i = i + 1) begin : gen_check_lane
                wire [31:0] doubled = {in_data[16*i +: 16], in_data[16*i +: 16]};
                wire [4:0]  low = {1'b0, in_shift[4*(3*l+i) +: 4]};

                assign rotated[i] = doubled[low +: 16];
            end

            assign syndrome_next[16*l +: 16] = (syndrome_sum[16*l +: 16] & {16{~in_first}}) ^ rotated[0] ^ rotated[1] ^ rotated[2];
        end
    endgenerate

    always @(posedge gated_clk) begin
        if (in_valid) begin
            syndrome_sum <= syndrome_next;
        end
        if (in_valid & in_last) begin
            syndrome_hold <= syndrome_next;
        end
    end

    // COUNT PASS CONTROL
    // The count pass covers data groups 0 to 10 only.
    reg        count_active;
    reg [3:0]  count_group;
    reg [35:0] count_shift;
    reg [2:0]  count_mode;                         // count above 0, above 1, above 2

    wire count_begin = in_valid & in_last;
    wire count_end = count_active & (count_group == 4'd10);
    wire [3:0] count_group_next = count_begin ? 4'd0 : count_group + 4'd1;

    always @(posedge gated_clk) begin
        if (rst) begin
            count_active <= 1'b0;
            count_group <= 4'd0;
        end else begin
            if (count_begin) begin
                count_active <= 1'b1;
            end else if (count_end) begin
                count_active <= 1'b0;
            end
            if (count_begin | count_active) begin
                count_group <= count_group_next;
            end
        end
        if (count_begin) begin
            count_mode[0] <= first_erase_en & (first_thresh == 2'd0);
            count_mode[1] <= first_erase_en & (first_thresh == 2'd1);
            count_mode[2] <= first_erase_en & (first_thresh == 2'd2);
        end
    end

    generate
        for (l = 0; l < 3; l = l + 1) begin : gen_count_shift_layer
            for (i = 0; i < 3; i = i + 1) begin : gen_count_shift_lane
                always @(posedge gated_clk) begin
                    count_shift[4*(3*l+i) +: 4] <= shift_of(l, i, count_group_next);
                end
            end
        end
    endgenerate

    // COUNT PASS
    // Row c of column j sees check (c - s) mod 16 of each layer, and the top
    // index 31 - s is written out as {1, ~s} to keep a subtractor out of it.
    wire [47:0] mark;

    generate
        for (i = 0; i < 3; i = i + 1) begin : gen_mark_lane
            wire [15:0] unsat [0:2];

            for (l = 0; l < 3; l = l + 1) begin : gen_mark_layer
                wire [31:0] doubled = {syndrome_hold[16*l +: 16], syndrome_hold[16*l +: 16]};
                wire [4:0]  high = {1'b1, ~count_shift[4*(3*l+i) +: 4]};

                assign unsat[l] = doubled[high -: 16];
            end

            assign mark[16*i +: 16] = ({16{count_mode[0]}} & (unsat[0] | unsat[1] | unsat[2]))
                                    | ({16{count_mode[1]}} & ((unsat[0] & unsat[1]) | (unsat[0] & unsat[2]) | (unsat[1] & unsat[2])))
                                    | ({16{count_mode[2]}} & (unsat[0] & unsat[1] & unsat[2]));
        end
    endgenerate

    // OUTPUT REGISTERS
    reg        out_valid;
    reg        out_first;
    reg [47:0] out_erase;
    reg        out_unsat;

    always @(posedge gated_clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_unsat <= 1'b0;
        end else begin
            out_valid <= count_active;
            out_first <= count_active & (count_group == 4'd0);
            out_unsat <= count_active & (count_group == 4'd0) & (|syndrome_hold);
        end
        out_erase <= mark;
    end

    assign mk_valid = out_valid;
    assign mk_first = out_first;
    assign mk_erase = out_erase;
    assign ev_inner_decoded = out_first;
    assign ev_inner_unsat = out_unsat;

    // CLOCK ENABLE
    // The root gate takes its enable straight from a flop, so the flop is
    // loaded with the need of the next cycle. It holds the inverted enable,
    // whose inverted output then drives the gate with no cell between. The
    // events rise only with mk_first, so mk_valid keeps the gate open for
    // their falling edge too.
    wire clock_need = in_valid | count_active | out_valid;
    wire clock_need_next = col_valid | in_valid | count_active;
    reg  gate_closed_q;

    always @(posedge clk) begin
        gate_closed_q <= ~(rst | clock_need_next);
    end

    assign clock_enable = ~gate_closed_q;

    // ASSERTIONS
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(gate_closed_q & clock_need));
        end
    end

endmodule
